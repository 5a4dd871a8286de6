// ----------------------------------------------------------------------------
// ioat_sync.sv : two-stage synchronizer of one level signal
// ----------------------------------------------------------------------------

module ioat_sync #(
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic reset,
    input  logic data_in,
    output logic data_out
);

    logic first_stage;
    logic second_stage;

    always_ff @(posedge clk) begin
        if (reset) begin
            first_stage  <= RESET_VALUE;
            second_stage <= RESET_VALUE;
        end else begin
            first_stage  <= data_in;
            second_stage <= first_stage;
        end
    end

    assign data_out = second_stage;

endmodule
