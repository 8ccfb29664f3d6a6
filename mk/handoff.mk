# hand-off views of the routed block for chip integration
HANDOFF_ODB ?= $(RESULTS)/6_final.odb
HANDOFF_GDS ?= $(basename $(HANDOFF_ODB)).gds
HANDOFF_DIR ?= $(FLOW_WORK)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func scan_shift

# extracted SPEF named SS.spef, TT.spef and FF.spef (sign-off's parasitics folder); when
# empty the routed database is extracted with the flow's rules
HANDOFF_PARASITICS ?=

HANDOFF_OPENROAD = openroad -no_init -threads $(HANDOFF_THREADS) -exit
HANDOFF_ENV = HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_CELL=alnus_agg PROJECT_ROOT=$(CURDIR) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	M7_RESERVED_PERIOD=$(shell sed -n 's/^export M7_RESERVED_PERIOD *= *//p' flow/config.mk) \
	SCAN_CHAINS=$(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/config.mk)

HANDOFF_LIBERTY = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/alnus_agg_$(mode)_$(corner).lib))
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/alnus_agg_$(corner).spef)
HANDOFF_VIEWS = $(HANDOFF_DIR)/alnus_agg.gds $(HANDOFF_DIR)/alnus_agg.lef $(HANDOFF_DIR)/alnus_agg.v \
	$(HANDOFF_DIR)/alnus_agg_pg.v $(HANDOFF_SPEF) $(HANDOFF_LIBERTY) $(HANDOFF_DIR)/func.sdc \
	$(HANDOFF_DIR)/scan_shift.sdc $(HANDOFF_DIR)/alnus_agg_scan_chains.csv

.PHONY: handoff check-views check-views-bad
handoff: $(HANDOFF_VIEWS)
	scripts/handoff/listing.sh $(HANDOFF_DIR) $(HANDOFF_ODB) >$(HANDOFF_DIR)/views.txt
	cat $(HANDOFF_DIR)/views.txt

$(HANDOFF_DIR)/alnus_agg.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/alnus_agg.lef: $(HANDOFF_ODB) scripts/handoff/abstract.tcl flow/config.mk
	mkdir -p $(@D)/logs
	$(HANDOFF_ENV) HANDOFF_LEF=$@ $(HANDOFF_OPENROAD) scripts/handoff/abstract.tcl >$(@D)/logs/abstract.log 2>&1 \
	  || { tail -5 $(@D)/logs/abstract.log; exit 1; }
	tail -1 $(@D)/logs/abstract.log

$(HANDOFF_DIR)/alnus_agg_pg.v: $(HANDOFF_DIR)/alnus_agg.v
$(HANDOFF_DIR)/alnus_agg.v: $(HANDOFF_ODB) scripts/handoff/netlist.tcl
	mkdir -p $(@D)/logs
	$(HANDOFF_ENV) HANDOFF_NETLIST=$@ HANDOFF_NETLIST_PG=$(@D)/alnus_agg_pg.v \
	  $(HANDOFF_OPENROAD) scripts/handoff/netlist.tcl >$(@D)/logs/netlist.log 2>&1 \
	  || { tail -5 $(@D)/logs/netlist.log; exit 1; }
	tail -1 $(@D)/logs/netlist.log

# parasitics
ifeq ($(strip $(HANDOFF_PARASITICS)),)
$(HANDOFF_DIR)/alnus_agg_TT.spef $(HANDOFF_DIR)/alnus_agg_FF.spef: $(HANDOFF_DIR)/alnus_agg_SS.spef
	ln -f $< $@
$(HANDOFF_DIR)/alnus_agg_SS.spef: $(HANDOFF_ODB) scripts/handoff/parasitics.tcl flow/final_layer_rc.tcl
	mkdir -p $(@D)/logs
	$(HANDOFF_ENV) HANDOFF_SPEF=$@ $(HANDOFF_OPENROAD) scripts/handoff/parasitics.tcl >$(@D)/logs/parasitics.log 2>&1 \
	  || { tail -5 $(@D)/logs/parasitics.log; exit 1; }
else
$(HANDOFF_DIR)/alnus_agg_%.spef: $(HANDOFF_PARASITICS)/%.spef
	mkdir -p $(@D)
	cp $< $@
endif

# timing models, one session for each mode and corner
define HANDOFF_MODEL_RULE
$(HANDOFF_DIR)/alnus_agg_$(1)_%.lib: $(HANDOFF_DIR)/alnus_agg_%.spef $(HANDOFF_ODB) constraints/$(1).sdc scripts/handoff/timing_model.tcl \
	  flow/icg_liberty.tcl
	mkdir -p $$(@D)/logs
	$(HANDOFF_ENV) HANDOFF_CORNER=$$* HANDOFF_SPEF=$$< HANDOFF_SDC=constraints/$(1).sdc HANDOFF_MODEL=$$@ \
	  HANDOFF_LIBRARY=alnus_agg_$(1)_$$* HANDOFF_WORK=$$(@D)/logs \
	  $(HANDOFF_OPENROAD) scripts/handoff/timing_model.tcl >$$(@D)/logs/$(1)_$$*.log 2>&1 \
	  || { tail -5 $$(@D)/logs/$(1)_$$*.log; exit 1; }
	tail -1 $$(@D)/logs/$(1)_$$*.log
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call HANDOFF_MODEL_RULE,$(mode))))

$(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/alnus_agg_scan_chains.csv: $(HANDOFF_ODB) scripts/handoff/chain_table.tcl
	mkdir -p $(@D)/logs
	$(HANDOFF_ENV) HANDOFF_CHAINS=$@ HANDOFF_CHAIN_CELLS=$(@D)/alnus_agg_scan_cells.csv \
	  $(HANDOFF_OPENROAD) scripts/handoff/chain_table.tcl >$(@D)/logs/chain_table.log 2>&1 \
	  || { tail -5 $(@D)/logs/chain_table.log; exit 1; }
	tail -1 $(@D)/logs/chain_table.log

# the views read back: pins against the RTL and across views, the arcs of every clocked
# port in each model, reserved M7 tracks, chains
CHECK_VIEWS_DIR ?= $(HANDOFF_DIR)
CHECK_VIEWS = $(HANDOFF_ENV) scripts/handoff/check_views.sh

check-views:
	$(CHECK_VIEWS) $(CHECK_VIEWS_DIR) $(FLOW_WORK)/check_views

# the same check on a copy with one LEF pin removed, one moved to the wrong edge, an
# obstruction over a reserved M7 track and the arcs of scan_in[0] taken out of the shift
# model at SS; this target must fail
check-views-bad:
	rm -rf $(FLOW_WORK)/check_views_bad
	python3 tests/cases/views_damage.py $(CHECK_VIEWS_DIR) $(FLOW_WORK)/check_views_bad/views
	$(CHECK_VIEWS) $(FLOW_WORK)/check_views_bad/views $(FLOW_WORK)/check_views_bad
