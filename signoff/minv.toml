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


[[allow]]
what = "constant_output"
names = ["csr_rdata[16]", "csr_rdata[17]", "csr_rdata[18]", "csr_rdata[19]", "csr_rdata[20]", "csr_rdata[21]", "csr_rdata[22]", "csr_rdata[23]", "csr_rdata[24]", "csr_rdata[25]", "csr_rdata[26]", "csr_rdata[27]", "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[30]", "csr_rdata[31]"]
reason = "no register has bits above 15, and the interface specification has every unlisted bit read 0"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis, and the RTL ties scan_out low"
