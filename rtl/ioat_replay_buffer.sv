// ----------------------------------------------------------------------------
// ioat_replay_buffer.sv : parked requests waiting for a walk
// ----------------------------------------------------------------------------

module ioat_replay_buffer #(
    parameter int SLOTS     = 8,
    parameter int WIDTH     = 110,
    parameter int SLOT_BITS = 3
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,

    // Issue at stage A
    output logic                 ready_any,
    output logic [SLOT_BITS-1:0] issue_slot,
    output logic [WIDTH-1:0]     issue_payload,
    input  logic                 issue,

    // Parking at the end of stage S
    input  logic                 write_enable,
    input  logic [WIDTH-1:0]     write_payload,
    input  logic                 park_new,
    input  logic                 park_replay,
    input  logic [SLOT_BITS-1:0] park_slot,
    input  logic                 park_any,
    input  logic [3:0]           park_walker,
    input  logic                 park_ready,

    // Stage P: replay leaving, completion leaving
    input  logic                 release_valid,
    input  logic [SLOT_BITS-1:0] release_slot,
    input  logic                 wake_walker_valid,
    input  logic [3:0]           wake_walker,
    input  logic                 wake_any,

    output logic                 empty
);

    typedef enum logic [2:0] {
        SLOT_FREE,
        SLOT_PARKED_WALKER,
        SLOT_PARKED_ANY,
        SLOT_READY,
        SLOT_ISSUED
    } slot_state_t;

    slot_state_t state          [SLOTS];
    logic [3:0]  waiting_walker [SLOTS];
    logic [WIDTH-1:0] payload   [SLOTS];

    // ------------------------------------------------------------------------
    // Lowest free and lowest ready slot
    // ------------------------------------------------------------------------

    logic [SLOTS-1:0] free_mask;
    logic [SLOTS-1:0] ready_mask;
    logic [SLOTS-1:0] first_free;

    always_comb begin
        for (int s = 0; s < SLOTS; s++) begin
            free_mask[s]  = (state[s] == SLOT_FREE);
            ready_mask[s] = (state[s] == SLOT_READY);
        end
    end

    always_comb begin
        first_free = '0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if (free_mask[s]) begin
                first_free = '0;
                first_free[s] = 1'b1;
            end
        end
    end

    always_comb begin
        issue_slot = '0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if (ready_mask[s]) begin
                issue_slot = SLOT_BITS'(s);
            end
        end
    end

    assign ready_any     = |ready_mask;
    assign issue_payload = payload[issue_slot];
    assign empty         = &free_mask;

    // ------------------------------------------------------------------------
    // Slot states
    // ------------------------------------------------------------------------

    slot_state_t parked_state;

    always_comb begin
        if (park_ready) begin
            parked_state = SLOT_READY;
        end else if (park_any) begin
            parked_state = SLOT_PARKED_ANY;
        end else begin
            parked_state = SLOT_PARKED_WALKER;
        end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        logic parks_here;
        logic woken;
        logic issued;
        logic released;

        assign parks_here = (park_new & first_free[s])
                          | (park_replay & (park_slot == SLOT_BITS'(s)));

        assign woken = ((state[s] == SLOT_PARKED_WALKER) & wake_walker_valid & (waiting_walker[s] == wake_walker))
                     | ((state[s] == SLOT_PARKED_ANY) & wake_any);

        assign issued   = issue & (issue_slot == SLOT_BITS'(s));
        assign released = release_valid & (release_slot == SLOT_BITS'(s));

        // Each slot's registers are declared in its own block, so that they
        // keep one name from the RTL to the netlist
        slot_state_t state_q;
        logic [3:0]  waiting_q;

        always_ff @(posedge clk) begin
            if (reset) begin
                state_q <= SLOT_FREE;
            end else if (parks_here) begin
                state_q <= parked_state;
            end else if (released) begin
                state_q <= SLOT_FREE;
            end else if (issued) begin
                state_q <= SLOT_ISSUED;
            end else if (woken) begin
                state_q <= SLOT_READY;
            end
        end

        always_ff @(posedge clk) begin
            if (parks_here) begin
                waiting_q <= park_walker;
            end
        end

        assign state[s]          = state_q;
        assign waiting_walker[s] = waiting_q;

        // A new request at stage S is written into the first free slot
        // whether or not it misses, which keeps the gate enable off the hit
        // path. The slot stays free unless the request parks.
        logic slot_clk;

        ioat_clock_gate u_gate_slot (
            .clk       (clk),
            .enable    (write_enable & first_free[s]),
            .reset     (reset),
            .scan_en   (scan_en),
            .gated_clk (slot_clk)
        );

        logic [WIDTH-1:0] stored;

        always_ff @(posedge slot_clk) begin
            stored <= write_payload;
        end

        assign payload[s] = stored;

        // Each update finds the slot in the state it expects
        always_ff @(posedge clk) begin
            if (!reset) begin
                assert (!(park_new && first_free[s] && state[s] != SLOT_FREE));
                assert (!(park_replay && park_slot == SLOT_BITS'(s) && state[s] != SLOT_ISSUED));
                assert (!(released && state[s] != SLOT_ISSUED));
                assert (!(issued && state[s] != SLOT_READY));
            end
        end
    end

    // A parking new request always finds a free slot
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(park_new && first_free == '0));
        end
    end

endmodule
