set build $::env(BUILD)
set handoff $build/handoff
file mkdir $handoff
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# VIEW AND CORNER
set views {lef netlist sdc spef lib}
set view [expr {[info exists ::env(HANDOFF_VIEW)] ? $::env(HANDOFF_VIEW) : ""}]
if {$view ni $views} {
  error "HANDOFF_VIEW is '$view', not one of $views"
}
set corners {slow fast typ}
set corner [expr {[info exists ::env(HANDOFF_CORNER)] ? $::env(HANDOFF_CORNER) : ""}]
if {$view in {spef lib} && $corner ni $corners} {
  error "the $view view needs HANDOFF_CORNER, one of $corners, not '$corner'"
}
set database $build/final.odb
if {![file exists $database]} {
  error "database $database not found"
}

# Timing views take each corner's extracted SPEF. An unrouted database can be modelled from
# placement instead, with HANDOFF_PARASITICS=placement.
proc read_parasitics {corners} {
  set source spef
  if {[info exists ::env(HANDOFF_PARASITICS)]} {
    set source $::env(HANDOFF_PARASITICS)
  }
  switch $source {
    spef {
      foreach corner $corners {
        set spef $::handoff/vcap_$corner.spef
        if {![file exists $spef]} {
          error "$spef not found: write the spef view of the $corner corner first"
        }
        read_spef -corner $corner $spef
      }
    }
    placement {
      source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
      estimate_parasitics -placement
    }
    default {
      error "HANDOFF_PARASITICS is spef or placement, not $source"
    }
  }
}

switch $view {
  lef {
    read_db $database
    write_abstract_lef -bloat_occupied_layers $handoff/vcap.lef

    # write_abstract_lef gives the pins no antenna areas, and the Tcl interface of the database
    # cannot read a cell pin's areas, so a Python session adds them from the same database.
    puts [exec python3 scripts/lef_antenna.py $database $handoff/vcap.lef 2>@1]
  }

  netlist {
    # Fill, decap and antenna cells stay only in the netlist with supplies.
    read_db $database
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} {
          lappend physical [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical $handoff/vcap.v
    write_verilog -include_pwr_gnd $handoff/vcap_pg.v
  }

  sdc {
    # One mode a session, read as sign-off reads it, without the flow's repair settings. The
    # functional file is vcap.sdc.
    set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
    if {$mode ni {func shift mbist}} {
      error "HANDOFF_MODE is '$mode', not func, shift or mbist"
    }
    source flow/settings.tcl
    read_db $database
    read_parasitics {slow fast}
    set ::clock_tree_built 1
    read_sdc constraints/vcap_$mode.sdc
    write_sdc -no_timestamp $handoff/[expr {$mode eq "func" ? "vcap.sdc" : "vcap_$mode.sdc"}]
  }

  spef {
    # extract_parasitics drops the router's patches from the database, which is therefore never
    # written in this session. The kit's rules hold one process model. The slow and fast files
    # scale its capacitance by the same factors as sign-off, and the typical file is nominal.
    source flow/settings.tcl
    read_db $database
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {$terminals > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
      }
    }
    if {$unrouted > 0} {
      error "$unrouted signal nets of $database have no wiring to extract"
    }
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
    if {$corner eq "typ"} {
      write_spef $handoff/vcap_$corner.spef
    } else {
      write_spef $handoff/vcap_nominal_$corner.spef
      write_corner_spef $handoff/vcap_nominal_$corner.spef $corner $handoff/vcap_$corner.spef
      file delete $handoff/vcap_nominal_$corner.spef
    }
  }

  lib {
    # One corner a session: with several loaded, a model takes the clock-to-output of the
    # slowest one.
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    lassign [dict get {
      slow {slow_1p08V_125C slow_1p08V_125C}
      fast {fast_1p32V_m40C fast_1p32V_m55C}
      typ {typ_1p20V_25C typ_1p20V_25C}
    } $corner] cell_condition macro_condition
    define_corners $corner
    read_db $database
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_condition.lib
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master isBlock]} {
          read_liberty -corner $corner $kit/sg13g2_sram/lib/[$master getName]_$macro_condition.lib
        }
      }
    }
    read_parasitics $corner

    # write_timing_model would count an input's driving cell into every arc, and an output's
    # port load into its clock-to-output table on top of the chip's own load, so the model is
    # timed from copies of the constraints without set_driving_cell and set_load.
    set model_dir $handoff/model_sdc_$corner
    file mkdir $model_dir
    foreach name {vcap_func.sdc vcap_common.sdc} {
      set file [open constraints/$name]
      set lines [split [read $file] "\n"]
      close $file
      set file [open $model_dir/$name w]
      puts -nonewline $file [join [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_load)\s}] "\n"]
      close $file
    }
    set ::clock_tree_built 1
    read_sdc $model_dir/vcap_func.sdc
    set model_sdc $handoff/vcap_${corner}_model.sdc
    write_sdc -no_timestamp $model_sdc
    set file [open $model_sdc]
    set text [read $file]
    close $file
    if {[regexp {set_driving_cell|set_load} $text]} {
      error "the model's constraints still set port drivers or loads (see $model_sdc)"
    }
    write_timing_model -library_name vcap_$corner -cell_name vcap $handoff/vcap_$corner.lib
  }
}
puts [string trim "handoff $view $corner written"]
