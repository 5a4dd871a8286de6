// ----------------------------------------------------------------------------
// ioat_round_robin.sv : round-robin arbiter with a registered pointer
// ----------------------------------------------------------------------------

module ioat_round_robin #(
    parameter int N = 8
) (
    input  logic         clk,
    input  logic         reset,
    input  logic [N-1:0] request,
    input  logic         advance,
    output logic [N-1:0] grant
);

    // Requests at or above the pointer win before those below it
    logic [N-1:0] priority_mask;
    logic [N-1:0] masked_request;
    logic [N-1:0] masked_grant;
    logic [N-1:0] plain_grant;

    assign masked_request = request & priority_mask;

    always_comb begin
        masked_grant = '0;
        for (int index = N - 1; index >= 0; index--) begin
            if (masked_request[index]) begin
                masked_grant = '0;
                masked_grant[index] = 1'b1;
            end
        end
    end

    always_comb begin
        plain_grant = '0;
        for (int index = N - 1; index >= 0; index--) begin
            if (request[index]) begin
                plain_grant = '0;
                plain_grant[index] = 1'b1;
            end
        end
    end

    assign grant = (masked_request != '0) ? masked_grant : plain_grant;

    // The next search starts just above the granted requester
    logic [N-1:0] next_mask;

    always_comb begin
        next_mask = '0;
        for (int index = 1; index < N; index++) begin
            next_mask[index] = next_mask[index-1] | grant[index-1];
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            priority_mask <= '1;
        end else if (advance && (grant != '0)) begin
            priority_mask <= next_mask;
        end
    end

endmodule
