FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_WORK ?= build/flow
FLOW_CONFIG = $(CURDIR)/flow/config.mk
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# the platform overwrites DONT_USE_CELLS, so it is given on make's command line; synthesis
# maps no scan flop or clock gate of its own (the scan swap and clockgate add them), and
# after it the resizer may size both
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*

ORFS_ARGS = --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(abspath $(FLOW_WORK)) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" \
	$(if $(FLOORPLAN_CORE_AREA),FLOORPLAN_CORE_AREA=$(FLOORPLAN_CORE_AREA))
ORFS = $(MAKE) $(ORFS_ARGS) DONT_USE_CELLS="$(DONT_USE)"
ORFS_SYNTH = $(MAKE) $(ORFS_ARGS) DONT_USE_CELLS="$(SYNTH_DONT_USE)"

RESULTS = $(FLOW_WORK)/results/asap7/alnus_agg/base
OPENROAD = openroad -no_init -threads 1 -exit

# stages
SYNTH_INPUTS = $(RTL_FILES) flow/config.mk flow/synth.tcl
FLOORPLAN_INPUTS = constraints/func.sdc flow/floorplan_size.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/tapcell.tcl flow/pdn.tcl \
	flow/floorplan_post_pdn.tcl flow/pins.tcl flow/m7_reserve.tcl
GLOBAL_PLACE_INPUTS = flow/scan_stitch.tcl
PLACE_INPUTS = flow/resize_scan_enable.tcl flow/restore_scan_enable.tcl
CTS_INPUTS = flow/cts_trunk.tcl flow/cts_leaf.tcl flow/clock_repeaters.tcl flow/trunk_restore.tcl flow/cts_skew.tcl flow/post_cts.tcl flow/trunk_report.tcl \
	flow/shift_hold.tcl constraints/func.sdc constraints/scan_shift.sdc
ROUTE_INPUTS = flow/global_route.tcl flow/clock_reroute.tcl flow/global_route_post.tcl
ECO_INPUTS = flow/eco_setup.tcl flow/eco_slew_report.tcl constraints/func.sdc
FINAL_INPUTS = flow/final_layer_rc.tcl

.PHONY: synth floorplan global-place place cts route eco final
synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
global-place: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_3_fillcell.odb
eco: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

# stage stamps
# a stamp holds a hash of its stage's settings and input files and of the stamp and result
# of the stage before it, and is rewritten only when that hash changes; its .done copy is
# made when the stage ends without error. The stamp is dated 1970 when it equals that copy
# and the stage before it is done, and dated now otherwise, so a stage runs when its hash is
# new, its last run failed or the stage before it runs, and never for file dates alone.
# Stamps are updated in a dry run (make -n) as well, and the thread count is not hashed
FLOW_STAMPS = $(FLOW_WORK)/stamps

.PHONY: FORCE
FORCE:

$(FLOW_STAMPS)/%: FORCE
	+@mkdir -p $(@D)
	+@sums=$$(sha1sum $(wildcard $(filter-out FORCE,$^))) || exit 1; \
	hash=$$({ echo '$(strip $(STAGE_SETTINGS))'; echo "$$sums" | cut -c1-40; } | sha1sum | cut -c1-40); \
	echo $$hash | cmp -s - $@ || echo $$hash > $@
	+@if cmp -s $@ $@.done $(foreach stamp,$(filter $(FLOW_STAMPS)/%,$^),&& [ $$(stat -c %Y $(stamp)) -eq 0 ]) \
	  $(foreach result,$(filter $(RESULTS)/%,$^),&& [ -e $(result) ]); then touch -d @0 $@; else touch $@; fi

$(FLOW_STAMPS)/synth: private STAGE_SETTINGS = $(FLOW_HOME) $(RTL_FILES) $(SYNTH_DONT_USE)
$(FLOW_STAMPS)/synth: $(SYNTH_INPUTS)
$(FLOW_STAMPS)/floorplan: private STAGE_SETTINGS = $(DONT_USE) $(FLOORPLAN_CORE_AREA)
$(FLOW_STAMPS)/floorplan: $(FLOORPLAN_INPUTS) $(FLOW_STAMPS)/synth $(RESULTS)/1_synth.odb
$(FLOW_STAMPS)/global-place: $(GLOBAL_PLACE_INPUTS) $(FLOW_STAMPS)/floorplan $(RESULTS)/2_floorplan.odb
$(FLOW_STAMPS)/place: $(PLACE_INPUTS) $(FLOW_STAMPS)/global-place $(RESULTS)/3_3_place_gp.odb
$(FLOW_STAMPS)/cts: $(CTS_INPUTS) $(FLOW_STAMPS)/place $(RESULTS)/3_place.odb
$(FLOW_STAMPS)/global-route: private STAGE_SETTINGS = $(GRT_HOLD_REPAIR)
$(FLOW_STAMPS)/global-route: $(ROUTE_INPUTS) $(FLOW_STAMPS)/cts $(RESULTS)/4_cts.odb
$(FLOW_STAMPS)/route: $(FLOW_STAMPS)/global-route $(RESULTS)/5_1_grt.odb
$(FLOW_STAMPS)/eco: $(ECO_INPUTS) $(FLOW_STAMPS)/route $(RESULTS)/5_3_fillcell.odb
$(FLOW_STAMPS)/final: $(FINAL_INPUTS) $(FLOW_STAMPS)/eco $(RESULTS)/5_route.odb
$(FLOW_STAMPS)/gds: $(FLOW_STAMPS)/final $(RESULTS)/6_final.odb

