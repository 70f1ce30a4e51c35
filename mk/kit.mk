# Kit update and its ECO

KIT_DIR = $(FLOW_ROOT)/build/kit
KIT_SOURCE_LIBS = $(foreach corner,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(KIT_LIB_DIR)/sky130_fd_sc_hd__$(corner).lib)
KIT_SOURCE_RULES = $(foreach rc,min nom max,$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(rc).calibre) \
    $(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules
KIT_TECH_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
KIT_LAYER_RC = $(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# The yield review's ban and the wire-capacitance rise
export KIT_BANNED = sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf* \
    sky130_fd_sc_hd__mux4_* sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkinv_1
KIT_CAPACITANCE_LAYERS = met1 met2 met3 met4
KIT_CAPACITANCE_SCALE = 1.10

KIT_UPDATE = $(PYTHON_EXE) scripts/kit_update.py --ban $(KIT_BANNED) \
    --tech-lef $(KIT_TECH_LEF) --layers $(KIT_CAPACITANCE_LAYERS) --scale $(KIT_CAPACITANCE_SCALE)

.PHONY: kit-update kit-update-fault check-banned check-banned-fault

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
	CHECK_DB=$(CHECK_DB) $(CHECKS_OPENROAD) scripts/check_banned.tcl

check-banned-fault:
	@log=$(CHECKS_DIR)/banned_frozen.log; mkdir -p $(CHECKS_DIR); \
	if CHECK_DB=$(ROUTE_DIR)/6_final.odb $(CHECKS_OPENROAD) scripts/check_banned.tcl > $$log 2>&1; then \
	    echo "check-banned-fault: the frozen database passed"; exit 1; \
	elif grep -q "^banned: FAIL [0-9]* banned instances" $$log; then \
	    grep "^banned:" $$log; echo "check-banned-fault: the check failed on the frozen database, as it must"; \
	else \
	    echo "check-banned-fault: the check failed for another reason"; tail -n 3 $$log; exit 1; \
	fi
