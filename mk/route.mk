# Clock tree and routing targets

ROUTE_DIR ?= $(FLOW_ROOT)/build/route
ROUTE_ENV = STAGE_DIR=$(ROUTE_DIR) QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(FLOW_ROOT)/runs/rubicon_sfp_route.png
ROUTE_OPENROAD = openroad -no_init -exit -threads 4
DROUTE_OPENROAD = openroad -no_init -exit -threads 8
ROUTE_MEMORY_KB = 16777216
ROUTE_COMMON = flow/common.tcl flow/route_common.tcl flow/stage.sh constraints/rubicon_sfp_func.sdc constraints/rubicon_sfp_flow.sdc
CTS_SETTINGS = $(foreach name,SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER MACRO_HALO,$(name)=$($(name)))
ROUTE_SETTINGS = $(CTS_SETTINGS) ROUTE_SETUP_LIMIT=$(ROUTE_SETUP_LIMIT) PORT_BUFFER=$(PORT_BUFFER)
DROUTE_SETTINGS = $(ROUTE_SETTINGS) DROUTE_END_ITERATION=$(DROUTE_END_ITERATION) DROUTE_ECO_ROUNDS=$(DROUTE_ECO_ROUNDS) DROUTE_ECO_MARGIN=$(DROUTE_ECO_MARGIN) DROUTE_ECO_BUFFER=$(DROUTE_ECO_BUFFER) \
    DROUTE_CLOCK_SLEW=$(DROUTE_CLOCK_SLEW) KIT_ECO_SPLIT_SPAN=$(KIT_ECO_SPLIT_SPAN) KIT_ECO_SPLIT_REACH=$(KIT_ECO_SPLIT_REACH)

# Detailed routing starts only from a global route whose setup WNS is at
# least this, in ns.
export ROUTE_SETUP_LIMIT = -0.1

# The router's violations level off by its tenth round, and later rounds
# take longer each without clearing them.
export DROUTE_END_ITERATION = 10

# The detailed-route stage extracts its routes at the slow and fast corners
# and repairs what they miss: slew, capacitance and fanout to this margin
# in percent, setup and hold to zero. This many extractions at most, so
# one fewer repair rounds. The split nets' load regions take the kit
# update's span and reach (mk/kit.mk).
export DROUTE_ECO_ROUNDS = 4
export DROUTE_ECO_MARGIN = 10
export DROUTE_ECO_BUFFER = sky130_fd_sc_hd__buf_8

# Register clock pins over this slew at ss, in ns, get a copy of their
# leaf driver in the same rounds. Sign-off allows 150 ps at tt, and a leaf
# net of rel7 read 239 ps at ss for 151.6 ps at tt (1.58 times), so
# 0.225 ns at ss keeps about 7 ps at tt.
export DROUTE_CLOCK_SLEW = 0.225

.PHONY: route-copy cts groute droute

# Work on a copy, so that the placement stages can be rerun meanwhile.
# The copy is renewed when the placed database's content changes.
route-copy: repair
	@mkdir -p $(ROUTE_DIR)
	@cmp -s $(STAGE_DIR)/3_4_repair.odb $(ROUTE_DIR)/3_4_repair.odb || \
	    { cp $(STAGE_DIR)/3_4_repair.odb $(ROUTE_DIR)/3_4_repair.odb.tmp && mv $(ROUTE_DIR)/3_4_repair.odb.tmp $(ROUTE_DIR)/3_4_repair.odb; }

cts: route-copy
	@ulimit -v $(ROUTE_MEMORY_KB); flow/stage.sh $(ROUTE_DIR)/cts.stamp "$(CTS_SETTINGS)" flow/cts.tcl flow/clock_trunk.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/3_4_repair.odb -- \
	    env $(ROUTE_ENV) $(ROUTE_OPENROAD) flow/cts.tcl
	@grep '^timing:\|^cells:' $(ROUTE_DIR)/logs/cts.log

# Global route repairs hold to this margin, in ns. On run tap_centre,
# hold repaired to 0.100 ns on the global routes read 0.040 ns on the
# flow's extraction after detailed routing, and sign-off's own extraction
# reads about 0.05 ns less than the flow's (0.052 against 0.101 after the
# ECO stage): 0.11 ns in all, which this margin covers. A margin of 0.2 ns
# put 4,981 endpoints under repair on an earlier trunk, far more hold
# buffers than the kit update leaves room for.
export GROUTE_HOLD_MARGIN = 0.15

groute: cts
	@ulimit -v $(ROUTE_MEMORY_KB); flow/stage.sh $(ROUTE_DIR)/groute.stamp "$(ROUTE_SETTINGS) GROUTE_HOLD_MARGIN=$(GROUTE_HOLD_MARGIN)" flow/groute.tcl flow/grepair.tcl flow/clock_trunk.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/cts.stamp -- \
	    env $(ROUTE_ENV) HOLD_SLACK_MARGIN=$(GROUTE_HOLD_MARGIN) $(ROUTE_OPENROAD) flow/groute.tcl
	@grep '^timing:\|^cells:\|^route:\|^diodes:' $(ROUTE_DIR)/logs/groute.log

droute: groute
	@ulimit -v $(ROUTE_MEMORY_KB); flow/stage.sh $(ROUTE_DIR)/droute.stamp "$(DROUTE_SETTINGS)" flow/droute.tcl flow/eco_route.tcl flow/kit_extract.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/groute.stamp -- \
	    env $(ROUTE_ENV) $(DROUTE_OPENROAD) flow/droute.tcl
	@grep '^timing:\|^cells:\|^route:\|^diodes:' $(ROUTE_DIR)/logs/droute.log

