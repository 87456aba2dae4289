// Video input

module video_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [29:0] s_ref_tdata,
  input  logic        s_ref_tvalid,
  input  logic        s_ref_tuser,
  input  logic        s_ref_tlast,
  output logic        s_ref_tready,
  input  logic [29:0] s_tst_tdata,
  input  logic        s_tst_tvalid,
  input  logic        s_tst_tuser,
  input  logic        s_tst_tlast,
  output logic        s_tst_tready,

  input  logic        commit_pending,
  input  logic        held_enable,
  input  logic [10:0] held_width,
  input  logic [11:0] held_height,
  input  logic [7:0]  held_gain1,
  input  logic [7:0]  held_gain2,
  input  logic [7:0]  held_gain3,
  output logic        commit_take,

  output logic        vi_valid,
  output logic        vi_sof,
  output logic        vi_eol,
  output logic        vi_eof,
  output logic [29:0] vi_ref_rgb,
  output logic [29:0] vi_tst_rgb,

  output logic [10:0] pb_width,
  output logic [11:0] pb_height,
  output logic [7:0]  pb_gain1,
  output logic [7:0]  pb_gain2,
  output logic [7:0]  pb_gain3,
  output logic [7:0]  pb_frame,

  input  logic        tf_busy,
  input  logic        engine_stop,
  output logic        align_err,
  output logic        size_err,
  output logic        frame_done,
  output logic [1:0]  engine_state,
  output logic        engine_running,
  output logic [11:0] engine_line
);

  localparam logic [1:0] STOPPED  = 2'd0;
  localparam logic [1:0] WAIT_SOF = 2'd1;
  localparam logic [1:0] RUN      = 2'd2;

  logic        ready;
  logic [1:0]  state;
  logic [10:0] column;
  logic [11:0] line;
  logic        discarding;

  logic [10:0] current_width;
  logic [11:0] current_height;
  logic [7:0]  current_gain1;
  logic [7:0]  current_gain2;
  logic [7:0]  current_gain3;

  logic        ref_beat;
  logic        tst_beat;
  logic        pair;
  logic        marker_mismatch;
  logic        take_allowed;
  logic        start_take_ok;
  logic        start_ok;
  logic        run_ok;
  logic        stop_take;
  logic        start_take;
  logic        take;
  logic        start;
  logic        run_pair;
  logic        accept;
  logic        wait_discard;
  logic        column_last;
  logic        line_last;
  logic        frame_last;
  logic        size_mismatch;

  logic        set_clk;
  logic        bus_clk;
  logic        pixel_clk;

  // Accept beats from the cycle after reset release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= 1'b1;
  end

  assign s_ref_tready = ready;
  assign s_tst_tready = ready;

  // Pair and alignment checks
  assign ref_beat = s_ref_tvalid & ready;
  assign tst_beat = s_tst_tvalid & ready;
  assign pair = ref_beat & tst_beat;
  assign marker_mismatch = (s_ref_tuser ^ s_tst_tuser) | (s_ref_tlast ^ s_tst_tlast);

  // Commit loading
  // The registered take masks the pending level for one cycle, until the acknowledge toggle has cleared it.
  assign take_allowed = commit_pending & ~commit_take;
  assign stop_take = take_allowed & ((state == STOPPED) | ~held_enable);
  // A stop in the same cycle wins over a start of frame: the frame does not start, so the commit is not taken
  // here but at the next edge, as a commit to a stopped engine.
  assign start_take_ok = take_allowed & held_enable & (state == WAIT_SOF) & ~engine_stop;
  assign start_take = start_take_ok & pair & s_ref_tuser;
  assign take = stop_take | start_take;

  // Pair classification
  // The terms that come from registers are formed first, so that the video pins reach the clock-gate enables
  // through few gates: the gates' clock pins sit above their own trees and see the clock early.
  assign start_ok = (state == WAIT_SOF) & ~stop_take & ~engine_stop;
  assign run_ok = (state == RUN) & ~stop_take & ~engine_stop;
  assign start = pair & s_ref_tuser & start_ok;
  assign run_pair = pair & run_ok;
  assign accept = start | run_pair;
  assign wait_discard = pair & ~s_ref_tuser & start_ok;

  // Position against the frame size
  assign column_last = (column == pb_width - 11'd1);
  assign line_last = (line == pb_height - 12'd1);
  assign frame_last = column_last & line_last;
  assign size_mismatch = (s_ref_tlast ^ column_last) | (run_pair & s_ref_tuser);

  // Engine state and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STOPPED;
      column <= 11'd0;
      line <= 12'd0;
      discarding <= 1'b0;
    end else if (stop_take) begin
      state <= held_enable ? WAIT_SOF : STOPPED;
      column <= 11'd0;
      line <= 12'd0;
      discarding <= 1'b0;
    end else if (engine_stop) begin
      state <= STOPPED;
      column <= 11'd0;
      line <= 12'd0;
      discarding <= 1'b0;
    end else if (accept) begin
      discarding <= 1'b0;
      if (run_pair & frame_last) begin
        state <= WAIT_SOF;
        column <= 11'd0;
        line <= 12'd0;
      end else begin
        state <= RUN;
        if (column_last) begin
          column <= 11'd0;
          line <= line + 12'd1;
        end else begin
          column <= column + 11'd1;
        end
      end
    end else if (wait_discard) begin
      discarding <= 1'b1;
    end
  end

  // Status pulses and commit acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_err <= 1'b0;
      size_err <= 1'b0;
      frame_done <= 1'b0;
      commit_take <= 1'b0;
    end else begin
      align_err <= (ref_beat ^ tst_beat) | (pair & marker_mismatch);
      size_err <= (accept & size_mismatch) | (wait_discard & ~discarding);
      frame_done <= run_pair & frame_last;
      commit_take <= take;
    end
  end

  // Current parameter set
  clock_gate u_set_gate (
    .clk     (clk),
    .en      (take),
    .test_en (scan_en),
    .gclk    (set_clk)
  );

  always_ff @(posedge set_clk) begin
    current_width <= held_width;
    current_height <= held_height;
    current_gain1 <= held_gain1;
    current_gain2 <= held_gain2;
    current_gain3 <= held_gain3;
  end

  // Parameter bus, loaded by the first pair of each frame
  // The gate also opens during reset, so that a two-state simulation loads the reset values without a reset edge.
  clock_gate u_bus_gate (
    .clk     (clk),
    .en      (start | ~rst_n),
    .test_en (scan_en),
    .gclk    (bus_clk)
  );

  always_ff @(posedge bus_clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_width <= 11'd1920;
      pb_height <= 12'd1080;
      pb_gain1 <= 8'h10;
      pb_gain2 <= 8'h10;
      pb_gain3 <= 8'h10;
      pb_frame <= 8'hff;
    end else begin
      pb_width <= start_take ? held_width : current_width;
      pb_height <= start_take ? held_height : current_height;
      pb_gain1 <= start_take ? held_gain1 : current_gain1;
      pb_gain2 <= start_take ? held_gain2 : current_gain2;
      pb_gain3 <= start_take ? held_gain3 : current_gain3;
      pb_frame <= pb_frame + 8'd1;
    end
  end

  // Transfer registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vi_valid <= 1'b0;
      vi_sof <= 1'b0;
      vi_eol <= 1'b0;
      vi_eof <= 1'b0;
    end else begin
      vi_valid <= accept;
      vi_sof <= start;
      vi_eol <= accept & column_last;
      vi_eof <= accept & frame_last;
    end
  end

  // The pixel registers load every transferred pair, accepted or not. Only accepted pairs are marked valid to the
  // transfer function, which reads the pixels only then, and the enable reaches the video pins through one gate.
  // A routed trial with accept as the enable missed the gating check by 0.18 ns at the slow corner.
  clock_gate u_pixel_gate (
    .clk     (clk),
    .en      (pair),
    .test_en (scan_en),
    .gclk    (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    vi_ref_rgb <= s_ref_tdata;
    vi_tst_rgb <= s_tst_tdata;
  end

  // Engine status
  assign engine_state = state;
  assign engine_running = (state != STOPPED) | tf_busy;
  assign engine_line = line;

endmodule
