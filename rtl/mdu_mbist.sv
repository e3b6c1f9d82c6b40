// -----------------------------------------------------------------------------
// mdu_mbist.sv : March C- memory test controller of the six banks
// -----------------------------------------------------------------------------
module mdu_mbist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       test_enable,

  // request from the crossing
  input  logic       request,
  input  logic [5:0] banks,
  input  logic       inject,
  input  logic [2:0] inject_bank,
  input  logic [7:0] inject_address,
  input  logic [5:0] inject_bit,

  // core state
  input  logic       core_idle,
  output logic       ready_hold,
  output logic       restart,
  output logic       testing,

  // result to the crossing
  output logic       refuse,
  output logic       finish,
  output logic [5:0] fail,
  output logic [2:0] first_bank,
  output logic [7:0] first_address,

  // broadcast to the collars
  output logic       mbist_on,
  output logic [5:0] mbist_access,
  output logic       mbist_write,
  output logic       mbist_value,
  output logic       mbist_checker,
  output logic [7:0] mbist_address,
  output logic [5:0] mbist_inject,
  output logic [5:0] mbist_inject_bit,
  input  logic [5:0] mbist_fail
);

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // Every register here holds while no request, decision, test or drain is
  // in progress. The request comes from the crossing's second synchronizer
  // stage, so the gate's latch takes it in the low phase before the edge
  // at which deciding loads it.
  logic deciding;
  logic go;
  logic sequencing;
  logic [2:0] tail;
  logic gated_clk;

  mdu_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (request | deciding | testing | (tail != 3'd0)),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Start decision
  // ---------------------------------------------------------------------------

  // A request lowers pix_ready at the next edge and is decided one edge
  // later, on state that no longer changes with the pixel port.
  assign go         = deciding & core_idle & ~testing & (banks != 6'd0);
  assign refuse     = deciding & ~go;
  assign restart    = go;
  assign ready_hold = request | go | testing;
  assign finish     = (tail == 3'd5);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      deciding <= 1'b0;
    end else begin
      deciding <= request;
    end
  end

  // ---------------------------------------------------------------------------
  // March sequence
  // ---------------------------------------------------------------------------

  // Elements of each background: 0 w0, 1 up r0 w1, 2 up r1 w0,
  // 3 down r0 w1, 4 down r1 w0, 5 r0. One access a cycle.
  logic       background;
  logic [2:0] element;
  logic [7:0] address;
  logic       operation;
  logic       two_operations;
  logic       down;
  logic       last_operation;
  logic       last_address;
  logic       last_step;
  logic       step_write;
  logic       step_value;
  logic       next_down;

  assign two_operations = (element != 3'd0) & (element != 3'd5);
  assign down           = (element == 3'd3) | (element == 3'd4);
  assign next_down      = (element == 3'd2) | (element == 3'd3);
  assign last_operation = ~two_operations | operation;
  assign last_address   = down ? (address == 8'd0) : (address == 8'd255);
  assign last_step      = background & (element == 3'd5) & last_address;
  assign step_write     = (element == 3'd0) | (two_operations & operation);

  always_comb begin
    case (element)
      3'd1, 3'd3: step_value = operation;
      3'd2, 3'd4: step_value = ~operation;
      default:    step_value = 1'b0;
    endcase
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      sequencing <= 1'b0;
      background <= 1'b0;
      element    <= 3'd0;
      address    <= 8'd0;
      operation  <= 1'b0;
    end else if (go) begin
      sequencing <= 1'b1;
      background <= 1'b0;
      element    <= 3'd0;
      address    <= 8'd0;
      operation  <= 1'b0;
    end else if (sequencing) begin
      if (!last_operation) begin
        operation <= 1'b1;
      end else begin
        operation <= 1'b0;
        if (last_step) begin
          sequencing <= 1'b0;
        end else if (last_address) begin
          address <= next_down ? 8'd255 : 8'd0;
          if (element == 3'd5) begin
            element    <= 3'd0;
            background <= 1'b1;
          end else begin
            element <= element + 3'd1;
          end
        end else if (down) begin
          address <= address - 8'd1;
        end else begin
          address <= address + 8'd1;
        end
      end
    end
  end

  // End of the test
  // The last access reaches the macro two edges after the sequence ends and
  // its compare comes back three edges later. The port enable falls once the
  // macro's last access has passed.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail     <= 3'd0;
      testing  <= 1'b0;
      mbist_on <= 1'b0;
    end else begin
      if (sequencing & last_step) begin
        tail <= 3'd1;
      end else if (finish) begin
        tail <= 3'd0;
      end else if (tail != 3'd0) begin
        tail <= tail + 3'd1;
      end
      testing  <= go | (testing & ~finish);
      mbist_on <= go | (mbist_on & ~test_mode & (tail != 3'd2));
    end
  end

  // ---------------------------------------------------------------------------
  // Broadcast
  // ---------------------------------------------------------------------------

  // The 64-word banks take part only below address 64, so the up elements
  // visit them first and the down elements last. test_mode ends the
  // accesses for the rest of the test through mbist_on, and the collars
  // guard the pins, so a capture still sees the sequence reach the access
  // enables.
  logic [5:0] step_access;
  logic       inject_step;

  assign inject_step = inject & ~background & (element == 3'd1) & ~operation & (address == inject_address);

  always_comb begin
    for (int bank = 0; bank < 6; bank++) begin
      step_access[bank] = sequencing & mbist_on & banks[bank] &
                          ((bank < 4) | (address[7:6] == 2'd0));
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_access <= 6'd0;
      mbist_inject <= 6'd0;
    end else begin
      mbist_access <= step_access;
      for (int bank = 0; bank < 6; bank++) begin
        mbist_inject[bank] <= step_access[bank] & inject_step & (inject_bank == 3'(bank));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    mbist_write   <= step_write;
    mbist_value   <= step_value;
    mbist_checker <= background;
    mbist_address <= address;
  end

  assign mbist_inject_bit = inject_bit;

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  // A collar's fail flag comes four edges after the broadcast of its access
  logic [7:0] compare_address [4];

  always_ff @(posedge gated_clk) begin
    compare_address[0] <= mbist_address;
    for (int stage = 1; stage < 4; stage++) begin
      compare_address[stage] <= compare_address[stage - 1];
    end
  end

  logic [2:0] lowest_bank;

  always_comb begin
    lowest_bank = 3'd0;
    for (int bank = 5; bank >= 0; bank--) begin
      if (mbist_fail[bank]) begin
        lowest_bank = 3'(bank);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail          <= 6'd0;
      first_bank    <= 3'd0;
      first_address <= 8'd0;
    end else if (go) begin
      fail          <= 6'd0;
      first_bank    <= 3'd0;
      first_address <= 8'd0;
    end else if (testing) begin
      fail <= fail | mbist_fail;
      if ((fail == 6'd0) & (mbist_fail != 6'd0)) begin
        first_bank    <= lowest_bank;
        first_address <= compare_address[3];
      end
    end
  end

endmodule
