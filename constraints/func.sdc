# MINV functional mode (ps, fF)

# Clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have one typical view only, so they get twice the derate, on their
# output delays and on their setup and hold checks alike
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -early 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_check [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# Test controls are held off in functional mode: scan flops take D and the reset
# synchronizers are not bypassed
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

# Channel estimator, west edge
set gram_inputs [get_ports {gram_valid gram_sop gram_data* gram_exp*}]
set_input_delay {*}$core_outside -max 450 $gram_inputs
set_input_delay {*}$core_outside -min 0 $gram_inputs
set_output_delay {*}$core_outside -max 450 [get_ports gram_ready]
set_output_delay {*}$core_outside -min 0 [get_ports gram_ready]

# Equalizer, east edge
set inv_outputs [get_ports {inv_valid inv_sop inv_eop inv_data* inv_exp*}]
set_output_delay {*}$core_outside -max 350 $inv_outputs
set_output_delay {*}$core_outside -min 0 $inv_outputs
set_input_delay {*}$core_outside -max 350 [get_ports inv_ready]
set_input_delay {*}$core_outside -min 0 [get_ports inv_ready]

# Register port, north edge
set csr_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set csr_outputs [get_ports {csr_ack csr_rdata*}]
set_input_delay {*}$reg_outside -max 4000 $csr_inputs
set_input_delay {*}$reg_outside -min 0 $csr_inputs
set_output_delay {*}$reg_outside -max 4000 $csr_outputs
set_output_delay {*}$reg_outside -min 0 $csr_outputs

# Test ports, south edge. Chain 0 holds the reg_clk flops. The chains are idle in this mode,
# and we time their ends like the west interface so that they stay near their pins.
set core_test_inputs [get_ports {scan_en test_mode scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_test_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 450 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max 450 $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$reg_outside -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[0]}]

# Resets
set resets [get_ports {core_rst_n reg_rst_n}]

# The resets are asynchronous and reach only the first stage of their synchronizers while
# test_mode is 0. We bound that wire to one core_clk period and drop its hold check.
set_max_delay 1000 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Crossings between core_clk and reg_clk
set sync_first_stages [get_pins *stage_first*/D]

# A synchronizer's first stage may go metastable and its second stage resolves it. We bound
# the wire into its D pin to one core_clk period and drop its hold check. The scan input stays
# timed as usual, since chain 0 starts on such a stage.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_first_stages
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to $sync_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $sync_first_stages
set_false_path -hold -from [get_clocks reg_clk] -to $sync_first_stages

# The configuration snapshot and the status clear mask are held stable by their four-phase
# handshakes until the synchronized acknowledge or request arrives. We bound them like the
# synchronizer inputs, so that they never arrive after the level that qualifies them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
