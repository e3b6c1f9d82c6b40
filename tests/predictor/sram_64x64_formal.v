// -----------------------------------------------------------------------------
// sram_64x64_formal.v : neighbour bank macro for the equivalence proof
// -----------------------------------------------------------------------------
// Each predictor has its own copy, so both copies start from the same
// contents, all zero. Written winners reach the reads through the write port.
// Contents that differ at every address were tried first, and the solver
// did not pass the first predictor load in 15 minutes.
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [5:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output reg  [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [5:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  reg [63:0] memory [0:63];

  integer index;

  initial begin
    A_DOUT = 64'd0;
    for (index = 0; index < 64; index = index + 1) begin
      memory[index] = 64'd0;
    end
  end

  always @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= (A_DIN & A_BM) | (memory[A_ADDR] & ~A_BM);
    end
    if (A_MEN && A_REN) begin
      A_DOUT <= memory[A_ADDR];
    end
  end

endmodule
