# Clock-path slew on a final layout

set level $::env(SLEW_LEVEL)
set mode $::env(SLEW_MODE)
set corner $::env(SLEW_CORNER)
set reports $::env(SLEW_REPORTS)
set session "$level $mode $corner"
set stem $reports/clock_slew_${level}_${mode}_${corner}
file mkdir $reports
puts "clock_slew: $session"

# Fail on any input that is missing
set inputs [concat $::env(SLEW_LIBS) $::env(SLEW_NETLISTS) $::env(SLEW_SDC)]
foreach {path spef} $::env(SLEW_SPEFS) {
  lappend inputs $spef
}
foreach input $inputs {
  if { ![file readable $input] } {
    puts "clock_slew: FAIL: $session: cannot read $input"
    exit 1
  }
}

# Read the netlists and link the level
foreach lib $::env(SLEW_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(SLEW_NETLISTS) {
  read_verilog $netlist
}
link_design $level

# Read the parasitics, a partition's under its instance
foreach {path spef} $::env(SLEW_SPEFS) {
  if { $path eq "-" } {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Read the mode's constraints with the tree built
# An ideal clock carries only its set transition to every sink, so the clocks must be propagated.
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]

# Fail on a mode without clocks
set clocks [all_clocks]
if { [llength $clocks] == 0 } {
  puts "clock_slew: FAIL: $session: the mode defines no clock"
  exit 1
}
set failures {}

# Read the clock-path limits back as the session holds them
# OpenSTA has no command that returns a clock's slew limit, so they are taken from the constraints it writes.
write_sdc -no_timestamp $stem.sdc
array set limit {}
set handle [open $stem.sdc]
foreach line [split [read $handle] "\n"] {
  if { ![regexp {^set_max_transition\s+(.*?)\s*\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> options names] } {
    continue
  }
  if { "-clock_path" ni $options } {
    continue
  }
  set value [lindex [lsearch -all -inline -not -glob $options -*] 0]
  set edges {rise fall}
  if { "-rise" in $options } {
    set edges rise
  } elseif { "-fall" in $options } {
    set edges fall
  }
  foreach name $names {
    foreach edge $edges {
      if { ![info exists limit($name,$edge)] || $value < $limit($name,$edge) } {
        set limit($name,$edge) $value
      }
    }
  }
}
close $handle
foreach clock $clocks {
  set name [get_full_name $clock]
  if { [info exists limit($name,rise)] && [info exists limit($name,fall)] } {
    puts [format "clock_slew: %s: limit on %s: %.1f ps rise, %.1f ps fall" $session $name $limit($name,rise) \
      $limit($name,fall)]
  } else {
    lappend failures "clock $name has no clock-path slew limit"
  }
}

# Sort the register clock pins by kind
array set register {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set register([get_full_name $pin]) flop
}
foreach pin [all_registers -level_sensitive -clock_pins] {
  set register([get_full_name $pin]) latch
}

# Find the drivers whose nets lack parasitics
report_parasitic_annotation -report_unannotated > $stem.annotation.rpt
array set unannotated {}
set handle [open $stem.annotation.rpt]
foreach line [split [read $handle] "\n"] {
  if { [string match " *" $line] } {
    set unannotated([string trim $line]) 1
  }
}
close $handle

# Start the tallies
set kinds {port buffer inverter clock_gate logic boundary flop latch macro}
foreach kind $kinds {
  set count($kind) 0
}
set records {}
set boundaries {}
set bare {}
set blank {}
array set reached {}
array set read {}

# Read one pin against its clocks' limits: pin, kind, clocks, rise slew, fall slew
proc read_pin {name kind pin_clocks rise fall} {
  global limit records count read reached blank
  if { ![string is double -strict $rise] || ![string is double -strict $fall] || $rise < 0 || $fall < 0 } {
    lappend blank $name
    return
  }
  set bound(rise) 1e30
  set bound(fall) 1e30
  foreach clock $pin_clocks {
    set clock_name [get_full_name $clock]
    if { $kind in {flop latch macro} } {
      set reached($clock_name) 1
    }
    foreach edge {rise fall} {
      if { [info exists limit($clock_name,$edge)] && $limit($clock_name,$edge) < $bound($edge) } {
        set bound($edge) $limit($clock_name,$edge)
      }
    }
  }
  foreach edge {rise fall} slew [list $rise $fall] {
    lappend records [list [expr { $slew - $bound($edge) }] $slew $bound($edge) $edge $kind $name]
  }
  set read($name) 1
  incr count($kind)
}

# Read the clock sources and any output port that a clock drives
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    if { [info exists read($name)] || [llength [get_ports -quiet $name]] == 0 } {
      continue
    }
    read_pin $name port [list $clock] [get_property $source slew_max_rise] [get_property $source slew_max_fall]
    if { [info exists unannotated($name)] } {
      lappend bare $name
    }
  }
}
foreach port [all_outputs] {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == output"] {
    set port_clocks [get_property $driver clocks]
    if { [llength $port_clocks] > 0 } {
      read_pin [get_full_name $port] port $port_clocks [get_property $port slew_max_rise] [get_property $port slew_max_fall]
      break
    }
  }
}

# Read every leaf pin of the clock network, and keep the hierarchical pins for later
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin is_hierarchical] } {
    lappend boundaries $pin
    continue
  }
  set pin_clocks [get_property $pin clocks]
  if { [llength $pin_clocks] == 0 } {
    continue
  }
  set name [get_full_name $pin]
  set cell [get_cells -of_objects $pin]
  if { [get_property $cell is_memory] || [get_property $cell is_macro] } {
    set kind macro
  } elseif { [get_property $cell is_clock_gate] } {
    set kind clock_gate
  } elseif { [get_property $cell is_buffer] } {
    set kind buffer
  } elseif { [get_property $cell is_inverter] } {
    set kind inverter
  } elseif { [info exists register($name)] } {
    set kind $register($name)
  } else {
    set kind logic
  }
  read_pin $name $kind $pin_clocks [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
  if { [get_property $pin direction] eq "output" && [info exists unannotated($name)] } {
    lappend bare $name
  }
}

