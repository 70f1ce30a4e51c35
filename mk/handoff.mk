# Hand-off views

# The frozen block is the flow's routed database. The kit-update ECO keeps
# the same file names in a folder of its own. The path is written out, not
# taken from ROUTE_DIR, since mk/route.mk is read after this file and the
# rules below expand it as they are read.
HANDOFF_SOURCE ?= $(FLOW_ROOT)/build/route
HANDOFF_ECO_SOURCE ?= $(FLOW_ROOT)/build/eco
HANDOFF_VIEWS ?= $(VIEWS_DIR)
HANDOFF_DIR ?= $(FLOW_ROOT)/build/handoff
HANDOFF_OPENROAD = openroad -no_init -exit -threads 2
HANDOFF_PARTS = gds lef netlist spef sdc lib pins all

# Corners and their extraction rules, as sign-off pairs them. The frozen
# block takes the installed kit's Liberty and rules; the ECO takes the
# updated kit's (build/kit), on which it is signed off.
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift
HANDOFF_LIB_DIR ?= $(KIT_LIB_DIR)
RC_RULES_DIR ?= $(PDK_ROOT)/sky130A/libs.tech/openlane
RC_RULES_ss_100C_1v60 = $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
RC_RULES_tt_025C_1v80 = $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
RC_RULES_ff_n40C_1v95 = $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre

.PHONY: handoff handoff-eco pin-table $(addprefix handoff-,$(HANDOFF_PARTS)) $(addprefix handoff-eco-,$(HANDOFF_PARTS))

handoff: handoff-all
handoff-eco: handoff-eco-all

# Build one view or all of them, from the frozen block or from the ECO
$(addprefix handoff-,$(HANDOFF_PARTS)): handoff-%:
	@$(MAKE) --no-print-directory handoff-build-$* HANDOFF_OUT=$(HANDOFF_DIR)/frozen

$(addprefix handoff-eco-,$(HANDOFF_PARTS)): handoff-eco-%:
	@test -f $(KIT_DIR)/kit.stamp || { echo "handoff: the updated kit in $(KIT_DIR) is missing (make kit-update)"; exit 1; }
	@$(MAKE) --no-print-directory handoff-build-$* HANDOFF_SOURCE=$(HANDOFF_ECO_SOURCE) HANDOFF_OUT=$(HANDOFF_DIR)/eco \
	    HANDOFF_LIB_DIR=$(KIT_DIR)/lib RC_RULES_DIR=$(KIT_DIR)/rules

# Copy the frozen block's pin table into the integration guide
pin-table: handoff-pins
	cp $(HANDOFF_DIR)/frozen/rubicon_sfp_pins.rst doc/integration_pins.rst

ifdef HANDOFF_OUT

HANDOFF_FINAL = $(HANDOFF_SOURCE)/6_final.odb
HANDOFF_DB = $(HANDOFF_OUT)/rubicon_sfp_flat.odb
HANDOFF_SRAM_LIBS = $(foreach macro,$(SRAM_MACROS),$(HANDOFF_VIEWS)/$(macro).lib)
HANDOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/rubicon_sfp_$(corner).spef)
HANDOFF_SDC = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/rubicon_sfp_$(mode).sdc)
HANDOFF_LIB = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/rubicon_sfp_$(corner).lib)
HANDOFF_NETLIST = $(HANDOFF_OUT)/rubicon_sfp.v $(HANDOFF_OUT)/rubicon_sfp_power.v
HANDOFF_PINS = $(HANDOFF_OUT)/rubicon_sfp_pins.csv $(HANDOFF_OUT)/rubicon_sfp_pins.rst
HANDOFF_ENV = HANDOFF_SOURCE=$(HANDOFF_SOURCE) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_OUT=$(HANDOFF_OUT) HANDOFF_VIEWS=$(HANDOFF_VIEWS) \
    HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_LIB_DIR=$(HANDOFF_LIB_DIR)

