# MINV

MINV is the 4x4 MIMO per-tone matrix inversion engine of a Wi-Fi 7 receiver. It takes the
regularized Gram matrix of every eighth data tone of a 160 MHz channel from the channel
estimator, computes each base tone's adjugate and determinant exactly, interpolates both to the
tones in between with a Newton polynomial of degree 4, divides, and sends every tone's inverse in
tone order to the MIMO equalizer, one matrix row per beat. It is one flat block, `minv`, on
ASAP7 at 1.0 GHz, with three `fakeram_256x128` (base store) and four `fakeram7_64x256` (reorder
buffer).

![Routed layout of MINV](runs/minv_route.png)

The picture is the GDS of run 24 (commit `2188da4`) after routing, upper metals only: M4 blue,
M5 green, M6 orange, M7 red, the M8 and M9 power straps grey and purple. The base store sits
against the south edge and the reorder pairs in the east corners, where M7 clock trunks and the
macros' M5 straps are densest.

## RTL freeze

The RTL was frozen at commit `5c06994`. Its first placement, at 52% utilization and 1.4:1, gives
an outline of 263.088 x 187.920 um, a die area of 49,439.5 um2 (run 05). Commit `53f7285`
changed only the synthesis script, so that every register keeps its RTL name. Commit `6fdec4e`
changed two core-side handshake modules after the freeze, `minv_config_pull` (no pull for 32
cycles after a core reset) and `minv_status` (the status-clear acknowledge runs on through a core
reset), and added the SRAM check derates to both SDC files. Run 20 built the whole layout again
from that commit on the frozen outline; the change was not made as an ECO patch on an older
database.

## Release 1.1

Version 1.1 is the design and flow of commit `7c4fef1`, built by run 11 (run record 11) in 2
hours 24 minutes, SIGNOFF PASS with and without `--release`. It predates the configuration-pull
repair and the SRAM check derates. Release 1.0 (commit `2ed11fe`, run 10) missed hold at FF by
3.6 ps.

## The head: run 24

Run 24 is one `make signoff THREADS=10 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record` in a fresh clone of
`2188da4`, whose build folder held only the synthesis and floorplan of `e523881` from a
`make floorplan`; the synthesis was reused unchanged and every stage from the floorplan on ran
again. It took 5 hours 9 minutes, beside DRC runs that shared the machine. `2188da4` lengthens
the 48 VSS straps on M7 to 11 nm past their last V7 cut (specification, Power grid; run record
24). It ended in SIGNOFF PASS (28 checks passed) in `func` and `shift` at SS, TT and FF, with
every own check passing except the clock-trunk rule, which `signoff/pending` lists.
`signoff run signoff/minv.toml --release -j 6` on the same database, at the same commit, ended
in SIGNOFF PASS (29 checks passed, the record check included). Its figures
file (`runs/signoff.csv`) is the same as run 23's, and the ECO stage made the same changes. The
figures below are run 24's unless a row names another run.

The own check `make check-drc-die` runs every rule of the kit's DRC deck over the whole die,
since sign-off's drc check reads a sample of 10 um windows on a die this size; `signoff/pending`
carries that as the 'tool:' row `drc_sample`. Like sign-off's check, it counts only the rules
that stock blocks do not break. Run 24a, the check of commit `3a5b836` on run 24's GDS, passes
with no marker of any other rule (run record 24a). The commits after `2188da4` add that check
and change documents, the run records, the layout picture and `signoff/pending`; the build reads
none of them.

The slot repair (`make slot_repair`) runs after the route and again after the ECO stage. It
routes again the block nets that close a slot round a reserved track that the top-level route
test moves, signals and clock nets alike, in rounds until the test moves no track (run records
17a and 22). In runs 23 and 24 it rerouted `lanes_clk` beside track 668 after the route, and
found no moved track after the ECO stage. Run 22 tried the same flow on run 21's routed database (run
record 22). The trunk stage (`make route_trunks`, run record 17) stays in the tree outside the
chain; it last ran at commit `1ca2dee` (run 17).

