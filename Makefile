# rx_lane_allocator build

FLOW_BUILD ?= build/flow
NUM_CORES := 8
# Detailed routing is most of the run, and nothing else runs beside it
ROUTE_CORES := 14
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

.PHONY: synth floorplan place cts cts-tree grt route route-slew final gds views flow-ci FORCE

synth: $(B)/1_synth.odb
floorplan: $(B)/2_floorplan.odb
place: $(B)/3_place.odb $(B)/reports/timing.txt
cts: $(B)/4_cts.odb
cts-tree: $(B)/4_1_cts_tree.odb
grt: $(B)/5_1_grt.odb
route: $(B)/5_2_route.odb
route-slew: $(B)/5_3_route_slew.odb
final: $(B)/final.odb
gds: $(B)/final.gds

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

# Clock trees, with setup and hold repair on the built trees.
# CTS_GATE_CLONE=1 copies the clock gates by location (a trial setting).
CTS_GATE_CLONE ?= 0
export CTS_GATE_CLONE
CTS_SCRIPTS := flow/cts.tcl flow/clock_branches.tcl flow/clock_gates.tcl
CTS_SETTINGS = $(CTS_GATE_CLONE)

$(B)/cts.sha256: $(B)/3_place.odb FORCE
	$(call input_hash,$< flow/libraries.tcl $(CTS_SCRIPTS) flow/scan.tcl $(FUNC_SDC) $(SHIFT_SDC),$(TOOLS) $(CTS_SETTINGS))

$(B)/4_1_cts_tree.odb: $(B)/cts.sha256
	CTS_PART=tree $(TIMED) $(OPENROAD) -log $(B)/logs/4_1_cts_tree.log flow/cts.tcl

$(B)/cts_shift.sha256: $(B)/4_1_cts_tree.odb FORCE
	$(call input_hash,$< flow/libraries.tcl $(CTS_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC),$(TOOLS) $(CTS_SETTINGS))

# Balance the scan clock's legs at SS, then check them at FF
$(B)/4_1_cts_shift.odb: $(B)/cts_shift.sha256
	CTS_PART=shift $(TIMED) $(OPENROAD) -log $(B)/logs/4_1_cts_shift.log flow/cts.tcl
	CTS_PART=shift_ff $(TIMED) $(OPENROAD) -log $(B)/logs/4_1_cts_shift_ff.log flow/cts.tcl

$(B)/cts_setup.sha256: $(B)/4_1_cts_shift.odb FORCE
	$(call input_hash,$< flow/libraries.tcl $(CTS_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC),$(TOOLS) $(CTS_SETTINGS))

$(B)/4_2_cts_setup.odb: $(B)/cts_setup.sha256
	CTS_PART=setup $(TIMED) $(OPENROAD) -log $(B)/logs/4_2_cts_setup.log flow/cts.tcl

$(B)/cts_hold.sha256: $(B)/4_2_cts_setup.odb FORCE
	$(call input_hash,$< flow/libraries.tcl $(CTS_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC),$(TOOLS) $(CTS_SETTINGS))

$(B)/4_3_cts_hold.odb: $(B)/cts_hold.sha256
	CTS_PART=hold $(TIMED) $(OPENROAD) -log $(B)/logs/4_3_cts_hold.log flow/cts.tcl

$(B)/cts_shift_hold.sha256: $(B)/4_3_cts_hold.odb FORCE
	$(call input_hash,$< flow/libraries.tcl $(CTS_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC),$(TOOLS) $(CTS_SETTINGS))

$(B)/4_cts.odb: $(B)/cts_shift_hold.sha256
	CTS_PART=shift_hold $(TIMED) $(OPENROAD) -log $(B)/logs/4_cts.log flow/cts.tcl

# Global route with repair and antenna diodes
$(B)/grt.sha256: $(B)/4_cts.odb FORCE
	$(call input_hash,$< flow/libraries.tcl flow/split.tcl flow/route.tcl flow/route_layers.tcl flow/clock_branches.tcl $(FUNC_SDC),$(TOOLS))

