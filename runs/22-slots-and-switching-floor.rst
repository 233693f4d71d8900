==============================================================================
Slots closed by any net, and a floor for switching-case hold (runs 22 and 23)
==============================================================================

Run 21 left two hand-off figures worse than run 18. The top-level route test (``make
check-top-route``) moved the wire on reserved track 668, and the switching bound of ``make
coupling-study`` read hold -50.6 ps at FF, 0.7 ps past its listed figure of -49.9 ps. This record
finds the cause of each, the change to the flow, and the two runs that carry it: run 22 on run
21's routed database, and run 23, one ``make signoff`` from a clean checkout.

Track 668
=========

The slot repair's plan on run 21's routed database names the moved track and the block nets
with M7 beside it within the detour::

   slot_repair: track 668 (x 128.272 um), detour y 90.448 to 96.208 um: signals none, clock nets left as they are clknet_1_0__leaf_core_clk_port lanes_clk

Both nets are trunks with the clock-trunk rule, and both end at the lanes' clock gate
``u_lanes_clock_gate.u_cell`` (its CLK and GCLK pins at about x 127.2 to 127.4, y 93.2 um). Each
drops from an M6 trunk (``lanes_clk`` at y 91.4 um, ``clknet_1_0__leaf_core_clk_port`` at y 96.0
um) to an M6 stub over the gate by a short vertical M7 wire, and both M7 wires lie on the same
block track, x 128.336 um, the free track east of track 668: ``lanes_clk`` from y 91.445 to
92.971 um and ``clknet_1_0__leaf_core_clk_port`` from 93.429 to 96.043 um, two line ends facing
each other 0.458 um apart. There is no block M7 on the west side of the track there. The test's
router left the track over the six 0.96 um gcell rows round them (top y 92.176 to 97.936 um) for
a track two pitches west. The test's second session, straight wires on every track for the
detailed router's checker, finds no violation there, so the wires are legal and the router's
cost, not a rule, moves the track. The slot repair of run record 17a routes only signals, since
the trunk rule keeps clock trunks to M6 and M7, and passed the database through.

The change
==========

``flow/slot_repair.py`` now reroutes the nets beside a moved track whatever they are. Every
flanking signal is routed again with M7 barred over the window (the detour grown by 1 um in y, 1
um either side of the track) and its M7 guides there copied to M5 and M6, as before. Where only
clock nets flank the track, one of them is routed again, the one with the least M7 beside the
track, with the same window barred and M6 and M7 guides over the window grown by 1.2 um in x and
1 um in y, so that it can pass the window on M7 tracks beside it and keep to the trunk layers.
``flow/slot_repair.sh`` runs the abstract, the test and the repair in rounds until the test moves
no track, with at most three repairs, and keeps the windows of earlier rounds barred. The same
stage now also runs on the ECO stage's database (``eco_slot_repair.odb``), since the ECO's
routing round its new cells can close a slot too; the ECO's extraction, its timing report and
the final database read the result.

Two trials on copies of run 21's routed database at 10 threads decided the choice of one clock
net:

.. list-table::
   :header-rows: 1

   * - Trial
     - Round 1
     - Round 2 test
   * - Both clock nets routed again
     - both nets routed again round the window; ``clknet_1_0__leaf_core_clk_port`` gains a 1.9
       um M3 wire at the gate's CLK pin (20 trunk shapes below M6)
     - fails at track 659 (x 126.544 um), with the same detour rows and the same two nets beside
       it
   * - One clock net, the one with the least M7 beside the track (``lanes_clk``, 1.612 um
       against 2.700 um)
     - ``lanes_clk``'s M7 wire moves to x 127.184 um, beside track 662; the other stays
     - passes, 1,371 of 1,371 straight

With only ``clknet_1_0__leaf_core_clk_port``'s wire left beside track 668 the track stays open, so
it took the pair to close it. Earlier windows stay barred in later rounds so that a net routed
again in a later round cannot return to a slot that an earlier round opened; neither trial
reached a round where that mattered.

Hold in the switching case
==========================

On run 21's database the switching bound's worst hold endpoint at FF is the scan input of
``u_interp.u_newton.g_order[4].carry[35]``, launched from ``scan_in[1]``, whose budget counts from
a clock pin of the ``exact_clk`` branch, and captured on the ``lanes_clk`` branch through the two
nets above. The bound gives the capture clock twice its coupling to the top's wires and the
launch none, so the hold there (+0.8 ps with the wires quiet) falls to -50.6 ps.

