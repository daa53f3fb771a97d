include = ["signoff/pdv.limits.toml", "signoff/pdv.common.toml"]
design = "design.json"
patience = 4

[vars]
stage = "6_final"

[files]
synth = "build/flow/results/asap7/pdv/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pdv/eco/$stage.odb"
gds = "build/flow/results/asap7/pdv/eco/6_final.gds"
