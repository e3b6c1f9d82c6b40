// -----------------------------------------------------------------------------
// mdu_predictor.sv : hybrid median vector predictor with neighbour bank
// -----------------------------------------------------------------------------
module mdu_predictor (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // macroblock start
  input  logic              mb_start,
  input  logic [5:0]        mb_x,
  input  logic [5:0]        mb_y,
  input  logic              mb_set,

  // configuration sets
  input  logic [1:0]        cfg_type0,
  input  logic [1:0]        cfg_refdist0,
  input  logic [6:0]        cfg_width0,
  input  logic [5:0]        cfg_height0,
  input  logic [1:0]        cfg_type1,
  input  logic [1:0]        cfg_refdist1,
  input  logic [6:0]        cfg_width1,
  input  logic [5:0]        cfg_height1,

  // final winner
  input  logic              final_valid,
  input  logic [15:0]       best_frame_cost,
  input  logic [6:0]        best_frame_dx,
  input  logic [5:0]        best_frame_dy,
  input  logic              best_frame_polarity,
  input  logic [15:0]       best_top_cost,
  input  logic [6:0]        best_top_dx,
  input  logic [5:0]        best_top_dy,
  input  logic [15:0]       best_bottom_cost,
  input  logic [6:0]        best_bottom_dx,
  input  logic [5:0]        best_bottom_dy,

  // candidate stream start, for the ordering check
  input  logic              cand_valid,
  input  logic              cand_first,

  // predictor register: PF or PS, PT or PO, PB
  output logic signed [9:0] pred0_x,
  output logic signed [9:0] pred0_y,
  output logic signed [9:0] pred1_x,
  output logic signed [9:0] pred1_y,
  output logic signed [9:0] pred2_x,
  output logic signed [9:0] pred2_y,
  output logic              pred_opposite_dominant,
  output logic [2:0]        pred_latency,

  // memory test
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic              mbist_on,
  input  logic              mbist_access,
  input  logic              mbist_write,
  input  logic              mbist_value,
  input  logic              mbist_checker,
  input  logic [5:0]        mbist_address,
  input  logic              mbist_inject,
  input  logic [5:0]        mbist_inject_bit,
  output logic              mbist_fail
);

  // ---------------------------------------------------------------------------
  // Types and arithmetic
  // ---------------------------------------------------------------------------

  // Quarter-unit vector
  typedef struct packed {
    logic signed [9:0] x;
    logic signed [9:0] y;
  } vector_t;

  // Bank entry: the winner of one macroblock
  typedef struct packed {
    logic       field_coded;
    logic       polarity;
    logic [6:0] frame_dx;
    logic [5:0] frame_dy;
    logic [6:0] top_dx;
    logic [5:0] top_dy;
    logic [6:0] bottom_dx;
    logic [5:0] bottom_dy;
  } winner_t;

  // Neighbour as each predictor sees it: channel 0 feeds PF or PS, 1 PT or PO, 2 PB
  typedef struct packed {
    vector_t [2:0] channel;
    logic          opposite;
  } neighbour_t;

  function automatic logic signed [9:0] quarter(input logic [6:0] whole);
    return {whole[6], whole, 2'b00};
  endfunction

  // (4 v SCALE_OPP) >> 8, taken as (v SCALE_OPP) >> 6. Whole-unit vectors lie
  // within -24 to 23, so six bits carry v into the multiplier.
  function automatic logic signed [9:0] scale_opposite_by(input logic signed [5:0] value,
                                                          input logic [1:0]        refdist);
    logic [7:0]         factor;
    logic signed [15:0] product;
    case (refdist)
      2'd0:    factor = 8'd128;
      2'd1:    factor = 8'd192;
      2'd2:    factor = 8'd213;
      default: factor = 8'd224;
    endcase
    product = 16'(value) * $signed({8'd0, factor});
    return 10'(product >>> 6);
  endfunction

  // Same-field scaling of 4 v. The offset is folded into the far product as
  // 64 OFFSET with the sign of v.
  function automatic logic signed [9:0] scale_same_by(input logic signed [5:0] value,
                                                      input logic [1:0]        refdist,
                                                      input logic              vertical);
    logic [9:0]         near_factor;
    logic [7:0]         far_factor;
    logic [5:0]         zone;
    logic [5:0]         offset;
    logic signed [7:0]  quarter_value;
    logic signed [7:0]  zone_value;
    logic signed [15:0] offset_value;
    logic signed [15:0] near_product;
    logic signed [15:0] far_product;
    logic               inner;
    case (refdist)
      2'd0: begin
        near_factor = 10'd512;
        far_factor  = 8'd219;
        zone        = vertical ? 6'd8 : 6'd32;
        offset      = vertical ? 6'd10 : 6'd37;
      end
      2'd1: begin
        near_factor = 10'd341;
        far_factor  = 8'd236;
        zone        = vertical ? 6'd12 : 6'd48;
        offset      = vertical ? 6'd5 : 6'd20;
      end
      2'd2: begin
        near_factor = 10'd307;
        far_factor  = 8'd242;
        zone        = vertical ? 6'd13 : 6'd53;
        offset      = vertical ? 6'd4 : 6'd14;
      end
      default: begin
        near_factor = 10'd293;
        far_factor  = 8'd245;
        zone        = vertical ? 6'd14 : 6'd56;
        offset      = vertical ? 6'd3 : 6'd11;
      end
    endcase
    quarter_value = {value, 2'b00};
    zone_value    = $signed({2'd0, zone});
    inner         = (quarter_value < zone_value) && (quarter_value > -zone_value);
    offset_value  = $signed({4'd0, offset, 6'd0});
    near_product  = 16'(value) * $signed({6'd0, near_factor});
    far_product   = 16'(value) * $signed({8'd0, far_factor}) +
                    (value[5] ? -offset_value : offset_value);
    return inner ? 10'(near_product >>> 6) : 10'(far_product >>> 6);
  endfunction

  // Scaling tables, one row per reference distance and six-bit value. A
  // vector has only 64 values, so a table read is far shallower than the
  // products by constants that fill it.
  typedef logic signed [9:0] scale_table_t [256];

  function automatic scale_table_t opposite_table();
    scale_table_t table_rows;
    for (int index = 0; index < 256; index++) begin
      table_rows[index] = scale_opposite_by(6'(index), 2'(index >> 6));
    end
    return table_rows;
  endfunction

  function automatic scale_table_t same_table(input logic vertical);
    scale_table_t table_rows;
    for (int index = 0; index < 256; index++) begin
      table_rows[index] = scale_same_by(6'(index), 2'(index >> 6), vertical);
    end
    return table_rows;
  endfunction

  localparam scale_table_t OPPOSITE_TABLE = opposite_table();
  localparam scale_table_t SAME_X_TABLE   = same_table(1'b0);
  localparam scale_table_t SAME_Y_TABLE   = same_table(1'b1);

  // Winner as a neighbour of a macroblock of the given picture
  function automatic neighbour_t form_neighbour(input winner_t    entry,
                                                input logic       field_picture,
                                                input logic       current_bottom,
                                                input logic [1:0] refdist);
    neighbour_t         result;
    vector_t            frame_vector;
    vector_t            top_vector;
    vector_t            bottom_vector;
    vector_t            average_vector;
    vector_t            same_vector;
    vector_t            opposite_vector;
    logic signed [10:0] sum_x;
    logic signed [10:0] sum_y;
    logic               opposite;

    frame_vector.x  = quarter(entry.frame_dx);
    frame_vector.y  = quarter({entry.frame_dy[5], entry.frame_dy});
    top_vector.x    = quarter(entry.top_dx);
    top_vector.y    = quarter({entry.top_dy[5], entry.top_dy});
    bottom_vector.x = quarter(entry.bottom_dx);
    bottom_vector.y = quarter({entry.bottom_dy[5], entry.bottom_dy});

    // frame pictures: average of a field-coded neighbour
    sum_x            = 11'(top_vector.x) + 11'(bottom_vector.x) + 11'sd1;
    sum_y            = 11'(top_vector.y) + 11'(bottom_vector.y) + 11'sd1;
    average_vector.x = 10'(sum_x >>> 1);
    average_vector.y = 10'(sum_y >>> 1);

    // field pictures: scaling to the other polarity
    same_vector.x     = SAME_X_TABLE[{refdist, entry.frame_dx[5:0]}];
    same_vector.y     = SAME_Y_TABLE[{refdist, entry.frame_dy}];
    opposite_vector.x = OPPOSITE_TABLE[{refdist, entry.frame_dx[5:0]}];
    opposite_vector.y = OPPOSITE_TABLE[{refdist, entry.frame_dy}];
    opposite          = entry.polarity ^ current_bottom;

    if (field_picture) begin
      result.channel[0] = opposite ? same_vector : frame_vector;
      result.channel[1] = opposite ? frame_vector : opposite_vector;
      result.channel[2] = '0;
      result.opposite   = opposite;
    end else if (entry.field_coded) begin
      result.channel[0] = average_vector;
      result.channel[1] = top_vector;
      result.channel[2] = bottom_vector;
      result.opposite   = 1'b0;
    end else begin
      result.channel[0] = frame_vector;
      result.channel[1] = frame_vector;
      result.channel[2] = frame_vector;
      result.opposite   = 1'b0;
    end
    return result;
  endfunction

  // Hybrid distance |Px - Nx| + |Py - Ny|, with the sides of N known. The sum
  // is at most 2,046, so 11 bits hold it.
  function automatic logic [10:0] spread(input vector_t predictor,
                                         input vector_t neighbour,
                                         input logic    above_x,
                                         input logic    above_y);
    logic [10:0] distance_x;
    logic [10:0] distance_y;
    distance_x = above_x ? 11'(neighbour.x) - 11'(predictor.x) :
                           11'(predictor.x) - 11'(neighbour.x);
    distance_y = above_y ? 11'(neighbour.y) - 11'(predictor.y) :
                           11'(predictor.y) - 11'(neighbour.y);
    return distance_x + distance_y;
  endfunction

  // One component of the median and pullback, and which side of it A and C lie
  typedef struct packed {
    logic signed [9:0] value;
    logic              a_above;
    logic              c_above;
  } component_t;

  // Every compare of the median and of the pullback runs side by side on the
  // three inputs, and the median's picks then choose among them. Without the
  // row above, A and B are left out. Where A or C equals the result, either
  // side gives the same distance.
  function automatic component_t median_pull_back(input logic signed [9:0] a,
                                                  input logic signed [9:0] b,
                                                  input logic signed [9:0] c,
                                                  input logic signed [9:0] lower,
                                                  input logic signed [9:0] upper,
                                                  input logic              above);
    component_t result;
    logic       a_below_b;
    logic       a_below_c;
    logic       b_below_c;
    logic       a_below_lower;
    logic       b_below_lower;
    logic       c_below_lower;
    logic       a_above_upper;
    logic       b_above_upper;
    logic       c_above_upper;
    logic       pick_a;
    logic       pick_b;
    logic       pick_c;
    logic       below;
    logic       beyond;
    logic       take_lower;
    logic       take_upper;
    logic       take_a;
    logic       take_b;
    logic       take_c;

    a_below_b     = a < b;
    a_below_c     = a < c;
    b_below_c     = b < c;
    a_below_lower = a < lower;
    b_below_lower = b < lower;
    c_below_lower = c < lower;
    a_above_upper = a > upper;
    b_above_upper = b > upper;
    c_above_upper = c > upper;
    pick_a        = above & (a_below_b != a_below_c);
    pick_b        = above & (a_below_b == a_below_c) & (b_below_c == a_below_b);
    pick_c        = ~pick_a & ~pick_b;
    below         = (pick_a & a_below_lower) | (pick_b & b_below_lower) |
                    (pick_c & c_below_lower);
    beyond        = (pick_a & a_above_upper) | (pick_b & b_above_upper) |
                    (pick_c & c_above_upper);
    take_lower    = below;
    take_upper    = ~below & beyond;
    take_a        = ~below & ~beyond & pick_a;
    take_b        = ~below & ~beyond & pick_b;
    take_c        = ~below & ~beyond & pick_c;

    // one-hot choice
    result.value   = ({10{take_lower}} & lower) | ({10{take_upper}} & upper) |
                     ({10{take_a}} & a) | ({10{take_b}} & b) | ({10{take_c}} & c);
    result.a_above = (take_lower & ~a_below_lower) | (take_upper & a_above_upper) |
                     (take_b & ~a_below_b) | (take_c & ~a_below_c);
    result.c_above = (take_lower & ~c_below_lower) | (take_upper & c_above_upper) |
                     (take_a & a_below_c) | (take_b & b_below_c);
    return result;
  endfunction

  // Bounds outside the 10-bit range never act on a 10-bit predictor
  function automatic logic signed [9:0] saturate(input logic signed [14:0] value);
    if (value < -15'sd512) begin
      return -10'sd512;
    end
    if (value > 15'sd511) begin
      return 10'sd511;
    end
    return 10'(value);
  endfunction

  // ---------------------------------------------------------------------------
  // Macroblock start
  // ---------------------------------------------------------------------------

  // The predictor works once a macroblock. Each of its register groups
  // loads in one cycle of about 3,000 and has a clock gate of its own, opened
  // only by the group's load condition (all groups together: 0.3% of the
  // cycles of the bench's workload run).
  logic [5:0] current_x;
  logic [5:0] current_y;
  logic       current_set;
  logic [5:0] previous_x;
  logic [5:0] previous_y;
  logic [4:0] step;

  logic start_clk;

  mdu_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (mb_start),
    .test_enable (test_enable),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    current_x   <= mb_x;
    current_y   <= mb_y;
    current_set <= mb_set;
    previous_x  <= current_x;
    previous_y  <= current_y;
  end

  // step 0 reads A, step 1 reads B, steps 2 and 3 take them in, steps 3 and
  // 4 form them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 5'd0;
    end else begin
      step <= {step[3:0], mb_start};
    end
  end

  // Picture and position of the macroblock
  logic [1:0]        current_type;
  logic [1:0]        current_refdist;
  logic [6:0]        current_width;
  logic [5:0]        current_height;
  logic              field_picture;
  logic              current_bottom;
  logic [1:0]        refdist;
  logic              above_available;
  logic              left_position;
  logic [5:0]        b_column;
  logic [5:0]        b_address;
  logic              previous_above;
  logic              a_from_winner;
  logic              b_from_winner;
  logic signed [9:0] lower_x;
  logic signed [9:0] upper_x;
  logic signed [9:0] lower_y;
  logic signed [9:0] upper_y;
  logic              last_column;

  assign current_type    = current_set ? cfg_type1 : cfg_type0;
  assign current_refdist = current_set ? cfg_refdist1 : cfg_refdist0;
  assign current_width   = current_set ? cfg_width1 : cfg_width0;
  assign current_height  = current_set ? cfg_height1 : cfg_height0;
  assign last_column     = ({1'b0, current_x} + 7'd1) == current_width;
  assign b_column        = last_column ? current_x - 6'd1 : current_x + 6'd1;

  // The macroblock searched just before lies in the row above. Its winner is
  // written into the bank only in this macroblock's stage 1, after the reads,
  // so A or B at its position comes from the winner.
  assign previous_above  = (current_y != 6'd0) && ((previous_y + 6'd1) == current_y);

  logic position_clk;

  mdu_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (step[0]),
    .test_enable (test_enable),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    field_picture   <= current_type != 2'd0;
    current_bottom  <= current_type == 2'd2;
    refdist         <= current_refdist;
    above_available <= current_y != 6'd0;
    left_position   <= current_x != 6'd0;
    b_address       <= b_column;
    a_from_winner   <= previous_above && (previous_x == current_x);
    b_from_winner   <= previous_above && (previous_x == b_column);
    lower_x         <= saturate(-15'sd60 - $signed({3'd0, current_x, 6'd0}));
    upper_x         <= saturate($signed({2'd0, current_width, 6'd0}) -
                                $signed({3'd0, current_x, 6'd0}) - 15'sd4);
    lower_y         <= saturate(-15'sd60 - $signed({3'd0, current_y, 6'd0}));
    upper_y         <= saturate($signed({3'd0, current_height, 6'd0}) -
                                $signed({3'd0, current_y, 6'd0}) - 15'sd4);
  end

  // ---------------------------------------------------------------------------
  // Neighbour bank
  // ---------------------------------------------------------------------------

  // Reads happen only in steps 0 and 1. The winner write comes in stage 2,
  // which starts only after both reads, and the next macroblock starts only
  // after this one's first candidate, so the two never meet.
  logic        read_a;
  logic        read_b;
  logic        bank_write;
  logic [5:0]  bank_address;
  logic [63:0] bank_write_data;
  // bits 63 to 41 of the bank word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] bank_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  winner_t     winner_entry;

  assign read_a       = step[0] & (current_y != 6'd0);
  assign read_b       = step[1] & above_available;
  assign bank_address = bank_write ? previous_x : (read_a ? current_x : b_address);

  mdu_sram_64x64 u_neighbor_bank (
    .clk              (clk),
    .test_enable      (test_enable),
    .enable           (read_a | read_b | bank_write),
    .write            (bank_write),
    .address          (bank_address),
    .write_data       (bank_write_data),
    .read_data        (bank_read_data),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .mbist_on         (mbist_on),
    .mbist_access     (mbist_access),
    .mbist_write      (mbist_write),
    .mbist_value      (mbist_value),
    .mbist_checker    (mbist_checker),
    .mbist_address    (mbist_address),
    .mbist_inject     (mbist_inject),
    .mbist_inject_bit (mbist_inject_bit),
    .mbist_fail       (mbist_fail)
  );

  logic start;
  logic has_winner;

  // Row-above entries, A in step 2 and B in step 3
  // The bank's read register stands in the middle channel, across the macro
  // row from the predictor, so the entry crosses over to a register of its
  // own with no logic before the scaling.
  winner_t above_entry;

  logic above_entry_clk;

  mdu_clock_gate u_above_entry_gate (
    .clk         (clk),
    .enable      (step[2] | step[3]),
    .test_enable (test_enable),
    .gated_clk   (above_entry_clk)
  );

  always_ff @(posedge above_entry_clk) begin
    above_entry <= winner_t'(bank_read_data[$bits(winner_t)-1:0]);
  end

  // Row-above neighbours, formed while the macroblock is searched
  // B is formed in step 4, which can be the cycle of the start, because only
  // stage 2 reads it. When A or B is the macroblock searched just before, the
  // winner stands in for C and that neighbour is cleared at the start. In
  // column 0 this gives the same median and count as the neighbour set to the
  // winner and C to zero. Macroblocks come in raster order, so elsewhere a
  // stream error abandoned C, and the predictors are free.
  neighbour_t above_formed;
  neighbour_t neighbour_a;
  neighbour_t neighbour_b;

  assign above_formed = form_neighbour(above_entry, field_picture, current_bottom, refdist);

  logic winner_is_a;
  logic neighbour_a_clk;

  assign winner_is_a = start & a_from_winner & has_winner;

  mdu_clock_gate u_neighbour_a_gate (
    .clk         (clk),
    .enable      (step[3] | winner_is_a),
    .test_enable (test_enable),
    .gated_clk   (neighbour_a_clk)
  );

  always_ff @(posedge neighbour_a_clk) begin
    if (winner_is_a) begin
      neighbour_a <= '0;
    end else begin
      neighbour_a <= above_formed;
    end
  end

  logic winner_is_b;
  logic neighbour_b_clk;

  assign winner_is_b = start & b_from_winner & has_winner;

  mdu_clock_gate u_neighbour_b_gate (
    .clk         (clk),
    .enable      (step[4] | winner_is_b),
    .test_enable (test_enable),
    .gated_clk   (neighbour_b_clk)
  );

  always_ff @(posedge neighbour_b_clk) begin
    if (winner_is_b) begin
      neighbour_b <= '0;
    end else begin
      neighbour_b <= above_formed;
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------------------

  logic       mb_pending;
  logic       neighbours_ready;
  logic [1:0] open_count;
  logic       winner_seen;
  logic       stage1_valid;
  logic       stage2_valid;
  logic       stage3_valid;
  logic       stage1_winner;
  logic       stage2_winner;
  logic       stage3_winner;
  logic [2:0] elapsed;

  // The previous macroblock's winner is in when only this one is open
  assign start      = mb_pending & neighbours_ready & ((open_count == 2'd1) | final_valid);
  assign has_winner = winner_seen | final_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_pending       <= 1'b0;
      neighbours_ready <= 1'b0;
      open_count       <= 2'd0;
      winner_seen      <= 1'b0;
      stage1_valid     <= 1'b0;
      stage2_valid     <= 1'b0;
      stage3_valid     <= 1'b0;
      stage1_winner    <= 1'b0;
      stage2_winner    <= 1'b0;
      stage3_winner    <= 1'b0;
      elapsed          <= 3'd0;
    end else begin
      mb_pending       <= mb_start | (mb_pending & ~start);
      neighbours_ready <= step[3] | (neighbours_ready & ~start);
      open_count       <= open_count + 2'(mb_start) - 2'(final_valid);
      winner_seen      <= has_winner;
      stage1_valid     <= start;
      stage2_valid     <= stage1_valid;
      stage3_valid     <= stage2_valid;
      stage1_winner    <= start & has_winner;
      stage2_winner    <= stage1_winner;
      stage3_winner    <= stage2_winner;
      if (final_valid) begin
        elapsed <= 3'd1;
      end else if (elapsed != 3'd7) begin
        elapsed <= elapsed + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: decision and scaling of the winner
  // ---------------------------------------------------------------------------

  logic       winner_field_coded;
  neighbour_t neighbour_c;
  logic       stage1_field_coded;
  logic       left_available;

  assign winner_field_coded = (17'(best_top_cost) + 17'(best_bottom_cost)) <
                              17'(best_frame_cost);

  assign winner_entry.field_coded = winner_field_coded;
  assign winner_entry.polarity    = best_frame_polarity;
  assign winner_entry.frame_dx    = best_frame_dx;
  assign winner_entry.frame_dy    = best_frame_dy;
  assign winner_entry.top_dx      = best_top_dx;
  assign winner_entry.top_dy      = best_top_dy;
  assign winner_entry.bottom_dx   = best_bottom_dx;
  assign winner_entry.bottom_dy   = best_bottom_dy;

  logic stage1_clk;

  mdu_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    if ((left_position | a_from_winner | b_from_winner) & has_winner) begin
      neighbour_c <= form_neighbour(winner_entry, field_picture, current_bottom, refdist);
    end else begin
      neighbour_c <= '0;
    end
    left_available     <= left_position & has_winner;
    stage1_field_coded <= winner_field_coded;
  end

  // The bests hold until the next macroblock's first candidate, after the
  // predictor register, so the write takes them straight from cost_select.
  assign bank_write      = stage1_valid & stage1_winner;
  assign bank_write_data = {{(64 - $bits(winner_t)){1'b0}}, stage1_field_coded,
                            winner_entry[$bits(winner_t)-2:0]};

  // ---------------------------------------------------------------------------
  // Stage 2: median, dominance and pullback
  // ---------------------------------------------------------------------------

  vector_t [2:0] stage2_channel;
  logic [1:0]    stage2_a_above_x;
  logic [1:0]    stage2_a_above_y;
  logic [1:0]    stage2_c_above_x;
  logic [1:0]    stage2_c_above_y;
  logic          stage2_opposite_dominant;
  logic          opposite_dominant;
  component_t    component_x [3];
  component_t    component_y [3];

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      component_x[index] = median_pull_back(neighbour_a.channel[index].x,
                                            neighbour_b.channel[index].x,
                                            neighbour_c.channel[index].x,
                                            lower_x, upper_x, above_available);
      component_y[index] = median_pull_back(neighbour_a.channel[index].y,
                                            neighbour_b.channel[index].y,
                                            neighbour_c.channel[index].y,
                                            lower_y, upper_y, above_available);
    end
  end

  // The same field is dominant only when more available neighbours refer to
  // it than to the opposite field. In column 0 of a row below the first, one
  // of A, B and C is cleared, and the other two are the available ones.
  always_comb begin
    case ({above_available, left_position})
      2'b11:   opposite_dominant = (neighbour_a.opposite & neighbour_b.opposite) |
                                   (neighbour_a.opposite & neighbour_c.opposite) |
                                   (neighbour_b.opposite & neighbour_c.opposite);
      2'b10:   opposite_dominant = neighbour_a.opposite | neighbour_b.opposite |
                                   neighbour_c.opposite;
      2'b01:   opposite_dominant = neighbour_c.opposite;
      default: opposite_dominant = 1'b1;
    endcase
  end

  logic stage2_clk;

  mdu_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    for (int index = 0; index < 3; index++) begin
      stage2_channel[index].x <= component_x[index].value;
      stage2_channel[index].y <= component_y[index].value;
    end
    for (int index = 0; index < 2; index++) begin
      stage2_a_above_x[index] <= component_x[index].a_above;
      stage2_a_above_y[index] <= component_y[index].a_above;
      stage2_c_above_x[index] <= component_x[index].c_above;
      stage2_c_above_y[index] <= component_y[index].c_above;
    end
    stage2_opposite_dominant <= opposite_dominant;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: hybrid distances
  // ---------------------------------------------------------------------------

  vector_t [2:0] stage3_channel;
  logic          stage3_opposite_dominant;
  logic          stage3_hybrid;
  logic [10:0]   stage3_spread_a [2];
  logic [10:0]   stage3_spread_c [2];

  logic stage3_clk;

  mdu_clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid),
    .test_enable (test_enable),
    .gated_clk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_channel           <= stage2_channel;
    stage3_opposite_dominant <= stage2_opposite_dominant;
    stage3_hybrid            <= field_picture & above_available & left_available;
    for (int index = 0; index < 2; index++) begin
      stage3_spread_a[index] <= spread(stage2_channel[index], neighbour_a.channel[index],
                                       stage2_a_above_x[index], stage2_a_above_y[index]);
      stage3_spread_c[index] <= spread(stage2_channel[index], neighbour_c.channel[index],
                                       stage2_c_above_x[index], stage2_c_above_y[index]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 4: hybrid choice and predictor register
  // ---------------------------------------------------------------------------

  vector_t [2:0] predictor;

  logic predictor_clk;

  mdu_clock_gate u_predictor_gate (
    .clk         (clk),
    .enable      (stage3_valid),
    .test_enable (test_enable),
    .gated_clk   (predictor_clk)
  );

  always_ff @(posedge predictor_clk) begin
    for (int index = 0; index < 2; index++) begin
      if (stage3_hybrid &&
          ((stage3_spread_a[index] > 11'd32) || (stage3_spread_c[index] > 11'd32))) begin
        predictor[index] <= (stage3_spread_a[index] <= stage3_spread_c[index]) ?
                            neighbour_a.channel[index] : neighbour_c.channel[index];
      end else begin
        predictor[index] <= stage3_channel[index];
      end
    end
    predictor[2]           <= stage3_channel[2];
    pred_opposite_dominant <= stage3_opposite_dominant;
  end

  // Cycles from the final-best register to this load, 0 without a winner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_latency <= 3'd0;
    end else if (stage3_valid) begin
      if (!stage3_winner) begin
        pred_latency <= 3'd0;
      end else if (elapsed == 3'd7) begin
        pred_latency <= 3'd7;
      end else begin
        pred_latency <= elapsed + 3'd1;
      end
    end
  end

  assign pred0_x = predictor[0].x;
  assign pred0_y = predictor[0].y;
  assign pred1_x = predictor[1].x;
  assign pred1_y = predictor[1].y;
  assign pred2_x = predictor[2].x;
  assign pred2_y = predictor[2].y;

  // ---------------------------------------------------------------------------
  // Ordering checks
  // ---------------------------------------------------------------------------

  /* verilator lint_off SYNCASYNCNET */
  predictor_before_candidates : assert property (
    @(posedge clk) disable iff (!rst_n)
    cand_valid && cand_first |-> !mb_pending && !stage1_valid && !stage2_valid && !stage3_valid
  );

  one_macroblock_pending : assert property (
    @(posedge clk) disable iff (!rst_n)
    mb_start |-> !mb_pending
  );

  bank_read_or_write : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(bank_write && (read_a || read_b))
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
