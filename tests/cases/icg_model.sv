// ----------------------------------------------------------------------------
// icg_model.sv : ASAP7 clock gate for RTL simulation
// ----------------------------------------------------------------------------

// The kit's own model takes its inputs through timing-check delays, which
// are left undriven without timing checks.
module ICGx1_ASAP7_75t_L (
    output logic GCLK,
    input  logic CLK,
    input  logic ENA,
    input  logic SE
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
