// ----------------------------------------------------------------------------
// fakeram_256x128_model.v : behavioural model of the 256x128 SRAM macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
    input              clk,
    input              ce_in,
    input              we_in,
    input      [7:0]   addr_in,
    input      [127:0] wd_in,
    output reg [127:0] rd_out
);

    reg [127:0] memory [0:255];
    integer     i;
    integer     flip_bit;
    reg         flip_armed;
    reg [255:0] written;

    // Random contents at power-up
    initial begin
        for (i = 0; i < 256; i = i + 1)
            memory[i] = {$urandom, $urandom, $urandom, $urandom};
        rd_out = {$urandom, $urandom, $urandom, $urandom};
    end

    // Fault injection for parity tests. With +sram_flip_bit=N each instance
    // stores bit N inverted in the first word written with bit 0 (valid) set
    // once every word has been written, and is exact from then on. Waiting for
    // the initialization sweep keeps writes from random pre-reset state, which
    // a two-state simulator makes definite, from spending the flip.
    initial begin
        flip_bit = 0;
        flip_armed = 1'b0;
        written = 256'b0;
        if ($value$plusargs("sram_flip_bit=%d", flip_bit))
            flip_armed = (flip_bit >= 0 && flip_bit < 128);
    end

    // A read in a write cycle returns the old word. An unknown address or
    // write enable corrupts the whole array, as the macro gives no guarantee.
    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            if ((^addr_in === 1'bx) || (we_in !== 1'b0 && we_in !== 1'b1)) begin
                for (i = 0; i < 256; i = i + 1)
                    memory[i] <= {128{1'bx}};
                rd_out <= {128{1'bx}};
            end else begin
                rd_out <= memory[addr_in];
                if (we_in)
                    written[addr_in] <= 1'b1;
                if (we_in && flip_armed && wd_in[0] && &written) begin
                    memory[addr_in] <= wd_in ^ ({127'b0, 1'b1} << flip_bit);
                    flip_armed <= 1'b0;
                end else if (we_in) begin
                    memory[addr_in] <= wd_in;
                end
            end
        end else begin
            rd_out <= {128{1'bx}};
        end
    end

endmodule
