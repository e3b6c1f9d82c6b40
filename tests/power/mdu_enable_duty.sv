// -----------------------------------------------------------------------------
// mdu_enable_duty.sv : how often each register group of the MDU loads
// -----------------------------------------------------------------------------
// A second top beside the bench. On every rising edge of the core clock it
// counts, for each register group, the cycles in which the group's enable is
// high, and prints the counts when the run ends. The enables are read
// through hierarchical names, so the bench and the design stay as they are.
// The table gives the share of cycles that a clock gate on the group would
// pass; the rest of the cycles are the ones it saves.
module mdu_enable_duty;

  localparam int ENGINES = 12;

  longint cycles;
  longint engine_clock;
  longint sum_load [4];
  longint chain_load;
  longint predictor_load;
  longint started_load;
  longint queue_load;
  longint output_load;
  longint distance_load;
  longint bits_load;
  longint term_load;
  longint best_frame_load;
  longint best_field_load;
  longint cur_step_load [4];
  longint ref_bank_read [4];
  longint cur_bank_read;
  longint neighbor_bank_read;

  logic [ENGINES-1:0] engine_sum_enable [4];
  logic [ENGINES-1:0] engine_chain_enable;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine
    for (genvar index = 0; index < 4; index++) begin : g_sum
      assign engine_sum_enable[index][engine] =
        mdu_tb.dut.u_sad_array.g_engine[engine].u_engine.accumulate[index] |
        mdu_tb.dut.u_sad_array.g_engine[engine].u_engine.restart;
    end
    assign engine_chain_enable[engine] =
      mdu_tb.dut.u_sad_array.g_engine[engine].u_engine.restart |
      mdu_tb.dut.u_sad_array.g_engine[engine].u_engine.shift;
  end

  initial begin
    cycles = 0;
    engine_clock = 0;
    chain_load = 0;
    predictor_load = 0;
    started_load = 0;
    queue_load = 0;
    output_load = 0;
    distance_load = 0;
    bits_load = 0;
    term_load = 0;
    best_frame_load = 0;
    best_field_load = 0;
    cur_bank_read = 0;
    neighbor_bank_read = 0;
    for (int index = 0; index < 4; index++) begin
      sum_load[index] = 0;
      cur_step_load[index] = 0;
      ref_bank_read[index] = 0;
    end
  end

  always @(posedge mdu_tb.dut.core_clk) begin
    if (mdu_tb.dut.core_rst_n === 1'b1) begin
      cycles++;
      engine_clock += (mdu_tb.dut.u_search_ctrl.engine_enable === 1'b1);
      for (int index = 0; index < 4; index++) begin
        // counted per engine, as a share of all engine cycles
        sum_load[index] += $countones(engine_sum_enable[index]);
        cur_step_load[index] += (mdu_tb.dut.u_cur_buffer.step === 2'(index));
      end
      chain_load += $countones(engine_chain_enable);
      predictor_load += (mdu_tb.dut.u_predictor.step[0] | mdu_tb.dut.u_predictor.step[1] |
                         mdu_tb.dut.u_predictor.step[2] | mdu_tb.dut.u_predictor.step[3] |
                         mdu_tb.dut.u_predictor.mb_start | mdu_tb.dut.u_predictor.start |
                         mdu_tb.dut.u_predictor.stage1_valid | mdu_tb.dut.u_predictor.stage2_valid |
                         mdu_tb.dut.u_predictor.stage3_valid) === 1'b1;
      started_load += (mdu_tb.dut.u_decision.mb_start === 1'b1);
      queue_load += (mdu_tb.dut.u_decision.queue_push === 1'b1);
      output_load += ((mdu_tb.dut.u_decision.load_queued | mdu_tb.dut.u_decision.load_assembled) === 1'b1);
      distance_load += (mdu_tb.dut.u_mv_cost.cand_valid === 1'b1);
      bits_load += (mdu_tb.dut.u_mv_cost.distance_valid === 1'b1);
      term_load += (mdu_tb.dut.u_mv_cost.bits_valid === 1'b1);
      best_frame_load += (mdu_tb.dut.u_cost_select.replace_frame === 1'b1);
      best_field_load += ((mdu_tb.dut.u_cost_select.replace_top | mdu_tb.dut.u_cost_select.replace_bottom) === 1'b1);
      ref_bank_read[0] += (mdu_tb.dut.u_ref_store.u_bank_top0.u_macro.A_REN === 1'b1);
      ref_bank_read[1] += (mdu_tb.dut.u_ref_store.u_bank_top1.u_macro.A_REN === 1'b1);
      ref_bank_read[2] += (mdu_tb.dut.u_ref_store.u_bank_bot0.u_macro.A_REN === 1'b1);
      ref_bank_read[3] += (mdu_tb.dut.u_ref_store.u_bank_bot1.u_macro.A_REN === 1'b1);
      cur_bank_read += (mdu_tb.dut.u_cur_buffer.u_bank.u_macro.A_REN === 1'b1);
      neighbor_bank_read += (mdu_tb.dut.u_predictor.u_neighbor_bank.u_macro.A_REN === 1'b1);
    end
  end

  function automatic void row(input string name, input longint count, input longint of);
    $display("DUTY %-28s %10d %10d %7.2f%%", name, count, of, 100.0 * count / (of == 0 ? 1 : of));
  endfunction

  final begin
    row("core_clk_cycles", cycles, cycles);
    row("engine_clock_gate", engine_clock, cycles);
    for (int index = 0; index < 4; index++) begin
      row($sformatf("engine_sum_%0d", index), sum_load[index], cycles * ENGINES);
    end
    row("engine_chain", chain_load, cycles * ENGINES);
    row("predictor_any_stage", predictor_load, cycles);
    row("decision_started", started_load, cycles);
    row("decision_queue", queue_load, cycles);
    row("decision_output", output_load, cycles);
    row("mv_cost_distance", distance_load, cycles);
    row("mv_cost_bits", bits_load, cycles);
    row("mv_cost_term", term_load, cycles);
    row("cost_select_frame", best_frame_load, cycles);
    row("cost_select_field", best_field_load, cycles);
    for (int index = 0; index < 4; index++) begin
      row($sformatf("cur_buffer_step_%0d", index), cur_step_load[index], cycles);
      row($sformatf("ref_bank_read_%0d", index), ref_bank_read[index], cycles);
    end
    row("cur_bank_read", cur_bank_read, cycles);
    row("neighbor_bank_read", neighbor_bank_read, cycles);
  end

endmodule
