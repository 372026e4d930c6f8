// Wrapper of one 256x128 table bank macro. The functional port reaches the
// macro pins through the BIST multiplexer alone, and the wrapper compares
// BIST read data against a solid background, keeping a sticky fail bit.
// For scan test every macro input net is captured in observe flops, and in
// test mode those flops' data bits stand in for the read data, following the
// observe and control points of Design for testability of shadow logic
// around embedded memories in SoC, section 1.2.

module tre_sram_256x128 (
    input  wire         clk,
    input  wire         rst,
    input  wire         test_mode,
    input  wire         ce,
    input  wire         we,
    input  wire [7:0]   addr,
    input  wire [127:0] wdata,
    output wire [127:0] rdata,
    input  wire         bist_active,
    input  wire         bist_ce,
    input  wire         bist_we,
    input  wire [7:0]   bist_addr,
    input  wire         bist_wbit,
    input  wire         bist_check,
    input  wire         bist_ebit,
    input  wire         bist_clear,
    output wire         bist_fail
);

    localparam WIDTH = 128;

    wire             macro_ce;
    wire             macro_we;
    wire [7:0]       macro_addr;
    wire [WIDTH-1:0] macro_wdata;
    wire [WIDTH-1:0] macro_rdata;

    // BIST multiplexer
    assign macro_ce = bist_active ? bist_ce : ce;
    assign macro_we = bist_active ? bist_we : we;
    assign macro_addr = bist_active ? bist_addr : addr;
    assign macro_wdata = bist_active ? {WIDTH{bist_wbit}} : wdata;

    fakeram_256x128 u_macro (
        .rd_out  (macro_rdata),
        .addr_in (macro_addr),
        .we_in   (macro_we),
        .wd_in   (macro_wdata),
        .clk     (clk),
        .ce_in   (macro_ce)
    );

    // Observe flops
    // Only the scan chains read observe_ce, observe_we and observe_addr, so
    // they carry keep to survive synthesis until the chains are stitched.
    /* verilator lint_off UNUSEDSIGNAL */
    (* keep = 1 *) reg             observe_ce;
    (* keep = 1 *) reg             observe_we;
    (* keep = 1 *) reg [7:0]       observe_addr;
    /* verilator lint_on UNUSEDSIGNAL */
    (* keep = 1 *) reg [WIDTH-1:0] observe_wdata;

    always @(posedge clk) begin
        observe_ce <= macro_ce;
        observe_we <= macro_we;
        observe_addr <= macro_addr;
        observe_wdata <= macro_wdata;
    end

    assign rdata = test_mode ? observe_wdata : macro_rdata;

    // BIST compare
    reg  fail;
    wire mismatch;

    // The compare reads through the test-mode bypass, so that in scan
    // capture the fail bit takes the observed write data and never the
    // macro's unknown output
    assign mismatch = bist_ebit ? ~&rdata : |rdata;

    always @(posedge clk) begin
        if (rst || bist_clear) begin
            fail <= 1'b0;
        end else if (bist_check && mismatch) begin
            fail <= 1'b1;
        end
    end

    assign bist_fail = fail;

endmodule