# A repair session that stops on an error of the global router (GRT-0228
# after GRT-0304 in runs F6 and N7) is run once more with ROUTE_NO_SETUP=1,
# which leaves setup repair out of that session (flow/route.tcl)
define route_retry
	$(1) || { \
	  grep -q "\[ERROR GRT-" $(2) || exit 1; \
	  mv $(2) $(2:.log=)_attempt_1.log; \
	  echo "route: the global router stopped, running again without setup repair"; \
	  ROUTE_NO_SETUP=1 $(1); \
	}
endef

$(B)/5_1_1_grt.odb: $(B)/grt.sha256
	ROUTE_PART=global $(TIMED) $(OPENROAD) -log $(B)/logs/5_1_0_grt.log flow/route.tcl
	$(call route_retry,ROUTE_PART=global_repair $(TIMED) $(OPENROAD) -log $(B)/logs/5_1_1_grt.log flow/route.tcl,$(B)/logs/5_1_1_grt.log)

# Repair rounds on the global routes, one corner and one mode each: hold at
# FF in each mode, then hold, removal and slew in shift mode at SS, and last
# hold, slew and setup in functional mode at SS
ROUTE_SDC := $(FUNC_SDC) $(SHIFT_SDC)
ROUTE_HOLD_MARGIN := 10
define route_round
$(B)/$(2).sha256: $(B)/$(1).odb FORCE
	$$(call input_hash,$$< flow/libraries.tcl flow/split.tcl flow/route.tcl flow/route_layers.tcl $(ROUTE_SDC),$(3) $(4) $(ROUTE_HOLD_MARGIN) $(TOOLS))

$(B)/$(2).odb: $(B)/$(2).sha256
	$$(call route_retry,ROUTE_PART=repair ROUTE_CORNER=$(3) ROUTE_MODE=$(4) ROUTE_INPUT=$(1) ROUTE_OUTPUT=$(2) ROUTE_HOLD_MARGIN=$(ROUTE_HOLD_MARGIN) $$(TIMED) $$(OPENROAD) -log $(B)/logs/$(2).log flow/route.tcl,$(B)/logs/$(2).log)
endef
$(eval $(call route_round,5_1_1_grt,5_1_2_grt_hold,FF,func))
$(eval $(call route_round,5_1_2_grt_hold,5_1_3_grt_shift,FF,shift))
$(eval $(call route_round,5_1_3_grt_shift,5_1_4_grt_shift_ss,SS,shift))
$(eval $(call route_round,5_1_4_grt_shift_ss,5_1_grt,SS,func))

# Detailed route, capped at ROUTE_END_ITER passes, then a repair of the
# markers left at the cap and of the antennas
ROUTE_END_ITER := 16
$(B)/route.sha256: $(B)/5_1_grt.odb FORCE
	$(call input_hash,$< flow/libraries.tcl flow/detail.tcl,$(ROUTE_END_ITER) $(TOOLS))

$(B)/5_2_1_route.odb: $(B)/route.sha256
	ROUTE_END_ITER=$(ROUTE_END_ITER) $(TIMED) openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit -log $(B)/logs/5_2_1_route.log flow/detail.tcl

$(B)/route_repair.sha256: $(B)/5_2_1_route.odb FORCE
	$(call input_hash,$< flow/libraries.tcl flow/markers.tcl flow/detail_repair.tcl,$(TOOLS))

$(B)/5_2_route.odb: $(B)/route_repair.sha256
	$(TIMED) openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit -log $(B)/logs/5_2_route.log flow/detail_repair.tcl

# Slew and load repair on the extracted routed wires, one corner to a
# round, each routing the nets that it changed in a second session
# (flow/route_slew.tcl). A round with nothing to repair writes no repaired
# database and routes nothing.
ROUTE_SLEW_MARGIN := 5
define route_slew_round
$(B)/$(2).sha256: $(B)/$(1).odb FORCE
	$$(call input_hash,$$< flow/libraries.tcl flow/markers.tcl flow/split.tcl flow/route_slew.tcl flow/route_layers.tcl $(FUNC_SDC),$(3) $(ROUTE_SLEW_MARGIN) $(TOOLS))

