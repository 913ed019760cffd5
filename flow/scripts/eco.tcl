# Timing ECO on the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set out $::env(ECO_RESULTS_DIR)
set reports $::env(LAYOUT_LEVEL_DIR)/reports
file mkdir $reports

# Read the constraints as after the tree, with scan_en free so that shift paths keep their hold checks
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Time the extracted layout at both corners
proc report_state { stage } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_RESULTS_DIR)/eco_$stage.spef
  read_spef $::env(ECO_RESULTS_DIR)/eco_$stage.spef
  set line "ECO $stage:"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    append line [format " %s setup %.1f ps, TNS %.1f ps, hold %.1f ps;" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  append line [format " %d slew, %d capacitance, %d fanout violations" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  puts $line
}
report_state before

# Repair only where something fails
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set electrical [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
set setup_margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0 }]
set hold_margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN) }]
set port_hold_margin [expr { [info exists ::env(ECO_PORT_HOLD_MARGIN)] ? $::env(ECO_PORT_HOLD_MARGIN) : 0 }]

# Find input ports whose hold at a partition pin is under their margin
set slow_ports {}
if { $port_hold_margin > 0 } {
  foreach port [get_ports -filter "direction == input"] {
    set path [lindex [find_timing_paths -path_delay min -from $port] 0]
    if { $path eq "" || [get_property $path slack] >= $port_hold_margin } {
      continue
    }
    set endpoint [get_property $path endpoint]
    set inst [$endpoint instance]
    if { $inst ne "NULL" && [[$block findInst [get_full_name $inst]] getMaster] ne "NULL" &&
         [[[$block findInst [get_full_name $inst]] getMaster] isBlock] } {
      lappend slow_ports [list $port $endpoint [get_property $path slack]]
    }
  }
}
set tight [llength [find_timing_paths -path_delay max -group_path_count 100 -slack_max $setup_margin]]
puts "ECO: [llength $slow_ports] input ports under $port_hold_margin ps of hold at a partition pin,\
$tight paths under $setup_margin ps of setup."
if { $setup >= 0 && $hold >= 0 && $electrical == 0 && [llength $slow_ports] == 0 && $tight == 0 } {
  puts "ECO: no violations, the routed layout is kept as it is."
} else {
  # Note every cell's master and place, so that changed nets can be found
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Take hold buffers off paths that miss setup, until each has ECO_SETUP_MARGIN and as far as hold allows.
  # The global route's hold repair can stack buffers on a port path that the extracted layout does not need.
  proc path_delays { path } {
    set delays [dict create]
    set previous ""
    foreach point [get_property $path points] {
      set arrival [get_property $point arrival]
      set inst [[get_property $point pin] instance]
      if { $inst ne "NULL" && $previous ne "" } {
        set name [get_full_name $inst]
        set delay [expr { $arrival - $previous }]
        if { [dict exists $delays $name] } {
          set delay [expr { $delay + [dict get $delays $name] }]
        }
        dict set delays $name $delay
      }
      set previous $arrival
    }
    return $delays
  }
  set removed_nets {}
  if { $tight > 0 } {
    foreach end [find_timing_paths -path_delay max -group_path_count 100 -slack_max $setup_margin] {
      set endpoint [get_property $end endpoint]
      set short [expr { $setup_margin - [get_property $end slack] }]
      set hold_path [lindex [find_timing_paths -path_delay min -to $endpoint] 0]
      set spare [expr { [get_property $hold_path slack] - $::env(HOLD_SLACK_MARGIN) }]
      set hold_delays [path_delays $hold_path]
      set names {}
      dict for {name gain} [path_delays $end] {
        if { $short > 0 && [string match hold* $name] && [dict exists $hold_delays $name] &&
             [dict get $hold_delays $name] <= $spare } {
          lappend names $name
          set short [expr { $short - $gain }]
          set spare [expr { $spare - [dict get $hold_delays $name] }]
        }
      }
      if { [llength $names] > 0 } {
        foreach name $names {
          foreach iterm [[$block findInst $name] getITerms] {
            if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
              lappend removed_nets [[$iterm getNet] getName]
            }
          }
        }
        remove_buffers {*}$names
        puts "ECO: took [llength $names] hold buffers off the path to [get_full_name $endpoint]: $names"
      }
    }
  }

  # Delay the slow input ports in front of their partition pins, where setup leaves room.
  # The partitions' views read hold at their pins some 25 ps better than flat timing does, and the top's
  # margin alone does not cover that.
  set added 0
  foreach entry $slow_ports {
    lassign $entry port endpoint slack
    set setup_path [lindex [find_timing_paths -path_delay max -from $port] 0]
    set count [expr { int(ceil(($port_hold_margin - $slack) / $::env(ECO_HOLD_BUFFER_PS))) }]

    # Count each buffer three times over at the slow corner
    if { $setup_path ne "" } {
      set room [expr { int(floor(([get_property $setup_path slack] - $setup_margin) / (3 * $::env(ECO_HOLD_BUFFER_PS)))) }]
      if { $room < $count } {
        puts "ECO: [get_full_name $port] gets [expr { max($room, 0) }] of $count hold buffers, since setup leaves no more room"
        set count $room
      }
    }
    for { set index 0 } { $index < $count } { incr index } {
      set buffer [insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [list [get_full_name $endpoint]] \
        -buffer_name eco_hold_$added -net_name eco_hold_$added]
      foreach iterm [[$block findInst [get_full_name $buffer]] getITerms] {
        if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
          lappend removed_nets [[$iterm getNet] getName]
        }
      }
      incr added
    }
  }
  if { $added > 0 } {
    puts "ECO: put $added hold buffers in front of partition pins of [llength $slow_ports] input ports"
  }

  # Repair on the extracted parasitics what still fails, then legalize moving only new and resized cells
  remove_fillers
  global_route -start_incremental
  if { $electrical > 0 } {
    repair_design
  }
  if { [sta::worst_slack_cmd max] < 0 } {
    repair_timing -setup -setup_margin 0
  }
  if { [sta::worst_slack_cmd min] < 0 } {
    repair_timing -hold -hold_margin $hold_margin
  }
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
         [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }
  detailed_placement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }

  # Drop the wires of every net on a new, resized or moved cell
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $removed_nets {
    set net [$block findNet $name]
    if { $net != "NULL" } {
      dict set touched $name $net
    }
  }
  dict for {name net} $touched {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: rerouting [dict size $touched] nets."

  # Route the changes and fill again
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  report_state after
}

write_db $out/6_1_fill.odb
write_sdc $out/6_1_fill.sdc
