# Top clock spine

# Estimate clock wires as M5, because the platform's clock value of 51 ohm/um is far above the spine's layers.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set root_port [$block findBTerm $::env(CLOCK_SPINE_CLOCK)]
set root [$root_port getNet]
set spine_master [[ord::get_db] findMaster $::env(CLOCK_SPINE_BUFFER)]
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]

# Sort the clock's sinks into partition clock pins and top registers
set partition_pins {}
set register_pins {}
foreach iterm [$root getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend partition_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
puts "Clock spine: [llength $partition_pins] partition clock pins and [llength $register_pins] top registers on [$root getName]."
if { [llength $partition_pins] == 0 || [llength $register_pins] == 0 } {
  utl::error FLW 960 "The clock spine needs partition clock pins and top registers on [$root getName]."
}

# Find the core, the partitions and the channels between them
set core [$block getCoreArea]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box xMax] [$box yMin] [$inst getName]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set south_edge [tcl::mathfunc::min {*}[lmap partition $partitions { lindex $partition 2 }]]

# Put the spine on the row in the middle of the south channel
proc row_at { block y } {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $y >= [$box yMin] && $y < [$box yMax] } {
      return [list [$box yMin] [$row getOrient]]
    }
  }
  utl::error FLW 961 "No row at y [ord::dbu_to_microns $y] um for the clock spine."
}
lassign [row_at $block [expr { ($core_bottom + $south_edge) / 2 }]] spine_y spine_orient
set tap_gap [ord::microns_to_dbu $::env(CLOCK_TAP_GAP)]
lassign [row_at $block [expr { $south_edge - $tap_gap }]] tap_y tap_orient

# Place nodes at each partition clock pin, in each channel and in the west and east regions
set nodes {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  lappend nodes [list $x partition [$iterm getInst]]
}
set previous $core_left
foreach partition $partitions {
  lassign $partition left right
  lappend nodes [list [expr { ($previous + $left) / 2 }] registers ""]
  set previous $right
}
lappend nodes [list [expr { ($previous + $core_right) / 2 }] registers ""]
set nodes [lsort -integer -index 0 $nodes]

# Take the hub as the node nearest the middle of the strip
set middle [expr { ($core_left + $core_right) / 2 }]
set hub 0
for { set index 0 } { $index < [llength $nodes] } { incr index } {
  if { abs([lindex $nodes $index 0] - $middle) < abs([lindex $nodes $hub 0] - $middle) } {
    set hub $index
  }
}

# Snap a place to the site grid
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc snap { x width } {
  return [expr { ($x / $width) * $width }]
}

# Create one clock buffer, its output net named as the buffer
proc clock_buffer { block master name input x y orient } {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# Group each top register at the nearest node that its tree can reach. A register above the partitions'
# south edge is reached only through a channel or an end region.
set groups [dict create]
foreach iterm $register_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  for { set index 0 } { $index < [llength $nodes] } { incr index } {
    if { $y > $south_edge && [lindex $nodes $index 1] ne "registers" } {
      continue
    }
    if { $best eq "" || abs([lindex $nodes $index 0] - $x) < abs([lindex $nodes $best 0] - $x) } {
      set best $index
    }
  }
  dict lappend groups $best $iterm
}

# End each arm at its last node with a load
set loaded {}
for { set index 0 } { $index < [llength $nodes] } { incr index } {
  if { [lindex $nodes $index 1] eq "partition" || [dict exists $groups $index] } {
    lappend loaded $index
  }
}
set west_end [tcl::mathfunc::min {*}$loaded]
set east_end [tcl::mathfunc::max {*}$loaded]

# Take every sink off the root net, which then feeds only the feeder
foreach iterm [concat $partition_pins $register_pins] {
  $iterm disconnect
}

# Run the feeder east from the port to the hub, a buffer at most CLOCK_FEEDER_STEP apart
set hub_x [lindex $nodes $hub 0]
set step [ord::microns_to_dbu $::env(CLOCK_FEEDER_STEP)]
set stages [expr { int(ceil(double($hub_x - $core_left) / $step)) }]
set feed $root
for { set stage 0 } { $stage < $stages } { incr stage } {
  set x [snap [expr { $core_left + ($hub_x - $core_left) * $stage / $stages }] $site_width]
  set feed [clock_buffer $block $spine_master clock_feeder_$stage $feed $x $spine_y $spine_orient]
}

# Build each arm from the hub outward, one spine buffer a node
set node_nets [dict create]
set hub_net [clock_buffer $block $spine_master clock_spine_hub $feed [snap $hub_x $site_width] $spine_y $spine_orient]
dict set node_nets $hub $hub_net
foreach {direction last} [list -1 [expr { $west_end - 1 }] 1 [expr { $east_end + 1 }]] {
  set net $hub_net
  for { set index [expr { $hub + $direction }] } { $index != $last } { incr index $direction } {
    set x [snap [lindex $nodes $index 0] $site_width]
    set name [expr { $direction < 0 ? "clock_spine_west_$index" : "clock_spine_east_$index" }]
    set net [clock_buffer $block $spine_master $name $net $x $spine_y $spine_orient]
    dict set node_nets $index $net
  }
}

# Give each partition clock pin a tap of its own, under the pin
set offset [ord::microns_to_dbu $::env(CLOCK_TAP_OFFSET)]
set taps {}
dict for {index net} $node_nets {
  lassign [lindex $nodes $index] x kind inst
  if { $kind ne "partition" } {
    continue
  }
  set name clock_tap_[$inst getName]
  set tap_net [clock_buffer $block $tap_master $name $net [snap $x $site_width] $tap_y $tap_orient]
  foreach iterm $partition_pins {
    if { [$iterm getInst] == $inst } {
      $iterm connect $tap_net
    }
  }
  lappend taps $name
}

set group_nets {}
dict for {index pins} $groups {
  set x [snap [expr { [lindex $nodes $index 0] + $offset }] $site_width]
  set name clock_group_$index
  set group_net [clock_buffer $block $tap_master $name [dict get $node_nets $index] $x $spine_y $spine_orient]
  foreach iterm $pins {
    $iterm connect $group_net
  }
  lappend group_nets [$group_net getName]
  lappend taps $name
  puts "Clock spine: group $index at [ord::dbu_to_microns [lindex $nodes $index 0]] um, [llength $pins] registers."
}
set ::clock_spine_taps $taps
puts "Clock spine: $stages feeder buffers, hub at [ord::dbu_to_microns $hub_x] um, [dict size $node_nets] nodes,\
[llength $taps] taps."

# Let the tree builder fan out only the register groups and the other clocks
set other_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if { $bterm != "NULL" && [$bterm getNet] != $root } {
      lappend other_nets [[$bterm getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[concat $group_nets $other_nets]}"
puts "Clock spine: the tree builder fans out [llength $group_nets] register groups and $other_nets."
