set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set fifo_master RM_IHPSG13_1P_512x32_c2_bm_bist
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$fifo_master.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${fifo_master}_slow_1p08V_125C.lib
set reports [exec mktemp -d]

# NETLIST
# One FIFO macro, five register file flops and five BIST controller flops, all on core_clk.
set flops {u_regs.enable_q u_regs.base_q_0 u_regs.base_q_1 u_regs.stride_q u_regs.irq_q
  u_mbist.state_q_0 u_mbist.state_q_1 u_mbist.addr_q_0 u_mbist.addr_q_1 u_mbist.fail_q}
set netlist [open $reports/vcap.v w]
puts $netlist "module vcap (core_clk);\n  input core_clk;\n  $fifo_master \\u_fifo_0.u_sram.u_macro  ();"
foreach flop $flops {
  puts $netlist "  sg13g2_sdfrbpq_1 \\$flop  (.CLK(core_clk));"
}
puts $netlist "endmodule"
close $netlist
read_verilog $reports/vcap.v
link_design vcap

# FLOORPLAN
# A core of 600 x 450 um, four by three spare tiles, with the FIFO macro at the north edge and its
# halo and pin band as in flow/floorplan.tcl.
initialize_floorplan -site CoreSite -die_area {0 0 619.2 472.5} -core_area {9.6 11.34 609.6 461.16}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set macro [lindex [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}] 0]
$macro setOrient R0
$macro setLocation [expr {round(109.6 * $dbu)}] [expr {round(461.16 * $dbu) - [[$macro getMaster] getHeight]}]
$macro setPlacementStatus FIRM
cut_rows -halo_width_x 4.8 -halo_width_y 7.56
set box [$macro getBBox]
create_blockage -region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 20}] \
  [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] -max_density 30
[[$block findBTerm core_clk] getNet] setSigType CLOCK

# The register file stands in the south-east, the BIST controller south of the macro.
set index 0
foreach flop $flops {
  set inst [lindex [lmap inst [$block getInsts] {expr {[string map {\\ {}} [$inst getName]] eq $flop ? $inst : [continue]}}] 0]
  set x [expr {[string match u_regs.* $flop] ? 480 + 12 * $index : 200 + 12 * ($index - 5)}]
  set y [expr {[string match u_regs.* $flop] ? 100 : 200}]
  $inst setLocation [expr {round((9.6 + $x) * $dbu)}] [expr {round((11.34 + $y) * $dbu)}]
  $inst setPlacementStatus PLACED
  incr index
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
source flow/spares.tcl

# FAULTS
proc cell {name} {
  return [$::block findInst $name]
}
proc flop {name} {
  return [lindex [lmap inst [$::block getInsts] {expr {[string map {\\ {}} [$inst getName]] eq $name ? $inst : [continue]}}] 0]
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Two cells of spare_0_2 stand in the macro's west halo.
set west [[$macro getBBox] xMin]
foreach role {inv buf4} step {0 2} {
  set inst [cell spare_0_2_$role]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$west - round(4.32 * $dbu)}] [expr {[lindex [$inst getLocation] 1] + $step * round(3.78 * $dbu)}]
  $inst setPlacementStatus FIRM
}

# spare_2_0 loses a flop, and the BIST controller loses its last group.
odb::dbInst_destroy [cell spare_2_0_flop_1]
foreach inst [$block getInsts] {
  if {[string match spare_mbist_3_* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}

# One gate input is left open, one flop is clocked, and an inverter and a flop of spare_1_0 feed the
# register file, the flop through the scan input.
[[cell spare_3_1_nand2_1] findITerm B] disconnect
[[cell spare_3_0_flop_0] findITerm CLK] disconnect
[[cell spare_3_0_flop_0] findITerm CLK] connect [[$block findBTerm core_clk] getNet]
set net [odb::dbNet_create $block eco_enable]
[[cell spare_1_0_inv] findITerm Y] connect $net
[[flop u_regs.enable_q] findITerm D] connect $net
set net [odb::dbNet_create $block eco_scan]
[[cell spare_1_0_flop_1] findITerm Q] connect $net
[[flop u_regs.irq_q] findITerm SCD] connect $net

write_def tests/cases/spares_bad/vcap.def
file delete -force $reports
