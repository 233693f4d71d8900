==========================
MINV integration notes
==========================

MINV is the 4x4 MIMO per-tone matrix inversion engine of the Wi-Fi 7 receiver baseband. There is
one flat instance per chip. It sits between the channel estimator on the west and the MIMO
equalizer on the east, and its register port faces north. The block is delivered routed in ASAP7
at 1.0 GHz, with an abstract, timing models at three corners, netlists, parasitics and its
constraints. What is seen at its ports and registers, including the timing at every port, is
specified in the MINV interface specification. The MINV specification describes the floorplan,
clock tree and power grid behind these notes.

The delivered block is run 23's routed database (commit ``4c51d86``), built from RTL that
repairs the configuration pull after a core reset. Figures marked "(run 23)" come from it and
its own checks and sign-off. Figures marked with an earlier run were measured on that run's
database and not again on run 23's. Runs 09 and 11 carried the RTL frozen before that repair,
with an SLVT clock tree built by the same flow.


Outline
=======

The block is a rectangle of 263.088 x 187.920 um (49,439.5 um2), 1.4 wide to 1 tall, with its
core 2.16 um inside each edge. The outline was fixed at RTL freeze, and the abstract gives it.
Seven SRAM macros sit inside, three at the middle of the south edge and two at each of the
northeast and southeast corners. Signals use M1 to M7. M8 and M9 carry power only, and the
block's supply pins are on M9.


Pins
====

Signal pins are on M4 on the west and east edges and on M5 on the north and south edges. The
abstract gives each pin's position. The pin placer packs each edge's pins near the logic they
serve, within the region that the floorplan gives the interface.

.. list-table::
   :header-rows: 1
   :widths: 10 8 46 8 28

   * - Edge
     - Layer
     - Ports
     - Pins
     - Placed, um along the edge
   * - West
     - M4
     - ``gram_valid``, ``gram_ready``, ``gram_data[63:0]``, ``gram_sop``, ``gram_exp[5:0]``
     - 73
     - 90.5 to 97.5 from the south edge (run 09)
   * - East
     - M4
     - ``inv_valid``, ``inv_ready``, ``inv_data[127:0]``, ``inv_sop``, ``inv_eop``,
       ``inv_exp[7:0]``
     - 140
     - 88.4 to 101.8 from the south edge (run 09)
   * - North
     - M5
     - ``csr_req``, ``csr_write``, ``csr_addr[7:0]``, ``csr_wdata[31:0]``, ``csr_ack``,
       ``csr_rdata[31:0]``, ``reg_clk``, ``reg_rst_n``
     - 77
     - 127.9 to 135.2 from the west edge (run 09)
   * - South
     - M5
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 20
     - 2.2 to 90.3 from the west edge, ``core_clk`` at 89.3 (run 09)

The equalizer abuts the east edge. The supply pins are described under Power.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Port
     - Provide
     - Notes
   * - ``core_clk``
     - 1.0 GHz in ``func``, 100 MHz in ``shift``
     - setup uncertainty 30 ps, hold 8 ps
   * - ``reg_clk``
     - 100 MHz in ``func`` and ``shift``
     - asynchronous to ``core_clk``, same uncertainties
   * - ``core_rst_n``
     - active low, asynchronous
     - at least 8 ``core_clk`` cycles with the clock running
   * - ``reg_rst_n``
     - active low, asynchronous
     - at least 8 ``reg_clk`` cycles with the clock running
   * - ``scan_en``, ``test_mode``
     - 0 in ``func``, 1 in ``shift``
     - ``test_mode`` bypasses the reset synchronizers

Both resets are synchronized inside the block on assertion and release, and either can be
applied alone. The interface specification gives what each does.

Inside the block, ``core_clk`` first meets a ``BUFx16f`` at its pin, then a tree of SLVT buffers
and three clock gates down to about 14,400 flops and the SRAMs. ``reg_clk`` has a short tree of
its own for 137 flops. The port budgets count from the mean clock arrival at the block's
registers, so the top must clock the estimator's and the equalizer's registers at that mean
arrival, which is the delay from the clock pin given below. Sign-off also holds the registers on
port paths close to that mean at every corner (port skew 34.6 ps in run 09), so that one figure
stands for all the port registers of a clock.

