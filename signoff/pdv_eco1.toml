# Revision 2 of the block (FIRST_FAIL at 0x024), made by ECO 1 on release 1.3's routed database.
# The design is the patched copy that make eco1-source writes; its netlist is that copy synthesized
# with the project's synthesis script, and the database and GDS are the ECO stage's.
include = ["signoff/pdv.limits.toml", "signoff/pdv.common.toml"]
design = "build/eco1/src/design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pdv/eco1/1_2_yosys.v"
odb = "build/flow/results/asap7/pdv/eco1/6_final.odb"
gds = "build/flow/results/asap7/pdv/eco1/6_final.gds"
