include = "signoff/minv.limits.toml"
design = "design.json"

# About 105,000 cells flat: gate simulation, equivalence and the decks need longer than the
# default time-outs
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The specification budgets the test port in shift only. In func the chains are idle and we
# hold the scan ports to 450 ps, the west edge's budget on core_clk; chain 0's ports run on
# reg_clk at 4 ns, which is no easier.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[crossing]]
scheme = "synchroniser"
from = ["config_request", "status_sticky", "status_busy", "clear_acknowledge"]
reason = "core_clk levels of the configuration pull and the status bits, each into a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["config_acknowledge", "clear_request"]
reason = "reg_clk handshake levels, each into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "qualified"
from = ["snapshot_load_enable", "snapshot_noise_var", "snapshot_tone_count", "clear_mask"]
reason = "held stable by their four-phase handshakes and captured only after the synchronized acknowledge or request"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each released into its three-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives each domain's reset, timed against its clock in shift"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis, and the RTL ties scan_out low"
