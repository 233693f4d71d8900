===================================================
Where the switching bound comes from (run 11 study)
===================================================

The switching bound of ``make coupling-study`` gives every block net twice its coupling to the
top's wires on the late side and none on the early side. On run 11's database it reads setup
-81.2 ps at SS and hold -49.9 ps at FF. Run 13 and the M7 bar below went after the signals'
M7, since signals carry 2,856.5 of the 3,280.4 fF. This record measures which nets the bound
actually comes from, and finds the one clock run that holds most of it.

Split by net class
==================

``make coupling-split`` (flow/coupling_split.py and flow/coupling_split.tcl) folds run 11's
extraction with the Miller factors on one class of nets and 1 on the other, and with the clock
nets' coupling scaled. It ran by hand on run 11's build folder at commit 9c042f0 and its
successor, with the same commands as the make rule::

   case            setup WNS   hold WNS      (SS)      setup WNS   hold WNS   (FF)
   quiet                 3.3       20.2                    192.9        4.0
   switching           -81.2      -33.2                    146.4      -49.9
   clock               -64.2      -33.2                    146.4      -47.1
   signal              -21.3       20.2                    192.9       -6.1
   clock_half          -50.8       -2.9                    175.8      -27.9
   clock_quarter       -34.8       13.1                    191.3      -16.5

The 623 clock nets (423.9 fF) give nearly all of the bound, and signals at most 21 ps of setup
at SS. No change to the signals' M7 can close it. Even a quarter of the clock nets' coupling,
with signals switching, leaves -34.8 ps setup at SS and -16.5 ps hold at FF.

The port run
============

The worst hold path at FF runs from a flop on the ``u_weight`` branch to a reorder SRAM, whose
clock comes from the register tree. Both branches started at the net of the port buffer
``clkbuf_port_core_clk``, on the south edge. That net ran about 130 um to the gated branches'
root ``clkbuf_0_core_clk_port`` at the centre, and it also fed ``delaybuf_2_core_clk``, 21 um
from the port, whose chain of four delay buffers climbed to the register tree's root beside
the centre. Reconvergence credit stops at the last pin that both paths share, here the port
buffer's output, so the whole run counted against every check between the branches::

   launch   7.3    9.3   24.7   37.9 ^ clkbuf_0_core_clk_port/Y   (early, no coupling)
   capture 44.7    9.2   13.1   16.9 ^ clkbuf_port_core_clk/Y     (late, twice the coupling)
            10.1   11.1   33.1   50.0 ^ delaybuf_2_core_clk/Y
                              -3.7  clock reconvergence pessimism

The port net alone holds 15.1 fF of coupling (101 um of M7). With its six nets (``core_clk_port``,
``delaynet_2_core_clk`` to ``delaynet_5_core_clk``, ``core_clk_port_regs``) quiet and every
other net switching (``QUIET_NETS`` of ``make coupling-split``), the bound reads setup -43.8 ps
at SS and hold -20.1 ps at FF. The fix is a tree that shares this run: the port buffer drives
one buffer at the core's centre, and every branch starts there (run record 15).

M7 barred outside the clock corridors
=====================================

The trial of run record 13 routed run 13's global routing (signals on M2 to M6) with M7
obstructed outside the gcell columns of the clock nets' M7 guides and one column either side.
Its log shows that it went on after that record was written and stood at 3 violations from
pass 21 to pass 24, when it was stopped at the end of that session. Run 14 repeated it from
the same global routing with the route stage of commit cf72c18 (obstruction edges halfway
between M7 tracks, 8 threads), and was stopped at pass 13 with 69 violations to free memory for run 15:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 5
     - 10
     - 13
     - 21 to 24
   * - Trial (edges on gcell lines)
     - 111,165
     - 5,522
     - 2,993
     - 403
     - 274
     - 98
     - 14
     - 3
   * - Run 14 (edges between tracks)
     - 107,931
     - 5,378
     - 3,099
     - 467
     - 262
     - 95
     - 69
     - not run

Neither reached the end of its passes, so neither a clean route nor its timing is known here.

The top-level route test at track 1058
======================================

``make check-top-route`` on run 11's abstract moves tracks 1058 and 1059 for about 3 um. Two
block wires on M7 flank track 1058 there: a signal (``net12018``) on the track west of it from
y 70.90 to 73.58 um, and a clock trunk (``clknet_2_3_0_lanes_clk``) on the track east of it from
70.71 to 72.49 um, above which the same signal carries on from 73.53 um. The test was run twice
at 2 threads on copies of the abstract, one without the clock wire's rectangle
(203.2 70.709 203.232 72.491) and one without the signal's (203.072 70.901 203.104 73.579).
Both passed, with all 1,371 nets one straight wire. Either wire alone is routed past, although
the straight wires are clean in the router's checker with both in place. Line ends on both
sides of a reserved track are not enough by themselves: in run 11's abstract 38 reserved tracks
have block M7 line ends on both sides within 0.1 um of each other in y (65 within 0.5 um, both
counted by ``scripts/line_end_pairs.py``), and only track 1058 detours. There the two wires face each other twice, at y 70.7 to 70.9 and at
73.5 to 73.6 um, with block M6 shapes under the track between, so the top's wire runs 2.7 um
through a slot closed at both ends on both sides. Taking signals off M7 would remove the west
wire; run 15 did so, and other tracks moved instead (run record 16).

Not run
=======

- The split on any database other than run 11's.
- The M7 bar to a finished route, in either form.
- A rule that tells a slot like that of track 1058 from the other 37, and a check for it.
