# Top scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]

# Find the clock port behind a clock pin
proc clock_source { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 8 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == "NULL" } {
      return ""
    }
    set net NULL
    foreach input [$driver getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

# Sort the top's scan flops by clock domain
set domains [dict create clk_core {} clk_fabric {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if { ![dict exists $domains $clock] } {
    utl::error FLW 941 "Scan flop [$inst getName] is clocked from '$clock', not a top clock port."
  }
  lassign [$inst getLocation] x y
  dict lappend domains $clock [list $inst $x $y]
}
puts "Scan flops: [llength [dict get $domains clk_core]] on clk_core,\
[llength [dict get $domains clk_fabric]] on clk_fabric."

# Cut the strip into regions at the partitions' east edges
set edges {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend edges [[$inst getBBox] xMax]
  }
}
set edges [lsort -integer $edges]
proc region_of { x edges } {
  set region 0
  foreach edge $edges {
    if { $x >= $edge } {
      incr region
    }
  }
  return $region
}

# Order the core flops of two chains, each east along one band of every region and back along the next.
# Both chains then start and end at the west edge, so no scan wire runs the length of the strip.
set regions [expr { [llength $edges] + 1 }]
array set bands {}
foreach entry [dict get $domains clk_core] {
  lappend by_region([region_of [lindex $entry 1] $edges]) $entry
}
for { set region 0 } { $region < $regions } { incr region } {
  if { ![info exists by_region($region)] } {
    continue
  }
  set sorted [lsort -integer -index 2 $by_region($region)]
  set count [llength $sorted]
  for { set band 0 } { $band < 4 } { incr band } {
    set first [expr { $band * $count / 4 }]
    set last [expr { ($band + 1) * $count / 4 - 1 }]
    set bands($region,$band) [lrange $sorted $first $last]
  }
}
proc band_walk { out_band back_band regions } {
  upvar bands bands
  set walk {}
  for { set region 0 } { $region < $regions } { incr region } {
    if { [info exists bands($region,$out_band)] } {
      lappend walk {*}[lsort -integer -index 2 $bands($region,$out_band)]
    }
  }
  for { set region [expr { $regions - 1 }] } { $region >= 0 } { incr region -1 } {
    if { [info exists bands($region,$back_band)] } {
      lappend walk {*}[lsort -integer -decreasing -index 2 $bands($region,$back_band)]
    }
  }
  return $walk
}
set chains [dict create]
dict set chains 20 [band_walk 0 1 $regions]
dict set chains 21 [band_walk 2 3 $regions]

# Order the fabric flops in a snake of columns from the scan port
set fabric [lsort -integer -index 1 [dict get $domains clk_fabric]]
set column_width [ord::microns_to_dbu 4.0]
array set columns {}
foreach entry $fabric {
  lappend columns([expr { [lindex $entry 1] / $column_width }]) $entry
}
set walk {}
set upward 1
foreach column [lsort -integer [array names columns]] {
  if { $upward } {
    lappend walk {*}[lsort -integer -index 2 $columns($column)]
  } else {
    lappend walk {*}[lsort -integer -decreasing -index 2 $columns($column)]
  }
  set upward [expr { !$upward }]
}
dict set chains 22 $walk

# Give a pin a net, creating one where it has none
proc pin_net { block iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain, port to port
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
dict for {chain flops} $chains {
  if { [llength $flops] == 0 } {
    utl::error FLW 942 "Scan chain $chain has no flops."
  }

  # Keep a bridge synchronizer's first stage off the chain's end
  set last [lindex $flops end 0]
  if { [string match *_sync.stage_first* [$last getName]] } {
    set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
  }

  # Drive the first flop from the scan input
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block scan_in_$chain]
    $input connect $net
  }
  set previous $net
  foreach entry $flops {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [pin_net $block [$inst findITerm QN] [$inst getName]_scan]
  }

  # Replace the scan output's tie cell by a buffer from the last flop
  set output [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$output getNet]
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [lrange [lindex $flops end] 1 2] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "Scan chain $chain: [llength $flops] flops, from [[lindex $flops 0 0] getName] to [[lindex $flops end 0] getName]."
}
global_connect
