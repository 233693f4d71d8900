=========================================================
The slot at track 1058 repaired after the route (run 17a)
=========================================================

Run record 14 traced the detour of ``make check-top-route`` at tracks 1058 and 1059 to two block
M7 wires that flank track 1058 and face each other twice, a signal (``net12018``) to the west
and a clock trunk (``clknet_2_3_0_lanes_clk``) to the east, with block M6 under the track
between them. Taking either wire out of the abstract made the test pass. This run tried the
repair at that cause on run 11's routed database: ``flow/slot_repair.py`` routes the signal
again with M7 barred around the slot and every other wire held, and splices the new wire back.
The trunk stays where it is, since clock trunks must keep to M6 and M7.

How the stage works
===================

The stage runs three ``openroad -python`` sessions, and reads, holds and copies wires with the
functions of ``flow/routed_wires.py``:

- ``plan`` reads the routed DEF of a top-level route test on an abstract of the same database.
  Every reserved-track net that is not one straight M7 wire on its own track counts as moved,
  and its shapes off the track give the detour's y range. It then lists the block nets with M7
  on a track next to a moved one, within 0.2 um of the detour in y. Clock nets (signal type
  clock, the trunk rule, or a clock pin on the net) are reported and left alone.
- ``route`` reads the database as DEF, turns every other routed net into special wires of the
  same boxes, clears the chosen signals back to their global routing guides, and places an M7
  obstruction over the detour grown by 1 um in y and 1 um either side of the track (five
  reserved tracks each way). Guides on M7 that cross the window are also given on M5 and M6, so
  that the way round lies inside the guides. The detailed router then routes only those nets.
- ``splice`` stops at any router marker on a rerouted net, copies the new wires into the routed
  database, checks that none of them has M7 inside a window and that every other net's wire is
  unchanged opcode for opcode, and writes the database.

What was run
============

Everything ran on copies of run 11's ``route.odb`` and rule set, at 2 threads, by hand (no
``make`` target). The plan read run 11's own test output::

   slot_repair: 2 tracks moved in the top-level route test
   slot_repair: track 1058 (x 203.152 um), detour y 70.480 to 73.680 um: signals net12018, clock nets left as they are clknet_2_3_0_lanes_clk
   slot_repair: track 1059 (x 203.344 um), detour y 70.352 to 73.808 um: signals none, clock nets left as they are none

Track 1059 has no block M7 beside it in its detour. It moved only because track 1058's wire took
its track, so the stage routed one net::

   slot_repair: 1 nets to route, 111329 nets held as special wires, 4 guides added below M7, 1 M7 obstructions
   slot_repair: 0 router markers, 0 on the rerouted nets
   slot_repair: net12018: 149.01 -> 149.59 um of wire, 75.65 -> 0.77 um on M7, layers M2 M3 M4 M5 M6 M7 -> M2 M3 M4 M5 M6 M7
   slot_repair: 1 nets routed again, 111329 other wires unchanged

``flow/abstract.tcl`` wrote the abstract of the repaired database, and
``scripts/check_top_route.py`` ran on it as ``make check-top-route`` does. For a like-for-like
baseline the same two steps ran on the unchanged ``route.odb``. Its abstract has the same 3,244
shapes on M6, V6, M7 and V7 as run 11's own abstract (written from ``final.odb``), and the test
moved the same two tracks at 2 threads as at 10::

   check_top_route: .../baseline/views/minv.lef, 1371 nets on reserved tracks, 1369 of them one straight wire on their own track, 0 detailed-routing markers, 0 markers on straight wires, 14.9 min on 2 threads
   FAIL track_1058 (x = 204.880 um): 9 pieces on M6, M7
   FAIL track_1059 (x = 205.072 um): 9 pieces on M6, M7

   check_top_route: .../repaired/views/minv.lef, 1371 nets on reserved tracks, 1371 of them one straight wire on their own track, 0 detailed-routing markers, 0 markers on straight wires, 13.4 min on 2 threads
   check_top_route: PASS

The router's checker (``drt::check_drc`` over the whole die, routing layers M2 to M7, the same
script at 2 threads) gave the same 403 markers on both databases, the same type, nets and box for each. None of them names
``net12018``.

The repaired database was extracted with ``flow/parasitics.tcl`` and timed in a short session
that reads it as the ECO stage does (SS and FF, ``func.sdc``), against run 11's ``route.spef`` on
the unchanged database. The worst figures of the unchanged database match the ECO stage's own
input figures of run 11 (setup +17.0 ps at SS, hold -6.2 ps at FF, before its threshold-voltage
swaps).

``scripts/check_abstract.py`` passed on both abstracts, and ``scripts/check_layout.py`` gave the
same lines on both databases: no shape too close to a reserved track, the padding, SLVT share
and utilization met, and the 70 trunks with 1,036 lower-metal shapes that keep the check
failing since run 09.

