// -----------------------------------------------------------------------------
// mdu_mv_cost.sv : vector bits and lambda terms per candidate
// -----------------------------------------------------------------------------
module mdu_mv_cost (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  // candidate stream
  input  logic               cand_valid,
  input  logic               cand_first,
  input  logic               cand_last,
  input  logic               cand_set,
  input  logic               cand_field,
  input  logic               cand_polarity,
  input  logic [6:0]         cand_dx,
  input  logic [5:0]         cand_dy,
  input  logic [15:0]        cand_sad_even,
  input  logic [15:0]        cand_sad_odd,

  // predictor register: PF or PS, PT or PO, PB
  input  logic signed [9:0]  pred0_x,
  input  logic signed [9:0]  pred0_y,
  input  logic signed [9:0]  pred1_x,
  input  logic signed [9:0]  pred1_y,
  input  logic signed [9:0]  pred2_x,
  input  logic signed [9:0]  pred2_y,
  input  logic               pred_opposite_dominant,

  // configuration sets
  input  logic [15:0]        cfg_lambda0,
  input  logic [1:0]         cfg_type0,
  input  logic [15:0]        cfg_lambda1,
  input  logic [1:0]         cfg_type1,

  // priced candidate stream
  output logic               term_valid,
  output logic               term_first,
  output logic               term_last,
  output logic               term_field,
  output logic               term_polarity,
  output logic [6:0]         term_dx,
  output logic [5:0]         term_dy,
  output logic [15:0]        term_sad_sum,
  output logic [15:0]        term_sad_even,
  output logic [15:0]        term_sad_odd,
  output logic [15:0]        term_frame,
  output logic [15:0]        term_top,
  output logic [15:0]        term_bottom
);

  // Distance of a quarter-unit component from its predictor
  function automatic logic [9:0] distance(input logic signed [9:0] value,
                                          input logic signed [9:0] predictor);
    logic signed [10:0] forward;
    logic [9:0]         backward;
    forward  = 11'(value) - 11'(predictor);
    backward = 10'(predictor) - 10'(value);
    return forward[10] ? backward : forward[9:0];
  endfunction

  // Bits of one component difference: 1 for zero, else 2 floor(log2) + 3
  function automatic logic [4:0] component_bits(input logic [9:0] magnitude);
    logic [4:0] bits;
    bits = 5'd1;
    for (int position = 0; position < 10; position++) begin
      if (magnitude[position]) begin
        bits = 5'(2 * position + 3);
      end
    end
    return bits;
  endfunction

  // Lambda term with the cost's saturation
  function automatic logic [15:0] lambda_term(input logic [15:0] lambda,
                                              input logic [5:0]  bits);
    logic [17:0] scaled;
    scaled = 18'((22'(lambda) * 22'(bits)) >> 4);
    return (scaled[17:16] != 2'b00) ? 16'hFFFF : scaled[15:0];
  endfunction

  // Stage 1: component distances
  logic               distance_valid;
  logic               distance_first;
  logic               distance_last;
  logic               distance_set;
  logic               distance_field;
  logic               distance_polarity;
  logic [6:0]         distance_dx;
  logic [5:0]         distance_dy;
  logic [15:0]        distance_sad_sum;
  logic [15:0]        distance_sad_even;
  logic [15:0]        distance_sad_odd;
  logic               distance_extra;
  logic [9:0]         distance_frame_x;
  logic [9:0]         distance_frame_y;
  logic [9:0]         distance_top_x;
  logic [9:0]         distance_top_y;
  logic [9:0]         distance_bottom_x;
  logic [9:0]         distance_bottom_y;

  logic               current_bottom;
  logic               reference_opposite;
  logic               use_opposite;
  logic signed [9:0]  quarter_dx;
  logic signed [9:0]  quarter_dy;
  logic signed [9:0]  first_predictor_x;
  logic signed [9:0]  first_predictor_y;

  assign current_bottom     = cand_set ? (cfg_type1 == 2'd2) : (cfg_type0 == 2'd2);
  assign reference_opposite = cand_polarity ^ current_bottom;
  assign use_opposite       = cand_field & reference_opposite;
  assign quarter_dx         = {{1{cand_dx[6]}}, cand_dx, 2'b00};
  assign quarter_dy         = {{2{cand_dy[5]}}, cand_dy, 2'b00};
  assign first_predictor_x  = use_opposite ? pred1_x : pred0_x;
  assign first_predictor_y  = use_opposite ? pred1_y : pred0_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_valid <= 1'b0;
    end else begin
      distance_valid <= cand_valid;
    end
  end

  // Each stage's registers are read only while the stage is valid, so each
  // stage has a clock gate opened by the valid bit in front of it: the
  // candidates flow in about a third of the cycles.
  logic distance_clk;

  mdu_clock_gate u_distance_gate (
    .clk         (clk),
    .enable      (cand_valid),
    .test_enable (test_enable),
    .gated_clk   (distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    distance_first    <= cand_first;
    distance_last     <= cand_last;
    distance_set      <= cand_set;
    distance_field    <= cand_field;
    distance_polarity <= cand_polarity;
    distance_dx       <= cand_dx;
    distance_dy       <= cand_dy;
    distance_sad_sum  <= cand_sad_even + cand_sad_odd;
    distance_sad_even <= cand_sad_even;
    distance_sad_odd  <= cand_sad_odd;
    distance_extra    <= cand_field & (reference_opposite ^ pred_opposite_dominant);
    distance_frame_x  <= distance(quarter_dx, first_predictor_x);
    distance_frame_y  <= distance(quarter_dy, first_predictor_y);
    distance_top_x    <= distance(quarter_dx, pred1_x);
    distance_top_y    <= distance(quarter_dy, pred1_y);
    distance_bottom_x <= distance(quarter_dx, pred2_x);
    distance_bottom_y <= distance(quarter_dy, pred2_y);
  end

  // Stage 2: vector bits
  logic               bits_valid;
  logic               bits_first;
  logic               bits_last;
  logic               bits_set;
  logic               bits_field;
  logic               bits_polarity;
  logic [6:0]         bits_dx;
  logic [5:0]         bits_dy;
  logic [15:0]        bits_sad_sum;
  logic [15:0]        bits_sad_even;
  logic [15:0]        bits_sad_odd;
  logic [5:0]         bits_frame;
  logic [5:0]         bits_top;
  logic [5:0]         bits_bottom;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bits_valid <= 1'b0;
    end else begin
      bits_valid <= distance_valid;
    end
  end

  logic bits_clk;

  mdu_clock_gate u_bits_gate (
    .clk         (clk),
    .enable      (distance_valid),
    .test_enable (test_enable),
    .gated_clk   (bits_clk)
  );

  always_ff @(posedge bits_clk) begin
    bits_first    <= distance_first;
    bits_last     <= distance_last;
    bits_set      <= distance_set;
    bits_field    <= distance_field;
    bits_polarity <= distance_polarity;
    bits_dx       <= distance_dx;
    bits_dy       <= distance_dy;
    bits_sad_sum  <= distance_sad_sum;
    bits_sad_even <= distance_sad_even;
    bits_sad_odd  <= distance_sad_odd;
    bits_frame    <= 6'(component_bits(distance_frame_x)) +
                     6'(component_bits(distance_frame_y)) + 6'(distance_extra);
    bits_top      <= 6'(component_bits(distance_top_x)) + 6'(component_bits(distance_top_y));
    bits_bottom   <= 6'(component_bits(distance_bottom_x)) +
                     6'(component_bits(distance_bottom_y));
  end

  // Stage 3: lambda terms
  logic [15:0] lambda;

  assign lambda = bits_set ? cfg_lambda1 : cfg_lambda0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= bits_valid;
    end
  end

  logic term_clk;

  mdu_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (bits_valid),
    .test_enable (test_enable),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_first    <= bits_first;
    term_last     <= bits_last;
    term_field    <= bits_field;
    term_polarity <= bits_polarity;
    term_dx       <= bits_dx;
    term_dy       <= bits_dy;
    term_sad_sum  <= bits_sad_sum;
    term_sad_even <= bits_sad_even;
    term_sad_odd  <= bits_sad_odd;
    term_frame    <= lambda_term(lambda, bits_frame);
    term_top      <= lambda_term(lambda, bits_top);
    term_bottom   <= lambda_term(lambda, bits_bottom);
  end

endmodule
