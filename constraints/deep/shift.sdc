# Trigger aligner, deep derivative, scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set_clock_uncertainty -setup 100 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# Mode
# Hold the scan enable high for the whole shift, so that every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# Hold both resets inactive, so that no reset disturbs the chains while they shift.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_reg_n]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the memories by 10 %, because their Liberty has a typical view only.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Drive and load at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Core chains and core-clock ports
# Chains 0 to 8 hold the clk_core flops, chain 9 the clk_reg flops.
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {samp_in_data[*] samp_in_valid samp_in_sync eq_tag[*] eq_tag_valid scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_outputs [get_ports {acq_data[*] acq_valid acq_evt0_* acq_evt1_* trig_valid trig_lane[*] trig_index[*] trig_frac[*] trig_slope[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Register chain and register-port pins
set register_clock [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[9]}]
set register_outputs [get_ports {reg_ack reg_rdata[*] scan_out[9]}]
set_input_delay {*}$register_clock -max 3000 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 3000 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs

# Scan enable
# The enable is held by case analysis, but the tester drives it on the core clock.
set_input_delay {*}$core_clock -max 3000 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# Crossings between clk_core and clk_reg
# Chains never mix the clocks, and the functional crossings keep the functional bound of one
# core period, since the clocks stay asynchronous.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The synchronizers and the handshake make the crossings safe without a hold check.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
