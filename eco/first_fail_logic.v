// Gates that ECO 1 adds to release 1.3's netlist. The inputs are the QN outputs of the scan flops
// already placed (and of the new FIRST_FAIL flops), and the nets that drive the D pins of the
// bridge's response registers. The outputs drive the new flops and those D pins.
module first_fail_logic (
    input rst_qn,
    input [9:0] addr_qn,
    input write_qn,
    input strobe_qn,
    input data_qn,
    input seen_qn,
    input acknowledge_qn,
    input ready_qn,
    input done_qn,
    input [10:0] fail_count_qn,
    input [14:0] pass_info_qn,
    input [7:0] field_count_qn,
    input valid_qn,
    input [8:0] info_qn,
    input [7:0] field_qn,
    input [31:0] response_data,
    input response_error,
    output valid_d,
    output [8:0] info_d,
    output [7:0] field_d,
    output [31:0] response_data_d,
    output response_error_d
);

    wire rst = ~rst_qn;
    wire [9:0] addr = ~addr_qn;
    wire ready = ~ready_qn;
    wire write = ~write_qn;
    wire [14:0] pass_info = ~pass_info_qn;
    wire valid = ~valid_qn;
    wire [8:0] info = ~info_qn;
    wire [7:0] field = ~field_qn;

    // the bridge performs an access in the cycle of start, and its response registers load only then
    wire start = ~seen_qn & acknowledge_qn;
    wire at_id = start & (addr == 10'd8);
    wire at_first_fail = start & (addr == 10'd9);

    // FIRST_FAIL
    wire clear = start & ready & write & (addr == 10'd2) & ~strobe_qn & ~data_qn;
    wire [8:0] tile_info = {pass_info[14], |pass_info[13:6], |(~fail_count_qn), pass_info[5:0]};
    wire failed = ~done_qn & (tile_info[8] | tile_info[7] | tile_info[6]);
    wire capture = failed & (~valid | clear);
    wire keep = ~capture & ~clear;

    assign valid_d = ~rst & (capture | (valid & ~clear));
    assign info_d = {9{~rst}} & (({9{capture}} & tile_info) | ({9{keep}} & info));
    assign field_d = {8{~rst}} & (({8{capture}} & ~field_count_qn) | ({8{keep}} & field));

    // reads of 0x020 (revision 2 in ID) and 0x024
    wire [31:0] first_fail = {valid, 7'd0, field, 7'd0, info};
    wire [31:0] read_first_fail = {32{at_first_fail & ready & ~write}} & first_fail;

    assign response_data_d[0] = (response_data[0] & ~at_id) | read_first_fail[0];
    assign response_data_d[1] = response_data[1] | (at_id & ready & ~write) | read_first_fail[1];
    assign response_data_d[31:2] = response_data[31:2] | read_first_fail[31:2];
    assign response_error_d = response_error & ~(at_first_fail & ready);

endmodule
