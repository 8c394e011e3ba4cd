source flow/settings.tcl
set ::clock_tree_built 1
set from $::env(ECO_FROM)
set to $::env(ECO_TO)
load_stage $from
set block [ord::get_db_block]

# GUIDES AND EXTRACTED WIRES
# The antenna repair of the route stage left guides that no longer reach every pin of its nets,
# on which the repair stops (RSZ-0074), so every net gets new guides first. The extracted wires
# then time every net that the ECO does not touch.
remove_fillers
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal $routing_layers -clock Metal3-Metal5
global_route -congestion_report_file $reports/congestion_$to.rpt
foreach corner {slow fast} {
  read_spef -corner $corner $build/$from.$corner.spef
}

proc report_slack {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  puts [format "%s: setup wns %.3f ns, tns %.3f ns (slow), hold wns %.3f ns, tns %.3f ns (fast)" $label \
    [expr {[sta::worst_slack_scene $slow max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
    [expr {[sta::worst_slack_scene $fast min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e9}]]
}
report_slack "routed"

# CELLS BEFORE THE ECO
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}
set before [cell_state]
global_route -start_incremental

# SRAM CLOCK PINS
# The macro clock pins are placed in their window at the tree stage on placement estimates, and
# routing leaves them up to 0.2 ns off that aim. Here each pin's lead on the register mean is
# read from the routed layout, one corner a session (ECO_TREE_CSVS), and a pin within
# $macro_margin ns of either edge of the window at either corner gets its driving buffer resized.
# One stage of the tree is 0.22 to 0.35 ns at the slow corner, too coarse to move a pin to
# another net. The driver's leaves move with it, so a size that would push the skew or the
# insertion delay near its limit, or the slew at its pins over the tree's bound, is not taken.
# The shifts are timed here with both corners loaded, which agrees with the single-corner
# sessions on these ungated nets.
source flow/clock_timing.tcl
set macro_window 0.3
set macro_margin 0.05
set skew_guard 0.57
set insertion_guard 2.95
set macro_slew_ns 0.20
set_propagated_clock [all_clocks]

proc read_tree_csv {path} {
  set rows {}
  set handle [open $path]
  gets $handle header
  if {$header ne "clock,pin,kind,arrival_ns"} {
    error "$path: header is '$header'"
  }
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] clock pin kind arrival
    if {$clock eq "core_clk"} {
      lappend rows $pin $kind $arrival
    }
  }
  close $handle
  return $rows
}

set tree_csvs $::env(ECO_TREE_CSVS)
set leads {}
set register_arrivals {}
set limits {}
foreach corner {slow fast} {
  set sum 0.0
  set count 0
  set macros {}
  foreach {pin kind arrival} [read_tree_csv $tree_csvs/tree_$corner.csv] {
    if {$kind eq "macro"} {
      dict set macros [file dirname $pin] $arrival
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
    dict set register_arrivals $corner $pin $arrival
  }
  if {[dict size $macros] != 12 || $count == 0} {
    error "$tree_csvs/tree_$corner.csv: [dict size $macros] macros and $count registers"
  }
  set mean [expr {$sum / $count}]
  dict for {macro arrival} $macros {
    dict set leads $macro $corner [expr {$mean - $arrival}]
  }
  set times [lsort -real [dict values [dict get $register_arrivals $corner]]]
  dict set limits $corner [list [lindex $times 0] [lindex $times end]]
}

proc window_margin {lead} {
  set margin 1.0
  dict for {corner value} $lead {
    set margin [expr {min($margin, $value, $::macro_window - $value)}]
  }
  return $margin
}

# Macros that share a driver are judged together.
set drivers {}
dict for {macro lead} $leads {
  set net [[[$block findInst $macro] findITerm A_CLK] getNet]
  dict lappend drivers [[$net getFirstOutput] getInst] $macro
}
set macro_base {}
dict for {macro lead} $leads {
  dict set macro_base $macro [pin_arrivals $macro/A_CLK]
}
set macro_report {}
dict for {driver macros} $drivers {
  set name [$driver getName]
  set original [[$driver getMaster] getName]
  set margin 1.0
  foreach macro $macros {
    set margin [expr {min($margin, [window_margin [dict get $leads $macro]])}]
  }
  if {$margin >= $macro_margin} {
    continue
  }
  set sinks [branch_pins [output_net $driver]]
  set registers [lsearch -all -inline -not -glob $sinks */A_CLK]
  set base {}
  foreach pin $sinks {
    dict set base $pin [pin_arrivals $pin]
  }
  set best [list $margin $original]
  foreach master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    if {$master eq $original} {
      continue
    }
    replace_cell [get_cells $name] $master
    set shifts {}
    foreach pin $sinks {
      set now [pin_arrivals $pin]
      foreach corner {slow fast} {
        dict set shifts $pin $corner [expr {[dict get $now $corner] - [dict get $base $pin $corner]}]
      }
    }
    set option_margin 1.0
    foreach macro $macros {
      set lead {}
      foreach corner {slow fast} {
        dict set lead $corner [expr {[dict get $leads $macro $corner] - [dict get $shifts $macro/A_CLK $corner]}]
      }
      set option_margin [expr {min($option_margin, [window_margin $lead])}]
    }
    set fits [expr {[worst_slew $sinks] <= $macro_slew_ns}]
    foreach corner {slow fast} {
      lassign [dict get $limits $corner] earliest latest
      set matched 0
      foreach pin $registers {
        set csv_name [string map {\\ ""} $pin]
        if {![dict exists $register_arrivals $corner $csv_name]} {
          continue
        }
        incr matched
        set time [expr {[dict get $register_arrivals $corner $csv_name] + [dict get $shifts $pin $corner]}]
        set earliest [expr {min($earliest, $time)}]
        set latest [expr {max($latest, $time)}]
      }
      if {$matched == 0 && [llength $registers]} {
        error "none of the $corner arrivals below $name is in $tree_csvs"
      }
      if {$latest - $earliest > $skew_guard || $latest > $insertion_guard} {
        set fits 0
      }
    }
    if {$fits && $option_margin > [lindex $best 0] + 0.01} {
      set best [list $option_margin $master]
    }
  }
  replace_cell [get_cells $name] [lindex $best 1]
  lappend macro_report [format "%s (%s) %s -> %s, window margin %.3f -> %.3f ns" \
    $name [join $macros " "] $original [lindex $best 1] $margin [lindex $best 0]]
}

# PIN BUFFERS
# A pin that no size of its driver brings into its window and that still lies too early at the
# slow corner gets a buffer of its own beside the macro. The master that leaves the pin the
# widest margin in its window, with the slew at the pin under macro_slew_ns, is taken, and
# without one the buffer is taken out again.
proc macro_lead {macro} {
  set now [pin_arrivals $macro/A_CLK]
  set lead {}
  foreach corner {slow fast} {
    dict set lead $corner [expr {[dict get $::leads $macro $corner] - [dict get $now $corner] \
      + [dict get $::macro_base $macro $corner]}]
  }
  return $lead
}

set pin_index 0
dict for {macro lead} $leads {
  set before_lead [macro_lead $macro]
  set margin [window_margin $before_lead]
  if {$margin >= 0.0 || [dict get $before_lead slow] < $macro_window - $macro_margin} {
    continue
  }
  set iterm [[$block findInst $macro] findITerm A_CLK]
  lassign [$iterm getAvgXY] found x y
  set name clkbuf_macro_$pin_index
  incr pin_index
  # insert_buffer may add a number to the names that it is given, so the buffer is found again
  # as the pin's new driver.
  insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list $macro/A_CLK] \
    -buffer_name $name -net_name ${name}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set name [[[[$iterm getNet] getFirstOutput] getInst] getName]
  set best ""
  foreach master {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} {
    replace_cell [get_cells $name] $master
    set option [window_margin [macro_lead $macro]]
    if {$option > 0.0 && [worst_slew [list $macro/A_CLK]] <= $macro_slew_ns
        && ($best eq "" || $option > [lindex $best 0])} {
      set best [list $option $master]
    }
  }
  if {$best eq ""} {
    remove_buffers [list $name]
    lappend macro_report [format "%s: no buffer brings it into its window, margin %.3f ns" $macro $margin]
    continue
  }
  replace_cell [get_cells $name] [lindex $best 1]
  lappend macro_report [format "%s: own buffer %s (%s), window margin %.3f -> %.3f ns" \
    $macro $name [lindex $best 1] $margin [lindex $best 0]]
}

