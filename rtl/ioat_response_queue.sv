// ----------------------------------------------------------------------------
// ioat_response_queue.sv : response FIFO and channel output register
// ----------------------------------------------------------------------------

module ioat_response_queue
    import ioat_pkg::*;
#(
    parameter int DEPTH = 8
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    // Response at stage P
    input  logic        rsp_valid,
    input  logic [51:0] rsp_raddr,
    input  logic [7:0]  rsp_tag,
    input  logic [3:0]  rsp_status,

    // Channel response pins
    output logic        ch_rsp_valid,
    input  logic        ch_rsp_ready,
    output logic [63:0] ch_rsp_raddr,
    output logic [7:0]  ch_rsp_tag,
    output logic [3:0]  ch_rsp_status,
    output logic [9:0]  ch_rsp_par,

    // One slot freed at the previous edge, and nothing held
    output logic        rsp_release,
    output logic        queue_empty
);

    localparam int PTR_BITS   = 3;
    localparam int COUNT_BITS = 4;
    localparam int WIDTH      = 74;

    // ------------------------------------------------------------------------
    // Incoming response with its parity
    // ------------------------------------------------------------------------

    logic [63:0]      in_raddr;
    logic [9:0]       in_par;
    logic [WIDTH-1:0] in_entry;

    assign in_raddr   = {12'd0, rsp_raddr};
    assign in_par     = {odd_parity({4'd0, rsp_status}), odd_parity(rsp_tag), odd_parity_64(in_raddr)};
    assign in_entry   = {rsp_raddr, rsp_tag, rsp_status, in_par};

    // ------------------------------------------------------------------------
    // FIFO
    // ------------------------------------------------------------------------

    logic [WIDTH-1:0]      entry [DEPTH];
    logic [PTR_BITS-1:0]   write_ptr;
    logic [PTR_BITS-1:0]   read_ptr;
    logic [COUNT_BITS-1:0] count;
    logic                  fifo_empty;
    logic                  out_valid;
    logic                  out_load;
    logic                  push;
    logic                  pop;

    assign fifo_empty = (count == '0);

    // ch_rsp_ready is the load enable of the output register, with nothing
    // but the valid bit in front of it.
    assign out_load = ~out_valid | ch_rsp_ready;

    assign push = rsp_valid & ~(out_load & fifo_empty);
    assign pop  = out_load & ~fifo_empty;

    // Every incoming response is written at the write pointer, which keeps
    // the gate enables off the ready input. The pointer moves only when the
    // response does not go straight to the output register.
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic entry_clk;

        ioat_clock_gate u_gate_entry (
            .clk       (clk),
            .enable    (rsp_valid & (write_ptr == PTR_BITS'(i))),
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

    always_ff @(posedge clk) begin
        if (reset) begin
            write_ptr <= '0;
            read_ptr  <= '0;
            count     <= '0;
        end else begin
            write_ptr <= write_ptr + PTR_BITS'(push);
            read_ptr  <= read_ptr + PTR_BITS'(pop);
            count     <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    logic [WIDTH-1:0] out_next;
    logic [51:0]      out_raddr;

    assign out_next = fifo_empty ? in_entry : entry[read_ptr];

    always_ff @(posedge clk) begin
        if (reset) begin
            out_valid <= 1'b0;
        end else if (out_load) begin
            out_valid <= ~fifo_empty | rsp_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (out_load) begin
            {out_raddr, ch_rsp_tag, ch_rsp_status, ch_rsp_par} <= out_next;
        end
    end

    assign ch_rsp_valid = out_valid & ~reset;
    assign ch_rsp_raddr = {12'd0, out_raddr};

    always_ff @(posedge clk) begin
        if (reset) begin
            rsp_release <= 1'b0;
        end else begin
            rsp_release <= out_valid & ch_rsp_ready;
        end
    end

    assign queue_empty = fifo_empty & ~out_valid;

    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(push && count == COUNT_BITS'(DEPTH) && !pop));
        end
    end

endmodule
