module pdv_intake #(
    parameter ENGINES = 4
) (
    input clk,
    input clk_front,
    input rst,

    input [255:0] shot_data,
    input shot_valid,
    output reg shot_ready,

    input enable,
    input gates_running,
    input [1:0] ref_full,
    input compare_last,
    input tile_open,
    input record_sent,
    input trailer_busy,
    output busy,
    output reg [2:0] flag_increment,

    output [255:0] head_record,
    output [3:0] head_count,
    output [3:0] head_trailer,

    output reg [ENGINES-1:0] iss_valid,
    output reg [ENGINES*15-1:0] iss_x,
    output reg [ENGINES*15-1:0] iss_y,
    output reg [ENGINES*10-1:0] iss_width,
    output reg [ENGINES*10-1:0] iss_height,
    output reg [ENGINES*6-1:0] iss_dose,
    output reg iss_tile_end,
    output reg [14:0] iss_tile_info
);

    // skid entry: raw beat, record kinds, pairwise conflicts, tile end fields
    localparam ENTRY = 256 + 16 + 6 + 36;
    localparam KIND = 256;
    localparam CONFLICT = 272;
    localparam TILE = 278;

    // port register
    reg in_valid;
    reg [255:0] in_data;

    wire push;

    // the port register keeps its beat while the skid buffer is full
    always @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else
            in_valid <= (shot_valid & shot_ready) | (in_valid & ~push);
    end

    always @(posedge clk) begin
        if (shot_valid & shot_ready)
            in_data <= shot_data;
    end

    // tile tracking across records, in stream order
    reg has_first;
    reg [5:0] first_index;
    reg [7:0] flag_run;
    reg enable_seen;

    wire [4:0] known;
    wire [29:0] first;
    wire [3:0] counted;
    wire [3:0] accumulated;
    wire [3:0] tile_end;
    wire [3:0] trailer;
    wire [3:0] flagged;
    wire [3:0] mismatch;
    wire [15:0] reach;
    wire [95:0] word;

    assign known[0] = has_first;
    assign first[5:0] = first_index;

    genvar r;
    genvar b;
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_record
            wire [63:0] raw = in_data[64*r +: 64];
            wire [9:0] width = raw[45:36];
            wire [9:0] height = raw[55:46];
            wire [4:0] px = raw[14:10];
            wire [4:0] py = raw[32:28];
            wire [5:0] index = {raw[35:33], raw[17:15]};
            wire [10:0] x_end = {1'b0, raw[9:0]} + {1'b0, width};
            wire [10:0] y_end = {1'b0, raw[27:18]} + {1'b0, height};
            wire spill_x = x_end[10] & (|x_end[9:0]);
            wire spill_y = y_end[10] & (|y_end[9:0]);
            wire shot = (raw[63:62] == 2'd0) & (|width) & (|height);
            wire crossing = ((&px) & spill_x) | ((&py) & spill_y);
            wire differs = known[r] & (index != first[6*r +: 6]);

            assign counted[r] = shot;
            assign tile_end[r] = raw[63:62] == 2'd1;
            assign trailer[r] = raw[63:62] == 2'd2;
            assign flagged[r] = (raw[63:62] == 2'd3) | (shot & (crossing | differs));
            assign accumulated[r] = shot & ~crossing & ~differs;
            assign mismatch[r] = tile_end[r] & differs;

            assign known[r+1] = (tile_end[r] | trailer[r]) ? 1'b0 : (known[r] | shot);
            assign first[6*(r+1) +: 6] = (shot & ~known[r]) ? index : first[6*r +: 6];

            // bank {row parity, column parity} takes the pixel of that parity,
            // px + 1 or py + 1 where the shot's own pixel has the other parity
            for (b = 0; b < 4; b = b + 1) begin : g_bank
                wire column_here = px[0] == b[0];
                wire row_here = py[0] == b[1];
                wire [1:0] column_block = px[4:3] + {1'b0, ~column_here & (&px[2:0])};
                wire [3:0] row_pair = py[4:1] + {3'd0, ~row_here & py[0]};
                assign reach[4*r+b] = accumulated[r] & (|raw[61:56]) & (column_here | spill_x) & (row_here | spill_y);
                assign word[24*r+6*b +: 6] = {row_pair, column_block};
            end
        end
    endgenerate

    // a pair conflicts when both reach one bank on different words
    wire [5:0] conflict;

    generate
        for (r = 0; r < 6; r = r + 1) begin : g_pair
            localparam FIRST = (r < 3) ? 0 : (r < 5) ? 1 : 2;
            localparam SECOND = (r < 3) ? r + 1 : (r < 5) ? r - 1 : 3;
            wire [3:0] clash;
            for (b = 0; b < 4; b = b + 1) begin : g_bank
                assign clash[b] = reach[4*FIRST+b] & reach[4*SECOND+b] & (word[24*FIRST+6*b +: 6] != word[24*SECOND+6*b +: 6]);
            end
            assign conflict[r] = |clash;
        end
    endgenerate

    // flags seen before each record since the last tile end, and after the beat
    wire [1:0] flag01 = {1'b0, flagged[0]} + {1'b0, flagged[1]};
    wire [1:0] flag12 = {1'b0, flagged[1]} + {1'b0, flagged[2]};
    wire [1:0] flag23 = {1'b0, flagged[2]} + {1'b0, flagged[3]};
    wire [2:0] flag012 = {1'b0, flag01} + {2'd0, flagged[2]};
    wire [2:0] flag123 = {1'b0, flag12} + {2'd0, flagged[3]};
    wire [2:0] flag0123 = {1'b0, flag01} + {1'b0, flag23};

    wire [7:0] run_after0 = saturate(flag_run, {2'd0, flagged[0]});
    wire [7:0] run_after1 = saturate(flag_run, {1'b0, flag01});
    wire [7:0] run_after2 = saturate(flag_run, flag012);
    wire [7:0] run_after3 = saturate(flag_run, flag0123);

    wire [7:0] run1 = tile_end[0] ? 8'd0 : run_after0;
    wire [7:0] run2 = tile_end[1] ? 8'd0 : tile_end[0] ? {7'd0, flagged[1]} : run_after1;
    wire [7:0] run3 = tile_end[2] ? 8'd0 : tile_end[1] ? {7'd0, flagged[2]} : tile_end[0] ? {6'd0, flag12} : run_after2;
    wire [7:0] run4 = tile_end[3] ? 8'd0 : tile_end[2] ? {7'd0, flagged[3]} : tile_end[1] ? {6'd0, flag23} :
                      tile_end[0] ? {5'd0, flag123} : run_after3;

    function [7:0] saturate;
        input [7:0] base;
        input [2:0] step;
        reg [8:0] total;
        begin
            total = {1'b0, base} + {6'd0, step};
            saturate = total[8] ? 8'd255 : total[7:0];
        end
    endfunction

    wire [ENTRY-1:0] decoded = {mismatch, run3, run2, run1, flag_run, conflict, trailer, tile_end, counted, accumulated, in_data};

    always @(posedge clk) begin
        if (rst)
            enable_seen <= 1'b0;
        else
            enable_seen <= enable;
    end

    always @(posedge clk) begin
        if (rst) begin
            has_first <= 1'b0;
            flag_run <= 8'd0;
            flag_increment <= 3'd0;
        end else if (push) begin
            has_first <= known[4];
            flag_run <= run4;
            flag_increment <= {2'd0, flagged[0]} + {2'd0, flagged[1]} + {2'd0, flagged[2]} + {2'd0, flagged[3]};
        end else begin
            flag_increment <= 3'd0;
            if (enable & ~enable_seen)
                has_first <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (push)
            first_index <= first[29:24];
    end

    // skid buffer, entry 0 is the beat being issued
    reg [ENTRY-1:0] entry0;
    reg [ENTRY-1:0] entry1;
    reg [1:0] count;
    reg [1:0] next_record;

    wire head_valid = count != 2'd0;
    wire [3:0] head_accumulated = entry0[KIND +: 4];
    wire [3:0] head_counted = entry0[KIND+4 +: 4];
    wire [3:0] head_tile_end = entry0[KIND+8 +: 4];
    wire [3:0] head_trailer_kind = entry0[KIND+12 +: 4];
    wire [5:0] head_conflict = entry0[CONFLICT +: 6];

    // acceptance of tile ends and trailers
    reg outstanding;
    reg reference_next;
    reg [1:0] reference_seen;
    reg [2:0] credits;

    wire credit_free = credits != 3'd0;
    wire tile_end_ok = ~outstanding & reference_seen[reference_next] & credit_free;
    wire trailer_ok = ~outstanding & ~tile_open & ~trailer_busy & credit_free;

    // greedy group in record order
    localparam [2:0] SLOTS = ENGINES;

    wire [3:0] open;
    wire [3:0] take;
    wire [3:0] clash;
    wire [11:0] used;
    wire [3:0] live;

    assign open[0] = head_valid & gates_running;
    assign used[2:0] = 3'd0;
    assign clash[0] = 1'b0;
    assign clash[1] = take[0] & head_conflict[0];
    assign clash[2] = (take[0] & head_conflict[1]) | (take[1] & head_conflict[3]);
    assign clash[3] = (take[0] & head_conflict[2]) | (take[1] & head_conflict[4]) | (take[2] & head_conflict[5]);

    generate
        for (r = 0; r < 4; r = r + 1) begin : g_take
            wire fits = head_accumulated[r] ? (~clash[r] & (used[3*r +: 3] < SLOTS)) :
                        head_tile_end[r] ? tile_end_ok :
                        head_trailer_kind[r] ? trailer_ok : 1'b1;
            assign take[r] = live[r] & open[r] & fits;
            if (r < 3) begin : g_next
                assign open[r+1] = live[r] ? (take[r] & ~head_tile_end[r] & ~head_trailer_kind[r]) : open[r];
                assign used[3*(r+1) +: 3] = used[3*r +: 3] + {2'd0, take[r] & head_accumulated[r]};
            end
        end
    endgenerate

    assign live[0] = next_record == 2'd0;
    assign live[1] = next_record <= 2'd1;
    assign live[2] = next_record <= 2'd2;
    assign live[3] = 1'b1;

    wire pop = take[3];
    wire [3:0] take_accumulated = take & head_accumulated;
    wire [3:0] take_tile_end = take & head_tile_end;
    wire [3:0] take_trailer = take & head_trailer_kind;
    wire take_credit = (|take_tile_end) | (|take_trailer);

    assign head_record = entry0[255:0];
    assign head_count = take & head_counted;
    assign head_trailer = take_trailer;
    assign busy = in_valid | head_valid;

    // skid buffer movement
    wire [1:0] kept = count - {1'b0, pop};

    assign push = in_valid & (kept != 2'd2);

    always @(posedge clk) begin
        if (pop)
            entry0 <= entry1;
        if (push & (kept == 2'd0))
            entry0 <= decoded;
    end

    always @(posedge clk) begin
        if (push & (kept == 2'd1))
            entry1 <= decoded;
    end

    // shot_ready counts itself as a beat already on its way
    wire [2:0] held_next = {1'b0, kept} + {2'd0, in_valid};

    always @(posedge clk) begin
        if (rst) begin
            count <= 2'd0;
            next_record <= 2'd0;
            shot_ready <= 1'b0;
        end else begin
            count <= kept + {1'b0, push};
            shot_ready <= enable & ((held_next + {2'd0, shot_ready}) <= 3'd2);
            if (pop)
                next_record <= 2'd0;
            else if (take[2])
                next_record <= 2'd3;
            else if (take[1])
                next_record <= 2'd2;
            else if (take[0])
                next_record <= 2'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            outstanding <= 1'b0;
            reference_next <= 1'b0;
            reference_seen <= 2'b00;
            credits <= 3'd4;
        end else begin
            reference_seen <= ref_full;
            credits <= credits - {2'd0, take_credit} + {2'd0, record_sent};
            if (|take_tile_end) begin
                outstanding <= 1'b1;
                reference_next <= ~reference_next;
            end else if (compare_last)
                outstanding <= 1'b0;
        end
    end

    // issue register, x and y without the tile index
    wire [223:0] shot_part;

    generate
        for (r = 0; r < 4; r = r + 1) begin : g_part
            assign shot_part[56*r +: 56] = {entry0[64*r+36 +: 26], entry0[64*r+18 +: 15], entry0[64*r +: 15]};
        end
    endgenerate

    genvar s;
    generate
        for (s = 0; s < ENGINES; s = s + 1) begin : g_slot
            localparam [1:0] SLOT = s;
            wire [3:0] pick;
            for (r = 0; r < 4; r = r + 1) begin : g_pick
                assign pick[r] = take_accumulated[r] & (used[3*r +: 2] == SLOT);
            end
            wire [55:0] shot_fields = ({56{pick[0]}} & shot_part[55:0]) |
                                      ({56{pick[1]}} & shot_part[111:56]) |
                                      ({56{pick[2]}} & shot_part[167:112]) |
                                      ({56{pick[3]}} & shot_part[223:168]);

            always @(posedge clk_front) begin
                if (rst)
                    iss_valid[s] <= 1'b0;
                else
                    iss_valid[s] <= |pick;
            end

            always @(posedge clk_front) begin
                if (|pick) begin
                    iss_x[15*s +: 15] <= shot_fields[14:0];
                    iss_y[15*s +: 15] <= shot_fields[29:15];
                    iss_width[10*s +: 10] <= shot_fields[39:30];
                    iss_height[10*s +: 10] <= shot_fields[49:40];
                    iss_dose[6*s +: 6] <= shot_fields[55:50];
                end
            end
        end
    endgenerate

    // tile end fields: index mismatch, flags since the last tile end, row, column
    wire [59:0] tile_fields;

    generate
        for (r = 0; r < 4; r = r + 1) begin : g_tile
            assign tile_fields[15*r +: 15] = {entry0[TILE+32+r], entry0[TILE+8*r +: 8], entry0[64*r+33 +: 3], entry0[64*r+15 +: 3]};
        end
    endgenerate

    wire [14:0] tile_info = ({15{take_tile_end[0]}} & tile_fields[14:0]) |
                            ({15{take_tile_end[1]}} & tile_fields[29:15]) |
                            ({15{take_tile_end[2]}} & tile_fields[44:30]) |
                            ({15{take_tile_end[3]}} & tile_fields[59:45]);

    always @(posedge clk_front) begin
        if (rst)
            iss_tile_end <= 1'b0;
        else
            iss_tile_end <= |take_tile_end;
    end

    always @(posedge clk_front) begin
        if (|take_tile_end)
            iss_tile_info <= tile_info;
    end

endmodule
