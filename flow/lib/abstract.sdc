# write_timing_model adds the input driving cell to every arc, so the partition's SDC is read
# with set_driving_cell made a no-op.
rename set_driving_cell partition_set_driving_cell
proc set_driving_cell {args} {}
source $::env(SDMX_SDC)
rename set_driving_cell {}
rename partition_set_driving_cell set_driving_cell

# One view serves both top modes, so scan enable and test mode stay free.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
