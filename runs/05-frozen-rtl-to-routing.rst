==================================================
Run 05: the frozen RTL from a clean build to GDS
==================================================

Run 05 starts from an empty build folder at commit ``5c06994``, the RTL with the Horner step's
carry-select adder, which is the RTL declared frozen. The flow scripts after placement landed
while the run went on (commits up to ``22710a4``), and each stage was rebuilt only when its
inputs' content changed, so the stages that ran are those of the last commit.

Synthesis and floorplan
=======================

Synthesis gave 104,387 cells (23,707 um2 with the macros). At 52% utilization and 1.4:1 the
floorplan made the die 263.088 x 187.920 um (49,439.5 um2), with 14,253 scan flops and 1,371
reserved M7 tracks blocked. This is the outline reported at RTL freeze. Global placement
stitched the chains at 137 (reg_clk), 2,017 six times and 2,014 flops.

Placement
=========

The carry-select change moved the worst path out of the Horner lanes. Before repair::

   [INFO RSZ-0094] Found 968 endpoints with setup violations.
       0* | ... | -116.500 |   -12902.2 |   -27768.2 |    968 | u_exact.mac_b_imaginary\[41\]$_DF...
    final | ... |   20.031 |     -450.0 |        0.0 |      0 | u_interp.u_newton.g_order\[1\]...
   [INFO RSZ-0051] Resized 1020 instances: 149 up, 0 up match, 0 down, 871 VT

against -389.8 ps over 1,379 endpoints in run 04 with the old step. Repair took about 20
minutes, a third of run 04's.

The first attempt at this stage stopped in the placed design's check, which counted all 14,256
scan enable pins as unconstrained endpoints after the flow had cut ``scan_en``'s paths (run 04's
record gives the background). With a loose bound in place of the cut, the stage passed.

Clock tree
==========

::

   [INFO CTS-0036]  inserted 6 delay buffers
   cts: 7 SRAM clock pins on buffers of their own
   cts: 112 trunk nets, 499 leaf nets
   cts: core_clk arrivals 352.9 to 392.8 ps, mean 367.6

The arrivals are late arrivals at SS with the 5% derate, counted from the clock's edge at the
driving cell of the port, on placement parasitics. Setup repair after the tree went from
-19.7 ps to +0.3 ps, and hold repair added 969 buffers, most of them on scan paths.

Global routing
==============

Global routing needed seven extra rounds and ended without overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              659230        287102           43.55%             0 /  0 /  0
   M3             1029563        345564           33.56%             0 /  0 /  0
   M7              584907         23694            4.05%             0 /  0 /  0

Repair on its parasitics started at -92.9 ps at the reorder SRAMs' write data pins and ended at
+20.0 ps, and hold repair added 340 buffers. After incremental routing the stage reported
-18.3 ps on a single endpoint and +8.2 ps of hold, with 107,354 cells and 2,282 SLVT cells.

The channel report (``build/flow/channels.txt``, from the global-route database) found no
overflow at any macro pin edge. Hold repair put 503 buffers in the three base-store channels
(176, 188 and 139) and 58 in the two reorder channels, where cells fill 24% to 54% of the strip.
The database's congestion map reads about twice the router's own table over the whole die (M2
83% against 43.6%), so its channel figures compare the channels with the die and not with the
router's capacity. The reorder channels use M3 at 85% to 90% of the map against 71% over the
die, the highest demand on the block.

Detailed routing
================

Fill went into every row first, and detailed routing then took 71 minutes on 8 threads (18.7 GB
at its peak) and ended clean::

   [INFO DRT-0199]   Number of violations = 26787.
   [INFO DRT-0199]   Number of violations = 2658.
   [INFO DRT-0199]   Number of violations = 1514.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 0.

Most of the first round's markers were end-of-line keep-outs on M2 (8,334). The routed block has
657,653 um of wire and 1,099,069 vias.

SRAM clocks and the ECO
=======================

A sign-off run of the logic checks on the global-route netlist found five SRAM clock pins that
differ from the synthesized netlist::

   fail macros: 5 of 1477 macro inputs differ from the synthesised netlist:
     u_reorder.u_ram3.u_macro/clk, u_reorder.u_ram2.u_macro/clk, u_reorder.u_ram1.u_macro/clk,
     u_reorder.u_ram0.u_macro/clk, u_base_store.u_ram0.u_macro/clk

and the gate-level simulation of that netlist failed every bench run. The clock tree stage had
fed each SRAM's own clock buffer from the nearest leaf buffer of ``core_clk``, and for these five
that leaf sat behind the lanes', the weight unit's or the exact unit's clock gate. The clock tree
stage now takes only leaves ahead of the gates. Run 05's tree was built before that fix, so the
new ECO stage (``flow/eco.tcl``) moved the five buffers on the routed database to the input nets
of the nearest ungated leaves and routed the six touched nets again::

   eco: u_base_store.u_ram0.u_macro clock buffer moves from clknet_4_11__leaf_exact_clk to clknet_3_1_0_core_clk_regs
   eco: u_reorder.u_ram0.u_macro clock buffer moves from clknet_4_15__leaf_u_weight.clk to clknet_3_6_0_core_clk_regs
   ...
   [INFO DRT-0199]   Number of violations = 86.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 5 SRAM clock buffers moved

