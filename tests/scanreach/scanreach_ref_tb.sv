// -----------------------------------------------------------------------------
// scanreach_ref_tb.sv : fault simulator's good machine against the netlist
// -----------------------------------------------------------------------------
// The netlist runs with the kit's cell models. Each pattern of the generated
// include is shifted in through the chains, captured with one pulse of
// core_clk and then one of fabric_clk, and shifted out while the next one
// goes in. The outputs are compared before each pulse and the chains at
// every shift cycle, with the values that the fault simulator predicts.
// scan_in changes a quarter period before each rising edge, so a
// falling-edge flip-flop at a chain's head takes it half a period later.
// SRAM read data are forced on their nets to the simulator's random values.
`timescale 1ns/1ps

module scanreach_ref_tb;

  localparam real PERIOD = 40.0;

  // Ports, named as the block's own
  logic         core_clk     = 1'b0;
  logic         fabric_clk   = 1'b0;
  logic         core_rst_n   = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic         scan_en      = 1'b1;
  logic         test_mode    = 1'b1;
  logic [7:0]   scan_in      = '0;
  logic         pix_valid    = 1'b0;
  logic [63:0]  pix_data     = '0;
  logic [1:0]   pix_kind     = '0;
  logic         pix_last     = 1'b0;
  logic         desc_ready   = 1'b0;
  logic         ahb_hsel     = 1'b0;
  logic [7:0]   ahb_haddr    = '0;
  logic [1:0]   ahb_htrans   = '0;
  logic         ahb_hwrite   = 1'b0;
  logic [2:0]   ahb_hsize    = 3'd2;
  logic [31:0]  ahb_hwdata   = '0;
  logic         ahb_hready   = 1'b1;
  wire          pix_ready;
  wire          desc_valid;
  wire  [127:0] desc_data;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [7:0]   scan_out;

  mdu u_dut (.*);

  `include "scanreach_ref.svh"

  int errors;
  int chain_errors;

  // One pulse of a clock, the other held low
  task automatic pulse(input bit fabric);
    #(PERIOD / 4.0);
    if (fabric) fabric_clk = 1'b1;
    else core_clk = 1'b1;
    #(PERIOD / 4.0);
    if (fabric) fabric_clk = 1'b0;
    else core_clk = 1'b0;
    #(PERIOD / 2.0);
  endtask

  // One shift cycle: compare the bit out, drive the bit in, pulse both
  task automatic shift(input int loading, input int unloading, input int cycle);
    for (int chain = 0; chain < SR_CHAINS; chain++) begin
      if (unloading >= 0 && sr_unload_care[chain][cycle] && scan_out[chain] !== sr_unload[unloading][chain][cycle]) begin
        chain_errors++;
        if (chain_errors <= 8) begin
          $display("SCANREACH-REF pattern %0d chain %0d shift %0d: scan_out %b, expected %b",
                   unloading, chain, cycle, scan_out[chain], sr_unload[unloading][chain][cycle]);
        end
      end
      scan_in[chain] = loading >= 0 ? sr_load[loading][chain][cycle] : 1'b0;
    end
    #(PERIOD / 4.0);
    core_clk = 1'b1;
    fabric_clk = 1'b1;
    #(PERIOD / 4.0);
    core_clk = 1'b0;
    fabric_clk = 1'b0;
    #(PERIOD / 2.0);
  endtask

  initial begin
    errors = 0;
    chain_errors = 0;
    #(PERIOD);
    for (int pattern = 0; pattern <= SR_PATTERNS; pattern++) begin

      // shift the next pattern in and the last one out
      scan_en = 1'b1;
      for (int cycle = 0; cycle < SR_SHIFTS; cycle++) begin
        shift(pattern < SR_PATTERNS ? pattern : -1, pattern - 1, cycle);
      end
      if (pattern == SR_PATTERNS) break;

      // capture
      scan_en = 1'b0;
      sr_apply(pattern);
      sr_force_macros(pattern);
      #(PERIOD / 2.0);
      sr_check_outputs(pattern, 0, errors);
      pulse(1'b0);
      sr_check_outputs(pattern, 1, errors);
      pulse(1'b1);
    end

    if (errors == 0 && chain_errors == 0) begin
      $display("SCANREACH-REF PASS %0d patterns, outputs and %0d chains equal", SR_PATTERNS, SR_CHAINS);
      $finish;
    end
    $display("SCANREACH-REF FAIL %0d output and %0d chain bits differ", errors, chain_errors);
    $fatal(1, "reference run failed");
  end

endmodule
