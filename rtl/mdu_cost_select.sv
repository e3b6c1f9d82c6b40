// -----------------------------------------------------------------------------
// mdu_cost_select.sv : frame, top and bottom compare loops
// -----------------------------------------------------------------------------
module mdu_cost_select (
  input  logic        clk,
  input  logic        rst_n,

  // priced candidate stream
  input  logic        term_valid,
  input  logic        term_first,
  input  logic        term_last,
  input  logic        term_field,
  input  logic        term_polarity,
  input  logic [6:0]  term_dx,
  input  logic [5:0]  term_dy,
  input  logic [15:0] term_sad_sum,
  input  logic [15:0] term_sad_even,
  input  logic [15:0] term_sad_odd,
  input  logic [15:0] term_frame,
  input  logic [15:0] term_top,
  input  logic [15:0] term_bottom,

  // final bests, stable from final_valid until the next macroblock
  output logic        final_valid,
  output logic [15:0] best_frame_cost,
  output logic [6:0]  best_frame_dx,
  output logic [5:0]  best_frame_dy,
  output logic        best_frame_polarity,
  output logic [15:0] best_top_cost,
  output logic [6:0]  best_top_dx,
  output logic [5:0]  best_top_dy,
  output logic [15:0] best_bottom_cost,
  output logic [6:0]  best_bottom_dx,
  output logic [5:0]  best_bottom_dy
);

  // Cost with saturation to 16 bits
  function automatic logic [15:0] saturated_cost(input logic [15:0] sad,
                                                 input logic [15:0] term);
    logic [16:0] sum;
    sum = 17'(sad) + 17'(term);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // The compare takes the unsaturated sum in one carry chain beside the cost
  // adder. A saturated cost of 65535 never lies below a stored best, and
  // neither does an unsaturated sum above 65535, so the result is the same.
  function automatic logic below_best(input logic [15:0] sad,
                                      input logic [15:0] term,
                                      input logic [15:0] best);
    return 1'((18'(sad) + 18'(term) - 18'(best)) >> 17);
  endfunction

  logic replace_frame;
  logic replace_top;
  logic replace_bottom;

  assign replace_frame  = term_valid & (term_first |
                                        below_best(term_sad_sum, term_frame, best_frame_cost));
  assign replace_top    = term_valid & ~term_field &
                          (term_first | below_best(term_sad_even, term_top, best_top_cost));
  assign replace_bottom = term_valid & ~term_field &
                          (term_first | below_best(term_sad_odd, term_bottom, best_bottom_cost));

  // Frame loop, the field loop on field pictures
  always_ff @(posedge clk) begin
    if (replace_frame) begin
      best_frame_cost     <= saturated_cost(term_sad_sum, term_frame);
      best_frame_dx       <= term_dx;
      best_frame_dy       <= term_dy;
      best_frame_polarity <= term_polarity;
    end
  end

  // Top field loop
  always_ff @(posedge clk) begin
    if (replace_top) begin
      best_top_cost <= saturated_cost(term_sad_even, term_top);
      best_top_dx   <= term_dx;
      best_top_dy   <= term_dy;
    end
  end

  // Bottom field loop
  always_ff @(posedge clk) begin
    if (replace_bottom) begin
      best_bottom_cost <= saturated_cost(term_sad_odd, term_bottom);
      best_bottom_dx   <= term_dx;
      best_bottom_dy   <= term_dy;
    end
  end

  // Macroblock end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_valid <= 1'b0;
    end else begin
      final_valid <= term_valid & term_last;
    end
  end

endmodule
