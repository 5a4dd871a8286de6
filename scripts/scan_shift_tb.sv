// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test of every scan chain on a netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS   = 16;
    localparam int MAX_BITS = 4096;
    localparam int WINDOW   = 128;

    // ========================================================================
    // Clocks and pins
    // ========================================================================

    // Both clocks at 100 MHz in shift. Inputs change on the falling edge.
    logic clk      = 1'b0;
    logic ring_clk = 1'b0;

    always #5.0 clk      = ~clk;
    always #5.0 ring_clk = ~ring_clk;

    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    slider_ioat dut (
        .clk               (clk),
        .ring_clk          (ring_clk),
        .rst_n             (1'b1),
        .por_n             (1'b1),
        .ring_rst_n        (1'b1),
        .test_mode         (1'b1),
        .scan_en           (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .ch_req_valid      (1'b0),
        .ch_req_vaddr      ('0),
        .ch_req_subch      ('0),
        .ch_req_key        ('0),
        .ch_req_access     ('0),
        .ch_req_token      ('0),
        .ch_req_tag        ('0),
        .ch_req_par        ('0),
        .ch_req_ready      (),
        .ch_rsp_valid      (),
        .ch_rsp_ready      (1'b0),
        .ch_rsp_raddr      (),
        .ch_rsp_tag        (),
        .ch_rsp_status     (),
        .ch_rsp_par        (),
        .mem_arvalid       (),
        .mem_arready       (1'b0),
        .mem_arid          (),
        .mem_araddr        (),
        .mem_arlen         (),
        .mem_arsize        (),
        .mem_arburst       (),
        .mem_arprot        (),
        .mem_arcache       (),
        .mem_arpar         (),
        .mem_rvalid        (1'b0),
        .mem_rready        (),
        .mem_rid           ('0),
        .mem_rdata         ('0),
        .mem_rresp         ('0),
        .mem_rlast         (1'b0),
        .mem_rpar          ('0),
        .qui_req           (1'b0),
        .qui_ack           (),
        .qui_purge_valid   (1'b0),
        .qui_purge_ready   (),
        .qui_purge_op      ('0),
        .qui_purge_operand ('0),
        .qui_purge_par     ('0),
        .qui_purge_done    (),
        .ring_in_valid     (1'b0),
        .ring_in_data      ('0),
        .ring_in_par       ('0),
        .ring_out_valid    (),
        .ring_out_data     (),
        .ring_out_par      ()
    );

    // ========================================================================
    // Chain lengths
    // ========================================================================

    // One line per flip-flop: chain, position, clock and instance
    int lengths [CHAINS];
    int longest;

    initial begin
        string path;
        string line;
        string clock_name;
        string flop_name;
        int    file;
        int    chain;
        int    position;

        foreach (lengths[i]) lengths[i] = 0;
        if (!$value$plusargs("chains=%s", path)) begin
            $display("FAIL setup: no +chains=FILE given");
            $fatal(0, "scan_shift: stopped");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FAIL setup: cannot open %s", path);
            $fatal(0, "scan_shift: stopped");
        end
        while ($fgets(line, file)) begin
            if (line.len() == 0 || line[0] == "#") continue;
            if ($sscanf(line, "%d %d %s %s", chain, position, clock_name, flop_name) == 4
                    && chain >= 0 && chain < CHAINS)
                lengths[chain]++;
        end
        $fclose(file);
        longest = 0;
        foreach (lengths[i]) if (lengths[i] > longest) longest = lengths[i];
    end

    // ========================================================================
    // Pattern
    // ========================================================================

    // A different pseudo-random stream on each chain, so that a chain read
    // at the wrong length or from another chain cannot match.
    logic [MAX_BITS-1:0] sent     [CHAINS];
    logic [MAX_BITS-1:0] received [CHAINS];

    function automatic logic [31:0] next_state(logic [31:0] state);
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    initial begin
        logic [31:0] state;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h9E37_79B9 ^ (chain + 1) * 32'h0101_0101;
            for (int bit_index = 0; bit_index < MAX_BITS; bit_index++) begin
                state = next_state(state);
                sent[chain][bit_index] = state[16];
            end
        end
    end

    // ========================================================================
    // Shift
    // ========================================================================

    // Cycle n drives bit n before rising edge n and samples scan_out just
    // before that edge, so a chain of L flip-flops returns bit n at cycle n+L.
    int cycles;

    initial begin
        #1;
        cycles = longest + WINDOW;
        if (longest == 0 || cycles > MAX_BITS) begin
            $display("FAIL setup: longest chain of %0d flip-flops does not fit the pattern", longest);
            $fatal(0, "scan_shift: stopped");
        end
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = sent[chain][cycle];
            #4.5;
            for (int chain = 0; chain < CHAINS; chain++) received[chain][cycle] = scan_out[chain];
        end
        report();
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    // Compares the received stream with the sent one delayed by a latency,
    // over the cycles from the latency to the end of the run.
    function automatic bit arrives_after(int chain, int latency, bit inverted);
        for (int cycle = latency; cycle < cycles; cycle++)
            if (received[chain][cycle] !== (sent[chain][cycle - latency] ^ inverted)) return 0;
        return 1;
    endfunction

    task automatic report();
        int failures;
        int found;
        bit found_inverted;

        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (lengths[chain] == 0) begin
                $display("FAIL chain %0d: not in the chain list", chain);
                failures++;
                continue;
            end
            if (arrives_after(chain, lengths[chain], 0)) begin
                $display("PASS chain %0d: %0d flip-flops, pattern out after exactly %0d cycles, non-inverting",
                         chain, lengths[chain], lengths[chain]);
                continue;
            end
            failures++;
            found = -1;
            for (int latency = 1; latency <= cycles - WINDOW / 2 && found < 0; latency++) begin
                if (arrives_after(chain, latency, 0)) begin
                    found = latency;
                    found_inverted = 0;
                end else if (arrives_after(chain, latency, 1)) begin
                    found = latency;
                    found_inverted = 1;
                end
            end
            if (found < 0)
                $display("FAIL chain %0d: %0d flip-flops listed, pattern never seen on scan_out", chain, lengths[chain]);
            else if (found_inverted)
                $display("FAIL chain %0d: %0d flip-flops listed, pattern out inverted after %0d cycles", chain,
                         lengths[chain], found);
            else
                $display("FAIL chain %0d: %0d flip-flops listed, pattern out after %0d cycles", chain,
                         lengths[chain], found);
        end
        if (failures) $fatal(0, "scan_shift: %0d of %0d chains failed", failures, CHAINS);
        $display("scan_shift: all %0d chains passed", CHAINS);
        $finish;
    endtask

    initial begin
        #(20.0 * MAX_BITS);
        $display("FAIL watchdog: the shift did not end");
        $fatal(0, "scan_shift: stopped");
    end

endmodule
