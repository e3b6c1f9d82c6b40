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

  logic [7:0]  operand [8];
  logic [7:0]  waiting [8];
  logic        half_select;
  logic [7:0]  difference [8];
  logic [8:0]  pair_sum [4];
  logic        add_1;
  logic        lower_1;
  logic        odd_1;
  logic        unload_1;
  logic [10:0] row_sum;
  logic [3:0]  accumulate;
  logic        restart;
  logic [14:0] sum [4];
  logic [29:0] lower_slot;

  // The half alternates every cycle, so a local register follows it and the
  // broadcast net drives a single load.
  always_ff @(posedge clk) begin
    half_select <= ~half;
  end

  // row register
  // Lane j holds pass window pixels OFFSET + j (half 0) and OFFSET + j + 8
  // (half 1), both from byte (OFFSET + j) mod 8 of consecutive words. The two
  // bytes swap places every cycle, so the compared half is always in operand
  // and no select sits before the differences. A new byte goes where its half
  // will be in the next cycle, and replaces its predecessor after that one's
  // last use.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      logic       load;
      logic       load_half;
      logic [7:0] pixel;
      load      = (ref_index == 2'((OFFSET + lane) / 8)) | (ref_index == 2'((OFFSET + lane) / 8 + 1));
      load_half = (ref_index == 2'((OFFSET + lane) / 8 + 1));
      pixel     = ref_word[8 * ((OFFSET + lane) % 8) +: 8];
      if (load & (load_half != half_select)) begin
        operand[lane] <= pixel;
      end else begin
        operand[lane] <= waiting[lane];
      end
      if (load & (load_half == half_select)) begin
        waiting[lane] <= pixel;
      end else begin
        waiting[lane] <= operand[lane];
      end
    end
  end

  // absolute differences
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [7:0] current;
      current          = cur_word[8 * lane +: 8];
      difference[lane] = (operand[lane] > current) ? (operand[lane] - current) : (current - operand[lane]);
    end
  end

  // adder tree stage 1, with the accumulator of its sum
  always_ff @(posedge clk) begin
    lower_1 <= lower;
    odd_1   <= odd;
    for (int pair = 0; pair < 4; pair++) begin
      pair_sum[pair] <= {1'b0, difference[2 * pair]} + {1'b0, difference[2 * pair + 1]};
    end
  end

  // adder tree stage 2
  always_ff @(posedge clk) begin
    row_sum <= ({2'b0, pair_sum[0]} + {2'b0, pair_sum[1]}) + ({2'b0, pair_sum[2]} + {2'b0, pair_sum[3]});
  end

  // control along the tree, decoded for the accumulators one stage ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_1      <= 1'b0;
      unload_1   <= 1'b0;
      accumulate <= 4'd0;
      restart    <= 1'b0;
    end else begin
      add_1      <= add;
      unload_1   <= unload;
      accumulate <= {4{add_1}} & (4'd1 << {lower_1, odd_1});
      restart    <= unload_1;
    end
  end

  // accumulators: upper even, upper odd, lower even, lower odd
  // An unload hands the sums to the result chain and restarts them, and the
  // first add of the next pass can fall into the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        sum[index] <= 15'd0;
      end
    end else begin
      for (int index = 0; index < 4; index++) begin
        if (accumulate[index]) begin
          sum[index] <= (restart ? 15'd0 : sum[index]) + {4'b0, row_sum};
        end else if (restart) begin
          sum[index] <= 15'd0;
        end
      end
    end
  end

  // result chain: upper slot toward the centre, then lower slot
  always_ff @(posedge clk) begin
    if (restart) begin
      chain_out  <= {sum[1], sum[0]};
      lower_slot <= {sum[3], sum[2]};
    end else if (shift) begin
      chain_out  <= lower_slot;
      lower_slot <= chain_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((restart & shift) !== 1'b1);
    end
  end

endmodule
