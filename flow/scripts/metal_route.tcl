# Metal-only patch, routing in a scratch copy of the layout. Every net that the patch leaves alone is
# held: its wire becomes special wiring, which the router neither moves nor reroutes. A net that gets
# a branch keeps its old wire as its own special wiring, and the branch is routed from the new pin to
# a pin shape laid on that wire where metal_wires.py cut says; in this copy the net's old pins are
# off it, so that only the branch is routed. New nets are routed whole. Only the free layers are open
# to the router. metal_wires.py splice takes the wiring of these nets into the patched DEF; nothing
# else of this copy is kept.

set start [clock seconds]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(METAL_CUT_DEF)
set block [ord::get_db_block]
set free_layers $::env(ECO_ROUTING_LAYERS)
lassign [split $free_layers -] bottom_layer top_layer

# Where each branch joins its net's old wire (metal_wires.py cut)
set joins [dict create]
set handle [open $::env(METAL_TARGETS)]
foreach line [split [read $handle] "\n"] {
  if { [lindex $line 0] eq "target" } {
    dict set joins [lindex $line 1] [lrange $line 2 4]
  }
}
close $handle

# The edits: pins that join routed nets, and new nets
set taps [dict create]
set new_nets {}
set handle [open $::env(METAL_EDITS)]
foreach line [split [read $handle] "\n"] {
  lassign $line kind net inst pin
  if { $kind eq "tap" } {
    dict lappend taps $net [list $inst $pin]
  } elseif { $kind eq "new" } {
    lappend new_nets $net
  }
}
close $handle
set targets [concat [dict keys $taps] $new_nets]
foreach name $targets {
  if { [$block findNet $name] == "NULL" } {
    utl::error FLW 981 "Net $name of the edits is not in the layout."
  }
}

# Make a net's wire into special wiring of the same net, shape for shape
proc hold_wire { net { skip {} } } {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  set count 0
  while { [$shapes next $shape] } {
    set skipped 0
    foreach box $skip {
      lassign $box x1 y1 x2 y2
      if { [$shape xMin] <= $x2 && $x1 <= [$shape xMax] && [$shape yMin] <= $y2 && $y1 <= [$shape yMax] && [$shape isVia] } {
        set skipped 1
      }
    }
    if { $skipped } {
      continue
    }
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set held 0
set held_shapes 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getName] in $targets } {
    continue
  }
  incr held_shapes [hold_wire $net]
  $net setSpecial
  incr held
}
puts "metal_route: held $held nets with $held_shapes wire shapes as special wiring"

# Each net that gets a branch: old wire held as its own, old pins off, a pin where the branch joins
foreach {name pins} $taps {
  set net [$block findNet $name]
  set new_iterms {}
  foreach pin $pins {
    lassign $pin inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if { [$iterm getNet] != $net } {
      utl::error FLW 982 "$inst_name/$pin_name is not on $name."
    }
    lappend new_iterms $iterm
  }
  if { ![dict exists $joins $name] } {
    utl::error FLW 983 "No joining point is given for the branch of $name."
  }
  lassign [dict get $joins $name] layer_name x y
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr { [$layer getWidth] / 2 }]
  # The vias onto the old pins stay out of this copy, since those pins are off the net here
  set old_boxes {}
  foreach iterm [$net getITerms] {
    if { $iterm ni $new_iterms } {
      set box [$iterm getBBox]
      lappend old_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  hold_wire $net $old_boxes
  set old 0
  foreach iterm [$net getITerms] {
    if { $iterm ni $new_iterms } {
      $iterm disconnect
      incr old
    }
  }
  set bterm [odb::dbBTerm_create $net eco_branch_$name]
  $bterm setSigType SIGNAL
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr { $x - $half }] [expr { $y - $half }] [expr { $x + $half }] [expr { $y + $half }]
  $bpin setPlacementStatus PLACED
  puts [format "metal_route: %s branches from its wire at %s (%.3f %.3f); %d old pins off in this copy" \
    $name $layer_name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $old]
}

# Route the patch's nets on the free layers alone
set_routing_layers -signal $free_layers
global_route -verbose
set route_args {}
if { [info exists ::env(OR_SEED)] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route -output_drc $::env(REPORTS_DIR)/metal_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 -verbose 1 {*}$route_args
foreach name $targets {
  if { [[$block findNet $name] getWire] == "NULL" } {
    utl::error FLW 984 "The router left $name without wire."
  }
}
write_def $::env(METAL_ROUTED_DEF)
puts "metal_route: routed [llength $targets] nets in [expr { [clock seconds] - $start }] s"
