module pdv_regs (
    input clk,
    input rst,
    input core_ready,
    input access_valid,
    input access_write,
    input [9:0] access_addr,
    input [15:0] access_data,
    input [1:0] access_strobe,
    output reg [31:0] read_data,
    output access_error,
    input tile_queued,
    input tile_failed,
    input field_queued,
    input field_failed,
    input [2:0] flag_increment,
    output reg enable,
    output reg [15:0] threshold,
    output reg irq
);

    localparam [31:0] IDENTITY = 32'h50445601;

    reg [2:0] status;
    reg [2:0] irq_enable;
    reg [31:0] tile_count;
    reg [31:0] tile_fail_count;
    reg [31:0] field_count;
    reg [31:0] flag_count;

    assign access_error = access_addr > 10'd8;

    wire write = access_valid & access_write & ~access_error;
    wire write_ctrl = write & (access_addr == 10'd0);
    wire write_threshold = write & (access_addr == 10'd1);
    wire write_status = write & (access_addr == 10'd2) & access_strobe[0];
    wire write_irq_enable = write & (access_addr == 10'd3) & access_strobe[0];

    // a STATUS bit set by an event in the cycle of its clearing write stays set
    wire [2:0] status_set = {field_queued, field_failed, tile_failed};
    wire [2:0] status_clear = write_status ? access_data[2:0] : 3'd0;

    always @(posedge clk) begin
        if (rst) begin
            enable <= 1'b0;
            threshold <= 16'd0;
            status <= 3'd0;
            irq_enable <= 3'd0;
            irq <= 1'b0;
        end else begin
            if (write_ctrl & access_strobe[0])
                enable <= access_data[0];
            if (write_threshold & access_strobe[0])
                threshold[7:0] <= access_data[7:0];
            if (write_threshold & access_strobe[1])
                threshold[15:8] <= access_data[15:8];
            status <= (status & ~status_clear) | status_set;
            if (write_irq_enable)
                irq_enable <= access_data[2:0];
            irq <= |(status & irq_enable);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            tile_count <= 32'd0;
            tile_fail_count <= 32'd0;
            field_count <= 32'd0;
            flag_count <= 32'd0;
        end else begin
            tile_count <= tile_count + {31'd0, tile_queued};
            tile_fail_count <= tile_fail_count + {31'd0, tile_failed};
            field_count <= field_count + {31'd0, field_queued};
            flag_count <= flag_count + {29'd0, flag_increment};
        end
    end

    always @(*) begin
        case (access_addr[3:0])
            4'd0: read_data = {31'd0, enable};
            4'd1: read_data = {16'd0, threshold};
            4'd2: read_data = {23'd0, core_ready, 5'd0, status};
            4'd3: read_data = {29'd0, irq_enable};
            4'd4: read_data = tile_count;
            4'd5: read_data = tile_fail_count;
            4'd6: read_data = field_count;
            4'd7: read_data = flag_count;
            4'd8: read_data = IDENTITY;
            default: read_data = 32'd0;
        endcase
    end

endmodule