.. list-table:: Clock latency inside the block, from the clock pin (run 09)
   :header-rows: 1
   :widths: 16 10 26 24 24

   * - Clock
     - Corner
     - Model, earliest and latest register (ps)
     - Sign-off mean (ps)
     - Routed insertion, SRAMs included (ps)
   * - ``core_clk``
     - SS
     - 243.2, 311.7 (run 09)
     - 255.2 (run 09)
     - 312.7 (run 09)
   * - ``core_clk``
     - TT
     - 194.1, 254.8 (run 09)
     - 204.2 (run 09)
     - 253.9 (run 09)
   * - ``core_clk``
     - FF
     - 169.3, 226.2 (run 09)
     - 178.8 (run 09)
     - 225.0 (run 09)
   * - ``reg_clk``
     - SS
     - 47.0, 57.3 (run 09)
     - 63.8 (run 09)
     -
   * - ``reg_clk``
     - TT
     - 36.7, 45.8 (run 09)
     - 48.5 (run 09)
     -
   * - ``reg_clk``
     - FF
     - 31.6, 40.1 (run 09)
     - 41.0 (run 09)
     -

The model's figures are the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the
Liberty views for a rising edge, which the top's timer reads. Sign-off's mean lies midway between
the early and late arrival at the registers and is what the port budgets count from. The routed
insertion is the latest late arrival at any flop or SRAM clock pin, with the SDC's derates, as
``make check-clock`` measures it. The models are written without the SDC's driving cell at the
clock ports, and sign-off counts it, so for ``reg_clk`` the sign-off mean lies above the model's
latest register. The model figures come from the Liberty views of run 09, the means from its
sign-off report and the insertion from its clock check. Run 06's tree put the ``core_clk`` mean
at 412.1 ps at SS, so the figures move with the tree, and the top must take the latencies from the
release's views and not from this table.


Power
=====

The supply pins are the block's M9 straps, 13 for VDD and 13 for VSS, 1.6 um wide at a 20 um
pitch, running north to south over the core's height (2.151 to 185.769 um). Their centres are at
x = 7.36 + 20 i um for VDD and x = 4.16 + 20 i um for VSS, for i = 0 to 12. The top connects its
grid to every one of them, and the block's grid carries the current down through M8, M7, M6 and
M5 to the rows on M1 and M2. The macros' supply pins are connected inside the block.

The block's static IR-drop limit is 3% of the supply on each net, measured from its M9 pins with
each ``fakeram_256x128`` at 1.5 mW and each ``fakeram7_64x256`` at 2.0 mW. Sign-off treats every M9
pin shape as an ideal supply along its whole length. The chip's grid then drops further
before it reaches those pins, and a cell inside the block sees the sum of the two drops. The
block's share is its limit of 3%, so the top must keep its own drop at the block's M9 pins within
the chip's total budget less 3%. For example, a chip budget of 5% at the cells leaves 2% for the
chip's grid down to the block's pins. That includes the drop along each M9 strap from the
points where the top feeds it, since sign-off does not count it.

.. list-table:: Static IR drop from the M9 pins at TT (estimate)
   :header-rows: 1
   :widths: 40 30 30

   * - Net
     - Measured
     - Left of the block's 3%
   * - VDD
     - 2.44%, 17.1 mV (run 09)
     - 0.56 points (run 09)
   * - VSS
     - 1.72%, 12.0 mV (run 09)
     - 1.28 points (run 09)

The figures come from sign-off's static analysis of the routed block at the typical corner with
the power of the bench's workload and the SRAM powers above. They are estimates, since the SRAMs'
power is only what those figures give. The worst point on both nets is at the SRAM clock buffer
of ``u_reorder.u_ram0`` in the northeast corner, at x = 219.8 um and y = 185.5 um (run 09), so
the top should feed the M9 straps there well.


Reserved M7 tracks
==================

Every third M7 track across the block is reserved for the top. M7 runs vertically with a pitch of
0.064 um and its first track 0.016 um from the block's west edge, and the reserved tracks are
tracks 0, 3, 6 and so on, at x = 0.016 + 0.192 i um from the west edge for i = 0 to 1,370. That
is 1,371 tracks across the outline. No block wire, via or pin lands on them, and the abstract
leaves them open. The top may route straight M7 wires at minimum width (0.032 um) on every one
of them across the full height of the block. Every free M7 track of the block lies next to a
reserved one, so the top's wires run beside block M7 wires, the minimum-width clock trunks and M7
power straps among them.

