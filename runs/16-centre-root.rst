=========================================
Clock tree rooted at the core's centre
=========================================

Run record 14 found that the switching bound hits hardest on the run from the ``core_clk`` port
buffer to the tree's centre, because the gated branches' root and the register tree's delay
chain were both fed from the port buffer's net. Reconvergence credit stopped at the port buffer,
so the run counted against every check between the branches. The fix gives the port buffer a
single load, a ``BUFx16f`` SLVT buffer at the core's centre (``clkbuf_centre_core_clk``), from
which every branch starts. The tree builder then puts a root buffer of its own on each tree it
builds from the centre net, a few microns away, and ``flow/cts.tcl`` takes those out, so that
every path keeps its stage count.

What was run
============

Run 15 was one ``make global_route THREADS=8`` in a clean clone that also carried the M7 bar
(run record 14), on run 13's placement. Its tree stage, with the centre buffer and without the
second step, read core_clk arrivals of 323.0 to 377.0 ps, against 297.4 to 339.7 ps in run 13.
The same stage with the builder's root buffers taken out read 306.8 to 362.7 ps on that
placement and 280.4 to 335.6 ps on run 11's (run 11: 277.2 to 332.4 ps). Run 16 therefore went
ahead on release 1.1's routing, without the M7 bar:

- ``make signoff THREADS=10 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone of f68f68d
  with an empty build folder. Its placement was byte for byte run 11's. It stopped in the ECO
  stage (below).
- The same command at 63fb532 in the same folder, from the ECO stage on, to SIGNOFF FAIL.

Run 15 was later taken on at ec166e5 in its own folder, after run 16's detailed routing, to a
clean route (0 violations after about 85 minutes at 6 threads). Its ECO stage was stopped by
the kernel for memory while a second ECO session ran beside it, so it has no final database.
Its abstract was written from the routed database instead, for the top-level route test, and
``make coupling-split`` timed its routed database.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (release 1.1)
     - Run 16
   * - Global routing, setup SS / hold (ps)
     - +16.5 / +9.8
     - +2.5 / +9.9
   * - Detailed routing, violations
     - 0
     - 0
   * - ECO input, setup SS / hold FF (ps)
     - +17.0 / -6.2
     - +8.8 / -11.5
   * - core_clk insertion SS / TT / FF (ps)
     - 312.7 / 253.9 / 225.0
     - 314.3 / 255.2 / 226.2
   * - core_clk skew SS / TT / FF (ps)
     - 55.6 / 49.4 / 47.0
     - 55.1 / 49.2 / 46.8
   * - Coupling to the top's wires, all / clock nets (fF)
     - 3,280.4 / 423.9
     - 3,264.9 / 412.4
   * - ``make check-coupling``, func setup SS / hold FF (ps)
     - +5.6 / +4.0
     - -5.9 (fails) / +2.9
   * - Switching bound, setup SS / hold SS / hold FF (ps)
     - -81.2 / -33.2 / -49.9
     - -53.5 / -9.4 / -43.3
   * - Clock nets alone switching, setup SS / hold FF (ps)
     - -64.2 / -47.1
     - -41.5 / -43.3
   * - ``make check-top-route``
     - tracks 1058 and 1059 move
     - track 249 moves
   * - Trunk shapes away from pins (own layout check)
     - 1,036 on 70 nets
     - 938 on 69 nets
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL: routing, lvs, parasitics

The switching figures come from ``make coupling-split`` run by hand on run 16's final database.

Run 15, routed, before its ECO stage, beside run 16 at the same point:

.. list-table::
   :header-rows: 1

   * - Figure (routed database, before the ECO stage)
     - Run 16
     - Run 15 (with the M7 bar)
   * - Coupling to the top's wires, all / clock nets (fF)
     - 3,264.9 / 412.4
     - 1,607.1 / 410.3
   * - Setup SS, top's wires quiet (ps)
     - -5.9
     - -19.4
   * - Switching bound, setup SS / hold SS / hold FF (ps)
     - -53.5 / -9.6 / -43.2
     - -55.5 / -30.5 / -65.5
   * - ``check_top_route.py`` on the abstract
     - track 249 moves
     - tracks 249, 1256 and 1257 move

