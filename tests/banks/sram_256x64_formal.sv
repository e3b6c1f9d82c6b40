// -----------------------------------------------------------------------------
// sram_256x64_formal.sv : 256x64 macro for the bank equivalence proof
// -----------------------------------------------------------------------------
// Each wrapper has its own copy, and both copies start from zero, so equal
// pin histories give equal read data. Instead of an array it keeps one word
// that every write folds its address, data and mask into, and a read returns
// that word with its address folded in. The port select follows the kit's
// model. The checks below hold for both wrappers when no test runs.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output reg  [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  wire        port_men  = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        port_wen  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        port_ren  = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  port_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] port_din  = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] port_bm   = A_BIST_EN ? A_BIST_BM : A_BM;

  reg [63:0] stored  = 64'd0;
  reg        clocked = 1'b0;

  initial begin
    A_DOUT = 64'd0;
  end

  always @(posedge A_CLK) begin
    clocked <= 1'b1;
    if (port_men && port_wen) begin
      stored <= {(port_din & port_bm) | (stored & ~port_bm)} ^ {8{port_addr}};
    end
    if (port_men && port_ren) begin
      A_DOUT <= stored ^ {8{port_addr}};
    end
  end

  // Ties, and the test port quiet from the first edge on
  always @* begin
    assert (A_DLY == 1'b1);
    assert (A_BM == {64{1'b1}});
    if (clocked) begin
      assert (!A_BIST_EN);
      assert (!A_BIST_MEN);
    end
  end

endmodule
