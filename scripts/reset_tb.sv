// ----------------------------------------------------------------------------
// reset_tb.sv : four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module reset_tb;

    localparam int CLK_CYCLES_AFTER_SWEEP = 300;
    localparam int SWEEP_TIMEOUT          = 2000;

    // ========================================================================
    // Clocks
    // ========================================================================

    // The ring clock starts 0.37 ns late, so that no edge of the two
    // asynchronous clocks coincides.
    logic clk      = 1'b0;
    logic ring_clk = 1'b0;

    always #0.5 clk = ~clk;
    initial begin
        #0.37;
        forever #5.0 ring_clk = ~ring_clk;
    end

    // ========================================================================
    // Block
    // ========================================================================

    // Every valid input is low and payloads stay unknown, since no control
    // output may depend on them while their valid is low. mem_arready is
    // held low too, so that an unknown AR request is never taken and only
    // the power-on reset can clear mem_arvalid.
    logic rst_n      = 1'b1;
    logic por_n      = 1'b1;
    logic ring_rst_n = 1'b1;

    wire        ch_req_ready;
    wire        ch_rsp_valid;
    wire        mem_arvalid;
    wire        mem_rready;
    wire        qui_ack;
    wire        qui_purge_ready;
    wire        qui_purge_done;
    wire        ring_out_valid;
    wire [15:0] scan_out;

    slider_ioat dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .por_n             (por_n),
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_n),
        .scan_en           (1'b0),
        .test_mode         (1'b0),
        .scan_in           (16'h0000),
        .scan_out          (scan_out),
        .ch_req_valid      (1'b0),
        .ch_req_ready      (ch_req_ready),
        .ch_req_vaddr      ('x),
        .ch_req_subch      ('x),
        .ch_req_key        ('x),
        .ch_req_access     ('x),
        .ch_req_token      ('x),
        .ch_req_tag        ('x),
        .ch_req_par        ('x),
        .ch_rsp_valid      (ch_rsp_valid),
        .ch_rsp_ready      (1'b1),
        .ch_rsp_raddr      (),
        .ch_rsp_tag        (),
        .ch_rsp_status     (),
        .ch_rsp_par        (),
        .mem_arvalid       (mem_arvalid),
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
        .mem_rready        (mem_rready),
        .mem_rid           ('x),
        .mem_rdata         ('x),
        .mem_rresp         ('x),
        .mem_rlast         ('x),
        .mem_rpar          ('x),
        .qui_req           (1'b0),
        .qui_ack           (qui_ack),
        .qui_purge_valid   (1'b0),
        .qui_purge_ready   (qui_purge_ready),
        .qui_purge_op      ('x),
        .qui_purge_operand ('x),
        .qui_purge_par     ('x),
        .qui_purge_done    (qui_purge_done),
        .ring_in_valid     (1'b0),
        .ring_in_data      ('x),
        .ring_in_par       ('x),
        .ring_out_valid    (ring_out_valid),
        .ring_out_data     (),
        .ring_out_par      ()
    );

    // ========================================================================
    // Watched outputs
    // ========================================================================

    localparam int CORE_OUTPUTS = 7;
    localparam int OUTPUTS      = CORE_OUTPUTS + 1 + 16;

    wire [OUTPUTS-1:0] controls = {scan_out, ring_out_valid, qui_purge_done, qui_purge_ready,
                                   qui_ack, mem_rready, mem_arvalid, ch_rsp_valid, ch_req_ready};
    string names [OUTPUTS];

    initial begin
        names[0] = "ch_req_ready";
        names[1] = "ch_rsp_valid";
        names[2] = "mem_arvalid";
        names[3] = "mem_rready";
        names[4] = "qui_ack";
        names[5] = "qui_purge_ready";
        names[6] = "qui_purge_done";
        names[7] = "ring_out_valid";
        for (int i = 0; i < 16; i++) names[8 + i] = $sformatf("scan_out[%0d]", i);
    end

    // The core outputs and scan_out are watched from the fourth clk edge of
    // the core resets, ring_out_valid from the fourth ring_clk edge of the
    // ring reset.
    logic    core_watched = 1'b0;
    logic    ring_watched = 1'b0;
    realtime first_unknown [OUTPUTS];
    realtime last_unknown  [OUTPUTS];

    initial foreach (first_unknown[i]) first_unknown[i] = -1.0;

    always @(controls or core_watched or ring_watched) begin
        for (int i = 0; i < OUTPUTS; i++) begin
            if ((i == CORE_OUTPUTS ? ring_watched : core_watched)
                    && controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
                if (first_unknown[i] < 0.0) first_unknown[i] = $realtime;
                last_unknown[i] = $realtime;
            end
        end
    end

    // ========================================================================
    // Resets
    // ========================================================================

    // Each reset is low for a number of rising edges of its clock, 4 by
    // default (the minimum). A count of 0 leaves that reset high. The
    // power-on reset is also held until the ring reset has been low at its
    // edges, because the core side of the ring handshake would otherwise take
    // the ring node's power-up request.
    int por_edges;
    int rst_edges;
    int ring_edges;
    int core_edges;

    initial begin
        if (!$value$plusargs("por_edges=%d", por_edges))   por_edges  = 4;
        if (!$value$plusargs("rst_edges=%d", rst_edges))   rst_edges  = 4;
        if (!$value$plusargs("ring_edges=%d", ring_edges)) ring_edges = 4;
        core_edges = por_edges > rst_edges ? por_edges : rst_edges;
        $display("Resets low for %0d (por_n, and until ring_rst_n has been low at its edges), %0d (rst_n) and %0d (ring_rst_n) rising edges",
                 por_edges, rst_edges, ring_edges);
    end

    // Three cycles with unknown state before the resets are asserted
    int unknown_at_start;

    initial begin
        repeat (3) @(negedge clk);
        unknown_at_start = 0;
        for (int i = 0; i < CORE_OUTPUTS + 1; i++)
            if (controls[i] !== 1'b0 && controls[i] !== 1'b1) unknown_at_start++;
        if (por_edges > 0) por_n = 1'b0;
        if (rst_edges > 0) rst_n = 1'b0;
        for (int edge_count = 1; edge_count <= core_edges; edge_count++) begin
            @(posedge clk);
            if (edge_count == core_edges) core_watched = 1'b1;
            @(negedge clk);
            if (edge_count == por_edges && ring_watched) por_n = 1'b1;
            if (edge_count == rst_edges) rst_n = 1'b1;
        end
        if (core_edges == 0) core_watched = 1'b1;

        if (!por_n) begin
            wait (ring_watched);
            @(negedge clk);
            por_n = 1'b1;
        end
    end

    initial begin
        @(negedge ring_clk);
        if (ring_edges > 0) ring_rst_n = 1'b0;
        for (int edge_count = 1; edge_count <= ring_edges; edge_count++) begin
            @(posedge ring_clk);
            if (edge_count == ring_edges) ring_watched = 1'b1;
            @(negedge ring_clk);
            if (edge_count == ring_edges) ring_rst_n = 1'b1;
        end
        if (ring_edges == 0) ring_watched = 1'b1;
    end

    // ========================================================================
    // Run and verdict
    // ========================================================================

    int failures = 0;

    initial begin
        int      sweep_cycles;
        realtime released;

        wait (core_watched && rst_n && por_n);
        released = $realtime;
        if (unknown_at_start > 0) begin
            $display("PASS start: %0d of %0d control outputs unknown before the resets", unknown_at_start,
                     CORE_OUTPUTS + 1);
        end else begin
            $display("FAIL start: no control output unknown before the resets, so the run proves nothing");
            failures++;
        end

        sweep_cycles = 0;
        while (ch_req_ready !== 1'b1 && sweep_cycles < SWEEP_TIMEOUT) begin
            @(posedge clk);
            sweep_cycles++;
        end
        if (ch_req_ready === 1'b1) begin
            $display("PASS sweep: ch_req_ready high %0d clk cycles after the core resets ended", sweep_cycles);
        end else begin
            $display("FAIL sweep: ch_req_ready still low %0d clk cycles after the core resets ended",
                     SWEEP_TIMEOUT);
            failures++;
        end
        repeat (CLK_CYCLES_AFTER_SWEEP) @(posedge clk);
        #0.4;

        for (int i = 0; i < OUTPUTS; i++) begin
            if (controls[i] !== 1'b0 && controls[i] !== 1'b1) last_unknown[i] = $realtime;
            if (first_unknown[i] < 0.0) begin
                $display("PASS %s: known from reset to %0.1f ns", names[i], $realtime);
            end else begin
                $display("FAIL %s: unknown between %0.3f and %0.3f ns (core resets ended at %0.1f ns)",
                         names[i], first_unknown[i], last_unknown[i], released);
                failures++;
            end
        end
        if (failures) $fatal(0, "reset_sim: %0d checks failed", failures);
        $display("reset_sim: all %0d checks passed", OUTPUTS + 2);
        $finish;
    end

    initial begin
        #(2.0 * (SWEEP_TIMEOUT + CLK_CYCLES_AFTER_SWEEP) + 200.0);
        $fatal(0, "reset_sim: watchdog expired");
    end

endmodule