Diagnosis
=========

The centre root did what it was meant to do for checks between flops. The bound's setup at SS
improved by 27.7 ps and its hold at SS by 23.8 ps, and the clock nets' own share of the setup
bound fell from -64.2 to -41.5 ps. Hold at FF barely moved, because its worst path is now a port
path. The ``scan_in[1]`` input delay counts from a register's early clock arrival, the capture
flop's clock is late, and a port path shares no clock path for reconvergence credit::

   launch  11.8    6.8   10.7   13.0 ^ clkbuf_port_core_clk/Y   (early)
           10.9   10.1   25.0   38.1 ^ clkbuf_centre_core_clk/Y
   capture 39.1    7.4   12.4   16.2 ^ clkbuf_port_core_clk/Y   (late)
           15.6   16.3   58.8   74.9 ^ clkbuf_centre_core_clk/Y
                                0.0  clock reconvergence pessimism

Setup at SS with the top's wires quiet fell to -5.9 ps at one endpoint, a path from
``u_weight.word_tone[1][18]`` through a chain of AND gates to the reorder SRAM ``u_ram3``
(``wd_in[52]``). Global routing already read setup +2.5 ps against run 11's +16.5 ps, so the
tree's new arrivals cost about 14 ps on these paths, and the ECO stage does not time setup with
the top's wires.

The ECO stage met a slew failure that no earlier run had: 31 pins of ``net13675`` (``BUFx10``
LVT, 114 loads) at 333.2 ps against 320 ps at SS, 348.2 ps at FF. The driver's own output slew
was 89 ps at SS. The router took the net around the east reorder pair with about three times
run 11's wire and 413 vias against 119, so the wire itself sets the slew at the far pins, and
no size clears it (``BUFx24`` SLVT reads 306.3 ps at SS but 336.9 ps at FF in a trial on the
routed database). Two faults of the ECO stage came out of this. At f68f68d, with nothing to
route again, the stage called the router with no guides and stopped::

   [ERROR DRT-0626] Guide loading failed.

At 63fb532, which skips the router then, the sizing trials that were undone still cost
``net13675`` and ``net13676`` their wires in the incremental global route, and both reached
sign-off open::

   fail opens: 2 of 111224 signal nets open: net13676 (place13676/Y on M1 at 219.655 93.996 um
   does not reach place13675/A), net13675 (_140081_/A1 on M1 at ...)

008630d routes every net left with pins and no wire again. A trial of the ECO stage at that
commit on run 16's ECO input found both nets (``eco: net13675 has no wires and is routed
again``). With every net keeping its guides, as the stage's settings ask, the router's first
pass left 57 violations, and the trial was stopped there because memory ran short beside run
15. Whether the stage closes such a case is not known.

The M7 bar halved the coupling to the top's wires, but the clock nets' share stayed, and with
the signals moved to M2 to M6 setup at SS fell to -19.4 ps with the wires quiet. It neither
helped the bound nor the top-level route test.

The top-level route test moved track 249 in run 16 and not 1058 or 1059. Track 249 has no block
line ends on both sides within 0.1 um (``scripts/line_end_pairs.py`` on run 16's abstract), so
that count does not predict a detour.

Outcome
=======

Run 16 is not adopted: sign-off fails on the two open nets, and the own coupling check fails at
SS setup. The flow returns to release 1.1's tree. The centre root stays the best attempt on the
switching bound, and the ECO stage's two faults are listed with it.

Not run
=======

- A whole run with the centre root and a clean ECO stage, and run 15's ECO stage and own
  checks.
- Setup repair with the top's wires quiet, which the centre root would need.
- ``make test-faults`` on run 16.
