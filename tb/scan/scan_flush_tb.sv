// Scan flush testbench

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int PatternLimit = 8192;

  logic       core_clk = 1'b0;
  logic       ctrl_clk = 1'b0;
  logic [6:0] core_scan_in = 7'd0;
  logic       ctrl_scan_in = 1'b0;
  wire  [7:0] scan_out;
  logic [7:0] pattern [PatternLimit];
  int         core_cycles;
  int         ctrl_cycles;
  string      pattern_file;

  pde_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b1),
    .ctrl_clk      (ctrl_clk),
    .ctrl_rst_n    (1'b1),
    .s_ref_tdata   (30'd0),
    .s_ref_tvalid  (1'b0),
    .s_ref_tuser   (1'b0),
    .s_ref_tlast   (1'b0),
    .s_ref_tready  (),
    .s_tst_tdata   (30'd0),
    .s_tst_tvalid  (1'b0),
    .s_tst_tuser   (1'b0),
    .s_tst_tlast   (1'b0),
    .s_tst_tready  (),
    .m_ovl_tdata   (),
    .m_ovl_tvalid  (),
    .m_ovl_tuser   (),
    .m_ovl_tlast   (),
    .m_tile_tdata  (),
    .m_tile_tvalid (),
    .m_tile_tlast  (),
    .m_tile_tready (1'b0),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .irq           (),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       ({ctrl_scan_in, core_scan_in}),
    .scan_out      (scan_out)
  );

  // Run the control clock at another period, so that a chain which strays into the other domain fails
  always #20 core_clk = ~core_clk;
  always #26 ctrl_clk = ~ctrl_clk;

  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("core_cycles=%d", core_cycles) ||
        !$value$plusargs("ctrl_cycles=%d", ctrl_cycles))
      $fatal(1, "needs +patterns=FILE +core_cycles=N +ctrl_cycles=N");
    if (core_cycles > PatternLimit || ctrl_cycles > PatternLimit)
      $fatal(1, "pattern longer than %0d bits", PatternLimit);
    $readmemb(pattern_file, pattern, 0, (core_cycles > ctrl_cycles ? core_cycles : ctrl_cycles) - 1);

    // Sample the chain outputs, then shift in the next bit, at each falling edge
    fork
      for (int cycle = 0; cycle < core_cycles; cycle++) begin
        @(negedge core_clk);
        $display("SAMPLE core_clk %0d %b", cycle, scan_out);
        core_scan_in = pattern[cycle][6:0];
        if (cycle % 500 == 0)
          $display("core_clk cycle %0d of %0d at %0.1f ns", cycle, core_cycles, $realtime);
      end
      for (int cycle = 0; cycle < ctrl_cycles; cycle++) begin
        @(negedge ctrl_clk);
        $display("SAMPLE ctrl_clk %0d %b", cycle, scan_out);
        ctrl_scan_in = pattern[cycle][7];
      end
    join

    $display("SCAN FLUSH DONE");
    $finish;
  end

endmodule
