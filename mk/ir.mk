# static IR drop estimate on a placed database, to judge the supply grid at design time; it
# reports and passes nothing, since sign-off's ir check is the judge
# (make ir-estimate IR_REBUILD=1 IR_PDN=trial.tcl IR_WRITE_ODB=trial.odb judges a grid change
# on the same placement)
IR_ODB ?= $(RESULTS)/3_place.odb
IR_OUT ?= $(FLOW_WORK)/ir_estimate
IR_REBUILD ?= 0
IR_PDN ?= flow/pdn.tcl
IR_WRITE_ODB ?=
IR_BREAKDOWN ?= 1
IR_VOLTAGE ?= 0.7

# standard-cell power of the sustained workload at TT, from the sign-off run of route-4
IR_CELL_MW ?= 54.3

# Macro power is the specification's unless IR_LOAD=signoff. Sign-off adds the specification's
# figure to each macro's own Liberty power at the workload, which route-4 gave as 3.1 mW for
# a 256x128 or 64x256 macro and 5.73 mW for a 64x64 register file.
IR_LOAD ?= specification
ifeq ($(IR_LOAD),signoff)
IR_MACRO_MW = fakeram_256x128 7.1 fakeram7_64x256 5.1 fakeregfile_64x64 7.73
endif

IR_ENV = IR_ODB=$(IR_ODB) IR_OUT=$(IR_OUT) IR_REBUILD=$(IR_REBUILD) IR_PDN=$(IR_PDN) \
	IR_WRITE_ODB=$(IR_WRITE_ODB) IR_MACRO_MW="$(IR_MACRO_MW)" IR_BREAKDOWN=$(IR_BREAKDOWN) \
	IR_VOLTAGE=$(IR_VOLTAGE) IR_CELL_MW=$(IR_CELL_MW) IR_LIMITS=signoff/alnus_agg.limits.toml \
	MACRO_ROWS_HALO_X=$(shell sed -n 's/^export MACRO_ROWS_HALO_X *= *//p' flow/config.mk) \
	MACRO_ROWS_HALO_Y=$(shell sed -n 's/^export MACRO_ROWS_HALO_Y *= *//p' flow/config.mk) \
	M7_RESERVED_PERIOD=$(shell sed -n 's/^export M7_RESERVED_PERIOD *= *//p' flow/config.mk)

.PHONY: ir-estimate
ir-estimate: $(IR_ODB)
	mkdir -p $(IR_OUT)
	$(IR_ENV) $(OPENROAD) scripts/ir_estimate.tcl >$(IR_OUT)/ir_estimate.log 2>&1 \
	  || { tail -20 $(IR_OUT)/ir_estimate.log; exit 1; }
	cat $(IR_OUT)/ir_estimate.rpt
