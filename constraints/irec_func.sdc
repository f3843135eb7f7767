# IREC functional constraints

# Clocks
create_clock -name clk_core -period 7.518 [get_ports clk_core]
set_clock_uncertainty -setup 0.226 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Mode
# Hold the clock gates and reset synchronizers in their functional setting
set_case_analysis 0 [get_ports test_mode]
# Keep every scan flop on its functional input
set_case_analysis 0 [get_ports scan_en]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# clk_core: coefficient link
set core_outside [at_mean_arrival clk_core]
set coef_inputs [get_ports {coef_valid coef_data[*] coef_slots[*] coef_block[*] coef_block_end coef_mb_start coef_header[*]}]
set_input_delay {*}$core_outside -max 3.4 $coef_inputs
set_input_delay {*}$core_outside -min 0.0 $coef_inputs
set_output_delay {*}$core_outside -max 3.4 [get_ports coef_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports coef_ready]

# clk_core: sample link
set_input_delay {*}$core_outside -max 3.0 [get_ports smp_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports smp_ready]
set smp_outputs [get_ports {smp_valid smp_data[*] smp_tag[*]}]
set_output_delay {*}$core_outside -max 3.0 $smp_outputs
set_output_delay {*}$core_outside -min 0.0 $smp_outputs

# clk_core: fetch bus
set fetch_inputs [get_ports {fetch_w_valid fetch_w_tag[*] fetch_w_data[*] fetch_e_credit}]
set fetch_outputs [get_ports {fetch_e_valid fetch_e_tag[*] fetch_e_data[*] fetch_w_credit}]
set_input_delay {*}$core_outside -max 3.8 $fetch_inputs
set_input_delay {*}$core_outside -min 0.0 $fetch_inputs
set_output_delay {*}$core_outside -max 3.8 $fetch_outputs
set_output_delay {*}$core_outside -min 0.0 $fetch_outputs

# pclk: APB
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$apb_outside -max 8.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 8.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# Scan ports
# Scan inputs and outputs carry chain data only, which is timed in the shift
# mode. They get the shift mode's tester budget on their chain's clock, so
# that every port is constrained, and the paths through them are false here:
# with scan_en held low the SCD pins' checks and the last flops' paths to
# scan_out mean nothing in functional operation.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24]}]
set_input_delay {*}$core_outside -max 3.4 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3.4 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$apb_outside -max 8.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max 8.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[15]}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Clock crossings
# Every crossing passes a synchronizer or is held by a synchronized handshake,
# so bound its delay and drop the meaningless hold check
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# Asynchronous resets
# Both resets are asserted asynchronously and released through a synchronizer
# on their own clock, so only the wire delay from the port is bounded
set reset_ports [get_ports {rst_core_n presetn}]
set_max_delay 7.5 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
