=======================
MINV interface
=======================

MINV takes the regularized Gram matrices of a 160 MHz channel from the channel estimator on its
west edge, one Hermitian 4x4 matrix for every eighth data tone, and sends the inverse of every
data tone's matrix to the MIMO equalizer on its east edge, one row per beat. A register port on
the north edge sets the noise variance, the tone count and the diagonal loading and reports
status. This document gives everything seen at the ports and registers. Numbers are for the
delivered ``DEGREE`` of 4 unless a formula is given.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0 GHz in ``func``, 100 MHz in ``shift``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - 100 MHz in both modes, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register domain reset, active low
   * - ``gram_valid``
     - in
     - 1
     - core
     - input beat valid
   * - ``gram_ready``
     - out
     - 1
     - core
     - the block takes the beat
   * - ``gram_data``
     - in
     - 64
     - core
     - input beat
   * - ``gram_sop``
     - in
     - 1
     - core
     - first beat of a packet
   * - ``gram_exp``
     - in
     - 6
     - core
     - packet block exponent, two's complement, read with the first beat only
   * - ``inv_valid``
     - out
     - 1
     - core
     - output beat valid
   * - ``inv_ready``
     - in
     - 1
     - core
     - the equalizer takes the beat
   * - ``inv_data``
     - out
     - 128
     - core
     - one row of one tone's inverse
   * - ``inv_sop``
     - out
     - 1
     - core
     - first beat of a packet
   * - ``inv_eop``
     - out
     - 1
     - core
     - last beat of a packet
   * - ``inv_exp``
     - out
     - 8
     - core
     - tone exponent, two's complement, the same on the tone's four beats
   * - ``csr_req``
     - in
     - 1
     - reg
     - register request, a level
   * - ``csr_write``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read
   * - ``csr_addr``
     - in
     - 8
     - reg
     - byte address
   * - ``csr_wdata``
     - in
     - 32
     - reg
     - write data
   * - ``csr_ack``
     - out
     - 1
     - reg
     - acknowledge, one cycle
   * - ``csr_rdata``
     - out
     - 32
     - reg
     - read data while ``csr_ack`` is 1, else 0
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode, 1 in scan shift
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

In functional use ``scan_en`` and ``test_mode`` are 0. Scan shift is described at the end of this
document.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 25 25

   * - Clock
     - Period, ``func``
     - Period, ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - 30 ps
     - 8 ps

The two clocks are asynchronous to each other, and the block makes no assumption about their
phase or ratio beyond these periods. Every register samples on the rising edge of its clock.
The function holds at ``core_clk`` periods from 1 to 10 ns. Cycle figures are for the rated
periods.


Timing at the ports
===================

Each port is timed on one clock with an input or output delay, which is the outside's share of
the cycle. The delays count from the mean arrival of the clock at the block's own registers at
each corner, not from the clock port. An input delay of 450 ps therefore lets the data change
at the pin up to 450 ps after the clock edge reaches the block's registers on average, and a
minimum of 0 means that it must hold until that edge. For an output, the block's data is valid
at the pin by the clock period less the output delay after that edge, and the earliest change
comes after the edge. The figures are those of the specification's requirements (Clocks and
modes, I/O budgets), except the scan ports in ``func``, where the block holds itself to the west
edge's budget.

