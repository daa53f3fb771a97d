module pdv_result_queue (
    input clk,
    input rst,
    input push,
    input [63:0] push_data,
    output [63:0] res_data,
    output res_valid,
    input res_ready,
    output reg sent
);

    // entry 0 is the output register, the credits keep pushes to four records
    reg [3:0] valid;
    reg [63:0] data0;
    reg [63:0] data1;
    reg [63:0] data2;
    reg [63:0] data3;

    wire leave = valid[0] & res_ready;
    wire [3:0] kept = leave ? {1'b0, valid[3:1]} : valid;
    wire [3:0] free = ~kept & {kept[2:0], 1'b1};
    wire [3:0] load = {4{push}} & free;

    always @(posedge clk) begin
        if (rst) begin
            valid <= 4'd0;
            sent <= 1'b0;
        end else begin
            valid <= kept | load;
            sent <= leave;
        end
    end

    // output register is cleared so res_data is low in reset
    always @(posedge clk) begin
        if (rst)
            data0 <= 64'd0;
        else if (load[0])
            data0 <= push_data;
        else if (leave)
            data0 <= data1;
    end

    always @(posedge clk) begin
        if (load[1])
            data1 <= push_data;
        else if (leave)
            data1 <= data2;
    end

    always @(posedge clk) begin
        if (load[2])
            data2 <= push_data;
        else if (leave)
            data2 <= data3;
    end

    always @(posedge clk) begin
        if (load[3])
            data3 <= push_data;
    end

    assign res_data = data0;
    assign res_valid = valid[0];

endmodule
