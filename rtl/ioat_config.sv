// ----------------------------------------------------------------------------
// ioat_config.sv : configuration and status registers on the core clock
// ----------------------------------------------------------------------------

module ioat_config
    import ioat_pkg::*;
#(
    parameter int NUM_WALKS = 8
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        por_reset,
    input  logic        scan_en,

    // Handshake with the ring node, held stable by the ring side
    input  logic        ring_request,
    input  logic        ring_write,
    input  logic [7:0]  ring_register,
    input  logic [31:0] ring_write_data,
    output logic        config_acknowledge,
    output logic [1:0]  config_status,
    output logic [31:0] config_read_data,

    // Registers
    output logic        cfg_enable,
    output logic [39:0] cfg_asto,
    output logic [39:0] cfg_skto,
    output logic [39:0] cfg_limit,

    // Lookup events
    input  logic        event_hit,
    input  logic        event_miss,
    input  logic        event_exception,
    input  logic        err_req_parity,
    input  logic        err_tlb_parity,
    input  logic        err_multihit,

    // Purge state and events
    input  logic        init_done,
    input  logic        qui_ack,
    input  logic        purge_busy,
    input  logic        err_purge_parity,

    // Table walker and walk-cache events
    input  logic        event_walk,
    input  logic        err_rdata_parity,
    input  logic        err_rresp,
    input  logic        err_unexpected_beat,
    input  logic        err_wc_parity
);

    // ------------------------------------------------------------------------
    // Register numbers
    // ------------------------------------------------------------------------

    localparam logic [7:0] REG_IDENT        = 8'h00;
    localparam logic [7:0] REG_CONTROL      = 8'h01;
    localparam logic [7:0] REG_ASTO_LO      = 8'h02;
    localparam logic [7:0] REG_ASTO_HI      = 8'h03;
    localparam logic [7:0] REG_SKTO_LO      = 8'h04;
    localparam logic [7:0] REG_SKTO_HI      = 8'h05;
    localparam logic [7:0] REG_LIMIT_LO     = 8'h06;
    localparam logic [7:0] REG_LIMIT_HI     = 8'h07;
    localparam logic [7:0] REG_ERROR_LOG    = 8'h08;
    localparam logic [7:0] REG_STATUS       = 8'h09;
    localparam logic [7:0] REG_HIT_COUNT    = 8'h0A;
    localparam logic [7:0] REG_MISS_COUNT   = 8'h0B;
    localparam logic [7:0] REG_WALK_COUNT   = 8'h0C;
    localparam logic [7:0] REG_EXCEPT_COUNT = 8'h0D;

    localparam logic [15:0] IDENT_CODE      = 16'h10A7;
    localparam logic [7:0]  REVISION        = 8'd1;

    localparam logic [1:0] RING_DONE        = 2'd0;
    localparam logic [1:0] RING_UNAVAILABLE = 2'd1;
    localparam logic [1:0] RING_NO_REGISTER = 2'd3;

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------

    // This side is cleared by the power-on reset only, so an access made
    // during a core reset is still answered, with status 1.
    logic request_synced;
    logic access;
    logic register_exists;
    logic write_strobe;

    ioat_sync u_sync_request (
        .clk      (clk),
        .reset    (por_reset),
        .data_in  (ring_request),
        .data_out (request_synced)
    );

    assign access          = request_synced & !config_acknowledge;
    assign register_exists = (ring_register <= REG_EXCEPT_COUNT);
    assign write_strobe    = access & !reset & ring_write;

    logic [31:0] read_value;

    always_ff @(posedge clk) begin
        if (por_reset) begin
            config_acknowledge <= 1'b0;
        end else if (access) begin
            config_acknowledge <= 1'b1;
        end else if (!request_synced) begin
            config_acknowledge <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (access) begin
            config_read_data <= read_value;
            if (reset) begin
                config_status <= RING_UNAVAILABLE;
            end else if (!register_exists) begin
                config_status <= RING_NO_REGISTER;
            end else begin
                config_status <= RING_DONE;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Event inputs
    // ------------------------------------------------------------------------

    // Registered here because the events come from across the block
    logic       hit_q;
    logic       miss_q;
    logic       walk_q;
    logic       exception_q;
    logic [7:0] error_q;
    logic [2:0] status_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            hit_q       <= 1'b0;
            miss_q      <= 1'b0;
            walk_q      <= 1'b0;
            exception_q <= 1'b0;
            error_q     <= '0;
            status_q    <= '0;
        end else begin
            hit_q       <= event_hit;
            miss_q      <= event_miss;
            walk_q      <= event_walk;
            exception_q <= event_exception;
            error_q     <= {err_unexpected_beat, err_multihit, err_wc_parity, err_tlb_parity,
                            err_rresp, err_rdata_parity, err_purge_parity, err_req_parity};
            status_q    <= {purge_busy, qui_ack, init_done};
        end
    end

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            cfg_enable <= 1'b0;
        end else if (write_strobe && (ring_register == REG_CONTROL)) begin
            cfg_enable <= ring_write_data[0];
        end
    end

    // ------------------------------------------------------------------------
    // Origins and limit
    // ------------------------------------------------------------------------

    // Each register sits behind its own gate, which the reset also opens
    localparam int ORIGIN_REGISTERS = 6;

    logic [ORIGIN_REGISTERS-1:0] origin_clk;
    logic [ORIGIN_REGISTERS-1:0] origin_write;

    for (genvar index = 0; index < ORIGIN_REGISTERS; index++) begin : g_origin
        assign origin_write[index] = write_strobe && (ring_register == REG_ASTO_LO + 8'(index));

        ioat_clock_gate u_gate_origin (
            .clk       (clk),
            .enable    (origin_write[index]),
            .reset     (reset),
            .scan_en   (scan_en),
            .gated_clk (origin_clk[index])
        );
    end

    logic [31:0] asto_low;
    logic [7:0]  asto_high;
    logic [31:0] skto_low;
    logic [7:0]  skto_high;
    logic [31:0] limit_low;
    logic [7:0]  limit_high;

    always_ff @(posedge origin_clk[0]) begin
        if (reset) begin
            asto_low <= '0;
        end else begin
            asto_low <= ring_write_data;
        end
    end

    always_ff @(posedge origin_clk[1]) begin
        if (reset) begin
            asto_high <= '0;
        end else begin
            asto_high <= ring_write_data[7:0];
        end
    end

    always_ff @(posedge origin_clk[2]) begin
        if (reset) begin
            skto_low <= '0;
        end else begin
            skto_low <= ring_write_data;
        end
    end

    always_ff @(posedge origin_clk[3]) begin
        if (reset) begin
            skto_high <= '0;
        end else begin
            skto_high <= ring_write_data[7:0];
        end
    end

    always_ff @(posedge origin_clk[4]) begin
        if (reset) begin
            limit_low <= '0;
        end else begin
            limit_low <= ring_write_data;
        end
    end

    always_ff @(posedge origin_clk[5]) begin
        if (reset) begin
            limit_high <= '0;
        end else begin
            limit_high <= ring_write_data[7:0];
        end
    end

    assign cfg_asto  = {asto_high, asto_low};
    assign cfg_skto  = {skto_high, skto_low};
    assign cfg_limit = {limit_high, limit_low};

    // ------------------------------------------------------------------------
    // Error log
    // ------------------------------------------------------------------------

    // An error that arrives with the clearing write is kept
    logic [7:0] error_log;
    logic [7:0] error_clear;

    assign error_clear = (write_strobe && (ring_register == REG_ERROR_LOG)) ? ring_write_data[7:0] : 8'd0;

    always_ff @(posedge clk) begin
        if (reset) begin
            error_log <= '0;
        end else begin
            error_log <= (error_log & ~error_clear) | error_q;
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // A clearing write wins over an event in the same cycle
    localparam int COUNTERS = 4;

    logic [COUNTERS-1:0]       count_event;
    logic [COUNTERS-1:0][31:0] count;

    assign count_event = {exception_q, walk_q, miss_q, hit_q};

    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
        always_ff @(posedge clk) begin
            if (reset) begin
                count[index] <= '0;
            end else if (write_strobe && (ring_register == REG_HIT_COUNT + 8'(index))) begin
                count[index] <= '0;
            end else if (count_event[index]) begin
                count[index] <= count[index] + 32'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------

    always_comb begin
        case (ring_register)
            REG_IDENT:        read_value = {IDENT_CODE, REVISION, 8'(NUM_WALKS)};
            REG_CONTROL:      read_value = {31'd0, cfg_enable};
            REG_ASTO_LO:      read_value = cfg_asto[31:0];
            REG_ASTO_HI:      read_value = {24'd0, cfg_asto[39:32]};
            REG_SKTO_LO:      read_value = cfg_skto[31:0];
            REG_SKTO_HI:      read_value = {24'd0, cfg_skto[39:32]};
            REG_LIMIT_LO:     read_value = cfg_limit[31:0];
            REG_LIMIT_HI:     read_value = {24'd0, cfg_limit[39:32]};
            REG_ERROR_LOG:    read_value = {24'd0, error_log};
            REG_STATUS:       read_value = {29'd0, status_q};
            REG_HIT_COUNT:    read_value = count[0];
            REG_MISS_COUNT:   read_value = count[1];
            REG_WALK_COUNT:   read_value = count[2];
            REG_EXCEPT_COUNT: read_value = count[3];
            default:          read_value = '0;
        endcase
    end

endmodule
