// ----------------------------------------------------------------------------
// slider_ioat.sv : Slider-IOAT address translator top level
// ----------------------------------------------------------------------------

module slider_ioat #(
    parameter int NUM_WALKS = 12
) (
    // Clocks, resets and test
    input  logic        clk,
    input  logic        rst_n,
    input  logic        por_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    // The scan inputs reach the flip-flops only once the chains are stitched
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [15:0] scan_out,

    // Channel request
    input  logic        ch_req_valid,
    output logic        ch_req_ready,
    input  logic [63:0] ch_req_vaddr,
    input  logic [15:0] ch_req_subch,
    input  logic [3:0]  ch_req_key,
    input  logic [1:0]  ch_req_access,
    input  logic [15:0] ch_req_token,
    input  logic [7:0]  ch_req_tag,
    input  logic [13:0] ch_req_par,

    // Channel response
    output logic        ch_rsp_valid,
    input  logic        ch_rsp_ready,
    output logic [63:0] ch_rsp_raddr,
    output logic [7:0]  ch_rsp_tag,
    output logic [3:0]  ch_rsp_status,
    output logic [9:0]  ch_rsp_par,

    // Memory read address
    output logic        mem_arvalid,
    input  logic        mem_arready,
    output logic [3:0]  mem_arid,
    output logic [63:0] mem_araddr,
    output logic [7:0]  mem_arlen,
    output logic [2:0]  mem_arsize,
    output logic [1:0]  mem_arburst,
    output logic [2:0]  mem_arprot,
    output logic [3:0]  mem_arcache,
    output logic [10:0] mem_arpar,

    // Memory read data
    input  logic        mem_rvalid,
    output logic        mem_rready,
    input  logic [3:0]  mem_rid,
    input  logic [63:0] mem_rdata,
    input  logic [1:0]  mem_rresp,
    input  logic        mem_rlast,
    input  logic [8:0]  mem_rpar,

    // Quiesce
    input  logic        qui_req,
    output logic        qui_ack,
    input  logic        qui_purge_valid,
    output logic        qui_purge_ready,
    input  logic [1:0]  qui_purge_op,
    input  logic [39:0] qui_purge_operand,
    input  logic [5:0]  qui_purge_par,
    output logic        qui_purge_done,

    // Configuration ring
    input  logic        ring_in_valid,
    input  logic [31:0] ring_in_data,
    input  logic [3:0]  ring_in_par,
    output logic        ring_out_valid,
    output logic [31:0] ring_out_data,
    output logic [3:0]  ring_out_par
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_reset;
    logic por_reset;
    logic ring_reset;
    logic reset;

    ioat_reset_sync u_reset_sync_core (
        .clk       (clk),
        .reset_n   (rst_n),
        .test_mode (test_mode),
        .reset     (core_reset)
    );

    ioat_reset_sync u_reset_sync_por (
        .clk       (clk),
        .reset_n   (por_n),
        .test_mode (test_mode),
        .reset     (por_reset)
    );

    ioat_reset_sync u_reset_sync_ring (
        .clk       (ring_clk),
        .reset_n   (ring_rst_n),
        .test_mode (test_mode),
        .reset     (ring_reset)
    );

    assign reset = core_reset | por_reset;

    // Scan chains are stitched after placement
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Internal nets
    // ------------------------------------------------------------------------

    // Request queue to lookup
    logic        accept_requests;
    logic        req_valid;
    logic [63:0] req_vaddr;
    logic [15:0] req_subch;
    logic [3:0]  req_key;
    logic [1:0]  req_access;
    logic [15:0] req_token;
    logic [7:0]  req_tag;
    logic        req_parity_error;
    logic        req_take;
    logic        request_queue_empty;

    // Lookup to response queue
    logic        rsp_valid;
    logic [51:0] rsp_raddr;
    logic [7:0]  rsp_tag;
    logic [3:0]  rsp_status;
    logic        rsp_release;
    logic        response_queue_empty;

    // Miss handoff and completions
    logic                 miss_valid;
    logic [3:0]           miss_walker;
    logic [63:0]          miss_vaddr;
    logic [15:0]          miss_subch;
    logic [15:0]          miss_token;
    logic [3:0]           miss_key;
    logic [1:0]           miss_access;
    logic [7:0]           miss_tag;
    logic                 cmp_valid;
    logic                 cmp_ready;
    logic [3:0]           cmp_walker;
    logic [3:0]           cmp_status;
    logic [39:0]          cmp_frame;
    logic [3:0]           cmp_acc;
    logic                 cmp_fetch_prot;
    logic                 cmp_page_prot;
    logic [63:0]          cmp_vaddr;
    logic [15:0]          cmp_subch;
    logic [15:0]          cmp_token;
    logic [3:0]           cmp_key;
    logic [1:0]           cmp_access;
    logic [7:0]           cmp_tag;
    logic [NUM_WALKS-1:0] id_outstanding;
    logic                 walkers_idle;

    // Sweeps
    logic        sweep_valid;
    logic        sweep_write;
    logic [7:0]  sweep_set;
    logic [7:0]  sweep_ways;
    logic [1:0]  sweep_kind;
    logic [39:0] sweep_operand;
    logic        sweep_match_valid;
    logic [7:0]  sweep_match_ways;
    logic        lookup_idle;
    logic        wc_sweep_start;
    logic [1:0]  wc_sweep_kind;
    logic [15:0] wc_sweep_token;
    logic        wc_sweep_busy;

    // Walk-cache access
    logic        wc_access_valid;
    logic [3:0]  wc_access_walker;
    logic [1:0]  wc_access_kind;
    logic [15:0] wc_access_token;
    logic [63:20] wc_access_vaddr;
    logic [40:0] wc_access_origin;
    logic [1:0]  wc_access_length;
    logic        wc_access_protect;
    logic        wc_result_valid;
    logic [3:0]  wc_result_walker;
    logic        wc_region_hit;
    logic [39:0] wc_region_origin;
    logic [1:0]  wc_region_length;
    logic        wc_segment_hit;
    logic [40:0] wc_segment_origin;
    logic        wc_segment_protect;

    // Ring handshake
    logic        ring_request;
    logic        ring_write;
    logic [7:0]  ring_register;
    logic [31:0] ring_write_data;
    logic        config_acknowledge;
    logic [1:0]  config_status;
    logic [31:0] config_read_data;

    // Configuration, status and events
    logic        cfg_enable;
    logic [39:0] cfg_asto;
    logic [39:0] cfg_skto;
    logic [39:0] cfg_limit;
    logic        event_hit;
    logic        event_miss;
    logic        event_exception;
    logic        err_req_parity;
    logic        err_tlb_parity;
    logic        err_multihit;
    logic        init_done;
    logic        purge_busy;
    logic        err_purge_parity;
    logic        event_walk;
    logic        err_rdata_parity;
    logic        err_rresp;
    logic        err_unexpected_beat;
    logic        err_wc_parity;

    // ------------------------------------------------------------------------
    // Request queue
    // ------------------------------------------------------------------------

    ioat_request_queue u_request_queue (
        .clk              (clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .ch_req_valid     (ch_req_valid),
        .ch_req_ready     (ch_req_ready),
        .ch_req_vaddr     (ch_req_vaddr),
        .ch_req_subch     (ch_req_subch),
        .ch_req_key       (ch_req_key),
        .ch_req_access    (ch_req_access),
        .ch_req_token     (ch_req_token),
        .ch_req_tag       (ch_req_tag),
        .ch_req_par       (ch_req_par),
        .accept_enable    (accept_requests),
        .req_valid        (req_valid),
        .req_vaddr        (req_vaddr),
        .req_subch        (req_subch),
        .req_key          (req_key),
        .req_access       (req_access),
        .req_token        (req_token),
        .req_tag          (req_tag),
        .req_parity_error (req_parity_error),
        .req_take         (req_take),
        .queue_empty      (request_queue_empty)
    );

    // ------------------------------------------------------------------------
    // Combined-translation cache
    // ------------------------------------------------------------------------

    ioat_lookup #(
        .NUM_WALKS (NUM_WALKS)
    ) u_lookup (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .req_valid         (req_valid),
        .req_vaddr         (req_vaddr),
        .req_subch         (req_subch),
        .req_key           (req_key),
        .req_access        (req_access),
        .req_token         (req_token),
        .req_tag           (req_tag),
        .req_parity_error  (req_parity_error),
        .req_take          (req_take),
        .rsp_valid         (rsp_valid),
        .rsp_raddr         (rsp_raddr),
        .rsp_tag           (rsp_tag),
        .rsp_status        (rsp_status),
        .rsp_release       (rsp_release),
        .miss_valid        (miss_valid),
        .miss_walker       (miss_walker),
        .miss_vaddr        (miss_vaddr),
        .miss_subch        (miss_subch),
        .miss_token        (miss_token),
        .miss_key          (miss_key),
        .miss_access       (miss_access),
        .miss_tag          (miss_tag),
        .cmp_valid         (cmp_valid),
        .cmp_ready         (cmp_ready),
        .cmp_walker        (cmp_walker),
        .cmp_status        (cmp_status),
        .cmp_frame         (cmp_frame),
        .cmp_acc           (cmp_acc),
        .cmp_fetch_prot    (cmp_fetch_prot),
        .cmp_page_prot     (cmp_page_prot),
        .cmp_vaddr         (cmp_vaddr),
        .cmp_subch         (cmp_subch),
        .cmp_token         (cmp_token),
        .cmp_key           (cmp_key),
        .cmp_access        (cmp_access),
        .cmp_tag           (cmp_tag),
        .id_outstanding    (id_outstanding),
        .sweep_valid       (sweep_valid),
        .sweep_write       (sweep_write),
        .sweep_set         (sweep_set),
        .sweep_ways        (sweep_ways),
        .sweep_kind        (sweep_kind),
        .sweep_operand     (sweep_operand),
        .sweep_match_valid (sweep_match_valid),
        .sweep_match_ways  (sweep_match_ways),
        .lookup_idle       (lookup_idle),
        .cfg_enable        (cfg_enable),
        .event_hit         (event_hit),
        .event_miss        (event_miss),
        .event_exception   (event_exception),
        .err_req_parity    (err_req_parity),
        .err_tlb_parity    (err_tlb_parity),
        .err_multihit      (err_multihit)
    );

    // ------------------------------------------------------------------------
    // Walk cache
    // ------------------------------------------------------------------------

    ioat_walk_cache u_walk_cache (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .wc_access_valid    (wc_access_valid),
        .wc_access_walker   (wc_access_walker),
        .wc_access_kind     (wc_access_kind),
        .wc_access_token    (wc_access_token),
        .wc_access_vaddr    (wc_access_vaddr),
        .wc_access_origin   (wc_access_origin),
        .wc_access_length   (wc_access_length),
        .wc_access_protect  (wc_access_protect),
        .wc_result_valid    (wc_result_valid),
        .wc_result_walker   (wc_result_walker),
        .wc_region_hit      (wc_region_hit),
        .wc_region_origin   (wc_region_origin),
        .wc_region_length   (wc_region_length),
        .wc_segment_hit     (wc_segment_hit),
        .wc_segment_origin  (wc_segment_origin),
        .wc_segment_protect (wc_segment_protect),
        .wc_sweep_start     (wc_sweep_start),
        .wc_sweep_kind      (wc_sweep_kind),
        .wc_sweep_token     (wc_sweep_token),
        .wc_sweep_busy      (wc_sweep_busy),
        .err_wc_parity      (err_wc_parity)
    );

    // ------------------------------------------------------------------------
    // Table walker
    // ------------------------------------------------------------------------

    ioat_table_walker #(
        .NUM_WALKS (NUM_WALKS)
    ) u_table_walker (
        .clk                 (clk),
        .reset               (reset),
        .por_reset           (por_reset),
        .scan_en             (scan_en),
        .miss_valid          (miss_valid),
        .miss_walker         (miss_walker),
        .miss_vaddr          (miss_vaddr),
        .miss_subch          (miss_subch),
        .miss_token          (miss_token),
        .miss_key            (miss_key),
        .miss_access         (miss_access),
        .miss_tag            (miss_tag),
        .cmp_valid           (cmp_valid),
        .cmp_ready           (cmp_ready),
        .cmp_walker          (cmp_walker),
        .cmp_status          (cmp_status),
        .cmp_frame           (cmp_frame),
        .cmp_acc             (cmp_acc),
        .cmp_fetch_prot      (cmp_fetch_prot),
        .cmp_page_prot       (cmp_page_prot),
        .cmp_vaddr           (cmp_vaddr),
        .cmp_subch           (cmp_subch),
        .cmp_token           (cmp_token),
        .cmp_key             (cmp_key),
        .cmp_access          (cmp_access),
        .cmp_tag             (cmp_tag),
        .id_outstanding      (id_outstanding),
        .walkers_idle        (walkers_idle),
        .cfg_asto            (cfg_asto),
        .cfg_skto            (cfg_skto),
        .cfg_limit           (cfg_limit),
        .event_walk          (event_walk),
        .err_rdata_parity    (err_rdata_parity),
        .err_rresp           (err_rresp),
        .err_unexpected_beat (err_unexpected_beat),
        .wc_access_valid     (wc_access_valid),
        .wc_access_walker    (wc_access_walker),
        .wc_access_kind      (wc_access_kind),
        .wc_access_token     (wc_access_token),
        .wc_access_vaddr     (wc_access_vaddr),
        .wc_access_origin    (wc_access_origin),
        .wc_access_length    (wc_access_length),
        .wc_access_protect   (wc_access_protect),
        .wc_result_valid     (wc_result_valid),
        .wc_result_walker    (wc_result_walker),
        .wc_region_hit       (wc_region_hit),
        .wc_region_origin    (wc_region_origin),
        .wc_region_length    (wc_region_length),
        .wc_segment_hit      (wc_segment_hit),
        .wc_segment_origin   (wc_segment_origin),
        .wc_segment_protect  (wc_segment_protect),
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
    // Purge engine
    // ------------------------------------------------------------------------

    ioat_purge u_purge (
        .clk                  (clk),
        .reset                (reset),
        .qui_req              (qui_req),
        .qui_ack              (qui_ack),
        .qui_purge_valid      (qui_purge_valid),
        .qui_purge_ready      (qui_purge_ready),
        .qui_purge_op         (qui_purge_op),
        .qui_purge_operand    (qui_purge_operand),
        .qui_purge_par        (qui_purge_par),
        .qui_purge_done       (qui_purge_done),
        .request_queue_empty  (request_queue_empty),
        .request_ready        (ch_req_ready),
        .lookup_idle          (lookup_idle),
        .walkers_idle         (walkers_idle),
        .response_queue_empty (response_queue_empty),
        .accept_requests      (accept_requests),
        .sweep_valid          (sweep_valid),
        .sweep_write          (sweep_write),
        .sweep_set            (sweep_set),
        .sweep_ways           (sweep_ways),
        .sweep_kind           (sweep_kind),
        .sweep_operand        (sweep_operand),
        .sweep_match_valid    (sweep_match_valid),
        .sweep_match_ways     (sweep_match_ways),
        .wc_sweep_start       (wc_sweep_start),
        .wc_sweep_kind        (wc_sweep_kind),
        .wc_sweep_token       (wc_sweep_token),
        .wc_sweep_busy        (wc_sweep_busy),
        .init_done            (init_done),
        .purge_busy           (purge_busy),
        .err_purge_parity     (err_purge_parity)
    );

    // ------------------------------------------------------------------------
    // Response queue
    // ------------------------------------------------------------------------

    ioat_response_queue u_response_queue (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .rsp_valid     (rsp_valid),
        .rsp_raddr     (rsp_raddr),
        .rsp_tag       (rsp_tag),
        .rsp_status    (rsp_status),
        .ch_rsp_valid  (ch_rsp_valid),
        .ch_rsp_ready  (ch_rsp_ready),
        .ch_rsp_raddr  (ch_rsp_raddr),
        .ch_rsp_tag    (ch_rsp_tag),
        .ch_rsp_status (ch_rsp_status),
        .ch_rsp_par    (ch_rsp_par),
        .rsp_release   (rsp_release),
        .queue_empty   (response_queue_empty)
    );

    // ------------------------------------------------------------------------
    // Configuration ring and registers
    // ------------------------------------------------------------------------

    ioat_ring_node u_ring_node (
        .ring_clk           (ring_clk),
        .ring_reset         (ring_reset),
        .scan_en            (scan_en),
        .ring_in_valid      (ring_in_valid),
        .ring_in_data       (ring_in_data),
        .ring_in_par        (ring_in_par),
        .ring_out_valid     (ring_out_valid),
        .ring_out_data      (ring_out_data),
        .ring_out_par       (ring_out_par),
        .ring_request       (ring_request),
        .ring_write         (ring_write),
        .ring_register      (ring_register),
        .ring_write_data    (ring_write_data),
        .config_acknowledge (config_acknowledge),
        .config_status      (config_status),
        .config_read_data   (config_read_data)
    );

    ioat_config #(
        .NUM_WALKS (NUM_WALKS)
    ) u_config (
        .clk                 (clk),
        .reset               (reset),
        .por_reset           (por_reset),
        .scan_en             (scan_en),
        .ring_request        (ring_request),
        .ring_write          (ring_write),
        .ring_register       (ring_register),
        .ring_write_data     (ring_write_data),
        .config_acknowledge  (config_acknowledge),
        .config_status       (config_status),
        .config_read_data    (config_read_data),
        .cfg_enable          (cfg_enable),
        .cfg_asto            (cfg_asto),
        .cfg_skto            (cfg_skto),
        .cfg_limit           (cfg_limit),
        .event_hit           (event_hit),
        .event_miss          (event_miss),
        .event_exception     (event_exception),
        .err_req_parity      (err_req_parity),
        .err_tlb_parity      (err_tlb_parity),
        .err_multihit        (err_multihit),
        .init_done           (init_done),
        .qui_ack             (qui_ack),
        .purge_busy          (purge_busy),
        .err_purge_parity    (err_purge_parity),
        .event_walk          (event_walk),
        .err_rdata_parity    (err_rdata_parity),
        .err_rresp           (err_rresp),
        .err_unexpected_beat (err_unexpected_beat),
        .err_wc_parity       (err_wc_parity)
    );

endmodule
