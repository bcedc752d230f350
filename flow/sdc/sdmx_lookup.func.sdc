# clk_core
create_clock -name clk_core -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# functional mode
# Scan shift and test mode are held off, so the scan muxes and the clock gate test enables stay static.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Every port is registered on both sides of the boundary. The requester ports face the slices
# across a 10 um channel, and the notice and configuration ports go to the top's region logic
# over up to 200 um of repeated M7. Every port gets 600 ps outside, which leaves 370 ps after
# uncertainty for the port buffer and the wire to the lookup's own flop, and 740 ps for both
# partitions' halves of a requester path together.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set outside_max 600
set outside_min 0

# reset and configuration
set config_inputs [get_ports {rst_n cfg_req cfg_we cfg_addr* cfg_wdata*}]
set config_outputs [get_ports {cfg_ack cfg_rdata* init_done}]
set_input_delay {*}$outside -max $outside_max $config_inputs
set_input_delay {*}$outside -min $outside_min $config_inputs
set_output_delay {*}$outside -max $outside_max $config_outputs
set_output_delay {*}$outside -min $outside_min $config_outputs

# notices
set notice_outputs [get_ports ntc_*]
set_output_delay {*}$outside -max $outside_max $notice_outputs
set_output_delay {*}$outside -min $outside_min $notice_outputs

# requesters of slices 0 and 2 (pipe W)
set west_inputs [get_ports -filter "direction == input" {lk0_* lk2_*}]
set west_outputs [get_ports -filter "direction == output" {lk0_* lk2_*}]
set_input_delay {*}$outside -max $outside_max $west_inputs
set_input_delay {*}$outside -min $outside_min $west_inputs
set_output_delay {*}$outside -max $outside_max $west_outputs
set_output_delay {*}$outside -min $outside_min $west_outputs

# requesters of slices 1 and 3 (pipe E)
set east_inputs [get_ports -filter "direction == input" {lk1_* lk3_*}]
set east_outputs [get_ports -filter "direction == output" {lk1_* lk3_*}]
set_input_delay {*}$outside -max $outside_max $east_inputs
set_input_delay {*}$outside -min $outside_min $east_inputs
set_output_delay {*}$outside -max $outside_max $east_outputs
set_output_delay {*}$outside -min $outside_min $east_outputs

# test
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $outside_max $test_inputs
set_input_delay {*}$outside -min $outside_min $test_inputs
set_output_delay {*}$outside -max $outside_max $test_outputs
set_output_delay {*}$outside -min $outside_min $test_outputs
