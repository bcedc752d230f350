# Global route of the top, with timing repair on its parasitics, and without the stock stage's
# power recovery and antenna steps, whose incremental routes stopped on the overflow that is left
# to the detailed router (top-grt-6 and top-grt-7).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(SDMX_BLOCK)/route_prepare.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(SDMX_GRT_ARGS)

# Port budgets count from the register nearest the mean clock arrival, which the SDC picks when
# it is read. Read at load, with no parasitics yet, it picked a register whose arrival on the global
# route's wires was 816 ps at SS against a mean of 673 ps, and every input budget read 143 ps
# late: setup -194.8 ps on 1,095 ends, against -128.7 ps on 486 with the SDC read again (trials
# topgrt-probe-a and -c, runs/top-route). The SDC is read again on each new set of parasitics,
# and the parasitics after it, since a load that it sets is timed wrongly until they are.
proc budgets_again {} {
  read_sdc $::env(SDMX_CLOCKED_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
budgets_again
# Each report gives the wall-clock time, so that the log shows what each repair took.
proc grt_report {title} {
  puts "== $title ([clock format [clock seconds] -format %H:%M:%S])"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
grt_report "global route"

# repair on the global route's parasitics
# The resizer routes the nets that it changes by itself, and after each repair the moved cells
# are legalized and their nets routed again, as in the stock stage. Run inside an incremental
# route of their own, design repair took 3 minutes for each 2,000 nets (top-grt-11) and timing
# repair did not end its first move in 9 minutes (top-grt-12).
proc legalize_and_route {} {
  global_route -start_incremental
  # The legalizer reads the partitions as blocks, and the global route as core cells
  # (route_prepare.tcl).
  foreach master $::sdmx_partition_masters {
    $master setType BLOCK
  }
  detailed_placement
  check_placement -verbose
  foreach master $::sdmx_partition_masters {
    $master setType CORE
  }
  global_route -end_incremental -allow_congestion
  budgets_again
}

if {$::env(SDMX_GRT_REPAIR)} {
  # The detailed route added up to 19% to the slews that the global route estimated (slice-grt-2).
  estimate_parasitics -global_routing
  repair_design -slew_margin 20 -cap_margin 20
  legalize_and_route
  grt_report "global route after design repair"
  # Design repair takes most of the stage's time, so its database is kept for trials of the
  # timing repair.
  orfs_write_db $::env(RESULTS_DIR)/5_1_grt_design_repair.odb

  repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 5
  # Hold repair keeps the setup slack of every driver that it delays. Allowed to break setup, it
  # put its delay cells on drivers whose other loads are setup-critical, e.g. 137.6 ps on slice 3's
  # xs_n2h_tvalid in front of the crossbar's output 4, and took setup from -90.9 to -124.4 ps and
  # its TNS from -5,356 to -18,756 ps (top-grt-30); kept, the same 181 buffers leave setup at
  # -75.4 ps and its TNS at -751 ps (top-grt-31).
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_passes 5
  grt_report "global route after hold repair, before delay cells"
  # The hold ends that this leaves (RSZ-0064) get a delay cell in front of the flop's D pin alone.
  set index 0
  foreach path_end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [$path_end pin]]
    if {[llength [get_pins -quiet $pin]] == 0} {
      puts "hold end $pin is a port, left"
      continue
    }
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $pin] \
      -buffer_name grt_hold_$index -net_name grt_hold_${index}_net
    incr index
  }
  puts "delay cells at hold ends: $index"
  legalize_and_route
  grt_report "global route after repair"
  report_check_types -max_slew -max_capacitance -violators
}

# Region P's branch is trimmed against the routed wire, after the repairs (region_p.tcl).
source $::env(SDMX_BLOCK)/region_p.tcl
region_p::balance
budgets_again
grt_report "global route after region P's trim"

write_guides $::env(RESULTS_DIR)/route.guide
source $::env(SDMX_BLOCK)/route_restore.tcl
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
