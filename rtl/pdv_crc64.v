module pdv_crc64 (
    input clk,
    input in_load,
    input in_valid,
    input [63:0] in_data,
    output [31:0] out_crc
);

    // The CRC is linear in the data, so each half is folded on its own as the
    // parity of the data under a constant mask, which maps to a balanced tree.
    // A load without a valid record leaves a CRC of zero for the sum behind.
    localparam [31:0] EMPTY = ~crc_step(32'hFFFFFFFF, 64'd0);

    function [31:0] crc_step;
        input [31:0] state;
        input [63:0] data;
        integer i;
        reg [31:0] value;
        begin
            value = state;
            for (i = 0; i < 64; i = i + 1)
                value = (value >> 1) ^ (32'hEDB88320 & {32{value[0] ^ data[i]}});
            crc_step = value;
        end
    endfunction

    function [31:0] half_mask;
        input [4:0] bit_index;
        input integer upper;
        integer i;
        reg [31:0] column;
        begin
            for (i = 0; i < 32; i = i + 1) begin
                column = crc_step(32'd0, (64'd1 << i) << (upper * 32));
                half_mask[i] = column[bit_index];
            end
        end
    endfunction

    reg [31:0] fold_low;
    reg [31:0] fold_high;

    genvar j;
    generate
        for (j = 0; j < 32; j = j + 1) begin : g_bit
            localparam [31:0] LOW_MASK = half_mask(j, 0);
            localparam [31:0] HIGH_MASK = half_mask(j, 1);
            always @(posedge clk) begin
                if (in_load) begin
                    fold_low[j] <= in_valid & (^(in_data[31:0] & LOW_MASK) ^ EMPTY[j]);
                    fold_high[j] <= in_valid & (^(in_data[63:32] & HIGH_MASK));
                end
            end
        end
    endgenerate

    assign out_crc = fold_low ^ fold_high;

endmodule
