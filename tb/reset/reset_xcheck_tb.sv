// Reset X check testbench

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CorePeriod = 11.223;
  localparam real CtrlPeriod = 20.0;
  localparam int  CoreResetCycles = 29;
  localparam int  CtrlResetCycles = 16;
  localparam int  SettleCycles = 4;
  localparam int  RunCycles = 200;

  logic        core_clk = 1'b0;
  logic        ctrl_clk = 1'b0;
  logic        core_rst_n;
  logic        ctrl_rst_n;
  logic [1:0]  core_phase = 2'd0;
  logic [1:0]  ctrl_phase = 2'd0;
  logic        report = 1'b0;

  wire         s_ref_tready;
  wire         s_tst_tready;
  wire  [7:0]  m_ovl_tdata;
  wire         m_ovl_tvalid;
  wire         m_ovl_tuser;
  wire         m_ovl_tlast;
  wire  [31:0] m_tile_tdata;
  wire         m_tile_tvalid;
  wire         m_tile_tlast;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         irq;
  wire  [7:0]  scan_out;

  // Hold every input idle, the tile receiver not ready and the test controls off
  pde_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (ctrl_rst_n),
    .s_ref_tdata   (30'd0),
    .s_ref_tvalid  (1'b0),
    .s_ref_tuser   (1'b0),
    .s_ref_tlast   (1'b0),
    .s_ref_tready  (s_ref_tready),
    .s_tst_tdata   (30'd0),
    .s_tst_tvalid  (1'b0),
    .s_tst_tuser   (1'b0),
    .s_tst_tlast   (1'b0),
    .s_tst_tready  (s_tst_tready),
    .m_ovl_tdata   (m_ovl_tdata),
    .m_ovl_tvalid  (m_ovl_tvalid),
    .m_ovl_tuser   (m_ovl_tuser),
    .m_ovl_tlast   (m_ovl_tlast),
    .m_tile_tdata  (m_tile_tdata),
    .m_tile_tvalid (m_tile_tvalid),
    .m_tile_tlast  (m_tile_tlast),
    .m_tile_tready (1'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .irq           (irq),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  always #(CorePeriod / 2) core_clk = ~core_clk;
  always #(CtrlPeriod / 2) ctrl_clk = ~ctrl_clk;

  // Watch every output at the falling edges of its clock
  reset_xcheck_watch #(.Name("s_ref_tready"),  .Width(1))  u_s_ref_tready  (core_clk, core_phase, s_ref_tready, report);
  reset_xcheck_watch #(.Name("s_tst_tready"),  .Width(1))  u_s_tst_tready  (core_clk, core_phase, s_tst_tready, report);
  reset_xcheck_watch #(.Name("m_ovl_tvalid"),  .Width(1))  u_m_ovl_tvalid  (core_clk, core_phase, m_ovl_tvalid, report);
  reset_xcheck_watch #(.Name("m_ovl_tuser"),   .Width(1))  u_m_ovl_tuser   (core_clk, core_phase, m_ovl_tuser, report);
  reset_xcheck_watch #(.Name("m_ovl_tlast"),   .Width(1))  u_m_ovl_tlast   (core_clk, core_phase, m_ovl_tlast, report);
  reset_xcheck_watch #(.Name("m_ovl_tdata"),   .Width(8))  u_m_ovl_tdata   (core_clk, core_phase, m_ovl_tdata, report);
  reset_xcheck_watch #(.Name("m_tile_tvalid"), .Width(1))  u_m_tile_tvalid (core_clk, core_phase, m_tile_tvalid,
                                                            report);
  reset_xcheck_watch #(.Name("m_tile_tlast"),  .Width(1))  u_m_tile_tlast  (core_clk, core_phase, m_tile_tlast, report);
  reset_xcheck_watch #(.Name("m_tile_tdata"),  .Width(32)) u_m_tile_tdata  (core_clk, core_phase, m_tile_tdata, report);
  reset_xcheck_watch #(.Name("reg_ack"),       .Width(1))  u_reg_ack       (ctrl_clk, ctrl_phase, reg_ack, report);
  reset_xcheck_watch #(.Name("irq"),           .Width(1))  u_irq           (ctrl_clk, ctrl_phase, irq, report);
  reset_xcheck_watch #(.Name("reg_rdata"),     .Width(32)) u_reg_rdata     (ctrl_clk, ctrl_phase, reg_rdata, report);
  reset_xcheck_watch #(.Name("scan_out"),      .Width(8))  u_scan_out      (core_clk, core_phase, scan_out, report);

  // Release each reset at a falling edge after its minimum length
  initial begin
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    $display("both resets asserted at %0.1f ns", $realtime);
    repeat (CoreResetCycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("core_rst_n released at %0.1f ns", $realtime);
  end

  initial begin
    #0;
    repeat (CtrlResetCycles) @(posedge ctrl_clk);
    @(negedge ctrl_clk);
    ctrl_rst_n = 1'b1;
    $display("ctrl_rst_n released at %0.1f ns", $realtime);
  end

  initial begin
    // Watch from the first falling edge inside the reset until the release
    fork
      begin
        @(negedge core_clk);
        core_phase = 2'd1;
        @(posedge core_rst_n);
        core_phase = 2'd0;
      end
      begin
        @(negedge ctrl_clk);
        ctrl_phase = 2'd1;
        @(posedge ctrl_rst_n);
        ctrl_phase = 2'd0;
      end
    join

    // Wait out the reset synchronizers, then watch the idle block
    fork
      begin
        repeat (SettleCycles) @(negedge core_clk);
        core_phase = 2'd2;
      end
      begin
        repeat (SettleCycles) @(negedge ctrl_clk);
        ctrl_phase = 2'd2;
      end
    join
    $display("watching after release from %0.1f ns", $realtime);
    repeat (RunCycles) @(negedge ctrl_clk);

    report = 1'b1;
    #1;
    $display("RESET XCHECK DONE at %0.1f ns", $realtime);
    $finish;
  end

endmodule

// Output watch

module reset_xcheck_watch #(
  parameter string Name = "",
  parameter int    Width = 1
) (
  input logic             clk,
  input logic [1:0]       phase,
  input logic [Width-1:0] value,
  input logic             report
);

  int      samples [1:2];
  int      unknown [1:2];
  realtime first [1:2];

  initial begin
    for (int p = 1; p <= 2; p++) begin
      samples[p] = 0;
      unknown[p] = 0;
      first[p] = 0;
    end
  end

  // Count samples that hold X or Z in any bit
  always @(negedge clk) begin
    if (phase != 2'd0) begin
      samples[phase] = samples[phase] + 1;
      if ((^value) === 1'bx) begin
        if (unknown[phase] == 0)
          first[phase] = $realtime;
        unknown[phase] = unknown[phase] + 1;
      end
    end
  end

  always @(posedge report) begin
    $display("OUTPUT %s reset %0d %0d %0.1f run %0d %0d %0.1f", Name, samples[1], unknown[1], first[1],
             samples[2], unknown[2], first[2]);
  end

endmodule
