==================================================================
Clock trunks routed again group after group after the route (run 17)
==================================================================

Run record 11b routed run 11's offending clock trunks again in groups with every other wire
held, but ran the groups side by side, so two groups' new wires never saw each other and one
pair shorted on M6. Its untried remedy was to route the groups one after another, each on the
database spliced from the groups before it. Run 17 tried that remedy as a make stage,
``make route_trunks`` (``flow/trunk_repair.sh`` driving ``flow/trunk_repair.py``, with the shared
wire functions of ``flow/routed_wires.py``), between the route and the ECO stage.

How the stage works
===================

Each round runs three kinds of ``openroad -python`` session:

- ``plan`` finds the trunks with lower metal more than 0.5 um from every pin of their net, as
  ``make check-layout`` counts them, and sorts them into groups whose pin windows lie at least
  2 um apart (run record 11b).
- ``group`` reads the current database as DEF, turns every other routed net into special wires
  of the same boxes, clears the group's trunks back to their global routing guides, bars M2 to
  M5 outside the group's pin windows and runs ``detailed_route`` for at most 8 passes
  (``flow/settings/trunks.tcl``).
- ``splice`` copies each trunk's new wire into the current database, unless the group's router
  markers name the trunk or the new wire has no fewer lower-metal shapes away from pins than
  the old one, and checks that every other net's wire is unchanged opcode for opcode. The next
  group's session reads the result.

A trunk kept at a router marker gets 2 um pin windows at that marker in the next round. The
stage runs at most three rounds and stops early when a plan finds nothing to route.

What was run
============

Study, by hand, on a copy of run 11's ``route.odb`` at 4 threads, with the group and splice
sessions in sequence (``/usr/bin/time`` for elapsed time and peak memory). Rounds 1 and 2 ran
before the splice's rule on the lower-metal count was added; round 3 ran with it:

.. list-table::
   :header-rows: 1

   * - Round
     - Trunks planned (shapes away from pins)
     - Groups
     - Kept at router markers
     - Shapes left
     - Longest group session (min, GB)
   * - 1
     - 70 (1,036)
     - 39, 17, 10, 4
     - 13
     - 233
     - 21.7, 12.7
   * - 2
     - 18 (233), 14 pin windows widened
     - 14, 3, 1
     - 0
     - 68
     - 8.1, 5.4
   * - 3
     - 16 (68)
     - 13, 2, 1
     - 11
     - 66
     - 12.4, 16.3

All 66 shapes left lay within 1.8 um of a pin of their net: 49 less than 1 um beyond the
0.5 um reach and 17 between 1 and 2 um; 21 on M5, 14 on M3, 12 on M4. The router's markers that
kept trunks were metal spacing on M6 between a trunk's wide M6 wire and a strap or a signal
near a pin, and one short on M6 between two trunks (round 1, group 2).

On the study's database, ``scripts/clock_tree.tcl`` at SS, TT and FF and the ECO stage's timing
session (``flow/eco_report.tcl``) on the flow's own extraction read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Study, after round 3
   * - core_clk insertion SS / TT / FF (ps)
     - 312.7 / 253.9 / 225.0
     - 313.3 / 254.1 / 225.2
   * - core_clk skew SS / TT / FF (ps)
     - 55.6 / 49.4 / 47.0
     - 53.8 / 47.4 / 45.8
   * - Setup SS / hold FF before the ECO stage (ps)
     - +17.0 / -6.2
     - +18.3 / -6.4

The router's own checker (``drt::check_drc`` over the whole die, layers M2 to M7, 2 threads)
read 403 markers on run 11's ``route.odb`` and 407 after round 1. Seven markers were new, all
corner spacing on M2 or M3 between a trunk's lower-metal stub and a neighbouring net, and three
were gone. The seven were taken to be harmless at the time, since the baseline already held 61
corner-spacing markers and run 11 passed sign-off's DRC; that was wrong (below).

Run 17 then ran the stage inside one ``make signoff THREADS=10 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder. The first part, at
``ba4747b``, was stopped in the ECO stage; its ``route.odb`` was byte for byte run 11's. The
second part, at ``1ca2dee`` in the same folder, ran the trunk stage, the slot repair of run
record 17a, the ECO stage, GDS, views, the own checks and sign-off.

Results of run 17
=================

The stage took 36 minutes at 10 threads. Round 1 gave the same counts as the study (574 to 113
shapes in the first group); rounds 2 and 3, with the splice's new rule, ended lower:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 17
   * - Trunk shapes away from pins (own layout check)
     - 1,036 on 70 of 113 nets, the longest 6.6 um on M5
     - 54 on 15 nets, the longest 1.728 um on M3
   * - Top-level route test on the routed database's abstract
     - tracks 1058 and 1059 move
     - 1,371 of 1,371 straight (slot repair found nothing to do)
   * - ``make check-top-route`` on the final abstract
     - tracks 1058 and 1059 move
     - PASS
   * - core_clk insertion SS / TT / FF (ps)
     - 312.7 / 253.9 / 225.0
     - 313.3 / 254.1 / 225.2
   * - core_clk skew SS / TT / FF (ps)
     - 55.6 / 49.4 / 47.0
     - 53.8 / 47.4 / 45.8
   * - ECO stage
     - 25 threshold-voltage swaps
     - 59 swaps, nothing left (setup SS +18.4, hold FF +0.6 ps)
   * - ``make check-coupling``, func setup SS / hold FF (ps)
     - +5.6 / +4.0
     - +7.2 / +2.8
   * - Sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF FAIL: 26 passed, drc and routing failed

Sign-off's routing check::

   fail rules/Corner_Spacing/M2: 1 ... clknet_4_13_0_lanes_clk and clknet_leaf_124_lanes_clk at 176.430 44.181 um
   fail rules/Corner_Spacing/M3: 6 ... _037163_ and clknet_3_3_0_core_clk_port_regs at 24.327 142.495 um, ...

and its DRC, in the 103 of 513 windows that it drew::

   fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (176.43, 44.18) in minv
   fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (30.59, 111.07) in minv, ...

The seven places are the seven new markers of the study's checker comparison.

Diagnosis
=========

The group session holds every other net as special wires, and the detailed router does not
hold a regular net's new shapes to corner-to-corner spacing against special wires: the group
sessions' own reports had none of the seven. The stage therefore leaves corner-to-corner breaks
wherever a trunk's new stub on M2 or M3 meets a neighbour's corner. Holding the other nets some
other way is not possible with the router as installed (it has no fixed-wire mode, as
``signoff help closing`` notes for ECOs).

The last 54 shapes stay where a trunk's wide M6 wire cannot reach a pin through the straps and
the signals around it within 0.5 um; the router then marks spacing on M6 and the trunk keeps its
old wire, or the widened window lets it leave M6 within 2 um of the pin.

Outcome
=======

The trunk stage is taken out of the chain to sign-off (``6e80301``); ``make route_trunks`` stays
as a stage of its own. The clock-trunk class stays open, with run 17's figure as its best. The
untried remedy: after each round, run the router's checker over the die, and route again each
trunk named in a new marker together with the neighbour named there, both as regular nets, so
that the router sees the spacing between them.

Not run
=======

- The remedy above.
- ``make test-faults`` and ``make coupling-split`` on run 17's database.
- The stage at any thread count but 4 (study) and 10 (run 17).
