# rx_lane_allocator build

FLOW_BUILD ?= build/flow
NUM_CORES := 8
B := $(FLOW_BUILD)

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

FUNC_SDC := constraints/func/clocks.sdc constraints/func/ports.sdc constraints/func/exceptions.sdc
SHIFT_SDC := constraints/shift/clocks.sdc constraints/shift/ports.sdc

# The platform sets its own list, so the flop without a scan twin is added here
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

export FLOW_BUILD NUM_CORES FUNC_SDC SHIFT_SDC DONT_USE

TOOLS := $(shell openroad -version 2>/dev/null; yosys -V 2>/dev/null)
OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit
TIMED := /usr/bin/time -f "%e s, %M kB"

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(B)/orfs NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(DONT_USE)"
ORFS_RESULTS := $(B)/orfs/results/asap7/rx_lane_allocator/base
ORFS_REPORTS := $(B)/orfs/reports/asap7/rx_lane_allocator/base

.PHONY: synth floorplan place flow-ci FORCE

synth: $(B)/1_synth.odb
floorplan: $(B)/2_floorplan.odb
place: $(B)/3_place.odb $(B)/reports/timing.txt

# A stage runs again only when the hash of its inputs changes. The hash file
# is rewritten only then, so make sees its date move only then.
define input_hash
	@mkdir -p $(@D) $(B)/logs $(B)/reports
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

# Synthesis
$(B)/synth.sha256: FORCE
	$(call input_hash,$(RTL_FILES) flow/config.mk,$(RTL_FILES) $(DONT_USE) $(TOOLS))

$(B)/1_synth.odb: $(B)/synth.sha256
	$(ORFS) clean_synth
	$(TIMED) $(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(B)/1_synth.v
	cp $(ORFS_REPORTS)/synth_stat.txt $(B)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Floorplan, pins, scan flops and power grid
$(B)/floorplan.sha256: $(B)/1_synth.odb FORCE
	$(call input_hash,$< flow/libraries.tcl flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl,$(TOOLS))

$(B)/2_floorplan.odb: $(B)/floorplan.sha256
	$(TIMED) $(OPENROAD) -log $(B)/logs/2_floorplan.log flow/floorplan.tcl

# Global placement and scan chains
$(B)/global_place.sha256: $(B)/2_floorplan.odb FORCE
	$(call input_hash,$< flow/libraries.tcl flow/place.tcl flow/scan.tcl,$(TOOLS))

$(B)/3_1_global_place.odb: $(B)/global_place.sha256
	PLACE_PART=global $(TIMED) $(OPENROAD) -log $(B)/logs/3_1_global_place.log flow/place.tcl

# Repair and detailed placement
$(B)/place.sha256: $(B)/3_1_global_place.odb FORCE
	$(call input_hash,$< flow/libraries.tcl flow/place.tcl $(FUNC_SDC),$(TOOLS))

$(B)/3_place.odb: $(B)/place.sha256
	PLACE_PART=detail $(TIMED) $(OPENROAD) -log $(B)/logs/3_place.log flow/place.tcl

# Timing at both corners, utilization and a picture
$(B)/report.sha256: $(B)/3_place.odb FORCE
	$(call input_hash,$< flow/libraries.tcl flow/report.tcl $(FUNC_SDC),$(TOOLS))

$(B)/reports/timing.txt: $(B)/report.sha256
	$(TIMED) $(OPENROAD) -log $(B)/logs/report.log flow/report.tcl

# Flow checks through global placement
flow-ci: $(B)/3_1_global_place.odb
	$(OPENROAD) -log $(B)/logs/flow_checks.log flow/checks.tcl
	$(OPENROAD) -log $(B)/logs/check_floorplan.log scripts/check_floorplan.tcl

# Verification outside the flow
SIGNOFF_CONFIG := signoff/rx_lane_allocator.toml
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES)

.PHONY: bench model model-faults four-state four-state-fault early ci ci-function ci-flow signoff

bench:
	$(SIGNOFF) --only design,bench --out build/checks/bench

model:
	$(MAKE) -C model model

model-faults:
	$(MAKE) -C model model-faults

four-state:
	scripts/four_state.sh

# The four-state check must fail when the reset pulse is left out
four-state-fault:
	@if scripts/four_state.sh +bad_input; then echo "four-state: the bad input passed"; exit 1; else echo "four-state: the bad input failed, as it must"; fi

# Constraints and taps of the placed database, before routing
early: $(B)/3_1_global_place.odb
	$(SIGNOFF) --early $(B)/3_1_global_place.odb --out build/checks/early

# The test command. The function checks and the flow share no files, so they
# run side by side.
ci:
	$(MAKE) -j 2 ci-function ci-flow

ci-function:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/checks/function
	$(MAKE) four-state four-state-fault

ci-flow:
	$(MAKE) flow-ci
	$(MAKE) early

# Every check on the routed design
signoff:
	$(SIGNOFF)
