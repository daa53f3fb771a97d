# Revision 3 of the block, a whole flow run on the patched copy that make rev3-source writes. Its
# netlist is the flow's synthesis of that copy, and the database and GDS are the ECO stage's. The flow
# builds revision 3 at commit a1ac941 (release 1.5), and later commits build revision 4, so the
# checks of the layout hold only there.
include = ["signoff/pdv.limits.toml", "signoff/pdv.common.toml"]
design = "build/rev3/src/design.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/pdv/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pdv/eco/$stage.odb"
gds = "build/flow/results/asap7/pdv/eco/6_final.gds"
