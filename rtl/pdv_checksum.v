module pdv_checksum (
    input clk,
    input rst,
    input [255:0] in_record,
    input [3:0] in_count,
    input [3:0] in_trailer,
    output trailer_busy,
    output reg out_valid,
    output reg [31:0] out_sum,
    output reg [27:0] out_count,
    output reg out_sum_mismatch,
    output reg out_count_mismatch
);

    wire any_count = |in_count;
    wire any_trailer = |in_trailer;

    // stage 1, half CRCs of every record that counts
    wire [127:0] crc;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            pdv_crc64 u_crc (
                .clk(clk),
                .in_load(any_count | any_trailer),
                .in_valid(in_count[lane]),
                .in_data(in_record[64*lane +: 64]),
                .out_crc(crc[32*lane +: 32])
            );
        end
    endgenerate

    reg fold_valid;
    reg fold_trailer;
    reg [3:0] fold_count;

    always @(posedge clk) begin
        if (rst) begin
            fold_valid <= 1'b0;
            fold_trailer <= 1'b0;
        end else begin
            fold_valid <= any_count | any_trailer;
            fold_trailer <= any_trailer;
        end
    end

    always @(posedge clk) begin
        if (any_count | any_trailer)
            fold_count <= in_count;
    end

    // the intake holds back a trailer while one is in this pipeline, so its
    // fields are kept in one register
    reg [59:0] expected;

    always @(posedge clk) begin
        if (any_trailer)
            expected <= ({60{in_trailer[0]}} & in_record[59:0]) |
                        ({60{in_trailer[1]}} & in_record[123:64]) |
                        ({60{in_trailer[2]}} & in_record[187:128]) |
                        ({60{in_trailer[3]}} & in_record[251:192]);
    end

    // stage 2, pair sums in 16-bit halves
    // The carries of the low halves are kept apart and join the high half in the
    // field total, so no add is wider than 18 bits.
    reg pair_valid;
    reg pair_trailer;
    reg [2:0] pair_count;
    reg [16:0] pair_low_a;
    reg [16:0] pair_low_b;
    reg [15:0] pair_high_a;
    reg [15:0] pair_high_b;

    always @(posedge clk) begin
        if (rst) begin
            pair_valid <= 1'b0;
            pair_trailer <= 1'b0;
        end else begin
            pair_valid <= fold_valid;
            pair_trailer <= fold_trailer;
        end
    end

    always @(posedge clk) begin
        if (fold_valid) begin
            pair_count <= {2'd0, fold_count[0]} + {2'd0, fold_count[1]} + {2'd0, fold_count[2]} + {2'd0, fold_count[3]};
            pair_low_a <= {1'b0, crc[15:0]} + {1'b0, crc[47:32]};
            pair_low_b <= {1'b0, crc[79:64]} + {1'b0, crc[111:96]};
            pair_high_a <= crc[31:16] + crc[63:48];
            pair_high_b <= crc[95:80] + crc[127:112];
        end
    end

    // stage 3, sum of the cycle as high half and an 18-bit low half
    reg beat_valid;
    reg beat_trailer;
    reg [2:0] beat_count;
    reg [17:0] beat_low;
    reg [15:0] beat_high;

    always @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
            beat_trailer <= 1'b0;
        end else begin
            beat_valid <= pair_valid;
            beat_trailer <= pair_trailer;
        end
    end

    always @(posedge clk) begin
        if (pair_valid) begin
            beat_count <= pair_count;
            beat_low <= {1'b0, pair_low_a} + {1'b0, pair_low_b};
            beat_high <= pair_high_a + pair_high_b;
        end
    end

    // stage 4, field totals, restarted after the cycle that held a trailer
    // The sum is total_high * 2^16 + total_low + total_carry * 2^16.
    reg field_end;
    reg [15:0] total_low;
    reg [15:0] total_high;
    reg [2:0] total_carry;
    reg [27:0] total_count;

    wire [18:0] low_sum = {3'd0, field_end ? 16'd0 : total_low} + {1'b0, beat_low};
    wire [15:0] high_base = field_end ? 16'd0 : total_high + {13'd0, total_carry};
    wire [27:0] count_base = field_end ? 28'd0 : total_count;

    always @(posedge clk) begin
        if (rst) begin
            field_end <= 1'b0;
            total_low <= 16'd0;
            total_high <= 16'd0;
            total_carry <= 3'd0;
            total_count <= 28'd0;
        end else begin
            field_end <= beat_valid & beat_trailer;
            if (beat_valid) begin
                total_low <= low_sum[15:0];
                total_carry <= low_sum[18:16];
                total_high <= high_base + beat_high;
                total_count <= count_base + {25'd0, beat_count};
            end else if (field_end) begin
                total_low <= 16'd0;
                total_carry <= 3'd0;
                total_high <= 16'd0;
                total_count <= 28'd0;
            end
        end
    end

    // stage 5, field record fields
    wire [31:0] field_sum = {total_high + {13'd0, total_carry}, total_low};

    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else
            out_valid <= field_end;
    end

    always @(posedge clk) begin
        if (field_end) begin
            out_sum <= field_sum;
            out_count <= total_count;
            out_sum_mismatch <= field_sum != expected[31:0];
            out_count_mismatch <= total_count != expected[59:32];
        end
    end

    assign trailer_busy = fold_trailer | pair_trailer | beat_trailer | field_end;

endmodule
