// ----------------------------------------------------------------------------
// ioat_way_slice.sv : one TLB way with tag compare and hit mask
// ----------------------------------------------------------------------------

module ioat_way_slice
    import ioat_pkg::*;
(
    input  logic         clk,
    input  logic         reset,

    // SRAM access, from the lookup register
    input  logic         sram_enable,
    input  logic         sram_write,
    input  logic [7:0]   sram_address,
    input  logic [127:0] sram_write_data,

    // Compare key of the operation in stage R
    input  logic [15:0]  key_token,
    input  logic [43:0]  key_vpage,
    input  logic [15:0]  key_subch,
    input  logic [39:0]  key_frame,
    input  logic         use_token,
    input  logic         use_vpage,
    input  logic         use_subch,
    input  logic         use_frame,
    input  logic         ignore_parity,

    // Stage R registers
    output logic         hit,
    output logic         free,
    output logic         parity_error,
    output logic [39:0]  hit_frame,
    output logic [3:0]   hit_acc,
    output logic         hit_fetch_prot,
    output logic         hit_page_prot
);

    logic [127:0] read_data;
    logic         read_valid;

    ioat_sram_256x128 u_sram (
        .clk        (clk),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data (sram_write_data),
        .read_data  (read_data)
    );

    // Read data is defined only in the cycle after a read
    always_ff @(posedge clk) begin
        if (reset) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= sram_enable & ~sram_write;
        end
    end

    // ------------------------------------------------------------------------
    // Entry fields
    // ------------------------------------------------------------------------

    logic        entry_valid;
    logic [15:0] entry_token;
    logic [43:0] entry_vpage;
    logic [15:0] entry_subch;
    logic [39:0] entry_frame;
    logic [3:0]  entry_acc;
    logic        entry_fetch_prot;
    logic        entry_page_prot;

    assign entry_valid      = read_data[TLB_VALID];
    assign entry_token      = read_data[TLB_TOKEN_LSB +: 16];
    assign entry_vpage      = read_data[TLB_VPAGE_LSB +: 44];
    assign entry_subch      = read_data[TLB_SUBCH_LSB +: 16];
    assign entry_frame      = read_data[TLB_FRAME_LSB +: 40];
    assign entry_acc        = read_data[TLB_ACC_LSB +: 4];
    assign entry_fetch_prot = read_data[TLB_FETCH_PROT];
    assign entry_page_prot  = read_data[TLB_PAGE_PROT];

    // ------------------------------------------------------------------------
    // Parity and compare
    // ------------------------------------------------------------------------

    logic parity_low_good;
    logic parity_high_good;
    logic parity_good;

    assign parity_low_good  = ^{read_data[TLB_PARITY_LOW], read_data[61:0]};
    assign parity_high_good = ^{read_data[TLB_PARITY_HIGH], read_data[122:62]};
    assign parity_good      = parity_low_good & parity_high_good;

    logic token_match;
    logic vpage_match;
    logic subch_match;
    logic frame_match;
    logic entry_hit;

    assign token_match = (entry_token == key_token) | ~use_token;
    assign vpage_match = (entry_vpage == key_vpage) | ~use_vpage;
    assign subch_match = (entry_subch == key_subch) | ~use_subch;
    assign frame_match = (entry_frame == key_frame) | ~use_frame;

    assign entry_hit = entry_valid
                     & (parity_good | ignore_parity)
                     & token_match
                     & vpage_match
                     & subch_match
                     & frame_match;

    // ------------------------------------------------------------------------
    // Stage R registers
    // ------------------------------------------------------------------------

    // The entry fields leave the slice ANDed with the hit, so that the merge
    // of the eight ways at stage S is a plain OR.
    always_ff @(posedge clk) begin
        if (reset) begin
            hit          <= 1'b0;
            free         <= 1'b0;
            parity_error <= 1'b0;
        end else begin
            hit          <= read_valid & entry_hit;
            free         <= read_valid & (~entry_valid | ~parity_good);
            parity_error <= read_valid & ~parity_good;
        end
    end

    logic masked_hit;

    assign masked_hit = read_valid & entry_hit;

    always_ff @(posedge clk) begin
        hit_frame      <= entry_frame & {40{masked_hit}};
        hit_acc        <= entry_acc & {4{masked_hit}};
        hit_fetch_prot <= entry_fetch_prot & masked_hit;
        hit_page_prot  <= entry_page_prot & masked_hit;
    end

endmodule
