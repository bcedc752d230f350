source $::env(SDMX_ROOT)/eco/cone_patch.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set patch [cone_patch_read $::env(SDMX_ECO_PATCH)]
set ::cone_prefix eco_priority
cone_patch_index $block
if {[llength [dict get $patch registers]] > 0 || [llength [dict get $patch removed]] > 0} {
  error "the change adds or removes registers: [dict get $patch registers] [dict get $patch removed]"
}

# cones of the host-lane arbiters
set old_nets [cone_patch_sinks $patch]
set swept [expr {[cone_patch_clear] + [cone_patch_sweep $old_nets]}]

# placement in the arbiters' regions
# Cells outside a fence may not stand in it, so each new gate joins the group of the first
# grouped cell on its nets.
set box [$block getCoreArea]
cone_patch_place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
foreach cell $::cone_new {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$cell getGroup] ne "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set group [[$other getInst] getGroup]
      if {$group ne "NULL" && [$cell getGroup] eq "NULL"} {
        $group addInst $cell
      }
    }
  }
}
set spares [cone_patch_spares [expr {20 * $dbu}]]
global_connect

set added [llength $::cone_new]
puts "eco: [llength [dict get $patch sinks]] changed pins, $added cells added, $::cone_reused old cone gates reused, $spares spares used, $swept cells removed"
if {$added + $spares > 250} {
  error "the change adds or uses [expr {$added + $spares}] cells, over 250"
}
