# Metal-only saturation patch on the spare cells: the netlist edit. It connects the spares and writes
# the patched layout with release 1.1's wires and a list of the edits, which the wiring steps follow
# (flow/metal.mk): metal_wires.py cut, metal_route.tcl, metal_wires.py splice, metal_finish.tcl.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Read the constraints as after the tree, with scan_en free so that shift paths keep their hold checks
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $::env(PLATFORM_DIR)/setRC.tcl

# Time the extracted layout at both corners
proc report_state { stage } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/metal_$stage.spef
  read_spef $::env(RESULTS_DIR)/metal_$stage.spef
  set line "metal_eco: timing $stage:"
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

proc um { value } {
  return [format %.2f [ord::dbu_to_microns $value]]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# Follow a register's data net back through buffers and inverter pairs to the net that the logic drives
proc result_net { net } {
  set found $net
  set parity 0
  while { 1 } {
    set iterm [driver $net]
    if { $iterm == "NULL" } {
      break
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|HB)} $master] } {
    } elseif { [regexp {^INV} $master] } {
      set parity [expr { 1 - $parity }]
    } else {
      break
    }
    set net [[$inst findITerm A] getNet]
    if { $parity == 0 } {
      set found $net
    }
  }
  return $found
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
    set length [expr { max([$shape getDX], [$shape getDY]) }]
    dict incr lengths $layer $length
  }
  return $lengths
}

# Find the lanes' result nets from the packer's slot registers and skid register, which each lane's
# result loads directly
set lanes $::env(ECO_LANES)
set slots $::env(ECO_SLOTS)
set results [dict create]
for { set lane 0 } { $lane < $lanes } { incr lane } {
  for { set bit 0 } { $bit < 8 } { incr bit } {
    set index [expr { 8 * $lane + $bit }]
    set names {}
    for { set slot 0 } { $slot < $slots } { incr slot } {
      lappend names "u_packer.g_words.g_slot\\\[$slot\\\].word\\\[$index\\\]\$_DFF_P_"
    }
    lappend names "u_packer.skid_data\\\[[expr { 32 * ($slots) + $index }]\\\]\$_DFF_P_"
    set roots {}
    foreach name $names {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        utl::error FLW 971 "Register $name is not in the layout."
      }
      lappend roots [[result_net [[$inst findITerm D] getNet]] getName]
    }
    set roots [lsort -unique $roots]
    if { [llength $roots] != 1 } {
      utl::error FLW 972 "Lane $lane bit $bit reaches the packer from several nets: $roots."
    }
    dict set results $lane $bit [$block findNet [lindex $roots 0]]
  }
}
puts "metal_eco: found the result nets of $lanes lanes"

# Find the spare clusters and the cells in each that are still free: every input on a tie net, output open
set clusters [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^spare_c([0-9]+)_([a-z0-9]+)_([0-9]+)$} [$inst getName] -> cluster kind index] } {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm isInputSignal] && ($net == "NULL" || ![regexp {^spare_c[0-9]+_(hi|lo)$} [$net getName]]) } {
      set free 0
    }
    if { [$iterm isOutputSignal] && $net != "NULL" } {
      set free 0
    }
  }
  dict lappend clusters $cluster [list $kind $index $inst $free]
}
puts "metal_eco: [dict size $clusters] spare clusters"

# Patch of one lane, with the spare kind, its index in the cluster and its pins.
# The lane used to give 0x80 below -128, and now gives 0x81: bit 0 is set where bits 7 to 1 read
# 1000000. Inputs left out here stay on their tie nets (AOI22 B2 and A2, AOI21 A2 and AO22 B2 high).
set patch {
  {nor_high   nor2  0 {A bit6 B bit5}          Y}
  {nor_low    nor2  1 {A bit4 B bit3}          Y}
  {middle     nand2 0 {A nor_high B nor_low}   Y}
  {bottom     aoi22 0 {A1 bit2 B1 bit1}        Y}
  {sign       inv   0 {A bit7}                 Y}
  {pattern    aoi21 0 {A1 middle B sign}       Y}
  {bit0       ao22  0 {A1 bottom A2 pattern B1 old0} Y}
}
set kinds [lsort -unique [lmap gate $patch { lindex $gate 1 }]]

