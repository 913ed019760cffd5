# Top timing repair after the clock tree

# Read the constraints again, so that port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Pad the spine's taps to one arrival before any repair
source $::env(LAYOUT_SCRIPTS)/top_clock_match.tcl
estimate_parasitics -placement
report_checks -path_delay max -corner slow -format end -group_path_count 5 -digits 1

# Keep the port buffers, which the repair would otherwise take out as it removes buffers
set port_buffers {}
foreach port [concat [all_inputs] [all_outputs]] {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if { [string match BUF* [get_property [get_lib_cells -of_objects $cell] name]] } {
      lappend port_buffers $cell
    }
  }
}
set_dont_touch $port_buffers
puts "Kept [llength $port_buffers] port buffers from the repair."

# Free scan_en, so that its net gets a buffer tree and the shift paths get hold repair
unset_case_analysis [get_ports scan_en]
repair_design

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "After the tree: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Find the nets of the core clock above the top's registers
set block [ord::get_db_block]
set trunk {}
set queue [list [[$block findBTerm clk_core] getNet]]
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set leaf 0
  set next {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] } {
      continue
    }
    if { [regexp {^(BUF|INV|CKINV)} [$master getName]] } {
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend next [$output getNet]
        }
      }
    } else {
      set leaf 1
    }
  }
  if { !$leaf } {
    lappend trunk $net
  }
  lappend queue {*}$next
}

# Give the trunk twice the spacing of each signal layer.
# Twice the width is not in the layers' width tables (M4 allows 0.024, then 0.12), and the router
# writes any wider rule as taper without its spacing, so the rule keeps the least width.
set tech [ord::get_db_tech]
set spacings {}
foreach name {M2 M3 M4 M5 M6 M7} {
  lappend spacings $name [ord::dbu_to_microns [expr { 2 * [[$tech findLayer $name] getSpacing] }]]
}
create_ndr -name CLOCK_TRUNK -spacing $spacings
foreach net $trunk {
  assign_ndr -ndr CLOCK_TRUNK -net [$net getName]
}
puts "Gave CLOCK_TRUNK to [llength $trunk] nets of clk_core."
