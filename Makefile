SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:
.PRECIOUS: %.spef
.SECONDARY:

DESIGN := vcap
BUILD ?= build/$(DESIGN)
TAPS ?=
ABC_MODE ?= map
TREE ?= designed
export BUILD TAPS ABC_MODE TREE

# OpenROAD runs on a fixed number of threads pinned to as many cores, so that a stage repeats
# its result.
CPUS ?= 0-3
THREADS ?= 4
export THREADS
OPENROAD := taskset -c $(CPUS) openroad -no_init -exit
YOSYS := yosys

RTL := $(sort $(wildcard rtl/*.sv))
MODES := func shift mbist
SETTINGS := flow/settings.tcl flow/corner_rc.tcl constraints/vcap_func.sdc constraints/vcap_common.sdc

.PHONY: all synth floorplan scan pdn place cts cts_repair balance groute route eco final gds handoff signoff check-correlation check-tree check-tree-placed clock-power check-scan check-final-floorplan check-final-tm2 power ir ci-place model bench early check-floorplan check-bad-cases xcheck ci clean FORCE
all: cts

# STAGE STAMPS
# A stage reruns when the content of its inputs changes, whatever their dates. Beside each
# checkpoint a .sha256 file lists the hashes of its inputs and settings, and is rewritten only
# when they differ. A missing input is listed as missing, so that its stage runs and says so.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; for file in $(1); do \
	  if [ -f $$file ]; then sha256sum $$file; else echo "missing $$file"; fi; done; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define openroad_stage
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "$(1): $(BUILD)/logs/$(1).log"
	@start=$$(date +%s); \
	if $(OPENROAD) flow/$(2).tcl > $(BUILD)/logs/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/runtime.txt; \
	else \
	  tail -n 20 $(BUILD)/logs/$(1).log; exit 1; \
	fi
endef

# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/synth.sha256: FORCE
	$(call stamp,flow/synth.tcl $(RTL),TAPS=$(TAPS) ABC_MODE=$(ABC_MODE))

$(BUILD)/synth.v: $(BUILD)/synth.sha256
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "synth: $(BUILD)/logs/synth.log"
	@start=$$(date +%s); \
	if RTL_FILES="$(RTL)" $(YOSYS) -q -l $(BUILD)/logs/synth.log -c flow/synth.tcl > /dev/null 2>&1; then \
	  echo "synth $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/runtime.txt; \
	else \
	  tail -n 20 $(BUILD)/logs/synth.log; exit 1; \
	fi
	@cat $(BUILD)/reports/synth_cells.rpt

# FLOORPLAN
floorplan: $(BUILD)/1_floorplan.odb

$(BUILD)/1_floorplan.sha256: $(BUILD)/synth.v FORCE
	$(call stamp,flow/floorplan.tcl $(SETTINGS) $(BUILD)/synth.v)

$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.sha256
	$(call openroad_stage,1_floorplan,floorplan)

# SCAN REPLACEMENT
scan: $(BUILD)/2_scan.odb

$(BUILD)/2_scan.sha256: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,flow/scan.tcl flow/scan_replace.tcl $(SETTINGS) $(BUILD)/1_floorplan.odb)

$(BUILD)/2_scan.odb: $(BUILD)/2_scan.sha256
	$(call openroad_stage,2_scan,scan)

# POWER GRID
pdn: $(BUILD)/3_pdn.odb

$(BUILD)/3_pdn.sha256: $(BUILD)/2_scan.odb FORCE
	$(call stamp,flow/pdn.tcl $(SETTINGS) $(BUILD)/2_scan.odb)

$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sha256
	$(call openroad_stage,3_pdn,pdn)

# PLACEMENT
place: $(BUILD)/4_place.odb

$(BUILD)/4_1_global.sha256: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl $(SETTINGS) $(BUILD)/3_pdn.odb)

$(BUILD)/4_1_global.odb: $(BUILD)/4_1_global.sha256
	$(call openroad_stage,4_1_global,place)

$(BUILD)/4_place.sha256: $(BUILD)/4_1_global.odb FORCE
	$(call stamp,flow/repair.tcl flow/reset_tree.tcl $(SETTINGS) $(BUILD)/4_1_global.odb)

$(BUILD)/4_place.odb: $(BUILD)/4_place.sha256
	$(call openroad_stage,4_place,repair)
	@cat $(BUILD)/reports/place.rpt

# CLOCK TREE
cts: $(BUILD)/5_cts.odb

$(BUILD)/5_cts.sha256: $(BUILD)/4_place.odb FORCE
	$(call stamp,flow/cts.tcl flow/clock_tree.tcl flow/clock_timing.tcl $(SETTINGS) $(BUILD)/4_place.odb,TREE=$(TREE))

$(BUILD)/5_cts.odb: $(BUILD)/5_cts.sha256
	$(call openroad_stage,5_cts,cts)
	@cat $(BUILD)/reports/cts.rpt

# TIMING REPAIR AFTER THE TREE
cts_repair: $(BUILD)/5_1_repair.odb

$(BUILD)/5_1_repair.sha256: $(BUILD)/5_cts.odb FORCE
	$(call stamp,flow/cts_repair.tcl $(SETTINGS) $(BUILD)/5_cts.odb)

$(BUILD)/5_1_repair.odb: $(BUILD)/5_1_repair.sha256
	$(call openroad_stage,5_1_repair,cts_repair)

# CLOCK BALANCE ON GLOBAL ROUTES
balance: $(BUILD)/5_2_balance.odb

$(BUILD)/5_2_balance.sha256: $(BUILD)/5_1_repair.odb FORCE
	$(call stamp,flow/clock_balance.tcl flow/clock_timing.tcl $(SETTINGS) $(BUILD)/5_1_repair.odb)

$(BUILD)/5_2_balance.odb: $(BUILD)/5_2_balance.sha256
	$(call openroad_stage,5_2_balance,clock_balance)

# GLOBAL ROUTE AND ANTENNA REPAIR
groute: $(BUILD)/6_groute.odb

$(BUILD)/6_groute.sha256: $(BUILD)/5_2_balance.odb FORCE
	$(call stamp,flow/groute.tcl flow/rebuffer_chains.tcl $(SETTINGS) $(BUILD)/5_2_balance.odb)

$(BUILD)/6_groute.odb: $(BUILD)/6_groute.sha256
	$(call openroad_stage,6_groute,groute)
	@cat $(BUILD)/reports/groute.rpt

# DETAILED ROUTE
route: $(BUILD)/7_route.odb

$(BUILD)/7_route.sha256: $(BUILD)/6_groute.odb FORCE
	$(call stamp,flow/route.tcl $(SETTINGS) $(BUILD)/6_groute.odb)

$(BUILD)/7_route.odb: $(BUILD)/7_route.sha256
	$(call openroad_stage,7_route,route)
	@cat $(BUILD)/reports/route.rpt

# ECO ON THE ROUTED DATABASE
# Extraction runs in a session of its own and writes a SPEF for each corner. One ECO round
# repairs what the extracted wires show and routes the changed nets again.
eco: $(BUILD)/7_1_eco.odb

# A SPEF carries the date of its writing, so stages after it stamp the database and the
# extraction scripts instead, and extraction itself runs again only when those change.
$(BUILD)/%.spef.sha256: $(BUILD)/%.odb FORCE
	$(call stamp,flow/extract.tcl flow/corner_rc.tcl $(BUILD)/$*.odb)

$(BUILD)/%.spef: $(BUILD)/%.spef.sha256
	@mkdir -p $(BUILD)/logs
	@echo "extract: $(BUILD)/logs/$*_extract.log"
	@EXTRACT_STAGE=$* $(OPENROAD) flow/extract.tcl > $(BUILD)/logs/$*_extract.log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/$*_extract.log; exit 1; }

$(BUILD)/7_1_eco.sha256: $(BUILD)/7_route.odb $(BUILD)/7_route.spef FORCE
	$(call stamp,flow/eco.tcl flow/antenna_chain.tcl flow/clock_timing.tcl flow/tree_arrivals.tcl flow/extract.tcl $(SETTINGS) $(BUILD)/7_route.odb)

# The SRAM clock pins are timed on the routed layout one corner a session before the ECO.
$(BUILD)/7_1_eco.odb: export ECO_FROM = 7_route
$(BUILD)/7_1_eco.odb: export ECO_TO = 7_1_eco
$(BUILD)/7_1_eco.odb: export ECO_TREE_CSVS = $(BUILD)/reports/7_route
$(BUILD)/7_1_eco.odb: $(BUILD)/7_1_eco.sha256
	@mkdir -p $(BUILD)/logs $(BUILD)/reports/7_route
	@for corner in slow fast; do \
	  echo "tree $$corner: $(BUILD)/logs/tree_7_route_$$corner.log"; \
	  TREE_STAGE=7_route TREE_CORNER=$$corner TREE_SPEF=$(BUILD)/7_route.$$corner.spef \
	    TREE_CSV=$(BUILD)/reports/7_route/tree_$$corner.csv \
	    $(OPENROAD) flow/tree_arrivals.tcl \
	    > $(BUILD)/logs/tree_7_route_$$corner.log 2>&1 || { tail -n 20 $(BUILD)/logs/tree_7_route_$$corner.log; exit 1; }; \
	done
	$(call openroad_stage,7_1_eco,eco)
	@cat $(BUILD)/reports/7_1_eco.rpt

# FINAL DATABASE
final: $(BUILD)/final.odb

$(BUILD)/final.sha256: $(BUILD)/7_1_eco.odb FORCE
	$(call stamp,flow/final.tcl $(SETTINGS) $(BUILD)/7_1_eco.odb)

$(BUILD)/final.odb: $(BUILD)/final.sha256
	$(call openroad_stage,final,final)
	@cat $(BUILD)/reports/final.rpt

# CLOCK TREE CHECK
# Each corner is timed in a session of its own, then both are held to the clock targets.
TREE_STAGE ?= final

check-tree: $(BUILD)/$(TREE_STAGE).odb $(BUILD)/$(TREE_STAGE).spef
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@for corner in slow fast; do \
	  echo "tree $$corner: $(BUILD)/logs/tree_$$corner.log"; \
	  TREE_STAGE=$(TREE_STAGE) TREE_CORNER=$$corner TREE_SPEF=$(BUILD)/$(TREE_STAGE).$$corner.spef \
	    $(OPENROAD) flow/tree_arrivals.tcl \
	    > $(BUILD)/logs/tree_$$corner.log 2>&1 || { tail -n 20 $(BUILD)/logs/tree_$$corner.log; exit 1; }; \
	done
	python3 scripts/check_tree.py $(BUILD)/reports/tree_slow.csv $(BUILD)/reports/tree_fast.csv

# The same check on estimates, to judge a tree before routing: TREE_ESTIMATE=global_routing
# on the global route's database.
TREE_ESTIMATE ?= placement

check-tree-placed: $(BUILD)/$(TREE_STAGE).odb
	@mkdir -p $(BUILD)/logs $(BUILD)/reports/$(TREE_STAGE)
	@for corner in slow fast; do \
	  echo "tree $$corner: $(BUILD)/logs/tree_$(TREE_STAGE)_$$corner.log"; \
	  TREE_STAGE=$(TREE_STAGE) TREE_CORNER=$$corner TREE_ESTIMATE=$(TREE_ESTIMATE) \
	    TREE_CSV=$(BUILD)/reports/$(TREE_STAGE)/tree_$$corner.csv \
	    $(OPENROAD) flow/tree_arrivals.tcl \
	    > $(BUILD)/logs/tree_$(TREE_STAGE)_$$corner.log 2>&1 || { tail -n 20 $(BUILD)/logs/tree_$(TREE_STAGE)_$$corner.log; exit 1; }; \
	done
	python3 scripts/check_tree.py $(BUILD)/reports/$(TREE_STAGE)/tree_slow.csv $(BUILD)/reports/$(TREE_STAGE)/tree_fast.csv

# CI PLACEMENT CHECK
# Constraints of every mode, macros and supplies right after global placement. All modes are
# checked before the target fails.
ci-place: $(BUILD)/4_1_global.odb
	@mkdir -p $(BUILD)/logs
	@status=0; for mode in $(MODES); do \
	  if CHECK_MODE=$$mode CHECK_STAGE=4_1_global $(OPENROAD) flow/check_place.tcl \
	      > $(BUILD)/logs/check_place_$$mode.log 2>&1; then \
	    grep "^check_place" $(BUILD)/logs/check_place_$$mode.log; \
	  else \
	    grep "^FAIL\|^check_place\|^Error" $(BUILD)/logs/check_place_$$mode.log; status=1; \
	  fi; \
	done; exit $$status

# MODEL
model:
	$(MAKE) -C model

# BENCH AND SIGN-OFF
# Each signoff run empties its own folder, so every target names its own.
SIGNOFF := signoff run signoff/vcap.toml

bench:
	$(SIGNOFF) --only design,bench --out build/signoff/bench

early: $(BUILD)/4_1_global.odb
	$(SIGNOFF) --early $(BUILD)/4_1_global.odb --out build/signoff/early

check-floorplan: $(BUILD)/4_1_global.odb
	python3 scripts/check_floorplan.py $(BUILD)/4_1_global.odb
	python3 scripts/check_tm2_spacing.py $(BUILD)/3_pdn.odb

# The project's own checks, each shown failing on its planted bad case.
check-bad-cases:
	@mkdir -p build
	@python3 scripts/check_floorplan.py --only pins,macros,keepouts,taps tests/cases/floorplan_bad/vcap.def \
	  > build/floorplan_bad.log 2>&1; test $$? -eq 1
	@grep -q "axi_awvalid is on the north edge, planned east" build/floorplan_bad.log
	@grep -q "burst buffer 1 (u_packer_1.u_buffer.u_macro) is R0, planned MX" build/floorplan_bad.log
	@grep -q "u_fifo_0.u_sram.u_macro: rows reach within 2.0 um of its north edge" build/floorplan_bad.log
	@grep -q "VDD has 0 pins on the north edge, planned 3" build/floorplan_bad.log
	@python3 scripts/check_floorplan.py --only spares tests/cases/spares_bad/vcap.def > build/spares_bad.log 2>&1; \
	  test $$? -eq 1
	@grep -q "spares: tile row 0, y 0 to 150 um: 3 groups, planned 4" build/spares_bad.log
	@grep -q "spare_2_0 lacks its flop_1 (sg13g2_dfrbpq_1)" build/spares_bad.log
	@grep -q "tile 2, 0 (x 300.0 to 450.0, y 0.0 to 149.9 um) has no whole spare group, planned one" build/spares_bad.log
	@grep -q "spare_0_2_inv at (95.68, 374.22) um lies in the halo of u_fifo_0.u_sram.u_macro" build/spares_bad.log
	@grep -q "spare_0_2_buf4 at (95.68, 381.78) um is off the rows" build/spares_bad.log
	@grep -q "spare_3_1_nand2_1/B is unconnected, planned tied low" build/spares_bad.log
	@grep -q "spare_1_0_inv/Y drives 1 load outside the spares, for example u_regs.enable_q/D" build/spares_bad.log
	@grep -q "spare_3_0_flop_0/CLK is on the clock net core_clk" build/spares_bad.log
	@grep -q "spare_1_0_flop_1 is in a scan chain" build/spares_bad.log
	@grep -q "BIST controller (u_mbist): 3 groups of its own, planned 4" build/spares_bad.log
	@python3 scripts/check_tm2_spacing.py tests/cases/tm2_bad/vcap.def > build/tm2_bad.log 2>&1; test $$? -eq 1
	@scripts/xcheck.sh --bad > build/xcheck_bad.log 2>&1; test $$? -eq 1
	@grep -q "mbist_fail is unknown" build/xcheck_bad.log
	@python3 scripts/check_tree.py tests/cases/tree_bad/tree_slow.csv > build/tree_bad.log 2>&1; test $$? -eq 1
	@grep -q "core_clk insertion delay 3.120 ns" build/tree_bad.log
	@grep -q "core_clk skew 0.820 ns" build/tree_bad.log
	@grep -q "u_fifo_9.u_sram.u_macro/A_CLK arrives 0.169 ns after the register mean" build/tree_bad.log
	@python3 scripts/power_workloads.py --check tests/cases/power_bad/power_workloads.csv \
	  > build/power_bad.log 2>&1; test $$? -eq 1
	@grep -q "virus 150.00 mW does not exceed sustained 162.40 mW" build/power_bad.log
	@grep -q "mbist annotates 84.0 % of the pins, under 90 %" build/power_bad.log
	@python3 scripts/power_workloads.py --check-models tests/cases/power_bad/sequential.v --out build/power_models_bad \
	  > build/power_models_bad.log 2>&1; test $$? -eq 1
	@grep -q "sequential.v uses sequential cells without a nonblocking model: sg13g2_dlhq_1$$" build/power_models_bad.log
	@python3 scripts/ir_hotspots.py tests/cases/ir_hotspots_bad tests/cases/ir_hotspots_bad/vcap.def \
	  > build/ir_hotspots_bad.log 2>&1; test $$? -eq 1
	@grep -q "HOT SPOT VDD window at (100, 150) um: 6.80 mV.*cause clock buffers" build/ir_hotspots_bad.log
	@grep -q "HOT SPOT VSS window at (200, 50) um: 3.60 mV.*cause lane multipliers" build/ir_hotspots_bad.log
	@grep -q "IR HOT SPOTS FAIL: 2 windows" build/ir_hotspots_bad.log
	@python3 scripts/scan_shift.py tests/cases/scan_bad/vcap.v --work build/scan_bad > build/scan_bad.log 2>&1; \
	  test $$? -eq 1
	@grep -q "SCAN SHIFT FAIL: chain 4 gives 31 wrong bits of 64 at scan_out\[4\], first at cycle 3" build/scan_bad.log
	@test $$(grep -c "^chain [0-35-8]: 64 bits through 3 flops" build/scan_bad.log) -eq 8
	@python3 scripts/ir_summary.py tests/cases/ir_map_bad --png build/ir_map_bad.png > build/ir_map_bad.log 2>&1; \
	  test $$? -eq 1
	@grep -q "IR MAP FAIL: VDD 20.50 mV (1.708 %) over 19.2 mV; VSS 19.60 mV (1.633 %) over 19.2 mV" \
	  build/ir_map_bad.log
	@python3 scripts/check_current_density.py tests/cases/current_bad tests/cases/current_bad/vcap.def \
	  > build/current_bad.log 2>&1; test $$? -eq 1
	@grep -q "VDD strap TopMetal1 14 um at (100.00, 50.00): 17.857 mA/um" build/current_bad.log
	@grep -q "VDD via stack Via1 4 cuts at (100.00, 100.00): 0.500 mA/cut" build/current_bad.log
	@grep -q "VSS tap stub TopMetal2 20 um at (60.00, 20.00): 20.000 mA/um" build/current_bad.log
	@grep -q "CURRENT DENSITY FAIL: 3 over the limit, 2 other failures" build/current_bad.log
	@python3 scripts/correlate_endpoints.py tests/cases/correlate_bad/flow.tsv tests/cases/correlate_bad/slow.tsv \
	  tests/cases/correlate_bad/fast.tsv > build/correlate_bad.log 2>&1; test $$? -eq 1
	@grep -q "largest difference 0.1000 ns" build/correlate_bad.log
	@python3 scripts/mbist_fault.py --bad --out build/mbist_fault_bad > build/mbist_fault_bad.log 2>&1; test $$? -eq 1
	@test $$(grep -c "^MBIST FAULT MISS rtl" build/mbist_fault_bad.log) -eq 3
	@python3 scripts/compare_liberty.py tests/cases/liberty_bad tests/cases/liberty_bad --corners fast \
	  > build/liberty_bad.log 2>&1; test $$? -eq 1
	@grep -q "setup axi_awready rise: model 0.519 ns, flat 0.319 ns" build/liberty_bad.log
	@grep -q "LIBERTY FAIL: 1 misses" build/liberty_bad.log
	@python3 scripts/check_lef.py tests/cases/lef_bad/vcap.lef tests/cases/lef_bad/vcap.def > build/lef_bad.log 2>&1; test $$? -eq 1
	@grep -q "core_clk is in the DEF but not in the LEF" build/lef_bad.log
	@grep -q "apb_paddr\[0\] is on the south edge in the LEF, north in the DEF" build/lef_bad.log
	@grep -q "axi_awready is on Metal2 in the LEF, Metal3 in the DEF" build/lef_bad.log
	@grep -q "irq\[0\] is INPUT in the LEF, OUTPUT in the DEF" build/lef_bad.log
	@grep -q "VSS has 2 pins on the north edge, planned 3" build/lef_bad.log
	@grep -q "no obstruction on TopMetal1" build/lef_bad.log
	@grep -q "apb_paddr\[0\] has no ANTENNAGATEAREA in the LEF, expected 0 um2 on Metal2" build/lef_bad.log
	@grep -q "axi_awready ANTENNAGATEAREA 0.2132 um2 in the LEF, expected 0.1807 um2 (input7803 A)" build/lef_bad.log
	@grep -q "irq\[0\] ANTENNADIFFAREA 0.7086 um2 in the LEF, expected 2.724 um2 (output8025 X, ANTENNA_irq0 A)" build/lef_bad.log
	@grep -q "LEF FAIL: 12 misses" build/lef_bad.log
	@python3 scripts/check_handoff_sdc.py tests/cases/handoff_sdc_bad/vcap.sdc --work build/handoff_sdc_bad \
	  > build/handoff_sdc_bad.log 2>&1; test $$? -eq 1
	@grep -q 'line 4: invalid command name "source"' build/handoff_sdc_bad.log
	@grep -q 'line 7: can.t read "::env(AXI_OUTPUT_DELAY)"' build/handoff_sdc_bad.log
	@grep -q 'line 8: invalid command name "expr"' build/handoff_sdc_bad.log
	@grep -q "line 10: set_driving_cell names a path of this machine" build/handoff_sdc_bad.log
	@$(MAKE) --no-print-directory bench-bad
	@echo "check-bad-cases: floorplan, spare cell, TopMetal2, X, clock tree, power, scan shift, IR map, IR hot spot, current density, timing correlation, BIST fault and hand-off view checks and the bench fail on their bad cases"

# BENCH BUILD
# One Verilator build serves bench-bad and bench-assert, with the assertions compiled in. Flops and
# memories start at zero unless a run asks for random values. The clock gate wrapper's cell comes
# from the same copy of the kit's models as in the power runs.
BENCH_BUILD ?= build/bench_tb
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")
BENCH_MODELS := $(KIT_CELLS)/sg13g2_udp.v $(KIT_CELLS)/sg13g2_stdcell.v $(KIT_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VERILOG)/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(KIT_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
BENCH_FLAGS := --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -DFUNCTIONAL --top-module vcap_tb

$(BENCH_BUILD)/vcap_tb.sha256: FORCE
	$(call stamp,design.json scripts/power_workloads.py $(BENCH_MODELS) $(BENCH_FILES),$(BENCH_FLAGS))

$(BENCH_BUILD)/vcap_tb: $(BENCH_BUILD)/vcap_tb.sha256
	@echo "bench build: $(BENCH_BUILD)/build.log"
	@python3 -c "import sys; sys.path.insert(0, 'scripts'); import power_workloads; \
	  power_workloads.cell_models('$(PDK_ROOT)/ihp-sg13g2/libs.ref', '$(BENCH_BUILD)')"
	@taskset -c $(CPUS) verilator $(BENCH_FLAGS) -j $(THREADS) --build-jobs $(THREADS) --Mdir $(BENCH_BUILD) -o vcap_tb \
	  $(KIT_CELLS)/sg13g2_udp.v $(BENCH_BUILD)/sg13g2_stdcell.v $(KIT_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(KIT_VERILOG)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	  $(KIT_VERILOG)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_BUILD)/build.log; exit 1; }

# BENCH ON ITS BAD CASE
# The video model must refuse skew changes that it cannot apply. Verilator stops at the first
# error by default, so the second run raises the limit to see all three refusals.
.PHONY: bench-bad
bench-bad: $(BENCH_BUILD)/vcap_tb
	@$(BENCH_BUILD)/vcap_tb +test=skew_bad > build/skew_bad.log 2>&1; test $$? -ne 0
	@grep -q "channel 0: skew change for bit 9" build/skew_bad.log
	@$(BENCH_BUILD)/vcap_tb +test=skew_bad +verilator+error+limit+10 > build/skew_bad_all.log 2>&1 || true
	@grep -q "channel 0: skew change for bit 9" build/skew_bad_all.log
	@grep -q "channel 0: skew change at line 1 byte 5000 lies outside the stream" build/skew_bad_all.log
	@grep -q "channel 0: skew change at line 1000 byte 16 never reached" build/skew_bad_all.log
	@echo "bench-bad: the video model refuses the three skew changes of skew_bad"

# BENCH ON RUNT LINES
# Runt lines, alone and two and three in a row, on one channel and on all ten at once, and one behind
# an AW hold, each followed by the horizontal blanking of 525-line timing. Every full line after them
# must be taken whole and written in its place, except where three runt lines of up to 4 pixels come
# in a row, whose next full line the case expects dropped. These runs lie outside the sign-off list
# and are an own check of make signoff, not of ci.
RUNT_TESTS := runt_next runt_two runt_three runt_stall runt_all

.PHONY: bench-runt
bench-runt: $(BENCH_BUILD)/vcap_tb
	@mkdir -p build
	@status=0; \
	for test in $(RUNT_TESTS); do \
	  code=0; taskset -c $(CPUS) $(BENCH_BUILD)/vcap_tb +test=$$test > build/$$test.log 2>&1 || code=$$?; \
	  if [ $$code -eq 0 ] && grep -q "^BENCH PASS" build/$$test.log && ! grep -q "%Error" build/$$test.log; then \
	    echo "bench-runt: $$test passes"; \
	  else \
	    echo "bench-runt: $$test fails (build/$$test.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# RUNT RUNS ON THE SURVIVING MUTANTS
# Sign-off's mutant draw of the padding runs has survivors that the locked runs cannot reach, since
# no locked run pads with two runs at once on their channel. Each one is planted in a copy of the
# tree, in the one FIFO that the draw names (tests/cases/runt_mutants), and a runt run must fail on it.
RUNT_MUTANTS := $(sort $(wildcard tests/cases/runt_mutants/mutant_*.patch))

.PHONY: bench-runt-mutants
bench-runt-mutants:
	@status=0; \
	for patch in $(RUNT_MUTANTS); do \
	  name=$$(basename $$patch .patch); instance=$$(echo $$name | grep -o 'u_fifo_[0-9]*'); \
	  work=build/runt_mutants/$$name; rm -rf $$work; mkdir -p $$work; \
	  git ls-files | tar -cf - -T - | tar -xf - -C $$work; \
	  sed 's/^module vcap_line_fifo (/module vcap_line_fifo_mutant (/' rtl/vcap_line_fifo.sv > $$work/rtl/vcap_line_fifo_mutant.sv; \
	  patch -s $$work/rtl/vcap_line_fifo_mutant.sv < $$patch || { echo "bench-runt-mutants: $$name does not apply"; status=1; continue; }; \
	  sed -i "s/^  vcap_line_fifo $$instance (/  vcap_line_fifo_mutant $$instance (/" $$work/rtl/vcap.sv; \
	  grep -q "vcap_line_fifo_mutant $$instance (" $$work/rtl/vcap.sv || { echo "bench-runt-mutants: no $$instance in rtl/vcap.sv"; status=1; continue; }; \
	  sed -i 's|"rtl/vcap_line_fifo.sv",|"rtl/vcap_line_fifo.sv", "rtl/vcap_line_fifo_mutant.sv",|' $$work/design.json; \
	  $(MAKE) --no-print-directory -C $$work bench-runt CPUS=$(CPUS) THREADS=$(THREADS) > $$work/bench-runt.log 2>&1 || true; \
	  if grep -q "^bench-runt: runt_[a-z]* fails" $$work/bench-runt.log; then \
	    echo "bench-runt-mutants: $$name caught by $$(sed -n 's/^bench-runt: \(runt_[a-z]*\) fails.*/\1/p' $$work/bench-runt.log | paste -sd ' ')"; \
	  else \
	    echo "bench-runt-mutants: $$name not caught ($$work/bench-runt.log)"; status=1; \
	  fi; \
	done; \
	exit $$status

# BENCH WITH ASSERTIONS
# Every bench run, from random flop and memory contents under each fixed seed, with the RTL's
# assertions live from time zero. A raised error limit lets a run list every assertion that fires
# and still reach its verdict, but it also leaves the exit status at zero, so the log is judged.
# Both seeds start the core reset synchronizer released. About half of all seeds start it held,
# and then the first clock edge resets the core and nothing is checked before the first reset.
BENCH_ASSERT ?= build/bench_assert
BENCH_ASSERT_TESTS ?= regs reset_core reset_apb reset_len sustained virus drain scaling errors tolerance awready mbist
BENCH_ASSERT_SEEDS ?= 1 3

.PHONY: bench-assert
bench-assert: $(BENCH_BUILD)/vcap_tb
	@mkdir -p $(BENCH_ASSERT)
	@status=0; runs=0; \
	for seed in $(BENCH_ASSERT_SEEDS); do \
	  for test in $(BENCH_ASSERT_TESTS); do \
	    log=$(BENCH_ASSERT)/$${test}_seed$$seed.log; code=0; runs=$$((runs + 1)); \
	    taskset -c $(CPUS) $(BENCH_BUILD)/vcap_tb +test=$$test +verilator+rand+reset+2 +verilator+seed+$$seed \
	      +verilator+error+limit+1000 > $$log 2>&1 || code=$$?; \
	    if [ $$code -ne 0 ] || grep -q "%Error" $$log || ! grep -q "^BENCH PASS" $$log; then \
	      status=1; echo "bench-assert: $$test, seed $$seed failed ($$log)"; \
	      [ $$code -eq 0 ] || echo "  exit status $$code"; \
	      sed -n 's/^\[\([0-9]*\)\] %Error: .* Assertion failed in vcap_tb\.dut\.\([^:]*\):.*/\2 \1/p' $$log \
	        | awk '!($$1 in first) { first[$$1] = $$2; order[++n] = $$1 } { count[$$1]++ } \
	          END { for (i = 1; i <= n; i++) printf "  %s at %g ns, %d in all\n", \
	            order[i], first[order[i]] / 1000, count[order[i]] }'; \
	      grep -v "Assertion failed in vcap_tb\.dut\." $$log | grep -m 5 "%Error\|^BENCH ERROR" | sed 's/^/  /'; \
	    fi; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "bench-assert: $$runs runs from random start states, no assertion fired"; fi; \
	exit $$status

# CLOCK GATING PROOFS
# Every gated unit against its frozen version, each proof's bad case, and the enable mutants that
# the bench lets through (tests/cases/clock_gating).
.PHONY: prove-gating
prove-gating:
	taskset -c $(CPUS) $(MAKE) --no-print-directory -C tests/cases/clock_gating all all-bad mutants OUT=$(abspath build/clock_gating)

# Four-state simulation: no control output unknown after reset
xcheck:
	scripts/xcheck.sh

# CI: specification checks, then the flow through global placement and its checks.
ci:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/ci
	$(MAKE) ci-place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) xcheck
	$(MAKE) check-bad-cases
	$(MAKE) bench-assert
	$(MAKE) prove-gating

# GDS
# Streamed with KLayout from the final DEF, with the kit's cell and SRAM layouts merged.
gds: $(BUILD)/final.gds

$(BUILD)/final.gds: $(BUILD)/final.odb scripts/stream_gds.py
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@echo "gds: $(BUILD)/logs/gds.log"
	@start=$$(date +%s); \
	if taskset -c $(CPUS) python3 scripts/stream_gds.py $(BUILD)/final.def $@ > $(BUILD)/logs/gds.log 2>&1; then \
	  echo "gds $$(( $$(date +%s) - start )) s" >> $(BUILD)/reports/runtime.txt; \
	else \
	  tail -n 20 $(BUILD)/logs/gds.log; exit 1; \
	fi

# HAND-OFF
# One OpenROAD session a view. A timing view takes one corner a session, so that no corner's
# delays leak into another's model.
HANDOFF := $(BUILD)/handoff
CORNERS := slow fast typ
HANDOFF_VIEWS := $(HANDOFF)/vcap.lef $(HANDOFF)/vcap.v $(HANDOFF)/vcap.sdc $(HANDOFF)/vcap_shift.sdc \
  $(HANDOFF)/vcap_mbist.sdc \
  $(foreach corner,$(CORNERS),$(HANDOFF)/vcap_$(corner).spef $(HANDOFF)/vcap_$(corner).lib)

# The IR map of the virus run and its activity come from make power ir.
handoff: $(HANDOFF_VIEWS) $(BUILD)/final.gds
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/final.gds $(HANDOFF)/vcap.gds
	@for file in $(BUILD)/ir/ir_map.png $(BUILD)/power/virus.saif; do \
	  test -f $$file || { echo "handoff: $$file is missing, run make power ir first"; exit 1; }; \
	done
	cp $(BUILD)/ir/ir_map.png $(HANDOFF)/vcap_virus_ir_map.png
	cp $(BUILD)/power/virus.saif $(HANDOFF)/vcap_virus.saif

$(BUILD)/handoff.sha256: $(BUILD)/final.odb FORCE
	$(call stamp,flow/handoff.tcl scripts/lef_antenna.py $(SETTINGS) $(BUILD)/final.odb)

$(HANDOFF)/vcap.lef: export HANDOFF_VIEW = lef
$(HANDOFF)/vcap.lef: $(BUILD)/handoff.sha256
	$(call openroad_stage,handoff_lef,handoff)

$(HANDOFF)/vcap.v $(HANDOFF)/vcap_pg.v &: export HANDOFF_VIEW = netlist
$(HANDOFF)/vcap.v $(HANDOFF)/vcap_pg.v &: $(BUILD)/handoff.sha256
	$(call openroad_stage,handoff_netlist,handoff)

$(HANDOFF)/vcap_%.spef: export HANDOFF_VIEW = spef
$(HANDOFF)/vcap_%.spef: export HANDOFF_CORNER = $*
$(HANDOFF)/vcap_%.spef: $(BUILD)/handoff.sha256
	$(call openroad_stage,handoff_spef_$*,handoff)

$(HANDOFF)/vcap.sdc: export HANDOFF_VIEW = sdc
$(HANDOFF)/vcap.sdc: $(BUILD)/handoff.sha256 $(HANDOFF)/vcap_slow.spef $(HANDOFF)/vcap_fast.spef
	$(call openroad_stage,handoff_sdc,handoff)

$(HANDOFF)/vcap_shift.sdc $(HANDOFF)/vcap_mbist.sdc: $(HANDOFF)/vcap_%.sdc: $(BUILD)/handoff.sha256 \
  $(HANDOFF)/vcap_slow.spef $(HANDOFF)/vcap_fast.spef
	HANDOFF_VIEW=sdc HANDOFF_MODE=$* $(OPENROAD) flow/handoff.tcl > $(BUILD)/logs/handoff_sdc_$*.log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/handoff_sdc_$*.log; exit 1; }

