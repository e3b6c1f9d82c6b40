// -----------------------------------------------------------------------------
// mdu_mbist_collar.sv : memory test collar at one bank's pins
// -----------------------------------------------------------------------------
module mdu_mbist_collar #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  input  logic                    scan_en,

  // controller broadcast
  input  logic                    mbist_on,
  input  logic                    mbist_access,
  input  logic                    mbist_write,
  input  logic                    mbist_value,
  input  logic                    mbist_checker,
  input  logic [ADDRESS_BITS-1:0] mbist_address,
  input  logic                    mbist_inject,
  input  logic [5:0]              mbist_inject_bit,

  // macro BIST port
  output logic                    bist_enable,
  output logic                    bist_men,
  output logic                    bist_wen,
  output logic                    bist_ren,
  output logic [ADDRESS_BITS-1:0] bist_address,
  output logic [63:0]             bist_din,

  // read register and result
  output logic                    bist_reading,
  input  logic [63:0]             read_data,
  output logic                    mbist_fail
);

  // ---------------------------------------------------------------------------
  // Port enable
  // ---------------------------------------------------------------------------

  // The macro allows no access in the cycle before and after A_BIST_EN
  // changes, and the pin has no timing arc. It therefore comes from a
  // register without a reset, which follows the controller one edge later:
  // a core reset or test_mode clears the access enables below at once, and
  // this register only at the next edge.
  always_ff @(posedge clk) begin
    bist_enable <= mbist_on & ~test_mode;
  end

  // ---------------------------------------------------------------------------
  // Pin stage
  // ---------------------------------------------------------------------------

  logic                    pins_open;
  logic                    access;
  logic                    write;
  logic                    even_bit;
  logic                    odd_bit;
  logic                    inject;
  logic                    data_clk;

  assign pins_open = ~test_mode & ~scan_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= mbist_access & ~test_mode;
    end
  end

  // The data registers hold outside a test, behind one gate
  mdu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (mbist_on | bist_reading),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Checkerboard words alternate by address and by bit: the even bits carry
  // the inverse of the address's bit 0, the odd bits carry it.
  always_ff @(posedge data_clk) begin
    write        <= mbist_write;
    bist_address <= mbist_address;
    even_bit     <= mbist_value ^ (mbist_checker & ~mbist_address[0]);
    odd_bit      <= mbist_value ^ (mbist_checker & mbist_address[0]);
    inject       <= mbist_inject;
  end

  assign bist_men = access & pins_open;
  assign bist_wen = access & write & pins_open;
  assign bist_ren = access & ~write & pins_open;
  assign bist_din = {32{odd_bit, even_bit}};

  // ---------------------------------------------------------------------------
  // Compare, two edges after the read
  // ---------------------------------------------------------------------------

  logic        compare;
  logic        read_even;
  logic        read_odd;
  logic        read_inject;
  logic        compare_even;
  logic        compare_odd;
  logic        compare_inject;
  logic [63:0] expected;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_reading <= 1'b0;
      compare      <= 1'b0;
    end else begin
      bist_reading <= bist_ren;
      compare      <= bist_reading;
    end
  end

  always_ff @(posedge data_clk) begin
    read_even      <= even_bit;
    read_odd       <= odd_bit;
    read_inject    <= inject;
    compare_even   <= read_even;
    compare_odd    <= read_odd;
    compare_inject <= read_inject;
  end

  // The injected bit's number holds for the whole test, so it is not staged
  assign expected = {32{compare_odd, compare_even}} ^ ({63'd0, compare_inject} << mbist_inject_bit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= 1'b0;
    end else begin
      mbist_fail <= compare & (read_data != expected);
    end
  end

endmodule
