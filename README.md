# MINV

MINV is the 4x4 MIMO per-tone matrix inversion engine of a Wi-Fi 7 receiver. It takes the
regularized Gram matrix of every eighth data tone of a 160 MHz channel from the channel
estimator, computes each base tone's adjugate and determinant exactly, interpolates both to the
tones in between with a Newton polynomial of degree 4, divides, and sends every tone's inverse in
tone order to the MIMO equalizer, one matrix row per beat. It is one flat block, `minv`, on
ASAP7 at 1.0 GHz, with three `fakeram_256x128` (base store) and four `fakeram7_64x256` (reorder
buffer).

![Routed layout of MINV](runs/minv_route.png)

The picture is the GDS of run 05 after routing, upper metals only: M4 blue, M5 green, M6
orange, M7 red, the M8 and M9 power straps grey and purple. The base store sits against the
south edge and the reorder pairs in the east corners, where M7 clock trunks and the macros' M5
straps are densest.

## RTL freeze

The RTL is frozen at commit `5c06994`. Its first placement, at 52% utilization and 1.4:1, gives
an outline of 263.088 x 187.920 um, a die area of 49,439.5 um2 (run 05). Later RTL changes need
a reason from a report, a review or a failing test.

## Targets and results

Figures come from run 05, the frozen RTL of commit `5c06994` built from an empty build folder
with the flow of commit `9980d6e` (run record 05), and from one `signoff run
signoff/minv.toml` on its final database at commit `16fef44`, unless the row says otherwise. "Estimate" marks a figure that rests on estimated parasitics or on the macros'
typical-only timing view.

| Target | Limit | Measured | Run |
|---|---|---|---|
| One channel from idle (`channel_cycles`) | at most 12,000 cycles | 11,103 | bench `test=workload` |
| Channels back to back (`channel_period_cycles`) | about 10,780 (plan) | 10,782 | bench `test=workload` |
| Bench on RTL, twelve runs | all pass | 12 of 12 | `signoff --only lock,design,bench` |
| Power at the workload, TT | none set | 82.0 mW, estimate | sign-off `power` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL: rtl, routing, slack, electrical, exceptions | `signoff run` |
| Bench on the synthesized and final netlists | all pass from four starts | pass | sign-off `gatesim` |
| Mutants, all modules / control logic | 26 of 30 / 14 of 20 | 28 / 17 | sign-off `mutants` |
| Line and branch coverage | 90% | 99.8% lines, 99.1% branches | sign-off `coverage` (also in CI) |
| Four-state simulation, control outputs known after reset | no X | pass | `scripts/fourstate.sh` |
| Scan shift through all eight chains of the final netlist | all pass | pass (137, 2,017 x 6, 2,014 flops) | `make check-scan` |
| Fixed-point error against double precision, tones where the scheme meets 40 dB | 40 dB | 75.9 dB worst (DEGREE 4) | `model/accuracy.py` |
| Cells at first synthesis (frozen RTL) | about 50,000 (estimate), size check 150,000 | 104,387 | run 05 |
| Placed cells after routing (no fill, decap or taps) | about 50,000 (estimate) | 107,354 | run 05 |
| Die outline at 52% and 1.4:1 | fixed at RTL freeze | 263.088 x 187.920 um, 49,439.5 um2 | run 05 |
| Utilization of the routed core (cells, taps, macros) | 50% to 70% (own band) | 54.5% | `make check-layout` |
| Equivalence, final netlist against synthesis | proved | pass | sign-off `equiv` |
| Setup at SS, func, extracted, core_clk | no negative slack | -10.5 ps, 17 endpoints | sign-off `slack` |
| Hold, func, at SS / TT / FF | no negative slack | -22.8 / -51.0 / -69.3 ps, all at reorder SRAM write data | sign-off `slack` |
| core_clk skew at SS / TT / FF | at most 80 ps | 79.5 / 73.2 / 70.0 ps (flops alone 43.9 / 40.8 / 39.2) | `make check-clock` |
| core_clk insertion delay at SS / TT / FF | at most 350 ps | 400.2 / 309.1 / 260.1 ps (flops alone 364.6 / 276.7 / 229.4) | `make check-clock` |
| SLVT share | at most 35% of cells | 2.1% (2,282 cells) | `make check-layout` |
| Reserved M7 tracks empty in the routed database | no shape on or too close to one | 0 of 1,371 tracks | `make check-layout` |
| Straight M7 wires on every reserved track across the abstract | clean | clean, 1,371 tracks | `make check-abstract` |
| Clock trunks on M6 and M7 only | no lower metal away from pins | 1,283 shapes on 68 of 112 trunk nets | `make check-layout` |
| One free site beside every cell with five or more signal pins | all | all 25,001 | `make check-layout` |
| Detailed routing, the router's own count | no violation | 0 | run 05 |
| Static IR drop from the M9 pins, VDD / VSS | at most 3% | 2.13% (14.9 mV) / 1.44% (10.1 mV), estimate | sign-off `ir` |
| DRC, LVS and the routing check | clean | DRC and LVS clean; 2 M6 spacing markers between clock nets | sign-off `drc`, `lvs`, `routing` |

## What is closed and what is open