## Targets and results

"Estimate" marks a figure that rests on the macros' typical-only timing view or on their stated
power.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 28 passed (run 24) | `signoff run` |
| Release verdict | SIGNOFF PASS with `--release` | SIGNOFF PASS: 29 passed, record check included (run 24) | `signoff run --release` |
| One channel from idle (`channel_cycles`) | at most 12,000 cycles | 11,103 | sign-off `bench`, `test=workload` |
| Channels back to back (`channel_period_cycles`) | about 10,780 (plan) | 10,782 | sign-off `bench`, `test=workload` |
| Configuration pull, idle block / first after a core reset with an early beat | 26 to 36 / 56 to 66 cycles (interface specification) | 27 to 34 / 57 to 65 | sign-off `bench`, `test=reset_pull_write` |
| Bench on RTL | all pass | 16 of 16 | sign-off `bench` |
| Bench on the synthesized and final netlists | all pass from four starts | 24 of 24 | sign-off `gatesim` |
| Mutants, all modules / control logic | 26 of 30 / 14 of 20 | 28 / 17 | sign-off `mutants` |
| Line and branch coverage | 90% | 99.8% lines, 99.1% branches | sign-off `coverage` (also in CI) |
| Registers paired with the RTL | all | all | sign-off `rtl` |
| Equivalence, final netlist against synthesis | proved | pass | sign-off `equiv` |
| Four-state simulation, control outputs known after reset | no X | pass | `scripts/fourstate.sh` |
| Scan shift through all eight chains of the final netlist | all pass | pass (137, 2,058 x 6, 2,054 flops) | `make check-scan` |
| Fixed-point error against double precision, tones where the scheme meets 40 dB | 40 dB | 75.9 dB worst (DEGREE 4) | `model/accuracy.py` |
| Cells at synthesis | about 50,000 (estimate), size check 150,000 | 105,836 | sign-off `size` |
| Cells after routing (no fill, decap, taps or macros) | about 50,000 (estimate) | 108,932 | `make check-layout` |
| Die outline | at most 49,440 um2 (fixed at RTL freeze) | 263.088 x 187.920 um, 49,439.5 um2 | sign-off `size` |
| Utilization of the routed core (cells, taps, macros) | 50% to 70% (own band) | 55.0% | `make check-layout` |
| Setup at SS, func and shift, extracted | no negative slack | +16.4 ps at `u_reorder.u_ram3` (estimate); +24.4 ps between registers | sign-off `slack` |
| Hold at SS / TT / FF, func and shift | no negative slack | +21.0 / +11.9 / +5.0 ps, FF at `u_reorder.u_ram1` (estimate); +5.1 ps at FF between registers | sign-off `slack` |
| Slew and capacitance | Liberty's and the SDC's limits | met | sign-off `electrical` |
| Clock-pin slew at TT | 60 ps | 49.1 ps (run 20: 74.8 ps) | sign-off `clocks` |
| core_clk skew at SS / TT / FF | at most 80 ps | 62.2 / 55.7 / 53.0 ps | `make check-clock` |
| core_clk insertion delay at SS / TT / FF, SRAM clock pins included | at most 350 ps | 298.0 / 244.6 / 219.2 ps | `make check-clock` |
| SLVT share | at most 35% of cells | 2.7% (2,908 of 108,932 cells) | `make check-layout` |
| Reserved M7 tracks empty in the routed database | no shape on or too close to one | 0 of 1,371 tracks | `make check-layout` |
| Straight M7 wires on every reserved track across the abstract | clean | clean, 1,371 tracks | `make check-abstract` |
| The top's routers on every reserved track across the abstract | every net one straight M7 wire, no violation | met: 1,371 of 1,371 straight, no violation (runs 20 and 21: track 668 moved) | `make check-top-route` |
| Timing with a grounded wire on every reserved M7 track, SS and FF, both modes | no negative slack | met: setup +5.3 ps at SS, hold +2.7 ps at FF (func; endpoints not read) | `make check-coupling` |
| Timing with a switching wire on every reserved M7 track (Miller bound), setup SS / hold FF | no negative slack | missed: -53.1 / -45.4 ps (coupling 2,933.2 fF, clock trunks 389.1); -81.2 / -49.9 ps in runs 11 and 18, -53.1 / -50.6 ps in run 21 | `make coupling-study`, `make coupling-split` |
| Timing models against the block's own port timing | within 5 ps | within 5 ps at SS, TT and FF | `make check-views` |
| Clock trunks on M6 and M7 only | no lower metal away from pins | missed: 1,007 shapes on 66 of 113 trunk nets, the longest 37.6 um on M5; 54 on 15 with the trunk stage (run 17, not adopted) | `make check-trunks` |
| One free site beside every cell with five or more signal pins | all | all 25,640 | `make check-layout` |
| Detailed routing, the router's own count | no violation | 0 | route and ECO stages |
| Static IR drop from the M9 pins, VDD / VSS | at most 3% | 2.32% (16.3 mV) / 1.62% (11.4 mV), estimate | sign-off `ir` |
| Power at the workload, TT | none set | 84.8 mW (84.77), estimate | sign-off `power` |
| DRC on sign-off's sample of windows, LVS and the routing check | clean | clean; 39,706 markers of rules that stock blocks break, not counted (sign-off figure `drc_stock_markers`) | sign-off `drc`, `lvs`, `routing` |
| DRC over the whole die, the kit's deck | no marker of a rule that stock blocks do not break | met: no marker; 170,547 markers of rules that stock blocks break, not counted (run 24a) | `make check-drc-die` |

