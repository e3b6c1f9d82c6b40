// -----------------------------------------------------------------------------
// mdu_sad_engine.sv : one candidate engine with its row register
// -----------------------------------------------------------------------------
module mdu_sad_engine #(
  parameter int OFFSET = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // broadcast
  input  logic [63:0] ref_word,
  input  logic [1:0]  ref_index,
  input  logic [63:0] cur_word,
  input  logic        add,
  input  logic        half,
  input  logic        lower,
  input  logic        odd,
  input  logic        unload,

  // result chain
  input  logic        shift,
  input  logic [29:0] chain_in,
  output logic [29:0] chain_out
);

  logic [7:0]  row_pixel [16];
  logic        half_select;
  logic [7:0]  difference [8];
  logic [8:0]  pair_sum [4];
  logic        add_1;
  logic        lower_1;
  logic        odd_1;
  logic        unload_1;
  logic [10:0] row_sum;
  logic        add_2;
  logic        lower_2;
  logic        odd_2;
  logic        unload_2;
  logic [14:0] sum [4];
  logic [1:0]  target;
  logic [29:0] lower_slot;

  // row register
  // Pixel j of the engine is pass window pixel OFFSET + j. Each byte loads
  // from its fixed lane of the word that carries it, and keeps its value
  // until the same word of the next row, which is after its last use.
  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (ref_index == 2'((OFFSET + j) / 8)) begin
        row_pixel[j] <= ref_word[8 * ((OFFSET + j) % 8) +: 8];
      end
    end
  end

  // The half alternates every cycle, so a local register drives the 64
  // operand selects and the broadcast half only sets its phase.
  always_ff @(posedge clk) begin
    half_select <= ~half;
  end

  // absolute differences
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [7:0] reference;
      logic [7:0] current;
      reference = half_select ? row_pixel[lane + 8] : row_pixel[lane];
      current   = cur_word[8 * lane +: 8];
      difference[lane] = (reference > current) ? (reference - current) : (current - reference);
    end
  end

  // adder tree stage 1
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] <= {1'b0, difference[2 * pair]} + {1'b0, difference[2 * pair + 1]};
    end
  end

  // adder tree stage 2
  always_ff @(posedge clk) begin
    row_sum <= ({2'b0, pair_sum[0]} + {2'b0, pair_sum[1]}) + ({2'b0, pair_sum[2]} + {2'b0, pair_sum[3]});
  end

  // control along the tree
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_1    <= 1'b0;
      lower_1  <= 1'b0;
      odd_1    <= 1'b0;
      unload_1 <= 1'b0;
      add_2    <= 1'b0;
      lower_2  <= 1'b0;
      odd_2    <= 1'b0;
      unload_2 <= 1'b0;
    end else begin
      add_1    <= add;
      lower_1  <= lower;
      odd_1    <= odd;
      unload_1 <= unload;
      add_2    <= add_1;
      lower_2  <= lower_1;
      odd_2    <= odd_1;
      unload_2 <= unload_1;
    end
  end

  // accumulators: upper even, upper odd, lower even, lower odd
  // An unload hands the sums to the result chain and restarts them, and the
  // first add of the next pass can fall into the same cycle.
  assign target = {lower_2, odd_2};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        sum[index] <= 15'd0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (add_2 & (target == 2'(index))) begin
          sum[index] <= (unload_2 ? 15'd0 : sum[index]) + {4'b0, row_sum};
        end else if (unload_2) begin
          sum[index] <= 15'd0;
        end
      end
    end
  end

  // result chain: upper slot toward the centre, then lower slot
  always_ff @(posedge clk) begin
    if (unload_2) begin
      chain_out  <= {sum[1], sum[0]};
      lower_slot <= {sum[3], sum[2]};
    end else if (shift) begin
      chain_out  <= lower_slot;
      lower_slot <= chain_in;
    end
  end

  always_ff @(posedge clk) begin
    assert ((unload_2 & shift) !== 1'b1);
  end

endmodule
