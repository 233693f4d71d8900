=====================================================
Clock trunks routed again after the route (run 11b)
=====================================================

Run 11's routed database fails the clock-trunk rule of ``make check-layout``: 1,036 lower-metal
shapes more than 0.5 um from every pin of their net, on 70 of the 113 trunk nets. The
specification's requirements keep clock trunks on M6 and M7. Run records 09a and 11a show that
the detailed router leaves the trunks' M6/M7 guides at little cost, so this run tried a stage
after routing that clears only the offending trunks, routes them again with every other wire
held, and copies the new wires back into the routed database. The stage did not reach a checked
result, and neither the script nor the Makefile stage is committed.

How the stage worked
====================

The stage read a copy of run 11's ``route.odb`` and ran three kinds of ``openroad -python``
session at 2 threads (one group at 4):

- A plan session found the trunks with lower metal away from their pins, as ``make
  check-layout`` counts them, and sorted them into groups whose pin windows (each pin grown by
  0.5 um) lie at least 2 um apart.
- One session for each group read the design as DEF, turned every other routed net into special
  wires of the same boxes so that the router holds them, cleared the group's trunks back to
  their global routing guides, placed obstructions on M2 to M5 outside the group's pin windows,
  and ran ``detailed_route`` for at most 9 passes.
- A splice session copied each group's new trunk wires into the routed database. A trunk named
  in one of its group's router markers kept its old wire, and the marker's box widened that pin's
  window in the next round.

Results
=======

The plan found the same 70 nets and 1,036 shapes as the layout check. The first round routed
them in four groups:

.. list-table::
   :header-rows: 1

   * - Round 1 group
     - Trunks
     - Obstructions on M2 to M5
     - Router violations left
     - Elapsed (min)
     - Peak memory (GB)
   * - 0
     - 39
     - 9,400
     - 7
     - 35.9
     - 12.8
   * - 1
     - 17
     - 2,000
     - 3
     - 14.6
     - 6.2
   * - 2
     - 10
     - 680
     - 4
     - 12.5
     - 10.3
   * - 3
     - 4
     - 144
     - 0
     - 1.6
     - 3.4

The markers fell on 11 trunks (14 boxes), which kept their old wires. The other 59 got their new
wires in the spliced database. The plan session of the second round, run on that database, still
found 196 shapes on 16 trunks, the 11 kept ones and 5 whose new wire again left M6/M7
(``clknet_0_reg_clk``, ``clknet_3_0_0_core_clk_port_regs``, ``clknet_4_0_0_lanes_clk``,
``clknet_4_12_0_lanes_clk`` and ``clknet_4_13_0_lanes_clk``). The second round routed these in
groups of 12, 3 and 1 trunks, each ending at 0 violations in 10.3, 2.0 and 0.8 minutes. Its splice
was not run.

The router's own checker (``drt::check_drc`` over the whole die, routing layers M2 to M7) was run
on the first round's spliced database::

   check_drc: 408 markers

.. list-table::
   :header-rows: 1

   * - Marker type
     - Count
   * - Lef58EolKeepOut
     - 238
   * - Corner Spacing
     - 68
   * - Metal Spacing
     - 64
   * - Lef58SpacingEndOfLine
     - 23
   * - Min Width
     - 13
   * - Short
     - 2

294 of them name a single signal net on M1 to M3. 25 involve a trunk, among
them a short on M6 at (98.668, 126.528) um between ``clknet_3_6_0_exact_clk`` (round 1, group
1) and ``clknet_2_3_0_exact_clk`` (group 2)::

   violation type: Short
   	srcs: net:clknet_2_3_0_exact_clk net:clknet_3_6_0_exact_clk
   	bbox = (98.6680, 126.5280) - (98.8480, 126.5600) on Layer M6

Diagnosis
=========

Each group's session holds the trunks of the other groups at their old wires. Two groups' new
wires therefore never see each other, and after the splice they can overlap on M6 and M7, as the
short above shows. The splice checks only its own group's router markers, so it cannot catch
this. Routing the groups one after another, each on the database spliced from the groups before
it, would avoid it at the cost of running them in sequence (about 65 minutes for the first round).
The five trunks that left M6/M7 again show that the held wires alone do not keep a cleared trunk
on the upper metal near its pins.

Not run
=======

- ``drt::check_drc`` on the unchanged ``route.odb``, so the 408 markers could not be split into
  the checker's own baseline and markers made by the splice. Only the short between two trunks
  of different groups is clearly a splice fault.
- ``scripts/check_layout.py`` on a spliced database (trunk rule, reserved tracks, padding, SLVT,
  utilization), and a comparison of the other nets' decoded shapes with ``route.odb``.
- Extraction and timing. No setup at SS or hold at FF was measured against run 11.
- The second round's splice, and any ``make`` target with the stage.
