`timescale 1ns/1ps

module pdv_xcheck_tb;

    // Outputs are judged from the third edge of their clock after the reset is
    // asserted: two synchronizer stages and the output register.
    localparam SETTLE_EDGES = 3;
    localparam RESET_NS = 200;
    localparam APB_WAIT_CYCLES = 64;
    localparam READY_POLLS = 32;
    localparam RECORD_WAIT_CYCLES = 1000;
    localparam IDLE_CYCLES = 200;
    localparam WATCHDOG_NS = 50000;

    localparam [11:0] CTRL = 12'h000;
    localparam [11:0] THRESHOLD = 12'h004;
    localparam [11:0] STATUS = 12'h008;
    localparam [11:0] IRQ_ENABLE = 12'h00C;
    localparam [11:0] ID = 12'h020;

    // clocks and resets
    reg clk = 1'b0;
    reg pclk = 1'b0;
    reg rst_n = 1'b0;
    reg presetn = 1'b0;

    always #0.5 clk = ~clk;

    initial begin
        #0.37;
        forever #5 pclk = ~pclk;
    end

    // Inputs that carry no meaning at the time are driven unknown, so that data
    // which is not valid cannot make a control output known by accident.
    reg [255:0] shot_data = {256{1'bx}};
    reg shot_valid = 1'b0;
    reg [127:0] ref_data = {128{1'bx}};
    reg ref_valid = 1'b0;
    reg res_ready = 1'b1;
    reg [11:0] apb_paddr = {12{1'bx}};
    reg apb_psel = 1'b0;
    reg apb_penable = 1'b0;
    reg apb_pwrite = 1'bx;
    reg [31:0] apb_pwdata = {32{1'bx}};
    reg [3:0] apb_pstrb = {4{1'bx}};
    reg [2:0] apb_pprot = {3{1'bx}};
    reg scan_en = 1'b0;
    reg [15:0] scan_in = {16{1'bx}};

    wire shot_ready;
    wire ref_ready;
    wire [63:0] res_data;
    wire res_valid;
    wire irq;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;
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

    // unknown or floating control outputs
    reg core_judged = 1'b0;
    reg apb_judged = 1'b0;
    integer core_samples = 0;
    integer apb_samples = 0;
    integer unknown_samples = 0;
    reg [8*12-1:0] first_name;
    realtime first_time;

    initial begin
        repeat (SETTLE_EDGES) @(posedge clk);
        core_judged = 1'b1;
    end

    initial begin
        repeat (SETTLE_EDGES) @(posedge pclk);
        apb_judged = 1'b1;
    end

    task judge;
        input [8*12-1:0] name;
        input [15:0] value;
        input wide;
        begin
            if (^value === 1'bx) begin
                if (unknown_samples == 0) begin
                    first_name = name;
                    first_time = $realtime;
                end
                if (unknown_samples < 10 && wide)
                    $display("XCHECK unknown %0s = %b at %0.3f ns", name, value, $realtime);
                else if (unknown_samples < 10)
                    $display("XCHECK unknown %0s = %b at %0.3f ns", name, value[0], $realtime);
                unknown_samples = unknown_samples + 1;
            end
        end
    endtask

    always @(negedge clk) begin
        if (core_judged) begin
            core_samples = core_samples + 1;
            judge("shot_ready", {15'd0, shot_ready}, 1'b0);
            judge("ref_ready", {15'd0, ref_ready}, 1'b0);
            judge("res_valid", {15'd0, res_valid}, 1'b0);
            judge("irq", {15'd0, irq}, 1'b0);
            judge("scan_out", scan_out, 1'b1);
        end
    end

    always @(negedge pclk) begin
        if (apb_judged) begin
            apb_samples = apb_samples + 1;
            judge("apb_pready", {15'd0, apb_pready}, 1'b0);
            judge("apb_pslverr", {15'd0, apb_pslverr}, 1'b0);
            judge("scan_out", scan_out, 1'b1);
        end
    end

    // result records taken
    integer records = 0;
    reg irq_seen = 1'b0;

    always @(negedge clk) begin
        if (res_valid === 1'b1 && res_ready === 1'b1)
            records = records + 1;
        if (irq === 1'b1)
            irq_seen = 1'b1;
    end

    // APB master, driven and sampled at the falling edge of pclk
    integer accesses = 0;
    integer errors = 0;
    integer stalled = 0;
    reg [31:0] read_value;
    reg read_error;

    task apb_access;
        input write;
        input [11:0] address;
        input [31:0] data;
        integer waited;
        begin
            @(negedge pclk);
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = write;
            apb_paddr = address;
            apb_pwdata = write ? data : {32{1'bx}};
            apb_pstrb = write ? 4'hf : 4'h0;
            apb_pprot = 3'd0;
            @(negedge pclk);
            apb_penable = 1'b1;
            waited = 0;
            @(negedge pclk);
            while (apb_pready !== 1'b1 && waited < APB_WAIT_CYCLES) begin
                waited = waited + 1;
                @(negedge pclk);
            end
            read_value = apb_prdata;
            read_error = apb_pslverr;
            accesses = accesses + 1;
            if (apb_pready !== 1'b1) begin
                $display("XCHECK no apb_pready within %0d pclk cycles, address 0x%h", APB_WAIT_CYCLES, address);
                stalled = stalled + 1;
                read_error = 1'b1;
            end
            if (read_error !== 1'b0)
                errors = errors + 1;
            @(negedge pclk);
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            apb_pwrite = 1'bx;
            apb_paddr = {12{1'bx}};
            apb_pwdata = {32{1'bx}};
            apb_pstrb = {4{1'bx}};
            apb_pprot = {3{1'bx}};
        end
    endtask

    // streams, driven and sampled at the falling edge of clk
    function [63:0] shot;
        input [17:0] x;
        input [17:0] y;
        input [9:0] width;
        input [9:0] height;
        input [5:0] dose;
        begin
            shot = {2'd0, dose, height, width, y, x};
        end
    endfunction

    task send_shots;
        input [255:0] beat;
        begin
            shot_data = beat;
            shot_valid = 1'b1;
            while (shot_ready !== 1'b1)
                @(negedge clk);
            @(negedge clk);
            shot_valid = 1'b0;
            shot_data = {256{1'bx}};
        end
    endtask

    task send_reference;
        input [127:0] beat;
        begin
            ref_data = beat;
            ref_valid = 1'b1;
            while (ref_ready !== 1'b1)
                @(negedge clk);
            @(negedge clk);
            ref_valid = 1'b0;
            ref_data = {128{1'bx}};
        end
    endtask

    // one tile of two shots, its tile end and a field trailer
    wire [63:0] null_record = 64'd0;
    wire [63:0] tile_end = {2'd1, 44'd0, 18'd0};
    wire [63:0] trailer = {2'd2, 2'd0, 28'd2, 32'h1234_5678};

    reg timed_out = 1'b0;

    task finish_run;
        begin
            if (unknown_samples != 0)
                $display("XCHECK FAIL: unknown control output in %0d samples, the first on %0s at %0.3f ns",
                         unknown_samples, first_name, first_time);
            else if (timed_out)
                $display("XCHECK FAIL: the sequence did not finish within %0d ns", WATCHDOG_NS);
            else if (stalled != 0)
                $display("XCHECK FAIL: %0d APB accesses without apb_pready", stalled);
            else
                $display("XCHECK PASS: control outputs known in %0d clk and %0d pclk samples from reset (%0d APB accesses, %0d with error, %0d result records, irq %0s)",
                         core_samples, apb_samples, accesses, errors, records, irq_seen ? "raised" : "never raised");
            $finish;
        end
    endtask

    integer beat_index;
    integer polls;
    integer waited_cycles;

    initial begin
        // reset with both clocks running, released apart and off the clock edges
        #(RESET_NS - 50.2);
        presetn = 1'b1;
        #50.5;
        rst_n = 1'b1;

        // at once, while the clearing pass runs, then until STATUS ready is set
        apb_access(1'b0, ID, 32'd0);
        polls = 0;
        read_value = 32'd0;
        while (read_value[8] !== 1'b1 && polls < READY_POLLS) begin
            apb_access(1'b0, STATUS, 32'd0);
            polls = polls + 1;
        end

        apb_access(1'b1, THRESHOLD, 32'h0000_0010);
        apb_access(1'b1, IRQ_ENABLE, 32'h0000_0007);
        apb_access(1'b1, CTRL, 32'h0000_0001);
        apb_access(1'b0, ID, 32'd0);

        @(negedge clk);
        fork
            begin
                for (beat_index = 0; beat_index < 128; beat_index = beat_index + 1)
                    send_reference({8{beat_index[15:0]}});
            end
            begin
                send_shots({null_record, null_record, shot(18'd2000, 18'd3000, 10'd1000, 10'd1000, 6'd63),
                            shot(18'd100, 18'd200, 10'd500, 10'd400, 6'd40)});
                send_shots({null_record, null_record, trailer, tile_end});
            end
        join

        waited_cycles = 0;
        while (records < 2 && waited_cycles < RECORD_WAIT_CYCLES) begin
            @(negedge clk);
            waited_cycles = waited_cycles + 1;
        end

        apb_access(1'b1, STATUS, 32'h0000_0007);
        apb_access(1'b0, STATUS, 32'd0);
        repeat (IDLE_CYCLES) @(negedge clk);

        finish_run;
    end

    initial begin
        #(WATCHDOG_NS);
        $display("XCHECK watchdog at %0d ns", WATCHDOG_NS);
        timed_out = 1'b1;
        finish_run;
    end

endmodule
