# Standalone constraints of the strip

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set source_sdc $::env(FLAT_SDC)
set out $::env(HANDOFF_SDC)
set hold_guard $::env(HANDOFF_HOLD_GUARD)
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

  # Name a whole set of ports by its command, except in port delays, whose ports are listed one by one.
  # Clocks are always named, since all_clocks would take in the file's virtual clocks.
  if { $command ni {set_input_delay set_output_delay} } {
    foreach whole {all_inputs all_outputs} {
      if { $types eq "Port" } {
        set every [lsort -dictionary [lmap object [$whole] { get_full_name $object }]]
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

# Take each reference pin's clock arrival, early and late, from the port delays that name one
proc as_clock { word } {
  return [expr { [regexp {_p_Clock$} $word] ? $word : [get_clocks $word] }]
}
proc as_pin { word } {
  return [expr { [regexp {_p_Pin$} $word] ? $word : [get_pins $word] }]
}
set references {}
foreach entry $recorded {
  lassign $entry comment command arguments
  if { $command ni {set_input_delay set_output_delay} } {
    continue
  }
  set clock [as_clock [lindex $arguments [expr { [lsearch -exact $arguments -clock] + 1 }]]]
  set at [lsearch -exact $arguments -reference_pin]
  if { $at < 0 } {
    continue
  }
  set pin [as_pin [lindex $arguments [expr { $at + 1 }]]]
  set name [get_name $clock]
  if { [dict exists $references $name] && [dict get $references $name pin] ne [get_full_name $pin] } {
    puts "handoff_sdc: FAIL: $mode $corner: $name has two reference pins"
    exit 1
  }
  set waveform [lmap edge [$clock waveform] { sta::time_sta_ui $edge }]
  dict set references $name pin [get_full_name $pin]
  dict set references $name early [format %.2f [expr { [get_property $pin arrival_min_rise] - [lindex $waveform 0] }]]
  dict set references $name late [format %.2f [expr { [get_property $pin arrival_max_rise] - [lindex $waveform 0] }]]
  dict set references $name period [sta::time_sta_ui [$clock period]]
  dict set references $name waveform $waveform
}

# Find the least reconvergence credit on the output paths of each referenced clock. Flat timing
# credits an output path with the clock path that its register shares with the reference pin, and
# an input path with none.
dict for {name reference} $references {
  set outputs {}
  foreach entry $recorded {
    lassign $entry comment command arguments
    if { $command eq "set_output_delay" && [lsearch -exact $arguments -reference_pin] >= 0
         && [get_name [as_clock [lindex $arguments [expr { [lsearch -exact $arguments -clock] + 1 }]]]] eq $name } {
      lappend outputs {*}[lindex $arguments end]
    }
  }
  foreach {check delay} {setup max hold min} {
    set credit ""
    set count 0
    if { [llength $outputs] > 0 } {
      foreach path [find_timing_paths -path_delay $delay -to $outputs -group_path_count 100000 -endpoint_path_count 20] {
        set value [expr { abs([sta::time_sta_ui [$path check_crpr]]) }]
        if { $credit eq "" || $value < $credit } {
          set credit $value
        }
        incr count
      }
    }
    if { $credit eq "" } {
      set credit 0.0
    }
    dict set references $name $check [format %.2f $credit]
    puts [format "handoff_sdc: %s %s: %s reference %.2f ps early, %.2f ps late at %s, least %s credit %.2f ps on %d output paths" \
      $mode $corner $name [dict get $reference early] [dict get $reference late] [dict get $reference pin] $check $credit $count]
  }
}

# Give a time with at most two decimals
proc number { value } {
  set text [format "%.2f" $value]
  regsub {\.?0+$} $text {} text
  return $text
}

# Write every command on the objects by name, the port delays on virtual clocks
proc write_command { handle command arguments } {
  global mode corner
  set words [list $command]
  set next ""
  set skip 0
  foreach argument $arguments {
    if { $skip } {
      set skip 0
      set next $argument
      continue
    }
    if { $argument eq "-reference_pin" } {
      set skip 1
      set next $argument
      continue
    }
    if { [catch { object_query $argument $command } word] } {
      puts "handoff_sdc: FAIL: $mode $corner: $word"
      exit 1
    }
    if { $next eq "-clock" && $command in {set_input_delay set_output_delay} && [lsearch -exact $arguments -reference_pin] >= 0 } {
      set name [get_name [as_clock $argument]]
      set word [expr { $command eq "set_input_delay" ? "${name}_launch" : "${name}_capture" }]
    }
    if { $word eq $argument && ([string first " " $word] >= 0 || $word eq "") } {
      set word "\{$word\}"
    }
    lappend words $word
    set next $argument
  }
  puts $handle [join $words " "]
}

# Write a comment wrapped at 100 columns
proc write_comment { handle text } {
  set line "#"
  foreach word [regexp -all -inline {\S+} $text] {
    if { [string length $line] + 1 + [string length $word] > 100 && $line ne "#" } {
      puts $handle $line
      set line "#"
    }
    append line " " $word
  }
  puts $handle $line
}

# Write the virtual clocks of the outside registers, which stand for the reference pins
proc write_outside_clocks { handle } {
  global recorded references corner_name hold_guard
  dict for {name reference} $references {
    dict with reference {}
    set clocks [list ${name}_launch ${name}_capture]
    puts $handle ""
    puts $handle "# Outside registers on $name"
    set capture "[number $setup] ps later early and [number $hold] ps sooner late"
    if { [number $setup] eq [number $hold] } {
      set capture "[number $setup] ps later early and as much sooner late"
    }
    write_comment $handle "A port delay counts from the arrival of $name at $pin, the top register nearest\
      the mean arrival, which is [number $early] ps early and [number $late] ps late at $corner_name. The inputs\
      launch on ${name}_launch, whose source latencies are these arrivals. The outputs are captured on\
      ${name}_capture, whose latencies are $capture. That is the least clock reconvergence credit of any\
      output path of $name in flat timing, which credits an output path with the clock path that its register\
      shares with the reference pin, and an input path with none. A virtual clock has no clock path that a\
      tool could credit, so the credit is folded into its latencies."
    set waveform [lmap edge $waveform { number $edge }]
    foreach clock $clocks {
      if { $waveform eq [list 0 [number [expr { $period / 2.0 }]]] } {
        puts $handle "create_clock -name $clock -period [number $period]"
      } else {
        puts $handle "create_clock -name $clock -period [number $period] -waveform \{$waveform\}"
      }
    }
    puts $handle "set_clock_latency -source -early [number $early] \[get_clocks \{${name}_launch\}\]"
    puts $handle "set_clock_latency -source -late [number $late] \[get_clocks \{${name}_launch\}\]"
    puts $handle "set_clock_latency -source -early [number [expr { $early + $setup }]] \[get_clocks \{${name}_capture\}\]"
    puts $handle "set_clock_latency -source -late [number [expr { $late - $hold }]] \[get_clocks \{${name}_capture\}\]"

    # Copy the clock's own uncertainty, since a port path takes that of its capturing clock
    set hold_uncertainty ""
    foreach entry $recorded {
      lassign $entry comment command arguments
      set object [lindex $arguments end]
      if { $command eq "set_clock_uncertainty" && [regexp {_p_Clock$} [lindex $object 0]]
           && [lmap clock $object { get_name $clock }] eq [list $name] } {
        puts $handle "set_clock_uncertainty [join [lrange $arguments 0 end-1] { }] \[get_clocks \{$clocks\}\]"
        if { [lindex $arguments 0] eq "-hold" } {
          set hold_uncertainty [lindex $arguments 1]
        }
      }
    }

    # Widen the hold check of the input paths by the guard
    if { $hold_guard > 0 } {
      if { $hold_uncertainty eq "" } {
        puts "handoff_sdc: FAIL: $name has no hold uncertainty of its own to widen"
        exit 1
      }
      write_comment $handle "The input paths of $name take [number $hold_guard] ps more hold uncertainty than the\
        clock's own, because timers differ on the early delay of a gate whose inputs switch together. The timer\
        of flat timing lowers that delay and a plain OpenSTA does not, so OpenSTA would otherwise read more hold\
        slack than flat timing at some inputs."
      puts $handle "set_clock_uncertainty -hold [number [expr { $hold_uncertainty + $hold_guard }]]\
        -from \[get_clocks \{${name}_launch\}\] -to \[get_clocks \{$name\}\]"
    }
  }
}

# Write the recorded commands, the outside clocks ahead of the first port delay
set corner_name [dict get {slow SS fast FF typical TT} $corner]
set handle [open $out w]
puts $handle "# Generated by scripts/handoff_sdc.tcl from [file tail $source_sdc] and the routed layout (make handoff-sdc)"
puts $handle "# Strip top, [dict get {func functional shift {scan shift}} $mode] mode at $corner_name"
puts $handle "# Times are in ps and capacitances in fF. Every port delay counts from a virtual clock whose latencies"
puts $handle "# are the arrival of its clock at $corner_name, so each corner has its own file."
set delays 0
set outside_written 0
foreach entry $recorded {
  lassign $entry comment command arguments
  if { $command in {set_input_delay set_output_delay} } {
    if { !$outside_written } {
      write_outside_clocks $handle
      set outside_written 1
    }
    incr delays
  }
  if { [llength $comment] > 0 } {
    puts $handle ""
    puts $handle [join $comment "\n"]
  }
  write_command $handle $command $arguments
}
close $handle
puts "handoff_sdc: $mode $corner: [llength $recorded] commands, $delays port delays, virtual clocks for [join [dict keys $references] {, }]"
puts "handoff_sdc: $mode $corner: wrote $out"

# In the scan shift mode, a file that holds every clock gate's SE at 0, for timers that pass no rising
# edge through a clock gate whose SE is held at 1; the gate's clock arc then times as in the functional
# mode, and its ENA stays free
if { [info exists ::env(HANDOFF_GATES_SDC)] && $::env(HANDOFF_GATES_SDC) ne "" } {
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  if { [llength $gates] == 0 } {
    puts "handoff_sdc: FAIL: $mode $corner: no clock gate found"
    exit 1
  }
  set names [lsort [lmap gate $gates { get_full_name $gate }]]
  set handle [open $::env(HANDOFF_GATES_SDC) w]
  puts $handle "# Generated by scripts/handoff_sdc.tcl from the strip's netlists (make handoff-sdc)"
  puts $handle "# Strip top, scan shift mode, every corner. Read it after huia_acc_shift_CORNER.sdc in a timer that"
  puts $handle "# passes no rising edge through a clock gate whose SE is held at 1, as a plain OpenSTA 3.1.0 does with"
  puts $handle "# ICGx1_ASAP7_75t_R. It holds the SE of the strip's [llength $names] clock gates at 0, so that each gate's clock"
  puts $handle "# arc times as in the functional mode, and leaves ENA free. A timer that passes the edge needs no such file."
  puts $handle "set_case_analysis 0 \[get_pins \{[join [lmap name $names { string cat $name /SE }] " \\\n    "]\}\]"
  close $handle
  puts "handoff_sdc: $mode $corner: [llength $names] clock gates' SE held at 0 in $::env(HANDOFF_GATES_SDC)"
}

