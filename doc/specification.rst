====================
MINV specification
====================

MINV inverts the regularized 4x4 Gram matrix of every data tone of a 160 MHz Wi-Fi 7 channel.
The channel estimator sends one Hermitian matrix for every eighth data tone, which gives 245 base
tones for the 1,960 data tones of a channel. We compute the adjugate and the determinant of each
base tone exactly, keep them in a base store, interpolate both to the seven tones in between with
a Newton polynomial of degree ``DEGREE`` (4, accepted from 4 to 6), and divide. The result leaves in
tone order, one matrix row per beat, to the MIMO equalizer. The block is one flat level, ``minv``,
in ASAP7 at 1.0 GHz, with about 50,000 placed cells and seven SRAM macros.

Everything seen at the ports and registers, including the beat formats and the framing of
packets, is specified in the MINV interface specification. This document
covers the design behind the ports, its numbers, its budgets and its floorplan.


Data flow
=========

Data moves west to east through nine units. Each unit is one module, or a small group of modules,
in its own file.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Modules
     - Function
   * - Input
     - ``minv_gram_in``, ``minv_config_pull``
     - Link handshake, packet framing, four beats per matrix, diagonal clamp and optional loading
       with NOISE_VAR, normalization shift, two-matrix buffer
   * - Exact unit
     - ``minv_exact``, ``minv_exact_seq``, ``minv_cmac``
     - Adjugate and determinant of each base tone by 2x2 minors on two shared complex
       multiply-accumulates, normalization to the base-store format
   * - Base store
     - ``minv_base_store``
     - Three ``fakeram_256x128`` as one 384-bit word, a circular buffer of 256 base tones
   * - Newton table
     - ``minv_newton``
     - The window's ``DEGREE`` + 1 base tones as stored in one shift register, and the difference
       table of each window, built just in time entry by entry
   * - Horner lanes
     - ``minv_horner_lane`` (two), ``minv_horner_step``
     - ``DEGREE`` two-cycle steps per lane, each a 16x10 complex-by-real multiply-add
   * - Interpolation control
     - ``minv_interp_ctrl``
     - Interval, entry and tone counters, window clamping, reorder credits
   * - Weight unit
     - ``minv_weight``, ``minv_reciprocal``
     - Determinant reciprocal, scaling of the adjugate, per-tone exponent, conjugate mirror
   * - Reorder and output
     - ``minv_reorder``
     - Four ``fakeram7_64x256`` as a transposing double buffer, packet flags of each slot, output
       link
   * - Registers
     - ``minv_regs``, ``minv_status``
     - Register port on reg_clk, configuration pull, sticky status bits and their clear

The SRAMs, the clock gates and the synchronizers sit behind wrappers (``minv_sram_256x128``,
``minv_sram_64x256``, ``minv_clock_gate``, ``minv_sync`` and ``minv_reset_sync``).


Normal operation
================

Packets and configuration
-------------------------

A packet carries the Gram matrices of one channel, B = TONE_COUNT / 8 base tones of four beats
each. When the input unit takes a packet's first beat it pulls CONTROL, NOISE_VAR and
TONE_COUNT from the register side and holds the link until the pull is complete. The packet's
base-tone count, its block exponent and first and last flags then travel with every base tone
through the base store, and each reorder slot keeps its own start and end flags. A packet
therefore keeps the configuration it started with, even when the input runs 30 intervals ahead
of the lanes and the registers change in between.

Exact unit
----------

For every base tone the exact unit normalizes the matrix so that its largest entry has 17
magnitude bits, forms the 2x2 minors of rows 0 and 1 and of rows 2 and 3, builds the 3x3
minors from them, and keeps the ten unique adjugate entries (four real diagonals and six complex
upper entries) and the determinant. The determinant is formed from the stored first column of
the adjugate, so that it matches what the lanes interpolate. Both are stored with a block
exponent. The sequencer runs fixed frames of 37 cycles, in which the minors of one matrix overlap
the rounding and determinant of the one before. The budget is 40 cycles per base tone, so the
unit stays ahead of the lanes, which take 44.

Interpolation
-------------

A base interval is the eight tones from base tone k up to base tone k + 1. For interval k the
window holds ``DEGREE`` + 1 consecutive base tones starting at

    w0 = clamp(k - floor(DEGREE / 2), 0, B - DEGREE - 1).

The polynomial is expanded from the node nearest the tone. The window's nodes are taken in order
of distance from k, with ties going to the node above k (k, k + 1, k - 1, k + 2 and so on,
and backward from B - 1 at the upper edge of a packet). Each Newton coefficient is a forward
difference of consecutive base tones divided by n!, so every Horner factor is a plain tone offset,
exact in 10 bits with three fraction bits. With this order the rounding of the coefficients is
amplified about 90 times at the last tone of a packet, against about 1,000 times for a table
anchored at the far end of the window.

Each interval needs eleven polynomials (the determinant and the ten adjugate entries) at eight
tones, which is 88 evaluations. The lanes run entry-major in the order det, adj00, adj11, adj22,
adj33, adj01, adj02, adj03, adj12, adj13, adj23. For one entry, lane 0 evaluates tones 0 to 3 and
lane 1 tones 4 to 7, one tone per lane per cycle, so an entry takes four cycles and an interval 44.
A Horner step keeps its coefficient for those four cycles, and both lanes share it.

The window is one shift register of ``DEGREE`` + 1 positions. It keeps every base tone as it was
stored, with its own exponents. A load shifts every position down and writes the newest base
tone at the top. When the window slides it reads only the newest base tone, and at a packet start
it reads all of them. Right after a load we form the window's largest exponents and each
position's alignment shift once, and every entry of the window reuses them. The alignment itself
is redone from the stored fields for every window, so a base tone never stays rounded to a
neighbour that has left the window.

The Newton table is built just in time, with no coefficient banks. It is built one entry every
four cycles, in the lanes' entry order, through one pipeline that aligns the entry's samples,
forms the forward differences, scales them by 1/n!, measures them and normalizes them. It
carries a stream of parts, which are the determinant, an entry's real part, and its imaginary
part one cycle after the real part. Each coefficient then waits in a short delay line until its
Horner step needs it. The first issue cycle of an interval comes seven cycles after the window's
last load.

Window slides and edge clamping cost no issue cycle. A packet change costs ``DEGREE`` - 2 issue
cycles (2 at ``DEGREE`` 4), because the new packet's base tones are loaded only after the
previous window's last entry has been aligned. Even the shortest packet keeps the required rate.
At ``DEGREE`` 4 its 40 tones take 5 x 44 + 2 = 222 cycles, about 5.6 cycles per tone against the
requirement of 6.

``DEGREE`` is the sizing parameter, accepted from 4 to 6. It is the degree whose placed cell
count comes nearest the estimate of about 50,000 cells in the specification's requirements. We
judged it from the first synthesis of the full RTL (``flow/synth.tcl``, RTL of commit a9ad8ce),
which gave 114,577 cells at ``DEGREE`` 5 and 104,563 at ``DEGREE`` 4. Both are far above the
estimate, so ``DEGREE`` is 4. It sets the window length, the latency and the shortest packet
(8 x (``DEGREE`` + 1) tones, 40 at ``DEGREE`` 4), and it changes the issue rate
only through the cycles of a packet change.

