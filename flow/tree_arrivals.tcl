set build $::env(BUILD)
set stage $::env(TREE_STAGE)
set corner $::env(TREE_CORNER)
if {[info exists ::env(TREE_CSV)]} {
  set csv_path $::env(TREE_CSV)
} else {
  set csv_path $build/reports/tree_$corner.csv
}
file delete $csv_path
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ONE CORNER
# Each corner runs in a session of its own with only its Liberty read, because OpenSTA mixes
# the latencies of several loaded corners at a sink.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "TREE_CORNER is $corner, not slow or fast"
  }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${master}_$sram_corner.lib
}
read_db $build/$stage.odb

# PARASITICS
# Routed, the corner's own SPEF is read. Before that, the platform's estimates from placement or
# from the global route's guides are scaled by the corner's capacitance factor, as the flow does.
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
} else {
  set estimate [expr {[info exists ::env(TREE_ESTIMATE)] ? $::env(TREE_ESTIMATE) : "placement"}]
  if {$estimate ni {placement global_routing}} {
    error "TREE_ESTIMATE is $estimate, not placement or global_routing"
  }
  source flow/corner_rc.tcl
  set_corner_rc [list "" [dict get $corner_cap_scale $corner]]
  estimate_parasitics -$estimate
}

# PROPAGATED CLOCKS
set ::clock_tree_built 1
read_sdc constraints/vcap_func.sdc
set_propagated_clock [all_clocks]

# SINKS
# Macro clock pins are taken by name, so that a macro whose clock the timer does not see still
# shows up as a sink without an arrival.
set macro_clock_pin A_CLK
set sinks {}
# Spare flops have their clock tied low and are no sinks.
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {![string match RM_IHPSG13_1P_* [get_property $cell ref_name]] && ![string match spare_* [get_full_name $cell]]} {
    lappend sinks $pin register
  }
}
foreach cell [get_cells *] {
  if {[string match RM_IHPSG13_1P_* [get_property $cell ref_name]]} {
    set pin [$cell find_pin $macro_clock_pin]
    if {$pin eq "NULL"} {
      error "macro [get_full_name $cell] has no $macro_clock_pin pin"
    }
    lappend sinks $pin macro
  }
}

# PORT REGISTERS
# Each AXI, interrupt and BIST result port is followed through the buffers that repair put on its
# net. An output ends at the flop that drives it or at a tie cell; an input ends at whatever it
# feeds, and only flops there are port registers.
set buffers {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_buffer]} {
    lappend buffers [get_name $cell]
  }
}
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [[sta::sta_to_db_inst $cell] getName] 1
}

set port_registers {}
set port_ends {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(axi_|irq|mbist_done$|mbist_fail$)} $port] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set direction [$bterm getIoType]
  set nets [list [$bterm getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne $direction} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$master in $buffers} {
        lappend nets [[$inst findITerm [expr {$direction eq "OUTPUT" ? "A" : "X"}]] getNet]
      } elseif {[dict exists $registers [$inst getName]]} {
        dict set port_registers [$inst getName] 1
        dict incr port_ends "$direction register"
      } else {
        dict incr port_ends "$direction $master"
      }
    }
  }
}
puts "port trace: [dict size $port_registers] port registers; ends $port_ends"

# ARRIVALS
# The late rising arrival of each clock's rising edge, read from the timer's paths at the pin.
proc rising_arrivals {pin} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
      continue
    }
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

sta::worst_slack_cmd max
set start [clock milliseconds]
file mkdir [file dirname $csv_path]
set csv [open $csv_path.new w]
puts $csv "clock,pin,kind,arrival_ns"
set counts {}
foreach {pin kind} $sinks {
  set name [get_full_name $pin]
  set instance [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  if {$kind eq "register" && [dict exists $port_registers $instance]} {
    set kind port_register
  }
  set arrivals [rising_arrivals $pin]
  if {![dict size $arrivals]} {
    puts $csv "none,$name,$kind,"
    dict incr counts "none $kind"
  }
  dict for {clock time} $arrivals {
    puts $csv [format "%s,%s,%s,%.4f" $clock $name $kind [sta::time_sta_ui $time]]
    dict incr counts "$clock $kind"
  }
}
close $csv
file rename -force $csv_path.new $csv_path
puts "$corner: wrote $csv_path in [expr {[clock milliseconds] - $start}] ms"
dict for {key count} $counts {
  puts "$corner: $key $count"
}
