# paths of the specification's risk items on a routed database
RISK_ODB ?= $(RESULTS)/6_final.odb
RISK_SPEF_DIR ?= build/signoff/alnus_agg/parasitics
RISK_WORK ?= build/risk
RISK_THREADS ?= 2
RISK_PATHS = RISK_ODB=$(RISK_ODB) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	openroad -no_init -threads $(RISK_THREADS) -exit scripts/risk_paths.tcl

.PHONY: risk-paths risk-paths-bad

# one corner a session: setup and hold at SS, hold at FF
risk-paths:
	mkdir -p $(RISK_WORK)
	status=0; \
	for corner in SS FF; do \
	  RISK_CORNER=$$corner RISK_SPEF=$(RISK_SPEF_DIR)/$$corner.spef $(RISK_PATHS) \
	    > $(RISK_WORK)/$$corner.log 2>&1 || status=1; \
	  grep '^risk-paths:' $(RISK_WORK)/$$corner.log; \
	done; \
	exit $$status

# the node select taken from registers that do not reach the contexts; this target must fail
risk-paths-bad:
	mkdir -p $(RISK_WORK)
	RISK_CORNER=SS RISK_SPEF=$(RISK_SPEF_DIR)/SS.spef RISK_SELECT='u_tx_classifier.line_node*' $(RISK_PATHS) \
	  > $(RISK_WORK)/bad.log 2>&1 || { grep '^risk-paths:' $(RISK_WORK)/bad.log; exit 1; }
