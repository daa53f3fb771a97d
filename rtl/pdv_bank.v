module pdv_bank (
    input clk,
    input rst,
    input acc_valid,
    input acc_buffer,
    input [5:0] acc_addr,
    input [3:0] acc_mask,
    input [55:0] acc_sum,
    input cmp_valid,
    input cmp_buffer,
    input [5:0] cmp_addr,
    input clr_valid,
    input [5:0] clr_addr,
    output reg [63:0] cmp_data
);

    wire [63:0] buffer0_data;
    wire [63:0] buffer1_data;

    // accumulate, read stage
    reg read_valid;
    reg read_buffer;
    reg [5:0] read_addr;
    reg [3:0] read_mask;
    reg [55:0] read_sum;

    // accumulate, add stage
    reg add_valid;
    reg add_buffer;
    reg [5:0] add_addr;
    reg [3:0] add_mask;
    reg [55:0] add_sum;
    reg [63:0] add_base;
    reg add_forward;

    // write result and its tag
    reg result_valid;
    reg result_buffer;
    reg [5:0] result_addr;
    reg [63:0] result_data;

    // compare read and clear
    reg clear_valid;
    reg clear_buffer;
    reg [5:0] clear_addr;

    wire acc_buffer0 = acc_valid & ~acc_buffer;
    wire acc_buffer1 = acc_valid & acc_buffer;
    wire cmp_buffer0 = cmp_valid & ~cmp_buffer;
    wire cmp_buffer1 = cmp_valid & cmp_buffer;

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            add_valid <= 1'b0;
            result_valid <= 1'b0;
            clear_valid <= 1'b0;
        end else begin
            read_valid <= acc_valid;
            add_valid <= read_valid;
            result_valid <= add_valid;
            clear_valid <= cmp_valid;
        end
    end

    always @(posedge clk) begin
        if (acc_valid) begin
            read_buffer <= acc_buffer;
            read_addr <= acc_addr;
            read_mask <= acc_mask;
            read_sum <= acc_sum;
        end
    end

    // forward selects are settled one stage early to keep the compares out of
    // the add loop
    wire near_hit = add_valid & (add_buffer == read_buffer) & (add_addr == read_addr);
    wire far_hit = result_valid & (result_buffer == read_buffer) & (result_addr == read_addr);
    wire [63:0] read_data = read_buffer ? buffer1_data : buffer0_data;

    always @(posedge clk) begin
        if (read_valid) begin
            add_buffer <= read_buffer;
            add_addr <= read_addr;
            add_mask <= read_mask;
            add_sum <= read_sum;
            add_forward <= near_hit;
            add_base <= far_hit ? result_data : read_data;
        end
    end

    // saturating add loop, both bases are summed and the forward select comes
    // last because it drives every bit
    wire [63:0] total;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [16:0] forward_sum = {1'b0, result_data[16*lane +: 16]} + {3'b000, add_sum[14*lane +: 14]};
            wire [16:0] base_sum = {1'b0, add_base[16*lane +: 16]} + {3'b000, add_sum[14*lane +: 14]};
            wire [16:0] wide = add_forward ? forward_sum : base_sum;
            assign total[16*lane +: 16] = wide[15:0] | {16{wide[16]}};
        end
    endgenerate

    always @(posedge clk) begin
        result_buffer <= add_buffer;
        result_addr <= add_addr;
        result_data <= total;
    end

    always @(posedge clk) begin
        if (cmp_valid) begin
            clear_buffer <= cmp_buffer;
            clear_addr <= cmp_addr;
        end
    end

    always @(posedge clk) begin
        if (clear_valid)
            cmp_data <= clear_buffer ? buffer1_data : buffer0_data;
    end

    // write port, one source per macro at a time
    wire write0_acc = add_valid & ~add_buffer;
    wire write1_acc = add_valid & add_buffer;
    wire write0_zero = (clear_valid & ~clear_buffer) | clr_valid;
    wire write1_zero = (clear_valid & clear_buffer) | clr_valid;
    wire [5:0] zero_addr = clr_valid ? clr_addr : clear_addr;

    wire [63:0] lane_mask = {{16{add_mask[3]}}, {16{add_mask[2]}}, {16{add_mask[1]}}, {16{add_mask[0]}}};

    pdv_sram_cov u_buffer0 (
        .clk(clk),
        .read_enable(acc_buffer0 | cmp_buffer0),
        .read_addr(acc_buffer0 ? acc_addr : cmp_addr),
        .read_data(buffer0_data),
        .write_enable(write0_acc | write0_zero),
        .write_addr(write0_acc ? add_addr : zero_addr),
        .write_data(total & {64{write0_acc}}),
        .write_mask(lane_mask | {64{~write0_acc}})
    );

    pdv_sram_cov u_buffer1 (
        .clk(clk),
        .read_enable(acc_buffer1 | cmp_buffer1),
        .read_addr(acc_buffer1 ? acc_addr : cmp_addr),
        .read_data(buffer1_data),
        .write_enable(write1_acc | write1_zero),
        .write_addr(write1_acc ? add_addr : zero_addr),
        .write_data(total & {64{write1_acc}}),
        .write_mask(lane_mask | {64{~write1_acc}})
    );

endmodule
