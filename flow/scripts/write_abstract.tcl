# Partition abstract views

source $::env(SCRIPTS_DIR)/util.tcl
set corner $::env(ABSTRACT_CORNER)
set out $::env(LAYOUT_LEVEL_DIR)/abstract
file mkdir $out

# Load one corner only, so that its view carries its own clock-to-output times
set key [string toupper $corner]_LIB_FILES
foreach lib $::env($key) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# Write the views from constraints without driving cells, which would add to every arc
set handle [open $::env(LAYOUT_SDC)]
set constraints [read $handle]
close $handle
set plain {}
foreach line [split $constraints "\n"] {
  if { ![regexp {^\s*set_driving_cell} $line] } {
    lappend plain $line
  }
}
set sdc $out/$::env(DESIGN_NAME)_abstract.sdc
set handle [open $sdc w]
puts $handle [join $plain "\n"]
close $handle
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Take the sign-off's parasitics where they are given, so that the view and flat timing read the same wires
if { [info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne "" } {
  file copy -force $::env(ABSTRACT_SPEF) $out/$::env(DESIGN_NAME)_$corner.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/$::env(DESIGN_NAME)_$corner.spef
}
read_spef $out/$::env(DESIGN_NAME)_$corner.spef
set_clock_latency -source 0 [all_clocks]

# Write the mean register insertion of each clock, which the top's clock spine adds to the pin's arrival
set handle [open $out/$::env(DESIGN_NAME)_${corner}_insertion.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $handle [format "%s %s %s %.2f" $::env(DESIGN_NAME) $name $corner [mean_clock_arrival $name]]
}
close $handle

# A level whose view is written from flat netlists elsewhere leaves the Liberty out here
if { ![info exists ::env(ABSTRACT_TIMING)] || $::env(ABSTRACT_TIMING) ne "no" } {
  write_timing_model -library_name $::env(DESIGN_NAME)_$corner $out/$::env(DESIGN_NAME)_$corner.lib
}
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME).lef
}
puts "Wrote the $corner view of $::env(DESIGN_NAME) to $out."
