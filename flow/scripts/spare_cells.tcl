# Spare cell clusters on the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SPARE_START)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)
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
  write_spef $::env(RESULTS_DIR)/spare_$stage.spef
  read_spef $::env(RESULTS_DIR)/spare_$stage.spef
  set line "spare_cells: timing $stage:"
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
  return [ord::dbu_to_microns $value]
}

# Note every cell's place and status, then lock them all
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
puts "spare_cells: locked [dict size $start] cells of the routed layout"

# Find the rows and their free sites.
# Macros and partitions count with their row halo, and placement blockages count as full.
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set rows {}
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] x y
  lappend rows [list $x $y [$site getWidth] [$site getHeight] [$row getSiteCount] [$row getOrient]]
}
set row_count [llength $rows]
set taken [dict create]
proc take { index low high } {
  global taken
  dict lappend taken $index [list $low $high]
}
proc mark_box { xl yl xh yh } {
  global rows row_count
  for { set index 0 } { $index < $row_count } { incr index } {
    lassign [lindex $rows $index] x y width height count
    if { $yh <= $y || $yl >= $y + $height || $xh <= $x || $xl >= $x + $width * $count } {
      continue
    }
    set low [expr { max(0, ($xl - $x) / $width) }]
    set high [expr { min($count, ($xh - $x + $width - 1) / $width) }]
    take $index $low $high
  }
}
set rows_at [dict create]
for { set index 0 } { $index < $row_count } { incr index } {
  dict lappend rows_at [lindex $rows $index 1] $index
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    mark_box [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]
    continue
  }
  if { ![dict exists $rows_at [$box yMin]] } {
    mark_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    continue
  }
  foreach index [dict get $rows_at [$box yMin]] {
    lassign [lindex $rows $index] x y width height count
    if { [$box xMax] <= $x || [$box xMin] >= $x + $width * $count } {
      continue
    }
    take $index [expr { max(0, ([$box xMin] - $x) / $width) }] \
      [expr { min($count, ([$box xMax] - $x + $width - 1) / $width) }]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  mark_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set free [dict create]
set free_sites 0
for { set index 0 } { $index < $row_count } { incr index } {
  set count [lindex $rows $index 4]
  set spans [expr { [dict exists $taken $index] ? [lsort -integer -index 0 [dict get $taken $index]] : {} }]
  set cursor 0
  set segments {}
  foreach span $spans {
    lassign $span low high
    if { $low > $cursor } {
      lappend segments [list $cursor $low]
      incr free_sites [expr { $low - $cursor }]
    }
    set cursor [expr { max($cursor, $high) }]
  }
  if { $cursor < $count } {
    lappend segments [list $cursor $count]
    incr free_sites [expr { $count - $cursor }]
  }
  dict set free $index $segments
}
puts "spare_cells: $row_count rows, $free_sites free sites"

# Cluster mix: kind, master, count and the tie of every input
set mix {}
set cluster_sites 0
set site_width [lindex $rows 0 2]
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] kind master_name count tie
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    utl::error FLW 961 "Spare cell master $master_name is not in the libraries."
  }
  lappend mix [list $kind $master $count $tie]
  incr cluster_sites [expr { $count * [$master getWidth] / $site_width }]
}
foreach tie_name [list $::env(SPARE_TIE_HIGH) $::env(SPARE_TIE_LOW)] {
  if { [$db findMaster $tie_name] == "NULL" } {
    utl::error FLW 962 "Tie cell $tie_name is not in the libraries."
  }
  incr cluster_sites [expr { [[$db findMaster $tie_name] getWidth] / $site_width }]
}
puts "spare_cells: a cluster takes $cluster_sites sites"