.. list-table::
   :header-rows: 1
   :widths: 40 14 10 18 18

   * - Ports
     - Clock
     - Mode
     - Input delay, max and min
     - Output delay, max and min
   * - ``gram_valid``, ``gram_sop``, ``gram_data``, ``gram_exp``
     - ``core_clk``
     - ``func``
     - 450 ps, 0
     -
   * - ``gram_ready``
     - ``core_clk``
     - ``func``
     -
     - 450 ps, 0
   * - ``inv_ready``
     - ``core_clk``
     - ``func``
     - 350 ps, 0
     -
   * - ``inv_valid``, ``inv_sop``, ``inv_eop``, ``inv_data``, ``inv_exp``
     - ``core_clk``
     - ``func``
     -
     - 350 ps, 0
   * - ``csr_req``, ``csr_write``, ``csr_addr``, ``csr_wdata``
     - ``reg_clk``
     - ``func``
     - 4 ns, 0
     -
   * - ``csr_ack``, ``csr_rdata``
     - ``reg_clk``
     - ``func``
     -
     - 4 ns, 0
   * - ``scan_en``, ``test_mode``, ``scan_in[7:1]``, ``scan_out[7:1]``
     - ``core_clk``
     - ``func``
     - 450 ps, 0
     - 450 ps, 0
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``reg_clk``
     - ``func``
     - 4 ns, 0
     - 4 ns, 0
   * - every data and control port, on its own domain's clock
     - both
     - ``shift``
     - 4 ns, 0
     - 4 ns, 0

Every input is taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as loaded with 5 fF,
in both modes. In ``func`` the block keeps 1000 - 450 - 30 = 520 ps of the core cycle for a
``gram_*`` input from its pin to its first register, and 620 ps for ``inv_ready``, less the
derates.

``core_rst_n`` and ``reg_rst_n`` are asynchronous. They may be asserted and released at any time
relative to either clock, and inside the block each reaches only the first flop of its
synchronizer, within one ``core_clk`` period of the pin. In ``shift`` both are held at 1.


Links
=====

Both links use the same handshake. A beat is transferred at a rising edge of ``core_clk`` at
which valid and ready are both 1. The block's ready and valid outputs do not depend on the other
side's valid or ready in the same cycle.

The estimator may raise and drop ``gram_valid`` and change the beat at any time. Only transfers
count. The block holds a beat it offers. Once ``inv_valid`` is 1 it stays 1, with ``inv_data``,
``inv_sop``, ``inv_eop`` and ``inv_exp`` unchanged, until the beat is transferred. The one
exception is a core reset, which drops ``inv_valid`` at once.

Input beats
-----------

A matrix takes four beats in the order below. Every value is a 16-bit two's complement integer g
whose real value is g x 2^gram_exp, with the ``gram_exp`` of the packet's first beat. The matrix
is Hermitian, so only the diagonal and the upper triangle are sent, and g_ji = conj(g_ij).

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Beat
     - [15:0]
     - [31:16]
     - [47:32]
     - [63:48]
   * - 0
     - g00
     - g11
     - g22
     - g33
   * - 1
     - re g01
     - im g01
     - re g02
     - im g02
   * - 2
     - re g03
     - im g03
     - re g12
     - im g12
   * - 3
     - re g13
     - im g13
     - re g23
     - im g23

A negative diagonal entry is taken as 0. While CONTROL.LOAD_EN is 1, NOISE_VAR is added to every
diagonal entry of the packet.

Output beats
------------

Each tone takes four beats, rows 0 to 3 in order. Beat r holds inv(r, c) for c = 0 to 3, entry c
at bits [32c+31:32c] with the real part in the low half and the imaginary part in the high half.
Every part is a 16-bit two's complement integer e whose real value is e x 2^inv_exp. Diagonal
imaginary parts are 0, and inv(c, r) is exactly the conjugate of inv(r, c), with the negation
saturating (the negation of -32768 is 32767). The reference model defines every bit of every
output beat.

A tone whose interpolated determinant is at or below 0 is clamped. Its diagonal entries are
+32767, its off-diagonal entries 0 and its ``inv_exp`` +127, and STATUS.CLAMP is set.

Packets
-------

A packet holds B = TONE_COUNT / 8 matrices, 4B beats, for TONE_COUNT data tones. ``gram_sop`` is
1 on the first beat of the first matrix only, and ``gram_exp`` is read on that beat only. Every
packet gives exactly 4 x TONE_COUNT output beats, in tone order. ``inv_sop`` is 1 on the first
beat (row 0) of the first tone and ``inv_eop`` on the last beat (row 3) of the last tone. Packets
leave in the order in which they arrived.

