// ----------------------------------------------------------------------------
// ioat_walk_engine.sv : one table walk from miss to completion
// ----------------------------------------------------------------------------

module ioat_walk_engine
    import ioat_pkg::*;
(
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // Walk start, from the registered miss handoff
    input  logic        start,
    input  logic [63:0] miss_vaddr,
    input  logic [15:0] miss_subch,
    input  logic [15:0] miss_token,
    input  logic [3:0]  miss_key,
    input  logic [1:0]  miss_access,
    input  logic [7:0]  miss_tag,

    // Configuration
    input  logic [39:0] cfg_asto,
    input  logic [39:0] cfg_skto,
    input  logic [39:0] cfg_limit,

    // Walk-cache access
    output logic        cache_request,
    output logic [1:0]  cache_kind,
    input  logic        cache_grant,
    output logic [40:0] cache_origin,
    output logic [1:0]  cache_length,
    output logic        cache_protect,

    // Walk-cache result
    input  logic        cache_result_valid,
    input  logic        region_hit,
    input  logic [39:0] region_origin,
    input  logic [1:0]  region_length,
    input  logic        segment_hit,
    input  logic [40:0] segment_origin,
    input  logic        segment_protect,

    // Memory read, address bits 51:3
    output logic        read_request,
    output logic [48:0] read_address,
    input  logic        read_grant,
    input  logic        beat_valid,
    input  logic [63:0] beat_data,
    input  logic        beat_response_error,
    input  logic        beat_parity_error,

    // Completion
    output logic        completion_request,
    input  logic        completion_grant,
    output logic [3:0]  completion_status,
    output logic [39:0] completion_frame,
    output logic [3:0]  completion_acc,
    output logic        completion_fetch_prot,
    output logic        completion_page_prot,

    // Held request
    output logic [63:0] request_vaddr,
    output logic [15:0] request_subch,
    output logic [15:0] request_token,
    output logic [3:0]  request_key,
    output logic [1:0]  request_access,
    output logic [7:0]  request_tag,

    output logic        idle
);

    // ------------------------------------------------------------------------
    // Encodings
    // ------------------------------------------------------------------------

    localparam logic [1:0] CACHE_LOOKUP        = 2'd0;
    localparam logic [1:0] CACHE_WRITE_REGION  = 2'd1;
    localparam logic [1:0] CACHE_WRITE_SEGMENT = 2'd2;

    typedef enum logic [3:0] {
        STATE_IDLE,
        STATE_CACHE_REQUEST,
        STATE_CACHE_WAIT,
        STATE_ADD,
        STATE_CHECK,
        STATE_READ_REQUEST,
        STATE_READ_WAIT,
        STATE_CACHE_WRITE,
        STATE_DONE
    } state_t;

    // The level names the entry that the next read fetches. FRAME is the
    // limit check of the page frame, which reads nothing.
    typedef enum logic [2:0] {
        LEVEL_ASCE,
        LEVEL_REGION_FIRST,
        LEVEL_REGION_SECOND,
        LEVEL_REGION_THIRD,
        LEVEL_SEGMENT,
        LEVEL_PAGE,
        LEVEL_FRAME,
        LEVEL_KEY
    } level_t;

    state_t      state_q;
    level_t      level_q;
    level_t      next_level;

    logic [39:0] base_q;
    logic [27:0] offset_q;
    logic [8:0]  low_q;
    logic [2:0]  key_byte_q;
    logic [40:0] sum_q;
    logic [1:0]  length_q;
    logic        segment_prot_q;
    logic        page_prot_q;
    logic [3:0]  acc_q;
    logic        fetch_prot_q;
    logic [2:0]  status_q;

    // ------------------------------------------------------------------------
    // Request registers
    // ------------------------------------------------------------------------

    logic request_clk;

    ioat_clock_gate u_gate_request (
        .clk       (clk),
        .enable    (start),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_vaddr  <= miss_vaddr;
        request_subch  <= miss_subch;
        request_token  <= miss_token;
        request_key    <= miss_key;
        request_access <= miss_access;
        request_tag    <= miss_tag;
    end

    // Address bits that must be zero above each possible top table
    logic vaddr_zero_63_53;
    logic vaddr_zero_63_42;
    logic vaddr_zero_63_31;

    assign vaddr_zero_63_53 = (request_vaddr[63:53] == '0);
    assign vaddr_zero_63_42 = vaddr_zero_63_53 & (request_vaddr[52:42] == '0);
    assign vaddr_zero_63_31 = vaddr_zero_63_42 & (request_vaddr[41:31] == '0);

    // ------------------------------------------------------------------------
    // Entry decode
    // ------------------------------------------------------------------------

    logic [1:0]  entry_type;
    logic [1:0]  entry_length;
    logic        entry_invalid;
    logic        entry_large;
    logic        entry_protect;
    logic [39:0] entry_origin;
    logic [7:3]  key_fields;

    assign entry_type    = beat_data[3:2];
    assign entry_length  = beat_data[1:0];
    assign entry_invalid = beat_data[5];
    assign entry_large   = beat_data[10];
    assign entry_protect = beat_data[9];
    assign entry_origin  = beat_data[51:12];
    assign key_fields    = beat_data[key_byte_q*8+3 +: 5];

    // Table that the entry just read designates
    always_comb begin
        next_level = LEVEL_SEGMENT;
        case (level_q)
            LEVEL_ASCE: begin
                case (entry_type)
                    2'd3:    next_level = LEVEL_REGION_FIRST;
                    2'd2:    next_level = LEVEL_REGION_SECOND;
                    2'd1:    next_level = LEVEL_REGION_THIRD;
                    default: next_level = LEVEL_SEGMENT;
                endcase
            end
            LEVEL_REGION_FIRST:  next_level = LEVEL_REGION_SECOND;
            LEVEL_REGION_SECOND: next_level = LEVEL_REGION_THIRD;
            default:             next_level = LEVEL_SEGMENT;
        endcase
    end

    // Index of the designated table
    logic [10:0] table_index;

    always_comb begin
        case (next_level)
            LEVEL_REGION_FIRST:  table_index = request_vaddr[63:53];
            LEVEL_REGION_SECOND: table_index = request_vaddr[52:42];
            LEVEL_REGION_THIRD:  table_index = request_vaddr[41:31];
            default:             table_index = request_vaddr[30:20];
        endcase
    end

    // Address bits above the top table
    logic high_bits_zero;

    always_comb begin
        case (entry_type)
            2'd3:    high_bits_zero = 1'b1;
            2'd2:    high_bits_zero = vaddr_zero_63_53;
            2'd1:    high_bits_zero = vaddr_zero_63_42;
            default: high_bits_zero = vaddr_zero_63_31;
        endcase
    end

    // ------------------------------------------------------------------------
    // Beat outcome
    // ------------------------------------------------------------------------

    logic       table_entry;
    logic       beat_fault;
    logic [2:0] beat_status;

    assign table_entry = (level_q == LEVEL_ASCE) || (level_q == LEVEL_REGION_FIRST) ||
                         (level_q == LEVEL_REGION_SECOND) || (level_q == LEVEL_REGION_THIRD);

    // A parity error makes the response field untrustworthy, so it is
    // reported ahead of an error response on the same beat.
    always_comb begin
        beat_fault  = 1'b1;
        beat_status = STATUS_TRANSLATION[2:0];
        if (beat_parity_error) begin
            beat_status = STATUS_MEMORY_PARITY[2:0];
        end else if (beat_response_error) begin
            beat_status = STATUS_ADDRESSING[2:0];
        end else if (table_entry) begin
            if (entry_invalid || ((level_q == LEVEL_ASCE) && !high_bits_zero)) begin
                beat_status = STATUS_TRANSLATION[2:0];
            end else if (table_index[10:9] > entry_length) begin
                beat_status = STATUS_LENGTH[2:0];
            end else begin
                beat_fault = 1'b0;
            end
        end else if (level_q == LEVEL_SEGMENT) begin
            beat_fault = entry_invalid | entry_large;
        end else if (level_q == LEVEL_PAGE) begin
            beat_fault = entry_invalid;
        end else begin
            beat_fault  = 1'b0;
            beat_status = STATUS_TRANSLATED[2:0];
        end
    end

    // The entry that gives the segment-table origin goes to the region cache,
    // and a valid segment entry to the segment cache.
    logic beat_writes_cache;

    assign beat_writes_cache = (table_entry && (next_level == LEVEL_SEGMENT)) ||
                               (level_q == LEVEL_SEGMENT);

    // ------------------------------------------------------------------------
    // Walk-cache result and limit check
    // ------------------------------------------------------------------------

    logic cache_length_fault;
    logic over_limit;

    assign cache_length_fault = !segment_hit && region_hit &&
                                (request_vaddr[30:29] > region_length);

    assign over_limit = sum_q[40] || (sum_q[39:0] > cfg_limit);

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            state_q <= STATE_IDLE;
        end else begin
            case (state_q)
                STATE_IDLE: begin
                    if (start) begin
                        state_q <= STATE_CACHE_REQUEST;
                    end
                end
                STATE_CACHE_REQUEST: begin
                    if (cache_grant) begin
                        state_q <= STATE_CACHE_WAIT;
                    end
                end
                STATE_CACHE_WAIT: begin
                    if (cache_result_valid) begin
                        state_q <= cache_length_fault ? STATE_DONE : STATE_ADD;
                    end
                end
                STATE_ADD: begin
                    state_q <= STATE_CHECK;
                end
                STATE_CHECK: begin
                    if (over_limit) begin
                        state_q <= STATE_DONE;
                    end else if (level_q == LEVEL_FRAME) begin
                        state_q <= STATE_ADD;
                    end else begin
                        state_q <= STATE_READ_REQUEST;
                    end
                end
                STATE_READ_REQUEST: begin
                    if (read_grant) begin
                        state_q <= STATE_READ_WAIT;
                    end
                end
                STATE_READ_WAIT: begin
                    if (beat_valid) begin
                        if (beat_fault || (level_q == LEVEL_KEY)) begin
                            state_q <= STATE_DONE;
                        end else if (beat_writes_cache) begin
                            state_q <= STATE_CACHE_WRITE;
                        end else begin
                            state_q <= STATE_ADD;
                        end
                    end
                end
                STATE_CACHE_WRITE: begin
                    if (cache_grant) begin
                        state_q <= STATE_ADD;
                    end
                end
                STATE_DONE: begin
                    if (completion_grant) begin
                        state_q <= STATE_IDLE;
                    end
                end
                default: begin
                    state_q <= STATE_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Walk registers
    // ------------------------------------------------------------------------

    // Each read address is the sum of a frame and a small frame offset. The
    // sum has a cycle of its own, and the limit compare another.
    always_ff @(posedge clk) begin
        case (state_q)
            STATE_CACHE_WAIT: begin
                if (cache_result_valid) begin
                    if (segment_hit) begin
                        base_q         <= segment_origin[40:1];
                        offset_q       <= '0;
                        low_q          <= {segment_origin[0], request_vaddr[19:12]};
                        level_q        <= LEVEL_PAGE;
                        segment_prot_q <= segment_protect;
                    end else if (region_hit) begin
                        base_q   <= region_origin;
                        offset_q <= {26'd0, request_vaddr[30:29]};
                        low_q    <= request_vaddr[28:20];
                        level_q  <= LEVEL_SEGMENT;
                        if (cache_length_fault) begin
                            status_q <= STATUS_LENGTH[2:0];
                        end
                    end else begin
                        base_q   <= cfg_asto;
                        offset_q <= {21'd0, request_token[15:9]};
                        low_q    <= request_token[8:0];
                        level_q  <= LEVEL_ASCE;
                    end
                end
            end
            STATE_ADD: begin
                sum_q <= {1'b0, base_q} + {13'd0, offset_q};
            end
            STATE_CHECK: begin
                if (over_limit) begin
                    status_q <= STATUS_ADDRESSING[2:0];
                end else if (level_q == LEVEL_FRAME) begin
                    base_q     <= cfg_skto;
                    offset_q   <= sum_q[39:12];
                    low_q      <= sum_q[11:3];
                    key_byte_q <= sum_q[2:0];
                    level_q    <= LEVEL_KEY;
                end
            end
            STATE_READ_WAIT: begin
                if (beat_valid) begin
                    status_q <= beat_status;
                    if (table_entry) begin
                        base_q   <= entry_origin;
                        offset_q <= {26'd0, table_index[10:9]};
                        low_q    <= table_index[8:0];
                        length_q <= entry_length;
                        level_q  <= next_level;
                    end else if (level_q == LEVEL_SEGMENT) begin
                        base_q         <= entry_origin;
                        offset_q       <= '0;
                        low_q          <= {beat_data[11], request_vaddr[19:12]};
                        segment_prot_q <= entry_protect;
                        level_q        <= LEVEL_PAGE;
                    end else if (level_q == LEVEL_PAGE) begin
                        base_q      <= entry_origin;
                        offset_q    <= '0;
                        page_prot_q <= entry_protect | segment_prot_q;
                        level_q     <= LEVEL_FRAME;
                    end else begin
                        acc_q        <= key_fields[7:4];
                        fetch_prot_q <= key_fields[3];
                    end
                end
            end
            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign idle               = (state_q == STATE_IDLE);
    assign cache_request      = (state_q == STATE_CACHE_REQUEST) || (state_q == STATE_CACHE_WRITE);
    assign read_request       = (state_q == STATE_READ_REQUEST);
    assign completion_request = (state_q == STATE_DONE);

    // A write follows the entry just read: the region cache once the walk has
    // reached the segment table, the segment cache once it has the page table.
    always_comb begin
        if (state_q == STATE_CACHE_REQUEST) begin
            cache_kind = CACHE_LOOKUP;
        end else if (level_q == LEVEL_SEGMENT) begin
            cache_kind = CACHE_WRITE_REGION;
        end else begin
            cache_kind = CACHE_WRITE_SEGMENT;
        end
    end

    // The region-cache origin is bits 40:1, the page-table origin all 41
    assign cache_origin  = {base_q, low_q[8]};
    assign cache_length  = length_q;
    assign cache_protect = segment_prot_q;

    assign read_address = {sum_q[39:0], low_q};

    assign completion_status     = {1'b0, status_q};
    assign completion_frame      = {offset_q, low_q, key_byte_q};
    assign completion_acc        = acc_q;
    assign completion_fetch_prot = fetch_prot_q;
    assign completion_page_prot  = page_prot_q;

endmodule
