SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(HERE)/../../..)
OUT ?= build/clock_gating
FROZEN ?= 1338017
UNIT ?= regs
BAD ?= $(HERE)/bad_$(UNIT).patch
export WORK := $(abspath $(if $(filter /%,$(OUT)),$(OUT),$(ROOT)/$(OUT)))/$(UNIT)

# UNITS
# files renamed in the frozen copy, files shared by both copies, top module, parameters, paired black boxes
regs_FILES := vcap_regs.sv
regs_SHARED := vcap_sync.sv
regs_TOP := vcap_regs
regs_SET := TAPS=2

capture_FILES := vcap_capture.sv
capture_SHARED := vcap_sync.sv
capture_TOP := vcap_capture

line_fifo_FILES := vcap_line_fifo.sv
line_fifo_SHARED := vcap_sram_512x32.sv
line_fifo_TOP := vcap_line_fifo
line_fifo_PAIR := vcap_sram_512x32

packer_FILES := vcap_packer.sv
packer_SHARED := vcap_sram_256x64.sv
packer_TOP := vcap_packer
packer_PAIR := vcap_sram_256x64

axi_wr_FILES := vcap_axi_wr.sv
axi_wr_TOP := vcap_axi_wr

arbiter_FILES := vcap_arbiter.sv
arbiter_TOP := vcap_arbiter

lane_FILES := vcap_lane.sv vcap_lane_sched.sv vcap_lane_filter.sv vcap_lane_coef.sv vcap_lane_context.sv
lane_TOP := vcap_lane
lane_SET := TAPS=2

mbist_FILES := vcap_mbist.sv
mbist_TOP := vcap_mbist

LIMIT ?= 1800
UNITS := regs capture line_fifo packer axi_wr arbiter lane mbist
FILES := $($(UNIT)_FILES)
SHARED := $($(UNIT)_SHARED)
TOP := $($(UNIT)_TOP)
PAIR := $($(UNIT)_PAIR)
ifeq ($(TOP),)
$(error unknown UNIT $(UNIT), one of $(UNITS))
endif
MODULES = $(shell sed -n 's/^module \([a-z0-9_]*\).*/\1/p' $(addprefix $(ROOT)/rtl/,$(FILES)))
RENAME = $(foreach module,$(MODULES),-e 's/\b$(module)\b/$(module)_frozen/g')

# A proof passes only on ABC's line "Networks are equivalent"; any other end, a time-out included, fails.
# The bad case passes only when ABC ends on "Networks are not equivalent", which it prints in capitals
# after its last engine and in lower case when its first bounded search finds the counterexample.
.PHONY: prove bad all all-bad mutants FORCE
prove: $(WORK)/prove/miter.aig
	timeout $(LIMIT) yosys-abc -c "read_aiger $<; fold; dprove" > $(WORK)/prove/abc.log 2>&1 || true
	@cat $(WORK)/prove/abc.log | grep -v "^ABC command line" | tail -n 4
	@grep -q "^Networks are equivalent" $(WORK)/prove/abc.log && echo "clock_gating $(UNIT): PROVED" \
	  || { echo "clock_gating $(UNIT): NOT PROVED"; exit 1; }

bad: $(WORK)/bad/miter.aig
	timeout $(LIMIT) yosys-abc -c "read_aiger $<; fold; dprove" > $(WORK)/bad/abc.log 2>&1 || true
	@cat $(WORK)/bad/abc.log | grep -v "^ABC command line" | tail -n 4
	@if grep -qi "^Networks are not equivalent" $(WORK)/bad/abc.log; then \
	  echo "clock_gating $(UNIT): bad case FAILS as planted"; \
	else echo "clock_gating $(UNIT): bad case gave no counterexample"; exit 1; fi

all:
	@for unit in $(UNITS); do $(MAKE) --no-print-directory UNIT=$$unit prove || exit 1; done

all-bad:
	@for unit in $(UNITS); do \
	  if [ -f $(HERE)/bad_$$unit.patch ]; then $(MAKE) --no-print-directory UNIT=$$unit bad || exit 1; \
	  else echo "clock_gating: no bad case for $$unit"; exit 1; fi; \
	done

