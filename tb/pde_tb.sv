// PDE top-level testbench

module pde_tb;

  // Inverse-PQ segments of pde_top's default, which the cases must be computed for
  localparam int DESIGN_PQ_SEGMENTS = 64;

  // Register map
  localparam logic [7:0] ADDR_ID          = 8'h00;
  localparam logic [7:0] ADDR_CONTROL     = 8'h01;
  localparam logic [7:0] ADDR_FRAME_SIZE  = 8'h02;
  localparam logic [7:0] ADDR_GAIN        = 8'h03;
  localparam logic [7:0] ADDR_COMMIT      = 8'h04;
  localparam logic [7:0] ADDR_CTRL_STATUS = 8'h05;
  localparam logic [7:0] ADDR_CURVE_ADDR  = 8'h08;
  localparam logic [7:0] ADDR_CURVE_DATA  = 8'h09;
  localparam logic [7:0] ADDR_STATUS      = 8'h10;
  localparam logic [7:0] ADDR_IRQ_ENABLE  = 8'h11;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h12;
  localparam logic [7:0] ADDR_ALIGN_COUNT = 8'h13;
  localparam logic [7:0] ADDR_SIZE_COUNT  = 8'h14;
  localparam logic [7:0] ADDR_DROP_COUNT  = 8'h15;
  localparam logic [7:0] ADDR_ENGINE      = 8'h16;

  localparam logic [31:0] ID_VALUE         = 32'h5044_4501;
  localparam logic [31:0] FRAME_SIZE_RESET = 32'h0438_0780;
  localparam logic [31:0] GAIN_RESET       = 32'h0010_1010;

  // Reset length and latency from the specification
  localparam real RESET_NS        = 320.0;
  localparam int  OVERLAY_LATENCY = 19;
  localparam int  LATENCY_LIMIT   = 22;

  // Revision under test
  // PDE_A1 expects the sum saturation flag in STATUS bit 4, and PDE_A1_ROUNDING the rounded overlay code. A1 built
  // without its first change is PDE_A1 alone, and keeps the truncated code of A0.
`ifdef PDE_A1
  localparam bit  REVISION_A1 = 1'b1;
`else
  localparam bit  REVISION_A1 = 1'b0;
`endif
`ifdef PDE_A1_ROUNDING
  localparam bit  ROUNDING = 1'b1;
