# MASTERS AND SIZES
# The trunk and the H-tree drive long wires with buf_16. Below the taps the loads are a few
# buffers over a region, so buf_8 taps and buf_4 middle buffers carry them. Those lighter levels
# also bring the ungated registers to the arrival of the gated ones, whose branches have a stage
# more. A leaf drives at most eight clock pins, about 40 fF, and a light one gets a buf_2.
set db [ord::get_db]
set core [$block getCoreArea]
set leaf_master [$db findMaster sg13g2_buf_4]
set light_leaf_master [$db findMaster sg13g2_buf_2]
set leaf_light_ff 14.0
set mid_master [$db findMaster sg13g2_buf_8]
set trunk_master [$db findMaster sg13g2_buf_16]
set tap_master [$db findMaster sg13g2_buf_8]
set region_mid_master [$db findMaster sg13g2_buf_4]
set fanout_limit 8
set tree_columns 8
set tree_rows 8
set tree_trunk_repeaters 1
set feeder_levels {1 2 3 4 5}

# KEEP-OUTS
# Tree buffers stay off the macros and their halo. A point that falls there moves to the nearest
# edge of the keep-out, so that legalisation never has to carry a buffer across a macro.
set keepout_margin [expr {int(8.0 * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $keepout_margin}] [expr {[$box yMin] - $keepout_margin}] \
      [expr {[$box xMax] + $keepout_margin}] [expr {[$box yMax] + $keepout_margin}]]
  }
}

proc legal_point {x y} {
  set x [expr {max([$::core xMin] + 2 * $::dbu, min([$::core xMax] - 12 * $::dbu, int($x)))}]
  set y [expr {max([$::core yMin] + 2 * $::dbu, min([$::core yMax] - 6 * $::dbu, int($y)))}]
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
      continue
    }
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    set best {}
    foreach move $moves {
      lassign $move distance new_x new_y
      if {$new_x < [$::core xMin] || $new_x > [$::core xMax] - 12 * $::dbu \
          || $new_y < [$::core yMin] || $new_y > [$::core yMax] - 6 * $::dbu} {
        continue
      }
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best $move
      }
    }
    lassign $best distance x y
  }
  return [list $x $y]
}

# One buffer of the tree, its output net and its place. Returns the buffer.
proc tree_buffer {name master x y} {
  lassign [legal_point $x $y] x y
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setOrient R0
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  incr ::tree_count([$master getName])
  return $inst
}

