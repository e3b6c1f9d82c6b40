// -----------------------------------------------------------------------------
// mdu_crossing_tb.sv : configuration crossing, picture starts, predictor neighbours, fabric release
// -----------------------------------------------------------------------------
`timescale 1ns / 100fs

module mdu_crossing_tb;

  // -----------------------------------------------------------------------------
  // Registers
  // -----------------------------------------------------------------------------

  localparam bit [7:0] ADDRESS_CTRL    = 8'h00;
  localparam bit [7:0] ADDRESS_LAMBDA  = 8'h04;
  localparam bit [7:0] ADDRESS_PICTURE = 8'h08;
  localparam bit [7:0] ADDRESS_SIZE    = 8'h0C;
  localparam bit [7:0] ADDRESS_STATUS  = 8'h10;

  localparam bit [31:0] STATUS_BUSY  = 32'h0000_0001;
  localparam bit [31:0] STATUS_TAKEN = 32'h0000_0002;
  localparam bit [31:0] STATUS_NEED  = 32'h0000_0004;

  localparam int BLOCK_WORDS = 545;

  // -----------------------------------------------------------------------------
  // Run settings
  // -----------------------------------------------------------------------------

  string test_name;
  real   core_period;
  int    errors;

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "handshake";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.407;
    end
  end

  function automatic void fail(string message);
    errors = errors + 1;
    $display("BENCH FAIL %s: %s (%0.4f ns)", test_name, message, $realtime);
    if (errors >= 10) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  // -----------------------------------------------------------------------------
  // Clocks
  // -----------------------------------------------------------------------------

  // Core edges stay on the picosecond grid and fabric edges sit 0.2 ps off it,
  // so no edge of one clock meets an edge of the other and every synchronizer
  // stage has one outcome. Each generator records a rising edge before it
  // makes it, so no process sees the edge ahead of its record.
  localparam real CORE_START   = 4.0;
  localparam real FABRIC_START = 6.0002;
  localparam real FABRIC_HALF  = 5.0;

  logic    core_clk;
  logic    fabric_clk;
  realtime core_edge_time [$];
  realtime fabric_edge_time [$];
  realtime fabric_fall_time;

  initial begin
    core_clk = 1'b0;
    #(CORE_START);
    forever begin
      core_edge_time.push_back($realtime);
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    fabric_clk       = 1'b0;
    fabric_fall_time = 0.0;
    #(FABRIC_START);
    forever begin
      fabric_edge_time.push_back($realtime);
      fabric_clk = 1'b1;
      #(FABRIC_HALF);
      fabric_fall_time = $realtime;
      fabric_clk       = 1'b0;
      #(FABRIC_HALF);
    end
  end

  // Index of the last rising fabric edge so far, the first being 0
  function automatic int fabric_edge();
    return fabric_edge_time.size() - 1;
  endfunction

  // Index of the last rising fabric edge before time t
  function automatic int fabric_edge_before(realtime t);
    int index;
    index = fabric_edge_time.size() - 1;
    while (index >= 0 && fabric_edge_time[index] >= t) begin
      index = index - 1;
    end
    return index;
  endfunction

  // Time of rising fabric edge index, once it has passed
  task automatic fabric_edge_at(int index, output realtime found);
    while (fabric_edge() < index) begin
      @(negedge fabric_clk);
    end
    found = fabric_edge_time[index];
  endtask

  // Time of the count-th rising core edge after time t, once it has passed
  task automatic core_edge_after(realtime t, int count, output realtime found);
    int index;
    forever begin
      index = core_edge_time.size() - 1;
      while (index >= 0 && core_edge_time[index] > t) begin
        index = index - 1;
      end
      if (core_edge_time.size() - 1 - index >= count) begin
        found = core_edge_time[index + count];
        return;
      end
      @(negedge core_clk);
    end
  endtask

  // -----------------------------------------------------------------------------
  // Design under test
  // -----------------------------------------------------------------------------

  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         pix_valid;
  logic         pix_ready;
  logic [63:0]  pix_data;
  logic [1:0]   pix_kind;
  logic         pix_last;
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         ahb_hsel;
  logic [7:0]   ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  mdu dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_kind      (pix_kind),
    .pix_last      (pix_last),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // HREADY of a bus with a default slave: this slave's HREADYOUT during its
  // own data phase, and high from the default slave otherwise
  logic data_phase_here;

  initial begin
    data_phase_here = 1'b0;
  end

  always @(posedge fabric_clk) begin
    if (ahb_hready) begin
      data_phase_here <= ahb_hsel && ahb_htrans[1];
    end
  end

  assign ahb_hready = data_phase_here ? ahb_hreadyout : 1'b1;

  // -----------------------------------------------------------------------------
  // AHB master
  // -----------------------------------------------------------------------------

  // Every transfer starts and ends at a falling fabric edge. The address phase
  // driven there is taken by the next rising edge, whose index is returned.
  task automatic bus_to_fall();
    if (fabric_clk !== 1'b0 || $realtime != fabric_fall_time) begin
      @(negedge fabric_clk);
    end
  endtask

  task automatic bus_address(bit write, bit [7:0] address);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("bus not ready for an address phase: hreadyout %b hresp %b", ahb_hreadyout,
                     ahb_hresp));
    end
    bus_drive_address(write, address);
  endtask

  task automatic bus_drive_address(bit write, bit [7:0] address);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
  endtask

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 8'h00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic bus_write_at(int edge_index, bit [7:0] address, bit [31:0] data);
    bus_to_fall();
    while (fabric_edge() < edge_index - 1) begin
      @(negedge fabric_clk);
    end
    if (fabric_edge() != edge_index - 1) begin
      fail($sformatf("bench sequencing: write due at fabric edge %0d, now %0d", edge_index,
                     fabric_edge()));
    end
    bus_address(1'b1, address);
    @(negedge fabric_clk);
    bus_idle();
    ahb_hwdata = data;
  endtask

  task automatic bus_read_at(int edge_index, bit [7:0] address, output bit [31:0] data);
    bus_to_fall();
    while (fabric_edge() < edge_index - 1) begin
      @(negedge fabric_clk);
    end
    if (fabric_edge() != edge_index - 1) begin
      fail($sformatf("bench sequencing: read due at fabric edge %0d, now %0d", edge_index,
                     fabric_edge()));
    end
    bus_address(1'b0, address);
    @(negedge fabric_clk);
    bus_idle();
    if (ahb_hreadyout !== 1'b0) begin
      fail($sformatf("read of 0x%02h: no wait state", address));
    end
    @(negedge fabric_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("read of 0x%02h: hreadyout %b hresp %b at the end of the data phase", address,
                     ahb_hreadyout, ahb_hresp));
    end
    data = ahb_hrdata;
  endtask

  // At the next free edge; returns the edge that took the address phase
  task automatic bus_write(bit [7:0] address, bit [31:0] data, output int edge_index);
    bus_to_fall();
    edge_index = fabric_edge() + 1;
    bus_write_at(edge_index, address, data);
  endtask

  task automatic bus_read(bit [7:0] address, output bit [31:0] data);
    bus_to_fall();
    bus_read_at(fabric_edge() + 1, address, data);
  endtask

  task automatic expect_register(bit [7:0] address, bit [31:0] mask, bit [31:0] want, string what);
    bit [31:0] data;
    bus_read(address, data);
    if ((data & mask) != (want & mask)) begin
      fail($sformatf("%s: 0x%08h at 0x%02h, want 0x%08h under mask 0x%08h", what, data, address,
                     want, mask));
    end
  endtask

  // STATUS read until the bits of mask are low
  task automatic wait_not_busy(string what, bit [31:0] mask = STATUS_BUSY);
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      bus_read(ADDRESS_STATUS, status);
      polls = polls + 1;
    end while ((status & mask) != 0 && polls < 100);
    if ((status & mask) != 0) begin
      fail($sformatf("%s: STATUS 0x%08h after %0d reads, want 0 under mask 0x%08h", what, status,
                     polls, mask));
    end
  endtask

  // -----------------------------------------------------------------------------
  // Resets
  // -----------------------------------------------------------------------------

  task automatic reset_both();
    bus_to_fall();
    bus_idle();
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (4) begin
      @(negedge fabric_clk);
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    repeat (6) begin
      @(negedge fabric_clk);
    end
  endtask

  // Asserted after an idle edge, so that no data phase meets the reset, and
  // released at a falling edge. Returns the last rising edge before the
  // release, so that edge n after the release has index release_edge + n.
  task automatic fabric_reset(output int release_edge);
    bus_to_fall();
    bus_idle();
    @(negedge fabric_clk);
    fabric_rst_n = 1'b0;
    repeat (3) begin
      @(negedge fabric_clk);
    end
    fabric_rst_n = 1'b1;
    release_edge = fabric_edge();
  endtask

  // With a set committed, the core asks again and the fabric resends it
  // during the reset
  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) begin
      @(negedge fabric_clk);
    end
    expect_register(ADDRESS_STATUS, STATUS_NEED | STATUS_BUSY, STATUS_NEED | STATUS_BUSY,
                    "NEED and a resend during a core reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  // -----------------------------------------------------------------------------
  // Handshake timing
  // -----------------------------------------------------------------------------

  // STATUS read at a fabric edge, with the BUSY and NEED that the crossing's
  // edge table gives there
  typedef struct {
    int        edge_index;
    bit [31:0] status;
  } sample_t;

  function automatic void check_samples(sample_t samples [$], int commit_edge, int need_edge,
                                        int busy_edge, string what);
    foreach (samples[i]) begin
      bit busy;
      bit need;
      int offset;
      busy   = samples[i].edge_index > commit_edge && samples[i].edge_index < busy_edge;
      need   = samples[i].edge_index < need_edge;
      offset = samples[i].edge_index - commit_edge;
      if (samples[i].status[0] != busy || samples[i].status[2] != need) begin
        fail($sformatf("%s: STATUS read at commit edge + %0d gives BUSY %b NEED %b, want BUSY %b NEED %b (NEED edge +%0d, BUSY edge +%0d)",
                       what, offset, samples[i].status[0], samples[i].status[2], busy, need,
                       need_edge - commit_edge, busy_edge - commit_edge));
      end
    end
  endfunction

  // One crossing from both resets, so that NEED is high and no set is
  // committed. The idle cycles move the commit against the core clock. A
  // second commit may wait behind the first crossing, and the reads after
  // edge C take either its even or its odd fabric edges.
  task automatic crossing(int idle_cycles, bit second_set, bit odd_edges);
    sample_t   samples [$];
    sample_t   sample;
    int        edge_index;
    int        commit_edge;
    int        before_c;
    int        before_ack_low;
    int        before_second_c;
    int        busy_edge;
    realtime   request_rise;
    realtime   request_fall;
    realtime   second_rise;
    realtime   edge_c;
    realtime   ack_low;
    realtime   second_c;
    string     what;

    what = $sformatf("crossing after %0d idle cycles", idle_cycles);
    if (second_set) begin
      what = {what, ", second commit waiting"};
    end
    reset_both();
    expect_register(ADDRESS_STATUS, STATUS_BUSY | STATUS_NEED | STATUS_TAKEN, STATUS_NEED,
                    {what, ": STATUS before the commit"});
    repeat (idle_cycles) begin
      @(negedge fabric_clk);
    end

    // settings, then the commit
    bus_write(ADDRESS_LAMBDA, 32'h0000_0100 + idle_cycles, edge_index);
    bus_write(ADDRESS_PICTURE, 32'h0000_0011, edge_index);
    bus_write(ADDRESS_CTRL, 32'h0000_0001, commit_edge);
    bus_read_at(commit_edge + 1, ADDRESS_STATUS, sample.status);
    sample.edge_index = commit_edge + 1;
    samples.push_back(sample);
    if (second_set) begin
      bus_write(ADDRESS_PICTURE, 32'h0000_0002, edge_index);
      bus_write(ADDRESS_CTRL, 32'h0000_0001, edge_index);
    end

    // REQ rises at commit edge + 2, edge C is the third core edge after it
    fabric_edge_at(commit_edge + 2, request_rise);
    core_edge_after(request_rise, 3, edge_c);
    before_c  = fabric_edge_before(edge_c);
    busy_edge = before_c + 3;
    for (int offset = odd_edges ? 3 : 2; offset <= 5; offset = offset + 2) begin
      bus_read_at(before_c + offset, ADDRESS_STATUS, sample.status);
      sample.edge_index = before_c + offset;
      samples.push_back(sample);
    end

    // REQ falls, ACK falls three core edges later, and the waiting commit
    // raises REQ at the third fabric edge after that
    if (second_set) begin
      fabric_edge_at(before_c + 3, request_fall);
      core_edge_after(request_fall, 3, ack_low);
      before_ack_low = fabric_edge_before(ack_low);
      fabric_edge_at(before_ack_low + 3, second_rise);
      core_edge_after(second_rise, 3, second_c);
      before_second_c = fabric_edge_before(second_c);
      busy_edge       = before_second_c + 3;
      for (int offset = odd_edges ? 3 : 2; offset <= 5; offset = offset + 2) begin
        bus_read_at(before_second_c + offset, ADDRESS_STATUS, sample.status);
        sample.edge_index = before_second_c + offset;
        samples.push_back(sample);
      end
    end

    $display("NOTE %s: %s, NEED low from commit edge + %0d, BUSY low from + %0d, %0d reads", test_name,
             what, before_c + 2 - commit_edge, busy_edge - commit_edge, samples.size());
    check_samples(samples, commit_edge, before_c + 2, busy_edge, what);
    wait_not_busy(what);
    expect_register(ADDRESS_PICTURE, 32'hFFFF_FFFF, second_set ? 32'h0000_0002 : 32'h0000_0011,
                    {what, ": PICTURE"});
  endtask

  task automatic test_handshake();
    for (int number = 0; number < 16; number++) begin
      crossing(number, number[1], number[0]);
    end
  endtask

  // -----------------------------------------------------------------------------
  // Pixel stream and descriptors
  // -----------------------------------------------------------------------------

  // Content of the next macroblock: window[p][l][x] is pixel x of line l of
  // the window of polarity p, current[y][x] pixel x of current row y
  bit [7:0] window [2][32][64];
  bit [7:0] current [16][16];

  function automatic void fill_block(bit [7:0] top, bit [7:0] bottom, bit [7:0] value);
    for (int pixel = 0; pixel < 32 * 64; pixel++) begin
      window[0][pixel / 64][pixel % 64] = top;
      window[1][pixel / 64][pixel % 64] = bottom;
    end
    for (int pixel = 0; pixel < 16 * 16; pixel++) begin
      current[pixel / 16][pixel % 16] = value;
    end
  endfunction

  // Every SAD is zero, so the cost of vector (0, 0), with zero predictors and
  // two bits, is (LAMBDA * 2) >> 4
  function automatic void fill_flat(bit [7:0] value);
    fill_block(value, value, value);
  endfunction

  // Noise in both windows and a current block equal to the frame window at
  // frame candidate (dx, dy), whose frame row f is line f / 2 of polarity
  // f mod 2 and lies 16 rows above the macroblock, column 0 24 pixels left
  function automatic void fill_frame_match(int dx, int dy);
    for (int pixel = 0; pixel < 2 * 32 * 64; pixel++) begin
      window[pixel / 2048][(pixel / 64) % 32][pixel % 64] = 8'($urandom_range(0, 255));
    end
    for (int y = 0; y < 16; y++) begin
      for (int x = 0; x < 16; x++) begin
        current[y][x] = window[(16 + dy + y) % 2][(16 + dy + y) / 2][24 + dx + x];
      end
    end
  endfunction

  // Header, 256 top, 256 bottom and 32 current words from the content above.
  // Word broken_word (1 to 544) goes with a wrong kind, a stream error after
  // which the loader drops the rest up to the next header.
  task automatic send_macroblock(bit [5:0] mb_x, bit [5:0] mb_y, bit first, int broken_word = -1);
    int word;
    for (int index = 0; index < BLOCK_WORDS; index++) begin
      @(negedge core_clk);
      pix_valid = 1'b1;
      if (index == 0) begin
        pix_data = {47'd0, first, 2'd0, mb_y, 2'd0, mb_x};
        pix_kind = 2'd3;
        pix_last = 1'b0;
      end else if (index <= 512) begin
        word     = (index - 1) % 256;
        pix_kind = (index <= 256) ? 2'd0 : 2'd1;
        pix_last = (word == 255);
        for (int x = 0; x < 8; x++) begin
          pix_data[8 * x +: 8] = window[pix_kind[0]][word / 8][8 * (word % 8) + x];
        end
      end else begin
        word     = index - 513;
        pix_kind = 2'd2;
        pix_last = (word == 31);
        for (int x = 0; x < 8; x++) begin
          pix_data[8 * x +: 8] = current[word / 2][8 * (word % 2) + x];
        end
      end
      if (index == broken_word) begin
        pix_kind = (pix_kind == 2'd0) ? 2'd1 : 2'd0;
      end
      while (pix_ready !== 1'b1) begin
        @(negedge core_clk);
      end
    end
    @(negedge core_clk);
    pix_valid = 1'b0;
    pix_last  = 1'b0;
  endtask

  task automatic send_block(bit [5:0] mb_x, bit [5:0] mb_y, bit first, bit [7:0] value);
    fill_flat(value);
    send_macroblock(mb_x, mb_y, first);
  endtask

  bit [127:0] descriptors [$];

  initial begin
    forever begin
      @(negedge core_clk);
      if (core_rst_n === 1'b1 && desc_valid === 1'b1 && desc_ready === 1'b1) begin
        descriptors.push_back(desc_data);
      end
    end
  end

  task automatic next_descriptor(string what, output bit [127:0] descriptor);
    int cycles;
    cycles = 0;
    while (descriptors.size() == 0 && cycles < 8000) begin
      @(negedge core_clk);
      cycles = cycles + 1;
    end
    if (descriptors.size() == 0) begin
      fail($sformatf("%s: no descriptor", what));
      descriptor = '0;
      return;
    end
    descriptor = descriptors.pop_front();
  endtask

  // Address, picture type, set and first of a frame-coded descriptor
  function automatic void expect_header(bit [127:0] descriptor, int mb_x, int mb_y,
                                        bit [1:0] picture_type, bit set_index, bit first,
                                        string what);
    if (descriptor[5:0] != 6'(mb_x) || descriptor[11:6] != 6'(mb_y) ||
        descriptor[13:12] != picture_type || descriptor[19] != set_index ||
        descriptor[15] != first || descriptor[14] != 1'b0) begin
      fail($sformatf("%s: descriptor of mb (%0d, %0d) type %0d set %0d first %b field coded %b, want mb (%0d, %0d) type %0d set %0d first %b frame coded",
                     what, descriptor[5:0], descriptor[11:6], descriptor[13:12], descriptor[19],
                     descriptor[15], descriptor[14], mb_x, mb_y, picture_type, set_index, first));
    end
  endfunction

  // Vector, polarity and cost of slot index; a negative polarity or cost is
  // not checked
  function automatic void expect_slot(bit [127:0] descriptor, int index, int dx, int dy,
                                      int polarity, int cost, string what);
    bit [31:0] slot;
    string     want;
    slot = descriptor[32 + 32 * index +: 32];
    want = $sformatf("(%0d, %0d)", dx, dy);
    if (polarity >= 0) begin
      want = {want, $sformatf(" polarity %0d", polarity)};
    end
    if (cost >= 0) begin
      want = {want, $sformatf(" cost %0d", cost)};
    end
    if ($signed(slot[6:0]) != dx || $signed(slot[12:7]) != dy ||
        (polarity >= 0 && slot[13] != polarity[0]) || (cost >= 0 && slot[31:16] != 16'(cost))) begin
      fail($sformatf("%s: slot %0d (%0d, %0d) polarity %0d cost %0d, want %s", what, index,
                     $signed(slot[6:0]), $signed(slot[12:7]), slot[13], slot[31:16], want));
    end
  endfunction

  // One picture of one macroblock, and the descriptor that the set in use
  // gives. With no neighbour the opposite field is dominant, and its (0, 0)
  // wins.
  task automatic picture(int number, bit [1:0] picture_type, bit [15:0] lambda, bit set_index,
                         string what);
    bit [127:0] descriptor;
    descriptors.delete();
    send_block(6'd0, 6'd0, 1'b1, 8'h5A);
    next_descriptor(what, descriptor);
    expect_header(descriptor, 0, 0, picture_type, set_index, 1'b1, what);
    expect_slot(descriptor, 0, 0, 0, picture_type == 2'd1, (32'(lambda) * 2) >> 4, what);
    $display("NOTE %s: %s, descriptor 0x%032h", test_name, what, descriptor);
    expect_register(ADDRESS_STATUS, 32'h0000_FF02, {16'd0, 8'(number), 8'h02},
                    {what, ": TAKEN and PICTURE_NUMBER"});
  endtask

  // First picture after both resets, on a frame set: whole macroblocks in
  // raster order, each flat or a copy of the reference at (dx, dy), where
  // slot 0 then is. A negative cost is not checked, nor are the descriptors
  // after the first wrong one.
  task automatic frame_picture(int width, int height, bit flat, int dx, int dy, int cost,
                               string what);
    bit [127:0] descriptor;
    string      block;
    int         errors_before;
    errors_before = errors;
    for (int index = 0; index < width * height; index++) begin
      if (flat) begin
        fill_flat(8'h5A);
      end else begin
        fill_frame_match(dx, dy);
      end
      send_macroblock(6'(index % width), 6'(index / width), index == 0);
    end
    for (int index = 0; index < width * height; index++) begin
      block = $sformatf("%s (%0d, %0d)", what, index % width, index / width);
      next_descriptor(block, descriptor);
      if (errors == errors_before) begin
        expect_header(descriptor, index % width, index / width, 2'd0, 1'b1, index == 0, block);
        expect_slot(descriptor, 0, dx, dy, 0, cost, block);
      end
    end
  endtask

  // REFDIST 1, and SIZE in macroblocks
  task automatic commit_set(bit [1:0] picture_type, bit [15:0] lambda, string what, int width = 11,
                            int height = 10);
    int edge_index;
    bus_write(ADDRESS_LAMBDA, {16'd0, lambda}, edge_index);
    bus_write(ADDRESS_PICTURE, {26'd0, 2'd1, 2'd0, picture_type}, edge_index);
    bus_write(ADDRESS_SIZE, {18'd0, 6'(height), 1'b0, 7'(width)}, edge_index);
    bus_write(ADDRESS_CTRL, 32'h0000_0001, edge_index);
    wait_not_busy(what);
  endtask

  // -----------------------------------------------------------------------------
  // Sets taken by pictures
  // -----------------------------------------------------------------------------

  task automatic test_pictures();
    int edge_index;

    // first set after both resets
    reset_both();
    expect_register(ADDRESS_STATUS, 32'h0000_FF07, STATUS_NEED, "STATUS after both resets");
    commit_set(2'd0, 16'h0200, "frame set");
    expect_register(ADDRESS_STATUS, STATUS_NEED | STATUS_BUSY, 32'h0, "NEED after the first set");
    picture(0, 2'd0, 16'h0200, 1'b1, "picture 0");

    // Writes right behind a commit change the software registers only
    bus_write(ADDRESS_LAMBDA, 32'h0000_0330, edge_index);
    bus_write(ADDRESS_PICTURE, 32'h0000_0011, edge_index);
    bus_write(ADDRESS_CTRL, 32'h0000_0001, edge_index);
    bus_write(ADDRESS_PICTURE, 32'h0000_0002, edge_index);
    bus_write(ADDRESS_LAMBDA, 32'h0000_0480, edge_index);
    wait_not_busy("top field set");
    expect_register(ADDRESS_PICTURE, 32'hFFFF_FFFF, 32'h0000_0002, "PICTURE written during a crossing");
    expect_register(ADDRESS_LAMBDA, 32'hFFFF_FFFF, 32'h0000_0480, "LAMBDA written during a crossing");
    picture(1, 2'd1, 16'h0330, 1'b0, "picture 1, set committed before the writes");

    // two sets before a picture: the later one stands
    bus_write(ADDRESS_CTRL, 32'h0000_0001, edge_index);
    wait_not_busy("bottom field set");
    commit_set(2'd2, 16'h00A0, "second bottom field set");
    picture(2, 2'd2, 16'h00A0, 1'b1, "picture 2, the later of two sets");

    // A core reset alone: the fabric resends the last committed set. TAKEN
    // and the picture number stay until the next take.
    core_reset();
    wait_not_busy("resend after a core reset");
    expect_register(ADDRESS_STATUS, 32'h0000_FF07, 32'h0000_0202, "STATUS after the resend");
    picture(0, 2'd2, 16'h00A0, 1'b1, "first picture after a core reset");

    // A fabric reset alone: the core keeps its set
    fabric_reset(edge_index);
    repeat (6) begin
      @(negedge fabric_clk);
    end
    expect_register(ADDRESS_STATUS, 32'h0000_0007, 32'h0, "STATUS after a fabric reset");
    picture(1, 2'd2, 16'h00A0, 1'b0, "picture after a fabric reset, with the core's set");
  endtask

  // -----------------------------------------------------------------------------
  // Polarity dominance on field pictures
  // -----------------------------------------------------------------------------

  // The same field is dominant only when more available neighbours refer to
  // it than to the opposite one, so a tie and no neighbour at all make the
  // opposite field dominant. At LAMBDA 16 the cost is the vector bits, and
  // a candidate of the field that is not dominant takes one bit more.
  localparam bit [15:0] BIT_LAMBDA = 16'd16;

  // Current block 0x40 against windows of one value each; slot 0 is (0, 0)
  task automatic dominance_block(int mb_x, int mb_y, bit [1:0] picture_type, bit set_index,
                                 bit [7:0] top, bit [7:0] bottom, int polarity, int cost,
                                 string what);
    bit [127:0] descriptor;
    fill_block(top, bottom, 8'h40);
    send_macroblock(6'(mb_x), 6'(mb_y), mb_x == 0 && mb_y == 0);
    next_descriptor(what, descriptor);
    expect_header(descriptor, mb_x, mb_y, picture_type, set_index, mb_x == 0 && mb_y == 0, what);
    expect_slot(descriptor, 0, 0, 0, polarity, cost, what);
  endtask

  task automatic test_dominance();
    reset_both();
    descriptors.delete();

    // no neighbour: (0, 0) of the opposite field at two bits
    commit_set(2'd1, BIT_LAMBDA, "top field set", 4, 3);
    dominance_block(0, 0, 2'd1, 1'b1, 8'h40, 8'h40, 1, 2, "top field (0, 0), no neighbour");
    commit_set(2'd2, BIT_LAMBDA, "bottom field set", 4, 3);
    dominance_block(0, 0, 2'd2, 1'b0, 8'h40, 8'h40, 0, 2, "bottom field (0, 0), no neighbour");

    // Row 0 on a top field: (0, 0) matches the top field only and (1, 0),
    // whose C refers to the top field, the bottom field only, each at (0, 0)
    // with the bit of the field that is not dominant
    commit_set(2'd1, BIT_LAMBDA, "top field set", 4, 3);
    dominance_block(0, 0, 2'd1, 1'b1, 8'h40, 8'h41, 0, 3, "top field (0, 0), top matching");
    dominance_block(1, 0, 2'd1, 1'b1, 8'h41, 8'h40, 1, 3, "top field (1, 0), bottom matching");
    dominance_block(2, 0, 2'd1, 1'b1, 8'h40, 8'h40, 1, 2, "top field (2, 0), C on the bottom");
    dominance_block(3, 0, 2'd1, 1'b1, 8'h40, 8'h40, 1, 2, "top field (3, 0), C on the bottom");

    // (0, 1): A on the top field, B on the bottom field, no C
    dominance_block(0, 1, 2'd1, 1'b1, 8'h40, 8'h40, 1, 2,
                    "top field (0, 1), A and B on different fields");
  endtask

  // -----------------------------------------------------------------------------
  // Neighbour B searched just before
  // -----------------------------------------------------------------------------

  // SIZE 3 x 2 and LAMBDA 780 on frame pictures. A stream error drops (2, 0)
  // of picture 1, so B of (0, 1), which is (1, 0), is the macroblock searched
  // just before. Picture 0 leaves (20, 8) in every column, picture 1 puts
  // (-20, -8) at (0, 0) and (1, 0), and (0, 1) is flat: its predictor
  // median(A, B, 0) = (-80, -32) quarter units is pulled back to (-60, -32),
  // so (-15, -8) wins with two bits at (780 * 2) >> 4 = 97. Picture 0's B
  // would give (0, 0).
  localparam bit [15:0] NEIGHBOUR_LAMBDA = 16'd780;

  task automatic test_neighbour_b();
    bit [127:0] descriptor;

    reset_both();
    descriptors.delete();
    commit_set(2'd0, NEIGHBOUR_LAMBDA, "frame set", 3, 2);
    frame_picture(3, 2, 1'b0, 20, 8, -1, "picture 0");

    // Picture 1: (0, 0) at 28 bits, (1, 0) on C at 2 bits
    fill_frame_match(-20, -8);
    send_macroblock(6'd0, 6'd0, 1'b1);
    fill_frame_match(-20, -8);
    send_macroblock(6'd1, 6'd0, 1'b0);
    next_descriptor("picture 1 (0, 0)", descriptor);
    expect_header(descriptor, 0, 0, 2'd0, 1'b0, 1'b1, "picture 1 (0, 0)");
    expect_slot(descriptor, 0, -20, -8, 0, (32'(NEIGHBOUR_LAMBDA) * 28) >> 4, "picture 1 (0, 0)");
    next_descriptor("picture 1 (1, 0)", descriptor);
    expect_header(descriptor, 1, 0, 2'd0, 1'b0, 1'b0, "picture 1 (1, 0)");
    expect_slot(descriptor, 0, -20, -8, 0, (32'(NEIGHBOUR_LAMBDA) * 2) >> 4, "picture 1 (1, 0)");

    // (2, 0) broken, then (0, 1) flat
    fill_flat(8'h5A);
    send_macroblock(6'd2, 6'd0, 1'b0, 100);
    send_macroblock(6'd0, 6'd1, 1'b0);
    next_descriptor("picture 1 (0, 1)", descriptor);
    expect_header(descriptor, 0, 1, 2'd0, 1'b0, 1'b0, "picture 1 (0, 1), B searched just before");
    expect_slot(descriptor, 0, -15, -8, 0, (32'(NEIGHBOUR_LAMBDA) * 2) >> 4,
                "picture 1 (0, 1), B searched just before");
    expect_register(ADDRESS_STATUS, 32'h0000_FF0A, 32'h0000_010A,
                    "STATUS after the stream error of picture 1");
  endtask

  // -----------------------------------------------------------------------------
  // Neighbour A searched just before
  // -----------------------------------------------------------------------------

  // SIZE 3 x 2 and LAMBDA 780 on frame pictures. Stream errors abandon (1, 0)
  // and (2, 0) of picture 1, so A of (0, 1), which is (0, 0), is the
  // macroblock searched just before. B, (1, 0), is then free, and only a
  // zero A gives median(A, B, 0) one value for every B. Every block of
  // picture 1 is flat, so (0, 0) wins every loop of both macroblocks with two
  // bits at (780 * 2) >> 4 = 97. Picture 0 leaves (20, 8) in every column,
  // so A and B read from the bank give (80, 32) quarter units and (20, 8).
  task automatic test_neighbour_a();
    bit [127:0] descriptor;
    int         cost;

    reset_both();
    descriptors.delete();
    commit_set(2'd0, NEIGHBOUR_LAMBDA, "frame set", 3, 2);
    frame_picture(3, 2, 1'b0, 20, 8, -1, "picture 0");

    // Picture 1: (0, 0), then (1, 0) and (2, 0) broken, then (0, 1)
    cost = (32'(NEIGHBOUR_LAMBDA) * 2) >> 4;
    fill_flat(8'h5A);
    send_macroblock(6'd0, 6'd0, 1'b1);
    send_macroblock(6'd1, 6'd0, 1'b0, 100);
    send_macroblock(6'd2, 6'd0, 1'b0, 100);
    send_macroblock(6'd0, 6'd1, 1'b0);
    next_descriptor("picture 1 (0, 0)", descriptor);
    expect_header(descriptor, 0, 0, 2'd0, 1'b0, 1'b1, "picture 1 (0, 0)");
    expect_slot(descriptor, 0, 0, 0, 0, cost, "picture 1 (0, 0)");
    next_descriptor("picture 1 (0, 1)", descriptor);
    expect_header(descriptor, 0, 1, 2'd0, 1'b0, 1'b0, "picture 1 (0, 1), A searched just before");
    expect_slot(descriptor, 0, 0, 0, 0, cost, "picture 1 (0, 1), A searched just before");
    expect_slot(descriptor, 1, 0, 0, 0, cost, "picture 1 (0, 1), A searched just before");
    expect_slot(descriptor, 2, 0, 0, 1, cost, "picture 1 (0, 1), A searched just before");
    expect_register(ADDRESS_STATUS, 32'h0000_FF0A, 32'h0000_010A,
                    "STATUS after the stream errors of picture 1");
  endtask

  // -----------------------------------------------------------------------------
  // Access at the first cycle out of a fabric reset
  // -----------------------------------------------------------------------------

  function automatic string response_name(logic hreadyout, logic hresp);
    case ({hreadyout, hresp})
      2'b00:   return "wait state";
      2'b10:   return "OKAY";
      2'b01:   return "ERROR first cycle";
      2'b11:   return "ERROR closing cycle";
      default: return "unknown";
    endcase
  endfunction

  // Response in the cycle after rising fabric edge release_edge + count
  task automatic expect_response(int release_edge, int count, bit hreadyout, bit hresp,
                                 string what);
    bus_to_fall();
    while (fabric_edge() < release_edge + count) begin
      @(negedge fabric_clk);
    end
    if (fabric_edge() != release_edge + count) begin
      fail($sformatf("bench sequencing: %s due after edge %0d of the release, now %0d", what, count,
                     fabric_edge() - release_edge));
    end
    if (ahb_hreadyout !== hreadyout || ahb_hresp !== hresp) begin
      fail($sformatf("%s: %s (hreadyout %b hresp %b) in the cycle after edge %0d of the release, want %s (%b %b)",
                     what, response_name(ahb_hreadyout, ahb_hresp), ahb_hreadyout, ahb_hresp, count,
                     response_name(hreadyout, hresp), hreadyout, hresp));
    end
  endtask

  // A fabric reset, and a transfer whose address phase edge 3 after the
  // release takes; data is written, or expected from a read
  task automatic access_after_release(bit write, bit [7:0] address, bit [31:0] data, string what);
    int release_edge;
    fabric_reset(release_edge);
    expect_response(release_edge, 2, 1'b0, 1'b1, {what, ", before its address phase"});
    bus_drive_address(write, address);
    expect_response(release_edge, 3, write, 1'b0, write ? what : {what, ", wait state"});
    bus_idle();
    if (write) begin
      ahb_hwdata = data;
    end
    expect_response(release_edge, 4, 1'b1, 1'b0, {what, ", cycle after edge 4"});
    if (!write && ahb_hrdata !== data) begin
      fail($sformatf("%s: 0x%08h, want 0x%08h", what, ahb_hrdata, data));
    end
  endtask

  // Edges are counted from the release. The slave leaves reset at edge 3,
  // which takes an address phase, and with no transfer there the cycle after
  // it closes the ERROR response. The bus is idle, so HREADY is the default
  // slave's and high at edge 3.
  task automatic test_reset_edge();
    int release_edge;

    reset_both();

    // no transfer: the closing cycle after edge 3, then OKAY
    fabric_reset(release_edge);
    expect_response(release_edge, 0, 1'b0, 1'b1, "idle");
    expect_response(release_edge, 1, 1'b0, 1'b1, "idle");
    expect_response(release_edge, 2, 1'b0, 1'b1, "idle");
    expect_response(release_edge, 3, 1'b1, 1'b1, "idle");
    expect_response(release_edge, 4, 1'b1, 1'b0, "idle");
    expect_register(ADDRESS_SIZE, 32'hFFFF_FFFF, 32'h0000_242D, "SIZE after a fabric reset");

    // write of LAMBDA: OKAY with no wait state, and performed
    access_after_release(1'b1, ADDRESS_LAMBDA, 32'h0000_1234, "write of LAMBDA at edge 3");
    expect_register(ADDRESS_LAMBDA, 32'hFFFF_FFFF, 32'h0000_1234, "LAMBDA written at edge 3");

    // read of SIZE: one wait state, then its reset value with OKAY
    access_after_release(1'b0, ADDRESS_SIZE, 32'h0000_242D, "read of SIZE at edge 3");
  endtask

  // A fabric reset, and an IDLE or BUSY transfer to LAMBDA with HWRITE high
  // that selects the slave at edge 3, driven from the release on (from_release)
  // or only just before edge 3. Each gets OKAY with no wait state and writes
  // nothing.
  task automatic no_transfer_after_release(bit [1:0] trans, bit from_release, string what);
    int release_edge;
    fabric_reset(release_edge);
    if (from_release) begin
      ahb_hsel   = 1'b1;
      ahb_htrans = trans;
      ahb_haddr  = ADDRESS_LAMBDA;
      ahb_hwrite = 1'b1;
    end
    expect_response(release_edge, 1, 1'b0, 1'b1, {what, ", in reset"});
    expect_response(release_edge, 2, 1'b0, 1'b1, {what, ", in reset"});
    ahb_hsel   = 1'b1;
    ahb_htrans = trans;
    ahb_haddr  = ADDRESS_LAMBDA;
    ahb_hwrite = 1'b1;
    expect_response(release_edge, 3, 1'b1, 1'b0, {what, " at edge 3"});
    bus_idle();
    ahb_hwdata = 32'h0000_5A5A;
    expect_response(release_edge, 4, 1'b1, 1'b0, {what, ", cycle after edge 4"});
    expect_register(ADDRESS_LAMBDA, 32'hFFFF_FFFF, 32'h0000_0000, {what, ": LAMBDA"});
  endtask

  // IDLE and BUSY transfers that select the slave at edge 3 after the release
  // get a zero wait state OKAY, as at any other edge
  task automatic test_reset_idle();
    reset_both();
    no_transfer_after_release(2'b00, 1'b0, "IDLE");
    no_transfer_after_release(2'b01, 1'b0, "BUSY");
    no_transfer_after_release(2'b00, 1'b1, "IDLE from the release");
    no_transfer_after_release(2'b01, 1'b1, "BUSY from the release");
  endtask

  // -----------------------------------------------------------------------------
  // Picture start behind a stream error
  // -----------------------------------------------------------------------------

  // SIZE 4 x 2. A stream error abandons the first macroblock of a picture,
  // whose first header still starts the picture, so (1, 0), the first
  // macroblock searched, takes the last set received and the next set index.
  // Every block is flat, so slot 0 is (0, 0) at (LAMBDA * 2) >> 4 whatever the
  // dominant field.
  localparam bit [15:0] START_FRAME_LAMBDA = 16'h0200;
  localparam bit [15:0] START_FIELD_LAMBDA = 16'h0330;
  localparam bit [15:0] START_RESET_LAMBDA = 16'h0800;

  // Picture whose first macroblock breaks at word 100, then the seven
  // others. The descriptors after the first wrong one are taken unchecked.
  task automatic broken_start_picture(int number, bit [1:0] picture_type, bit [15:0] lambda,
                                      bit set_index, string what);
    bit [127:0] descriptor;
    string      block;
    int         cost;
    int         errors_before;
    cost          = (32'(lambda) * 2) >> 4;
    errors_before = errors;
    fill_flat(8'h5A);
    send_macroblock(6'd0, 6'd0, 1'b1, 100);
    for (int index = 1; index < 8; index++) begin
      send_macroblock(6'(index % 4), 6'(index / 4), 1'b0);
    end
    for (int index = 1; index < 8; index++) begin
      block = $sformatf("%s (%0d, %0d)", what, index % 4, index / 4);
      next_descriptor(block, descriptor);
      if (errors == errors_before) begin
        expect_header(descriptor, index % 4, index / 4, picture_type, set_index, 1'b0, block);
        expect_slot(descriptor, 0, 0, 0, picture_type == 2'd0 ? 0 : -1, cost, block);
        if (picture_type == 2'd0) begin
          expect_slot(descriptor, 1, 0, 0, 0, cost, block);
          expect_slot(descriptor, 2, 0, 0, 1, cost, block);
        end
      end
    end
    expect_register(ADDRESS_STATUS, 32'h0000_FF0A, {16'd0, 8'(number), 8'h0A},
                    {what, ": STATUS with TAKEN, ERROR and PICTURE_NUMBER"});
  endtask

  task automatic test_picture_start();
    // picture 0, whole, on a frame set
    reset_both();
    descriptors.delete();
    commit_set(2'd0, START_FRAME_LAMBDA, "frame set", 4, 2);
    frame_picture(4, 2, 1'b1, 0, 0, (32'(START_FRAME_LAMBDA) * 2) >> 4, "picture 0");
    expect_register(ADDRESS_STATUS, 32'h0000_FF0A, 32'h0000_0002, "STATUS after picture 0");

    // picture 1 on a field set
    commit_set(2'd1, START_FIELD_LAMBDA, "field set", 4, 2);
    wait_not_busy("field set", STATUS_BUSY | STATUS_NEED);
    broken_start_picture(1, 2'd1, START_FIELD_LAMBDA, 1'b0, "picture 1, first macroblock broken");

    // first picture after a core reset, on the set resent
    commit_set(2'd0, START_RESET_LAMBDA, "frame set before a core reset", 4, 2);
    wait_not_busy("frame set before a core reset", STATUS_BUSY | STATUS_NEED);
    core_reset();
    wait_not_busy("resend after a core reset", STATUS_BUSY | STATUS_NEED);
    broken_start_picture(0, 2'd0, START_RESET_LAMBDA, 1'b1,
                         "first picture after a core reset, first macroblock broken");
  endtask

  // -----------------------------------------------------------------------------
  // Run
  // -----------------------------------------------------------------------------

  initial begin
    #2ms;
    $display("BENCH FAIL %s: watchdog after 2 ms of simulated time", test_name);
    $finish;
  end

  initial begin
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    pix_valid    = 1'b0;
    pix_data     = '0;
    pix_kind     = 2'd0;
    pix_last     = 1'b0;
    desc_ready   = 1'b1;
    ahb_hsize    = 3'b010;
    ahb_hwdata   = '0;
    scan_en      = 1'b0;
    test_mode    = 1'b0;
    scan_in      = '0;
    bus_idle();
    #0.0002;
    if ($realtime == 0.0) begin
      fail("the simulator does not keep 100 fs steps, so clock edges may meet");
    end

    // both resets before the first clock edge
    #1;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    case (test_name)
      "handshake":     test_handshake();
      "pictures":      test_pictures();
      "dominance":     test_dominance();
      "neighbour_b":   test_neighbour_b();
      "neighbour_a":   test_neighbour_a();
      "reset_edge":    test_reset_edge();
      "reset_idle":    test_reset_idle();
      "picture_start": test_picture_start();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (10) begin
      @(negedge core_clk);
    end
    $display("NOTE %s: %0.1f us simulated", test_name, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
