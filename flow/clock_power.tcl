set_thread_count 1
set start [clock seconds]

# INPUTS
foreach name {CLOCK_POWER_DATABASE CLOCK_POWER_SAIF CLOCK_POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set database $::env(CLOCK_POWER_DATABASE)
set saif $::env(CLOCK_POWER_SAIF)
set out $::env(CLOCK_POWER_OUT)
set sdc constraints/vcap_func.sdc
if {[info exists ::env(CLOCK_POWER_SDC)] && $::env(CLOCK_POWER_SDC) ne ""} {
  set sdc $::env(CLOCK_POWER_SDC)
}
set spef ""
if {[info exists ::env(CLOCK_POWER_SPEF)]} {
  set spef $::env(CLOCK_POWER_SPEF)
}
set workload [file rootname [file tail $saif]]
if {[info exists ::env(CLOCK_POWER_WORKLOAD)] && $::env(CLOCK_POWER_WORKLOAD) ne ""} {
  set workload $::env(CLOCK_POWER_WORKLOAD)
}
foreach path [concat [list $database $saif $sdc] $spef] {
  if {![file exists $path]} {
    error "$path not found"
  }
}
file mkdir $out

# DATABASE AND TYPICAL CORNER
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set fifo_master RM_IHPSG13_1P_512x32_c2_bm_bist
set buffer_master RM_IHPSG13_1P_256x64_c2_bm_bist

read_db $database
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${fifo_master}_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/${buffer_master}_typ_1p20V_25C.lib

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  set parasitics spef
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# ACTIVITY
read_saif -scope vcap_tb/dut $saif
tee -variable annotation -quiet {report_activity_annotation}
set annotated 0
set pins 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> origin count]} {
    incr pins $count
    if {$origin eq "saif"} {
      set annotated $count
    }
  }
}
if {$annotated == 0} {
  error "no pin of $saif matches $database"
}

# SRAM ENABLES
# As in flow/power.tcl: MEN is held at a duty of 1, since OpenSTA multiplies the MEN, WEN and REN
# duties of the macros' clock energies as if they were independent.
set macros [get_cells -filter "ref_name == $fifo_master || ref_name == $buffer_master" *]
if {[llength $macros] != 12} {
  error "found [llength $macros] macros, not 12"
}
set_power_activity -pins [get_pins -of_objects $macros -filter "lib_pin_name == A_MEN"] -activity 0 -duty 1

# DESIGN GROUPS
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
if {[llength $groups] != 24} {
  error "design_power returned [llength $groups] figures, not 24"
}
if {[lindex $groups 3] <= 0} {
  error "no power for $database"
}

# CLOCK TREE WALK
# Each clock is followed from its source port through buffers, inverters, clock gates and any
# other cell whose output the timer counts in the clock network. Registers, macros and cells
# that take the clock as data end the walk as sinks.
proc activity {pin} {
  set figures [get_property $pin activity]
  if {[llength $figures] != 3 || ![string is double -strict [lindex $figures 0]]} {
    error "no activity for [get_full_name $pin]: $figures"
  }
  return $figures
}

proc input_capacitance {master pin} {
  if {![dict exists $::input_caps $master/$pin]} {
    set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
    if {$lib_pin eq ""} {
      error "no Liberty pin $master/$pin"
    }
    dict set ::input_caps $master/$pin [sta::capacitance_ui_sta [get_property $lib_pin capacitance]]
  }
  return [dict get $::input_caps $master/$pin]
}

