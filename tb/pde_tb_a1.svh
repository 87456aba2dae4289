// Revision A1 runs

  localparam logic [31:0] SUM_SATURATED = 32'h10;

  // Frames started since the last core reset, which number the tile records
  int frames_since_reset = 0;

  // Time and step of the last core_clk edge, to place a register write against the core clock
  real core_edge_ns        = 0.0;
  real core_period_seen_ns = 0.0;

  always @(posedge core_clk) begin
    core_period_seen_ns = $realtime - core_edge_ns;
    core_edge_ns = $realtime;
  end

  function automatic bit flag_expected(input bit saturated);
    return REVISION_A1 && saturated;
  endfunction

  // Play one case frame alone from a stopped engine, and wait for its last record
  task automatic play_alone(input string name, input int frame, input string what);
    if (name != case_name)
      load_case(name);
    play_clear();
    play_frame(frame, frames_since_reset % 256, BAND_EXACT, 1'b0);
    stop_engine({what, ": stop before the frame"});
    play_start(what);
    wait_drained(20000, what);
    frames_since_reset++;
  endtask

  // Check STATUS[4] and irq with IRQ_ENABLE = 0x10
  task automatic check_flag(input bit saturated, input string what);
    logic [31:0] data;
    bit want;
    want = flag_expected(saturated);
    reg_read(ADDR_STATUS, data);
    if (data[4] !== want)
      fail($sformatf("%s: STATUS reads 0x%08h, bit 4 should be %0d", what, data, want));
    ctrl_cycles(4);
    if (irq !== want)
      fail($sformatf("%s: irq is %b with IRQ_ENABLE 0x10 and STATUS[4] expected %0d", what, irq, want));
  endtask

  task automatic clear_flag(input string what);
    reg_write(ADDR_STATUS, SUM_SATURATED);
    ctrl_cycles(4);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq still high 4 ctrl_clk cycles after the clear of STATUS[4]", what));
    reg_check(ADDR_STATUS, 32'h0, SUM_SATURATED, {what, ": STATUS[4] after its clear"});
  endtask

  // Overlay code at every half-LSB boundary and at the saturated top code
  task automatic run_a1_round();
    bit sums_seen [510];
    bit top_seen;
    bit below_top_seen;
    int changed;
    int missing;
    int truncated;
    int rounded;
    bring_up(3.0e6);
    load_pq_curves();
    plan_case("a1_round", BAND_EXACT, 1'b0);

    // Recover de from the two codes of each beat, to show that the case reaches every row of the code table
    changed = 0;
    top_seen = 1'b0;
    below_top_seen = 1'b0;
    foreach (ovl_expect[beat]) begin
      truncated = ovl_expect[beat][7:0];
      rounded = ovl_expect[beat][15:8];
      if (truncated != rounded)
        changed++;
      if (truncated == 8'd254 && rounded == 8'd255)
        below_top_seen = 1'b1;
      else if (truncated == 8'd255 && rounded == 8'd255)
        top_seen = 1'b1;
      else if ((rounded == truncated || rounded == truncated + 1) && truncated + rounded < 509)
        sums_seen[truncated + rounded] = 1'b1;
      else
        fail($sformatf("case a1_round, beat %0d: truncated code %0d and rounded code %0d fit no de", beat, truncated, rounded));
    end
    missing = 0;
    foreach (sums_seen[value])
      if (!sums_seen[value] && value < 509)
        missing++;
    if (missing > 0 || !below_top_seen || !top_seen)
      fail($sformatf("case a1_round misses %0d values of de below 509%s%s", missing,
                     below_top_seen ? "" : ", and de = 509", top_seen ? "" : ", and de of 510 and above"));
    progress($sformatf("the case plays every de from 0 to 509 and de above 509; %0d of %0d codes differ between truncation and rounding",
                       changed, ovl_expect.size()));

    latency_on = 1'b1;
    play_all("a1_round");
    report_outputs("a1_round");
    check_counters("a1_round", 0, 32'h0);
  endtask

  // Flag set by a first tile, a last tile and a band, held across frames and commits until cleared
  task automatic run_a1_flag();
    string tiles_what [5] = '{"first tile over the limit in its middle",
                              "last tile at exactly the limit at the last pair",
                              "last tile one over the limit at the last pair",
                              "last tile column of a 1920-wide frame over the limit at the last pair",
                              "half-scale band of the last tile over the limit"};
    logic [31:0] saturating;
    bring_up(6.0e6);
    load_pq_curves();
    reg_write(ADDR_IRQ_ENABLE, SUM_SATURATED);
    reg_check(ADDR_IRQ_ENABLE, SUM_SATURATED, 32'h1f, "IRQ_ENABLE with bit 4 written");
    latency_on = 1'b1;
    frames_since_reset = 0;

    // Judge each frame alone after its last record, and clear the flag after a saturating one
    load_case("a1_tiles");
    saturating = case_info[14];
    for (int frame = 0; frame < case_frames; frame++) begin
      progress($sformatf("a1_tiles frame %0d: %s", frame, tiles_what[frame]));
      play_alone("a1_tiles", frame, $sformatf("a1_tiles frame %0d", frame));
      check_flag(saturating[frame], tiles_what[frame]);
      if (flag_expected(saturating[frame]))
        clear_flag(tiles_what[frame]);
    end
    report_outputs("a1_tiles");

    // Reach the limit exactly, then pass it by one at the last pair
    load_case("a1_saturate");
    saturating = case_info[14];
    if (saturating[1] || !saturating[2] || saturating[0] || saturating[3] || !saturating[4])
      fail($sformatf("case a1_saturate gives saturating frames 0x%0h, the run needs 0x14", saturating));
    play_alone("a1_saturate", 1, "a1_saturate frame 1");
    check_flag(1'b0, "tile sum of exactly 2^24 - 1");
    play_alone("a1_saturate", 2, "a1_saturate frame 2");
    check_flag(1'b1, "tile sum one over 2^24 - 1 at the last pair");

    // Hold the flag across a frame alone, then two back-to-back frames with a commit between them
    play_alone("a1_saturate", 3, "a1_saturate frame 3");
    check_flag(1'b1, "flag one frame after the saturating frame");
    play_clear();
    play_frame(3, frames_since_reset % 256, BAND_EXACT, 1'b0);
    play_frame(0, (frames_since_reset + 1) % 256, BAND_EXACT, 1'b0);
    play_commit[1] = 1'b1;
    stop_engine("stop before two back-to-back frames");
    play_all("a1_saturate frames 3 and 0 back to back");
    frames_since_reset += 2;
    check_flag(1'b1, "flag after two more frames and a commit");

    // Leave the flag alone when other bits are cleared or nothing is written
    reg_write(ADDR_STATUS, 32'h0f);
    reg_check(ADDR_STATUS, SUM_SATURATED & {32{REVISION_A1}}, 32'h1f, "STATUS after clearing bits 0 to 3");
    reg_write(ADDR_STATUS, 32'h0);
    reg_check(ADDR_STATUS, SUM_SATURATED & {32{REVISION_A1}}, 32'h1f, "STATUS after writing 0");

    // Mask and unmask the flag's interrupt
    reg_write(ADDR_IRQ_ENABLE, 32'h0f);
    ctrl_cycles(4);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE 0x0f and only STATUS[4] set");
    reg_write(ADDR_IRQ_ENABLE, SUM_SATURATED);
    ctrl_cycles(4);
    if (irq !== REVISION_A1)
      fail($sformatf("irq is %b 4 ctrl_clk cycles after IRQ_ENABLE[4] was set with STATUS[4] expected %0d", irq, REVISION_A1));
    clear_flag("flag held across frames");

    // Stay clear through a frame that does not saturate, then set again by a band sum alone
    play_alone("a1_saturate", 0, "a1_saturate frame 0");
    check_flag(1'b0, "frame after the clear");
    play_alone("a1_saturate", 4, "a1_saturate frame 4");
    check_flag(1'b1, "half-scale band over the limit");
    clear_flag("half-scale band");
    report_outputs("a1_flag");
    reg_check(ADDR_FRAME_COUNT, frames_since_reset, 32'hffff_ffff, "FRAME_COUNT after the a1_flag frames");
    reg_check(ADDR_STATUS, 32'h8, 32'h1f, "STATUS at the end of a1_flag");
  endtask

  // A STATUS[4] clear placed around the edge at which a tile sum goes over the limit
  task automatic run_a1_clear();
    // Edge of the flag's set minus edge of the clear, for each tile row
    int offsets [8] = '{0, -1, 1, 0, -2, 2, 0, -1};
    logic [31:0] data;
    int crossing;
    int trigger_line;
    int ahead;
    real request_ns;
    real cross_ns;
    real first_core_ns;
    real margin_ns;
    longint steps;
    longint clear_edge;
    longint clear_edge_seen;
    longint set_edge;
    longint pair_edge;
    bit want;
    bit seen;
    int kept;
    string relation;
    bring_up(3.0e6);
    load_pq_curves();
    plan_case("a1_clear", BAND_EXACT, 1'b0);
    crossing = case_info[15];
    if (crossing < 2000 || crossing > 4000 || case_frames != 1 || frame_info(0, 2) != 32'h0200_0040)
      fail($sformatf("case a1_clear is not one 64 x 512 frame with a crossing pair inside each tile (pair %0d)", crossing));
    latency_on = 1'b1;
    source_pause = play_first_line[0] + crossing;
    play_start("a1_clear");
    kept = 0;
    for (int trial = 0; trial < 8; trial++) begin
      trigger_line = play_first_line[0] + 4096 * trial + crossing;
      while (source_line != trigger_line)
        @(posedge core_clk);
      core_cycles(30);

      // Pick a request edge whose crossing lies at least 1 ns from every core_clk edge
      // The write is performed at the fourth core_clk edge after the ctrl_clk edge n + 1 at which its request
      // crosses: three flops, then one cycle to perform it. The crossing edge is known ahead because both clocks
      // are periodic, so the pair that takes the tile over the limit can be released before the write starts.
      @(posedge ctrl_clk);
      #0.1;
      ahead = 16;
      forever begin
        request_ns = $realtime - 0.1 + ahead * ctrl_period_ns;
        cross_ns = request_ns + 2 * ctrl_period_ns;
        steps = longint'($floor((cross_ns - core_edge_ns) / core_period_seen_ns)) + 1;
        first_core_ns = core_edge_ns + steps * core_period_seen_ns;
        margin_ns = first_core_ns - cross_ns;
        if (margin_ns > core_period_seen_ns - margin_ns)
          margin_ns = core_period_seen_ns - margin_ns;
        if (margin_ns >= 1.0)
          break;
        ahead++;
      end
      clear_edge = core_edge + steps + 3;
      set_edge = clear_edge + offsets[trial];
      pair_edge = set_edge - 22;

      // Release the pair so that it is transferred at pair_edge, and hold the next crossing pair
      while (core_edge < pair_edge - 2) begin
        @(posedge core_clk);
        #0.1;
      end
      if (core_edge != pair_edge - 2)
        fail($sformatf("bench timing: trial %0d planned too late (edge %0d, release at %0d)", trial, core_edge, pair_edge - 2));
      source_pause = trial < 7 ? trigger_line + 4096 : -1;
      core_cycles(2);
      #0.1;
      if (last_pair_edge != pair_edge || source_line != trigger_line + 1)
        fail($sformatf("bench timing: trial %0d, the crossing pair was not transferred at edge %0d", trial, pair_edge));

      // Start the write so that its request rises at request_ns
      if ($realtime > request_ns - ctrl_period_ns)
        fail($sformatf("bench timing: trial %0d, the write is due at %0.1f ns", trial, request_ns));
      else
        #(request_ns - ctrl_period_ns + 1.0 - $realtime);
      fork
        reg_write(ADDR_STATUS, SUM_SATURATED);
        begin
          wait (reg_req === 1'b1);
          ctrl_cycles(2);
          core_cycles(4);
          #0.1;
          clear_edge_seen = core_edge;
        end
      join
      if (clear_edge_seen != clear_edge)
        fail($sformatf("bench timing: trial %0d, write planned for edge %0d came at %0d", trial, clear_edge, clear_edge_seen));

      // Set at or after the clear leaves the flag set; set before it leaves it clear
      core_cycles(8);
      reg_read(ADDR_STATUS, data);
      want = flag_expected(offsets[trial] >= 0);
      seen = data[4];
      progress($sformatf("trial %0d: pair at edge %0d, flag set at edge %0d, clear performed at edge %0d, STATUS[4] %0d",
                         trial, pair_edge, set_edge, clear_edge, seen));
      if (offsets[trial] == 0)
        relation = "in the same cycle as";
      else
        relation = $sformatf("%0d cycles %s", offsets[trial] < 0 ? -offsets[trial] : offsets[trial],
                             offsets[trial] < 0 ? "before" : "after");
      if (seen !== want)
        fail($sformatf("trial %0d: STATUS[4] reads %0d with the set %s the clear, specification gives %0d",
                       trial, seen, relation, want));
      if (seen === 1'b1) begin
        kept++;
        clear_flag($sformatf("trial %0d", trial));
      end
    end
    wait_drained(4000, "a1_clear");
    report_outputs("a1_clear");
    progress($sformatf("%0d of 8 clears left the flag set", kept));
    reg_check(ADDR_STATUS, case_status() & ~SUM_SATURATED, 32'h1f, "a1_clear: STATUS at the end");
    reg_check(ADDR_FRAME_COUNT, case_info[8], 32'hffff_ffff, "a1_clear: FRAME_COUNT");
  endtask

  // Core reset alone: the flag clears, at rest, in mid-frame and with test_mode high
  task automatic run_a1_reset_core();
    logic [31:0] data;
    int target;
    int width;
    bring_up(4.0e6);
    load_pq_curves();
    reg_write(ADDR_IRQ_ENABLE, SUM_SATURATED);
    latency_on = 1'b1;
    frames_since_reset = 0;

    // Set the flag, then reset the core and read STATUS in the first cycle after the reset
    play_alone("a1_saturate", 2, "a1_saturate frame 2");
    check_flag(1'b1, "flag before a core reset");
    progress("core reset with the flag set");
    off_edge_delay();
    fork
      pulse_core_reset();
      begin
        ctrl_cycles(6);
        if (irq !== 1'b0)
          fail("irq high 6 ctrl_clk cycles into a core reset");
      end
    join
    frames_since_reset = 0;
    reg_read(ADDR_STATUS, data, 400);
    if (data[4:0] !== 5'h0)
      fail($sformatf("STATUS read in the first cycle after core reset returned 0x%08h", data));
    reg_check(ADDR_IRQ_ENABLE, 32'h0, 32'h1f, "IRQ_ENABLE after core reset");
    reg_write(ADDR_IRQ_ENABLE, SUM_SATURATED);
    check_flag(1'b0, "flag after a core reset");

    // Reset the core while a tile over the limit still takes nonzero samples, with a STATUS read waiting
    load_case("a1_tiles");
    play_clear();
    play_frame(0, frames_since_reset % 256, BAND_EXACT, 1'b0);
    stop_engine("stop before a1_tiles frame 0");
    play_start("a1_tiles frame 0");
    width = frame_info(0, 2) & 32'h7ff;
    target = play_first_line[0] + case_info[15] / 64 * width + case_info[15] % 64 + 40;
    while (source_line <= target)
      @(posedge core_clk);
    check_flag(1'b1, "tile over the limit in mid-frame");
    target = source_line + draw_range(100, 2000);
    while (source_line <= target)
      @(posedge core_clk);
    off_edge_delay();
    progress($sformatf("core reset at line %0d, while tile (0, 0) still takes samples", source_line));
    stop_source();
    assert_core_reset();
    fork
      begin
        #(RESET_NS);
        release_core_reset();
      end
    join_none
    ctrl_cycles(2);
    clear_expectations();
    reg_read(ADDR_STATUS, data, 400);
    if ($realtime < core_release_ns)
      fail("STATUS read issued in core reset finished before the reset ended");
    if (data[4:0] !== 5'h0)
      fail($sformatf("STATUS read across a core reset in mid-frame returned 0x%08h", data));
    frames_since_reset = 0;
    core_cycles(200);
    reg_write(ADDR_IRQ_ENABLE, SUM_SATURATED);
    check_flag(1'b0, "flag 200 core_clk cycles after a core reset in mid-frame");

    // Reset the core with test_mode high, which drives the reset net straight from the port
    play_alone("a1_saturate", 2, "a1_saturate frame 2");
    check_flag(1'b1, "flag before a core reset in test mode");
    progress("core reset with test_mode high");
    test_mode = 1'b1;
    off_edge_delay();
    pulse_core_reset();
    core_cycles(8);
    test_mode = 1'b0;
    core_cycles(8);
    frames_since_reset = 0;
    reg_check(ADDR_STATUS, 32'h0, 32'h1f, "STATUS after a core reset in test mode");

    // Set the flag again after the resets
    reg_write(ADDR_IRQ_ENABLE, SUM_SATURATED);
    play_alone("a1_saturate", 2, "a1_saturate frame 2 after the resets");
    check_flag(1'b1, "flag after the core resets");
    clear_flag("after the core resets");
    report_outputs("a1_reset_core");
  endtask

  // Control reset alone: the flag is kept, set during the reset, and a clear in flight is whole or not at all
  task automatic run_a1_reset_ctrl();
    logic [31:0] data;
    logic [31:0] flags;
    bit acked;
    int performed;
    int skipped;
    bring_up(4.0e6);
    load_pq_curves();
    reg_write(ADDR_IRQ_ENABLE, SUM_SATURATED);
    latency_on = 1'b1;
    frames_since_reset = 0;

    // Keep the flag through a control reset, and read it in the first cycle after
    play_alone("a1_saturate", 2, "a1_saturate frame 2");
    check_flag(1'b1, "flag before a control reset");
    progress("control reset with the flag set");
    off_edge_delay();
    pulse_ctrl_reset();
    reg_read(ADDR_STATUS, data, 400);
    if (data[4] !== flag_expected(1'b1))
      fail($sformatf("STATUS read in the first cycle after a control reset returned 0x%08h", data));
    ctrl_cycles(8);
    if (irq !== flag_expected(1'b1))
      fail($sformatf("irq is %b 8 ctrl_clk cycles after a control reset, with STATUS[4] and IRQ_ENABLE[4] kept", irq));
    reg_check(ADDR_IRQ_ENABLE, SUM_SATURATED, 32'h1f, "IRQ_ENABLE after a control reset");
    clear_flag("after a control reset");

    // Set the flag with the control domain held in reset for a whole frame
    load_case("a1_saturate");
    play_clear();
    play_frame(2, frames_since_reset % 256, BAND_EXACT, 1'b0);
    stop_engine("stop before a frame under control reset");
    commit_now(play_control[0], play_size[0], play_gain[0]);
    wait_commit_taken(200, "the commit before a control reset");
    off_edge_delay();
    assert_ctrl_reset();
    progress("a saturating frame with the control domain in reset");
    start_source();
    wait_drained(20000, "a1_saturate frame 2 under control reset");
    frames_since_reset++;
    off_edge_delay();
    release_ctrl_reset();
    reg_read(ADDR_STATUS, data, 400);
    if (data[4] !== flag_expected(1'b1))
      fail($sformatf("STATUS read after a frame that saturated during a control reset returned 0x%08h", data));
    ctrl_cycles(8);
    if (irq !== flag_expected(1'b1))
      fail($sformatf("irq is %b after a control reset in which the flag was set", irq));
    clear_flag("set during a control reset");

    // Cut a clear of bits 3 and 4 with a control reset in each cycle of the write
    flags = REVISION_A1 ? 32'h18 : 32'h08;
    performed = 0;
    skipped = 0;
    progress("control reset in each of 12 cycles of a STATUS clear of bits 3 and 4");
    for (int cycle = 0; cycle < 12; cycle++) begin
      play_alone("a1_saturate", 2, $sformatf("a1_saturate frame 2, trial %0d", cycle));
      reg_check(ADDR_STATUS, flags, 32'h1f, $sformatf("STATUS before the clear of trial %0d", cycle));
      reset_in_access(1'b0, cycle, 1'b1, ADDR_STATUS, 32'h18, data, acked);
      reg_read(ADDR_STATUS, data);
      if ((data & 32'h1f) === flags) begin
        skipped++;
        reg_write(ADDR_STATUS, 32'h18);
      end else if ((data & 32'h1f) === 32'h0) begin
        performed++;
      end else begin
        fail($sformatf("STATUS reads 0x%08h after a clear of bits 3 and 4 cut by a control reset in cycle %0d", data, cycle));
      end
      reg_check(ADDR_STATUS, 32'h0, 32'h1f, $sformatf("STATUS after trial %0d", cycle));
    end
    progress($sformatf("the clear was performed in %0d trials and dropped in %0d", performed, skipped));
    if (performed == 0 || skipped == 0)
      fail("the control reset sweep did not straddle the clear");
    report_outputs("a1_reset_ctrl");
    reg_check(ADDR_FRAME_COUNT, frames_since_reset, 32'hffff_ffff, "FRAME_COUNT after the a1_reset_ctrl frames");
  endtask

  // Return the A1 run state to its values at time 0
  task automatic clear_a1_state();
    frames_since_reset = 0;
    core_edge_ns = $realtime;
    core_period_seen_ns = 0.0;
  endtask
