# Clock latency and skew by level

set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)
file mkdir [file dirname $report]
puts "clock_report: $::env(CLOCK_MODE) at $corner"

# Fail on any input that is missing
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC)]
foreach {path spef} $::env(FLAT_SPEFS) {
  lappend inputs $spef
}
foreach input $inputs {
  if { ![file readable $input] } {
    puts "clock_report: FAIL: $corner: cannot read $input"
    exit 1
  }
}

# Read the levels, their parasitics and the constraints
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
set partitions {}
foreach {path spef} $::env(FLAT_SPEFS) {
  if { $path eq "-" } {
    read_spef $spef
  } else {
    read_spef -path $path $spef
    lappend partitions $path
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Sort the registers' clock pins by level, memories left out
array set late {}
array set early {}
foreach pin [all_registers -clock_pins] {
  if { [get_property [get_lib_cells -of_objects [$pin instance]] is_memory] } {
    continue
  }
  set name [get_full_name $pin]
  set level top
  foreach path $partitions {
    if { [string match $path/* $name] } {
      set level $path
    }
  }
  foreach clock [get_property $pin clocks] {
    set key $level,[get_name $clock]
    lappend late($key) [get_property $pin arrival_max_rise]
    lappend early($key) [get_property $pin arrival_min_rise]
    lappend late(flat,[get_name $clock]) [get_property $pin arrival_max_rise]
    lappend early(flat,[get_name $clock]) [get_property $pin arrival_min_rise]
  }
}
if { [array size late] == 0 } {
  puts "clock_report: FAIL: $corner: no register clock pin has a clock"
  exit 1
}

# Write latency and skew for each level and clock, a partition's from its own clock pin
set handle [open $report w]
puts $handle [format "%-10s %-11s %-6s %8s %9s %9s %8s %8s %8s" level clock corner registers "min(ps)" "max(ps)" \
  "skew(ps)" "origin(ps)" "mean(ps)"]
array set means {}
foreach key [lsort [array names late]] {
  lassign [split $key ,] level clock
  set origin 0.0
  if { $level ni {top flat} } {
    set net [get_nets -of_objects [get_pins $level/$clock]]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set origin [get_property [lindex $driver 0] arrival_max_rise]
  }
  set lowest [expr { [tcl::mathfunc::min {*}$early($key)] - $origin }]
  set highest [expr { [tcl::mathfunc::max {*}$late($key)] - $origin }]
  set skew [expr { [tcl::mathfunc::max {*}$late($key)] - [tcl::mathfunc::min {*}$late($key)] }]
  set mean [expr { ([tcl::mathop::+ {*}$early($key)] + [tcl::mathop::+ {*}$late($key)]) / (2.0 * [llength $late($key)]) }]
  if { $level ne "flat" } {
    lappend means($clock) $mean
  }
  set line [format "%-10s %-11s %-6s %8d %9.1f %9.1f %8.1f %8.1f %8.1f" $level $clock $corner [llength $late($key)] \
    $lowest $highest $skew $origin $mean]
  puts $handle $line
  puts "clock_report: $line"
}

# Give the spread of the levels' mean arrivals, the partitions' and the top's registers
foreach clock [lsort [array names means]] {
  set lowest [tcl::mathfunc::min {*}$means($clock)]
  set highest [tcl::mathfunc::max {*}$means($clock)]
  set line [format "spread     %-11s %-6s %8d %9.1f %9.1f %8.1f" $clock $corner [llength $means($clock)] $lowest $highest \
    [expr { $highest - $lowest }]]
  puts $handle $line
  puts "clock_report: $line"
}
close $handle
puts "clock_report: wrote $report"
