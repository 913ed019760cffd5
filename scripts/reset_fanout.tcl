# Fan-out of the reset synchronizers

set top $::env(FANOUT_TOP)
foreach lib $::env(FANOUT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FANOUT_NETLISTS) {
  read_verilog $netlist
  puts "reset_fanout: read $netlist"
}
link_design $top

# List the register inputs that each synchronizer output reaches through logic
set failed 0
foreach pattern $::env(FANOUT_SYNCHRONIZERS) {
  set outputs [get_pins -quiet $pattern]
  if { [llength $outputs] == 0 } {
    puts "reset_fanout: FAIL: no pin matches $pattern"
    incr failed
    continue
  }
  foreach output $outputs {
    set endpoints [get_fanout -from $output -endpoints_only -flat]
    set names {}
    foreach endpoint $endpoints {
      lappend names [get_full_name $endpoint]
    }
    set cells [get_fanout -from $output -flat -only_cells]
    puts [format "reset_fanout: %s: %d register inputs through %d cells" [get_full_name $output] \
      [llength $names] [llength $cells]]
    foreach name [lsort $names] {
      puts "reset_fanout:   $name"
    }
  }
}
exit [expr { $failed > 0 }]