$(HANDOFF)/vcap_%.lib: export HANDOFF_VIEW = lib
$(HANDOFF)/vcap_%.lib: export HANDOFF_CORNER = $*
$(HANDOFF)/vcap_%.lib: $(BUILD)/handoff.sha256 $(HANDOFF)/vcap_%.spef
	$(call openroad_stage,handoff_lib_$*,handoff)

# OWN CHECKS ON THE FINAL LAYOUT
check-scan: $(BUILD)/final.odb
	python3 scripts/scan_shift.py $(BUILD)/final.v --work $(BUILD)/scan_shift

check-final-floorplan: $(BUILD)/final.odb
	python3 scripts/check_floorplan.py $(BUILD)/4_1_global.odb --only outline
	python3 scripts/check_floorplan.py $(BUILD)/final.odb --only keepouts,pins,pin_flops,macros,layers,taps,chains,spares

check-final-tm2: $(BUILD)/final.gds
	python3 scripts/check_tm2_spacing.py $(BUILD)/final.gds --top vcap

# WORKLOAD POWER AND IR DROP
# Virus, sustained and BIST power from gate-level activity of the final netlist, and the static
# drop map of the virus run.
POWER_STAGE ?= final
POWER_SPEF ?= $(BUILD)/$(POWER_STAGE).spef

