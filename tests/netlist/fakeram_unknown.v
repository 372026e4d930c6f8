// Macro models whose read data are always unknown, for the capture run

module fakeram_256x64 (
    output wire [63:0] rd_out,
    input  wire [7:0]  addr_in,
    input  wire        we_in,
    input  wire [63:0] wd_in,
    input  wire        clk,
    input  wire        ce_in
);

    assign rd_out = {64{1'bx}};

endmodule

module fakeram_256x128 (
    output wire [127:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [127:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    assign rd_out = {128{1'bx}};

endmodule
