// ----------------------------------------------------------------------------
// ioat_purge.sv : quiesce handshake, purge and initialization sweeps
// ----------------------------------------------------------------------------

module ioat_purge
    import ioat_pkg::*;
(
    input  logic        clk,
    input  logic        reset,

    // Quiesce pins
    input  logic        qui_req,
    output logic        qui_ack,
    input  logic        qui_purge_valid,
    output logic        qui_purge_ready,
    input  logic [1:0]  qui_purge_op,
    input  logic [39:0] qui_purge_operand,
    input  logic [5:0]  qui_purge_par,
    output logic        qui_purge_done,

    // Emptiness of the units that hold requests
    input  logic        request_queue_empty,
    input  logic        request_ready,
    input  logic        lookup_idle,
    input  logic        walkers_idle,
    input  logic        response_queue_empty,
    output logic        accept_requests,

    // Sweep operations through the lookup pipeline
    output logic        sweep_valid,
    output logic        sweep_write,
    output logic [7:0]  sweep_set,
    output logic [7:0]  sweep_ways,
    output logic [1:0]  sweep_kind,
    output logic [39:0] sweep_operand,
    input  logic        sweep_match_valid,
    input  logic [7:0]  sweep_match_ways,

    // Walk-cache sweeps
    output logic        wc_sweep_start,
    output logic [1:0]  wc_sweep_kind,
    output logic [15:0] wc_sweep_token,
    input  logic        wc_sweep_busy,

    // Status and events
    output logic        init_done,
    output logic        purge_busy,
    output logic        err_purge_parity
);

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------

    logic        request_seen;
    logic        command_valid;
    logic [1:0]  command_op;
    logic [39:0] command_operand;
    logic [5:0]  command_par;
    logic        ack;
    logic        ready;
    logic        done;

    always_ff @(posedge clk) begin
        request_seen    <= qui_req;
        command_op      <= qui_purge_op;
        command_operand <= qui_purge_operand;
        command_par     <= qui_purge_par;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            command_valid <= 1'b0;
        end else begin
            command_valid <= qui_purge_valid & qui_purge_ready;
        end
    end

    assign qui_ack         = ack & ~reset;
    assign qui_purge_ready = ready & ~reset;
    assign qui_purge_done  = done & ~reset;

    // Command parity
    logic [5:0] byte_odd;
    logic       command_parity_error;

    always_comb begin
        for (int b = 0; b < 5; b++) begin
            byte_odd[b] = ^{command_par[b], command_operand[8*b +: 8]};
        end
        byte_odd[5] = ^{command_par[5], command_op};
    end

    assign command_parity_error = ~(&byte_odd);

    // ------------------------------------------------------------------------
    // Sweep sequencer
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        STATE_INIT,
        STATE_INIT_WAIT,
        STATE_IDLE,
        STATE_READ_WAIT,
        STATE_WRITTEN,
        STATE_FINISH
    } state_t;

    state_t     state;
    logic [7:0] set_index;
    logic       walk_cache_pending;
    logic       last_set;

    assign last_set = (set_index == 8'hff);

    always_ff @(posedge clk) begin
        if (reset) begin
            state              <= STATE_INIT;
            set_index          <= '0;
            walk_cache_pending <= 1'b1;
            init_done          <= 1'b0;
            done               <= 1'b0;
            err_purge_parity   <= 1'b0;
            sweep_valid        <= 1'b0;
            sweep_write        <= 1'b0;
            sweep_ways         <= '0;
            wc_sweep_start     <= 1'b0;
        end else begin
            done             <= 1'b0;
            err_purge_parity <= 1'b0;
            sweep_valid      <= 1'b0;
            wc_sweep_start   <= 1'b0;

            case (state)

                // Every way of every set written invalid, one set a cycle
                STATE_INIT: begin
                    sweep_valid        <= 1'b1;
                    sweep_write        <= 1'b1;
                    sweep_ways         <= '1;
                    sweep_set          <= set_index;
                    set_index          <= set_index + 8'd1;
                    wc_sweep_start     <= walk_cache_pending;
                    wc_sweep_kind      <= SWEEP_INITIALIZE;
                    walk_cache_pending <= 1'b0;
                    if (last_set) begin
                        state <= STATE_INIT_WAIT;
                    end
                end

                // A done pulse follows a sweep that ends under quiesce, for
                // a purge that a core reset may have cut short.
                STATE_INIT_WAIT: begin
                    if (!wc_sweep_busy) begin
                        init_done <= 1'b1;
                        done      <= request_seen;
                        state     <= STATE_IDLE;
                    end
                end

                STATE_IDLE: begin
                    if (command_valid) begin
                        if (command_parity_error) begin
                            done             <= 1'b1;
                            err_purge_parity <= 1'b1;
                        end else begin
                            sweep_valid    <= 1'b1;
                            sweep_write    <= 1'b0;
                            sweep_set      <= '0;
                            sweep_kind     <= command_op;
                            sweep_operand  <= command_operand;
                            set_index      <= '0;
                            wc_sweep_start <= (command_op == PURGE_ADDRESS_SPACE) | (command_op == PURGE_ALL);
                            wc_sweep_kind  <= (command_op == PURGE_ALL) ? SWEEP_ALL : SWEEP_TOKEN;
                            state          <= STATE_READ_WAIT;
                        end
                    end
                end

                // Matching ways of the set read are rewritten invalid
                STATE_READ_WAIT: begin
                    if (sweep_match_valid) begin
                        if (sweep_match_ways != '0) begin
                            sweep_valid <= 1'b1;
                            sweep_write <= 1'b1;
                            sweep_ways  <= sweep_match_ways;
                            state       <= STATE_WRITTEN;
                        end else if (last_set) begin
                            state <= STATE_FINISH;
                        end else begin
                            sweep_valid <= 1'b1;
                            sweep_write <= 1'b0;
                            sweep_set   <= set_index + 8'd1;
                            set_index   <= set_index + 8'd1;
                        end
                    end
                end

                STATE_WRITTEN: begin
                    if (last_set) begin
                        state <= STATE_FINISH;
                    end else begin
                        sweep_valid <= 1'b1;
                        sweep_write <= 1'b0;
                        sweep_set   <= set_index + 8'd1;
                        set_index   <= set_index + 8'd1;
                        state       <= STATE_READ_WAIT;
                    end
                end

                STATE_FINISH: begin
                    if (!wc_sweep_busy) begin
                        done  <= 1'b1;
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    state <= STATE_IDLE;
                end

            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Quiesce handshake
    // ------------------------------------------------------------------------

    logic block_empty;
    logic sequencer_idle;

    assign sequencer_idle = (state == STATE_IDLE);
    assign block_empty    = request_queue_empty & lookup_idle & walkers_idle & response_queue_empty;

    // The acknowledge holds while quiesced, through the purge sweeps that
    // keep the pipeline busy. It rises only after a cycle in which
    // ch_req_ready was low: a request accepted at an edge reaches the request
    // queue's emptiness only after it, so while ch_req_ready is high the
    // edge may bring a request that block_empty does not show.
    always_ff @(posedge clk) begin
        if (reset) begin
            ack <= 1'b0;
        end else begin
            ack <= request_seen & init_done
                 & (ack | (block_empty & sequencer_idle & ~request_ready));
        end
    end

    // Ready is high one cycle in two, because the command taken at an edge
    // is seen only at the next.
    always_ff @(posedge clk) begin
        if (reset) begin
            ready <= 1'b0;
        end else begin
            ready <= ack & request_seen & sequencer_idle & ~command_valid & ~ready;
        end
    end

    assign accept_requests = init_done & ~request_seen & ~ack & sequencer_idle;
    assign purge_busy      = (state == STATE_READ_WAIT) | (state == STATE_WRITTEN) | (state == STATE_FINISH);

    // The walk cache's sweep token is the low half of the held operand
    assign wc_sweep_token = sweep_operand[15:0];

endmodule
