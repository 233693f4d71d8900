==========================================================================
Configuration pull after a core reset, and SRAM check derates (run 20)
==========================================================================

Two faults and a constraint gap went through the layout together, in one new build on the
frozen outline.

The pull took an answer from before the reset
=============================================

A core reset of the minimum length (8 core_clk cycles) that cut a configuration pull let the
next packet use an old configuration. The register side had already sampled the request, and
two reg_clk edges later it raised its acknowledge and took its snapshot, although the request
had fallen in the meantime. ``minv_config_pull`` started the next packet's pull as soon as its
own request and the synchronized acknowledge were low, before that acknowledge had crossed, and
took it as the answer. The snapshot had been taken at the edge at which a NOISE_VAR or
TONE_COUNT write took effect and ``csr_ack`` rose, so it lacked the write, although the write was
acknowledged before the new packet's first beat.

The bench's new run ``reset_pull_write`` shows it on the RTL of ``62e10ab`` (reset 8 cycles into
the pull, reg_clk 0.1 ns after core_clk)::

   BENCH FAIL:  6647.500 ns core cycle 6647:  NOISE_VAR acknowledged in the 1 ns before the sop beat, reset 8 cycles into the pull, reg_clk 0.1 ns after core_clk: gram_ready stayed 0 for 14 cycles after the sop beat, not 56 to 66
   BENCH FAIL: 11140.500 ns core cycle 11140: reset_pull_write output beat 160 (tone 40 row 0): got sop 1 eop 0 exp e5 data ff51f89e0489eb7bf1acfba30000167b, expected sop 1 eop 0 exp e4 data fbe0f94700e0f24bfafaf9940000206d

With the TONE_COUNT write the 48-tone packet left framed as 40 tones and the run stalled.

Fix (commit ``6fdec4e``). The core starts no pull for 32 core_clk cycles after it leaves reset.
An answer to a request that the reset cut passes the core's synchronizer at most two reg_clk
periods and three core_clk cycles after the request falls (23 cycles at the rated periods), and
the request falls seven cycles before the core leaves reset. The specification's Resets section
derives this. The first pull after a core reset is therefore longer when its beat comes early;
the bench measured these lengths of ``gram_ready`` at 0 after the first beat:

.. list-table::
   :header-rows: 1

   * - Pull
     - Pulls
     - Cycles
   * - Idle block, no reset, ten reg_clk phases
     - 10
     - 27 to 34
   * - First after a core reset, beat offered from the first cycle
     - 136
     - 57 to 65
   * - First after a core reset, beat offered 1 to 40 cycles later
     - 20
     - 28 to 57

The status clear has the mirror hazard. A core reset just after the core raised its acknowledge
drops it, the core raises it again afterwards for the same request, and the register side could
take that for the answer to its next clear. The core's acknowledge now has no reset and runs on
through a core reset. The bench's sweep of a core reset across a clear followed by a second
clear (in ``reset_core``) never provoked the fault on ``62e10ab``: between two clears the
register side holds its request low for a whole reg_clk cycle, and the core always saw that gap.
This part of the fix rests on reasoning alone. The four-state simulation passes with the
acknowledge unreset.

The SRAM checks had no derate
=============================

Both SDC files derated the macros' output delays by 10% but not their setup and hold checks,
which only ``-cell_check`` reaches. In OpenSTA, a flop driving ``wd_in`` of ``fakeram7_64x256``
at FF has a hold requirement of 50.0 ps with the old derates and 55.0 ps with
``set_timing_derate -cell_check -early 1.10``. Both files now set the early and the late
``-cell_check`` factor to 1.10 on both masters.

The layout
==========

``make signoff THREADS=10 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone of ``6fdec4e``
with an empty build folder, 2 hours 35 minutes to the verdict. Synthesis gave 105,836 cells.
Global routing ended with setup -1.7 ps and hold -4.1 ps after its repair, and detailed routing
with no violation after 24 minutes. The ECO stage saw setup -0.3 ps at SS and hold -9.8 ps at FF
after 65 threshold-voltage swaps, and its second step added two hold buffers and resized one
driver for slew; the router left no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 (``6e80301``)
     - Run 20 (``6fdec4e``)
   * - Setup at SS, worst
     - +16.9 ps
     - +16.4 ps (at ``u_reorder.u_ram3``)
   * - Hold at SS / TT / FF
     - +20.5 / +9.4 / +0.9 ps
     - +21.0 / +11.9 / +4.9 ps (FF at ``u_reorder.u_ram1``, with the new derate)
   * - core_clk skew at SS / TT / FF
     - 55.5 / 49.4 / 47.0 ps
     - 61.9 / 55.5 / 52.8 ps
   * - Clock-pin slew at TT
     - 44.6 ps
     - 74.8 ps, 12 pins over 60
   * - Trunk shapes below M6 away from pins
     - 1,036 on 70 of 113 nets
     - 1,002 on 64 of 112 nets
   * - Top-level route test
     - 1,371 of 1,371 straight
     - 1,370 of 1,371 (track 668 moved)

The signoff command's verdict was SIGNOFF FAIL on clocks alone (27 passed)::

   FAIL  clocks       14 of 16 items passed, 680 s
           fail slew/func/TT: 74.81 ps (at most 60), u_interp.load_valid$_SDFF_PN0_/CLK; 12 of 14539 pins over
           fail slew/shift/TT: 74.81 ps (at most 60), u_interp.load_valid$_SDFF_PN0_/CLK; 12 of 14539 pins over

The pins lie on two nets, ``clknet_3_1_0_core_clk_port_regs`` (two registers) and
``clknet_leaf_54_u_weight.clk`` (ten). Their own wires set the slew: with the first net's driver
swapped from ``BUFx16f`` to ``BUFx24`` in a TT session on the final database, its worst pin still
read 74.9 ps. Run record 21 splits such nets in the ECO stage.

The top-level route test moved one reserved-track wire, at track 668, where the block's M7 on
both sides belongs to two clock nets (``clknet_1_0__leaf_core_clk_port`` and ``lanes_clk``). The
slot repair reroutes only signals, so it passed the database through, and the test stays open
(``signoff/pending``).