Weight unit and output
----------------------

The determinant leaves the lanes first in every interval. The weight unit forms its reciprocal
while the adjugate entries wait in a delay line, so each entry is scaled by its own tone's
reciprocal. The diagonals come next, which fixes the tone's exponent before the off-diagonal
entries arrive. Each off-diagonal entry is written to the reorder buffer together with its
conjugate mirror.

The reorder buffer transposes entry-major results into tone-major rows. Word (slot, row r) of
macro m holds entry (r, m) for the eight tones of one interval, 8 x 32 bits. Sixteen interval
slots in two banks of eight hold 128 tones. An off-diagonal entry and its mirror go to two
different macros in the same cycle, and the diagonals are written in pairs, so an interval needs
at most 10 write cycles. A row beat reads the same address in all four macros and takes tone j's
32 bits from each, so each interval needs 32 read cycles. The imaginary half of a diagonal entry
is always 0, so the weight unit writes the tone's exponent there in the diagonal word (r, r).
The reorder buffer reads it in the same row read and sends 0 in that half of the beat, so nothing
changes at the ports and no exponent flops are needed. The slots' packet flags are held in flops
beside the macros. A skid buffer of two beats keeps a write cycle from dropping an output beat.

Flow control
------------

An interval is issued only when its reorder slot is free, so the lanes and the weight unit never
stall. Backpressure from the equalizer fills the reorder buffer, then stops issue, then fills the
base store and the input buffer, and finally holds ``gram_ready`` low. No data is lost and no
order changes at any point of this chain.


Budgets
=======

Cycles per interval
-------------------

Every resource must fit the 44 cycles of one interval.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Resource
     - Use per interval
     - Available
   * - Horner lanes
     - 88 evaluations
     - 2 x 44
   * - Exact unit
     - 37 cycles for one base tone
     - 44
   * - Input link
     - 4 beats
     - 44
   * - Base store
     - 1 write, 1 read (``DEGREE`` + 1 reads at a packet start)
     - 44
   * - Reorder macro ports
     - at most 10 write cycles and 32 read cycles
     - 44
   * - Output link
     - 32 beats
     - 44

Cycles per channel
------------------

The specification's requirements (Function) ask for one channel in under 12,000 cycles, which fits
one 13.6 us OFDM symbol. The issue rate of 5.5 cycles per tone leaves about 7% margin. The parts of
a channel below are estimates, and the two totals are measured.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Estimate
     - Measured
   * - Configuration pull at the packet start
     - about 35
     -
   * - Fill from idle (five base tones through the exact unit, table, lanes, weight unit)
     - about 300
     -
   * - Lane issue, 245 intervals x 44
     - 10,780
     -
   * - Drain of the last interval (32 beats)
     - about 40
     -
   * - One channel from idle, first input beat to last output beat (limit 12,000)
     - about 11,150
     - 11,103
   * - Channels back to back, period (245 x 44 and 2 cycles of packet change)
     - 10,782
     - 10,782

The testbench's sustained workload prints ``FIGURE channel_cycles N`` for its first channel
(from idle to the last output beat) and ``FIGURE channel_period_cycles N`` for the longest of
the channels that follow back to back. The run fails when the first channel takes more than
12,000 cycles, or when a channel back to back takes more than (tones / 8 + 1) x 44 cycles, one
interval above its issue time (10,824 for 1,960 tones). The measured figures come from the
workload run on commit 8747aa9 at ``DEGREE`` 4.

Latency from base store to lane
-------------------------------

