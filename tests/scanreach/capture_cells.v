// -----------------------------------------------------------------------------
// capture_cells.v : one capture cycle of the sequential cells and banks
// -----------------------------------------------------------------------------
// A clock net carries 1 when its clock pulses in the capture cycle, so a
// clock gate passes the pulse where its latched enable is 1. The proof cuts
// each register named capture_* into a free present value and a compared
// next value. Its own clock is a constant, so the cut leaves no clock to
// compare.

// Flip-flops, functions as in the kit's Liberty
module sg13g2_sdfrbpq_1 (input CLK, input D, input SCD, input SCE, input RESET_B, output Q);
  wire capture_edge = 1'b0;
  reg  capture_state;
  always @(posedge capture_edge) capture_state <= !RESET_B ? 1'b0 : CLK ? (SCE ? SCD : D) : capture_state;
  assign Q = RESET_B & capture_state;
endmodule

module sg13g2_sdfrbpq_2 (input CLK, input D, input SCD, input SCE, input RESET_B, output Q);
  wire capture_edge = 1'b0;
  reg  capture_state;
  always @(posedge capture_edge) capture_state <= !RESET_B ? 1'b0 : CLK ? (SCE ? SCD : D) : capture_state;
  assign Q = RESET_B & capture_state;
endmodule

module sg13g2_dfrbpq_1 (input CLK, input D, input RESET_B, output Q);
  wire capture_edge = 1'b0;
  reg  capture_state;
  always @(posedge capture_edge) capture_state <= !RESET_B ? 1'b0 : CLK ? D : capture_state;
  assign Q = RESET_B & capture_state;
endmodule

module sg13g2_dfrbpq_2 (input CLK, input D, input RESET_B, output Q);
  wire capture_edge = 1'b0;
  reg  capture_state;
  always @(posedge capture_edge) capture_state <= !RESET_B ? 1'b0 : CLK ? D : capture_state;
  assign Q = RESET_B & capture_state;
endmodule

// Clock gate
// The latch is open while the clock is low, so at the capture edge it holds
// the enable of the loaded state.
module sg13g2_slgcp_1 (input CLK, input GATE, input SCE, output GCLK);
  assign GCLK = CLK & (GATE | SCE);
endmodule

// Banks
// Read data is a free value that both machines share, as it was left by the
// last read before the capture. Every input pin is compared, so a fault that
// changes a bank access is seen.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
  wire        capture_edge = 1'b0;
  reg [63:0]  capture_read;
  reg [281:0] capture_pins;
  always @(posedge capture_edge) capture_read <= capture_read;
  always @(posedge capture_edge) capture_pins <= {A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_CLK,
                                           A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR,
                                           A_BIST_DIN, A_BIST_BM};
  assign A_DOUT = capture_read;
endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
  wire        capture_edge = 1'b0;
  reg [63:0]  capture_read;
  reg [277:0] capture_pins;
  always @(posedge capture_edge) capture_read <= capture_read;
  always @(posedge capture_edge) capture_pins <= {A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM, A_BIST_CLK,
                                           A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR,
                                           A_BIST_DIN, A_BIST_BM};
  assign A_DOUT = capture_read;
endmodule