## What is closed and what is open

Closed: the specification and interface specification, the bit-exact reference model with its
accuracy study, the whole RTL at full size (DEGREE 4) with the configuration-pull repair, its
self-checking bench against the model on RTL and on both netlists (with the reset-during-pull
test, which fails on the RTL before the repair), mutants, coverage (in CI), the four-state
simulation, the constraints for both modes with the SRAM check derates, and the whole flow from
synthesis to a routed, filled database with no router violation, its ECO stage, GDS, LVS and the
hand-off views (`make views`). A clean `make signoff` took 2 hours 33 minutes on 10 threads (run
23). Setup and hold in both modes at every corner, slew, clock-pin slew, clock insertion and skew at every corner, the register pairing with
the RTL, equivalence, crossings, structure, DRC on sign-off's windows and over the whole die
(`make check-drc-die`, run 24a), the routing check, the power grid, IR drop,
exceptions, timing with a grounded wire on every reserved M7 track (`make check-coupling`), the
timing models against the block's own port timing, the abstract's reserved tracks, the top's
routers on every reserved track across the abstract (`make check-top-route`), the rule set
against the kit (`make check-rules`, in CI) and the padding, reserved-track, SLVT and
utilization rules (`make check-layout`) pass.

Open, the own checks listed in `signoff/pending` with their figures, and the listed misses:

