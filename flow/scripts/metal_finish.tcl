# Metal-only patch, last step: the patched DEF with its spliced wiring becomes the variant's database.
# It checks the wiring and the router's rules on the whole layout, times it, and reports each lane's
# spares, cluster and the wire that the patch added.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_FINAL_DEF)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
source $::env(RESULTS_DIR)/metal_lanes.tcl

# Reading a DEF puts the supply pins first, where release 1.1's database had them last, which would
# reorder the drain's abstract; they are made again at the end, shape for shape
set supply_pins {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      set pin_boxes {}
      foreach box [$bpin getBoxes] {
        lappend pin_boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend boxes [list [$bpin getPlacementStatus] $pin_boxes]
    }
    lappend supply_pins [list [$bterm getName] [$bterm getNet] [$bterm getSigType] [$bterm getIoType] [$bterm isSpecial] $boxes]
  }
}
foreach pin $supply_pins {
  odb::dbBTerm_destroy [$block findBTerm [lindex $pin 0]]
}
foreach pin $supply_pins {
  lassign $pin name net sig_type io_type special boxes
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType $sig_type
  $bterm setIoType $io_type
  if { $special } {
    $bterm setSpecial
  }
  foreach entry $boxes {
    lassign $entry status pin_boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $pin_boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
}
puts "metal_finish: [llength $supply_pins] supply pins made again after the signal pins"

# The spares keep the dont_touch of the layout they come from, which DEF does not carry
foreach inst [$block getInsts] {
  if { [regexp {^spare_c[0-9]+_} [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if { [regexp {^spare_c[0-9]+_(hi|lo)$} [$net getName]] } {
    $net setDoNotTouch 1
  }
}

# Opens, dead ends and joints by metal, then the router's own rules on the whole layout
set faults [check_wiring -verbose]
puts "metal_finish: $faults wiring faults"
file delete -force $reports/metal_finish_drc.rpt
detailed_route -check_only -output_drc $reports/metal_finish_drc.rpt -verbose 0
if { ![file exists $reports/metal_finish_drc.rpt] } {
  utl::error FLW 990 "The router's check wrote no report."
}
set handle [open $reports/metal_finish_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "metal_finish: $markers rule markers on the patched layout"
if { $faults != 0 || $markers != 0 } {
  utl::error FLW 991 "The patched layout has $faults wiring faults and $markers rule markers."
}

set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/metal_after.spef
read_spef $::env(RESULTS_DIR)/metal_after.spef
set line "metal_finish: timing after:"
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

proc um { value } {
  return [format %.2f [ord::dbu_to_microns $value]]
}

# Wire length of a net by layer, in dbu
proc wire_layers { net } {
  set lengths [dict create]
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $lengths
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    dict incr lengths $layer [expr { max([$shape getDX], [$shape getDY]) }]
  }
  return $lengths
}

# Each lane's spares and the wire of each net that the patch touched, before and after
set upper 0
foreach entry $lane_report {
  lassign $entry lane cluster gates nets
  puts "metal_finish: lane $lane uses cluster spare_c$cluster: [join $gates {, }]"
  set added 0
  foreach name $nets {
    set old [dict get $before $name]
    set new [wire_layers [$block findNet $name]]
    set changes {}
    foreach layer [lsort -unique [concat [dict keys $old] [dict keys $new]]] {
      set was [expr { [dict exists $old $layer] ? [dict get $old $layer] : 0 }]
      set now [expr { [dict exists $new $layer] ? [dict get $new $layer] : 0 }]
      if { $was != $now } {
        lappend changes "$layer [um $was] -> [um $now]"
        incr added [expr { $now - $was }]
        if { ![regexp {^M[123]$} $layer] } {
          incr upper
        }
      }
    }
    puts "metal_finish: lane $lane net $name: [expr { [llength $changes] ? [join $changes {, }] : {wire unchanged} }] um"
  }
  puts "metal_finish: lane $lane: [um $added] um of wire added"
}
puts "metal_finish: $upper changes of wire above M3"

# Time the patched lanes through the patch's output
foreach entry $lane_report {
  lassign $entry lane cluster
  set pin [get_pins spare_c${cluster}_ao22_0/Y]
  set setup [lindex [find_timing_paths -through $pin -path_delay max -sort_by_slack -group_path_count 1] 0]
  set hold [lindex [find_timing_paths -through $pin -path_delay min -sort_by_slack -group_path_count 1] 0]
  puts [format "metal_finish: lane %d timing through spare_c%d_ao22_0/Y: setup %.1f ps, hold %.1f ps" $lane $cluster \
    [get_property $setup slack] [get_property $hold slack]]
}

# List the spares in use, for the spare-cell check
set handle [open $::env(RESULTS_DIR)/used_spares.txt w]
foreach entry $lane_report {
  foreach gate [lindex $entry 2] {
    puts $handle [lindex $gate 0]
  }
}
close $handle

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
