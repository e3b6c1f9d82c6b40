// -----------------------------------------------------------------------------
// mdu_bank_tb.sv : functional port of a 256x64 bank wrapper at its macro pins
// -----------------------------------------------------------------------------
// Random reads and writes of one bank wrapper with its memory test idle. At
// every edge the macro's functional enables must follow the request: the
// read enable only on a read and the write enable only on a write, so the
// macro never reads beside a write. The read register must give the word
// last written at the address from the cycle after a read and hold it until
// the next read.
`timescale 1ns / 100fs

module mdu_bank_tb;

  localparam int  CYCLES = 20000;
  localparam real PERIOD = 7.407;

  int   errors;
  int   reads_checked;
  int   write_edges;
  logic clk;
  logic rst_n;
  logic enable;
  logic write;
  logic [7:0]  address;
  logic [63:0] write_data;
  logic [63:0] read_data;
  logic        mbist_fail;

  logic [63:0] memory [256];
  logic [255:0] known;
  logic [63:0] expected;
  logic        expected_known;
  logic [63:0] staged;
  logic        staged_known;

  function automatic void fail(string message);
    errors = errors + 1;
    $display("BENCH FAIL bank: %s (%0.4f ns)", message, $realtime);
    if (errors >= 10) begin
      $display("BENCH FAIL bank: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  mdu_sram_256x64 dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (1'b0),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .enable           (enable),
    .write            (write),
    .address          (address),
    .write_data       (write_data),
    .read_data        (read_data),
    .mbist_on         (1'b0),
    .mbist_access     (1'b0),
    .mbist_write      (1'b0),
    .mbist_value      (1'b0),
    .mbist_checker    (1'b0),
    .mbist_address    (8'd0),
    .mbist_inject     (1'b0),
    .mbist_inject_bit (6'd0),
    .mbist_fail       (mbist_fail)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2.0) clk = ~clk;
  end

  // The macro's functional enables against the request, just before each edge
  task automatic check_pins();
    if (dut.u_macro.A_BIST_EN !== 1'b0) begin
      fail("A_BIST_EN high with the memory test idle");
    end
    if (dut.u_macro.A_REN !== (enable & ~write)) begin
      fail($sformatf("A_REN %b on a request of enable %b write %b", dut.u_macro.A_REN, enable, write));
    end
    if (dut.u_macro.A_WEN !== (enable & write)) begin
      fail($sformatf("A_WEN %b on a request of enable %b write %b", dut.u_macro.A_WEN, enable, write));
    end
    if (dut.u_macro.A_REN === 1'b1 && dut.u_macro.A_WEN === 1'b1) begin
      fail("read beside a write: A_REN and A_WEN high together");
    end
    if (enable & write) begin
      write_edges = write_edges + 1;
    end
  endtask

  initial begin
    errors         = 0;
    reads_checked  = 0;
    write_edges    = 0;
    known          = '0;
    expected_known = 1'b0;
    expected       = '0;
    staged         = '0;
    staged_known   = 1'b0;
    rst_n      = 1'b0;
    enable     = 1'b0;
    write      = 1'b0;
    address    = 8'd0;
    write_data = '0;
    repeat (4) @(posedge clk);
    #(PERIOD / 4.0);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // requests change a quarter period after the edge; the first 256
      // cycles write every address
      #(PERIOD / 4.0);
      enable     = (cycle < 256) ? 1'b1 : ($urandom_range(0, 3) != 0);
      write      = (cycle < 256) ? 1'b1 : ($urandom_range(0, 2) == 0);
      address    = (cycle < 256) ? 8'(cycle) : 8'($urandom_range(0, 255));
      write_data = {$urandom, $urandom};
      // the read register holds the word of the last read before the edge
      if (expected_known && read_data !== expected) begin
        fail($sformatf("read data %h, want %h", read_data, expected));
      end
      @(negedge clk);
      check_pins();
      @(posedge clk);
      // a read at this edge shows after the next one
      expected       = staged;
      expected_known = staged_known;
      if (enable & write) begin
        memory[address] = write_data;
        known[address]  = 1'b1;
      end else if (enable) begin
        staged        = memory[address];
        staged_known  = known[address];
        reads_checked = reads_checked + 1;
      end
    end
    repeat (2) begin
      #(PERIOD / 4.0);
      enable = 1'b0;
      if (expected_known && read_data !== expected) begin
        fail($sformatf("read data %h, want %h", read_data, expected));
      end
      @(posedge clk);
      expected       = staged;
      expected_known = staged_known;
    end
    $display("NOTE bank: %0d reads checked, A_REN and A_WEN checked at %0d edges, %0d of them writes",
             reads_checked, CYCLES, write_edges);
    if (reads_checked < 1000 || write_edges < 1000) begin
      fail("too few reads or writes to judge");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