power: $(BUILD)/$(POWER_STAGE).odb $(POWER_SPEF)
	taskset -c $(CPUS) python3 scripts/power_workloads.py --database $(BUILD)/$(POWER_STAGE).odb \
	  --out $(BUILD)/power --jobs $(THREADS) $(if $(POWER_SPEF),--spef $(POWER_SPEF))

ir: $(BUILD)/$(POWER_STAGE).odb
	@mkdir -p $(BUILD)/logs
	@test -f $(BUILD)/power/virus.saif || { echo "ir: $(BUILD)/power/virus.saif is missing, run make power first"; exit 1; }
	@IR_DATABASE=$(BUILD)/$(POWER_STAGE).odb IR_SAIF=$(BUILD)/power/virus.saif \
	  $(if $(POWER_SPEF),IR_SPEF=$(POWER_SPEF)) $(OPENROAD) flow/ir.tcl > $(BUILD)/logs/ir.log 2>&1 \
	  || { tail -n 20 $(BUILD)/logs/ir.log; exit 1; }
	python3 scripts/ir_summary.py $(BUILD)/ir

# CLOCK POWER
# Clock power by tree level, role and master, the registers' clock-pin power and the clock gates'
# duty, from the activity of make power. POWER_STAGE=5_cts POWER_SPEF= judges a placed tree.
CLOCK_POWER_WORKLOADS ?= virus sustained mbist mbist_buffer