$(B)/$(2).odb: $(B)/$(2).sha256
	ROUTE_SLEW_PART=repair ROUTE_SLEW_CORNER=$(3) ROUTE_SLEW_INPUT=$(1) ROUTE_SLEW_OUTPUT=$(2) ROUTE_SLEW_MARGIN=$(ROUTE_SLEW_MARGIN) \
	  $$(TIMED) $$(OPENROAD) -log $(B)/logs/$(2)_repair.log flow/route_slew.tcl
	if [ -f $(B)/$(2).repair.odb ]; then \
	  ROUTE_SLEW_PART=route ROUTE_SLEW_CORNER=$(3) ROUTE_SLEW_OUTPUT=$(2) ROUTE_SLEW_MARGIN=$(ROUTE_SLEW_MARGIN) \
	    $$(TIMED) openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit -log $(B)/logs/$(2).log flow/route_slew.tcl; \
	fi
endef
$(eval $(call route_slew_round,5_2_route,5_3_1_route_slew_ss,SS))
$(eval $(call route_slew_round,5_3_1_route_slew_ss,5_3_2_route_slew_tt,TT))
$(eval $(call route_slew_round,5_3_2_route_slew_tt,5_3_route_slew,FF))

# Load slews on the global-route estimates against the extracted routed
# wires, by net class, at SS and FF (scripts/slew_compare.tcl)
.PHONY: slew-compare
slew-compare: $(B)/5_1_grt.odb $(B)/5_2_route.odb
	for corner in SS FF; do \
	  for run in "5_1_grt global" "5_2_route extract"; do \
	    set -- $$run; \
	    SLEW_INPUT=$$1 SLEW_PARASITICS=$$2 SLEW_CORNER=$$corner SLEW_OUTPUT=$(B)/reports/slews_$${1}_$$corner.csv \
	      $(TIMED) $(OPENROAD) -log $(B)/logs/slews_$${1}_$$corner.log scripts/slew_compare.tcl || exit 1; \
	  done; \
	  python3 scripts/slew_compare.py $(B)/reports/slews_5_1_grt_$$corner.csv $(B)/reports/slews_5_2_route_$$corner.csv \
	    > $(B)/reports/slew_compare_$$corner.txt || exit 1; \
	  cat $(B)/reports/slew_compare_$$corner.txt; \
	done

# Fill. The slew rounds are left out of the flow, because the router takes
# each of them as a whole detailed route of the block again (run R1), and
# none has finished; FILL_INPUT=5_3_route_slew puts them in.
FILL_INPUT ?= 5_2_route
$(B)/fill.sha256: $(B)/$(FILL_INPUT).odb FORCE
	$(call input_hash,$< flow/libraries.tcl flow/fill.tcl,$(FILL_INPUT) $(TOOLS))

$(B)/6_final.odb: $(B)/fill.sha256
	FILL_INPUT=$(FILL_INPUT) $(TIMED) $(OPENROAD) -log $(B)/logs/6_final.log flow/fill.tcl

# Timing ECO on the routed database by threshold-voltage swaps, which need
# no routing (flow/eco.tcl): one extraction with the cells' setup guards at
# SS, hold rounds at FF, TT and SS in each mode, and a setup check at SS
ECO_SDC := $(FUNC_SDC) $(SHIFT_SDC)
ECO_HOLD_MARGIN := 5
ECO_SETUP_GUARD := 25
ECO_SETUP_TARGET := 2
ECO_HOLD_GUARD := 15
ECO_ENV = FLOW_BUILD=$(B) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_GUARD=$(ECO_SETUP_GUARD) \
  ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_HOLD_GUARD=$(ECO_HOLD_GUARD)
