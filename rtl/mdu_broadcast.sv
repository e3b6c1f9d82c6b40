// -----------------------------------------------------------------------------
// mdu_broadcast.sv : pipelined reference and current word distribution
// -----------------------------------------------------------------------------
module mdu_broadcast #(
  parameter int ENGINES = 12
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // root
  input  logic [63:0]              ref_word,
  input  logic [1:0]               ref_index,
  input  logic [63:0]              cur_word,
  input  logic                     slot_add,
  input  logic                     slot_half,
  input  logic                     slot_lower,
  input  logic                     slot_odd,
  input  logic                     slot_unload,

  // engines
  output logic [ENGINES-1:0][63:0] engine_ref_word,
  output logic [ENGINES-1:0][1:0]  engine_ref_index,
  output logic [ENGINES-1:0][63:0] engine_cur_word,
  output logic [ENGINES-1:0]       engine_add,
  output logic [ENGINES-1:0]       engine_half,
  output logic [ENGINES-1:0]       engine_lower,
  output logic [ENGINES-1:0]       engine_odd,
  output logic [ENGINES-1:0]       engine_unload
);

  // Engines stand in two wings of ENGINES / 2, numbered outward from the
  // centre: west 0 to ENGINES / 2 - 1, east the others. Each wing is cut into
  // an inner and an outer segment of ENGINES / 4 engines with their own last
  // register, so no register drives more than half a wing.
  localparam int SEGMENT = ENGINES / 4;

  // slot control: add, half, lower, odd, unload
  logic [4:0]  slot_control;

  // reference path, two stages per wing
  logic [63:0] ref_west;
  logic [63:0] ref_east;
  logic [1:0]  index_west;
  logic [1:0]  index_east;
  logic [63:0] ref_segment [4];
  logic [1:0]  index_segment [4];

  // current path with the group delays
  // The row registers of engines 1 to 8 are complete after word 2 of a row
  // and those of engines 9 and up after word 3. Current words therefore
  // reach engines 0 to 8 three stages after the root and the others four
  // stages. Engine 0, complete after word 1, can take either delay. At 12
  // engines the east outer segment's register loads from the inner
  // segment's register, which is about 650 um away, and saves a register.
  logic [63:0] cur_west_1;
  logic [63:0] cur_west_2;
  logic [63:0] cur_west_inner;
  logic [63:0] cur_west_outer;
  logic [63:0] cur_east_1;
  logic [63:0] cur_east_2;
  logic [63:0] cur_east_inner;
  logic [63:0] cur_east_outer;
  logic [4:0]  control_west_1;
  logic [4:0]  control_west_2;
  logic [4:0]  control_west_inner;
  logic [4:0]  control_west_outer;
  logic [4:0]  control_east_1;
  logic [4:0]  control_east_2;
  logic [4:0]  control_east_inner;
  logic [4:0]  control_east_outer;

  logic [63:0] engine_cur [ENGINES];
  logic [4:0]  engine_control [ENGINES];

  assign slot_control = {slot_add, slot_half, slot_lower, slot_odd, slot_unload};

  // words and word indices
  always_ff @(posedge clk) begin
    ref_west         <= ref_word;
    ref_east         <= ref_word;
    ref_segment[0]   <= ref_west;
    ref_segment[1]   <= ref_west;
    ref_segment[2]   <= ref_east;
    ref_segment[3]   <= ref_east;
    index_west       <= ref_index;
    index_east       <= ref_index;
    index_segment[0] <= index_west;
    index_segment[1] <= index_west;
    index_segment[2] <= index_east;
    index_segment[3] <= index_east;

    cur_west_1       <= cur_word;
    cur_west_2       <= cur_west_1;
    cur_west_inner   <= cur_west_2;
    cur_west_outer   <= cur_west_2;
    cur_east_1       <= cur_word;
    cur_east_2       <= cur_east_1;
  end

  // slot control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_west_1     <= 5'd0;
      control_west_2     <= 5'd0;
      control_west_inner <= 5'd0;
      control_west_outer <= 5'd0;
      control_east_1     <= 5'd0;
      control_east_2     <= 5'd0;
    end else begin
      control_west_1     <= slot_control;
      control_west_2     <= control_west_1;
      control_west_inner <= control_west_2;
      control_west_outer <= control_west_2;
      control_east_1     <= slot_control;
      control_east_2     <= control_east_1;
    end
  end

  // east segments: engines 6 to 8 and 9 to 11, or 8 to 11 and 12 to 15
  if (ENGINES == 12) begin : g_east
    always_ff @(posedge clk) begin
      cur_east_inner <= cur_east_2;
      cur_east_outer <= cur_east_inner;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        control_east_inner <= 5'd0;
        control_east_outer <= 5'd0;
      end else begin
        control_east_inner <= control_east_2;
        control_east_outer <= control_east_inner;
      end
    end
  end else begin : g_east
    logic [63:0] cur_east_3;
    logic [4:0]  control_east_3;

    always_ff @(posedge clk) begin
      cur_east_3     <= cur_east_2;
      cur_east_inner <= cur_east_3;
      cur_east_outer <= cur_east_3;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        control_east_3     <= 5'd0;
        control_east_inner <= 5'd0;
        control_east_outer <= 5'd0;
      end else begin
        control_east_3     <= control_east_2;
        control_east_inner <= control_east_3;
        control_east_outer <= control_east_3;
      end
    end
  end

  // taps
  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (engine < SEGMENT) begin
        engine_cur[engine]     = cur_west_inner;
        engine_control[engine] = control_west_inner;
      end else if (engine < 2 * SEGMENT) begin
        engine_cur[engine]     = cur_west_outer;
        engine_control[engine] = control_west_outer;
      end else if (engine < 3 * SEGMENT) begin
        engine_cur[engine]     = cur_east_inner;
        engine_control[engine] = control_east_inner;
      end else begin
        engine_cur[engine]     = cur_east_outer;
        engine_control[engine] = control_east_outer;
      end
    end
  end

  always_comb begin
    for (int engine = 0; engine < ENGINES; engine++) begin
      engine_ref_word[engine]  = ref_segment[engine / SEGMENT];
      engine_ref_index[engine] = index_segment[engine / SEGMENT];
      engine_cur_word[engine]  = engine_cur[engine];
      engine_add[engine]       = engine_control[engine][4];
      engine_half[engine]      = engine_control[engine][3];
      engine_lower[engine]     = engine_control[engine][2];
      engine_odd[engine]       = engine_control[engine][1];
      engine_unload[engine]    = engine_control[engine][0];
    end
  end

endmodule
