# Reset X check

.PHONY: xcheck xcheck-fault xcheck-netlist xcheck-netlist-fault xcheck-layout xcheck-layout-fault

# Check the RTL, or the netlist given as NETLIST=FILE
xcheck:
	scripts/xcheck.sh $(if $(NETLIST),--netlist $(NETLIST))

# Show the check failing on a design with a reset removed
xcheck-fault:
	scripts/xcheck.sh --fault $(if $(NETLIST),--netlist $(NETLIST))

# The netlist and the database are not rebuilt here, so run the flow first
# when the RTL has changed.
XCHECK_NETLIST = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v

xcheck-netlist:
	scripts/xcheck.sh --netlist $(XCHECK_NETLIST)

xcheck-netlist-fault:
	scripts/xcheck.sh --fault --netlist $(XCHECK_NETLIST)

# Check the final database unless another is named
XCHECK_DB ?= $(ROUTE_DIR)/6_final.odb

xcheck-layout:
	scripts/xcheck.sh --db $(XCHECK_DB)

xcheck-layout-fault:
	scripts/xcheck.sh --fault --db $(XCHECK_DB)
