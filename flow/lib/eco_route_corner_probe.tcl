# Corner spacing between a route ECO's nets and every other net of a routed database, as the
# scratch route checks it (eco_route_corner_pairs). Run on a spliced result, it lists the pairs
# that the scratch router did not see.
# usage: SDMX_DB=final.odb SDMX_NETS=eco_route_routed.txt TECH_LEF=... openroad -exit eco_route_corner_probe.tcl
source [file dirname [info script]]/eco_route.tcl
read_db $::env(SDMX_DB)
set block [ord::get_db_block]
set pairs [eco_route_corner_pairs $block [eco_route_read_list $::env(SDMX_NETS)] $::env(TECH_LEF)]
foreach pair $pairs {
  lassign $pair held routed layer x y dx dy
  puts [format "corner %s: %s and %s at %.3f %.3f um, %.3f by %.3f um" $layer $held $routed $x $y $dx $dy]
}
puts "corner pairs: [llength $pairs]"
