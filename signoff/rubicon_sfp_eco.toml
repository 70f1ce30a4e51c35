include = "signoff/rubicon_sfp.common.toml"

# The ECO on the frozen routed database is a variant of the block, so the
# block's open items stand for it too.
name = "rubicon_sfp-eco"

[vars]
frozen = "build/route/6_final.odb"
odb = "build/eco/6_final.odb"
gds = "build/eco/6_final.gds"

[files]
synth = "build/orfs/results/sky130hd/rubicon_sfp/base/1_2_yosys.v"
odb = "$odb"
gds = "$gds"

# Corners of the updated kit: the banned cells marked dont_use, and met1
# to met4 capacitance raised by 10% in the extraction rules
[[corner]]
name = "ss_100C_1v60"
lib = ["build/kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"]
rcx = "build/kit/rules/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = ["build/kit/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"]
rcx = "build/kit/rules/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = ["build/kit/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"]
rcx = "build/kit/rules/rules.openrcx.sky130A.min.calibre"

# The ECO keeps the frozen block's boundary
[frozen]
start = "$frozen"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The kit update is taken by an ECO on the frozen routed database, which the integration has placed."

# At least 90% of the frozen database's 58,437 placed standard cells
# (placed_cells of run clean_r4) keep their place, so at most 5,843 move
# or go
[[goal]]
figure = "eco_cells_displaced"
value = "cells_moved + cells_removed"
max = 5843
