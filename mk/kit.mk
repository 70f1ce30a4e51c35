# Kit update and its ECO

KIT_DIR = $(FLOW_ROOT)/build/kit
KIT_SOURCE_LIBS = $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib)
KIT_SOURCE_RULES = $(foreach rc,min nom max,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre) \
    $(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
KIT_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
KIT_LAYER_RC = $(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# The yield review's ban and the wire-capacitance rise
export KIT_BANNED = sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf* \
    sky130_fd_sc_hd__mux4_* sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkinv_1 \
    sky130_fd_sc_hd__lpflow_clkbufkapwr_1 sky130_fd_sc_hd__lpflow_clkinvkapwr_1
KIT_CAPACITANCE_LAYERS = met1 met2 met3 met4
KIT_CAPACITANCE_SCALE = 1.10

KIT_UPDATE = $(PYTHON_EXE) scripts/kit_update.py --ban $(KIT_BANNED) \
    --tech-lef $(KIT_TECH_LEF) --layers $(KIT_CAPACITANCE_LAYERS) --scale $(KIT_CAPACITANCE_SCALE)

.PHONY: kit-update kit-update-fault check-banned check-banned-fault check-dont-use

kit-update:
	@flow/stage.sh $(KIT_DIR)/kit.stamp "$(KIT_BANNED) $(KIT_CAPACITANCE_LAYERS) $(KIT_CAPACITANCE_SCALE)" \
	    scripts/kit_update.py $(KIT_SOURCE_LIBS) $(KIT_SOURCE_RULES) $(KIT_LAYER_RC) $(KIT_TECH_LEF) -- \
	    $(KIT_UPDATE) --out $(KIT_DIR) --liberty $(KIT_SOURCE_LIBS) --rules $(KIT_SOURCE_RULES) --layer-rc $(KIT_LAYER_RC)
	@grep '^kit_update:' $(KIT_DIR)/logs/kit.log

# Show the update stopping on a pattern that matches no cell and on rules
# whose layers it cannot find
KIT_FAULT_DIR = $(FLOW_ROOT)/build/kit_faults

kit-update-fault:
	@mkdir -p $(KIT_FAULT_DIR)
	@sed '/^Metal 5 /,/^END DIST/d' $(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules > $(KIT_FAULT_DIR)/no_met4.rules
	@status=0; for fault in pattern rules; do \
	    case $$fault in \
	    pattern) arguments="--ban $(KIT_BANNED) sky130_fd_sc_hd__dlyfast* --rules $(KIT_SOURCE_RULES)"; \
	        expected="pattern sky130_fd_sc_hd__dlyfast\* matches no cell" ;; \
	    rules) arguments="--ban $(KIT_BANNED) --rules $(KIT_FAULT_DIR)/no_met4.rules"; \
	        expected="cannot find capacitance tables for met4" ;; \
	    esac; \
	    log=$(KIT_FAULT_DIR)/$$fault.log; \
	    if $(PYTHON_EXE) scripts/kit_update.py --out $(KIT_FAULT_DIR)/$$fault $$arguments \
	        --tech-lef $(KIT_TECH_LEF) --layers $(KIT_CAPACITANCE_LAYERS) --scale $(KIT_CAPACITANCE_SCALE) \
	        --liberty $(KIT_SOURCE_LIBS) --layer-rc $(KIT_LAYER_RC) > $$log 2>&1; then \
	        echo "kit-update-fault: the $$fault fault was not caught"; status=1; \
	    elif grep -q "FAIL .*$$expected" $$log; then \
	        grep "FAIL" $$log; echo "kit-update-fault: the $$fault fault stopped the update, as it must"; \
	    else \
	        echo "kit-update-fault: the $$fault fault stopped the update for another reason"; tail -n 3 $$log; status=1; \
	    fi; \
	done; exit $$status

# No banned cell in a database
check-banned:
	CHECK_DB=$(CHECK_DB) CHECK_PATTERNS="$(KIT_BANNED)" $(CHECKS_OPENROAD) scripts/check_banned.tcl

# No cell of the flow's own dont-use list in the frozen database
check-dont-use:
	CHECK_DB=$(CHECK_DB) CHECK_PATTERNS="$(DONT_USE_CELLS)" $(CHECKS_OPENROAD) scripts/check_banned.tcl

check-banned-fault:
	@log=$(CHECKS_DIR)/banned_frozen.log; mkdir -p $(CHECKS_DIR); \
	if CHECK_DB=$(ROUTE_DIR)/6_final.odb CHECK_PATTERNS="$(KIT_BANNED)" $(CHECKS_OPENROAD) scripts/check_banned.tcl > $$log 2>&1; then \
	    echo "check-banned-fault: the frozen database passed"; exit 1; \
	elif grep -q "^banned: FAIL [0-9]* banned instances" $$log; then \
	    grep "^banned:" $$log; echo "check-banned-fault: the check failed on the frozen database, as it must"; \
	else \
	    echo "check-banned-fault: the check failed for another reason"; tail -n 3 $$log; exit 1; \
	fi

# The ECO builds here from the frozen final database
ECO_DIR = $(FLOW_ROOT)/build/eco
ECO_SOURCE ?= $(ROUTE_DIR)/6_final.odb
ECO_OPENROAD = openroad -no_init -exit -threads 6
ECO_LIBS = SLOW_LIB_FILES="$(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)" \
    FAST_LIB_FILES="$(KIT_DIR)/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)" \
    DONT_USE_CELLS="$(DONT_USE_CELLS) $(KIT_BANNED)"
ECO_ENV = STAGE_DIR=$(ECO_DIR) KIT_DIR=$(KIT_DIR) ECO_SOURCE=$(ECO_SOURCE) QT_QPA_PLATFORM=offscreen \
    IMAGE_FILE=$(ECO_DIR)/rubicon_sfp_eco.png HOLD_SLACK_MARGIN=$(KIT_ECO_HOLD_MARGIN) $(ECO_LIBS)
ECO_KLAYOUT_TECH = $(ECO_DIR)/klayout.lyt

# The placement stage repairs to these margins, in ns, on the frozen
# extraction with the wire-load model on the changed nets. It times on the
# sign-off rules at each corner, so the margins cover only the new routes.
export KIT_ECO_SETUP_MARGIN = 0.05
export KIT_ECO_HOLD_MARGIN = 0.05

# Nets whose slew on the frozen extraction is over this, in ns, are split
# by one buffer of this cell before the reroute. The routing stage splits
# at the repair margin below the limit.
export KIT_ECO_SPLIT_SLEW = 0.85
export KIT_ECO_SPLIT_BUFFER = sky130_fd_sc_hd__buf_8
# A split net's loads are grouped into regions of at most this span (half
# perimeter, um), and each region far from the driver gets its own buffer.
export KIT_ECO_SPLIT_SPAN = 200
# A region buffer farther than this from its driver (um) gets a second
# buffer halfway in front of it.
export KIT_ECO_SPLIT_REACH = 400

# Loads on setup paths below this slack (ns, slow corner) move to an
# earlier net of their repeater chain that passes within this distance
# (um) of them, where its driver switches at least this gain (ns) earlier
# (flow/retap.tcl).
export KIT_ECO_RETAP_SLACK = 0.6
export KIT_ECO_RETAP_DISTANCE = 150
export KIT_ECO_RETAP_GAIN = 0.3

# The routing stage extracts its routes at both corners and repairs what
# they miss, to this margin in ns for hold, at most this many
# extractions in all.
export KIT_ECO_ROUND_MARGIN = 0.02
export KIT_ECO_ROUNDS = 5
# Setup margin of the routing stage's repairs, wider than the one for hold,
# since the estimate of the nets that a repair changes read about 0.4 ns
# optimistic on one long path (see flow/eco_route.tcl)
export KIT_ECO_ROUND_SETUP_MARGIN = 0.45
# What the routing stage routes afresh: every signal net (all), or only the
# changed nets and the trunk's ruled nets (changed, on trial; see
# flow/eco_route.tcl)
export KIT_ECO_REROUTE ?= all
KIT_ECO_SETTINGS = KIT_ECO_SETUP_MARGIN=$(KIT_ECO_SETUP_MARGIN) KIT_ECO_HOLD_MARGIN=$(KIT_ECO_HOLD_MARGIN) \
    KIT_ECO_SPLIT_SLEW=$(KIT_ECO_SPLIT_SLEW) KIT_ECO_SPLIT_BUFFER=$(KIT_ECO_SPLIT_BUFFER) KIT_ECO_SPLIT_SPAN=$(KIT_ECO_SPLIT_SPAN) \
    KIT_ECO_SPLIT_REACH=$(KIT_ECO_SPLIT_REACH) KIT_ECO_RETAP_SLACK=$(KIT_ECO_RETAP_SLACK) \
    KIT_ECO_RETAP_DISTANCE=$(KIT_ECO_RETAP_DISTANCE) KIT_ECO_RETAP_GAIN=$(KIT_ECO_RETAP_GAIN) \
    KIT_ECO_ROUND_MARGIN=$(KIT_ECO_ROUND_MARGIN) KIT_ECO_ROUND_SETUP_MARGIN=$(KIT_ECO_ROUND_SETUP_MARGIN) KIT_ECO_ROUNDS=$(KIT_ECO_ROUNDS)

.PHONY: kit-eco-place kit-eco kit-eco-final kit-eco-gds eco-checks eco-signoff

kit-eco-place: kit-update views
	@mkdir -p $(ECO_DIR)
	@ulimit -v $(ROUTE_MEMORY_KB); flow/stage.sh $(ECO_DIR)/kit_eco.stamp "$(DROUTE_SETTINGS) $(KIT_ECO_SETTINGS) $(KIT_BANNED)" \
	    flow/kit_eco.tcl flow/eco_route.tcl flow/retap.tcl flow/kit_extract.tcl $(ROUTE_COMMON) $(KIT_DIR)/kit.stamp $(ECO_SOURCE) -- \
	    env $(ECO_ENV) $(ECO_OPENROAD) flow/kit_eco.tcl
	@grep '^timing:\|^cells:\|^kit_eco:' $(ECO_DIR)/logs/kit_eco.log

kit-eco: kit-eco-place
	@ulimit -v $(ROUTE_MEMORY_KB); flow/stage.sh $(ECO_DIR)/eco_route.stamp "$(DROUTE_SETTINGS) $(KIT_ECO_SETTINGS) KIT_ECO_REROUTE=$(KIT_ECO_REROUTE)" \
	    flow/eco_route.tcl flow/kit_extract.tcl $(ROUTE_COMMON) $(ECO_DIR)/kit_eco.stamp $(basename $(ECO_SOURCE)).def -- \
	    env $(ECO_ENV) $(ECO_OPENROAD) flow/eco_route.tcl
	@grep '^eco_route:\|^diodes:' $(ECO_DIR)/logs/eco_route.log

kit-eco-final: kit-eco
	@ulimit -v $(ROUTE_MEMORY_KB); flow/stage.sh $(ECO_DIR)/kit_final.stamp "FILL_CELLS=$(FILL_CELLS)" \
	    flow/kit_final.tcl flow/kit_extract.tcl $(ROUTE_COMMON) $(ECO_DIR)/eco_route.stamp -- \
	    env $(ECO_ENV) FILL_CELLS="$(FILL_CELLS)" $(ROUTE_OPENROAD) flow/kit_final.tcl
	@grep '^timing:\|^cells:\|^kit_final:' $(ECO_DIR)/logs/kit_final.log

# Show the final checks failing on a trunk net taken off its rule
KIT_FAULT_STAGE = $(KIT_FAULT_DIR)/trunk_rule

.PHONY: kit-final-fault

kit-final-fault: kit-eco
	@mkdir -p $(KIT_FAULT_STAGE)
	@cp $(ECO_DIR)/frozen_cells.txt $(ECO_DIR)/frozen_rules.txt $(KIT_FAULT_STAGE)/
	@FAULT_SOURCE_DB=$(ECO_DIR)/5_3_kit_eco.odb FAULT_DB=$(KIT_FAULT_STAGE)/5_3_kit_eco.odb \
	    $(CHECKS_OPENROAD) tests/cases/kit_final_trunk_fault.tcl | grep "^fault:"
	@log=$(KIT_FAULT_STAGE)/kit_final.log; \
	if env $(ECO_ENV) STAGE_DIR=$(KIT_FAULT_STAGE) IMAGE_FILE=$(KIT_FAULT_STAGE)/fault.png FILL_CELLS="$(FILL_CELLS)" \
	    $(ROUTE_OPENROAD) flow/kit_final.tcl > $$log 2>&1; then \
	    echo "kit-final-fault: the net off its rule was not caught"; exit 1; \
	elif grep -q "^kit_final: FAIL .* is off rule" $$log; then \
	    grep "^kit_final: FAIL" $$log; echo "kit-final-fault: the final checks failed on the net off its rule, as they must"; \
	else \
	    echo "kit-final-fault: the final checks failed for another reason"; tail -n 3 $$log; exit 1; \
	fi

# Stream the ECO's GDS with the layer table beside its DEF
kit-eco-gds: kit-eco-final
	@flow/stage.sh $(ECO_DIR)/kit_gds.stamp "" $(ECO_DIR)/6_final.def $(ADDITIONAL_LEFS) -- \
	    sh -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	        --template $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --output $(ECO_KLAYOUT_TECH) \
	        --lef-files $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(ADDITIONAL_LEFS) \
	        --reference-dir $(ECO_DIR) && \
	    klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(ECO_DIR)/6_final.def \
	        -rd in_files="$(KIT_GDS)" -rd seal_file="" -rd out_file=$(ECO_DIR)/6_final.gds \
	        -rd tech_file=$(ECO_KLAYOUT_TECH) -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py'
	@grep -i "warn\|error" $(ECO_DIR)/logs/kit_gds.log | head -20 || true

# Own checks of the ECO result
ECO_CHECK_DB ?= $(ECO_DIR)/6_final.odb
ECO_SIGNOFF_CONFIG = signoff/rubicon_sfp_eco.toml

# The frozen level's checks of the scan chains, the reset and the port
# registers run on the ECO database too, each in a folder of its own; the
# port registers are timed on the updated kit's Liberty and rules.
ECO_CHECKS_DIR = $(FLOW_ROOT)/build/eco_checks
ECO_OWN_CHECKS = check-banned check-dont-use check-fixed check-hold-share eco-scan-sim eco-xcheck-layout eco-port-clocks check-strap-feeds eco-strap-currents

.PHONY: eco-scan-sim eco-xcheck-layout eco-port-clocks eco-strap-currents

# How many of the frozen signal nets the ECO routed differently: a report,
# with no limit
.PHONY: eco-rerouted
eco-rerouted:
	python3 scripts/report_rerouted_nets.py $(ROUTE_DIR)/6_final.def $(ECO_DIR)/6_final.def

eco-checks:
	@status=0; \
	for check in $(ECO_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check CHECK_DB=$(ECO_CHECK_DB) $(ECO_LIBS) || { echo "eco-checks: $$check FAILED"; status=1; }; \
	done; exit $$status

eco-scan-sim:
	scripts/scan_shift_sim.sh $(ECO_CHECK_DB) $(STAGE_DIR)/scan_chains.txt $(ECO_CHECKS_DIR)/scan_sim

eco-xcheck-layout:
	scripts/xcheck.sh --db $(ECO_CHECK_DB) --out $(ECO_CHECKS_DIR)/xcheck_layout

eco-strap-currents:
	$(MAKE) --no-print-directory check-strap-currents STRAP_CURRENTS_IR=build/signoff_eco/ir \
	    STRAP_CURRENTS_TABLE=$(ECO_CHECKS_DIR)/strap_currents.csv

eco-port-clocks:
	$(MAKE) --no-print-directory check-port-clocks CHECK_DB=$(ECO_CHECK_DB) \
	    RCX_RULES=$(KIT_DIR)/rules/rules.openrcx.sky130A PORT_CLOCKS_DIR=$(ECO_CHECKS_DIR)/port_clocks

# Macros, pins, outline and supply wiring equal the frozen database's
# List the layout of a database: $(1) database, $(2) list
define list_fixed
	CHECK_DB=$(1) CHECK_OUT=$(2) $(CHECKS_OPENROAD) scripts/report_fixed_layout.tcl > $(2:.txt=.log) 2>&1 || { tail -n 3 $(2:.txt=.log); exit 1; }; \
	grep "^fixed_layout:" $(2:.txt=.log)
endef

.PHONY: check-fixed check-fixed-fault

check-fixed:
	@mkdir -p $(CHECKS_DIR)
	@$(call list_fixed,$(ECO_SOURCE),$(CHECKS_DIR)/fixed_frozen.txt)
	@$(call list_fixed,$(CHECK_DB),$(CHECKS_DIR)/fixed_eco.txt)
	@if cmp -s $(CHECKS_DIR)/fixed_frozen.txt $(CHECKS_DIR)/fixed_eco.txt; then \
	    echo "fixed_layout: PASS macros, pins, outline and supply wiring equal the frozen database's"; \
	else \
	    diff $(CHECKS_DIR)/fixed_frozen.txt $(CHECKS_DIR)/fixed_eco.txt | grep '^[<>]' | head -n 6; \
	    echo "fixed_layout: FAIL $$(diff $(CHECKS_DIR)/fixed_frozen.txt $(CHECKS_DIR)/fixed_eco.txt | grep -c '^[<>]') lines differ from the frozen database"; \
	    exit 1; \
	fi

check-fixed-fault:
	@mkdir -p $(CHECK_FAULT_DIR)
	@FAULT_SOURCE_DB=$(ECO_SOURCE) FAULT_DB=$(CHECK_FAULT_DIR)/fixed_layout.odb \
	    $(CHECKS_OPENROAD) tests/cases/fixed_layout_fault.tcl | grep "^fault:"
	@if $(MAKE) --no-print-directory check-fixed CHECK_DB=$(CHECK_FAULT_DIR)/fixed_layout.odb > $(CHECK_FAULT_DIR)/fixed_layout.log 2>&1; then \
	    echo "check-fixed-fault: the moved macro was not caught"; exit 1; \
	elif grep -q "^fixed_layout: FAIL [0-9]* lines differ" $(CHECK_FAULT_DIR)/fixed_layout.log; then \
	    grep "^[<>]\|FAIL" $(CHECK_FAULT_DIR)/fixed_layout.log; echo "check-fixed-fault: the check failed on the moved macro, as it must"; \
	else \
	    echo "check-fixed-fault: the check failed for another reason"; tail -n 3 $(CHECK_FAULT_DIR)/fixed_layout.log; exit 1; \
	fi

# Sign off the ECO level after the frozen one
eco-signoff: kit-eco-gds
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff_eco || status=1; \
	$(MAKE) --no-print-directory eco-checks || { echo "make eco-signoff: eco-checks FAILED"; status=1; }; \
	exit $$status
