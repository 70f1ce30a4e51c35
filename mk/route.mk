# Clock tree and routing targets

ROUTE_DIR = $(FLOW_ROOT)/build/route
ROUTE_ENV = STAGE_DIR=$(ROUTE_DIR) QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(FLOW_ROOT)/runs/rubicon_sfp_route.png
ROUTE_OPENROAD = openroad -no_init -exit -threads 4
ROUTE_MEMORY_KB = 16777216
ROUTE_COMMON = flow/common.tcl flow/route_common.tcl flow/stage.sh constraints/rubicon_sfp_func.sdc constraints/rubicon_sfp_flow.sdc
CTS_SETTINGS = $(foreach name,SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(name)=$($(name)))
ROUTE_SETTINGS = $(CTS_SETTINGS) ROUTE_SETUP_LIMIT=$(ROUTE_SETUP_LIMIT)

# Detailed routing starts only from a global route whose setup WNS is at
# least this, in ns.
export ROUTE_SETUP_LIMIT = -0.1

.PHONY: cts groute droute

# Work on a copy, so that the placement stages can be rerun meanwhile.
# Remove build/route to take a fresh one.
$(ROUTE_DIR)/3_4_repair.odb: | $(STAGE_DIR)/3_4_repair.odb
	mkdir -p $(ROUTE_DIR)
	cp $(STAGE_DIR)/3_4_repair.odb $@.tmp
	mv $@.tmp $@

cts: $(ROUTE_DIR)/3_4_repair.odb
	@ulimit -v $(ROUTE_MEMORY_KB); flow/stage.sh $(ROUTE_DIR)/cts.stamp "$(CTS_SETTINGS)" flow/cts.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/3_4_repair.odb -- \
	    env $(ROUTE_ENV) $(ROUTE_OPENROAD) flow/cts.tcl
	@grep '^timing:\|^cells:' $(ROUTE_DIR)/logs/cts.log

groute: cts
	@ulimit -v $(ROUTE_MEMORY_KB); flow/stage.sh $(ROUTE_DIR)/groute.stamp "$(ROUTE_SETTINGS)" flow/route.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/cts.stamp -- \
	    env $(ROUTE_ENV) ROUTE_STEP=global $(ROUTE_OPENROAD) flow/route.tcl
	@grep '^timing:\|^cells:\|^route:' $(ROUTE_DIR)/logs/groute.log

droute: groute
	@ulimit -v $(ROUTE_MEMORY_KB); flow/stage.sh $(ROUTE_DIR)/droute.stamp "$(ROUTE_SETTINGS)" flow/route.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/groute.stamp -- \
	    env $(ROUTE_ENV) ROUTE_STEP=detailed $(ROUTE_OPENROAD) flow/route.tcl
	@grep '^timing:\|^cells:\|^route:' $(ROUTE_DIR)/logs/droute.log
