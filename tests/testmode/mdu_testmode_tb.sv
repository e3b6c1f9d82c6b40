// -----------------------------------------------------------------------------
// mdu_testmode_tb.sv : memory test runs: test_mode, injected fails, resets
// -----------------------------------------------------------------------------
`timescale 1ns / 100fs

module mdu_testmode_tb;

  // -----------------------------------------------------------------------------
  // Registers and test figures
  // -----------------------------------------------------------------------------

  localparam bit [7:0]  ADDRESS_MBIST_CTRL   = 8'h18;
  localparam bit [7:0]  ADDRESS_MBIST_STATUS = 8'h1C;
  localparam bit [31:0] START_ALL_BANKS      = 32'h0000_3F01;
  localparam bit [31:0] STATUS_DONE          = 32'h0000_0002;
  localparam bit [5:0]  ALL_BANKS            = 6'h3F;

  localparam int BANKS           = 6;
  localparam int ACCESSES        = 5120;
  localparam int BACKGROUND      = 2560;
  localparam int TEST_CYCLES     = 5127;
  localparam int SMALL_ACCESSES  = 1280;
  localparam int SMALL_WORDS     = 64;

  // The first access reaches the macros' pins two edges after the
  // controller's first broadcast at d1 + 1 (MDU design plan, section 13.2)
  localparam int FIRST_ACCESS    = 3;

  localparam int START_LIMIT     = 100;
  localparam int RESULT_READS    = 100;

  // -----------------------------------------------------------------------------
  // Run settings
  // -----------------------------------------------------------------------------

  string test_name;
  real   core_period;
  int    errors;
  int    watchdog_ms;

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "elements";
    end
    watchdog_ms = (test_name == "inject") ? 20 : 5;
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

  // Fabric edges sit 0.2 ps off the core's picosecond grid, so no edge of
  // one clock meets an edge of the other. core_edge counts the rising core
  // edges and is raised before each edge.
  localparam real CORE_START   = 4.0;
  localparam real FABRIC_START = 6.0002;
  localparam real FABRIC_HALF  = 5.0;

  logic   core_clk;
  logic   fabric_clk;
  longint core_edge;

  initial begin
    core_clk  = 1'b0;
    core_edge = 0;
    #(CORE_START);
    forever begin
      core_edge = core_edge + 1;
      core_clk  = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #(FABRIC_START);
    forever begin
      fabric_clk = 1'b1;
      #(FABRIC_HALF);
      fabric_clk = 1'b0;
      #(FABRIC_HALF);
    end
  end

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
  // Macro pins
  // -----------------------------------------------------------------------------

  // Banks numbered as in the functional specification, section 8.1
  logic [BANKS-1:0] bank_men;
  logic [BANKS-1:0] bank_bist_en;
  logic [BANKS-1:0] bank_bist_men;
  logic [BANKS-1:0] bank_bist_wen;
  logic [BANKS-1:0] bank_bist_ren;
  logic [BANKS-1:0] bank_bist_clk;

  assign bank_men[0]      = dut.u_ref_store.u_bank_top0.u_macro.A_MEN;
  assign bank_bist_en[0]  = dut.u_ref_store.u_bank_top0.u_macro.A_BIST_EN;
  assign bank_bist_men[0] = dut.u_ref_store.u_bank_top0.u_macro.A_BIST_MEN;
  assign bank_bist_wen[0] = dut.u_ref_store.u_bank_top0.u_macro.A_BIST_WEN;
  assign bank_bist_ren[0] = dut.u_ref_store.u_bank_top0.u_macro.A_BIST_REN;
  assign bank_bist_clk[0] = dut.u_ref_store.u_bank_top0.u_macro.A_BIST_CLK;

  assign bank_men[1]      = dut.u_ref_store.u_bank_top1.u_macro.A_MEN;
  assign bank_bist_en[1]  = dut.u_ref_store.u_bank_top1.u_macro.A_BIST_EN;
  assign bank_bist_men[1] = dut.u_ref_store.u_bank_top1.u_macro.A_BIST_MEN;
  assign bank_bist_wen[1] = dut.u_ref_store.u_bank_top1.u_macro.A_BIST_WEN;
  assign bank_bist_ren[1] = dut.u_ref_store.u_bank_top1.u_macro.A_BIST_REN;
  assign bank_bist_clk[1] = dut.u_ref_store.u_bank_top1.u_macro.A_BIST_CLK;

  assign bank_men[2]      = dut.u_ref_store.u_bank_bot0.u_macro.A_MEN;
  assign bank_bist_en[2]  = dut.u_ref_store.u_bank_bot0.u_macro.A_BIST_EN;
  assign bank_bist_men[2] = dut.u_ref_store.u_bank_bot0.u_macro.A_BIST_MEN;
  assign bank_bist_wen[2] = dut.u_ref_store.u_bank_bot0.u_macro.A_BIST_WEN;
  assign bank_bist_ren[2] = dut.u_ref_store.u_bank_bot0.u_macro.A_BIST_REN;
  assign bank_bist_clk[2] = dut.u_ref_store.u_bank_bot0.u_macro.A_BIST_CLK;

  assign bank_men[3]      = dut.u_ref_store.u_bank_bot1.u_macro.A_MEN;
  assign bank_bist_en[3]  = dut.u_ref_store.u_bank_bot1.u_macro.A_BIST_EN;
  assign bank_bist_men[3] = dut.u_ref_store.u_bank_bot1.u_macro.A_BIST_MEN;
  assign bank_bist_wen[3] = dut.u_ref_store.u_bank_bot1.u_macro.A_BIST_WEN;
  assign bank_bist_ren[3] = dut.u_ref_store.u_bank_bot1.u_macro.A_BIST_REN;
  assign bank_bist_clk[3] = dut.u_ref_store.u_bank_bot1.u_macro.A_BIST_CLK;

  assign bank_men[4]      = dut.u_cur_buffer.u_bank.u_macro.A_MEN;
  assign bank_bist_en[4]  = dut.u_cur_buffer.u_bank.u_macro.A_BIST_EN;
  assign bank_bist_men[4] = dut.u_cur_buffer.u_bank.u_macro.A_BIST_MEN;
  assign bank_bist_wen[4] = dut.u_cur_buffer.u_bank.u_macro.A_BIST_WEN;
  assign bank_bist_ren[4] = dut.u_cur_buffer.u_bank.u_macro.A_BIST_REN;
  assign bank_bist_clk[4] = dut.u_cur_buffer.u_bank.u_macro.A_BIST_CLK;

  assign bank_men[5]      = dut.u_predictor.u_neighbor_bank.u_macro.A_MEN;
  assign bank_bist_en[5]  = dut.u_predictor.u_neighbor_bank.u_macro.A_BIST_EN;
  assign bank_bist_men[5] = dut.u_predictor.u_neighbor_bank.u_macro.A_BIST_MEN;
  assign bank_bist_wen[5] = dut.u_predictor.u_neighbor_bank.u_macro.A_BIST_WEN;
  assign bank_bist_ren[5] = dut.u_predictor.u_neighbor_bank.u_macro.A_BIST_REN;
  assign bank_bist_clk[5] = dut.u_predictor.u_neighbor_bank.u_macro.A_BIST_CLK;

  // -----------------------------------------------------------------------------
  // A_BIST_EN rule
  // -----------------------------------------------------------------------------

  // No access at an edge k unless A_BIST_EN has one value at k - 1, k and
  // k + 1 (MDU interface, section 6.2). Checked at k + 1 from the sampled
  // pins, with an unknown enable taken as an access.
  bit rule_armed;

  function automatic void rule_broken(int bank);
    fail($sformatf("A_BIST_EN rule broken at bank %0d: access at edge %0d beside a change of A_BIST_EN",
                   bank, core_edge - 1));
  endfunction

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_rule
    bist_enable_rule : assert property (
      @(posedge core_clk) disable iff (!rule_armed)
      ($past(bank_men[bank]) !== 1'b0 || $past(bank_bist_men[bank]) !== 1'b0) |->
        (bank_bist_en[bank] === $past(bank_bist_en[bank])) &&
        ($past(bank_bist_en[bank]) === $past(bank_bist_en[bank], 2))
    ) else rule_broken(bank);
  end

  // -----------------------------------------------------------------------------
  // BIST read and write enables
  // -----------------------------------------------------------------------------

  // Each March C- access is one read or one write (functional specification,
  // section 8.2), made through the macro's BIST port (MDU interface, section
  // 6.2). Both enables high at an edge make the macro write through (the SRAM
  // datasheet, BIST operation table), which puts the written word on A_DOUT.
  // The collar's compare never loads that word, and only the pins show the
  // fault. An unknown enable is taken as high.
  longint write_edges [BANKS];

  function automatic void read_beside_write(int bank);
    fail($sformatf("BIST read beside a write at bank %0d: A_BIST_REN and A_BIST_WEN high at edge %0d", bank,
                   core_edge));
  endfunction

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_read
    bist_read_write : assert property (
      @(posedge bank_bist_clk[bank]) disable iff (!rule_armed)
      (bank_bist_wen[bank] !== 1'b0) |-> (bank_bist_ren[bank] === 1'b0)
    ) else read_beside_write(bank);

    always @(posedge bank_bist_clk[bank]) begin
      if (rule_armed && $sampled(bank_bist_wen[bank]) !== 1'b0) begin
        write_edges[bank] = write_edges[bank] + 1;
      end
    end
  end

  // -----------------------------------------------------------------------------
  // Test at the pins
  // -----------------------------------------------------------------------------

  // Sampled 0.2 ns before each rising core edge, the edge whose number is
  // given. A test runs from edge d1, the first at which pix_ready is low
  // after a START, to the first edge at which it is high again.
  typedef enum {IDLE, REQUESTED, RUNNING} phase_t;

  phase_t phase;
  bit     monitor_armed;
  bit     start_optional;
  longint request_edge;
  longint decision_edge;
  longint end_edge;
  longint first_access_edge;
  longint mode_edge;
  longint access_count [BANKS];
  longint enable_changes [BANKS];
  longint access_edges [BANKS];
  longint read_edges [BANKS];
  bit     mode_before;
  logic [BANKS-1:0] enable_before;

  task automatic sample_edge(longint edge_number);
    logic [BANKS-1:0] strobes;
    strobes = bank_bist_men | bank_bist_wen | bank_bist_ren;

    // test_mode holds the BIST strobes low at once and A_BIST_EN from the
    // edge after the first in test mode
    if (test_mode === 1'b1 && strobes !== '0) begin
      fail($sformatf("BIST strobes 0x%02h at edge %0d while test_mode is high", strobes, edge_number));
    end
    if (mode_before && bank_bist_en !== '0) begin
      fail($sformatf("A_BIST_EN 0x%02h at edge %0d, after an edge in test mode", bank_bist_en, edge_number));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_bist_en[bank] !== enable_before[bank]) begin
        enable_changes[bank] = enable_changes[bank] + 1;
      end
      if (bank_men[bank] !== 1'b0 || bank_bist_men[bank] !== 1'b0) begin
        access_edges[bank] = access_edges[bank] + 1;
      end
    end
    mode_before   = (test_mode === 1'b1);
    enable_before = bank_bist_en;

    // A read enable alone only where the test reads that bank
    if (phase == RUNNING) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (bank_bist_ren[bank] !== 1'b0 && bank_bist_wen[bank] === 1'b0) begin
          read_edges[bank] = read_edges[bank] + 1;
          if (!sequence_reads(bank, edge_number - decision_edge - FIRST_ACCESS)) begin
            fail($sformatf("BIST read at bank %0d at edge d1 + %0d, where the test reads nothing from it (%s)", bank,
                           edge_number - decision_edge, march_text(edge_number - decision_edge - FIRST_ACCESS)));
          end
        end
      end
    end

    case (phase)
      IDLE, REQUESTED: begin
        if (phase == REQUESTED && pix_ready === 1'b0) begin
          phase         = RUNNING;
          decision_edge = edge_number;
        end else if (pix_ready !== 1'b1) begin
          fail($sformatf("pix_ready %b at edge %0d with no test", pix_ready, edge_number));
        end else if (phase == REQUESTED && edge_number - request_edge > START_LIMIT) begin
          if (!start_optional) begin
            fail($sformatf("no test started %0d edges after START", START_LIMIT));
          end
          phase = IDLE;
        end
        if (phase != RUNNING && (strobes !== '0 || bank_bist_en !== '0)) begin
          fail($sformatf("BIST strobes 0x%02h, A_BIST_EN 0x%02h at edge %0d with no test", strobes,
                         bank_bist_en, edge_number));
        end
      end
      RUNNING: begin
        if (pix_ready === 1'b1) begin
          phase    = IDLE;
          end_edge = edge_number;
        end else begin
          if (pix_ready !== 1'b0 || desc_valid !== 1'b0) begin
            fail($sformatf("pix_ready %b desc_valid %b at edge d1 + %0d", pix_ready, desc_valid,
                           edge_number - decision_edge));
          end
          if (mode_edge < 0 && test_mode === 1'b1) begin
            mode_edge = edge_number;
          end
          if (mode_edge >= 0 && edge_number > mode_edge && (strobes !== '0 || bank_bist_en !== '0)) begin
            fail($sformatf("BIST strobes 0x%02h, A_BIST_EN 0x%02h at edge d1 + %0d, after test_mode rose at d1 + %0d",
                           strobes, bank_bist_en, edge_number - decision_edge, mode_edge - decision_edge));
          end
          for (int bank = 0; bank < BANKS; bank++) begin
            if (bank_bist_men[bank] === 1'b1) begin
              access_count[bank] = access_count[bank] + 1;
              if (first_access_edge < 0) begin
                first_access_edge = edge_number;
              end
            end
          end
        end
      end
    endcase
  endtask

  initial begin
    phase          = IDLE;
    monitor_armed  = 1'b0;
    start_optional = 1'b0;
    mode_before    = 1'b0;
    enable_before  = '0;
    forever begin
      @(negedge core_clk);
      #(core_period / 2.0 - 0.2);
      if (monitor_armed) begin
        sample_edge(core_edge + 1);
      end
    end
  end

  // -----------------------------------------------------------------------------
  // AHB master
  // -----------------------------------------------------------------------------

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 8'h00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic bus_address(bit write, bit [7:0] address);
    @(negedge fabric_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    @(negedge fabric_clk);
    bus_idle();
  endtask

  task automatic bus_write(bit [7:0] address, bit [31:0] data);
    bus_address(1'b1, address);
    ahb_hwdata = data;
    @(negedge fabric_clk);
  endtask

  task automatic bus_read(bit [7:0] address, output bit [31:0] data);
    int waits;
    bus_address(1'b0, address);
    waits = 0;
    do begin
      @(negedge fabric_clk);
      waits = waits + 1;
    end while (ahb_hreadyout !== 1'b1 && waits < 4);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      fail($sformatf("read of 0x%02h: hreadyout %b hresp %b", address, ahb_hreadyout, ahb_hresp));
    end
    data = ahb_hrdata;
  endtask

  // -----------------------------------------------------------------------------
  // March C- positions
  // -----------------------------------------------------------------------------

  // Element, address and operation of access number index (functional
  // specification, section 8.2)
  function automatic void march_step(int index, output int element, output int address, output string operation);
    int step;
    step = index % BACKGROUND;
    if (step < 256) begin
      element   = 1;
      address   = step;
      operation = "w0";
    end else if (step < 2304) begin
      element   = 2 + (step - 256) / 512;
      address   = ((step - 256) % 512) / 2;
      if (element >= 4) begin
        address = 255 - address;
      end
      operation = (element == 2 || element == 4) ? (step[0] ? "w1" : "r0") : (step[0] ? "w0" : "r1");
    end else begin
      element   = 6;
      address   = step - 2304;
      operation = "r0";
    end
  endfunction

  function automatic string march_text(int index);
    int    element;
    int    address;
    string operation;
    if (index < 0) begin
      return $sformatf("%0d edge%s before the first access", -index, index == -1 ? "" : "s");
    end
    if (index >= ACCESSES) begin
      return $sformatf("%0d edge%s after the last access", index - ACCESSES + 1, index == ACCESSES ? "" : "s");
    end
    march_step(index, element, address, operation);
    return $sformatf("access %0d, %s background, element %0d, %s at address %0d", index,
                     index < BACKGROUND ? "solid" : "checkerboard", element, operation, address);
  endfunction

  // Whether access number index reads the bank
  function automatic bit sequence_reads(int bank, longint index);
    int    element;
    int    address;
    string operation;
    if (index < 0 || index >= ACCESSES) begin
      return 1'b0;
    end
    march_step(int'(index), element, address, operation);
    return operation[0] == "r" && (bank < 4 || address < SMALL_WORDS);
  endfunction

  // Accesses of a 64-word bank before access number index
  function automatic int small_accesses_before(int index);
    int    count;
    int    element;
    int    address;
    string operation;
    count = 0;
    for (int step = 0; step < index && step < ACCESSES; step++) begin
      march_step(step, element, address, operation);
      if (address < SMALL_WORDS) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  // -----------------------------------------------------------------------------
  // Tests
  // -----------------------------------------------------------------------------

  task automatic request_test(bit [31:0] control);
    if (phase != IDLE) begin
      fail("bench sequencing: START while a test runs");
    end
    first_access_edge = -1;
    mode_edge         = -1;
    end_edge          = -1;
    for (int bank = 0; bank < BANKS; bank++) begin
      access_count[bank] = 0;
    end
    bus_write(ADDRESS_MBIST_CTRL, control);
    request_edge = core_edge;
    phase        = REQUESTED;
  endtask

  task automatic start_test(bit [31:0] control = START_ALL_BANKS);
    request_test(control);
    while (phase == REQUESTED) begin
      @(posedge core_clk);
    end
  endtask

  // test_mode high at `count` rising edges from edge `first`. It rises
  // 1 ns after the edge before (early) or 1 ns before edge `first` (late),
  // and falls 1 ns after its last edge (early) or 1 ns before the next edge
  // (late).
  task automatic pulse_test_mode(longint first, int count, bit rise_early, bit fall_late);
    while (core_edge < first - 1) begin
      @(posedge core_clk);
    end
    if (core_edge != first - 1) begin
      fail($sformatf("bench sequencing: pulse due at edge %0d, now %0d", first, core_edge));
    end
    #(rise_early ? 1.0 : core_period - 1.0);
    test_mode = 1'b1;
    while (core_edge < first + count - 1) begin
      @(posedge core_clk);
    end
    #(fall_late ? core_period - 1.0 : 1.0);
    test_mode = 1'b0;
  endtask

  // The end of a test at the pins, then its result
  task automatic finish_test(string what, output bit [31:0] status);
    int reads;
    while (phase == RUNNING && core_edge < decision_edge + TEST_CYCLES + 200) begin
      @(posedge core_clk);
    end
    if (phase == RUNNING) begin
      fail($sformatf("%s: pix_ready still low at d1 + %0d", what, core_edge - decision_edge));
      phase = IDLE;
    end else if (end_edge - decision_edge != TEST_CYCLES) begin
      fail($sformatf("%s: pix_ready low for %0d edges, want %0d", what, end_edge - decision_edge,
                     TEST_CYCLES));
    end
    reads = 0;
    do begin
      bus_read(ADDRESS_MBIST_STATUS, status);
      reads = reads + 1;
    end while (status[0] && reads < RESULT_READS);
    if (status[0]) begin
      fail($sformatf("%s: MBIST_STATUS 0x%08h, RUNNING still 1 after %0d reads", what, status, reads));
    end
  endtask

  // A whole test with no pulse: every bank accessed as March C- gives, and
  // A_BIST_EN raised and lowered once on each
  task automatic whole_test(string what);
    bit [31:0] status;
    longint    changes [BANKS];
    for (int bank = 0; bank < BANKS; bank++) begin
      changes[bank] = enable_changes[bank];
    end
    start_test();
    finish_test(what, status);
    if (status != STATUS_DONE) begin
      fail($sformatf("%s: MBIST_STATUS 0x%08h, want 0x%08h", what, status, STATUS_DONE));
    end
    if (first_access_edge - decision_edge != FIRST_ACCESS) begin
      fail($sformatf("%s: first access at d1 + %0d, want d1 + %0d", what, first_access_edge - decision_edge,
                     FIRST_ACCESS));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      int want;
      want = bank < 4 ? ACCESSES : SMALL_ACCESSES;
      if (access_count[bank] != want || enable_changes[bank] - changes[bank] != 2) begin
        fail($sformatf("%s: bank %0d made %0d accesses and %0d A_BIST_EN changes, want %0d and 2", what,
                       bank, access_count[bank], enable_changes[bank] - changes[bank], want));
      end
    end
    $display("NOTE %s: %s, %0d edges, MBIST_STATUS 0x%08h", test_name, what, end_edge - decision_edge, status);
  endtask

  // A test with one test_mode pulse from access number `index` (negative:
  // before the first access; from ACCESSES on: in the drain). Accesses stop
  // at the pulse for good, the test keeps its length, and it ends DONE.
  task automatic pulse_test(int index, int count, bit rise_early, bit fall_late);
    bit [31:0] status;
    longint    first;
    string     what;
    int        reached;
    what = $sformatf("pulse of %0d edge%s (%s rise, %s fall) at %s", count, count == 1 ? "" : "s",
                     rise_early ? "early" : "late", fall_late ? "late" : "early", march_text(index));
    start_test();
    first = decision_edge + FIRST_ACCESS + index;
    pulse_test_mode(first, count, rise_early, fall_late);
    finish_test(what, status);
    if (status[3:1] != 3'b001) begin
      fail($sformatf("%s: MBIST_STATUS 0x%08h, want DONE alone", what, status));
    end
    if (mode_edge != first && first < decision_edge + TEST_CYCLES) begin
      fail($sformatf("%s: test_mode first seen at d1 + %0d, want d1 + %0d", what, mode_edge - decision_edge,
                     first - decision_edge));
    end
    reached = index < 0 ? 0 : index > ACCESSES ? ACCESSES : index;
    for (int bank = 0; bank < BANKS; bank++) begin
      int want;
      want = bank < 4 ? reached : small_accesses_before(reached);
      if (access_count[bank] != want) begin
        fail($sformatf("%s: bank %0d made %0d accesses, want %0d before the pulse and none after", what, bank,
                       access_count[bank], want));
      end
    end
    $display("NOTE %s: %s, %0d edges, MBIST_STATUS 0x%08h", test_name, what, end_edge - decision_edge, status);
  endtask

  // Pulses inside the elements and at their ends
  task automatic test_elements();
    whole_test("test with no pulse");
    pulse_test(100, 40, 1'b1, 1'b1);
    pulse_test(256 + 2 * 37 + 1, 1, 1'b0, 1'b0);
    pulse_test(256 + 2 * 37, 1, 1'b1, 1'b1);
    pulse_test(767, 2, 1'b0, 1'b1);
    pulse_test(1279, 1, 1'b1, 1'b0);
    pulse_test(BACKGROUND + 1280 + 2 * (255 - 63), 1, 1'b0, 1'b0);
    pulse_test(BACKGROUND + 1791, 1, 1'b0, 1'b1);
    whole_test("test after the pulses");
  endtask

  // Pulses at the first and last access, around the backgrounds' change,
  // before the first access and in the drain
  task automatic test_ends();
    whole_test("test with no pulse");
    pulse_test(-2, 1, 1'b0, 1'b0);
    pulse_test(0, 1, 1'b1, 1'b0);
    pulse_test(BACKGROUND - 1, 3, 1'b0, 1'b1);
    pulse_test(ACCESSES - 1, 1, 1'b0, 1'b0);
    pulse_test(ACCESSES, 1, 1'b1, 1'b1);
    pulse_test(ACCESSES + 2, 20, 1'b0, 1'b0);
    pulse_test(1000, 3000, 1'b1, 1'b0);
    whole_test("test after the pulses");
  endtask

  // MBIST_CTRL with START and INJECT set
  function automatic bit [31:0] inject_control(int bank, int bit_number, int address, bit [5:0] banks);
    return {2'd0, 6'(bit_number), 8'(address), 2'd0, banks, 3'd0, 3'(bank), 2'b11};
  endfunction

  // MBIST_STATUS of a done test whose one fail is the injected one
  function automatic bit [31:0] inject_status(int bank, int address);
    return {8'(address), 5'd0, 3'(bank), 2'd0, 6'(1 << bank), 8'h02};
  endfunction

  // Accesses at the pins of each bank, none at a bank left out
  task automatic check_accesses(string what, bit [5:0] banks);
    for (int bank = 0; bank < BANKS; bank++) begin
      int want;
      want = !banks[bank] ? 0 : bank < 4 ? ACCESSES : SMALL_ACCESSES;
      if (access_count[bank] != want) begin
        fail($sformatf("%s: bank %0d made %0d accesses, want %0d", what, bank, access_count[bank], want));
      end
    end
  endtask

  // Every bit number at every bank, one test each, odd bits with the
  // injected bank alone selected. The collars hold the injected bit as a row
  // and a column of eight, so a wrong row or column bit shows only at the
  // bits that it serves. A bank's wrong results are counted and the first is
  // reported once, so that a fault in every collar still names every bank.
  task automatic test_inject();
    for (int bank = 0; bank < BANKS; bank++) begin
      int        wrong;
      int        first_bit;
      int        first_address;
      bit [31:0] first_status;
      wrong = 0;
      for (int bit_number = 0; bit_number < 64; bit_number++) begin
        int        address;
        bit [5:0]  banks;
        bit [31:0] status;
        string     what;
        address = bank < 4 ? 4 * bit_number + bank : 63 - bit_number;
        banks   = bit_number[0] ? 6'(1 << bank) : ALL_BANKS;
        what    = $sformatf("bit %0d injected at bank %0d, address %0d", bit_number, bank, address);
        start_test(inject_control(bank, bit_number, address, banks));
        finish_test(what, status);
        check_accesses(what, banks);
        if (status != inject_status(bank, address)) begin
          if (wrong == 0) begin
            first_bit     = bit_number;
            first_address = address;
            first_status  = status;
          end
          wrong = wrong + 1;
        end
      end
      if (wrong != 0) begin
        fail($sformatf("injected fails at bank %0d: %0d of 64 bits reported wrong, the first bit %0d at address %0d with MBIST_STATUS 0x%08h, want 0x%08h",
                       bank, wrong, first_bit, first_address, first_status, inject_status(bank, first_address)));
      end
      $display("NOTE %s: bank %0d, 64 injected bits, %0d reported wrong", test_name, bank, wrong);
    end
  endtask

  // A fabric reset `delay` fabric cycles after the data phase of a START
  // that injects a fail. The request may reach the core or be lost (MDU
  // interface, section 4.2), but a test that runs carries that START's
  // banks and injection, and a lost one leaves no test and MBIST_STATUS 0.
  task automatic reset_after_start(int delay);
    bit [5:0]  banks;
    bit [31:0] status;
    string     what;
    banks = 6'b000100;
    what  = $sformatf("fabric reset %0d cycle%s after START", delay, delay == 1 ? "" : "s");
    request_test(inject_control(2, 27, 5, banks));
    start_optional = 1'b1;
    repeat (delay) begin
      @(negedge fabric_clk);
    end
    fabric_rst_n = 1'b0;
    repeat (3) begin
      @(negedge fabric_clk);
    end
    fabric_rst_n = 1'b1;
    while (phase == REQUESTED) begin
      @(posedge core_clk);
    end
    start_optional = 1'b0;
    if (phase == RUNNING) begin
      int reads;
      finish_test(what, status);
      check_accesses(what, banks);

      // RUNNING reads 0 from the reset on, so the result is awaited by DONE
      reads = 0;
      while (!status[1] && reads < RESULT_READS) begin
        bus_read(ADDRESS_MBIST_STATUS, status);
        reads = reads + 1;
      end
      if (status != inject_status(2, 5)) begin
        fail($sformatf("%s: the test that ran gave MBIST_STATUS 0x%08h, want 0x%08h from the START's fields", what,
                       status, inject_status(2, 5)));
      end
      $display("NOTE %s: %s, the test ran, MBIST_STATUS 0x%08h", test_name, what, status);
    end else begin
      while (core_edge < request_edge + TEST_CYCLES + 200) begin
        @(posedge core_clk);
      end
      bus_read(ADDRESS_MBIST_STATUS, status);
      if (status != 32'd0) begin
        fail($sformatf("%s: the START was lost, but MBIST_STATUS reads 0x%08h", what, status));
      end
      $display("NOTE %s: %s, the START was lost, MBIST_STATUS 0x%08h", test_name, what, status);
    end
  endtask

  // Fabric resets in the cycles after a START's data phase, the first while
  // the request has not left the slave
  task automatic test_fabric_reset();
    whole_test("test before the resets");
    reset_after_start(0);
    reset_after_start(1);
    reset_after_start(2);
    whole_test("test after the resets");
  endtask

  // -----------------------------------------------------------------------------
  // Run
  // -----------------------------------------------------------------------------

  initial begin
    #1;
    #(watchdog_ms * 1.0e6 - 1.0);
    $display("BENCH FAIL %s: watchdog after %0d ms of simulated time", test_name, watchdog_ms);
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
    rule_armed   = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      enable_changes[bank] = 0;
      access_edges[bank]   = 0;
      write_edges[bank]    = 0;
      read_edges[bank]     = 0;
    end
    bus_idle();

    // both resets, then the aborted result that every core reset sends
    #1;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (4) begin
      @(negedge fabric_clk);
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    repeat (3) begin
      @(negedge core_clk);
    end
    rule_armed    = 1'b1;
    monitor_armed = 1'b1;
    repeat (40) begin
      @(negedge fabric_clk);
    end

    case (test_name)
      "elements":     test_elements();
      "ends":         test_ends();
      "inject":       test_inject();
      "fabric_reset": test_fabric_reset();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (10) begin
      @(negedge core_clk);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (access_edges[bank] == 0) begin
        fail($sformatf("the A_BIST_EN rule met no access at bank %0d", bank));
      end
    end
    $display("NOTE %s: A_BIST_EN rule checked at %0d, %0d, %0d, %0d, %0d and %0d access edges of banks 0 to 5",
             test_name, access_edges[0], access_edges[1], access_edges[2], access_edges[3], access_edges[4],
             access_edges[5]);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (write_edges[bank] == 0 || read_edges[bank] == 0) begin
        fail($sformatf("the BIST enable checks met %0d write and %0d read edges at bank %0d", write_edges[bank],
                       read_edges[bank], bank));
      end
    end
    $display("NOTE %s: A_BIST_REN checked low at %0d, %0d, %0d, %0d, %0d and %0d write edges of banks 0 to 5",
             test_name, write_edges[0], write_edges[1], write_edges[2], write_edges[3], write_edges[4],
             write_edges[5]);
    $display("NOTE %s: A_BIST_REN checked against March C- at %0d, %0d, %0d, %0d, %0d and %0d read edges of banks 0 to 5",
             test_name, read_edges[0], read_edges[1], read_edges[2], read_edges[3], read_edges[4], read_edges[5]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
