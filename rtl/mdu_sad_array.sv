// -----------------------------------------------------------------------------
// mdu_sad_array.sv : candidate engines and result chain
// -----------------------------------------------------------------------------
module mdu_sad_array #(
  parameter int ENGINES = 12
) (
  input  logic                     clk,            // engine clock
  input  logic                     free_clk,       // core clock ahead of the engine gate
  input  logic                     rst_n,
  input  logic                     test_enable,
  input  logic                     engine_enable,  // the engine gate's enable, for a check

  // broadcast
  input  logic [ENGINES-1:0][63:0] engine_ref_word,
  input  logic [ENGINES-1:0][1:0]  engine_ref_index,
  input  logic [ENGINES-1:0][63:0] engine_cur_word,
  input  logic [ENGINES-1:0]       engine_add,
  input  logic [ENGINES-1:0]       engine_half,
  input  logic [ENGINES-1:0]       engine_lower,
  input  logic [ENGINES-1:0]       engine_odd,
  input  logic [ENGINES-1:0]       engine_unload,

  // result chain token
  input  logic                     result_start,
  input  logic                     result_set,
  input  logic                     result_field,
  input  logic                     result_polarity,
  input  logic [6:0]               result_dx,
  input  logic [5:0]               result_dy,
  input  logic                     result_first,
  input  logic                     result_last,

  // candidate stream
  output logic                     cand_valid,
  output logic                     cand_first,
  output logic                     cand_last,
  output logic                     cand_set,
  output logic                     cand_field,
  output logic                     cand_polarity,
  output logic [6:0]               cand_dx,
  output logic [5:0]               cand_dy,
  output logic [15:0]              cand_sad_even,
  output logic [15:0]              cand_sad_odd
);

  localparam int WING = ENGINES / 2;
  localparam logic [4:0] LAST_CANDIDATE = 5'(2 * ENGINES - 1);

  // pass geometry of the search controller and the broadcast taps
  if ((ENGINES != 12) && (ENGINES != 16)) begin : g_engines_unsupported
    $error("mdu_sad_array: the pass geometry is written for ENGINES = 12 or 16");
  end

  logic [29:0] chain [ENGINES];
  logic [29:0] chain_end [ENGINES];
  logic        shift_west;
  logic        shift_east;

  logic        unloading;
  logic [4:0]  unload_count;
  logic        unload_east;
  logic        tag_set;
  logic        tag_field;
  logic        tag_polarity;
  logic [6:0]  tag_dx;
  logic [5:0]  tag_dy;
  logic        tag_first;
  logic        tag_last;

  // engines
  // Each wing's chain runs from its outermost engine toward the centre,
  // so every engine takes the upper slot of its outer neighbour.
  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    if ((engine == WING - 1) || (engine == ENGINES - 1)) begin : g_outermost
      assign chain_end[engine] = 30'd0;
    end else begin : g_inner
      assign chain_end[engine] = chain[engine + 1];
    end

    mdu_sad_engine #(
      .OFFSET (engine)
    ) u_engine (
      .clk           (clk),
      .free_clk      (free_clk),
      .rst_n         (rst_n),
      .test_enable   (test_enable),
      .engine_enable (engine_enable),
      .ref_word    (engine_ref_word[engine]),
      .ref_index   (engine_ref_index[engine]),
      .cur_word    (engine_cur_word[engine]),
      .add         (engine_add[engine]),
      .half        (engine_half[engine]),
      .lower       (engine_lower[engine]),
      .odd         (engine_odd[engine]),
      .unload      (engine_unload[engine]),
      .shift       ((engine < WING) ? shift_west : shift_east),
      .chain_in    (chain_end[engine]),
      .chain_out   (chain[engine])
    );
  end

  // unload sequence: west wing, then east wing, one candidate a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unloading    <= 1'b0;
      unload_count <= 5'd0;
    end else if (result_start) begin
      unloading    <= 1'b1;
      unload_count <= 5'd0;
    end else if (unloading) begin
      unloading    <= (unload_count != LAST_CANDIDATE);
      unload_count <= unload_count + 5'd1;
    end
  end

  // The pass's tag loads once a pass, behind a clock gate of its own.
  logic tag_clk;

  mdu_clock_gate u_tag_gate (
    .clk         (free_clk),
    .enable      (result_start),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_set      <= result_set;
    tag_field    <= result_field;
    tag_polarity <= result_polarity;
    tag_dx       <= result_dx;
    tag_dy       <= result_dy;
    tag_first    <= result_first;
    tag_last     <= result_last;
  end

  assign unload_east = (unload_count >= 5'(ENGINES));
  assign shift_west  = unloading & ~unload_east;
  assign shift_east  = unloading & unload_east;

  // head register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid    <= 1'b0;
      cand_first    <= 1'b0;
      cand_last     <= 1'b0;
    end else begin
      cand_valid    <= unloading;
      cand_first    <= unloading & tag_first & (unload_count == 5'd0);
      cand_last     <= unloading & tag_last & (unload_count == LAST_CANDIDATE);
    end
  end

  // The candidate's fields are read only while cand_valid is high, which
  // follows unloading by one cycle; their clock gate opens only while the
  // wings unload, in about a third of the cycles.
  logic cand_clk;

  mdu_clock_gate u_cand_gate (
    .clk         (free_clk),
    .enable      (unloading),
    .test_enable (test_enable),
    .gated_clk   (cand_clk)
  );

  always_ff @(posedge cand_clk) begin
    cand_set      <= tag_set;
    cand_field    <= tag_field;
    cand_polarity <= tag_polarity;
    cand_dx       <= tag_dx + {3'd0, unload_count[4:1]};
    cand_dy       <= tag_dy + {5'd0, unload_count[0]};
    if (unload_east) begin
      cand_sad_even[14:0] <= chain[WING][14:0];
      cand_sad_odd[14:0]  <= chain[WING][29:15];
    end else begin
      cand_sad_even[14:0] <= chain[0][14:0];
      cand_sad_odd[14:0]  <= chain[0][29:15];
    end
  end

  // The tag and candidate gates take the free clock, like the engines' sum
  // and chain gates, and must open only while the engine gate is open.
  always_ff @(posedge free_clk) begin
    if (rst_n) begin
      assert ((~engine_enable & (unloading | result_start)) !== 1'b1);
    end
  end

  // sums of 128 pixels of at most 255 stay below 32,768
  assign cand_sad_even[15] = 1'b0;
  assign cand_sad_odd[15]  = 1'b0;

endmodule
