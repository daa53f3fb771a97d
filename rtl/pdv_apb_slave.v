module pdv_apb_slave (
    input pclk,
    input presetn,
    input rst_n,
    input [11:0] apb_paddr,
    input apb_psel,
    input apb_penable,
    input apb_pwrite,
    input [31:0] apb_pwdata,
    input [3:0] apb_pstrb,
    output reg [31:0] apb_prdata,
    output reg apb_pready,
    output reg apb_pslverr,
    output reg request,
    output reg [9:0] request_addr,
    output reg request_write,
    output reg [15:0] request_data,
    output reg [1:0] request_strobe,
    input acknowledge,
    input [31:0] response_data,
    input response_error,
    input core_ready
);

    wire prst;
    wire rst_n_seen;
    wire ready_seen;
    wire acknowledge_seen;

    pdv_reset_sync u_reset_sync (
        .clk(pclk),
        .rst_n(presetn),
        .rst(prst)
    );

    pdv_sync u_sync_rst_n (
        .clk(pclk),
        .d(rst_n),
        .q(rst_n_seen)
    );

    pdv_sync u_sync_ready (
        .clk(pclk),
        .d(core_ready),
        .q(ready_seen)
    );

    pdv_sync u_sync_acknowledge (
        .clk(pclk),
        .d(acknowledge),
        .q(acknowledge_seen)
    );

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] WAIT = 2'd1;
    localparam [1:0] HOLD = 2'd2;
    localparam [1:0] CHECK = 2'd3;

    reg [1:0] phase;
    reg lost;
    reg [31:0] captured_data;
    reg captured_error;

    wire core_ok = rst_n_seen & ready_seen;
    wire access = apb_psel & apb_penable & ~apb_pready;

    // A request that is still open when its access has been answered (core reset
    // while waiting, or APB reset) is left to finish on its own. No new request is
    // raised until its acknowledge has fallen, so the core performs it at most once.
    wire handshake_idle = ~request & ~acknowledge_seen;

    always @(posedge pclk) begin
        if (prst) begin
            phase <= IDLE;
            request <= 1'b0;
            lost <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
        end else begin
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
            if (request & acknowledge_seen)
                request <= 1'b0;
            case (phase)
                IDLE: begin
                    if (access & ~core_ok) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                    end else if (access & handshake_idle) begin
                        request <= 1'b1;
                        phase <= WAIT;
                    end
                end
                WAIT: begin
                    if (~core_ok) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        phase <= IDLE;
                    end else if (acknowledge_seen) begin
                        lost <= 1'b0;
                        phase <= HOLD;
                    end
                end
                // two more cycles let a core reset that follows the response reach
                // the synchronizers before the access completes
                HOLD: begin
                    lost <= ~core_ok;
                    phase <= CHECK;
                end
                default: begin
                    apb_pready <= 1'b1;
                    if (captured_error | lost | ~core_ok)
                        apb_pslverr <= 1'b1;
                    else
                        apb_prdata <= captured_data;
                    phase <= IDLE;
                end
            endcase
        end
    end

    always @(posedge pclk) begin
        if ((phase == IDLE) & access & core_ok & handshake_idle) begin
            request_addr <= apb_paddr[11:2];
            request_write <= apb_pwrite;
            request_data <= apb_pwdata[15:0];
            request_strobe <= apb_pstrb[1:0];
        end
    end

    always @(posedge pclk) begin
        if ((phase == WAIT) & acknowledge_seen) begin
            captured_data <= response_data;
            captured_error <= response_error;
        end
    end

endmodule
