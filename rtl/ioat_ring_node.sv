// ----------------------------------------------------------------------------
// ioat_ring_node.sv : configuration ring node on the ring clock
// ----------------------------------------------------------------------------

module ioat_ring_node
    import ioat_pkg::*;
(
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic        scan_en,

    // Ring pins
    input  logic        ring_in_valid,
    input  logic [31:0] ring_in_data,
    input  logic [3:0]  ring_in_par,
    output logic        ring_out_valid,
    output logic [31:0] ring_out_data,
    output logic [3:0]  ring_out_par,

    // Handshake with the core, held stable while the request is high
    output logic        ring_request,
    output logic        ring_write,
    output logic [7:0]  ring_register,
    output logic [31:0] ring_write_data,
    input  logic        config_acknowledge,
    input  logic [1:0]  config_status,
    input  logic [31:0] config_read_data
);

    // Stages between the input and output registers, for a latency of eight
    localparam int STAGES = 7;

    // Frame status codes
    localparam logic [1:0] RING_DONE        = 2'd0;
    localparam logic [1:0] RING_UNAVAILABLE = 2'd1;
    localparam logic [1:0] RING_PARITY      = 2'd2;

    // Word tags carried along the pipeline
    localparam logic [1:0] TAG_NONE         = 2'd0;
    localparam logic [1:0] TAG_OWN_HEADER   = 2'd1;
    localparam logic [1:0] TAG_OWN_DATA     = 2'd2;
    localparam logic [1:0] TAG_BUSY_HEADER  = 2'd3;

    // A request is raised only if the data word comes within one idle cycle
    // of its header, so that the answer is back before the header leaves.
    localparam logic [2:0] LATEST_DATA_AGE  = 3'd2;

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic        in_valid_q;
    logic [31:0] in_data_q;
    logic [3:0]  in_par_q;

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= ring_in_valid;
        end
    end

    always_ff @(posedge ring_clk) begin
        in_data_q <= ring_in_data;
        in_par_q  <= ring_in_par;
    end

    // ------------------------------------------------------------------------
    // Frame decode
    // ------------------------------------------------------------------------

    logic        expect_data_q;
    logic        in_header;
    logic        in_data_word;
    logic        in_own;
    logic        in_passing;
    logic        in_parity_good;
    logic [31:0] passing_header;

    assign in_header      = in_valid_q & in_data_q[31] & !expect_data_q;
    assign in_data_word   = in_valid_q & expect_data_q;
    assign in_own         = in_header & !in_data_q[29] & (in_data_q[23:16] == 8'd0);
    assign in_passing     = in_header & !in_data_q[29] & (in_data_q[23:16] != 8'd0);
    assign in_parity_good = (odd_parity_32(in_data_q) == in_par_q);
    assign passing_header = {in_data_q[31:24], in_data_q[23:16] - 8'd1, in_data_q[15:0]};

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            expect_data_q <= 1'b0;
        end else if (in_valid_q) begin
            expect_data_q <= in_header;
        end
    end

    // ------------------------------------------------------------------------
    // Access slot
    // ------------------------------------------------------------------------

    // One frame addressed to this node is served at a time. The slot is held
    // from its header until its data word leaves.
    logic        slot_active_q;
    logic        slot_header_good_q;
    logic        slot_data_received_q;
    logic        slot_data_good_q;
    logic        slot_response_q;
    logic [2:0]  slot_age_q;
    logic [1:0]  slot_status_q;
    logic [1:0]  slot_exit_status_q;
    logic [31:0] slot_read_data_q;
    logic        acknowledge_synced;
    logic        busy;
    logic        slot_start;
    logic        slot_data;
    logic        raise_request;
    logic        take_response;
    logic        header_leaves;
    logic        data_leaves;
    logic [1:0]  exit_status;

    ioat_sync u_sync_acknowledge (
        .clk      (ring_clk),
        .reset    (ring_reset),
        .data_in  (config_acknowledge),
        .data_out (acknowledge_synced)
    );

    assign busy          = slot_active_q | ring_request | acknowledge_synced;
    assign slot_start    = in_own & !busy;
    assign slot_data     = in_data_word & slot_active_q & !slot_data_received_q;
    assign raise_request = slot_data & slot_header_good_q & in_parity_good &
                           (slot_age_q <= LATEST_DATA_AGE);
    assign take_response = ring_request & acknowledge_synced;

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            slot_active_q        <= 1'b0;
            slot_data_received_q <= 1'b0;
            slot_response_q      <= 1'b0;
            ring_request         <= 1'b0;
        end else begin
            if (slot_start) begin
                slot_active_q <= 1'b1;
            end else if (data_leaves) begin
                slot_active_q <= 1'b0;
            end

            if (slot_start) begin
                slot_data_received_q <= 1'b0;
            end else if (slot_data) begin
                slot_data_received_q <= 1'b1;
            end

            if (slot_start) begin
                slot_response_q <= 1'b0;
            end else if (take_response) begin
                slot_response_q <= 1'b1;
            end

            if (raise_request) begin
                ring_request <= 1'b1;
            end else if (take_response) begin
                ring_request <= 1'b0;
            end
        end
    end

    always_ff @(posedge ring_clk) begin
        if (slot_start) begin
            slot_header_good_q <= in_parity_good;
            slot_age_q         <= 3'd1;
        end else if (slot_age_q != 3'd7) begin
            slot_age_q <= slot_age_q + 3'd1;
        end

        if (slot_data) begin
            slot_data_good_q <= in_parity_good;
        end

        if (take_response) begin
            slot_status_q <= config_status;
        end

        if (header_leaves) begin
            slot_exit_status_q <= exit_status;
        end
    end

    // Request payload and response data, each behind its own gate
    logic request_clk;
    logic response_clk;

    ioat_clock_gate u_gate_request (
        .clk       (ring_clk),
        .enable    (slot_start | raise_request),
        .reset     (ring_reset),
        .scan_en   (scan_en),
        .gated_clk (request_clk)
    );

    ioat_clock_gate u_gate_response (
        .clk       (ring_clk),
        .enable    (take_response),
        .reset     (ring_reset),
        .scan_en   (scan_en),
        .gated_clk (response_clk)
    );

    // The header fields are taken with the header and the data with the data
    // word, and neither changes again until the request has been answered.
    always_ff @(posedge request_clk) begin
        if (slot_start) begin
            ring_write    <= in_data_q[30];
            ring_register <= in_data_q[7:0];
        end
        if (raise_request) begin
            ring_write_data <= in_data_q;
        end
    end

    always_ff @(posedge response_clk) begin
        slot_read_data_q <= config_read_data;
    end

    // ------------------------------------------------------------------------
    // Forwarding pipeline
    // ------------------------------------------------------------------------

    logic [STAGES:1]       stage_valid_q;
    logic [STAGES:1][31:0] stage_data_q;
    logic [STAGES:1][3:0]  stage_par_q;
    logic [STAGES:1][1:0]  stage_tag_q;
    logic [1:0]            in_tag;

    always_comb begin
        if (in_own) begin
            in_tag = busy ? TAG_BUSY_HEADER : TAG_OWN_HEADER;
        end else if (slot_data) begin
            in_tag = TAG_OWN_DATA;
        end else begin
            in_tag = TAG_NONE;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            stage_valid_q <= '0;
            stage_tag_q   <= '0;
        end else begin
            stage_valid_q <= {stage_valid_q[STAGES-1:1], in_valid_q};
            stage_tag_q   <= {stage_tag_q[STAGES-1:1], in_tag};
        end
    end

    // A passing header gets its hop count decremented and new parity
    always_ff @(posedge ring_clk) begin
        stage_data_q <= {stage_data_q[STAGES-1:1], in_passing ? passing_header : in_data_q};
        stage_par_q  <= {stage_par_q[STAGES-1:1], in_passing ? odd_parity_32(passing_header) : in_par_q};
    end

    // ------------------------------------------------------------------------
    // Response and output register
    // ------------------------------------------------------------------------

    logic [31:0] last_data;
    logic [1:0]  last_tag;
    logic [31:0] out_word;
    logic [3:0]  out_parity;
    logic        out_changed;
    logic        out_valid_q;

    assign last_data     = stage_data_q[STAGES];
    assign last_tag      = stage_tag_q[STAGES];
    assign header_leaves = (last_tag == TAG_OWN_HEADER);
    assign data_leaves   = (last_tag == TAG_OWN_DATA);

    // A frame whose access has not been answered by now reports status 1
    always_comb begin
        if (!slot_header_good_q || (slot_data_received_q && !slot_data_good_q)) begin
            exit_status = RING_PARITY;
        end else if (slot_response_q) begin
            exit_status = slot_status_q;
        end else begin
            exit_status = RING_UNAVAILABLE;
        end
    end

    always_comb begin
        out_word    = last_data;
        out_changed = 1'b1;
        case (last_tag)
            TAG_OWN_HEADER:  out_word = {last_data[31:30], 1'b1, exit_status, last_data[26:0]};
            TAG_BUSY_HEADER: out_word = {last_data[31:30], 1'b1, RING_UNAVAILABLE, last_data[26:0]};
            TAG_OWN_DATA: begin
                if (!ring_write && (slot_exit_status_q == RING_DONE)) begin
                    out_word = slot_read_data_q;
                end else begin
                    out_changed = 1'b0;
                end
            end
            default:         out_changed = 1'b0;
        endcase
    end

    assign out_parity = out_changed ? odd_parity_32(out_word) : stage_par_q[STAGES];

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            out_valid_q <= 1'b0;
        end else begin
            out_valid_q <= stage_valid_q[STAGES];
        end
    end

    always_ff @(posedge ring_clk) begin
        ring_out_data <= out_word;
        ring_out_par  <= out_parity;
    end

    assign ring_out_valid = out_valid_q & ~ring_reset;

endmodule
