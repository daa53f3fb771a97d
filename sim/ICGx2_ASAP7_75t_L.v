module ICGx2_ASAP7_75t_L (
    input CLK,
    input ENA,
    input SE,
    output GCLK
);

    reg open;

    // verilator lint_off LATCH
    always @(CLK or ENA or SE) begin
        if (!CLK)
            open = ENA | SE;
    end
    // verilator lint_on LATCH

    assign GCLK = CLK & open;

endmodule
