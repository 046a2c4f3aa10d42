// Grant map SRAM, 256x64, with the BIST multiplexer and the read capture register
module ubc_sram_256x64 (
    input         clk,
    input         men,
    input         wen,
    input         ren,
    input  [7:0]  addr,
    input  [63:0] din,
    input  [63:0] bm,
    output [63:0] dout,
    input         bist_en,
    input         bist_cs,
    input         bist_wen,
    input         bist_ren,
    input  [7:0]  bist_addr,
    input         bist_data
);

// Functional or BIST request
wire        macro_men = bist_en ? bist_cs : men;
wire        macro_wen = bist_en ? bist_wen : wen;
wire        macro_ren = bist_en ? bist_ren : ren;
wire [7:0]  macro_addr = bist_en ? bist_addr : addr;
wire [63:0] macro_din = bist_en ? {64{bist_data}} : din;
wire [63:0] macro_bm = bist_en ? {64{1'b1}} : bm;
wire [63:0] macro_dout;

RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_men),
    .A_WEN(macro_wen),
    .A_REN(macro_ren),
    .A_ADDR(macro_addr),
    .A_DIN(macro_din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM(macro_bm),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR({8{1'b0}}),
    .A_BIST_DIN({64{1'b0}}),
    .A_BIST_BM({64{1'b0}})
);

// The macro output goes straight into this register: its clock-to-output
// leaves no room for logic in the same cycle. The macro holds its output
// between reads, so the register needs no load enable.
reg [63:0] read_data;

always @(posedge clk) begin
    read_data <= macro_dout;
end

assign dout = read_data;

endmodule
