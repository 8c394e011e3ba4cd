# Sign-off extracts with the kit's rules and times the slow corner with 12 % more wire
# capacitance and the fast corner with 12 % less. The platform's estimates per layer are scaled
# alike, and so is every SPEF that the flow writes for a corner.
set corner_cap_scale {slow 1.12 fast 0.88}

# The platform estimates a clock wire at 2.49 ohm/um, a mix near Metal2. The tree's nets are
# routed on Metal3 to Metal5, and on run16's global routes the wires above the leaves ran
# horizontally on Metal3 (87 %) and Metal5 (13 %) and vertically on Metal4, which gives
# 1.43 ohm/um and 0.170 fF/um across and 0.63 ohm/um and 0.166 fF/um up and down. With the
# platform's figure the long wires of the gated branches were timed slow at placement, hooked
# too high in the tree and landed up to 0.36 ns early once routed.
set clock_wire_rc {h_resistance 1.43e-3 h_capacitance 1.70e-4 v_resistance 6.31e-4 v_capacitance 1.66e-4}

# A corner named "" sets the estimates of a session that defines no corners.
proc set_corner_rc {scales} {
  set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  foreach line $lines {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
      continue
    }
    dict for {corner scale} $scales {
      set scaled {}
      set next_is_cap 0
      foreach word $arguments {
        if {$next_is_cap} {
          set word [expr {$word * $scale}]
        }
        set next_is_cap [expr {$word eq "-capacitance"}]
        lappend scaled $word
      }
      if {$corner ne ""} {
        lappend scaled -corner $corner
      }
      $command {*}$scaled
    }
  }
  dict for {corner scale} $scales {
    set arguments {}
    dict for {key value} $::clock_wire_rc {
      lappend arguments -$key [expr {[string match *capacitance $key] ? $value * $scale : $value}]
    }
    if {$corner ne ""} {
      lappend arguments -corner $corner
    }
    set_wire_rc -clock {*}$arguments
  }
}

# A SPEF for a corner is the nominal extraction with its capacitance unit scaled.
proc write_corner_spef {nominal corner target} {
  set scale [dict get $::corner_cap_scale $corner]
  set in [open $nominal]
  set out [open $target w]
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> unit name]} {
      puts $out [format "*C_UNIT %g %s" [expr {$unit * $scale}] $name]
      break
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
}
