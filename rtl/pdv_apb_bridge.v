module pdv_apb_bridge (
    input clk,
    input rst,
    input core_ready,
    input request,
    input request_write,
    output reg acknowledge,
    output reg [31:0] response_data,
    output reg response_error,
    output access_valid,
    input [31:0] read_data,
    input access_error
);

    wire request_seen;

    pdv_sync u_sync_request (
        .clk(clk),
        .d(request),
        .q(request_seen)
    );

    // each rising request is answered once, performed only while the core is ready
    wire start = request_seen & ~acknowledge;

    assign access_valid = start & core_ready;

    always @(posedge clk) begin
        if (rst)
            acknowledge <= 1'b0;
        else if (start)
            acknowledge <= 1'b1;
        else if (~request_seen)
            acknowledge <= 1'b0;
    end

    always @(posedge clk) begin
        if (start) begin
            response_error <= ~core_ready | access_error;
            response_data <= (core_ready & ~access_error & ~request_write) ? read_data : 32'd0;
        end
    end

endmodule
