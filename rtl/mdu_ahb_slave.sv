// -----------------------------------------------------------------------------
// mdu_ahb_slave.sv : AHB-Lite slave and software register file
// -----------------------------------------------------------------------------
module mdu_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // AHB-Lite, the size is not decoded
  input  logic        ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // software registers
  output logic        commit,
  output logic [15:0] software_lambda,
  output logic [1:0]  software_type,
  output logic [1:0]  software_refdist,
  output logic [6:0]  software_width,
  output logic [5:0]  software_height,

  // status from the crossing
  input  logic        status_busy,
  input  logic        status_taken,
  input  logic        status_need,
  input  logic        status_error,
  input  logic [7:0]  status_picture,

  // memory test control and status
  output logic        mbist_start,
  output logic [5:0]  mbist_banks,
  output logic        mbist_inject,
  output logic [2:0]  mbist_inject_bank,
  output logic [7:0]  mbist_inject_address,
  output logic [5:0]  mbist_inject_bit,
  input  logic        mbist_running,
  input  logic        mbist_done,
  input  logic        mbist_aborted,
  input  logic        mbist_refused,
  input  logic [5:0]  mbist_fail,
  input  logic [2:0]  mbist_first_bank,
  input  logic [7:0]  mbist_first_address
);

  // Word addresses
  localparam logic [5:0] ADDRESS_CTRL    = 6'h00;
  localparam logic [5:0] ADDRESS_LAMBDA  = 6'h01;
  localparam logic [5:0] ADDRESS_PICTURE = 6'h02;
  localparam logic [5:0] ADDRESS_SIZE    = 6'h03;
  localparam logic [5:0] ADDRESS_STATUS  = 6'h04;
  localparam logic [5:0] ADDRESS_MBIST   = 6'h06;
  localparam logic [5:0] ADDRESS_RESULT  = 6'h07;

  // ---------------------------------------------------------------------------
  // Address and data phases
  // ---------------------------------------------------------------------------

  // An address phase is taken at every edge out of reset with HREADY high.
  // The slave's own ready is low only while it holds the data phase, and
  // HREADY is then low too.
  logic       address_phase;
  logic       write_phase;
  logic       read_phase;
  logic [5:0] data_address;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_phase  <= 1'b0;
      read_phase   <= 1'b0;
      data_address <= 6'd0;
    end else begin
      write_phase <= address_phase & ahb_hwrite;
      read_phase  <= address_phase & ~ahb_hwrite;
      if (address_phase) begin
        data_address <= ahb_haddr[7:2];
      end
    end
  end

  // In reset the response is the first ERROR cycle. Unless the slave is
  // selected with HREADY high at the first edge out of reset, one cycle of
  // both high then closes it. Every later response is OKAY.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hreadyout <= 1'b0;
      ahb_hresp     <= 1'b1;
    end else begin
      ahb_hreadyout <= ~(address_phase & ~ahb_hwrite);
      ahb_hresp     <= ahb_hresp & ~ahb_hreadyout & ~(ahb_hsel & ahb_hready);
    end
  end

  // ---------------------------------------------------------------------------
  // Software registers
  // ---------------------------------------------------------------------------

  logic write_lambda;
  logic write_picture;
  logic write_size;
  logic write_mbist;
  logic lambda_clk;
  logic picture_clk;
  logic size_clk;
  logic mbist_clk;

  // The gates stay open during reset, so that a simulator that sees no
  // reset edge at time zero still clocks the registers into their reset state.
  assign write_lambda  = ~rst_n | (write_phase & (data_address == ADDRESS_LAMBDA));
  assign write_picture = ~rst_n | (write_phase & (data_address == ADDRESS_PICTURE));
  assign write_size    = ~rst_n | (write_phase & (data_address == ADDRESS_SIZE));
  assign write_mbist   = ~rst_n | (write_phase & (data_address == ADDRESS_MBIST));
  assign commit        = write_phase & (data_address == ADDRESS_CTRL) & ahb_hwdata[0];
  assign mbist_start   = write_phase & (data_address == ADDRESS_MBIST) & ahb_hwdata[0];

  mdu_clock_gate u_lambda_gate (
    .clk         (clk),
    .enable      (write_lambda),
    .test_enable (test_enable),
    .gated_clk   (lambda_clk)
  );

  mdu_clock_gate u_picture_gate (
    .clk         (clk),
    .enable      (write_picture),
    .test_enable (test_enable),
    .gated_clk   (picture_clk)
  );

  mdu_clock_gate u_size_gate (
    .clk         (clk),
    .enable      (write_size),
    .test_enable (test_enable),
    .gated_clk   (size_clk)
  );

  mdu_clock_gate u_mbist_gate (
    .clk         (clk),
    .enable      (write_mbist),
    .test_enable (test_enable),
    .gated_clk   (mbist_clk)
  );

  always_ff @(posedge lambda_clk or negedge rst_n) begin
    if (!rst_n) begin
      software_lambda <= 16'd0;
    end else begin
      software_lambda <= ahb_hwdata[15:0];
    end
  end

  always_ff @(posedge picture_clk or negedge rst_n) begin
    if (!rst_n) begin
      software_type    <= 2'd0;
      software_refdist <= 2'd0;
    end else begin
      software_type    <= ahb_hwdata[1:0];
      software_refdist <= ahb_hwdata[5:4];
    end
  end

  // reset value 45 by 36 macroblocks
  always_ff @(posedge size_clk or negedge rst_n) begin
    if (!rst_n) begin
      software_width  <= 7'd45;
      software_height <= 6'd36;
    end else begin
      software_width  <= ahb_hwdata[6:0];
      software_height <= ahb_hwdata[13:8];
    end
  end

  // every bank selected after reset
  always_ff @(posedge mbist_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_inject         <= 1'b0;
      mbist_inject_bank    <= 3'd0;
      mbist_banks          <= 6'h3f;
      mbist_inject_address <= 8'd0;
      mbist_inject_bit     <= 6'd0;
    end else begin
      mbist_inject         <= ahb_hwdata[1];
      mbist_inject_bank    <= ahb_hwdata[4:2];
      mbist_banks          <= ahb_hwdata[13:8];
      mbist_inject_address <= ahb_hwdata[23:16];
      mbist_inject_bit     <= ahb_hwdata[29:24];
    end
  end

  // ---------------------------------------------------------------------------
  // Read data, one wait state
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (data_address)
      ADDRESS_LAMBDA:  read_value = {16'd0, software_lambda};
      ADDRESS_PICTURE: read_value = {26'd0, software_refdist, 2'd0, software_type};
      ADDRESS_SIZE:    read_value = {18'd0, software_height, 1'b0, software_width};
      ADDRESS_STATUS:  read_value = {16'd0, status_picture, 4'd0, status_error, status_need,
                                     status_taken, status_busy};
      ADDRESS_MBIST:   read_value = {2'd0, mbist_inject_bit, mbist_inject_address, 2'd0, mbist_banks,
                                     3'd0, mbist_inject_bank, mbist_inject, 1'b0};
      ADDRESS_RESULT:  read_value = {mbist_first_address, 5'd0, mbist_first_bank, 2'd0, mbist_fail,
                                     4'd0, mbist_refused, mbist_aborted, mbist_done, mbist_running};
      default:         read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (read_phase) begin
      ahb_hrdata <= read_value;
    end
  end

endmodule