The tones of base interval k (tones 8k to 8k + 7) can leave only once the last base tone of their
window has arrived, and they leave without waiting for further input. That base tone is w0 + ``DEGREE``, with
w0 = clamp(k - floor(``DEGREE`` / 2), 0, B - ``DEGREE`` - 1), which is k + 2 for an inner interval
at degree 4. The output of a packet whose beats stop therefore waits for its remaining beats or
for the next ``gram_sop``.

Irregular packets are handled as follows.

Early end
   A beat with ``gram_sop`` that is taken while a packet is open (before its 4B-th beat) ends the
   open packet early. A partial matrix of one to three beats is discarded. The last complete
   matrix is repeated until the packet has B matrices, or the all-zero matrix is used if it has
   none (all its tones then clamp). STATUS.SHORT is set. The open packet's output is complete,
   and the beat with ``gram_sop`` starts the next packet.

Surplus and stray beats
   A beat without ``gram_sop`` that is taken while no packet is open is dropped. This covers the
   beats after a packet's 4B-th beat and before the next ``gram_sop``, and the beats after a core
   reset before the first ``gram_sop``. Each sets STATUS.LONG. Dropped beats are taken at the
   full rate, so ``gram_ready`` stays 1 for them.

Flow and throughput
-------------------

When a beat with ``gram_sop`` is taken, ``gram_ready`` goes to 0 in the next cycle while the
block pulls its configuration from the register side (below). The pull takes 26 to 36
``core_clk`` cycles at the rated periods (two to three ``reg_clk`` periods plus five to six
``core_clk`` cycles). After a core reset no pull starts until 32 cycles after the reset, so a
first beat taken k cycles after the reset adds 32 - k cycles to the pull (56 to 66 cycles for a
beat offered from the first cycle after the reset). ``gram_ready`` also goes to 0 while a packet that ended early is completed
and while the input buffer is full. Otherwise the block takes one beat per cycle.

The block issues one base interval (eight tones) every 44 cycles, 5.5 cycles per tone, and sends
its 32 output beats in that time. Each change from one packet to the next costs ``DEGREE`` - 2
more cycles (2 at degree 4). A channel of 1,960 tones takes under 12,000 cycles from its first
input beat to its last output beat when the block starts idle (11,103 measured), and
245 x 44 + 2 = 10,782 cycles per channel back to back. The shortest packet, 40 tones, occupies
5 x 44 + 2 = 222 issue cycles, about 5.6 cycles per tone.

When ``inv_ready`` is 0 the block keeps working until its reorder buffer (128 tones), its base
store (256 base tones) and its input buffer (two matrices) are full, and then holds
``gram_ready`` at 0. Nothing is lost and nothing changes order.


Registers
=========

Protocol
--------

The register port runs on ``reg_clk``. The master raises ``csr_req`` with ``csr_write``,
``csr_addr`` and ``csr_wdata`` and holds them stable until it sees ``csr_ack``. Let edge n be the
rising edge of ``reg_clk`` at which the block first samples ``csr_req`` high after it has sampled
it low (or after its reset).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Event
   * - n
     - The block takes the request, with ``csr_write``, ``csr_addr`` and ``csr_wdata``.
   * - n + 1
     - A write takes effect in the register. A read takes its value. ``csr_ack`` rises, with the
       read data on ``csr_rdata`` (0 for a write).
   * - n + 2
     - The master samples ``csr_ack`` at 1 and drops ``csr_req``. ``csr_ack`` and ``csr_rdata``
       return to 0.
   * - n + 3
     - The block samples ``csr_req`` low and takes the next request from the next edge on.