proc drive {driver load_inst load_pin} {
  set iterm [$load_inst findITerm $load_pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [output_net $driver]
}

proc centroid {items} {
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Recursive bisection into groups of nearly equal size: each cut runs across the longer side of
# the group's bounding box, at the count that the two halves' shares of groups call for.
proc bisect {items groups} {
  if {$groups <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $items]
  set first_groups [expr {$groups / 2}]
  set cut [expr {int(round(double([llength $items]) * $first_groups / $groups))}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first_groups] \
    [bisect [lrange $sorted $cut end] [expr {$groups - $first_groups}]]]
}

proc ceiling_div {count size} {
  return [expr {($count + $size - 1) / $size}]
}

# LOCAL TREE
# Below a driver, sinks fall into leaf clusters of at most eight, cut evenly by bisection and
# cut again where a cluster spans more than leaf_span_um, so that the leaves carry like loads.
# With two levels, middle buffers take at most seven leaves each and keep a slot free for an SRAM
# clock pin or a clock gate. A sink is a list {x y instance pin}.
set leaf_span_um 200.0

proc leaf_groups {sinks} {
  set done {}
  set groups [bisect $sinks [ceiling_div [llength $sinks] $::fanout_limit]]
  while {[llength $groups]} {
    set groups [lassign $groups group]
    if {[llength $group] > 1 && [cluster_span $group] > $::leaf_span_um} {
      lappend groups {*}[bisect $group 2]
    } else {
      lappend done $group
    }
  }
  return $done
}

# A light cluster gets a buf_2, whose delay there matches a buf_4's under a full cluster.
proc leaf_master {group} {
  set load [expr {2.75 * [llength $group] + 0.145 * 1.2 * [cluster_span $group]}]
  return [expr {$load < $::leaf_light_ff ? $::light_leaf_master : $::leaf_master}]
}

proc local_tree {prefix sinks levels driver_net {middle_master ""}} {
  set groups [leaf_groups $sinks]
  if {$levels == 1} {
    if {[llength $groups] > $::fanout_limit} {
      error "$prefix needs [llength $groups] leaves on one net"
    }
    set index 0
    foreach group $groups {
      lassign [centroid $group] x y
      set buffer [tree_buffer ${prefix}_leaf_$index [leaf_master $group] $x $y]
      foreach sink $group {
        drive $buffer [lindex $sink 2] [lindex $sink 3]
      }
      [$buffer findITerm A] connect $driver_net
      lappend ::leaf_spans [cluster_span $group]
      incr index
    }
    return
  }
  set items {}
  foreach group $groups {
    lappend items [concat [centroid $group] [list $group]]
  }
  set index 0
  foreach middle [bisect $items [ceiling_div [llength $items] [expr {$::fanout_limit - 1}]]] {
    lassign [centroid $middle] x y
    set buffer [tree_buffer ${prefix}_mid_$index [expr {$middle_master eq "" ? $::mid_master : $middle_master}] $x $y]
    [$buffer findITerm A] connect $driver_net
    set leaf_index 0
    foreach item $middle {
      set group [lindex $item 2]
      lassign [centroid $group] x y
      set leaf [tree_buffer ${prefix}_${index}_leaf_$leaf_index [leaf_master $group] $x $y]
      foreach sink $group {
        drive $leaf [lindex $sink 2] [lindex $sink 3]
      }
      [$leaf findITerm A] connect [output_net $buffer]
      lappend ::leaf_spans [cluster_span $group]
      incr leaf_index
    }
    incr index
  }
}

proc cluster_span {group} {
  set xs [lmap item $group {lindex $item 0}]
  set ys [lmap item $group {lindex $item 1}]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
}

proc sink_of {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $inst [[$iterm getMTerm] getName]]
}

proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

set leaf_spans {}

# SINKS OF THE ROOT
# Registers hang on the region trees, clock gates on the region taps or one level higher.
set registers {}
set gates {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  if {[is_clock_gate [$iterm getInst]]} {
    lappend gates $iterm
  } else {
    lappend registers [sink_of $iterm]
  }
}
puts "core_clk: [llength $registers] registers and [llength $gates] clock gates on the root net"

# TRUNK
# From the root buffer in the middle of the south edge a repeated trunk runs north to the
# centre of the core, where the H-tree starts.
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set centre_x [expr {$core_x0 + $core_width / 2}]
set centre_y [expr {$core_y0 + $core_height / 2}]
set root_box [$root getBBox]
set trunk_from [$root_box yMax]
set driver $root
for {set step 1} {$step <= $tree_trunk_repeaters} {incr step} {
  set y [expr {$trunk_from + ($centre_y - $trunk_from) * $step / ($tree_trunk_repeaters + 1)}]
  set repeater [tree_buffer clkbuf_trunk_$step $trunk_master $centre_x $y]
  drive $driver $repeater A
  set driver $repeater
}

