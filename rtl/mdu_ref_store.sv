// -----------------------------------------------------------------------------
// mdu_ref_store.sv : reference banks and polarity interleave mux
// -----------------------------------------------------------------------------
module mdu_ref_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // search reads
  input  logic        read,
  input  logic        read_set,
  input  logic        read_polarity,
  input  logic [7:0]  read_address,
  input  logic [1:0]  read_index,
  input  logic        read_shift,

  // loader writes
  input  logic        write,
  input  logic        write_set,
  input  logic        write_polarity,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,

  // broadcast root
  output logic [63:0] ref_word,
  output logic [1:0]  ref_index,

  // memory test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        mbist_on,
  input  logic [3:0]  mbist_access,
  input  logic        mbist_write,
  input  logic        mbist_value,
  input  logic        mbist_checker,
  input  logic [7:0]  mbist_address,
  input  logic [3:0]  mbist_inject,
  input  logic [5:0]  mbist_inject_bit,
  output logic [3:0]  mbist_fail
);

  logic [3:0]       bank_read;
  logic [3:0]       bank_write;
  logic [63:0]      bank_data [4];
  logic [1:0]       read_bank;
  logic [1:0]       data_bank;
  logic [1:0]       read_word;
  logic [1:0]       data_index;
  logic             read_shift_1;
  logic             data_shift;
  logic [63:0]      column_word [2];
  logic [63:0]      data_word;
  logic [63:0]      held_word;
  logic [1:0]       held_index;
  logic             held_shift;

  // bank selects, bank number = 2 * polarity + set
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank]  = read & ({read_polarity, read_set} == bank[1:0]);
      bank_write[bank] = write & ({write_polarity, write_set} == bank[1:0]);
    end
  end

  // The loader writes only the idle bank set and the search reads only the
  // searched one, so a bank never sees both in one cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((|(bank_read & bank_write)) !== 1'b1);
    end
  end

  mdu_sram_256x64 u_bank_top0 (
    .clk              (clk),
    .test_enable      (test_enable),
    .enable           (bank_read[0] | bank_write[0]),
    .write            (bank_write[0]),
    .address          (bank_write[0] ? write_address : read_address),
    .write_data       (write_data),
    .read_data        (bank_data[0]),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .mbist_on         (mbist_on),
    .mbist_access     (mbist_access[0]),
    .mbist_write      (mbist_write),
    .mbist_value      (mbist_value),
    .mbist_checker    (mbist_checker),
    .mbist_address    (mbist_address),
    .mbist_inject     (mbist_inject[0]),
    .mbist_inject_bit (mbist_inject_bit),
    .mbist_fail       (mbist_fail[0])
  );

  mdu_sram_256x64 u_bank_top1 (
    .clk              (clk),
    .test_enable      (test_enable),
    .enable           (bank_read[1] | bank_write[1]),
    .write            (bank_write[1]),
    .address          (bank_write[1] ? write_address : read_address),
    .write_data       (write_data),
    .read_data        (bank_data[1]),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .mbist_on         (mbist_on),
    .mbist_access     (mbist_access[1]),
    .mbist_write      (mbist_write),
    .mbist_value      (mbist_value),
    .mbist_checker    (mbist_checker),
    .mbist_address    (mbist_address),
    .mbist_inject     (mbist_inject[1]),
    .mbist_inject_bit (mbist_inject_bit),
    .mbist_fail       (mbist_fail[1])
  );

  mdu_sram_256x64 u_bank_bot0 (
    .clk              (clk),
    .test_enable      (test_enable),
    .enable           (bank_read[2] | bank_write[2]),
    .write            (bank_write[2]),
    .address          (bank_write[2] ? write_address : read_address),
    .write_data       (write_data),
    .read_data        (bank_data[2]),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .mbist_on         (mbist_on),
    .mbist_access     (mbist_access[2]),
    .mbist_write      (mbist_write),
    .mbist_value      (mbist_value),
    .mbist_checker    (mbist_checker),
    .mbist_address    (mbist_address),
    .mbist_inject     (mbist_inject[2]),
    .mbist_inject_bit (mbist_inject_bit),
    .mbist_fail       (mbist_fail[2])
  );

  mdu_sram_256x64 u_bank_bot1 (
    .clk              (clk),
    .test_enable      (test_enable),
    .enable           (bank_read[3] | bank_write[3]),
    .write            (bank_write[3]),
    .address          (bank_write[3] ? write_address : read_address),
    .write_data       (write_data),
    .read_data        (bank_data[3]),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .mbist_on         (mbist_on),
    .mbist_access     (mbist_access[3]),
    .mbist_write      (mbist_write),
    .mbist_value      (mbist_value),
    .mbist_checker    (mbist_checker),
    .mbist_address    (mbist_address),
    .mbist_inject     (mbist_inject[3]),
    .mbist_inject_bit (mbist_inject_bit),
    .mbist_fail       (mbist_fail[3])
  );

  // bank of the data in the read registers, two cycles after the read
  always_ff @(posedge clk) begin
    read_bank    <= {read_polarity, read_set};
    data_bank    <= read_bank;
    read_word    <= read_index;
    data_index   <= read_word;
    read_shift_1 <= read_shift;
    data_shift   <= read_shift_1;
  end

  // polarity interleave mux
  // Each column first folds its own two banks into one word, so only one
  // 64-bit word per column runs along the middle channel to the root.
  always_comb begin
    for (int polarity = 0; polarity < 2; polarity++) begin
      column_word[polarity] = (bank_data[2 * polarity]     & {64{data_bank == {polarity[0], 1'b0}}})
                            | (bank_data[2 * polarity + 1] & {64{data_bank == {polarity[0], 1'b1}}});
    end
  end

  assign data_word = column_word[0] | column_word[1];

  // word alignment and root register
  // Every word waits one cycle in held_word. A shifted pass's window starts
  // four bytes into its first bank word, so its word k leaves as the high
  // half of bank word k and the low half of bank word k + 1. The last word of
  // a row takes its high half from the next read, which holds pixels 28 to 31
  // of the pass window, and no engine uses those.
  always_ff @(posedge clk) begin
    held_word  <= data_word;
    held_index <= data_index;
    held_shift <= data_shift;
    ref_index  <= held_index;
    if (held_shift) begin
      ref_word <= {data_word[31:0], held_word[63:32]};
    end else begin
      ref_word <= held_word;
    end
  end

endmodule
