// ----------------------------------------------------------------------------
// ioat_clock_gate.sv : integrated clock gate with reset and scan enable
// ----------------------------------------------------------------------------

module ioat_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic reset,
    input  logic scan_en,
    output logic gated_clk
);

    // The reset opens the gate so that the registers behind it see their
    // synchronous reset.
    logic open_gate;

    assign open_gate = enable | reset;

    ICGx1_ASAP7_75t_L u_icg (
        .CLK  (clk),
        .ENA  (open_gate),
        .SE   (scan_en),
        .GCLK (gated_clk)
    );

endmodule
