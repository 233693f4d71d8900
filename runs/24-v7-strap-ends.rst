======================================================================
M7 strap ends over their last V7 cut, and DRC on every window (run 24)
======================================================================

The kit's KLayout deck, run on parts of run 23's GDS outside the windows that sign-off's drc
check reads, flags V7.M7.EN.1 (11 nm of M7 round a V7 cut on at least two opposite sides) at
(3.408, 184.940), (89.424, 184.940) and (175.440, 184.940) um. This record finds the cause,
the change to the floorplan, the own check that now runs the deck on the whole die, and run 24,
one ``make signoff`` of the change from a clean checkout.

The fault
=========

The floorplan of ``e523881``, built again here, has 48 VSS straps on M7 from y 2.529 to 184.960
um and 48 VDD straps from 2.913 to 181.401 um. The grid generator trims each strap to its last
via. The last via of a VSS strap is the V7 array on the top VSS strap of M8 (y 183.360 to
184.960 um): 21 cuts of 0.032 um at a pitch of 0.078 um, centred on the 1.6 um strap, so that
the top cut ends at 184.956 um, 4 nm below the strap's end. The kit's via rule between M7 and M8
(``M8_M7``) gives M7 no enclosure, and the strap is 0.032 um wide, as wide as the cut, so only
its two ends can give the 11 nm on two opposite sides that the deck wants. The last via of a
VDD strap is a V6 array on the top VDD strap of M6, and the rule between M6 and M7 gives M7
0.011 um there. The fault is therefore at each VSS strap's top end, x 3.408 um and every 5.376
um east of it, 48 places; the three given above are those 86.016 um apart.

Sign-off's drc check reads a sample of the die's 10 um windows on a die of over 36 of them (36,
or a fifth, whichever is more: signoff's help, decks). It passed run 23, so none of the 48 places
lay in the windows it read.

The change
==========

``flow/floorplan.tcl`` lengthens, after the grid is built, each M7 strap end that lies less than
0.011 um past the last V7 cut inside the strap, to 0.011 um past it, and stops if a second pass
still finds one (``v7_m7_enclosure`` in ``flow/settings/floorplan.tcl``). On this floorplan it
lengthens the 48 VSS strap ends, to y 184.967 um, and the floorplan's metrics count them
(``lengthened_strap_ends``). Nothing else in the grid moves.

The own check ``make check-drc-die`` (``scripts/drc_die.py``) runs the kit's deck on every
window of the die, since sign-off's check cannot: ``signoff/pending`` carries the 'tool:' row
``drc_sample``. Three ways of running the deck on the whole die were tried on the floorplan's
GDS (the grid, macros and taps, without the unplaced cells):

.. list-table::
   :header-rows: 1

   * - Way
     - Result
   * - The deck as it is (deep mode, one 1 mm tile), whole die
     - stopped after 43 minutes, still in the V1 rules: each rail's M1-M2 via array has a cut
       every 0.036 um (5,034 cuts along a row)
   * - The deck's flat tiled mode with 10 um tiles, 4 threads
     - stopped unfinished after 40 minutes; a 20 um window alone took 163 s on 2 threads, most
       of it in GATE.AUX.2 and ACTIVE.AUX.3, which reach 1 mm and so read far past each tile
   * - Windows clipped from the layout, flattened, the deck as it is (one thread a run)
     - 23 s for a 12 um window flattened (24 s as it is), 297 s for a 30 um window as it is:
       10 um windows with 1 um of border

Each window is clipped with 1 um of border, flattened so that every marker is reported in the
top cell, and checked by the deck with its thread count set to one, the rest of it unchanged;
a marker counts in the window whose own 10 um holds its centre. The check lists and does not
count two classes. The via-width auxiliary rules (``V<n>.M<n+1>.AUX.2``: a cut as wide as the
metal above it across that metal's length) are broken by every cut that the kit's via rules put
on a strap wider than the cut. The rules in ``scripts/drc_stock.txt`` are those that the flow
scripts' stock asap7 ``gcd``, built by their stock flow, breaks (``scripts/drc_stock.sh``):
GATE.S.1, LIG.S.4-5, M1.S.2, V1.S.4 and three via-width rules. The deck names one output
(M1.S.2) with a blank string, and a few run their name and description together; the reader
takes the rule from the description or the deck's own name.

On the floorplan of ``e523881`` (the grid, macros and taps), a 30 um by 20 um part at the top
edge shows V7.M7.EN.1 at (3.408, 184.940) um and every 5.376 um east, the places and marker
centres that the fault gives. The fault test plants a V7 cut flush with the end of a 32 nm M7
wire in a 20 um window and passes on the floorplan's GDS and on run 24's.

Run 24
======

Run 24 is one ``make signoff THREADS=10 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a clone of
``2188da4`` whose build folder held the synthesis and floorplan of ``e523881``; the synthesis
was reused and every stage from the floorplan on ran. It took 5 hours 9 minutes, with the DRC
trials above on the same machine. The floorplan lengthened 48 strap ends. The route, the slot
repair (``lanes_clk`` beside track 668, one round), the ECO stage (65 threshold-voltage swaps,
two clock splits, 22 hold buffers, one delay cell for the switching case, 0 router violations)
and the slot repair after it (no moved track) gave the same figures as run 23, and the figures
file of ``--record`` is the same as run 23's. Every own check passed but the clock-trunk rule
(1,007 shapes on 66 of 113 nets, as in run 23), and the signoff command ended in SIGNOFF PASS
(28 checks passed), with 39,706 markers of rules that stock blocks break in its sample of
windows (``drc_stock_markers``). ``signoff run --release -j 6`` on the same database ended in
SIGNOFF PASS (29 checks passed).

``scripts/drc_die.py`` on run 24's GDS, 7 runs side by side, took 102 minutes beside the
make's sign-off. It was the check as first written, without the stock list, and the window
reports were read again with the final reader:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers in the windows' own parts
   * - V7.M7.EN.1
     - 0 (48 at ``e523881``)
   * - M4.S.5, M1.S.6, ACTIVE.LUP.1, M5.S.5, LIG.LISD.S.7
     - 2,764, 806, 362, 310, 276
   * - M4.S.3, V0.S.1, M4.S.4, GATE.ACTIVE.S.4, M1.S.4-5
     - 83, 72, 51, 35, 3
   * - Not counted: the via-width rules, LIG.S.4-5, M1.S.2, V1.S.4
     - 166,147

The 10 counted rules are not classified. The stock list rests on one 10 um window of ``gcd``,
with few cell types and no M4 or M5 wiring, so it shows only in part which rules stock blocks
break; M4.S.5 and M5.S.5 (parallel run length on adjacent tracks) and M4.S.3 and M4.S.4
(tip-to-tip spacing on adjacent tracks) concern routed wires and grid stacks, the others the
cells' own layers. ``signoff/pending`` lists the check as ``drc_die`` with these figures.

Run record 24a finds that none of these markers marks a fault: nine of the rules are in
sign-off's set of those that stock blocks break, and the windows made the ACTIVE.LUP.1 markers.
It mends the check and runs it again on this GDS.
