# clk_core
create_clock -name clk_core -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# shift mode
# Every flop shifts and every clock gate is open, so only the scan paths are timed through the flops.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM views are typical only, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# The boundary wires are those of functional mode, so the port budgets are too.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set outside_max 600
set outside_min 0

# reset and configuration
set config_inputs [get_ports {rst_n slice_id* cfg_req cfg_we cfg_addr* cfg_wdata*}]
set config_outputs [get_ports {cfg_ack cfg_rdata* init_done}]
set_input_delay {*}$outside -max $outside_max $config_inputs
set_input_delay {*}$outside -min $outside_min $config_inputs
set_output_delay {*}$outside -max $outside_max $config_outputs
set_output_delay {*}$outside -min $outside_min $config_outputs

# uplink
set uplink_inputs [get_ports -filter "direction == input" upl_*]
set uplink_outputs [get_ports -filter "direction == output" upl_*]
set_input_delay {*}$outside -max $outside_max $uplink_inputs
set_input_delay {*}$outside -min $outside_min $uplink_inputs
set_output_delay {*}$outside -max $outside_max $uplink_outputs
set_output_delay {*}$outside -min $outside_min $uplink_outputs

# host lane
set host_inputs [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]
set_input_delay {*}$outside -max $outside_max $host_inputs
set_input_delay {*}$outside -min $outside_min $host_inputs
set_output_delay {*}$outside -max $outside_max $host_outputs
set_output_delay {*}$outside -min $outside_min $host_outputs

# lookup requesters
set lookup_inputs [get_ports -filter "direction == input" lk_*]
set lookup_outputs [get_ports -filter "direction == output" lk_*]
set_input_delay {*}$outside -max $outside_max $lookup_inputs
set_input_delay {*}$outside -min $outside_min $lookup_inputs
set_output_delay {*}$outside -max $outside_max $lookup_outputs
set_output_delay {*}$outside -min $outside_min $lookup_outputs

# crossbar sources and destinations
set crossbar_inputs [get_ports -filter "direction == input" {xs_* xd_*}]
set crossbar_outputs [get_ports -filter "direction == output" {xs_* xd_*}]
set_input_delay {*}$outside -max $outside_max $crossbar_inputs
set_input_delay {*}$outside -min $outside_min $crossbar_inputs
set_output_delay {*}$outside -max $outside_max $crossbar_outputs
set_output_delay {*}$outside -min $outside_min $crossbar_outputs

# test
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $outside_max $test_inputs
set_input_delay {*}$outside -min $outside_min $test_inputs
set_output_delay {*}$outside -max $outside_max $test_outputs
set_output_delay {*}$outside -min $outside_min $test_outputs
