====
Runs
====

One row for each run that decided something. Slack is core_clk setup at SS with 5% OCV and the
stated uncertainty. Up to placement it rests on placement parasitics and ideal clocks, at global
routing on its parasitics and the built tree, and in a sign-off row on extracted parasitics.
Overflow is global placement's up to placement and global routing's after it. DRC counts the
detailed router's own markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01 first synthesis
     - before a9ad8ce
     - global placement, stopped
     - not timed
     - not timed
     - not timed
     - 0.63 when stopped
     - none
     - 27,984 (synthesis)
   * - 02 DEGREE 5
     - a9ad8ce
     - placement
     - -406.2
     - -189.0
     - +7.7
     - not read
     - none
     - 16,094
   * - 02 DEGREE 4
     - eb43c0d
     - placement
     - -182.5
     - -39.6 (with the false scan path)
     - +7.6
     - 0.099
     - none
     - 14,552
   * - 03 setup repair
     - 4e1e12d
     - placement with repair
     - +15.8
     - 0
     - not timed
     - 0.099
     - none
     - 14,559
   * - 04 clean placement, first tree
     - 4e1e12d
     - placement; clock tree and global routing with flow changes
     - 0.0 after placement
     - 0
     - +6.9
     - not read
     - none
     - 14,690 (placement)
   * - 05 frozen RTL
     - 5c06994 to 9980d6e
     - routed, ECO, GDS, whole sign-off run
     - -10.5 (sign-off, func SS)
     - -0.08
     - -69.3 (sign-off, FF)
     - 0 (global routing)
     - 0 (router); 2 in sign-off routing
     - 15,251
   * - 06 make signoff, clean checkout
     - 2e1b65c
     - routed, GDS, views, own checks, whole sign-off run
     - +3.5 (sign-off, SS)
     - 0
     - -18.0 (sign-off, FF)
     - 0 (global routing)
     - 0 (router and sign-off)
     - 15,328
   * - 07 every register kept
     - 3bc5718
     - routed, GDS, views, own checks, whole sign-off run
     - -5.1 (sign-off, SS)
     - -0.005
     - -14.9 (sign-off, FF)
     - 0 (global routing)
     - 0 (router)
     - 23,887.9 (synthesis)
   * - 08 SLVT clock tree
     - d8871d7
     - global routing, then the machine stopped
     - +16.5 (global routing)
     - 0
     - +9.8 (global routing)
     - 0 (global routing)
     - not routed
     - 23,887.9 (synthesis)
   * - 09 SLVT tree routed
     - 64169a1
     - routed, GDS, views, own checks, whole sign-off run
     - +17.0 (sign-off, SS)
     - 0
     - -6.2 (sign-off, FF)
     - 0 (global routing)
     - 0 (router)
     - 15,579
   * - 10 ECO, release 1.0
     - 690c142 (to routing), 2ed11fe
     - routed, ECO, GDS, views, own checks, whole sign-off run
     - +17.0 (sign-off, SS)
     - 0
     - -3.6 (sign-off, FF)
     - 0 (global routing)
     - 0 (router)
     - 15,579
   * - 11 two-step ECO, release 1.1
     - 7c4fef1
     - routed, ECO, GDS, views, own checks, whole sign-off run: SIGNOFF PASS
     - +16.9 (sign-off, SS)
     - 0
     - +0.9 (sign-off, FF)
     - 0 (global routing)
     - 0 (router)
     - 15,579
   * - 11a trunk detours
     - b7dff37
     - global and detailed routing of three cut-out windows of run 09's database; detailed
       routing of the whole block from run 09's global routing, layout check
     - not timed
     - not timed
     - not timed
     - not read
     - 0 (router, every cut-out and the whole block)
     - not read
   * - 11b trunk repair
     - not committed (on run 11's routed database)
     - trunks routed again in groups with every other wire held, first round spliced; router
       checker on the result, no layout check, extraction or timing
     - not timed
     - not timed
     - not timed
     - not read
     - 408 (router checker on the spliced database, baseline not run)
     - 15,579 (run 11)
   * - 13 signals below M7
     - 114df4c, 9e26d0a
     - routed, stopped in the ECO stage
     - +14.7 (global routing)
     - 0
     - +7.8 (global routing)
     - 0 (global routing)
     - 0 (router)
     - not read
   * - 14 M7 bar, and the switching bound split
     - cf72c18 (route stage on run 13's global routing); 0da8e72 (split on run 11)
     - detailed routing stopped at pass 13 with 69 violations; split timed on run 11's database
     - not timed
     - not timed
     - not timed
     - 0 (global routing, run 13)
     - 69 when stopped
     - not read
   * - 15 M7 bar with the centre root
     - 6dd52f5 to ec166e5
     - routed; ECO stage stopped for memory; abstract from the routed database
     - -15.8 (ECO input)
     - not read
     - -7.8 (ECO input, FF)
     - not read
     - 0 (router)
     - not read
   * - 16 centre root
     - f68f68d to the ECO stage, 63fb532 from it
     - routed, ECO, GDS, views, own checks, whole sign-off run: SIGNOFF FAIL (two open nets)
     - +2.5 (global routing)
     - 0
     - +1.7 (ECO input, FF, after swaps)
     - 0 (global routing)
     - 0 (router)
     - 15,567
   * - 17 trunk stage
     - ba4747b to the ECO stage, 1ca2dee from the trunk stage
     - fresh clone through the route (routed database byte for byte run 11's), then trunk stage,
       slot repair, ECO, GDS, views, own checks, whole sign-off run: SIGNOFF FAIL (drc and
       routing, seven corner-to-corner breaks)
     - +18.4 (ECO input)
     - not read
     - +0.6 (ECO input, FF, after swaps)
     - 0 (global routing)
     - 0 (router); 7 new markers of the router's checker after the trunk stage
     - 15,579
   * - 17a slot repair
     - d56077b (by hand, on run 11's routed database)
     - slot repair, abstract, top-level route test, router checker, timing session
     - +17.0 (routed database)
     - not read
     - -6.2 (routed database, FF)
     - not read
     - 403 markers of the router's checker, the same set before and after
     - 15,579 (run 11)
   * - 18 slot repair in the chain
     - 6e80301 from the slot repair, in run 17's folder
     - slot repair, ECO, GDS, views, own checks, whole sign-off run: SIGNOFF PASS (28 passed)
     - +16.9 (sign-off)
     - 0
     - +0.9 (sign-off, FF)
     - 0 (global routing, run 17)
     - 0 (router)
     - 15,579
   * - 20 configuration-pull repair
     - 6fdec4e, fresh clone, empty folder
     - whole make signoff, 2 h 35 min: SIGNOFF FAIL on clock-pin slew at TT (27 passed)
     - +16.4 (sign-off)
     - 0
     - +4.9 (sign-off, FF)
     - 0 (global routing)
     - 0 (router)
     - 15,497
   * - 21 clock nets split for slew
     - e7c5546 from the ECO stage, in run 20's folder
     - ECO stage onward, GDS, views, own checks, whole sign-off run: SIGNOFF PASS (28 passed)
     - +16.4 (sign-off)
     - 0
     - +5.0 (sign-off, FF)
     - 0 (global routing, run 20)
     - 0 (router)
     - 15,500
   * - 22 slots closed by clock nets, switching floor
     - 4c51d86 from the slot repair, in a copy of run 21's folder
     - slot repair, ECO stage, final database; own checks stopped (run record 22)
     - +16.4 (ECO extraction)
     - 0
     - +5.0 (ECO extraction, FF)
     - 0 (global routing, run 20)
     - 0 (router)
     - not read
   * - 23 the same, from a clean checkout
     - 4c51d86, fresh clone, empty folder
     - whole make signoff, 2 hours 33 minutes: SIGNOFF PASS (28 passed)
     - +16.4 (sign-off)
     - 0
     - +5.0 (sign-off, FF)
     - 0 (global routing)
     - 0 (router)
     - 15,500
   * - 24 M7 strap ends over the last V7 cut
     - 2188da4, fresh clone, synthesis reused
     - whole make signoff from the floorplan, 5 hours 9 minutes: SIGNOFF PASS (28 passed)
     - +16.4 (sign-off)
     - 0
     - +5.0 (sign-off, FF)
     - 0 (global routing)
     - 0 (router)
     - 15,500
   * - 24a whole-die DRC check, stock rules and reach
     - 3a5b836 on run 24's GDS
     - scripts/drc_die.py, which make check-drc-die runs, 1 hour 36 minutes: PASS, no counted marker (4,762 before)
     - as run 24
     - as run 24
     - as run 24
     - as run 24
     - 0 (router)
     - as run 24

Run 24 (run record 24) lengthens the M7 strap ends over their last V7 cut; the own check of
the kit's deck on every window of the die ran on its GDS. Run 24a (run record 24a) ran the
mended check, which counts the rules that sign-off's drc check counts and runs the rules that
reach past a window's border on the whole die, on the same GDS; no layout was built. Run 04 is the committed flow of commit ``4e1e12d`` from a clean build; its placement then
carried the first clock tree and global routing of the real netlist (run record 04). Run 05
starts from a clean build of the frozen RTL (run record 05). Run 06 is one ``make
signoff`` from a fresh clone (run record 06), and so are runs 07 and 08 (run records 07 and 08;
run 08 ended at global routing when the machine stopped), and run 09 (run record 09). An
attempt to route the clock trunks ahead of the other nets, on run 09's global routing, is
recorded in run record 09a; it was not adopted. Run 10 (run record 10) built its routed database
from an empty folder and the ECO stage onward at a later commit in the same folder. Run 11 is
one ``make signoff`` from a fresh clone with an empty build folder (run record 11). Run record
11a finds why the detailed router puts the trunks below M6 (its costs, not the plan's rules),
from run 09's routed database and from routes of three cut-out windows of it; the lower-metal
spacing that it tried on the trunk rule left 1,066 shapes on the whole block and was not adopted.
Run 11b routed run 11's offending trunks again in groups after the route and spliced them back.
The first round's splice put two trunks of different groups in a short on M6, so the stage was
not committed (run record 11b).

Run 13 routed signals on M2 to M6 to cut their coupling to the top's wires on M7. The detailed
router, which has one layer range for every net, moved twice run 11's signal length onto M7, and
the coupling rose from 3,280 to 4,651 fF, so the change was reverted.

Run record 14 splits run 11's switching bound by net class: the clock nets carry nearly all of
it, and the run from the port buffer to the tree's centre the largest part. It also keeps the
two unfinished routes with M7 barred to signals and the probes of the top-level route test. Run
16 rooted the tree at the core's centre. It improved the switching bound but missed setup at SS
with the top's wires quiet, and two nets reached sign-off open after the ECO stage's sizing
trials, so it was not adopted; the ECO stage's two faults are fixed (run record 16). Run 15
carried the centre root and the M7 bar together and was routed and checked in its own folder
(run record 16).

Run 17 tried run record 11b's remedy, the trunks' groups routed one after another, as a make
stage. It cut the trunks' lower metal to 54 shapes on 15 nets and cleared the top-level route
test, but left seven corner-to-corner breaks that sign-off found, so the stage stays out of the
chain (run record 17). Run record 17a routes the signal that closes the slot at track 1058 off
M7 there; run 18 carries that stage in the chain from run 17's routed database.

Run 20 built the RTL that repairs the configuration pull after a core reset, with the SRAM check
derates, from a clean checkout (run record 20). It failed sign-off only on clock-pin slew at TT,
on two nets whose own wires set it. Run 21 splits such nets in the ECO stage (run record 21).

Run 22 carried two flow changes from run 21's routed database: a slot repair that also routes a
clock net that closes a slot, in rounds and again after the ECO stage, and a floor in the ECO
stage for hold in the switching case of the reserved-track study (run record 22). Run 23 built
that flow from a clean checkout.
