=====================================================
Clock nets split for slew in the ECO stage (run 21)
=====================================================

Run 20 failed sign-off on clock-pin slew at TT: 12 register clock pins read up to 74.8 ps
against 60. Sign-off judges the clock pins of registers, SRAMs and clock gates, not the inputs of
the tree's buffers. The 12 pins lie on two nets. Two registers (``store_count[2]`` and
``u_interp.load_valid``) hang at the far end of ``clknet_3_1_0_core_clk_port_regs``, a trunk net
whose other loads are leaf buffers and SRAM clock buffers, and ten registers at the far end of
the leaf net ``clknet_leaf_54_u_weight.clk``. The ECO stage sizes drivers for slew, but here the
net's own wire sets it: swapping the first net's ``BUFx16f`` for a ``BUFx24`` in a TT session on
the final database left 74.9 ps.

Fix
===

``flow/clock_slew.tcl`` times the database of the threshold-voltage step at TT, reads the slew
of every clock pin that sign-off judges, and lists each clock net with such a pin over 55 ps
(5 ps under the limit, for the change between the stage's estimates and the new wires). The
buffers step of the ECO stage then puts a buffer of the driver's master in front of those loads,
halfway between the driver and their centre, gives the new net the trunk rule if it drives
tree cells, and goes on with its setup and hold repair, which now sees the new clock arrivals.
On run 20's final database the script reads exactly what sign-off read::

   clock_slew: clknet_3_1_0_core_clk_port_regs worst 74.8 ps at TT, 2 of its loads over 55 ps move behind a BUFx16f_ASAP7_75t_SL at (95.565, 88.965) um
   clock_slew: clknet_leaf_54_u_weight.clk worst 64.4 ps at TT, 10 of its loads over 55 ps move behind a BUFx16f_ASAP7_75t_SL at (218.245, 143.977) um
   clock_slew: worst clock-pin slew 74.8 ps at TT, 12 pins over 60 ps, 2 nets to split

On the routed database ahead of the ECO stage, with the route's own extraction, the first net
reads 83.6 ps, and the same two nets are split.

The run
=======

``make signoff THREADS=10 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at commit ``e7c5546`` in run 20's
build folder redid the threshold-voltage step (same 65 swaps), the new slew step, the buffers
step and everything after it::

   eco: clock_slew15567 takes 2 loads of clknet_3_1_0_core_clk_port_regs (TT slew 83.6 ps) onto clock_slew_net15566
   eco: clock_slew15568 takes 10 loads of clknet_leaf_54_u_weight.clk (TT slew 64.4 ps) onto clock_slew_net15567
   eco: 26 cells new or resized, 0 moved, 52 of 110146 nets routed again
   eco: 0 router violations left

The two later clock arrivals cost hold, so the step's hold repair added 22 buffers (2 in run
20). On the ECO stage's fresh extraction setup is +16.4 ps at SS and hold +4.6 ps at FF, and the
worst judged clock-pin slew at TT is 49.1 ps, with no pin over 60.

The own checks passed except the two listed in ``signoff/pending`` (the clock-trunk rule and
the top-level route test), and the signoff command ended in SIGNOFF PASS (28 passed)::

   PASS  clocks       16 of 16 items passed, 678 s
   SIGNOFF PASS minv: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/minv.toml --release -j 8`` on the same database and commit then passed 29
checks, the record check included.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 21
   * - Clock-pin slew at TT (sign-off)
     - 74.8 ps, 12 pins over 60
     - 49.1 ps, none over
   * - Setup at SS, worst / between registers
     - +16.4 / +23.1 ps
     - +16.4 / +19.0 ps
   * - Hold at FF, worst / between registers
     - +4.9 / +5.0 ps
     - +5.0 / +5.1 ps
   * - core_clk skew at SS / TT / FF
     - 61.9 / 55.5 / 52.8 ps
     - 62.2 / 55.7 / 53.0 ps
   * - core_clk insertion at SS / TT / FF
     - 297.8 / 244.5 / 219.0 ps
     - 298.0 / 244.6 / 219.2 ps
   * - Grounded wire on every reserved track, setup SS / hold FF
     - +5.3 / +1.7 ps
     - +4.2 / +1.6 ps
   * - Trunk shapes below M6 away from pins
     - 1,002 on 64 of 112 nets
     - 1,004 on 65 of 113 nets

The split made ``clknet_leaf_54_u_weight.clk`` drive a buffer, so the trunk rule now counts it,
while it is still routed as a leaf, as the clock tree stage routes every net that clocks
registers; it adds one net and two shapes to the open trunk count. The top-level route test
reads as in run 20 (track 668). On this database ``make test-faults`` passed every fault test
but ``make test-checks``, which fails only on its clean case in the trunk scope, and
``make coupling-study`` read the switching bound as setup -53.1 ps at SS and hold -50.6 ps at FF
(2,933.2 fF of coupling).