# H-TREE
# Each level halves the region of its parent, across x first, so that every tap lies the same
# wire length from the centre. The taps sit at the centres of an 8 x 8 grid of regions.
set columns 1
set rows 1
set nodes [list [list $centre_x $centre_y [tree_buffer clkbuf_h0 $trunk_master $centre_x $centre_y]]]
drive $driver [lindex $nodes 0 2] A
set level 0
while {$columns < $tree_columns || $rows < $tree_rows} {
  incr level
  set split_x [expr {$columns < $tree_columns && ($columns <= $rows * $core_width / $core_height || $rows >= $tree_rows)}]
  if {$split_x} {
    set offset [expr {$core_width / (4 * $columns)}]
    set columns [expr {$columns * 2}]
  } else {
    set offset [expr {$core_height / (4 * $rows)}]
    set rows [expr {$rows * 2}]
  }
  set last [expr {$columns == $tree_columns && $rows == $tree_rows}]
  set master [expr {$last ? $tap_master : $trunk_master}]
  set children {}
  set index 0
  foreach node $nodes {
    lassign $node x y parent
    foreach side {-1 1} {
      if {$split_x} {
        set child_x [expr {$x + $side * $offset}]
        set child_y $y
      } else {
        set child_x $x
        set child_y [expr {$y + $side * $offset}]
      }
      set name [expr {$last ? "clkbuf_tap_$index" : "clkbuf_h${level}_$index"}]
      set child [tree_buffer $name $master $child_x $child_y]
      drive $parent $child A
      if {$level in $feeder_levels} {
        set feeder [tree_buffer clkbuf_feed${level}_$index $mid_master $child_x [expr {$child_y + 5 * $dbu}]]
        drive $parent $feeder A
      }
      lappend children [list $child_x $child_y $child]
      incr index
    }
  }
  set nodes $children
}
set taps $nodes
puts "H-tree: $level levels, [llength $taps] taps"

