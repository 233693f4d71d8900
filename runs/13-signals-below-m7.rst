=====================================================
Signals kept below M7 by global routing (not adopted)
=====================================================

Run 11's coupling to the top's wires (3,280 fF on 4,716 block nets, extracted with a wire on
every reserved track) follows the block's M7 length, about 0.16 fF a micron, because every free
M7 track lies beside a reserved one. Signals carried most of it: 13,783 um of M7 on 609 signal
nets against 2,904 um on 110 clock nets, and the 30 most coupled nets are signals with 80 to
130 um of M7 each. One of them (``net12018``) also leaves the M7 line ends beside reserved track
1058 that the top-level route test detours. The attempt routed signals on M2 to M6 only, so that
M7 kept the clock trunks and the straps.

What was run
============

Run 13 was one ``make signoff THREADS=10`` in a clean clone of 114df4c (``signal_layers M2-M6``
in every stage). It stopped at detailed routing::

   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

9e26d0a gave the detailed router its range by ``set_routing_layers -signal M2-M7`` instead, and
the run went on in the same build folder. Global routing was redone, since its settings file had
changed, and came out byte for byte the same (md5 027bfb2f). The run was stopped in the ECO stage
once the routed database had been measured.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (7c4fef1)
     - Run 13 (9e26d0a)
   * - Global routing, setup SS / hold (ps)
     - +16.5 / +9.8
     - +14.7 / +7.8
   * - Global routing, M7 resources (derated)
     - 584,907
     - 1,348,408
   * - Detailed routing, violations and time
     - 0, 24.9 min
     - 0, 26.3 min
   * - M7 wire, signals
     - 13,783 um on 609 nets
     - 26,527 um on 966 nets
   * - M7 wire, clock nets
     - 2,904 um
     - 2,935 um
   * - Coupling to the top's wires (routed database)
     - 3,280 fF
     - 4,651 fF
   * - ECO stage before its swaps, hold FF / FF with the quiet wires (ps)
     - -6.2 / -2.9
     - -6.2 / -11.8

Diagnosis
=========

Global routing honoured the range: M7 carried only clock guides. The detailed router has one
layer range for every net, which must reach M7 for the trunks, and it leaves a guide at a cost
of one unit a length (run record 11a). With M7 empty, it moved twice as much signal wire there
as run 11 had. Global routing also reads no obstruction on a layer above the signal range, so
it counted every M7 track, reserved ones included, as free for the clock nets (1,348,408 against
844,446 underated). The change was reverted in ddf6d48, and the flow is release 1.1's again.

Not run
=======

- Timing after routing, the ECO result, the own checks and sign-off on run 13.
- A second trial on run 13's global routing barred M7 by routing obstructions outside the clock
  nets' M7 guides, one gcell column either side (648 guides, 1,326 obstructions, 10.5% of the
  gcells left open), in the route stage's session at 8 threads. Its first pass ended at 111,165
  violations against 28,271 without them, and after 11 repair passes (about an hour) it stood
  at 82, with 4,782 um of wire on M7 against run 11's 16,686 um. It had not finished when this
  record was written, so neither a clean route, its timing, its coupling nor the trunk rule on
  it is known.
