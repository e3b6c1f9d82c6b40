// -----------------------------------------------------------------------------
// mdu_xcheck_tb.sv : four-state check of control outputs after reset
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module mdu_xcheck_tb;

  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         pix_valid;
  logic         pix_ready;
  logic [63:0]  pix_data;
  logic [1:0]   pix_kind;
  logic         pix_last;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  int           unknown_count;

  mdu dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_kind      (pix_kind),
    .pix_last      (pix_last),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    core_clk = 1'b0;
    forever #3.7035 core_clk = ~core_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    forever #5.0 fabric_clk = ~fabric_clk;
  end

  // every data input stays unknown, so only the resets define the state
  initial begin
    core_rst_n    = 1'b0;
    fabric_rst_n  = 1'b0;
    pix_valid     = 1'b0;
    pix_data      = 'x;
    pix_kind      = 'x;
    pix_last      = 'x;
    desc_ready    = 1'b0;
    ahb_hsel      = 1'b0;
    ahb_haddr     = 'x;
    ahb_htrans    = 'x;
    ahb_hwrite    = 'x;
    ahb_hsize     = 'x;
    ahb_hwdata    = 'x;
    ahb_hready    = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 'x;
    unknown_count = 0;

    // reset acts at once, so the outputs are judged from the second cycle on
    repeat (2) @(posedge fabric_clk);
    repeat (8) begin
      @(negedge core_clk);
      check_outputs();
    end
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;

    // past both reset synchronizers
    repeat (200) begin
      @(negedge core_clk);
      check_outputs();
    end

    if (unknown_count != 0) begin
      $display("XCHECK FAIL: %0d unknown control output samples after reset", unknown_count);
      $fatal(1, "control output unknown after reset");
    end
    $display("XCHECK PASS: pix_ready desc_valid ahb_hreadyout ahb_hresp known in and after reset");
    $finish;
  end

  task automatic check_outputs();
    if ($isunknown(pix_ready)) begin
      unknown_count++;
      $display("unknown pix_ready at %0t", $time);
    end
    if ($isunknown(desc_valid)) begin
      unknown_count++;
      $display("unknown desc_valid at %0t", $time);
    end
    if ($isunknown(ahb_hreadyout)) begin
      unknown_count++;
      $display("unknown ahb_hreadyout at %0t", $time);
    end
    if ($isunknown(ahb_hresp)) begin
      unknown_count++;
      $display("unknown ahb_hresp at %0t", $time);
    end
  endtask

endmodule