The flow had no target for the switching case. ``flow/switching_hold.tcl`` now times hold at FF
in that case on the database of the ECO's threshold-voltage step, with the routed database's
extraction and wires on every reserved track (as the study does, port budgets from the baseline
extraction), and lists every endpoint below a floor of -45 ps (``eco_switching_hold_floor_ps``
in ``flow/settings/eco.tcl``) with the delay that it lacks. The floor lies 5 ps inside the listed
figure, for the routing round the new cells, which the study sees only on the final database.
The buffers step then raises each listed endpoint's hold on the routed extraction by that delay
with one delay cell, chosen and placed as for its own hold shortfalls, unless its hold repair
already did. The delay lies on the data path, which the bound leaves as it is on the early side,
so the switching case gains the same.

Run 22
======

Run 22 ran in a copy of run 21's build folder (run 20's routed database, which the stages
before the slot repair build again unchanged), in a new clone, with the flow as it stood before
commit ``4c51d86``; the two trials above ran in the same folder first. ``make signoff
THREADS=10`` redid the slot repair and everything after it. The slot repair needed one repair
round::

   slot_repair: track 668 (x 128.272 um), detour y 90.448 to 96.208 um: signals none, clock nets clknet_1_0__leaf_core_clk_port lanes_clk (M7 beside it, um: clknet_1_0__leaf_core_clk_port 2.700 lanes_clk 1.612); routed again: lanes_clk
   slot_repair: 0 router markers, 0 on the rerouted nets
   slot_repair: lanes_clk (clock): 52.99 -> 52.81 um of wire, 44.80 -> 44.48 um on M7, by layer (um) M2 0.023 M3 0.66 M4 0.331 M5 0.17 M6 7.768 M7 44.8 -> M2 0.023 M3 0.66 M4 0.331 M5 0.425 M6 7.632 M7 44.48
   slot_repair: 1 nets routed again, 110131 other wires unchanged
   check_top_route: build/flow/slot_repair/round_2/views/minv.lef, 1371 nets on reserved tracks, 1371 of them one straight wire on their own track, 0 detailed-routing markers, 0 markers on straight wires, 3.0 min on 10 threads
   slot_repair: round 2: the top-level route test passes

The new wire of ``lanes_clk`` keeps to M6 and M7 away from its pins but for a 0.340 um M5 wire
beside the clock gate's GCLK pin, so ``make check-trunks`` counts the net with three shapes
(``scripts/check_layout.py`` on the repaired database: 1,005 shapes on 65 of 112 trunk nets,
against 1,002 on 64 on the routed one).

The switching-case list on the threshold-voltage step's database::

   switching_hold: u_interp.u_newton.window_adjugate[1417]$_DFFE_PP_/SI hold -53.1 ps, 8.1 ps below the floor
   switching_hold: u_interp.u_newton.g_order[4].carry[35]$_DFF_P_/SI hold -52.5 ps, 7.5 ps below the floor
   switching_hold: u_reorder.u_ram0.u_macro/wd_in[136] hold -45.4 ps, 0.4 ps below the floor
   switching_hold: worst hold -53.1 ps at FF in the switching case, 3 endpoints below -45.0 ps

In the buffers step the hold repair had already lifted the first and the third, and one
``HB2xp67_ASAP7_75t_R`` went in front of the second::

   eco: u_interp.u_newton.g_order[4].carry[35]$_DFF_P_/SI hold 4.8 -> 16.9 ps with HB2xp67_ASAP7_75t_R at u_interp.u_newton.g_order[4].carry[35]$_DFF_P_/SI

The step otherwise matched run 21's: 65 threshold-voltage swaps, the same two clock splits, 22
hold buffers, 55 nets routed again and no router violation. Its own extraction read setup +16.4
ps at SS and hold +5.0 ps at FF. The slot repair on the ECO's database found no moved track
(1,371 of 1,371 straight, 2.7 minutes on 10 threads), so the database passed through.

The first try of the buffers step in this folder stopped after the detailed route and the
stage's metrics, with the Tcl error ``invalid command name "json"`` on a line past the end of
``flow/eco.tcl``; at that time the step read its list as JSON through tcllib. The cause was not
found. The same script sourced inside a ``catch`` in a driver session ran to its end without an
error. The step now reads a plain list (``switching_hold.txt``), and ran through ``make`` without
the error in this run and in run 23.

