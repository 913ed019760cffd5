# Flat timing across the levels

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports
puts "flat_timing: $mode at $corner"

# Fail on any input that is missing
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC)]
foreach {path spef} $::env(FLAT_SPEFS) {
  lappend inputs $spef
}
foreach input $inputs {
  if { ![file readable $input] } {
    puts "flat_timing: FAIL: $mode $corner: cannot read $input"
    exit 1
  }
}

# Read every level's netlist and link the top
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# Read each level's parasitics, a partition's under its instance
foreach {path spef} $::env(FLAT_SPEFS) {
  if { $path eq "-" } {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Constraints of the mode, with the tree built
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Derate the memories by 10%, as the partitions' own constraints do, since their models are typical only
set memories [get_lib_cells -quiet -filter "is_memory == 1" */*]
if { [llength $memories] > 0 } {
  set_timing_derate -early 0.90 -cell_delay $memories
  set_timing_derate -late 1.10 -cell_delay $memories
}
puts "flat_timing: $mode $corner: [llength $memories] memory models derated by 10%"


set failed 0

# Fail on driven nets without parasitics, since removing wire delay only helps setup
# A driver with no load, such as a spare cell's output or an unread input port, has no wire to extract.
proc load_count { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if { $net eq "" } {
    return 0
  }
  set loads 0
  foreach load [get_pins -quiet -of_objects $net] {
    if { [get_property $load direction] ne "output" } {
      incr loads
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if { [get_property $port direction] ne "input" } {
      incr loads
    }
  }
  return $loads
}

set annotation $reports/${mode}_${corner}_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set counted 0
set bare {}
set unloaded 0
foreach line [split [read $handle] "\n"] {
  if { [regexp {^Found [0-9]+ (partially )?unannotated drivers} $line] } {
    incr counted
  } elseif { [string match " *" $line] } {
    set name [string trim $line]
    if { [load_count $name] > 0 } {
      lappend bare $name
    } else {
      incr unloaded
    }
  }
}
close $handle
if { $counted == 0 } {
  puts "flat_timing: FAIL: $mode $corner: no annotation count in $annotation"
  incr failed
} elseif { [llength $bare] > 0 } {
  puts "flat_timing: FAIL: $mode $corner: [llength $bare] driven nets without parasitics, first [lindex [lsort $bare] 0]"
  incr failed
} else {
  puts "flat_timing: pass: $mode $corner: every driven net has parasitics, $unloaded drivers without a load left out"
}

# Report each check of the corner
foreach check $::env(FLAT_CHECKS) {
  set delay [expr { $check eq "setup" ? "max" : "min" }]
  report_checks -path_delay $delay -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 \
    > $reports/${mode}_${corner}_${check}.rpt
  set wns [sta::worst_slack_cmd $delay]
  set tns [sta::total_negative_slack_cmd $delay]
  set verdict [expr { $wns < 0 ? "FAIL" : "pass" }]
  if { $wns < 0 } {
    incr failed
  }
  puts [format "flat_timing: %s: %s %s %s: WNS %.1f ps, TNS %.1f ps" $verdict $mode $corner $check \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
}
# Report the reference of the port budgets and the worst slack of each port group
if { [lsearch -exact $::core_outside -reference_pin] >= 0 } {
  set reference [lindex $::core_outside end]
  puts [format "flat_timing: %s %s: reference clk_core %.1f ps at %s, mean of all registers %.1f ps" $mode $corner \
    [expr { ([get_property $reference arrival_max_rise] + [get_property $reference arrival_min_rise]) / 2.0 }] \
    [get_full_name $reference] [mean_clock_arrival clk_core]]
} else {
  puts "flat_timing: $mode $corner: reference clk_core at its port"
}

# Report the reference of every other clock that the constraints give one, in the same form
foreach variable [lsort [info globals *_outside]] {
  set words [set ::$variable]
  set at [lsearch -exact $words -clock]
  if { $at < 0 || [lindex $words [expr { $at + 1 }]] eq "clk_core" } {
    continue
  }
  set clock [lindex $words [expr { $at + 1 }]]
  set at [lsearch -exact $words -reference_pin]
  if { $at >= 0 } {
    set reference [lindex $words [expr { $at + 1 }]]
    puts [format "flat_timing: %s %s: reference %s %.1f ps at %s, mean of all registers %.1f ps" $mode $corner $clock \
      [expr { ([get_property $reference arrival_max_rise] + [get_property $reference arrival_min_rise]) / 2.0 }] \
      [get_full_name $reference] [mean_clock_arrival $clock]]
  } else {
    puts "flat_timing: $mode $corner: reference $clock at its port"
  }
}
set groups {
  core_inputs {core?_valid core?_done core?_dest* core?_addr* core?_data*}
  core_ready {core?_ready}
  spad_ready {spad_ready}
  spad_outputs {spad_valid spad_addr* spad_data*}
  ahb_inputs {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
  ahb_outputs {ahb_hreadyout ahb_hrdata* ahb_hresp}
}
set group_report $reports/${mode}_${corner}_groups.rpt
close [open $group_report w]
foreach {group patterns} $groups {
  set ports [get_ports $patterns]
  set direction [get_property [lindex $ports 0] direction]
  set side [expr { $direction eq "input" ? "-from" : "-to" }]
  # The worst paths of the group, for the hand-off
  foreach check $::env(FLAT_CHECKS) {
    set delay [expr { $check eq "setup" ? "max" : "min" }]
    set handle [open $group_report a]
    puts $handle "Port group $group, $check at $corner in mode $mode"
    close $handle
    report_checks -path_delay $delay $side $ports -group_path_count 3 -endpoint_path_count 1 \
      -sort_by_slack -fields {slew cap fanout} -digits 1 -format full >> $group_report
  }
  set line [format "flat_timing: group %s %s %s" $mode $corner $group]
  foreach check $::env(FLAT_CHECKS) {
    set delay [expr { $check eq "setup" ? "max" : "min" }]
    set path [lindex [find_timing_paths -path_delay $delay $side $ports] 0]
    if { $path eq "" } {
      puts "flat_timing: FAIL: $mode $corner: no $check path for the port group $group"
      incr failed
      continue
    }
    append line [format " %s %.1f" $check [get_property $path slack]]
  }
  puts $line
}

# The worst slack at every port but the clocks', where asked, for the check of a view port by port
if { [info exists ::env(FLAT_PORT_SLACK)] && $::env(FLAT_PORT_SLACK) eq "yes" } {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if { [lsearch -exact $clock_ports $name] >= 0 } {
      continue
    }
    set line [format "flat_timing: port %s %s %s" $mode $corner $name]
    foreach check $::env(FLAT_CHECKS) {
      set slack [get_property $port [expr { $check eq "setup" ? "slack_max" : "slack_min" }]]
      if { ![string is double -strict $slack] } {
        puts "flat_timing: FAIL: $mode $corner: no $check slack at $name"
        incr failed
        continue
      }
      set slack [format "%.2f" $slack]
      append line " $check $slack"
    }
    puts $line
    incr count
  }
  puts "flat_timing: $mode $corner: slack of $count ports"
}

exit [expr { $failed > 0 }]
