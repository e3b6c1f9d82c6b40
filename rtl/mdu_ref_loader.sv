// -----------------------------------------------------------------------------
// mdu_ref_loader.sv : pixel stream loader into banks and current buffer
// -----------------------------------------------------------------------------
module mdu_ref_loader (
  input  logic        clk,
  input  logic        rst_n,

  // pixel stream
  input  logic        pix_valid,
  output logic        pix_ready,
  input  logic [63:0] pix_data,
  input  logic [1:0]  pix_kind,
  input  logic        pix_last,

  // bank and current buffer writes
  output logic        bank_write,
  output logic        bank_write_set,
  output logic        bank_write_polarity,
  output logic [7:0]  bank_write_address,
  output logic        cur_write,
  output logic [5:0]  cur_write_address,
  output logic [63:0] write_data,

  // search handshake
  input  logic        cur_write_hold,
  output logic        next_valid,
  output logic        next_set,
  output logic [5:0]  next_mb_x,
  output logic [5:0]  next_mb_y,
  output logic        next_first,
  output logic        next_picture,
  input  logic        mb_take,
  input  logic        set_release,

  // memory test
  input  logic        ready_hold,
  input  logic        restart,
  output logic        idle,

  // status
  output logic        stream_error
);

  typedef enum logic [2:0] {
    WAIT_FIRST,
    DROP,
    HEADER,
    TOP,
    BOTTOM,
    CURRENT
  } load_state_t;

  logic        word_valid;
  logic [63:0] word_data;
  logic [1:0]  word_kind;
  logic        word_last;

  load_state_t state;
  load_state_t state_next;
  logic [7:0]  count;
  logic [7:0]  count_next;
  logic        load_set;
  logic        start_set;
  logic [1:0]  loaded_count;
  logic [1:0]  full_count;
  logic [1:0]  full_count_next;

  logic [5:0]  header_x [2];
  logic [5:0]  header_y [2];
  logic        header_first [2];
  logic        header_picture [2];
  logic        picture_pending;
  logic        first_header;

  logic        is_header;
  logic        is_data;
  logic        in_group;
  logic        group_end;
  logic [1:0]  group_kind;
  logic        header_accept;
  logic        header_error;
  logic        data_error;
  logic        mb_complete;
  logic        block_full;
  logic        block_last;
  logic        block_current;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= pix_valid & pix_ready;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= pix_data;
    word_kind <= pix_kind;
    word_last <= pix_last;
  end

  // word classification
  assign is_header = word_valid & (word_kind == 2'd3);
  assign is_data   = word_valid & (word_kind != 2'd3);
  assign in_group  = (state == TOP) | (state == BOTTOM) | (state == CURRENT);
  assign group_end = (state == CURRENT) ? (count == 8'd31) : (count == 8'd255);

  always_comb begin
    case (state)
      TOP:     group_kind = 2'd0;
      BOTTOM:  group_kind = 2'd1;
      default: group_kind = 2'd2;
    endcase
  end

  // a header with pix_last set is itself a sequence error and is dropped
  assign header_accept = is_header & ~word_last & ((state != WAIT_FIRST) | word_data[16]);
  assign header_error  = is_header & (in_group | word_last) & (state != WAIT_FIRST);
  assign data_error    = is_data & ((state == HEADER) | (in_group & ((word_last != group_end) | (word_kind != group_kind))));
  assign mb_complete   = is_data & (state == CURRENT) & group_end & ~data_error;

  // sequence
  always_comb begin
    state_next = state;
    count_next = count;
    if (header_accept) begin
      state_next = TOP;
      count_next = 8'd0;
    end else if (is_header & (state != WAIT_FIRST)) begin
      state_next = DROP;
    end else if (data_error) begin
      state_next = DROP;
    end else if (is_data & in_group) begin
      count_next = count + 8'd1;
      if (group_end) begin
        count_next = 8'd0;
        case (state)
          TOP:     state_next = BOTTOM;
          BOTTOM:  state_next = CURRENT;
          default: state_next = HEADER;
        endcase
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_FIRST;
      count <= 8'd0;
    end else if (restart) begin
      state <= WAIT_FIRST;
      count <= 8'd0;
    end else begin
      state <= state_next;
      count <= count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_error <= 1'b0;
    end else if (header_error | data_error) begin
      stream_error <= 1'b1;
    end
  end

  // headers of the loaded macroblocks
  always_ff @(posedge clk) begin
    if (header_accept) begin
      header_x[load_set]     <= word_data[5:0];
      header_y[load_set]     <= word_data[13:8];
      header_first[load_set] <= word_data[16];
    end
    if (mb_complete) begin
      header_picture[load_set] <= picture_pending;
    end
  end

  // A header with first set starts a picture also when a stream error
  // abandons its macroblock: the start waits for the next macroblock loaded
  // whole. Headers dropped while waiting for the first one start none.
  assign first_header = is_header & word_data[16] & ((state != WAIT_FIRST) | ~word_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_pending <= 1'b0;
    end else if (restart | mb_complete) begin
      picture_pending <= 1'b0;
    end else if (first_header) begin
      picture_pending <= 1'b1;
    end
  end

  // bank set occupancy
  assign full_count_next = full_count + {1'b0, mb_complete} - {1'b0, set_release};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_set     <= 1'b0;
      start_set    <= 1'b0;
      loaded_count <= 2'd0;
      full_count   <= 2'd0;
    end else begin
      if (mb_complete) begin
        load_set <= ~load_set;
      end
      if (mb_take) begin
        start_set <= ~start_set;
      end
      loaded_count <= loaded_count + {1'b0, mb_complete} - {1'b0, mb_take};
      full_count   <= full_count_next;
    end
  end

  assign next_valid = (loaded_count != 2'd0);
  assign next_set   = start_set;
  assign next_mb_x  = header_x[start_set];
  assign next_mb_y  = header_y[start_set];
  assign next_first = header_first[start_set];
  assign next_picture = header_picture[start_set];

  // writes straight from the input register
  assign write_data          = word_data;
  assign bank_write          = is_data & ((state == TOP) | (state == BOTTOM));
  assign bank_write_set      = load_set;
  assign bank_write_polarity = (state == BOTTOM);
  assign bank_write_address  = count;
  assign cur_write           = is_data & (state == CURRENT);
  assign cur_write_address   = {load_set, count[4:0]};

  // ready one word ahead
  // The word accepted in this cycle is not known yet, so ready is dropped
  // whenever that word could fill the second bank set or be followed by a
  // current word whose write meets a current buffer read.
  assign block_full    = (full_count_next == 2'd2);
  assign block_last    = pix_ready & (state_next == CURRENT) & (count_next == 8'd31) & (full_count_next == 2'd1);
  assign block_current = cur_write_hold & ((state_next == CURRENT) | ((state_next == BOTTOM) & (count_next == 8'd255)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= ~(block_full | block_last | block_current | ready_hold);
    end
  end

  // Nothing held: between macroblocks, no bank set loaded and no word in
  // the input register. After a memory test the loader waits for a
  // first-of-picture header, as after a reset.
  assign idle = ~word_valid & ~in_group & (loaded_count == 2'd0) & (full_count == 2'd0);

  // no word is taken while both bank sets are full
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((pix_ready & (full_count == 2'd2)) !== 1'b1);
    end
  end

endmodule
