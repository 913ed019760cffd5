# Clock tap matching

set block [ord::get_db_block]
set corner $::env(CLOCK_MATCH_CORNER)
set clock_name $::env(CLOCK_SPINE_CLOCK)

# Read each partition's mean register insertion, which its view writes beside the Liberty
array set ::insertion {}
foreach file $::env(CLOCK_VIEW_INSERTION) {
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if { [llength $line] == 4 } {
      lassign $line master clock view_corner value
      set ::insertion($master,$clock,$view_corner) $value
    }
  }
  close $handle
}

# Mean of the early and late clock arrival at a pin, in ps, at one corner
proc clock_arrival { pin corner clock } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if { ![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late] } {
    utl::error FLW 962 "No rising $clock arrival at [get_full_name $pin] at $corner."
  }
  return [expr { ($early + $late) / 2.0 }]
}

# Find the sinks under a tap, through the tree's buffers
proc tap_sinks { block tap } {
  set sinks {}
  set queue [list [[[$block findInst $tap] findITerm Y] getNet]]
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if { ![$master isBlock] && [regexp {^(BUF|INV|CKINV)} [$master getName]] } {
        lappend queue [[[$iterm getInst] findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Give the arrival of a tap's registers: a partition's pin plus its view's insertion, or the mean over
# the clock pins of a group's registers
proc tap_arrival { block tap corner clock } {
  set times {}
  foreach iterm [tap_sinks $block $tap] {
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if { [[$inst getMaster] isBlock] } {
      set key [[$inst getMaster] getName],$clock,$corner
      if { ![info exists ::insertion($key)] } {
        utl::error FLW 963 "No view insertion for $key."
      }
      return [expr { [clock_arrival $pin $corner $clock] + $::insertion($key) }]
    }
    lappend times [clock_arrival $pin $corner $clock]
  }
  if { [llength $times] == 0 } {
    utl::error FLW 964 "Clock tap $tap has no sinks."
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

# Insert a delay buffer right ahead of a tap
proc add_pad { block master tap } {
  set inst [$block findInst $tap]
  set input [$inst findITerm A]
  set feed [$input getNet]
  set index 0
  while { [$block findInst ${tap}_pad_$index] != "NULL" } {
    incr index
  }
  set pad [odb::dbInst_create $block $master ${tap}_pad_$index]
  set net [odb::dbNet_create $block ${tap}_pad_${index}_out]
  $net setSigType CLOCK
  $input disconnect
  [$pad findITerm A] connect $feed
  [$pad findITerm Y] connect $net
  $input connect $net
  lassign [$inst getLocation] x y
  $pad setOrient [$inst getOrient]
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
}

# Take out one delay buffer of a kind from ahead of a tap
proc remove_pad { block tap master } {
  foreach pad [$block getInsts] {
    if { ![string match ${tap}_pad_* [$pad getName]] || [[$pad getMaster] getName] ne $master } {
      continue
    }
    set feed [[$pad findITerm A] getNet]
    set net [[$pad findITerm Y] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] != $pad } {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $pad
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $feed
    }
    odb::dbNet_destroy $net
    return 1
  }
  return 0
}

# Measure the mean delay of each kind of pad at a corner, from the pads in place
proc pad_delays { block kinds corner clock defaults } {
  set found [dict create]
  foreach pad [$block getInsts] {
    set master [[$pad getMaster] getName]
    if { ![regexp {^clock_(tap|group)_.*_pad_[0-9]+$} [$pad getName]] || $master ni $kinds } {
      continue
    }
    set name [$pad getName]
    dict lappend found $master [expr { [clock_arrival [get_pins $name/Y] $corner $clock] -
                                       [clock_arrival [get_pins $name/A] $corner $clock] }]
  }
  set delays [dict create]
  foreach kind $kinds {
    if { [dict exists $found $kind] } {
      set values [dict get $found $kind]
      dict set delays $kind [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
    } else {
      dict set delays $kind [dict get $defaults $kind $corner]
    }
  }
  return $delays
}

# Pad every tap to the arrival of the latest tap, which gets no pad. The pads are of two kinds whose ratios
# of fast to slow delay bracket the spine's, so that a mix of them matches a tap at both corners. Each pass
# sets a tap's counts where the larger of its errors at the two corners is least.
set corners [list $corner $::env(CLOCK_CHECK_CORNER)]
set kinds {}
set defaults [dict create]
foreach {kind slow fast} $::env(CLOCK_PADS) {
  lappend kinds $kind
  dict set defaults $kind [lindex $corners 0] $slow
  dict set defaults $kind [lindex $corners 1] $fast
}
set masters [dict create]
foreach kind $kinds {
  dict set masters $kind [[ord::get_db] findMaster $kind]
}
set pads [dict create]
foreach tap $::clock_spine_taps {
  foreach kind $kinds {
    dict set pads $tap $kind 0
  }
}
set reference ""
set limit $::env(CLOCK_PAD_LIMIT)
for { set pass 1 } { $pass <= 6 } { incr pass } {
  estimate_parasitics -placement
  set arrivals [dict create]
  foreach tap $::clock_spine_taps {
    foreach view $corners {
      dict set arrivals $tap $view [tap_arrival $block $tap $view $clock_name]
    }
  }
  if { $reference eq "" } {
    set reference [lindex $::clock_spine_taps 0]
    foreach tap $::clock_spine_taps {
      if { [dict get $arrivals $tap $corner] > [dict get $arrivals $reference $corner] } {
        set reference $tap
      }
    }
  }
  set delays [dict create]
  foreach view $corners {
    dict set delays $view [pad_delays $block $kinds $view $clock_name $defaults]
  }
  set changed 0
  set worst 0.0
  lassign $kinds first second
  foreach tap $::clock_spine_taps {
    set now_first [dict get $pads $tap $first]
    set now_second [dict get $pads $tap $second]
    set best [list $now_first $now_second]
    set best_error ""
    for { set count_first 0 } { $count_first <= $limit } { incr count_first } {
      for { set count_second 0 } { $count_second <= $limit } { incr count_second } {
        set error 0.0
        foreach view $corners {
          set moved [expr { [dict get $arrivals $tap $view] +
            ($count_first - $now_first) * [dict get $delays $view $first] +
            ($count_second - $now_second) * [dict get $delays $view $second] }]
          set error [expr { max($error, abs($moved - [dict get $arrivals $reference $view])) }]
        }
        if { $best_error eq "" || $error < $best_error - 0.5 } {
          set best [list $count_first $count_second]
          set best_error $error
        }
      }
    }
    set worst [expr { max($worst, $best_error) }]
    foreach kind $kinds count $best {
      for { set now [dict get $pads $tap $kind] } { $now < $count } { incr now } {
        add_pad $block [dict get $masters $kind] $tap
        incr changed
      }
      for { set now [dict get $pads $tap $kind] } { $now > $count } { incr now -1 } {
        remove_pad $block $tap $kind
        incr changed
      }
      dict set pads $tap $kind $count
    }
  }
  puts [format "Clock match pass %d: reference %s at %.1f ps (%s) and %.1f ps (%s), %d pads changed, %.1f ps left." \
    $pass $reference [dict get $arrivals $reference $corner] $corner [dict get $arrivals $reference [lindex $corners 1]] \
    [lindex $corners 1] $changed $worst]
  if { $changed == 0 } {
    break
  }
  detailed_placement
}

# Trim each tap by its own size, where the larger error of the two corners is least
set sizes {}
foreach name $::env(CLOCK_TAP_SIZES) {
  lappend sizes [[ord::get_db] findMaster $name]
}
set worst 0.0
foreach tap $::clock_spine_taps {
  set inst [$block findInst $tap]
  set best [$inst getMaster]
  set best_error ""
  foreach master $sizes {
    $inst swapMaster $master
    set error 0.0
    foreach view $corners {
      set error [expr { max($error, abs([tap_arrival $block $tap $view $clock_name] - [dict get $arrivals $reference $view])) }]
    }
    if { $best_error eq "" || $error < $best_error } {
      set best $master
      set best_error $error
    }
  }
  $inst swapMaster $best
  set worst [expr { max($worst, $best_error) }]
}
puts [format "Clock match trim: %.1f ps left." $worst]

# Hold the spine, taps and pads where they are, so that later legalization keeps the match
detailed_placement
set held 0
foreach inst [$block getInsts] {
  if { [regexp {^clock_(feeder|spine|tap|group)_} [$inst getName]] } {
    $inst setPlacementStatus FIRM
    incr held
  }
}
puts "Clock match: held $held spine, tap and pad buffers in place."

# Report each tap's pads and arrival at both corners
estimate_parasitics -placement
set report [open $::env(REPORTS_DIR)/clock_taps.txt w]
puts $report [format "%-28s %-20s %9s %10s %10s" tap size pads $corner\(ps\) [lindex $corners 1]\(ps\)]
foreach tap $::clock_spine_taps {
  set line [format "%-28s %-20s %9s %10.1f %10.1f" $tap [[[$block findInst $tap] getMaster] getName] \
    [join [lmap kind $kinds { dict get $pads $tap $kind }] +] [tap_arrival $block $tap $corner $clock_name] \
    [tap_arrival $block $tap [lindex $corners 1] $clock_name]]
  puts $report $line
  puts "Clock match: $line"
}
close $report
