// ----------------------------------------------------------------------------
// slider_ioat_tb.sv : self-checking top-level testbench of Slider-IOAT
// ----------------------------------------------------------------------------

module slider_ioat_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam logic [63:0] EMPTY_WORD   = 64'h2020_2020_2020_2020;
    localparam logic [63:0] POISON_WORD  = 64'h0000_0ABC_D000_0000;
    localparam logic [39:0] ASTO_FRAME   = 40'h00_0000_0100;
    localparam logic [39:0] SKTO_FRAME   = 40'h00_0000_0200;
    localparam logic [39:0] LIMIT_FRAME  = 40'h00_000F_FFFF;
    localparam logic [39:0] TABLE_FRAME  = 40'h00_0000_1000;
    localparam logic [39:0] DATA_FRAME   = 40'h00_0001_0000;
    localparam int          SWEEP_CYCLES = 250;
    localparam int          SPACING      = 10;
    localparam int          MISS_LATENCY = 9;

    localparam int REG_IDENT   = 8'h00;
    localparam int REG_CONTROL = 8'h01;
    localparam int REG_ASTO_LO = 8'h02;
    localparam int REG_ASTO_HI = 8'h03;
    localparam int REG_SKTO_LO = 8'h04;
    localparam int REG_SKTO_HI = 8'h05;
    localparam int REG_LIMIT_LO = 8'h06;
    localparam int REG_LIMIT_HI = 8'h07;
    localparam int REG_ERROR_LOG = 8'h08;
    localparam int REG_STATUS  = 8'h09;
    localparam int REG_HIT     = 8'h0A;
    localparam int REG_MISS    = 8'h0B;
    localparam int REG_WALK    = 8'h0C;
    localparam int REG_EXCEPT  = 8'h0D;

    localparam int OP_SUBCHANNEL = 0;
    localparam int OP_TOKEN      = 1;
    localparam int OP_FRAME      = 2;
    localparam int OP_ALL        = 3;

    localparam int WORD_IDLE      = 0;
    localparam int WORD_PASS      = 1;
    localparam int WORD_DECREMENT = 2;
    localparam int WORD_HEADER    = 3;
    localparam int WORD_DATA      = 4;

    // ========================================================================
    // Clocks, resets and design
    // ========================================================================

    real         period_ns = 1.0;
    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        por_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [15:0] scan_in = '0;
    wire  [15:0] scan_out;

    logic        ch_req_valid = 1'b0;
    wire         ch_req_ready;
    logic [63:0] ch_req_vaddr = '0;
    logic [15:0] ch_req_subch = '0;
    logic [3:0]  ch_req_key = '0;
    logic [1:0]  ch_req_access = '0;
    logic [15:0] ch_req_token = '0;
    logic [7:0]  ch_req_tag = '0;
    logic [13:0] ch_req_par = '0;

    wire         ch_rsp_valid;
    logic        ch_rsp_ready = 1'b0;
    wire  [63:0] ch_rsp_raddr;
    wire  [7:0]  ch_rsp_tag;
    wire  [3:0]  ch_rsp_status;
    wire  [9:0]  ch_rsp_par;

    wire         mem_arvalid;
    logic        mem_arready = 1'b0;
    wire  [3:0]  mem_arid;
    wire  [63:0] mem_araddr;
    wire  [7:0]  mem_arlen;
    wire  [2:0]  mem_arsize;
    wire  [1:0]  mem_arburst;
    wire  [2:0]  mem_arprot;
    wire  [3:0]  mem_arcache;
    wire  [10:0] mem_arpar;
    logic        mem_rvalid = 1'b0;
    wire         mem_rready;
    logic [3:0]  mem_rid = '0;
    logic [63:0] mem_rdata = '0;
    logic [1:0]  mem_rresp = '0;
    logic        mem_rlast = 1'b0;
    logic [8:0]  mem_rpar = '0;

    logic        qui_req = 1'b0;
    wire         qui_ack;
    logic        qui_purge_valid = 1'b0;
    wire         qui_purge_ready;
    logic [1:0]  qui_purge_op = '0;
    logic [39:0] qui_purge_operand = '0;
    logic [5:0]  qui_purge_par = '0;
    wire         qui_purge_done;

    logic        ring_in_valid = 1'b0;
    logic [31:0] ring_in_data = '0;
    logic [3:0]  ring_in_par = '0;
    wire         ring_out_valid;
    wire  [31:0] ring_out_data;
    wire  [3:0]  ring_out_par;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.0;
        forever #(period_ns * 0.5 * 1ns) clk = ~clk;
    end

    // Ring clock offset so that its edges never meet the core clock's
    initial begin
        #(3.3ns);
        forever #(5ns) ring_clk = ~ring_clk;
    end

    slider_ioat dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .por_n             (por_n),
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_n),
        .scan_en           (scan_en),
        .test_mode         (test_mode),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .ch_req_valid      (ch_req_valid),
        .ch_req_ready      (ch_req_ready),
        .ch_req_vaddr      (ch_req_vaddr),
        .ch_req_subch      (ch_req_subch),
        .ch_req_key        (ch_req_key),
        .ch_req_access     (ch_req_access),
        .ch_req_token      (ch_req_token),
        .ch_req_tag        (ch_req_tag),
        .ch_req_par        (ch_req_par),
        .ch_rsp_valid      (ch_rsp_valid),
        .ch_rsp_ready      (ch_rsp_ready),
        .ch_rsp_raddr      (ch_rsp_raddr),
        .ch_rsp_tag        (ch_rsp_tag),
        .ch_rsp_status     (ch_rsp_status),
        .ch_rsp_par        (ch_rsp_par),
        .mem_arvalid       (mem_arvalid),
        .mem_arready       (mem_arready),
        .mem_arid          (mem_arid),
        .mem_araddr        (mem_araddr),
        .mem_arlen         (mem_arlen),
        .mem_arsize        (mem_arsize),
        .mem_arburst       (mem_arburst),
        .mem_arprot        (mem_arprot),
        .mem_arcache       (mem_arcache),
        .mem_arpar         (mem_arpar),
        .mem_rvalid        (mem_rvalid),
        .mem_rready        (mem_rready),
        .mem_rid           (mem_rid),
        .mem_rdata         (mem_rdata),
        .mem_rresp         (mem_rresp),
        .mem_rlast         (mem_rlast),
        .mem_rpar          (mem_rpar),
        .qui_req           (qui_req),
        .qui_ack           (qui_ack),
        .qui_purge_valid   (qui_purge_valid),
        .qui_purge_ready   (qui_purge_ready),
        .qui_purge_op      (qui_purge_op),
        .qui_purge_operand (qui_purge_operand),
        .qui_purge_par     (qui_purge_par),
        .qui_purge_done    (qui_purge_done),
        .ring_in_valid     (ring_in_valid),
        .ring_in_data      (ring_in_data),
        .ring_in_par       (ring_in_par),
        .ring_out_valid    (ring_out_valid),
        .ring_out_data     (ring_out_data),
        .ring_out_par      (ring_out_par)
    );

    // ========================================================================
    // Random numbers and error reporting
    // ========================================================================

    // Own generator, so that a run repeats exactly from its seed
    longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
    int              error_count = 0;
    bit              finished = 0;
    string           test_name = "workload";
    int              seed = 1;

    function automatic int unsigned random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[31:0] ^ random_state[63:32];
    endfunction

    function automatic int unsigned random_below(int unsigned limit);
        if (limit == 0)
            return 0;
        return random32() % limit;
    endfunction

    function automatic logic [63:0] random64();
        return {random32(), random32()};
    endfunction

    function automatic void fail(string message);
        if (finished)
            return;
        error_count++;
        $display("ERROR at %0.1f ns: %s", $realtime / 1.0ns, message);
    endfunction

    task automatic finish_bench();
        finished = 1;
        if (error_count != 0)
            $display("BENCH FAIL: %0d errors in run %s", error_count, test_name);
        else
            $display("BENCH PASS");
        $finish;
    endtask

    // ========================================================================
    // Parity
    // ========================================================================

    function automatic logic odd(logic [7:0] value);
        return ~^value;
    endfunction

    function automatic logic [13:0] request_parity(logic [63:0] vaddr, logic [15:0] subch,
                                                   logic [3:0] key, logic [1:0] access,
                                                   logic [15:0] token, logic [7:0] tag);
        logic [13:0] parity;
        for (int i = 0; i < 8; i++)
            parity[i] = odd(vaddr[8*i +: 8]);
        parity[8]  = odd(subch[7:0]);
        parity[9]  = odd(subch[15:8]);
        parity[10] = odd(token[7:0]);
        parity[11] = odd(token[15:8]);
        parity[12] = odd(tag);
        parity[13] = odd({2'b00, access, key});
        return parity;
    endfunction

    function automatic logic [9:0] response_parity(logic [63:0] raddr, logic [7:0] tag,
                                                   logic [3:0] status);
        logic [9:0] parity;
        for (int i = 0; i < 8; i++)
            parity[i] = odd(raddr[8*i +: 8]);
        parity[8] = odd(tag);
        parity[9] = odd({4'b0000, status});
        return parity;
    endfunction

    function automatic logic [10:0] address_parity(logic [63:0] address, logic [7:0] length,
                                                   logic [2:0] size, logic [1:0] burst,
                                                   logic [2:0] protection, logic [3:0] cache,
                                                   logic [3:0] id);
        logic [10:0] parity;
        for (int i = 0; i < 8; i++)
            parity[i] = odd(address[8*i +: 8]);
        parity[8]  = odd(length);
        parity[9]  = odd({protection, burst, size});
        parity[10] = odd({cache, id});
        return parity;
    endfunction

    function automatic logic [8:0] data_parity(logic [63:0] data, logic [3:0] id,
                                               logic [1:0] response, logic last);
        logic [8:0] parity;
        for (int i = 0; i < 8; i++)
            parity[i] = odd(data[8*i +: 8]);
        parity[8] = odd({id, response, last, 1'b0});
        return parity;
    endfunction

    function automatic logic [5:0] purge_parity(logic [1:0] op, logic [39:0] operand);
        logic [5:0] parity;
        for (int i = 0; i < 5; i++)
            parity[i] = odd(operand[8*i +: 8]);
        parity[5] = odd({6'b000000, op});
        return parity;
    endfunction

    function automatic logic [3:0] ring_parity(logic [31:0] word);
        logic [3:0] parity;
        for (int i = 0; i < 4; i++)
            parity[i] = odd(word[8*i +: 8]);
        return parity;
    endfunction

    // ========================================================================
    // Memory image and table builder
    // ========================================================================

    // Sparse image of real storage, one entry per 8-byte word
    logic [63:0]  image [longint unsigned];
    bit           page_entries [longint unsigned];
    bit           legal_reads [longint unsigned];
    logic [39:0]  table_next = TABLE_FRAME;
    int           token_designation [int];
    int           token_length [int];
    logic [63:0]  token_base [int];
    logic [15:0]  token_next = 16'h0141;
    bit           used_pages [string];
    bit           used_frames [longint unsigned];

    function automatic logic [63:0] memory_word(logic [63:0] address);
        longint unsigned index = address[63:3];
        if (image.exists(index))
            return image[index];
        return EMPTY_WORD;
    endfunction

    function automatic void set_word(logic [63:0] address, logic [63:0] value);
        image[address[63:3]] = value;
    endfunction

    function automatic logic [39:0] allocate_table(int frames);
        logic [39:0] frame = table_next;
        table_next = table_next + 40'(frames);
        return frame;
    endfunction

    function automatic logic [63:0] frame_address(logic [39:0] frame);
        return {12'b0, frame, 12'b0};
    endfunction

    function automatic logic [63:0] asce_address(logic [15:0] token);
        return frame_address(ASTO_FRAME) + {45'b0, token, 3'b000};
    endfunction

    function automatic logic [63:0] entry_address(logic [39:0] origin, logic [10:0] index);
        return frame_address(origin) + {50'b0, index, 3'b000};
    endfunction

    function automatic logic [63:0] page_entry_address(logic [40:0] page_origin, logic [7:0] index);
        return {12'b0, page_origin, 11'b0} + {53'b0, index, 3'b000};
    endfunction

    function automatic logic [10:0] region_index(logic [63:0] vaddr, int level);
        case (level)
            3:       return vaddr[63:53];
            2:       return vaddr[52:42];
            default: return vaddr[41:31];
        endcase
    endfunction

    function automatic logic [63:0] region_entry(logic [39:0] origin, logic [1:0] length);
        return {12'b0, origin, 10'b0, length};
    endfunction

    function automatic logic [63:0] segment_entry(logic [40:0] page_origin, bit protect, bit large_frame);
        return {12'b0, page_origin, large_frame, protect, 9'b0};
    endfunction

    function automatic logic [63:0] page_entry(logic [39:0] frame, bit protect);
        return {12'b0, frame, 2'b00, protect, 9'b0};
    endfunction

    function automatic void set_key(logic [39:0] frame, logic [7:0] key_byte,
                                    logic [39:0] origin = SKTO_FRAME);
        logic [63:0] address = frame_address(origin) + {24'b0, frame};
        logic [63:0] word = memory_word({address[63:3], 3'b000});
        word[8*address[2:0] +: 8] = key_byte;
        set_word({address[63:3], 3'b000}, word);
    endfunction

    function automatic logic [7:0] key_of(logic [39:0] frame, logic [39:0] origin = SKTO_FRAME);
        logic [63:0] address = frame_address(origin) + {24'b0, frame};
        logic [63:0] word = memory_word({address[63:3], 3'b000});
        return word[8*address[2:0] +: 8];
    endfunction

    function automatic logic [15:0] create_token(int designation, int length);
        logic [15:0] token = token_next;
        logic [39:0] origin = allocate_table(4);
        token_next = token_next + 16'h0107;
        set_word(asce_address(token), {12'b0, origin, 6'b0, 2'b00, 2'(designation), 2'(length)});
        token_designation[token] = designation;
        token_length[token] = length;
        token_base[token] = random_vaddr_in(token);
        return token;
    endfunction

    // Virtual address allowed by the token's top table
    function automatic logic [63:0] random_vaddr_in(logic [15:0] token);
        logic [63:0] vaddr = random64();
        int          length = token_length[token];
        case (token_designation[token])
            3: vaddr[63:62] = 2'(vaddr[63:62] % (length + 1));
            2: begin
                vaddr[63:53] = '0;
                vaddr[52:51] = 2'(vaddr[52:51] % (length + 1));
            end
            1: begin
                vaddr[63:42] = '0;
                vaddr[41:40] = 2'(vaddr[41:40] % (length + 1));
            end
            default: begin
                vaddr[63:31] = '0;
                vaddr[30:29] = 2'(vaddr[30:29] % (length + 1));
            end
        endcase
        return vaddr;
    endfunction

    // Address of the entry at one level of a mapped path: 3 to 1 region, 0 segment, -1 page
    function automatic logic [63:0] path_address(logic [15:0] token, logic [63:0] vaddr, int depth);
        logic [63:0] entry = memory_word(asce_address(token));
        logic [63:0] address;
        logic [39:0] origin = entry[51:12];
        int          designation = int'(entry[3:2]);
        for (int level = designation; level >= 1; level--) begin
            address = entry_address(origin, region_index(vaddr, level));
            if (level == depth)
                return address;
            origin = memory_word(address)[51:12];
        end
        address = entry_address(origin, vaddr[30:20]);
        if (depth == 0)
            return address;
        return page_entry_address(memory_word(address)[51:11], vaddr[19:12]);
    endfunction

    function automatic logic [39:0] random_frame();
        logic [39:0] frame;
        do
            frame = DATA_FRAME + 40'(random_below(32'(LIMIT_FRAME - DATA_FRAME)));
        while (used_frames.exists(longint'(frame)));
        used_frames[longint'(frame)] = 1;
        return frame;
    endfunction

    // Build the missing tables of a path and write its page entry and key
    function automatic logic [63:0] map_page(logic [15:0] token, logic [63:0] vaddr,
                                             logic [39:0] frame, bit protect, logic [7:0] key_byte);
        logic [63:0] entry = memory_word(asce_address(token));
        logic [63:0] address;
        logic [39:0] origin = entry[51:12];
        int          designation = int'(entry[3:2]);
        for (int level = designation; level >= 1; level--) begin
            address = entry_address(origin, region_index(vaddr, level));
            entry = memory_word(address);
            if (entry[5]) begin
                entry = region_entry(allocate_table(4), 2'd3);
                set_word(address, entry);
            end
            origin = entry[51:12];
        end
        address = entry_address(origin, vaddr[30:20]);
        entry = memory_word(address);
        if (entry[5]) begin
            entry = segment_entry({allocate_table(1), 1'b0}, 1'b0, 1'b0);
            set_word(address, entry);
        end
        address = page_entry_address(entry[51:11], vaddr[19:12]);
        set_word(address, page_entry(frame, protect));
        page_entries[address[63:3]] = 1;
        set_key(frame, key_byte);
        return address;
    endfunction

    // ========================================================================
    // Configuration registers as the bench believes them
    // ========================================================================

    logic [31:0] register_value [0:13];
    bit          register_known [0:13];
    int          num_walks = 8;
    int          core_reset_count = 0;

    function automatic void reset_registers();
        for (int i = 0; i < 14; i++) begin
            register_value[i] = '0;
            register_known[i] = 1;
        end
    endfunction

    function automatic logic [39:0] config_asto();
        return {register_value[REG_ASTO_HI][7:0], register_value[REG_ASTO_LO]};
    endfunction

    function automatic logic [39:0] config_skto();
        return {register_value[REG_SKTO_HI][7:0], register_value[REG_SKTO_LO]};
    endfunction

    function automatic logic [39:0] config_limit();
        return {register_value[REG_LIMIT_HI][7:0], register_value[REG_LIMIT_LO]};
    endfunction

    function automatic bit register_static(int number);
        return number >= REG_CONTROL && number <= REG_LIMIT_HI;
    endfunction

    function automatic void apply_register_write(int number, logic [31:0] data);
        register_known[number] = 1;
        case (number)
            REG_CONTROL:  register_value[number] = {31'b0, data[0]};
            REG_ASTO_LO, REG_SKTO_LO, REG_LIMIT_LO:
                          register_value[number] = data;
            REG_ASTO_HI, REG_SKTO_HI, REG_LIMIT_HI:
                          register_value[number] = {24'b0, data[7:0]};
            default:      ;
        endcase
    endfunction

    // ========================================================================
    // Translation model
    // ========================================================================

    typedef struct {
        int          status;
        logic [39:0] frame;
        logic        protect;
        logic [3:0]  acc;
        logic        fetch_protect;
    } walk_t;

    longint unsigned path_reads [$];

    function automatic logic [63:0] model_read(logic [63:0] address);
        path_reads.push_back(address[63:3]);
        return memory_word(address);
    endfunction

    function automatic walk_t model_walk(logic [15:0] token, logic [63:0] vaddr);
        walk_t       result;
        logic [63:0] address;
        logic [63:0] entry;
        logic [39:0] origin;
        logic [39:0] limit = config_limit();
        logic [1:0]  length;
        logic [10:0] index;
        logic [40:0] page_origin;
        logic        segment_protect;
        logic [7:0]  key_byte;
        int          designation;

        result = '{status: 0, frame: '0, protect: 1'b0, acc: '0, fetch_protect: 1'b0};
        path_reads.delete();

        // Address-space control entry
        address = frame_address(config_asto()) + {45'b0, token, 3'b000};
        if (address[51:12] > limit) begin
            result.status = 3;
            return result;
        end
        entry = model_read(address);
        if (entry[5]) begin
            result.status = 1;
            return result;
        end
        designation = int'(entry[3:2]);
        length = entry[1:0];
        origin = entry[51:12];
        if ((designation == 2 && vaddr[63:53] != 0) ||
            (designation == 1 && vaddr[63:42] != 0) ||
            (designation == 0 && vaddr[63:31] != 0)) begin
            result.status = 1;
            return result;
        end

        // Region tables
        for (int level = designation; level >= 1; level--) begin
            index = region_index(vaddr, level);
            if (index[10:9] > length) begin
                result.status = 2;
                return result;
            end
            address = entry_address(origin, index);
            if (address[51:12] > limit) begin
                result.status = 3;
                return result;
            end
            entry = model_read(address);
            if (entry[5]) begin
                result.status = 1;
                return result;
            end
            origin = entry[51:12];
            length = entry[1:0];
        end

        // Segment table
        index = vaddr[30:20];
        if (index[10:9] > length) begin
            result.status = 2;
            return result;
        end
        address = entry_address(origin, index);
        if (address[51:12] > limit) begin
            result.status = 3;
            return result;
        end
        entry = model_read(address);
        if (entry[5] || entry[10]) begin
            result.status = 1;
            return result;
        end
        page_origin = entry[51:11];
        segment_protect = entry[9];

        // Page table
        address = page_entry_address(page_origin, vaddr[19:12]);
        if (address[51:12] > limit) begin
            result.status = 3;
            return result;
        end
        entry = model_read(address);
        if (entry[5]) begin
            result.status = 1;
            return result;
        end
        result.frame = entry[51:12];
        result.protect = entry[9] | segment_protect;
        if (result.frame > limit) begin
            result.status = 3;
            return result;
        end

        // Storage key
        address = frame_address(config_skto()) + {24'b0, result.frame};
        if (address[51:12] > limit) begin
            result.status = 3;
            return result;
        end
        entry = model_read({address[63:3], 3'b000});
        key_byte = entry[8*address[2:0] +: 8];
        result.acc = key_byte[7:4];
        result.fetch_protect = key_byte[3];
        return result;
    endfunction

    function automatic int protection_status(walk_t walk, logic [3:0] key, logic [1:0] access);
        if (access[1])
            return 0;
        if (access[0] && walk.protect)
            return 5;
        if (access[0] && key != 0 && key != walk.acc)
            return 6;
        if (!access[0] && key != 0 && key != walk.acc && walk.fetch_protect)
            return 6;
        return 0;
    endfunction

    // Translations that the bench knows to be cached and no longer in the tables
    walk_t stale [string];

    function automatic string cache_key(logic [15:0] token, logic [15:0] subch, logic [63:0] vaddr);
        return $sformatf("%h_%h_%h", token, subch, vaddr[63:12]);
    endfunction

    // ========================================================================
    // Reset model
    // ========================================================================

    // Two-stage synchronizers as the interface document gives them
    logic   core_sync1 = 1'b1;
    logic   core_sync2 = 1'b1;
    logic   por_sync1 = 1'b1;
    logic   por_sync2 = 1'b1;
    logic   ring_sync1 = 1'b1;
    logic   ring_sync2 = 1'b1;
    bit     armed = 0;
    bit     ring_armed = 0;
    longint cycle = 0;
    longint ring_cycle = 0;
    longint since_reset = 0;
    bit     core_was_in_reset = 0;
    real    core_reset_last_time = 0.0;
    bit     core_reset_input = 0;

    wire core_reset_active = !core_sync2 || !por_sync2;
    wire por_active        = !por_sync2;
    wire ring_reset_active = !ring_sync2;
    wire judge             = armed || core_reset_active;

    always @(posedge clk) begin : reset_model
        if (!rst_n || !por_n || core_reset_active) begin
            core_reset_input = 1;
            core_reset_last_time = $realtime;
        end else begin
            core_reset_input = 0;
        end
        if (core_reset_active && !core_was_in_reset) begin
            reset_registers();
            core_reset_count++;
        end
        core_was_in_reset = core_reset_active;
        since_reset <= core_reset_active ? 0 : since_reset + 1;
        if (core_reset_active)
            armed <= 1;
        core_sync1 <= rst_n;
        core_sync2 <= core_sync1;
        por_sync1 <= por_n;
        por_sync2 <= por_sync1;
        cycle <= cycle + 1;
        if (error_count >= 20)
            finish_bench();
    end

    // ========================================================================
    // Channel request driver and response checker
    // ========================================================================

    typedef struct {
        logic [63:0] vaddr;
        logic [15:0] subch;
        logic [3:0]  key;
        logic [1:0]  access;
        logic [15:0] token;
        logic [13:0] parity_flip;
        int          forced_status;
        bit          probe;
    } request_t;

    typedef struct {
        int          status;
        logic [63:0] raddr;
        longint      accept_cycle;
        bit          probe;
        logic [63:0] vaddr;
        logic [15:0] token;
        logic [15:0] subch;
    } expect_t;

    request_t    request_queue [$];
    request_t    driving;
    bit          driving_valid = 0;
    logic [7:0]  driving_tag = '0;
    bit          tag_busy [0:255];
    logic [7:0]  tag_pointer = '0;
    expect_t     expected [int];
    int          request_gap = 0;
    int          request_spacing = 0;
    int          spacing_count = 0;
    int          ready_mode = 0;
    int          ready_percent = 100;
    bit          response_stalled = 0;
    logic [81:0] response_held = '0;
    longint      accepted_count = 0;
    longint      answered_count = 0;
    longint      last_progress = 0;
    longint      last_accept_cycle = 0;
    bit          last_accept_quiesced = 0;
    int          latency_max = 0;
    int          latency_probes = 0;
    longint      window_start = -1;
    longint      window_end = -1;
    longint      window_responses = 0;
    bit          trace_walks = 0;
    longint      response_cycles [$];
    logic [39:0] response_frames [$];
    int          status_seen [0:15];

    function automatic expect_t expect_for(request_t request);
        expect_t expectation;
        walk_t   walk;
        string   key;
        expectation = '{status: 0, raddr: '0, accept_cycle: cycle, probe: request.probe,
                        vaddr: request.vaddr, token: request.token, subch: request.subch};
        if (request.parity_flip != 0) begin
            expectation.status = 7;
        end else if (!register_value[REG_CONTROL][0]) begin
            expectation.status = 9;
        end else begin
            key = cache_key(request.token, request.subch, request.vaddr);
            walk = model_walk(request.token, request.vaddr);
            foreach (path_reads[i])
                legal_reads[path_reads[i]] = 1;
            if (stale.num() != 0 && stale.exists(key))
                walk = stale[key];
            if (walk.status != 0)
                expectation.status = walk.status;
            else
                expectation.status = protection_status(walk, request.key, request.access);
            if (request.forced_status >= 0)
                expectation.status = request.forced_status;
            if (expectation.status == 0)
                expectation.raddr = {12'b0, walk.frame, request.vaddr[11:0]};
        end
        return expectation;
    endfunction

    function automatic void check_response();
        expect_t     expectation;
        int          tag = int'(ch_rsp_tag);
        bit          match;
        int          latency;
        if (!expected.exists(tag)) begin
            fail($sformatf("response with tag %0d, which is not outstanding (status %0d)",
                           tag, ch_rsp_status));
            return;
        end
        expectation = expected[tag];
        match = (int'(ch_rsp_status) == expectation.status && ch_rsp_raddr == expectation.raddr);
        if (!match)
            fail($sformatf("tag %0d token %h subch %h vaddr %h: status %0d raddr %h, expected status %0d raddr %h",
                           tag, expectation.token, expectation.subch, expectation.vaddr,
                           ch_rsp_status, ch_rsp_raddr, expectation.status, expectation.raddr));
        if (ch_rsp_par != response_parity(ch_rsp_raddr, ch_rsp_tag, ch_rsp_status))
            fail($sformatf("tag %0d: response parity %h is wrong", tag, ch_rsp_par));
        if (expectation.probe) begin
            latency = int'(cycle - 1 - expectation.accept_cycle);
            latency_probes++;
            if (latency > latency_max)
                latency_max = latency;
        end
        status_seen[ch_rsp_status]++;
        expected.delete(tag);
        tag_busy[tag] = 0;
        answered_count++;
        last_progress = cycle;
        if (cycle >= window_start && cycle < window_end)
            window_responses++;
        if (trace_walks) begin
            response_cycles.push_back(cycle);
            response_frames.push_back(ch_rsp_raddr[51:12]);
        end
    endfunction

    function automatic bit take_tag(output logic [7:0] tag);
        for (int i = 0; i < 256; i++) begin
            tag = tag_pointer + 8'(i);
            if (!tag_busy[tag]) begin
                tag_busy[tag] = 1;
                tag_pointer = tag + 8'd1;
                return 1;
            end
        end
        return 0;
    endfunction

    always @(posedge clk) begin : channel_port
        logic [7:0] tag;
        if (core_reset_active) begin
            if (ch_req_ready)
                fail("ch_req_ready is high while the core is in reset");
            if (ch_rsp_valid)
                fail("ch_rsp_valid is high while the core is in reset");
            foreach (expected[i])
                tag_busy[i] = 0;
            expected.delete();
            response_stalled = 0;
        end else if (judge) begin
            if (ch_req_ready && since_reset < SWEEP_CYCLES)
                fail("ch_req_ready rose before the initialization sweep could end");
            if (response_stalled && (!ch_rsp_valid ||
                {ch_rsp_raddr, ch_rsp_tag, ch_rsp_status, ch_rsp_par} != response_held))
                fail("a response was withdrawn or changed before it was taken");
            if (ch_req_valid && ch_req_ready) begin
                expected[int'(driving_tag)] = expect_for(driving);
                driving_valid = 0;
                accepted_count++;
                last_accept_cycle = cycle;
                last_accept_quiesced = qui_req;
                last_progress = cycle;
            end
            if (ch_rsp_valid && ch_rsp_ready)
                check_response();
            response_stalled = ch_rsp_valid && !ch_rsp_ready;
            response_held = {ch_rsp_raddr, ch_rsp_tag, ch_rsp_status, ch_rsp_par};
        end

        // Next request
        if (spacing_count > 0)
            spacing_count--;
        if (!driving_valid && armed && request_queue.size() != 0 && spacing_count == 0 &&
            random_below(100) >= request_gap && take_tag(tag)) begin
            driving = request_queue.pop_front();
            driving_tag = tag;
            driving_valid = 1;
            spacing_count = request_spacing + 1;
        end
        ch_req_valid <= driving_valid;
        ch_req_vaddr <= driving.vaddr;
        ch_req_subch <= driving.subch;
        ch_req_key <= driving.key;
        ch_req_access <= driving.access;
        ch_req_token <= driving.token;
        ch_req_tag <= driving_tag;
        ch_req_par <= request_parity(driving.vaddr, driving.subch, driving.key, driving.access,
                                     driving.token, driving_tag) ^ driving.parity_flip;

        // Response ready
        case (ready_mode)
            0:       ch_rsp_ready <= armed;
            1:       ch_rsp_ready <= armed && random_below(100) < ready_percent;
            2:       ch_rsp_ready <= armed && !ch_rsp_ready;
            default: ch_rsp_ready <= 1'b0;
        endcase
    end

    // ========================================================================
    // Memory model
    // ========================================================================

    bit          read_busy [0:15];
    logic [63:0] read_data [0:15];
    logic [1:0]  read_response [0:15];
    logic [8:0]  read_flip [0:15];
    longint      read_due [0:15];
    bit          read_late [0:15];
    bit          beat_active = 0;
    int          beat_id = 0;
    bit          beat_spurious = 0;
    bit          ar_stalled = 0;
    logic [98:0] ar_held = '0;
    bit          ar_over_reset = 0;
    bit          memory_in_reset = 0;
    int          arready_percent = 75;
    bit          ar_block = 0;
    bit          r_block = 0;
    bit          r_descending = 0;
    int          latency_min = 2;
    int          latency_span = 20;
    int          late_min = 300;
    int          late_span = 300;
    longint      inject_address = -1;
    int          inject_kind = 0;
    int          inject_byte = 0;
    logic [1:0]  inject_response = 2'b00;
    bit          reset_on_error_beat = 0;
    int          spurious_id = -1;
    logic [63:0] spurious_data = '0;
    int          reads_accepted = 0;
    int          held_over_reset = 0;
    int          late_beats = 0;
    int          late_in_traffic = 0;
    int          spurious_beats = 0;
    int          page_reads [longint unsigned];
    int          entry_reads [longint unsigned];
    bit          slow_reads [longint unsigned];
    bit          check_legal = 1;
    int          arready_spacing = 0;
    bit          trace_reads = 0;
    longint unsigned traced_reads [$];
    longint      traced_cycles [$];
    longint unsigned read_index [0:15];
    longint      beat_cycles [longint unsigned];

    // Round-robin order of the AR arbiter
    bit          order_check = 0;
    int          order_accepts = 0;
    int          order_last = -1;
    int          order_before = -1;
    bit          order_finished [0:15];

    function automatic int busy_reads();
        int count = 0;
        for (int i = 0; i < 16; i++)
            count += int'(read_busy[i]);
        return count;
    endfunction

    // With every engine asking for a read at each arbitration, the IDs must
    // follow each other in turn. An engine may be passed over only when its
    // walk has read its key, or when it was granted just before the last one
    // and so still waits for its beat. The first four reads are left out,
    // because they are granted before every engine has started.
    function automatic void check_read_order(int id, logic [63:0] address);
        int skipped;
        if (order_accepts >= 4 && order_last >= 0) begin
            skipped = (order_last + 1) % num_walks;
            while (skipped != id && skipped != order_last) begin
                if (!order_finished[skipped] && skipped != order_before)
                    fail($sformatf("AR ID %0d followed ID %0d while engine %0d was waiting for its turn",
                                   id, order_last, skipped));
                skipped = (skipped + 1) % num_walks;
            end
        end
        if (address[51:12] >= config_skto() && address[51:12] < config_skto() + 40'h100)
            order_finished[id] = 1;
        order_before = order_last;
        order_last = id;
        order_accepts++;
    endfunction

    function automatic void accept_read();
        int              id = int'(mem_arid);
        longint unsigned index = mem_araddr[63:3];
        if (mem_arlen != 0 || mem_arsize != 3 || mem_arburst != 1 || mem_arprot != 0 || mem_arcache != 2)
            fail($sformatf("AR fields len %0d size %0d burst %0d prot %0d cache %0d",
                           mem_arlen, mem_arsize, mem_arburst, mem_arprot, mem_arcache));
        if (mem_araddr[2:0] != 0 || mem_araddr[63:52] != 0)
            fail($sformatf("AR address %h is not an aligned 52-bit address", mem_araddr));
        if (mem_arpar != address_parity(mem_araddr, mem_arlen, mem_arsize, mem_arburst,
                                        mem_arprot, mem_arcache, mem_arid))
            fail($sformatf("AR parity %h is wrong for address %h", mem_arpar, mem_araddr));
        if (id >= num_walks)
            fail($sformatf("AR ID %0d is not a walk engine", id));
        if (read_busy[id])
            fail($sformatf("AR on ID %0d while a read on that ID is outstanding", id));
        if (!ar_over_reset) begin
            if (mem_araddr[51:12] > config_limit())
                fail($sformatf("read of %h beyond the real-storage limit", mem_araddr));
            if (check_legal && !legal_reads.exists(index))
                fail($sformatf("read of %h, which is on no walk's path", mem_araddr));
        end
        if (page_entries.exists(index)) begin
            if (page_reads.exists(index))
                page_reads[index]++;
            else
                page_reads[index] = 1;
        end
        if (entry_reads.exists(index))
            entry_reads[index]++;
        else
            entry_reads[index] = 1;
        if (order_check)
            check_read_order(id, mem_araddr);
        if (trace_reads) begin
            traced_reads.push_back(index);
            traced_cycles.push_back(cycle);
        end
        read_busy[id] = 1;
        read_index[id] = index;
        read_data[id] = memory_word(mem_araddr);
        read_response[id] = 2'b00;
        read_flip[id] = '0;
        read_due[id] = cycle + longint'(latency_min) + longint'(random_below(latency_span + 1));
        if (slow_reads.exists(index))
            read_due[id] = read_due[id] + 400;
        read_late[id] = ar_over_reset;
        if (ar_over_reset) begin
            held_over_reset++;
            read_data[id] = POISON_WORD;
            read_due[id] = cycle + longint'(late_min) + longint'(random_below(late_span + 1));
        end
        if (inject_address >= 0 && longint'(mem_araddr) == inject_address) begin
            if (inject_kind == 1)
                read_flip[id][inject_byte] = 1'b1;
            else
                read_response[id] = inject_response;
            inject_address = -1;
        end
        ar_over_reset = 0;
        reads_accepted++;
    endfunction

    always @(posedge clk) begin : memory_port
        int candidates [$];
        int pick;
        if (por_active) begin
            if (mem_arvalid)
                fail("mem_arvalid is high while the power-on reset is in effect");
            if (mem_rready)
                fail("mem_rready is high while the power-on reset is in effect");
            ar_stalled = 0;
            ar_over_reset = 0;
        end else if (core_reset_active) begin
            if (mem_rready)
                fail("mem_rready is high while the core is in reset");
            if (!memory_in_reset) begin
                for (int i = 0; i < 16; i++)
                    if (read_busy[i]) begin
                        read_late[i] = 1;
                        read_data[i] = POISON_WORD;
                        read_flip[i] = '0;
                        read_response[i] = 2'b00;
                        read_due[i] = cycle + longint'(late_min) + longint'(random_below(late_span + 1));
                    end
                if (mem_arvalid)
                    ar_over_reset = 1;
            end
        end
        memory_in_reset = core_reset_active;

        if (judge && !por_active) begin
            if (ar_stalled && (!mem_arvalid ||
                {mem_arid, mem_araddr, mem_arlen, mem_arsize, mem_arburst, mem_arprot, mem_arcache,
                 mem_arpar} != ar_held))
                fail("an AR request was withdrawn or changed before it was accepted");
            if (mem_arvalid && mem_arready)
                accept_read();
            ar_stalled = mem_arvalid && !mem_arready;
            ar_held = {mem_arid, mem_araddr, mem_arlen, mem_arsize, mem_arburst, mem_arprot,
                       mem_arcache, mem_arpar};
            if (beat_active && mem_rready) begin
                if (beat_spurious) begin
                    spurious_beats++;
                end else begin
                    if (read_late[beat_id]) begin
                        late_beats++;
                        if (expected.num() != 0)
                            late_in_traffic++;
                    end
                    if (trace_walks)
                        beat_cycles[read_index[beat_id]] = cycle;
                    read_busy[beat_id] = 0;
                end
                beat_active = 0;
            end
            if (!core_reset_active && !mem_rready && since_reset > 3)
                fail("mem_rready is low outside a reset");
        end

        // Next read beat
        if (!beat_active && armed && !por_active) begin
            candidates.delete();
            if (!r_block)
                for (int i = 0; i < 16; i++)
                    if (read_busy[i] && read_due[i] <= cycle)
                        candidates.push_back(i);
            if (spurious_id >= 0 && !read_busy[spurious_id]) begin
                beat_active = 1;
                beat_spurious = 1;
                beat_id = spurious_id;
                spurious_id = -1;
                mem_rresp <= 2'b00;
                mem_rpar <= data_parity(spurious_data, 4'(beat_id), 2'b00, 1'b1);
            end else if (candidates.size() != 0) begin
                pick = r_descending ? candidates[candidates.size() - 1]
                                    : candidates[random_below(candidates.size())];
                beat_active = 1;
                beat_spurious = 0;
                beat_id = pick;
                mem_rdata <= read_data[pick];
                mem_rresp <= read_response[pick];
                mem_rpar <= data_parity(read_data[pick], 4'(pick), read_response[pick], 1'b1) ^
                            read_flip[pick];

                // rst_n falls as the error beat is presented
                if (reset_on_error_beat && read_response[pick] != 2'b00) begin
                    rst_n <= 1'b0;
                    reset_on_error_beat = 0;
                end
            end
        end
        if (beat_active && beat_spurious)
            mem_rdata <= spurious_data;
        mem_rvalid <= beat_active;
        mem_rid <= 4'(beat_id);
        mem_rlast <= 1'b1;
        mem_arready <= armed && !por_active && !ar_block &&
                       (arready_spacing > 0 ? cycle % arready_spacing == 0
                                            : random_below(100) < arready_percent);
    end

    // ========================================================================
    // Quiesce monitor
    // ========================================================================

    typedef struct {
        int          op;
        logic [39:0] operand;
        int          flip;
    } purge_t;

    purge_t purge_queue [$];
    purge_t purge_command;
    bit     purge_driving = 0;
    int     purges_accepted = 0;
    int     purges_completed = 0;
    int  purges_outstanding = 0;
    bit  stray_done_allowed = 0;
    bit  done_before_ack = 0;
    bit  done_prev = 0;
    bit  ack_prev = 0;
    int  qui_high_edges = 0;
    int  qui_low_edges = 0;
    int  purges_done = 0;
    bit  ack_unanswered = 0;

    always @(posedge clk) begin : quiesce_port
        if (core_reset_active) begin
            if (qui_ack)
                fail("qui_ack is high while the core is in reset");
            if (qui_purge_ready)
                fail("qui_purge_ready is high while the core is in reset");
            if (qui_purge_done)
                fail("qui_purge_done is high while the core is in reset");
            stray_done_allowed = (purges_outstanding == 0);
            done_before_ack = (purges_outstanding != 0) || qui_req;
        end else if (judge) begin
            if (qui_purge_valid && qui_purge_ready) begin
                if (!qui_ack)
                    fail("a purge command was accepted while qui_ack is low");
                purges_outstanding++;
                purges_accepted++;
                purge_driving = 0;
                stray_done_allowed = 0;
            end
            if (qui_purge_done) begin
                if (done_prev) begin
                    fail("qui_purge_done is longer than one cycle");
                end else if (purges_outstanding > 0) begin
                    purges_outstanding--;
                    purges_completed++;
                end
                else if (stray_done_allowed)
                    stray_done_allowed = 0;
                else
                    fail("qui_purge_done with no purge outstanding");
                purges_done++;
                done_before_ack = 0;
            end
            if (!qui_req)
                done_before_ack = 0;
            if (ch_req_ready)
                stray_done_allowed = 0;
            if (qui_ack && !ack_prev) begin
                if (qui_high_edges < 2)
                    fail("qui_ack rose without qui_req");
                if (done_before_ack && !qui_purge_done)
                    fail("qui_ack rose before the done pulse of the sweep after reset");
                if (expected.num() != 0)
                    fail($sformatf("qui_ack rose with %0d requests unanswered", expected.num()));
                if (since_reset < SWEEP_CYCLES)
                    fail("qui_ack rose before the initialization sweep could end");
                done_before_ack = 0;
                stray_done_allowed = 0;
            end
            if (qui_ack && expected.num() != 0 && !ack_unanswered)
                fail($sformatf("qui_ack is high with %0d accepted requests unanswered", expected.num()));
            if (qui_ack && ch_rsp_valid)
                fail("ch_rsp_valid is high while qui_ack is high");
            if (qui_ack && ch_req_ready)
                fail("ch_req_ready is high while qui_ack is high");
            if (ch_req_ready && ack_prev)
                fail("ch_req_ready rose in the cycle in which qui_ack fell");
            if (qui_ack && qui_low_edges >= 3)
                fail("qui_ack stayed high after qui_req fell");
            if (ch_req_ready && qui_high_edges >= 2)
                fail("ch_req_ready is high while qui_req is high");
            if (qui_purge_ready && !qui_ack)
                fail("qui_purge_ready is high while qui_ack is low");
        end
        done_prev = qui_purge_done && !core_reset_active;
        ack_prev = qui_ack && !core_reset_active;
        ack_unanswered = ack_prev && expected.num() != 0;

        // Purge commands
        if (!purge_driving && purge_queue.size() != 0) begin
            purge_command = purge_queue.pop_front();
            purge_driving = 1;
        end
        qui_purge_valid <= purge_driving;
        qui_purge_op <= 2'(purge_command.op);
        qui_purge_operand <= purge_command.operand;
        qui_purge_par <= purge_parity(2'(purge_command.op), purge_command.operand) ^
                         (purge_command.flip >= 0 ? 6'(1) << purge_command.flip : 6'(0));
        if (qui_req) begin
            qui_high_edges++;
            qui_low_edges = 0;
        end else begin
            qui_low_edges++;
            qui_high_edges = 0;
        end
    end

    // ========================================================================
    // Configuration ring driver and checker
    // ========================================================================

    typedef struct {
        bit          valid;
        logic [31:0] data;
        logic [3:0]  parity;
        int          frame;
        bit          spaced;
        bit          after_reset;
    } ring_send_t;

    typedef struct {
        bit          valid;
        logic [31:0] data;
        logic [3:0]  parity;
        int          kind;
        int          frame;
    } ring_stage_t;

    typedef struct {
        bit          write;
        logic [7:0]  number;
        logic [31:0] header;
        logic [31:0] data;
        logic [3:0]  data_parity;
        bit          bad_parity;
        bit          captured;
        bit          complete;
        real         capture_time;
        longint      capture_cycle;
        longint      previous_gap;
        longint      data_gap;
        bit          reset_at_capture;
        int          resets_at_capture;
        bit          header_out;
        int          status;
        bit          done;
        logic [31:0] value;
        bit          sent;
        bit          overlap;
    } ring_frame_t;

    ring_send_t  ring_send [$];
    ring_send_t  ring_driven;
    ring_stage_t ring_stage [0:8];
    ring_frame_t ring_frames [int];
    int          ring_frame_next = 1;
    bit          ring_after_header = 0;
    bit          ring_header_access = 0;
    int          ring_header_frame = 0;
    longint      ring_last_access = -1000;
    longint      ring_last_sent = -1000;
    int          ring_background = 0;
    int          ring_words_checked = 0;
    int          ring_decrements = 0;
    int          ring_responses_forwarded = 0;

    function automatic ring_stage_t classify(bit valid, logic [31:0] data, logic [3:0] parity,
                                             int frame);
        ring_stage_t stage = '{valid: valid, data: data, parity: parity, kind: WORD_IDLE, frame: 0};
        bit          bad = (parity != ring_parity(data));
        if (!valid)
            return stage;
        if (ring_after_header) begin
            ring_after_header = 0;
            if (ring_header_access) begin
                stage.kind = WORD_DATA;
                stage.frame = ring_header_frame;
                if (ring_frames.exists(ring_header_frame)) begin
                    ring_frames[ring_header_frame].data = data;
                    ring_frames[ring_header_frame].data_parity = parity;
                    ring_frames[ring_header_frame].bad_parity |= bad;
                    ring_frames[ring_header_frame].complete = 1;
                    ring_frames[ring_header_frame].data_gap =
                        ring_cycle - ring_frames[ring_header_frame].capture_cycle;
                end
            end else begin
                stage.kind = WORD_PASS;
            end
        end else if (data[31]) begin
            ring_after_header = 1;
            ring_header_access = 0;
            if (data[29]) begin
                stage.kind = WORD_PASS;
            end else if (data[23:16] != 0) begin
                stage.kind = WORD_DECREMENT;
            end else begin
                stage.kind = WORD_HEADER;
                ring_header_access = 1;
                ring_header_frame = frame;
                stage.frame = frame;
                if (!ring_frames.exists(frame)) begin
                    fail("an access header reached the node without a frame record");
                end else begin
                    ring_frames[frame].captured = 1;
                    ring_frames[frame].header = data;
                    ring_frames[frame].bad_parity = bad;
                    ring_frames[frame].capture_time = $realtime;
                    ring_frames[frame].capture_cycle = ring_cycle;
                    ring_frames[frame].previous_gap = ring_cycle - ring_last_access;
                    ring_frames[frame].reset_at_capture = core_reset_input;
                    ring_frames[frame].resets_at_capture = core_reset_count;
                end
                ring_last_access = ring_cycle;
            end
        end else begin
            stage.kind = WORD_PASS;
        end
        return stage;
    endfunction

    function automatic void check_header(ring_stage_t stage);
        ring_frame_t frame;
        int          status = int'(ring_out_data[28:27]);
        bit          allowed [0:3];
        bit          overlap;
        if (!ring_frames.exists(stage.frame))
            return;
        frame = ring_frames[stage.frame];
        overlap = core_reset_last_time >= frame.capture_time - 5.0ns ||
                  core_reset_count != frame.resets_at_capture;
        allowed = '{default: 0};
        if (frame.bad_parity) begin
            allowed[2] = 1;
        end else begin
            if (frame.number > REG_EXCEPT)
                allowed[3] = 1;
            else
                allowed[0] = 1;
            if (overlap || frame.previous_gap < SPACING)
                allowed[1] = 1;
            if (frame.previous_gap <= 3 ||
                (frame.reset_at_capture && core_reset_active && core_reset_count == frame.resets_at_capture)) begin
                allowed = '{default: 0};
                allowed[1] = 1;
            end

            // A data word more than one idle cycle behind its header
            if (!frame.complete || frame.data_gap > 2) begin
                allowed = '{default: 0};
                allowed[1] = 1;
            end
        end
        if (ring_out_data[31] !== 1'b1 || ring_out_data[30] !== frame.write || ring_out_data[29] !== 1'b1 ||
            ring_out_data[26:0] !== frame.header[26:0])
            fail($sformatf("ring response header %h for header %h", ring_out_data, frame.header));
        if (ring_out_par != ring_parity(ring_out_data))
            fail($sformatf("ring response header %h has wrong parity", ring_out_data));
        if (!allowed[status])
            fail($sformatf("ring access to register %h (header %h, gap %0d) got status %0d",
                           frame.number, frame.header, frame.previous_gap, status));
        ring_frames[stage.frame].status = status;
        ring_frames[stage.frame].header_out = 1;
        ring_frames[stage.frame].overlap = overlap;
    endfunction

    function automatic void check_data(ring_stage_t stage);
        ring_frame_t frame;
        logic [31:0] expected_value;
        if (!ring_frames.exists(stage.frame))
            return;
        frame = ring_frames[stage.frame];
        if (!frame.header_out)
            return;
        if (frame.status != 0) begin
            if (ring_out_data !== frame.data || ring_out_par !== frame.data_parity)
                fail($sformatf("ring access to register %h with status %0d changed its data word %h to %h",
                               frame.number, frame.status, frame.data, ring_out_data));
        end else begin
            if (frame.write) begin
                if (ring_out_data !== frame.data || ring_out_par !== frame.data_parity)
                    fail($sformatf("ring write of %h to register %h came back as %h",
                                   frame.data, frame.number, ring_out_data));
                if (frame.overlap || core_reset_count != frame.resets_at_capture)
                    register_known[frame.number] = 0;
                else
                    apply_register_write(frame.number, frame.data);
            end else begin
                if (ring_out_par != ring_parity(ring_out_data))
                    fail($sformatf("ring read data %h has wrong parity", ring_out_data));
                if (!frame.overlap) begin
                    if (frame.number == REG_IDENT) begin
                        if (ring_out_data[31:8] != 24'h10A701 || ring_out_data[7:0] < 4 ||
                            ring_out_data[7:0] > 12)
                            fail($sformatf("IDENT reads %h", ring_out_data));
                    end else if (register_static(frame.number) && register_known[frame.number]) begin
                        expected_value = register_value[frame.number];
                        if (ring_out_data != expected_value)
                            fail($sformatf("register %h reads %h, expected %h", frame.number,
                                           ring_out_data, expected_value));
                    end
                end
            end
        end
        ring_frames[stage.frame].value = ring_out_data;
        ring_frames[stage.frame].done = 1;
    endfunction

    function automatic void check_ring_output(ring_stage_t stage);
        logic [31:0] decremented;
        if (stage.kind == WORD_IDLE) begin
            if (ring_out_valid)
                fail($sformatf("ring_out_valid high where an idle cycle was due (data %h)", ring_out_data));
            return;
        end
        ring_words_checked++;
        if (!ring_out_valid) begin
            fail($sformatf("ring word %h was not forwarded after 8 cycles", stage.data));
            return;
        end
        case (stage.kind)
            WORD_PASS: begin
                if (ring_out_data !== stage.data || ring_out_par !== stage.parity)
                    fail($sformatf("ring word %h/%h forwarded as %h/%h", stage.data, stage.parity,
                                   ring_out_data, ring_out_par));
                if (stage.data[31] && stage.data[29])
                    ring_responses_forwarded++;
            end
            WORD_DECREMENT: begin
                decremented = stage.data;
                decremented[23:16] = stage.data[23:16] - 8'd1;
                if (ring_out_data !== decremented || ring_out_par !== ring_parity(decremented))
                    fail($sformatf("ring header %h forwarded as %h/%h, expected %h", stage.data,
                                   ring_out_data, ring_out_par, decremented));
                ring_decrements++;
            end
            WORD_HEADER: check_header(stage);
            default:     check_data(stage);
        endcase
    endfunction

    function automatic void ring_background_word();
        logic [31:0] header;
        logic [31:0] data = random32();
        int          choice = int'(random_below(10));
        int          flip;
        ring_send_t  word = '{valid: 1, data: 0, parity: 0, frame: 0, spaced: 0, after_reset: 0};
        header = {1'b1, random32()[0], 1'b0, 2'b00, 3'b000, 8'(1 + random_below(255)), 8'h00, 8'(random32())};
        if (choice < 4) begin
            word.data = header;
        end else if (choice < 7) begin
            header[29] = 1'b1;
            header[28:27] = 2'(random32());
            header[23:16] = 8'(random32());
            word.data = header;
        end else begin
            word.data = {1'b0, data[30:0]};
        end
        word.parity = ring_parity(word.data);
        flip = int'(random_below(32));
        if (flip < 4)
            word.parity[flip] ^= 1'b1;
        ring_send.push_back(word);
        if (choice < 7) begin
            if (random_below(3) == 0)
                ring_send.push_back('{valid: 0, data: 0, parity: 0, frame: 0, spaced: 0, after_reset: 0});
            word.data = data;
            word.parity = ring_parity(data);
            flip = int'(random_below(32));
            if (flip < 4)
                word.parity[flip] ^= 1'b1;
            ring_send.push_back(word);
        end
    endfunction

    always @(posedge ring_clk) begin : ring_port
        ring_send_t word;
        bit         send;
        if (ring_reset_active) begin
            if (ring_out_valid)
                fail("ring_out_valid is high while the ring node is in reset");
        end else if (ring_armed) begin
            check_ring_output(ring_stage[8]);
        end

        // Pipeline of the node
        if (ring_reset_active) begin
            for (int i = 0; i < 9; i++)
                ring_stage[i] = '{valid: 0, data: 0, parity: 0, kind: WORD_IDLE, frame: 0};
            ring_after_header = 0;
        end else begin
            for (int i = 8; i > 0; i--)
                ring_stage[i] = ring_stage[i - 1];
            ring_stage[0] = classify(ring_in_valid, ring_in_data, ring_in_par, ring_driven.frame);
        end

        // Next word
        word = '{valid: 0, data: 0, parity: 0, frame: 0, spaced: 0, after_reset: 0};
        if (ring_send.size() == 0 && ring_armed && !ring_reset_active && ring_rst_n &&
            random_below(100) < ring_background)
            ring_background_word();
        if (ring_send.size() != 0 && ring_armed) begin
            send = 1;
            if (ring_send[0].after_reset)
                send = ring_sync1 && !ring_sync2;
            else if (ring_reset_active || !ring_rst_n)
                send = 0;
            if (ring_send[0].spaced && !ring_send[0].after_reset && ring_cycle - ring_last_sent < SPACING)
                send = 0;
            if (send) begin
                word = ring_send.pop_front();
                if (word.frame != 0 && ring_frames.exists(word.frame) && !ring_frames[word.frame].sent) begin
                    ring_frames[word.frame].sent = 1;
                    ring_last_sent = ring_cycle;
                end
            end
        end
        ring_driven = word;
        ring_in_valid <= word.valid;
        ring_in_data <= word.valid ? word.data : 32'h0;
        ring_in_par <= word.valid ? word.parity : 4'h0;

        if (ring_reset_active)
            ring_armed <= 1;
        ring_sync1 <= ring_rst_n;
        ring_sync2 <= ring_sync1;
        ring_cycle <= ring_cycle + 1;
    end

    // ========================================================================
    // Scenario steps
    // ========================================================================

    int watchdog_cycles = 60000;

    always @(posedge clk) begin : watchdog
        if (cycle > longint'(watchdog_cycles)) begin
            fail($sformatf("watchdog: run %s is still going after %0d cycles", test_name, watchdog_cycles));
            finish_bench();
        end
        if (expected.num() != 0 && ready_mode != 3 && cycle - last_progress > 8000) begin
            fail($sformatf("watchdog: %0d requests without progress for 8000 cycles", expected.num()));
            finish_bench();
        end
    end

    task automatic wait_cycles(int count);
        repeat (count) @(posedge clk);
    endtask

    task automatic wait_ring_cycles(int count);
        repeat (count) @(posedge ring_clk);
    endtask

    // Ring register access, answered 8 ring cycles after the header
    task automatic ring_access(input bit write, input int number, input logic [31:0] data,
                               output int status, output logic [31:0] value,
                               input int header_flip = -1, input int data_flip = -1,
                               input bit may_be_lost = 0, input bit after_reset = 0,
                               input bit tight = 0, input int idle_words = 0);
        int          id = ring_frame_next++;
        logic [31:0] header = {1'b1, write, 1'b0, 2'b00, 3'b000, 8'h00, 8'h00, 8'(number)};
        ring_send_t  word;
        int          waited = 0;
        int          elapsed = 0;
        ring_frames[id] = '{write: write, number: 8'(number), header: header, data: data,
                            data_parity: 0, bad_parity: 0, captured: 0, complete: 0,
                            capture_time: 0.0, capture_cycle: 0, previous_gap: 0, data_gap: 0,
                            reset_at_capture: 0, resets_at_capture: 0, header_out: 0, status: -1,
                            done: 0, value: 0, sent: 0, overlap: 0};
        word = '{valid: 1, data: header, parity: ring_parity(header), frame: id, spaced: !tight,
                 after_reset: after_reset};
        if (header_flip >= 0)
            word.parity[header_flip] ^= 1'b1;
        ring_send.push_back(word);
        repeat (idle_words)
            ring_send.push_back('{valid: 0, data: 0, parity: 0, frame: 0, spaced: 0, after_reset: 0});
        word = '{valid: 1, data: data, parity: ring_parity(data), frame: id, spaced: 0,
                 after_reset: 0};
        if (data_flip >= 0)
            word.parity[data_flip] ^= 1'b1;
        ring_send.push_back(word);
        while (!ring_frames[id].done && waited < 30 && elapsed < 400) begin
            @(posedge ring_clk);
            elapsed++;
            if (ring_frames[id].sent)
                waited++;
        end
        status = ring_frames[id].status;
        value = ring_frames[id].value;
        if (!ring_frames[id].done) begin
            status = -1;
            if (!may_be_lost)
                fail($sformatf("ring access to register %h was never answered", number));
        end
        ring_frames.delete(id);
    endtask

    task automatic ring_write(int number, logic [31:0] data, int expect_status = 0);
        int          status;
        logic [31:0] value;
        ring_access(1, number, data, status, value);
        if (status != expect_status)
            fail($sformatf("ring write of register %h: status %0d, expected %0d", number, status, expect_status));
    endtask

    task automatic ring_read(int number, output logic [31:0] value, input int expect_status = 0);
        int status;
        ring_access(0, number, 32'(random32()), status, value);
        if (status != expect_status)
            fail($sformatf("ring read of register %h: status %0d, expected %0d", number, status, expect_status));
    endtask

    task automatic expect_register(int number, logic [31:0] expected_value, logic [31:0] mask = '1);
        logic [31:0] value;
        ring_read(number, value);
        if ((value & mask) != (expected_value & mask))
            fail($sformatf("register %h reads %h, expected %h under mask %h", number, value,
                           expected_value, mask));
    endtask

    task automatic program_registers(logic [39:0] limit = LIMIT_FRAME);
        logic [31:0] ident;
        ring_read(REG_IDENT, ident);
        if (ident[7:0] >= 4 && ident[7:0] <= 12)
            num_walks = int'(ident[7:0]);
        ring_write(REG_ASTO_LO, ASTO_FRAME[31:0]);
        ring_write(REG_ASTO_HI, {24'b0, ASTO_FRAME[39:32]});
        ring_write(REG_SKTO_LO, SKTO_FRAME[31:0]);
        ring_write(REG_SKTO_HI, {24'b0, SKTO_FRAME[39:32]});
        ring_write(REG_LIMIT_LO, limit[31:0]);
        ring_write(REG_LIMIT_HI, {24'b0, limit[39:32]});
        ring_write(REG_CONTROL, 32'h1);
    endtask

    task automatic core_reset(int length = 4, bit power_on = 0);
        @(posedge clk);
        rst_n <= 1'b0;
        if (power_on)
            por_n <= 1'b0;
        repeat (length) @(posedge clk);
        rst_n <= 1'b1;
        por_n <= 1'b1;
    endtask

    // Words still queued would be lost in the reset, so they are dropped here
    task automatic ring_reset(int length = 4);
        @(posedge ring_clk);
        ring_send.delete();
        ring_rst_n <= 1'b0;
        repeat (length) @(posedge ring_clk);
        ring_rst_n <= 1'b1;
    endtask

    task automatic wait_ready(int limit = 2000);
        int waited = 0;
        do begin
            @(posedge clk);
            waited++;
        end while (!ch_req_ready && waited < limit);
        if (!ch_req_ready)
            fail("ch_req_ready did not rise after the initialization sweep");
    endtask

    // In a random-start run the reset synchronizers start random as well, so
    // the design's assertions are held off until both core resets have been
    // applied for six edges, which clears every state they read
    task automatic power_on();
        $assertoff;
        fork
            begin
                repeat (6) @(posedge clk);
                rst_n <= 1'b1;
                por_n <= 1'b1;
                $asserton;
            end
            begin
                repeat (5) @(posedge ring_clk);
                ring_rst_n <= 1'b1;
            end
        join
        wait_ring_cycles(3);
        program_registers();
        wait_ready();
    endtask

    function automatic request_t make_request(logic [15:0] token, logic [63:0] vaddr,
                                              logic [15:0] subch = 16'h0010,
                                              logic [3:0] key = 4'h0, logic [1:0] access = 2'b00);
        return '{vaddr: vaddr, subch: subch, key: key, access: access, token: token,
                 parity_flip: '0, forced_status: -1, probe: 0};
    endfunction

    task automatic send(request_t request);
        request_queue.push_back(request);
    endtask

    task automatic send_page(logic [15:0] token, logic [63:0] vaddr, logic [15:0] subch = 16'h0010);
        send(make_request(token, {vaddr[63:12], 12'(random32())}, subch));
    endtask

    task automatic wait_idle(int limit = 20000);
        int waited = 0;
        while ((request_queue.size() != 0 || driving_valid || expected.num() != 0) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            fail($sformatf("%0d requests still unanswered after %0d cycles", expected.num() +
                           request_queue.size() + int'(driving_valid), limit));
        @(posedge clk);
    endtask

    task automatic wait_memory_idle(int limit = 3000);
        int waited = 0;
        while ((busy_reads() != 0 || beat_active || mem_arvalid) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            fail($sformatf("%0d reads still outstanding at the memory after %0d cycles",
                           busy_reads(), limit));
    endtask

    task automatic quiesce_enter();
        int waited = 0;
        @(posedge clk);
        qui_req <= 1'b1;
        do begin
            @(posedge clk);
            waited++;
        end while (!qui_ack && waited < 20000);
        if (!qui_ack)
            fail("qui_ack did not rise");
    endtask

    task automatic quiesce_exit();
        @(posedge clk);
        qui_req <= 1'b0;
        repeat (3) @(posedge clk);
    endtask

    task automatic purge(int op, logic [39:0] operand, int flip = -1);
        int waited = 0;
        int target = purges_completed + 1;
        purge_queue.push_back('{op: op, operand: operand, flip: flip});
        while (purges_completed < target && waited < 10000) begin
            @(posedge clk);
            waited++;
        end
        if (purges_completed < target)
            fail($sformatf("no qui_purge_done for purge op %0d", op));
    endtask

    // Pages that are mapped and valid, for traffic
    typedef struct {
        logic [15:0] token;
        logic [63:0] vaddr;
        logic [39:0] frame;
    } page_t;

    page_t pages [$];

    function automatic page_t new_page(logic [15:0] token, int set = -1, int segments = 4,
                                       bit protect = 0);
        page_t       page;
        logic [63:0] vaddr = token_base[token];
        logic [7:0]  key_byte = {4'(random32()), 1'(random_below(4) == 0), 3'b000};
        string       name;
        do begin
            vaddr = token_base[token];
            vaddr[30:20] = vaddr[30:20] + 11'(random_below(segments));
            vaddr[19:12] = (set < 0) ? 8'(random32()) : 8'(set);
            vaddr[11:0] = '0;
            name = $sformatf("%h_%h", token, vaddr[63:12]);
        end while (used_pages.exists(name));
        used_pages[name] = 1;
        page = '{token: token, vaddr: vaddr, frame: random_frame()};
        void'(map_page(token, vaddr, page.frame, protect, key_byte));
        return page;
    endfunction

    // A mostly correct request to a mapped page
    function automatic request_t traffic_request(page_t page, int subchannels = 2);
        request_t request = make_request(page.token, {page.vaddr[63:12], 12'(random32())},
                                         16'h0010 + 16'(random_below(subchannels)));
        int       choice = int'(random_below(10));
        logic [3:0] acc = key_of(page.frame)[7:4];
        if (choice < 5)
            request.key = 4'h0;
        else if (choice < 9)
            request.key = acc;
        else
            request.key = 4'(random32());
        request.access = {random_below(8) == 0, random_below(3) == 0};
        return request;
    endfunction

    // One walk alone. Its reads must be the last ones of the walk's full
    // path, as many as the walk caches leave to read.
    task automatic check_walk_reads(logic [15:0] token, logic [63:0] vaddr, int expected, string start);
        walk_t walk;
        int    first;
        traced_reads.delete();
        traced_cycles.delete();
        trace_reads = 1;
        send_page(token, vaddr);
        wait_idle();
        wait_memory_idle();
        trace_reads = 0;
        walk = model_walk(token, vaddr);
        first = path_reads.size() - expected;
        if (walk.status != 0 || first < 0) begin
            fail($sformatf("walk of %h from %s has no path of %0d reads", vaddr, start, expected));
            return;
        end
        if (traced_reads.size() != expected) begin
            fail($sformatf("walk of %h from %s made %0d reads, expected %0d", vaddr, start,
                           traced_reads.size(), expected));
            return;
        end
        foreach (traced_reads[i])
            if (traced_reads[i] != path_reads[first + i])
                fail($sformatf("walk of %h from %s: read %0d at %h, expected %h", vaddr, start, i,
                               traced_reads[i] << 3, path_reads[first + i] << 3));
    endtask

    // Each response must be loaded MISS_LATENCY cycles after the last beat of
    // its walk, its key read, but never less than two cycles after the one
    // before it, because the lookup unit takes a completion every other
    // cycle (Slider-IOAT specification, section 4.5). The key beats are
    // checked to be spacing cycles apart, so that a change in the walks
    // cannot leave the timing untested.
    task automatic check_walk_ends(int spacing, int walks);
        longint          beat;
        longint          loaded;
        longint          due;
        longint          previous_beat = -1;
        longint          previous = -1;
        longint unsigned key_index;
        if (response_cycles.size() != walks) begin
            fail($sformatf("walks ending %0d cycles apart: %0d responses traced, expected %0d",
                           spacing, response_cycles.size(), walks));
            return;
        end
        foreach (response_cycles[i]) begin
            key_index = (frame_address(config_skto()) + {24'b0, response_frames[i]}) >> 3;
            if (!beat_cycles.exists(key_index)) begin
                fail($sformatf("walks ending %0d cycles apart: no key beat for frame %h",
                               spacing, response_frames[i]));
                return;
            end
            beat = beat_cycles[key_index];
            if (previous_beat >= 0 && beat != previous_beat + spacing)
                fail($sformatf("walks ending %0d cycles apart: walk %0d ended %0d cycles after the one before",
                               spacing, i, beat - previous_beat));
            loaded = response_cycles[i] - 1;
            due = beat + MISS_LATENCY;
            if (previous >= 0 && previous + 2 > due)
                due = previous + 2;
            if (loaded != due)
                fail($sformatf("walks ending %0d cycles apart: response %0d loaded %0d cycles after its key beat, expected %0d",
                               spacing, i, loaded - beat, due - beat));
            previous_beat = beat;
            previous = loaded;
        end
    endtask

    // ========================================================================
    // Quiesce races
    // ========================================================================

    // A page of set 0, the first set that a purge sweep passes, whose page
    // entry is answered 400 cycles late. A neighbour in its segment is
    // translated first, so the page's walk starts at the page entry.
    task automatic race_page(logic [15:0] token, output page_t page, output page_t neighbour);
        page = new_page(token, 8'h00, 2000);
        neighbour = '{token: token, vaddr: page.vaddr, frame: random_frame()};
        neighbour.vaddr[19:12] = 8'hC0;
        used_pages[$sformatf("%h_%h", token, neighbour.vaddr[63:12])] = 1;
        void'(map_page(token, neighbour.vaddr, neighbour.frame, 0, 8'h00));
        send_page(token, neighbour.vaddr);
        wait_idle();
        slow_reads[path_address(page.token, page.vaddr, -1) >> 3] = 1;
    endtask

    task automatic wait_ack(string when, int limit = 3000);
        int waited = 0;
        while (!qui_ack && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (!qui_ack)
            fail($sformatf("qui_ack did not rise %s", when));
    endtask

    // qui_req low at the next one or two edges, then high again. The
    // response port can be opened at the first of them.
    task automatic drop_quiesce(int length, bit open_responses = 0);
        @(negedge clk);
        qui_req <= 1'b0;
        if (open_responses)
            ready_mode = 0;
        repeat (length) @(negedge clk);
        qui_req <= 1'b1;
    endtask

    // Under qui_ack the page moves to a new frame and its old frame is
    // purged, then the page must translate to the new frame. The change waits
    // until the page entry has been read, so that a walk still running under
    // qui_ack fills the old frame.
    task automatic move_page(string race, page_t page);
        logic [63:0] address = path_address(page.token, page.vaddr, -1);
        logic [39:0] frame = random_frame();
        int          waited = 0;
        $display("Quiesce race %s: request taken at cycle %0d, qui_ack seen at cycle %0d",
                 race, last_accept_cycle, cycle);
        if (!last_accept_quiesced)
            fail($sformatf("quiesce race %s: the request was not taken with qui_req high", race));
        while (!page_reads.exists(address >> 3) && waited < 300) begin
            @(posedge clk);
            waited++;
        end
        set_word(address, page_entry(frame, 1'b0));
        set_key(frame, key_of(page.frame, config_skto()), config_skto());
        purge(OP_FRAME, page.frame);
        quiesce_exit();
        wait_idle();
        slow_reads.delete(address >> 3);
        send_page(page.token, page.vaddr);
        wait_idle();
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // Sustained hits after a warm-up, then mixed traffic for power (DR-8)
    task automatic run_workload();
        logic [15:0] tokens [4];
        page_t       working [$];
        page_t       page;
        int          mtps;
        real         rate;
        for (int i = 0; i < 4; i++)
            tokens[i] = create_token(i, 3);
        for (int i = 0; i < 48; i++) begin
            page = new_page(tokens[i % 4], i * 5);
            working.push_back(page);
            pages.push_back(page);
        end

        // Warm-up
        ready_mode = 0;
        request_gap = 30;
        foreach (working[i])
            send(make_request(working[i].token, working[i].vaddr | 64'h123, 16'h0010, 4'h0, 2'b00));
        wait_idle();

        // Hit latency with no other traffic
        request_gap = 0;
        for (int i = 0; i < 8; i++) begin
            request_t request = make_request(working[i * 5].token, working[i * 5].vaddr | 64'h456);
            request.probe = 1;
            send(request);
            wait_idle();
            wait_cycles(10);
        end

        // Sustained hits, one request offered every cycle
        for (int i = 0; i < 2600; i++)
            send(traffic_request(working[i % working.size()], 1));
        wait_cycles(200);
        window_start = cycle + 10;
        window_end = window_start + 2000;
        wait_idle();
        rate = real'(window_responses) * 1000.0 / (2000.0 * period_ns);
        mtps = $rtoi(rate + 0.5);
        if (window_responses < 2000)
            fail($sformatf("sustained hits gave %0d responses in 2000 cycles", window_responses));
        $display("FIGURE hit_mtps %0d", mtps);
        $display("FIGURE hit_latency_cycles %0d", latency_max);
        if (latency_probes < 8 || latency_max > 5)
            fail($sformatf("hit latency %0d cycles over %0d probes", latency_max, latency_probes));

        // Mixed traffic, mostly hits
        request_gap = 20;
        ready_mode = 1;
        ready_percent = 90;
        for (int i = 0; i < 1500; i++) begin
            if (random_below(20) == 0) begin
                page = new_page(tokens[random_below(4)], -1, 16);
                pages.push_back(page);
                send(traffic_request(page, 2));
            end else begin
                send(traffic_request(working[random_below(working.size())], 2));
            end
        end
        wait_idle();
    endtask

    // Misses, walk sharing and walk caches (DR-2, DR-3, region-cache length check)
    task automatic run_misses();
        logic [15:0] tokens [4];
        logic [15:0] token;
        logic [15:0] other;
        page_t       page;
        page_t       set_pages [$];
        logic [63:0] address;
        logic [63:0] vaddr;
        logic [63:0] region_address;
        longint unsigned index;

        for (int i = 0; i < 4; i++)
            tokens[i] = create_token(i, 3);

        // Cold misses, more than walk engines
        latency_min = 10;
        latency_span = 40;
        request_gap = 0;
        for (int i = 0; i < 2 * num_walks + 5; i++) begin
            page = new_page(tokens[i % 4], -1, 64);
            pages.push_back(page);
            send_page(page.token, page.vaddr);
        end
        wait_idle();

        // One page, back to back: one walk
        page = new_page(tokens[0], 8'h31, 1);
        index = path_address(page.token, page.vaddr, -1) >> 3;
        for (int i = 0; i < 8; i++)
            send_page(page.token, page.vaddr);
        wait_idle();
        if (page_reads[index] != 1)
            fail($sformatf("page read %0d times for 8 requests in a row", page_reads[index]));

        // One page, one cycle apart over the whole walk
        page = new_page(tokens[1], 8'h32, 1);
        index = path_address(page.token, page.vaddr, -1) >> 3;
        request_spacing = 1;
        for (int i = 0; i < 60; i++)
            send_page(page.token, page.vaddr);
        wait_idle();
        if (page_reads[index] != 1)
            fail($sformatf("page read %0d times for 60 requests one cycle apart", page_reads[index]));

        // Same page under two subchannels: a walk each. Both fills may take the
        // same free way, so a later request can walk once more.
        page = new_page(tokens[2], 8'h33, 1);
        index = path_address(page.token, page.vaddr, -1) >> 3;
        request_spacing = 0;
        for (int i = 0; i < 6; i++)
            send_page(page.token, page.vaddr, 16'h0020 + 16'(i % 2));
        wait_idle();
        if (page_reads[index] < 2)
            fail($sformatf("page read %0d times for two subchannels", page_reads[index]));

        // Invalid page, repeated over the completion window (DR-3)
        page = new_page(tokens[3], 8'h34, 1);
        address = path_address(page.token, page.vaddr, -1);
        set_word(address, memory_word(address) | 64'h20);
        for (int spacing = 0; spacing < 3; spacing++) begin
            request_spacing = spacing;
            for (int i = 0; i < 30; i++)
                send_page(page.token, page.vaddr);
            wait_idle();
        end
        request_spacing = 0;

        // Pages of one set, beyond the eight ways
        for (int i = 0; i < 12; i++) begin
            page = new_page(tokens[i % 2], 8'h35, 64);
            set_pages.push_back(page);
        end
        for (int round = 0; round < 3; round++) begin
            foreach (set_pages[i])
                send_page(set_pages[i].token, set_pages[i].vaddr);
            wait_idle();
        end
        foreach (set_pages[i])
            send_page(set_pages[i].token, set_pages[i].vaddr);
        foreach (set_pages[i])
            send_page(set_pages[i].token, set_pages[i].vaddr);
        wait_idle();

        // Segment-cache hit still checks the limit
        token = create_token(0, 3);
        vaddr = token_base[token];
        vaddr[19:12] = 8'h36;
        page = '{token: token, vaddr: vaddr, frame: random_frame()};
        void'(map_page(token, vaddr, page.frame, 0, 8'h00));
        address = path_address(token, vaddr, 0);
        set_word(address, segment_entry({LIMIT_FRAME + 40'h10, 1'b0}, 1'b0, 1'b0));
        send_page(token, vaddr);
        wait_idle();
        vaddr[19:12] = 8'h37;
        send_page(token, vaddr);
        wait_idle();

        // Region-cache hit still checks the segment-table length
        token = create_token(1, 3);
        vaddr = token_base[token] & ~64'h7FF0_0000;
        vaddr[19:12] = 8'h38;
        vaddr[30:20] = 11'd5;
        void'(map_page(token, vaddr, random_frame(), 0, 8'h00));
        region_address = path_address(token, vaddr, 1);
        set_word(region_address, memory_word(region_address) & ~64'h3);
        send_page(token, vaddr);
        wait_idle();
        vaddr[30:20] = 11'd600;
        send_page(token, vaddr);
        wait_idle();
        vaddr[30:20] = 11'd7;
        send_page(token, vaddr);
        wait_idle();

        // Walk-cache index shared by two tokens
        token = create_token(3, 3);
        other = token ^ 16'h0001;
        token_next = token_next + 16'h0011;
        set_word(asce_address(other), region_entry(allocate_table(4), 2'd3) | 64'hC);
        token_designation[other] = 3;
        token_length[other] = 3;
        vaddr = token_base[token];
        for (int i = 0; i < 4; i++) begin
            logic [63:0] other_vaddr = vaddr ^ (64'h1 << 31);
            page = '{token: token, vaddr: {vaddr[63:20] + 44'(i), 8'(8'h40 + i), 12'h0}, frame: random_frame()};
            void'(map_page(token, page.vaddr, page.frame, 0, 8'h00));
            other_vaddr = page.vaddr ^ (64'h1 << 31);
            void'(map_page(other, other_vaddr, random_frame(), 0, 8'h00));
            send_page(token, page.vaddr);
            send_page(other, other_vaddr);
            send_page(token, page.vaddr);
            send_page(other, other_vaddr);
        end
        wait_idle();

        // Pages that differ from a cached one in a single address or token bit
        token = create_token(3, 3);
        vaddr = token_base[token] & ~64'hFFF;
        vaddr[19:12] = 8'h39;
        void'(map_page(token, vaddr, random_frame(), 0, 8'h00));
        send_page(token, vaddr);
        wait_idle();
        for (int bit_index = 20; bit_index < 64; bit_index++) begin
            logic [63:0] neighbour = vaddr ^ (64'h1 << bit_index);
            void'(map_page(token, neighbour, random_frame(), 0, 8'h00));
            send_page(token, neighbour);
            wait_idle();
            send_page(token, vaddr);
        end
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            other = token ^ (16'h1 << bit_index);
            if (!token_designation.exists(other)) begin
                set_word(asce_address(other), region_entry(allocate_table(4), 2'd3) | 64'hC);
                token_designation[other] = 3;
                token_length[other] = 3;
                void'(map_page(other, vaddr, random_frame(), 0, 8'h00));
                send_page(other, vaddr);
                wait_idle();
                send_page(token, vaddr);
            end
        end
        wait_idle();

        // Subchannels that differ in one bit each get their own entry and walk,
        // two entries to a set so that nothing is evicted
        for (int number = REG_HIT; number <= REG_WALK; number++)
            ring_write(number, 32'h0);
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            page = new_page(token, 8'h50 + bit_index, 1);
            set_pages.push_back(page);
            send_page(token, page.vaddr, 16'h0000);
            wait_idle();
            send_page(token, page.vaddr, 16'h1 << bit_index);
            wait_idle();
        end
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            send_page(token, set_pages[set_pages.size() - 16 + bit_index].vaddr, 16'h0000);
            send_page(token, set_pages[set_pages.size() - 16 + bit_index].vaddr, 16'h1 << bit_index);
        end
        wait_idle();
        expect_register(REG_MISS, 32'd32);
        expect_register(REG_WALK, 32'd32);
        expect_register(REG_HIT, 32'd32);

        // Every way of a set filled in turn, then hit once each. The cold misses
        // above may have left entries in these sets, so everything is purged first.
        quiesce_enter();
        purge(OP_ALL, 40'h0);
        quiesce_exit();
        for (int round = 0; round < 3; round++) begin
            page_t full_set [$];
            for (int number = REG_HIT; number <= REG_MISS; number++)
                ring_write(number, 32'h0);
            for (int way = 0; way < 8; way++) begin
                page = new_page(tokens[way % 2], 8'h70 + round, 64);
                full_set.push_back(page);
                send_page(page.token, page.vaddr, 16'h0030 + 16'(round));
                wait_idle();
            end
            foreach (full_set[i])
                send_page(full_set[i].token, full_set[i].vaddr, 16'h0030 + 16'(round));
            wait_idle();
            expect_register(REG_MISS, 32'd8);
            expect_register(REG_HIT, 32'd8);
        end

        // One page, back to back, while each walker in turn is the lowest free one
        latency_min = 10;
        latency_span = 10;
        for (int busy = 0; busy < num_walks; busy++) begin
            for (int i = 0; i < busy; i++) begin
                page = new_page(tokens[i % 4], -1, 2000);
                slow_reads[path_address(page.token, page.vaddr, -1) >> 3] = 1;
                send_page(page.token, page.vaddr);
            end
            wait_cycles(busy * 2 + 60);
            page = new_page(tokens[busy % 4], -1, 1);
            index = path_address(page.token, page.vaddr, -1) >> 3;
            for (int i = 0; i < 4; i++)
                send_page(page.token, page.vaddr);
            wait_idle();
            if (page_reads[index] != 1)
                fail($sformatf("page read %0d times for 4 requests with %0d walkers busy", page_reads[index], busy));
        end

        // Random misses and hits over a wider spread
        request_gap = 10;
        for (int i = 0; i < 300; i++) begin
            if (random_below(3) == 0 || pages.size() == 0) begin
                page = new_page(tokens[random_below(4)], -1, 8);
                pages.push_back(page);
            end else begin
                page = pages[random_below(pages.size())];
            end
            send(traffic_request(page, 3));
        end
        wait_idle();

        // Every engine on a cold walk of its own token, one read accepted
        // every 40 cycles
        latency_min = 2;
        latency_span = 2;
        request_gap = 0;
        arready_spacing = 40;
        for (int i = 0; i < 16; i++)
            order_finished[i] = (i >= num_walks);
        order_check = 1;
        for (int i = 0; i < num_walks; i++) begin
            token = create_token(3, 3);
            page = new_page(token, 8'hA0 + i, 1);
            send_page(page.token, page.vaddr);
        end
        wait_idle();
        order_check = 0;
        arready_spacing = 0;
        if (order_accepts < 6 * num_walks)
            fail($sformatf("only %0d reads for %0d walks started together", order_accepts, num_walks));

        // Reads per walk: cold from each top table, then a segment-cache hit
        // (another page of the segment) and a region-cache hit (another
        // segment under the same region entry)
        for (int designation = 0; designation < 4; designation++) begin
            token = create_token(designation, 3);
            page = new_page(token, 8'h60 + 2 * designation, 1);
            check_walk_reads(token, page.vaddr, designation + 4, "the top table");
            vaddr = page.vaddr;
            vaddr[19:12] = 8'h61 + 8'(2 * designation);
            void'(map_page(token, vaddr, random_frame(), 0, 8'h00));
            check_walk_reads(token, vaddr, 2, "a segment-cache hit");
            vaddr[30:20] = vaddr[30:20] + 11'd1;
            void'(map_page(token, vaddr, random_frame(), 0, 8'h00));
            check_walk_reads(token, vaddr, 3, "a region-cache hit");
        end

        // A first read waiting from every engine behind a stalled AR port,
        // then one read accepted at every edge
        latency_min = 100;
        latency_span = 20;
        arready_percent = 100;
        ar_block = 1;
        for (int i = 0; i < num_walks; i++) begin
            token = create_token(3, 3);
            page = new_page(token, -1, 1);
            send_page(page.token, page.vaddr);
        end
        wait_cycles(300);
        traced_reads.delete();
        traced_cycles.delete();
        trace_reads = 1;
        ar_block = 0;
        wait_cycles(2 * num_walks + 10);
        trace_reads = 0;
        if (traced_cycles.size() < num_walks)
            fail($sformatf("%0d of %0d waiting reads accepted once mem_arready was held high",
                           traced_cycles.size(), num_walks));
        else if (traced_cycles[num_walks - 1] - traced_cycles[0] != num_walks - 1)
            fail($sformatf("%0d waiting reads accepted over %0d edges, expected one at each edge",
                           num_walks, traced_cycles[num_walks - 1] - traced_cycles[0] + 1));
        wait_idle();
        arready_percent = 75;

        // Walk ends at set spacings. Every walk starts from a segment-cache
        // hit and reads its page entry and key with one fixed latency. The
        // page-entry reads wait behind a stalled AR port, so that the reads
        // of the group are accepted arready_spacing cycles apart.
        token = create_token(2, 3);
        page = new_page(token, 8'h90, 1);
        send_page(page.token, page.vaddr);
        wait_idle();
        latency_min = 30;
        latency_span = 0;
        for (int spacing = 1; spacing <= 3; spacing++) begin
            ar_block = 1;
            arready_spacing = spacing;
            for (int i = 0; i < 4; i++) begin
                page = new_page(token, 8'h90 + 8'(4 * spacing + i), 1);
                send_page(page.token, page.vaddr);
            end
            wait_cycles(40);
            beat_cycles.delete();
            response_cycles.delete();
            response_frames.delete();
            trace_walks = 1;
            ar_block = 0;
            wait_idle();
            trace_walks = 0;
            check_walk_ends(spacing, 4);
        end
        arready_spacing = 0;
    endtask

    // Channel back-pressure with walkers busy and requests parked (DR-1, DR-8)
    task automatic run_backpressure();
        logic [15:0] tokens [2];
        page_t       page;
        page_t       hot [$];
        for (int i = 0; i < 2; i++)
            tokens[i] = create_token(i + 2, 3);
        for (int i = 0; i < 16; i++) begin
            page = new_page(tokens[i % 2], -1, 4);
            hot.push_back(page);
            send_page(page.token, page.vaddr);
        end
        wait_idle();

        latency_min = 60;
        latency_span = 80;
        for (int round = 0; round < 3; round++) begin
            ready_mode = 3;
            for (int i = 0; i < 3 * num_walks; i++) begin
                page = new_page(tokens[i % 2], -1, 16);
                send_page(page.token, page.vaddr);
                send_page(page.token, page.vaddr);
                send(traffic_request(hot[random_below(hot.size())], 1));
            end
            wait_cycles(round == 0 ? 1500 : 600);
            if (answered_count > 0 && expected.num() == 0)
                fail("no request was outstanding during the stall");
            ready_mode = 2;
            wait_cycles(300);
            ready_mode = (round == 2) ? 0 : 1;
            ready_percent = 30;
            wait_idle();
        end

        // Toggling ready with a long hit stream
        latency_min = 2;
        latency_span = 20;
        ready_mode = 2;
        for (int i = 0; i < 400; i++)
            send(traffic_request(hot[random_below(hot.size())], 1));
        wait_idle();
        ready_mode = 1;
        ready_percent = 10;
        for (int i = 0; i < 200; i++) begin
            if (random_below(4) == 0) begin
                page = new_page(tokens[i % 2], -1, 16);
                send_page(page.token, page.vaddr);
            end else begin
                send(traffic_request(hot[random_below(hot.size())], 1));
            end
        end
        wait_idle();
        ready_mode = 0;
    endtask

    // Table changes under quiesce and each kind of purge (DR-6 handshake rules)
    task automatic run_quiesce();
        logic [15:0] token;
        logic [15:0] other;
        logic [63:0] address;
        logic [39:0] new_frame;
        page_t       page;
        page_t       token_pages [$];
        walk_t       walk;
        page_t       other_page;
        longint unsigned segment_index;
        int          segment_reads;

        token = create_token(3, 3);
        other = create_token(2, 3);

        // By subchannel, two subchannels sharing token and page. The second walk
        // starts after the first fill, so that it takes another way of the set.
        page = new_page(token, 8'hE1, 1);
        send_page(token, page.vaddr, 16'h0101);
        wait_idle();
        send_page(token, page.vaddr, 16'h0202);
        wait_idle();
        quiesce_enter();
        expect_register(REG_STATUS, 32'h3, 32'h7);
        walk = model_walk(token, page.vaddr);
        stale[cache_key(token, 16'h0202, page.vaddr)] = walk;
        address = path_address(token, page.vaddr, -1);
        new_frame = random_frame();
        set_word(address, page_entry(new_frame, 1'b0));
        set_key(new_frame, key_of(page.frame));
        purge(OP_SUBCHANNEL, 40'h0101);
        quiesce_exit();
        send_page(token, page.vaddr, 16'h0101);
        send_page(token, page.vaddr, 16'h0202);
        wait_idle();
        quiesce_enter();
        purge(OP_SUBCHANNEL, 40'h0202);
        stale.delete();
        quiesce_exit();
        send_page(token, page.vaddr, 16'h0202);
        wait_idle();

        // By address space: new page table under one segment
        for (int i = 0; i < 6; i++) begin
            page = new_page(token, 8'hE2 + i, 1);
            token_pages.push_back(page);
            send_page(token, page.vaddr);
            page = new_page(other, 8'hE2 + i, 1);
            pages.push_back(page);
            send_page(other, page.vaddr);
        end
        wait_idle();
        page = new_page(other, 8'hE8, 1);
        send_page(other, page.vaddr);
        wait_idle();
        segment_index = path_address(other, page.vaddr, 0) >> 3;
        segment_reads = entry_reads[segment_index];
        quiesce_enter();
        address = path_address(token, token_pages[0].vaddr, 0);
        set_word(address, segment_entry({allocate_table(1), 1'b0}, 1'b0, 1'b0));
        foreach (token_pages[i])
            void'(map_page(token, token_pages[i].vaddr, random_frame(), i == 0, 8'h00));
        purge(OP_TOKEN, {24'b0, token});
        quiesce_exit();

        // The other token's segment is still cached, so its next walk in
        // that segment starts at the page entry
        page = new_page(other, 8'hE9, 1);
        send_page(other, page.vaddr);
        wait_idle();
        if (entry_reads[segment_index] != segment_reads)
            fail($sformatf("purge of token %h dropped the segment-cache entry of token %h", token, other));
        foreach (token_pages[i]) begin
            send(make_request(token, token_pages[i].vaddr, 16'h0010, 4'h0, 2'b01));
            send_page(other, pages[pages.size() - 1 - i].vaddr);
        end
        wait_idle();

        // By real frame: storage key change
        page = token_pages[1];
        walk = model_walk(token, page.vaddr);
        send(make_request(token, page.vaddr, 16'h0010, walk.acc, 2'b01));
        send(make_request(token, page.vaddr, 16'h0011, walk.acc, 2'b00));
        wait_idle();
        quiesce_enter();
        set_key(walk.frame, {walk.acc ^ 4'h5, 4'b1000});
        purge(OP_FRAME, walk.frame);
        expect_register(REG_STATUS, 32'h3, 32'h7);
        quiesce_exit();
        send(make_request(token, page.vaddr, 16'h0010, walk.acc, 2'b01));
        send(make_request(token, page.vaddr, 16'h0011, walk.acc, 2'b00));
        send(make_request(token, page.vaddr, 16'h0012, walk.acc ^ 4'h5, 2'b01));
        wait_idle();

        // Purge of all: ASCE and region changes
        quiesce_enter();
        address = asce_address(other);
        set_word(address, memory_word(address) | 64'h20);
        address = path_address(token, token_pages[2].vaddr, 3);
        set_word(address, memory_word(address) | 64'h20);
        fork
            purge(OP_ALL, 40'h0);
            begin
                wait_ring_cycles(20);
                expect_register(REG_STATUS, 32'h4, 32'h4);
            end
        join
        quiesce_exit();
        foreach (token_pages[i])
            send_page(token, token_pages[i].vaddr);
        send_page(other, pages[pages.size() - 1].vaddr);
        wait_idle();

        // Quiesce with traffic in flight
        token = create_token(1, 3);
        token_pages.delete();
        for (int i = 0; i < 3; i++)
            token_pages.push_back(new_page(token, -1, 4));
        for (int round = 0; round < 3; round++) begin
            page = new_page(token, -1, 4);
            for (int i = 0; i < 20; i++)
                send(traffic_request(token_pages[i % 3], 2));
            send_page(token, page.vaddr);
            wait_cycles(5 + 7 * round);
            quiesce_enter();
            address = path_address(token, page.vaddr, -1);
            set_word(address, page_entry(random_frame(), 1'b0));
            purge(OP_ALL, 40'h0);
            quiesce_exit();
            wait_idle();
            send_page(token, page.vaddr);
            wait_idle();
        end

        // Offered in the cycle after qui_req is first sampled high
        token = create_token(3, 3);
        race_page(token, page, other_page);
        @(negedge clk);
        qui_req <= 1'b1;
        send_page(token, page.vaddr);
        wait_ack("after a request taken with qui_req");
        move_page("as qui_req rises", page);

        // qui_req low for one cycle while a response is held. Ready rises
        // after the drop, and the held response is taken at the same edge, so
        // the block is empty when the offered request is taken.
        race_page(token, page, other_page);
        ready_mode = 3;
        send_page(token, other_page.vaddr);
        wait_cycles(20);
        if (!ch_rsp_valid)
            fail("no response held before the drop of one cycle");
        @(posedge clk);
        qui_req <= 1'b1;
        wait_cycles(4);
        send_page(token, page.vaddr);
        wait_cycles(4);
        drop_quiesce(1, 1);
        wait_ack("after a drop of one cycle");
        move_page("after a drop of one cycle", page);

        // qui_req low for two cycles while quiesced
        race_page(token, page, other_page);
        quiesce_enter();
        send_page(token, page.vaddr);
        wait_cycles(4);
        drop_quiesce(2);
        wait_ack("after a drop of two cycles");
        move_page("after a drop of two cycles", page);
    endtask

    // Two ways of one set holding one page. The SRAM model's +sram_flip_pair=17
    // makes every macro store its first valid word after the sweep with
    // virtual address bits 20 and 21 inverted and both parity bits still
    // good. Two fills of one page then leave the page with those bits
    // inverted in two ways, and the six fills after them spend the flips of
    // the other ways. Without the plusarg the same requests are translated.
    task automatic check_multiple_hit();
        logic [15:0] token = create_token(3, 3);
        logic [63:0] vaddr;
        logic [63:0] other;
        logic [63:0] twin;
        request_t    request;
        int          pair_bit = -1;
        bit          planted;

        planted = $value$plusargs("sram_flip_pair=%d", pair_bit);
        if (planted && pair_bit != 17)
            fail($sformatf("+sram_flip_pair=%0d: the multiple hit needs bits 17 and 18 (vaddr bits 20 and 21)",
                           pair_bit));
        vaddr = token_base[token] & ~64'h3F_FFFF;
        vaddr[19:12] = 8'h6D;
        twin = vaddr ^ (64'h3 << 20);
        void'(map_page(token, vaddr, random_frame(), 0, 8'h00));
        void'(map_page(token, twin, random_frame(), 0, 8'h00));

        // The page twice, then six more pages of its set
        send_page(token, vaddr);
        wait_idle();
        send_page(token, vaddr);
        wait_idle();
        for (int i = 1; i <= 6; i++) begin
            other = vaddr + (64'(i) << 22);
            void'(map_page(token, other, random_frame(), 0, 8'h00));
            send_page(token, other);
            wait_idle();
        end

        // The twin page hits in both ways: status 8, and no walk
        for (int number = REG_HIT; number <= REG_EXCEPT; number++)
            ring_write(number, 32'h0);
        for (int i = 0; i < 2; i++) begin
            request = make_request(token, twin | 64'(random32() & 32'hFFF));
            if (planted)
                request.forced_status = 8;
            send(request);
            wait_idle();
        end
        expect_register(REG_ERROR_LOG, planted ? 32'h40 : 32'h00, 32'hFF);
        expect_register(REG_HIT, planted ? 32'd2 : 32'd1);
        expect_register(REG_MISS, planted ? 32'd0 : 32'd1);
        expect_register(REG_WALK, planted ? 32'd0 : 32'd1);
        expect_register(REG_EXCEPT, planted ? 32'd2 : 32'd0);
        ring_write(REG_ERROR_LOG, 32'h40);
        expect_register(REG_ERROR_LOG, 32'h00, 32'hFF);

        // Both entries stay until a purge, after which the page is walked
        quiesce_enter();
        purge(OP_ALL, 40'h0);
        quiesce_exit();
        send_page(token, twin);
        send_page(token, vaddr);
        wait_idle();
        expect_register(REG_ERROR_LOG, 32'h00, 32'hFF);
    endtask

    // Parity errors on every port, error responses and every exception status (DR-7)
    task automatic run_errors();
        logic [15:0] token;
        logic [15:0] tokens [4];
        logic [63:0] address;
        logic [31:0] value;
        page_t       page;
        request_t    request;
        walk_t       walk;
        int          status;
        int          waited;
        int          beats;

        for (int i = 0; i < 4; i++)
            tokens[i] = create_token(i, i == 3 ? 0 : 3);

        // Multiple hit
        check_multiple_hit();

        // Request parity, each bit
        page = new_page(tokens[0], 8'h10, 1);
        send_page(page.token, page.vaddr);
        wait_idle();
        for (int bit_index = 0; bit_index < 14; bit_index++) begin
            request = make_request(page.token, page.vaddr | 64'(bit_index));
            request.parity_flip = 14'(1) << bit_index;
            send(request);
        end
        wait_idle();
        expect_register(REG_ERROR_LOG, 32'h01, 32'hFF);
        ring_write(REG_ERROR_LOG, 32'h01);
        expect_register(REG_ERROR_LOG, 32'h00, 32'hFF);

        // Memory data parity, each byte of a page-entry beat
        for (int byte_index = 0; byte_index < 9; byte_index++) begin
            page = new_page(tokens[1], -1, 16);
            inject_address = longint'(path_address(page.token, page.vaddr, -1));
            inject_kind = 1;
            inject_byte = byte_index;
            request = make_request(page.token, page.vaddr);
            request.forced_status = 4;
            send(request);
            wait_idle();
            if (inject_address >= 0)
                fail("the parity error was not injected");
            send_page(page.token, page.vaddr);
            wait_idle();
        end
        expect_register(REG_ERROR_LOG, 32'h04, 32'hFF);

        // Parity error on each engine in turn, while every engine below it
        // still walks and completes after it
        for (int engine = 0; engine < num_walks; engine++) begin
            for (int i = 0; i < engine; i++) begin
                page = new_page(tokens[1], -1, 16);
                slow_reads[path_address(page.token, page.vaddr, -1) >> 3] = 1;
                send_page(page.token, page.vaddr);
            end
            wait_cycles(engine * 2 + 60);
            page = new_page(tokens[1], -1, 16);
            inject_address = longint'(path_address(page.token, page.vaddr, -1));
            inject_kind = 1;
            inject_byte = engine % 9;
            request = make_request(page.token, page.vaddr);
            request.forced_status = 4;
            send(request);
            wait_idle();
            if (inject_address >= 0)
                fail($sformatf("the parity error for engine %0d was not injected", engine));
        end

        // Error responses on the page entry and on the key word
        for (int kind = 1; kind < 4; kind++) begin
            page = new_page(tokens[2], -1, 16);
            inject_address = longint'(kind == 2 ?
                {frame_address(SKTO_FRAME) + {24'b0, page.frame[39:3], 3'b000}} :
                path_address(page.token, page.vaddr, -1));
            inject_kind = 2;
            inject_response = 2'(kind);
            request = make_request(page.token, page.vaddr);
            request.forced_status = 3;
            send(request);
            wait_idle();
            if (inject_address >= 0)
                fail("the error response was not injected");
        end

        // Error on the ASCE of a fresh token
        token = create_token(2, 3);
        page = new_page(token, -1, 1);
        inject_address = longint'(asce_address(token));
        inject_kind = 2;
        inject_response = 2'b10;
        request = make_request(token, page.vaddr);
        request.forced_status = 3;
        send(request);
        wait_idle();
        expect_register(REG_ERROR_LOG, 32'h0C, 32'hFF);
        ring_write(REG_ERROR_LOG, 32'hFF);

        // Translation exceptions: ASCE, region, segment, page, large frame, high bits
        token = create_token(3, 3);
        set_word(asce_address(token), memory_word(asce_address(token)) | 64'h20);
        send_page(token, token_base[token]);
        for (int depth = 3; depth >= -1; depth--) begin
            token = create_token(3, 3);
            page = new_page(token, -1, 1);
            address = path_address(page.token, page.vaddr, depth);
            set_word(address, memory_word(address) | 64'h20);
            send_page(page.token, page.vaddr);
        end
        token = create_token(1, 3);
        page = new_page(token, -1, 1);
        address = path_address(page.token, page.vaddr, 0);
        set_word(address, memory_word(address) | 64'h400);
        send_page(page.token, page.vaddr);
        for (int designation = 0; designation < 3; designation++) begin
            token = create_token(designation, 3);
            send_page(token, token_base[token] | (64'h1 << (designation == 0 ? 40 : (designation == 1 ? 45 : 60))));
        end
        wait_idle();

        // Length exceptions at each level
        token = create_token(3, 0);
        send_page(token, token_base[token] | (64'h1 << 62));
        token = create_token(2, 1);
        send_page(token, token_base[token] | (64'h1 << 52));
        token = create_token(1, 2);
        send_page(token, token_base[token] | (64'h3 << 40));
        token = create_token(0, 0);
        send_page(token, token_base[token] | (64'h1 << 29));
        wait_idle();

        // Addressing exceptions: frame at and beyond the limit, table beyond it
        page = new_page(tokens[1], -1, 1);
        address = path_address(page.token, page.vaddr, -1);
        set_word(address, page_entry(LIMIT_FRAME, 1'b0));
        set_key(LIMIT_FRAME, 8'h00);
        send_page(page.token, page.vaddr);
        page = new_page(tokens[1], -1, 64);
        address = path_address(page.token, page.vaddr, -1);
        set_word(address, page_entry(LIMIT_FRAME + 40'h1, 1'b0));
        send_page(page.token, page.vaddr);
        token = create_token(2, 3);
        page = new_page(token, -1, 1);
        address = path_address(page.token, page.vaddr, 1);
        set_word(address, region_entry(LIMIT_FRAME + 40'h100, 2'd3));
        send_page(page.token, page.vaddr);
        wait_idle();

        // Protection: page, segment, key on store and on fetch, translate only
        page = new_page(tokens[1], -1, 1, 1);
        walk = model_walk(page.token, page.vaddr);
        send(make_request(page.token, page.vaddr, 16'h10, 4'h0, 2'b01));
        send(make_request(page.token, page.vaddr, 16'h10, 4'h0, 2'b11));
        send(make_request(page.token, page.vaddr, 16'h10, walk.acc, 2'b00));
        token = create_token(0, 3);
        page = new_page(token, -1, 1);
        address = path_address(page.token, page.vaddr, 0);
        set_word(address, memory_word(address) | 64'h200);
        send(make_request(page.token, page.vaddr, 16'h10, 4'h0, 2'b01));
        send(make_request(page.token, page.vaddr, 16'h10, 4'h0, 2'b00));
        page = new_page(tokens[0], -1, 1);
        set_key(page.frame, 8'h38);
        for (int key = 0; key < 16; key++) begin
            send(make_request(page.token, page.vaddr, 16'h10, 4'(key), 2'b01));
            send(make_request(page.token, page.vaddr, 16'h10, 4'(key), 2'b00));
            send(make_request(page.token, page.vaddr, 16'h10, 4'(key), 2'b10));
        end
        page = new_page(tokens[0], -1, 1);
        set_key(page.frame, 8'h50);
        for (int key = 0; key < 16; key++)
            send(make_request(page.token, page.vaddr, 16'h10, 4'(key), 2'b00));
        wait_idle();

        // Translation disabled: a cached page neither hits nor misses
        for (int number = REG_HIT; number <= REG_EXCEPT; number++)
            ring_write(number, 32'h0);
        ring_write(REG_CONTROL, 32'h0);
        for (int i = 0; i < 4; i++)
            send_page(page.token, page.vaddr);
        request = make_request(page.token, page.vaddr);
        request.parity_flip = 14'h0004;
        send(request);
        wait_idle();
        expect_register(REG_HIT, 32'd0);
        expect_register(REG_MISS, 32'd0);
        expect_register(REG_WALK, 32'd0);
        expect_register(REG_EXCEPT, 32'd5);
        ring_write(REG_CONTROL, 32'h1);
        send_page(page.token, page.vaddr);
        wait_idle();
        expect_register(REG_HIT, 32'd1);

        // Out-of-order IDs: hold every beat, then return the highest ID first
        r_block = 1;
        r_descending = 1;
        for (int i = 0; i < num_walks; i++) begin
            page = new_page(tokens[i % 3], -1, 2000);
            send_page(page.token, page.vaddr);
        end
        wait_cycles(200);
        r_block = 0;
        wait_idle();
        r_descending = 0;

        // Beat on an ID with no read outstanding
        wait_memory_idle();
        spurious_id = 0;
        wait_cycles(20);
        expect_register(REG_ERROR_LOG, 32'h81, 32'hFF);
        ring_write(REG_ERROR_LOG, 32'hFF);

        // Purge command parity, each byte: nothing is purged
        page = new_page(tokens[0], 8'hEE, 1);
        send_page(page.token, page.vaddr);
        wait_idle();
        quiesce_enter();
        walk = model_walk(page.token, page.vaddr);
        stale[cache_key(page.token, 16'h0010, page.vaddr)] = walk;
        address = path_address(page.token, page.vaddr, -1);
        set_word(address, page_entry(random_frame(), 1'b0));
        for (int bit_index = 0; bit_index < 6; bit_index++)
            purge(bit_index == 5 ? OP_FRAME : OP_ALL, bit_index == 5 ? walk.frame : 40'h0, bit_index);
        expect_register(REG_ERROR_LOG, 32'h02, 32'hFF);
        ring_write(REG_ERROR_LOG, 32'hFF);
        quiesce_exit();
        send_page(page.token, page.vaddr);
        wait_idle();
        quiesce_enter();
        purge(OP_FRAME, walk.frame);
        stale.delete();
        quiesce_exit();
        send_page(page.token, page.vaddr);
        wait_idle();

        // Ring word parity, each byte of header and data
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            ring_access(bit_index[0], REG_LIMIT_HI, 32'h5A, status, value,
                        bit_index < 4 ? bit_index : -1, bit_index >= 4 ? bit_index - 4 : -1);
            if (status != 2)
                fail($sformatf("ring access with parity error on byte %0d got status %0d", bit_index, status));
        end
        expect_register(REG_LIMIT_HI, {24'b0, LIMIT_FRAME[39:32]});
        expect_register(REG_ERROR_LOG, 32'h00, 32'hFF);

        // Beat on the ID of a read presented but not yet accepted, with data
        // that would end the walk: it must be dropped and logged at once, and
        // the walk must go on with the real beat. A miss sent meanwhile must
        // not issue a second read on that ID.
        wait_memory_idle();
        ar_block = 1;
        page = new_page(tokens[1], -1, 16);
        send_page(page.token, page.vaddr);
        waited = 0;
        while (!ar_stalled && waited < 500) begin
            @(posedge clk);
            waited++;
        end
        if (!ar_stalled)
            fail("no read was presented while mem_arready was held low");
        beats = spurious_beats;
        spurious_data = EMPTY_WORD;
        spurious_id = int'(mem_arid);
        waited = 0;
        while (spurious_beats == beats && waited < 100) begin
            @(posedge clk);
            waited++;
        end
        spurious_data = '0;
        if (spurious_beats == beats)
            fail("the beat on the presented ID was not taken");
        expect_register(REG_ERROR_LOG, 32'h80, 32'hFF);
        page = new_page(tokens[1], -1, 16);
        send_page(page.token, page.vaddr);
        wait_cycles(100);
        ar_block = 0;
        wait_idle();
        wait_memory_idle();
        expect_register(REG_ERROR_LOG, 32'h80, 32'hFF);
        ring_write(REG_ERROR_LOG, 32'hFF);
    endtask

    // Ring forwarding, every register, counters and error log (DR-5 at the ring outputs)
    task automatic run_ring();
        logic [31:0] value;
        logic [15:0] token;
        page_t       page;
        page_t       fresh [$];
        int          status;
        logic [31:0] writes [0:13];
        int          late_idles [] = '{0, 1, 2, 3, 9};

        // Every register written and read back
        expect_register(REG_IDENT, 32'h10A7_0100, 32'hFFFF_FF00);
        expect_register(REG_STATUS, 32'h1, 32'h7);
        for (int number = REG_CONTROL; number <= REG_LIMIT_HI; number++) begin
            writes[number] = random32();
            ring_write(number, writes[number]);
            expect_register(number, writes[number],
                            number == REG_CONTROL ? 32'h1 : (number[0] ? 32'hFF : 32'hFFFF_FFFF));
            ring_read(number, value);
            if (number != REG_CONTROL && number[0] && value[31:8] != 0)
                fail($sformatf("register %h reads %h with bits above 7 set", number, value));
            if (number == REG_CONTROL && value[31:1] != 0)
                fail($sformatf("CONTROL reads %h", value));
        end
        ring_write(REG_IDENT, 32'hFFFF_FFFF);
        expect_register(REG_IDENT, 32'h10A7_0100, 32'hFFFF_FF00);
        ring_write(REG_STATUS, 32'hFFFF_FFFF);
        expect_register(REG_STATUS, 32'h1, 32'hFFFF_FFFF);
        for (int number = 8'h0E; number < 8'h12; number++) begin
            ring_access(0, number, 32'h0, status, value);
            ring_access(1, number, 32'h5, status, value);
        end
        ring_access(0, 8'hFF, 32'h0, status, value);
        program_registers();

        // Forwarded frames, responses and stray words in the background
        ring_background = 60;
        token = create_token(1, 3);

        // Counters over serial traffic
        for (int number = REG_HIT; number <= REG_EXCEPT; number++)
            ring_write(number, 32'h0);
        for (int i = 0; i < 4; i++) begin
            page = new_page(token, -1, 4);
            fresh.push_back(page);
            send_page(token, page.vaddr);
            wait_idle();
        end
        foreach (fresh[i]) begin
            send_page(token, fresh[i].vaddr);
            wait_idle();
        end
        for (int i = 0; i < 2; i++) begin
            page = new_page(token, -1, 4);
            set_word(path_address(token, page.vaddr, -1), 64'h20);
            send_page(token, page.vaddr);
            wait_idle();
        end
        send(make_request(token, fresh[0].vaddr, 16'h0010,
                          model_walk(token, fresh[0].vaddr).acc == 4'h1 ? 4'h2 : 4'h1, 2'b01));
        wait_idle();
        expect_register(REG_HIT, 32'd5);
        expect_register(REG_MISS, 32'd6);
        expect_register(REG_WALK, 32'd6);
        expect_register(REG_EXCEPT, 32'd3);
        ring_write(REG_HIT, 32'h1234);
        expect_register(REG_HIT, 32'd0);
        expect_register(REG_MISS, 32'd6);

        // Error log bits set and cleared one at a time
        begin
            request_t request = make_request(token, fresh[1].vaddr);
            request.parity_flip = 14'h2000;
            send(request);
        end
        wait_idle();
        expect_register(REG_ERROR_LOG, 32'h01, 32'hFF);
        ring_write(REG_ERROR_LOG, 32'h02);
        expect_register(REG_ERROR_LOG, 32'h01, 32'hFF);
        ring_write(REG_ERROR_LOG, 32'h01);
        expect_register(REG_ERROR_LOG, 32'h00, 32'hFF);

        // Accesses closer than the handshake allows
        for (int gap = 0; gap < 2; gap++) begin
            fork
                ring_access(0, REG_CONTROL, 32'h0, status, value);
                begin
                    int second_status;
                    logic [31:0] second_value;
                    wait_ring_cycles(1);
                    if (gap == 1)
                        ring_send.push_back('{valid: 0, data: 0, parity: 0, frame: 0, spaced: 0, after_reset: 0});
                    ring_access(1, REG_CONTROL, 32'h0, second_status, second_value, -1, -1, 0, 0, 1);
                    if (second_status != 1)
                        fail($sformatf("access %0d cycles behind another got status %0d", 2 + gap, second_status));
                end
            join
            wait_ring_cycles(12);
            expect_register(REG_CONTROL, 32'h1);
        end

        // Data words zero to nine idle cycles behind their headers. Past one
        // idle cycle the access gets status 1, is not carried out and leaves
        // its data word unchanged.
        foreach (late_idles[i]) begin
            logic [31:0] limit_high = 32'(random_below(256));
            int          expected_status = late_idles[i] <= 1 ? 0 : 1;
            ring_write(REG_LIMIT_HI, 32'h0);
            ring_access(1, REG_LIMIT_HI, limit_high, status, value, -1, -1, 0, 0, 0, late_idles[i]);
            if (status != expected_status)
                fail($sformatf("write with %0d idle cycles before its data word got status %0d, expected %0d",
                               late_idles[i], status, expected_status));
            expect_register(REG_LIMIT_HI, expected_status == 0 ? limit_high : 32'h0);
            ring_access(0, REG_LIMIT_HI, 32'h5A5A_5A5A, status, value, -1, -1, 0, 0, 0, late_idles[i]);
            if (status != expected_status)
                fail($sformatf("read with %0d idle cycles before its data word got status %0d, expected %0d",
                               late_idles[i], status, expected_status));
        end
        ring_write(REG_LIMIT_HI, {24'b0, LIMIT_FRAME[39:32]});

        // Traffic with ring activity alongside
        for (int i = 0; i < 200; i++)
            send(traffic_request(fresh[random_below(fresh.size())], 2));
        repeat (6)
            expect_register(REG_LIMIT_LO, LIMIT_FRAME[31:0]);
        wait_idle();
        ring_background = 0;
        wait_ring_cycles(20);
    endtask

    // Leaves a read outstanding on every ID and one more AR stalled at the port
    task automatic load_every_engine();
        logic [15:0] token = create_token(0, 3);
        page_t       page;
        int          waited = 0;
        latency_min = 150;
        latency_span = 100;
        request_gap = 0;
        for (int i = 0; i < 2 * num_walks; i++) begin
            page = new_page(token, -1, 2000);
            send_page(token, page.vaddr);
        end
        while (busy_reads() < num_walks && waited < 3000) begin
            @(posedge clk);
            waited++;
        end
        if (busy_reads() < num_walks)
            fail($sformatf("only %0d of %0d engines had reads outstanding", busy_reads(), num_walks));
        ar_block = 1;
        waited = 0;
        while (!ar_stalled && waited < 1000) begin
            @(posedge clk);
            waited++;
        end
        if (!ar_stalled)
            fail("no AR request was left waiting at the port");
    endtask

    task automatic restart_after_reset();
        request_queue.delete();
        wait_ring_cycles(2);
        program_registers();
        latency_min = 2;
        latency_span = 20;
        ar_block = 0;
        wait_ready();
    endtask

    logic [15:0] traffic_token = '0;
    bit          traffic_token_made = 0;

    task automatic check_traffic(int count = 60);
        page_t page;
        if (!traffic_token_made) begin
            traffic_token = create_token(3, 3);
            traffic_token_made = 1;
        end
        for (int i = 0; i < count; i++) begin
            if (random_below(3) == 0 || pages.size() == 0) begin
                page = new_page(traffic_token, -1, 64);
                pages.push_back(page);
            end else begin
                page = pages[random_below(pages.size())];
            end
            send(traffic_request(page, 2));
        end
        wait_idle();
    endtask

    // Core and power-on resets in mid-traffic (DR-4, DR-5, DR-6)
    task automatic run_resets();
        page_t       page;
        page_t       neighbour;
        logic [15:0] token;
        logic [63:0] address;
        logic [31:0] value;
        int          late_before;
        int          ready_edges;
        longint      accepted;

        check_traffic(40);

        // Core reset with a read outstanding on every engine. The late beats come
        // back after the registers are set again, while new walks run.
        late_min = 1000;
        late_span = 1000;
        load_every_engine();
        late_before = late_beats;
        core_reset(4);
        wait_cycles(60);
        ar_block = 0;
        restart_after_reset();
        check_traffic(80);
        wait_memory_idle(3000);
        $display("Reset with reads outstanding: %0d late beats dropped, %0d during new traffic",
                 late_beats - late_before, late_in_traffic);
        $display("AR requests held over a reset: %0d", held_over_reset);
        if (late_beats == late_before)
            fail("no read was outstanding across the reset");
        if (held_over_reset == 0)
            fail("no AR was presented when the reset took effect");
        expect_register(REG_ERROR_LOG, 32'h0, 32'hFF);

        // Two core resets in quick succession with reads outstanding
        for (int gap = 1; gap < 8; gap += 6) begin
            load_every_engine();
            core_reset(4);
            wait_cycles(gap);
            core_reset(4);
            wait_cycles(30);
            ar_block = 0;
            restart_after_reset();
            check_traffic(60);
            wait_memory_idle(3000);
        end
        expect_register(REG_ERROR_LOG, 32'h0, 32'hFF);

        // An error response taken in the last cycle before the core reset
        // leaves no error logged after it
        page = new_page(traffic_token, -1, 16);
        inject_address = longint'(path_address(page.token, page.vaddr, -1));
        inject_kind = 2;
        inject_response = 2'b10;
        reset_on_error_beat = 1;
        send_page(page.token, page.vaddr);
        begin
            int waited = 0;
            while (reset_on_error_beat && waited < 3000) begin
                @(posedge clk);
                waited++;
            end
        end
        if (reset_on_error_beat || inject_address >= 0)
            fail("no error response came back to start the core reset");
        reset_on_error_beat = 0;
        repeat (4) @(posedge clk);
        rst_n <= 1'b1;
        wait_cycles(30);
        restart_after_reset();
        expect_register(REG_ERROR_LOG, 32'h0, 32'hFF);
        check_traffic(20);

        // Reset in each phase of request and response handshakes, with status 9 traffic after
        for (int offset = 0; offset < 6; offset++) begin
            ready_mode = 1;
            ready_percent = 50;
            request_gap = 30;
            for (int i = 0; i < 40; i++)
                send(traffic_request(pages[random_below(pages.size())], 2));
            wait_cycles(40 + offset);
            core_reset(4);
            wait_cycles(300);
            wait_idle();
        end
        ready_mode = 0;
        request_gap = 0;
        restart_after_reset();
        check_traffic(40);

        // A request in the first cycle that ch_req_ready is high
        wait_memory_idle();
        page = pages[0];
        core_reset(4);
        send_page(page.token, page.vaddr);
        wait_idle(2000);
        restart_after_reset();

        // Quiesce held over the reset: done pulse, qui_ack, then a translated first request
        wait_memory_idle();
        @(posedge clk);
        qui_req <= 1'b1;
        core_reset(4);
        wait_cycles(4);
        wait_ring_cycles(2);
        program_registers();
        begin
            int waited = 0;
            while (!qui_ack && waited < 3000) begin
                @(posedge clk);
                waited++;
            end
            if (!qui_ack)
                fail("qui_ack did not rise after the reset");
        end
        send_page(page.token, page.vaddr);
        quiesce_exit();
        wait_idle();

        // Core reset during a purge: done pulse after the sweep, then qui_ack (DR-6)
        page = pages[1];
        send_page(page.token, page.vaddr);
        wait_idle();
        quiesce_enter();
        address = path_address(page.token, page.vaddr, -1);
        set_word(address, page_entry(random_frame(), 1'b0));
        fork
            purge(OP_ALL, 40'h0);
            begin
                wait_cycles(300);
                core_reset(4);
            end
        join
        wait_ring_cycles(2);
        program_registers();
        begin
            int waited = 0;
            while (!qui_ack && waited < 3000) begin
                @(posedge clk);
                waited++;
            end
        end
        quiesce_exit();
        send_page(page.token, page.vaddr);
        wait_idle();

        // Power-on reset with the memory port idle, in mid-traffic of hits
        for (int i = 0; i < 4; i++)
            send_page(pages[i].token, pages[i].vaddr);
        wait_idle();
        wait_memory_idle();
        ready_mode = 1;
        ready_percent = 60;
        for (int i = 0; i < 30; i++)
            send(make_request(pages[i % 4].token, pages[i % 4].vaddr));
        wait_cycles(12);
        core_reset(4, 1);
        wait_cycles(20);
        ready_mode = 0;
        wait_idle();
        restart_after_reset();
        check_traffic(40);

        // Core and ring resets together, with a ring frame in the first cycle after
        begin
            int          status;
            fork
                core_reset(4);
                ring_reset(4);
            join
            ring_access(0, REG_CONTROL, 32'h0, status, value, -1, -1, 0, 1);
            if (status != 0 && status != 1)
                fail($sformatf("first ring frame after the resets got status %0d", status));
            if (status == 0 && value != 0)
                fail($sformatf("CONTROL reads %h after the core reset", value));
        end
        restart_after_reset();
        check_traffic(40);

        // A request held through a core reset, taken in the first ready cycle
        // with qui_req sampled high at the edge that raised ch_req_ready. That
        // edge is found from a reset before. Only the limit and CONTROL can be
        // written during the sweep, so both origins stay at zero, and the
        // page's address-space entry and keys are copied to frame 0. The
        // resets empty the walk caches, so this walk starts at the ASCE.
        token = create_token(3, 3);
        race_page(token, page, neighbour);
        wait_memory_idle();
        core_reset(4);
        ready_edges = 0;
        while (!ch_req_ready && ready_edges < 2000) begin
            @(negedge clk);
            ready_edges++;
        end
        set_word({45'b0, token, 3'b000}, memory_word(asce_address(token)));
        set_key(page.frame, key_of(page.frame), 40'h0);
        core_reset(4);
        accepted = accepted_count;
        send_page(token, page.vaddr);
        fork
            begin
                repeat (ready_edges - 1) @(negedge clk);
                qui_req <= 1'b1;
            end
            begin
                ring_write(REG_LIMIT_LO, LIMIT_FRAME[31:0]);
                ring_write(REG_CONTROL, 32'h1);
                if (accepted_count != accepted)
                    fail("the request was taken before the limit and CONTROL were written");
            end
        join
        wait_ack("after the first ready cycle of the sweep");
        move_page("at the end of the sweep", page);
        restart_after_reset();
        check_traffic(20);
    endtask

    // Ring reset alone, and core or ring reset in each cycle of a ring access (DR-5)
    task automatic run_reset_ring();
        logic [31:0] value;
        int          status;

        check_traffic(30);

        // Ring reset alone with forwarded traffic, channel traffic alongside
        ring_background = 50;
        for (int i = 0; i < 60; i++)
            send(traffic_request(pages[random_below(pages.size())], 2));
        wait_ring_cycles(7);
        ring_reset(4);
        ring_access(0, REG_LIMIT_LO, 32'h0, status, value, -1, -1, 0, 1);
        if (status != 0 || value != LIMIT_FRAME[31:0])
            fail($sformatf("first ring frame after the ring reset: status %0d value %h", status, value));
        wait_idle();
        check_traffic(20);
        ring_background = 0;

        // Core reset in each ring cycle of an access
        for (int offset = 0; offset < 12; offset++) begin
            int id = ring_frame_next;
            fork
                ring_access(offset[0], offset[0] ? REG_LIMIT_HI : REG_CONTROL, 32'h0000_0055,
                            status, value);
                begin
                    while (!ring_frames.exists(id) || !ring_frames[id].sent)
                        @(posedge ring_clk);
                    wait_ring_cycles(offset);
                    wait_cycles(int'(random_below(10)));
                    core_reset(4);
                end
            join
            wait_ring_cycles(2);
            expect_register(REG_CONTROL, 32'h0);
        end
        restart_after_reset();
        check_traffic(20);

        // Ring accesses during a long core reset
        @(posedge clk);
        rst_n <= 1'b0;
        wait_ring_cycles(2);
        ring_read(REG_LIMIT_LO, value, 1);
        ring_write(REG_CONTROL, 32'h1, 1);
        @(posedge clk);
        rst_n <= 1'b1;
        wait_ring_cycles(2);
        expect_register(REG_CONTROL, 32'h0);
        restart_after_reset();

        // Ring reset in each ring cycle of an access
        for (int offset = 0; offset < 12; offset++) begin
            int id = ring_frame_next;
            fork
                ring_access(offset[0], offset[0] ? REG_LIMIT_HI : REG_ASTO_HI,
                            offset[0] ? {24'b0, LIMIT_FRAME[39:32]} : 32'h0, status, value,
                            -1, -1, 1);
                begin
                    int first_status;
                    while (!ring_frames.exists(id) || !ring_frames[id].sent)
                        @(posedge ring_clk);
                    wait_ring_cycles(offset);
                    ring_reset(4);
                    ring_access(0, REG_IDENT, 32'h0, first_status, value, -1, -1, 0, 1);
                    if (first_status != 0)
                        fail($sformatf("first ring frame after a ring reset got status %0d", first_status));
                end
            join
            if (offset[0])
                ring_write(REG_LIMIT_HI, {24'b0, LIMIT_FRAME[39:32]});
            else
                ring_write(REG_ASTO_HI, {24'b0, ASTO_FRAME[39:32]});
        end
        check_traffic(30);
    endtask

    // Random mixed traffic with occasional quiesce, purge and ring reads (DR-1, DR-2, DR-3)
    task automatic run_random();
        logic [15:0] tokens [6];
        page_t       page;
        logic [63:0] address;
        int          op;
        for (int i = 0; i < 6; i++)
            tokens[i] = create_token(i % 4, int'(random_below(4)) | (i < 4 ? 3 : 0));
        latency_min = int'(random_below(10));
        latency_span = 5 + int'(random_below(60));
        arready_percent = 40 + int'(random_below(60));
        for (int phase = 0; phase < 6; phase++) begin
            request_gap = int'(random_below(60));
            ready_mode = int'(random_below(3));
            ready_percent = 20 + int'(random_below(80));
            ring_background = int'(random_below(40));
            for (int i = 0; i < 250; i++) begin
                if (random_below(5) == 0 || pages.size() == 0) begin
                    page = new_page(tokens[random_below(6)], -1, 1 + int'(random_below(100)));
                    if (random_below(10) == 0) begin
                        address = path_address(page.token, page.vaddr, -1);
                        set_word(address, memory_word(address) | 64'h20);
                    end else begin
                        pages.push_back(page);
                    end
                end else begin
                    page = pages[random_below(pages.size())];
                end
                send(traffic_request(page, 3));
                if (random_below(200) == 0)
                    request_queue[request_queue.size() - 1].parity_flip = 14'(1) << random_below(14);
            end
            if (random_below(2) == 0)
                expect_register(REG_ASTO_LO, ASTO_FRAME[31:0]);
            wait_cycles(int'(random_below(300)));
            quiesce_enter();
            op = int'(random_below(4));
            page = pages[random_below(pages.size())];
            address = path_address(page.token, page.vaddr, -1);
            case (op)
                OP_SUBCHANNEL: begin
                    for (int s = 0; s < 3; s++)
                        purge(OP_SUBCHANNEL, 40'h0010 + 40'(s));
                    set_word(address, page_entry(random_frame(), 1'b0));
                end
                OP_TOKEN: begin
                    set_word(address, page_entry(random_frame(), 1'b0));
                    purge(OP_TOKEN, {24'b0, page.token});
                end
                OP_FRAME: begin
                    set_key(page.frame, 8'(random32()) & 8'hF8);
                    purge(OP_FRAME, page.frame);
                end
                default: begin
                    set_word(address, page_entry(random_frame(), 1'b1));
                    purge(OP_ALL, 40'h0);
                end
            endcase
            for (int i = 0; i < pages.size(); i++)
                if (pages[i].token == page.token && pages[i].vaddr == page.vaddr)
                    pages[i].frame = memory_word(address)[51:12];
            quiesce_exit();
        end
        ready_mode = 0;
        wait_idle();
        ring_background = 0;
    endtask

    // Stale reads across a core reset and a miss that must wait for them
    // (Slider-IOAT specification, section 4.4)
    task automatic run_wakeup();
        logic [15:0] token;
        page_t       page;
        int          waited;
        int          reads_before;
        int          late_before;

        token = create_token(3, 3);
        check_traffic(20);

        // A read outstanding on every engine, its beat held at the memory
        r_block = 1;
        late_min = 20;
        late_span = 20;
        for (int i = 0; i < num_walks; i++) begin
            page = new_page(token, -1, 64);
            send_page(token, page.vaddr);
        end
        waited = 0;
        while (busy_reads() < num_walks && waited < 2000) begin
            @(posedge clk);
            waited++;
        end
        if (busy_reads() < num_walks)
            fail($sformatf("only %0d of %0d engines had a read outstanding", busy_reads(), num_walks));

        // Shortest core reset, then one miss to a new page. Every walker is
        // idle, but none is free while its ID still carries a read.
        late_before = late_beats;
        core_reset(4);
        restart_after_reset();
        page = new_page(token, -1, 64);
        reads_before = reads_accepted;
        send_page(token, page.vaddr);
        wait_cycles(300);
        if (reads_accepted != reads_before)
            fail("a walk started while every ID still carried a read");
        if (expected.num() != 1)
            fail($sformatf("%0d requests outstanding before the held beats return, expected 1",
                           expected.num()));

        // Release the held beats: the walk must start and the miss be answered
        r_block = 0;
        waited = 0;
        while (reads_accepted == reads_before && waited < 400) begin
            @(posedge clk);
            waited++;
        end
        if (reads_accepted == reads_before)
            fail("no walk started within 400 cycles of the held beats' release");
        waited = 0;
        while (expected.num() != 0 && waited < 1500) begin
            @(posedge clk);
            waited++;
        end
        if (expected.num() != 0)
            fail("the parked miss was not answered within 1500 cycles of the release");
        if (late_beats - late_before != num_walks)
            fail($sformatf("%0d of %0d held beats came back", late_beats - late_before, num_walks));

        // The block must then be able to quiesce
        @(posedge clk);
        qui_req <= 1'b1;
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
        end while (!qui_ack && waited < 500);
        if (!qui_ack)
            fail("qui_ack did not rise within 500 cycles after the parked miss");
        quiesce_exit();
        check_traffic(20);
    endtask

    // Translation-cache and walk-cache entries stored with one bit flipped
    // (the SRAM model's +sram_flip_bit): each is treated as absent
    task automatic run_sram_parity();
        logic [15:0]     token;
        page_t           set_pages [$];
        longint unsigned asce_index;
        longint unsigned index;

        if (!$test$plusargs("sram_flip_bit"))
            fail("run sram_parity needs +sram_flip_bit so that the SRAM model corrupts a word");
        token = create_token(3, 3);
        asce_index = asce_address(token) >> 3;
        for (int way = 0; way < 8; way++)
            set_pages.push_back(new_page(token, 8'h5A, 64));

        // Each page twice in turn. Its first fill lands in a way that still
        // has its flip to come, so the second request must walk again, and
        // the refill takes the same way because a bad entry counts as free.
        foreach (set_pages[i]) begin
            index = path_address(token, set_pages[i].vaddr, -1) >> 3;
            send_page(token, set_pages[i].vaddr);
            wait_idle();
            send_page(token, set_pages[i].vaddr);
            wait_idle();
            if (page_reads[index] != 2)
                fail($sformatf("page entry of way %0d read %0d times, expected 2", i, page_reads[index]));
            expect_register(REG_ERROR_LOG, i == 0 ? 32'h30 : 32'h10, 32'hFF);
            ring_write(REG_ERROR_LOG, 32'hFF);
        end

        // Only the first page's walks read the ASCE: the first walk was cold,
        // and the second found the region and segment entries bad
        if (entry_reads[asce_index] != 2)
            fail($sformatf("ASCE read %0d times, expected 2", entry_reads[asce_index]));

        // The refilled entries hit
        for (int number = REG_HIT; number <= REG_WALK; number++)
            ring_write(number, 32'h0);
        foreach (set_pages[i])
            send_page(token, set_pages[i].vaddr);
        wait_idle();
        expect_register(REG_HIT, 32'd8);
        expect_register(REG_MISS, 32'd0);
        expect_register(REG_WALK, 32'd0);
        expect_register(REG_ERROR_LOG, 32'h00, 32'hFF);
        check_traffic(40);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
        for (int i = 0; i < 256; i++)
            tag_busy[i] = 0;
        for (int i = 0; i < 16; i++) begin
            read_busy[i] = 0;
            read_late[i] = 0;
            status_seen[i] = 0;
        end
        for (int i = 0; i < 9; i++)
            ring_stage[i] = '{valid: 0, data: 0, parity: 0, kind: WORD_IDLE, frame: 0};
        ring_driven = '{valid: 0, data: 0, parity: 0, frame: 0, spaced: 0, after_reset: 0};
        driving = make_request(16'h0, 64'h0);
        purge_command = '{op: 0, operand: '0, flip: -1};
        reset_registers();
        $display("Run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

        case (test_name)
            "workload":     watchdog_cycles = 30000;
            "misses":       watchdog_cycles = 80000;
            "resets":       watchdog_cycles = 60000;
            "reset_ring":   watchdog_cycles = 60000;
            default:        watchdog_cycles = 40000;
        endcase

        power_on();
        case (test_name)
            "workload":     run_workload();
            "misses":       run_misses();
            "backpressure": run_backpressure();
            "quiesce":      run_quiesce();
            "errors":       run_errors();
            "ring":         run_ring();
            "resets":       run_resets();
            "reset_ring":   run_reset_ring();
            "random":       run_random();
            "wakeup":       run_wakeup();
            "sram_parity":  run_sram_parity();
            default:        fail($sformatf("unknown run %s", test_name));
        endcase

        wait_idle();
        wait_memory_idle(3000);
        if (purges_outstanding != 0)
            fail($sformatf("%0d purges never finished", purges_outstanding));
        $display("Run %s: %0d requests answered, %0d reads, %0d late beats dropped, %0d ring words checked, %0d cycles",
                 test_name, answered_count, reads_accepted, late_beats, ring_words_checked, cycle);
        $display("Statuses 0-9: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", status_seen[0], status_seen[1],
                 status_seen[2], status_seen[3], status_seen[4], status_seen[5], status_seen[6],
                 status_seen[7], status_seen[8], status_seen[9]);
        finish_bench();
    end

endmodule
