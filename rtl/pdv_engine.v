module pdv_engine (
    input clk,
    input rst,
    input in_valid,
    input [14:0] in_x,
    input [14:0] in_y,
    input [9:0] in_width,
    input [9:0] in_height,
    input [5:0] in_dose,
    output reg [3:0] out_valid,
    output reg [23:0] out_addr,
    output reg [7:0] out_lane,
    output reg [47:0] out_value
);

    // overlaps with the two pixel columns and rows, where 1024 - x[9:0] is
    // formed mod 1024 because a shot that crosses has a nonzero offset
    wire [10:0] x_end = {1'b0, in_width} + {1'b0, in_x[9:0]};
    wire [10:0] y_end = {1'b0, in_height} + {1'b0, in_y[9:0]};
    wire [9:0] ax0 = x_end[10] ? 10'd0 - in_x[9:0] : in_width;
    wire [9:0] ax1 = x_end[10] ? x_end[9:0] : 10'd0;
    wire [9:0] ay0 = y_end[10] ? 10'd0 - in_y[9:0] : in_height;
    wire [9:0] ay1 = y_end[10] ? y_end[9:0] : 10'd0;

    // overlaps ordered by the parity of the pixel they fall on
    reg overlap_valid;
    reg [19:0] overlap_x;
    reg [19:0] overlap_y;
    reg [5:0] overlap_dose;
    reg [4:0] overlap_px;
    reg [4:0] overlap_py;

    always @(posedge clk) begin
        if (rst)
            overlap_valid <= 1'b0;
        else
            overlap_valid <= in_valid;
    end

    always @(posedge clk) begin
        if (in_valid) begin
            overlap_x <= in_x[10] ? {ax0, ax1} : {ax1, ax0};
            overlap_y <= in_y[10] ? {ay0, ay1} : {ay1, ay0};
            overlap_dose <= in_dose;
            overlap_px <= in_x[14:10];
            overlap_py <= in_y[14:10];
        end
    end

    // width times dose
    wire [1:0] column_live;
    wire [1:0] row_live;
    wire [3:0] live;
    wire dose_live = |overlap_dose;

    assign column_live[0] = |overlap_x[9:0];
    assign column_live[1] = |overlap_x[19:10];
    assign row_live[0] = |overlap_y[9:0];
    assign row_live[1] = |overlap_y[19:10];

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_live
            assign live[bank] = overlap_valid & dose_live & column_live[bank%2] & row_live[bank/2];
        end
    endgenerate

    reg [3:0] dose_live_bank;
    reg [31:0] dose_x;
    reg [19:0] dose_y;
    reg [4:0] dose_px;
    reg [4:0] dose_py;

    always @(posedge clk) begin
        if (rst)
            dose_live_bank <= 4'd0;
        else
            dose_live_bank <= live;
    end

    always @(posedge clk) begin
        if (overlap_valid) begin
            dose_x[15:0] <= overlap_x[9:0] * overlap_dose;
            dose_x[31:16] <= overlap_x[19:10] * overlap_dose;
            dose_y <= overlap_y;
            dose_px <= overlap_px;
            dose_py <= overlap_py;
        end
    end

    // partial products against three slices of the row overlap
    reg [3:0] partial_live;
    reg [63:0] partial_low;
    reg [75:0] partial_middle;
    reg [75:0] partial_high;
    reg [4:0] partial_px;
    reg [4:0] partial_py;

    always @(posedge clk) begin
        if (rst)
            partial_live <= 4'd0;
        else
            partial_live <= dose_live_bank;
    end

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_partial
            wire [15:0] column_dose = dose_x[16*(bank%2) +: 16];
            wire [9:0] row_overlap = dose_y[10*(bank/2) +: 10];
            // the other slices are shifted by at least four bits, so the low
            // four bits here never carry
            // verilator lint_off UNUSEDSIGNAL
            wire [19:0] low_product = column_dose * row_overlap[3:0];
            // verilator lint_on UNUSEDSIGNAL
            always @(posedge clk) begin
                if (dose_live_bank[bank]) begin
                    partial_low[16*bank +: 16] <= low_product[19:4];
                    partial_middle[19*bank +: 19] <= column_dose * row_overlap[6:4];
                    partial_high[19*bank +: 19] <= column_dose * row_overlap[9:7];
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (|dose_live_bank) begin
            partial_px <= dose_px;
            partial_py <= dose_py;
        end
    end

    // final sum, scaling and bank address
    wire [3:0] u_even = partial_px[4:1] + {3'b000, partial_px[0]};
    wire [3:0] v_even = partial_py[4:1] + {3'b000, partial_py[0]};
    wire [3:0] u_odd = partial_px[4:1];
    wire [3:0] v_odd = partial_py[4:1];

    always @(posedge clk) begin
        if (rst)
            out_valid <= 4'd0;
        else
            out_valid <= partial_live;
    end

    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_out
            // the sum counts units of 2^4, so bits 21 to 10 are the floor of
            // the full product over 2^14
            // verilator lint_off UNUSEDSIGNAL
            wire [21:0] product = {partial_high[19*bank +: 19], 3'd0} + {3'd0, partial_middle[19*bank +: 19]} + {6'd0, partial_low[16*bank +: 16]};
            // verilator lint_on UNUSEDSIGNAL
            wire [3:0] u = (bank % 2 == 1) ? u_odd : u_even;
            wire [3:0] v = (bank / 2 == 1) ? v_odd : v_even;
            always @(posedge clk) begin
                if (partial_live[bank]) begin
                    out_value[12*bank +: 12] <= product[21:10];
                    out_addr[6*bank +: 6] <= {v, u[3:2]};
                    out_lane[2*bank +: 2] <= u[1:0];
                end
            end
        end
    endgenerate

endmodule
