`timescale 1ns / 1ps

module pdv_scan_tb;

    localparam CHAINS = 16;
    localparam DEPTH = 4096;
    localparam MARGIN = 512;
    localparam HALF_PERIOD = 2.5;

    reg clk;
    reg pclk;
    reg scan_en;
    reg [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;

    wire shot_ready;
    wire ref_ready;
    wire [63:0] res_data;
    wire res_valid;
    wire irq;
    wire [31:0] apb_prdata;
    wire apb_pready;
    wire apb_pslverr;

    pdv dut (
        .clk(clk),
        .rst_n(1'b1),
        .shot_data(256'd0),
        .shot_valid(1'b0),
        .shot_ready(shot_ready),
        .ref_data(128'd0),
        .ref_valid(1'b0),
        .ref_ready(ref_ready),
        .res_data(res_data),
        .res_valid(res_valid),
        .res_ready(1'b0),
        .irq(irq),
        .pclk(pclk),
        .presetn(1'b1),
        .apb_paddr(12'd0),
        .apb_psel(1'b0),
        .apb_penable(1'b0),
        .apb_pwrite(1'b0),
        .apb_pwdata(32'd0),
        .apb_pstrb(4'd0),
        .apb_pprot(3'd0),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // chain lengths and output polarity from the netlist trace
    reg [16*CHAINS-1:0] lengths;
    reg [CHAINS-1:0] inverts;

    reg [DEPTH-1:0] sent [0:CHAINS-1];
    reg [31:0] lfsr [0:CHAINS-1];
    integer errors [0:CHAINS-1];
    integer first_error [0:CHAINS-1];
    integer length [0:CHAINS-1];
    integer longest;
    integer cycle;
    integer chain;
    integer failed;
    reg expected;

    always #HALF_PERIOD clk = ~clk;
    always #HALF_PERIOD pclk = ~pclk;

    initial begin
        clk = 1'b0;
        pclk = 1'b0;
        scan_en = 1'b1;
        scan_in = {CHAINS{1'b0}};
        failed = 0;

        if (!$value$plusargs("lengths=%h", lengths) || !$value$plusargs("inverts=%h", inverts)) begin
            $display("SCAN FAIL no chain lengths given");
            $finish;
        end

        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = lengths[16*chain +: 16];
            sent[chain] = {DEPTH{1'b0}};
            lfsr[chain] = 32'h5eed_0001 + 32'h0101_0101 * chain;
            errors[chain] = 0;
            first_error[chain] = -1;
            if (length[chain] > longest)
                longest = length[chain];
        end

        // The sample at each falling edge is taken before the next bit is driven, so a bit
        // driven at cycle n shows at scan_out at cycle n + length.
        for (cycle = 0; cycle < longest + MARGIN; cycle = cycle + 1) begin
            @(negedge clk);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (length[chain] > 0 && length[chain] <= DEPTH && cycle >= length[chain]) begin
                    expected = sent[chain][length[chain] - 1] ^ inverts[chain];
                    if (scan_out[chain] !== expected) begin
                        if (errors[chain] == 0)
                            first_error[chain] = cycle;
                        errors[chain] = errors[chain] + 1;
                    end
                end
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                sent[chain] = {sent[chain][DEPTH-2:0], lfsr[chain][0]};
                scan_in[chain] = lfsr[chain][0];
            end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] == 0 || length[chain] > DEPTH) begin
                $display("chain %0d length %0d FAIL no usable length", chain, length[chain]);
                failed = failed + 1;
            end else if (errors[chain] != 0) begin
                $display("chain %0d length %0d FAIL %0d of %0d bits wrong, first at cycle %0d",
                         chain, length[chain], errors[chain], longest + MARGIN - length[chain], first_error[chain]);
                failed = failed + 1;
            end else begin
                $display("chain %0d length %0d PASS", chain, length[chain]);
            end
        end

        // scan_out is held low once shifting stops
        @(negedge clk);
        scan_en = 1'b0;
        #1;
        if (scan_out !== {CHAINS{1'b0}}) begin
            $display("scan_out %h with scan_en low", scan_out);
            failed = failed + 1;
        end

        if (failed == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL");
        $finish;
    end

endmodule
