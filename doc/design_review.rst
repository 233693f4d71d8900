=====================
MINV design review
=====================

The plan was reviewed against the requirements before design work began. Each finding R1 to R16
was shown with a failing case, and the plan and the specification now carry its fix. A second
review of the fixed plan found five more cases (S1 to S5). Later changes of the architecture were
reviewed the same way, by working their critical cases through (A1 and A2), and neither showed a
fault. The last column names the bench test (``+test=NAME`` of ``tb/minv_tb.sv``), model study,
unit test or layout run that covers the finding. Where a routed run has decided a finding, the
column also names that run and whether its check passed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Newton table anchored at the window's first base tone amplifies rounding about 1,000 times
       at a packet's last tone, about 36 dB, and overflows 16 bits there.
     - serious
     - Expansion from the node nearest the tone, one guard bit on the lane value.
     - model accuracy study (``model/accuracy.py``) per tone position, first and last interval,
       degrees 4 to 6, bench ``fullscale``
   * - R2
     - One configuration shared by the packets in flight. A 48-tone packet written while a
       1,960-tone packet is at interval 214 reframes the rest of it.
     - serious
     - Base-tone count, exponent and flags stored in every base-store word, sop and eop kept per
       reorder slot.
     - bench ``configs`` (1,960, 40 and 1,920 tones back to back, registers written mid-packet)
   * - R3
     - Six serial base-store reads per window make the read-to-lane path 25 cycles against 20.
     - serious
     - Window kept in registers, one read per interval when the window slides.
     - latency table in the specification, RTL assertion ``window_latency`` in
       ``minv_interp_ctrl``
   * - R4
     - NOISE_VAR added to a matrix that is already regularized (G = I, 0.1 gives 0.833 for
       0.909, 21.6 dB).
     - serious
     - Loading only while CONTROL.LOAD_EN (reset 0) is set, diagonal one bit wider.
     - bench ``configs`` (NOISE_VAR nonzero with loading off and on)
   * - R5
     - Every output beat reads all four reorder macros, so 16 separate write cycles make an
       interval 48 cycles and a channel about 12,100.
     - serious
     - Entry and mirror written in one cycle, diagonals in pairs, at most 10 writes and 32 reads
       per 44 cycles.
     - bench ``workload`` (``channel_cycles`` within 12,000, ``channel_period_cycles`` within
       (tones / 8 + 1) x 44)
   * - R6
     - Window fixed at six base tones while ``DEGREE`` may be 4 or 6. At degree 6 it reaches into
       the next packet, and a 48-tone packet has no seven-tone window.
     - serious
     - Window of ``DEGREE`` + 1 base tones, clamped start, shortest packet 8 x (``DEGREE`` + 1).
     - model study at degrees 4 to 6, bench ``shortest`` and ``workload``
   * - R7
     - Clock gates closed at a random start keep the synchronous reset from the flops behind
       them, so counters stay wrong after reset.
     - serious
     - Every clock gate enabled while its domain is in reset.
     - bench ``reset_core`` (reset with the gates closed), ``reset_min`` from random states,
       gate-level simulation in sign-off
   * - R8
     - A toggle handshake for the configuration leaves the core's copy dependent on an odd or
       even number of writes after a reset of one domain.
     - serious
     - Four-phase pull by the core at each packet start.
     - bench ``reset_core`` and ``reset_reg`` (odd and even writes, each step of a transfer),
       ``reset_min``
   * - R9
     - ``gram_ready`` from a synchronously reset flop takes and drops a beat in the cycle the
       reset is asserted.
     - serious
     - ``gram_ready``, ``inv_valid`` and ``csr_ack`` gated by the synchronized reset.
     - bench ``reset_core``, ``reset_reg`` and ``reset_min`` (transfers pending at the reset,
       port monitors), ``scripts/fourstate.sh`` (four-state simulation after each reset)
   * - R10
     - A one-cycle core event synchronized to the 100 MHz side is seen about one time in ten.
     - serious
     - Sticky bits in the core domain, levels synchronized, clear by handshake.
     - bench ``clamp`` and ``malformed`` (STATUS read back and cleared)
   * - R11
     - TONE_COUNT of 50 leaves a partial interval whose slot never frees, and an early sop after
       three matrices leaves an empty window.
     - minor
     - TONE_COUNT a multiple of 8 in range, short packets completed, surplus beats dropped,
       status bits.
     - bench ``malformed`` (stray, early and surplus beats), ``reset_reg`` (out-of-range write)
   * - R12
     - Data-tone index is not an even subcarrier grid. At the DC null the error of a degree-5
       window reaches -11 dB of the signal for a 50 ns delay.
     - serious
     - None in the datapath, because the requirements define base tones and offsets in data
       tones. The limit is measured and stated in the specification.
     - model accuracy study on the real tone plan
   * - R13
     - M7 straps two tracks wide, or a double-width M7 clock wire, cannot fit between reserved
       tracks.
     - serious
     - Minimum-width M7 straps on free tracks, clock rule on M6 only.
     - ``make check-layout`` (reserved tracks in the routed database), ``make check-abstract``
       (straight M7 wires on every reserved track across the abstract). Both find all 1,371
       tracks clean in runs 09 and 11, the closest M7 shape 0.032 um from a reserved wire, which
       closes the finding for the block. The clock-trunk rule, which has its own check
       (``make check-trunks``), fails in every routed run.
       ``make check-top-route`` (the top's routers on every reserved track across the abstract)
       routes 1,369 of them straight in runs 09 and 11 and moves two off their tracks for about
       3 um. The slot repair after the route (run record 17a) routes the signal that closes that
       slot off M7 there, and the check passes in run 18 with all 1,371 straight. Since run 22
       it also routes a clock net that closes a slot, on M6 and M7, in rounds, and runs again
       after the ECO stage (run record 22): it opens track 668, which two clock nets closed in
       runs 20 and 21, and the check passes in run 23 with all 1,371 straight. The trunk stage
       of run record 17 cut the trunks' lower metal to 54 shapes on 15 nets but left
       corner-to-corner breaks, so ``make check-trunks`` still fails in run 23 (1,007 shapes
       on 66 of 113 nets).
   * - R14
     - The whole 3% IR limit given to the block leaves nothing for the chip grid above it.
     - serious if read at the cells
     - None. The requirements set 3% as the block's figure from its M9 pins. The integration
       notes give the measured drop.
     - sign-off ``ir`` on the routed database
   * - R15
     - An RVT clock tree puts insertion near 380 ps against 350.
     - minor
     - LVT clock buffers and flops, trunk estimate on M6 and M7.
     - ``make check-clock`` (skew and insertion at SS, TT and FF on extracted parasitics). The
       tree is now SLVT, with a port buffer and ``ICGx8DC`` gates (run record 08). The check
       passes in run 09 at 312.7 ps and 55.6 ps skew at SS, which closes the finding (372.7 ps
       with the LVT tree in run 07).
   * - R16
     - About 1,470 macro inputs need about five hold buffers each near the macro pin edges.
     - minor
     - Channels at the pin edges sized for them.
     - channel report after global routing (``build/flow/channels.txt``), run record 05, and
       hold at FF in sign-off. Run 09 missed hold by 6.2 ps at six write-data pins of the
       reorder SRAMs. The ECO stage repairs hold on the routed database by threshold-voltage
       swaps (61 cells, no new cell or wire), and sign-off in run 11 reads hold +0.9 ps at FF
       in both modes, which closes the finding (run record 11).
   * - S1
     - Channels of 8 and 10 um beside the macros get no well taps, since rows shorter than 14 um
       get none, yet they hold thousands of hold buffers.
     - serious
     - A tap placed by script at the west end of every row segment that the tap placement leaves
       empty, and a floorplan check that fails on a row segment with cells and no tap.
     - layout runs: floorplan check, sign-off placement
   * - S2
     - Timing is signed off with the reserved M7 tracks empty, but the top fills them with
       switching wires as long as the block is tall, beside block wires and clock trunks.
     - serious
     - Open. ``make coupling-study`` extracts the routed block with a wire on every reserved
       track and times it with those wires quiet and switching (a Miller-factor bound). Every
       free M7 track lies beside a reserved one, so the M7 segments of the clock trunks carry
       most of the effect. The timing models are written from the quiet case. Meeting timing
       in the switching case is not done.
     - ``make check-coupling`` in ``make signoff`` (the quiet case, a grounded wire on every
       reserved track) passes in run 11 in both modes at SS and FF (hold +4.0 ps at FF), since
       the ECO stage also times FF on that extraction (run record 11). ``make check-views``
       holds the models from that extraction to the block's own timing, and passes in run 11.
       The switching case stays open: the bound of ``make coupling-study`` reads setup -81.2 ps
       at SS and hold -49.9 ps at FF on run 11's database (run record 11). ``make coupling-split``
       on that database puts nearly all of it on the clock nets (run record 14). Three attempts
       missed (run records 13, 14 and 16); the best, a tree rooted at the core's centre, read
       -53.5 ps setup at SS and -43.3 ps hold at FF in run 16, which was not adopted. Since run
       22 the ECO stage lifts every endpoint below -45 ps of hold at FF in the switching case on
       the routed database; run 23 reads setup -53.1 ps at SS and hold
       -45.4 ps at FF (run record 22).
   * - S3
     - Asynchronous reset assertion changes ``gram_ready``, ``inv_valid`` and ``csr_ack`` inside
       the neighbours' setup window.
     - serious
     - Each reset synchronized on assertion and release, the same signal resets the logic and
       gates the ports, its delay counted in the minimum reset length.
     - bench ``reset_core``, ``reset_reg`` and ``reset_min`` (port monitors)
   * - S4
     - One 16-bit exponent per window cannot hold the determinant's range. A base tone at 0.12 I
       among I keeps about 7 bits of determinant, about 33 dB.
     - serious
     - Determinant coefficients and lane values of 32 bits, low half in the unused imaginary
       half, 12 guard bits in alignment. The specification states the largest gain change
       that keeps 40 dB.
     - model accuracy study (dips, gain steps), bench ``dip``
   * - S5
     - Base tones aligned to a large neighbour stay rounded after it leaves the window (I, then
       six tones of 0.06 I), the determinant about 12% off at the last tone.
     - serious
     - The window keeps every base tone as stored, with its own exponent, and aligns a copy for
       every new table.
     - model accuracy study (step case), bench ``dip``
   * - A1
     - Newton table without coefficient banks, built just in time one entry every four cycles,
       with the window in one shift register. A packet change now costs ``DEGREE`` - 2 issue
       cycles, where the plan had none. Worked cases at ``DEGREE`` 4: the shortest packet of 40
       tones takes 5 x 44 + 2 = 222 cycles, about 5.6 cycles per tone against the required 6,
       and 1,960-tone channels back to back take 245 x 44 + 2 = 10,782 cycles each. Neither
       fails.
     - none found
     - None needed. Window slides and edge clamping still cost no issue cycle. The change took
       the Newton table from 56,889 to 30,136 cells in unit synthesis and its worst build stage
       at SS from -1.3 ns to +81 ps (run record of the first synthesis).
     - bench ``workload`` (both throughput limits) and ``shortest``, interpolation unit test
       ``tests/unit/interp/run.sh`` (44 + ``DEGREE`` - 2 cycles between interval starts at a
       packet start)
   * - A2
     - Tone exponents carried in the always-zero imaginary half of each diagonal word instead of
       flops beside the reorder macros. Worked case: the beat for row r of a tone reads word
       (slot, r) of all four macros, and macro r holds entry (r, r), so the exponent arrives
       in the same read as every beat, including a clamped tone's +127.
     - none found
     - The reorder buffer sends 0 in that half of the beat, so the ports are unchanged.
     - every bench run (exponents and data against the model, diagonal imaginary parts checked
       to be 0)
