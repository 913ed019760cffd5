# Timing view of the strip, written from the flat netlists of all three levels and the sign-off's
# parasitics of one corner, so that the view's arcs run through the partitions' own cells and wires
# rather than through the partitions' views. One corner a session.

set corner $::env(FLAT_CORNER)
set out $::env(VIEW_OUT)
puts "strip_view: $corner"

# Fail on any input that is missing
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC)]
foreach {path spef} $::env(FLAT_SPEFS) {
  lappend inputs $spef
}
foreach input $inputs {
  if { ![file readable $input] } {
    puts "strip_view: FAIL: $corner: cannot read $input"
    exit 1
  }
}

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)
foreach {path spef} $::env(FLAT_SPEFS) {
  if { $path eq "-" } {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# The mode's constraints without driving cells, which would add the driver's delay to every arc
set handle [open $::env(FLAT_SDC)]
set plain {}
foreach line [split [read $handle] "\n"] {
  if { ![regexp {^\s*set_driving_cell} $line] } {
    lappend plain $line
  }
}
close $handle
file mkdir [file dirname $out]
set sdc [file rootname $out].sdc
set handle [open $sdc w]
puts $handle [join $plain "\n"]
close $handle
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The annotation of every net, for the record
report_parasitic_annotation -report_unannotated > [file rootname $out]_annotation.rpt

# The view holds no derates, so the memories' extra 10% in flat timing would be lost on any port path
# that leaves a memory: there must be none
set memories [get_lib_cells -quiet -filter "is_memory == 1" */*]
set instances {}
foreach memory $memories {
  set instances [concat $instances [get_cells -quiet -hierarchical -filter "ref_name == [get_name $memory]"]]
}
if { [llength $instances] == 0 } {
  puts "strip_view: FAIL: $corner: no memory instance found"
  exit 1
}
# Derate the memories by 10%, as flat timing does, for the view's minimum period
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set leaving [find_timing_paths -from $instances -unconstrained -path_delay max -group_path_count 10]
if { [llength $leaving] == 0 } {
  puts "strip_view: FAIL: $corner: no path leaves a memory, so the search below cannot be trusted"
  exit 1
}
set through [find_timing_paths -from $instances -to [all_outputs] -unconstrained -path_delay min_max]
puts "strip_view: $corner: [llength $instances] memories, [llength $leaving] of their worst paths found, [llength $through] paths from a memory to an output port"
if { [llength $through] > 0 } {
  puts "strip_view: FAIL: $corner: a port path leaves a memory, whose derate the view would drop"
  exit 1
}

write_timing_model -library_name $::env(FLAT_TOP)_$corner $out
if { ![file exists $out] || [file size $out] == 0 } {
  puts "strip_view: FAIL: $corner: no view written"
  exit 1
}
puts "strip_view: $corner: wrote $out"
