==========================
MINV integration notes
==========================

MINV is the 4x4 MIMO per-tone matrix inversion engine of the Wi-Fi 7 receiver baseband. There is
one flat instance per chip. It sits between the channel estimator on the west and the MIMO
equalizer on the east, and its register port faces north. The block is delivered routed, with an
abstract and a timing model, in ASAP7 at 1.0 GHz. What is seen at its ports and registers is
specified in the MINV interface specification.


Outline
=======

The block is a rectangle of 263.088 x 187.920 um (49,439.5 um2), 1.4 wide to 1 tall, with its
core 2.16 um inside each edge. The outline was fixed at RTL freeze from the first placement of
the frozen netlist at 52% utilization, and the delivered LEF gives it. Seven SRAM macros sit
inside, three at the middle of the south edge and two at each of the northeast and southeast
corners.

Signals use M1 to M7. M8 and M9 carry power only.


Pins
====

Signal pins are on M4 on the west and east edges and on M5 on the north and south edges. The pin
placement script assigns the positions within each edge's region, and the LEF gives them.

.. list-table::
   :header-rows: 1
   :widths: 12 10 50 10 18

   * - Edge
     - Layer
     - Ports
     - Pins
     - Region
   * - West
     - M4
     - ``gram_valid``, ``gram_ready``, ``gram_data[63:0]``, ``gram_sop``, ``gram_exp[5:0]``
     - 73
     - whole edge
   * - East
     - M4
     - ``inv_valid``, ``inv_ready``, ``inv_data[127:0]``, ``inv_sop``, ``inv_eop``,
       ``inv_exp[7:0]``
     - 140
     - between the corner macros
   * - North
     - M5
     - ``csr_req``, ``csr_write``, ``csr_addr[7:0]``, ``csr_wdata[31:0]``, ``csr_ack``,
       ``csr_rdata[31:0]``, ``reg_clk``, ``reg_rst_n``
     - 77
     - from a third of the width to the northeast macros
   * - South
     - M5
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``test_mode``, ``scan_in[7:0]``,
       ``scan_out[7:0]``
     - 20
     - southwest, west of the base store

The equalizer abuts the east edge. In the frozen floorplan the pins of each edge are packed
near the logic they serve: west pins between 90.5 and 97.4 um from the south edge, east pins
between 88.4 and 101.8 um, north pins between 127.9 and 135.2 um from the west edge, and south
pins between 2.2 and 90.3 um.


Power
=====

The supply pins are the block's M9 straps for VDD and VSS, 1.6 um wide at a 20 um pitch, running
north to south. The top connects its grid to them, and the block's grid carries the current down
through M8, M7, M6 and M5 to the rows on M1 and M2. The macros' supply pins are connected inside
the block.

The block's static IR-drop limit is 3% of the supply on each net, measured from its M9 pins with
each ``fakeram_256x128`` at 1.5 mW and each ``fakeram7_64x256`` at 2.0 mW. The drop of the chip
grid above those pins adds to the block's own, so the top must budget for both. The figures below
come from sign-off's static analysis of the routed block at the typical corner, with the power
of the bench's workload and the SRAM powers above. They are estimates, since the SRAMs' power is
only what their views and those figures give.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Limit
     - Measured
   * - Static IR drop on VDD, from the M9 pins
     - 3%
     - 2.13% (14.9 mV)
   * - Static IR drop on VSS, from the M9 pins
     - 3%
     - 1.44% (10.1 mV)


Reserved M7 tracks
==================

Every third M7 track across the block is reserved for the top. M7 runs vertically with a pitch of
0.064 um and its first track 0.016 um from the block's west edge, and the reserved tracks are
tracks 0, 3, 6 and so on, at x = 0.016 + 0.192 i um from the west edge. That is 1,371
tracks across the outline. No block wire, via or pin lands on them, and the abstract
leaves them open. The top may route straight M7 wires at minimum width on every one of them across the full
height of the block.