proc net_loads {net} {
  return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc is_clock_output {pin} {
  return [expr {[llength [get_property $pin clocks]] > 0}]
}

set input_caps {}
set cell_rows {}
set sink_rows {}
set walked {}
foreach clock [all_clocks] {
  set clock_name [get_property $clock name]
  dict set periods $clock_name [get_property $clock period]
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "clock $clock_name source [get_full_name $source] is no connected port"
    }
    set port_net [get_nets [[$port getNet] getName]]
    lappend cell_rows [list - [get_full_name $source] - $clock_name 0 port - - - $port_net $source 0.0]
    set queue [list [list $port_net 1 [get_full_name $source] -]]
    while {[llength $queue]} {
      set queue [lassign $queue item]
      lassign $item net level parent gate
      foreach load [net_loads $net] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[get_property $load is_register_clock]} {
          set kind [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? "macro" : "register"}]
          lappend sink_rows [list $cell $name $master $kind $clock_name $load $parent $gate $level]
          continue
        }
        if {[dict exists $walked $name]} {
          error "$name is reached twice, from $parent and [dict get $walked $name]"
        }
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        if {[get_property $cell is_clock_gate]} {
          set kind gate
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          set kind buffer
        } elseif {[llength $outputs] == 1 && [is_clock_output [lindex $outputs 0]]} {
          set kind other
        } else {
          set kind [expr {[llength $outputs] ? "data" : "antenna"}]
          lappend sink_rows [list $cell $name $master $kind $clock_name $load $parent $gate $level]
          continue
        }
        if {[llength $outputs] != 1} {
          error "$name ($master) on clock $clock_name has [llength $outputs] outputs"
        }
        dict set walked $name $parent
        set output [lindex $outputs 0]
        set output_net [get_nets -quiet -of_objects $output]
        if {$output_net eq "NULL"} {
          set output_net ""
        }
        set pin_name [get_property $load lib_pin_name]
        set row [list $cell $name $master $clock_name $level $kind $gate $parent $pin_name]
        if {$output_net eq ""} {
          lappend row - $output [input_capacitance $master $pin_name]
        } else {
          lappend row $output_net $output [input_capacitance $master $pin_name]
          set next_gate [expr {$kind eq "gate" ? $name : $gate}]
          lappend queue [list $output_net [expr {$level + 1}] $name $next_gate]
        }
        lappend cell_rows $row
      }
    }
  }
}

# ROLES
# A leaf drives at least one register, macro, clock gate or cell that takes the clock as data;
# antenna diodes do not count. A buffer or inverter whose output drives nothing is a dummy load.
# Below a clock gate each role is marked gated.
set sink_counts {}
foreach row $sink_rows {
  if {[lindex $row 3] ne "antenna"} {
    dict incr sink_counts [lindex $row 6]
  }
}
foreach row $cell_rows {
  if {[lindex $row 5] eq "gate"} {
    dict incr sink_counts [lindex $row 7]
  }
}

set cells_path $out/cells.tsv
set cells_file [open $cells_path w]
puts $cells_file [join {instance master clock level role gate parent input_pin output_net loads sinks
  wire_cap_f pin_cap_f input_cap_f density duty origin clock_activity internal_w switching_w leakage_w
  clock_group} "\t"]
foreach row $cell_rows {
  lassign $row cell name master clock_name level kind gate parent pin_name net output input_cap
  set sinks [expr {[dict exists $sink_counts $name] ? [dict get $sink_counts $name] : 0}]
  set net_name -
  set loads 0
  set wire_cap 0.0
  set pin_cap 0.0
  if {$net ne "-"} {
    set net_name [get_full_name $net]
    set loads [llength [net_loads $net]]
    set wire_cap [$net wire_capacitance $scene max]
    set pin_cap [$net pin_capacitance $scene max]
  }
  lassign [activity $output] density duty origin
  if {$kind eq "port"} {
    set power {0.0 0.0 0.0}
    set role port
    set clock_group -
  } else {
    set power [lrange [sta::instance_power $cell $scene] 0 2]
    set clock_group [expr {[is_clock_output $output] ? "clock" : "other"}]
    if {$kind eq "gate"} {
      set role "clock gate"
    } elseif {$loads == 0} {
      set role "dummy load"
    } elseif {$level == 1} {
      set role root
    } elseif {$sinks > 0} {
      set role leaf
    } elseif {$kind eq "other"} {
      set role other
    } else {
      set role branch
    }
    if {$gate ne "-"} {
      set role "gated $role"
    }
  }
  # Pulses per clock cycle
  set pulses [expr {$density * [dict get $periods $clock_name] * 1e-9 / 2.0}]
  puts $cells_file [join [concat [list $name $master $clock_name $level $role $gate $parent $pin_name $net_name \
    $loads $sinks [format %.6e $wire_cap] [format %.6e $pin_cap] [format %.6e $input_cap] [format %.6e $density] \
    [format %.4f $duty] $origin [format %.5f $pulses]] [lmap figure $power {format %.6e $figure}] \
    [list $clock_group]] "\t"]
}
close $cells_file

