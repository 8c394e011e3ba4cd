set build $::env(BUILD)
set reports $build/reports
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ONE CORNER
# The tree is balanced at the slow corner alone. With both corners loaded, OpenSTA mixes their
# latencies at the registers: on the global routes of a trial the registers read 0.10 ns earlier
# at the slow corner than in a session of their own and the SRAM pins did not, so a balance made
# there put two SRAM pins 0.33 ns before the register mean.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow
read_liberty -corner slow $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty -corner slow $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
read_db $build/5_1_repair.odb
set block [ord::get_db_block]
source flow/corner_rc.tcl
set ::clock_tree_built 1
read_sdc constraints/vcap_func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_corner_rc [list slow [dict get $corner_cap_scale slow]]

# The tree builder's tree of release 1.0 is left as it is.
if {[llength [get_cells -quiet clkbuf_tap_*]] == 0} {
  puts "clock balance: no designed tree, database unchanged"
  write_db $build/5_2_balance.odb
  exit
}

# GLOBAL ROUTE
# The resources of flow/groute.tcl, so that the clock wires take the same detours there.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
global_route -congestion_iterations 50

# CLOCK BALANCE
# Placement estimates miss the detours of clock wires around the FIFO macros, which block the
# vertical layers, and the global routes put the registers of the FIFO array up to 0.2 ns later
# against the rest. The designed tree's taps, leaves and local feeders are sized again on the
# global routes, by the rules of flow/clock_tree.tcl, before any hold repair. The SRAM clock
# pins stay on the nets that flow/cts.tcl chose at both corners.
set clock_estimate global_routing
set clock_corners {slow}
source flow/clock_timing.tcl
set leaf_slew_ns 0.20
set no_lead {slow 0.0}

proc is_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

# Register clock pins below a net, through tree buffers and clock gates.
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend pins {*}[registers_below [output_net $inst]]
    } elseif {[is_gate $inst]} {
      lappend pins {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# The registers that a local feeder's load stands for.
proc branch_member {iterm} {
  set inst [$iterm getInst]
  if {[is_gate $inst]} {
    return [list [registers_below [[$inst findITerm GCLK] getNet]] $::no_lead]
  }
  error "[$inst getName] on a local feeder is not a clock gate"
}

set root [$block findInst clkroot_core_clk]
if {$root eq "NULL"} {
  error "no clkroot_core_clk in the database"
}
set all_pins [registers_below [output_net $root]]
puts "clock balance: [llength $all_pins] core_clk register clock pins"

# Sizes aim at the mean of the ungated registers, as in flow/clock_tree.tcl.
proc ungated_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkbuf_* [$inst getName]]} {
      lappend pins {*}[ungated_below [output_net $inst]]
    } elseif {![is_gate $inst] && ![[$inst getMaster] isBlock]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}
set target_pins [ungated_below [output_net $root]]
puts "clock balance: [llength $target_pins] of them on the ungated tree"

set taps {}
set leaves {}
set feeders {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clkbuf_tap_[0-9]+$} $name]} {
    lappend taps [list $inst [list [list [sample [registers_below [output_net $inst]]] $no_lead]]]
  } elseif {[regexp {^clkbuf_(r|g)[0-9_]+_leaf_[0-9]+$} $name]} {
    lappend leaves [list $inst [list [list [branch_pins [output_net $inst]] $no_lead]]]
  } elseif {[string match clkbuf_branchfeed_* $name]} {
    set members {}
    foreach iterm [[output_net $inst] getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend members [branch_member $iterm]
      }
    }
    lappend feeders [list $inst $members]
  }
}
if {[llength $taps] == 0 || [llength $leaves] == 0} {
  error "designed tree not found: [llength $taps] taps, [llength $leaves] leaves"
}

estimate_parasitics -global_routing
puts "taps sized to [size_by_arrival $taps {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 0]"
puts "leaves sized to [size_by_arrival $leaves {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} $leaf_slew_ns]"
puts "local feeders sized to [size_by_arrival $feeders {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 0]"
set mean [mean_arrivals $target_pins]
set all_mean [mean_arrivals $all_pins]
puts [format "clock balance: ungated register mean %.3f ns, all registers %.3f ns slow on global routes" \
  [dict get $mean slow] [dict get $all_mean slow]]
detailed_placement
global_connect
check_placement -verbose
write_db $build/5_2_balance.odb
