// -----------------------------------------------------------------------------
// mdu_cost_select.sv : frame, top and bottom compare loops
// -----------------------------------------------------------------------------
module mdu_cost_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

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

  // The bests can change only while a candidate is valid, in about a third
  // of the cycles, so they stand behind one clock gate opened by term_valid.
  // The replace conditions stay as the registers' enables: they come late in
  // the cycle, from the cost adders, and a clock gate's enable is due earlier.
  logic best_clk;

  mdu_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (test_enable),
    .gated_clk   (best_clk)
  );

  // Frame loop, the field loop on field pictures
  always_ff @(posedge best_clk) begin
    if (replace_frame) begin
      best_frame_cost     <= saturated_cost(term_sad_sum, term_frame);
      best_frame_dx       <= term_dx;
      best_frame_dy       <= term_dy;
      best_frame_polarity <= term_polarity;
    end
  end

  // Top field loop
  always_ff @(posedge best_clk) begin
    if (replace_top) begin
      best_top_cost <= saturated_cost(term_sad_even, term_top);
      best_top_dx   <= term_dx;
      best_top_dy   <= term_dy;
    end
  end

  // Bottom field loop
  always_ff @(posedge best_clk) begin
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
