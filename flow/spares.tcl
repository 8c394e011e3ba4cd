# SPARE CELLS
# Groups of spare gates and flops stand on a grid of tiles, one group a tile, for later changes in
# metal only. The register file and the BIST controller get four more groups each, beside their
# flops, so the groups go in after global placement and the legalizer moves the cells they cover.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

# GROUP
# The flops and tie cells share the lower row of a group and the gates take the row above.
set lower_cells {flop_0 sg13g2_dfrbpq_1 tiehi sg13g2_tiehi tielo sg13g2_tielo flop_1 sg13g2_dfrbpq_1}
set upper_cells {nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  and2_0 sg13g2_and2_1 and2_1 sg13g2_and2_1 or2_0 sg13g2_or2_1 or2_1 sg13g2_or2_1 mux2 sg13g2_mux2_1
  inv sg13g2_inv_1 buf4 sg13g2_buf_4}
set extra_groups 4

proc row_width {cells} {
  set width 0
  foreach {role master} $cells {
    incr width [[$::db findMaster $master] getWidth]
  }
  return $width
}
set group_width [expr {max([row_width $lower_cells], [row_width $upper_cells])}]

# GRID
# The weakest spare output drives 300 um of wire within the slew bound. Tiles of half that put
# eight groups within reach of a point in open core.
set reach 300.0
set columns [expr {max(1, round([$core dx] / ($reach / 2 * $dbu)))}]
set rows [expr {max(1, round([$core dy] / ($reach / 2 * $dbu)))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $rows}]

# FREE ROW SPANS
# Rows are cut around the macros and their halos already. Blockages, partial ones included, and
# every cell that the placer may not move are taken out of them.
set row_height 0
set site_width 0
set free {}
set orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
  set row_height [$box dy]
  set site_width [[$row getSite] getWidth]
}

proc take_box {x0 y0 x1 y1} {
  foreach y [dict keys $::free] {
    if {$y + $::row_height <= $y0 || $y >= $y1} {
      continue
    }
    set spans {}
    foreach span [dict get $::free $y] {
      lassign $span a b
      if {$b <= $x0 || $a >= $x1} {
        lappend spans $span
        continue
      }
      if {$a < $x0} {
        lappend spans [list $a $x0]
      }
      if {$b > $x1} {
        lappend spans [list $x1 $b]
      }
    }
    dict set ::free $y $spans
  }
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# The free place for a group nearest a point, with the whole group inside the window.
proc find_slot {x y x0 y0 x1 y1} {
  set best ""
  foreach row_y [lsort -integer [dict keys $::free]] {
    set upper_y [expr {$row_y + $::row_height}]
    if {$row_y < $y0 || $upper_y + $::row_height > $y1 || ![dict exists $::free $upper_y]} {
      continue
    }
    foreach lower [dict get $::free $row_y] {
      foreach upper [dict get $::free $upper_y] {
        set a [expr {int(ceil(max([lindex $lower 0], [lindex $upper 0], $x0)))}]
        set b [expr {int(floor(min([lindex $lower 1], [lindex $upper 1], $x1)))}]
        set offset [expr {[$::core xMin] % $::site_width}]
        set low [expr {(($a - $offset + $::site_width - 1) / $::site_width) * $::site_width + $offset}]
        set high [expr {(($b - $::group_width - $offset) / $::site_width) * $::site_width + $offset}]
        if {$high < $low} {
          continue
        }
        set wanted [expr {round(($x - $::group_width / 2.0 - $offset) / $::site_width) * $::site_width + $offset}]
        set group_x [expr {min($high, max($low, $wanted))}]
        set distance [expr {abs($group_x + $::group_width / 2.0 - $x) + abs($upper_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $group_x $row_y]
        }
      }
    }
  }
  return [lrange $best 1 2]
}

proc place_group {name x y} {
  set high [odb::dbNet_create $::block ${name}_high]
  set low [odb::dbNet_create $::block ${name}_low]
  foreach cells [list $::lower_cells $::upper_cells] row_y [list $y [expr {$y + $::row_height}]] {
    set cell_x $x
    foreach {role master_name} $cells {
      set master [$::db findMaster $master_name]
      set inst [odb::dbInst_create $::block $master ${name}_$role]
      $inst setOrient [dict get $::orients $row_y]
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$role eq "tiehi" && $pin eq "L_HI"} {
          $iterm connect $high
        } elseif {$role eq "tielo" && $pin eq "L_LO"} {
          $iterm connect $low
        } elseif {[$iterm isInputSignal]} {
          # Gates and data see 0, the clock stays low and the reset is held inactive.
          $iterm connect [expr {$pin eq "RESET_B" ? $high : $low}]
        }
      }
    }
  }
  take_box $x $y [expr {$x + $::group_width}] [expr {$y + 2 * $::row_height}]
}

