// -----------------------------------------------------------------------------
// mdu_decision.sv : frame or field decision and descriptor queue
// -----------------------------------------------------------------------------
module mdu_decision (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_enable,

  // macroblock start
  input  logic          mb_start,
  input  logic [5:0]    mb_x,
  input  logic [5:0]    mb_y,
  input  logic          mb_first,
  input  logic          mb_set,

  // configuration sets
  input  logic [1:0]    cfg_type0,
  input  logic [1:0]    cfg_type1,

  // final bests
  input  logic          final_valid,
  input  logic [15:0]   best_frame_cost,
  input  logic [6:0]    best_frame_dx,
  input  logic [5:0]    best_frame_dy,
  input  logic          best_frame_polarity,
  input  logic [15:0]   best_top_cost,
  input  logic [6:0]    best_top_dx,
  input  logic [5:0]    best_top_dy,
  input  logic [15:0]   best_bottom_cost,
  input  logic [6:0]    best_bottom_dx,
  input  logic [5:0]    best_bottom_dy,
  input  logic [2:0]    pred_latency,

  // descriptor port
  output logic          desc_valid,
  input  logic          desc_ready,
  output logic [127:0]  desc_data,
  output logic          desc_done,
  output logic          empty
);

  // Started macroblock
  typedef struct packed {
    logic [5:0] mb_x;
    logic [5:0] mb_y;
    logic       first;
    logic       set;
  } started_t;

  // Vector slot without its zero bits
  typedef struct packed {
    logic [15:0] cost;
    logic        polarity;
    logic [5:0]  dy;
    logic [6:0]  dx;
  } slot_t;

  // Descriptor without its zero bits. cost_ceiling (bit 46) is formed when
  // the descriptor is assembled and stored with it, so that it leaves through
  // the same registers as every other bit.
  typedef struct packed {
    slot_t      slot2;
    slot_t      slot1;
    logic       cost_ceiling;
    slot_t      slot0;
    logic       config_set;
    logic [2:0] pred_latency;
    logic       first;
    logic       field_coded;
    logic [1:0] picture_type;
    logic [5:0] mb_y;
    logic [5:0] mb_x;
  } descriptor_t;

  // ---------------------------------------------------------------------------
  // Started macroblocks, in order
  // ---------------------------------------------------------------------------

  // One macroblock drains while the next is searched, so two entries suffice
  started_t   started [2];
  logic       started_write;
  logic       started_read;
  logic [1:0] started_count;
  started_t   head;

  // Each entry loads once a macroblock, behind a clock gate of its own.
  for (genvar entry = 0; entry < 2; entry++) begin : g_started
    logic started_clk;

    mdu_clock_gate u_started_gate (
      .clk         (clk),
      .enable      (mb_start & (started_write == 1'(entry))),
      .test_enable (test_enable),
      .gated_clk   (started_clk)
    );

    started_t value;

    always_ff @(posedge started_clk) begin
      value <= '{mb_x: mb_x, mb_y: mb_y, first: mb_first, set: mb_set};
    end

    assign started[entry] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_write <= 1'b0;
      started_read  <= 1'b0;
      started_count <= 2'd0;
    end else begin
      started_write <= started_write ^ mb_start;
      started_read  <= started_read ^ final_valid;
      started_count <= started_count + 2'(mb_start) - 2'(final_valid);
    end
  end

  assign head = started[started_read];

  // ---------------------------------------------------------------------------
  // Decision and assembly
  // ---------------------------------------------------------------------------

  logic [1:0]  picture_type;
  logic        field_picture;
  logic        field_coded;
  logic [6:0]  bottom_dy_next;
  descriptor_t assembled;

  assign picture_type   = head.set ? cfg_type1 : cfg_type0;
  assign field_picture  = picture_type != 2'd0;
  assign field_coded    = ~field_picture &
                          ((17'(best_top_cost) + 17'(best_bottom_cost)) < 17'(best_frame_cost));
  assign bottom_dy_next = {best_bottom_dy[5], best_bottom_dy} + 7'd1;

  always_comb begin
    assembled.mb_x           = head.mb_x;
    assembled.mb_y           = head.mb_y;
    assembled.picture_type   = picture_type;
    assembled.field_coded    = field_coded;
    assembled.first          = head.first;
    assembled.pred_latency   = pred_latency;
    assembled.config_set     = head.set;
    assembled.slot0.dx       = best_frame_dx;
    assembled.slot0.dy       = best_frame_dy;
    assembled.slot0.polarity = field_picture & best_frame_polarity;
    assembled.slot0.cost     = best_frame_cost;
    assembled.cost_ceiling   = &best_frame_cost;

    // field vectors of the top and bottom loops
    if (field_picture) begin
      assembled.slot1 = '0;
      assembled.slot2 = '0;
    end else begin
      assembled.slot1.dx       = best_top_dx;
      assembled.slot1.dy       = {best_top_dy[5], best_top_dy[5:1]};
      assembled.slot1.polarity = best_top_dy[0];
      assembled.slot1.cost     = best_top_cost;
      assembled.slot2.dx       = best_bottom_dx;
      assembled.slot2.dy       = bottom_dy_next[6:1];
      assembled.slot2.polarity = bottom_dy_next[0];
      assembled.slot2.cost     = best_bottom_cost;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue of two and output registers
  // ---------------------------------------------------------------------------

  // Two output registers sit behind a 2:1 mux. The one that output_select
  // points at is presented. A descriptor always loads into the other one,
  // whenever it is free, so desc_ready reaches only the select, the valid
  // bits and desc_done, and never a register enable.

  descriptor_t queue [2];
  logic        queue_write;
  logic        queue_read;
  logic [1:0]  queue_count;
  logic        next_valid;
  logic        load;
  logic        load_queued;
  logic        load_assembled;
  logic        queue_push;
  logic        output_free;
  logic        advance;
  descriptor_t loaded;
  descriptor_t output_descriptor [2];

  assign load           = ~next_valid & ((queue_count != 2'd0) | final_valid);
  assign load_queued    = load & (queue_count != 2'd0);
  assign load_assembled = load & (queue_count == 2'd0);
  assign queue_push     = final_valid & ~load_assembled;
  assign loaded         = load_queued ? queue[queue_read] : assembled;

  // Each entry loads only when a descriptor waits for an output register,
  // behind a clock gate of its own.
  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    logic queue_clk;

    mdu_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_push & (queue_write == 1'(entry))),
      .test_enable (test_enable),
      .gated_clk   (queue_clk)
    );

    descriptor_t value;

    always_ff @(posedge queue_clk) begin
      value <= assembled;
    end

    assign queue[entry] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      queue_write <= queue_write ^ queue_push;
      queue_read  <= queue_read ^ load_queued;
      queue_count <= queue_count + 2'(queue_push) - 2'(load_queued);
    end
  end

  // Presented register and the one behind it
  // The select is kept in four equal copies, one per 32 bits of desc_data,
  // to avoid a buffer tree between the select and the output muxes.
  logic [3:0] output_select;

  assign output_free = ~desc_valid | desc_ready;
  assign advance     = output_free & (next_valid | load);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_select <= 4'b0000;
      desc_valid    <= 1'b0;
      next_valid    <= 1'b0;
    end else begin
      output_select <= output_select ^ {4{advance}};
      desc_valid    <= ~output_free | next_valid | load;
      next_valid    <= ~advance & (next_valid | load);
    end
  end

  // Each output register loads once a macroblock, behind a clock gate, which
  // stays open during reset so that a simulator that sees no reset edge at
  // time zero still clears the register.
  for (genvar entry = 0; entry < 2; entry++) begin : g_output
    logic output_clk;

    mdu_clock_gate u_output_gate (
      .clk         (clk),
      .enable      ((load & (output_select[0] != 1'(entry))) | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (output_clk)
    );

    descriptor_t value;

    always_ff @(posedge output_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= loaded;
      end
    end

    assign output_descriptor[entry] = value;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_done <= 1'b0;
    end else begin
      desc_done <= desc_valid & desc_ready;
    end
  end

  // Output mux
  logic [127:0] output_data [2];

  for (genvar entry = 0; entry < 2; entry++) begin : g_output_data
    descriptor_t value;

    assign value              = output_descriptor[entry];
    assign output_data[entry] = {value.slot2.cost, 2'b00, value.slot2.polarity,
                                 value.slot2.dy, value.slot2.dx,
                                 value.slot1.cost, 2'b00, value.slot1.polarity,
                                 value.slot1.dy, value.slot1.dx,
                                 value.slot0.cost, 1'b0, value.cost_ceiling,
                                 value.slot0.polarity,
                                 value.slot0.dy, value.slot0.dx,
                                 12'd0, value.config_set, value.pred_latency,
                                 value.first, value.field_coded,
                                 value.picture_type, value.mb_y,
                                 value.mb_x};
  end

  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_output_mux
    assign desc_data[32 * quarter +: 32] = output_select[quarter] ? output_data[1][32 * quarter +: 32]
                                                                   : output_data[0][32 * quarter +: 32];
  end

  assign empty = ~desc_valid & ~next_valid & (queue_count == 2'd0) & (started_count == 2'd0);

  // ---------------------------------------------------------------------------
  // Capacity checks
  // ---------------------------------------------------------------------------

  /* verilator lint_off SYNCASYNCNET */
  started_capacity : assert property (
    @(posedge clk) disable iff (!rst_n)
    mb_start && !final_valid |-> started_count != 2'd2
  );

  started_order : assert property (
    @(posedge clk) disable iff (!rst_n)
    final_valid |-> started_count != 2'd0
  );

  // At most three descriptors are held, as before, although the registers
  // could take four.
  descriptor_capacity : assert property (
    @(posedge clk) disable iff (!rst_n)
    final_valid && desc_valid && !desc_ready |-> 3'(next_valid) + 3'(queue_count) < 3'd2
  );

  queue_capacity : assert property (
    @(posedge clk) disable iff (!rst_n)
    queue_push && !load_queued |-> queue_count != 2'd2
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
