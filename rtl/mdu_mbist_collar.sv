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
  // Clock gates
  // ---------------------------------------------------------------------------

  logic                    access;
  logic                    bist_reading_next;
  logic                    compare;
  logic                    data_clk;
  logic                    mask_clk;

  // The pin, compare and fail registers hold outside a test and its drain.
  // The enable covers each one-cycle step from a broadcast access to its
  // fail flag, so each step is clocked both when it loads and when it clears.
  mdu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (mbist_on | mbist_access | access | bist_reading | compare | mbist_fail),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // The injected bit's mask loads once, in the first cycle of the test,
  // while A_BIST_EN is still low
  mdu_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (mbist_on & ~bist_enable),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  // ---------------------------------------------------------------------------
  // Pin stage
  // ---------------------------------------------------------------------------

  logic                    pins_open;
  logic                    write;
  logic                    even_bit;
  logic                    odd_bit;
  logic                    inject;

  assign pins_open = ~test_mode & ~scan_en;

  // mbist_on keeps a test_mode pulse shorter than the broadcast hop from
  // letting one access through after A_BIST_EN has fallen
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= mbist_access & mbist_on & ~test_mode;
    end
  end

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

  // ---------------------------------------------------------------------------
  // Data pins, falling edge
  // ---------------------------------------------------------------------------

  // The word launches half a cycle after its address, from a register pair
  // beside each group of 16 pins, so A_BIST_DIN meets the macro's hold
  // against the banks' early clock without delay cells. These registers
  // stand at the head of their scan chain or behind a lock-up latch.
  logic [3:0] din_fall_even;
  logic [3:0] din_fall_odd;

  always_ff @(negedge data_clk) begin
    din_fall_even <= {4{even_bit}};
    din_fall_odd  <= {4{odd_bit}};
  end

  always_comb begin
    for (int pin = 0; pin < 64; pin += 2) begin
      bist_din[pin]     = din_fall_even[pin / 16];
      bist_din[pin + 1] = din_fall_odd[pin / 16];
    end
  end

  // ---------------------------------------------------------------------------
  // Compare, two edges after the read
  // ---------------------------------------------------------------------------

  logic        read_even;
  logic        read_odd;
  logic        read_inject;
  logic        compare_even;
  logic        compare_odd;
  logic        compare_inject;
  logic [7:0]  inject_row;
  logic [7:0]  inject_column;
  logic [63:0] inject_mask;
  logic [63:0] expected;

  // bist_reading follows the collar's own access without the pin guard, so
  // a capture observes it. The macro is not read while test_mode is high,
  // and the test's result is then undefined.
  assign bist_reading_next = access & ~write;

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_reading <= 1'b0;
      compare      <= 1'b0;
    end else begin
      bist_reading <= bist_reading_next;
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

  // The injected bit's one-hot mask loads as a one-hot row and column of
  // eight, so that sixteen wires, not sixty-four, run along the bank's pins
  always_ff @(posedge mask_clk) begin
    inject_row    <= 8'd1 << mbist_inject_bit[5:3];
    inject_column <= 8'd1 << mbist_inject_bit[2:0];
  end

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      inject_mask[bit_index] = inject_row[bit_index / 8] & inject_column[bit_index % 8];
    end
  end

  assign expected = {32{compare_odd, compare_even}} ^ (inject_mask & {64{compare_inject}});

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= 1'b0;
    end else begin
      mbist_fail <= compare & (read_data != expected);
    end
  end

endmodule