$(B)/eco_extract.sha256: $(B)/6_final.odb FORCE
	$(call input_hash,$< flow/libraries.tcl flow/eco.tcl $(ECO_SDC),$(TOOLS))

$(B)/eco_guard.txt: $(B)/eco_extract.sha256
	ECO_PART=extract ECO_INPUT=6_final $(TIMED) $(OPENROAD) -log $(B)/logs/7_0_eco_extract.log flow/eco.tcl

define eco_round
$(B)/$(2).sha256: $(B)/$(1).odb $(B)/eco_guard.txt FORCE
	$$(call input_hash,$$< $(B)/eco_guard.txt flow/libraries.tcl flow/eco.tcl $(ECO_SDC),$(3) $(4) $$(ECO_HOLD_MARGIN) $$(ECO_SETUP_GUARD) $(TOOLS))

$(B)/$(2).odb: $(B)/$(2).sha256
	ECO_PART=hold ECO_CORNER=$(3) ECO_MODE=$(4) ECO_INPUT=$(1) ECO_OUTPUT=$(2) $$(ECO_ENV) \
	  $$(TIMED) $$(OPENROAD) -log $(B)/logs/$(2).log flow/eco.tcl
endef
$(eval $(call eco_round,6_final,7_1_eco_ff,FF,func))
$(eval $(call eco_round,7_1_eco_ff,7_2_eco_ff_shift,FF,shift))
$(eval $(call eco_round,7_2_eco_ff_shift,7_3_eco_tt,TT,func))
$(eval $(call eco_round,7_3_eco_tt,7_4_eco_tt_shift,TT,shift))
$(eval $(call eco_round,7_4_eco_tt_shift,7_5_eco_ss_shift,SS,shift))
$(eval $(call eco_round,7_5_eco_ss_shift,7_6_eco_ss,SS,func))

$(B)/eco_check.sha256: $(B)/7_6_eco_ss.odb FORCE
	$(call input_hash,$< flow/libraries.tcl flow/eco.tcl $(FUNC_SDC),$(ECO_SETUP_TARGET) $(ECO_HOLD_GUARD) $(TOOLS))

$(B)/7_eco.odb: $(B)/eco_check.sha256
	ECO_PART=check ECO_INPUT=7_6_eco_ss ECO_OUTPUT=7_eco $(ECO_ENV) \
	  $(TIMED) $(OPENROAD) -log $(B)/logs/7_eco.log flow/eco.tcl

# Router markers left at the cap, mended by wire edits on the ECO's
# database (flow/route_fix.tcl). With no marker it copies the database.
$(B)/route_fix.sha256: $(B)/7_eco.odb FORCE
	$(call input_hash,$< $(B)/reports/route_markers.rpt flow/libraries.tcl flow/markers.tcl flow/route_fix.tcl,$(TOOLS))

$(B)/7_7_route_fix.odb: $(B)/route_fix.sha256
	ROUTE_FIX_INPUT=7_eco ROUTE_FIX_OUTPUT=7_7_route_fix $(TIMED) $(OPENROAD) -log $(B)/logs/7_7_route_fix.log flow/route_fix.tcl

# The final database is the ECO's. The wire edit above was written for run
# F16's route and is not in the flow; FINAL_INPUT=7_7_route_fix puts it in,
# and FINAL_INPUT=6_final takes the filled database without the ECO.
FINAL_INPUT ?= 7_eco
$(B)/final.sha256: $(B)/$(FINAL_INPUT).odb FORCE
	$(call input_hash,$< flow/libraries.tcl flow/final.tcl,$(FINAL_INPUT) $(TOOLS))

$(B)/final.odb: $(B)/final.sha256
	FINAL_INPUT=$(FINAL_INPUT) $(TIMED) $(OPENROAD) -log $(B)/logs/final.log flow/final.tcl