# Run an OpenROAD script into a log: $(1) log name, $(2) script, $(3) settings
handoff_run = mkdir -p $(HANDOFF_OUT)/logs && echo "handoff: running $(1), log in $(HANDOFF_OUT)/logs/$(1).log" && \
    if ! env $(HANDOFF_ENV) $(3) $(HANDOFF_OPENROAD) $(2) > $(HANDOFF_OUT)/logs/$(1).log 2>&1; then \
        tail -n 20 $(HANDOFF_OUT)/logs/$(1).log; echo "handoff: $(1) FAILED"; exit 1; \
    fi; grep '^handoff:' $(HANDOFF_OUT)/logs/$(1).log

.PHONY: $(addprefix handoff-build-,$(HANDOFF_PARTS))

# Drop a view whose step failed, so that the next run redoes it
.DELETE_ON_ERROR:

handoff-build-all: handoff-build-gds handoff-build-lef handoff-build-netlist handoff-build-spef handoff-build-sdc handoff-build-lib handoff-build-pins
	@echo "handoff: views of $(HANDOFF_SOURCE) in $(HANDOFF_OUT)"

handoff-build-gds: $(HANDOFF_OUT)/rubicon_sfp.gds
handoff-build-lef: $(HANDOFF_OUT)/rubicon_sfp.lef
handoff-build-netlist: $(HANDOFF_NETLIST)
handoff-build-spef: $(HANDOFF_SPEF)
handoff-build-sdc: $(HANDOFF_SDC)
handoff-build-lib: $(HANDOFF_LIB)
handoff-build-pins: $(HANDOFF_PINS)

# Stop on a source that is not there, rather than build it
$(HANDOFF_FINAL) $(HANDOFF_SOURCE)/6_final.gds $(HANDOFF_SRAM_LIBS):
	@echo "handoff: $@ is missing"; exit 1

$(HANDOFF_OUT)/rubicon_sfp.gds: $(HANDOFF_SOURCE)/6_final.gds
	@mkdir -p $(HANDOFF_OUT)
	cp $< $@.tmp && mv $@.tmp $@

# Flatten once for every view but the GDS, as sign-off does
$(HANDOFF_DB): $(HANDOFF_FINAL) flow/handoff_flat.tcl
	@$(call handoff_run,flat,flow/handoff_flat.tcl)

$(HANDOFF_OUT)/rubicon_sfp.lef: $(HANDOFF_DB) flow/handoff_abstract.tcl
	@$(call handoff_run,abstract,flow/handoff_abstract.tcl)

$(HANDOFF_NETLIST) &: $(HANDOFF_DB) flow/handoff_netlist.tcl
	@$(call handoff_run,netlist,flow/handoff_netlist.tcl)

$(HANDOFF_OUT)/rubicon_sfp_%.spef: $(HANDOFF_DB) flow/handoff_spef.tcl
	@$(call handoff_run,spef_$*,flow/handoff_spef.tcl,HANDOFF_CORNER=$* HANDOFF_RC_RULES=$(RC_RULES_$*))

$(HANDOFF_OUT)/rubicon_sfp_%.sdc: $(HANDOFF_DB) $(HANDOFF_SPEF) $(HANDOFF_SRAM_LIBS) constraints/rubicon_sfp_%.sdc flow/handoff_sdc.tcl
	@$(call handoff_run,sdc_$*,flow/handoff_sdc.tcl,HANDOFF_MODE=$*)

# One session a corner, one after the other
$(HANDOFF_OUT)/rubicon_sfp_%.lib: $(HANDOFF_OUT)/rubicon_sfp_%.spef $(HANDOFF_OUT)/rubicon_sfp_func.sdc $(HANDOFF_SRAM_LIBS) flow/handoff_model.tcl
	@$(call handoff_run,model_$*,flow/handoff_model.tcl,HANDOFF_CORNER=$*)

$(HANDOFF_PINS) &: $(HANDOFF_FINAL) scripts/write_pin_list.tcl
	@$(call handoff_run,pins,scripts/write_pin_list.tcl,PIN_DB=$(HANDOFF_FINAL) PIN_LIST=$(HANDOFF_OUT)/rubicon_sfp_pins.csv PIN_TABLE=$(HANDOFF_OUT)/rubicon_sfp_pins.rst)

.NOTPARALLEL:

endif