# Group the registers by their first instance level, and the ports by bus
proc register_group { name } {
  set plain [string map {\\ {}} $name]
  if { [string first . $plain] > 0 } {
    return [lindex [split $plain .] 0]
  }
  return [regsub {[\[\$].*$} $plain {}]
}
set targets {}
set group_names [dict create]
foreach inst [$block getInsts] {
  if { ![regexp $::env(SPARE_REGISTER_PATTERN) [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set group "register [register_group [$inst getName]]"
  lappend targets [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $group]
  dict incr group_names $group
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set group "port [regsub {\[[0-9]+\]$} [$bterm getName] {}]"
  lappend targets [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $group]
  dict incr group_names $group
}
puts "spare_cells: [llength $targets] registers and port pins in [dict size $group_names] groups"

# Take cluster places from the free segments, one every few microns, where a cluster's flop fits
set bound [ord::microns_to_dbu $::env(SPARE_DISTANCE)]
set reach [expr { $bound - [ord::microns_to_dbu $::env(SPARE_PLAN_MARGIN)] }]
set step [ord::microns_to_dbu 3]
set widest 0
foreach entry $mix {
  set widest [expr { max($widest, [[lindex $entry 1] getWidth]) }]
}
set places {}
set seen [dict create]
dict for {index segments} $free {
  lassign [lindex $rows $index] x y width height
  foreach segment $segments {
    lassign $segment low high
    if { ($high - $low) * $width < 2 * $widest } {
      continue
    }
    for { set px [expr { $x + $low * $width + $widest }] } { $px <= $x + $high * $width - $widest } { incr px $step } {
      set py [expr { $y + $height / 2 }]
      set key "[expr { $px / $step }] [expr { $py / $step }]"
      if { ![dict exists $seen $key] } {
        dict set seen $key 1
        lappend places [list $px $py]
      }
    }
  }
}
puts "spare_cells: [llength $places] candidate cluster places"

# Pick places greedily by the registers and pins that each reaches, until every one is reached
set reached {}
foreach place $places {
  lassign $place px py
  set list {}
  set index 0
  foreach target $targets {
    if { abs([lindex $target 0] - $px) + abs([lindex $target 1] - $py) <= $reach } {
      lappend list $index
    }
    incr index
  }
  lappend reached $list
}
set open [dict create]
for { set index 0 } { $index < [llength $targets] } { incr index } {
  dict set open $index 1
}
set counts [lmap list $reached { llength $list }]
set centres {}
while { [dict size $open] > 0 } {
  set best -1
  set best_count 0
  foreach index [lsort -integer -decreasing -indices $counts] {
    if { [lindex $counts $index] <= $best_count } {
      break
    }
    set count 0
    foreach target [lindex $reached $index] {
      if { [dict exists $open $target] } {
        incr count
      }
    }
    lset counts $index $count
    if { $count > $best_count } {
      set best $index
      set best_count $count
    }
  }
  if { $best < 0 } {
    set target [lindex $targets [lindex [dict keys $open] 0]]
    utl::error FLW 963 "No free place within [um $reach] um of [lindex $target 2] at\
([um [lindex $target 0]], [um [lindex $target 1]])."
  }
  lappend centres [lindex $places $best]
  foreach target [lindex $reached $best] {
    dict unset open $target
  }
}
set centres [lsort -integer -index 1 [lsort -integer -index 0 $centres]]
puts "spare_cells: [llength $centres] clusters reach every register and port pin within [um $reach] um"
if { [env_var_equals SPARE_PLAN_ONLY 1] } {
  exit
}

# Find the free run of sites nearest a point for a cell of the given width, and take it
proc place_cell { inst cx cy window } {
  global rows free
  set master [$inst getMaster]
  set best ""
  set best_distance -1
  dict for {index segments} $free {
    lassign [lindex $rows $index] x y width height count orient
    set dy [expr { abs($y + $height / 2 - $cy) }]
    if { $dy > $window || ($best_distance >= 0 && $dy >= $best_distance) } {
      continue
    }
    set sites [expr { ([$master getWidth] + $width - 1) / $width }]
    set position 0
    foreach segment $segments {
      lassign $segment low high
      if { $high - $low >= $sites } {
        set first [expr { round(double($cx - $x) / $width - $sites / 2.0) }]
        set first [expr { min(max($first, $low), $high - $sites) }]
        set distance [expr { $dy + abs($x + ($first * $width) + $sites * $width / 2 - $cx) }]
        if { $best_distance < 0 || $distance < $best_distance } {
          set best_distance $distance
          set best [list $index $position $first $sites]
        }
      }
      incr position
    }
  }
  if { $best eq "" } {
    return -1
  }
  lassign $best index position first sites
  lassign [lindex $rows $index] x y width height count orient
  lassign [lindex [dict get $free $index] $position] low high
  set pieces {}
  if { $first > $low } {
    lappend pieces [list $low $first]
  }
  if { $first + $sites < $high } {
    lappend pieces [list [expr { $first + $sites }] $high]
  }
  dict set free $index [lreplace [dict get $free $index] $position $position {*}$pieces]
  $inst setOrient $orient
  $inst setLocation [expr { $x + $first * $width }] $y
  $inst setPlacementStatus PLACED
  return $best_distance
}

# Make each cluster: its two tie cells and its spares, every input on a tie net, outputs open
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
set high_master [$db findMaster $::env(SPARE_TIE_HIGH)]
set low_master [$db findMaster $::env(SPARE_TIE_LOW)]
set spares {}
set clusters {}
set tie_nets {}
set spread 0
set cluster 0
foreach centre $centres {
  lassign $centre cx cy
  set prefix spare_c$cluster
  set high_net [odb::dbNet_create $block ${prefix}_hi]
  set low_net [odb::dbNet_create $block ${prefix}_lo]
  lappend tie_nets $high_net $low_net
  set members {}
  foreach entry [lsort -integer -decreasing -index 1 [lmap entry $mix { list $entry [[lindex $entry 1] getWidth] }]] {
    lassign [lindex $entry 0] kind master count tie
    for { set index 0 } { $index < $count } { incr index } {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect [expr { $tie eq "hi" ? $high_net : $low_net }]
        }
      }
      lappend members $inst
    }
  }
  set high_tie [odb::dbInst_create $block $high_master ${prefix}_tiehi]
  [$high_tie findITerm $::env(SPARE_TIE_HIGH_PIN)] connect $high_net
  set low_tie [odb::dbInst_create $block $low_master ${prefix}_tielo]
  [$low_tie findITerm $::env(SPARE_TIE_LOW_PIN)] connect $low_net
  lappend members $high_tie $low_tie
  foreach inst $members {
    set distance [place_cell $inst $cx $cy [ord::microns_to_dbu 5]]
    if { $distance < 0 } {
      set distance [place_cell $inst $cx $cy [[$block getDieArea] dy]]
    }
    if { $distance < 0 } {
      utl::error FLW 964 "No free sites left for [$inst getName]."
    }
    set spread [expr { max($spread, $distance) }]
    lappend spares $inst
  }
  lappend clusters $members
  incr cluster
}

# Put a cluster that lies in a placement region into that region's group, since the legalizer keeps other cells out
foreach group [$block getGroups] {
  set region [$group getRegion]
  if { $region == "NULL" } {
    continue
  }
  foreach members $clusters centre $centres {
    lassign $centre cx cy
    foreach box [$region getBoundaries] {
      if { $cx >= [$box xMin] && $cx < [$box xMax] && $cy >= [$box yMin] && $cy < [$box yMax] } {
        foreach inst $members {
          $group addInst $inst
        }
        puts "spare_cells: [lindex [split [[lindex $members 0] getName] _] 1] joins region [$region getName]"
      }
    }
  }
}
puts "spare_cells: placed [llength $spares] spare and tie cells in $cluster clusters, each cell within [um $spread] um of its cluster's centre"

# Legalize with every start cell locked, then check that none moved and unlock them
detailed_placement
set moved 0
dict for {name state} $start {
  set inst [$block findInst $name]
  if { $inst == "NULL" || [$inst getLocation] ne [lindex $state 0] || [$inst getOrient] ne [lindex $state 1] } {
    incr moved
    puts "spare_cells: start cell $name moved"
  }
  if { $inst != "NULL" } {
    $inst setPlacementStatus [lindex $state 2]
  }
}
if { $moved > 0 } {
  utl::error FLW 965 "$moved start cells moved while the spares were placed."
}
puts "spare_cells: no start cell moved"

# Measure every register and port pin against the placed clusters' centres
set placed_centres {}
foreach members $clusters {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    set box [$inst getBBox]
    incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  lappend placed_centres [list [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }]]
}
set worst [dict create]
foreach target $targets {
  lassign $target tx ty group
  set nearest -1
  foreach centre $placed_centres {
    set distance [expr { abs($tx - [lindex $centre 0]) + abs($ty - [lindex $centre 1]) }]
    if { $nearest < 0 || $distance < $nearest } {
      set nearest $distance
    }
  }
  if { ![dict exists $worst $group] || $nearest > [dict get $worst $group] } {
    dict set worst $group $nearest
  }
}
set far 0
foreach group [lsort [dict keys $worst]] {
  set distance [dict get $worst $group]
  if { $distance > $bound } {
    incr far
    puts "spare_cells: FAIL: $group: [format %.1f [um $distance]] um to the nearest cluster"
  } else {
    puts "spare_cells: $group: [format %.1f [um $distance]] um to the nearest cluster"
  }
}
if { $far > 0 } {
  utl::error FLW 966 "$far groups have no cluster within [um $bound] um."
}

# Route the tie nets alone, then fill again
global_route -end_incremental
set route_args {}
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $reports/spare_route_drc.rpt -droute_end_iter 64 -verbose 1 {*}$route_args
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Keep the spares, ties and tie nets through later repair and fill
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
report_state after

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