`else
  localparam bit  ROUNDING = 1'b0;
`endif

  // Overlay code field of an expected beat, [15:8] rounded and [7:0] truncated
  localparam int  OVERLAY_LSB = ROUNDING ? 8 : 0;

  // Clocks and resets
  real         core_period_ns = 11.223;
  real         ctrl_period_ns = 20.0;
  real         ctrl_phase_ns  = 7.37;
  logic        core_clk   = 1'b0;
  logic        ctrl_clk   = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ctrl_rst_n = 1'b1;

  // Video inputs
  logic [29:0] s_ref_tdata  = '0;
  logic        s_ref_tvalid = 1'b0;
  logic        s_ref_tuser  = 1'b0;
  logic        s_ref_tlast  = 1'b0;
  logic        s_ref_tready;
  logic [29:0] s_tst_tdata  = '0;
  logic        s_tst_tvalid = 1'b0;
  logic        s_tst_tuser  = 1'b0;
  logic        s_tst_tlast  = 1'b0;
  logic        s_tst_tready;

  // Overlay and tile outputs
  logic [7:0]  m_ovl_tdata;
  logic        m_ovl_tvalid;
  logic        m_ovl_tuser;
  logic        m_ovl_tlast;
  logic [31:0] m_tile_tdata;
  logic        m_tile_tvalid;
  logic        m_tile_tlast;
  logic        m_tile_tready = 1'b1;

  // Register port
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        irq;

  // Test port, held functional
  logic        test_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

  pde_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .s_ref_tdata   (s_ref_tdata),
    .s_ref_tvalid  (s_ref_tvalid),
    .s_ref_tuser   (s_ref_tuser),
    .s_ref_tlast   (s_ref_tlast),
    .s_ref_tready  (s_ref_tready),
    .s_tst_tdata   (s_tst_tdata),
    .s_tst_tvalid  (s_tst_tvalid),
    .s_tst_tuser   (s_tst_tuser),
    .s_tst_tlast   (s_tst_tlast),
    .s_tst_tready  (s_tst_tready),
    .m_ovl_tdata   (m_ovl_tdata),
    .m_ovl_tvalid  (m_ovl_tvalid),
    .m_ovl_tuser   (m_ovl_tuser),
    .m_ovl_tlast   (m_ovl_tlast),
    .m_tile_tdata  (m_tile_tdata),
    .m_tile_tvalid (m_tile_tvalid),
    .m_tile_tlast  (m_tile_tlast),
    .m_tile_tready (m_tile_tready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run state
  string       test_name     = "";
  string       test_names [$];
  string       missed_tests [$];
  int          tests_played  = 0;
  bit          test_open     = 1'b0;
  int unsigned seed          = 1;
  int unsigned random_word   = 32'h1234_5678;
  int          errors        = 0;
  bit          checks_on     = 1'b0;
  real         watchdog_ns   = 0.0;
  real         test_start_ns = 0.0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= 30)
      $display("[%0.1f ns] ERROR %s", $realtime, what);
    if (errors == 30)
      $display("[%0.1f ns] further messages suppressed", $realtime);
  endfunction

  function automatic void progress(input string what);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, what);
  endfunction

  // Draw a pseudo-random word (xorshift32), independent of the simulator's generator
  function automatic int unsigned draw();
    random_word ^= random_word << 13;
    random_word ^= random_word >> 17;
    random_word ^= random_word << 5;
    return random_word;
  endfunction

  function automatic int unsigned draw_range(input int unsigned low, input int unsigned high);
    return low + (draw() % (high - low + 1));
  endfunction

  // Close the current test; a test with a missed check goes on the list of misses
  function automatic void close_test();
    if (errors == 0) begin
      progress("all checks passed");
    end else begin
      $display("%s: %0d check(s) missed", test_name, errors);
      missed_tests.push_back(test_name);
    end
    tests_played++;
    test_open = 1'b0;
  endfunction

  function automatic string join_names(input string names [$], input int first);
    string text;
    text = "";
    for (int i = first; i < names.size(); i++)
      text = {text, i > first ? " " : "", names[i]};
    return text;
  endfunction

  // End the run: BENCH PASS only when every listed test was played and passed
  task automatic finish_run();
    if (test_open)
      close_test();
    if (test_names.size() > 1) begin
      $display("list: %0d of %0d tests played, %0d passed", tests_played, test_names.size(),
               tests_played - missed_tests.size());
      if (missed_tests.size() > 0)
        $display("list: missed %s", join_names(missed_tests, 0));
      if (tests_played < test_names.size())
        $display("list: not played %s", join_names(test_names, tests_played));
    end
    if (missed_tests.size() == 0 && tests_played == test_names.size())
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  `include "tb/pde_tb_ports.svh"
  `include "tb/pde_tb_video.svh"
  `include "tb/pde_tb_runs.svh"
  `include "tb/pde_tb_a1.svh"

  // Core and control clocks
  // Every test restarts both clocks from its own start time, so that a test in a list sees the ctrl_clk phase of
  // its seed exactly as it does when played alone. A clock loop ends when the generation moves on.
  int clock_generation = 0;

  task automatic stop_clocks();
    clock_generation++;
    core_clk = 1'b0;
    ctrl_clk = 1'b0;
  endtask

  // Take the generation before the fork, because the forked loops start only when the caller waits, and a test
  // that ends at once would otherwise let them see the next test's generation.
  task automatic start_clocks();
    int generation;
    generation = clock_generation;
    fork
      begin
        #0.5;
        while (generation == clock_generation) begin
          #(core_period_ns / 2.0);
          if (generation == clock_generation)
            core_clk = ~core_clk;
        end
      end
      begin
        #0.5;
        #(ctrl_phase_ns);
        while (generation == clock_generation) begin
          #(ctrl_period_ns / 2.0);
          if (generation == clock_generation)
            ctrl_clk = ~ctrl_clk;
        end
      end
    join_none
  endtask

  // Return the bench's ports and run state to their values at time 0
  task automatic clear_bench();
    checks_on = 1'b0;
    watchdog_ns = 0.0;
    errors = 0;
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    s_ref_tdata = '0;
    s_ref_tvalid = 1'b0;
    s_ref_tuser = 1'b0;
    s_ref_tlast = 1'b0;
    s_tst_tdata = '0;
    s_tst_tvalid = 1'b0;
    s_tst_tuser = 1'b0;
    s_tst_tlast = 1'b0;
    m_tile_tready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clear_port_state();
    clear_video_state();
    clear_run_state();
    clear_a1_state();
  endtask

  // Start a test with its own seed and ctrl_clk phase
  task automatic start_test(input string name);
    int unsigned hash;
    string revision_text;
    string code_text;
    stop_clocks();
    clear_bench();
    test_name = name;
    test_open = 1'b1;
    test_start_ns = $realtime;
    hash = 0;
    foreach (test_name[i])
      hash = hash * 31 + test_name[i];
    seed = hash;
    void'($value$plusargs("seed=%d", seed));
    random_word = (seed == 0) ? 32'h9e37_79b9 : seed;
    repeat (4)
      void'(draw());
    ctrl_phase_ns = 1.0 + draw_range(0, 17999) / 1000.0;
    if (test_names.size() > 1)
      $display("[%0.1f ns] list: test %0d of %0d, %s", $realtime, tests_played + 1, test_names.size(), test_name);
    $display("%s: core_clk %0.3f ns, ctrl_clk %0.3f ns, ctrl phase %0.3f ns, seed %0d",
             test_name, core_period_ns, ctrl_period_ns, ctrl_phase_ns, seed);
    revision_text = REVISION_A1 ? "A1" : "A0";
    code_text = ROUNDING ? "rounded" : "truncated";
    $display("%s: expecting revision %s, overlay code %s", test_name, revision_text, code_text);
    start_clocks();
  endtask

  // Play +test=NAME, or the tests of +tests=NAME,NAME,... in their order
  initial begin
    string list_text;
    int first;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    trace_registers = $test$plusargs("trace_registers");
    if ($value$plusargs("tests=%s", list_text)) begin
      first = 0;
      for (int i = 0; i <= list_text.len(); i++)
        if (i == list_text.len() || list_text[i] == ",") begin
          test_names.push_back(list_text.substr(first, i - 1));
          first = i + 1;
        end
    end else begin
      void'($value$plusargs("test=%s", test_name));
      test_names.push_back(test_name);
    end
    foreach (test_names[index]) begin
      start_test(test_names[index]);
      run_selected();
      close_test();
    end
    finish_run();
  end

  // Stop a hung test
  initial forever begin
    #100;
    if (watchdog_ns > 0.0 && $realtime - test_start_ns > watchdog_ns) begin
      errors++;
      $display("[%0.1f ns] ERROR watchdog: %s still running after %0.0f ns", $realtime, test_name, watchdog_ns);
      finish_run();
    end
  end

endmodule
