source $::env(SDMX_SDC)

# The flow leaves scan_en free, so that it gets its buffer tree and the shift paths get hold
# repair. scan_en switches only under the 10 ns shift clock, so its own paths get ten cycles.
unset_case_analysis [get_ports scan_en]
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]
