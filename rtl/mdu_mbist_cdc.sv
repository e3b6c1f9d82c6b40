// -----------------------------------------------------------------------------
// mdu_mbist_cdc.sv : memory test request and result handshakes
// -----------------------------------------------------------------------------
module mdu_mbist_cdc (
  input  logic        test_enable,

  // fabric domain
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        start,
  input  logic [5:0]  software_banks,
  input  logic        software_inject,
  input  logic [2:0]  software_inject_bank,
  input  logic [7:0]  software_inject_address,
  input  logic [5:0]  software_inject_bit,
  output logic        status_running,
  output logic        status_done,
  output logic        status_aborted,
  output logic        status_refused,
  output logic [5:0]  status_fail,
  output logic [2:0]  status_first_bank,
  output logic [7:0]  status_first_address,

  // core domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        testing,
  input  logic        refuse,
  input  logic        finish,
  input  logic [5:0]  fail,
  input  logic [2:0]  first_bank,
  input  logic [7:0]  first_address,
  output logic        request,
  output logic [5:0]  banks,
  output logic        inject,
  output logic [2:0]  inject_bank,
  output logic [7:0]  inject_address,
  output logic [5:0]  inject_bit
);

  typedef struct packed {
    logic [5:0] banks;
    logic       inject;
    logic [2:0] inject_bank;
    logic [7:0] inject_address;
    logic [5:0] inject_bit;
  } test_t;

  typedef enum logic [1:0] {
    RESULT_DONE    = 2'd1,
    RESULT_REFUSED = 2'd2,
    RESULT_ABORTED = 2'd3
  } result_kind_t;

  typedef struct packed {
    result_kind_t kind;
    logic [5:0]   fail;
    logic [2:0]   first_bank;
    logic [7:0]   first_address;
  } result_t;

  // ---------------------------------------------------------------------------
  // Fabric side of the request handshake
  // ---------------------------------------------------------------------------

  logic    start_request;
  logic    start_acknowledge;
  logic    start_acknowledge_sync;
  logic    start_pending;
  logic    taken;
  logic    send;
  logic    accept;
  logic    start_holding_clk;
  test_t   start_holding;
  logic    result_request;
  logic    result_request_sync;
  logic    result_acknowledge;
  logic    result_capture;
  result_t result_holding;

  // The acknowledge is taken as high while its synchronizer leaves reset,
  // so a fabric reset never lets a new request overtake an old acknowledge.
  mdu_sync #(.RESET_VALUE(1'b1)) u_start_acknowledge_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (start_acknowledge),
    .sync_out (start_acknowledge_sync)
  );

  // taken: the core has acknowledged the running request
  assign accept = start & ~status_running;
  assign send   = start_pending & ~start_request & ~start_acknowledge_sync;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      start_request <= 1'b0;
      taken         <= 1'b0;
    end else begin
      start_request <= send | (start_request & ~start_acknowledge_sync);
      taken         <= ~accept & (taken | (start_request & start_acknowledge_sync));
    end
  end

  mdu_clock_gate u_start_holding_gate (
    .clk         (fabric_clk),
    .enable      (send),
    .test_enable (test_enable),
    .gated_clk   (start_holding_clk)
  );

  // no reset, so a fabric reset keeps a request in flight
  always_ff @(posedge start_holding_clk) begin
    start_holding.banks          <= software_banks;
    start_holding.inject         <= software_inject;
    start_holding.inject_bank    <= software_inject_bank;
    start_holding.inject_address <= software_inject_address;
    start_holding.inject_bit     <= software_inject_bit;
  end

  // ---------------------------------------------------------------------------
  // Fabric side of the result handshake and the status
  // ---------------------------------------------------------------------------

  mdu_sync #(.RESET_VALUE(1'b0)) u_result_request_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (result_request),
    .sync_out (result_request_sync)
  );

  assign result_capture = result_request_sync & ~result_acknowledge;

  // A start while running is refused here. After each of its resets the
  // core sends an aborted result, which ends a request that it had taken
  // before the reset; one that it has not taken yet waits for the core.
  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      result_acknowledge   <= 1'b0;
      start_pending        <= 1'b0;
      status_running       <= 1'b0;
      status_done          <= 1'b0;
      status_aborted       <= 1'b0;
      status_refused       <= 1'b0;
      status_fail          <= 6'd0;
      status_first_bank    <= 3'd0;
      status_first_address <= 8'd0;
    end else begin
      result_acknowledge <= result_request_sync;
      if (accept) begin
        start_pending        <= 1'b1;
        status_running       <= 1'b1;
        status_done          <= 1'b0;
        status_aborted       <= 1'b0;
        status_refused       <= 1'b0;
        status_fail          <= 6'd0;
        status_first_bank    <= 3'd0;
        status_first_address <= 8'd0;
      end else begin
        if (start) begin
          status_refused <= 1'b1;
        end
        if (send) begin
          start_pending <= 1'b0;
        end
        if (result_capture) begin
          case (result_holding.kind)
            RESULT_DONE: begin
              status_running       <= 1'b0;
              status_done          <= 1'b1;
              status_fail          <= result_holding.fail;
              status_first_bank    <= result_holding.first_bank;
              status_first_address <= result_holding.first_address;
            end
            RESULT_REFUSED: begin
              status_running <= 1'b0;
              status_refused <= 1'b1;
            end
            default: begin
              if (status_running & taken) begin
                status_running <= 1'b0;
                status_aborted <= 1'b1;
              end
            end
          endcase
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core side of the request handshake
  // ---------------------------------------------------------------------------

  logic  start_request_sync;
  logic  fresh;
  logic  stale;
  logic  stale_now;
  logic  armed;
  logic  abort_unsent;
  logic  received_clk;
  test_t received;

  // This synchronizer keeps running during a core reset, so the core knows
  // at its first edge out of reset whether the fabric's request is older.
  mdu_sync #(.RESET_VALUE(1'b0)) u_start_request_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .async_in (start_request),
    .sync_out (start_request_sync)
  );

  // A request that is high when the core leaves reset was made before the
  // reset: it is acknowledged and answered with the aborted result once it
  // has fallen. Any later request waits until that result, or the aborted
  // result of a reset without a request, has reached the fabric.
  assign stale_now = fresh ? start_request_sync : stale;
  assign request   = start_request_sync & armed & ~start_acknowledge;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      fresh             <= 1'b1;
      stale             <= 1'b0;
      start_acknowledge <= 1'b0;
      armed             <= 1'b0;
    end else begin
      fresh             <= 1'b0;
      stale             <= stale_now & start_request_sync;
      start_acknowledge <= start_request_sync & (armed | stale_now);
      armed             <= armed | (~abort_unsent & ~result_request & ~stale_now);
    end
  end

  // The gate stays open during reset, so that a simulator that sees no reset
  // edge at time zero still clears the set. A request during a test is
  // refused and does not replace the running test's set.
  mdu_clock_gate u_received_gate (
    .clk         (core_clk),
    .enable      ((request & ~testing) | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (received_clk)
  );

  always_ff @(posedge received_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      received <= '0;
    end else begin
      received <= start_holding;
    end
  end

  assign banks          = received.banks;
  assign inject         = received.inject;
  assign inject_bank    = received.inject_bank;
  assign inject_address = received.inject_address;
  assign inject_bit     = received.inject_bit;

  // ---------------------------------------------------------------------------
  // Core side of the result handshake
  // ---------------------------------------------------------------------------

  logic         result_acknowledge_sync;
  logic         refused_unsent;
  logic         done_unsent;
  logic         result_send;
  logic         result_holding_clk;
  result_kind_t result_kind;

  mdu_sync #(.RESET_VALUE(1'b1)) u_result_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (result_acknowledge),
    .sync_out (result_acknowledge_sync)
  );

  assign result_send = ~result_request & ~result_acknowledge_sync &
                       ((abort_unsent & ~stale_now) | refused_unsent | done_unsent);

  always_comb begin
    if (abort_unsent) begin
      result_kind = RESULT_ABORTED;
    end else if (refused_unsent) begin
      result_kind = RESULT_REFUSED;
    end else begin
      result_kind = RESULT_DONE;
    end
  end

  // Every core reset ends a running request, so an aborted result is sent
  // after each one.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_request <= 1'b0;
      abort_unsent   <= 1'b1;
      refused_unsent <= 1'b0;
      done_unsent    <= 1'b0;
    end else begin
      result_request <= result_send | (result_request & ~result_acknowledge_sync);
      abort_unsent   <= abort_unsent & ~result_send;
      refused_unsent <= refuse | (refused_unsent & ~(result_send & (result_kind == RESULT_REFUSED)));
      done_unsent    <= finish | (done_unsent & ~(result_send & (result_kind == RESULT_DONE)));
    end
  end

  mdu_clock_gate u_result_holding_gate (
    .clk         (core_clk),
    .enable      (result_send),
    .test_enable (test_enable),
    .gated_clk   (result_holding_clk)
  );

  // no reset, as on the request side
  always_ff @(posedge result_holding_clk) begin
    result_holding.kind          <= result_kind;
    result_holding.fail          <= fail;
    result_holding.first_bank    <= first_bank;
    result_holding.first_address <= first_address;
  end

endmodule