The block's timing is signed off with these tracks empty. The top's wires there run beside
block M7 wires, including minimum-width clock trunks, since every free M7 track lies beside a
reserved one. ``make coupling-study`` extracts the routed block with a minimum-width wire on
every reserved track and times it at SS and FF. The switching case is a Miller-factor bound, with
the coupling to the top's wires doubled on late paths and dropped on early ones, since the
timer has no crosstalk delay analysis.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Case (run 05)
     - Setup WNS at SS
     - Hold WNS at SS
     - Hold WNS at FF
   * - Tracks empty
     - -15.0 ps
     - -22.0 ps
     - -68.8 ps
   * - Top wires quiet
     - -22.6 ps
     - -21.5 ps
     - -66.9 ps
   * - Coupling doubled
     - -52.9 ps
     - -19.6 ps
     - -63.3 ps
   * - Switching bound
     - -136.0 ps
     - -108.2 ps
     - -115.2 ps

The top's wires pick up 2,949 fF from 4,476 block nets, 391 fF of it from 125 clock nets. The
top should keep the reserved tracks over the block quiet, or route slow static signals there,
until the block meets timing with them switching.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Port
     - Provide
     - Notes
   * - ``core_clk``
     - 1.0 GHz in func, 100 MHz in shift
     - setup uncertainty 30 ps, hold 8 ps
   * - ``reg_clk``
     - 100 MHz in func and shift
     - asynchronous to ``core_clk``, same uncertainties
   * - ``core_rst_n``
     - active low, asynchronous
     - at least 8 ``core_clk`` cycles with the clock running
   * - ``reg_rst_n``
     - active low, asynchronous
     - at least 8 ``reg_clk`` cycles with the clock running
   * - ``scan_en``, ``test_mode``
     - 0 in func, 1 in shift
     - ``test_mode`` bypasses the reset synchronizers

Both resets are synchronized inside the block on assertion and release. Either can be applied
alone, and the interface specification gives what each does.


Port budgets
============

Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF in every mode. The delays
below are the top's share of the cycle. They count from the mean arrival of the clock at the
block's own registers, so the top should balance the neighbours' clocks to that arrival, which
the timing model gives. The reset ports are asynchronous, and inside the block each reaches only
the first flop of its synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - Ports
     - Clock
     - Input delay (top's share)
     - Output delay (top's share)
   * - ``gram_*``
     - ``core_clk``
     - 450 ps in func
     - 450 ps in func
   * - ``inv_*``
     - ``core_clk``
     - 350 ps in func
     - 350 ps in func
   * - ``csr_*``
     - ``reg_clk``
     - 4 ns in func
     - 4 ns in func
   * - every port
     - both
     - 4 ns in shift
     - 4 ns in shift


Views delivered
===============

``make views`` builds the hand-off views from the routed block into ``build/flow/views/``, and
``make final`` the GDS.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content
   * - GDS (``final.gds``)
     - the routed block with its macros
   * - LEF (``minv.lef``)
     - abstract with the outline, the pins, the M9 supply pins and the obstructions as drawn, so
       that every reserved M7 track stays open; ``make check-abstract`` routes a minimum-width
       M7 wire on each reserved track across it and checks it against every M7 shape
   * - Liberty (``minv_SS.lib``, ``minv_TT.lib``, ``minv_FF.lib``)
     - timing model of the ``func`` mode at each corner, each written in a session with only
       that corner's Liberty, from ``func.sdc`` without its ``set_driving_cell``, since the model
       would otherwise count the driving cell's delay into every arc
   * - Netlist (``minv.v``, ``minv_power.v``)
     - the final Verilog netlist, without and with supply pins
   * - SPEF (``minv.spef``)
     - parasitics extracted with the kit's one rule set, which serves every corner
   * - SDC (``func.sdc``, ``shift.sdc``)
     - the block's constraints for both modes, as signed off; they time the block's own
       registers and are not a top-level constraint set

The timing models have no arcs for ``scan_en`` and ``test_mode``, which ``func`` holds at 0, and
there is no model of the ``shift`` mode.


Open items
==========

* Coupling from the top's wires on the reserved M7 tracks (Reserved M7 tracks). The block does
  not meet timing with them switching, and the timing model assumes empty tracks.
* The block is not signed off. The README and ``signoff/pending`` list each miss with its figure.
* ``DEGREE`` is 4 (accepted from 4 to 6), the degree whose synthesized cell count came nearest
  the estimate. The INFO register reports it, and it sets the shortest packet
  (8 x (``DEGREE`` + 1) tones, 40 at degree 4).
* The interpolation loses accuracy in windows across the DC null and the 5-tone nulls, and for
  delay spreads well above 50 ns. The specification gives the figures.
