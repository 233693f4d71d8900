==========================================================
The whole-die DRC check, stock rules and reach (run 24a)
==========================================================

On run 24's GDS the whole-die DRC check (``make check-drc-die``, record 24) failed on 4,762
markers of 10 rules, and ``signoff/pending`` carried it as ``drc_die``. None of them marks a
fault in the layout. Two parts of the check were wrong, and this record gives the cause of each,
the mended check and its result on the same GDS. No layout was built again.

Which rules count
=================

The requirements allow no class of DRC error beyond a stock block's. Sign-off's drc check applies
this with its own set of the rules that stock blocks break: it counts their markers as
``drc_stock_markers`` and judges only the others (signoff's help, decks). Our check stands in for
it on the windows that it does not read, so it must count exactly what it counts. It counted
instead every rule outside a list taken from the stock asap7 ``gcd`` of the flow scripts, one
10 um window with few cell types and no M4 or M5 wiring. Nine of the ten rules, 4,400 markers,
are in sign-off's set:

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers on run 24's GDS, the check as it was
   * - M4.S.5, M1.S.6, M5.S.5, LIG.LISD.S.7
     - 2,764, 806, 310, 276
   * - M4.S.3, V0.S.1, M4.S.4, GATE.ACTIVE.S.4, M1.S.4-5
     - 83, 72, 51, 35, 3

The check now reads that set (``STOCK``) from the installed signoff command each time it runs,
and stops if it can't. The ``gcd`` list and its generator are gone. The via-width rules that the
check used to leave out by a pattern are left out only where sign-off's set has them, V1 to V7,
so a marker of V8.M9.AUX.2 would now count.

Rules that reach past the window
================================

ACTIVE.LUP.1 (362 markers) is not in sign-off's set. Its markers came from the check's windows.
The deck grows each device's active by 30 um and flags it when no tap active of the matching
type lies within that reach. Each window was cut with 1 um of border, 12 um across in all, and
the taps stand 24.9 um apart along a row (the median of run 24's 6,215 tap cells), so every
window that held cells but no tap flagged all its devices, one marker for the n devices and one
for the p devices. The first such window of run 24's GDS, from x 40 to 50 um and y 0 to 10 um,
cut with the standard cells within 10 um of it and checked by the old check, gave:

.. code-block:: text

   out/windows/w01_00.lyrdb: ACTIVE.LUP.1: 2 markers, at (33.131, 4.406); (35.038, 3.990)
   out/windows/w01_01.lyrdb: ACTIVE.LUP.1: 2 markers, at (44.934, 5.325); (47.965, 6.649)
   out/windows/w02_00.lyrdb: ACTIVE.LUP.1: 2 markers, at (36.183, 14.310); (38.413, 14.312)
   out/windows/w02_01.lyrdb: ACTIVE.LUP.1: 2 markers, at (43.854, 14.787); (46.157, 15.444)

The same cause holds for every statement of the deck whose distances add up to more than the
border. The check now reads each output statement with the derived layers it uses and sums the
distances they name, leaving out edge-length filters. On the kit's deck four statements go over
1 um besides ACTIVE.LUP.1: ACTIVE.AUX.3 and GATE.AUX.2 (1 mm along a shape) and M8.W.5 and
M9.W.5 (each shape shrunk by 2 um). They run once on the whole GDS, flat, and every other
statement on the windows as before.

ACTIVE.LUP.1 stays on the windows, and each window now carries every tap cell within 30 um of
its border, whole. On the whole die the statement was too slow. Flat, it grew about 281,000
device shapes by 30 um, and its next step, which merges them to find those that touch no tap,
had not ended after 12 minutes. We had first tried the whole front end on the die, which was
slow too: flat, GATE.S.1's 100 nm spacing over every gate had not ended after 17 minutes, and
the hierarchical mode took four times as long as flat on the first front-end rules. A tap cell
added whole is clean on its own, and its markers against the clipped layout lie at the cut,
outside the window's own part.

The fault test
==============

``make check-drc-die-fault`` (``tests/drc/fault_test.sh``) gained four cases. We ran it with
the check as it was (commit ``7e8ce15``) and as it is now, on run 24's GDS:

.. list-table::
   :header-rows: 1

   * - Case
     - Check as it was
     - Mended check
   * - The window above with the standard cells within 10 um round it: no counted marker in it
     - fails: ACTIVE.LUP.1 at (44.934, 5.325) and (47.965, 6.649), 8 markers in 4 windows
     - passes, no counted marker anywhere
   * - The same cells and one SDFHx1 planted 65 um east of them: ACTIVE.LUP.1 at that cell
     - fails: the 8 markers above and 2 at the cell, and no list of places for the test to read
     - passes, 2 markers at the cell and none elsewhere
   * - M4.S.5 made to reach 1.2 um in a copy of the deck: runs on the whole die
     - fails, no such split
     - passes
   * - A copy of the deck without its DRC section, and no signoff command on PATH: the check stops
     - fails: the check runs without the section, and without signoff it stops only where
       klayout is not found
     - passes

The kit's statement merges the grown devices before it looks for a tap, so a device more than
30 um from every tap is flagged only when no device of its merged group has a tap in reach. In a
trial that ran the statement on the whole die, a cell planted 35 um east of the others was not
flagged, because its grown devices merged with theirs and so reached their taps. On the windows
the group is at most the devices of one window, 12 um across. The test plants the cell 65 um
away, where it stands alone either way. The check runs the statement as the kit writes it. On
run 24's GDS no standard cell lies more than 12.4 um from a tap cell (the distance between cell
boxes, read from the GDS with the klayout module).

Run 24a
=======

Run 24a is ``scripts/drc_die.py`` as committed in ``3a5b836`` (two comment lines differed) on run
24's GDS, with ``THREADS=8``. It took 1 hour 36 minutes beside a local CI run, the fault test
and one single-thread whole-die trial left running, and the four whole-die statements took about
2 minutes of that, GATE.AUX.2 most of it. The check passed:

.. code-block:: text

   drc_die: die 263.088 x 187.920 um: ACTIVE.AUX.3, GATE.AUX.2, M8.W.5, M9.W.5 on the whole die,
     the other rules on 513 windows of 10 um, with the tap cells within 30 um
   the whole die and 513 windows, 258 rules read, 0 markers on 0 rules
   not counted: 170547 markers on 16 rules
   PASS drc_die

.. list-table::
   :header-rows: 1

   * - Markers on run 24's GDS
     - Check as it was
     - Mended check
   * - Counted
     - 4,762 on 10 rules
     - 0
   * - ACTIVE.LUP.1
     - 362
     - 0
   * - V7.M7.EN.1
     - 0
     - 0
   * - Of rules that stock blocks break, not counted
     - 166,147
     - 170,547 on 16 rules

The 170,547 are the 166,147 of before and the 4,400 of the nine rules above. ``signoff/pending``
no longer lists ``drc_die``. The 'tool:' row ``drc_sample`` stays, since sign-off's own check
still reads only its sample of windows.

Not run: ``make signoff`` and the rest of ``make test-faults``, since nothing that they read
changed. A rule that judges whole shapes (by area, outline or holes) runs on the windows when the
distances it names are short, and reads a shape that crosses the border as its part inside the
window alone; no case was looked for in which that hides a marker.