foreach line $macro_report {
  puts "sram clock: $line"
}

# ELECTRICAL, SETUP AND HOLD REPAIR
# Both corners read their own extraction, which equals sign-off's, so the margins only cover the
# rerouting of the nets that the repair touches. Before routing the flow holds slews to 1.0 ns;
# here the Liberty's 2.5 ns bound is enough, since sign-off judges that one. In run8 the 1.0 ns
# bound made repair_design buffer two register file nets that were 0.22 ns inside setup, and with
# buf_1 and buf_2 barred it took a dlygate4sd3_1 as the buffer: the path lost 0.87 ns after
# rerouting. New buffers are timed on estimates, so they may be no buf_1 or buf_2 (in run7 one
# such buffer routed longer than estimated and drove 364 fF against its 300 fF limit), and the
# delay cells are left to the hold repair.
set_max_transition 2.5 [current_design]
set_dont_use {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate*}
repair_design -slew_margin 10 -cap_margin 10

# repair_design counts the route stage's antenna diodes as fanout, which sign-off does not. In
# run21 two diodes took a net of eight loads over the Liberty's limit of eight, and the buffer
# that split it (a buf_4 under 282 fF of routed wire) cost its path 0.37 ns: setup missed by
# 0.132 ns at sign-off while the estimate here had +0.166. A fanout buffer that this call added on
# a net with diodes is taken out again where its driver then has at most eight loads besides them.
proc diode_load {iterm} {
  return [string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]
}
proc signal_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![diode_load $iterm]} {
      incr loads
    }
  }
  return $loads
}
set diode_buffers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] || ![string match fanout* $name]} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set diodes [llength [lmap iterm [$in_net getITerms] {expr {[diode_load $iterm] ? 1 : [continue]}}]]
  set merged [expr {[signal_loads $in_net] - 1 + [signal_loads [[$inst findITerm X] getNet]]}]
  if {$diodes > 0 && $merged <= 8} {
    lappend diode_buffers $name
  }
}
if {[llength $diode_buffers] > 0} {
  remove_buffers {*}$diode_buffers
}
puts "eco: [llength $diode_buffers] fanout buffers on nets with antenna diodes taken out: $diode_buffers"

