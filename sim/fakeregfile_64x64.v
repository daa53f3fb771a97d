module fakeregfile_64x64 (
    input rclk,
    input wclk,
    input ren_in,
    input [5:0] raddr_in,
    output reg [63:0] rdata_out,
    input wen_in,
    input [5:0] waddr_in,
    input [63:0] wdata_in,
    input [63:0] wmask_in
);

    reg [63:0] mem [0:63];

    // rclk and wclk are the same net in every use, so a write enabled at this
    // edge to the word being read is a collision, and the read returns X
    always @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in)
                rdata_out <= {64{1'bx}};
            else
                rdata_out <= mem[raddr_in];
        end
    end

    always @(posedge wclk) begin
        if (wen_in)
            mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end

endmodule
