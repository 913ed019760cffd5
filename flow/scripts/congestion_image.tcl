# Congestion map of the top

# Read the layout with the flow's libraries and the run's constraints
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
read_sdc $::env(LAYOUT_SDC)
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set out_dir $::env(CONGESTION_DIR)
file mkdir $out_dir

# Drop the detailed wires, because the router leaves a net that already has wires out of its estimate
set dropped 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr dropped
  }
}
puts "congestion_image: dropped the wires of $dropped nets"

# Route as the top's global route stage does
source $::env(FASTROUTE_TCL)
pin_access
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $out_dir/congestion.rpt

# Write the router's capacity and usage per gcell and layer.
# The heat map stays empty in a session without a display (GUI-0066), so the picture is drawn from this table.
set grid [$block getGCellGrid]
if { $grid eq "NULL" } {
  error "congestion_image: FAIL: the router left no gcell grid"
}
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  if { [$layer getRoutingLevel] >= $lowest && [$layer getRoutingLevel] <= $highest } {
    lappend layers $layer
  }
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]
set handle [open $out_dir/gcells.csv w]
set header "x_low,y_low,x_high,y_high"
foreach layer $layers {
  append header ",[$layer getName]_capacity,[$layer getName]_usage"
}
puts $handle $header
for { set column 0 } { $column < [llength $grid_x] - 1 } { incr column } {
  set x_low [ord::dbu_to_microns [lindex $grid_x $column]]
  set x_high [ord::dbu_to_microns [lindex $grid_x $column+1]]
  for { set row 0 } { $row < [llength $grid_y] - 1 } { incr row } {
    set line "$x_low,[ord::dbu_to_microns [lindex $grid_y $row]],$x_high,[ord::dbu_to_microns [lindex $grid_y $row+1]]"
    foreach layer $layers {
      append line ",[expr { int([$grid getCapacity $layer $column $row]) }]"
      append line ",[expr { int([$grid getUsage $layer $column $row]) }]"
    }
    puts $handle $line
  }
}
close $handle

# Write the partitions' outlines
set handle [open $out_dir/partitions.csv w]
puts $handle "name,x_low,y_low,x_high,y_high"
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    set corners {}
    foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      lappend corners [ord::dbu_to_microns $value]
    }
    puts $handle "[$inst getName],[join $corners ,]"
  }
}
close $handle
puts "congestion_image: wrote $out_dir/gcells.csv and $out_dir/partitions.csv,\
  [expr { [llength $grid_x] - 1 }] by [expr { [llength $grid_y] - 1 }] gcells"