An access therefore takes at least four ``reg_clk`` cycles. A request that stays high after its
acknowledge is not taken again, and one that drops before its acknowledge is still completed and
acknowledged. Every request is acknowledged, whatever its address.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 9 14 12 10 12 43

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - CONTROL
     - [0] LOAD_EN
     - RW
     - 0
     - add NOISE_VAR to every diagonal entry
   * - 0x04
     - NOISE_VAR
     - [15:0]
     - RW
     - 0
     - unsigned, in the units of the input diagonal
   * - 0x08
     - TONE_COUNT
     - [10:0]
     - RW
     - 1960
     - data tones per packet
   * - 0x0C
     - STATUS
     - [3:0], [8]
     - W1C, RO
     - 0
     - sticky events and the busy level
   * - 0x10
     - INFO
     - [3:0] DEGREE, [15:8] version
     - RO
     - 0x0104
     - interpolation degree and version 0x01

Bits not listed read 0 and ignore writes. Every other address reads 0 and ignores writes,
including addresses that are not a multiple of 4.

A TONE_COUNT write is taken only if the whole 32-bit value is a multiple of 8 from
8 x (``DEGREE`` + 1) to 1,960, which is 40 to 1,960 at degree 4. Any other value leaves
TONE_COUNT unchanged and sets STATUS.CFG_ERR.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 10 14 76

   * - Bit
     - Name
     - Set by
   * - 0
     - CLAMP
     - a tone whose interpolated determinant was at or below 0 (its output saturated)
   * - 1
     - SHORT
     - a packet that ended early
   * - 2
     - LONG
     - a beat dropped after a packet's last matrix or outside any packet
   * - 3
     - CFG_ERR
     - a TONE_COUNT write out of range
   * - 8
     - BUSY
     - read-only level, 1 while the core holds any work of a packet, from its first beat to its
       last output beat

Bits 0 to 3 are sticky and are cleared by writing 1 to them. Writing 0 leaves a bit as it is.
CLAMP, SHORT and LONG are held in the core domain and read through a synchronizer, so an event
shows in a read whose request is taken three ``reg_clk`` cycles or more after it. SHORT and LONG
happen at the transfer of the beat that sets them, and CLAMP before the clamped tone's first
output beat. CFG_ERR is held
on the register side and shows in the next read. BUSY is read through a synchronizer as well.

Configuration timing
--------------------

The core takes CONTROL, NOISE_VAR and TONE_COUNT for a packet when it takes the packet's first
beat. It asks the register side by a four-phase handshake, and the register side takes a
snapshot of all three registers at one ``reg_clk`` edge. The packet uses that snapshot
throughout, however long it stays in the block.

* A write acknowledged before the packet's first beat is taken applies to that packet.
* A write whose request is taken after ``gram_ready`` has returned to 1 following that beat
  applies from the next packet on.
* A write between the two applies to either this packet or the next. The order is free.

A packet never sees part of a register. To change several registers for one packet, write them
all before its first beat is offered.


Resets
======

Each reset port is sampled by three flops of its own domain's clock on the way into reset and on
the way out, so both edges take effect at a clock edge. The domain is in reset from the third
rising edge at which it samples its port low until the third rising edge at which it samples it
high. While a domain is in reset its ports take no transfer: ``gram_ready`` and ``inv_valid`` are
0 during a core reset, and ``csr_ack`` and ``csr_rdata`` are 0 during a register reset. In
``test_mode`` the reset ports act directly, without the three flops.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum length
     - Cleared
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles, clock running
     - all core state, packets in flight, STATUS.CLAMP, SHORT and LONG
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles, clock running
     - CONTROL, NOISE_VAR, TONE_COUNT to their reset values, STATUS.CFG_ERR, a status clear not
       yet sent to the core

A reset of one domain alone leaves the other domain's state as it is.