# Mutants of the gate enables that the bench lets through, each one a bad case of its unit
# (mutant_NUMBER_UNIT.patch, numbered as in sign-off's draw).
mutants:
	@for patch in $(HERE)/mutant_*.patch; do \
	  unit=$$(basename $$patch .patch | sed 's/^mutant_[0-9]*_//'); \
	  $(MAKE) --no-print-directory UNIT=$$unit BAD=$$patch bad || exit 1; \
	done

# FROZEN COPY
# A functional change made after the freeze is applied to the frozen copy too, as frozen_UNIT.patch,
# so that the proof still compares the gates alone.
FROZEN_PATCH := $(wildcard $(HERE)/frozen_$(UNIT).patch)

$(WORK)/frozen/done: $(FROZEN_PATCH) FORCE
	@mkdir -p $(@D)
	@for file in $(FILES); do \
	  git -C $(ROOT) show $(FROZEN):rtl/$$file > $(@D)/$$file; \
	done
	$(if $(FROZEN_PATCH),patch -s -d $(@D) -p2 < $(FROZEN_PATCH))
	@for file in $(FILES); do sed -i $(RENAME) $(@D)/$$file; done
	@touch $@

# CURRENT COPY, AND ITS BAD VARIANT
$(WORK)/prove/current.done: FORCE
	@mkdir -p $(@D)
	@for file in $(FILES); do cp $(ROOT)/rtl/$$file $(@D)/$$file; done
	@touch $@

$(WORK)/bad/current.done: $(BAD) FORCE
	@mkdir -p $(@D)
	@for file in $(FILES); do cp $(ROOT)/rtl/$$file $(@D)/$$file; done
	patch -s -d $(@D) -p2 < $<
	@touch $@

# BLACK BOXES
# The clock gate and any paired wrapper keep only their ports.
$(WORK)/stubs/done: FORCE
	@mkdir -p $(@D)
	@for module in vcap_clkgate $(PAIR); do \
	  { sed -n '/^module/,/^);/p' $(ROOT)/rtl/$$module.sv; echo "endmodule"; } > $(@D)/$$module.sv; \
	done
	@touch $@

# MITER, THEN GATES AS ENABLES
$(WORK)/%/post.il: $(WORK)/frozen/done $(WORK)/%/current.done $(WORK)/stubs/done
	python3 $(HERE)/miter.py --frozen $(WORK)/frozen/$(firstword $(FILES)) --current $(WORK)/$*/$(firstword $(FILES)) \
	  --module $(TOP) $(addprefix --set ,$($(UNIT)_SET)) --out $(WORK)/$*/miter.sv
	yosys -q -l $(WORK)/$*/yosys.log -p "read_slang --empty-blackboxes --top miter $(addprefix $(ROOT)/rtl/,$(filter-out $(PAIR:=.sv),$(SHARED))) \
	  $(WORK)/stubs/vcap_clkgate.sv $(PAIR:%=$(WORK)/stubs/%.sv) \
	  $(addprefix $(WORK)/frozen/,$(FILES)) $(addprefix $(WORK)/$*/,$(FILES)) $(WORK)/$*/miter.sv; \
	  hierarchy -top miter; prep -top miter; \
	  chformal -remove c:u_frozen.* c:u_current.*; select -assert-none t:\$$check a:src=*/frozen/* %i; flatten; memory_map; opt_clean; \
	  dffunmap; opt_clean; write_rtlil $(WORK)/$*/pre.il"
	python3 $(HERE)/as_enables.py $(addprefix --pair ,$(PAIR)) $(WORK)/$*/pre.il $@ | tee $(WORK)/$*/gates.txt

# AIGER OF THE MITER
# The steps are those of SBY's prove mode for one clock. A part-select out of range gives x, which
# the AIGER writer refuses, so both copies take zero there. The flops without reset start at zero
# in both copies.
%/miter.aig: %/post.il $(HERE)/miter.ys
	cd $* && yosys -q -l aiger.log -s $(HERE)/miter.ys
