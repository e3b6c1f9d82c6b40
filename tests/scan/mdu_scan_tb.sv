// -----------------------------------------------------------------------------
// mdu_scan_tb.sv : scan shift flush of every chain
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module mdu_scan_tb;

  localparam int  CHAINS       = 8;
  localparam int  EXTRA        = 64;
  localparam int  REPORT_LIMIT = 4;
  localparam real PERIOD       = 40.0;
  localparam real FABRIC_PHASE = 13.0;

  // Clocks and scan data
  logic              core_clk;
  logic              fabric_clk;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2.0) core_clk = ~core_clk;
  end

  // The fabric clock is offset to keep the two domains apart.
  initial begin
    fabric_clk = 1'b0;
    #(FABRIC_PHASE);
    forever #(PERIOD / 2.0) fabric_clk = ~fabric_clk;
  end

  // Unit under test in shift mode, functional inputs held quiet
  wire         pix_ready;
  wire         desc_valid;
  wire [127:0] desc_data;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;

  mdu u_mdu (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (1'b1),
    .fabric_rst_n  (1'b1),
    .pix_valid     (1'b0),
    .pix_ready     (pix_ready),
    .pix_data      (64'd0),
    .pix_kind      (2'd0),
    .pix_last      (1'b0),
    .desc_valid    (desc_valid),
    .desc_ready    (1'b0),
    .desc_data     (desc_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (8'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Chain table from the plusargs
  int    chain_length  [CHAINS];
  string chain_clock   [CHAINS];
  int    chain_errors  [CHAINS];
  int    chain_checked [CHAINS];
  int    longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), chain_length[chain])) begin
        $fatal(1, "SCAN no length given for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("chain%0d_clock=%%s", chain), chain_clock[chain])) begin
        $fatal(1, "SCAN no clock given for chain %0d", chain);
      end
      if (chain_clock[chain] != "core_clk" && chain_clock[chain] != "fabric_clk") begin
        $fatal(1, "SCAN chain %0d has an unknown clock %s", chain, chain_clock[chain]);
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
  end

  // Watchdog
  initial begin
    #(2.0 * PERIOD);
    repeat (longest + EXTRA + 16) begin
      #(PERIOD);
    end
    $fatal(1, "SCAN FAIL watchdog");
  end

  // One falling edge of a chain's clock
  task automatic wait_shift_edge(input string clock_name);
    if (clock_name == "fabric_clk") begin
      @(negedge fabric_clk);
    end
    else begin
      @(negedge core_clk);
    end
  endtask

  // Flush one chain
  // Each bit is driven a quarter period after a falling edge and scan_out
  // is sampled at the next, so the bit sampled in cycle n went in at cycle
  // n - length. A falling-edge flip-flop at the chain's head then takes it
  // a cycle later, as a rising-edge one does, and never on the edge at
  // which it changes.
  task automatic flush_chain(input int chain);
    int unsigned lfsr;
    int          cycles;
    logic        sent [];

    lfsr = 32'h1234_5679 ^ (chain * 32'h9E37_79B9);
    cycles = chain_length[chain] + EXTRA;
    sent = new[cycles];

    for (int cycle = 0; cycle < cycles; cycle++) begin
      wait_shift_edge(chain_clock[chain]);

      // compare
      if (cycle >= chain_length[chain]) begin
        chain_checked[chain]++;
        if (scan_out[chain] !== sent[cycle - chain_length[chain]]) begin
          chain_errors[chain]++;
          if (chain_errors[chain] <= REPORT_LIMIT) begin
            $display("SCAN chain %0d cycle %0d: scan_out %b, expected %b",
                     chain, cycle, scan_out[chain], sent[cycle - chain_length[chain]]);
          end
        end
      end

      // next bit
      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      sent[cycle] = lfsr[0];
      #(PERIOD / 4.0);
      scan_in[chain] = sent[cycle];
    end
  endtask

  // Flush all chains at once
  initial begin
    int failed;

    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fork
        automatic int index = chain;
        flush_chain(index);
      join_none
    end
    wait fork;

    // per chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_errors[chain] == 0 && chain_checked[chain] == EXTRA) begin
        $display("SCAN chain %0d length %4d PASS %0d bits on %s", chain, chain_length[chain],
                 chain_checked[chain], chain_clock[chain]);
      end
      else begin
        failed++;
        $display("SCAN chain %0d length %4d FAIL %0d of %0d bits wrong on %s", chain,
                 chain_length[chain], chain_errors[chain], chain_checked[chain], chain_clock[chain]);
      end
    end

    // Every output register is on a chain, so none is unknown after the flush.
    if ($isunknown({pix_ready, desc_valid, desc_data, ahb_hrdata, ahb_hreadyout, ahb_hresp})) begin
      failed++;
      $display("SCAN outputs FAIL unknown bits after the flush");
    end
    else begin
      $display("SCAN outputs PASS known after the flush");
    end

    if (failed == 0) begin
      $display("SCAN PASS %0d of %0d checks", CHAINS + 1, CHAINS + 1);
      $finish;
    end
    else begin
      $display("SCAN FAIL %0d of %0d checks", failed, CHAINS + 1);
      $fatal(1, "scan flush failed");
    end
  end

endmodule