Closed: the specification and interface specification, the bit-exact reference model with its
accuracy study, the whole RTL at full size (DEGREE 4, frozen), its self-checking bench against
the model on RTL and on both netlists, mutants, coverage (now in CI), the four-state simulation,
the constraints for both modes, and the whole flow from synthesis to a routed, filled database
with no router violation, its GDS, LVS, the hand-off views and the abstract's reserved-track
test. Equivalence of the final netlist, crossings, structure, DRC, the power grid, IR drop and
the padding, reserved-track and SLVT rules pass.

Open, each listed in `signoff/pending` with its figure:

- Hold at the reorder SRAMs' write data pins (-69.3 ps at FF, 556 endpoints) and a small setup
  miss at the same pins (-10.5 ps at SS). The ECO of run 05 moved five SRAM clock buffers onto
  the ungated tree after hold repair had run, and no repair followed it. The clock tree stage
  now builds them right, so the next clean build repairs hold as usual.
- Slew over the limit at 117 pins at SS, the worst 1.228 ns at carry-save flops of the Horner
  steps (limit 0.32 ns), and 24 ports without a buffer between port and logic. The cause of the
  slew is not yet traced; the flow has no port buffering yet.
- core_clk insertion delay of 400.2 ps at SS against 350 ps, measured from the clock port with
  the SDC's drive and the 5% late derate. The reorder SRAMs' clock pins are the latest, 36 ps
  after the latest flop, and the flops' own skew is 43.9 ps.
- Clock trunks leave M6 and M7: the detailed router put 1,283 lower-metal shapes on 68 trunk
  nets away from their pins, although global routing kept them on M6 and M7.
- The shift mode's bound on the synchronizers' inputs also covered the reset synchronizers,
  whose ports are timed inputs in that mode (-3.42 ns). `constraints/shift.sdc` now leaves them
  out and drops the bounds from core_clk that matched no path. Timing with that SDC
  (`signoff run --only slack,exceptions`) meets setup in shift, and shows a hold miss of 30.5 ps
  from `core_rst_n` into its synchronizer, which has no minimum input delay in shift. Every
  exception now matches paths.
- Sign-off's routing check found 2 spacing markers on M6 between clock nets beside the nets
  that the ECO routed again, where the router's own count ended at 0.
- The `rtl` check finds 1,985 registers whose next state differs from the RTL and the reorder
  SRAMs' ce_in. Equivalence of the same netlist with synthesis is proved and the bench passes on
  both netlists, so the difference lies between the RTL as that check reads it and synthesis.
  It is not yet analysed.
- The whole run's verdict was SIGNOFF FAIL, because the routing, `rtl` and exceptions misses
  were not yet in `signoff/pending` when it ended; the exceptions miss has since been mended. The list is now complete; no whole run has
  been made since, only the timing re-run above.
- `make signoff` has not run from a clean checkout in one piece. Run 05 was a clean build whose
  later stages were rebuilt as their scripts landed, and its ECO, final stage, views, own checks
  and the command were started by hand with the committed scripts.
- The top's wires on the reserved M7 tracks couple to every M7 clock trunk, since every free M7
  track lies beside a reserved one. `make coupling-study` bounds the effect on the routed
  block; the switching case is not met and the timing model assumes quiet tracks.
- The design is about twice the requirements' estimate of 50,000 cells (run records 01 and 02),
  because each scan flop costs about two cells here and the exact unit, Newton table and weight
  unit are each over their planned share. DEGREE 4 came nearest the estimate.
- Five mutants survive, the same five as in the first mutation run, each in reset or enable
  logic whose effect no port showed within a bench run; the mutants check passes its bars and
  its report lists them. They need sharper tests.

The design is not signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `minv` |
| `sim/` | simulation models of the two macros and the clock-gate cell |
| `model/` | bit-exact Python reference model, accuracy study, case generator |
| `tb/` | self-checking top-level testbench (the sign-off bench) |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `tests/unit/`, `tests/fourstate/` | unit benches and the four-state bench |
| `tests/scan/`, `tests/layout/`, `tests/abstract/` | scan shift bench and the fault tests of the own layout checks |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | OpenROAD flow by stage, settings by stage, `flow/rules/derive_rules.py`, views |
| `scripts/` | own checks, the CI script and the sign-off script |
| `signoff/` | sign-off configuration, the locked limits, pending items |
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | run table and run records |

## Tools

Required: `signoff` (the sign-off command, installed), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy and pytest, GNU make. The ASAP7
platform is read from `$FLOW_HOME/platforms/asap7`; nothing of the kit is copied here.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-checks, the unit benches, the four-state simulation,
`signoff run signoff/minv.toml --only lock,design,bench,mutants,coverage`, the flow through
global placement and a legal placement without repair with the floorplan check
(`make ci-flow`), and `signoff run --early` on that placement, and ends with a line
`N passed, N failed`.

The whole build and sign-off, which takes hours and runs outside CI:

    make signoff

It builds synthesis, floorplan, placement, clock tree, global and detailed routing, the final
database, the GDS and the hand-off views (`make views`: abstract LEF, Liberty per corner,
netlists, SPEF, SDC), then runs the project's own checks and `signoff run signoff/minv.toml`
through `scripts/signoff.sh`. The own checks are `make check-floorplan`, `check-layout`,
`check-clock`, `check-scan`, `check-abstract` and `scripts/fourstate.sh`; each has a fault test
(`make test-checks`, `check-scan-fault`, `check-abstract-cases`). `make coupling-study` times
the block with wires on the reserved M7 tracks. Build output goes to `build/`.
`runs/signoff.csv` holds the main figures of the last whole run, written by
`signoff run signoff/minv.toml --record`.
