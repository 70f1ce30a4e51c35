include = "signoff/rubicon_sfp.common.toml"

[vars]
odb = "build/route/6_final.odb"
gds = "build/route/6_final.gds"

[files]
synth = "build/orfs/results/sky130hd/rubicon_sfp/base/1_2_yosys.v"
odb = "$odb"
gds = "$gds"
