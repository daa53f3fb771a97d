module pdv_scatter_combine #(
    parameter ENGINES = 4
) (
    input clk,
    input rst,
    input [ENGINES*4-1:0] in_valid,
    input [ENGINES*4*6-1:0] in_addr,
    input [ENGINES*4*2-1:0] in_lane,
    input [ENGINES*4*12-1:0] in_value,
    output reg [3:0] out_valid,
    output reg [23:0] out_addr,
    output reg [15:0] out_mask,
    output reg [4*4*14-1:0] out_sum
);

    localparam PAIRS = (ENGINES + 1) / 2;

    // lane hits and gated shares, engine e bank b lane l at index (e*4+b)*4+l
    wire [ENGINES*16-1:0] hit;
    wire [ENGINES*16*12-1:0] share;

    genvar engine;
    genvar bank;
    genvar lane;
    genvar pair;
    generate
        for (engine = 0; engine < ENGINES; engine = engine + 1) begin : g_engine
            for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
                for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
                    localparam SLOT = engine * 4 + bank;
                    localparam INDEX = SLOT * 4 + lane;
                    assign hit[INDEX] = in_valid[SLOT] & (in_lane[SLOT*2 +: 2] == lane);
                    assign share[INDEX*12 +: 12] = in_value[SLOT*12 +: 12] & {12{hit[INDEX]}};
                end
            end
        end
    endgenerate

    // word, mask and valid per bank
    reg [3:0] bank_valid;
    reg [23:0] bank_addr;
    reg [15:0] bank_mask;
    integer e;
    integer b;

    always @* begin
        bank_valid = 4'd0;
        bank_addr = 24'd0;
        bank_mask = 16'd0;
        for (e = 0; e < ENGINES; e = e + 1) begin
            for (b = 0; b < 4; b = b + 1) begin
                bank_valid[b] = bank_valid[b] | in_valid[e*4+b];
                bank_addr[b*6 +: 6] = bank_addr[b*6 +: 6] | (in_addr[(e*4+b)*6 +: 6] & {6{in_valid[e*4+b]}});
                bank_mask[b*4 +: 4] = bank_mask[b*4 +: 4] | hit[(e*4+b)*4 +: 4];
            end
        end
    end

    // first stage, engine pairs added per lane
    wire [4*4*PAIRS*13-1:0] pair_sum;

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_pair_bank
            for (lane = 0; lane < 4; lane = lane + 1) begin : g_pair_lane
                for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair
                    localparam FIRST = ((2 * pair) * 4 + bank) * 4 + lane;
                    localparam SECOND = ((2 * pair + 1) * 4 + bank) * 4 + lane;
                    localparam TARGET = (bank * 4 + lane) * PAIRS + pair;
                    if (2 * pair + 1 < ENGINES) begin : g_two
                        assign pair_sum[TARGET*13 +: 13] = {1'b0, share[FIRST*12 +: 12]} + {1'b0, share[SECOND*12 +: 12]};
                    end else begin : g_one
                        assign pair_sum[TARGET*13 +: 13] = {1'b0, share[FIRST*12 +: 12]};
                    end
                end
            end
        end
    endgenerate

    reg [3:0] merge_valid;
    reg [23:0] merge_addr;
    reg [15:0] merge_mask;
    reg [4*4*PAIRS*13-1:0] merge_pair;

    always @(posedge clk) begin
        if (rst)
            merge_valid <= 4'd0;
        else
            merge_valid <= bank_valid;
    end

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_merge
            always @(posedge clk) begin
                if (bank_valid[bank]) begin
                    merge_addr[bank*6 +: 6] <= bank_addr[bank*6 +: 6];
                    merge_mask[bank*4 +: 4] <= bank_mask[bank*4 +: 4];
                    merge_pair[bank*4*PAIRS*13 +: 4*PAIRS*13] <= pair_sum[bank*4*PAIRS*13 +: 4*PAIRS*13];
                end
            end
        end
    endgenerate

    // second stage, lane totals
    reg [4*4*14-1:0] lane_total;
    integer slot;
    integer p;

    always @* begin
        lane_total = {4*4*14{1'b0}};
        for (slot = 0; slot < 16; slot = slot + 1) begin
            for (p = 0; p < PAIRS; p = p + 1) begin
                lane_total[slot*14 +: 14] = lane_total[slot*14 +: 14] + {1'b0, merge_pair[(slot*PAIRS+p)*13 +: 13]};
            end
        end
    end

    always @(posedge clk) begin
        if (rst)
            out_valid <= 4'd0;
        else
            out_valid <= merge_valid;
    end

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_out
            always @(posedge clk) begin
                if (merge_valid[bank]) begin
                    out_addr[bank*6 +: 6] <= merge_addr[bank*6 +: 6];
                    out_mask[bank*4 +: 4] <= merge_mask[bank*4 +: 4];
                    out_sum[bank*4*14 +: 4*14] <= lane_total[bank*4*14 +: 4*14];
                end
            end
        end
    endgenerate

endmodule
