module pdv_control (
    input clk,
    input rst,

    input intake_busy,
    input iss_tile_end,
    input [14:0] iss_tile_info,
    input [2:0] flag_increment,
    output reg gates_running,
    output reg compare_last,
    output reg tile_open,
    output record_sent,
    output enable,

    input field_valid,
    input [31:0] field_sum,
    input [27:0] field_count,
    input field_sum_mismatch,
    input field_count_mismatch,

    output acc_buffer,
    output reg cmp_valid,
    output reg cmp_buffer,
    output reg [5:0] cmp_addr,
    output reg clr_valid,
    output reg [5:0] clr_addr,

    input ref_busy,
    output ref_release,
    output reg ref_release_buffer,

    output [15:0] threshold,
    output reg compare_valid,
    output reg compare_first,
    output reg compare_last_word,
    output reg [5:0] compare_index,
    input compare_done,
    input [10:0] compare_fail_count,
    input [15:0] compare_worst_diff,
    input [4:0] compare_worst_px,
    input [4:0] compare_worst_py,

    output [63:0] res_data,
    output res_valid,
    input res_ready,
    output irq,

    output front_enable,
    output mem_enable,

    input request,
    input [9:0] request_addr,
    input request_write,
    input [15:0] request_data,
    input [1:0] request_strobe,
    output acknowledge,
    output [31:0] response_data,
    output response_error,
    output reg core_ready
);

    // clearing pass after reset
    reg clear_start;

    always @(posedge clk) begin
        if (rst) begin
            clear_start <= 1'b1;
            clr_valid <= 1'b0;
            clr_addr <= 6'd0;
            core_ready <= 1'b0;
        end else begin
            clear_start <= 1'b0;
            if (clear_start)
                clr_valid <= 1'b1;
            else if (clr_valid & (&clr_addr))
                clr_valid <= 1'b0;
            if (clr_valid)
                clr_addr <= clr_addr + 6'd1;
            if (clr_valid & (&clr_addr))
                core_ready <= 1'b1;
        end
    end

    // buffer select, delayed to meet the group's contributions at the banks
    reg buffer_select;
    reg [5:0] buffer_delay;

    always @(posedge clk) begin
        if (rst)
            buffer_select <= 1'b0;
        else if (iss_tile_end)
            buffer_select <= ~buffer_select;
    end

    always @(posedge clk) begin
        buffer_delay <= {buffer_delay[4:0], buffer_select};
    end

    assign acc_buffer = buffer_delay[5];

    // compare pass, words 0 to 63 from 9 cycles after the tile end is issued,
    // once the tile's last write has committed
    reg [3:0] pass_delay;
    reg pending_buffer;
    reg [14:0] pending_info;
    reg [14:0] pass_info;

    always @(posedge clk) begin
        if (rst) begin
            pass_delay <= 4'd0;
            cmp_valid <= 1'b0;
            cmp_addr <= 6'd0;
            compare_last <= 1'b0;
        end else begin
            if (iss_tile_end)
                pass_delay <= 4'd8;
            else if (pass_delay != 4'd0)
                pass_delay <= pass_delay - 4'd1;
            if (pass_delay == 4'd1)
                cmp_valid <= 1'b1;
            else if (cmp_valid & (&cmp_addr))
                cmp_valid <= 1'b0;
            if (cmp_valid)
                cmp_addr <= cmp_addr + 6'd1;
            compare_last <= cmp_valid & (cmp_addr == 6'd62);
        end
    end

    always @(posedge clk) begin
        if (iss_tile_end) begin
            pending_buffer <= buffer_select;
            pending_info <= iss_tile_info;
        end
        if (pass_delay == 4'd1)
            cmp_buffer <= pending_buffer;
        if (cmp_valid & (&cmp_addr))
            pass_info <= pending_info;
    end

    // compare input, aligned with the registered read data
    reg read_valid;
    reg read_buffer;
    reg [5:0] read_addr;

    always @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
            compare_valid <= 1'b0;
            compare_first <= 1'b0;
            compare_last_word <= 1'b0;
        end else begin
            read_valid <= cmp_valid;
            compare_valid <= read_valid;
            compare_first <= read_valid & (read_addr == 6'd0);
            compare_last_word <= read_valid & (&read_addr);
        end
    end

    // the reference buffer is free once its last word has been read out
    assign ref_release = compare_last_word;

    always @(posedge clk) begin
        if (cmp_valid) begin
            read_buffer <= cmp_buffer;
            read_addr <= cmp_addr;
        end
        if (read_valid) begin
            compare_index <= read_addr;
            ref_release_buffer <= read_buffer;
        end
    end

    // tiles issued whose record is not yet queued, at most two
    reg [1:0] tiles_open;
    wire [1:0] tiles_open_next = tiles_open + {1'b0, iss_tile_end} - {1'b0, compare_done};

    always @(posedge clk) begin
        if (rst) begin
            tiles_open <= 2'd0;
            tile_open <= 1'b0;
        end else begin
            tiles_open <= tiles_open_next;
            tile_open <= tiles_open_next != 2'd0;
        end
    end

    // result records, never pushed together because a trailer waits for every open tile
    wire [63:0] tile_record = {2'd1, 10'd0, pass_info, compare_worst_py, compare_worst_px, compare_worst_diff, compare_fail_count};
    wire [63:0] field_record = {2'd2, field_count_mismatch, field_sum_mismatch, field_count, field_sum};
    wire tile_failed = (compare_fail_count != 11'd0) | (pass_info[13:6] != 8'd0) | pass_info[14];
    wire field_failed = field_sum_mismatch | field_count_mismatch;

    pdv_result_queue u_result_queue (
        .clk(clk),
        .rst(rst),
        .push(compare_done | field_valid),
        .push_data(compare_done ? tile_record : field_record),
        .res_data(res_data),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .sent(record_sent)
    );

    // registers and the core half of the APB handshake
    wire access_valid;
    wire access_error;
    wire [31:0] read_data;

    pdv_apb_bridge u_bridge (
        .clk(clk),
        .rst(rst),
        .core_ready(core_ready),
        .request(request),
        .request_write(request_write),
        .acknowledge(acknowledge),
        .response_data(response_data),
        .response_error(response_error),
        .access_valid(access_valid),
        .read_data(read_data),
        .access_error(access_error)
    );

    pdv_regs u_regs (
        .clk(clk),
        .rst(rst),
        .core_ready(core_ready),
        .access_valid(access_valid),
        .access_write(request_write),
        .access_addr(request_addr),
        .access_data(request_data),
        .access_strobe(request_strobe),
        .read_data(read_data),
        .access_error(access_error),
        .tile_queued(compare_done),
        .tile_failed(compare_done & tile_failed),
        .field_queued(field_valid),
        .field_failed(field_valid & field_failed),
        .flag_increment(flag_increment),
        .enable(enable),
        .threshold(threshold),
        .irq(irq)
    );

    // root clock gates, held 16 cycles after the last reason to run
    wire front_busy = rst | clear_start | clr_valid | intake_busy;
    wire mem_busy = front_busy | tile_open | ref_busy;

    reg [3:0] front_hold;
    reg [3:0] mem_hold;
    reg front_on;
    reg mem_on;

    wire front_next = front_busy | (front_hold != 4'd0);
    wire mem_next = mem_busy | (mem_hold != 4'd0);

    always @(posedge clk) begin
        if (front_busy)
            front_hold <= 4'd15;
        else if (front_hold != 4'd0)
            front_hold <= front_hold - 4'd1;
        if (mem_busy)
            mem_hold <= 4'd15;
        else if (mem_hold != 4'd0)
            mem_hold <= mem_hold - 4'd1;
        front_on <= front_next;
        mem_on <= mem_next;
        gates_running <= front_next & mem_next;
    end

    // A reference beat in the port register moves into the memory domain at the
    // next edge, so ref_busy opens the gate without the register stage.
    assign front_enable = front_on | rst;
    assign mem_enable = mem_on | rst | ref_busy;

endmodule
