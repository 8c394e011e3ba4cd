# SCAN CHAIN STITCH
# Eight chains take the core_clk flops and one the pclk flops, so no chain changes clock and no lockup latch is
# needed. Flops are shared out by placement and ordered by nearest neighbour within each chain.
set block [ord::get_db_block]
set core_chains 8
set pclk_chain 8

proc lib_cell {master} {
  set name [$master getName]
  if {![info exists ::lib_cells($name)]} {
    set ::lib_cells($name) [lindex [get_lib_cells */$name] 0]
  }
  return $::lib_cells($name)
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [list [$driver getName] $inverted]
    }
    set inst [$driver getInst]
    set cell [lib_cell [$inst getMaster]]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
      if {[$cell is_inverter]} {
        set inverted [expr {!$inverted}]
      }
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan_stitch: the clock of [[$iterm getInst] getName] comes from [$inst getName] ([[$inst getMaster] getName]), which is neither a buffer nor a clock gate"
    }
  }
  error "scan_stitch: the clock pin of [[$iterm getInst] getName] has no driver"
}

# Driver of a data pin, through buffers only
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    set cell [lib_cell [$inst getMaster]]
    if {$cell eq "" || ![$cell is_buffer]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc is_tie {driver} {
  if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
    return 0
  }
  set port [[lib_cell [[$driver getInst] getMaster]] find_liberty_port [[$driver getMTerm] getName]]
  return [expr {[$port function] in {0 1}}]
}