The block is signed off with these tracks empty. Its own check ``make check-coupling``, which
``make signoff`` runs, extracts the routed block with a minimum-width wire on every reserved track
and times ``func`` and ``shift`` at SS and FF with those wires grounded. That is the quiet case, a
top that keeps the tracks static. The check's extraction settings are not sign-off's (it keeps
coupling down to 0.001 fF, and sign-off sets its own via resistances), so the first two rows below
differ by more than the top's wires.

.. list-table:: Timing with the top's wires quiet (run 11)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Case
     - Setup WNS at SS
     - Hold WNS at SS
     - Hold WNS at FF
   * - ``func``, tracks empty (sign-off)
     - +16.9 ps
     - +20.5 ps
     - +0.9 ps
   * - ``func``, top wires quiet
     - +5.6 ps
     - +20.2 ps
     - +4.0 ps
   * - ``shift``, top wires quiet
     - +750.7 ps
     - +28.2 ps
     - +4.1 ps

The ECO stage times FF on this extraction as well as on its own, and its threshold-voltage swaps
treat every path that misses 2 ps of hold there (run record 11). In run 09, before the swaps,
hold in ``func`` at FF missed with quiet wires at three endpoints, by 4.6 ps in all: the write
data of the reorder SRAM ``u_reorder.u_ram0`` (-2.9 ps), ``u_weight.input_packet_exponent[5]``
(-1.4 ps) and a scan input in ``u_exact.u_mac_a`` (-0.3 ps); the quiet wires cost 7.6 ps of hold
at the second and 5.9 ps at the third (run 10's database). The top's wires pick up 3,280 fF from
4,716 block nets, 424 fF of it from 123 clock nets (run 09).

The switching case of ``make coupling-study`` is a Miller-factor bound, with the coupling to the
top's wires doubled on late paths and dropped on early ones, since the timer has no crosstalk
delay analysis. The table gives ``func`` on run 11's final database (``make coupling-study
THREADS=4`` after the run) and, for comparison, run 05's, from the earlier clock tree. The
study's extraction keeps coupling down to 0.001 fF, so its first row differs from sign-off's.

.. list-table:: Coupling study, func (run 11; run 05 in brackets)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Case
     - Setup WNS at SS
     - Hold WNS at SS
     - Hold WNS at FF
   * - Tracks empty
     - +11.7 ps (-15.0)
     - +20.5 ps (-22.0)
     - +1.8 ps (-68.8)
   * - Top wires quiet
     - +3.3 ps (-22.6)
     - +20.2 ps (-21.5)
     - +4.0 ps (-66.9)
   * - Coupling doubled
     - -23.7 ps (-52.9)
     - +19.4 ps (-19.6)
     - -3.2 ps (-63.3)
   * - Switching bound
     - -81.2 ps (-136.0)
     - -33.2 ps (-108.2)
     - -49.9 ps (-115.2)

In run 11 the switching bound misses setup at SS at 128 endpoints, the worst the reorder SRAM
``u_reorder.u_ram2`` write data and the input registers ``u_gram_in.beat_data``, and hold at FF at
1,384 endpoints, the worst the reorder SRAM write data and scan inputs.

``make coupling-split`` splits the bound on run 11 (run record 14). With only the clock nets
switching it reads -64.2 ps setup at SS and -47.1 ps hold at FF, with only the signals -21.3 and
-6.1 ps. The clock nets hold 423.9 of the 3,280.4 fF, on their M7 trunk segments, and every
free M7 track lies beside a reserved one, so no route of the trunks avoids the top's wires.
Three changes were tried and none was adopted (run records 13, 14 and 16). The best, a tree
rooted at the core's centre so that the run from the port is common to every branch, read
-53.5 ps setup and -9.4 ps hold at SS and -43.3 ps hold at FF (run 16). Its worst hold path
at FF starts at the ``scan_in[1]`` port, whose input delay counts from a register's clock and
so shares no clock path with the capturing flop.