$(RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth
	rm -f $<.done
	$(ORFS_SYNTH) clean_synth
	$(ORFS_SYNTH) synth
	cp $< $<.done

$(RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan
	rm -f $<.done
	$(ORFS) do-floorplan
	cp $< $<.done

$(RESULTS)/3_3_place_gp.odb: $(FLOW_STAMPS)/global-place
	rm -f $<.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $< $<.done

$(RESULTS)/3_place.odb: $(FLOW_STAMPS)/place
	rm -f $<.done
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $< $<.done

# the tree, then hold in scan shift (flow/shift_hold.tcl), whose steps each leave a
# STEP.ok file when they end well
$(RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts
	rm -f $<.done $(RESULTS)/4_2_shift_hold.*
	$(ORFS) do-cts
	for step in paths protect repair check; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold_$$step SHIFT_HOLD_STEP=$$step; \
	  [ -e $(RESULTS)/4_2_shift_hold.$$step.ok ] || { echo "shift hold: step $$step failed"; exit 1; }; \
	done
	cp $< $<.done

$(RESULTS)/5_1_grt.odb: $(FLOW_STAMPS)/global-route
	rm -f $<.done
	$(ORFS) do-5_1_grt
	cp $< $<.done

$(RESULTS)/5_3_fillcell.odb: $(FLOW_STAMPS)/route
	rm -f $<.done
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $<.done

# setup and hold repair on the routed database (flow/eco_setup.tcl), which reads
# 5_3_fillcell.odb and writes 5_route.odb
$(RESULTS)/5_route.odb: $(FLOW_STAMPS)/eco
	rm -f $<.done $(RESULTS)/5_4_eco.ok $(RESULTS)/5_4_eco_swaps.txt
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_setup.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_STEP=repair
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_setup.tcl RUN_LOG_NAME_STEM=5_4_eco_apply ECO_STEP=apply
	[ -e $(RESULTS)/5_4_eco.ok ] || { echo "eco: failed"; exit 1; }
	cp $< $<.done

# routed-database ECO with detailed routing (flow/eco_route.tcl): not part of make signoff
# yet; it reads 5_route.odb as it stands and writes 5_5_eco_route.odb (trial eco-1)
.PHONY: eco-route
eco-route:
	[ -e $(RESULTS)/5_route.odb ] || { echo "eco route: no routed database"; exit 1; }
	rm -f $(RESULTS)/5_5_eco_route.ok $(RESULTS)/5_5_eco_route.shift $(RESULTS)/5_5_eco_route.spef $(RESULTS)/5_5_eco_route_grt.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route_shift_slow ECO_ROUTE_STEP=shift CORNERS=slow
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route_shift_fast ECO_ROUTE_STEP=shift CORNERS=fast
	[ -e $(RESULTS)/5_5_eco_route.shift ] || { echo "eco route: the shift session failed"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route_edit ECO_ROUTE_STEP=edit
	[ -e $(RESULTS)/5_5_eco_route_grt.odb ] || { echo "eco route: the edit session failed"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_5_eco_route_detail ECO_ROUTE_STEP=detail
	[ -e $(RESULTS)/5_5_eco_route.ok ] || { echo "eco route: failed"; exit 1; }

# the ECO's database in place of 5_route.odb (kept as 5_route_vt.odb), then the final report
# and GDS from it, for sign-off on the ECO (trial eco-1)
.PHONY: eco-route-final
eco-route-final:
	[ -e $(RESULTS)/5_5_eco_route.ok ] || { echo "eco route: no finished ECO database"; exit 1; }
	[ -e $(RESULTS)/5_route_vt.odb ] || cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_vt.odb
	cp $(RESULTS)/5_5_eco_route.odb $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

$(RESULTS)/6_final.odb: $(FLOW_STAMPS)/final
	rm -f $<.done
	$(ORFS) do-finish
	cp $< $<.done

$(RESULTS)/6_final.gds: $(FLOW_STAMPS)/gds
	rm -f $<.done
	$(ORFS) do-gds
	cp $< $<.done

# one ORFS step on the databases as they stand, without the stage dependencies above
# (make step-finish STEP_NAMES="finish gds")
STEP_NAMES ?= finish
.PHONY: step
step:
	$(ORFS) $(addprefix do-,$(STEP_NAMES))

# continuous integration: the flow through global placement and the checks that hold it
.PHONY: ci-flow ci-early check-placement check-placement-bad
ci-flow: $(RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory check-placement CHECK_ODB=$<
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$<

ci-early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/alnus_agg.toml -j $(NUM_CORES) --early $< --out build/signoff_early

# macros legal and every supply pin on its net
CHECK_PLACEMENT = $(OPENROAD) scripts/check_placement.tcl
check-placement: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) $(CHECK_PLACEMENT)

# the same check on a copy with one macro off the grid and one supply pin cut; this target must fail
check-placement-bad: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) CHECK_DAMAGE=tests/cases/placement_damage.tcl $(CHECK_PLACEMENT)

# floorplan checks on a placed database
CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb
CHECK_FLOORPLAN = $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) CHECK_SETTINGS="flow/config.mk" $(CHECK_FLOORPLAN)

# the same check with a settings file whose outline aspect is wrong; this target must fail
check-floorplan-bad: $(CHECK_ODB)
	CHECK_ODB=$(CHECK_ODB) CHECK_SETTINGS="flow/config.mk tests/cases/floorplan_bad_aspect.mk" $(CHECK_FLOORPLAN)

# clock tree: insertion, skew and gate spread at every corner and mode
CLOCK_ODB ?= $(if $(wildcard $(RESULTS)/6_final.odb),$(RESULTS)/6_final.odb,$(RESULTS)/4_cts.odb)
CLOCK_SPEF ?= $(if $(wildcard $(RESULTS)/6_final.spef),$(RESULTS)/6_final.spef)
CLOCK_REPORT = CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(OPENROAD) scripts/clock_report.tcl

.PHONY: clock-report clock-report-bad
clock-report: $(CLOCK_ODB)
	status=0; \
	for mode in func scan_shift; do \
	  for corner in slow fast typical; do \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner $(CLOCK_REPORT) || status=1; \
	  done; \
	done; \
	exit $$status

# the functional slow corner held to a skew limit of 5 ps; this target must fail
clock-report-bad: $(CLOCK_ODB)
	CLOCK_SKEW_LIMIT=5 CLOCK_MODE=func CLOCK_CORNER=slow $(CLOCK_REPORT)

# arrival at each level of the tree, branch by branch, at SS and FF in func
.PHONY: clock-table
clock-table: $(CLOCK_ODB)
	for corner in slow fast; do \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    CLOCK_TABLE=$(FLOW_WORK)/clock_table_$$corner.txt $(OPENROAD) scripts/clock_table.tcl || exit 1; \
	done

# routed layout: free M7 tracks, top layer, SLVT share, outline and utilization
LAYOUT_ODB ?= $(RESULTS)/6_final.odb
CHECK_LAYOUT = LAYOUT_ODB=$(LAYOUT_ODB) $(OPENROAD) scripts/check_layout.tcl

.PHONY: check-layout check-layout-bad
check-layout: $(LAYOUT_ODB)
	$(CHECK_LAYOUT)

# the same check after a wire is drawn on a reserved M7 track; this target must fail
check-layout-bad: $(LAYOUT_ODB)
	LAYOUT_DAMAGE=tests/cases/layout_damage.tcl $(CHECK_LAYOUT)

# whole flow from a clean tree, sign-off and the project's own checks; every check runs
# and the target fails when any of them failed, a missing one included (scan-shift,
# four-state and idle-power are the verification targets)
.PHONY: signoff clean-flow
clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_WORK)/stamps

# from a clean checkout every stage runs; with a build/ kept from an earlier run, the stage
# stamps redo only the stages whose inputs changed in content (make clean-flow first for a
# run from nothing)
signoff:
	$(MAKE) --no-print-directory final
	status=0; \
	signoff run signoff/alnus_agg.toml -j $(NUM_CORES) $(SIGNOFF_ARGS) || status=1; \
	for check in clock-report check-layout check-floorplan scan-shift four-state idle-power handoff check-views risk-paths; do \
	  $(MAKE) --no-print-directory $$check CHECK_ODB=$(RESULTS)/3_place.odb \
	    HANDOFF_PARASITICS=build/signoff/alnus_agg/parasitics || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	exit $$status

# picture of a stage's database: macros, flops by clock region, pins
IMAGE_STAGE ?= 3_place
.PHONY: layout-image
layout-image: $(RESULTS)/$(IMAGE_STAGE).odb
	LAYOUT_ODB=$< LAYOUT_PNG=$(FLOW_WORK)/$(IMAGE_STAGE).png openroad -python -no_init -exit scripts/layout_image.py

-include mk/*.mk
