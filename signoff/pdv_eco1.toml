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

# Release 1.3's final database as make rebuilds it. Only the new cells may differ in these kinds.
[frozen]
start = "build/flow/results/asap7/pdv/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_control.u_regs.first_valid$_SDFFE_PP0P_", "u_control.u_regs.first_info[*]$_SDFFE_PP0P_", "u_control.u_regs.first_field[*]$_SDFFE_PP0P_"]
reason = "the 18 FIRST_FAIL registers of revision 2 are new sinks of the clock tree, on leaves of u_regs; no cell of release 1.3 is removed or moved, so placement and the other kinds need no exception"

# ECO 1's own bounds (see the ECO 1 record in runs/README.rst): 18 flops and 111 gates, up to 100
# hold buffers and up to 30 cells of the resizer; the nets of those cells, the nets over them and
# the nets of the hold rounds
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 260

[[goal]]
figure = "nets_rerouted"
max = 900
