// -----------------------------------------------------------------------------
// mdu_cur_buffer.sv : double-buffered current macroblock and row register
// -----------------------------------------------------------------------------
module mdu_cur_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // search reads
  input  logic        read,
  input  logic [5:0]  read_address,
  input  logic [1:0]  step,

  // loader writes
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,

  // broadcast root
  output logic [63:0] cur_word,

  // memory test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_on,
  input  logic        mbist_access,
  input  logic        mbist_write,
  input  logic        mbist_value,
  input  logic        mbist_checker,
  input  logic [5:0]  mbist_address,
  input  logic        mbist_inject,
  input  logic [5:0]  mbist_inject_bit,
  output logic        mbist_fail
);

  logic [63:0] read_data;
  logic [63:0] next_half0;
  logic [63:0] row_half0;
  logic [63:0] row_half1;

  // The loader holds its current words off the two read cycles of every
  // pass row, so a read and a write never meet.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((read & write) !== 1'b1);
    end
  end

  mdu_sram_64x64 u_bank (
    .clk              (clk),
    .test_enable      (test_enable),
    .enable           (read | write),
    .write            (write),
    .address          (write ? write_address : read_address),
    .write_data       (write_data),
    .read_data        (read_data),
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
    .mbist_fail       (mbist_fail)
  );

  // word sequence of a pass row
  // Steps 0 and 1 pass row y from the read register, steps 2 and 3 send
  // row y - 1 from the row register. Half 0 of row y waits in next_half0,
  // because the read register already holds half 1 when step 2 comes.
  always_ff @(posedge clk) begin
    case (step)
      2'd0, 2'd1: cur_word <= read_data;
      2'd2:       cur_word <= row_half0;
      default:    cur_word <= row_half1;
    endcase
  end

  // Each holding register loads in one step of four, behind a clock gate
  // opened by that step.
  logic [2:0] half_clk;

  mdu_clock_gate u_next_half0_gate (
    .clk         (clk),
    .enable      (step == 2'd0),
    .test_enable (test_enable),
    .gated_clk   (half_clk[0])
  );

  mdu_clock_gate u_row_half0_gate (
    .clk         (clk),
    .enable      (step == 2'd2),
    .test_enable (test_enable),
    .gated_clk   (half_clk[1])
  );

  mdu_clock_gate u_row_half1_gate (
    .clk         (clk),
    .enable      (step == 2'd3),
    .test_enable (test_enable),
    .gated_clk   (half_clk[2])
  );

  always_ff @(posedge half_clk[0]) begin
    next_half0 <= read_data;
  end

  always_ff @(posedge half_clk[1]) begin
    row_half0 <= next_half0;
  end

  always_ff @(posedge half_clk[2]) begin
    row_half1 <= read_data;
  end

endmodule
