=====================================================================
Run 04: the committed flow from a clean build, and the test controls
=====================================================================

Run 04 is the flow of commit ``4e1e12d`` from an empty build folder, through placement with
setup repair in one pass, on the RTL before the Horner step's carry-select change. Its
placement then carried the first clock tree and global routing of the real netlist, which is
where the test controls showed up.

Placement
=========

Global placement with the corrected crossing bound gave a slower start than run 02's, and setup
repair at SS took about 40 minutes on 8 threads::

   [INFO RSZ-0094] Found 1379 endpoints with setup violations.
       0* | ... | -389.755 |  -103093.4 |  -129415.9 |   1379 | u_interp.g_lane\[1\].u_lane.chain_acc\[100\]$_DFF_P_/D
    final | ... |   -2.586 |     -454.8 |       -2.6 |     12 | u_exact.mac_b_real\[43\]$_DFF_P_/D
   [INFO RSZ-0051] Resized 3585 instances: 457 up, 0 up match, 0 down, 3128 VT

After legalization the worst setup slack at SS was 0.0 ps (placement parasitics, ideal clocks),
with 105,051 placed cells and 3,062 SLVT cells (2.9%). The worst path before repair was again
the Horner step's second cycle, where the determinant's high half waits for the low half's
carry behind a second 28-bit adder. That is the reason for the carry-select change that run 05
starts from.

The test controls
=================

With ``scan_en`` and ``test_mode`` held at 0 by case analysis, as in the ``func`` mode, the
placement's design repair saw no slew on ``scan_en`` and left it as one net to all 14,256 scan
enable pins. Global routing then reported it and ran extra rounds against overflow::

   [INFO GRT-0002] Maximum degree: 14257
   [INFO GRT-0101] Running extra iterations to remove overflow.

The flow now frees ``scan_en`` in every stage that repairs, so that repair buffers it (603
buffers) and hold repair sees the shift paths. Freeing ``test_mode`` as well was wrong: the reset
bypass then joined ``core_clk`` to the register port's outputs, and the clock tree stage's repair
started at -4,195 ps at ``csr_rdata[8]`` over 13,906 endpoints. Timing ``scan_en`` itself as a
``core_clk`` input was wrong too (-1,499 ps at 12,804 scan enable pins behind its buffer tree),
and cutting its paths left those pins without slack, which the placed design's check counts as
unconstrained. The flow now leaves ``test_mode`` at 0 and bounds ``scan_en``'s own paths at half
the shift period. Sign-off holds both by case analysis in each mode.
