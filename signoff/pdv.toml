# Revision 1 on the locked design.json and testbench, kept for the landing checks since the flow builds revision 4
include = ["signoff/pdv.limits.toml", "signoff/pdv.common.toml"]
design = "design.json"
patience = 4
