// ----------------------------------------------------------------------------
// ioat_table_walker.sv : walk engines, their arbiters and the AXI master
// ----------------------------------------------------------------------------

module ioat_table_walker
    import ioat_pkg::*;
#(
    parameter int NUM_WALKS = 8
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 por_reset,
    input  logic                 scan_en,

    // Miss handoff from the lookup
    input  logic                 miss_valid,
    input  logic [3:0]           miss_walker,
    input  logic [63:0]          miss_vaddr,
    input  logic [15:0]          miss_subch,
    input  logic [15:0]          miss_token,
    input  logic [3:0]           miss_key,
    input  logic [1:0]           miss_access,
    input  logic [7:0]           miss_tag,

    // Completion to the lookup
    output logic                 cmp_valid,
    input  logic                 cmp_ready,
    output logic [3:0]           cmp_walker,
    output logic [3:0]           cmp_status,
    output logic [39:0]          cmp_frame,
    output logic [3:0]           cmp_acc,
    output logic                 cmp_fetch_prot,
    output logic                 cmp_page_prot,
    output logic [63:0]          cmp_vaddr,
    output logic [15:0]          cmp_subch,
    output logic [15:0]          cmp_token,
    output logic [3:0]           cmp_key,
    output logic [1:0]           cmp_access,
    output logic [7:0]           cmp_tag,

    // Walker state
    output logic [NUM_WALKS-1:0] id_outstanding,
    output logic                 walkers_idle,

    // Configuration and events
    input  logic [39:0]          cfg_asto,
    input  logic [39:0]          cfg_skto,
    input  logic [39:0]          cfg_limit,
    output logic                 event_walk,
    output logic                 err_rdata_parity,
    output logic                 err_rresp,
    output logic                 err_unexpected_beat,

    // Walk-cache access
    output logic                 wc_access_valid,
    output logic [3:0]           wc_access_walker,
    output logic [1:0]           wc_access_kind,
    output logic [15:0]          wc_access_token,
    output logic [63:20]         wc_access_vaddr,
    output logic [40:0]          wc_access_origin,
    output logic [1:0]           wc_access_length,
    output logic                 wc_access_protect,

    // Walk-cache result
    input  logic                 wc_result_valid,
    input  logic [3:0]           wc_result_walker,
    input  logic                 wc_region_hit,
    input  logic [39:0]          wc_region_origin,
    input  logic [1:0]           wc_region_length,
    input  logic                 wc_segment_hit,
    input  logic [40:0]          wc_segment_origin,
    input  logic                 wc_segment_protect,

    // AXI4 read port
    output logic                 mem_arvalid,
    input  logic                 mem_arready,
    output logic [3:0]           mem_arid,
    output logic [63:0]          mem_araddr,
    output logic [7:0]           mem_arlen,
    output logic [2:0]           mem_arsize,
    output logic [1:0]           mem_arburst,
    output logic [2:0]           mem_arprot,
    output logic [3:0]           mem_arcache,
    output logic [10:0]          mem_arpar,
    input  logic                 mem_rvalid,
    output logic                 mem_rready,
    input  logic [3:0]           mem_rid,
    input  logic [63:0]          mem_rdata,
    input  logic [1:0]           mem_rresp,
    input  logic                 mem_rlast,
    input  logic [8:0]           mem_rpar
);

    // ------------------------------------------------------------------------
    // Miss input register
    // ------------------------------------------------------------------------

    logic        miss_clk;
    logic        miss_valid_q;
    logic [3:0]  miss_walker_q;
    logic [63:0] miss_vaddr_q;
    logic [15:0] miss_subch_q;
    logic [15:0] miss_token_q;
    logic [3:0]  miss_key_q;
    logic [1:0]  miss_access_q;
    logic [7:0]  miss_tag_q;

    ioat_clock_gate u_gate_miss (
        .clk       (clk),
        .enable    (miss_valid),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (miss_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            miss_valid_q <= 1'b0;
        end else begin
            miss_valid_q <= miss_valid;
        end
    end

    always_ff @(posedge miss_clk) begin
        miss_walker_q <= miss_walker;
        miss_vaddr_q  <= miss_vaddr;
        miss_subch_q  <= miss_subch;
        miss_token_q  <= miss_token;
        miss_key_q    <= miss_key;
        miss_access_q <= miss_access;
        miss_tag_q    <= miss_tag;
    end

    assign event_walk = miss_valid_q;

    // ------------------------------------------------------------------------
    // Walk engines
    // ------------------------------------------------------------------------

    logic [NUM_WALKS-1:0]        engine_idle;
    logic [NUM_WALKS-1:0]        cache_request;
    logic [NUM_WALKS-1:0]        cache_grant;
    logic [NUM_WALKS-1:0][1:0]   cache_kind;
    logic [NUM_WALKS-1:0][40:0]  cache_origin;
    logic [NUM_WALKS-1:0][1:0]   cache_length;
    logic [NUM_WALKS-1:0]        cache_protect;
    logic [NUM_WALKS-1:0]        read_request;
    logic [NUM_WALKS-1:0][48:0]  read_address;
    logic [NUM_WALKS-1:0]        read_grant;
    logic [NUM_WALKS-1:0]        beat_valid;
    logic [63:0]                 beat_data;
    logic                        beat_response_error;
    logic                        beat_parity_error;
    logic [NUM_WALKS-1:0]        completion_request;
    logic [NUM_WALKS-1:0]        completion_grant;
    logic [NUM_WALKS-1:0][3:0]   completion_status;
    logic [NUM_WALKS-1:0][39:0]  completion_frame;
    logic [NUM_WALKS-1:0][3:0]   completion_acc;
    logic [NUM_WALKS-1:0]        completion_fetch_prot;
    logic [NUM_WALKS-1:0]        completion_page_prot;
    logic [NUM_WALKS-1:0][63:0]  request_vaddr;
    logic [NUM_WALKS-1:0][15:0]  request_subch;
    logic [NUM_WALKS-1:0][15:0]  request_token;
    logic [NUM_WALKS-1:0][3:0]   request_key;
    logic [NUM_WALKS-1:0][1:0]   request_access;
    logic [NUM_WALKS-1:0][7:0]   request_tag;

    for (genvar index = 0; index < NUM_WALKS; index++) begin : g_engine
        ioat_walk_engine u_engine (
            .clk                   (clk),
            .reset                 (reset),
            .scan_en               (scan_en),
            .start                 (miss_valid_q && (miss_walker_q == 4'(index))),
            .miss_vaddr            (miss_vaddr_q),
            .miss_subch            (miss_subch_q),
            .miss_token            (miss_token_q),
            .miss_key              (miss_key_q),
            .miss_access           (miss_access_q),
            .miss_tag              (miss_tag_q),
            .cfg_asto              (cfg_asto),
            .cfg_skto              (cfg_skto),
            .cfg_limit             (cfg_limit),
            .cache_request         (cache_request[index]),
            .cache_kind            (cache_kind[index]),
            .cache_grant           (cache_grant[index]),
            .cache_origin          (cache_origin[index]),
            .cache_length          (cache_length[index]),
            .cache_protect         (cache_protect[index]),
            .cache_result_valid    (wc_result_valid && (wc_result_walker == 4'(index))),
            .region_hit            (wc_region_hit),
            .region_origin         (wc_region_origin),
            .region_length         (wc_region_length),
            .segment_hit           (wc_segment_hit),
            .segment_origin        (wc_segment_origin),
            .segment_protect       (wc_segment_protect),
            .read_request          (read_request[index]),
            .read_address          (read_address[index]),
            .read_grant            (read_grant[index]),
            .beat_valid            (beat_valid[index]),
            .beat_data             (beat_data),
            .beat_response_error   (beat_response_error),
            .beat_parity_error     (beat_parity_error),
            .completion_request    (completion_request[index]),
            .completion_grant      (completion_grant[index]),
            .completion_status     (completion_status[index]),
            .completion_frame      (completion_frame[index]),
            .completion_acc        (completion_acc[index]),
            .completion_fetch_prot (completion_fetch_prot[index]),
            .completion_page_prot  (completion_page_prot[index]),
            .request_vaddr         (request_vaddr[index]),
            .request_subch         (request_subch[index]),
            .request_token         (request_token[index]),
            .request_key           (request_key[index]),
            .request_access        (request_access[index]),
            .request_tag           (request_tag[index]),
            .idle                  (engine_idle[index])
        );
    end

    // ------------------------------------------------------------------------
    // Walk-cache arbiter
    // ------------------------------------------------------------------------

    // The walk cache takes one access every cycle, so the winner is always
    // granted and the access register reloads every cycle.
    ioat_round_robin #(
        .N (NUM_WALKS)
    ) u_cache_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (cache_request),
        .advance (1'b1),
        .grant   (cache_grant)
    );

    logic [3:0]   cache_walker_selected;
    logic [1:0]   cache_kind_selected;
    logic [15:0]  cache_token_selected;
    logic [63:20] cache_vaddr_selected;
    logic [40:0]  cache_origin_selected;
    logic [1:0]   cache_length_selected;
    logic         cache_protect_selected;

    always_comb begin
        cache_walker_selected  = '0;
        cache_kind_selected    = '0;
        cache_token_selected   = '0;
        cache_vaddr_selected   = '0;
        cache_origin_selected  = '0;
        cache_length_selected  = '0;
        cache_protect_selected = '0;
        for (int index = 0; index < NUM_WALKS; index++) begin
            cache_walker_selected  |= cache_grant[index] ? 4'(index) : 4'd0;
            cache_kind_selected    |= cache_kind[index] & {2{cache_grant[index]}};
            cache_token_selected   |= request_token[index] & {16{cache_grant[index]}};
            cache_vaddr_selected   |= request_vaddr[index][63:20] & {44{cache_grant[index]}};
            cache_origin_selected  |= cache_origin[index] & {41{cache_grant[index]}};
            cache_length_selected  |= cache_length[index] & {2{cache_grant[index]}};
            cache_protect_selected |= cache_protect[index] & cache_grant[index];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            wc_access_valid <= 1'b0;
        end else begin
            wc_access_valid <= (cache_request != '0);
        end
    end

    always_ff @(posedge clk) begin
        wc_access_walker  <= cache_walker_selected;
        wc_access_kind    <= cache_kind_selected;
        wc_access_token   <= cache_token_selected;
        wc_access_vaddr   <= cache_vaddr_selected;
        wc_access_origin  <= cache_origin_selected;
        wc_access_length  <= cache_length_selected;
        wc_access_protect <= cache_protect_selected;
    end

    // ------------------------------------------------------------------------
    // AXI read master
    // ------------------------------------------------------------------------

    logic ar_pending;

    ioat_axi_read #(
        .NUM_WALKS (NUM_WALKS)
    ) u_axi (
        .clk                 (clk),
        .reset               (reset),
        .por_reset           (por_reset),
        .read_request        (read_request),
        .read_address        (read_address),
        .read_grant          (read_grant),
        .beat_valid          (beat_valid),
        .beat_data           (beat_data),
        .beat_response_error (beat_response_error),
        .beat_parity_error   (beat_parity_error),
        .id_outstanding      (id_outstanding),
        .ar_pending          (ar_pending),
        .err_rdata_parity    (err_rdata_parity),
        .err_rresp           (err_rresp),
        .err_unexpected_beat (err_unexpected_beat),
        .mem_arvalid         (mem_arvalid),
        .mem_arready         (mem_arready),
        .mem_arid            (mem_arid),
        .mem_araddr          (mem_araddr),
        .mem_arlen           (mem_arlen),
        .mem_arsize          (mem_arsize),
        .mem_arburst         (mem_arburst),
        .mem_arprot          (mem_arprot),
        .mem_arcache         (mem_arcache),
        .mem_arpar           (mem_arpar),
        .mem_rvalid          (mem_rvalid),
        .mem_rready          (mem_rready),
        .mem_rid             (mem_rid),
        .mem_rdata           (mem_rdata),
        .mem_rresp           (mem_rresp),
        .mem_rlast           (mem_rlast),
        .mem_rpar            (mem_rpar)
    );

    // ------------------------------------------------------------------------
    // Completion arbiter and output register
    // ------------------------------------------------------------------------

    logic                 completion_load;
    logic                 completion_take;
    logic [NUM_WALKS-1:0] completion_winner;
    logic                 completion_clk;

    assign completion_load  = !cmp_valid | cmp_ready;
    assign completion_take  = completion_load & (completion_request != '0);
    assign completion_grant = completion_load ? completion_winner : '0;

    ioat_round_robin #(
        .N (NUM_WALKS)
    ) u_completion_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (completion_request),
        .advance (completion_load),
        .grant   (completion_winner)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            cmp_valid <= 1'b0;
        end else if (completion_load) begin
            cmp_valid <= (completion_request != '0);
        end
    end

    ioat_clock_gate u_gate_completion (
        .clk       (clk),
        .enable    (completion_take),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (completion_clk)
    );

    logic [3:0]  completion_walker_selected;
    logic [3:0]  completion_status_selected;
    logic [39:0] completion_frame_selected;
    logic [3:0]  completion_acc_selected;
    logic        completion_fetch_prot_selected;
    logic        completion_page_prot_selected;
    logic [63:0] completion_vaddr_selected;
    logic [15:0] completion_subch_selected;
    logic [15:0] completion_token_selected;
    logic [3:0]  completion_key_selected;
    logic [1:0]  completion_access_selected;
    logic [7:0]  completion_tag_selected;

    always_comb begin
        completion_walker_selected     = '0;
        completion_status_selected     = '0;
        completion_frame_selected      = '0;
        completion_acc_selected        = '0;
        completion_fetch_prot_selected = '0;
        completion_page_prot_selected  = '0;
        completion_vaddr_selected      = '0;
        completion_subch_selected      = '0;
        completion_token_selected      = '0;
        completion_key_selected        = '0;
        completion_access_selected     = '0;
        completion_tag_selected        = '0;
        for (int index = 0; index < NUM_WALKS; index++) begin
            completion_walker_selected     |= completion_winner[index] ? 4'(index) : 4'd0;
            completion_status_selected     |= completion_status[index] & {4{completion_winner[index]}};
            completion_frame_selected      |= completion_frame[index] & {40{completion_winner[index]}};
            completion_acc_selected        |= completion_acc[index] & {4{completion_winner[index]}};
            completion_fetch_prot_selected |= completion_fetch_prot[index] & completion_winner[index];
            completion_page_prot_selected  |= completion_page_prot[index] & completion_winner[index];
            completion_vaddr_selected      |= request_vaddr[index] & {64{completion_winner[index]}};
            completion_subch_selected      |= request_subch[index] & {16{completion_winner[index]}};
            completion_token_selected      |= request_token[index] & {16{completion_winner[index]}};
            completion_key_selected        |= request_key[index] & {4{completion_winner[index]}};
            completion_access_selected     |= request_access[index] & {2{completion_winner[index]}};
            completion_tag_selected        |= request_tag[index] & {8{completion_winner[index]}};
        end
    end

    always_ff @(posedge completion_clk) begin
        cmp_walker     <= completion_walker_selected;
        cmp_status     <= completion_status_selected;
        cmp_frame      <= completion_frame_selected;
        cmp_acc        <= completion_acc_selected;
        cmp_fetch_prot <= completion_fetch_prot_selected;
        cmp_page_prot  <= completion_page_prot_selected;
        cmp_vaddr      <= completion_vaddr_selected;
        cmp_subch      <= completion_subch_selected;
        cmp_token      <= completion_token_selected;
        cmp_key        <= completion_key_selected;
        cmp_access     <= completion_access_selected;
        cmp_tag        <= completion_tag_selected;
    end

    // ------------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------------

    // A walk-cache access leaves the access register one cycle before the
    // macro takes it, and this flag is seen a cycle later still.
    always_ff @(posedge clk) begin
        if (reset) begin
            walkers_idle <= 1'b0;
        end else begin
            walkers_idle <= (engine_idle == '1) && !miss_valid_q && !cmp_valid &&
                            !wc_access_valid && !ar_pending && (id_outstanding == '0);
        end
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    // A walk goes only to an idle engine whose ID carries no read
    always_ff @(posedge clk) begin
        if (!reset && miss_valid_q) begin
            assert (miss_walker_q < 4'(NUM_WALKS));
            for (int index = 0; index < NUM_WALKS; index++) begin
                if (miss_walker_q == 4'(index)) begin
                    assert (engine_idle[index] && !id_outstanding[index]);
                end
            end
        end
    end

endmodule
