module pdv_compare (
    input clk,
    input rst,
    input [15:0] threshold,
    input in_valid,
    input in_first,
    input in_last,
    input [5:0] in_index,
    input [255:0] in_cov,
    input [255:0] in_ref,
    output reg out_done,
    output reg [10:0] out_fail_count,
    output reg [15:0] out_worst_diff,
    output reg [4:0] out_worst_px,
    output reg [4:0] out_worst_py
);

    // absolute differences in reference lane order
    reg diff_valid;
    reg diff_first;
    reg diff_last;
    reg [5:0] diff_index;
    reg [255:0] diff;
    reg [15:0] limit;

    genvar pixel;
    generate
        for (pixel = 0; pixel < 16; pixel = pixel + 1) begin : g_diff
            localparam COVERAGE = ((pixel / 8) * 8 + (pixel % 2) * 4 + (pixel % 8) / 2) * 16;
            wire [15:0] coverage = in_cov[COVERAGE +: 16];
            wire [15:0] reference = in_ref[16*pixel +: 16];
            wire [16:0] forward = {1'b0, coverage} - {1'b0, reference};
            wire [15:0] backward = reference - coverage;
            always @(posedge clk) begin
                if (in_valid)
                    diff[16*pixel +: 16] <= forward[16] ? backward : forward[15:0];
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            diff_valid <= 1'b0;
        else
            diff_valid <= in_valid;
    end

    always @(posedge clk) begin
        if (in_valid) begin
            diff_first <= in_first;
            diff_last <= in_last;
            diff_index <= in_index;
        end
    end

    always @(posedge clk) begin
        if (in_valid & in_first)
            limit <= threshold;
    end

    // threshold test and the first two levels of the maximum tree
    reg quad_valid;
    reg quad_first;
    reg quad_last;
    reg [5:0] quad_index;
    reg [15:0] quad_fail;
    reg [63:0] quad_max;
    reg [7:0] quad_position;

    generate
        for (pixel = 0; pixel < 16; pixel = pixel + 1) begin : g_fail
            always @(posedge clk) begin
                if (diff_valid)
                    quad_fail[pixel] <= diff[16*pixel +: 16] > limit;
            end
        end
    endgenerate

    // a later pixel wins only when strictly larger, so ties keep read order
    genvar quad;
    generate
        for (quad = 0; quad < 4; quad = quad + 1) begin : g_quad
            wire [15:0] d0 = diff[64*quad +: 16];
            wire [15:0] d1 = diff[64*quad + 16 +: 16];
            wire [15:0] d2 = diff[64*quad + 32 +: 16];
            wire [15:0] d3 = diff[64*quad + 48 +: 16];
            wire pick1 = d1 > d0;
            wire pick3 = d3 > d2;
            wire [15:0] low = pick1 ? d1 : d0;
            wire [15:0] high = pick3 ? d3 : d2;
            wire pick_high = high > low;
            always @(posedge clk) begin
                if (diff_valid) begin
                    quad_max[16*quad +: 16] <= pick_high ? high : low;
                    quad_position[2*quad +: 2] <= pick_high ? {1'b1, pick3} : {1'b0, pick1};
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            quad_valid <= 1'b0;
        else
            quad_valid <= diff_valid;
    end

    always @(posedge clk) begin
        if (diff_valid) begin
            quad_first <= diff_first;
            quad_last <= diff_last;
            quad_index <= diff_index;
        end
    end

    // word maximum and fail count
    wire [15:0] q0 = quad_max[15:0];
    wire [15:0] q1 = quad_max[31:16];
    wire [15:0] q2 = quad_max[47:32];
    wire [15:0] q3 = quad_max[63:48];
    wire pick_q1 = q1 > q0;
    wire pick_q3 = q3 > q2;
    wire [15:0] half_low = pick_q1 ? q1 : q0;
    wire [15:0] half_high = pick_q3 ? q3 : q2;
    wire [1:0] half_low_quad = {1'b0, pick_q1};
    wire [1:0] half_high_quad = {1'b1, pick_q3};
    wire pick_half = half_high > half_low;
    wire [1:0] best_quad = pick_half ? half_high_quad : half_low_quad;

    reg [4:0] fail_sum;
    integer i;

    always @* begin
        fail_sum = 5'd0;
        for (i = 0; i < 16; i = i + 1)
            fail_sum = fail_sum + {4'd0, quad_fail[i]};
    end

    reg word_valid;
    reg word_first;
    reg word_last;
    reg [4:0] word_fail;
    reg [15:0] word_max;
    reg [4:0] word_px;
    reg [4:0] word_py;

    always @(posedge clk) begin
        if (rst)
            word_valid <= 1'b0;
        else
            word_valid <= quad_valid;
    end

    // pixel k of word i sits at column 8*(i%4) + k%8 and row 2*(i/4) + k/8
    wire [3:0] best_pixel = {best_quad, quad_position[2*best_quad +: 2]};

    always @(posedge clk) begin
        if (quad_valid) begin
            word_first <= quad_first;
            word_last <= quad_last;
            word_fail <= fail_sum;
            word_max <= pick_half ? half_high : half_low;
            word_px <= {quad_index[1:0], best_pixel[2:0]};
            word_py <= {quad_index[5:2], best_pixel[3]};
        end
    end

    // tile totals
    always @(posedge clk) begin
        if (word_valid) begin
            if (word_first) begin
                out_fail_count <= {6'd0, word_fail};
                out_worst_diff <= word_max;
                out_worst_px <= word_px;
                out_worst_py <= word_py;
            end else begin
                out_fail_count <= out_fail_count + {6'd0, word_fail};
                if (word_max > out_worst_diff) begin
                    out_worst_diff <= word_max;
                    out_worst_px <= word_px;
                    out_worst_py <= word_py;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst)
            out_done <= 1'b0;
        else
            out_done <= word_valid & word_last;
    end

endmodule