# REGION TREES
# Each register joins the tap of its region. A region's tree has a middle and a leaf level
# whatever its size, so that every register sees the same number of stages.
set region_width [expr {double($core_width) / $tree_columns}]
set region_height [expr {double($core_height) / $tree_rows}]
proc region_of {x y} {
  set column [expr {min($::tree_columns - 1, max(0, int(($x - $::core_x0) / $::region_width)))}]
  set row [expr {min($::tree_rows - 1, max(0, int(($y - $::core_y0) / $::region_height)))}]
  return [list $column $row]
}
proc nearest_tap {x y} {
  set best ""
  foreach tap $::taps {
    lassign $tap tap_x tap_y inst
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  return [lindex $best 1]
}

set region_sinks {}
foreach sink $registers {
  dict lappend region_sinks [region_of [lindex $sink 0] [lindex $sink 1]] $sink
}
foreach tap $taps {
  lassign $tap x y inst
  set region [region_of $x $y]
  if {![dict exists $region_sinks $region]} {
    continue
  }
  set sinks [dict get $region_sinks $region]
  local_tree clkbuf_r[join $region _] $sinks 2 [output_net $inst] $region_mid_master
}

# CLOCK GATES
# A gate drives its own leaves where there are at most two. A larger gate drives one buffer
# beside it, and that buffer the leaves, through a middle level where there are more than eight.
# slgcp_1 is too weak for more: driving eight leaves it took up to 0.97 ns with a 1.2 ns slew at
# the slow corner.
set gate_leaves 2
set gate_index 0
foreach gate_clock $gates {
  set gate [$gate_clock getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  set gated {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend gated [sink_of $iterm]
    }
  }
  foreach sink $gated {
    [[lindex $sink 2] findITerm [lindex $sink 3]] disconnect
  }
  lassign [sink_of $gate_clock] x y
  set leaves [llength [leaf_groups $gated]]
  if {$leaves <= $gate_leaves} {
    local_tree clkbuf_g$gate_index $gated 1 $gated_net
  } else {
    set drive_master [expr {$leaves > $fanout_limit ? $trunk_master : $mid_master}]
    set gate_buffer [tree_buffer clkbuf_g${gate_index}_drive $drive_master $x $y]
    [$gate_buffer findITerm A] connect $gated_net
    local_tree clkbuf_g$gate_index $gated [expr {$leaves > $fanout_limit ? 2 : 1}] [output_net $gate_buffer]
  }
  $gate_clock disconnect
  $gate_clock connect [output_net [nearest_tap $x $y]]
  incr gate_index
}

# Taps of regions without registers are taken out again, and so are feeders that no gate takes
# once the gates have their places.
set removed 0
set kept {}
foreach tap $taps {
  set inst [lindex $tap 2]
  if {[fanout [output_net $inst]] == 0} {
    set net [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  } else {
    lappend kept $tap
  }
}
set taps $kept
puts "removed $removed empty taps"

# PCLK TREE
# The bridge's flops sit near the pclk pin on the north edge, so one buffer beside the pin
# drives a middle and a leaf level.
set pclk_net [[$block findBTerm pclk] getNet]
set pclk_sinks {}
foreach iterm [$pclk_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend pclk_sinks [sink_of $iterm]
  }
}
foreach sink $pclk_sinks {
  [[lindex $sink 2] findITerm [lindex $sink 3]] disconnect
}
set pin_box [[lindex [[$block findBTerm pclk] getBPins] 0] getBBox]
set pclk_root [tree_buffer clkroot_pclk $mid_master [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [$core yMax]]
[$pclk_root findITerm A] connect $pclk_net
local_tree clkbuf_pclk $pclk_sinks 2 [output_net $pclk_root]
puts "pclk: [llength $pclk_sinks] registers"

# BRANCH TAPS
# A branch is a clock gate with the tree below it. Each branch is timed from its input to its
# registers, and hangs on the net of the ungated tree whose arrival, plus that branch, lands
# nearest the register mean. Nets of the leaves are left to the registers.
set ::clock_tree_built 1
setup_timing $func_sdc
free_test_inputs
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

set branches {}
foreach gate_clock $gates {
  dict set branches $gate_clock [list [branch_pins [[[$gate_clock getInst] findITerm GCLK] getNet]] {slow 0.0 fast 0.0}]
}

set all_pins [lmap sink $registers {string cat [[lindex $sink 2] getName] / [lindex $sink 3]}]

# Gated branches and leaves aim at the mean of the ungated registers. Since release 1.2 three
# quarters of the registers sit behind gates, and a target that counts them follows wherever the
# branches land; the SRAM clock pins and the port registers hang on the ungated tree and must stay
# near its arrival.
set target_pins $all_pins
foreach gate_clock $gates {
  lappend all_pins {*}[lindex [dict get $branches $gate_clock] 0]
}

set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clkbuf_(feed|tap)|^clkbuf_r[0-9_]+_mid_[0-9]+$} $name]} {
    lappend candidates $inst
  }
}

proc input_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# The arrival that each branch input needs, so that its sinks land on their target.
proc branch_needs {} {
  set mean [mean_arrivals $::target_pins]
  set needs {}
  dict for {input branch} $::branches {
    lassign $branch pins lead
    set input_arrivals [pin_arrivals [input_name $input]]
    set branch_mean [mean_arrivals $pins]
    dict set needs $input [dict map {corner time} $mean {
      expr {$time - [dict get $lead $corner] - [dict get $branch_mean $corner] + [dict get $input_arrivals $corner]}
    }]
  }
  return $needs
}

# LOCAL FEEDERS
# Gates lie in clusters (sixteen coefficient gates in each lane, five context gates, the packers'
# channel gates). Branch inputs within group_um of each other whose needs differ by less than
# 0.1 ns share one buf_8, so that only that buffer's input reaches back to a feeder of the
# H-tree.
set group_um 150.0
set needs [branch_needs]
set groups {}
foreach input [lsort -command {apply {{a b} {
    expr {[dict get $::needs $a slow] < [dict get $::needs $b slow] ? -1 : 1}
  }}} [dict keys $branches]] {
  lassign [sink_of $input] x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_x group_y members
    set first [lindex $members 0]
    if {[llength $members] < $fanout_limit \
        && abs($x - $group_x) + abs($y - $group_y) < $group_um * $dbu \
        && abs([dict get $needs $input slow] - [dict get $needs $first slow]) < 0.1} {
      lset groups $index [list $group_x $group_y [concat $members [list $input]]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $x $y [list $input]]
  }
}