On run 06's database the study was split by which nets switch. The folded extraction differs
from the quiet one only in the coupling to the top's wires, on every net. At SS, in ``func``,
setup and hold read -16.4 / +8.4 ps with the wires quiet, -141.1 / -195.9 ps with every net
switching, -59.4 / +8.7 ps with only data nets switching and the clock nets quiet, and
-122.0 / -195.6 ps with only the clock nets switching. The clock nets therefore carry nearly all
of the bound, through the M7 trunk segments beside reserved tracks. The bound is not sound for
hold: it slows the capture clock's whole path, common part included, and the timer credits no
clock reconvergence pessimism for slew, while port paths have no common clock path at all.

Since run 22 the ECO stage times hold at FF in the switching case on the routed database
(``flow/switching_hold.tcl``, with the routed extraction and wires on the reserved tracks) and
gives every endpoint below -45 ps the delay that it lacks, by a delay cell where its hold repair
has not already done so. The floor lies 5 ps inside run 11's figure of -49.9 ps. On run 23's
database the bound reads setup -53.1 ps at SS and hold -45.4 ps at FF (run 21: -53.1 and -50.6
ps).

In run 05, quiet wires cost 7.6 ps of setup at SS, while the switching bound cost 121 ps; in run
11, 8.4 ps and 92.9 ps. The
timing models are written from the quiet case, so they carry the load of grounded wires on the
reserved tracks. The top must therefore keep the reserved tracks over the block quiet, or route
static signals there, until the block meets timing with them switching.


Scan
====

The block has eight scan chains. The flow swaps every flop for the scan flop of the same drive
after synthesis (``flow/scan_swap.tcl``) and stitches the chains by location after global
placement (``flow/scan_stitch.tcl``). Chain 0 holds the ``reg_clk`` flops, threaded through two
columns. The ``core_clk`` flops are threaded through 28 vertical strips, south to north and back,
and cut into chains 1 to 7 of equal count, four strips each. No chain mixes clocks, and no chain
ends on a synchronizer's first stage. The scan flops have only an inverting output, so every
stage inverts. The interface specification gives the shift protocol.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Chain
     - Clock
     - Flops
     - Output inverted
   * - 0
     - ``reg_clk``
     - 137 (run 09)
     - yes (run 09)
   * - 1 to 6
     - ``core_clk``
     - 2,057 each (run 09)
     - yes (run 09)
   * - 7
     - ``core_clk``
     - 2,054 (run 09)
     - no (run 09)

Since run 07 the netlist keeps every register as the RTL names it, 14,533 flops in run 09 against
14,253 in run 06, so the chains are longer than run 06's. The stitch writes the lengths into
``build/flow/global_place.json``. ``make check-scan`` (``flow/scan.mk``) traces the chains in the
final netlist and shifts a marker and a random sequence through each in ``shift`` mode, and
``make check-scan-fault`` runs it on two broken copies of the netlist, each of which must fail.
All eight chains passed (run 09). The fault cases were not run in run 09.


Views
=====

