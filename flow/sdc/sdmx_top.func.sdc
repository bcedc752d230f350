# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_reg
create_clock -name clk_reg -period 5000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# functional mode
# Scan shift and test mode are held off, so the scan muxes, the clock gate test enables and
# the reset overrides stay static.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# uplinks
set uplink_inputs [get_ports -filter "direction == input" upl*]
set uplink_outputs [get_ports -filter "direction == output" upl*]
set_input_delay {*}$core_outside -max 400 $uplink_inputs
set_input_delay {*}$core_outside -min 0 $uplink_inputs
set_output_delay {*}$core_outside -max 400 $uplink_outputs
set_output_delay {*}$core_outside -min 0 $uplink_outputs

# host lanes
set host_inputs [get_ports -filter "direction == input" host*]
set host_outputs [get_ports -filter "direction == output" host*]
set_input_delay {*}$core_outside -max 500 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 500 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# register port
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set_input_delay {*}$reg_outside -max 2250 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 2250 $register_outputs
set_output_delay {*}$reg_outside -min 0 $register_outputs

# test
# Chain 11 holds the clk_reg flops, so its ports are timed against clk_reg.
set test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_outside -max 500 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 500 $test_outputs
set_output_delay {*}$core_outside -min 0 $test_outputs
set_input_delay {*}$reg_outside -max 500 [get_ports {scan_in[11]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$reg_outside -max 500 [get_ports {scan_out[11]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[11]}]

# resets
# Both resets are asynchronous and each goes to a synchronizer in both clocks. The wire to the
# first stage is held to half a core cycle so that the synchronizers keep their settling time,
# and hold is not checked.
set reset_inputs [get_ports {rst_core_n rst_reg_n}]
set reset_first_stages [get_cells {u_reset.u_core_sync.stage1* u_reset.u_reg_sync.stage1*}]
# Their delay counts from the clock's source, since the bound leaves out the clock latency that
# a reference pin would add to the launch.
set_input_delay -clock [lindex $core_outside 1] 0 $reset_inputs
set_max_delay 500 -ignore_clock_latency -from $reset_inputs -to $reset_first_stages
set_false_path -hold -from $reset_inputs

# crossings from clk_reg to clk_core
# The access toggle and the notice read pointer go through two-flop synchronizers. The access
# word is held from before its toggle until the access ends, and is taken when the toggle has
# crossed. Each is bounded to one core cycle, and hold is not checked.
set core_crossing_ends [get_cells {u_core_regs.u_access_sync.stage1* u_notice_fifo.u_read_sync.stage1*
  u_core_regs.we_q* u_core_regs.addr_q* u_core_regs.wdata_q*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to $core_crossing_ends
set_false_path -hold -from [get_clocks clk_reg] -to $core_crossing_ends

# crossings from clk_core to clk_reg
# The done toggle and the notice write pointer go through two-flop synchronizers. The read
# data is held until the next access, and a notice word is written two register cycles before
# its pointer shows it. Each is bounded to one core cycle, and hold is not checked.
# The top's synthesis names the read-data flops (rdata_q of sdmx_regs) after the port that they
# drive, u_regs.reg_rdata[N].
set register_crossing_ends [get_cells {u_regs.u_done_sync.stage1* u_notice_fifo.u_write_sync.stage1*
  u_regs.reg_rdata* u_regs.notice_q*}]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to $register_crossing_ends
set_false_path -hold -from [get_clocks clk_core] -to $register_crossing_ends
