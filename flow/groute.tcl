source flow/settings.tcl
set ::clock_tree_built 1
load_stage 5_2_balance
set block [ord::get_db_block]

# REBUFFER CHAINS
# Chains left by the repair after the tree are taken out before the router holds any route.
source flow/rebuffer_chains.tcl
if {[remove_rebuffer_chains 4] > 0} {
  detailed_placement
}

# ROUTING RESOURCES
# Metal2 carries most pin access, so it keeps the largest reserve for the detailed router.
# Metal5 already loses a share to the macro straps, which the router sees as blockages.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal $routing_layers -clock Metal3-Metal5

# GLOBAL ROUTE
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# The routes show the long wires that placement estimates missed, such as the BIST compare
# across the die to a burst buffer in an east corner. Cells moved by legalization are routed
# again incrementally after each repair. Setup is repaired by sizing alone here, since a buffer
# removal inside an incremental route crashes the router, so no rebuffer chain can be taken out.
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0.05 -skip_buffering
repair_timing -hold -hold_margin 0.1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

# ANTENNA REPAIR
# Diodes go in beside the gates of long nets, and the router repairs its guides around them.
repair_antennas -iterations 5 -ratio_margin 10
global_connect
check_antennas -report_file $reports/groute_antenna.rpt

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
set report [open $reports/groute.rpt w]
puts $report [format "setup wns %.3f ns, tns %.3f ns (slow corner, global routes)" \
  [expr {[sta::worst_slack_scene $slow max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}]]
puts $report [format "hold wns %.3f ns, tns %.3f ns (fast corner, global routes)" \
  [expr {[sta::worst_slack_scene $fast min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $fast min] * 1e9}]]
close $report
puts [exec cat $reports/groute.rpt]
report_checks -path_delay max -scenes slow -group_path_count 60 -sort_by_slack -format end > $reports/groute_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 60 -sort_by_slack -format end > $reports/groute_hold.rpt

save_stage 6_groute
