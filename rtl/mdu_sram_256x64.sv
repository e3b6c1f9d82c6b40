// -----------------------------------------------------------------------------
// mdu_sram_256x64.sv : 256x64 single-port bank with read register
// -----------------------------------------------------------------------------
module mdu_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // memory test
  input  logic        mbist_on,
  input  logic        mbist_access,
  input  logic        mbist_write,
  input  logic        mbist_value,
  input  logic        mbist_checker,
  input  logic [7:0]  mbist_address,
  input  logic        mbist_inject,
  input  logic [5:0]  mbist_inject_bit,
  output logic        mbist_fail
);

  logic [63:0] macro_dout;
  logic        macro_men;
  logic        bist_enable;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_address;
  logic [63:0] bist_din;
  logic        bist_reading;

  mdu_mbist_collar #(
    .ADDRESS_BITS (8)
  ) u_collar (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .mbist_on         (mbist_on),
    .mbist_access     (mbist_access),
    .mbist_write      (mbist_write),
    .mbist_value      (mbist_value),
    .mbist_checker    (mbist_checker),
    .mbist_address    (mbist_address),
    .mbist_inject     (mbist_inject),
    .mbist_inject_bit (mbist_inject_bit),
    .bist_enable      (bist_enable),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_address     (bist_address),
    .bist_din         (bist_din),
    .bist_reading     (bist_reading),
    .read_data        (read_data),
    .mbist_fail       (mbist_fail)
  );

  // Scan shift holds the functional enable low
  assign macro_men = enable & ~scan_en;

  // A_DLY tied high as the macro's datasheet asks; the BIST port shares the
  // functional clock net and writes every bit
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // The macro holds its output between reads, so no enable mux follows its
  // slow output. The read register loads only in the cycle after a read of
  // either port, behind a clock gate, and holds the same word as the macro
  // between reads.
  logic reading;
  logic read_clk;

  always_ff @(posedge clk) begin
    reading <= enable & ~write;
  end

  mdu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reading | bist_reading),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_dout;
  end

  // Port switch
  // A_BIST_EN may change only where neither port accesses the macro at the
  // edge before, at or after the change. An access edge is checked when it
  // falls outside reset, also where a reset follows it. Inside reset every
  // enable is cleared, and a simulator that starts in reset without a reset
  // edge still shows the random start there.
  bist_enable_steady : assert property (
    @(posedge clk)
    $past((macro_men | bist_men) & rst_n) |-> (bist_enable == $past(bist_enable)) &&
                                              ($past(bist_enable) == $past(bist_enable, 2))
  );

endmodule
