// ----------------------------------------------------------------------------
// ioat_lookup.sv : combined-translation cache pipeline and walk bookkeeping
// ----------------------------------------------------------------------------

module ioat_lookup
    import ioat_pkg::*;
#(
    parameter int NUM_WALKS      = 8,
    parameter int RESPONSE_SLOTS = 9
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,

    // Request queue
    input  logic                 req_valid,
    input  logic [63:0]          req_vaddr,
    input  logic [15:0]          req_subch,
    input  logic [3:0]           req_key,
    input  logic [1:0]           req_access,
    input  logic [15:0]          req_token,
    input  logic [7:0]           req_tag,
    input  logic                 req_parity_error,
    output logic                 req_take,

    // Response queue
    output logic                 rsp_valid,
    output logic [51:0]          rsp_raddr,
    output logic [7:0]           rsp_tag,
    output logic [3:0]           rsp_status,
    input  logic                 rsp_release,

    // Miss handoff to the table walker
    output logic                 miss_valid,
    output logic [3:0]           miss_walker,
    output logic [63:0]          miss_vaddr,
    output logic [15:0]          miss_subch,
    output logic [15:0]          miss_token,
    output logic [3:0]           miss_key,
    output logic [1:0]           miss_access,
    output logic [7:0]           miss_tag,

    // Completions from the table walker
    input  logic                 cmp_valid,
    output logic                 cmp_ready,
    input  logic [3:0]           cmp_walker,
    input  logic [3:0]           cmp_status,
    input  logic [39:0]          cmp_frame,
    input  logic [3:0]           cmp_acc,
    input  logic                 cmp_fetch_prot,
    input  logic                 cmp_page_prot,
    input  logic [63:0]          cmp_vaddr,
    input  logic [15:0]          cmp_subch,
    input  logic [15:0]          cmp_token,
    input  logic [3:0]           cmp_key,
    input  logic [1:0]           cmp_access,
    input  logic [7:0]           cmp_tag,
    input  logic [NUM_WALKS-1:0] id_outstanding,

    // Sweep operations of the purge engine
    input  logic                 sweep_valid,
    input  logic                 sweep_write,
    input  logic [7:0]           sweep_set,
    input  logic [7:0]           sweep_ways,
    input  logic [1:0]           sweep_kind,
    input  logic [39:0]          sweep_operand,
    output logic                 sweep_match_valid,
    output logic [7:0]           sweep_match_ways,
    output logic                 lookup_idle,

    // Configuration and events
    input  logic                 cfg_enable,
    output logic                 event_hit,
    output logic                 event_miss,
    output logic                 event_exception,
    output logic                 err_req_parity,
    output logic                 err_tlb_parity,
    output logic                 err_multihit
);

    localparam int WAYS          = 8;
    localparam int REPLAY_SLOTS  = 8;
    localparam int SLOT_BITS     = 3;
    localparam int CREDIT_BITS   = 4;
    localparam int REPLAY_BITS   = 4;
    localparam int REQUEST_WIDTH = 110;

    // ------------------------------------------------------------------------
    // Completion slot
    // ------------------------------------------------------------------------

    logic        completion_valid;
    logic        completion_accept;
    logic        completion_next;
    logic        grant_completion;

    logic [3:0]  completion_walker;
    logic [3:0]  completion_status;
    logic [39:0] completion_frame;
    logic [3:0]  completion_acc;
    logic        completion_fetch_prot;
    logic        completion_page_prot;
    logic [63:0] completion_vaddr;
    logic [15:0] completion_subch;
    logic [15:0] completion_token;
    logic [3:0]  completion_key;
    logic [1:0]  completion_access;
    logic [7:0]  completion_tag;

    // The fill way is read from the walker table as the completion arrives and
    // kept one-hot, which takes the table read and the decode off the issue
    // path to the SRAM enables.
    logic [WAYS-1:0] completion_victim;
    logic [WAYS-1:0] victim_onehot;
    logic [2:0]      victim_of_completion;

    always_comb begin
        victim_onehot = '0;
        victim_onehot[victim_of_completion] = 1'b1;
    end

    assign completion_accept = cmp_valid & cmp_ready;
    assign completion_next   = completion_accept | (completion_valid & ~grant_completion);

    always_ff @(posedge clk) begin
        if (reset) begin
            completion_valid <= 1'b0;
            cmp_ready        <= 1'b0;
        end else begin
            completion_valid <= completion_next;
            cmp_ready        <= ~completion_next;
        end
    end

    logic completion_clk;

    ioat_clock_gate u_gate_completion (
        .clk       (clk),
        .enable    (completion_accept),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (completion_clk)
    );

    always_ff @(posedge completion_clk) begin
        completion_walker     <= cmp_walker;
        completion_victim     <= victim_onehot;
        completion_status     <= cmp_status;
        completion_frame      <= cmp_frame;
        completion_acc        <= cmp_acc;
        completion_fetch_prot <= cmp_fetch_prot;
        completion_page_prot  <= cmp_page_prot;
        completion_vaddr      <= cmp_vaddr;
        completion_subch      <= cmp_subch;
        completion_token      <= cmp_token;
        completion_key        <= cmp_key;
        completion_access     <= cmp_access;
        completion_tag        <= cmp_tag;
    end

    // ------------------------------------------------------------------------
    // Credits
    // ------------------------------------------------------------------------

    // Response credits count the free response-queue slots, less one for
    // every response-producing operation already issued. Replay credits do
    // the same for the replay buffer and the new requests in stages A to S.
    logic [CREDIT_BITS-1:0] response_credit;
    logic [REPLAY_BITS-1:0] replay_credit;
    logic                   response_credit_ok;
    logic                   replay_credit_ok;

    assign response_credit_ok = (response_credit != '0);
    assign replay_credit_ok   = (replay_credit != '0);

    // ------------------------------------------------------------------------
    // Stage A: issue arbiter
    // ------------------------------------------------------------------------

    logic                     replay_ready_any;
    logic [SLOT_BITS-1:0]     replay_issue_slot;
    logic [REQUEST_WIDTH-1:0] replay_issue_payload;

    logic grant_sweep;
    logic grant_replay;
    logic grant_new;
    logic grant_response;

    assign grant_sweep      = sweep_valid;
    assign grant_completion = ~sweep_valid & completion_valid & response_credit_ok;
    assign grant_replay     = ~sweep_valid & ~completion_valid & replay_ready_any & response_credit_ok;
    assign grant_new        = ~sweep_valid & ~completion_valid & ~replay_ready_any & req_valid
                            & response_credit_ok & replay_credit_ok;
    assign grant_response   = grant_completion | grant_replay | grant_new;

    assign req_take = grant_new;

    // Operand select by source presence alone, off the credit path
    logic [63:0] issue_vaddr;
    logic [15:0] issue_subch;
    logic [15:0] issue_token;
    logic [3:0]  issue_key;
    logic [1:0]  issue_access;
    logic [7:0]  issue_tag;

    always_comb begin
        if (sweep_valid) begin
            issue_vaddr        = '0;
            issue_vaddr[19:12] = sweep_set;
            issue_subch        = sweep_operand[15:0];
            issue_token        = sweep_operand[15:0];
            issue_key          = '0;
            issue_access       = '0;
            issue_tag          = '0;
        end else if (completion_valid) begin
            issue_vaddr  = completion_vaddr;
            issue_subch  = completion_subch;
            issue_token  = completion_token;
            issue_key    = completion_key;
            issue_access = completion_access;
            issue_tag    = completion_tag;
        end else if (replay_ready_any) begin
            {issue_vaddr, issue_subch, issue_token, issue_key, issue_access, issue_tag} = replay_issue_payload;
        end else begin
            issue_vaddr  = req_vaddr;
            issue_subch  = req_subch;
            issue_token  = req_token;
            issue_key    = req_key;
            issue_access = req_access;
            issue_tag    = req_tag;
        end
    end

    // Compare fields per operation
    logic use_token;
    logic use_vpage;
    logic use_subch;
    logic use_frame;

    always_comb begin
        use_token = 1'b1;
        use_vpage = 1'b1;
        use_subch = 1'b1;
        use_frame = 1'b0;
        if (sweep_valid) begin
            use_token = (sweep_kind == PURGE_ADDRESS_SPACE);
            use_vpage = 1'b0;
            use_subch = (sweep_kind == PURGE_SUBCHANNEL);
            use_frame = (sweep_kind == PURGE_FRAME);
        end
    end

    // Fill entry with its parity
    logic [122:0] fill_payload;
    logic [1:0]   fill_parity;

    always_comb begin
        fill_payload                        = '0;
        fill_payload[TLB_VALID]             = 1'b1;
        fill_payload[TLB_TOKEN_LSB +: 16]   = completion_token;
        fill_payload[TLB_VPAGE_LSB +: 44]   = completion_vaddr[63:20];
        fill_payload[TLB_SUBCH_LSB +: 16]   = completion_subch;
        fill_payload[TLB_FRAME_LSB +: 40]   = completion_frame;
        fill_payload[TLB_ACC_LSB +: 4]      = completion_acc;
        fill_payload[TLB_FETCH_PROT]        = completion_fetch_prot;
        fill_payload[TLB_PAGE_PROT]         = completion_page_prot;
    end

    assign fill_parity[0] = ~(^fill_payload[61:0]);
    assign fill_parity[1] = ~(^fill_payload[122:62]);

    // Way enables and writes
    logic [WAYS-1:0] issue_enable;
    logic [WAYS-1:0] issue_write;

    always_comb begin
        issue_enable = '0;
        issue_write  = '0;
        if (grant_sweep) begin
            if (sweep_write) begin
                issue_enable = sweep_ways;
                issue_write  = sweep_ways;
            end else begin
                issue_enable = '1;
            end
        end else if (grant_completion) begin
            if (completion_status == STATUS_TRANSLATED) begin
                issue_enable = completion_victim;
                issue_write  = completion_victim;
            end
        end else if (grant_replay | grant_new) begin
            issue_enable = '1;
        end
    end

    // ------------------------------------------------------------------------
    // Lookup register (drives the SRAMs)
    // ------------------------------------------------------------------------

    logic                 a_new;
    logic                 a_replay;
    logic                 a_completion;
    logic                 a_sweep_read;
    logic [WAYS-1:0]      a_enable;
    logic [WAYS-1:0]      a_write;
    logic                 a_invalid_word;
    logic [1:0]           a_fill_parity;
    logic [63:0]          a_vaddr;
    logic [15:0]          a_subch;
    logic [15:0]          a_token;
    logic [3:0]           a_key;
    logic [1:0]           a_access;
    logic [7:0]           a_tag;
    logic                 a_parity_error;
    logic [SLOT_BITS-1:0] a_slot;
    logic [3:0]           a_walker;
    logic [3:0]           a_status;
    logic [39:0]          a_frame;
    logic [3:0]           a_acc;
    logic                 a_fetch_prot;
    logic                 a_page_prot;
    logic                 a_use_token;
    logic                 a_use_vpage;
    logic                 a_use_subch;
    logic                 a_use_frame;

    always_ff @(posedge clk) begin
        if (reset) begin
            a_new        <= 1'b0;
            a_replay     <= 1'b0;
            a_completion <= 1'b0;
            a_sweep_read <= 1'b0;
            a_enable     <= '0;
            a_write      <= '0;
        end else begin
            a_new        <= grant_new;
            a_replay     <= grant_replay;
            a_completion <= grant_completion;
            a_sweep_read <= grant_sweep & ~sweep_write;
            a_enable     <= issue_enable;
            a_write      <= issue_write;
        end
    end

    always_ff @(posedge clk) begin
        a_invalid_word <= sweep_valid;
        a_fill_parity  <= fill_parity;
        a_vaddr        <= issue_vaddr;
        a_subch        <= issue_subch;
        a_token        <= issue_token;
        a_key          <= issue_key;
        a_access       <= issue_access;
        a_tag          <= issue_tag;
        a_parity_error <= ~sweep_valid & ~completion_valid & ~replay_ready_any & req_parity_error;
        a_slot         <= replay_issue_slot;
        a_walker       <= completion_walker;
        a_status       <= completion_status;
        a_frame        <= sweep_valid ? sweep_operand : completion_frame;
        a_acc          <= completion_acc;
        a_fetch_prot   <= completion_fetch_prot;
        a_page_prot    <= completion_page_prot;
        a_use_token    <= use_token;
        a_use_vpage    <= use_vpage;
        a_use_subch    <= use_subch;
        a_use_frame    <= use_frame;
    end

    // Write data: a fill entry, or an invalid word with good parity
    logic [127:0] write_word;

    always_comb begin
        write_word                      = '0;
        write_word[TLB_PARITY_LOW]      = 1'b1;
        write_word[TLB_PARITY_HIGH]     = 1'b1;
        if (!a_invalid_word) begin
            write_word[TLB_VALID]           = 1'b1;
            write_word[TLB_TOKEN_LSB +: 16] = a_token;
            write_word[TLB_VPAGE_LSB +: 44] = a_vaddr[63:20];
            write_word[TLB_SUBCH_LSB +: 16] = a_subch;
            write_word[TLB_FRAME_LSB +: 40] = a_frame;
            write_word[TLB_ACC_LSB +: 4]    = a_acc;
            write_word[TLB_FETCH_PROT]      = a_fetch_prot;
            write_word[TLB_PAGE_PROT]       = a_page_prot;
            write_word[TLB_PARITY_LOW]      = a_fill_parity[0];
            write_word[TLB_PARITY_HIGH]     = a_fill_parity[1];
        end
    end

    // ------------------------------------------------------------------------
    // SRAM stage register
    // ------------------------------------------------------------------------

    logic                 m_new;
    logic                 m_replay;
    logic                 m_completion;
    logic                 m_sweep_read;
    logic [63:0]          m_vaddr;
    logic [15:0]          m_subch;
    logic [15:0]          m_token;
    logic [3:0]           m_key;
    logic [1:0]           m_access;
    logic [7:0]           m_tag;
    logic                 m_parity_error;
    logic [SLOT_BITS-1:0] m_slot;
    logic [3:0]           m_walker;
    logic [3:0]           m_status;
    logic [39:0]          m_frame;
    logic [3:0]           m_acc;
    logic                 m_fetch_prot;
    logic                 m_page_prot;
    logic                 m_use_token;
    logic                 m_use_vpage;
    logic                 m_use_subch;
    logic                 m_use_frame;

    always_ff @(posedge clk) begin
        if (reset) begin
            m_new        <= 1'b0;
            m_replay     <= 1'b0;
            m_completion <= 1'b0;
            m_sweep_read <= 1'b0;
        end else begin
            m_new        <= a_new;
            m_replay     <= a_replay;
            m_completion <= a_completion;
            m_sweep_read <= a_sweep_read;
        end
    end

    always_ff @(posedge clk) begin
        m_vaddr        <= a_vaddr;
        m_subch        <= a_subch;
        m_token        <= a_token;
        m_key          <= a_key;
        m_access       <= a_access;
        m_tag          <= a_tag;
        m_parity_error <= a_parity_error;
        m_slot         <= a_slot;
        m_walker       <= a_walker;
        m_status       <= a_status;
        m_frame        <= a_frame;
        m_acc          <= a_acc;
        m_fetch_prot   <= a_fetch_prot;
        m_page_prot    <= a_page_prot;
        m_use_token    <= a_use_token;
        m_use_vpage    <= a_use_vpage;
        m_use_subch    <= a_use_subch;
        m_use_frame    <= a_use_frame;
    end

    // ------------------------------------------------------------------------
    // Way slices (stage R)
    // ------------------------------------------------------------------------

    logic [WAYS-1:0] way_hit;
    logic [WAYS-1:0] way_free;
    logic [WAYS-1:0] way_parity_error;
    logic [39:0]     way_frame [WAYS];
    logic [3:0]      way_acc   [WAYS];
    logic [WAYS-1:0] way_fetch_prot;
    logic [WAYS-1:0] way_page_prot;

    for (genvar w = 0; w < WAYS; w++) begin : g_way
        ioat_way_slice u_way (
            .clk             (clk),
            .reset           (reset),
            .sram_enable     (a_enable[w]),
            .sram_write      (a_write[w]),
            .sram_address    (a_vaddr[19:12]),
            .sram_write_data (write_word),
            .key_token       (m_token),
            .key_vpage       (m_vaddr[63:20]),
            .key_subch       (m_subch),
            .key_frame       (m_frame),
            .use_token       (m_use_token),
            .use_vpage       (m_use_vpage),
            .use_subch       (m_use_subch),
            .use_frame       (m_use_frame),
            .ignore_parity   (m_sweep_read),
            .hit             (way_hit[w]),
            .free            (way_free[w]),
            .parity_error    (way_parity_error[w]),
            .hit_frame       (way_frame[w]),
            .hit_acc         (way_acc[w]),
            .hit_fetch_prot  (way_fetch_prot[w]),
            .hit_page_prot   (way_page_prot[w])
        );
    end

    // ------------------------------------------------------------------------
    // Stage R: walker compare against the registered table
    // ------------------------------------------------------------------------

    logic [NUM_WALKS-1:0] walker_busy;
    logic [NUM_WALKS-1:0] walker_compare_hit;

    logic                 r_new;
    logic                 r_replay;
    logic                 r_completion;
    logic                 r_sweep_read;
    logic [63:0]          r_vaddr;
    logic [15:0]          r_subch;
    logic [15:0]          r_token;
    logic [3:0]           r_key;
    logic [1:0]           r_access;
    logic [7:0]           r_tag;
    logic                 r_parity_error;
    logic [SLOT_BITS-1:0] r_slot;
    logic [3:0]           r_walker;
    logic [3:0]           r_status;
    logic [39:0]          r_cmp_frame;
    logic [3:0]           r_cmp_acc;
    logic                 r_cmp_fetch_prot;
    logic                 r_cmp_page_prot;
    logic                 r_key_zero;
    logic [NUM_WALKS-1:0] r_walker_hit;
    logic                 r_same_as_previous;

    // The previous operation may allocate a walker at the edge that ends this
    // stage, after the table was read. Its key is compared here so that
    // stage S can add that one allocation to the registered compare.
    logic same_as_previous;

    assign same_as_previous = (m_token == r_token)
                            & (m_subch == r_subch)
                            & (m_vaddr[63:12] == r_vaddr[63:12]);

    always_ff @(posedge clk) begin
        if (reset) begin
            r_new        <= 1'b0;
            r_replay     <= 1'b0;
            r_completion <= 1'b0;
            r_sweep_read <= 1'b0;
        end else begin
            r_new        <= m_new;
            r_replay     <= m_replay;
            r_completion <= m_completion;
            r_sweep_read <= m_sweep_read;
        end
    end

    always_ff @(posedge clk) begin
        r_vaddr            <= m_vaddr;
        r_subch            <= m_subch;
        r_token            <= m_token;
        r_key              <= m_key;
        r_access           <= m_access;
        r_tag              <= m_tag;
        r_parity_error     <= m_parity_error;
        r_slot             <= m_slot;
        r_walker           <= m_walker;
        r_status           <= m_status;
        r_cmp_frame        <= m_frame & {40{m_completion}};
        r_cmp_acc          <= m_acc & {4{m_completion}};
        r_cmp_fetch_prot   <= m_fetch_prot & m_completion;
        r_cmp_page_prot    <= m_page_prot & m_completion;
        r_key_zero         <= (m_key == 4'd0);
        r_walker_hit       <= walker_compare_hit;
        r_same_as_previous <= same_as_previous;
    end

    // ------------------------------------------------------------------------
    // Stage S: merge, checks and status
    // ------------------------------------------------------------------------

    logic        r_lookup;
    logic        hit_any;
    logic        hit_multiple;
    logic [39:0] merged_frame;
    logic [3:0]  merged_acc;
    logic        merged_fetch_prot;
    logic        merged_page_prot;

    assign r_lookup = r_new | r_replay;

    // A completion reads no way, so its translation joins the OR merge
    always_comb begin
        merged_frame      = r_cmp_frame;
        merged_acc        = r_cmp_acc;
        merged_fetch_prot = r_cmp_fetch_prot;
        merged_page_prot  = r_cmp_page_prot;
        for (int w = 0; w < WAYS; w++) begin
            merged_frame      = merged_frame | way_frame[w];
            merged_acc        = merged_acc | way_acc[w];
            merged_fetch_prot = merged_fetch_prot | way_fetch_prot[w];
            merged_page_prot  = merged_page_prot | way_page_prot[w];
        end
    end

    // Two or more hits, as a balanced tree
    logic [3:0] pair_any;
    logic [3:0] pair_two;
    logic [1:0] quad_any;
    logic [1:0] quad_two;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            pair_any[p] = way_hit[2*p] | way_hit[2*p+1];
            pair_two[p] = way_hit[2*p] & way_hit[2*p+1];
        end
        for (int q = 0; q < 2; q++) begin
            quad_any[q] = pair_any[2*q] | pair_any[2*q+1];
            quad_two[q] = pair_two[2*q] | pair_two[2*q+1] | (pair_any[2*q] & pair_any[2*q+1]);
        end
    end

    assign hit_any      = quad_any[0] | quad_any[1];
    assign hit_multiple = quad_two[0] | quad_two[1] | (quad_any[0] & quad_any[1]);

    // Key and protection check
    logic key_matches;
    logic store;
    logic checked;
    logic page_protected;
    logic key_protected;

    assign key_matches    = r_key_zero | (r_key == merged_acc);
    assign store          = r_access[0];
    assign checked        = ~r_access[1];
    assign page_protected = checked & store & merged_page_prot;
    assign key_protected  = checked & ~key_matches & (store | merged_fetch_prot);

    logic       miss;
    logic       response_now;
    logic [3:0] status;

    assign miss         = r_lookup & ~r_parity_error & cfg_enable & ~hit_any;
    assign response_now = r_completion | (r_lookup & ~miss);

    always_comb begin
        if (r_parity_error) begin
            status = STATUS_REQUEST_PARITY;
        end else if (!cfg_enable) begin
            status = STATUS_DISABLED;
        end else if (r_lookup & hit_multiple) begin
            status = STATUS_CACHE_ERROR;
        end else if (r_completion & (r_status != STATUS_TRANSLATED)) begin
            status = r_status;
        end else if (page_protected) begin
            status = STATUS_PAGE_PROTECTION;
        end else if (key_protected) begin
            status = STATUS_KEY_PROTECTION;
        end else begin
            status = STATUS_TRANSLATED;
        end
    end

    // ------------------------------------------------------------------------
    // Stage S: walker match and allocation
    // ------------------------------------------------------------------------

    logic [NUM_WALKS-1:0] allocated_last;
    logic [NUM_WALKS-1:0] walker_match;
    logic [NUM_WALKS-1:0] walker_free;
    logic [NUM_WALKS-1:0] first_free_walker;
    logic [3:0]           first_free_index;
    logic [3:0]           match_index;
    logic                 match_any;
    logic                 free_any;

    // The registered compare needs no second look at the match bits: a match
    // bit is cleared only by a completion in the SRAM stage register, and no
    // completion was there while this operation was compared.
    assign walker_match = r_walker_hit
                        | (allocated_last & {NUM_WALKS{r_same_as_previous}});
    assign walker_free  = ~walker_busy & ~id_outstanding;
    assign match_any    = |walker_match;
    assign free_any     = |walker_free;

    always_comb begin
        first_free_walker = '0;
        first_free_index  = '0;
        for (int w = NUM_WALKS - 1; w >= 0; w--) begin
            if (walker_free[w]) begin
                first_free_walker    = '0;
                first_free_walker[w] = 1'b1;
                first_free_index     = 4'(w);
            end
        end
    end

    always_comb begin
        match_index = '0;
        for (int w = 0; w < NUM_WALKS; w++) begin
            if (walker_match[w]) begin
                match_index = match_index | 4'(w);
            end
        end
    end

    logic park_on_walker;
    logic park_any;
    logic allocate;

    assign park_on_walker = miss & match_any;
    assign allocate       = miss & ~match_any & free_any;
    assign park_any       = miss & ~match_any & ~free_any;

    // Victim: lowest free way of the set as read, else the round robin
    logic [2:0] victim_counter;
    logic [2:0] victim;

    always_comb begin
        victim = victim_counter;
        for (int w = WAYS - 1; w >= 0; w--) begin
            if (way_free[w]) begin
                victim = 3'(w);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            victim_counter <= '0;
        end else if (allocate) begin
            victim_counter <= victim_counter + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            allocated_last <= '0;
        end else begin
            allocated_last <= first_free_walker & {NUM_WALKS{allocate}};
        end
    end

    // ------------------------------------------------------------------------
    // Response register (stage P)
    // ------------------------------------------------------------------------

    logic                 s_new;
    logic                 s_replay;
    logic                 s_completion;
    logic                 s_parked;
    logic                 s_response;
    logic [SLOT_BITS-1:0] s_slot;
    logic [3:0]           s_walker;
    logic [39:0]          s_frame;
    logic [3:0]           s_status;
    logic                 s_translated;

    always_ff @(posedge clk) begin
        if (reset) begin
            s_new        <= 1'b0;
            s_replay     <= 1'b0;
            s_completion <= 1'b0;
            s_parked     <= 1'b0;
            s_response   <= 1'b0;
        end else begin
            s_new        <= r_new;
            s_replay     <= r_replay;
            s_completion <= r_completion;
            s_parked     <= park_on_walker | park_any;
            s_response   <= response_now;
        end
    end

    always_ff @(posedge clk) begin
        s_slot       <= r_slot;
        s_walker     <= r_walker;
        s_frame      <= merged_frame;
        s_status     <= status;
        s_translated <= (status == STATUS_TRANSLATED);
    end

    assign rsp_valid  = s_response;
    // The page offset and the tag are the miss registers' copies of stage R,
    // loaded on every cycle like the rest of stage S
    assign rsp_raddr  = {s_frame, miss_vaddr[11:0]} & {52{s_translated}};
    assign rsp_tag    = miss_tag;
    assign rsp_status = s_status;

    // ------------------------------------------------------------------------
    // Walker table
    // ------------------------------------------------------------------------

    ioat_walker_table #(
        .NUM_WALKS (NUM_WALKS)
    ) u_walker_table (
        .clk                (clk),
        .reset              (reset),
        .scan_en            (scan_en),
        .compare_token      (m_token),
        .compare_subch      (m_subch),
        .compare_page       (m_vaddr[63:12]),
        .compare_hit        (walker_compare_hit),
        .write_enable       (r_lookup),
        .write_walker       (first_free_walker),
        .allocate           (allocate),
        .write_token        (r_token),
        .write_subch        (r_subch),
        .write_page         (r_vaddr[63:12]),
        .write_victim       (victim),
        .match_clear        (m_completion),
        .match_clear_walker (m_walker),
        .busy_clear         (s_completion),
        .busy_clear_walker  (s_walker),
        .read_walker        (cmp_walker),
        .read_victim        (victim_of_completion),
        .busy               (walker_busy)
    );

    // ------------------------------------------------------------------------
    // Replay buffer
    // ------------------------------------------------------------------------

    // A walk's outstanding-read flag that falls frees a walker without a
    // completion, so it wakes the requests parked for any walker as well.
    logic [NUM_WALKS-1:0] id_outstanding_last;
    logic                 flag_fell;

    always_ff @(posedge clk) begin
        if (reset) begin
            id_outstanding_last <= '0;
        end else begin
            id_outstanding_last <= id_outstanding;
        end
    end

    assign flag_fell = |(id_outstanding_last & ~id_outstanding);

    logic wake_any;
    logic park_ready;
    logic replay_empty;

    // A request parking for any walker in a wake-up cycle is ready at once.
    // One parking on a walker never meets that walker's wake-up, because the
    // match bit is cleared two cycles before the completion leaves stage P.
    assign wake_any   = s_completion | flag_fell;
    assign park_ready = park_any & wake_any;

    ioat_replay_buffer #(
        .SLOTS     (REPLAY_SLOTS),
        .WIDTH     (REQUEST_WIDTH),
        .SLOT_BITS (SLOT_BITS)
    ) u_replay_buffer (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .ready_any         (replay_ready_any),
        .issue_slot        (replay_issue_slot),
        .issue_payload     (replay_issue_payload),
        .issue             (grant_replay),
        .write_enable      (r_new),
        .write_payload     ({r_vaddr, r_subch, r_token, r_key, r_access, r_tag}),
        .park_new          (r_new & (park_on_walker | park_any)),
        .park_replay       (r_replay & (park_on_walker | park_any)),
        .park_slot         (r_slot),
        .park_any          (park_any),
        .park_walker       (match_index),
        .park_ready        (park_ready),
        .release_valid     (s_replay & ~s_parked),
        .release_slot      (s_slot),
        .wake_walker_valid (s_completion),
        .wake_walker       (s_walker),
        .wake_any          (wake_any),
        .empty             (replay_empty)
    );

    // ------------------------------------------------------------------------
    // Credit counters
    // ------------------------------------------------------------------------

    logic response_returned;
    logic replay_returned;

    assign response_returned = (s_new | s_replay) & ~s_response;
    assign replay_returned   = (s_new | s_replay) & ~s_parked;

    always_ff @(posedge clk) begin
        if (reset) begin
            response_credit <= CREDIT_BITS'(RESPONSE_SLOTS);
            replay_credit   <= REPLAY_BITS'(REPLAY_SLOTS);
        end else begin
            response_credit <= response_credit
                             - CREDIT_BITS'(grant_response)
                             + CREDIT_BITS'(response_returned)
                             + CREDIT_BITS'(rsp_release);
            replay_credit   <= replay_credit
                             - REPLAY_BITS'(grant_new)
                             + REPLAY_BITS'(replay_returned);
        end
    end

    // ------------------------------------------------------------------------
    // Miss handoff
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            miss_valid <= 1'b0;
        end else begin
            miss_valid <= allocate;
        end
    end

    always_ff @(posedge clk) begin
        miss_walker <= first_free_index;
        miss_vaddr  <= r_vaddr;
        miss_subch  <= r_subch;
        miss_token  <= r_token;
        miss_key    <= r_key;
        miss_access <= r_access;
        miss_tag    <= r_tag;
    end

    // ------------------------------------------------------------------------
    // Purge match mask, idle and events
    // ------------------------------------------------------------------------

    assign sweep_match_valid = r_sweep_read;
    assign sweep_match_ways  = way_hit;

    assign lookup_idle = ~(a_new | a_replay | a_completion | a_sweep_read)
                       & ~(m_new | m_replay | m_completion | m_sweep_read)
                       & ~(r_new | r_replay | r_completion | r_sweep_read)
                       & ~(s_new | s_replay | s_completion)
                       & ~completion_valid
                       & ~miss_valid
                       & ~(|walker_busy)
                       & replay_empty;

    always_ff @(posedge clk) begin
        if (reset) begin
            event_hit       <= 1'b0;
            event_miss      <= 1'b0;
            event_exception <= 1'b0;
            err_req_parity  <= 1'b0;
            err_tlb_parity  <= 1'b0;
            err_multihit    <= 1'b0;
        end else begin
            event_hit       <= r_lookup & ~r_parity_error & cfg_enable & hit_any;
            event_miss      <= miss;
            event_exception <= response_now & (status != STATUS_TRANSLATED);
            err_req_parity  <= r_lookup & r_parity_error;
            err_tlb_parity  <= (r_lookup | r_sweep_read) & (|way_parity_error);
            err_multihit    <= r_lookup & hit_multiple;
        end
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(r_lookup && hit_multiple));
            assert (!(allocate && (walker_free & first_free_walker) == '0));
            assert ((walker_match & (walker_match - 1'b1)) == '0);
            assert (!(s_response && s_parked));
            assert (!(park_on_walker && s_completion && s_walker == match_index));
            assert (response_credit <= CREDIT_BITS'(RESPONSE_SLOTS));
            assert (replay_credit <= REPLAY_BITS'(REPLAY_SLOTS));
        end
    end

endmodule