clock-power: $(BUILD)/$(POWER_STAGE).odb $(POWER_SPEF)
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@for workload in $(CLOCK_POWER_WORKLOADS); do \
	  test -f $(BUILD)/power/$$workload.saif || { echo "clock-power: $(BUILD)/power/$$workload.saif is missing, run make power first"; exit 1; }; \
	  case $$workload in mbist*) sdc=constraints/vcap_mbist.sdc ;; *) sdc=constraints/vcap_func.sdc ;; esac; \
	  log=$(BUILD)/logs/clock_power_$(POWER_STAGE)_$$workload.log; echo "clock-power: $$log"; \
	  CLOCK_POWER_DATABASE=$(BUILD)/$(POWER_STAGE).odb CLOCK_POWER_SAIF=$(BUILD)/power/$$workload.saif \
	    CLOCK_POWER_SDC=$$sdc CLOCK_POWER_OUT=$(BUILD)/clock_power/$(POWER_STAGE)/$$workload \
	    $(if $(POWER_SPEF),CLOCK_POWER_SPEF=$(POWER_SPEF)) \
	    $(OPENROAD) flow/clock_power.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	done
	python3 scripts/clock_power.py --detail virus --detail sustained \
	  $(addprefix $(BUILD)/clock_power/$(POWER_STAGE)/,$(CLOCK_POWER_WORKLOADS)) > $(BUILD)/reports/clock_power_$(POWER_STAGE).rst
	@cat $(BUILD)/reports/clock_power_$(POWER_STAGE).rst

