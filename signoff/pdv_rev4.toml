# Revision 4 of the block, a whole flow run on the patched copy that make rev4-source writes. Its
# netlist is the flow's synthesis of that copy, and the database and GDS are the ECO stage's.
include = ["signoff/pdv.limits.toml", "signoff/pdv.common.toml"]
design = "build/rev4/src/design.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/pdv/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pdv/eco/$stage.odb"
gds = "build/flow/results/asap7/pdv/eco/6_final.gds"