# GRID GROUPS
# spare_<column>_<row> stands at the free place nearest its tile's centre, inside the tile. A tile
# with no such place, inside a macro or the FIFO corridor, has no group.
set grid_groups 0
set band_counts {}
for {set row 0} {$row < $rows} {incr row} {
  dict set band_counts $row 0
  for {set column 0} {$column < $columns} {incr column} {
    set x0 [expr {[$core xMin] + $column * $tile_width}]
    set y0 [expr {[$core yMin] + $row * $tile_height}]
    set slot [find_slot [expr {$x0 + $tile_width / 2}] [expr {$y0 + $tile_height / 2}] \
      $x0 $y0 [expr {$x0 + $tile_width}] [expr {$y0 + $tile_height}]]
    if {$slot eq ""} {
      continue
    }
    place_group spare_${column}_$row {*}$slot
    incr grid_groups
    dict incr band_counts $row
  }
}

# DENSER REGIONS
# Each unit's eight groups take the free places nearest the median of its flops, at least 40 um
# apart and each within reach of it. The BIST controller's median lies in a FIFO channel between
# macros, where a fixed pattern of places would mostly fall on a macro.
proc unit_centre {prefix} {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![string match $prefix.* [string map {\\ {}} [$inst getName]]] || [$master findMTerm CLK] eq "NULL"
        || [$master findMTerm Q] eq "NULL"} {
      continue
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    error "spares: no flops of $prefix"
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]]
}

set unit_gap [expr {round(40 * $dbu)}]
set reach_dbu [expr {$reach * $dbu}]
set unit_report {}
foreach {label prefix} {regs u_regs mbist u_mbist} {
  lassign [unit_centre $prefix] centre_x centre_y
  set kept $free
  set slots {}
  for {set index 0} {$index < $extra_groups} {incr index} {
    set slot [find_slot $centre_x $centre_y [expr {$centre_x - $reach_dbu}] [expr {$centre_y - $reach_dbu}] \
      [expr {$centre_x + $reach_dbu}] [expr {$centre_y + $reach_dbu}]]
    lassign $slot x y
    if {$slot eq "" || abs($x + $group_width / 2.0 - $centre_x) + abs($y + $row_height - $centre_y) > $reach_dbu} {
      error "spares: only $index groups found room within reach of $prefix"
    }
    place_group spare_${label}_$index $x $y
    lappend slots $slot
    take_box [expr {$x - $unit_gap}] [expr {$y - $unit_gap}] [expr {$x + $group_width + $unit_gap}] \
      [expr {$y + 2 * $row_height + $unit_gap}]
  }

  # The gaps between the unit's groups are free again for later groups.
  set free $kept
  foreach slot $slots {
    lassign $slot x y
    take_box $x $y [expr {$x + $group_width}] [expr {$y + 2 * $row_height}]
  }
  lappend unit_report [format "%s: %d groups near its flops' median (%.1f, %.1f) um" $prefix $extra_groups \
    [expr {double($centre_x - [$core xMin]) / $dbu}] [expr {double($centre_y - [$core yMin]) / $dbu}]]
}

# SUPPLIES AND DONT_TOUCH
# The supply pins are joined before the cells are marked, since odb refuses to connect a pin of a
# dont_touch instance. The marks are kept in the database, so that repair, the tree, the ECO and
# the router leave the groups alone.
global_connect
set_dont_touch [get_cells spare_*]
set_dont_touch [get_nets spare_*]

# REPORT
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr spare_cells
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $reports/spares.rpt w]
puts $report [format "grid %d x %d tiles of %.2f x %.2f um, %d grid groups" $columns $rows \
  [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] $grid_groups]
dict for {row count} $band_counts {
  puts $report [format "tile row %d, y %.0f to %.0f um: %d groups" $row [expr {$row * $tile_height / $dbu}] \
    [expr {($row + 1) * $tile_height / $dbu}] $count]
}
foreach line $unit_report {
  puts $report $line
}
puts $report [format "%d cells, %.0f um2, %.2f %% of the core" $spare_cells $spare_area [expr {100.0 * $spare_area / $core_area}]]
close $report
puts [exec cat $reports/spares.rpt]
