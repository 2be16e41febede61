# Trigger aligner, deep derivative, functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 889 [get_ports clk_core]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]

set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 100 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# Mode
# Hold the scan enable low, since every flop then loads its functional data input.
set_case_analysis 0 [get_ports scan_en]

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

# West: samples from the deinterleaver
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max 355 [get_ports {samp_in_data[*] samp_in_valid samp_in_sync}]
set_input_delay {*}$core_clock -min 0 [get_ports {samp_in_data[*] samp_in_valid samp_in_sync}]

# North: equalizer tags
set_input_delay {*}$core_clock -max 490 [get_ports {eq_tag[*] eq_tag_valid}]
set_input_delay {*}$core_clock -min 0 [get_ports {eq_tag[*] eq_tag_valid}]

# East: delayed samples and aligned events
set east_outputs [get_ports {acq_data[*] acq_valid acq_evt0_* acq_evt1_*}]
set_output_delay {*}$core_clock -max 400 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# South: immediate events
set south_outputs [get_ports {trig_valid trig_lane[*] trig_index[*] trig_frac[*] trig_slope[*]}]
set_output_delay {*}$core_clock -max 445 $south_outputs
set_output_delay {*}$core_clock -min 0 $south_outputs

# North: register port
set register_clock [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register_clock -max 1600 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 1600 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register_clock -min 0 [get_ports {reg_ack reg_rdata[*]}]

# North: scan ports, which carry data only in the shift mode. Here they get the budgets of the
# ports of their chain's clock (chains 0 to 8 on clk_core, 9 on clk_reg).
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay {*}$core_clock -max 490 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max 400 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$register_clock -max 1600 [get_ports {scan_in[9]}]
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[9]}]
set_output_delay {*}$register_clock -max 1600 [get_ports {scan_out[9]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[9]}]

# Resets
# Start the reset paths at the pins; the delays below bound them.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]

# The reset pins are asynchronous and feed only the first stage of their reset synchronizer,
# so that wire is bounded to one core period.
set_max_delay 889 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# The synchronizer makes a short reset path harmless, so the pins have no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# Crossings between clk_core and clk_reg
# The clocks are asynchronous. Control crosses through two-flop synchronizers and data is held
# stable by a handshake, so each crossing is bounded to one core period.
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 889 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The synchronizers and the handshake make the crossings safe without a hold check.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