# FLOPS AND THEIR CLOCKS
set flops {}
foreach inst [$block getInsts] {
  set scd [$inst findITerm SCD]
  if {$scd eq "NULL"} {
    continue
  }
  if {[$scd getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is already on a chain"
  }
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  lassign [clock_root [$inst findITerm CLK]] root inverted
  if {$root ni {core_clk pclk} || $inverted} {
    error "scan_stitch: [$inst getName] is clocked by [expr {$inverted ? {inverted } : {}}]$root, which has no chain"
  }
  set domain([$inst getName]) $root
  lappend flops $inst
}
# Spare flops stay off the chains.
foreach register [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if {![[$inst getMaster] isBlock] && ![info exists domain([$inst getName])] && ![string match spare_* [$inst getName]]} {
    error "scan_stitch: [$inst getName] is a flip-flop without a scan input; run scan_replace.tcl first"
  }
}

# SYNCHRONIZER FIRST STAGES
# A first stage takes a foreign signal: an asynchronous port, a flop of the other clock, a gate fed only by those
# (the reset synchronizer's bypass mux), or a reset port behind a tied D. It is kept just ahead of the flop that it
# feeds, so that its output reaches one flop only and no chain ends on it.
set asynchronous_ports {vid_clk* vid_data* rst_n presetn mbist_en}
set static_ports {test_mode scan_en}

proc port_in {driver patterns} {
  if {![string match "*dbBTerm*" $driver]} {
    return 0
  }
  set name [string map {\\ {}} [$driver getName]]
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_asynchronous {driver} {
  return [port_in $driver $::asynchronous_ports]
}

proc is_foreign {driver clock} {
  if {[string match "*dbBTerm*" $driver]} {
    return [is_asynchronous $driver]
  }
  set name [[$driver getInst] getName]
  return [expr {[info exists ::domain($name)] && $::domain($name) ne $clock}]
}

foreach inst $flops {
  set name [$inst getName]
  set source [data_source [$inst findITerm D]]
  set foreign 0
  if {$source eq ""} {
    continue
  } elseif {[string match "*dbBTerm*" $source] || [info exists domain([[$source getInst] getName])]} {
    set foreign [is_foreign $source $domain($name)]
  } elseif {[is_tie $source]} {
    set reset [$inst findITerm RESET_B]
    set foreign [expr {$reset ne "NULL" && [is_asynchronous [data_source $reset]]}]
  } else {
    set seen 0
    set others 0
    foreach input [[$source getInst] getITerms] {
      if {![$input isInputSignal]} {
        continue
      }
      set origin [data_source $input]
      if {$origin ne "" && ([is_tie $origin] || [port_in $origin $static_ports])} {
        continue
      }
      if {$origin ne "" && [is_foreign $origin $domain($name)]} {
        incr seen
      } else {
        incr others
      }
    }
    set foreign [expr {$seen > 0 && $others == 0}]
  }
  if {!$foreign} {
    continue
  }
  set first_stage($name) 1
  set q_net [[$inst findITerm Q] getNet]
  set followers {}
  if {$q_net ne "NULL"} {
    foreach iterm [$q_net getITerms] {
      set load [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [info exists domain([$load getName])]} {
        lappend followers $load
      }
    }
  }
  if {[llength $followers] == 1} {
    set second_stage($name) [lindex $followers 0]
  }
}

# A unit is a flop, or a first stage with its second stage.
foreach name [array names second_stage] {
  set paired([$second_stage($name) getName]) 1
}
set units(core_clk) {}
set units(pclk) {}
foreach inst $flops {
  set name [$inst getName]
  if {[info exists paired($name)]} {
    continue
  }
  set members [list $inst]
  if {[info exists second_stage($name)]} {
    lappend members $second_stage($name)
  }
  lappend units($domain($name)) [list {*}[center [lindex $members end]] $members]
}

# CHAINS BY PLACEMENT
# Recursive halving along the longer side gives eight compact core_clk groups of equal flop count.
proc weight {units} {
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  return $total
}

proc halve {units levels} {
  if {$levels == 0} {
    return [list $units]
  }
  set xs [lmap unit $units { lindex $unit 0 }]
  set ys [lmap unit $units { lindex $unit 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $units]
  set half [expr {[weight $units] / 2.0}]
  set count 0
  set split 0
  foreach unit $sorted {
    if {$count + [llength [lindex $unit 2]] / 2.0 > $half} {
      break
    }
    incr count [llength [lindex $unit 2]]
    incr split
  }
  return [concat [halve [lrange $sorted 0 $split-1] [expr {$levels - 1}]] \
                 [halve [lrange $sorted $split end] [expr {$levels - 1}]]]
}

if {[llength $units(core_clk)] < $core_chains || [llength $units(pclk)] == 0} {
  error "scan_stitch: [weight $units(core_clk)] core_clk and [weight $units(pclk)] pclk flops are too few for the chains"
}
set groups [halve $units(core_clk) [expr {int(log($core_chains) / log(2))}]]
lappend groups $units(pclk)

# Bus bits are named a\[0\] or a[0], as the netlist was written.
proc find_port {block name} {
  foreach spelling [list $name [string map {[ \\[ ] \\]} $name]] {
    set bterm [$block findBTerm $spelling]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "scan_stitch: the design has no port $name"
}

proc port_location {block name} {
  set bterm [find_port $block $name]
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set box [$bpin getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set die [$block getDieArea]
  return [list [expr {([$die xMin] + [$die xMax]) / 2}] [$die yMin]]
}

proc nearest_order {units x y} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign $unit x y
  }
  return $order
}

proc port_net {block name} {
  set bterm [find_port $block $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SCAN_OUT GATES
# The RTL ties scan_out low. Each port gets its own net, driven by an AND with test_mode, so that it stays low in
# functional use. A tie cell left without a load is removed.
set test_mode [port_net $block test_mode]
set and_master [[ord::get_db] findMaster sg13g2_and2_1]

proc free_port {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
    return $net
  }
  set driver [driver_of $net]
  if {![is_tie $driver]} {
    error "scan_stitch: [$bterm getName] is not tied off as the RTL leaves it"
  }
  set tie [$driver getInst]
  if {[llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1} {
    $driver disconnect
  } else {
    $bterm disconnect
    set net [odb::dbNet_create $block "[$bterm getName]_scan"]
    $bterm connect $net
  }
  if {[$driver getNet] eq "NULL"} {
    odb::dbInst_destroy $tie
  }
  return $net
}

# STITCH
set chain 0
foreach group $groups {
  set clock [expr {$chain == $pclk_chain ? "pclk" : "core_clk"}]
  set scan_in [port_net $block "scan_in\[$chain\]"]
  lassign [port_location $block "scan_in\[$chain\]"] x y
  set order [nearest_order $group $x $y]

  # Keep a first stage without a unique second stage away from the end of the chain.
  set moves 0
  while {[info exists first_stage([[lindex $order end 2 end] getName])] && $moves < [llength $order]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    incr moves
  }

  set previous $scan_in
  set length 0
  set wire 0
  set x0 $x
  set y0 $y
  foreach unit $order {
    foreach inst [lindex $unit 2] {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
      }
      set previous [$q getNet]
      incr length
    }
    lassign $unit x y
    set wire [expr {$wire + abs($x - $x0) + abs($y - $y0)}]
    set x0 $x
    set y0 $y
  }

  set scan_out [find_port $block "scan_out\[$chain\]"]
  set out_net [free_port $block $scan_out]
  set gate [odb::dbInst_create $block $and_master "scan_out_and_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $out_net
  $gate setLocation {*}[[lindex $order end 2 end] getLocation]
  $gate setPlacementStatus PLACED

  set units_per_um [$block getDbUnitsPerMicron]
  puts [format "scan_stitch: chain %d on %s, %d flops, %.0f um from scan_in to the last flop" \
          $chain $clock $length [expr {double($wire) / $units_per_um}]]
  incr chain
}
