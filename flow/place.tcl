source flow/settings.tcl
load_stage 3_pdn

set block [ord::get_db_block]

# PIN SYNCHRONIZERS
# Both flops of each video pin's synchronizer stand at the core edge beside the pin, the first stage
# in the pin's row and the second in a neighbouring row, and stay there. Side by side in one row the
# second stage's centre lay 34 um from the pin, beyond the plan's 30 um.
proc flop_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}

proc place_beside {inst x row} {
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  return [expr {$x + [[$inst getMaster] getWidth]}]
}

set core_left [[$block getCoreArea] xMin]
set edge_rows [dict create]
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] == $core_left} {
    dict set edge_rows [[$row getBBox] yMin] $row
  }
}
set taken [dict create]
set second_stages {}
foreach bterm [$block getBTerms] {
  if {![string match vid_* [$bterm getName]]} {
    continue
  }
  set first [flop_loads [$bterm getNet]]
  if {[llength $first] != 1} {
    error "[$bterm getName] feeds [llength $first] flops, not one synchronizer"
  }
  set second [flop_loads [[[lindex $first 0] findITerm Q] getNet]]
  if {[llength $second] != 1} {
    error "the first stage behind [$bterm getName] feeds [llength $second] flops, not one"
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set pin_row ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == $core_left && $pin_y >= [$box yMin] && $pin_y < [$box yMax]} {
      set pin_row $row
    }
  }
  if {$pin_row eq ""} {
    error "no row beside [$bterm getName]"
  }
  place_beside [lindex $first 0] $core_left $pin_row
  dict set taken [[$pin_row getBBox] yMin] 1
  lappend second_stages [list [lindex $second 0] $pin_row [$bterm getName]]
}

# Second stages go after every first stage has its row.
foreach entry $second_stages {
  lassign $entry inst pin_row name
  set row_height [expr {[[$pin_row getBBox] yMax] - [[$pin_row getBBox] yMin]}]
  set second_row ""
  foreach y [list [[$pin_row getBBox] yMax] [expr {[[$pin_row getBBox] yMin] - $row_height}]] {
    if {[dict exists $edge_rows $y] && ![dict exists $taken $y]} {
      set second_row [dict get $edge_rows $y]
      break
    }
  }
  if {$second_row eq ""} {
    error "no free row beside $name for its second stage"
  }
  place_beside $inst $core_left $second_row
  dict set taken [[$second_row getBBox] yMin] 1
}

# GLOBAL PLACEMENT
# Cells fill 47 % of the core that the macros leave free, so a target density of 0.5 spreads them
# nearly evenly and leaves room for repair and the clock tree.
global_placement -density 0.5 -timing_driven -skip_io

# SPARE CELLS
source flow/spares.tcl

# SCAN STITCHING
set stitch_script flow/scan_stitch.tcl
if {![file exists $stitch_script]} {
  error "$stitch_script not found"
}
source $stitch_script

# Cells that the stitch adds get their supply pins here.
global_connect

# LEGALIZATION
detailed_placement
check_placement -verbose
report_design_area

save_stage 4_1_global

