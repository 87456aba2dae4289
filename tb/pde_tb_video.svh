// Cases, video source and output checkers

  localparam int STIM_MAX = 1 << 18;
  localparam int OVL_MAX  = 1 << 18;
  localparam int TILE_MAX = 1 << 14;
  localparam int INFO_MAX = 16 + 8 * 64;
  localparam int PLAY_MAX = 1 << 19;

  // Band record expectation modes
  localparam int BAND_EXACT  = 0;
  localparam int BAND_ZERO   = 1;
  localparam int BAND_EITHER = 2;

  // Case files as the reference model writes them
  logic [31:0] case_info [INFO_MAX];
  logic [71:0] case_stim [STIM_MAX];
  logic [19:0] case_ovl  [OVL_MAX];
  logic [32:0] case_tile [TILE_MAX];
  logic [31:0] curve_words [768];
  string       case_name    = "";
  int          case_frames  = 0;
  int          case_lines   = 0;
  int          case_beats   = 0;
  int          case_words   = 0;
  int          case_records = 0;

  function automatic int frame_info(input int frame, input int field);
    return case_info[16 + 8 * frame + field];
  endfunction

  function automatic int frame_line_end(input int frame);
    return frame + 1 < case_frames ? frame_info(frame + 1, 0) : case_lines;
  endfunction

  function automatic int frame_beat_end(input int frame);
    return frame + 1 < case_frames ? frame_info(frame + 1, 5) : case_beats;
  endfunction

  function automatic int frame_word_end(input int frame);
    return frame + 1 < case_frames ? frame_info(frame + 1, 6) : case_words;
  endfunction

  task automatic load_curves(input string name);
    string path;
    path = {"tests/cases/curves_", name, ".hex"};
    for (int i = 0; i < 768; i++)
      curve_words[i] = 32'hxxxx_xxxx;
    $readmemh(path, curve_words);
    if ($isunknown(curve_words[0]) || $isunknown(curve_words[767]))
      fail($sformatf("%s could not be read whole", path));
  endtask

  task automatic load_case(input string name);
    string path;
    case_name = name;
    path = {"tests/cases/", name, "_info.hex"};
    for (int i = 0; i < INFO_MAX; i++)
      case_info[i] = 32'hxxxx_xxxx;
    $readmemh(path, case_info);
    if ($isunknown(case_info[0]) || case_info[0] == 0 || case_info[0] > 64) begin
      fail($sformatf("%s could not be read or names no frames", path));
      finish_run();
    end
    case_frames = case_info[0];
    case_lines = case_info[1];
    case_beats = case_info[2];
    case_words = case_info[3];
    case_records = case_info[4];
    if (case_lines > STIM_MAX || case_beats > OVL_MAX || case_words > TILE_MAX) begin
      fail($sformatf("case %s is larger than the bench arrays", name));
      finish_run();
    end
    if (case_info[6] != DESIGN_PQ_SEGMENTS)
      fail($sformatf("case %s was computed for PQ_SEGMENTS %0d, the design uses %0d", name, case_info[6],
                     DESIGN_PQ_SEGMENTS));
    case_stim[case_lines - 1] = 72'hx;
    $readmemh({"tests/cases/", name, "_stim.hex"}, case_stim);
    if ($isunknown(case_stim[case_lines - 1]))
      fail($sformatf("%s_stim.hex is shorter than %0d lines", name, case_lines));
    if (case_beats > 0) begin
      case_ovl[case_beats - 1] = 20'hx;
      $readmemh({"tests/cases/", name, "_ovl.hex"}, case_ovl);
      if ($isunknown(case_ovl[case_beats - 1]))
        fail($sformatf("%s_ovl.hex is shorter than %0d lines", name, case_beats));
    end
    if (case_words > 0) begin
      case_tile[case_words - 1] = 33'hx;
      $readmemh({"tests/cases/", name, "_tile.hex"}, case_tile);
      if ($isunknown(case_tile[case_words - 1]))
        fail($sformatf("%s_tile.hex is shorter than %0d lines", name, case_words));
    end
    progress($sformatf("case loaded: %0d frames, %0d stimulus lines, %0d overlay beats, %0d tile records",
                       case_frames, case_lines, case_beats, case_records));
  endtask

  // Stimulus and expectations of the frames to play
  logic [71:0] play_stim [PLAY_MAX];
  bit          play_kept [PLAY_MAX];
  int          play_lines = 0;
  int          play_first_line [$];
  int          play_case_frame [$];
  logic [31:0] play_control [$];
  logic [31:0] play_size [$];
  logic [31:0] play_gain [$];
  bit          play_commit [$];
  int          play_band_set [$];

  typedef struct {
    int start;
    int frame_number;
    int mode;
    int frame;
  } tile_expect_t;

  logic [20:0]  ovl_expect [$];
  tile_expect_t tile_expect [4][$];

  task automatic play_clear();
    play_lines = 0;
    play_first_line.delete();
    play_case_frame.delete();
    play_control.delete();
    play_size.delete();
    play_gain.delete();
    play_commit.delete();
    play_band_set.delete();
    ovl_expect.delete();
    for (int kind = 0; kind < 4; kind++)
      tile_expect[kind].delete();
  endtask

  task automatic play_line(input logic [71:0] line, input bit kept);
    if (play_lines >= PLAY_MAX) begin
      fail("play list overflow");
      finish_run();
    end
    play_stim[play_lines] = line;
    play_kept[play_lines] = kept;
    play_lines++;
  endtask

  // Expect the tile records of a case frame, carrying frame_number, for the played frame play_index
  task automatic expect_records(input int frame, input int frame_number, input int band_mode, input int play_index);
    int start;
    int kind;
    int length;
    tile_expect_t entry;
    start = frame_info(frame, 6);
    while (start < frame_word_end(frame)) begin
      kind = case_tile[start][31:28];
      length = kind == 0 ? 3 : 2;
      if (kind > 3 || !case_tile[start + length - 1][32]) begin
        fail($sformatf("case %s: tile word %0d does not start a record", case_name, start));
        break;
      end
      entry.start = start;
      entry.frame_number = frame_number;
      entry.mode = kind == 0 ? BAND_EXACT : band_mode;
      entry.frame = play_index;
      tile_expect[kind].push_back(entry);
      start += length;
    end
  endtask

  // Append case frame to the play list; frame_number is the number its tile records must carry
  task automatic play_frame(input int frame, input int frame_number, input int band_mode, input bit skip_gaps);
    play_first_line.push_back(play_lines);
    play_case_frame.push_back(frame);
    play_control.push_back(frame_info(frame, 1));
    play_size.push_back(frame_info(frame, 2));
    play_gain.push_back(band_mode == BAND_ZERO ? 32'h0 : frame_info(frame, 3));
    play_commit.push_back(frame_info(frame, 7) != 0);
    play_band_set.push_back(0);
    for (int line = frame_info(frame, 0); line < frame_line_end(frame); line++) begin
      if (!(skip_gaps && !case_stim[line][70] && !case_stim[line][66]))
        play_line(case_stim[line], 1'b1);
    end
    for (int beat = frame_info(frame, 5); beat < frame_beat_end(frame); beat++)
      ovl_expect.push_back({1'b1, case_ovl[beat]});
    expect_records(frame, frame_number, band_mode, play_first_line.size() - 1);
  endtask

  // Video source, sink and checkers, all on one core_clk process so their order is fixed
  longint core_edge       = 0;
  bit     source_run      = 1'b0;
  bit     source_shown    = 1'b0;
  int     source_line     = 0;
  int     source_end      = 0;
  int     source_pause    = -1;
  int     frames_started  = 0;
  longint frame_start_edge [$];
  longint ovl_first_edges [$];
  longint pairs_accepted  = 0;
  longint first_pair_edge = -1;
  longint last_pair_edge  = -1;
  real    first_pair_ns   = 0.0;
  real    last_pair_ns    = 0.0;
  bit     latency_on      = 1'b0;
  longint pending_pairs [$];
  int     latency_max     = 0;
  int     ovl_seen        = 0;
  int     ovl_misses      = 0;

  // Tile sink: 0 always ready, 1 one cycle in eight not ready, 2 held not ready
  int          sink_mode = 0;
  logic [31:0] record_words [4];
  int          record_length   = 0;
  int          records_seen [4];
  int          records_dropped = 0;
  int          tile_words_seen = 0;
  int          tile_misses     = 0;
  bit          drop_mode       = 1'b0;
  bit          sink_waiting    = 1'b0;
  logic [31:0] sink_data       = '0;
  logic        sink_last       = 1'b0;

  task automatic start_source();
    source_line = 0;
    source_end = play_lines;
    source_shown = 1'b0;
    frames_started = 0;
    frame_start_edge.delete();
    source_run = 1'b1;
  endtask

  task automatic stop_source();
    source_run = 1'b0;
    source_shown = 1'b0;
    s_ref_tvalid <= 1'b0;
    s_tst_tvalid <= 1'b0;
  endtask

  task automatic drive_line(input logic [71:0] line);
    s_ref_tvalid <= line[70];
    s_ref_tuser <= line[69];
    s_ref_tlast <= line[68];
    s_tst_tvalid <= line[66];
    s_tst_tuser <= line[65];
    s_tst_tlast <= line[64];
    s_ref_tdata <= line[61:32];
    s_tst_tdata <= line[29:0];
  endtask

  function automatic string ovl_miss_text(input logic [20:0] want);
    return $sformatf("overlay beat %0d: code %0d tuser %0b tlast %0b, model gives code %0d tuser %0b tlast %0b",
                     ovl_seen, m_ovl_tdata, m_ovl_tuser, m_ovl_tlast, want[OVERLAY_LSB +: 8], want[17], want[16]);
  endfunction

  task automatic check_overlay();
    logic [20:0] want;
    int latency;
    if (ovl_expect.size() == 0) begin
      ovl_misses++;
      fail($sformatf("overlay beat %0d (code %0d) with no pair left to produce it", ovl_seen, m_ovl_tdata));
    end else begin
      want = ovl_expect.pop_front();
      if (m_ovl_tdata !== want[OVERLAY_LSB +: 8] || (want[20] && (m_ovl_tuser !== want[17] || m_ovl_tlast !== want[16]))) begin
        ovl_misses++;
        if (ovl_misses <= 10)
          fail(ovl_miss_text(want));
      end
    end
    if (latency_on) begin
      if (pending_pairs.size() == 0) begin
        fail("overlay beat with no transferred pair in flight");
      end else begin
        latency = int'(core_edge - 1 - pending_pairs.pop_front());
        if (latency > latency_max)
          latency_max = latency;
        if (latency != OVERLAY_LATENCY && ovl_misses < 10) begin
          ovl_misses++;
          fail($sformatf("overlay beat %0d presented %0d core_clk edges after its transfer, specification gives %0d",
                         ovl_seen, latency, OVERLAY_LATENCY));
        end
      end
    end
    ovl_seen++;
  endtask

  function automatic logic [31:0] want_word(input tile_expect_t entry, input int index, input int band_set);
    logic [31:0] word;
    word = case_tile[entry.start + index][31:0];
    if (index == 0)
      word[27:20] = entry.frame_number[7:0];
    if (index == 1 && band_set == 2)
      word[23:0] = 24'd0;
    return word;
  endfunction

  // Compare a record; band_set 1 is the case's gains, 2 is gain zero
  function automatic bit record_matches(input tile_expect_t entry, input int band_set);
    int length;
    length = record_words[0][31:28] == 0 ? 3 : 2;
    for (int i = 0; i < length; i++)
      if (record_words[i] !== want_word(entry, i, band_set))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic int entry_set(input tile_expect_t entry);
    if (entry.mode == BAND_ZERO)
      return 2;
    if (entry.mode == BAND_EITHER)
      return play_band_set[entry.frame];
    return 1;
  endfunction

  function automatic string record_text();
    return record_words[0][31:28] == 0 ?
      $sformatf("%08h %08h %08h", record_words[0], record_words[1], record_words[2]) :
      $sformatf("%08h %08h", record_words[0], record_words[1]);
  endfunction

  task automatic finish_record();
    int kind;
    int length;
    int set;
    bit found;
    tile_expect_t entry;
    kind = record_words[0][31:28];
    length = kind == 0 ? 3 : 2;
    if (kind > 3) begin
      tile_misses++;
      fail($sformatf("tile record with kind %0d: %08h", kind, record_words[0]));
      return;
    end
    if (record_length != length) begin
      tile_misses++;
      fail($sformatf("kind %0d tile record of %0d words, the format has %0d", kind, record_length, length));
      return;
    end
    records_seen[kind]++;
    found = 1'b0;
    while (tile_expect[kind].size() > 0) begin
      entry = tile_expect[kind].pop_front();
      set = entry_set(entry);
      if (set == 0) begin
        if (record_matches(entry, 1)) begin
          play_band_set[entry.frame] = 1;
          set = 1;
        end else if (record_matches(entry, 2)) begin
          play_band_set[entry.frame] = 2;
          set = 2;
        end
      end
      if (set != 0 && record_matches(entry, set)) begin
        found = 1'b1;
        break;
      end
      if (!drop_mode) begin
        tile_misses++;
        if (tile_misses <= 10)
          fail($sformatf("kind %0d tile record %0d is %s, model gives %08h %08h%s", kind, records_seen[kind] - 1,
                         record_text(), want_word(entry, 0, set), want_word(entry, 1, set),
                         kind == 0 ? $sformatf(" %08h", want_word(entry, 2, set)) : ""));
        found = 1'b1;
        break;
      end
      records_dropped++;
    end
    if (!found) begin
      tile_misses++;
      fail($sformatf("kind %0d tile record %s matches no record the model gives", kind, record_text()));
    end
  endtask

  task automatic sink_word();
    if (record_length >= 3) begin
      tile_misses++;
      fail($sformatf("tile record runs past 3 words without m_tile_tlast (word %08h)", m_tile_tdata));
      record_length = 0;
    end
    record_words[record_length] = m_tile_tdata;
    record_length++;
    tile_words_seen++;
    if (m_tile_tlast) begin
      finish_record();
      record_length = 0;
    end
  endtask

  always @(posedge core_clk) begin
    core_edge++;

    // Advance the source on a taken line
    if (source_run) begin
      if (source_shown && s_ref_tready && s_tst_tready) begin
        if (frames_started < play_first_line.size() && source_line == play_first_line[frames_started]) begin
          frames_started++;
          frame_start_edge.push_back(core_edge);
        end
        if (s_ref_tvalid && s_tst_tvalid) begin
          pairs_accepted++;
          if (first_pair_edge < 0) begin
            first_pair_edge = core_edge;
            first_pair_ns = $realtime;
          end
          last_pair_edge = core_edge;
          last_pair_ns = $realtime;
          if (latency_on && play_kept[source_line])
            pending_pairs.push_back(core_edge);
        end
        source_line++;
        source_shown = 1'b0;
      end
      // Hold the line at source_pause back, with both tvalid low, until the run moves the pause
      if (!source_shown) begin
        if (source_line >= source_end) begin
          stop_source();
        end else if (source_line == source_pause) begin
          s_ref_tvalid <= 1'b0;
          s_tst_tvalid <= 1'b0;
        end else begin
          drive_line(play_stim[source_line]);
          source_shown = 1'b1;
        end
      end
    end

    // Check the overlay stream
    if (!core_rst_n) begin
      pending_pairs.delete();
      record_length = 0;
      sink_waiting = 1'b0;
    end else if (checks_on) begin
      if (m_ovl_tvalid && m_ovl_tuser)
        ovl_first_edges.push_back(core_edge);
      if (m_ovl_tvalid)
        check_overlay();
      else if (m_ovl_tuser !== 1'b0 || m_ovl_tlast !== 1'b0)
        fail("m_ovl_tuser or m_ovl_tlast high while m_ovl_tvalid is low");
      if (sink_waiting && (!m_tile_tvalid || m_tile_tdata !== sink_data || m_tile_tlast !== sink_last))
        fail("m_tile_tvalid, m_tile_tdata or m_tile_tlast changed while m_tile_tready was low");
      if (m_tile_tvalid && m_tile_tready)
        sink_word();
      sink_waiting = m_tile_tvalid && !m_tile_tready;
      sink_data = m_tile_tdata;
      sink_last = m_tile_tlast;
    end

    // Drive the tile sink
    case (sink_mode)
      0: m_tile_tready <= 1'b1;
      1: m_tile_tready <= (core_edge % 8) != 3;
      default: m_tile_tready <= 1'b0;
    endcase
  end

  function automatic int tile_expect_left();
    int left;
    left = 0;
    for (int kind = 0; kind < 4; kind++)
      left += tile_expect[kind].size();
    return left;
  endfunction

  // Wait until every expected beat and record has come out
  task automatic wait_drained(input int limit_edges, input string what);
    int waited;
    while (source_run)
      core_cycles(16);
    waited = 0;
    while ((ovl_expect.size() > 0 || tile_expect_left() > 0) && waited < limit_edges) begin
      core_cycles(16);
      waited += 16;
    end
    if (ovl_expect.size() > 0)
      fail($sformatf("%s: %0d overlay beats never came out (%0d seen)", what, ovl_expect.size(), ovl_seen));
    if (tile_expect_left() > 0 && !drop_mode)
      fail($sformatf("%s: tile records never came out: %0d dE, %0d S1, %0d S2, %0d S3", what,
                     tile_expect[0].size(), tile_expect[1].size(), tile_expect[2].size(), tile_expect[3].size()));
    core_cycles(64);
  endtask

  task automatic clear_expectations();
    ovl_expect.delete();
    for (int kind = 0; kind < 4; kind++)
      tile_expect[kind].delete();
    pending_pairs.delete();
  endtask

  // Load the curve memories through the register port
  task automatic write_curves();
    for (int n = 0; n < 768; n++) begin
      reg_write(ADDR_CURVE_ADDR, n);
      reg_write(ADDR_CURVE_DATA, curve_words[n]);
    end
  endtask

  task automatic check_curves(input string what);
    logic [31:0] data;
    int misses;
    misses = 0;
    for (int n = 0; n < 768; n++) begin
      reg_write(ADDR_CURVE_ADDR, n);
      reg_read(ADDR_CURVE_DATA, data);
      if (data !== curve_words[n]) begin
        misses++;
        if (misses <= 8)
          fail($sformatf("%s: curve word %0d (channel %0d, word %0d) reads 0x%08h, written 0x%08h",
                         what, n, n / 256, n % 256, data, curve_words[n]));
      end
    end
    progress($sformatf("%s: 768 curve words read back, %0d differ", what, misses));
  endtask

  task automatic check_curve_word(input int n, input string what);
    logic [31:0] data;
    reg_write(ADDR_CURVE_ADDR, n);
    reg_read(ADDR_CURVE_DATA, data);
    if (data !== curve_words[n])
      fail($sformatf("%s: reads 0x%08h, holds 0x%08h", what, data, curve_words[n]));
  endtask

  // Commit each played frame's set right after the frame before it starts
  bit second_commit = 1'b0;
  bit committing    = 1'b0;

  task automatic commit_frames();
    logic [31:0] data;
    committing = 1'b1;
    for (int p = 1; p < play_first_line.size(); p++) begin
      if (play_commit[p]) begin
        while (!(frames_started > p - 1 || !source_run))
          @(posedge core_clk);
        if (!source_run)
          break;
        commit_now(play_control[p], play_size[p], play_gain[p]);
        reg_read(ADDR_CTRL_STATUS, data);
        if (!data[0])
          fail($sformatf("commit_busy is 0 right after the commit for frame %0d, before that frame starts", p));
        if (data[8])
          fail($sformatf("commit for frame %0d refused", p));
        if (second_commit) begin
          commit_now(32'h1, 32'h0200_0140, 32'h00ff_ffff);
          reg_read(ADDR_CTRL_STATUS, data);
          if (!data[8])
            fail($sformatf("second commit in frame %0d not flagged commit_refused", p - 1));
          if (!data[0])
            fail($sformatf("commit_busy fell after the refused second commit in frame %0d", p - 1));
          reg_write(ADDR_CTRL_STATUS, 32'h100);
          reg_check(ADDR_CTRL_STATUS, 32'h1, 32'h701, "CTRL_STATUS after clearing commit_refused");
        end
        while (!(frames_started > p || !source_run))
          @(posedge core_clk);
        ctrl_cycles(12);
        reg_check(ADDR_CTRL_STATUS, 32'h0, 32'h1, $sformatf("CTRL_STATUS.commit_busy after frame %0d started", p));
      end
    end
    committing = 1'b0;
  endtask

  task automatic wait_committed();
    while (committing)
      @(posedge ctrl_clk);
  endtask

  // Play the list from a stopped engine: commit the first set, stream, drain
  task automatic play_all(input string what);
    play_start(what);
    fork
      commit_frames();
    join_none
    wait_drained(40000, what);
    wait_committed();
  endtask

  task automatic play_start(input string what);
    commit_now(play_control[0], play_size[0], play_gain[0]);
    wait_commit_taken(200, $sformatf("the first commit of %s", what));
    progress($sformatf("%s: streaming %0d frames, %0d lines", what, play_first_line.size(), play_lines));
    start_source();
  endtask

  // Take STATUS at the end of the case for the revision under test
  // Value 7 holds bit 4 only in A1 cases, and value 13 says for every case whether a tile sum saturates.
  function automatic logic [31:0] case_status();
    if (!REVISION_A1)
      return case_info[7] & ~32'h10;
    return case_info[7] | (case_info[13] != 0 ? 32'h10 : 32'h0);
  endfunction

  // Check the core counters against the model's figures
  task automatic check_counters(input string what, input int frame_offset, input logic [31:0] extra_status);
    reg_check(ADDR_STATUS, case_status() | extra_status, 32'h1f, {what, ": STATUS"});
    reg_check(ADDR_FRAME_COUNT, case_info[8] + frame_offset, 32'hffff_ffff, {what, ": FRAME_COUNT"});
    reg_check(ADDR_ALIGN_COUNT, case_info[9], 32'hffff, {what, ": ALIGN_COUNT"});
    reg_check(ADDR_SIZE_COUNT, case_info[10], 32'hffff, {what, ": SIZE_COUNT"});
    reg_check(ADDR_DROP_COUNT, case_info[11], 32'hffff, {what, ": DROP_COUNT"});
    reg_check(ADDR_ENGINE, case_info[12], 32'h3, {what, ": ENGINE state"});
  endtask

  function automatic void report_outputs(input string what);
    progress($sformatf("%s: %0d overlay beats, %0d tile records (%0d dE, %0d S1, %0d S2, %0d S3)", what, ovl_seen,
                       records_seen[0] + records_seen[1] + records_seen[2] + records_seen[3],
                       records_seen[0], records_seen[1], records_seen[2], records_seen[3]));
  endfunction

  // Return the source, sink and checker state to its values at time 0
  // Loaded cases and curve words are kept, because no test writes the case arrays and every test loads its curves.
  task automatic clear_video_state();
    play_clear();
    core_edge = 0;
    source_run = 1'b0;
    source_shown = 1'b0;
    source_line = 0;
    source_end = 0;
    source_pause = -1;
    frames_started = 0;
    frame_start_edge.delete();
    ovl_first_edges.delete();
    pairs_accepted = 0;
    first_pair_edge = -1;
    last_pair_edge = -1;
    first_pair_ns = 0.0;
    last_pair_ns = 0.0;
    latency_on = 1'b0;
    pending_pairs.delete();
    latency_max = 0;
    ovl_seen = 0;
    ovl_misses = 0;
    sink_mode = 0;
    for (int kind = 0; kind < 4; kind++) begin
      record_words[kind] = '0;
      records_seen[kind] = 0;
    end
    record_length = 0;
    records_dropped = 0;
    tile_words_seen = 0;
    tile_misses = 0;
    drop_mode = 1'b0;
    sink_waiting = 1'b0;
    sink_data = '0;
    sink_last = 1'b0;
    second_commit = 1'b0;
    committing = 1'b0;
  endtask
