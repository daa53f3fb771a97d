`timescale 1ns/1ps

module pdv_tb;

  localparam int SHOT_DEPTH = 4096;
  localparam int REF_DEPTH = 8192;
  localparam int RES_DEPTH = 256;
  localparam int SEG_WORDS = 2 + 8 * 16;
  localparam int TERM_DEPTH = 256;

  localparam logic [31:0] SEGMENT_MAGIC = 32'h5044_5654;
  localparam logic [31:0] NO_THRESHOLD = 32'hFFFF_FFFF;
  localparam logic [31:0] ID_VALUE = 32'h5044_5601;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] THRESHOLD = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] TILE_COUNT = 12'h010;
  localparam logic [11:0] TILE_FAIL_COUNT = 12'h014;
  localparam logic [11:0] FIELD_COUNT = 12'h018;
  localparam logic [11:0] FLAG_COUNT = 12'h01C;
  localparam logic [11:0] ID = 12'h020;

  localparam int LATENCY_LIMIT = 96;
  localparam int LATENCY_SPACING = 80;
  localparam int CLEARING_CYCLES = 64;
  localparam int RESET_SETTLE = 4;

  // clocks and resets

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clk period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // pclk rises 3.3 ns into every 10 ns, off the clk grid
  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  // design ports

  logic [255:0] shot_data = '0;
  logic shot_valid = 1'b0;
  wire shot_ready;
  logic [127:0] ref_data = '0;
  logic ref_valid = 1'b0;
  wire ref_ready;
  wire [63:0] res_data;
  wire res_valid;
  logic res_ready = 1'b1;
  wire irq;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  pdv dut (
    .clk(clk),
    .rst_n(rst_n),
    .shot_data(shot_data),
    .shot_valid(shot_valid),
    .shot_ready(shot_ready),
    .ref_data(ref_data),
    .ref_valid(ref_valid),
    .ref_ready(ref_ready),
    .res_data(res_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .irq(irq),
    .pclk(pclk),
    .presetn(presetn),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state

  string test_name = "";
  int cycle = 0;
  int error_count = 0;
  int watchdog_cycles = 200000;
  bit core_judged = 1'b0;
  bit apb_judged = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= watchdog_cycles) begin
      $display("BENCH FAIL watchdog: %s still running after %0d cycles", test_name, cycle);
      $finish;
    end
  end

  function automatic void fail(input string message);
    $display("BENCH FAIL %s (cycle %0d, %0.3f ns)", message, cycle, $realtime);
    error_count = error_count + 1;
    if (error_count >= 8) begin
      $display("BENCH FAIL %0d errors, run stopped", error_count);
      $finish;
    end
  endfunction

  // case data

  logic [255:0] shot_mem [SHOT_DEPTH];
  logic [127:0] ref_mem [REF_DEPTH];
  logic [63:0] res_mem [RES_DEPTH];
  logic [31:0] seg_mem [SEG_WORDS];
  int segment_count = 0;

  function automatic int seg(input int index, input int field);
    return int'(seg_mem[2 + 8 * index + field]);
  endfunction

  localparam int SHOT_START = 0;
  localparam int SHOT_END = 1;
  localparam int REF_START = 2;
  localparam int REF_END = 3;
  localparam int RES_START = 4;
  localparam int RES_END = 5;
  localparam int SEG_THRESHOLD = 6;
  localparam int FLAG_TOTAL = 7;

  task automatic load_case(input string name);
    string stem;
    stem = {"tests/cases/", name};
    seg_mem[0] = '0;
    $readmemh({stem, "_seg.hex"}, seg_mem);
    $readmemh({stem, "_shot.hex"}, shot_mem);
    $readmemh({stem, "_ref.hex"}, ref_mem);
    $readmemh({stem, "_res.hex"}, res_mem);
    if (seg_mem[0] !== SEGMENT_MAGIC) begin
      fail({"cannot read the case files of ", name});
      $finish;
    end
    segment_count = int'(seg_mem[1]);
    if (segment_count < 1 || segment_count > 16) begin
      fail("bad segment count");
      $finish;
    end
    if (seg(segment_count - 1, SHOT_END) > SHOT_DEPTH || seg(segment_count - 1, REF_END) > REF_DEPTH
        || seg(segment_count - 1, RES_END) > RES_DEPTH) begin
      fail("case larger than the bench memories");
      $finish;
    end
  endtask

  // At a core reset the test raises epoch while rst_n is low, and every process resets its own state.

  int epoch = 0;
  int shot_restart = 0;
  int ref_restart = 0;
  int res_restart = 0;

  // deterministic gaps, independent of $urandom

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // shot source

  int shot_limit = 0;
  int shot_ptr = 0;
  logic shot_valid_next = 1'b0;
  logic [255:0] shot_data_next = '0;
  int shot_gap_percent = 0;
  logic [31:0] shot_noise = 32'h1234_5678;
  int shot_epoch = 0;

  int beats_accepted = 0;
  int last_beat_cycle = 0;
  int tile_ends_accepted = 0;
  int previous_tile_end_cycle = -1;

  int measure_phase = 0;
  int measure_first [4] = '{0, 0, 0, 0};
  int measure_last [4] = '{0, 0, 0, 0};
  int measure_shots [4] = '{0, 0, 0, 0};
  realtime measure_first_ns [4] = '{0.0, 0.0, 0.0, 0.0};
  realtime measure_last_ns [4] = '{0.0, 0.0, 0.0, 0.0};

  int term_kind [TERM_DEPTH];
  int term_cycle [TERM_DEPTH];
  bit term_refs_ready [TERM_DEPTH];
  bit term_spaced [TERM_DEPTH];
  int term_push = 0;

  int ref_accepted = 0;

  function automatic bit is_shot(input logic [63:0] record);
    return record[63:62] == 2'd0 && record[45:36] != 10'd0 && record[55:46] != 10'd0;
  endfunction

  always @(posedge clk) begin
    int next;
    int shots;
    int pushed;
    logic [63:0] record;
    next = shot_ptr;
    pushed = term_push;
    if (shot_epoch != epoch) begin
      shot_epoch <= epoch;
      next = shot_restart;
      pushed = 0;
      tile_ends_accepted = 0;
      previous_tile_end_cycle = -1;
      shot_valid_next <= next < shot_limit;
      shot_data_next <= shot_mem[next];
    end else begin
      if (core_judged && shot_valid && shot_ready) begin
        shots = 0;
        for (int slot = 0; slot < 4; slot++) begin
          record = shot_data[64 * slot +: 64];
          if (is_shot(record)) begin
            shots++;
          end
          if (record[63:62] == 2'd1 || record[63:62] == 2'd2) begin
            term_kind[pushed % TERM_DEPTH] = int'(record[63:62]);
            term_cycle[pushed % TERM_DEPTH] = cycle;
            term_refs_ready[pushed % TERM_DEPTH] = 1'b0;
            term_spaced[pushed % TERM_DEPTH] = 1'b0;
            if (record[63:62] == 2'd1) begin
              term_refs_ready[pushed % TERM_DEPTH] = ref_accepted >= 128 * (tile_ends_accepted + 1);
              term_spaced[pushed % TERM_DEPTH] = previous_tile_end_cycle < 0
                                                || cycle - previous_tile_end_cycle >= LATENCY_SPACING;
              tile_ends_accepted = tile_ends_accepted + 1;
              previous_tile_end_cycle = cycle;
            end
            pushed++;
          end
        end
        if (measure_phase > 0 && shots > 0) begin
          if (measure_shots[measure_phase] == 0) begin
            measure_first[measure_phase] <= cycle;
            measure_first_ns[measure_phase] <= $realtime;
          end
          measure_last[measure_phase] <= cycle;
          measure_last_ns[measure_phase] <= $realtime;
          measure_shots[measure_phase] <= measure_shots[measure_phase] + shots;
        end
        beats_accepted <= beats_accepted + 1;
        last_beat_cycle <= cycle;
        next = shot_ptr + 1;
      end
      if (!shot_valid || shot_ready) begin
        shot_noise <= xorshift(shot_noise);
        if (next < shot_limit && int'(shot_noise % 100) >= shot_gap_percent) begin
          shot_valid_next <= 1'b1;
          shot_data_next <= shot_mem[next];
        end else begin
          shot_valid_next <= 1'b0;
        end
      end
    end
    shot_ptr <= next;
    term_push <= pushed;
  end

  // Inputs change on the falling edge of their clock. Driven on the rising edge, they race the gated clocks
  // of the design in Verilator.
  always @(negedge clk) begin
    shot_valid = shot_valid_next;
    shot_data = shot_data_next;
  end

  // reference source

  int ref_limit = 0;
  int ref_ptr = 0;
  logic ref_valid_next = 1'b0;
  logic [127:0] ref_data_next = '0;
  int ref_gap_percent = 0;
  logic [31:0] ref_noise = 32'h9E37_79B9;
  int ref_epoch = 0;

  always @(posedge clk) begin
    int next;
    next = ref_ptr;
    if (ref_epoch != epoch) begin
      ref_epoch <= epoch;
      next = ref_restart;
      ref_accepted <= 0;
      ref_valid_next <= next < ref_limit;
      ref_data_next <= ref_mem[next];
    end else begin
      if (core_judged && ref_valid && ref_ready) begin
        ref_accepted <= ref_accepted + 1;
        next = ref_ptr + 1;
      end
      if (!ref_valid || ref_ready) begin
        ref_noise <= xorshift(ref_noise);
        if (next < ref_limit && int'(ref_noise % 100) >= ref_gap_percent) begin
          ref_valid_next <= 1'b1;
          ref_data_next <= ref_mem[next];
        end else begin
          ref_valid_next <= 1'b0;
        end
      end
    end
    ref_ptr <= next;
  end

  always @(negedge clk) begin
    ref_valid = ref_valid_next;
    ref_data = ref_data_next;
  end

  // result sink and checks

  int res_limit = 0;
  int res_ptr = 0;
  int res_epoch = 0;
  int term_pop = 0;
  int records_checked = 0;
  int tile_records = 0;
  int tile_fail_records = 0;
  int field_records = 0;
  int status_sets [3] = '{0, 0, 0};
  int last_tile_record_cycle = -1;
  int res_ready_low_cycle = -1;
  int worst_latency = -1;
  int last_record_cycle = 0;
  bit res_waiting = 1'b0;
  logic [63:0] res_waiting_data = '0;

  function automatic bit tile_fails(input logic [63:0] record);
    return record[10:0] != 11'd0 || record[50:43] != 8'd0 || record[51];
  endfunction

  function automatic string describe(input logic [63:0] record);
    if (record[63:62] == 2'd1) begin
      return $sformatf("tile (%0d,%0d) fail_count %0d worst_diff %0d at (%0d,%0d) flag_count %0d index_mismatch %0d",
                       record[39:37], record[42:40], record[10:0], record[26:11], record[31:27], record[36:32],
                       record[50:43], record[51]);
    end
    if (record[63:62] == 2'd2) begin
      return $sformatf("field crc_sum %08h shot_count %0d sum_mismatch %0d count_mismatch %0d",
                       record[31:0], record[59:32], record[60], record[61]);
    end
    return $sformatf("record %016h of kind %0d", record, record[63:62]);
  endfunction

  always @(posedge clk) begin
    int latency;
    int start;
    if (res_epoch != epoch) begin
      res_epoch <= epoch;
      res_ptr <= res_restart;
      term_pop <= 0;
      tile_records <= 0;
      tile_fail_records <= 0;
      field_records <= 0;
      status_sets <= '{0, 0, 0};
      last_tile_record_cycle <= -1;
      res_waiting <= 1'b0;
    end else if (core_judged) begin
      if (!res_ready) begin
        res_ready_low_cycle <= cycle;
      end
      if (res_waiting && rst_n && (!res_valid || res_data !== res_waiting_data)) begin
        fail("res_valid dropped or res_data changed while waiting for res_ready");
      end
      res_waiting <= res_valid && !res_ready;
      res_waiting_data <= res_data;
      if (res_valid && res_ready) begin
        if ($isunknown(res_data)) begin
          fail("unknown bits in res_data");
        end
        if (res_ptr >= res_limit) begin
          fail({"unexpected result record: ", describe(res_data)});
        end else begin
          if (res_data !== res_mem[res_ptr]) begin
            fail($sformatf("result record %0d is %016h, %s", res_ptr, res_data, describe(res_data)));
            $display("  expected %016h, %s", res_mem[res_ptr], describe(res_mem[res_ptr]));
          end
          if (term_pop >= term_push) begin
            fail("result record without a tile end or trailer accepted ahead of it");
          end else if (term_kind[term_pop % TERM_DEPTH] != int'(res_data[63:62])) begin
            fail("result record of the wrong kind for the stream order");
          end else if (res_data[63:62] == 2'd1) begin
            latency = cycle - term_cycle[term_pop % TERM_DEPTH];
            if (term_refs_ready[term_pop % TERM_DEPTH] && res_ready_low_cycle < term_cycle[term_pop % TERM_DEPTH]) begin
              start = term_cycle[term_pop % TERM_DEPTH];
              if (last_tile_record_cycle > start) begin
                start = last_tile_record_cycle;
              end
              if (cycle - start > LATENCY_LIMIT) begin
                fail($sformatf("tile record %0d cycles after its tile end could move", cycle - start));
              end
              if (term_spaced[term_pop % TERM_DEPTH] && latency > worst_latency) begin
                worst_latency <= latency;
              end
            end
          end
          if (res_data[63:62] == 2'd1) begin
            tile_records <= tile_records + 1;
            last_tile_record_cycle <= cycle;
            if (tile_fails(res_data)) begin
              tile_fail_records <= tile_fail_records + 1;
              status_sets[0] <= status_sets[0] + 1;
            end
          end else begin
            field_records <= field_records + 1;
            status_sets[2] <= status_sets[2] + 1;
            if (res_data[61:60] != 2'd0) begin
              status_sets[1] <= status_sets[1] + 1;
            end
          end
          res_ptr <= res_ptr + 1;
          term_pop <= term_pop + 1;
          records_checked <= records_checked + 1;
          last_record_cycle <= cycle;
        end
      end
    end
  end

  // register model kept by the test

  logic [31:0] threshold_model = '0;
  logic [2:0] irq_enable_model = '0;
  int status_cleared [3] = '{0, 0, 0};
  bit enable_model = 1'b0;
  int ports_closed_from = 0;
  int core_down_from = 1 << 30;
  int core_down_until = 0;
  int core_release = 1 << 30;
  int apb_write_settled = 0;
  bit apb_write_busy = 1'b0;

  function automatic logic [2:0] status_model();
    logic [2:0] bits;
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      bits[bit_index] = status_sets[bit_index] > status_cleared[bit_index];
    end
    return bits;
  endfunction

  // port rules checked every cycle

  int quiet_cycles = 0;
  int shot_ready_cycles = 0;

  always @(posedge clk) begin
    if (core_judged) begin
      if ($isunknown({shot_ready, ref_ready, res_valid, irq})) begin
        fail("unknown value on shot_ready, ref_ready, res_valid or irq");
      end
      if (scan_out !== 16'd0) begin
        fail("scan_out not low while scan_en is low");
      end
      if (cycle >= core_down_from && cycle < core_down_until) begin
        if (shot_ready || ref_ready || res_valid || irq) begin
          fail("shot_ready, ref_ready, res_valid or irq high during core reset or its clearing pass");
        end
        if (cycle < core_release && res_data !== 64'd0) begin
          fail("res_data not low during core reset");
        end
      end
      if (!enable_model && cycle >= ports_closed_from && (shot_ready || ref_ready)) begin
        fail("an input port is ready while the block is not enabled");
      end
      if (term_push == term_pop && !apb_write_busy && cycle > apb_write_settled && rst_n && cycle >= core_down_until) begin
        quiet_cycles <= quiet_cycles + 1;
      end else begin
        quiet_cycles <= 0;
      end
      if (quiet_cycles >= 4 && irq !== |(status_model() & irq_enable_model)) begin
        fail($sformatf("irq is %0d with STATUS %03b and IRQ_ENABLE %03b", irq, status_model(), irq_enable_model));
      end
      if (shot_ready) begin
        shot_ready_cycles <= shot_ready_cycles + 1;
      end
    end
  end

  int presetn_low_edges = 0;

  always @(posedge pclk) begin
    presetn_low_edges <= presetn ? 0 : presetn_low_edges + 1;
    if (presetn_low_edges >= 3 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'd0)) begin
      fail("APB outputs not low while presetn is low");
    end
    if (apb_judged && presetn && $isunknown({apb_pready, apb_pslverr})) begin
      fail("unknown value on apb_pready or apb_pslverr");
    end
  end

  // APB master

  logic [2:0] prot_next = 3'd0;
  int apb_accesses = 0;
  realtime apb_start_ns = 0.0;
  realtime apb_done_ns = 0.0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                              output bit completed);
    int waited;
    waited = 0;
    completed = 1'b0;
    error = 1'b0;
    read_data = '0;
    @(negedge pclk);
    if (write) begin
      apb_write_busy = 1'b1;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : ~data;
    apb_pstrb = write ? strobe : 4'd0;
    apb_pprot = prot_next;
    prot_next = prot_next + 3'd3;
    apb_start_ns = $realtime;
    @(negedge pclk);
    apb_penable = 1'b1;

    // pready seen in the middle of a cycle completes the transfer at the next rising edge
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        break;
      end
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        completed = 1'b1;
        if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
          fail("unknown apb_pslverr or apb_prdata at completion");
        end
        if (!write && error && read_data !== 32'd0) begin
          fail($sformatf("read of %03h with an error returns %08h, not zero", address, read_data));
        end
        @(posedge pclk);
        apb_done_ns = $realtime;
        @(negedge pclk);
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to %03h never completes", address));
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_accesses++;
    if (write) begin
      apb_write_busy = 1'b0;
      apb_write_settled = cycle + 4;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit completed;
    apb_transfer(1'b0, address, 32'h0F1E_2D3C, 4'd0, data, error, completed);
    if (!completed) begin
      fail("read abandoned without an APB reset");
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output bit error);
    bit completed;
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, strobe, ignored, error, completed);
    if (!completed) begin
      fail("write abandoned without an APB reset");
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input bit expect_error);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error !== expect_error) begin
      fail($sformatf("read of %03h completes with apb_pslverr %0d, expected %0d", address, error, expect_error));
    end else if (data !== expected) begin
      fail($sformatf("read of %03h returns %08h, expected %08h", address, data, expected));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input bit expect_error);
    bit error;
    apb_write(address, data, strobe, error);
    if (error !== expect_error) begin
      fail($sformatf("write of %08h to %03h completes with apb_pslverr %0d, expected %0d", data, address, error,
                     expect_error));
    end
  endtask

  // register updates that the bench models

  task automatic set_threshold(input logic [15:0] value);
    expect_write(THRESHOLD, {16'hA5C3, value}, 4'b1111, 1'b0);
    threshold_model = {16'd0, value};
  endtask

  task automatic set_irq_enable(input logic [2:0] value);
    expect_write(IRQ_ENABLE, {29'h1555_5555, value}, 4'b1111, 1'b0);
    irq_enable_model = value;
  endtask

  task automatic clear_status(input logic [2:0] bits);
    expect_write(STATUS, {23'h7F_FFFF, 1'b1, 5'd0, bits}, 4'b0001, 1'b0);
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if (bits[bit_index]) begin
        status_cleared[bit_index] = status_sets[bit_index];
      end
    end
  endtask

  task automatic set_enable(input bit value);
    bit error;
    if (value) begin
      enable_model = 1'b1;
    end
    apb_write(CTRL, {31'h7FFF_FFFF, value}, 4'b0001, error);
    if (error) begin
      fail("write of CTRL fails");
    end
    if (!value) begin
      enable_model = 1'b0;
      ports_closed_from = cycle + 3;
    end
  endtask

  task automatic check_registers(input int flag_total);
    wait_cycles(4);
    expect_read(STATUS, {23'd0, 1'b1, 5'd0, status_model()}, 1'b0);
    expect_read(TILE_COUNT, tile_records, 1'b0);
    expect_read(TILE_FAIL_COUNT, tile_fail_records, 1'b0);
    expect_read(FIELD_COUNT, field_records, 1'b0);
    expect_read(FLAG_COUNT, flag_total, 1'b0);
    expect_read(THRESHOLD, threshold_model, 1'b0);
    expect_read(IRQ_ENABLE, {29'd0, irq_enable_model}, 1'b0);
    expect_read(CTRL, {31'd0, enable_model}, 1'b0);
  endtask

  // waits

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_beats(input int target);
    while (shot_ptr < target) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_records(input int target, input int limit, input string what, input bit all_beats = 1'b1);
    int start;
    start = cycle;
    while (res_ptr < target || (all_beats && shot_ptr < shot_limit)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d of %0d records and %0d of %0d beats after %0d cycles", what, res_ptr, target,
                       shot_ptr, shot_limit, limit));
        return;
      end
    end
  endtask

  // resets

  int reset_fall = 0;

  task automatic core_reset_fall();
    rst_n = 1'b0;
    reset_fall = cycle;
    enable_model = 1'b0;
    ports_closed_from = cycle + RESET_SETTLE;
    core_down_from = cycle + RESET_SETTLE;
    core_down_until = 1 << 30;
    core_release = 1 << 30;
  endtask

  task automatic core_reset_rise();
    rst_n = 1'b1;
    core_release = cycle + 2;
    core_down_until = cycle + 2 + CLEARING_CYCLES;
  endtask

  // Both streams restart at a field start once the reset has closed the ports, with their first beats waiting.
  // An empty restart leaves both streams at the end of the segment.
  task automatic restart_at(input int index, input bit empty = 1'b0);
    wait_cycles(reset_fall + RESET_SETTLE - cycle);
    shot_limit = seg(index, SHOT_END);
    ref_limit = seg(index, REF_END);
    res_limit = seg(index, RES_END);
    shot_restart = empty ? shot_limit : seg(index, SHOT_START);
    ref_restart = empty ? ref_limit : seg(index, REF_START);
    res_restart = empty ? res_limit : seg(index, RES_START);
    threshold_model = '0;
    irq_enable_model = '0;
    status_cleared = '{0, 0, 0};
    epoch = epoch + 1;
  endtask

  task automatic core_reset(input int low_cycles, input int index);
    @(negedge clk);
    core_reset_fall();
    repeat (low_cycles) @(negedge clk);
    core_reset_rise();
    fork
      access_after_core_reset();
      restart_at(index);
    join
  endtask

  // an access in the first pclk cycle after rst_n rises finds the core clearing
  task automatic access_after_core_reset();
    expect_read(THRESHOLD, 32'd0, 1'b1);
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    bit error;
    int tries;
    tries = 0;
    forever begin
      apb_read(STATUS, data, error);
      if (!error) begin
        if (!data[8]) begin
          fail("STATUS read without error shows ready low");
        end
        break;
      end
      tries++;
      if (tries > 40) begin
        fail("core never becomes ready after reset");
        break;
      end
    end
  endtask

  task automatic bring_up(input int reset_cycles, input bit irq_on);
    presetn = 1'b0;
    rst_n = 1'b0;
    core_down_from = RESET_SETTLE + 2;
    core_down_until = 1 << 30;
    ports_closed_from = RESET_SETTLE + 2;
    repeat (3) @(posedge pclk);
    wait_cycles(RESET_SETTLE + 2);
    core_judged = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    apb_judged = 1'b1;
    repeat (reset_cycles) @(negedge clk);
    core_reset_rise();
    access_after_core_reset();
    wait_core_ready();
    if (irq_on) begin
      set_irq_enable(3'b111);
    end
  endtask

  // segments

  task automatic run_segment(input int index, input bit registers, input int limit, input bit all_beats = 1'b1);
    logic [31:0] value;
    int te_cycle;
    value = seg_mem[2 + 8 * index + SEG_THRESHOLD];
    if (value != NO_THRESHOLD && !value[16]) begin
      set_threshold(value[15:0]);
    end
    res_limit = seg(index, RES_END);
    if (ref_limit < seg(index, REF_END)) begin
      ref_limit = seg(index, REF_END);
    end
    shot_limit = seg(index, SHOT_END);
    if (!enable_model) begin
      set_enable(1'b1);
    end
    // The next threshold is written 35 cycles after the tile end could move, so the pass has started and keeps
    // the value it sampled.
    if (index + 1 < segment_count) begin
      value = seg_mem[2 + 8 * (index + 1) + SEG_THRESHOLD];
      if (value != NO_THRESHOLD && value[16]) begin
        wait_beats(shot_limit);
        te_cycle = last_beat_cycle;
        while (ref_ptr < seg(index, REF_END)) begin
          @(posedge clk);
          te_cycle = cycle;
        end
        wait_cycles(te_cycle + 35 - cycle);
        if (res_ptr >= res_limit) begin
          fail("tile record already out before the threshold write during its pass");
        end
        set_threshold(value[15:0]);
      end
    end
    wait_records(seg(index, RES_END), limit, $sformatf("segment %0d", index), all_beats);
    if (registers) begin
      check_registers(seg(index, FLAG_TOTAL));
    end
  endtask

  task automatic run_all(input bit registers, input int limit);
    for (int index = 0; index < segment_count; index++) begin
      run_segment(index, registers, limit);
    end
  endtask

  // tests

  task automatic test_workload();
    realtime idle_start_ns;
    realtime idle_end_ns;
    real rate;
    int idle_from;
    int refs_before;
    watchdog_cycles = 40000;
    bring_up(40, 1'b0);
    ref_limit = seg(segment_count - 1, REF_END);
    measure_phase = 1;
    run_segment(0, 1'b0, 20000);
    measure_phase = 0;

    // idle stretch with both reference buffers of the next phase loaded
    wait_cycles(last_record_cycle + 200 - cycle);
    idle_start_ns = $realtime;
    idle_from = cycle;
    if (ref_accepted != seg(1, REF_START) + 256 || !ref_valid || ref_ready) begin
      fail($sformatf("idle stretch starts with %0d reference beats taken, expected %0d and one waiting", ref_accepted,
                     seg(1, REF_START) + 256));
    end
    refs_before = ref_accepted;
    wait_cycles(2000);
    idle_end_ns = $realtime;
    if (ref_accepted != refs_before) begin
      fail("reference beats taken during the idle stretch beyond two tiles");
    end

    measure_phase = 2;
    run_segment(1, 1'b0, 20000);
    measure_phase = 0;
    check_registers(seg(1, FLAG_TOTAL));

    if (measure_shots[1] == 0 || measure_shots[2] == 0 || worst_latency < 0) begin
      fail("workload figures have no data");
    end
    rate = real'(measure_shots[1] + measure_shots[2])
         / real'(measure_last[1] - measure_first[1] + measure_last[2] - measure_first[2] + 2);
    $display("FIGURE sustained_shots_per_cycle %0.3f", rate);
    $display("FIGURE stream_start_ns %0.1f", measure_first_ns[1]);
    $display("FIGURE stream_end_ns %0.1f", measure_last_ns[1]);
    $display("FIGURE idle_start_ns %0.1f", idle_start_ns);
    $display("FIGURE idle_end_ns %0.1f", idle_end_ns);
    if (rate < 2.5) begin
      fail("sustained rate below 2.5 shots per cycle");
    end
  endtask

  task automatic test_peak();
    real rate;
    watchdog_cycles = 10000;
    bring_up(20, 1'b1);
    measure_phase = 1;
    run_segment(0, 1'b0, 4000);
    measure_phase = 0;
    rate = real'(measure_shots[1]) / real'(measure_last[1] - measure_first[1] + 1);
    $display("FIGURE peak_shots_per_cycle %0.3f", rate);
    if (measure_shots[1] != 2048 || rate < 4.0) begin
      fail("conflict-free beats are not taken at one beat per cycle");
    end
    run_segment(1, 1'b1, 4000);
  endtask

  task automatic test_conflicts();
    watchdog_cycles = 20000;
    bring_up(20, 1'b1);
    ref_gap_percent = 30;
    run_all(1'b1, 10000);
  endtask

  task automatic test_flags();
    watchdog_cycles = 20000;
    bring_up(20, 1'b1);
    shot_gap_percent = 20;
    run_all(1'b1, 10000);
  endtask

  task automatic test_checksum();
    watchdog_cycles = 20000;
    bring_up(20, 1'b1);
    shot_gap_percent = 40;
    ref_gap_percent = 10;
    run_all(1'b1, 10000);
  endtask

  task automatic test_compare();
    watchdog_cycles = 20000;
    bring_up(20, 1'b1);
    run_all(1'b1, 10000);
  endtask

  task automatic hold_res_ready(input logic value, input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      res_ready = value;
    end
  endtask

  task automatic res_ready_pattern();
    logic [31:0] noise;
    noise = 32'hC0DE_F00D;
    hold_res_ready(1'b0, 700);
    hold_res_ready(1'b1, 40);
    hold_res_ready(1'b0, 500);
    for (int step = 0; step < 1500; step++) begin
      noise = xorshift(noise);
      hold_res_ready(noise[7], 1);
    end
    hold_res_ready(1'b0, 1200);
    for (int step = 0; step < 40; step++) begin
      hold_res_ready(1'b1, 1);
      hold_res_ready(1'b0, 60);
    end
    hold_res_ready(1'b1, 1);
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 30000;
    bring_up(20, 1'b1);
    fork
      res_ready_pattern();
      run_segment(0, 1'b0, 25000);
    join
    check_registers(seg(0, FLAG_TOTAL));
  endtask

  task automatic test_sequencing();
    watchdog_cycles = 20000;
    bring_up(20, 1'b1);
    run_all(1'b1, 15000);
  endtask

  task automatic test_core_reset();
    watchdog_cycles = 20000;

    // long reset with idle streams
    bring_up(300, 1'b1);

    // reset in mid-traffic, after part of the second tile's reference beats
    run_segment(0, 1'b0, 6000, 1'b0);
    if (shot_ptr >= seg(0, SHOT_END) || shot_ptr <= seg(0, SHOT_START)) begin
      fail("core reset does not fall in mid-traffic");
    end
    if (ref_accepted <= 128) begin
      fail("core reset comes before any reference beat of the second tile");
    end
    core_reset(1, 1);
    wait_core_ready();
    set_irq_enable(3'b101);
    run_segment(1, 1'b1, 6000);

    // reset in an idle stretch
    wait_cycles(400);
    core_reset(2, 2);
    wait_core_ready();
    run_segment(2, 1'b1, 6000);
  endtask

  task automatic apb_register_map();
    logic [11:0] unmapped [12] = '{12'h024, 12'h028, 12'h02C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400,
                                   12'h800, 12'hFFC, 12'h404, 12'h808};

    // reset values
    expect_read(CTRL, 32'd0, 1'b0);
    expect_read(THRESHOLD, 32'd0, 1'b0);
    expect_read(STATUS, 32'h100, 1'b0);
    expect_read(IRQ_ENABLE, 32'd0, 1'b0);
    expect_read(TILE_COUNT, 32'd0, 1'b0);
    expect_read(TILE_FAIL_COUNT, 32'd0, 1'b0);
    expect_read(FIELD_COUNT, 32'd0, 1'b0);
    expect_read(FLAG_COUNT, 32'd0, 1'b0);
    expect_read(ID, ID_VALUE, 1'b0);

    // byte strobes and ignored address bits
    expect_write(THRESHOLD, 32'hDEAD_BEEF, 4'b0001, 1'b0);
    expect_read(THRESHOLD, 32'h0000_00EF, 1'b0);
    expect_write(THRESHOLD, 32'h1234_5678, 4'b0010, 1'b0);
    expect_read(THRESHOLD, 32'h0000_56EF, 1'b0);
    expect_write(THRESHOLD, 32'hFFFF_FFFF, 4'b1100, 1'b0);
    expect_read(THRESHOLD, 32'h0000_56EF, 1'b0);
    expect_write(THRESHOLD, 32'h0000_0000, 4'b0000, 1'b0);
    expect_read(THRESHOLD, 32'h0000_56EF, 1'b0);
    expect_write(THRESHOLD | 12'h002, 32'hA5A5_0F0F, 4'b1111, 1'b0);
    expect_read(THRESHOLD | 12'h001, 32'h0000_0F0F, 1'b0);
    expect_read(THRESHOLD | 12'h003, 32'h0000_0F0F, 1'b0);
    threshold_model = 32'h0000_0F0F;
    expect_write(IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110, 1'b0);
    expect_read(IRQ_ENABLE, 32'd0, 1'b0);
    expect_write(IRQ_ENABLE, 32'hFFFF_FFFA, 4'b0001, 1'b0);
    expect_read(IRQ_ENABLE, 32'd2, 1'b0);
    expect_write(IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1111, 1'b0);
    expect_read(IRQ_ENABLE, 32'd7, 1'b0);
    expect_write(IRQ_ENABLE, 32'd0, 4'b1111, 1'b0);
    expect_read(IRQ_ENABLE, 32'd0, 1'b0);
    expect_write(CTRL, 32'hFFFF_FFFE, 4'b1111, 1'b0);
    expect_read(CTRL, 32'd0, 1'b0);
    expect_write(CTRL, 32'h0000_0001, 4'b1110, 1'b0);
    expect_read(CTRL, 32'd0, 1'b0);

    // read-only registers ignore writes without an error
    for (int index = 0; index < 5; index++) begin
      expect_write(TILE_COUNT + 12'(4 * index), 32'hFFFF_FFFF, 4'b1111, 1'b0);
    end
    expect_write(STATUS, 32'hFFFF_FEFF, 4'b1111, 1'b0);
    expect_read(TILE_COUNT, 32'd0, 1'b0);
    expect_read(TILE_FAIL_COUNT, 32'd0, 1'b0);
    expect_read(FIELD_COUNT, 32'd0, 1'b0);
    expect_read(FLAG_COUNT, 32'd0, 1'b0);
    expect_read(ID, ID_VALUE, 1'b0);
    expect_read(STATUS, 32'h100, 1'b0);

    // unmapped addresses fail, read zero and write nothing
    foreach (unmapped[index]) begin
      expect_read(unmapped[index], 32'd0, 1'b1);
      expect_write(unmapped[index], 32'hFFFF_FFFF, 4'b1111, 1'b1);
    end
    expect_read(THRESHOLD, 32'h0000_0F0F, 1'b0);
    expect_read(IRQ_ENABLE, 32'd0, 1'b0);
    expect_read(CTRL, 32'd0, 1'b0);
    expect_read(STATUS, 32'h100, 1'b0);
    wait_cycles(100);
    if (shot_ready_cycles != 0) begin
      fail("shot_ready rose before enable was written");
    end
  endtask

  task automatic apb_status_and_irq();
    // STATUS and irq bit by bit after a failing tile and a failing field
    run_segment(0, 1'b1, 6000);
    if (status_model() != 3'b111) begin
      fail("traffic of the first segment should set every STATUS bit");
    end
    set_irq_enable(3'b001);
    expect_write(STATUS, 32'h0000_0007, 4'b0000, 1'b0);
    expect_read(STATUS, 32'h107, 1'b0);
    clear_status(3'b001);
    expect_read(STATUS, 32'h106, 1'b0);
    set_irq_enable(3'b010);
    expect_write(STATUS, 32'hFFFF_FFF9, 4'b1110, 1'b0);
    expect_read(STATUS, 32'h106, 1'b0);
    set_irq_enable(3'b100);
    clear_status(3'b010);
    expect_read(STATUS, 32'h104, 1'b0);
    clear_status(3'b100);
    expect_read(STATUS, 32'h100, 1'b0);
    set_irq_enable(3'b111);

    // a passing field sets field_done alone, with a clearing write as the last access before it
    clear_status(3'b111);
    run_segment(1, 1'b1, 6000);
    if (status_model() != 3'b100) begin
      fail("a passing field should set field_done alone");
    end
    clear_status(3'b100);
    expect_read(STATUS, 32'h100, 1'b0);
  endtask

  task automatic apb_enable_toggle();
    int handshakes;
    int refs;
    shot_limit = seg(2, SHOT_END);
    ref_limit = seg(2, REF_END);
    res_limit = seg(2, RES_END);
    wait_beats(seg(2, SHOT_START) + 60);
    set_enable(1'b0);
    wait_cycles(3);
    handshakes = beats_accepted;
    refs = ref_accepted;
    wait_cycles(400);
    if (beats_accepted != handshakes || ref_accepted != refs) begin
      fail("beats taken while enable is clear");
    end
    if (shot_ptr >= seg(2, SHOT_END)) begin
      fail("enable cleared after the stream ended");
    end
    run_segment(2, 1'b1, 8000);
  endtask

  // a write in flight when rst_n falls completes with an error and is wiped
  task automatic apb_across_core_reset(input int low_cycles, input int next_segment, input int reads_during);
    bit error;
    bit completed;
    logic [31:0] data;
    fork
      begin
        apb_transfer(1'b1, THRESHOLD, 32'h0000_0055, 4'b1111, data, error, completed);
        if (!completed || !error) begin
          fail("write across a core reset completes without an error");
        end
        if (reads_during > 0) begin
          repeat (reads_during) begin
            expect_read(ID, 32'd0, 1'b1);
          end
          if (rst_n) begin
            fail("reads during the core reset outlast it");
          end
          @(posedge rst_n);
          access_after_core_reset();
        end
      end
      begin
        @(posedge pclk);
        while (!apb_psel) begin
          @(posedge pclk);
        end
        #1.0;
        core_reset_fall();
        repeat (low_cycles) @(negedge clk);
        core_reset_rise();
        restart_at(next_segment);
      end
    join
  endtask

  task automatic apb_core_resets();
    bit error;
    bit completed;
    logic [31:0] data;

    // short reset: the pclk side may miss it, the core still refuses the write
    apb_across_core_reset(10, 3, 0);
    wait_core_ready();
    expect_read(THRESHOLD, 32'd0, 1'b0);
    expect_read(CTRL, 32'd0, 1'b0);
    expect_read(IRQ_ENABLE, 32'd0, 1'b0);
    expect_read(TILE_COUNT, 32'd0, 1'b0);
    expect_read(FIELD_COUNT, 32'd0, 1'b0);
    expect_read(FLAG_COUNT, 32'd0, 1'b0);
    expect_read(STATUS, 32'h100, 1'b0);
    set_irq_enable(3'b011);
    run_segment(3, 1'b1, 6000);

    // long reset: accesses during it fail and read zero
    apb_across_core_reset(300, 4, 3);
    wait_core_ready();
    expect_read(THRESHOLD, 32'd0, 1'b0);
    expect_read(STATUS, 32'h100, 1'b0);
    expect_read(TILE_COUNT, 32'd0, 1'b0);
    run_segment(4, 1'b1, 6000);

    // a read in flight at a reset fails and reads zero
    fork
      begin
        apb_transfer(1'b0, ID, 32'd0, 4'd0, data, error, completed);
        if (!completed || !error || data !== 32'd0) begin
          fail("read across a core reset completes without an error");
        end
      end
      begin
        @(posedge pclk);
        while (!apb_psel) begin
          @(posedge pclk);
        end
        #2.0;
        core_reset_fall();
        repeat (40) @(negedge clk);
        core_reset_rise();
        restart_at(5);
      end
    join
    access_after_core_reset();
    wait_core_ready();
    expect_read(STATUS, 32'h100, 1'b0);
  endtask

  // presetn alone: the access in flight is dropped, the core carries on
  task automatic apb_reset_mid_traffic();
    bit error;
    bit completed;
    logic [31:0] data;
    int records_before;
    set_threshold(16'(seg(5, SEG_THRESHOLD)));
    set_enable(1'b1);
    wait_beats(seg(5, SHOT_START) + 80);
    records_before = res_ptr;
    fork
      begin
        apb_transfer(1'b1, IRQ_ENABLE, 32'h0000_0005, 4'b0001, data, error, completed);
        if (completed) begin
          fail("access completes although presetn fell during it");
        end
      end
      begin
        repeat (3) @(negedge pclk);
        presetn = 1'b0;
        repeat (3) @(negedge pclk);
      end
    join
    apb_write_busy = 1'b1;
    repeat (2) @(negedge pclk);

    // the first access starts in the cycle presetn rises
    presetn = 1'b1;
    expect_read(ID, ID_VALUE, 1'b0);
    apb_read(IRQ_ENABLE, data, error);
    if (error || (data !== 32'd0 && data !== 32'd5)) begin
      fail($sformatf("IRQ_ENABLE reads %08h after an abandoned write of 5", data));
    end
    irq_enable_model = data[2:0];
    apb_write_busy = 1'b0;
    apb_write_settled = cycle + 4;
    expect_read(THRESHOLD, threshold_model, 1'b0);
    expect_read(CTRL, 32'd1, 1'b0);
    if (shot_ptr >= seg(5, SHOT_END)) begin
      fail("APB reset did not fall in mid-traffic");
    end
    wait_records(seg(5, RES_END), 8000, "segment 5");
    if (res_ptr == records_before) begin
      fail("no record after the APB reset");
    end
    check_registers(seg(5, FLAG_TOTAL));

    // APB reset while idle, then an access in its first cycle
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    expect_read(THRESHOLD, threshold_model, 1'b0);
    expect_read(ID, ID_VALUE, 1'b0);
  endtask

  // An access that meets the start of a core reset completes with an error, unless the reset starts within the
  // last three pclk cycles and five clk cycles before the completion. One that completes without error must have
  // been performed: a read returns the value set before it, and a CTRL write raises shot_ready before the reset acts.
  realtime unreported_ns;

  int sweep_points = 0;
  int sweep_late = 0;

  task automatic apb_reset_point(input bit write, input realtime offset_ns, input realtime low_ns);
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    bit completed;
    int ready_before;
    realtime fall_ns;
    string access_name;
    unreported_ns = 30.0 + 5.0 * period_ns;
    access_name = "THRESHOLD read";
    if (write) begin
      access_name = "CTRL write";
    end
    value = {16'd0, 16'h8000 | 16'(sweep_points * 37)};
    if (!write) begin
      set_threshold(value[15:0]);
    end
    ready_before = shot_ready_cycles;
    if (write) begin
      enable_model = 1'b1;
    end
    fork
      apb_transfer(write, write ? CTRL : THRESHOLD, 32'd1, 4'b0001, data, error, completed);
      begin
        wait (apb_psel);
        #(offset_ns);
        fall_ns = $realtime;
        core_reset_fall();
        #(low_ns);
        core_reset_rise();
        restart_at(segment_count - 1, 1'b1);
      end
    join
    sweep_points++;

    if (!completed) begin
      fail("access abandoned at a core reset");
    end else if (fall_ns < apb_done_ns && !error) begin
      sweep_late++;
      if (fall_ns < apb_done_ns - unreported_ns) begin
        fail($sformatf("%s completes without error although the core reset started %0.1f ns before",
                       access_name, apb_done_ns - fall_ns));
      end
      if (!write && data !== value) begin
        fail($sformatf("read completing without error at a core reset returns %08h, expected %08h", data, value));
      end
      if (write && shot_ready_cycles == ready_before) begin
        fail("CTRL write completing without error at a core reset was not performed");
      end
    end

    // whatever was performed is wiped, and nothing is performed after the reset
    wait_core_ready();
    expect_read(write ? CTRL : THRESHOLD, 32'd0, 1'b0);
  endtask

  // The reset falls every 3 ns from the setup phase to just past the completion, 0.4 ns off the clock grids so
  // that no rst_n edge meets a clock edge. A 1.5 ns pulse can pass between two pclk edges and is then reported
  // only through core-ready, while a 25 ns pulse always reaches the rst_n synchronizer.
  task automatic apb_reset_sweep();
    realtime pulses [2] = '{1.5, 25.0};
    foreach (pulses[pulse]) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int step = 0; step < 27; step++) begin
          apb_reset_point(kind == 1, 0.4 + 3.0 * step, pulses[pulse]);
        end
      end
    end
    $display("%0d core resets across APB accesses, %0d accesses completed without error", sweep_points, sweep_late);
    if (sweep_late == 0) begin
      fail("no access completed without error at a late core reset");
    end
  endtask

  task automatic test_apb();
    watchdog_cycles = 80000;
    bring_up(30, 1'b0);
    apb_register_map();
    apb_status_and_irq();
    apb_enable_toggle();
    apb_core_resets();
    apb_reset_mid_traffic();
    apb_reset_sweep();
  endtask

  // run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    load_case(test_name);
    case (test_name)
      "workload": test_workload();
      "peak": test_peak();
      "conflicts": test_conflicts();
      "flags": test_flags();
      "checksum": test_checksum();
      "compare": test_compare();
      "backpressure": test_backpressure();
      "sequencing": test_sequencing();
      "core_reset": test_core_reset();
      "apb": test_apb();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(20);
    if (records_checked != seg(segment_count - 1, RES_END) - seg(0, RES_START)) begin
      fail($sformatf("%0d result records checked", records_checked));
    end
    if (worst_latency >= 0) begin
      $display("FIGURE result_latency_cycles %0d", worst_latency);
    end
    if (error_count == 0) begin
      $display("%0d records, %0d beats, %0d APB accesses, %0d cycles", records_checked, beats_accepted, apb_accesses,
               cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
