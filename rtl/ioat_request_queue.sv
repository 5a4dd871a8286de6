// ----------------------------------------------------------------------------
// ioat_request_queue.sv : channel request input register and FIFO
// ----------------------------------------------------------------------------

module ioat_request_queue
    import ioat_pkg::*;
#(
    parameter int DEPTH = 8
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // Channel request pins
    input  logic        ch_req_valid,
    output logic        ch_req_ready,
    input  logic [63:0] ch_req_vaddr,
    input  logic [15:0] ch_req_subch,
    input  logic [3:0]  ch_req_key,
    input  logic [1:0]  ch_req_access,
    input  logic [15:0] ch_req_token,
    input  logic [7:0]  ch_req_tag,
    input  logic [13:0] ch_req_par,

    // Accepting is allowed (initialized and not quiescing)
    input  logic        accept_enable,

    // Head of the queue, to the issue arbiter
    output logic        req_valid,
    output logic [63:0] req_vaddr,
    output logic [15:0] req_subch,
    output logic [3:0]  req_key,
    output logic [1:0]  req_access,
    output logic [15:0] req_token,
    output logic [7:0]  req_tag,
    output logic        req_parity_error,
    input  logic        req_take,

    output logic        queue_empty
);

    localparam int PTR_BITS   = 3;
    localparam int COUNT_BITS = 4;
    localparam int WIDTH      = 111;

    // ------------------------------------------------------------------------
    // Input register at the pins
    // ------------------------------------------------------------------------

    logic        ready;
    logic        in_valid;
    logic [63:0] in_vaddr;
    logic [15:0] in_subch;
    logic [3:0]  in_key;
    logic [1:0]  in_access;
    logic [15:0] in_token;
    logic [7:0]  in_tag;
    logic [13:0] in_par;

    assign ch_req_ready = ready & ~reset;

    always_ff @(posedge clk) begin
        if (reset) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= ch_req_valid & ch_req_ready;
        end
    end

    always_ff @(posedge clk) begin
        in_vaddr  <= ch_req_vaddr;
        in_subch  <= ch_req_subch;
        in_key    <= ch_req_key;
        in_access <= ch_req_access;
        in_token  <= ch_req_token;
        in_tag    <= ch_req_tag;
        in_par    <= ch_req_par;
    end

    // Request parity
    logic [13:0] byte_odd;
    logic        in_parity_error;

    always_comb begin
        for (int b = 0; b < 8; b++) begin
            byte_odd[b] = ^{in_par[b], in_vaddr[8*b +: 8]};
        end
        byte_odd[8]  = ^{in_par[8], in_subch[7:0]};
        byte_odd[9]  = ^{in_par[9], in_subch[15:8]};
        byte_odd[10] = ^{in_par[10], in_token[7:0]};
        byte_odd[11] = ^{in_par[11], in_token[15:8]};
        byte_odd[12] = ^{in_par[12], in_tag};
        byte_odd[13] = ^{in_par[13], in_access, in_key};
    end

    assign in_parity_error = ~(&byte_odd);

    logic [WIDTH-1:0] in_entry;

    assign in_entry = {in_vaddr, in_subch, in_key, in_access, in_token, in_tag, in_parity_error};

    // ------------------------------------------------------------------------
    // FIFO
    // ------------------------------------------------------------------------

    logic [WIDTH-1:0]      entry [DEPTH];
    logic [PTR_BITS-1:0]   write_ptr;
    logic [PTR_BITS-1:0]   read_ptr;
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] count_next;
    logic                  fifo_empty;
    logic                  push;
    logic                  pop;

    assign fifo_empty = (count == '0);

    // The input register bypasses an empty FIFO, so a request can issue in
    // the cycle after its handshake.
    assign push = in_valid & ~(fifo_empty & req_take);
    assign pop  = req_take & ~fifo_empty;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_clk;

        ioat_clock_gate u_gate_entry (
            .clk       (clk),
            .enable    (push & (write_ptr == PTR_BITS'(i))),
            .reset     (reset),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        logic [WIDTH-1:0] stored;

        always_ff @(posedge entry_clk) begin
            stored <= in_entry;
        end

        assign entry[i] = stored;
    end

    assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

    always_ff @(posedge clk) begin
        if (reset) begin
            write_ptr <= '0;
            read_ptr  <= '0;
            count     <= '0;
        end else begin
            write_ptr <= write_ptr + PTR_BITS'(push);
            read_ptr  <= read_ptr + PTR_BITS'(pop);
            count     <= count_next;
        end
    end

    // Ready is registered, so it leaves room for the request that may arrive
    // at the next edge and for one more after it.
    always_ff @(posedge clk) begin
        if (reset) begin
            ready <= 1'b0;
        end else begin
            ready <= accept_enable
                   & ((count_next + COUNT_BITS'(ready)) < COUNT_BITS'(DEPTH));
        end
    end

    // ------------------------------------------------------------------------
    // Head
    // ------------------------------------------------------------------------

    logic [WIDTH-1:0] head;

    assign head      = fifo_empty ? in_entry : entry[read_ptr];
    assign req_valid = ~fifo_empty | in_valid;

    assign {req_vaddr, req_subch, req_key, req_access, req_token, req_tag, req_parity_error} = head;

    assign queue_empty = fifo_empty & ~in_valid;

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(push && count == COUNT_BITS'(DEPTH) && !pop));
            assert (!(req_take && !req_valid));
        end
    end

endmodule
