# Hand-off constraints against flat timing

set timer $::env(CHECK_TIMER)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set folder $::env(CHECK_HANDOFF)
set top $::env(CHECK_TOP)
set tolerance $::env(CHECK_TOLERANCE)
set checks $::env(CHECK_CHECKS)
puts "handoff_check: $timer: $mode at $corner from $folder"

# Fail on any input that is missing
set sdc $folder/${top}_${mode}_$corner.sdc
set netlists {}
set spefs [list - $folder/${top}_$corner.spef]
foreach partition $::env(CHECK_PARTITIONS) {
  lassign [split $partition :] instance level
  if { $level ni $netlists } {
    lappend netlists $level
  }
  lappend spefs $instance $folder/${level}_$corner.spef
}
lappend netlists $top
set inputs [concat $::env(CHECK_LIBS) [lmap level $netlists { string cat $folder/$level.v }] $sdc \
  $::env(CHECK_FLAT_LOG) $::env(CHECK_GROUPS_FROM)]
foreach {path spef} $spefs {
  lappend inputs $spef
}
foreach input $inputs {
  if { ![file readable $input] } {
    puts "handoff_check: FAIL: $timer $mode $corner: cannot read $input"
    exit 1
  }
}

# Take the worst slacks of flat timing, and its port groups from its own script
set flat {}
set handle [open $::env(CHECK_FLAT_LOG)]
foreach line [split [read $handle] "\n"] {
  if { [regexp {^flat_timing: (?:pass|FAIL): (\S+) (\S+) (\S+): WNS (-?[0-9.]+) ps} $line -> line_mode line_corner check wns] } {
    dict set flat $line_mode,$line_corner,design,$check $wns
  }
  if { [regexp {^flat_timing: group (\S+) (\S+) (\S+)((?: \S+ -?[0-9.]+)+)\s*$} $line -> line_mode line_corner group values] } {
    foreach {check slack} $values {
      dict set flat $line_mode,$line_corner,$group,$check $slack
    }
  }
}
close $handle
set handle [open $::env(CHECK_GROUPS_FROM)]
set script [read $handle]
close $handle
if { ![regexp {\nset groups \{\n(.*?)\n\}\n} $script -> groups] } {
  puts "handoff_check: FAIL: $timer $mode $corner: no port groups in $::env(CHECK_GROUPS_FROM)"
  exit 1
}

# Read the kit's Liberty. Its own warnings come before the marker below, and only the hand-off's
# files are read after it.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
puts "handoff_check: $timer $mode $corner: reading the hand-off"

# Read the hand-off's netlists, parasitics and constraints alone
foreach level $netlists {
  read_verilog $folder/$level.v
}
link_design $top
foreach {path spef} $spefs {
  if { $path eq "-" } {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
read_sdc $sdc
set read_sdcs [file tail $sdc]
# A file of the hand-off that this timer and mode also need, such as the clock gates' file in scan shift
if { [info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne "" } {
  if { ![file readable $::env(CHECK_EXTRA_SDC)] } {
    puts "handoff_check: FAIL: $timer $mode $corner: cannot read $::env(CHECK_EXTRA_SDC)"
    exit 1
  }
  read_sdc $::env(CHECK_EXTRA_SDC)
  append read_sdcs " and [file tail $::env(CHECK_EXTRA_SDC)]"
}
puts "handoff_check: $timer $mode $corner: read [llength $netlists] netlists, [expr { [llength $spefs] / 2 }] parasitics and $read_sdcs"

# Count the register clock pins that no rising clock reaches, which shows a timer that drops clock arcs
set clock_pins [all_registers -edge_triggered -clock_pins]
set unclocked 0
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    incr unclocked
  }
}
puts "handoff_check: $timer $mode $corner: $unclocked of [llength $clock_pins] register clock pins without a rising clock"

# Add up the pessimism allowed beyond the tolerance, by group and check
set allowances {}
foreach entry $::env(CHECK_PESSIMISM) {
  if { [llength [split $entry :]] != 4 || ![string is double -strict [lindex [split $entry :] 3]] } {
    puts "handoff_check: FAIL: $timer $mode $corner: allowance $entry is not CORNER:GROUP:CHECK:PS"
    exit 1
  }
  lappend allowances [split $entry :]
}
proc allowed { item check } {
  global allowances corner
  set sum 0.0
  foreach allowance $allowances {
    lassign $allowance pattern_corner pattern_item pattern_check amount
    if { [string match $pattern_corner $corner] && [string match $pattern_item $item] && [string match $pattern_check $check] } {
      set sum [expr { $sum + $amount }]
    }
  }
  return $sum
}

# Compare the worst slack of the design and of each port group. More slack than flat timing fails
# beyond the tolerance, and less fails beyond the tolerance and the pessimism allowed.
set failed 0
proc compare { item check slack } {
  global flat timer mode corner tolerance failed
  set key $mode,$corner,$item,$check
  set label "$timer $mode $corner $item $check"
  if { ![dict exists $flat $key] } {
    puts "handoff_check: FAIL: $timer $mode $corner: flat timing gives no $check slack for $item"
    incr failed
    return
  }
  set reference [dict get $flat $key]
  set slack [format "%.1f" $slack]
  set difference [expr { $slack - $reference }]
  set margin [allowed $item $check]
  set text "$slack ps, flat timing $reference ps"
  if { $difference > $tolerance + 1e-6 } {
    puts [format "handoff_check: FAIL: %s: %s, %.1f ps optimistic" $label $text $difference]
    incr failed
  } elseif { -$difference > $tolerance + $margin + 1e-6 } {
    puts [format "handoff_check: FAIL: %s: %s, %.1f ps pessimistic, %.1f ps allowed" $label $text [expr { -$difference }] $margin]
    incr failed
  } elseif { -$difference > $tolerance + 1e-6 } {
    puts [format "handoff_check: %s: %s, %.1f ps pessimistic, %.1f ps allowed" $label $text [expr { -$difference }] $margin]
  } else {
    puts "handoff_check: $label: $text"
  }
}
foreach check $checks {
  set delay [expr { $check eq "setup" ? "max" : "min" }]
  compare design $check [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
}
foreach {group patterns} $groups {
  set ports [get_ports $patterns]
  set side [expr { [get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to" }]
  foreach check $checks {
    set delay [expr { $check eq "setup" ? "max" : "min" }]
    set path [lindex [find_timing_paths -path_delay $delay $side $ports] 0]
    if { $path eq "" } {
      puts "handoff_check: FAIL: $timer $mode $corner: no $check path for the port group $group"
      incr failed
      continue
    }
    compare $group $check [get_property $path slack]
  }
}
if { $failed > 0 } {
  puts "handoff_check: FAIL: $timer $mode $corner: $failed of the slacks differ from flat timing or are missing"
} else {
  puts "handoff_check: pass: $timer $mode $corner: every slack within $tolerance ps of flat timing or its allowed pessimism"
}
exit [expr { $failed > 0 }]
