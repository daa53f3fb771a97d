module pdv #(
    parameter ENGINES = 4
) (
    input clk,
    input rst_n,

    input [255:0] shot_data,
    input shot_valid,
    output shot_ready,

    input [127:0] ref_data,
    input ref_valid,
    output ref_ready,

    output [63:0] res_data,
    output res_valid,
    input res_ready,
    output irq,

    input pclk,
    input presetn,
    input [11:0] apb_paddr,
    input apb_psel,
    input apb_penable,
    input apb_pwrite,
    input [31:0] apb_pwdata,
    input [3:0] apb_pstrb,
    input [2:0] apb_pprot,
    output [31:0] apb_prdata,
    output apb_pready,
    output apb_pslverr,

    input scan_en,
    input [15:0] scan_in,
    output [15:0] scan_out
);

    // scan chains are stitched in the layout flow
    assign scan_out = 16'd0;

    // clocks and reset
    wire rst;
    wire clk_front;
    wire clk_mem;
    wire front_enable;
    wire mem_enable;

    pdv_reset_sync u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .rst(rst)
    );

    pdv_clock_gate u_gate_front (
        .clk(clk),
        .enable(front_enable),
        .test_enable(scan_en),
        .gated_clk(clk_front)
    );

    pdv_clock_gate u_gate_mem (
        .clk(clk),
        .enable(mem_enable),
        .test_enable(scan_en),
        .gated_clk(clk_mem)
    );

    // intake and issue
    wire enable;
    wire gates_running;
    wire [1:0] ref_full;
    wire compare_last;
    wire tile_open;
    wire record_sent;
    wire trailer_busy;
    wire intake_busy;
    wire [2:0] flag_increment;
    wire [255:0] head_record;
    wire [3:0] head_count;
    wire [3:0] head_trailer;
    wire [ENGINES-1:0] iss_valid;
    wire [ENGINES*15-1:0] iss_x;
    wire [ENGINES*15-1:0] iss_y;
    wire [ENGINES*10-1:0] iss_width;
    wire [ENGINES*10-1:0] iss_height;
    wire [ENGINES*6-1:0] iss_dose;
    wire iss_tile_end;
    wire [14:0] iss_tile_info;

    pdv_intake #(
        .ENGINES(ENGINES)
    ) u_intake (
        .clk(clk),
        .clk_front(clk_front),
        .rst(rst),
        .shot_data(shot_data),
        .shot_valid(shot_valid),
        .shot_ready(shot_ready),
        .enable(enable),
        .gates_running(gates_running),
        .ref_full(ref_full),
        .compare_last(compare_last),
        .tile_open(tile_open),
        .record_sent(record_sent),
        .trailer_busy(trailer_busy),
        .busy(intake_busy),
        .flag_increment(flag_increment),
        .head_record(head_record),
        .head_count(head_count),
        .head_trailer(head_trailer),
        .iss_valid(iss_valid),
        .iss_x(iss_x),
        .iss_y(iss_y),
        .iss_width(iss_width),
        .iss_height(iss_height),
        .iss_dose(iss_dose),
        .iss_tile_end(iss_tile_end),
        .iss_tile_info(iss_tile_info)
    );

    // checksum
    wire field_valid;
    wire [31:0] field_sum;
    wire [27:0] field_count;
    wire field_sum_mismatch;
    wire field_count_mismatch;

    pdv_checksum u_checksum (
        .clk(clk_front),
        .rst(rst),
        .in_record(head_record),
        .in_count(head_count),
        .in_trailer(head_trailer),
        .trailer_busy(trailer_busy),
        .out_valid(field_valid),
        .out_sum(field_sum),
        .out_count(field_count),
        .out_sum_mismatch(field_sum_mismatch),
        .out_count_mismatch(field_count_mismatch)
    );

    // coverage engines
    wire [ENGINES*4-1:0] engine_valid;
    wire [ENGINES*24-1:0] engine_addr;
    wire [ENGINES*8-1:0] engine_lane;
    wire [ENGINES*48-1:0] engine_value;

    genvar e;
    generate
        for (e = 0; e < ENGINES; e = e + 1) begin : gen_engine
            pdv_engine u_engine (
                .clk(clk_front),
                .rst(rst),
                .in_valid(iss_valid[e]),
                .in_x(iss_x[15*e +: 15]),
                .in_y(iss_y[15*e +: 15]),
                .in_width(iss_width[10*e +: 10]),
                .in_height(iss_height[10*e +: 10]),
                .in_dose(iss_dose[6*e +: 6]),
                .out_valid(engine_valid[4*e +: 4]),
                .out_addr(engine_addr[24*e +: 24]),
                .out_lane(engine_lane[8*e +: 8]),
                .out_value(engine_value[48*e +: 48])
            );
        end
    endgenerate

    // scatter-combine
    wire [3:0] word_valid;
    wire [23:0] word_addr;
    wire [15:0] word_mask;
    wire [223:0] word_sum;

    pdv_scatter_combine #(
        .ENGINES(ENGINES)
    ) u_scatter_combine (
        .clk(clk_mem),
        .rst(rst),
        .in_valid(engine_valid),
        .in_addr(engine_addr),
        .in_lane(engine_lane),
        .in_value(engine_value),
        .out_valid(word_valid),
        .out_addr(word_addr),
        .out_mask(word_mask),
        .out_sum(word_sum)
    );

    // coverage banks
    wire acc_buffer;
    wire cmp_valid;
    wire cmp_buffer;
    wire [5:0] cmp_addr;
    wire clr_valid;
    wire [5:0] clr_addr;
    wire [255:0] coverage;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : gen_bank
            pdv_bank u_bank (
                .clk(clk_mem),
                .rst(rst),
                .acc_valid(word_valid[b]),
                .acc_buffer(acc_buffer),
                .acc_addr(word_addr[6*b +: 6]),
                .acc_mask(word_mask[4*b +: 4]),
                .acc_sum(word_sum[56*b +: 56]),
                .cmp_valid(cmp_valid),
                .cmp_buffer(cmp_buffer),
                .cmp_addr(cmp_addr),
                .clr_valid(clr_valid),
                .clr_addr(clr_addr),
                .cmp_data(coverage[64*b +: 64])
            );
        end
    endgenerate

    // reference path
    wire ref_busy;
    wire ref_release;
    wire ref_release_buffer;
    wire [255:0] reference;

    pdv_ref_path u_ref_path (
        .clk(clk),
        .clk_mem(clk_mem),
        .rst(rst),
        .ref_data(ref_data),
        .ref_valid(ref_valid),
        .ref_ready(ref_ready),
        .ref_enable(enable),
        .ref_full(ref_full),
        .ref_busy(ref_busy),
        .ref_release(ref_release),
        .ref_release_buffer(ref_release_buffer),
        .ref_rd_valid(cmp_valid),
        .ref_rd_buffer(cmp_buffer),
        .ref_rd_addr(cmp_addr),
        .ref_rd_data(reference)
    );

    // compare
    wire [15:0] threshold;
    wire compare_valid;
    wire compare_first;
    wire compare_last_word;
    wire [5:0] compare_index;
    wire compare_done;
    wire [10:0] compare_fail_count;
    wire [15:0] compare_worst_diff;
    wire [4:0] compare_worst_px;
    wire [4:0] compare_worst_py;

    pdv_compare u_compare (
        .clk(clk_mem),
        .rst(rst),
        .threshold(threshold),
        .in_valid(compare_valid),
        .in_first(compare_first),
        .in_last(compare_last_word),
        .in_index(compare_index),
        .in_cov(coverage),
        .in_ref(reference),
        .out_done(compare_done),
        .out_fail_count(compare_fail_count),
        .out_worst_diff(compare_worst_diff),
        .out_worst_px(compare_worst_px),
        .out_worst_py(compare_worst_py)
    );

    // control
    wire request;
    wire [9:0] request_addr;
    wire request_write;
    wire [15:0] request_data;
    wire [1:0] request_strobe;
    wire acknowledge;
    wire [31:0] response_data;
    wire response_error;
    wire core_ready;

    pdv_control u_control (
        .clk(clk),
        .rst(rst),
        .intake_busy(intake_busy),
        .iss_tile_end(iss_tile_end),
        .iss_tile_info(iss_tile_info),
        .flag_increment(flag_increment),
        .gates_running(gates_running),
        .compare_last(compare_last),
        .tile_open(tile_open),
        .record_sent(record_sent),
        .enable(enable),
        .field_valid(field_valid),
        .field_sum(field_sum),
        .field_count(field_count),
        .field_sum_mismatch(field_sum_mismatch),
        .field_count_mismatch(field_count_mismatch),
        .acc_buffer(acc_buffer),
        .cmp_valid(cmp_valid),
        .cmp_buffer(cmp_buffer),
        .cmp_addr(cmp_addr),
        .clr_valid(clr_valid),
        .clr_addr(clr_addr),
        .ref_busy(ref_busy),
        .ref_release(ref_release),
        .ref_release_buffer(ref_release_buffer),
        .threshold(threshold),
        .compare_valid(compare_valid),
        .compare_first(compare_first),
        .compare_last_word(compare_last_word),
        .compare_index(compare_index),
        .compare_done(compare_done),
        .compare_fail_count(compare_fail_count),
        .compare_worst_diff(compare_worst_diff),
        .compare_worst_px(compare_worst_px),
        .compare_worst_py(compare_worst_py),
        .res_data(res_data),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .irq(irq),
        .front_enable(front_enable),
        .mem_enable(mem_enable),
        .request(request),
        .request_addr(request_addr),
        .request_write(request_write),
        .request_data(request_data),
        .request_strobe(request_strobe),
        .acknowledge(acknowledge),
        .response_data(response_data),
        .response_error(response_error),
        .core_ready(core_ready)
    );

    // APB slave
    pdv_apb_slave u_apb_slave (
        .pclk(pclk),
        .presetn(presetn),
        .rst_n(rst_n),
        .apb_paddr(apb_paddr),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_pwdata(apb_pwdata),
        .apb_pstrb(apb_pstrb),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .request(request),
        .request_addr(request_addr),
        .request_write(request_write),
        .request_data(request_data),
        .request_strobe(request_strobe),
        .acknowledge(acknowledge),
        .response_data(response_data),
        .response_error(response_error),
        .core_ready(core_ready)
    );

endmodule