Core reset
   Beats taken up to and including the third edge that samples ``core_rst_n`` low are lost, as
   is every packet in the block and the output beat on offer. ``inv_valid`` drops without a
   transfer, so the equalizer sees the current packet end without ``inv_eop``. The registers
   keep their values. ``gram_ready`` can rise at the first edge after the domain leaves reset,
   so a beat offered from the first cycle after the reset is taken at the second edge after it.
   The first packet after the reset begins with a beat that has ``gram_sop``. Beats before it,
   including the rest of a packet that started before the reset, are stray beats and set
   STATUS.LONG. A packet cut by the reset does not set SHORT. The first pull after the reset
   waits out a hold-off and so takes up to 30 cycles longer (Flow and throughput).

Register reset
   A request in progress loses its acknowledge. A request that is still held when the register
   side leaves reset is taken at the first edge after it and acknowledged at the next edge, as in
   the protocol table. A write that was not acknowledged before the reset therefore takes effect
   after it, on top of the reset values, while a write acknowledged before the reset is undone by
   it. The core is not affected. Its sticky bits and BUSY show again once the register side is out
   of reset.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Register write while the core pulls the configuration
     - As in configuration timing above. The snapshot holds each register either before or
       after the write, whole. The order is free only for a write between the packet's first
       beat and ``gram_ready`` returning to 1.
   * - Two writes to one register
     - The port serves one request at a time, so they apply in the order of their acknowledges
       and the later one stays. A packet's snapshot may fall between them.
   * - W1C clear meets a status event on the same bit
     - The clear reaches the core and is applied there in one ``core_clk`` cycle, within about
       three ``reg_clk`` cycles after its acknowledge (later if an earlier clear is still in
       flight). An event before that cycle is cleared. An
       event in that cycle or later leaves the bit set. For an event close to the clear the
       order is free. From the acknowledge until the clear's handshake closes, reads show the
       bit as 0: a read that takes its value at the first to sixth ``reg_clk`` edge after the
       acknowledge shows the bit as 0 (later for a merged clear). After that they show 1 if an
       event came in or after the clearing cycle.
   * - Two W1C clears in quick succession
     - Each clears the bits it writes with 1. A clear that meets another one in flight is merged
       into the next handshake.
   * - Core reset during a configuration pull
     - The packet whose first beat was taken is lost. The register side closes its half of the
       handshake, and the next packet pulls afresh, after the wait given under Flow and
       throughput. It uses every write acknowledged before its first beat is taken.
   * - Register reset during a configuration pull
     - The pull waits until the register side is out of reset. The packet gets either the
       snapshot taken before the reset or the reset values, never with a write taken after the
       reset.
   * - Core reset during a status clear
     - The core's sticky bits are cleared by the reset. The handshake runs on through the reset
       and closes as usual.
   * - Register reset during a status clear
     - A clear that has reached the core is kept, and one that has not is lost. The handshake
       closes, and the bits that were not cleared show again.
   * - Both resets together, in either order
     - Each domain behaves as in its own reset. A pull that starts while the register side is
       still in reset waits for it and then gets the reset values.
   * - Backpressure on both links at once
     - The links are independent. The block stops taking input only when its buffers are full,
       and a held ``inv_ready`` loses nothing. When either link is released, traffic resumes
       with no loss and no change of order.


Scan shift
==========

In ``shift`` mode the tester holds ``scan_en`` and ``test_mode`` at 1 and both resets at 1, and
runs both clocks at 10 ns. ``scan_en`` makes every flop take its scan input and opens every clock
gate. ``test_mode`` makes each reset port act directly, without its synchronizer.

There are eight chains, each from ``scan_in[i]`` to ``scan_out[i]``. Chain 0 holds the flops of
the ``reg_clk`` domain and shifts on ``reg_clk``, and chains 1 to 7 hold those of the
``core_clk`` domain and shift on ``core_clk``. A chain shifts one position at each rising edge of
its clock. The scan flops have only an inverting output, so every stage inverts, and a bit
leaves a chain of length n after n edges, inverted if n is odd. The chain lengths follow the
layout, and the integration notes give them. ``scan_out`` is 0 in the RTL, which
has no chains, and in the netlist it follows the last flop of its chain in every mode.