- Clock trunks leave M6 and M7 (`make check-trunks`): the detailed router puts 1,007
  lower-metal shapes on 66 of 113 trunk nets away from their pins in runs 23 and 24 (the longest 37.6 um
  on M5), 1,036 on 70 in runs 09 to 11 and 18, although global
  routing keeps them on M6 and M7. One of them is `clknet_leaf_54_u_weight.clk`, which counts as
  a trunk since the ECO stage's slew split put a buffer on it, while it is still routed as a
  leaf, and one is `lanes_clk`, whose new wire from the slot repair has a 0.340 um M5 wire beside
  the clock gate's GCLK pin (run record 22). Run record 11a finds that 978 of them lie under the net's
  own M6 or M7 guide with an upper track free beside them: the detailed router counts leaving a
  guide at one unit a length, against 8 for a shape conflict, and offers no per-net layer
  limit; the M6 trunk rule, the straps and the reserved tracks explain few of them. Two
  attempts missed: routing the trunks first in a session of their own (run record 09a, 79
  shapes on 17 nets, the rest of the route not finished within the memory beside the run), and
  three times the minimum spacing for the trunk rule on M3 to M5 (run record 11a, 1,066 shapes
  on 73 nets on the whole block, not adopted). A third, routing the 70 trunks again in groups
  after the route with every other wire held (run record 11b), left 196 shapes on 16 trunks and
  a short on M6 between trunks of two groups, and was not adopted. A fourth, that remedy as a
  stage (`make route_trunks`: the groups routed one after another, each on the splice of the
  ones before, in up to three rounds), left 54 shapes on 15 trunks, all within 1.8 um of a pin
  (run 17, run record 17), and let the top-level route test pass; but the router did not hold
  the new stubs to corner-to-corner spacing against the wires it held, and sign-off failed drc
  and routing on seven such breaks on M2 and M3. The stage stays outside the chain. The untried
  remedy: after each round, route each trunk named in a new marker of the router's checker
  again together with the neighbour named there, both as regular nets.
- With the top's wires switching on the reserved tracks the block is not met: the switching
  bound of `make coupling-study` on run 23's database (not run on run 24's) reads setup -53.1 ps at SS and
  hold -45.4 ps at FF (2,933.2 fF of coupling, 389.1 fF of it on the
  clock trunks). On run 11's database it read setup -81.2 ps at SS and hold -49.9 ps at FF
  (-136.0 and -115.2 ps in run 05); run 21 read -53.1 and -50.6 ps. Since run 22 the ECO stage
  holds every endpoint to -45 ps of hold at FF in the switching case on the routed database, by
  a delay cell where its hold repair has not already done so (`flow/switching_hold.tcl`, run
  record 22); the floor is judged before the new cells are routed, so an endpoint can end a
  little below it on the final database (run 22: -45.4 ps). `make coupling-split` on run 11's
  database puts nearly all of it on the clock nets (423.9 of the 3,280.4 fF): with only the clock nets
  switching it reads -64.2 / -47.1 ps, with only the signals -21.3 / -6.1 ps, and even a
  quarter of the clock nets' coupling leaves -34.8 / -16.5 ps (run record 14). The trunks must
  run on M7 beside reserved tracks, since every free M7 track lies next to one. Three attempts
  missed. Signals on M2 to M6 in global routing put more signal wire on M7, not less (run 13,
  reverted). M7 barred to signals outside the clock nets' corridors routed cleanly in run 15
  and halved the coupling, but the bound stayed (setup -55.5 ps at SS, hold -65.5 ps at FF,
  routed database) and setup at SS fell to -19.4 ps with the wires quiet (run record 16). A
  tree rooted at the core's centre, so that the run from the port is common to every branch,
  gave the best
  figures, setup -53.5 ps and hold -9.4 ps at SS and hold -43.3 ps at FF, the last on a scan
  input port path, which no tree shares (run 16, run record 16). Run 16 missed setup at SS by
  5.9 ps with the top's wires quiet and was not adopted. The top must keep the reserved tracks
  over the block quiet or static.
- The ECO stage clears a clock pin's slew that its net's own wire sets by splitting the net
  (run record 21), but a signal net's only by sizing its driver: run 16's router took
  `net13675` (114 loads) round the east reorder pair with three times run 11's wire, and no
  size of its driver brought the far pins under 320 ps. The resizer's own repair, tried on an
  earlier routed database, put 83 buffers into 17 nets that missed by 1 ps and left setup 600 ps
  worse, so the stage does not use it.
