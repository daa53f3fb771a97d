`timescale 1ns/1ps

module pdv_power_top;

    pdv_tb tb ();

    reg [8*512-1:0] saif_file;
    real from_ns;
    real to_ns;

    // Without +saif the bench runs alone. With it, activity is dumped from from_ns and the run
    // stops at to_ns, so the file covers that window alone.
    initial begin
        if ($value$plusargs("saif=%s", saif_file)) begin
            if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns) || to_ns < from_ns) begin
                $display("POWER FAIL no window for %0s", saif_file);
                $finish;
            end
            $dumpfile(saif_file);
            #(from_ns);
            $dumpvars(0, tb.dut);
            #(to_ns - from_ns);
            $finish;
        end
    end

endmodule
