# CLOCK ARRIVALS
proc output_net {inst} {
  return [[$inst findITerm X] getNet]
}

# The late rising core_clk arrival at a pin, for each corner.
proc corner_arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> corner]} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
      dict set found $corner $time
    }
  }
  $paths finish
  return $found
}

# The property query brings arrivals up to date after an edit, which the path iterator alone
# does not.
proc pin_arrivals {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
  return [corner_arrivals [sta::find_pin $pin_name]]
}

proc branch_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend pins {*}[branch_pins [output_net $inst]]
    } else {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

proc mean_arrivals {pins} {
  set sums {}
  foreach corner $::clock_corners {
    dict set sums $corner 0.0
  }
  foreach pin $pins {
    dict for {corner time} [pin_arrivals $pin] {
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $pins]}}]
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property [get_pins $pin] slew_max_rise])}]
  }
  return $worst
}

proc sample {pins} {
  set step [expr {max(1, [llength $pins] / 40)}]
  set picked {}
  for {set index 0} {$index < [llength $pins]} {incr index $step} {
    lappend picked [lindex $pins $index]
  }
  return $picked
}

# Each entry is an instance and its members, each member a list of pins and a lead.
# On global routes the parasitics are estimated once before the first call, since a second
# estimate after an edit outside an incremental route stops with EST-0104.
proc refresh_parasitics {} {
  estimate_parasitics -$::clock_estimate
}

# Trying a master on a cell leaves the nets on that cell without their wire parasitics until the
# next estimate, and a full estimate for each trial would take hours. So every cell of the pass is
# first swapped out and back, and the register mean is taken in that state, the one in which the
# trials are timed. With 138 gated branches the difference was up to 0.09 ns at the slow corner.
proc size_by_arrival {entries masters slew_limit} {
  refresh_parasitics
  foreach entry $entries {
    set name [[lindex $entry 0] getName]
    set master [[[lindex $entry 0] getMaster] getName]
    replace_cell [get_cells $name] [expr {$master eq [lindex $masters 0] ? [lindex $masters 1] : [lindex $masters 0]}]
    replace_cell [get_cells $name] $master
  }
  set register_mean [mean_arrivals $::target_pins]
  set resized {}
  set over 0
  foreach entry $entries {
    lassign $entry inst members
    set name [$inst getName]
    set best ""
    set step 0
    foreach master $masters {
      replace_cell [get_cells $name] $master
      set cost [expr {0.005 * $step}]
      foreach corner $::clock_corners {
        set sum 0.0
        foreach member $members {
          lassign $member pins lead
          set mean [mean_arrivals $pins]
          set sum [expr {$sum + [dict get $mean $corner] - [dict get $register_mean $corner] + [dict get $lead $corner]}]
        }
        set cost [expr {max($cost, abs($sum / [llength $members]) + 0.005 * $step)}]
      }
      set slew 0.0
      if {$slew_limit > 0} {
        set slew [worst_slew [lindex $members 0 0]]
        if {$slew > $slew_limit} {
          set cost [expr {$cost + 1.0 + $slew}]
        }
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $master $slew]
      }
      incr step
    }
    replace_cell [get_cells $name] [lindex $best 1]
    dict incr resized [lindex $best 1]
    if {$slew_limit > 0 && [lindex $best 2] > $slew_limit} {
      puts [format "%s: slew %.3f ns at its registers with %s" $name [lindex $best 2] [lindex $best 1]]
      incr over
    }
  }
  if {$over} {
    error "$over cells keep a slew over $slew_limit ns at their registers"
  }
  refresh_parasitics
  return $resized
}