set unloaded_delay {slow 0.16 fast 0.075}
set feeders {}
set index 0
foreach group $groups {
  lassign $group group_x group_y members
  lassign [centroid [lmap member $members {sink_of $member}]] x y
  set feeder [tree_buffer clkbuf_branchfeed_$index $mid_master $x $y]
  foreach member $members {
    $member disconnect
    $member connect [output_net $feeder]
  }
  [$feeder findITerm A] connect [output_net [nearest_tap $x $y]]
  lappend feeders [list $feeder $members]
  incr index
}
puts "[dict size $branches] branches share [llength $feeders] local feeders"

# Each local feeder joins the candidate net that lands its branches nearest their needs. Each
# 100 um of wire to a candidate counts as 0.025 ns.
set feeder_reach_um 300.0
proc hook_feeders {report} {
  estimate_parasitics -placement
  set needs [branch_needs]
  foreach entry $::feeders {
    lassign $entry feeder members
    set feeder_name [$feeder getName]
    set feeder_in [pin_arrivals $feeder_name/A]
    set members_in [mean_arrivals [lmap member $members {input_name $member}]]
    set need {slow 0.0 fast 0.0}
    foreach member $members {
      foreach corner {slow fast} {
        dict set need $corner [expr {[dict get $need $corner] + [dict get $needs $member $corner] / [llength $members]}]
      }
    }
    lassign [sink_of [$feeder findITerm A]] feeder_x feeder_y
    set input_net [[$feeder findITerm A] getNet]
    set best ""
    foreach inst $::candidates {
      set net [output_net $inst]
      if {$net ne $input_net && [fanout $net] >= $::fanout_limit} {
        continue
      }
      set box [$inst getBBox]
      set distance [expr {double(abs(([$box xMin] + [$box xMax]) / 2 - $feeder_x) + abs([$box yMin] - $feeder_y)) / $::dbu}]
      if {$distance > 800} {
        continue
      }
      # A feeder that drives nothing yet has no arrival at its output: its input's arrival and
      # the delay of a buf_8 under a few gates stand in.
      set driver_arrivals [pin_arrivals [$inst getName]/X]
      if {[dict size $driver_arrivals] != 2} {
        set driver_arrivals [dict map {corner time} [pin_arrivals [$inst getName]/A] {
          expr {$time + [dict get $::unloaded_delay $corner]}
        }]
      }
      if {[dict size $driver_arrivals] != 2} {
        continue
      }
      set cost 0.0
      foreach corner {slow fast} {
        set landed [expr {[dict get $driver_arrivals $corner] + 0.00025 * $distance \
          + [dict get $members_in $corner] - [dict get $feeder_in $corner]}]
        set cost [expr {max($cost, abs($landed - [dict get $need $corner]))}]
      }
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $net $distance $inst]
      }
    }
    if {$best eq ""} {
      error "no tree net within 800 um with a free slot for $feeder_name"
    }
    lassign $best cost net distance driver
    [$feeder findITerm A] disconnect
    [$feeder findITerm A] connect $net
    # A feeder that joins a far node moves beside it and drives the long wire to its gates
    # itself, rather than hang on that node's loaded net at the end of the wire.
    if {$distance > $::feeder_reach_um} {
      set box [$driver getBBox]
      lassign [legal_point [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 5 * $::dbu}]] x y
      $feeder setLocation [expr {$x - [[$feeder getMaster] getWidth] / 2}] $y
    }
    if {$report} {
      puts [format "%s (%d branches) joins %s, %.0f um away, expected %.3f ns from the need" \
        $feeder_name [llength $members] [$net getName] $distance $cost]
    }
  }
  # The nets that changed have no wire parasitics until they are estimated again.
  estimate_parasitics -placement
}

