// -----------------------------------------------------------------------------
// mdu_sram_256x64.sv : 256x64 single-port bank with read register
// -----------------------------------------------------------------------------
module mdu_sram_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [63:0] macro_dout;

  // BIST port tied off, A_DLY tied high as the macro's datasheet asks
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // The macro holds its output between reads, so no enable mux follows its
  // slow output. The read register loads only in the cycle after a read,
  // behind a clock gate, and holds the same word as the macro between reads.
  logic reading;
  logic read_clk;

  always_ff @(posedge clk) begin
    reading <= enable & ~write;
  end

  mdu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_dout;
  end

endmodule
