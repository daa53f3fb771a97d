# Sign-off settings shared by the configurations of the block: pdv_rev4.toml (revision 4, the
# flow's run), pdv_rev3.toml (revision 3, whose layout the flow built at the commit of release 1.5),
# pdv.toml (revision 1 on the locked sources, for the landing checks only) and pdv_eco1.toml
# (revision 2, made by ECO 1 on release 1.3's database at the commit of release 1.4). Each names its
# own design, and all but pdv.toml their netlist, database and GDS.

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

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset port, taken through two-flop synchronizers in the clk and pclk domains"

[[crossing]]
scheme = "reset"
from = ["presetn"]
reason = "APB reset port, taken through a two-flop synchronizer in the pclk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request$*"]
reason = "request level of the four-phase APB handshake, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control/u_bridge.acknowledge*"]
reason = "acknowledge level of the four-phase APB handshake, into pclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control/core_ready*"]
reason = "core-ready level, into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_addr*", "u_apb_slave.request_data*", "u_apb_slave.request_strobe*", "u_apb_slave.request_write*"]
reason = "address and data held from the request until the acknowledge, read in clk only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_control/u_bridge.response_data*", "u_control/u_bridge.response_error*"]
reason = "response held from the acknowledge until the request falls, captured in pclk only once the synchronized acknowledge is high"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "apb_pstrb[2]", "apb_pstrb[3]"]
reason = "registers are word addressed, APB protection is accepted and not used, and no register has a writable bit above bit 15"

# release 1.2 power goals, from route-13's sign-off figures (see the specification, Power)
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 20.65

[[goal]]
figure = "clock_power_mw"
max = 6.90
