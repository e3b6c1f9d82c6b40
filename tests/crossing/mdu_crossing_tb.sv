// -----------------------------------------------------------------------------
// mdu_crossing_tb.sv : configuration crossing timing and sets taken by pictures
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

  // one slave on the bus
  assign ahb_hready = ahb_hreadyout;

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

  task automatic wait_not_busy(string what);
    bit [31:0] status;
    int        polls;
    polls = 0;
    do begin
      bus_read(ADDRESS_STATUS, status);
      polls = polls + 1;
    end while (status[0] && polls < 100);
    if (status[0]) begin
      fail($sformatf("%s: STATUS.BUSY still high after %0d reads", what, polls));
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

  // A flat macroblock: every pixel of the windows and of the current block
  // has one value, so every SAD is zero and the cost of vector (0, 0), with
  // zero predictors and two bits, is (LAMBDA * 2) >> 4.
  task automatic send_block(bit [5:0] mb_x, bit [5:0] mb_y, bit first, bit [7:0] value);
    bit [63:0] flat;
    flat = {8{value}};
    for (int index = 0; index < BLOCK_WORDS; index++) begin
      @(negedge core_clk);
      pix_valid = 1'b1;
      if (index == 0) begin
        pix_data = {47'd0, first, 2'd0, mb_y, 2'd0, mb_x};
        pix_kind = 2'd3;
        pix_last = 1'b0;
      end else if (index <= 256) begin
        pix_data = flat;
        pix_kind = 2'd0;
        pix_last = (index == 256);
      end else if (index <= 512) begin
        pix_data = flat;
        pix_kind = 2'd1;
        pix_last = (index == 512);
      end else begin
        pix_data = flat;
        pix_kind = 2'd2;
        pix_last = (index == BLOCK_WORDS - 1);
      end
      while (pix_ready !== 1'b1) begin
        @(negedge core_clk);
      end
    end
    @(negedge core_clk);
    pix_valid = 1'b0;
    pix_last  = 1'b0;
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

  // One picture of one macroblock, and the descriptor that the set in use gives
  task automatic picture(int number, bit [1:0] picture_type, bit [15:0] lambda, bit set_index,
                         string what);
    bit [127:0] descriptor;
    bit [31:0]  slot;
    bit         polarity;
    int         cycles;
    descriptors.delete();
    send_block(6'd0, 6'd0, 1'b1, 8'h5A);
    cycles = 0;
    while (descriptors.size() == 0 && cycles < 5000) begin
      @(negedge core_clk);
      cycles = cycles + 1;
    end
    if (descriptors.size() == 0) begin
      fail($sformatf("%s: no descriptor", what));
      return;
    end
    descriptor = descriptors.pop_front();
    slot       = descriptor[63:32];
    // with no neighbour the opposite field is dominant, and its (0, 0) wins
    polarity   = (picture_type == 2'd1);
    if (descriptor[13:12] != picture_type || descriptor[19] != set_index ||
        descriptor[15] != 1'b1 || descriptor[14] != 1'b0 || descriptor[11:0] != 12'd0) begin
      fail($sformatf("%s: descriptor type %0d set %0d first %b field coded %b address 0x%03h, want type %0d set %0d first 1 frame coded address 0",
                     what, descriptor[13:12], descriptor[19], descriptor[15], descriptor[14],
                     descriptor[11:0], picture_type, set_index));
    end
    if (slot[12:0] != 13'd0 || slot[13] != polarity || slot[31:16] != 16'((32'(lambda) * 2) >> 4)) begin
      fail($sformatf("%s: slot 0 vector (%0d, %0d) polarity %b cost %0d, want (0, 0) polarity %b cost %0d from LAMBDA %0d",
                     what, $signed(slot[6:0]), $signed(slot[12:7]), slot[13], slot[31:16], polarity,
                     (32'(lambda) * 2) >> 4, lambda));
    end
    $display("NOTE %s: %s, descriptor 0x%032h", test_name, what, descriptor);
    expect_register(ADDRESS_STATUS, 32'h0000_FF02, {16'd0, 8'(number), 8'h02},
                    {what, ": TAKEN and PICTURE_NUMBER"});
  endtask

  task automatic commit_set(bit [1:0] picture_type, bit [15:0] lambda, string what);
    int edge_index;
    bus_write(ADDRESS_LAMBDA, {16'd0, lambda}, edge_index);
    bus_write(ADDRESS_PICTURE, {26'd0, 2'd1, 2'd0, picture_type}, edge_index);
    bus_write(ADDRESS_SIZE, 32'h0000_0A0B, edge_index);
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

    // A core reset alone: the core asks again and the fabric resends the last
    // committed set. TAKEN and the picture number stay until the next take.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) begin
      @(negedge fabric_clk);
    end
    expect_register(ADDRESS_STATUS, STATUS_NEED | STATUS_BUSY, STATUS_NEED | STATUS_BUSY,
                    "NEED and a resend during a core reset");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_not_busy("resend after a core reset");
    expect_register(ADDRESS_STATUS, 32'h0000_FF07, 32'h0000_0202, "STATUS after the resend");
    picture(0, 2'd2, 16'h00A0, 1'b1, "first picture after a core reset");

    // A fabric reset alone: the core keeps its set
    bus_to_fall();
    fabric_rst_n = 1'b0;
    repeat (3) begin
      @(negedge fabric_clk);
    end
    fabric_rst_n = 1'b1;
    repeat (6) begin
      @(negedge fabric_clk);
    end
    expect_register(ADDRESS_STATUS, 32'h0000_0007, 32'h0, "STATUS after a fabric reset");
    picture(1, 2'd2, 16'h00A0, 1'b0, "picture after a fabric reset, with the core's set");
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
      "handshake": test_handshake();
      "pictures":  test_pictures();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (10) begin
      @(negedge core_clk);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
