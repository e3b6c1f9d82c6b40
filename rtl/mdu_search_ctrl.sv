// -----------------------------------------------------------------------------
// mdu_search_ctrl.sv : pass sequencer and search datapath control
// -----------------------------------------------------------------------------
module mdu_search_ctrl #(
  parameter int ENGINES = 12
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,

  // configuration
  // The picture size serves the predictor and the decision, not the search.
  input  logic       cfg_valid,
  input  logic [1:0] cfg_type0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0] cfg_width0,
  input  logic [5:0] cfg_height0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0] cfg_type1,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0] cfg_width1,
  input  logic [5:0] cfg_height1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic       cfg_index,
  output logic       cfg_take,
  output logic [7:0] cfg_take_picture,

  // macroblock start and credit
  output logic       mb_start,
  output logic [5:0] mb_x,
  output logic [5:0] mb_y,
  output logic       mb_first,
  output logic       mb_set,
  input  logic       desc_done,
  output logic       idle,

  // loader
  input  logic       next_valid,
  input  logic       next_set,
  input  logic [5:0] next_mb_x,
  input  logic [5:0] next_mb_y,
  input  logic       next_first,
  input  logic       next_picture,
  output logic       mb_take,
  output logic       set_release,
  output logic       cur_write_hold,

  // reference reads
  output logic       ref_read,
  output logic       ref_read_set,
  output logic       ref_read_polarity,
  output logic [7:0] ref_read_address,
  output logic [1:0] ref_read_index,
  output logic       ref_read_shift,

  // current reads
  output logic       cur_read,
  output logic [5:0] cur_read_address,
  output logic [1:0] cur_step,

  // engine control at the broadcast root
  output logic       slot_add,
  output logic       slot_half,
  output logic       slot_lower,
  output logic       slot_odd,
  output logic       slot_unload,

  // result chain token
  output logic       result_start,
  output logic       result_set,
  output logic       result_field,
  output logic       result_polarity,
  output logic [6:0] result_dx,
  output logic [5:0] result_dy,
  output logic       result_first,
  output logic       result_last,

  // engine clock and its enable
  output logic       engine_clk,
  output logic       engine_enable
);

  // The west wing's engines hand a pass's sums to the result chain 12
  // cycles after the pass's last slot leaves the sequencer, so the token
  // starts the chain 12 cycles after that slot.
  localparam int RESULT_DELAY = 11;

  // The engines keep their clock until the last candidate of a pass has
  // left the head register, 2 ENGINES + 13 cycles after the pass's last slot.
  localparam int ENGINE_TAIL = RESULT_DELAY + 2 * ENGINES + 4;

  // Four groups of 12 or three of 16 engines cover dx -24 to 23.
  localparam logic [1:0] LAST_GROUP = 2'(48 / ENGINES - 1);

  localparam logic [6:0] DX_FIRST  = -7'sd24;
  localparam logic [5:0] DY_FRAME  = -6'sd11;
  localparam logic [5:0] DY_FIELD  = -6'sd5;

  // pass state
  logic [1:0] word;
  logic [4:0] row;
  logic       pass_active;
  logic [1:0] dx_group;
  logic [3:0] dy_pair;
  logic       opposite;
  logic [3:0] last_dy_pair;
  logic       first_pass;
  logic       last_pass;
  logic       row_end;
  logic       start_macroblock;
  logic       next_pass;
  logic       pass_active_next;

  // macroblock and picture state
  logic       search_set;
  logic       picture_set;
  logic       picture_field;
  logic       picture_polarity;
  logic       picture_ready;
  logic [1:0] started_count;
  logic       credit;
  logic       take;
  logic [1:0] taken_type;
  logic [7:0] picture_number;

  // pass geometry
  logic [5:0] group_byte;
  logic [6:0] dx0;
  logic [5:0] dy0;
  logic       reference_polarity;
  logic [5:0] frame_row;
  logic [4:0] field_line;
  logic [4:0] bank_line;
  logic       bank_polarity;
  logic [2:0] bank_word;

  // slot control delay to the broadcast root
  logic [4:0] slot_control [6];
  logic       unload_next;

  // result token
  logic [3:0] result_timer;

  // engine clock
  logic [5:0] engine_tail;

  // pass position
  assign row_end      = pass_active & (row == 5'd16) & (word == 2'd3);
  assign last_dy_pair = picture_field ? 4'd4 : 4'd10;
  assign first_pass   = (dx_group == 2'd0) & (dy_pair == 4'd0) & ~opposite;
  assign last_pass    = (dx_group == LAST_GROUP) & (dy_pair == last_dy_pair) & (opposite | ~picture_field);

  // macroblock start at a pass boundary
  assign credit           = (started_count != 2'd2);
  assign start_macroblock = (word == 2'd3)
                          & (~pass_active | (row == 5'd16 & last_pass))
                          & next_valid & credit
                          & (picture_ready | ~next_picture);
  assign next_pass        = row_end & ~last_pass;
  assign pass_active_next = start_macroblock | next_pass | (pass_active & ~row_end);

  // A new picture takes its set three cycles before it starts, so the
  // configuration crossing can copy the set and flip cfg_index in between.
  assign take = (word == 2'd0)
              & (~pass_active | (row == 5'd16 & last_pass))
              & next_valid & next_picture & ~picture_ready
              & cfg_valid & credit;

  assign taken_type = cfg_index ? cfg_type1 : cfg_type0;

  // pass counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word        <= 2'd0;
      row         <= 5'd0;
      pass_active <= 1'b0;
      dx_group    <= 2'd0;
      dy_pair     <= 4'd0;
      opposite    <= 1'b0;
    end else begin
      word        <= word + 2'd1;
      pass_active <= pass_active_next;

      if (start_macroblock | row_end) begin
        row <= 5'd0;
      end else if (pass_active & (word == 2'd3)) begin
        row <= row + 5'd1;
      end

      if (start_macroblock) begin
        dx_group <= 2'd0;
        dy_pair  <= 4'd0;
        opposite <= 1'b0;
      end else if (next_pass) begin
        if (dx_group != LAST_GROUP) begin
          dx_group <= dx_group + 2'd1;
        end else begin
          dx_group <= 2'd0;
          if (dy_pair != last_dy_pair) begin
            dy_pair <= dy_pair + 4'd1;
          end else begin
            dy_pair  <= 4'd0;
            opposite <= 1'b1;
          end
        end
      end
    end
  end

  // macroblock and picture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_set       <= 1'b0;
      picture_set      <= 1'b0;
      picture_field    <= 1'b0;
      picture_polarity <= 1'b0;
      picture_ready    <= 1'b0;
      picture_number   <= 8'd0;
      cfg_take         <= 1'b0;
      cfg_take_picture <= 8'd0;
      started_count    <= 2'd0;
      mb_start         <= 1'b0;
      mb_take          <= 1'b0;
      mb_x             <= 6'd0;
      mb_y             <= 6'd0;
      mb_first         <= 1'b0;
      mb_set           <= 1'b0;
    end else begin
      cfg_take <= take;
      if (take) begin
        picture_ready    <= 1'b1;
        cfg_take_picture <= picture_number;
        picture_number   <= picture_number + 8'd1;
      end

      // type 3 is taken as a frame picture
      if (start_macroblock) begin
        search_set    <= next_set;
        picture_ready <= 1'b0;
        if (next_picture) begin
          picture_set      <= cfg_index;
          picture_field    <= (taken_type == 2'd1) | (taken_type == 2'd2);
          picture_polarity <= (taken_type == 2'd2);
        end
      end

      mb_start <= start_macroblock;
      mb_take  <= start_macroblock;
      if (start_macroblock) begin
        mb_x     <= next_mb_x;
        mb_y     <= next_mb_y;
        mb_first <= next_first;
        mb_set   <= next_picture ? cfg_index : picture_set;
      end

      if (start_macroblock & ~desc_done) begin
        started_count <= started_count + 2'd1;
      end else if (~start_macroblock & desc_done & (started_count != 2'd0)) begin
        started_count <= started_count - 2'd1;
      end
    end
  end

  // every started macroblock has left as a descriptor
  assign idle = (started_count == 2'd0) & ~pass_active;

  // pass geometry
  // A group's window starts at byte ENGINES x group of the 64-pixel window
  // line. At 12 engines groups 1 and 3 start four bytes into a bank word, and
  // the reference store shifts their words into place.
  assign group_byte = 6'(dx_group) * 6'(ENGINES);
  assign dx0        = DX_FIRST + {1'b0, group_byte};
  assign dy0        = (picture_field ? DY_FIELD : DY_FRAME) + {1'b0, dy_pair, 1'b0};

  // Frame row 16 + dy0 + row lies in polarity (row mod 2), field line row / 2.
  // A field pass reads window line 8 + dy0 + row of one polarity.
  assign reference_polarity = picture_polarity ^ opposite;
  assign frame_row          = 6'd5 + {1'b0, dy_pair, 1'b0} + {1'b0, row};
  assign field_line         = 5'd3 + {dy_pair, 1'b0} + row;
  assign bank_line          = picture_field ? field_line : frame_row[5:1];
  assign bank_polarity      = picture_field ? reference_polarity : frame_row[0];
  assign bank_word          = group_byte[5:3] + {1'b0, word};

  // bank and current reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_read          <= 1'b0;
      ref_read_set      <= 1'b0;
      ref_read_polarity <= 1'b0;
      ref_read_address  <= 8'd0;
      cur_read          <= 1'b0;
      cur_read_address  <= 6'd0;
      set_release       <= 1'b0;
    end else begin
      ref_read          <= pass_active;
      ref_read_set      <= search_set;
      ref_read_polarity <= bank_polarity;
      ref_read_address  <= {bank_line, bank_word};
      cur_read          <= pass_active & ~row[4] & word[1];
      cur_read_address  <= {search_set, row[3:0], word[0]};
      set_release       <= row_end & last_pass;
    end
  end

  // word index, shift and current step follow the free-running word count
  always_ff @(posedge clk) begin
    ref_read_index <= word;
    ref_read_shift <= group_byte[2];
    cur_step       <= word;
  end

  // Current reads fall in the cycles after words 2 and 3. A word that the
  // loader accepts in the next cycle is written one cycle later, which is a
  // read cycle when this cycle is word 1 or 2.
  assign cur_write_hold = pass_active & (word[0] ^ word[1]);

  // slot control, item = word of pass row = row
  // Upper candidates take current row r in items 0 and 1, lower candidates
  // row r - 1 in items 2 and 3. Rows -1 and 16 do not exist and add nothing.
  // Six stages bring each slot to the broadcast root together with the
  // current word of its item.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_next <= 1'b0;
      for (int stage = 0; stage < 6; stage++) begin
        slot_control[stage] <= 5'd0;
      end
    end else begin
      unload_next     <= row_end;
      slot_control[0] <= {pass_active & (word[1] ? (row != 5'd0) : (row != 5'd16)),
                          word[0],
                          word[1],
                          row[0] ^ word[1],
                          unload_next};
      for (int stage = 1; stage < 6; stage++) begin
        slot_control[stage] <= slot_control[stage - 1];
      end
    end
  end

  assign slot_add    = slot_control[5][4];
  assign slot_half   = slot_control[5][3];
  assign slot_lower  = slot_control[5][2];
  assign slot_odd    = slot_control[5][1];
  assign slot_unload = slot_control[5][0];

  // result token of the pass that ends
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_timer    <= 4'd0;
      result_start    <= 1'b0;
    end else begin
      if (row_end) begin
        result_timer <= 4'(RESULT_DELAY);
      end else if (result_timer != 4'd0) begin
        result_timer <= result_timer - 4'd1;
      end
      result_start <= (result_timer == 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (row_end) begin
      result_set      <= mb_set;
      result_field    <= picture_field;
      result_polarity <= picture_field & reference_polarity;
      result_dx       <= dx0;
      result_dy       <= dy0;
      result_first    <= first_pass;
      result_last     <= last_pass;
    end
  end

  // engine clock gate
  // The engine clock runs throughout a reset, so the engine registers are
  // reset also where the reset is already low when simulation starts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_tail   <= 6'd0;
      engine_enable <= 1'b1;
    end else begin
      if (pass_active_next) begin
        engine_tail <= 6'(ENGINE_TAIL);
      end else if (engine_tail != 6'd0) begin
        engine_tail <= engine_tail - 6'd1;
      end
      engine_enable <= pass_active_next | (engine_tail > 6'd1);
    end
  end

  mdu_clock_gate u_engine_clock_gate (
    .clk         (clk),
    .enable      (engine_enable),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

endmodule
