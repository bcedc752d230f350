# usage: openroad -exit -no_init check_connectivity.tcl
# env: SDMX_CONNECTIVITY_BEFORE, SDMX_CONNECTIVITY_AFTER (.odb of one level, before and after a
# span of flow steps), SDMX_CONNECTIVITY_LIBERTY (the kit's combinational Liberty files),
# SDMX_CONNECTIVITY_DAMAGE (optional)
# Exit status 3 means that every pin was resolved and the logic changed, 1 that the comparison
# could not be made.

set limit 40
set findings 0

proc finding {line} {
  global findings limit
  if {[incr findings] <= $limit} {
    puts "FAIL  connectivity $line"
  }
}

proc stop {message} {
  puts "FAIL  connectivity $message"
  exit 1
}

proc read_block {path} {
  if {![file isfile $path]} {
    stop "no database $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

# cell functions
if {![info exists ::env(SDMX_CONNECTIVITY_LIBERTY)] || [llength $::env(SDMX_CONNECTIVITY_LIBERTY)] == 0} {
  stop "no Liberty files in SDMX_CONNECTIVITY_LIBERTY"
}
foreach path $::env(SDMX_CONNECTIVITY_LIBERTY) {
  if {![file isfile $path]} {
    stop "no Liberty file $path"
  }
  read_liberty $path
}
set functions {}
foreach cell [get_lib_cells */*] {
  set inputs {}
  set outputs {}
  foreach port [get_lib_pins -of_objects $cell] {
    switch [get_property $port direction] {
      input {lappend inputs [get_name $port]}
      output {lappend outputs [$port function]}
    }
  }
  dict set functions [get_name $cell] [list $inputs $outputs]
}

set before_path $::env(SDMX_CONNECTIVITY_BEFORE)
set after_path $::env(SDMX_CONNECTIVITY_AFTER)
set before [read_block $before_path]
set after [read_block $after_path]
set level [$before getName]
if {[$after getName] ne $level} {
  stop "[file tail $before_path] holds $level, [file tail $after_path] holds [$after getName]"
}
puts "level $level, [file tail $before_path] against [file tail $after_path]"

# Liberty holds the kit's RVT cells, whose functions the other threshold voltages share.
proc cell_function {master} {
  global functions
  regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {_ASAP7_75t_R} name
  if {[dict exists $functions $name]} {
    return [dict get $functions $name]
  }
  return {}
}

# cell classes
# Buffers, delay cells and inverters are looked through, so a buffer tree that the repair built,
# resized or rebuilt leaves the logical drivers as they were. Inverters carry a polarity.
proc cell_class {master} {
  global classes
  set name [$master getName]
  if {![info exists classes($name)]} {
    lassign [cell_function $master] inputs outputs
    if {[$master isBlock]} {
      set classes($name) logic
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master isFiller]} {
      set classes($name) physical
    } elseif {[llength $outputs] == 1 && [llength $inputs] <= 1 && [lindex $outputs 0] ne ""} {
      switch -- [string map {( "" ) "" " " ""} [lindex $outputs 0]] [list \
        [lindex $inputs 0] {set classes($name) buffer} \
        ![lindex $inputs 0] {set classes($name) inverter} \
        1 {set classes($name) high} \
        0 {set classes($name) low} \
        default {set classes($name) logic}]
    } else {
      set classes($name) logic
    }
  }
  return $classes($name)
}

proc family {master} {
  set name [$master getName]
  regsub {x[0-9]*(p[0-9]+)?f?_ASAP7_75t_[A-Z]+$} $name {} name
  return $name
}

proc signal {mterm} {
  return [expr {[$mterm getSigType] ni {POWER GROUND}}]
}

proc invert {driver} {
  switch -glob -- $driver {
    "logic 0" {return "logic 1"}
    "logic 1" {return "logic 0"}
    "~*" {return [string range $driver 1 end]}
    {\?*} {return $driver}
  }
  return "~$driver"
}

# logical driver of a net
# A result that starts with a question mark is a net that could not be resolved.
proc driver {side net} {
  upvar #0 drivers_$side drivers
  set name [$net getName]
  if {[info exists drivers($name)]} {
    return $drivers($name)
  }
  set drivers($name) "?loop through $name"

  set sources {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[signal $mterm] && [$mterm getIoType] in {OUTPUT INOUT}} {
      lappend sources $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend sources $bterm
    }
  }

  if {[llength $sources] != 1} {
    set result "?[llength $sources] drivers on $name"
  } elseif {[string match *dbBTerm [set source [lindex $sources 0]]]} {
    set result "port [$source getName]"
  } else {
    set inst [$source getInst]
    set class [cell_class [$inst getMaster]]
    switch $class {
      high {set result "logic 1"}
      low {set result "logic 0"}
      logic {set result "[$inst getName]/[[$source getMTerm] getName]"}
      buffer - inverter {
        set input NULL
        foreach iterm [$inst getITerms] {
          if {[signal [$iterm getMTerm]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
            set input [$iterm getNet]
          }
        }
        if {$input eq "NULL"} {
          set result "?[$inst getName] has an open input"
        } else {
          set result [driver $side $input]
          if {$class eq "inverter"} {
            set result [invert $result]
          }
        }
      }
      default {set result "?[$inst getName] is a physical cell"}
    }
  }
  set drivers($name) $result
  return $result
}

# input pins of a logic instance, in the order of its master
proc input_drivers {side inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[signal $mterm] && [$mterm getIoType] eq "INPUT"} {
      set net [$iterm getNet]
      lappend result [$mterm getName] [expr {$net eq "NULL" ? "open" : [driver $side $net]}]
    }
  }
  return $result
}

proc port_drivers {side block} {
  set result {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getSigType] ni {POWER GROUND}} {
      set net [$bterm getNet]
      dict set result [$bterm getName] [expr {$net eq "NULL" ? "open" : [driver $side $net]}]
    }
  }
  return $result
}

proc logic_insts {block} {
  set result {}
  foreach inst [$block getInsts] {
    if {[cell_class [$inst getMaster]] eq "logic"} {
      lappend result $inst
    }
  }
  return $result
}

# damaged copy
# One input pin of the after database moves, in memory, to the output net of another logic cell.
if {[info exists ::env(SDMX_CONNECTIVITY_DAMAGE)]} {
  set sink NULL
  set target NULL
  foreach inst [logic_insts $after] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {![signal $mterm] || [$iterm getNet] eq "NULL"} {
        continue
      }
      if {$sink eq "NULL" && [$mterm getIoType] eq "INPUT" && [$mterm getName] ne "SI"
          && [$before findInst [$inst getName]] ne "NULL"} {
        set sink $iterm
        break
      }
      if {$sink ne "NULL" && [$mterm getIoType] eq "OUTPUT"
          && [driver after [$iterm getNet]] ne [driver after [$sink getNet]]} {
        set target [$iterm getNet]
      }
    }
    if {$target ne "NULL"} {
      break
    }
  }
  if {$target eq "NULL"} {
    stop "no pin to damage"
  }
  set old [[$sink getNet] getName]
  $sink disconnect
  $sink connect $target
  puts "note  damaged: [[$sink getInst] getName]/[[$sink getMTerm] getName] moved from $old to [$target getName]"
}

# pin classes
# Inputs that the cell's function lets the repair swap (such as A and B of a NAND2) are compared
# as a multiset. Symmetry is found from the Liberty function, by truth table.
proc symmetric_classes {master} {
  global symmetries
  set name [$master getName]
  if {[info exists symmetries($name)]} {
    return $symmetries($name)
  }
  lassign [cell_function $master] inputs outputs
  set expressions {}
  foreach output $outputs {
    set expression [string map {* " && " + " || "} $output]
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {$value(&)} expression
    lappend expressions $expression
  }
  set classes {}
  foreach pin $inputs {
    set placed 0
    foreach class $classes {
      if {[swappable $expressions $inputs [lindex $class 0] $pin]} {
        set classes [lreplace $classes [lsearch -exact $classes $class] [lsearch -exact $classes $class] \
          [concat $class $pin]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend classes [list $pin]
    }
  }
  set symmetries($name) $classes
  return $classes
}

proc swappable {expressions inputs first second} {
  set count [llength $inputs]
  for {set row 0} {$row < (1 << $count)} {incr row} {
    for {set bit 0} {$bit < $count} {incr bit} {
      set value([lindex $inputs $bit]) [expr {($row >> $bit) & 1}]
    }
    set direct {}
    foreach expression $expressions {
      lappend direct [expr $expression]
    }
    set swap $value($first)
    set value($first) $value($second)
    set value($second) $swap
    foreach expression $expressions output $direct {
      if {[expr $expression] != $output} {
        return 0
      }
    }
  }
  return 1
}

# clones
# A logic instance of the after database only is taken for a clone of an instance of both
# databases when it has the same cell family and the same logical driver on every input; its
# outputs then stand for the original's. Any other such instance is a finding.
set clones {}
proc original {driver} {
  global clones
  set inverted [string match ~* $driver]
  set name [string trimleft $driver ~]
  set split [string last / $name]
  set inst [string range $name 0 [expr {$split - 1}]]
  if {$split > 0 && [dict exists $clones $inst]} {
    set name "[dict get $clones $inst][string range $name $split end]"
  }
  return [expr {$inverted ? "~$name" : $name}]
}

proc mapped {drivers} {
  set result {}
  foreach {pin driver} $drivers {
    lappend result $pin [original $driver]
  }
  return $result
}

set added {}
foreach inst [logic_insts $after] {
  if {[$before findInst [$inst getName]] eq "NULL"} {
    lappend added $inst
  }
}
set signatures {}
if {[llength $added]} {
  foreach inst [logic_insts $after] {
    if {[$before findInst [$inst getName]] ne "NULL"} {
      dict lappend signatures [list [family [$inst getMaster]] [input_drivers after $inst]] [$inst getName]
    }
  }
}
set matched [llength $added]
while {$matched} {
  set matched 0
  set unmatched {}
  foreach inst $added {
    set key [list [family [$inst getMaster]] [mapped [input_drivers after $inst]]]
    if {[dict exists $signatures $key]} {
      dict set clones [$inst getName] [lindex [dict get $signatures $key] 0]
      set matched 1
    } else {
      lappend unmatched $inst
    }
  }
  set added $unmatched
}
if {[dict size $clones]} {
  puts "note  [dict size $clones] clones mapped to their originals"
}

# comparison
set compared 0
set changed 0
set unresolved 0
set scan_before {}
set scan_after {}

proc compare {pin old new} {
  global changed unresolved
  if {[string match {\?*} $old] || [string match {\?*} $new]} {
    incr unresolved
    finding "$pin unresolved: [string trimleft $old ?] -> [string trimleft $new ?]"
  } elseif {$old ne $new} {
    incr changed
    finding "$pin: $old -> $new"
  }
}

foreach inst $added {
  incr changed
  finding "[$inst getName] ([[$inst getMaster] getName]) only in the after database"
}

foreach inst [logic_insts $before] {
  set name [$inst getName]
  set twin [$after findInst $name]
  if {$twin eq "NULL" || [cell_class [$twin getMaster]] ne "logic"} {
    incr changed
    finding "$name ([[$inst getMaster] getName]) not a logic cell of the after database"
    continue
  }
  if {[family [$inst getMaster]] ne [family [$twin getMaster]]} {
    incr changed
    finding "$name: [[$inst getMaster] getName] -> [[$twin getMaster] getName]"
    continue
  }
  set old [input_drivers before $inst]
  set new [mapped [input_drivers after $twin]]
  set scan [string match SDF* [family [$inst getMaster]]]
  incr compared [expr {[llength $old] / 2}]

  # scan inputs are gathered for the whole level below
  if {$scan && [dict exists $old SI] && ![string match {\?*} [dict get $old SI]]
      && ![string match {\?*} [dict get $new SI]]} {
    dict incr scan_before [dict get $old SI]
    dict incr scan_after [dict get $new SI]
    dict unset old SI
    dict unset new SI
  }
  if {$old eq $new} {
    continue
  }

  set swapped {}
  foreach class [symmetric_classes [$inst getMaster]] {
    if {[llength $class] < 2} {
      continue
    }
    set old_set {}
    set new_set {}
    foreach pin $class {
      lappend old_set [dict get $old $pin]
      lappend new_set [dict get $new $pin]
    }
    if {[lsort $old_set] eq [lsort $new_set]} {
      lappend swapped {*}$class
    }
  }
  foreach {pin driver} $old {
    if {$pin ni $swapped} {
      compare $name/$pin $driver [dict get $new $pin]
    }
  }
}

# Output ports other than the scan outputs are compared one by one.
set old [port_drivers before $before]
set new [mapped [port_drivers after $after]]
foreach {port driver} $old {
  incr compared
  if {[string match scan_out* $port] && ![string match {\?*} $driver]
      && ![string match {\?*} [dict get $new $port]]} {
    dict incr scan_before $driver
    dict incr scan_after [dict get $new $port]
  } else {
    compare "port $port" $driver [dict get $new $port]
  }
}

# scan links
# The clock step stitches the chains again leaf by leaf, so the scan inputs and the scan output
# ports are compared as one multiset: every output that fed a chain must feed exactly as many
# links as before. The order within the chains is left to the scan shift check.
foreach driver [lsort -unique [concat [dict keys $scan_before] [dict keys $scan_after]]] {
  set old [expr {[dict exists $scan_before $driver] ? [dict get $scan_before $driver] : 0}]
  set new [expr {[dict exists $scan_after $driver] ? [dict get $scan_after $driver] : 0}]
  if {$old != $new} {
    incr changed [expr {abs($old - $new)}]
    finding "scan links of $driver: $old -> $new"
  }
}

if {$findings > $limit} {
  puts "note  [expr {$findings - $limit}] more findings not printed, $findings in all"
}
if {$findings == 0} {
  puts "PASS  connectivity $compared pins compared"
} else {
  puts "FAIL  connectivity $changed of $compared pins changed"
}
if {$unresolved > 0} {
  puts "FAIL  connectivity $unresolved pins unresolved"
  exit 1
}
exit [expr {$findings > 0 ? 3 : 0}]