hook_feeders 0
hook_feeders 1

# SIZES BY ARRIVAL
# The taps, then the leaves, then the local feeders each take the master that brings the
# registers they drive nearest the register mean at both corners. A larger master must gain
# 5 ps a step, and a leaf keeps
# the slew at its registers under leaf_slew_ns at the slow corner (about 0.12 ns at the typical
# corner). The feeders are hooked again after the taps and leaves, against the mean that sizing
# leaves. Subtrees of more than 40 registers are timed on every n-th.
set leaf_slew_ns 0.20

set register_pins {}
foreach pin $all_pins {
  dict set register_pins $pin 1
}
set no_lead {slow 0.0 fast 0.0}
# A tap whose region holds only gated branches drives no register itself. It keeps its master,
# since the local feeders of those branches steer them.
set entries {}
foreach tap $taps {
  set inst [lindex $tap 2]
  set pins [lmap pin [branch_pins [output_net $inst]] {expr {[dict exists $register_pins $pin] ? $pin : [continue]}}]
  if {[llength $pins] == 0} {
    puts "[$inst getName] drives no register and keeps [[$inst getMaster] getName]"
    continue
  }
  lappend entries [list $inst [list [list [sample $pins] $no_lead]]]
}
puts "taps sized to [size_by_arrival $entries {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 0]"

set entries {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(r|g)[0-9_]+_leaf_[0-9]+$} [$inst getName]]} {
    lappend entries [list $inst [list [list [branch_pins [output_net $inst]] $no_lead]]]
  }
}
puts "leaves sized to [size_by_arrival $entries {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} $leaf_slew_ns]"

hook_feeders 0
hook_feeders 0

set entries {}
foreach entry $feeders {
  lassign $entry feeder members
  lappend entries [list $feeder [lmap member $members {dict get $branches $member}]]
}
puts "local feeders sized to [size_by_arrival $entries {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 0]"


# Where the branches land against their targets.
set mean [mean_arrivals $target_pins]
set worst 0.0
dict for {input branch} $branches {
  lassign $branch pins lead
  set landed [mean_arrivals $pins]
  foreach corner {slow fast} {
    set off [expr {[dict get $landed $corner] - [dict get $mean $corner] + [dict get $lead $corner]}]
    set worst [expr {max($worst, abs($off))}]
  }
}
set all_mean [mean_arrivals $all_pins]
puts [format "ungated register mean %.3f ns slow, %.3f ns fast; branches land within %.3f ns of it; all registers %.3f ns slow, %.3f ns fast" \
  [dict get $mean slow] [dict get $mean fast] $worst [dict get $all_mean slow] [dict get $all_mean fast]]

# A tap whose feeders all joined other nets drives nothing, and goes first, so that a feeder
# left without it goes too.
set removed 0
foreach pattern {clkbuf_tap_* clkbuf_feed*} {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [fanout [output_net $inst]] == 0} {
      set net [output_net $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
puts "removed $removed taps and feeders without a branch"

# FANOUT
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [fanout $net] > $fanout_limit} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? [[$iterm getInst] getName] : [continue]}}]
    error "clock net [$net getName] drives [fanout $net] pins: $loads"
  }
}

# SUMMARY
set spans [lsort -real $leaf_spans]
puts [format "leaf clusters: %d, span (width plus height of the sinks' box) median %.0f um, largest %.0f um" \
  [llength $spans] [lindex $spans [expr {[llength $spans] / 2}]] [lindex $spans end]]
set sizes {}
foreach inst [$block getInsts] {
  if {[string match clkbuf*_leaf_* [$inst getName]]} {
    dict incr sizes [fanout [output_net $inst]]
  }
}
puts "leaf sizes: [lsort -integer -stride 2 $sizes]"
foreach master [lsort [array names tree_count]] {
  puts "tree buffers $master $tree_count($master)"
}