# Stream out with the flow's own merge, which reads the DEF from its results
$(B)/final.gds: $(B)/final.odb
	cp $(B)/final.def $(ORFS_RESULTS)/6_final.def
	$(TIMED) $(ORFS) do-klayout_tech do-klayout do-gds-merged
	cp $(ORFS_RESULTS)/6_1_merged.gds $@

# Supply feed points for the IR-drop check, committed with their generator
.PHONY: power-sources
power-sources: $(B)/final.odb
	$(OPENROAD) -log $(B)/logs/power_sources.log scripts/power_sources.tcl

# Placement picture with the cells coloured by unit, committed with its
# generator (doc/images/placement_units.png)
.PHONY: placement-picture
placement-picture: $(B)/final.odb
	@mkdir -p $(B)/logs $(B)/reports
	UNIT_DB=$< UNIT_CSV=$(B)/reports/unit_cells.csv $(OPENROAD) -log $(B)/logs/unit_cells.log scripts/unit_cells.tcl
	"$${PYTHON_EXE:?set PYTHON_EXE to a Python with the klayout module}" scripts/unit_picture.py \
	  $(B)/reports/unit_cells.csv doc/images/placement_units.png

# Hand-off views, one corner to a session
VIEW_CORNERS := SS TT FF
VIEW_SCRIPTS := flow/libraries.tcl flow/views.tcl scripts/lef_keepout.py scripts/check_lef_keepout.py \
  scripts/pin_order.tcl scripts/compare_timing_model.sh scripts/compare_timing_model.tcl \
  scripts/forwarded_edges.py
$(B)/views.sha256: $(B)/final.odb $(B)/final.gds FORCE
	$(call input_hash,$(B)/final.odb $(B)/final.gds $(VIEW_SCRIPTS) $(FUNC_SDC) $(SHIFT_SDC),$(TOOLS))

$(B)/views/done: $(B)/views.sha256
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner $(TIMED) $(OPENROAD) -log $(B)/logs/views_$$corner.log flow/views.tcl || exit 1; \
	done
	python3 scripts/check_lef_keepout.py $(B)/views/rx_lane_allocator.lef
	PIN_ORDER_DB=$(B)/final.odb PIN_ORDER_CSV=$(B)/views/pin_order.csv \
	  $(OPENROAD) -log $(B)/logs/pin_order.log scripts/pin_order.tcl
	cp $(B)/final.gds $(B)/views/rx_lane_allocator.gds
	rm -rf $(B)/views/func $(B)/views/shift
	mkdir -p $(B)/views/func $(B)/views/shift
	cp $(FUNC_SDC) $(B)/views/func/
	cp $(SHIFT_SDC) $(B)/views/shift/
	cp doc/exceptions.rst $(B)/views/
	scripts/compare_timing_model.sh $(B)
	rm -f $(B)/views/forwarded_edges.txt
	for corner in $(VIEW_CORNERS); do \
	  python3 scripts/forwarded_edges.py $(B)/views/rx_lane_allocator_$$corner.lib >> $(B)/views/forwarded_edges.txt \
	    || { cat $(B)/views/forwarded_edges.txt; exit 1; }; \
	done
	cat $(B)/views/forwarded_edges.txt
	touch $@

views: $(B)/views/done

# Timing at both corners, utilization and a picture
$(B)/report.sha256: $(B)/3_place.odb FORCE
	$(call input_hash,$< flow/libraries.tcl flow/report.tcl $(FUNC_SDC),$(TOOLS))

$(B)/reports/timing.txt: $(B)/report.sha256
	$(TIMED) $(OPENROAD) -log $(B)/logs/report.log flow/report.tcl

# Flow checks through global placement
flow-ci: $(B)/3_1_global_place.odb
	$(OPENROAD) -log $(B)/logs/flow_checks.log flow/checks.tcl
	$(OPENROAD) -log $(B)/logs/check_floorplan.log scripts/check_floorplan.tcl
	$(OPENROAD) -log $(B)/logs/check_grid_landings.log scripts/check_grid_landings.tcl

