// -----------------------------------------------------------------------------
// mdu_config_cdc.sv : configuration and status handshakes between domains
// -----------------------------------------------------------------------------
module mdu_config_cdc (
  input  logic        test_enable,

  // fabric domain
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        commit,
  input  logic [15:0] software_lambda,
  input  logic [1:0]  software_type,
  input  logic [1:0]  software_refdist,
  input  logic [6:0]  software_width,
  input  logic [5:0]  software_height,
  output logic        status_busy,
  output logic        status_taken,
  output logic        status_need,
  output logic        status_error,
  output logic [7:0]  status_picture,

  // core domain
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_take,
  input  logic [7:0]  cfg_take_picture,
  input  logic        stream_error,
  output logic        cfg_valid,
  output logic        cfg_index,
  output logic [15:0] cfg_lambda0,
  output logic [1:0]  cfg_type0,
  output logic [1:0]  cfg_refdist0,
  output logic [6:0]  cfg_width0,
  output logic [5:0]  cfg_height0,
  output logic [15:0] cfg_lambda1,
  output logic [1:0]  cfg_type1,
  output logic [1:0]  cfg_refdist1,
  output logic [6:0]  cfg_width1,
  output logic [5:0]  cfg_height1
);

  typedef struct packed {
    logic [15:0] lambda;
    logic [1:0]  picture_type;
    logic [1:0]  refdist;
    logic [6:0]  width;
    logic [5:0]  height;
  } settings_t;

  typedef struct packed {
    logic       taken;
    logic [7:0] picture;
    logic       error;
  } status_t;

  // ---------------------------------------------------------------------------
  // Fabric side of the set handshake
  // ---------------------------------------------------------------------------

  logic      request;
  logic      acknowledge;
  logic      acknowledge_sync;
  logic      need;
  logic      need_sync;
  logic      commit_pending;
  logic      committed;
  logic      send;
  logic      load_holding;
  logic      holding_clk;
  settings_t holding;

  // The acknowledge is taken as high while its synchronizer leaves reset,
  // so a fabric reset never lets a new request overtake an old acknowledge.
  mdu_sync #(.RESET_VALUE(1'b1)) u_acknowledge_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  mdu_sync #(.RESET_VALUE(1'b0)) u_need_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (need),
    .sync_out (need_sync)
  );

  // A commit sends the registers; a need alone resends the last commit
  assign send         = ~request & ~acknowledge_sync & (commit_pending | (need_sync & committed));
  assign load_holding = send & commit_pending;
  assign status_busy  = commit_pending | request;
  assign status_need  = need_sync;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      request        <= 1'b0;
      commit_pending <= 1'b0;
      committed      <= 1'b0;
    end else begin
      request        <= send | (request & ~acknowledge_sync);
      commit_pending <= commit | (commit_pending & ~load_holding);
      committed      <= committed | load_holding;
    end
  end

  mdu_clock_gate u_holding_gate (
    .clk         (fabric_clk),
    .enable      (load_holding),
    .test_enable (test_enable),
    .gated_clk   (holding_clk)
  );

  // Holding registers have no reset, so a fabric reset keeps a set in flight.
  // Type 3 is sent as a frame picture.
  always_ff @(posedge holding_clk) begin
    holding.lambda       <= software_lambda;
    holding.picture_type <= (software_type == 2'd3) ? 2'd0 : software_type;
    holding.refdist      <= software_refdist;
    holding.width        <= software_width;
    holding.height       <= software_height;
  end

  // ---------------------------------------------------------------------------
  // Core side of the set handshake
  // ---------------------------------------------------------------------------

  logic      request_sync;
  logic      capture;
  logic      received_clk;
  logic      set0_clk;
  logic      set1_clk;
  settings_t received;
  settings_t set0;
  settings_t set1;

  mdu_sync #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  assign capture = request_sync & ~acknowledge;

  // The core asks for a set from its reset on, until one arrives
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      need        <= 1'b1;
      cfg_valid   <= 1'b0;
      cfg_index   <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      need        <= need & ~capture;
      cfg_valid   <= cfg_valid | capture;
      cfg_index   <= cfg_index ^ cfg_take;
    end
  end

  // The gates of banks with a reset stay open during reset, so that a
  // simulator that sees no reset edge at time zero still clears them.
  mdu_clock_gate u_received_gate (
    .clk         (core_clk),
    .enable      (capture | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (received_clk)
  );

  always_ff @(posedge received_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      received <= '0;
    end else begin
      received <= holding;
    end
  end

  // A take fills the set that is not current
  mdu_clock_gate u_set0_gate (
    .clk         (core_clk),
    .enable      ((cfg_take & cfg_index) | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (set0_clk)
  );

  mdu_clock_gate u_set1_gate (
    .clk         (core_clk),
    .enable      ((cfg_take & ~cfg_index) | ~core_rst_n),
    .test_enable (test_enable),
    .gated_clk   (set1_clk)
  );

  always_ff @(posedge set0_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      set0 <= '0;
    end else begin
      set0 <= received;
    end
  end

  always_ff @(posedge set1_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      set1 <= '0;
    end else begin
      set1 <= received;
    end
  end

  assign cfg_lambda0  = set0.lambda;
  assign cfg_type0    = set0.picture_type;
  assign cfg_refdist0 = set0.refdist;
  assign cfg_width0   = set0.width;
  assign cfg_height0  = set0.height;
  assign cfg_lambda1  = set1.lambda;
  assign cfg_type1    = set1.picture_type;
  assign cfg_refdist1 = set1.refdist;
  assign cfg_width1   = set1.width;
  assign cfg_height1  = set1.height;

  // ---------------------------------------------------------------------------
  // Core side of the status handshake
  // ---------------------------------------------------------------------------

  logic    status_request;
  logic    status_acknowledge;
  logic    status_acknowledge_sync;
  logic    take_unreported;
  logic    error_reported;
  logic    status_send;
  logic    status_holding_clk;
  logic [7:0] take_picture;
  status_t status_holding;

  mdu_sync #(.RESET_VALUE(1'b1)) u_status_acknowledge_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (status_acknowledge),
    .sync_out (status_acknowledge_sync)
  );

  // A take or a change of the error bit sends the status
  assign status_send = ~status_request & ~status_acknowledge_sync &
                       (take_unreported | (stream_error != error_reported));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      status_request  <= 1'b0;
      take_unreported <= 1'b0;
      take_picture    <= 8'd0;
      error_reported  <= 1'b0;
    end else begin
      status_request  <= status_send | (status_request & ~status_acknowledge_sync);
      take_unreported <= cfg_take | (take_unreported & ~status_send);
      if (cfg_take) begin
        take_picture <= cfg_take_picture;
      end
      if (status_send) begin
        error_reported <= stream_error;
      end
    end
  end

  mdu_clock_gate u_status_holding_gate (
    .clk         (core_clk),
    .enable      (status_send),
    .test_enable (test_enable),
    .gated_clk   (status_holding_clk)
  );

  // no reset, as on the set side
  always_ff @(posedge status_holding_clk) begin
    status_holding.taken   <= take_unreported;
    status_holding.picture <= take_picture;
    status_holding.error   <= stream_error;
  end

  // ---------------------------------------------------------------------------
  // Fabric side of the status handshake
  // ---------------------------------------------------------------------------

  logic status_request_sync;
  logic status_capture;

  mdu_sync #(.RESET_VALUE(1'b0)) u_status_request_sync (
    .clk      (fabric_clk),
    .rst_n    (fabric_rst_n),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  assign status_capture = status_request_sync & ~status_acknowledge;

  always_ff @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      status_acknowledge <= 1'b0;
      status_taken       <= 1'b0;
      status_picture     <= 8'd0;
      status_error       <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync;
      if (status_capture) begin
        status_taken <= status_taken | status_holding.taken;
        status_error <= status_holding.error;
        if (status_holding.taken) begin
          status_picture <= status_holding.picture;
        end
      end
    end
  end

endmodule
