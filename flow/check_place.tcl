source flow/settings.tcl

set mode $::env(CHECK_MODE)
set sdc constraints/vcap_$mode.sdc
set odb $build/$::env(CHECK_STAGE).odb
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# CONSTRAINTS
# Every warning or error while the constraints are read counts, since a name that matches
# nothing is only a warning to the timer.
utl::teeStringBegin
set code [catch {setup_timing $sdc} message]
set text [utl::teeStringEnd]
if {$code} {
  fail "$sdc: $message"
}
foreach line [split $text "\n"] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    fail "$sdc: $line"
  }
}

# ENDPOINTS
# Asynchronous inputs carry only a set_max_delay, which check_setup lists as a port without an
# input delay and an unconstrained endpoint. Such a name passes if a bounded path reaches it.
# Spare flops have their clock tied low. check_setup lists their clock pins as unclocked, and those
# pass.
proc bounded {direction name} {
  if {$direction eq "to"} {
    set objects [get_pins -quiet $name]
  } else {
    set objects [get_ports -quiet $name]
  }
  if {[llength $objects] == 0} {
    return 0
  }
  sta::redirect_string_begin
  report_checks -$direction $objects -path_delay max -format end
  set text [sta::redirect_string_end]
  return [regexp {\(MET\)|\(VIOLATED\)} $text]
}

if {!$code} {
  sta::redirect_string_begin
  check_setup -verbose
  set text [sta::redirect_string_end]
  set finding ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: (.*)} $line -> finding]} {
      set unbounded($finding) {}
      continue
    }
    set name [string trim $line]
    if {$finding eq "" || $name eq ""} {
      continue
    }
    if {[string match "*unconstrained endpoints*" $finding] && [bounded to $name]} {
      continue
    }
    if {[string match "*missing set_input_delay*" $finding] && [bounded from $name]} {
      continue
    }
    if {[string match "*unclocked register*" $finding] && [string match spare_*_flop_*/CLK $name]} {
      continue
    }
    lappend unbounded($finding) $name
  }
  foreach finding [array names unbounded] {
    set names $unbounded($finding)
    if {[llength $names] > 0 || ![regexp {unconstrained endpoints|missing set_input_delay|unclocked register} $finding]} {
      fail "$mode check_setup: $finding [lrange $names 0 9]"
    }
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  fail "[llength $macros] macros, not 12"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name at ($x, $y) is off the manufacturing grid"
  }
  if {$x % round(0.48 * $dbu) || $y % round(0.42 * $dbu)} {
    fail "macro $name at ($x, $y) is off the 0.48 x 0.42 um track grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# SUPPLIES
# check_power_grid sees only the pins on a net, so each cell's own supply pins are checked first.
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose] > 0} {
  fail "[llength $loose] supply pins off VDD and VSS: [lrange $loose 0 9]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/check_place_$net.rpt} message]} {
    fail "check_power_grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  puts "check_place $mode on $odb: [llength $failures] failures"
  exit 1
}
puts "check_place $mode on $odb: clean"
