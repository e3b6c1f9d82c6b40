// -----------------------------------------------------------------------------
// mdu_banks_miter.sv : earlier and current bank wrappers at the pins
// -----------------------------------------------------------------------------
// Each bank size runs in an earlier and a current wrapper with the same
// inputs. The memory test is idle (no test and no access); scan_en,
// test_mode and the broadcast's data fields are left free. Both must give
// the same read_data in every cycle once each has loaded its first read,
// and neither may flag a fail.
// The clock gates are latches on a derived clock, so the check runs on the
// formal global clock and the core clock toggles at each of its steps.
module mdu_banks_miter (
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        large_enable,
  input  logic        large_write,
  input  logic [7:0]  large_address,
  input  logic [63:0] large_write_data,
  input  logic        small_enable,
  input  logic        small_write,
  input  logic [5:0]  small_address,
  input  logic [63:0] small_write_data,
  input  logic        mbist_write,
  input  logic        mbist_value,
  input  logic        mbist_checker,
  input  logic [7:0]  mbist_address,
  input  logic        mbist_inject,
  input  logic [5:0]  mbist_inject_bit
);

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic first_step = 1'b1;
  logic clocked = 1'b0;

  always @($global_clock) begin
    clk        <= !clk;
    first_step <= 1'b0;
    if (!clk) begin
      clocked <= 1'b1;
    end
  end

  // The reset is released by a synchronizer, so it moves only on a falling
  // edge. It covers the first rising edge, where the wrapper's A_BIST_EN
  // register takes its first value.
  always @($global_clock) begin
    if (!clocked) begin
      assume (!rst_n);
    end else if (!$fell(clk)) begin
      assume ($stable(rst_n));
    end
  end

  // The units that drive the banks hold their enables low in reset
  always_comb begin
    if (!rst_n) begin
      assume (!large_enable);
      assume (!small_enable);
    end
  end

  // ---------------------------------------------------------------------------
  // Wrappers under comparison
  // ---------------------------------------------------------------------------

  logic [63:0] large_reference;
  logic [63:0] large_design;
  logic [63:0] small_reference;
  logic [63:0] small_design;
  logic        large_fail;
  logic        small_fail;
  logic        large_reference_fail;
  logic        small_reference_fail;

  mdu_sram_256x64_reference u_large_reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .enable           (large_enable),
    .write            (large_write),
    .address          (large_address),
    .write_data       (large_write_data),
    .read_data        (large_reference),
    .mbist_on         (1'b0),
    .mbist_access     (1'b0),
    .mbist_write      (mbist_write),
    .mbist_value      (mbist_value),
    .mbist_checker    (mbist_checker),
    .mbist_address    (mbist_address),
    .mbist_inject     (mbist_inject),
    .mbist_inject_bit (mbist_inject_bit),
    .mbist_fail       (large_reference_fail)
  );

  mdu_sram_256x64 u_large_design (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .enable           (large_enable),
    .write            (large_write),
    .address          (large_address),
    .write_data       (large_write_data),
    .read_data        (large_design),
    .mbist_on         (1'b0),
    .mbist_access     (1'b0),
    .mbist_write      (mbist_write),
    .mbist_value      (mbist_value),
    .mbist_checker    (mbist_checker),
    .mbist_address    (mbist_address),
    .mbist_inject     (mbist_inject),
    .mbist_inject_bit (mbist_inject_bit),
    .mbist_fail       (large_fail)
  );

  mdu_sram_64x64_reference u_small_reference (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .enable           (small_enable),
    .write            (small_write),
    .address          (small_address),
    .write_data       (small_write_data),
    .read_data        (small_reference),
    .mbist_on         (1'b0),
    .mbist_access     (1'b0),
    .mbist_write      (mbist_write),
    .mbist_value      (mbist_value),
    .mbist_checker    (mbist_checker),
    .mbist_address    (mbist_address[5:0]),
    .mbist_inject     (mbist_inject),
    .mbist_inject_bit (mbist_inject_bit),
    .mbist_fail       (small_reference_fail)
  );

  mdu_sram_64x64 u_small_design (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .enable           (small_enable),
    .write            (small_write),
    .address          (small_address),
    .write_data       (small_write_data),
    .read_data        (small_design),
    .mbist_on         (1'b0),
    .mbist_access     (1'b0),
    .mbist_write      (mbist_write),
    .mbist_value      (mbist_value),
    .mbist_checker    (mbist_checker),
    .mbist_address    (mbist_address[5:0]),
    .mbist_inject     (mbist_inject),
    .mbist_inject_bit (mbist_inject_bit),
    .mbist_fail       (small_fail)
  );

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  // The read registers have no reset, so they are compared from the edge
  // after each wrapper's first read on.
  logic large_loaded = 1'b0;
  logic small_loaded = 1'b0;
  logic large_read   = 1'b0;
  logic small_read   = 1'b0;

  always @(posedge clk) begin
    large_read   <= large_read | (large_enable & ~large_write);
    small_read   <= small_read | (small_enable & ~small_write);
    large_loaded <= large_read;
    small_loaded <= small_read;
  end

  always_comb begin
    if (!first_step) begin
      assert (!large_fail);
      assert (!small_fail);
      assert (!large_reference_fail);
      assert (!small_reference_fail);
      if (large_loaded) begin
        assert (large_design == large_reference);
      end
      if (small_loaded) begin
        assert (small_design == small_reference);
      end
    end
  end

endmodule
