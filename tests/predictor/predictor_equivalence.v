// -----------------------------------------------------------------------------
// predictor_equivalence.v : released and current predictor side by side
// -----------------------------------------------------------------------------
module predictor_equivalence (
  input wire              rst_n_next,
  input wire              test_enable_next,
  input wire              mb_start_next,
  input wire [5:0]        mb_x_next,
  input wire [5:0]        mb_y_next,
  input wire              mb_set_next,
  input wire [1:0]        cfg_type0_next,
  input wire [1:0]        cfg_refdist0_next,
  input wire [6:0]        cfg_width0_next,
  input wire [5:0]        cfg_height0_next,
  input wire [1:0]        cfg_type1_next,
  input wire [1:0]        cfg_refdist1_next,
  input wire [6:0]        cfg_width1_next,
  input wire [5:0]        cfg_height1_next,
  input wire              final_valid_next,
  input wire [15:0]       best_frame_cost_next,
  input wire [6:0]        best_frame_dx_next,
  input wire [5:0]        best_frame_dy_next,
  input wire              best_frame_polarity_next,
  input wire [15:0]       best_top_cost_next,
  input wire [6:0]        best_top_dx_next,
  input wire [5:0]        best_top_dy_next,
  input wire [15:0]       best_bottom_cost_next,
  input wire [6:0]        best_bottom_dx_next,
  input wire [5:0]        best_bottom_dy_next,
  input wire              cand_valid_next,
  input wire              cand_first_next
);

  // ---------------------------------------------------------------------------
  // Clock and inputs
  // ---------------------------------------------------------------------------

  // The clock toggles on every step of the solver. Inputs change only after
  // a rising edge, as they do behind the registers that drive them.
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  reg              rst_n = 1'b0;
  reg              test_enable;
  reg              mb_start;
  reg [5:0]        mb_x;
  reg [5:0]        mb_y;
  reg              mb_set;
  reg [1:0]        cfg_type0;
  reg [1:0]        cfg_refdist0;
  reg [6:0]        cfg_width0;
  reg [5:0]        cfg_height0;
  reg [1:0]        cfg_type1;
  reg [1:0]        cfg_refdist1;
  reg [6:0]        cfg_width1;
  reg [5:0]        cfg_height1;
  reg              final_valid;
  reg [15:0]       best_frame_cost;
  reg [6:0]        best_frame_dx;
  reg [5:0]        best_frame_dy;
  reg              best_frame_polarity;
  reg [15:0]       best_top_cost;
  reg [6:0]        best_top_dx;
  reg [5:0]        best_top_dy;
  reg [15:0]       best_bottom_cost;
  reg [6:0]        best_bottom_dx;
  reg [5:0]        best_bottom_dy;
  reg              cand_valid;
  reg              cand_first;

  always @(posedge clk) begin
    rst_n               <= rst_n_next;
    test_enable         <= test_enable_next;
    mb_start            <= mb_start_next;
    mb_x                <= mb_x_next;
    mb_y                <= mb_y_next;
    mb_set              <= mb_set_next;
    cfg_type0           <= cfg_type0_next;
    cfg_refdist0        <= cfg_refdist0_next;
    cfg_width0          <= cfg_width0_next;
    cfg_height0         <= cfg_height0_next;
    cfg_type1           <= cfg_type1_next;
    cfg_refdist1        <= cfg_refdist1_next;
    cfg_width1          <= cfg_width1_next;
    cfg_height1         <= cfg_height1_next;
    final_valid         <= final_valid_next;
    best_frame_cost     <= best_frame_cost_next;
    best_frame_dx       <= best_frame_dx_next;
    best_frame_dy       <= best_frame_dy_next;
    best_frame_polarity <= best_frame_polarity_next;
    best_top_cost       <= best_top_cost_next;
    best_top_dx         <= best_top_dx_next;
    best_top_dy         <= best_top_dy_next;
    best_bottom_cost    <= best_bottom_cost_next;
    best_bottom_dx      <= best_bottom_dx_next;
    best_bottom_dy      <= best_bottom_dy_next;
    cand_valid          <= cand_valid_next;
    cand_first          <= cand_first_next;
  end

  // Functional mode: the scan clock-gate bypass stays off
  always @(*) begin
    assume (!test_enable_next);
  end

  // A macroblock's candidates come after its start, and its winner after its
  // candidates, as the search and the cost selection give them. The first
  // macroblock after reset then has no winner before its predictor load.
  reg [1:0] open_count     = 2'd0;
  reg [1:0] searched_count = 2'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      open_count     <= 2'd0;
      searched_count <= 2'd0;
    end else begin
      open_count     <= open_count + mb_start - final_valid;
      searched_count <= searched_count + (cand_valid && cand_first) - final_valid;
    end
  end

  // Release 1.2 reads A and B from the bank also where one of them is the
  // macroblock searched just before, which the current predictor takes from
  // its winner (functional specification, section 4.1), and takes B from the
  // winner in column 0 of any picture two macroblocks wide. The proof leaves
  // out a macroblock that follows one in the row above, the only case where
  // a neighbour can be the one searched just before, and a width of 2; the
  // crossing bench and the locked bench cover them.
  reg       started = 1'b0;
  reg [5:0] started_y;

  always @(*) begin
    assume (cfg_width0_next != 7'd2 && cfg_width1_next != 7'd2);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (mb_start) begin
      started   <= 1'b1;
      started_y <= mb_y;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assume (!(cand_valid && cand_first) || (open_count != 2'd0));
      assume (!final_valid || (searched_count != 2'd0));
      assume (!(mb_start && started && (mb_y == started_y + 6'd1)));
    end
  end

  // ---------------------------------------------------------------------------
  // Both predictors
  // ---------------------------------------------------------------------------

  wire signed [9:0] reference_pred0_x;
  wire signed [9:0] reference_pred0_y;
  wire signed [9:0] reference_pred1_x;
  wire signed [9:0] reference_pred1_y;
  wire signed [9:0] reference_pred2_x;
  wire signed [9:0] reference_pred2_y;
  wire              reference_pred_opposite_dominant;
  wire [2:0]        reference_pred_latency;
  wire signed [9:0] design_pred0_x;
  wire signed [9:0] design_pred0_y;
  wire signed [9:0] design_pred1_x;
  wire signed [9:0] design_pred1_y;
  wire signed [9:0] design_pred2_x;
  wire signed [9:0] design_pred2_y;
  wire              design_pred_opposite_dominant;
  wire [2:0]        design_pred_latency;

  mdu_predictor_reference u_reference (
    .clk (clk), .rst_n (rst_n), .test_enable (test_enable),
    .mb_start (mb_start), .mb_x (mb_x), .mb_y (mb_y), .mb_set (mb_set),
    .cfg_type0 (cfg_type0), .cfg_refdist0 (cfg_refdist0), .cfg_width0 (cfg_width0),
    .cfg_height0 (cfg_height0), .cfg_type1 (cfg_type1), .cfg_refdist1 (cfg_refdist1),
    .cfg_width1 (cfg_width1), .cfg_height1 (cfg_height1),
    .final_valid (final_valid), .best_frame_cost (best_frame_cost),
    .best_frame_dx (best_frame_dx), .best_frame_dy (best_frame_dy),
    .best_frame_polarity (best_frame_polarity), .best_top_cost (best_top_cost),
    .best_top_dx (best_top_dx), .best_top_dy (best_top_dy),
    .best_bottom_cost (best_bottom_cost), .best_bottom_dx (best_bottom_dx),
    .best_bottom_dy (best_bottom_dy), .cand_valid (cand_valid), .cand_first (cand_first),
    .pred0_x (reference_pred0_x), .pred0_y (reference_pred0_y),
    .pred1_x (reference_pred1_x), .pred1_y (reference_pred1_y),
    .pred2_x (reference_pred2_x), .pred2_y (reference_pred2_y),
    .pred_opposite_dominant (reference_pred_opposite_dominant),
    .pred_latency (reference_pred_latency)
  );

  mdu_predictor u_design (
    .clk (clk), .rst_n (rst_n), .test_enable (test_enable),
    .mb_start (mb_start), .mb_x (mb_x), .mb_y (mb_y), .mb_set (mb_set),
    .cfg_type0 (cfg_type0), .cfg_refdist0 (cfg_refdist0), .cfg_width0 (cfg_width0),
    .cfg_height0 (cfg_height0), .cfg_type1 (cfg_type1), .cfg_refdist1 (cfg_refdist1),
    .cfg_width1 (cfg_width1), .cfg_height1 (cfg_height1),
    .final_valid (final_valid), .best_frame_cost (best_frame_cost),
    .best_frame_dx (best_frame_dx), .best_frame_dy (best_frame_dy),
    .best_frame_polarity (best_frame_polarity), .best_top_cost (best_top_cost),
    .best_top_dx (best_top_dx), .best_top_dy (best_top_dy),
    .best_bottom_cost (best_bottom_cost), .best_bottom_dx (best_bottom_dx),
    .best_bottom_dy (best_bottom_dy), .cand_valid (cand_valid), .cand_first (cand_first),
    .pred0_x (design_pred0_x), .pred0_y (design_pred0_y),
    .pred1_x (design_pred1_x), .pred1_y (design_pred1_y),
    .pred2_x (design_pred2_x), .pred2_y (design_pred2_y),
    .pred_opposite_dominant (design_pred_opposite_dominant),
    .pred_latency (design_pred_latency),
    // memory test idle: the bank wrapper with its BIST side idle is proven
    // equal to release 2.0's by the banks' own proof
    .test_mode (1'b0), .scan_en (1'b0), .mbist_on (1'b0), .mbist_access (1'b0),
    .mbist_write (1'b0), .mbist_value (1'b0), .mbist_checker (1'b0), .mbist_address (6'd0),
    .mbist_inject (1'b0), .mbist_inject_bit (6'd0), .mbist_fail ()
  );

  // ---------------------------------------------------------------------------
  // Every output equal in every step
  // ---------------------------------------------------------------------------

  always @(*) begin
    assert (design_pred0_x == reference_pred0_x);
    assert (design_pred0_y == reference_pred0_y);
    assert (design_pred1_x == reference_pred1_x);
    assert (design_pred1_y == reference_pred1_y);
    assert (design_pred2_x == reference_pred2_x);
    assert (design_pred2_y == reference_pred2_y);
    assert (design_pred_opposite_dominant == reference_pred_opposite_dominant);
    assert (design_pred_latency == reference_pred_latency);
  end

endmodule