- Hold at FF is met by 5.0 ps at the reorder SRAM `u_reorder.u_ram1` (an estimate, since the
  SRAM check carries the typical-only derate) and by 5.1 ps between registers, in both modes
  (runs 23 and 24). The ECO stage met it by 65 threshold-voltage swaps, 22 hold buffers and one delay
  cell for the switching case; the slew split's later clock arrivals cost most of the hold
  buffers (2 in run 20). With a grounded wire on every reserved track hold at FF is +2.7 ps. A
  top's flat timing can read hold inside a block a few ps worse than the block alone
  (integration notes, Timing views).
- The design is about twice the requirements' estimate of 50,000 cells (run records 01 and 02),
  because each scan flop costs about two cells here and the exact unit, Newton table and weight
  unit are each over their planned share. DEGREE 4 came nearest the estimate.
- Five mutants survive the mutants check, which passes its bars. None of them changes a port
  under any input that the interface specification allows, so no test can catch them
  (specification, Verification, with the reason for each). The check's own proof ran out of
  time on all five, so its report keeps listing them.
- `tests/drc/fault_test.sh` (`make check-drc-die-fault`) passes on run 24's GDS: a planted V7
  cut fails the check with V7.M7.EN.1 at its place, a window without a tap of its own passes, a
  cell planted far from every tap fails with ACTIVE.LUP.1, a rule made to reach 1.2 um runs on
  the whole die, a deck without its rule section or a PATH without the signoff command stops the
  check, and a report without rules and one that is not XML stop the reader. The rest of `make
  test-faults` has not run on run 24.
- `make test-faults` ran on a copy of run 23's build folder (4 threads): `check-scan-fault`,
  `check-abstract-cases`, `check-views-fault`, `check-coupling-fault` and
  `check-top-route-fault` pass, each seeing its bad input fail. `make test-checks` sees all 13
  layout fault cases and the clock-limit case fail as they must, and a padding fault fail
  sign-off's layout check while the trunk rule stands open. It fails itself on its clean case in
  the trunk scope, the trunk shapes above.
- The kit's ACTIVE.LUP.1 grows every device by 30 um and merges the result before it looks for a
  tap, so a device more than 30 um from every tap is flagged only when no device of its merged
  group has a tap in reach. `make check-drc-die` runs the statement as the kit writes it on each
  window, with every tap cell within 30 um, so the group is at most the devices of one window
  (12 um across). On run 24's GDS no standard cell lies more than 12.4 um from a tap cell.
- `make check-drc-die` judges a rule on a window with 1 um of border when the distances that the
  rule names add up to no more than that. A rule that selects whole shapes, by area, outline or
  holes, reads a shape that crosses the border as its part inside the window alone. No case
  shows that this hides a marker, and none was looked for.
- The slot repair's rule for a slot that only clock nets close (route the one with the least M7
  beside the track) rests on one case, track 668 of runs 22 and 23; routing both nets there
  closed the next slot west the same way (run record 22). A slot that three rounds do not open
  leaves the top-level route test failing on the final database, which sign-off's own check
  reports.
- The first try of the ECO's buffers step in run 22, which then read its switching-case list as
  JSON through tcllib, stopped after routing with the Tcl error `invalid command name "json"`
  on a line past the end of `flow/eco.tcl`. Its cause was not found; the step now reads a plain
  list and has not shown the error since (runs 22 and 23).
- The status-clear half of the reset repair (the core's acknowledge runs on through a core
  reset) rests on reasoning: the bench's sweep of a core reset across a status clear followed
  by a second clear never provoked the repeated acknowledge on the RTL before the repair.