# The ECO repairs hold to this margin, in ns. Sign-off times the fast
# corner on its own minimum-RC extraction, which read up to 56 ps less
# hold slack than the flow's nominal extraction on the trunk run.
export ECO_HOLD_MARGIN = 0.1

# The ECO stage changes the routed database only when hold slack on the
# sign-off corners' extractions is below this, in ns, or setup is below
# the setup margin. Its routing round in a new session reads the trunk's
# wide wires at the default width: it left 191 router markers and an open
# trunk net on run tap_centre, and 131 markers on the trunk nets for 19
# hold buffers on run clean_r2. The detailed-route stage repairs on the
# same extractions, so this stage acts only on what sign-off would fail.
export ECO_HOLD_TRIGGER = 0.0

# Fill, views and GDS
FINAL_SOURCE ?= 5_3_eco
KLAYOUT_TECH = $(ROUTE_DIR)/klayout.lyt
KIT_GDS = $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

.PHONY: eco final gds gds-only

# Repair the last timing misses on the routed database
eco: droute
	@ulimit -v $(ROUTE_MEMORY_KB); flow/stage.sh $(ROUTE_DIR)/eco.stamp "$(DROUTE_SETTINGS) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_TRIGGER=$(ECO_HOLD_TRIGGER)" flow/eco.tcl flow/kit_extract.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/droute.stamp -- \
	    env $(ROUTE_ENV) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_TRIGGER=$(ECO_HOLD_TRIGGER) $(DROUTE_OPENROAD) flow/eco.tcl
	@grep '^timing:\|^cells:\|^eco:' $(ROUTE_DIR)/logs/eco.log

final: eco
	@ulimit -v $(ROUTE_MEMORY_KB); flow/stage.sh $(ROUTE_DIR)/final.stamp "FINAL_SOURCE=$(FINAL_SOURCE) FILL_CELLS=$(FILL_CELLS)" flow/final.tcl $(ROUTE_COMMON) $(ROUTE_DIR)/eco.stamp -- \
	    env $(ROUTE_ENV) FINAL_SOURCE=$(FINAL_SOURCE) FILL_CELLS="$(FILL_CELLS)" $(ROUTE_OPENROAD) flow/final.tcl
	@grep '^timing:\|^cells:' $(ROUTE_DIR)/logs/final.log

# Stream the GDS with the kit's layer table
# The LEF paths in the layer table count from the DEF's folder, so the
# table is written beside the DEF.
gds: final gds-only

gds-only:
	@flow/stage.sh $(ROUTE_DIR)/gds.stamp "" $(ROUTE_DIR)/6_final.def $(ADDITIONAL_LEFS) -- \
	    sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	        --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --output $(KLAYOUT_TECH) \
	        --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(ADDITIONAL_LEFS) \
	        --reference-dir $(ROUTE_DIR) && \
	    klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ROUTE_DIR)/6_final.def \
	        -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$(ROUTE_DIR)/6_final.gds \
	        -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py'
	@grep -i "warn\|error" $(ROUTE_DIR)/logs/gds.log | head -20 || true

# Show the trunk builder stopping on an open clock pin, on groups that it
# may not balance and on balancing with banned cells
TRUNK_FAULT_DIR = $(FLOW_ROOT)/build/clock_faults

.PHONY: clock-trunk-fault

clock-trunk-fault: route-copy
	@mkdir -p $(TRUNK_FAULT_DIR)
	@cp $(ROUTE_DIR)/3_4_repair.odb $(TRUNK_FAULT_DIR)/3_4_repair.odb
	@status=0; for fault in open_clock_pin no_balancing delay_cells; do \
	    log=$(TRUNK_FAULT_DIR)/$$fault.log; \
	    if env STAGE_DIR=$(TRUNK_FAULT_DIR) TRUNK_FAULT=$$fault $(ROUTE_OPENROAD) tests/cases/clock_trunk_faults.tcl > $$log 2>&1; then \
	        echo "clock-trunk-fault: $$fault was not caught"; status=1; \
	    elif grep -q "clock_trunk: .*\(not under a trunk\|spread above\|banned by the kit update\)" $$log; then \
	        echo "clock-trunk-fault: $$fault stopped the builder, as it must"; \
	    else \
	        echo "clock-trunk-fault: $$fault stopped for another reason"; tail -n 3 $$log; status=1; \
	    fi; \
	done; exit $$status

# Show the rebalance on the global routes stopping on a group record that
# is lost and on a group that has lost its balancing buffers
BALANCE_FAULT_DIR = $(FLOW_ROOT)/build/balance_faults

.PHONY: clock-balance-fault

clock-balance-fault: cts
	@mkdir -p $(BALANCE_FAULT_DIR)
	@cp $(ROUTE_DIR)/4_1_cts.odb $(BALANCE_FAULT_DIR)/4_1_cts.odb
	@status=0; for fault in lost_groups unpadded_group; do \
	    log=$(BALANCE_FAULT_DIR)/$$fault.log; \
	    if env STAGE_DIR=$(BALANCE_FAULT_DIR) BALANCE_FAULT=$$fault $(ROUTE_OPENROAD) tests/cases/clock_balance_faults.tcl > $$log 2>&1; then \
	        grep "^fault:" $$log; echo "clock-balance-fault: $$fault stopped the rebalance, as it must"; \
	    else \
	        echo "clock-balance-fault: $$fault was not caught"; tail -n 3 $$log; status=1; \
	    fi; \
	done; exit $$status
