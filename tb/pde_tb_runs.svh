// Runs

  int frame_base = 0;

  task automatic bring_up(input real limit_ns);
    watchdog_ns = limit_ns;
    for (int kind = 0; kind < 4; kind++)
      records_seen[kind] = 0;
    power_on_reset();
    reg_check(ADDR_ID, ID_VALUE, 32'hffff_ffff, "ID");
  endtask

  // Build the play list from case frames, numbering frames from frame_base
  task automatic plan_case(input string name, input int band_mode, input bit skip_gaps, input int repeats = 1);
    if (name != case_name)
      load_case(name);
    play_clear();
    for (int copy = 0; copy < repeats; copy++)
      for (int frame = 0; frame < case_frames; frame++)
        play_frame(frame, (frame_base + copy * case_frames + frame_info(frame, 4)) % 256, band_mode, skip_gaps);
  endtask

  task automatic check_reset_values(input string what, input bit ctrl_side, input bit core_side);
    reg_check(ADDR_ID, ID_VALUE, 32'hffff_ffff, {what, ": ID"});
    if (ctrl_side) begin
      reg_check(ADDR_CONTROL, 32'h0, 32'h1, {what, ": CONTROL"});
      reg_check(ADDR_FRAME_SIZE, FRAME_SIZE_RESET, 32'h0fff_07ff, {what, ": FRAME_SIZE"});
      reg_check(ADDR_GAIN, GAIN_RESET, 32'h00ff_ffff, {what, ": GAIN"});
      reg_check(ADDR_COMMIT, 32'h0, 32'hffff_ffff, {what, ": COMMIT"});
      reg_check(ADDR_CTRL_STATUS, 32'h0, 32'h703, {what, ": CTRL_STATUS"});
      reg_check(ADDR_CURVE_ADDR, 32'h0, 32'h3ff, {what, ": CURVE_ADDR"});
    end
    if (core_side) begin
      reg_check(ADDR_STATUS, 32'h0, 32'h1f, {what, ": STATUS"});
      reg_check(ADDR_IRQ_ENABLE, 32'h0, 32'h1f, {what, ": IRQ_ENABLE"});
      reg_check(ADDR_FRAME_COUNT, 32'h0, 32'hffff_ffff, {what, ": FRAME_COUNT"});
      reg_check(ADDR_ALIGN_COUNT, 32'h0, 32'hffff, {what, ": ALIGN_COUNT"});
      reg_check(ADDR_SIZE_COUNT, 32'h0, 32'hffff, {what, ": SIZE_COUNT"});
      reg_check(ADDR_DROP_COUNT, 32'h0, 32'hffff, {what, ": DROP_COUNT"});
      reg_check(ADDR_ENGINE, 32'h0, 32'hfff7, {what, ": ENGINE"});
    end
  endtask

  // Stop the engine and wait until the stop is taken
  task automatic stop_engine(input string what);
    commit_now(32'h0, FRAME_SIZE_RESET, GAIN_RESET);
    wait_commit_taken(200, what);
    reg_check(ADDR_ENGINE, 32'h0, 32'h7, {what, ": ENGINE"});
  endtask

  task automatic load_pq_curves();
    load_curves("pq");
    progress("loading the PQ curves");
    write_curves();
  endtask

  task automatic run_selected();
    case (test_name)
      "workload":      run_in_process(1);
      "params":        run_in_process(2);
      "commit":        run_in_process(3);
      "curve":         run_in_process(4);
      "size_err":      run_in_process(5);
      "queue_full":    run_in_process(6);
      "reset_core":    run_in_process(7);
      "reset_ctrl":    run_in_process(8);
      "reset_both":    run_in_process(9);
      "edges":         run_in_process(10);
      "abandon":       run_in_process(11);
      "stops":         run_in_process(12);
      "stop_sof":      run_in_process(13);
      "reset_commit":  run_in_process(14);
      "a1_round":      run_in_process(15);
      "a1_flag":       run_in_process(16);
      "a1_clear":      run_in_process(17);
      "a1_reset_core": run_in_process(18);
      "a1_reset_ctrl": run_in_process(19);
      default:         fail($sformatf("no run named '%s'", test_name));
    endcase
  endtask

  // Sustained back-to-back frames, a pair offered every cycle
  task automatic run_workload();
    longint window;
    real rate;
    bring_up(3.0e6);
    load_pq_curves();
    plan_case("workload", BAND_EXACT, 1'b1);
    latency_on = 1'b1;
    sink_mode = 0;
    play_all("workload");
    report_outputs("workload");
    window = last_pair_edge - first_pair_edge + 1;
    rate = window > 0 ? pairs_accepted * 1000.0 / window : 0.0;
    if (pairs_accepted != play_lines)
      fail($sformatf("%0d pairs accepted of %0d offered", pairs_accepted, play_lines));
    if (window != pairs_accepted)
      fail($sformatf("%0d pairs took %0d core_clk cycles with a pair offered every cycle", pairs_accepted, window));
    if (latency_max > LATENCY_LIMIT)
      fail($sformatf("overlay latency %0d cycles, the requirement allows %0d", latency_max, LATENCY_LIMIT));
    $display("FIGURE pairs_per_kcycle %0.3f", rate);
    $display("FIGURE overlay_latency_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", window);
    $display("FIGURE stream_start_ns %0.1f", first_pair_ns);
    $display("FIGURE stream_end_ns %0.1f", last_pair_ns);
    check_counters("workload", 0, 32'h0);
  endtask

  // Gains and size change between back-to-back frames, wide frame then narrow
  task automatic run_params();
    bring_up(3.0e6);
    load_pq_curves();
    plan_case("params", BAND_EXACT, 1'b0);
    latency_on = 1'b1;
    sink_mode = 1;
    second_commit = 1'b1;
    play_all("params");
    report_outputs("params");
    check_counters("params", 0, 32'h0);
  endtask

  // Widest frame with a last S3 row of its own, then narrow frames whose last pair is delayed further each time
  task automatic run_edges();
    bring_up(6.0e6);
    load_pq_curves();
    plan_case("edges", BAND_EXACT, 1'b0);
    latency_on = 1'b1;
    sink_mode = 1;
    play_all("edges");
    report_outputs("edges");
    check_counters("edges", 0, 32'h0);
  endtask

  // Abandon a frame in its first pixels, while the tail of the frame before it is still in the pipeline
  task automatic run_abandon();
    longint release_edge;
    bring_up(3.0e6);
    load_pq_curves();
    plan_case("abandon", BAND_EXACT, 1'b0);
    latency_on = 1'b1;
    source_pause = play_first_line[2];
    play_start("abandon");
    write_set(play_control[2], play_size[2], play_gain[2]);
    while (frames_started < 2)
      @(posedge core_clk);

    // Leave the next set pending behind frame 1, then stop: the pending set is taken at once
    reg_write(ADDR_COMMIT, 32'h1);
    fork
      reg_write(ADDR_ENGINE, 32'h100);

      // Release frame 2 as soon as the stop must have been performed: the request crosses at edge n + 1,
      // then takes at most five core cycles through the flops and one to perform
      begin
        wait (reg_req === 1'b1);
        ctrl_cycles(2);
        core_cycles(6);
        source_pause = -1;
        release_edge = core_edge;
      end
    join
    progress($sformatf("frame 1 stopped after %0d pairs, frame 2 offered %0d core_clk edges after frame 1 started",
                       play_first_line[2] - play_first_line[1], release_edge - frame_start_edge[1]));
    wait_drained(20000, "abandon");
    report_outputs("abandon");
    check_counters("abandon", 0, 32'h0);
    reg_check(ADDR_CTRL_STATUS, 32'h0, 32'h701, "abandon: CTRL_STATUS after the stop took the pending commit");
  endtask

  // Stop frames around the pairs that complete an S2 or an S3 tile, and start the next frame 0 to 40 cycles later
  task automatic run_stops();
    // Release delays for the eight stops at each scale, in core_clk cycles
    int gaps [8] = '{0, 2, 4, 0, 8, 12, 24, 40};
    int trials;
    int gap;
    longint cut_edge;
    longint stop_edge;
    bring_up(4.0e6);
    load_pq_curves();
    plan_case("stops", BAND_EXACT, 1'b0);
    latency_on = 1'b1;
    trials = play_first_line.size() - 1;
    source_pause = play_first_line[1];
    play_start("stops");
    for (int trial = 0; trial < trials; trial++) begin
      while (frames_started <= trial)
        @(posedge core_clk);

      // Leave the same set pending, so the stop takes it at once and the next pair with tuser starts a frame
      reg_write(ADDR_COMMIT, 32'h1);
      while (source_line < play_first_line[trial + 1])
        @(posedge core_clk);

      // Stop with the next frame held back, then release it gap cycles after the stop must have been performed
      gap = gaps[trial % 8];
      cut_edge = last_pair_edge;
      fork
        reg_write(ADDR_ENGINE, 32'h100);
        begin
          wait (reg_req === 1'b1);
          ctrl_cycles(2);
          core_cycles(6);
          stop_edge = core_edge;
          core_cycles(gap);
          source_pause = trial + 2 < play_first_line.size() ? play_first_line[trial + 2] : -1;
        end
      join
      progress($sformatf("frame %0d stopped after %0d pairs, at most %0d edges after its last pair; next frame offered %0d edges later",
                         trial, play_first_line[trial + 1] - play_first_line[trial], stop_edge - cut_edge, gap));
    end
    wait_drained(20000, "stops");
    report_outputs("stops");
    check_counters("stops", 0, 32'h0);
    reg_check(ADDR_CTRL_STATUS, 32'h0, 32'h701, "stops: CTRL_STATUS after the last stop took the pending commit");
  endtask

  // Commit handshake: taken at once when stopped, refused when busy, every phase around start of frame
  task automatic run_commit();
    logic [31:0] data;
    logic [31:0] size;
    logic [31:0] gain;
    int trials;
    int taken_early;
    int taken_late;
    int set_before;
    int set_after;
    longint sof_edge;
    real sof_ns;
    real issue_ns;
    bring_up(4.0e6);
    load_pq_curves();

    // Take a commit at once without video, and stop again
    progress("commit without video");
    commit_now(32'h1, 32'h0040_0040, 32'h0010_1010);
    wait_commit_taken(60, "an enabling commit with the engine stopped");
    reg_check(ADDR_ENGINE, 32'h5, 32'h7, "ENGINE after enabling without video");
    commit_now(32'h0, 32'h0040_0040, 32'h0010_1010);
    wait_commit_taken(60, "a commit that clears enable, without video");
    reg_check(ADDR_ENGINE, 32'h0, 32'h7, "ENGINE after the stopping commit");

    // Sweep a commit across the start of frame; even frames are targets, odd frames settle
    load_case("small");
    trials = 14;
    play_clear();
    for (int frame = 0; frame < 2 * trials + 2; frame++)
      play_frame(0, (frame_base + frame) % 256, frame == 0 ? BAND_EXACT : BAND_EITHER, 1'b0);
    size = play_size[0];
    gain = play_gain[0];

    // Hold the first set pending in wait-for-start, then refuse a second commit
    commit_now(32'h1, size, gain);
    wait_commit_taken(60, "the first commit of small");
    commit_now(32'h1, size, gain);
    ctrl_cycles(40);
    reg_check(ADDR_CTRL_STATUS, 32'h1, 32'h701, "CTRL_STATUS with a commit waiting for start of frame");
    commit_now(32'h1, 32'h0080_0100, 32'h0000_0000);
    reg_check(ADDR_CTRL_STATUS, 32'h101, 32'h701, "CTRL_STATUS after a commit while busy");
    reg_write(ADDR_CTRL_STATUS, 32'h100);
    reg_check(ADDR_CTRL_STATUS, 32'h1, 32'h701, "CTRL_STATUS after clearing commit_refused");
    write_set(32'h1, size, gain);
    progress($sformatf("commit sweep over %0d starts of frame", trials));
    start_source();
    taken_early = 0;
    taken_late = 0;
    for (int trial = 1; trial <= trials; trial++) begin
      while (!(frames_started >= 2 * trial))
        @(posedge core_clk);
      reg_write(ADDR_GAIN, trial % 2 ? 32'h0 : gain);
      sof_edge = frame_start_edge[2 * trial - 1] + (play_first_line[2 * trial] - play_first_line[2 * trial - 1]);
      sof_ns = $realtime + (sof_edge - core_edge) * core_period_ns;
      issue_ns = sof_ns + (trial - 16) * core_period_ns;
      if (issue_ns > $realtime)
        #(issue_ns - $realtime);
      reg_write(ADDR_COMMIT, 32'h1);
      while (!(frames_started >= 2 * trial + 2))
        @(posedge core_clk);
      ctrl_cycles(12);
      reg_check(ADDR_CTRL_STATUS, 32'h0, 32'h701, $sformatf("CTRL_STATUS one frame after sweep commit %0d", trial));
    end
    wait_drained(4000, "commit sweep");
    for (int trial = 1; trial <= trials; trial++) begin
      set_before = play_band_set[2 * trial];
      set_after = play_band_set[2 * trial + 1];
      if (set_after != (trial % 2 ? 2 : 1))
        fail($sformatf("sweep commit %0d: the frame after its target used gain set %0d", trial, set_after));
      if (set_before == set_after)
        taken_early++;
      else
        taken_late++;
    end
    progress($sformatf("commit sweep: %0d taken at the target start of frame, %0d at the next", taken_early, taken_late));
    if (taken_early == 0 || taken_late == 0)
      fail("the commit sweep did not straddle the start of frame");
  endtask

  // Curve load and read-back, refused accesses
  task automatic run_curve();
    logic [31:0] data;
    bring_up(4.0e6);

    // Load random words, so channels and words all differ, and read every one back
    for (int n = 0; n < 768; n++)
      curve_words[n] = draw();
    progress("loading 768 random curve words");
    write_curves();
    check_curves("random curve");
    reg_write(ADDR_CURVE_ADDR, 32'h2a5);
    reg_check(ADDR_CURVE_ADDR, 32'h2a5, 32'h3ff, "CURVE_ADDR read-back");

    // Refuse channel 3
    reg_write(ADDR_CURVE_ADDR, 32'h305);
    reg_write(ADDR_CURVE_DATA, 32'hdead_beef);
    reg_check(ADDR_CTRL_STATUS, 32'h200, 32'h703, "CTRL_STATUS after a channel 3 curve write");
    reg_check(ADDR_CURVE_DATA, 32'h0, 32'hffff_ffff, "CURVE_DATA read of channel 3");
    reg_write(ADDR_CTRL_STATUS, 32'h0);
    reg_check(ADDR_CTRL_STATUS, 32'h200, 32'h703, "CTRL_STATUS after writing 0");
    reg_write(ADDR_CTRL_STATUS, 32'h200);
    reg_check(ADDR_CTRL_STATUS, 32'h0, 32'h703, "CTRL_STATUS after clearing curve_refused");

    // Refuse curve access while the engine waits for video
    commit_now(32'h1, 32'h0040_0040, GAIN_RESET);
    wait_commit_taken(60, "an enabling commit");
    reg_check(ADDR_ENGINE, 32'h5, 32'h7, "ENGINE while waiting for start of frame");
    reg_write(ADDR_CURVE_ADDR, 32'h007);
    reg_write(ADDR_CURVE_DATA, ~curve_words[7]);
    reg_check(ADDR_CTRL_STATUS, 32'h200, 32'h703, "CTRL_STATUS after a curve write while running");
    reg_write(ADDR_CTRL_STATUS, 32'h200);
    reg_check(ADDR_CURVE_DATA, 32'h0, 32'hffff_ffff, "CURVE_DATA read while running");
    reg_check(ADDR_CTRL_STATUS, 32'h200, 32'h703, "CTRL_STATUS after a curve read while running");
    reg_write(ADDR_CTRL_STATUS, 32'h200);
    stop_engine("stop after refused curve access");
    for (int channel = 0; channel < 3; channel++) begin
      check_curve_word(256 * channel + 7, "curve word after a refused write while running");
      check_curve_word(256 * channel + 5, "curve word after a refused channel 3 write");
    end

    // Stream a frame through curves whose top segments clamp at full scale
    load_curves("clamp");
    progress("loading the clamping curves");
    write_curves();
    plan_case("clamp", BAND_EXACT, 1'b0);
    latency_on = 1'b1;
    play_all("clamp");
    report_outputs("curve");
    check_counters("clamp", 0, 32'h0);
  endtask

  // Marker and alignment faults, refused frame sizes
  task automatic run_size_err();
    logic [31:0] data;
    logic [31:0] bad_sizes [8];
    bring_up(3.0e6);
    load_pq_curves();
    plan_case("errors", BAND_EXACT, 1'b0);

    // Put the stray lines ahead of the first frame back in front
    for (int line = play_lines - 1; line >= 0; line--)
      play_stim[line + frame_info(0, 0)] = play_stim[line];
    for (int line = 0; line < frame_info(0, 0); line++)
      play_stim[line] = case_stim[line];
    play_lines += frame_info(0, 0);
    foreach (play_first_line[i])
      play_first_line[i] += frame_info(0, 0);
    latency_on = 1'b0;
    play_start("marker faults");

    // Refuse a bad size while the frame runs, and read the line counter
    while (!(source_line > frame_info(0, 0) + 40 * 64))
      @(posedge core_clk);
    reg_write(ADDR_FRAME_SIZE, 32'h0040_0038);
    reg_write(ADDR_COMMIT, 32'h1);
    reg_check(ADDR_CTRL_STATUS, 32'h400, 32'h701, "CTRL_STATUS after committing width 56");
    reg_read(ADDR_ENGINE, data);
    if (data[1:0] != 2 || data[15:4] < 40 || data[15:4] > 63)
      fail($sformatf("ENGINE reads 0x%08h near line 45 of a 64-line frame", data));
    reg_write(ADDR_CTRL_STATUS, 32'h500);
    reg_check(ADDR_CTRL_STATUS, 32'h0, 32'h701, "CTRL_STATUS after clearing the size flags");
    reg_write(ADDR_FRAME_SIZE, play_size[0]);

    // Refuse a curve write in mid-frame; the overlay codes show it never landed
    reg_write(ADDR_CURVE_ADDR, 32'd100);
    reg_write(ADDR_CURVE_DATA, ~curve_words[100]);
    reg_check(ADDR_CTRL_STATUS, 32'h200, 32'h703, "CTRL_STATUS after a curve write in mid-frame");
    reg_write(ADDR_CTRL_STATUS, 32'h200);
    wait_drained(4000, "marker faults");
    report_outputs("marker faults");
    check_counters("marker faults", 0, 32'h0);

    // Clear STATUS flags one at a time
    reg_write(ADDR_STATUS, 32'h0);
    reg_check(ADDR_STATUS, case_info[7], 32'h1f, "STATUS after writing 0");
    reg_write(ADDR_STATUS, 32'h1);
    reg_check(ADDR_STATUS, case_info[7] & ~32'h1, 32'h1f, "STATUS after clearing align_err");
    reg_write(ADDR_STATUS, 32'h2);
    reg_check(ADDR_STATUS, case_info[7] & ~32'h3, 32'h1f, "STATUS after clearing size_err");
    reg_write(ADDR_STATUS, 32'h1f);
    reg_check(ADDR_STATUS, 32'h0, 32'h1f, "STATUS after clearing all");
    reg_check(ADDR_ALIGN_COUNT, case_info[9], 32'hffff, "ALIGN_COUNT after STATUS clears");
    reg_check(ADDR_SIZE_COUNT, case_info[10], 32'hffff, "SIZE_COUNT after STATUS clears");

    // Refuse every out-of-range size, accept the extremes
    bad_sizes[0] = 32'h0040_0038;
    bad_sizes[1] = 32'h0040_0788;
    bad_sizes[2] = 32'h0040_0044;
    bad_sizes[3] = 32'h003c_0040;
    bad_sizes[4] = 32'h0808_0040;
    bad_sizes[5] = 32'h0044_0040;
    bad_sizes[6] = 32'h0000_0000;
    bad_sizes[7] = 32'h0fff_07ff;
    stop_engine("stop before the size checks");
    check_curve_word(100, "curve word 100 after a refused mid-frame write");
    foreach (bad_sizes[i]) begin
      commit_now(32'h1, bad_sizes[i], GAIN_RESET);
      reg_check(ADDR_CTRL_STATUS, 32'h400, 32'h701, $sformatf("CTRL_STATUS after committing size 0x%08h", bad_sizes[i]));
      reg_check(ADDR_ENGINE, 32'h0, 32'h7, $sformatf("ENGINE after the refused size 0x%08h", bad_sizes[i]));
      reg_write(ADDR_CTRL_STATUS, 32'h500);
    end
    commit_now(32'h0, 32'h0040_0040, GAIN_RESET);
    wait_commit_taken(60, "a 64 x 64 commit");
    reg_check(ADDR_CTRL_STATUS, 32'h0, 32'h701, "CTRL_STATUS after committing 64 x 64");
    commit_now(32'h0, 32'h0800_0780, GAIN_RESET);
    wait_commit_taken(60, "a 1920 x 2048 commit");
    reg_check(ADDR_CTRL_STATUS, 32'h0, 32'h701, "CTRL_STATUS after committing 1920 x 2048");
  endtask

  // Hold the tile stream until records drop
  task automatic run_queue_full();
    logic [31:0] data;
    logic [31:0] drops;
    real irq_rise_ns;
    bit irq_rise_idle;
    int held_words;
    int missing;
    bring_up(3.0e6);
    load_pq_curves();
    plan_case("small", BAND_EXACT, 1'b0, 3);
    reg_write(ADDR_IRQ_ENABLE, 32'h4);
    sink_mode = 2;
    drop_mode = 1'b1;
    latency_on = 1'b1;
    irq_rise_ns = -1.0;
    irq_rise_idle = 1'b0;
    play_start("small x3 with m_tile_tready low");
    for (int edge_count = 0; edge_count < 2000; edge_count += source_run ? 0 : 1) begin
      @(posedge core_clk);
      if (irq === 1'b1 && irq_rise_ns < 0.0) begin
        irq_rise_ns = $realtime;
        irq_rise_idle = !reg_req && !access_busy;
      end
    end
    if (irq_rise_ns < 0.0)
      fail("irq did not rise after tile records were dropped");
    else if (!irq_rise_idle)
      fail("irq rose only while a register access was in progress");
    else
      progress($sformatf("irq rose at %0.1f ns with the register port idle", irq_rise_ns));
    reg_check(ADDR_STATUS, 32'hc, 32'h1f, "STATUS with records dropped");
    reg_read(ADDR_DROP_COUNT, drops);
    if (drops == 0)
      fail("DROP_COUNT is 0 after the queue overflowed");

    // Drain what the queue kept
    held_words = tile_words_seen;
    sink_mode = 0;
    core_cycles(200);
    held_words = tile_words_seen - held_words;
    missing = records_dropped + tile_expect_left();
    report_outputs("queue_full");
    reg_read(ADDR_DROP_COUNT, data);
    progress($sformatf("queue held %0d words, %0d records dropped, DROP_COUNT %0d after the stream and %0d after draining",
                       held_words, missing, drops[15:0], data[15:0]));
    if (held_words < 14 || held_words > 17)
      fail($sformatf("the tile queue held %0d words; a 16-word queue keeps 14 to 16 words (17 with an output register)", held_words));
    if (data[15:0] != drops[15:0])
      fail($sformatf("DROP_COUNT rose from %0d to %0d while draining, 2000 cycles after the last pair", drops[15:0], data[15:0]));
    if (missing != data[15:0])
      fail($sformatf("%0d records never came out but DROP_COUNT reads %0d", missing, data[15:0]));
    if (ovl_expect.size() > 0)
      fail($sformatf("%0d overlay beats never came out", ovl_expect.size()));
    clear_expectations();
    drops = data;

    // Clear the flag and see irq fall
    reg_write(ADDR_STATUS, 32'h4);
    ctrl_cycles(8);
    if (irq !== 1'b0)
      fail("irq still high 8 ctrl_clk cycles after the STATUS write cleared tile_drop");
    reg_check(ADDR_STATUS, 32'h8, 32'h1f, "STATUS after clearing tile_drop");
    reg_check(ADDR_DROP_COUNT, drops, 32'hffff, "DROP_COUNT after clearing tile_drop");

    // Mask and unmask frame_done
    reg_write(ADDR_IRQ_ENABLE, 32'h8);
    ctrl_cycles(8);
    if (irq !== 1'b1)
      fail("irq low 8 ctrl_clk cycles after enabling the set frame_done flag");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    ctrl_cycles(8);
    if (irq !== 1'b0)
      fail("irq high 8 ctrl_clk cycles after IRQ_ENABLE was cleared");
    reg_check(ADDR_IRQ_ENABLE, 32'h0, 32'h1f, "IRQ_ENABLE");
  endtask

  // Cut a small frame with a core reset and return to a stopped engine
  task automatic core_reset_in_frame(input string what, input int access);
    logic [31:0] data;
    real start_ns;
    int target;
    plan_case("small", BAND_EXACT, 1'b0);
    latency_on = 1'b1;
    play_start(what);
    target = draw_range(600, 3000);
    while (source_line <= target)
      @(posedge core_clk);
    off_edge_delay();
    start_ns = $realtime;
    progress($sformatf("%s: core reset at line %0d", what, source_line));
    assert_core_reset();
    stop_source();
    fork
      begin
        #(RESET_NS);
        release_core_reset();
      end
    join_none

    // Read control registers while the core is held
    reg_check(ADDR_ID, ID_VALUE, 32'hffff_ffff, {what, ": ID during core reset"});
    reg_check(ADDR_CTRL_STATUS, 32'h2, 32'h3, {what, ": CTRL_STATUS during core reset"});
    if (access < 2)
      reg_check(ADDR_CONTROL, 32'h1, 32'h1, {what, ": CONTROL during core reset"});
    if (core_rst_n)
      fail($sformatf("%s: bench timing, the control reads outlasted the core reset", what));
    clear_expectations();
    case (access)
      0: begin
        reg_read(ADDR_STATUS, data, 400);
        if ($realtime < core_release_ns || core_release_ns < start_ns)
          fail($sformatf("%s: STATUS read issued in core reset finished before the reset ended", what));
        if (data[4:0] !== 5'h0)
          fail($sformatf("%s: STATUS read across core reset returned 0x%08h", what, data));
      end
      1: begin
        reg_write(ADDR_IRQ_ENABLE, 32'ha, 400);
        if ($realtime < core_release_ns || core_release_ns < start_ns)
          fail($sformatf("%s: IRQ_ENABLE write issued in core reset finished before the reset ended", what));
        reg_check(ADDR_IRQ_ENABLE, 32'ha, 32'h1f, {what, ": IRQ_ENABLE written during core reset"});
      end
      default: begin
        if (!core_rst_n)
      @(posedge core_rst_n);
        reg_read(ADDR_FRAME_COUNT, data, 400);
        if (data !== 32'h0)
          fail($sformatf("%s: FRAME_COUNT read in the first cycle after core reset returned 0x%08h", what, data));
        reg_check(ADDR_IRQ_ENABLE, 32'h0, 32'h1f, {what, ": IRQ_ENABLE after core reset"});
      end
    endcase
    if (!core_rst_n)
      @(posedge core_rst_n);
    ctrl_cycles(6);
    reg_check(ADDR_CTRL_STATUS, 32'h0, 32'h3, {what, ": CTRL_STATUS after core reset"});
    reg_check(ADDR_ENGINE, 32'h0, 32'h7, {what, ": ENGINE after core reset"});
    reg_check(ADDR_FRAME_COUNT, 32'h0, 32'hffff_ffff, {what, ": FRAME_COUNT after core reset"});
    reg_check(ADDR_STATUS, 32'h0, 32'h1f, {what, ": STATUS after core reset"});
  endtask

  task automatic run_reset_core();
    bring_up(3.0e6);
    load_pq_curves();
    core_reset_in_frame("core reset, read pending", 0);
    core_reset_in_frame("core reset, write pending", 1);
    core_reset_in_frame("core reset, read right after", 2);
    plan_case("partial", BAND_EXACT, 1'b0);
    play_all("partial after core resets");
    report_outputs("reset_core");
    check_counters("partial after core resets", 0, 32'h0);

    // Bypass both reset synchronizers with test_mode, then return to functional mode
    progress("core and control resets with test_mode high");
    test_mode = 1'b1;
    off_edge_delay();
    pulse_core_reset();
    core_cycles(8);
    check_reset_values("after a core reset in test mode", 1'b0, 1'b1);
    off_edge_delay();
    pulse_ctrl_reset();
    reg_check(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL in the first cycle after a control reset in test mode");
    check_reset_values("after a control reset in test mode", 1'b1, 1'b0);
    test_mode = 1'b0;
    core_cycles(8);
  endtask

  // Apply a reset in the given ctrl_clk cycle of an access
  task automatic reset_in_access(input bit core_side, input int cycle, input logic we, input logic [7:0] addr,
                                 input logic [31:0] wdata, output logic [31:0] rdata, output bit acked);
    fork
      reg_access(we, addr, wdata, rdata, acked, 600);
      begin
        @(posedge reg_req);
        repeat (cycle)
          @(posedge ctrl_clk);
        off_edge_delay();
        if (core_side)
          pulse_core_reset();
        else
          pulse_ctrl_reset();
      end
    join
    ctrl_cycles(8);
  endtask

  // Sweep a reset over each cycle of a curve write, a commit and core reads
  task automatic reset_sweep(input bit core_side, input int cycles);
    logic [31:0] data;
    logic [31:0] word;
    logic [31:0] old_word;
    bit acked;
    int n;
    string side;
    side = core_side ? "core" : "control";
    progress($sformatf("%s reset in each of %0d cycles of a curve write, a commit and core reads", side, cycles));
    for (int cycle = 0; cycle < cycles; cycle++) begin

      // Curve write
      n = (37 + cycle * 41) % 768;
      old_word = curve_words[n];
      word = old_word ^ 32'h5a5a_0000 ^ cycle;
      reg_write(ADDR_CURVE_ADDR, n);
      reset_in_access(core_side, cycle, 1'b1, ADDR_CURVE_DATA, word, data, acked);
      if (core_side && !acked)
        fail($sformatf("curve write with core reset in cycle %0d was not acknowledged", cycle));
      reg_write(ADDR_CURVE_ADDR, n);
      reg_read(ADDR_CURVE_DATA, data);
      if (data !== word && (core_side || data !== old_word))
        fail($sformatf("curve word %0d reads 0x%08h after a %s reset in cycle %0d of its write of 0x%08h (old 0x%08h)",
                       n, data, side, cycle, word, old_word));
      curve_words[n] = data;

      // Commit
      write_set(32'h1, 32'h0040_0040, 32'h0010_1010);
      reset_in_access(core_side, cycle, 1'b1, ADDR_COMMIT, 32'h1, data, acked);
      wait_commit_taken(300, $sformatf("a commit cut by a %s reset in cycle %0d", side, cycle));
      reg_read(ADDR_ENGINE, data);
      if (data[1:0] > 1)
        fail($sformatf("ENGINE state %0d after a commit cut by a %s reset", data[1:0], side));
      stop_engine($sformatf("stop after the commit cut in cycle %0d", cycle));

      // Curve read, exact whichever side of the reset it lands
      n = (500 + cycle * 13) % 768;
      reg_write(ADDR_CURVE_ADDR, n);
      reset_in_access(core_side, cycle, 1'b0, ADDR_CURVE_DATA, 32'h0, data, acked);
      if (acked && data !== curve_words[n])
        fail($sformatf("curve word %0d read across a %s reset in cycle %0d returned 0x%08h, holds 0x%08h",
                       n, side, cycle, data, curve_words[n]));
      if (core_side && !acked)
        fail($sformatf("curve read with core reset in cycle %0d was not acknowledged", cycle));
      n = (n + 300) % 768;
      reg_write(ADDR_CURVE_ADDR, n);
      reg_read(ADDR_CURVE_DATA, data);
      if (data !== curve_words[n])
        fail($sformatf("curve word %0d read after a %s reset in cycle %0d returned 0x%08h, holds 0x%08h",
                       n, side, cycle, data, curve_words[n]));

      // Register read, old value or reset value
      reg_write(ADDR_IRQ_ENABLE, 32'h1b);
      reset_in_access(core_side, cycle, 1'b0, ADDR_IRQ_ENABLE, 32'h0, data, acked);
      if (acked && data !== 32'h1b && !(core_side && data === 32'h0))
        fail($sformatf("IRQ_ENABLE read across a %s reset in cycle %0d returned 0x%08h", side, cycle, data));
      reg_write(ADDR_IRQ_ENABLE, 32'h0);
    end
    reg_check(ADDR_CTRL_STATUS, 32'h0, 32'h703, $sformatf("CTRL_STATUS after the %s reset sweep", side));
    check_curves($sformatf("curve after the %s reset sweep", side));
  endtask

  // Restore the PQ words that a sweep changed
  task automatic restore_pq_curves();
    logic [31:0] current [768];
    current = curve_words;
    load_curves("pq");
    for (int n = 0; n < 768; n++)
      if (current[n] !== curve_words[n]) begin
        reg_write(ADDR_CURVE_ADDR, n);
        reg_write(ADDR_CURVE_DATA, curve_words[n]);
      end
  endtask

  // Module scope so the forked poller sees it change
  bit polling = 1'b0;

  // Time and step of the last core_clk edge, for placing a control reset against the core clock
  real last_core_rise_ns = 0.0;
  real core_rise_step_ns = 0.0;

  always @(posedge core_clk) begin
    core_rise_step_ns = $realtime - last_core_rise_ns;
    last_core_rise_ns = $realtime;
  end

  // Sparse video shared with its forked driver: a pair at every core_clk edge e with (e - sparse_phase) % 3 == 0
  bit          sparse_run   = 1'b0;
  longint      sparse_phase = 0;
  int          sparse_pairs = 0;
  longint      sparse_edges [$];

  // Offer identical reference and test pixels, so that every overlay code is 0, as a 64-wide frame from tuser
  task automatic drive_sparse_video();
    longint next_edge;
    int column;
    logic [29:0] pixel;
    column = 0;
    while (sparse_run) begin
      @(posedge core_clk);
      #0.1;
      next_edge = core_edge + 1;
      if ((next_edge - sparse_phase) % 3 == 0) begin
        pixel = 30'(draw());
        s_ref_tvalid = 1'b1;
        s_tst_tvalid = 1'b1;
        s_ref_tuser = sparse_pairs == 0;
        s_tst_tuser = sparse_pairs == 0;
        s_ref_tlast = column == 63;
        s_tst_tlast = column == 63;
        s_ref_tdata = pixel;
        s_tst_tdata = pixel;
        ovl_expect.push_back({1'b1, 2'b00, sparse_pairs == 0, column == 63, 16'h0000});
        pending_pairs.push_back(next_edge);
        sparse_edges.push_back(next_edge);
        sparse_pairs++;
        column = (column + 1) % 64;
      end else begin
        s_ref_tvalid = 1'b0;
        s_tst_tvalid = 1'b0;
      end
    end
    s_ref_tvalid = 1'b0;
    s_tst_tvalid = 1'b0;
  endtask

  // Stop a sparse frame with the first commit after a control reset, and read ENGINE in the access after it
  // A control reset leaves the core running, and the commit waits until the control side sees the core again,
  // so its request crosses only one ctrl_clk cycle ahead of the read. The release is placed so that the read is
  // performed one core_clk cycle after the stop, while the last pair sits between E1 and E2.
  task automatic stop_after_ctrl_reset();
    logic [31:0] data;
    real ahead_ns;
    real commit_cross_ns;
    real third_edge_ns;
    longint read_edge;
    int ovl_before;
    int processed;
    bit pair_in_transfer;

    // Run a 64 x 64 frame with a pair every third cycle
    stop_engine("stop before the sparse frame");
    commit_now(32'h1, 32'h0040_0040, GAIN_RESET);
    wait_commit_taken(60, "the sparse frame's commit");
    clear_expectations();
    latency_on = 1'b1;
    ovl_before = ovl_seen;
    sparse_pairs = 0;
    sparse_edges.delete();
    sparse_phase = core_edge;
    sparse_run = 1'b1;
    fork
      drive_sparse_video();
    join_none
    core_cycles(90);
    progress("control reset in a sparse frame, then a commit with enable 0 and an ENGINE read at once");
    off_edge_delay();
    assert_ctrl_reset();
    #(RESET_NS);

    // Pick the release edge by the core_clk phase at the commit's crossing
    // The commit crosses at the fifth ctrl_clk edge after the release and the read at the sixth. The read is
    // performed one core cycle after the stop only when exactly one core edge lies between the two, which holds
    // when the first core edge comes 8.8 to 11.2 ns after the commit's crossing. The margins keep it off both ends.
    forever begin
      @(posedge ctrl_clk);
      commit_cross_ns = $realtime + 5 * ctrl_period_ns;
      ahead_ns = commit_cross_ns - last_core_rise_ns;
      ahead_ns = ($floor(ahead_ns / core_rise_step_ns) + 1) * core_rise_step_ns - ahead_ns;
      if (ahead_ns > 9.2 && ahead_ns < 10.8)
        break;
    end

    // Put the last pair before the stop at the third core edge after the commit crosses
    third_edge_ns = commit_cross_ns + ahead_ns + 2 * core_rise_step_ns;
    sparse_phase = core_edge + longint'($floor((third_edge_ns - last_core_rise_ns) / core_rise_step_ns + 0.5));
    #2.0;
    release_ctrl_reset();

    // Commit with the reset set (enable 0) as the first access, acknowledged at the third edge
    reg_we = 1'b1;
    reg_addr = ADDR_COMMIT;
    reg_wdata = 32'h1;
    reg_req = 1'b1;
    ctrl_cycles(3);
    #1.0;
    if (reg_ack !== 1'b1)
      fail("the commit in the first cycle after control reset was not acknowledged at the third ctrl_clk edge");
    reg_req = 1'b0;

    // Read ENGINE from the edge after reg_ack falls, the shortest legal handshake
    @(posedge ctrl_clk);
    #1.0;
    if (reg_ack !== 1'b0)
      fail("reg_ack still high one ctrl_clk edge after reg_req fell");
    reg_we = 1'b0;
    reg_addr = ADDR_ENGINE;
    reg_req = 1'b1;

    // The read crosses at the next edge but one, and is performed in the cycle after the third core flop
    ctrl_cycles(2);
    core_cycles(3);
    #0.1;
    read_edge = core_edge;
    while (reg_ack !== 1'b1)
      @(posedge ctrl_clk);
    data = reg_rdata;
    reg_req = 1'b0;
    @(negedge reg_ack);

    // Let the processed pairs out, then drop the expectations of the discarded ones
    core_cycles(40);
    sparse_run = 1'b0;
    core_cycles(40);
    processed = ovl_seen - ovl_before;
    clear_expectations();
    pair_in_transfer = 1'b0;
    for (int pair = 0; pair < processed; pair++)
      if (read_edge == sparse_edges[pair] + 1 || read_edge == sparse_edges[pair] + 2)
        pair_in_transfer = 1'b1;
    progress($sformatf("%0d pairs processed, the last transferred at edge %0d; ENGINE read at edge %0d gave 0x%08h",
                       processed, processed > 0 ? sparse_edges[processed - 1] : -1, read_edge, data));
    if (!pair_in_transfer)
      fail("bench timing: no processed pair was in the transfer function when ENGINE was read");
    else if (!data[2])
      fail($sformatf("ENGINE reads 0x%08h with running 0, performed while a processed pair was between E1 and E3", data));
    reg_check(ADDR_ENGINE, 32'h0, 32'h7, "ENGINE after the sparse frame was stopped");
    reg_check(ADDR_CTRL_STATUS, 32'h0, 32'h703, "CTRL_STATUS after the commit that stopped the sparse frame");
  endtask

  task automatic run_reset_ctrl();
    logic [31:0] data;
    int target;
    bring_up(3.0e6);
    load_pq_curves();
    reg_write(ADDR_IRQ_ENABLE, 32'h8);

    // Control reset in the second of two frames while the port polls core registers
    plan_case("small", BAND_EXACT, 1'b0, 2);
    latency_on = 1'b1;
    play_start("small x2");
    polling = 1'b1;
    fork
      while (polling) begin
        reg_read(ADDR_FRAME_COUNT, data);
        reg_read(ADDR_ENGINE, data);
      end
    join_none
    target = play_first_line[1] + draw_range(300, 3000);
    while (source_line <= target)
      @(posedge core_clk);
    if (irq !== 1'b1)
      fail("irq low with frame_done set and enabled");
    off_edge_delay();
    progress($sformatf("control reset at line %0d", source_line));
    polling = 1'b0;
    pulse_ctrl_reset();
    reg_check(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL in the first cycle after control reset");
    check_reset_values("after control reset", 1'b1, 1'b0);
    if (irq !== 1'b1)
      fail("irq did not return after control reset with frame_done set and enabled");
    reg_check(ADDR_IRQ_ENABLE, 32'h8, 32'h1f, "IRQ_ENABLE after control reset");
    wait_drained(4000, "small x2 across control reset");
    report_outputs("reset_ctrl");
    check_counters("small x2 across control reset", 1, 32'h0);

    // Sweep the control reset over accesses, then stream again
    stop_engine("stop before the sweep");
    reset_sweep(1'b0, 24);
    restore_pq_curves();
    frame_base = 2;
    plan_case("small", BAND_EXACT, 1'b0);
    play_all("small after the control reset sweep");
    check_counters("small after the control reset sweep", 2, 32'h0);

    // Make a STATUS clear the last core access before a control reset, with the access toggle at either level,
    // and check that the reset does not perform it again
    for (int trial = 0; trial < 2; trial++) begin
      if (trial == 1)
        reg_read(ADDR_FRAME_COUNT, data);
      reg_write(ADDR_STATUS, 32'h8);
      frame_base = 3 + trial;
      plan_case("small", BAND_EXACT, 1'b0);
      start_source();
      wait_drained(4000, "small before a control reset");
      off_edge_delay();
      pulse_ctrl_reset();
      ctrl_cycles(8);
      reg_check(ADDR_STATUS, 32'h8, 32'h1f, $sformatf("STATUS after a control reset that followed a STATUS write (trial %0d)", trial));
      reg_check(ADDR_FRAME_COUNT, 32'd4 + trial, 32'hffff_ffff, "FRAME_COUNT after the frame before the control reset");
    end
    stop_after_ctrl_reset();
  endtask

  task automatic run_reset_both();
    int unsigned idle;
    int target;
    watchdog_ns = 3.0e6;
    for (int kind = 0; kind < 4; kind++)
      records_seen[kind] = 0;

    // Only a fresh run has the random start state, so this test must open its list
    if (tests_played > 0)
      fail("reset_both starts from the random start state and must be the first test of its run");

    // Let the random start state run, then reset both domains together
    idle = draw_range(150, 600);
    progress($sformatf("random start state for %0d ns", idle));
    #(idle * 1.0);
    off_edge_delay();
    pulse_both_resets();
    checks_on = 1'b1;
    ctrl_cycles(4);
    if (irq !== 1'b0)
      fail("irq high after both resets");
    check_reset_values("after both resets", 1'b1, 1'b1);
    load_pq_curves();

    // Core reset in every cycle of the crossings
    reset_sweep(1'b1, 24);
    restore_pq_curves();

    // Both resets in mid-frame, then every curve word and a whole frame
    plan_case("small", BAND_EXACT, 1'b0);
    latency_on = 1'b1;
    play_start("small");
    target = draw_range(500, 3500);
    while (source_line <= target)
      @(posedge core_clk);
    off_edge_delay();
    progress($sformatf("both resets at line %0d", source_line));
    stop_source();
    pulse_both_resets();
    clear_expectations();
    ctrl_cycles(4);
    check_reset_values("after both resets in mid-frame", 1'b1, 1'b1);
    check_curves("curve after both resets");
    plan_case("small", BAND_EXACT, 1'b0);
    play_all("small after both resets");
    report_outputs("reset_both");
    check_counters("small after both resets", 0, 32'h0);
  endtask

  // Time from at_ns to the first core_clk edge after it
  function automatic real core_edge_lead(input real at_ns);
    real since;
    since = at_ns - last_core_rise_ns;
    return ($floor(since / core_rise_step_ns) + 1) * core_rise_step_ns - since;
  endfunction

  // Outcomes of a stop_sof trial for the first of its two frames
  localparam int FIRST_ABANDONED = 0;
  localparam int FIRST_DISCARDED = 1;
  localparam int FIRST_WHOLE     = 2;

  // Trials of stop_sof, and the edges after a first pair within which its frame shows whether it runs
  localparam int STOP_SOF_TRIALS = 7;
  localparam int STOP_SOF_SETTLE = 300;

  // ENGINE[8] with a commit waiting in WAIT_SOF, and the first pair of a frame from before the stop to after it
  // Edge n of the ENGINE write is held at one core_clk phase, so that the stop lands at the same core edge in every
  // trial and the sweep of the first pair passes through the edge of the stop and the edge after it.
  task automatic run_stop_sof();
    int outcome [STOP_SOF_TRIALS];
    int offset [STOP_SOF_TRIALS];
    int counts [3];
    int frame_number;
    int frames_done;
    int size_errors;
    int ovl_before;
    int codes;
    logic [31:0] status_want;
    longint first_edge;
    longint first_pair;
    longint ack_edge;
    real write_ns;
    real lead;
    bit started;
    string what;
    string outcome_text;
    bring_up(3.0e6);
    load_pq_curves();
    if (case_name != "abandon")
      load_case("abandon");
    frame_number = 0;
    frames_done = 0;
    size_errors = 0;
    for (int trial = 0; trial < STOP_SOF_TRIALS; trial++) begin
      what = $sformatf("stop_sof trial %0d", trial);

      // Wait for start of frame with band gains 0, then leave the case's gains waiting
      stop_engine({what, ": stop"});
      commit_now(32'h1, 32'h0040_0040, 32'h0);
      wait_commit_taken(60, {what, ": commit with gains 0"});
      reg_check(ADDR_ENGINE, 32'h5, 32'h7, {what, ": ENGINE waiting for start of frame"});
      write_set(32'h1, 32'h0040_0040, frame_info(0, 3));
      reg_write(ADDR_COMMIT, 32'h1);
      ctrl_cycles(20);
      reg_check(ADDR_CTRL_STATUS, 32'h1, 32'h701, {what, ": CTRL_STATUS with the commit waiting for start of frame"});
      reg_write(ADDR_STATUS, 32'h1f);

      // Queue two copies of the 64x64 frame and hold the first pair back
      clear_expectations();
      play_clear();
      play_frame(0, 0, BAND_EXACT, 1'b0);
      play_frame(0, 0, BAND_EXACT, 1'b0);
      for (int kind = 0; kind < 4; kind++)
        tile_expect[kind].delete();
      ovl_before = ovl_seen;
      ovl_first_edges.delete();
      source_pause = 0;
      start_source();

      // Pick edge n so that the first core_clk edge after it comes 4 to 7 ns later
      // reg_access raises reg_req after the next ctrl_clk edge, so edge n is the one after that.
      forever begin
        @(posedge ctrl_clk);
        lead = core_edge_lead($realtime + 2.0 * ctrl_period_ns);
        if (lead > 4.0 && lead < 7.0)
          break;
      end

      // Write ENGINE[8] and release the first pair trial + 4 core_clk edges after edge n
      fork
        reg_write(ADDR_ENGINE, 32'h100);
        begin
          wait (reg_req === 1'b1);
          @(posedge ctrl_clk);
          write_ns = $realtime;
          @(posedge core_clk);
          #0.1;
          first_edge = core_edge;
          lead = $realtime - 0.1 - write_ns;
          core_cycles(trial + 1);
          #1.0;
          source_pause = -1;
          wait (reg_ack === 1'b1);
          ack_edge = core_edge;
        end
      join

      // Judge the first frame by its first overlay beat and by the codes that follow it
      while (frame_start_edge.size() < 1)
        @(posedge core_clk);
      first_pair = frame_start_edge[0];
      offset[trial] = int'(first_pair - first_edge) + 1;
      while (core_edge < first_pair + OVERLAY_LATENCY + 1 + STOP_SOF_SETTLE)
        @(posedge core_clk);
      started = ovl_first_edges.size() > 0 && ovl_first_edges[0] == first_pair + OVERLAY_LATENCY + 1;
      codes = ovl_seen - ovl_before;
      if (!started) begin
        outcome[trial] = FIRST_DISCARDED;
        outcome_text = "first frame discarded";
        if (codes != 0)
          fail($sformatf("%s: %0d overlay beats, but no first beat of a frame %0d edges after the first pair",
                         what, codes, OVERLAY_LATENCY));
        repeat (frame_beat_end(0))
          void'(ovl_expect.pop_back());
        expect_records(0, frame_number, BAND_EXACT, 1);
        frame_number++;
      end else if (codes < STOP_SOF_SETTLE) begin
        outcome[trial] = FIRST_ABANDONED;
        outcome_text = $sformatf("first frame started, and abandoned with %0d pairs processed", codes);
        if (first_pair + codes - 1 > ack_edge)
          fail($sformatf("%s: the pair at edge %0d was processed after reg_ack of the ENGINE write (edge %0d)",
                         what, first_pair + codes - 1, ack_edge));
        ovl_expect.delete();
        frame_number++;
      end else begin
        outcome[trial] = FIRST_WHOLE;
        outcome_text = "first frame started after the stop";
        expect_records(0, frame_number, BAND_EXACT, 0);
        expect_records(0, frame_number + 1, BAND_EXACT, 1);
        frame_number += 2;
      end
      progress($sformatf("%s: first pair at core_clk edge %0d after edge n (edge 1 is %0.1f ns after n): %s",
                         what, offset[trial], lead, outcome_text));
      wait_drained(20000, what);

      // Check the first overlay beat of each processed frame
      case (outcome[trial])
        FIRST_ABANDONED: begin
          if (ovl_first_edges.size() != 1)
            fail($sformatf("%s: %0d frames started in the overlay stream, the specification gives 1 (the second frame meets a stopped engine)",
                           what, ovl_first_edges.size()));
        end
        FIRST_DISCARDED: begin
          if (ovl_first_edges.size() != 1 || ovl_first_edges[0] != frame_start_edge[1] + OVERLAY_LATENCY + 1)
            fail($sformatf("%s: %0d frames started in the overlay stream, the specification gives the second frame only",
                           what, ovl_first_edges.size()));
        end
        default: begin
          if (ovl_first_edges.size() != 2 || ovl_first_edges[1] != frame_start_edge[1] + OVERLAY_LATENCY + 1)
            fail($sformatf("%s: %0d frames started in the overlay stream, the specification gives 2", what,
                           ovl_first_edges.size()));
        end
      endcase

      // Check engine, counters and flags
      frames_done += outcome[trial] == FIRST_WHOLE ? 2 : (outcome[trial] == FIRST_DISCARDED ? 1 : 0);
      size_errors += outcome[trial] == FIRST_DISCARDED ? 1 : 0;
      status_want = outcome[trial] == FIRST_DISCARDED ? 32'ha : (outcome[trial] == FIRST_WHOLE ? 32'h8 : 32'h0);
      reg_check(ADDR_ENGINE, outcome[trial] == FIRST_ABANDONED ? 32'h0 : 32'h1, 32'h3, {what, ": ENGINE state"});
      reg_check(ADDR_CTRL_STATUS, 32'h0, 32'h701, {what, ": CTRL_STATUS"});
      reg_check(ADDR_STATUS, status_want, 32'h1f, {what, ": STATUS"});
      reg_check(ADDR_FRAME_COUNT, frames_done, 32'hffff_ffff, {what, ": FRAME_COUNT"});
      reg_check(ADDR_SIZE_COUNT, size_errors, 32'hffff, {what, ": SIZE_COUNT"});
      reg_check(ADDR_ALIGN_COUNT, 32'h0, 32'hffff, {what, ": ALIGN_COUNT"});
    end

    // Check that the sweep crossed the stop: abandoned, then discarded at the stop and the edge after, then whole
    counts = '{0, 0, 0};
    for (int trial = 0; trial < STOP_SOF_TRIALS; trial++) begin
      counts[outcome[trial]]++;
      if (trial > 0 && outcome[trial] < outcome[trial - 1])
        fail($sformatf("stop_sof: trial %0d (first pair at edge %0d) ended before trial %0d in the order abandoned, discarded, whole",
                       trial, offset[trial], trial - 1));
    end
    progress($sformatf("%0d trials abandoned the first frame, %0d discarded it, %0d processed it whole",
                       counts[FIRST_ABANDONED], counts[FIRST_DISCARDED], counts[FIRST_WHOLE]));
    if (counts[FIRST_ABANDONED] == 0 || counts[FIRST_WHOLE] == 0)
      fail("bench timing: the sweep of the first pair did not cross the stop");
    if (counts[FIRST_DISCARDED] == 0)
      fail("no trial discarded the first frame, although the sweep crossed the stop");
    if (counts[FIRST_DISCARDED] > 2)
      fail($sformatf("%0d trials discarded the first frame; only a first pair at the stop or at the next edge is discarded",
                     counts[FIRST_DISCARDED]));
  endtask

  // Drive a COMMIT that edge m + 1 samples 15.3 ns after ctrl_rst_n falls, and hold the reset for its minimum
  task automatic commit_at_ctrl_reset(input real lead_wanted, output real lead);
    real fall_ns;

    // Pick edge m by the core_clk phase at the fall
    forever begin
      @(posedge ctrl_clk);
      lead = core_edge_lead($realtime + 4.7);
      if (lead > lead_wanted - 0.8 && lead < lead_wanted + 0.8 && !reg_ack && !reg_req)
        break;
    end
    #0.5;
    reg_we = 1'b1;
    reg_addr = ADDR_COMMIT;
    reg_wdata = 32'h1;
    reg_req = 1'b1;
    #4.2;
    fall_ns = $realtime;
    ctrl_rst_n = 1'b0;
    ctrl_resets++;

    // Drop the request after edge m + 1, as a master in the control domain does
    @(posedge ctrl_clk);
    #0.5;
    reg_req = 1'b0;
    reg_we = 1'b0;
    #(RESET_NS - ($realtime - fall_ns));
    release_ctrl_reset();
  endtask

  // COMMIT at the first ctrl_clk edge of a control reset, in mid-frame with another commit waiting
  task automatic run_reset_commit();
    real leads [3] = '{6.5, 10.0, 2.5};
    real lead;
    int frame;
    int set;
    string what;
    string fate;
    bring_up(3.0e6);
    load_pq_curves();
    if (case_name != "abandon")
      load_case("abandon");

    // Six 64x64 frames back to back; a trial cuts each even one, and the odd ones may take its commit
    play_clear();
    for (int copy = 0; copy < 6; copy++)
      play_frame(0, copy, copy % 2 ? BAND_EITHER : BAND_EXACT, 1'b0);
    latency_on = 1'b1;
    play_start("six 64x64 frames");
    for (int trial = 0; trial < 3; trial++) begin
      frame = 2 * trial;
      what = $sformatf("reset_commit trial %0d", trial);
      while (source_line < play_first_line[frame] + 1024)
        @(posedge core_clk);

      // Leave gains 0 waiting for the next start of frame
      write_set(32'h1, 32'h0040_0040, 32'h0);
      reg_write(ADDR_COMMIT, 32'h1);
      reg_check(ADDR_CTRL_STATUS, 32'h1, 32'h701, {what, ": CTRL_STATUS with a commit waiting for start of frame"});

      // Commit again at the first edge of a control reset
      commit_at_ctrl_reset(leads[trial], lead);
      progress($sformatf("%s: control reset at line %0d of frame %0d, first core_clk edge %0.1f ns after the fall",
                         what, (source_line - play_first_line[frame]) / 64, frame, lead));
      check_reset_values({what, ": after the control reset"}, 1'b1, 1'b0);
      reg_check(ADDR_ENGINE, 32'h2, 32'h3, {what, ": ENGINE state after the control reset in mid-frame"});

      // Commit the case's gains again for the next even frame
      if (trial < 2) begin
        while (frames_started <= frame + 1)
          @(posedge core_clk);
        commit_now(32'h1, 32'h0040_0040, frame_info(0, 3));
        reg_check(ADDR_CTRL_STATUS, 32'h1, 32'h701, {what, ": CTRL_STATUS with the case's gains waiting"});
      end
    end
    wait_drained(20000, "reset_commit");
    report_outputs("reset_commit");
    for (int trial = 0; trial < 3; trial++) begin
      set = play_band_set[2 * trial + 1];
      if (set == 2)
        fate = "taken at the next start of frame";
      else if (set == 1)
        fate = "dropped";
      else
        fate = "not seen in the band records";
      progress($sformatf("trial %0d: the waiting commit was %s", trial, fate));
    end
    reg_check(ADDR_STATUS, 32'h8, 32'h1f, "reset_commit: STATUS");
    reg_check(ADDR_FRAME_COUNT, 32'd6, 32'hffff_ffff, "reset_commit: FRAME_COUNT");
    reg_check(ADDR_ALIGN_COUNT, 32'h0, 32'hffff, "reset_commit: ALIGN_COUNT");
    reg_check(ADDR_SIZE_COUNT, 32'h0, 32'hffff, "reset_commit: SIZE_COUNT");
    reg_check(ADDR_DROP_COUNT, 32'h0, 32'hffff, "reset_commit: DROP_COUNT");
    reg_check(ADDR_ENGINE, 32'h1, 32'h3, "reset_commit: ENGINE state");
    reg_check(ADDR_CTRL_STATUS, 32'h0, 32'h701, "reset_commit: CTRL_STATUS");
  endtask

  // Test processes
  // Every task is inlined into the process that calls it, and the C++ compiler's time on that one function grows much
  // faster than its size, so each test runs in a process of its own, which the main one starts and waits for.
  int test_requested = 0;
  int test_finished  = 0;
  int test_index     = 0;

  task automatic run_in_process(input int index);
    test_index = index;
    test_requested++;
    wait (test_finished == test_requested);
  endtask

  initial forever begin
    wait (test_requested != test_finished && test_index == 1);
    run_workload();
    test_finished = test_requested;
  end
  initial forever begin
    wait (test_requested != test_finished && test_index == 2);
    run_params();
    test_finished = test_requested;
  end
  initial forever begin
    wait (test_requested != test_finished && test_index == 3);
    run_commit();
    test_finished = test_requested;
  end
  initial forever begin
    wait (test_requested != test_finished && test_index == 4);
    run_curve();
    test_finished = test_requested;
  end
  initial forever begin
    wait (test_requested != test_finished && test_index == 5);
    run_size_err();
    test_finished = test_requested;
  end
  initial forever begin
    wait (test_requested != test_finished && test_index == 6);
    run_queue_full();
    test_finished = test_requested;
  end
  initial forever begin
    wait (test_requested != test_finished && test_index == 7);
    run_reset_core();
    test_finished = test_requested;
  end
  initial forever begin
    wait (test_requested != test_finished && test_index == 8);
    run_reset_ctrl();
    test_finished = test_requested;
  end
  initial forever begin
    wait (test_requested != test_finished && test_index == 9);
    run_reset_both();
    test_finished = test_requested;
  end
  initial forever begin
    wait (test_requested != test_finished && test_index == 10);
    run_edges();
    test_finished = test_requested;
  end
  initial forever begin
    wait (test_requested != test_finished && test_index == 11);
    run_abandon();
    test_finished = test_requested;
  end
  initial forever begin
    wait (test_requested != test_finished && test_index == 12);
    run_stops();
    test_finished = test_requested;
  end
  initial forever begin
    wait (test_requested != test_finished && test_index == 13);
    run_stop_sof();
    test_finished = test_requested;
  end
  initial forever begin
    wait (test_requested != test_finished && test_index == 14);
    run_reset_commit();
    test_finished = test_requested;
  end
  initial forever begin
    wait (test_requested != test_finished && test_index == 15);
    run_a1_round();
    test_finished = test_requested;
  end
  initial forever begin
    wait (test_requested != test_finished && test_index == 16);
    run_a1_flag();
    test_finished = test_requested;
  end
  initial forever begin
    wait (test_requested != test_finished && test_index == 17);
    run_a1_clear();
    test_finished = test_requested;
  end
  initial forever begin
    wait (test_requested != test_finished && test_index == 18);
    run_a1_reset_core();
    test_finished = test_requested;
  end
  initial forever begin
    wait (test_requested != test_finished && test_index == 19);
    run_a1_reset_ctrl();
    test_finished = test_requested;
  end

  // Return the run state to its values at time 0
  task automatic clear_run_state();
    frame_base = 0;
    polling = 1'b0;
    last_core_rise_ns = $realtime;
    core_rise_step_ns = 0.0;
    sparse_run = 1'b0;
    sparse_phase = 0;
    sparse_pairs = 0;
    sparse_edges.delete();
  endtask
