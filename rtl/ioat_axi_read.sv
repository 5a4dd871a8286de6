// ----------------------------------------------------------------------------
// ioat_axi_read.sv : AXI4 read master shared by the walk engines
// ----------------------------------------------------------------------------

module ioat_axi_read
    import ioat_pkg::*;
#(
    parameter int NUM_WALKS = 8
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        por_reset,

    // Engine reads, address bits 51:3
    input  logic [NUM_WALKS-1:0]        read_request,
    input  logic [NUM_WALKS-1:0][48:0]  read_address,
    output logic [NUM_WALKS-1:0]        read_grant,

    // Beats to the engines
    output logic [NUM_WALKS-1:0]        beat_valid,
    output logic [63:0]                 beat_data,
    output logic                        beat_response_error,
    output logic                        beat_parity_error,

    output logic [NUM_WALKS-1:0]        id_outstanding,
    output logic                        ar_pending,
    output logic                        err_rdata_parity,
    output logic                        err_rresp,
    output logic                        err_unexpected_beat,

    // AR channel
    output logic                        mem_arvalid,
    input  logic                        mem_arready,
    output logic [3:0]                  mem_arid,
    output logic [63:0]                 mem_araddr,
    output logic [7:0]                  mem_arlen,
    output logic [2:0]                  mem_arsize,
    output logic [1:0]                  mem_arburst,
    output logic [2:0]                  mem_arprot,
    output logic [3:0]                  mem_arcache,
    output logic [10:0]                 mem_arpar,

    // R channel
    input  logic                        mem_rvalid,
    output logic                        mem_rready,
    input  logic [3:0]                  mem_rid,
    input  logic [63:0]                 mem_rdata,
    input  logic [1:0]                  mem_rresp,
    input  logic                        mem_rlast,
    input  logic [8:0]                  mem_rpar
);

    localparam int ID_COUNT = 16;

    // ------------------------------------------------------------------------
    // AR arbiter and next-request slots
    // ------------------------------------------------------------------------

    // Two next-request slots used in turn. The arbiter fills the slot at the
    // write pointer while it is empty, and the AR output register loads from
    // the slot at the read pointer. Both choices come from registered state,
    // so no arbitration sits behind mem_arready, and with reads waiting a
    // slot is refilled in the cycle that the other one is taken.
    logic [NUM_WALKS-1:0] arbiter_grant;
    logic [1:0]           slot_valid_q;
    logic [1:0][3:0]      slot_id_q;
    logic [1:0][48:0]     slot_address_q;
    logic                 write_slot_q;
    logic                 read_slot_q;
    logic                 slot_fill;
    logic [3:0]           granted_id;
    logic [48:0]          granted_address;
    logic                 next_valid;
    logic [3:0]           next_id;
    logic [48:0]          next_address;

    ioat_round_robin #(
        .N (NUM_WALKS)
    ) u_ar_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (read_request),
        .advance (!slot_valid_q[write_slot_q]),
        .grant   (arbiter_grant)
    );

    assign read_grant = slot_valid_q[write_slot_q] ? '0 : arbiter_grant;
    assign slot_fill  = !slot_valid_q[write_slot_q] && (read_request != '0);

    always_comb begin
        granted_id      = '0;
        granted_address = '0;
        for (int index = 0; index < NUM_WALKS; index++) begin
            granted_id      = granted_id | (arbiter_grant[index] ? 4'(index) : 4'd0);
            granted_address = granted_address | (read_address[index] & {49{arbiter_grant[index]}});
        end
    end

    assign next_valid   = slot_valid_q[read_slot_q];
    assign next_id      = slot_id_q[read_slot_q];
    assign next_address = slot_address_q[read_slot_q];

    // ------------------------------------------------------------------------
    // AR output register
    // ------------------------------------------------------------------------

    // mem_arready drives the load enable directly. The register and the
    // outstanding flags are kept through the core reset, so a presented read
    // stays presented and its beat is recognized after the reset.
    logic        ar_load;
    logic        ar_take;
    logic        arvalid_q;
    logic [3:0]  arid_q;
    logic [48:0] araddr_q;
    logic [6:0]  araddr_parity_q;
    logic [7:0]  next_address_parity;

    // Byte 7 of the address is always zero: its parity bit is a constant
    assign next_address_parity = odd_parity_64({12'd0, next_address, 3'd0});

    assign ar_load = mem_arready | !arvalid_q;
    assign ar_take = ar_load & next_valid & !reset;

    // The write pointer cannot reach a full slot at the read pointer, so a
    // slot is never filled and taken at the same edge.
    always_ff @(posedge clk) begin
        if (reset) begin
            slot_valid_q <= '0;
            write_slot_q <= 1'b0;
            read_slot_q  <= 1'b0;
        end else begin
            if (slot_fill) begin
                slot_valid_q[write_slot_q] <= 1'b1;
                write_slot_q               <= !write_slot_q;
            end
            if (ar_take) begin
                slot_valid_q[read_slot_q] <= 1'b0;
                read_slot_q               <= !read_slot_q;
            end
        end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
        always_ff @(posedge clk) begin
            if (!slot_valid_q[slot] && (write_slot_q == 1'(slot))) begin
                slot_id_q[slot]      <= granted_id;
                slot_address_q[slot] <= granted_address;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (por_reset) begin
            arvalid_q <= 1'b0;
        end else if (ar_load) begin
            arvalid_q <= next_valid & !reset;
        end
    end

    always_ff @(posedge clk) begin
        if (ar_take) begin
            arid_q          <= next_id;
            araddr_q        <= next_address;
            araddr_parity_q <= next_address_parity[6:0];
        end
    end

    // The power-on reset takes the request down at the edge where it takes
    // effect; the register clears one edge later
    assign mem_arvalid = arvalid_q & ~por_reset;
    assign mem_arid    = arid_q;
    assign mem_araddr  = {12'd0, araddr_q, 3'd0};
    assign mem_arlen   = 8'd0;
    assign mem_arsize  = 3'd3;
    assign mem_arburst = 2'd1;
    assign mem_arprot  = 3'd0;
    assign mem_arcache = 4'd2;

    // The fixed fields have constant parity and the last byte follows the ID
    assign mem_arpar[6:0] = araddr_parity_q;
    assign mem_arpar[7]   = odd_parity(8'd0);
    assign mem_arpar[8]   = odd_parity(mem_arlen);
    assign mem_arpar[9]   = odd_parity({mem_arprot, mem_arburst, mem_arsize});
    assign mem_arpar[10]  = ^arid_q;

    // The address handshake, registered: a beat may follow its read's
    // handshake at the next edge at the earliest.
    logic       ar_accepted_q;
    logic [3:0] ar_accepted_id_q;

    always_ff @(posedge clk) begin
        if (por_reset) begin
            ar_accepted_q <= 1'b0;
        end else begin
            ar_accepted_q <= mem_arvalid & mem_arready;
        end
    end

    always_ff @(posedge clk) begin
        ar_accepted_id_q <= arid_q;
    end

    // ------------------------------------------------------------------------
    // R input register
    // ------------------------------------------------------------------------

    // An accepted beat is never dropped by the core reset: it must still
    // clear its outstanding flag.
    logic        rready_q;
    logic        rvalid_q;
    logic [3:0]  rid_q;
    logic [63:0] rdata_q;
    logic [1:0]  rresp_q;
    logic        rlast_q;
    logic [8:0]  rpar_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            rready_q <= 1'b0;
        end else begin
            rready_q <= 1'b1;
        end
    end

    assign mem_rready = rready_q & ~reset;

    always_ff @(posedge clk) begin
        if (por_reset) begin
            rvalid_q <= 1'b0;
        end else begin
            rvalid_q <= mem_rvalid & mem_rready;
        end
    end

    always_ff @(posedge clk) begin
        rid_q   <= mem_rid;
        rdata_q <= mem_rdata;
        rresp_q <= mem_rresp;
        rlast_q <= mem_rlast;
        rpar_q  <= mem_rpar;
    end

    // ------------------------------------------------------------------------
    // Outstanding reads
    // ------------------------------------------------------------------------

    // An ID's outstanding flag is set when its read enters the AR output
    // register, and its accepted flag one edge after the read's handshake.
    // Only a beat on an accepted read is expected, and only an expected beat
    // clears the two flags: a beat on an ID whose read is still presented is
    // dropped and logged, and leaves the read outstanding.
    logic [ID_COUNT-1:0] outstanding_q;
    logic [ID_COUNT-1:0] outstanding_set;
    logic [ID_COUNT-1:0] accepted_q;
    logic [ID_COUNT-1:0] accepted_set;
    logic [ID_COUNT-1:0] beat_clear;
    logic                beat_expected;

    assign beat_expected = accepted_q[rid_q];

    always_comb begin
        outstanding_set = '0;
        accepted_set    = '0;
        beat_clear      = '0;
        outstanding_set[next_id]        = ar_take;
        accepted_set[ar_accepted_id_q] = ar_accepted_q;
        beat_clear[rid_q]               = rvalid_q & beat_expected;
    end

    // IDs at or above NUM_WALKS are never set, so a beat on them is dropped
    always_ff @(posedge clk) begin
        if (por_reset) begin
            outstanding_q <= '0;
            accepted_q    <= '0;
        end else begin
            outstanding_q <= (outstanding_q & ~beat_clear) | outstanding_set;
            accepted_q    <= (accepted_q & ~beat_clear) | accepted_set;
        end
    end

    assign id_outstanding = outstanding_q[NUM_WALKS-1:0];
    assign ar_pending     = slot_valid_q != '0;

    // ------------------------------------------------------------------------
    // Parity check and dispatch
    // ------------------------------------------------------------------------

    logic [8:0] rpar_expected;
    logic       rdata_parity_error;

    assign rpar_expected[7:0] = odd_parity_64(rdata_q);
    assign rpar_expected[8]   = odd_parity({rid_q, rresp_q, rlast_q, 1'b0});
    assign rdata_parity_error = (rpar_expected != rpar_q);

    always_ff @(posedge clk) begin
        if (reset) begin
            beat_valid          <= '0;
            err_rdata_parity    <= 1'b0;
            err_rresp           <= 1'b0;
            err_unexpected_beat <= 1'b0;
        end else begin
            for (int index = 0; index < NUM_WALKS; index++) begin
                beat_valid[index] <= rvalid_q & beat_expected & (rid_q == 4'(index));
            end
            err_rdata_parity    <= rvalid_q & rdata_parity_error;
            err_rresp           <= rvalid_q & (rresp_q != 2'd0);
            err_unexpected_beat <= rvalid_q & !beat_expected;
        end
    end

    always_ff @(posedge clk) begin
        beat_data           <= rdata_q;
        beat_response_error <= (rresp_q != 2'd0);
        beat_parity_error   <= rdata_parity_error;
    end

    // ------------------------------------------------------------------------
    // Invariants
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(ar_take && outstanding_q[next_id]));
            assert (!(slot_fill && ar_take && (write_slot_q == read_slot_q)));
        end
    end

endmodule