# Verification outside the flow
SIGNOFF_CONFIG := signoff/rx_lane_allocator.toml
SIGNOFF := signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES)

.PHONY: bench model model-faults four-state four-state-fault clock-reset-sweep clock-reset-sweep-stretch clock-reset-sweep-fault early ci ci-function ci-flow signoff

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

# Divided clocks and lane resets of clock_reset over swept lane_rst_n pulses,
# at the RTL's LANE_RESET_STRETCH of 16 cycles, the least that meets the
# three-edge rule. clock-reset-sweep-stretch sets the same 16 from the bench.
clock-reset-sweep:
	scripts/clock_reset_sweep.sh

clock-reset-sweep-stretch:
	scripts/clock_reset_sweep.sh --stretch 16

# The sweep must fail with the lane reset stretch removed. Status 2, a sweep
# that did not run, fails here too.
clock-reset-sweep-fault:
	@status=0; scripts/clock_reset_sweep.sh --no-stretch || status=$$?; \
	if [ $$status -eq 1 ]; then echo "clock-reset-sweep: the bad input failed, as it must"; \
	elif [ $$status -eq 0 ]; then echo "clock-reset-sweep: the bad input passed"; exit 1; \
	else echo "clock-reset-sweep: the bad input did not run (status $$status)"; exit 1; fi

# Constraints and taps of the placed database, before routing
early: $(B)/3_1_global_place.odb
	$(SIGNOFF) --early $(B)/3_1_global_place.odb --out build/checks/early

# The test command. The function checks and the flow share no files, so they
# run side by side.
ci:
	$(MAKE) -j 2 ci-function ci-flow

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/checks/function
	$(MAKE) four-state
	$(MAKE) four-state-fault
	$(MAKE) clock-reset-sweep-stretch
	$(MAKE) clock-reset-sweep-fault
	$(MAKE) reset-glitch

ci-flow:
	$(MAKE) flow-ci
	$(MAKE) early

# The project's own checks on the routed design, for what signoff does not
# measure: SLVT share, utilization, routing layers, clock skew, insertion and
# crossing spread at SS and FF, a shift through every scan chain, a capture
# through the divider gates, the four-state reset, the clock-reset sweep and
# the short lane_rst_n pulses
.PHONY: own-checks check-final check-final-fault clock-report scan-shift scan-shift-fault scan-capture scan-capture-fault
own-checks:
	status=0; \
	$(MAKE) check-final || status=1; \
	$(MAKE) check-final-fault || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) scan-shift-fault || status=1; \
	$(MAKE) scan-capture || status=1; \
	$(MAKE) scan-capture-fault || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) four-state-fault || status=1; \
	$(MAKE) clock-reset-sweep || status=1; \
	$(MAKE) clock-reset-sweep-fault || status=1; \
	$(MAKE) reset-glitch || status=1; \
	exit $$status

check-final: $(B)/final.odb
	FINAL_INPUT=$(FINAL_INPUT) $(OPENROAD) -log $(B)/logs/check_final.log scripts/check_final.tcl

# The final check must fail on a router report with one short
check-final-fault: $(B)/final.odb
	@printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = ( 1, 1 ) - ( 2, 2 ) on Layer M2\n' > $(B)/reports/route_drc_fault.rpt
	@if DRC_REPORT=$(B)/reports/route_drc_fault.rpt $(OPENROAD) scripts/check_final.tcl; then echo "check-final: the bad report passed"; exit 1; else echo "check-final: the bad report failed, as it must"; fi

clock-report: $(B)/views/done
	CLOCK_SPEF=$(B)/views/rx_lane_allocator_@CORNER@.spef scripts/clock_report.sh $(B)/final.odb

scan-shift: $(B)/final.odb
	SCAN_SHIFT_BUILD=$(B)/scan_shift scripts/scan_shift.sh $(B)/final.v