The signoff command passes the block (SIGNOFF PASS, run 24 at `2188da4`), but the design is
not signed off: the clock-trunk rule of the own checks stays open, and the switching bound is
missed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `minv` |
| `sim/` | simulation models of the two macros and the clock-gate cell |
| `model/` | bit-exact Python reference model, accuracy study, case generator |
| `tb/` | self-checking top-level testbench (the sign-off bench) |
| `tests/cases/` | vectors written by `model/gen_cases.py`, and the bad inputs of the own checks' fault tests |
| `tests/unit/`, `tests/fourstate/` | unit benches and the four-state bench |
| `tests/scan/`, `tests/layout/`, `tests/abstract/`, `tests/top_route/`, `tests/rules/`, `tests/drc/` | scan shift bench and the fault tests of the own layout, routing, rule set and whole-die DRC checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | OpenROAD flow by stage, settings by stage, `flow/rules/derive_rules.py`, views |
| `scripts/` | own checks, the CI script and the sign-off script |
| `signoff/` | sign-off configuration, the locked limits, pending items |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table and run records |

## Tools

Required: `signoff` (the sign-off command, installed), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy, pytest and the klayout module, GNU make. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`; nothing of the kit is copied here.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, the check of the derived rule set against the kit
(`make check-rules`, with its fault cases in `check-rules-fault`), the unit benches, the
four-state simulation,
`signoff run signoff/minv.toml --only lock,design,bench,mutants,coverage`, the flow through
global placement and a legal placement without repair with the floorplan check
(`make ci-flow`), and `signoff run --early` on that placement, and ends with a line
`N passed, N failed`.

The whole build and sign-off, which takes hours and runs outside CI:

    make signoff

It builds synthesis, floorplan, placement, clock tree, global and detailed routing, the slot
repair (`make slot_repair`: the block nets that close a slot round a reserved track that the
top-level route test moves are routed again off M7 there, a clock net on M6 and M7, in rounds
until no track moves), the ECO stage (threshold-voltage swaps on the hold paths, then clock nets
split where a clock pin's slew at TT is over the limit (`flow/clock_slew.tcl`), then hold
buffers for what is left, and delay cells where hold at FF in the switching case of the
reserved-track study lies below -45 ps (`flow/switching_hold.tcl`)), the slot repair again on the
ECO's database, the final database, the GDS and the hand-off views (`make views`: abstract LEF, Liberty per corner,
netlists, SPEF, SDC), then runs the project's own checks and `signoff run signoff/minv.toml`
through `scripts/signoff.sh`. The own checks are `make check-floorplan`, `check-layout`
(reserved tracks, padding, SLVT share, utilization), `check-trunks` (the clock-trunk rule alone,
so that its pending row excuses no other rule), `check-clock`, `check-scan`, `check-abstract`, `check-top-route` (the top's routers on every
reserved M7 track across the abstract), `check-views` (each timing model against the block's
own port timing), `check-coupling` (timing with a grounded wire on every reserved M7 track),
`check-drc-die` (the kit's DRC deck over the whole die, `scripts/drc_die.py`) and
`scripts/fourstate.sh`; each has a fault test (`make test-checks`, `check-scan-fault`,
`check-abstract-cases`, `check-top-route-fault`, `check-views-fault`, `check-coupling-fault`,
`check-drc-die-fault`). `check-drc-die` runs each rule whose distances add up to more than 1 um
on the whole die at once, except the latch-up rule, and every other rule on 10 um windows with
1 um of border; each window carries every tap cell within the latch-up rule's 30 um. It lists
without counting the markers of the rules that sign-off's drc check leaves out as those that
stock blocks break, read from the installed signoff command; `DRC_THREADS` (4) runs go side by
side.
`make coupling-study` bounds the effect of switching wires on the reserved tracks, and
`make coupling-split` splits that bound between clock nets and signals (`QUIET_NETS="..."`
keeps named nets quiet). `scripts/line_end_pairs.py` lists the reserved tracks of an abstract
with block M7 line ends on both sides. Build output goes to `build/`.
`THREADS` (8) pins the flow's threads, `SIGNOFF_JOBS` (8) the command's jobs, and
`SIGNOFF_ARGS` passes options such as `--record` to it.
`runs/signoff.csv` holds the main figures of run 24, written by
`signoff run signoff/minv.toml --record`.
