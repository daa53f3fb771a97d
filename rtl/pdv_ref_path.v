module pdv_ref_path (
    input clk,
    input clk_mem,
    input rst,
    input [127:0] ref_data,
    input ref_valid,
    output reg ref_ready,
    input ref_enable,
    output reg [1:0] ref_full,
    output ref_busy,
    input ref_release,
    input ref_release_buffer,
    input ref_rd_valid,
    input ref_rd_buffer,
    input [5:0] ref_rd_addr,
    output reg [255:0] ref_rd_data
);

    // credits count beats accepted and not yet released, two tiles at most
    reg [8:0] held;
    reg port_valid;
    reg [127:0] port_data;

    wire accept = ref_valid & ref_ready;
    wire [8:0] held_released = {held[8:7] - {1'b0, ref_release}, held[6:0]};
    wire [8:0] held_accepted = held_released + 9'd1;

    // ref_valid arrives late, so both outcomes are formed first and it only
    // selects between them
    wire [8:0] held_next = accept ? held_accepted : held_released;

    always @(posedge clk) begin
        if (rst) begin
            held <= 9'd0;
            ref_ready <= 1'b0;
            port_valid <= 1'b0;
        end else begin
            held <= held_next;
            ref_ready <= ref_enable & ~held_next[8];
            port_valid <= accept;
        end
    end

    always @(posedge clk) begin
        if (accept)
            port_data <= ref_data;
    end

    // pipeline east
    reg middle_valid;
    reg [127:0] middle_data;
    reg last_valid;
    reg [127:0] last_data;

    always @(posedge clk_mem) begin
        if (rst) begin
            middle_valid <= 1'b0;
            last_valid <= 1'b0;
        end else begin
            middle_valid <= port_valid;
            last_valid <= middle_valid;
        end
    end

    always @(posedge clk_mem) begin
        if (port_valid)
            middle_data <= port_data;
    end

    always @(posedge clk_mem) begin
        if (middle_valid)
            last_data <= middle_data;
    end

    assign ref_busy = port_valid | middle_valid | last_valid;

    // word assembly, beat count bit 7 selects the buffer
    reg [7:0] beat;
    reg [127:0] even_data;

    wire write_word = last_valid & beat[0];
    wire write0 = write_word & ~beat[7];
    wire write1 = write_word & beat[7];
    wire tile_done = write_word & (&beat[6:1]);

    always @(posedge clk_mem) begin
        if (rst)
            beat <= 8'd0;
        else if (last_valid)
            beat <= beat + 8'd1;
    end

    always @(posedge clk_mem) begin
        if (last_valid & ~beat[0])
            even_data <= last_data;
    end

    // tile flags run on the free clock so that a release is taken even while
    // the memory clock is stopped
    always @(posedge clk) begin
        if (rst)
            ref_full <= 2'b00;
        else begin
            if (tile_done & ~beat[7])
                ref_full[0] <= 1'b1;
            else if (ref_release & ~ref_release_buffer)
                ref_full[0] <= 1'b0;
            if (tile_done & beat[7])
                ref_full[1] <= 1'b1;
            else if (ref_release & ref_release_buffer)
                ref_full[1] <= 1'b0;
        end
    end

    // compare read
    wire read0 = ref_rd_valid & ~ref_rd_buffer;
    wire read1 = ref_rd_valid & ref_rd_buffer;
    wire [255:0] buffer0_data;
    wire [255:0] buffer1_data;
    reg read_valid;
    reg read_buffer;

    always @(posedge clk_mem) begin
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= ref_rd_valid;
    end

    always @(posedge clk_mem) begin
        if (ref_rd_valid)
            read_buffer <= ref_rd_buffer;
    end

    always @(posedge clk_mem) begin
        if (read_valid)
            ref_rd_data <= read_buffer ? buffer1_data : buffer0_data;
    end

    pdv_sram_ref u_buffer0 (
        .clk(clk_mem),
        .enable(write0 | read0),
        .write_enable(write0),
        .addr(write0 ? beat[6:1] : ref_rd_addr),
        .write_data({last_data, even_data}),
        .read_data(buffer0_data)
    );

    pdv_sram_ref u_buffer1 (
        .clk(clk_mem),
        .enable(write1 | read1),
        .write_enable(write1),
        .addr(write1 ? beat[6:1] : ref_rd_addr),
        .write_data({last_data, even_data}),
        .read_data(buffer1_data)
    );

endmodule