# The shift check must fail on a broken chain
scan-shift-fault: $(B)/final.odb
	@if SCAN_SHIFT_BUILD=$(B)/scan_shift_fault scripts/scan_shift.sh --break-chain 9 $(B)/final.v; then echo "scan-shift: the broken chain passed"; exit 1; else echo "scan-shift: the broken chain failed, as it must"; fi

# Scan capture with each divider gate enable free, then stuck at 0 and at 1
SCAN_CAPTURE_BUILD := $(B)/../scan_capture
scan-capture: $(B)/final.odb
	SCAN_CAPTURE_BUILD=$(SCAN_CAPTURE_BUILD) scripts/scan_capture.sh $(B)/final.v

# The capture check must fail when the divider gates take scan_mode as test
# enable. Only its verdict counts: status 2, a check that could not run, fails here.
scan-capture-fault: $(B)/final.odb
	@status=0; SCAN_CAPTURE_BUILD=$(SCAN_CAPTURE_BUILD)_fault scripts/scan_capture.sh --gate-test-enable-on-scan-mode $(B)/final.v || status=$$?; \
	if [ $$status -eq 1 ]; then echo "scan-capture: the bad input failed, as it must"; \
	elif [ $$status -eq 0 ]; then echo "scan-capture: the bad input passed"; exit 1; \
	else echo "scan-capture: the bad input could not be judged (status $$status)"; exit 1; fi

# Short lane_rst_n pulses swept over an aclk cycle, kept out of the bench runs
# in design.json. The frozen RTL failed it on 32 of 76 positions, where a
# pulse in the low half of ck_half left the slave taking no access until the
# next reset.
RESET_GLITCH_BUILD := $(B)/../reset_glitch
BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_TIMESCALE = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')

.PHONY: reset-glitch
reset-glitch:
	@mkdir -p $(RESET_GLITCH_BUILD)
	@echo "reset-glitch: building in $(RESET_GLITCH_BUILD)"
	@start=$$(date +%s); \
	verilator --binary --timing --timescale $(BENCH_TIMESCALE) -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
	  --Mdir $(RESET_GLITCH_BUILD)/obj \
	  --top-module $(BENCH_TOP) -o bench models/*.sv tests/models/*.v $(RTL_FILES) $(BENCH_FILES) \
	  > $(RESET_GLITCH_BUILD)/build.log 2>&1 \
	  || { tail -n 20 $(RESET_GLITCH_BUILD)/build.log; echo "reset-glitch: build failed"; exit 1; }; \
	echo "reset-glitch: built in $$(( $$(date +%s) - start )) s"
	@echo "reset-glitch: running +test=reset_glitch"
	@start=$$(date +%s); status=0; \
	timeout 600 $(RESET_GLITCH_BUILD)/obj/bench +test=reset_glitch +period_ns=0.9411765 \
	  > $(RESET_GLITCH_BUILD)/run.log 2>&1 || status=$$?; \
	grep "^reset_glitch:" $(RESET_GLITCH_BUILD)/run.log || true; \
	verdict=$$(grep -E "^BENCH (PASS|FAIL)$$" $(RESET_GLITCH_BUILD)/run.log | tail -n 1); \
	echo "reset-glitch: ran in $$(( $$(date +%s) - start )) s, log in $(RESET_GLITCH_BUILD)/run.log"; \
	if [ "$$verdict" = "BENCH PASS" ] && [ $$status -eq 0 ]; then echo "reset-glitch: PASS"; \
	else echo "reset-glitch: FAIL (verdict '$$verdict', exit status $$status)"; exit 1; fi

# Every check on the routed design beside the views and the project's own
# checks, which need the views' SPEF. Each side runs to its end, and the
# target fails when either does.
.PHONY: signoff-tool signoff-own
signoff: $(B)/final.gds
	$(MAKE) -k -j 2 signoff-tool signoff-own

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures
SIGNOFF_FLAGS ?=
signoff-tool: $(B)/final.gds
	$(SIGNOFF) $(SIGNOFF_FLAGS)

signoff-own: $(B)/views/done
	$(MAKE) own-checks
