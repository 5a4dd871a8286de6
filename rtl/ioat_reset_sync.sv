// ----------------------------------------------------------------------------
// ioat_reset_sync.sv : reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module ioat_reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic test_mode,
    output logic reset
);

    // Assertion is synchronized as well as release, so that outputs gated by
    // the reset change only just after a clock edge.
    logic synced_n;

    ioat_sync #(.RESET_VALUE(1'b0)) u_reset_sync_stages (
        .clk      (clk),
        .reset    (1'b0),
        .data_in  (reset_n),
        .data_out (synced_n)
    );

    assign reset = test_mode ? ~reset_n : ~synced_n;

endmodule
