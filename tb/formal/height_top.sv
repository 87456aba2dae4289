// Frame height proof top

module height_top (
  input logic        core_clk,
  input logic        ctrl_clk,
  input logic        core_rst_n,
  input logic        ctrl_rst_n,
  input logic        test_mode,
  input logic        reg_req,
  input logic        reg_we,
  input logic [7:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic [29:0] s_ref_tdata,
  input logic        s_ref_tvalid,
  input logic        s_ref_tuser,
  input logic        s_ref_tlast,
  input logic [29:0] s_tst_tdata,
  input logic        s_tst_tvalid,
  input logic        s_tst_tuser,
  input logic        s_tst_tlast,
  input logic        tile_drop,
  input logic        tf_busy,
  input logic        cv_done,
  input logic [31:0] cv_rdata
);

  logic        core_rst_sync_n;
  logic        ctrl_rst_sync_n;
  logic        commit_pending;
  logic        held_enable;
  logic [10:0] held_width;
  logic [11:0] held_height;
  logic [7:0]  held_gain1;
  logic [7:0]  held_gain2;
  logic [7:0]  held_gain3;
  logic        commit_take;
  logic        align_err;
  logic        size_err;
  logic        frame_done;
  logic [1:0]  engine_state;
  logic        engine_running;
  logic [11:0] engine_line;
  logic        engine_stop;
  logic [11:0] pb_height;

  reset_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  reset_sync u_ctrl_rst (
    .clk       (ctrl_clk),
    .rst_n_in  (ctrl_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ctrl_rst_sync_n)
  );

  // Video input and register block as pde_top joins them, scan_en held low
  video_input u_vi (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (1'b0),
    .s_ref_tdata    (s_ref_tdata),
    .s_ref_tvalid   (s_ref_tvalid),
    .s_ref_tuser    (s_ref_tuser),
    .s_ref_tlast    (s_ref_tlast),
    .s_ref_tready   (),
    .s_tst_tdata    (s_tst_tdata),
    .s_tst_tvalid   (s_tst_tvalid),
    .s_tst_tuser    (s_tst_tuser),
    .s_tst_tlast    (s_tst_tlast),
    .s_tst_tready   (),
    .commit_pending (commit_pending),
    .held_enable    (held_enable),
    .held_width     (held_width),
    .held_height    (held_height),
    .held_gain1     (held_gain1),
    .held_gain2     (held_gain2),
    .held_gain3     (held_gain3),
    .commit_take    (commit_take),
    .vi_valid       (),
    .vi_sof         (),
    .vi_eol         (),
    .vi_eof         (),
    .vi_ref_rgb     (),
    .vi_tst_rgb     (),
    .pb_width       (),
    .pb_height      (pb_height),
    .pb_gain1       (),
    .pb_gain2       (),
    .pb_gain3       (),
    .pb_frame       (),
    .tf_busy        (tf_busy),
    .engine_stop    (engine_stop),
    .align_err      (align_err),
    .size_err       (size_err),
    .frame_done     (frame_done),
    .engine_state   (engine_state),
    .engine_running (engine_running),
    .engine_line    (engine_line)
  );

  register_block u_regs (
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst_n     (ctrl_rst_sync_n),
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .scan_en        (1'b0),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (),
    .reg_rdata      (),
    .irq            (),
    .commit_pending (commit_pending),
    .held_enable    (held_enable),
    .held_width     (held_width),
    .held_height    (held_height),
    .held_gain1     (held_gain1),
    .held_gain2     (held_gain2),
    .held_gain3     (held_gain3),
    .commit_take    (commit_take),
    .align_err      (align_err),
    .size_err       (size_err),
    .tile_drop      (tile_drop),
    .frame_done     (frame_done),
    .engine_state   (engine_state),
    .engine_running (engine_running),
    .engine_line    (engine_line),
    .engine_stop    (engine_stop),
    .cv_req         (),
    .cv_we          (),
    .cv_chan        (),
    .cv_addr        (),
    .cv_wdata       (),
    .cv_done        (cv_done),
    .cv_rdata       (cv_rdata)
  );

  // Start from the power-on reset of both domains
  logic started = 1'b0;

  always @($global_clock)
    started <= 1'b1;

  always @*
    if (!started)
      assume (!core_rst_n && !ctrl_rst_n);

  // Keep the height on the parameter bus a multiple of 8 from 64 to 2048
  always @*
    if (started)
      assert ((pb_height[2:0] == 3'd0) && (pb_height >= 12'd64) && (pb_height <= 12'd2048));

endmodule
