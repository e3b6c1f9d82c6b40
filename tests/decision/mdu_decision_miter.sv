// -----------------------------------------------------------------------------
// mdu_decision_miter.sv : earlier and current decision unit at the pins
// -----------------------------------------------------------------------------
// Both units see the same inputs and must give the same desc_valid, desc_data
// and desc_done in every cycle, resets included. The clock gates are latches
// on a derived clock, so the check runs on the formal global clock and the
// core clock toggles at each of its steps.
module mdu_decision_miter (
  input  logic          rst_n,
  input  logic          mb_start,
  input  logic [5:0]    mb_x,
  input  logic [5:0]    mb_y,
  input  logic          mb_first,
  input  logic          mb_set,
  input  logic [1:0]    cfg_type0,
  input  logic [1:0]    cfg_type1,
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
  input  logic          desc_ready
);

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic first_step = 1'b1;

  always @($global_clock) begin
    clk        <= !clk;
    first_step <= 1'b0;
  end

  // The reset is released by a synchronizer, so it moves only on a falling
  // edge, never beside a rising one.
  always @($global_clock) begin
    if (first_step) begin
      assume (!rst_n);
    end else if (!$fell(clk)) begin
      assume ($stable(rst_n));
    end
  end

  // ---------------------------------------------------------------------------
  // Units under comparison
  // ---------------------------------------------------------------------------

  logic         reference_valid;
  logic [127:0] reference_data;
  logic         reference_done;
  logic         design_valid;
  logic [127:0] design_data;
  logic         design_done;

  mdu_decision_reference u_reference (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .mb_start            (mb_start),
    .mb_x                (mb_x),
    .mb_y                (mb_y),
    .mb_first            (mb_first),
    .mb_set              (mb_set),
    .cfg_type0           (cfg_type0),
    .cfg_type1           (cfg_type1),
    .final_valid         (final_valid),
    .best_frame_cost     (best_frame_cost),
    .best_frame_dx       (best_frame_dx),
    .best_frame_dy       (best_frame_dy),
    .best_frame_polarity (best_frame_polarity),
    .best_top_cost       (best_top_cost),
    .best_top_dx         (best_top_dx),
    .best_top_dy         (best_top_dy),
    .best_bottom_cost    (best_bottom_cost),
    .best_bottom_dx      (best_bottom_dx),
    .best_bottom_dy      (best_bottom_dy),
    .pred_latency        (pred_latency),
    .desc_valid          (reference_valid),
    .desc_ready          (desc_ready),
    .desc_data           (reference_data),
    .desc_done           (reference_done)
  );

  mdu_decision u_design (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .mb_start            (mb_start),
    .mb_x                (mb_x),
    .mb_y                (mb_y),
    .mb_first            (mb_first),
    .mb_set              (mb_set),
    .cfg_type0           (cfg_type0),
    .cfg_type1           (cfg_type1),
    .final_valid         (final_valid),
    .best_frame_cost     (best_frame_cost),
    .best_frame_dx       (best_frame_dx),
    .best_frame_dy       (best_frame_dy),
    .best_frame_polarity (best_frame_polarity),
    .best_top_cost       (best_top_cost),
    .best_top_dx         (best_top_dx),
    .best_top_dy         (best_top_dy),
    .best_bottom_cost    (best_bottom_cost),
    .best_bottom_dx      (best_bottom_dx),
    .best_bottom_dy      (best_bottom_dy),
    .pred_latency        (pred_latency),
    .desc_valid          (design_valid),
    .desc_ready          (desc_ready),
    .desc_data           (design_data),
    .desc_done           (design_done)
  );

  // ---------------------------------------------------------------------------
  // Producer
  // ---------------------------------------------------------------------------

  // Counts seen at the pins, as the capacity assertions of the earlier unit
  // count them
  logic [1:0] started_count;
  logic [1:0] held_count;
  logic       transfer;

  assign transfer = reference_valid & desc_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started_count <= 2'd0;
      held_count    <= 2'd0;
    end else begin
      started_count <= started_count + 2'(mb_start) - 2'(final_valid);
      held_count    <= held_count + 2'(final_valid) - 2'(transfer);
    end
  end

  // A macroblock ends only after it started, two wait at most, and a new
  // descriptor never meets three held ones unless one leaves.
  always_comb begin
    if (rst_n) begin
      assume (!(mb_start && !final_valid && started_count == 2'd2));
      assume (!(final_valid && started_count == 2'd0));
      assume (!(final_valid && !transfer && held_count == 2'd3));
    end
  end

  // ---------------------------------------------------------------------------
  // Pins
  // ---------------------------------------------------------------------------

  always_comb begin
    if (!first_step) begin
      assert (design_valid == reference_valid);
      assert (design_data == reference_data);
      assert (design_done == reference_done);
    end
  end

endmodule