# FLOW AGAINST SIGN-OFF TIMING
# The flow's worst setup and hold endpoints on the final database, against the slacks of the
# sign-off run in build/signoff/vcap.
SIGNOFF_TIMING ?= build/signoff/vcap/timing/func

check-correlation: $(BUILD)/final.odb $(BUILD)/final.spef
	@mkdir -p $(BUILD)/logs
	@for corner in slow fast; do \
	  ENDPOINTS_STAGE=final ENDPOINTS_CORNER=$$corner $(OPENROAD) flow/endpoints.tcl \
	    > $(BUILD)/logs/endpoints_$$corner.log 2>&1 || { tail -n 20 $(BUILD)/logs/endpoints_$$corner.log; exit 1; }; \
	done
	@cat $(BUILD)/reports/final_endpoints_slow.tsv $(BUILD)/reports/final_endpoints_fast.tsv \
	  > $(BUILD)/reports/final_endpoints.tsv
	python3 scripts/correlate_endpoints.py $(BUILD)/reports/final_endpoints.tsv \
	  $(SIGNOFF_TIMING)/slow_1p08V_125C/sta.tsv $(SIGNOFF_TIMING)/fast_1p32V_m40C/sta.tsv

# The hand-off views are checked once make handoff has written them.
HANDOFF_CHECKS := check-lef check-handoff-sdc check-liberty