repair_timing -setup -setup_margin 0.05
unset_dont_use sg13g2_dlygate*
repair_timing -hold -hold_margin 0.05
report_slack "repaired"

# LEGALIZATION
# Cells that were there before stay locked while the new and resized ones are legalized. Spare
# cells are dont_touch and keep their FIRM status, which the unlocking below would lose.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![$inst isDoNotTouch] && [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# CHANGED NETS
# Every net on a new, resized or moved cell loses its wires, so that the router rebuilds it.
set after [cell_state]
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"

global_route -end_incremental -congestion_report_file $reports/congestion_${to}_end.rpt

# ROUTE, ANTENNAS AND FILL
# The diodes need free sites, so the fill goes in last. Each antenna round reroutes the design.
detailed_route -output_drc $reports/${to}_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $reports/${to}_antenna.rpt]
set rounds 0
while {$antenna_nets > 0 && $rounds < 3} {
  repair_antennas -iterations 3 -ratio_margin 10
  detailed_route -output_drc $reports/${to}_drc.rpt -verbose 1
  set antenna_nets [check_antennas -report_file $reports/${to}_antenna.rpt]
  incr rounds
}

source flow/antenna_chain.tcl
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

set violations 0
if {[file exists $reports/${to}_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type} [exec cat $reports/${to}_drc.rpt]]]
}
set report [open $reports/$to.rpt w]
puts $report "router violations $violations, antenna nets $antenna_nets after $rounds antenna rounds and $chained buffer chains"
foreach line $macro_report {
  puts $report "sram clock: $line"
}
close $report
puts [exec cat $reports/$to.rpt]

save_stage $to