# REGISTER POWER
# The clock pin's share of a register's internal power is what remains once every other pin of
# the register is held still at its own duty. The Liberty clock-pin energies are conditioned on
# D, Q and the scan pins, so the duties stay as annotated.
set register_rows {}
set still_pins {}
foreach row $sink_rows {
  lassign $row cell name master kind clock_name clock_pin
  set clock_density [lindex [activity $clock_pin] 0]
  set data_density -
  set data_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
  if {$data_pin ne ""} {
    set data_density [lindex [activity $data_pin] 0]
  }
  set output_density -
  set group other
  set output_pins [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $output_pins]} {
    set output_density [lindex [activity [lindex $output_pins 0]] 0]
    if {[is_clock_output [lindex $output_pins 0]]} {
      set group clock
    }
  }
  lappend register_rows [concat $row [list $clock_density $data_density $output_density $group] \
    [lrange [sta::instance_power $cell $scene] 0 2]]
  if {$kind eq "register"} {
    foreach pin [get_pins -of_objects $cell] {
      lassign [activity $pin] density duty origin
      if {$pin ne $clock_pin && $origin ni {clock constant}} {
        lappend still_pins $pin $duty
      }
    }
  }
}

# Every activity is read before the first is set, since each change makes the next read
# propagate the whole design's activities again.
foreach {pin duty} $still_pins {
  sta::set_power_pin_activity $pin 0.0 $duty
}
set held [expr {[llength $still_pins] / 2}]

set sinks_path $out/sinks.tsv
set sinks_file [open $sinks_path w]
puts $sinks_file [join {instance master kind clock pin driver gate level clock_activity data_activity
  output_activity clock_group internal_w switching_w leakage_w clock_pin_internal_w} "\t"]
foreach row $register_rows {
  lassign $row cell name master kind clock_name clock_pin parent gate level clock_density data_density \
    output_density group internal switching leakage
  # Pulses and toggles per clock cycle
  set period_s [expr {[dict get $periods $clock_name] * 1e-9}]
  set per_cycle [list [format %.5f [expr {$clock_density * $period_s / 2.0}]]]
  foreach density [list $data_density $output_density] {
    lappend per_cycle [expr {$density eq "-" ? "-" : [format %.5f [expr {$density * $period_s}]]}]
  }
  set clock_internal -
  if {$kind eq "register"} {
    set clock_internal [format %.6e [lindex [sta::instance_power $cell $scene] 0]]
  }
  puts $sinks_file [join [concat [list $name $master $kind $clock_name [get_property $clock_pin lib_pin_name] \
    $parent $gate $level] $per_cycle [list $group [format %.6e $internal] [format %.6e $switching] \
    [format %.6e $leakage] $clock_internal]] "\t"]
}
close $sinks_file

# RUN SUMMARY
# Spare flops have no clock and are not counted among the registers.
set register_count 0
foreach cell [all_registers -cells] {
  if {![string match spare_* [get_full_name $cell]]} {
    incr register_count
  }
}
set design_path $out/design.tsv
set design_file [open $design_path w]
puts $design_file "key\tvalue"
foreach {key value} [list workload $workload database [file normalize $database] sdc $sdc \
  saif [file normalize $saif] parasitics $parasitics spef [expr {$spef eq "" ? "-" : [file normalize $spef]}] \
  annotated_pins $annotated pins $pins held_pins $held registers $register_count] {
  puts $design_file "$key\t$value"
}
dict for {clock_name period} $periods {
  puts $design_file "period_ns:$clock_name\t$period"
}
set index 0
foreach group {total sequential combinational clock macro pad} {
  foreach part {internal switching leakage total} {
    puts $design_file [format "%s_%s_w\t%.6e" $group $part [lindex $groups $index]]
    incr index
  }
}
puts $design_file "seconds\t[expr {[clock seconds] - $start}]"
close $design_file
puts "wrote $cells_path, $sinks_path and $design_path in [expr {[clock seconds] - $start}] s"
