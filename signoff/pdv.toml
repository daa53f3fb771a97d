include = "signoff/pdv.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pdv/base/1_2_yosys.v"
odb = "build/flow/results/asap7/pdv/base/6_final.odb"
gds = "build/flow/results/asap7/pdv/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/pdv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pdv_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after synthesis"

[power]
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

# scan_in drives only scan inputs, which scan_en holds off in func; it still gets a budget
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.4]
