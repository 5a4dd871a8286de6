// ----------------------------------------------------------------------------
// ioat_walk_cache.sv : region and segment caches with their sweeps
// ----------------------------------------------------------------------------

module ioat_walk_cache
    import ioat_pkg::*;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // Access from the table walker
    input  logic        wc_access_valid,
    input  logic [3:0]  wc_access_walker,
    input  logic [1:0]  wc_access_kind,
    input  logic [15:0] wc_access_token,
    input  logic [63:20] wc_access_vaddr,
    input  logic [40:0] wc_access_origin,
    input  logic [1:0]  wc_access_length,
    input  logic        wc_access_protect,

    // Lookup result
    output logic        wc_result_valid,
    output logic [3:0]  wc_result_walker,
    output logic        wc_region_hit,
    output logic [39:0] wc_region_origin,
    output logic [1:0]  wc_region_length,
    output logic        wc_segment_hit,
    output logic [40:0] wc_segment_origin,
    output logic        wc_segment_protect,

    // Sweeps started by the purge engine
    input  logic        wc_sweep_start,
    input  logic [1:0]  wc_sweep_kind,
    input  logic [15:0] wc_sweep_token,
    output logic        wc_sweep_busy,

    output logic        err_wc_parity
);

    localparam logic [1:0] CACHE_LOOKUP        = 2'd0;
    localparam logic [1:0] CACHE_WRITE_REGION  = 2'd1;
    localparam logic [1:0] CACHE_WRITE_SEGMENT = 2'd2;

    // Invalid words: all zeros with both parity bits set
    localparam logic [127:0] REGION_INVALID  = 128'd3 << RC_PARITY_LOW;
    localparam logic [127:0] SEGMENT_INVALID = 128'd3 << SC_PARITY_LOW;

    // ------------------------------------------------------------------------
    // Access register
    // ------------------------------------------------------------------------

    logic         access_clk;
    logic         access_valid_q;
    logic [3:0]   access_walker_q;
    logic [1:0]   access_kind_q;
    logic [15:0]  access_token_q;
    logic [63:20] access_vaddr_q;
    logic [40:0]  access_origin_q;
    logic [1:0]   access_length_q;
    logic         access_protect_q;

    ioat_clock_gate u_gate_access (
        .clk       (clk),
        .enable    (wc_access_valid),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (access_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            access_valid_q <= 1'b0;
        end else begin
            access_valid_q <= wc_access_valid;
        end
    end

    always_ff @(posedge access_clk) begin
        access_walker_q  <= wc_access_walker;
        access_kind_q    <= wc_access_kind;
        access_token_q   <= wc_access_token;
        access_vaddr_q   <= wc_access_vaddr;
        access_origin_q  <= wc_access_origin;
        access_length_q  <= wc_access_length;
        access_protect_q <= wc_access_protect;
    end

    // ------------------------------------------------------------------------
    // Sweep sequencer
    // ------------------------------------------------------------------------

    // A token sweep spends three cycles on each set: read, compare, and
    // rewrite of the matching entries. The other sweeps write a set a cycle.
    logic        sweep_active_q;
    logic        sweep_by_token_q;
    logic [15:0] sweep_token_q;
    logic [7:0]  sweep_set_q;
    logic [1:0]  sweep_phase_q;
    logic        sweep_set_done;

    assign sweep_set_done = !sweep_by_token_q || (sweep_phase_q == 2'd2);

    always_ff @(posedge clk) begin
        if (reset) begin
            sweep_active_q <= 1'b0;
        end else if (wc_sweep_start) begin
            sweep_active_q <= 1'b1;
        end else if (sweep_set_done && (sweep_set_q == 8'd255)) begin
            sweep_active_q <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (wc_sweep_start) begin
            sweep_by_token_q <= (wc_sweep_kind == SWEEP_TOKEN);
            sweep_token_q    <= wc_sweep_token;
            sweep_set_q      <= '0;
            sweep_phase_q    <= '0;
        end else if (sweep_active_q) begin
            if (sweep_set_done) begin
                sweep_set_q   <= sweep_set_q + 8'd1;
                sweep_phase_q <= '0;
            end else begin
                sweep_phase_q <= sweep_phase_q + 2'd1;
            end
        end
    end

    assign wc_sweep_busy = sweep_active_q;

    // ------------------------------------------------------------------------
    // Macro inputs
    // ------------------------------------------------------------------------

    logic         region_enable;
    logic         region_write;
    logic [7:0]   region_address;
    logic [127:0] region_write_data;
    logic [127:0] region_read_data;
    logic         segment_enable;
    logic         segment_write;
    logic [7:0]   segment_address;
    logic [127:0] segment_write_data;
    logic [127:0] segment_read_data;
    logic         purge_region_q;
    logic         purge_segment_q;

    // Entries built from the access
    logic [127:0] region_entry;
    logic [127:0] segment_entry;

    always_comb begin
        region_entry = '0;
        region_entry[RC_VALID]                     = 1'b1;
        region_entry[RC_TOKEN_LSB +: 16]           = access_token_q;
        region_entry[RC_REGION_LSB +: 33]          = access_vaddr_q[63:31];
        region_entry[RC_ORIGIN_LSB +: 40]          = access_origin_q[40:1];
        region_entry[RC_LENGTH_LSB +: 2]           = access_length_q;
        region_entry[RC_PARITY_LOW]                = ~(^region_entry[45:0]);
        region_entry[RC_PARITY_HIGH]               = ~(^region_entry[91:46]);
    end

    always_comb begin
        segment_entry = '0;
        segment_entry[SC_VALID]                    = 1'b1;
        segment_entry[SC_TOKEN_LSB +: 16]          = access_token_q;
        segment_entry[SC_SEGMENT_LSB +: 44]        = access_vaddr_q[63:20];
        segment_entry[SC_ORIGIN_LSB +: 41]         = access_origin_q;
        segment_entry[SC_PROTECT]                  = access_protect_q;
        segment_entry[SC_PARITY_LOW]               = ~(^segment_entry[51:0]);
        segment_entry[SC_PARITY_HIGH]              = ~(^segment_entry[102:52]);
    end

    // A sweep owns the macros, and an engine access meanwhile is ignored
    always_comb begin
        if (sweep_active_q) begin
            region_address     = sweep_set_q;
            segment_address    = sweep_set_q;
            region_write_data  = REGION_INVALID;
            segment_write_data = SEGMENT_INVALID;
            if (!sweep_by_token_q) begin
                region_enable  = 1'b1;
                segment_enable = 1'b1;
                region_write   = 1'b1;
                segment_write  = 1'b1;
            end else if (sweep_phase_q == 2'd0) begin
                region_enable  = 1'b1;
                segment_enable = 1'b1;
                region_write   = 1'b0;
                segment_write  = 1'b0;
            end else begin
                region_enable  = (sweep_phase_q == 2'd2) & purge_region_q;
                segment_enable = (sweep_phase_q == 2'd2) & purge_segment_q;
                region_write   = 1'b1;
                segment_write  = 1'b1;
            end
        end else begin
            region_address     = access_vaddr_q[38:31] ^ access_token_q[7:0];
            segment_address    = access_vaddr_q[27:20] ^ access_token_q[7:0];
            region_write_data  = region_entry;
            segment_write_data = segment_entry;
            region_enable      = access_valid_q & (access_kind_q != CACHE_WRITE_SEGMENT);
            segment_enable     = access_valid_q & (access_kind_q != CACHE_WRITE_REGION);
            region_write       = (access_kind_q == CACHE_WRITE_REGION);
            segment_write      = (access_kind_q == CACHE_WRITE_SEGMENT);
        end
    end

    ioat_sram_256x128 u_region_sram (
        .clk        (clk),
        .enable     (region_enable),
        .write      (region_write),
        .address    (region_address),
        .write_data (region_write_data),
        .read_data  (region_read_data)
    );

    ioat_sram_256x128 u_segment_sram (
        .clk        (clk),
        .enable     (segment_enable),
        .write      (segment_write),
        .address    (segment_address),
        .write_data (segment_write_data),
        .read_data  (segment_read_data)
    );

    // ------------------------------------------------------------------------
    // Read stage
    // ------------------------------------------------------------------------

    // Tag of the read in the macros. A sweep read compares the sweep token.
    logic         lookup_q;
    logic         sweep_read_q;
    logic [3:0]   read_walker_q;
    logic [15:0]  read_token_q;
    logic [63:20] read_vaddr_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            lookup_q     <= 1'b0;
            sweep_read_q <= 1'b0;
        end else begin
            lookup_q     <= !sweep_active_q & access_valid_q & (access_kind_q == CACHE_LOOKUP);
            sweep_read_q <= sweep_active_q & sweep_by_token_q & (sweep_phase_q == 2'd0);
        end
    end

    always_ff @(posedge clk) begin
        read_walker_q <= access_walker_q;
        read_token_q  <= sweep_active_q ? sweep_token_q : access_token_q;
        read_vaddr_q  <= access_vaddr_q;
    end

    logic region_parity_good;
    logic region_token_match;
    logic region_match;
    logic segment_parity_good;
    logic segment_token_match;
    logic segment_match;

    assign region_parity_good  = (^{region_read_data[45:0], region_read_data[RC_PARITY_LOW]}) &
                                 (^{region_read_data[91:46], region_read_data[RC_PARITY_HIGH]});
    assign region_token_match  = (region_read_data[RC_TOKEN_LSB +: 16] == read_token_q);
    assign region_match        = region_read_data[RC_VALID] & region_token_match &
                                 (region_read_data[RC_REGION_LSB +: 33] == read_vaddr_q[63:31]);

    assign segment_parity_good = (^{segment_read_data[51:0], segment_read_data[SC_PARITY_LOW]}) &
                                 (^{segment_read_data[102:52], segment_read_data[SC_PARITY_HIGH]});
    assign segment_token_match = (segment_read_data[SC_TOKEN_LSB +: 16] == read_token_q);
    assign segment_match       = segment_read_data[SC_VALID] & segment_token_match &
                                 (segment_read_data[SC_SEGMENT_LSB +: 44] == read_vaddr_q[63:20]);

    always_ff @(posedge clk) begin
        if (reset) begin
            wc_result_valid <= 1'b0;
            err_wc_parity   <= 1'b0;
        end else begin
            wc_result_valid <= lookup_q;
            err_wc_parity   <= (lookup_q | sweep_read_q) & !(region_parity_good & segment_parity_good);
        end
    end

    // An entry with bad parity is a miss, and a token sweep removes it
    always_ff @(posedge clk) begin
        wc_result_walker   <= read_walker_q;
        wc_region_hit      <= region_parity_good & region_match;
        wc_region_origin   <= region_read_data[RC_ORIGIN_LSB +: 40];
        wc_region_length   <= region_read_data[RC_LENGTH_LSB +: 2];
        wc_segment_hit     <= segment_parity_good & segment_match;
        wc_segment_origin  <= segment_read_data[SC_ORIGIN_LSB +: 41];
        wc_segment_protect <= segment_read_data[SC_PROTECT];
        purge_region_q     <= !region_parity_good | (region_read_data[RC_VALID] & region_token_match);
        purge_segment_q    <= !segment_parity_good | (segment_read_data[SC_VALID] & segment_token_match);
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    // Sweeps run only while the walkers are idle
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(access_valid_q && sweep_active_q));
        end
    end

endmodule