The path from a base-store read to a lane output is at most 20 cycles at ``DEGREE`` 5 and three more
for each added degree (the specification's requirements, Known risks), which makes 17 cycles at
``DEGREE`` 4. It starts at the read of the window's newest base tone and ends at the first lane
output of that window. The immediate assertion ``window_latency`` in ``minv_interp_ctrl`` counts
these cycles and checks them against 20 + 3 x (``DEGREE`` - 5).

The path takes 9 + 2 x ``DEGREE`` cycles, the same at a packet start. Nine of them are fixed. They
cover the registered macro read, the window load, and the seven cycles from the last window load
to the first issue, in which the table pipeline aligns, forms the differences (tree and add),
scales by 1/n! (tree and add), measures and normalizes. Each Horner step then adds two.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Cycles
     - Degree 4
     - Degree 5
     - Degree 6
   * - Read, window load and table build up to the first issue
     - 9
     - 9
     - 9
   * - Horner steps, two cycles each
     - 8
     - 10
     - 12
   * - Total, measured (``tests/unit/interp/run.sh``)
     - 17
     - 19
     - 21
   * - Limit, 20 + 3 x (``DEGREE`` - 5)
     - 17
     - 20
     - 23

At the delivered ``DEGREE`` of 4 the path meets its limit with no spare cycle, so any stage added
to the table pipeline or the lanes breaks it.

The Horner step keeps its two cycles. Its first cycle forms the partial products and a
carry-save sum, and the second does the final add. We do not pipeline it deeper, because every
added cycle per step adds ``DEGREE`` cycles to the path above. For a determinant the second cycle
forms the high half both with and without the low half's carry, and that carry selects one, so
the two 28-bit adds run side by side rather than in series.


Numeric formats
===============

The bit-exact reference model in ``model/`` defines every width, rounding and saturation rule,
and the RTL matches it bit for bit. The rules are restated here. Two primitives are used
throughout. rnd(x, s) is floor((x + 2^(s-1)) / 2^s), rounding half up, and leaves x as it is for
s = 0. sat_w(x) saturates x to the w-bit two's complement range.

Widths
------

.. list-table::
   :header-rows: 1
   :widths: 42 14 44

   * - Quantity
     - Bits
     - Format
   * - Input entry (link)
     - 16
     - two's complement, real value g x 2^gram_exp
   * - Packet exponent ``gram_exp``
     - 6
     - two's complement, -32 to 31
   * - NOISE_VAR
     - 16
     - unsigned, in the units of the diagonal
   * - Diagonal after clamp and loading
     - 17
     - unsigned
   * - Normalized entry a_ij
     - 18
     - two's complement, left shift n of 0 to 16
   * - 2x2 minor S', C'
     - 24
     - two's complement, sat24(rnd(exact, 12))
   * - Exact 2x2 minor S, C
     - 37
     - two's complement
   * - 3x3 minor sum
     - 44
     - two's complement, exact
   * - Determinant sum from the stored fields
     - 41
     - two's complement, exact
   * - Exact-unit accumulator
     - 45
     - two's complement, exact
   * - Adjugate field
     - 20
     - two's complement, block exponent Ea (8 bits)
   * - Determinant field
     - 20
     - two's complement, exponent Ed (8 bits)
   * - Base-store word
     - 384
     - 16 adjugate reals, determinant, Ea, Ed, packet fields
   * - Aligned adjugate sample
     - 20
     - two's complement
   * - Aligned determinant sample
     - 32
     - two's complement, with 12 guard bits
   * - Difference of order n, adjugate and determinant
     - 20 + n, 32 + n
     - two's complement, exact
   * - Scaled difference w_n, adjugate and determinant
     - 29, 41
     - two's complement
   * - Newton coefficient, adjugate entry
     - 2 x 16
     - two's complement, one exponent per entry and window
   * - Newton coefficient, determinant
     - 32
     - two's complement, low half in the unused imaginary path
   * - Horner factor
     - 10
     - two's complement, three fraction bits
   * - Lane value, adjugate entry
     - 2 x 17
     - two's complement, saturating
   * - Lane value, determinant
     - 33
     - two's complement, saturating, a 17-bit signed high half in the real path and a 16-bit
       unsigned low half in the imaginary path
   * - Lane exponent X_e
     - 10
     - two's complement
   * - Reciprocal
     - 17
     - unsigned, floor(2^31 / m) for a 16-bit mantissa m
   * - Scaled entry
     - 34
     - two's complement, exact product
   * - Output entry
     - 2 x 16
     - two's complement, real value e x 2^inv_exp
   * - Tone exponent ``inv_exp``
     - 8
     - two's complement

Base-store word
---------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - [20i+19:20i], i = 0 to 15
     - adjugate reals in the order adj00, adj11, adj22, adj33, then real and imaginary parts of
       adj01, adj02, adj03, adj12, adj13, adj23 (row < column)
   * - [339:320]
     - determinant
   * - [347:340]
     - Ea, adjugate real value = field x 2^Ea in units of the input integers
   * - [355:348]
     - Ed, determinant real value = field x 2^Ed
   * - [361:356]
     - the packet's ``gram_exp``
   * - [369:362]
     - B, the packet's base-tone count
   * - [370]
     - first base tone of the packet
   * - [371]
     - last base tone of the packet
   * - [383:372]
     - zero

Input unit
----------

A negative diagonal entry is taken as 0. While CONTROL.LOAD_EN is set, NOISE_VAR is then added
to each diagonal entry, giving 17 unsigned bits. The imaginary parts of the diagonal do not exist
on the link and are 0.

Exact-unit arithmetic
---------------------

1. Normalize. n is the left shift that puts the largest magnitude of the 16 reals (four
   diagonals and the real and imaginary parts of the six upper entries) into [2^16, 2^17), and 0
   if it is already there or the matrix is zero. Every entry is shifted left by n.
2. Form the 2x2 minors S_pq = a0p a1q - a0q a1p and C_pq = a2p a3q - a2q a3p exactly, and keep
   S' = sat24(rnd(S, 12)) and C' = sat24(rnd(C, 12)) for both parts.
3. Form the 3x3 minors M_ij (row i and column j removed) as exact sums of three products with the
   signs +, -, + in column order, M_0j and M_1j from C' and M_22, M_23, M_33 from S'. The
   adjugate is adj_ij = (-1)^(i+j) M_ji. Diagonal entries keep their real part. For i < j the
   stored entry is (-1)^(i+j) conj(M_ij), conjugated before the rounding of step 4.
4. With L the bit length of the largest of the 16 adjugate magnitudes, sa = max(0, L - 19) and
   each field is sat20(rnd(value, sa)).
5. The determinant is the real part of the sum over j of a_0j times adj_j0, taken from the stored
   fields, exact. With sd = max(0, bit length of its magnitude - 19), its field is
   sat20(rnd(det, sd)).
6. Ea = sa + 12 - 3n and Ed = sd + sa + 12 - 4n.

Newton table
------------

For each window, Xa and Xd are the largest Ea and Ed of its base tones.

1. Align. An adjugate sample is rnd(field, Xa - Ea), and 0 for a shift of 21 or more. A
   determinant sample is rnd(field x 2^12, Xd - Ed), and 0 for a shift of 33 or more. The
   twelve guard bits keep a small determinant beside large neighbours from losing its precision.
2. Difference. For coefficient n, take the forward difference of order n at the lowest of the
   first n + 1 nodes, exactly. Scale it as w_n = rnd(difference x Q_n, 16 - g_n), with
   Q_n = round(2^23 / n!) rounded half up. The guard bits g_n are 0, 0, 0, 1, 2, 3 and 4 for
   orders 0 to 6, so the higher orders, which the Horner factors multiply most, keep more
   fraction bits.
3. Normalize per entry. For an adjugate entry, s_e = max(0, L - 15), where L is the bit length
   of the largest magnitude of w_n over n and both parts. Then c_n = sat16(rnd(w_n, s_e)) and
   X_e = Xa - 7 + s_e. For the determinant, s_d = max(0, L - 31), c_n = sat32(rnd(w_n, s_d)) and
   X_det = Xd - 19 + s_d.

Horner lanes
------------

For tone offset u (0 to 7) of interval k, with x_n the n-th node in distance order, the factor is
f_n = 8 (k - x_n) + u. Each lane starts from acc = c_D and, for n = D - 1 down to 0, forms
acc = sat(c_n + rnd(f_n x acc, 3 + g_(n+1) - g_n)) on each part, with 17 bits for an adjugate
entry and 33 bits for the determinant. The rounding shift is a constant of each step position,
4, 4, 3, 3 for steps n = 3 down to 0 at degree 4 (4, 4, 4, 3, 3 at degree 5 and 4, 4, 4, 4, 3, 3
at degree 6). The lane value is acc x 2^X_e in units of the input integers.

Weight unit
-----------

1. A determinant d at or below 0 clamps the tone. Its diagonal entries become +32767, its
   off-diagonal entries 0 and its ``inv_exp`` +127, and STATUS.CLAMP is set.
2. Otherwise z = bit length of d - 16, m = d shifted right by z (left for a negative z) and
   r = floor(2^31 / m), which lies in [2^15, 2^16].
3. Each adjugate part v gives the exact product p = v x r with exponent
   P_e = X_e - (X_det + z + 31).
4. The tone exponent E is the largest, over the four diagonals, of P_i + L_i - 15, where L_i is
   the bit length of the magnitude of p_ii (0 for a zero diagonal). ``inv_exp`` = sat8(E - gram_exp), and the
   mantissas are rounded to E' = ``inv_exp`` + gram_exp, so an exponent that saturates high
   saturates the mantissas and one that saturates low flushes them toward 0.
5. Each part becomes sat16(rnd(p, E' - P_e)) for a shift of 0 or more, and sat16(p x 2^(P_e - E'))
   otherwise. A shift of 36 or more gives 0.
6. The lower triangle is the mirror of the upper one, (re, sat16(-im)).


Accuracy and limits of the scheme
=================================

The model compares the fixed-point datapath with a double-precision run of the same algorithm,
for every tone position and separately for the first and last interval of a packet. The bound is
40 dB signal-to-error on each tone's inverse for matrices with condition number up to 100. The
figures below come from the model's accuracy study on random 4x4 Rayleigh channels on an even
tone grid, with an exponential delay profile (25, 50 and 100 ns rms), noise loading set for a
largest condition number of 10 to 100, and full-scale 16-bit input. Each degree was run on four
packets of 245 base tones and 48 of 20 base tones. The study is ``python3 model/accuracy.py``
(about 30 s), and the figures here are from a run of it on the current model.

.. list-table:: Fixed point against double precision, minimum signal-to-error in dB
   :header-rows: 1
   :widths: 16 28 28 28

   * - DEGREE
     - Inner intervals
     - First interval
     - Last interval
   * - 4
     - 75.9
     - 79.8
     - 77.5
   * - 5
     - 77.4
     - 77.6
     - 67.6
   * - 6
     - 78.6
     - 79.8
     - 58.9

No tone falls below 40 dB at any degree, among the tones at which the scheme itself (in double
precision) is within 40 dB of the exact inverse. At the delivered degree of 4 these are 8,997 of
the 15,520 tones of the study, 99% of the tones of the 25 ns channels, 79% at 50 ns and 13% at
100 ns. On the others the interpolation, not the arithmetic, limits the result, as the next
section shows. The fixed-point error is largest at the last tones of a packet, where the last
interval extrapolates up to 7/8 of a spacing past the last base tone. A channel that reaches full
scale at the last base tone gives 79.9 dB there at degree 4 (70.9 dB at degree 5 and 66.2 dB at
degree 6).

Interpolation in data-tone index
--------------------------------

The specification's requirements (Function) place base tones on every eighth data tone and
interpolate in tone offset, so we interpolate in data-tone index. In the real 160 MHz tone plan the
DC null, the two 5-tone nulls and the pilots make the subcarrier spacing uneven in some windows, and
the interpolation is less accurate there. This is a limit of the scheme, not of the datapath. The
model measures it in double precision against the exact per-tone inverse, on 1,960 data tones of the
2x996-tone plan, with 24 channels per delay spread and condition number up to 100.

.. list-table:: Median signal-to-error of the scheme at degree 4 in dB, 50 ns rms delay spread
   :header-rows: 1
   :widths: 40 30 30

   * - Window
     - Real tone plan
     - Even tone grid
   * - No gap
     - 47.0
     - 46.8
   * - Spans pilot gaps only
     - 44.4
     - 47.0
   * - Spans a 5-tone null
     - 38.1
     - 48.7
   * - Spans the DC null
     - 29.0
     - 47.3

Windows across the DC null therefore lose about 18 dB and those across a 5-tone null about 11 dB,
which puts both below the bound at 50 ns. At a 200 ns rms delay spread the median is 10 to 12 dB
for every window, on the even grid as well, because one base tone every 625 kHz cannot follow a
channel whose coherence bandwidth is about 1 MHz. The scheme meets the bound on nearly every tone
only for delay spreads up to about 25 ns.

Gain change within a window
---------------------------

A window whose base tones differ widely in gain stresses the shared exponents. The accuracy study
(``model/accuracy.py``) places c x I among full-scale I at each base tone of a packet of B = 16
and of B = 20 base tones in turn, and at the last six base tones together, for c from 0.9 down to
0.04. At degree 4 the 40 dB bound holds down to c = 0.1, a factor of 10 in the matrix and 10^4 in
the determinant, for a step at base tone 0, 3 to B - 5 or B - 1 and at the last six, with 43.2 dB
at c = 0.1 and 37.2 dB at c = 0.08. At base tones 1, 2 and B - 4 to B - 2 the window is held at
the packet edge and its polynomial overshoots the base tones by more than the lanes' guard bit
holds, so the lanes saturate, the worst tone falls as low as 4.4 dB for some c from 0.9 to 0.1,
and at 1, B - 3 and B - 2 the double-precision determinant can fall below 0 where the fixed point
does not clamp. At degree 5 the bound holds down to c = 0.1 at base tones 4 to B - 6, B - 1 and
the last six, and down to c = 0.4 at base tone 0, while base tones 3 and B - 5 fall as low as 22.1
and 10.3 dB. At degree 6 it holds down to c = 0.1 only at base tones 5 to B - 7 and B - 1, and a
step at the last six fails from c = 0.7 down, because the extrapolation over the last interval
saturates the lanes.


Special cases
=============

The interface specification defines the outcome of every irregular input exactly. In short, a
packet that ends early is completed by repeating its last complete matrix (STATUS.SHORT), beats
after a packet's last matrix or outside any packet are dropped (STATUS.LONG), a TONE_COUNT write
out of range is ignored (STATUS.CFG_ERR), and a tone whose interpolated determinant is at or
below 0 saturates (STATUS.CLAMP). The status bits are sticky.


Clocks, resets and modes
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 16 44

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Sinks
   * - ``core_clk``
     - 1.0 ns (func), 10 ns (shift)
     - 30 ps, 8 ps
     - everything but the register file
   * - ``reg_clk``
     - 10 ns (func and shift)
     - 30 ps, 8 ps
     - ``minv_regs`` and the register side of the crossings

The clocks are asynchronous to each other. Every signal that crosses between them passes a
two-flop synchronizer (``minv_sync``) or is held stable by a four-phase handshake while the other
side samples it. The configuration pull and the status clear are four-phase handshakes, and the
status levels cross through synchronizers, so a one-cycle event is never lost to the slower
clock.

Clock gates (``minv_clock_gate`` around the kit's ``ICGx1``) stop the exact unit, the Newton table
with both lanes, and the weight unit when they hold no work. The clock tree stage swaps each gate
cell for the strongest one, ``ICGx8DC_ASAP7_75t_SL`` (see Clock tree). Each gate is enabled while
its unit's input is valid, while the unit reports work in flight, and while its domain is in reset,
so that the synchronous reset reaches every flop behind it.

Resets
------

Each domain has an active-low reset port, ``core_rst_n`` and ``reg_rst_n``. The port passes three
plain flops (``minv_reset_sync``) on its way in and on its way out of reset, because ASAP7 scan
flops have no asynchronous reset. No flop in the design has an asynchronous reset. The domain is
in reset from the third rising edge at which its clock samples the port low until the third
rising edge at which it samples it high, and every flop with a reset is cleared synchronously in
that time. Datapath flops whose contents are qualified by a valid bit have no reset. The
same synchronized signal gates the ports, so ``gram_ready``, ``inv_valid`` and ``csr_ack`` are 0
while the logic behind them is in reset, and they change only after a clock edge. No port
accepts a transfer while the logic behind it is in reset. In ``test_mode`` the synchronizer's
output follows the port directly, so that scan controls it.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Reset
     - Minimum length
     - Reason
   * - ``core_rst_n``
     - 8 core_clk cycles, clock running
     - At power-up the synchronizer holds unknown values until it has sampled the port low three
       times. Two more edges then clear every flop, including those behind a clock gate, which
       the reset opens. Three cycles are left as margin for a sample lost to metastability at
       either end. The handshakes need no longer reset, because the core waits out an answer
       that the reset left in flight before it pulls again, and its status-clear acknowledge
       runs on through the reset (below).
   * - ``reg_rst_n``
     - 8 reg_clk cycles, clock running
     - The same count on reg_clk. The register side holds the configuration snapshot and the
       clear mask without reset, so a core that samples them during the reset sees stable
       values. After the reset it starts a status clear only once the core's acknowledge has
       fallen.

A reset of one domain alone has these effects.

``core_rst_n`` alone
   All core state is cleared. Packets in flight are lost, including beats already taken from
   the link and beats waiting on the output link. The sticky bits CLAMP, SHORT and LONG and the
   BUSY level are cleared, and a packet cut by the reset sets none of them. The registers keep
   their contents, and the configuration is pulled again at the next packet start.

   A pull that the reset cuts can still be answered. The register side may have sampled the
   request just before it fell at the first edge of the reset, and it then raises its
   acknowledge up to two reg_clk periods later, which passes the core's synchronizer within
   three more core_clk cycles (23 cycles at the rated periods). Taken by the next pull, that
   answer would bring a snapshot from before the next packet's first beat. The core therefore
   starts no pull until 32 core_clk cycles after it leaves reset (``minv_config_pull``). With the
   reset's minimum length the request has then been low for at least 39 cycles, which covers a
   reg_clk period of up to 18 ns, and an old acknowledge that is still high holds the pull back
   until it falls. The next pull's snapshot is thus taken after its request, and it holds every
   write acknowledged before the packet's first beat.

   A status clear in flight is applied during the reset, to bits that the reset clears anyway.
   The core's acknowledge has no reset and runs on through it, because an acknowledge dropped by
   the reset would be raised again afterwards for the same request, and the register side could
   take it for the answer to its next clear.

``reg_rst_n`` alone
   The registers return to their reset values and CFG_ERR is cleared. A status clear that has
   not reached the core is lost, and one that has is kept. The core is not affected. A
   configuration pull in progress waits until the register side is out of reset and then takes
   the snapshot of the registers at that time. The core's sticky bits stay set and show in
   STATUS again once the register side is out of reset.

Both crossings are four-phase, and each side starts a transfer only when it sees the other
side's level low. A register reset lasts at least eight reg_clk cycles. That is longer than the
core takes to see an acknowledge that the reset cut short and drop its request (three core_clk
cycles, 30 ns at the slowest core_clk) plus the three reg_clk cycles in which the register side
sees the request fall, so the register side never answers a pull again after the core has taken
its answer. For the same reason the core's acknowledge of a status clear that the reset cut has
risen and fallen before the register side leaves reset.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both
clocks run at 10 ns. Scan uses eight chains. Chain 0 holds the reg_clk flops and chains 1 to 7
the core_clk flops, balanced within 10%, so no chain mixes clocks. Flops are replaced by
``SDFHx*`` scan flops by script after synthesis, since the flow's own scan replacement fails on
ASAP7.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 26 22 32 20

   * - Instances
     - Macro
     - Use
     - Size
   * - ``u_base_store/u_ram0/u_macro`` to ``u_ram2/u_macro``
     - ``fakeram_256x128``
     - base store, one word per base tone
     - 16.72 x 84.0 um
   * - ``u_reorder/u_ram0/u_macro`` to ``u_ram3/u_macro``
     - ``fakeram7_64x256``
     - reorder buffer, macro m holds column m
     - 33.25 x 46.8 um

Both are single-port with registered read data (about 218 ps clock to output) and no write
mask. A write cycle gives no read data. In the base store a read wins over a write in the same
cycle, because the read side has a fixed latency budget and the write side waits on its
handshake. The kit ships no behavioural model of ``fakeram7_64x256``, and its model of
``fakeram_256x128`` ORs a write into the old word, so the project's own models (``sim/``) are
used in simulation.


Floorplan
=========

Outline
-------

The die is a rectangle, 1.4 wide to 1 tall, sized for 52% utilization counted as standard cells
and macros over the core (the specification's requirements, Floorplan). The outline was fixed at
RTL freeze from the first placement of the frozen netlist, and ``die_size`` in
``flow/settings/floorplan.tcl`` now holds it. Without that setting the floorplan script solves
for the die from the netlist's cell and macro area and the 2.16 um core margin, then rounds the
core's height down to a multiple of 2.16 um and its width to the 0.054 um site.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Base-store macros, 3 x 16.72 x 84.0 um
     - 4,213 um2
   * - Reorder macros, 4 x 33.25 x 46.8 um
     - 6,224 um2
   * - Standard cells after synthesis and scan (frozen netlist)
     - 14,548 um2
   * - Die
     - 263.088 x 187.920 um (49,439.5 um2)
   * - Core, 2.16 um inside each edge
     - 258.768 x 183.600 um (47,509.8 um2)
   * - Utilization at the floorplan, cells and macros over the core
     - 52.6%
   * - Macro share of the core
     - 22%
   * - Utilization of the routed core, cells, taps and macros
     - 55.1% (run 09)

The core's height is 85 x 2.16 um. 2.16 um is both 8 rows of 0.27 um and 45 M4 tracks of
0.048 um, so the macros flush with the north and south edges have their pins on M4 tracks.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - West third
     - input unit next to the ``gram_*`` pins, then the exact unit
   * - South middle
     - base store, three macros side by side flush with the south edge, pins facing west, each
       with a channel of 8 um at its pin edge
   * - Middle
     - Newton table above the base store, the two Horner lanes side by side with room for
       padding
   * - East middle band
     - weight unit, output registers and the ``inv_*`` pins, between the two reorder pairs
   * - Northeast and southeast corners
     - reorder macros, two at each corner flush with the north or south edge, each pair's pins
       facing each other across a channel of 10 um
   * - North middle
     - register file, crossings and the ``csr_*`` pins

Macro placement
---------------

The macro placement script finds the macros by master and places them with fixed positions.
The fakeram pins are all on the macro's west edge, so a macro in R0 has its pins to the west and
one in MY to the east.

.. list-table::
   :header-rows: 1
   :widths: 34 20 30 16

   * - Instance
     - Macro
     - Lower left corner (um)
     - Orientation
   * - ``u_base_store.u_ram0.u_macro``
     - ``fakeram_256x128``
     - 98.432, 2.160
     - R0
   * - ``u_base_store.u_ram1.u_macro``
     - ``fakeram_256x128``
     - 123.152, 2.160
     - R0
   * - ``u_base_store.u_ram2.u_macro``
     - ``fakeram_256x128``
     - 147.872, 2.160
     - R0
   * - ``u_reorder.u_ram0.u_macro``
     - ``fakeram7_64x256``
     - 184.428, 138.960
     - MY
   * - ``u_reorder.u_ram1.u_macro``
     - ``fakeram7_64x256``
     - 227.678, 138.960
     - R0
   * - ``u_reorder.u_ram2.u_macro``
     - ``fakeram7_64x256``
     - 184.428, 2.160
     - MY
   * - ``u_reorder.u_ram3.u_macro``
     - ``fakeram7_64x256``
     - 227.678, 2.160
     - R0

Each reorder pair takes 2 x 33.25 + 10 = 76.5 um of its edge, up to the core's east edge at
260.928 um, and reaches 46.8 um into the core from the north or south edge. That leaves 90.0 um
of the east edge between the pairs for the output band. The base store, three macros with 8 um
channels between them, takes 3 x 16.72 + 2 x 8 = 66.16 um. It is centred on the core, from
98.432 to 164.592 um, which leaves 19.8 um to the south reorder pair. A row of that length is
long enough to be tapped (14 um), so the script keeps the base store centred; below 14 um it
would abut the pair instead. The channel of the westmost base-store macro faces the open core.

Macros block M1 to M4 only, so M5 to M7 route over them. They sit flush with the core edges,
because a row shorter than 14 um beside a macro gets no well tap from the tap placement. The
channels at the macro pin edges are narrower than that, and they are where the hold buffers
gather. The tap placement therefore puts taps every 25 um in the ordinary rows, and a script then
adds one tap at the west end of every row segment that has none, which covers a segment of 8 or
10 um. A floorplan check fails on any row segment that holds cells and no tap.

Macro channels
--------------

Every macro input needs about 50 ps of added hold delay at every corner, about five hold
buffers. The 1,470 macro inputs (138 on each base-store macro, 264 on each reorder macro) thus
add about 7,350 cells near the pin edges, 690 for each base-store macro and 2,640 for each
reorder pair, whose two macros share one channel.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Channel
     - Area
     - Hold buffers
     - Their area (``HB1xp67``)
   * - Base-store pin edge, 8 x 84 um, one per macro
     - 672 um2
     - 690
     - 40 um2 (6%)
   * - Reorder pair, 10 x 46.8 um, one per corner pair
     - 468 um2
     - 2,640
     - 154 um2 (33%)

The channels hold the hold buffers with room left for pin access, for the drivers of the macro
inputs and for the SRAM clock buffers (see Clock tree). The cell count that set ``DEGREE`` came
from synthesis, before any hold repair, so it leaves these buffers out.

Pins
----

Pins are on M4 on the west and east edges and on M5 on the north and south edges, with a pitch of
0.048 um on both layers. The pin script gives each interface a region of its edge and lets the
pin placer choose positions within it. Pins keep 1 um from the macros and 2 um from the die corners.

.. list-table::
   :header-rows: 1
   :widths: 10 8 34 8 26 14

   * - Edge
     - Layer
     - Ports
     - Pins
     - Region (um from the die's south or west edge)
     - Tracks
   * - West
     - M4
     - ``gram_*``
     - 73
     - 2.16 to 185.76, the core's height
     - 3,825
   * - East
     - M4
     - ``inv_*``
     - 140
     - 49.96 to 137.96, between the reorder pairs
     - 1,833
   * - North
     - M5
     - ``csr_*``, ``reg_clk``, ``reg_rst_n``
     - 77
     - 88.42 to 183.43, from a third of the width to the northeast pair
     - 1,979
   * - South
     - M5
     - ``core_clk``, ``core_rst_n``, ``scan_*``, ``test_mode``
     - 20
     - 2.16 to 90.43, up to the base store's first channel
     - 1,839

The east edge is the tightest, with one pin for every 13 tracks. The output registers sit in the
east band next to the pins, and the reorder read data is registered once near the macros. The
integration notes give where the pins were placed.

Upper metal
-----------

M7 runs vertically with a 0.064 um pitch and its first track 0.016 um from the die's west edge,
so 4,111 M7 tracks cross the 263.088 um width. Every third track (tracks 0, 3, 6 and so on) is
reserved for the top, 1,371 of them, and no block wire, via or pin may land on one (the
specification's requirements, Manufacturability rules). The other 2,740 carry the clock trunks,
the M7 straps of the power grid (96 tracks) and signal wires. A reserved wire can run the full
187.92 um height of the block.

Two reserved wires of minimum width (0.032 um) stand 0.192 um apart, centre to centre, which
leaves 0.160 um between them. Two minimum-width wires on the free tracks fit that space exactly,
with the minimum spacing of 0.032 um on every side. Any wider M7 wire needs 0.072 um to its
neighbours, and 0.032 + 2 x 0.072 = 0.176 um does not fit in 0.160 um. The M7 straps and the M7
clock trunks are therefore minimum-width wires with default spacing, and the clock trunks take
their wide rule on M6 only.


Clock tree
==========

Each clock gets its own tree from OpenROAD's tree builder, and ``flow/cts.tcl`` with
``flow/settings/cts.tcl`` shapes it around the floorplan. The tree of ``core_clk`` is built as
follows.

* The ``core_clk`` pin is on the south edge at x = 89.3 um, about 140 um from the middle of the
  core where the tree's root lands. A ``BUFx16f_ASAP7_75t_SL`` (``clkbuf_port_core_clk``) is
  placed at the pin and drives that run, so that the chip's driver sees one short wire.
* Every tree buffer is SLVT, from the flow's clock buffer list (``BUFx4`` to ``BUFx16f``), with a
  ``BUFx16f`` root. The flops are LVT from synthesis.
* The three clock gates are swapped to ``ICGx8DC_ASAP7_75t_SL``, the kit's strongest, because each
  drives the root of a branch of 3,700 to 5,100 flops.
* Sinks are clustered 30 to a leaf buffer within 40 um, and the builder balances the latency of
  the ungated registers against the three gated branches with delay buffers.
* The SRAM clock pins are taken off before the tree is built, since the builder would give the
  SRAMs a macro tree of their own, clocked well apart from their flops. Afterwards each SRAM
  clock pin gets a buffer of its own (the nearest leaf's cell, ``BUFx16f`` SLVT) 1.5 um outside
  the pin edge, in the macro channel. Its input joins the input net of the nearest leaf buffer
  ahead of the clock gates, so the SRAM is clocked at the level of that leaf's flops and never
  behind a gate. The ECO stage checks this on the routed database and moves any SRAM buffer that
  hangs behind a gate.
* The tree's wires are estimated on M6, and the builder's own root rule is off, because a wider
  or wider-spaced M7 wire would not fit between the reserved tracks.

``reg_clk`` has its own tree for the 137 flops of the register side, with no gate and no port
buffer.

.. list-table:: Branches of the clock trees (run 09)
   :header-rows: 1
   :widths: 34 36 30

   * - Branch
     - Root
     - Sinks
   * - ``core_clk`` registers ahead of the gates
     - register tree of ``core_clk``
     - 1,734 flops and the 7 SRAM clock buffers
   * - ``exact_clk``
     - ``u_exact_clock_gate``
     - 3,722 flops
   * - ``lanes_clk``
     - ``u_lanes_clock_gate``
     - 5,119 flops
   * - ``u_weight.clk``
     - ``u_weight_clock_gate``
     - 3,821 flops
   * - ``reg_clk``
     - ``reg_clk`` port
     - 137 flops

Trunks are the clock nets that drive a clock buffer or clock gate, from the root down to the
last buffer level, 113 nets with 510 leaf nets below them (run 09). Trunks route on M6
and M7, with the wide rule (0.16 um wide, 0.072 um spacing) on M6 and the default rule on M7.
Leaf nets, from the last buffer to the flops and SRAMs, route as signals.

Insertion delay and skew
------------------------

The specification's requirements (Targets) hold ``core_clk`` to an insertion delay of at most
350 ps and a skew of at most 80 ps. ``make check-clock`` measures both at every corner from the
``core_clk`` port to every flop and SRAM clock pin, with the SDC's derates and parasitics
extracted from the routed database. SS binds.

In run 09 the latest sink at SS is the clock pin of the reorder SRAM ``u_reorder.u_ram0``, eleven
buffers from the clock pin. Its path, from a timing report on run 09's routed database with the
clock check's extraction at SS and the SDC's derates, is shown below. Each stage's delay includes
the wire ahead of it.

.. list-table:: Latest core_clk path at SS (run 09, routed)
   :header-rows: 1
   :widths: 52 24 24

   * - Stage
     - Arrival at its output (ps)
     - Stage delay (ps)
   * - Port buffer at the south edge
     - 27.6
     - 27.6
   * - Four balancing delay buffers, up the run to the core's middle
     - 120.2
     - 92.6
   * - Buffer that splits the registers' tree from the gates'
     - 139.6
     - 19.4
   * - Register tree root
     - 159.3
     - 19.7
   * - Three further levels
     - 237.7
     - 78.4
   * - SRAM clock buffer in the macro channel
     - 310.2
     - 72.5
   * - SRAM clock pin (``u_reorder.u_ram0``)
     - 312.7
     - 2.6

The latest flop (``long_event``) takes the same path down to the third level and then a leaf
buffer driving 10 flops, and is clocked at 311.8 ps. The earliest sink is a Newton-table flop at
257.2 ps. The routed tree therefore leaves 37.3 ps of insertion margin against 350 ps at SS and a
spread of 55.6 ps against the 80 ps skew limit (24.4 ps of margin), all in run 09.

Almost 40% of the latest path (120 ps) lies ahead of the split toward the register tree. The
builder puts delay buffers on the ungated registers' path to match the gated branches, which have
a gate and deeper trees of their own, and the buffers also carry the 140 um from the port. The
largest single stage is the SRAM clock buffer with the wire that reaches it from the third level
(72.5 ps). That buffer stands at the macro's pin edge, and the third level's net, 47 fF with ten
loads, is the most heavily loaded net on the path.

.. list-table:: Routed core_clk tree, measured by make check-clock (run 09)
   :header-rows: 1
   :widths: 16 16 20 18 30

   * - Corner
     - Skew (ps)
     - Insertion (ps)
     - Margin to 350 (ps)
     - Flops alone, skew and insertion (ps)
   * - SS
     - 55.6 (run 09)
     - 312.7 (run 09)
     - 37.3 (run 09)
     - 54.6, 311.8 (run 09)
   * - TT
     - 49.4 (run 09)
     - 253.9 (run 09)
     - 96.1 (run 09)
     - 47.2, 251.6 (run 09)
   * - FF
     - 47.0 (run 09)
     - 225.0 (run 09)
     - 125.0 (run 09)
     - 44.2, 222.2 (run 09)

At the tree stage, on placement parasitics, the same tree read 277.2 to 332.4 ps at SS (run 09).
Routing took 19.7 ps (6%) off the latest arrival. The previous tree (LVT, ``ICGx1`` gates, no port
buffer, 60 um clusters) read 372.7 ps routed at SS (run 07). Sign-off's clocks check reads the
largest clock-pin slew at TT as 44.6 ps, against its 60 ps limit (run 09). The tree of run 20
left 74.8 ps on 12 register clock pins at the far ends of two nets, where the net's own wire sets
the slew and no larger driver helps. The ECO stage therefore times the routed database at TT
(``flow/clock_slew.tcl``) and puts a buffer in front of every clock pin of a register, SRAM or
clock gate over 55 ps, halfway between the net's driver and those loads. In run 23 that gave
49.1 ps.

The SLVT tree counts toward the SLVT share (at most 35% of cells). ``make check-layout`` counts
3,542 SLVT cells of 110,118 in the routed database (3.2%, run 09). After the tree stage the count
was 2,763 of 109,543 (2.5%).


Power grid
==========

VDD and VSS follow the rows on M1 and M2, with straps on M5, M6, M7, M8 and M9. The block's
supply pins are its M9 straps, and sign-off feeds the grid there. The macro supply pins on M4
connect through denser M5 straps over each macro. The strap counts below are those of the
routed database (run 09).

.. list-table::
   :header-rows: 1
   :widths: 12 14 22 16 36

   * - Layer
     - Direction
     - Width and pitch (um)
     - Straps per net
     - Notes
   * - M1, M2
     - horizontal
     - 0.018, every row
     -
     - rails along the rows
   * - M5
     - vertical
     - 0.12, 5.4
     -
     - 0.12 at a pitch of 2.4 over the macros
   * - M6
     - horizontal
     - 0.288, 5.4
     - 34
     -
   * - M7
     - vertical
     - 0.032, 5.376
     - 48
     - VDD and VSS on the two free tracks of one group of three, every 28 groups
   * - M8
     - horizontal
     - 1.6, 20
     - 9 VDD, 10 VSS
     -
   * - M9
     - vertical
     - 1.6, 20
     - 13
     - the block's supply pins, the core's full height

The M7 straps are single minimum-width wires, for the reason given under Upper metal, so many of
them carry the current between M6 and M8. They take 96 of the 2,740 free M7 tracks (3.5%). The
vias between M6 and M7 are spaced at 0.078 um, because the kit's deck wants 45 nm between V6
cuts, and those between M8 and M9 at 0.114 um, the pitch at which the deck passes V8 arrays.
The grid generator trims each strap to its last via, and the kit's via rule between M7 and M8
gives M7 no enclosure, while the deck wants 11 nm of M7 on two opposite sides of each V7 cut
(rule V7.M7.EN.1), which on a strap as wide as the cut are its ends. The floorplan therefore
lengthens each M7 strap end that stops at a V7 array to 11 nm past the last cut: the 48 VSS
straps, whose last via is the array on the top M8 strap, end at y 184.967 um, not 184.960.

The static IR-drop limit is 3% of the supply on each net (21 mV at the typical corner's 0.70 V),
measured from the M9 pins with each ``fakeram_256x128`` at 1.5 mW and each ``fakeram7_64x256`` at
2.0 mW, 12.5 mW of SRAM power in all.

.. list-table:: Static IR drop from the M9 pins at TT (estimate)
   :header-rows: 1
   :widths: 16 22 22 40

   * - Net
     - Drop
     - Margin to 3%
     - Worst point
   * - VDD
     - 2.44%, 17.1 mV (run 09)
     - 0.56 points, 3.9 mV (run 09)
     - SRAM clock buffer of ``u_reorder.u_ram0``, northeast corner (run 09)
   * - VSS
     - 1.72%, 12.0 mV (run 09)
     - 1.28 points, 9.0 mV (run 09)
     - the same buffer (run 09)

The figures are estimates, because the SRAMs' power is what the figures above give. The limit is
the block's own share, and the integration notes explain how the chip's grid above the M9 pins
adds to it.


Manufacturability rules
=======================

A script, ``flow/rules/derive_rules.py``, reads the installed kit and writes the rule set for the
flow and for the checks. The rules only tighten the kit, and the integration notes show how each
one does.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Rule
     - Derived from
     - Applied as
   * - Every third M7 track reserved for the top
     - the kit's M7 track grid (offset 0.016 um, pitch 0.064 um), tracks 0, 3, 6 and so on from
       the die's west edge
     - routing obstructions on those tracks, a pattern for the M7 straps, an abstract that
       leaves them open
   * - Clock trunks on M6 and M7
     - clock nets that drive clock buffers or gates, from the root to the last level before the
       leaf flops
     - layer range M6 to M7 on those nets, a rule of 0.16 um width and 0.072 um spacing on M6,
       the default rule on M7
   * - One site of padding on each side
     - cells whose LEF has five or more signal pins (scan flops, complex gates), 273 of the
       kit's 600 core cells
     - placement padding of one site left and right on those masters before every legalization

Two checks of our own read the routed database. ``make check-layout`` fails on a wire, via or
pin on a reserved track, a qualifying cell without a free site beside it, an SLVT share over 35%
or a utilization outside its band. ``make check-trunks`` holds the trunk rule alone and fails on
a trunk shape below M6 away from the net's pins. Each has its own verdict, so that the trunk rule
can stand open while the other rules still fail sign-off. In run 09 they found the reserved
tracks clean (the closest M7 shape 0.032 um from a reserved wire), every one of 25,244 padded
cells with its free sites, and 1,036 lower-metal trunk shapes away from pins on 70 of 113 trunk
nets, so ``make check-trunks`` fails.

For the top, two hand-off checks go further. ``make check-top-route`` places the abstract in a
small top, puts a net on every reserved M7 track across it and routes them with OpenROAD's
global and detailed routers, and ``make check-rules`` compares the derived rule set with the
kit and fails on any loosened value.

Sign-off times the block with the reserved tracks empty. The top's wires there run beside block
M7 wires, including the clock trunks, because every free M7 track lies beside a reserved one.
The timing models for the top are therefore written from an extraction with a grounded wire on
every reserved track, the quiet case of the coupling study (``flow/coupling.tcl``).
``make check-coupling`` times that case in ``make signoff``. The integration notes give its
results (run 09), those of the switching case (run 05) and what they ask of the top.


Verification
============

The self-checking testbench (``tb/minv_tb.sv``, run by ``tests/bench.sh``) drives the ports from
the model's vectors in ``tests/cases/`` and checks every output beat, every status read and the
link and register protocols of the interface specification. Its twelve runs are ``workload``,
``configs``, ``shortest``, ``malformed``, ``clamp``, ``fullscale``, ``dip``, ``reset_core``,
``reset_reg``, ``reset_pull``, ``reset_pull_write`` and ``reset_min``. The workload run also
judges throughput, as described under Cycles per channel. The clamp run adds the ``indefinite``
case, whose matrices have zero, negative and tiny diagonals. The ``reset_pull_write`` run cuts a
pull with a core reset of the minimum length 4 to 24 cycles after its first beat, acknowledges a
NOISE_VAR or TONE_COUNT write in the last 1 to 3 ns before the next packet's first beat, which is
offered from the first cycle after the reset, at five phases of reg_clk, and checks that packet
against the model and every pull's length against Flow and throughput. The ``reset_core`` run also
sweeps a core reset across a status clear that is followed by a second clear, and reads STATUS
back to back. That sweep never provoked a second acknowledge taken for the next clear, so the
status-clear acknowledge's running through a core reset rests on the reasoning under Resets.

``scripts/fourstate.sh`` simulates the RTL top in Icarus with four-state values and fails when a
control output is unknown after either reset. It passes on the RTL.

MINV is one flat level, so its timing is flat timing. Sign-off times the whole routed layout in
each mode and corner with extracted parasitics, and no block timing model takes part. The timing
models in the hand-off views are built from the same layout for the top.

After layout, ``make check-scan`` traces the eight scan chains in the final netlist and shifts a
marker and a random sequence through each in shift mode, and ``make check-layout`` and
``make check-trunks`` hold the routed database to the three manufacturability rules, the SLVT
share and the utilization.

Sign-off's mutants check in run 06 drew 30 mutants over all modules and 20 in control logic
from the frozen RTL. The bench caught 28 and 17 of them, against bars of 26 and 14, and run 09
gave the same counts with the same five survivors. The five
that survived change no port under any input that the interface specification allows, so no
test can catch them. The check's own proof ran out of time on each of them, so they stay on its
list as survivors. A later run of the check alone on the same RTL and bench gave the same verdict
for every mutant.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Why no port shows it
   * - 20
     - The lane clock gate is enabled by ``core_reset_n`` instead of its inverse
       (``minv.sv``). Out of reset the lane clock then runs in every cycle. In reset it runs
       only while ``lanes_active`` is set.
     - Every register on the lane clock that holds data has an enable or is read only under a
       valid bit, so the extra edges change nothing that is read. ``lanes_active`` covers every
       cycle from a window load to the last issue stage that still needs the Newton table, and
       the table's valid, sequence and normalize flops are back at their reset values before it
       falls. A reset that meets idle lanes therefore finds them in their reset state already.
   * - 35
     - ``determinant_capture`` loses its reset (``minv_exact_seq.sv``), so it can pulse in the
       first cycle of a core reset and load ``determinant_sum``.
     - ``determinant_sum`` is read only when the determinant is rounded, in slot 18 of a frame
       with a tail, and every such frame loads it in slot 14 first. A frame cut by the reset
       never reaches slot 18.
   * - 96
     - ``determinant_exponent`` is loaded in every cycle instead of in slot 17 only
       (``minv_exact.sv``).
     - Its inputs (``adjugate_shift``, ``adjugate_exponent``, ``determinant_shift`` and
       ``tail_shift``) are loaded only in a frame with a tail, from its start to slot 16, and
       such a frame starts only after the previous word has been written. The word is offered
       from slot 20 on, so the base store writes the same exponent. In other cycles the value
       reaches only the SRAM's write data, which a read ignores.
   * - 99
     - The clamp of a tone's rounding reference to the lowest ``inv_exp`` is removed
       (``minv_weight.sv``).
     - The removed branch is taken only when a tone's first diagonal lies below ``inv_exp`` =
       -128, and no input gets there. The bound is worked out below.
   * - 108
     - ``load_first`` loses its reset (``minv_interp_ctrl.sv``), so it can pulse in the first
       cycle of a core reset and load ``base_count`` and the packet exponent.
     - ``load_valid`` is reset in that cycle, and the Newton table reads ``load_first`` only
       together with ``load_valid``. ``base_count`` and the packet exponent are read only after
       the next packet's first window load, which loads them again.

The bound for mutant 99 follows from the numeric rules above. The first diagonal gives the
exponent P + L - 15, and L is at least 0. Here P = X_e - (X_det + z + 31) with
X_e = Xa - 7 + s_e and X_det = Xd - 19 + s_d. The shift s_e is at least 0. The scaled
determinant differences stay below 2^40 at ``DEGREE`` 4, so s_d is at most 9. A positive lane
determinant is below 2^32, so z is at most 16. Xa - Xd is at least the Ea - Ed = n - sd of the
window's base tone with the largest Ed, and sd is at most 22 for a 41-bit determinant sum. That
gives P >= -22 + 12 - 9 - 16 - 31 = -66, so the first diagonal's exponent is at least -81 and
its ``inv_exp`` before saturation at least -112, even at the largest ``gram_exp`` of 31. The
lowest ``inv_exp`` in the bench's cases is -102, in the indefinite case.