The own checks of ``make signoff`` did not finish in this folder. A comment in
``flow/slot_repair.py`` was changed while the run went on, so the first own check's ``make``
built the slot repair and the ECO stage again; that ECO's detailed route overlapped run 23's, the
two took 42 of the machine's 47 GB, and the run was stopped. ``flow/coupling.tcl`` ran by hand on
its final database (the one written before the stop), as ``make coupling-study`` runs it::

   case        setup WNS at SS   hold WNS at FF
   baseline              14.8              5.1
   quiet                  5.3              2.7
   doubled              -13.8            -10.2
   switching            -53.1            -45.4

The coupling is 2,933.2 fF, 389.1 fF of it on 119 clock trunk nets, as in run 21. The worst
hold endpoint of the switching case is now the scan input of
``u_interp.u_newton.exponent_line[11]`` (-45.4 ps, as in run 21, where it came second), and the scan
input of ``g_order[4].carry[35]`` has left the ten worst.

Run 23
======

Run 23 is one ``make signoff THREADS=10 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone
of ``4c51d86`` with an empty build folder, 2 hours 33 minutes. Its routed database is byte for
byte run 20's, and its slot-repaired and ECO databases byte for byte run 22's, so the two runs'
figures agree. The slot repair rerouted ``lanes_clk`` in one round as in run 22, the ECO stage made the
same changes (65 threshold-voltage swaps, two clock splits, 22 hold buffers, one delay cell for
the switching case, 0 router violations; setup +16.4 ps at SS and hold +5.0 ps at FF on its own
extraction), and the slot repair on the ECO's database found no moved track (2.2 minutes on 10
threads).

Every own check passed but the clock-trunk rule, which ``signoff/pending`` lists: the top-level
route test on the final abstract routed all 1,371 nets straight with no marker (2.5 minutes on
10 threads), and ``make check-trunks`` counts 1,007 lower-metal shapes on 66 of 113 trunk nets,
three more than run 21 on one more net, ``lanes_clk``. The signoff command ended in
SIGNOFF PASS (28 checks passed; not applicable: frozen, antenna, rebuilt, levels, faults, record).

On a copy of the build folder, ``make coupling-study THREADS=4`` read:

.. list-table::
   :header-rows: 1

   * - Case
     - Setup WNS at SS
     - Hold WNS at FF
   * - Tracks empty
     - +14.8 ps
     - +5.1 ps
   * - Top wires quiet
     - +5.3 ps
     - +2.7 ps
   * - Coupling doubled
     - -13.8 ps
     - -10.2 ps
   * - Switching bound
     - -53.1 ps
     - -45.4 ps

Both switching figures lie within the listed ones (setup -81.2 ps at SS, hold -49.9 ps at FF,
runs 11 and 18), and hold is 5.2 ps better than run 21's -50.6 ps. ``make test-faults
THREADS=4`` on the same copy passed every fault test but ``make test-checks``, which sees all 13
layout fault cases and the clock-limit case fail as they must, and the padding fault fail
sign-off's layout check while the trunk rule stands open, and fails itself only on its clean
case in the trunk scope.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 23
   * - Top-level route test
     - 1,370 of 1,371 straight (track 668 moved)
     - 1,371 of 1,371, PASS
   * - Switching bound, setup SS / hold FF
     - -53.1 / -50.6 ps
     - -53.1 / -45.4 ps
   * - Grounded wire on every reserved track, setup SS / hold FF (``make check-coupling``)
     - +4.2 / +1.6 ps
     - +5.3 / +2.7 ps
   * - Setup at SS, worst / between registers (sign-off)
     - +16.4 / +19.0 ps
     - +16.4 / +24.4 ps
   * - Hold at SS / TT / FF (sign-off)
     - +21.0 / +11.9 / +5.0 ps
     - +21.0 / +11.9 / +5.0 ps
   * - Clock-pin slew at TT (sign-off)
     - 49.1 ps
     - 49.1 ps
   * - core_clk skew / insertion at SS (``make check-clock``)
     - 62.2 / 298.0 ps
     - 62.2 / 298.0 ps
   * - Trunk shapes below M6 away from pins
     - 1,004 on 65 of 113 nets
     - 1,007 on 66 of 113 nets
   * - Cells after routing, SLVT
     - 108,931, 2,908
     - 108,932, 2,908
