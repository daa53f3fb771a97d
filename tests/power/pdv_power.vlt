`verilator_config

// Only the nets of the netlist are traced. The ports and internals of every cell model would
// double the build time and add nothing that the nets do not give.
tracing_off -file "*/cells.v"
tracing_off -file "*/clock_gates.v"
tracing_off -file "*/physical_cells.v"
tracing_off -file "*/sim/fakeregfile_64x64.v"
tracing_off -file "*/sim/fakeram7_64x256.v"
