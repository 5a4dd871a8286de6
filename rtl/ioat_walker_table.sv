// ----------------------------------------------------------------------------
// ioat_walker_table.sv : busy, match and key of every walk
// ----------------------------------------------------------------------------

module ioat_walker_table #(
    parameter int NUM_WALKS = 8
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,

    // Compare at stage R
    input  logic [15:0]          compare_token,
    input  logic [15:0]          compare_subch,
    input  logic [51:0]          compare_page,
    output logic [NUM_WALKS-1:0] compare_hit,

    // Write and allocation at the end of stage S
    input  logic                 write_enable,
    input  logic [NUM_WALKS-1:0] write_walker,
    input  logic                 allocate,
    input  logic [15:0]          write_token,
    input  logic [15:0]          write_subch,
    input  logic [51:0]          write_page,
    input  logic [2:0]           write_victim,

    // Completion leaving stage R and stage P
    input  logic                 match_clear,
    input  logic [3:0]           match_clear_walker,
    input  logic                 busy_clear,
    input  logic [3:0]           busy_clear_walker,

    // Victim way of a completion at stage A
    input  logic [3:0]           read_walker,
    output logic [2:0]           read_victim,

    output logic [NUM_WALKS-1:0] busy
);

    logic [NUM_WALKS-1:0] matching;

    logic [15:0] token  [NUM_WALKS];
    logic [15:0] subch  [NUM_WALKS];
    logic [51:0] page   [NUM_WALKS];
    logic [2:0]  victim [NUM_WALKS];

    // ------------------------------------------------------------------------
    // Busy and match bits
    // ------------------------------------------------------------------------

    for (genvar w = 0; w < NUM_WALKS; w++) begin : g_state
        logic set_walker;
        logic clear_match;
        logic clear_busy;

        assign set_walker  = allocate & write_walker[w];
        assign clear_match = match_clear & (match_clear_walker == 4'(w));
        assign clear_busy  = busy_clear & (busy_clear_walker == 4'(w));

        always_ff @(posedge clk) begin
            if (reset) begin
                busy[w]     <= 1'b0;
                matching[w] <= 1'b0;
            end else begin
                if (set_walker) begin
                    busy[w]     <= 1'b1;
                    matching[w] <= 1'b1;
                end
                if (clear_match) begin
                    matching[w] <= 1'b0;
                end
                if (clear_busy) begin
                    busy[w] <= 1'b0;
                end
            end
        end

        // Allocation and clears never meet on one walker
        always_ff @(posedge clk) begin
            if (!reset) begin
                assert (!(set_walker && busy[w]));
                assert (!(clear_busy && !busy[w]));
                assert (!(clear_match && !busy[w]));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Walk keys
    // ------------------------------------------------------------------------

    // Every lookup at stage S writes the key of the first free walker, which
    // keeps the gate enable off the hit path. A walker that is not allocated
    // has its match bit clear, so the key written is never compared.
    for (genvar w = 0; w < NUM_WALKS; w++) begin : g_entry
        logic entry_clk;

        ioat_clock_gate u_gate_walker (
            .clk       (clk),
            .enable    (write_enable & write_walker[w]),
            .reset     (reset),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        logic [15:0] stored_token;
        logic [15:0] stored_subch;
        logic [51:0] stored_page;
        logic [2:0]  stored_victim;

        always_ff @(posedge entry_clk) begin
            stored_token  <= write_token;
            stored_subch  <= write_subch;
            stored_page   <= write_page;
            stored_victim <= write_victim;
        end

        assign token[w]  = stored_token;
        assign subch[w]  = stored_subch;
        assign page[w]   = stored_page;
        assign victim[w] = stored_victim;

        assign compare_hit[w] = matching[w]
                              & (token[w] == compare_token)
                              & (subch[w] == compare_subch)
                              & (page[w] == compare_page);
    end

    // ------------------------------------------------------------------------
    // Victim read
    // ------------------------------------------------------------------------

    always_comb begin
        read_victim = '0;
        for (int w = 0; w < NUM_WALKS; w++) begin
            if (read_walker == 4'(w)) begin
                read_victim = victim[w];
            end
        end
    end

endmodule
