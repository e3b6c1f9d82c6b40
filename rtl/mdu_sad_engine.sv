// -----------------------------------------------------------------------------
// mdu_sad_engine.sv : one candidate engine with its row register
// -----------------------------------------------------------------------------
module mdu_sad_engine #(
  parameter int OFFSET = 0
) (
  input  logic        clk,            // engine clock, behind the engine gate
  input  logic        free_clk,       // core clock ahead of the engine gate
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        engine_enable,  // the engine gate's enable, for a check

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
  // first add of the next pass can fall into the same cycle. Each sum has a
  // clock gate of its own, open only when it adds or restarts: a sum adds in
  // about a quarter of the engine's cycles (workload run of the bench), and
  // a clocked register that holds costs about as much as one that changes.
  logic [3:0] sum_clk;

  for (genvar index = 0; index < 4; index++) begin : g_sum
    // The gate stays open during reset, so that a simulator that sees no
    // reset edge at time zero still clears the sum.
    mdu_clock_gate u_sum_gate (
      .clk         (free_clk),
      .enable      (accumulate[index] | restart | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (sum_clk[index])
    );

    logic [14:0] accumulator;

    always_ff @(posedge sum_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        accumulator <= 15'd0;
      end else if (accumulate[index]) begin
        accumulator <= (restart ? 15'd0 : accumulator) + {4'b0, row_sum};
      end else begin
        accumulator <= 15'd0;
      end
    end

    assign sum[index] = accumulator;
  end

  // result chain: upper slot toward the centre, then lower slot
  // The chain moves in about a fifth of the engine's cycles: once when the
  // sums are handed over, and while the wing unloads. Its clock gate opens
  // only then.
  logic chain_clk;

  mdu_clock_gate u_chain_gate (
    .clk         (free_clk),
    .enable      (restart | shift),
    .test_enable (test_enable),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    if (restart) begin
      chain_out  <= {sum[1], sum[0]};
      lower_slot <= {sum[3], sum[2]};
    end else begin
      chain_out  <= lower_slot;
      lower_slot <= chain_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((restart & shift) !== 1'b1);
    end
  end

  // The gates of the sums and the chain take the free clock, so their
  // registers stand no deeper in the clock tree than the engine's others.
  // They must then open only while the engine gate is open, as they would
  // behind it. The engine gate stays open until the last candidate of a pass
  // has left the head register, by which time every such enable is low.
  always_ff @(posedge free_clk) begin
    if (rst_n) begin
      assert ((~engine_enable & (|accumulate | restart | shift)) !== 1'b1);
    end
  end

endmodule
