# Standalone constraints of the strip

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set source_sdc $::env(FLAT_SDC)
set out $::env(HANDOFF_SDC)
puts "handoff_sdc: $mode at $corner from $source_sdc"

# Fail on any input that is missing
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $source_sdc]
foreach {path spef} $::env(FLAT_SPEFS) {
  lappend inputs $spef
}
foreach input $inputs {
  if { ![file readable $input] } {
    puts "handoff_sdc: FAIL: $mode $corner: cannot read $input"
    exit 1
  }
}

# Read the levels and their parasitics as flat timing does, since the reference pins follow the arrivals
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

# Record every constraint command given at the top level, with the comment above it. Commands that
# the sign-off's helper gives from inside its procedures are left out, since they only prepare its search.
set recorded {}
set pending_comment {}
set constraint_commands {
  create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check set_clock_groups
  set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_disable_timing
  set_driving_cell set_false_path set_fanout_load set_input_delay set_input_transition set_load
  set_logic_dc set_logic_one set_logic_zero set_max_capacitance set_max_delay set_max_fanout
  set_max_transition set_min_delay set_multicycle_path set_output_delay set_propagated_clock set_sense
  set_timing_derate
}
foreach command $constraint_commands {
  if { [info commands ::$command] eq "" } {
    continue
  }
  rename ::$command ::handoff_original_$command
  proc ::$command { args } [string map [list COMMAND $command] {
    if { [info level] == 1 } {
      lappend ::recorded [list $::pending_comment COMMAND $args]
      set ::pending_comment {}
    }
    uplevel 1 [list ::handoff_original_COMMAND {*}$args]
  }]
}

# Give the objects of one argument by name, or the argument itself
proc object_query { word command } {
  if { [llength $word] == 0 || ![regexp {^_[0-9a-f]+_p_[A-Za-z]+$} [lindex $word 0]] } {
    return $word
  }
  set types {}
  set names {}
  foreach object $word {
    if { ![regexp {^_[0-9a-f]+_p_([A-Za-z]+)$} $object -> type] } {
      error "a list that mixes objects and words in $command"
    }
    lappend types $type
    switch $type {
      Clock { lappend names [get_name $object] }
      LibertyCell { lappend names [[$object liberty_library] name]/[get_name $object] }
      Port - Pin - Instance - Net { lappend names [get_full_name $object] }
      default { error "objects of type $type in $command" }
    }
  }
  set types [lsort -unique $types]
  if { [llength $types] > 1 } {
    error "objects of types $types in one argument of $command"
  }
  set names [lsort -dictionary $names]

  # Name a whole set by its command, except in port delays, whose ports are listed one by one
  if { $command ni {set_input_delay set_output_delay} } {
    foreach {whole type} {all_inputs Port all_outputs Port all_clocks Clock} {
      if { $type eq $types } {
        set every [lsort -dictionary [lmap object [$whole] { expr { $type eq "Clock" ? [get_name $object] : [get_full_name $object] } }]]
        if { $every eq $names } {
          return "\[$whole\]"
        }
      }
    }
  }
  set query [dict get {Clock get_clocks LibertyCell get_lib_cells Port get_ports Pin get_pins Instance get_cells Net get_nets} $types]
  set text "\[$query \{"
  set width [string length $text]
  set first 1
  foreach name $names {
    if { !$first && $width + [string length $name] > 100 } {
      append text " \\\n    "
      set width 4
    } elseif { !$first } {
      append text " "
      incr width
    }
    append text $name
    incr width [string length $name]
    set first 0
  }
  return "$text\}\]"
}

# Evaluate the implementation's constraints one command at a time, keeping the comment block right
# above each command. A block followed by a blank line, as the title, is left out.
set ::clock_tree_built 1
set handle [open $source_sdc]
set text [read $handle]
close $handle
set command {}
set block {}
foreach line [split $text "\n"] {
  if { $command eq "" } {
    if { [regexp {^\s*#(.*)$} $line -> words] } {
      lappend block "#$words"
      continue
    }
    if { [string trim $line] eq "" } {
      set block {}
      continue
    }
    if { [llength $block] > 0 } {
      set pending_comment $block
      set block {}
    }
  }
  append command $line "\n"
  if { [info complete $command] } {
    if { [catch { uplevel #0 $command } message] } {
      puts "handoff_sdc: FAIL: $mode $corner: $message"
      exit 1
    }
    set command {}
  }
}

# Add what flat timing sets after the constraints
set pending_comment {"# Clocks through the routed tree"}
set_propagated_clock [all_clocks]
set memories [get_lib_cells -quiet -filter "is_memory == 1" */*]
if { [llength $memories] == 0 } {
  puts "handoff_sdc: FAIL: $mode $corner: no memory model read"
  exit 1
}
set pending_comment {"# Memories derated by a further 10%, because their models are typical only"}
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# Write the recorded commands with their objects by name
set corner_name [dict get {slow SS fast FF typical TT} $corner]
set handle [open $out w]
puts $handle "# Strip top, [dict get {func functional shift {scan shift}} $mode] mode at $corner_name"
puts $handle "# Generated by scripts/handoff_sdc.tcl from [file tail $source_sdc] and the routed layout."
puts $handle "# Times are in ps and capacitances in fF. Every port delay counts from the named register clock"
puts $handle "# pin nearest the mean arrival of its clock at $corner_name, so each corner has its own file."
set delays 0
set references {}
foreach entry $recorded {
  lassign $entry comment command arguments
  if { [llength $comment] > 0 } {
    puts $handle ""
    puts $handle [join $comment "\n"]
  }
  set words [list $command]
  set next ""
  foreach argument $arguments {
    if { [catch { object_query $argument $command } word] } {
      puts "handoff_sdc: FAIL: $mode $corner: $word"
      exit 1
    }
    if { $next eq "-reference_pin" } {
      dict set references $word 1
    }
    if { $word eq $argument && ([string first " " $word] >= 0 || $word eq "") } {
      set word "\{$word\}"
    }
    lappend words $word
    set next $argument
  }
  if { $command in {set_input_delay set_output_delay} } {
    incr delays
  }
  puts $handle [join $words " "]
}
close $handle
puts "handoff_sdc: $mode $corner: [llength $recorded] commands, $delays port delays, reference pins [join [dict keys $references] {, }]"
puts "handoff_sdc: $mode $corner: wrote $out"