``make final`` writes the GDS to ``build/flow/final.gds``, and ``make views`` writes the other
views from the routed database into ``build/flow/views/``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content and use
   * - GDS (``final.gds``)
     - The routed block for the chip's stream-out. It holds the kit's standard-cell layouts. The
       kit ships no layout for ``fakeram_256x128`` and ``fakeram7_64x256``, so both appear as
       empty cells of those names, as in any ASAP7 block that uses them.
   * - Abstract (``minv.lef``)
     - A ``CLASS BLOCK`` macro with the outline, the signal pins, VDD and VSS as their 13 M9
       pins each, and the obstructions. On every layer but M7 the obstructions are merged, and
       M7 is written as drawn, so every reserved track is open. Place it at an x and y
       that are multiples of 0.576 um, the least common multiple of the M3 to M7 pitches, so
       that the block's tracks, the reserved ones among them, fall on the top's.
   * - Netlist (``minv.v``)
     - The final Verilog netlist without supply pins and without taps, fill and decaps, for the
       chip's netlist, simulation and timing.
   * - Netlist (``minv_power.v``)
     - The same netlist with supply pins and every physical cell, for LVS.
   * - SPEF (``minv.spef``)
     - Parasitics of the routed block with the reserved tracks empty, from the kit's one
       extraction rule set, which serves every corner. For flat timing, read it with
       ``read_spef -path`` and the block's instance name, beside ``minv.v``. Flat timing then
       leaves out the load of the top's wires on the block's nets.
   * - SDC (``func.sdc``, ``shift.sdc``)
     - The block's constraints for each mode, as signed off. They name the block's own ports,
       set the port budgets from the mean clock arrival through ``/opt/signoff/sdc.tcl``, and
       serve to time the block alone with ``minv.v`` and ``minv.spef``. They are not a
       chip constraint set.
   * - Liberty (``minv_SS.lib``, ``minv_TT.lib``, ``minv_FF.lib``)
     - The timing model of ``func`` at each corner, for the top's timing: setup and hold at
       every input, clock to output, and each clock's earliest and latest register. Each is
       written in a session with only that corner's Liberty read, from the extraction with a
       grounded wire on every reserved M7 track (the quiet case of ``flow/coupling.tcl``) and
       from ``func.sdc`` without its ``set_driving_cell``, since the model writer would
       otherwise count the driving cell's delay into every arc. A comparison check holds each
       model against the block's own timing at its ports at the same corner.

The models have no arcs for ``scan_en`` and ``test_mode``, which ``func`` holds at 0, and there
is no model of ``shift``. The SRAMs have typical-only views, so every figure of the models that rests on an SRAM arc is an
estimate.


Rule set
========

The manufacturability rules are derived from the installed kit by ``flow/rules/derive_rules.py``,
which make runs before the first flow stage. It reads three things from
``$FLOW_HOME/platforms/asap7``:

* the technology LEF (``lef/asap7_tech_1x_201209.lef``), for each routing layer's direction,
  width, spacing and pitch, its table of legal widths and its spacing table,
* the track file (``openRoad/make_tracks.tcl``), for the offset and pitch of the M7 tracks. The
  script stops if M7 is not vertical or if its track pitch differs from the LEF's,
* the standard-cell LEFs (``lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef``), for every core cell
  and the number of its pins that are not power or ground.

It writes ``build/flow/rules/rules.tcl``, which every flow stage sources, and
``build/flow/rules/rules.json``, which the own checks read. Both hold the reserved layer with its
track offset and pitch, the share of tracks reserved (every third) and the reserved wire width, the
M7 strap width, the trunk layers with the name, layer, width and spacing of the trunk rule, and the
padding with the list of padded cells. Each rule only takes away from what the kit allows.

.. list-table::
   :header-rows: 1
   :widths: 18 26 22 34

   * - Rule
     - Kit
     - Rule set
     - Why it only tightens
   * - Reserved M7 tracks
     - 4,111 M7 tracks across the block at 0.064 um
     - one track in three blocked for the block, 1,371 in all
     - Routing space is removed, and no width or spacing changes.
   * - M7 straps and M7 trunk wires
     - minimum width 0.032 um, spacing 0.032 um
     - 0.032 um wide with default spacing, on free tracks only
     - These are the kit's own minimum values.
   * - Trunk layers
     - M1 to M9
     - M6 and M7
     - The layers are a subset of the kit's.
   * - M6 trunk rule
     - legal widths 0.032, 0.16, 0.288, 0.416 and 0.544 um, spacing 0.072 um for any wire wider
       than 0.032 um
     - 0.16 um wide, 0.072 um spacing
     - The width is the narrowest legal width of at least twice the minimum, taken only from
       odd multiples of the minimum, which the deck's M6.W.3 also requires. The spacing is the
       larger of twice the kit's minimum and the kit's spacing for that width.
   * - Padding
     - none
     - one site left and right of each of 273 of the kit's 600 core cells, those with five or
       more signal pins
     - Padding only adds space between cells.

The specification gives where each rule is applied in the flow and which own checks hold the
routed database to it.


Hand-off checks
===============

