source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SDMX_FLOW)/lib/eco_route.tcl

read_db $::env(SDMX_ECO_ROUTE_DB)
set block [ord::get_db_block]

if {![env_var_exists_and_non_empty SDMX_ECO_ROUTE_BEFORE]} {
  eco_route_write_record $block $::env(SDMX_ECO_ROUTE_RECORD)
  puts "recorded [llength [$block getNets]] nets of $::env(SDMX_ECO_ROUTE_DB)"
  exit
}

# Every net that the ECO did not route must keep its wiring exactly, special nets included.
set before [dict get [eco_route_read_record $::env(SDMX_ECO_ROUTE_BEFORE)] nets]
set routed [dict create]
foreach name [eco_route_read_list $::env(SDMX_ECO_ROUTE_NETS)] {
  dict set routed $name 1
}
set removed [dict create]
foreach name [eco_route_read_list $::env(SDMX_ECO_ROUTE_REMOVED)] {
  dict set removed $name 1
}

# The damaged copy moves one point of the first held net with a wire by one unit.
if {[env_var_equals SDMX_ECO_ROUTE_DAMAGE 1]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $routed [$net getName]]} {
      break
    }
  }
  set ops [eco_route_wire_text [$net getWire]]
  set index [lsearch -index 0 $ops point]
  lset ops $index 1 [expr {[lindex $ops $index 1] + 1}]
  odb::dbWire_destroy [$net getWire]
  eco_route_wire_build $net $ops
  puts "damaged: [$net getName]"
}

set same 0
set changed {}
set missing {}
dict for {name entry} $before {
  if {[dict exists $routed $name] || [dict exists $removed $name]} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend missing $name
  } elseif {[eco_route_wire_digest $net] ne [lindex $entry 1]} {
    lappend changed $name
  } else {
    incr same
  }
}
foreach net [$block getNets] {
  if {![dict exists $before [$net getName]] && ![dict exists $routed [$net getName]]
      && [$net getWire] ne "NULL"} {
    lappend changed [$net getName]
  }
}
puts "nets routed by the ECO: [dict size $routed], removed by it: [dict size $removed]"
puts "nets held: $same unchanged, [llength $changed] changed, [llength $missing] missing"
foreach name [lrange $changed 0 19] {
  puts "  changed: $name"
}
foreach name [lrange $missing 0 19] {
  puts "  missing: $name"
}
if {[llength $changed] > 0 || [llength $missing] > 0} {
  puts "FAIL  wires"
  exit 1
}
puts "PASS  wires"