The ECO's routing took 25 minutes, most of it in the router's passes over the whole die. A
clean build of a later commit builds the tree right, and its ECO stage then finds nothing to move.
The eco and final stages of run 05 were started by hand with the committed scripts, because the
run's earlier stages had been built with the clock tree script from before the fix.

Sign-off and the own checks
===========================

One ``signoff run signoff/minv.toml --record`` ran on the final database from the repository at
commit ``16fef44``, and the own checks ran one by one beside it (``build/own/``). The command's
lines for the misses::

   FAIL  slack        26 of 36 items passed
         fail setup/func/SS: -0.010482 ns (at least 0), u_weight.word_entry[2]$_DFFE_PP_/QN to u_reorder.u_ram2.u_macro/wd_in[66]; 17 of 29955 endpoints miss
         fail hold/func/FF: -0.069297 ns (at least 0), u_weight.diagonal_word_tone[6][3]$_DFFE_PP_/QN to u_reorder.u_ram0.u_macro/wd_in[195]; 556 of 29943 endpoints miss
         fail setup/shift/SS: -3.4171 ns (at least 0), core_rst_n to u_core_reset_sync.stage_first$_DFF_P_/D; 2 of 29953 endpoints miss
   FAIL  electrical   6 of 13 items passed
         fail slew/func/SS: 117 pins over; worst u_interp.g_lane[1].u_lane.g_step[1].u_step.joined_carry[26]$_DFF_P_/D 1.228 ns (at most 0.32)
         fail port_buffers: 24 ports meet logic with no buffer or pad between
   FAIL  rtl
         fail registers: 1985 of 14382 registers' next states differ from the RTL
         fail macros: 4 of 1477 macro inputs differ from the RTL: u_reorder.u_ram3.u_macro/ce_in, ...
   FAIL  exceptions
         fail paths: 4 of 22 exceptions match no path in any mode: set_max_delay at constraints/shift.sdc:57, ...

Equivalence with the synthesized netlist, the bench on both netlists, crossings, structure,
placement, grid, macros, LVS, power, IR drop, clocks and the SDC check passed. Every hold miss
lies at the reorder SRAMs' write data pins, whose clocks the ECO moved after hold repair. The
shift-mode setup miss and the four unmatched exceptions come from the shift SDC's crossing
bounds, which have since changed (``constraints/shift.sdc``); the exceptions check read the
changed file, because it changed while the run went on. The ``rtl`` check's register misses are
not yet analysed. Equivalence of the same netlist with synthesis is proved, and the bench passes
on both, so they lie between the RTL as the checker reads it and synthesis.

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
     - Figures
   * - ``make check-floorplan`` (placement)
     - pass
     - utilization 52.9%, 1,371 reserved tracks blocked, chains as stitched
   * - ``make check-layout``
     - fail
     - reserved tracks clean; padding on all 25,001 cells; SLVT 2.1%; utilization 54.5%;
       1,283 lower-metal shapes away from pins on 68 of 112 clock trunk nets
   * - ``make check-clock``
     - fail
     - skew 79.5 / 73.2 / 70.0 ps and insertion 400.2 / 309.1 / 260.1 ps at SS / TT / FF;
       flops alone 43.9 / 40.8 / 39.2 ps and 364.6 / 276.7 / 229.4 ps
   * - ``make check-scan``
     - pass
     - all eight chains shift, 137, 2,017 x 6 and 2,014 flops
   * - ``make check-abstract``
     - pass
     - 1,371 reserved tracks clean across the 4.2 MB abstract
   * - ``scripts/fourstate.sh``
     - pass
     - no control output unknown after either reset

The routing check found two markers that the router's own count did not::

   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M6: 2 in .../routing/violations.txt: clknet_3_1_0_core_clk_regs and
         clknet_4_9__leaf_exact_clk at 82.812 88.624 um, clknet_3_5_0_exact_clk and
         clknet_4_11__leaf_exact_clk at 110.094 93.104 um

Both lie beside nets that the ECO routed again. The run ended::

   SIGNOFF FAIL minv (not signed off): 23 passed; failed: rtl, routing, slack, electrical, exceptions

because the routing, ``rtl`` and exceptions misses were not yet in ``signoff/pending``. The run
wrote ``runs/signoff.csv``. The coupling study on the same database is in the integration notes
(Reserved M7 tracks).

What was not run: a second whole sign-off run after the shift SDC and the pending list changed,
hold repair after the ECO, and the fault tests of the own checks (``make test-checks``,
``check-scan-fault``, ``check-abstract-cases``) on this database; they were shown failing on
their bad inputs during development on the run 04 databases and small designs.

After the run, the shift SDC was changed and timed again with ``signoff run --only
slack,exceptions``. Leaving the reset synchronizers out of the crossing bound removed the
-3.42 ns setup miss. Dropping the bounds from reg_clk into core_clk as well, which the whole run
had reported as matching no path, exposed hold misses on exactly those paths (-191.7 ps at SS,
``snapshot_tone_count[8]`` into ``u_gram_in.config_tone_count[8]``), so they were restored. The
reset port into its synchronizer then misses hold in shift by 30.5 ps at SS, since it has no
minimum input delay there. With that SDC the exceptions check passes. Why the whole run reported the two restored bounds
as matching no path was not worked out.