OWN_CHECKS := check-tree check-scan check-final-floorplan check-final-tm2 power ir ir-hotspots current-density \
  check-correlation mbist-fault xcheck check-bad-cases bench-runt bench-runt-mutants

# SIGN-OFF
# The whole flow from a clean checkout to GDS, the sign-off command on it, every one of the
# project's own checks and the hand-off views. All of them run before the target fails on any.
signoff:
	$(MAKE) final gds
	@status=0; \
	$(SIGNOFF) -D build=$(BUILD) $(SIGNOFF_FLAGS) --out build/signoff/vcap || status=1; \
	for check in $(OWN_CHECKS) handoff $(HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAIL: $$check"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD)

# MEMORY BIST FAULT RUNS
# Faults planted in one line FIFO and one burst buffer macro, on the RTL and the final netlist.
.PHONY: mbist-fault
mbist-fault:
	taskset -c $(CPUS) python3 scripts/mbist_fault.py --netlist $(BUILD)/final.v --out $(BUILD)/mbist_fault \
	  --jobs $(THREADS)

# IR HOT SPOTS AND SUPPLY CURRENT DENSITY
# Hot spots come from the two solutions of make ir, segment currents from the sign-off ir check.
SIGNOFF_IR ?= build/signoff/vcap/ir

.PHONY: ir-hotspots current-density
ir-hotspots:
	python3 scripts/ir_hotspots.py $(BUILD)/ir $(BUILD)/$(POWER_STAGE).odb

current-density:
	python3 scripts/check_current_density.py $(SIGNOFF_IR) $(BUILD)/final.odb

# HAND-OFF VIEW CHECKS
# The views are read as make handoff wrote them and none is rebuilt here. Flat timing of each
# corner runs in an OpenROAD session of its own.
.PHONY: check-liberty check-lef check-handoff-sdc
HANDOFF_CHECK ?= $(BUILD)/handoff_check
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

check-liberty:
	@mkdir -p $(HANDOFF_CHECK)
	@for corner in $(CORNERS); do \
	  echo "liberty $$corner: $(HANDOFF_CHECK)/flat_$$corner.log"; \
	  LIBERTY_CORNER=$$corner LIBERTY_CSV=$(HANDOFF_CHECK)/flat_$$corner.csv $(OPENROAD) flow/liberty_arcs.tcl \
	    > $(HANDOFF_CHECK)/flat_$$corner.log 2>&1 || { tail -n 20 $(HANDOFF_CHECK)/flat_$$corner.log; exit 1; }; \
	done
	python3 scripts/compare_liberty.py $(HANDOFF) $(HANDOFF_CHECK) --corners $(CORNERS)

check-lef:
	python3 scripts/check_lef.py $(HANDOFF)/vcap.lef $(BUILD)/final.def

check-handoff-sdc:
	@status=0; for mode in func shift mbist; do \
	  sdc=$$( [ $$mode = func ] && echo vcap || echo vcap_$$mode ); \
	  taskset -c $(CPUS) python3 scripts/check_handoff_sdc.py $(HANDOFF)/$$sdc.sdc --mode $$mode \
	    --netlist $(HANDOFF)/vcap.v --work $(HANDOFF_CHECK)/$$sdc --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
	    $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib || status=1; \
	done; exit $$status