Two checks are meant for the top in particular. ``make check-top-route`` places the abstract in a
small top design with a margin of 1.728 um and runs one net along every reserved M7 track, from
a pin at the die's south edge to one at its north edge. OpenROAD's global router (its CUGR
engine) and detailed router route the nets on M6 and M7, over a copy of the abstract that keeps
its M6, V6, M7 and V7 shapes, and the check holds the copy to the abstract shape by shape. It
passes when every net is one straight M7 wire on its own track and the detailed router reports
no violation. A second session lays straight wires on all the tracks for the detailed router's
checker, which tells a block shape that a straight wire would violate from a jog that the
router chose.

On run 09's abstract 1,369 of the 1,371 nets were straight and the router reported no violation,
nor did its checker on the straight wires (5.9 minutes for both sessions on four threads). The
router moved tracks 1058 and 1059 onto their neighbours for 3.2 and 3.5 um beside line ends of
block M7 wires on the free tracks on both sides (block y 70.7 to 73.6 um), and run 11's abstract
gave the same. Since run 18 the flow's slot repair (``make slot_repair``, after the route) runs
the same test on an abstract of the routed database and routes the block nets beside a moved
track again, off M7 around the detour: every signal there, which may pass under the window on M5
and M6, or, where only clock nets flank the track, the one with the least M7 beside it, round the
window on M6 and M7 so that it keeps to the trunk layers. It repeats the test and the repair until
no track moves, and runs again on the ECO stage's database (run record 22). In run 18 it rerouted
``net12018`` beside track 1058. In run 23 it rerouted ``lanes_clk`` beside track 668, where that
net and ``clknet_1_0__leaf_core_clk_port`` had faced each other on the free track east of it, and
the check on the final abstract passed with all 1,371 nets straight (2.5 minutes
on 10 threads). ``make check-top-route-fault`` adds the shapes of
``tests/cases/top_route_blocked.txt`` to the abstract: an M7 wire on a track over part of the
height and one over all of it, a wire 0.024 um beside a track, and a via on one. On run 09's
abstract the checker found one violation on each of these four tracks (three shorts and one
spacing violation), and the router moved all four off their tracks.

``make check-rules`` reads the kit again through OpenROAD and pairs each of the 20 values in
``rules.json`` with the kit's own value, or with the specification's rule where the kit has
none, and checks that ``rules.tcl`` gives the same values. It fails on any value that loosens
either, and passes a tightened one, such as two sites of padding. It runs in CI, and
``make check-rules-fault`` runs it on copies of the rule set that are each loosened in one value
(``tests/cases/rules_edits.txt``). All 13 loosened copies failed on the changed value, and the
clean set and four tightened copies passed.

Beside them, ``make check-abstract`` lays a straight minimum-width M7 wire on each reserved
track across the abstract and checks it against every M7 shape. It found all 1,371 tracks
clean, with the closest shape 0.032 um from a reserved wire (run 06).


Open points for the top
=======================

* With quiet wires on the reserved M7 tracks the block meets timing (run 23: setup +5.3 ps at SS
  and hold +2.7 ps at FF in ``func``). The switching case misses, by setup -53.1 ps at SS and
  hold -45.4 ps at FF (run 23; Reserved M7 tracks gives run 11's split), and the models assume
  quiet wires.
* Hold at FF inside the block is met by 5.0 ps at the reorder SRAM ``u_reorder.u_ram1`` (an
  estimate, since the SRAM check carries the typical-only derate) and by 5.1 ps between
  registers, in both modes (run 23). Flat timing at the top may read it a few ps worse than the
  block alone. Paths that start or end at an SRAM rest on the macros' typical-only views and are
  estimates.
* The block is not signed off, although the signoff command passes it (SIGNOFF PASS, run 23).
  One of its own checks stays open, the clock trunks below M6 (run 23); the README and
  ``signoff/pending`` give its figure. The top's routers route all 1,371 reserved tracks
  straight across the abstract (run 23).
* OpenROAD's default global router, FastRoute, counts far too little M7 capacity over the
  abstract and ended in congestion on the reserved-track nets of the test above. Its CUGR
  engine routes them, with gcells that are a multiple of the reserved track step (0.96 um),
  since at the kit's 0.57 um 70 of the reserved wires straddle a gcell edge and get their guides
  in the next column.
* The interpolation loses accuracy in windows across the DC null and the 5-tone nulls, and for
  delay spreads well above 50 ns. The specification gives the figures.