# Leaf pins on a net: net
proc leaf_pins {net} {
  set leaves {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if { ![get_property $pin is_hierarchical] } {
      lappend leaves $pin
    }
  }
  return $leaves
}

# Read each partition clock pin from the leaf pins just outside and just inside it
# A hierarchical pin has no timing vertex in OpenSTA, so the timer gives it no clock and no slew of its own.
# It counts as a clock pin when a leaf pin on either side was read, and takes the worst slew of the loads.
foreach pin $boundaries {
  set name [get_full_name $pin]
  set outside [leaf_pins [get_nets -quiet -of_objects $pin]]
  set inside [leaf_pins [get_nets -quiet $name]]
  set sides [concat $outside $inside]
  set found [lmap other $sides {info exists read([get_full_name $other])}]
  if { 1 ni $found } {
    continue
  }
  if { [llength $outside] == 0 || [llength $inside] == 0 || 0 in $found } {
    lappend failures "partition pin $name is not read on both sides ([llength $outside] outside, [llength $inside] inside)"
    continue
  }
  set rise 0.0
  set fall 0.0
  set pin_clocks {}
  foreach load $sides {
    if { [get_property $load direction] ne "input" } {
      continue
    }
    set rise [expr { max($rise, [get_property $load slew_max_rise]) }]
    set fall [expr { max($fall, [get_property $load slew_max_fall]) }]
    set pin_clocks [concat $pin_clocks [get_property $load clocks]]
  }
  read_pin $name boundary [lsort -unique $pin_clocks] $rise $fall
}

# Count what was read
set total 0
set tally {}
foreach kind $kinds {
  incr total $count($kind)
  lappend tally "$kind $count($kind)"
}
puts "clock_slew: $session: read $total pins: [join $tally {, }]"
if { $total == 0 } {
  lappend failures "no clock pin was read"
} elseif { $count(flop) + $count(latch) + $count(macro) == 0 } {
  lappend failures "no register or macro clock pin was read"
}
foreach clock $clocks {
  set name [get_full_name $clock]
  if { ![info exists reached($name)] } {
    lappend failures "clock $name reaches no register or macro clock pin"
  }
}

# Fail on register clock pins that no clock reaches, since nothing limits their slew. The spare flops'
# clock pins are tied low until a fix uses them, so they are counted apart.
set unclocked {}
set spare_pattern [expr { [info exists ::env(SLEW_SPARE_PATTERN)] ? $::env(SLEW_SPARE_PATTERN) : "" }]
set spares 0
foreach name [array names register] {
  if { [info exists read($name)] } {
    continue
  }
  set leaf [lindex [split $name /] end-1]
  if { $spare_pattern ne "" && [string match $spare_pattern $leaf] } {
    incr spares
  } else {
    lappend unclocked $name
  }
}
if { $spares > 0 } {
  puts "clock_slew: $session: $spares spare flops with their clock pins tied, not on the tree"
}
if { [llength $unclocked] > 0 } {
  lappend failures "[llength $unclocked] register clock pins carry no clock, first [lindex [lsort $unclocked] 0]"
}
if { [llength $blank] > 0 } {
  lappend failures "[llength $blank] clock pins have no slew, first [lindex [lsort $blank] 0]"
}
if { [llength $bare] > 0 } {
  lappend failures "[llength $bare] clock nets have no parasitics, first [lindex [lsort $bare] 0]"
}

# Limit as printed: limit
proc show {bound} {
  return [expr { $bound < 1e29 ? [format %.1f $bound] : "none" }]
}

# Write every reading, worst first
set records [lsort -real -decreasing -index 0 [lsort -real -decreasing -index 1 $records]]
set handle [open $stem.rpt w]
puts $handle "# Clock-path slew of $session, written by scripts/clock_slew.tcl"
puts $handle [format "%-10s %-4s %9s %9s  %s" kind edge "slew(ps)" "limit(ps)" pin]
foreach record $records {
  lassign $record excess slew bound edge kind name
  puts $handle [format "%-10s %-4s %9.1f %9s  %s" $kind $edge $slew [show $bound] $name]
}
close $handle

# Print the worst pins
set shown {}
foreach record $records {
  lassign $record excess slew bound edge kind name
  if { $name in $shown } {
    continue
  }
  lappend shown $name
  puts [format "clock_slew: %s: worst %-10s %5.1f ps %s (limit %s) %s" $session $kind $slew $edge [show $bound] $name]
  if { [llength $shown] == 5 } {
    break
  }
}
puts "clock_slew: wrote $stem.rpt"

# Judge the session
array set over {}
foreach record $records {
  lassign $record excess slew bound edge kind name
  if { $excess <= 0 } {
    break
  }
  set over($name) 1
}
set worst "no reading"
if { [llength $records] > 0 } {
  lassign [lindex $records 0] excess slew bound edge kind name
  set worst [format "worst %.1f ps at %s (limit %s ps)" $slew $name [show $bound]]
}
if { [array size over] > 0 } {
  lappend failures "[array size over] of $total clock pins over the limit, $worst"
}
foreach failure $failures {
  puts "clock_slew: FAIL: $session: $failure"
}
if { [llength $failures] > 0 } {
  exit 1
}
puts "clock_slew: pass: $session: $total clock pins, $worst"