A second run of the three sessions, with the script as committed, wrote the same database byte
for byte. So did a third, through the commands of a proposed ``make`` stage (abstract of
``route.odb``, the test, then the three sessions), which took 15 minutes at 2 threads. With the repaired database's own test output, in which no
track moves, the plan found nothing to route and the splice wrote the database through
unchanged, byte for byte.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 ``route.odb``
     - Repaired
   * - Top-level route test, straight nets
     - 1,369 of 1,371 (tracks 1058 and 1059 moved)
     - 1,371 of 1,371, PASS
   * - Reserved tracks with block M7 line ends on both sides within 0.1 um (``scripts/line_end_pairs.py``)
     - 38
     - 37 (1058 gone)
   * - Router checker markers, whole die
     - 403
     - 403, the same set
   * - ``net12018`` wire
     - 149.01 um, 23 vias
     - 149.59 um, 35 vias
   * - ``net12018`` by layer (um)
     - M5 32.66, M6 40.42, M7 75.65, M2 to M4 0.90
     - M5 107.69, M6 41.06, M7 0.77, M2 to M4 1.00
   * - Worst setup at SS / hold at FF through ``net12018`` (ps)
     - +545.3 / +62.2
     - +539.1 / +67.0
   * - Worst setup at SS / hold at FF, whole block (ps)
     - +17.0 / -6.2
     - +17.0 / -6.2

The new wire runs north on M5 on the column under track 1058 and crosses two obstacles on
short M7 jogs (0.48 um at x 203.088, y 101.5 um beside track 1058, and 0.29 um at x 207.056,
y 147.2 um). Neither makes a new pair of line ends: the lists of ``scripts/line_end_pairs.py``
lose track 1058 and gain no track, within 0.1 um (38 to 37) and within 0.5 um (65 to 64).

.. list-table::
   :header-rows: 1

   * - Session (2 threads)
     - Elapsed
     - Peak memory
   * - ``plan`` (with the DEF)
     - 0:33
     - 0.5 GB
   * - ``route``
     - 1:40
     - 3.2 GB
   * - ``splice``
     - 0:25
     - 1.8 GB
   * - Abstract of the repaired database
     - 0:22
     - 1.0 GB
   * - Top-level route test
     - 13:24
     - 1.4 GB
   * - ``drt::check_drc``, whole die
     - 6:21
     - 23.6 GB
   * - Extraction of the repaired database
     - 0:58
     - 0.6 GB

The stage itself takes about 2.5 minutes. As a ``make`` stage it also needs the abstract and the
test on ``route.odb`` first, about 15 minutes at 2 threads (the test took 2.3 minutes at 10
threads in run 11).

The splice's window check was seen to fail once, on the same routed wire with the plan's window
grown north over the new M7 jog at y 101.5 um::

   slot_repair: net12018 keeps 3 M7 shapes in a barred window

As a make stage
===============

The recipe became ``make slot_repair`` (commit ``1ca2dee``), with the abstract and the
top-level route test on the database before it. In run 17 it followed the trunk stage of run
record 17, whose new trunk wires had already cleared the slot: the test on that abstract moved
no track, and the stage wrote its database through unchanged. From ``6e80301`` it reads the
routed database itself. Run 18 (run record 17, the same build folder from the slot repair
onward) repeated this run's figures inside ``make``: tracks 1058 and 1059 moved on the abstract
of ``route.odb``, ``net12018`` alone was routed again (149.01 to 149.59 um, 75.65 to 0.77 um
on M7, 0 router markers, 111,329 other wires unchanged), and the top-level route test ran at
10 threads in about 3 minutes.
After the held-wire step moved into ``flow/routed_wires.py`` (``905487b``), ``make
slot_repair`` in the same folder wrote the same ``slot_repair.odb`` byte for byte.

Open points
===========

- The stage repairs only a slot that has a signal on one side. A slot between two clock trunks
  would need a trunk moved, which this stage never does.
- The plan trusts the test's routed DEF. A test that fails only on markers, with every wire
  straight, gives no moved track, and the database passes through unchanged.
- The window (1 um either way) is a first choice. A new M7 line end can land just outside it,
  so the test must be run again on the final abstract, as ``make signoff`` already does.
- ``drt::check_drc`` over the whole die needs about 24 GB at 2 threads.

Not run
=======

- The ECO stage after the repair, timing at TT, and the coupling checks. ``net12018`` lost
  75 um of M7 beside reserved tracks, so its coupling to the top's wires falls, but this was
  not measured.
- ``make check-clock``, ``make check-views`` and sign-off on the repaired database.
- Any database other than run 11's.