# Pick for each lane the nearest cluster with every cell of the patch free
set used_clusters {}
set edits {}
set touched {}
set lane_report {}
for { set lane 0 } { $lane < $lanes } { incr lane } {
  set sum_x 0
  set sum_y 0
  for { set bit 0 } { $bit < 8 } { incr bit } {
    lassign [centre [[driver [dict get $results $lane $bit]] getInst]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set lane_x [expr { $sum_x / 8 }]
  set lane_y [expr { $sum_y / 8 }]
  set best ""
  set best_distance -1
  dict for {cluster members} $clusters {
    if { $cluster in $used_clusters } {
      continue
    }
    set fits 1
    foreach gate $patch {
      lassign $gate name kind index
      if { [llength [lsearch -all -inline -exact -index 0 [lsearch -all -inline -exact -index 3 $members 1] $kind]] <= $index } {
        set fits 0
      }
    }
    if { !$fits } {
      continue
    }
    set cx 0
    set cy 0
    foreach member $members {
      lassign [centre [lindex $member 2]] x y
      incr cx $x
      incr cy $y
    }
    set cx [expr { $cx / [llength $members] }]
    set cy [expr { $cy / [llength $members] }]
    set distance [expr { abs($cx - $lane_x) + abs($cy - $lane_y) }]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $cluster
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 973 "No free spare cluster holds the patch of lane $lane."
  }
  lappend used_clusters $best
  puts "metal_eco: lane $lane: results around ([um $lane_x], [um $lane_y]), cluster spare_c$best [um $best_distance] um away"

  # Name the lane's nets: its result bits, and the old bit 0 between its driver and the patch
  set members [dict get $clusters $best]
  set nets [dict create]
  for { set bit 1 } { $bit < 8 } { incr bit } {
    dict set nets bit$bit [dict get $results $lane $bit]
  }
  set result0 [dict get $results $lane 0]
  set old_driver [driver $result0]
  set old0 [odb::dbNet_create $block eco_lane${lane}_old0]
  dict set nets old0 $old0

  # Move bit 0's driver onto the old0 net, so that the result net keeps its wire and loads and gets the
  # patch as its driver
  lappend edits "cut [$result0 getName] [[$old_driver getInst] getName] [[$old_driver getMTerm] getName]"
  lappend edits "new [$old0 getName]"
  $old_driver disconnect
  $old_driver connect $old0

  # Connect each gate, inputs off their ties, output onto a new net or the result net
  set gates {}
  foreach gate $patch {
    lassign $gate name kind index pins output
    set inst [lindex [lsearch -all -inline -exact -index 0 [lsearch -all -inline -exact -index 3 $members 1] $kind] $index 2]
    if { $name eq "bit0" } {
      set net $result0
      lappend edits "tap [$net getName] [$inst getName] $output"
    } else {
      set net [odb::dbNet_create $block eco_lane${lane}_$name]
      lappend edits "new [$net getName]"
    }
    dict set nets $name $net
    $inst setDoNotTouch 0
    foreach {pin source} $pins {
      set iterm [$inst findITerm $pin]
      set tie [$iterm getNet]
      lappend touched $tie
      $tie setDoNotTouch 0
      lappend edits "cut [$tie getName] [$inst getName] $pin"
      if { [regexp {^bit[1-7]$} $source] } {
        lappend edits "tap [[dict get $nets $source] getName] [$inst getName] $pin"
      }
      $iterm disconnect
      $iterm connect [dict get $nets $source]
    }
    [$inst findITerm $output] connect $net
    $inst setDoNotTouch 1
    lappend gates "[$inst getName] ([[$inst getMaster] getName])"
  }
  lappend lane_report [list $lane $best $gates [lmap net [dict values $nets] { $net getName }]]
  lappend touched {*}[dict values $nets]
}
set touched [lsort -unique $touched]
foreach net $touched {
  if { [regexp {^spare_c[0-9]+_(hi|lo)$} [$net getName]] } {
    $net setDoNotTouch 1
  }
}

# List the registers that each patch output reaches, through buffers, inverters and one gate
proc reached_registers { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDF|DFF)} $master] } {
      if { [[$iterm getMTerm] getName] eq "D" } {
        lappend found [string map {\\ {}} [$inst getName]]
      }
      continue
    }
    if { [regexp {^(BUF|HB|INV)} $master] || $depth > 0 } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend found {*}[reached_registers [$output getNet] [expr { [regexp {^(BUF|HB|INV)} $master] ? $depth : $depth - 1 }]]
        }
      }
    }
  }
  return [lsort -unique $found]
}
set reached_count 0
foreach entry $lane_report {
  lassign $entry lane cluster gates nets
  set registers [reached_registers [dict get $results $lane 0] 1]
  incr reached_count [llength $registers]
  puts "metal_eco: lane $lane: the patch drives [llength $registers] registers: [join $registers {, }]"
}
puts "metal_eco: the patch drives $reached_count registers in all"

# Note the wire of every net that the patch touches
set before [dict create]
foreach net $touched {
  dict set before [$net getName] [wire_layers $net]
}

# Hand the lanes, the wires before and the edits to the wiring steps
set handle [open $::env(RESULTS_DIR)/metal_lanes.tcl w]
puts $handle "# Written by flow/scripts/metal_eco.tcl: the lanes' spares and nets, and the wire of each net before"
puts $handle [list set lane_report $lane_report]
puts $handle [list set before $before]
close $handle
set handle [open $::env(RESULTS_DIR)/metal_edits.txt w]
puts $handle [join $edits "\n"]
close $handle
puts "metal_eco: [llength $edits] edits: [llength [lsearch -all $edits {cut *}]] pins off nets, [llength [lsearch -all $edits {tap *}]] pins onto routed nets, [llength [lsearch -all $edits {new *}]] new nets"
write_def $::env(RESULTS_DIR)/metal_edits.def
