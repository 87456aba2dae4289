// Resets, register port and port rules

  int  core_resets = 0;
  int  ctrl_resets = 0;
  real core_release_ns = 0.0;
  real ctrl_release_ns = 0.0;

  function automatic bit is_core_address(input logic [7:0] addr);
    return addr == ADDR_CURVE_DATA || (addr >= ADDR_STATUS && addr <= ADDR_ENGINE);
  endfunction

  // Wait a random time that keeps a reset edge off the clock edges
  task automatic off_edge_delay();
    #(0.7 + draw_range(0, 8600) / 1000.0);
  endtask

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_resets++;
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_release_ns = $realtime;
  endtask

  // The register master sits in the control domain, so its request falls with the control reset
  task automatic assert_ctrl_reset();
    ctrl_rst_n = 1'b0;
    reg_req = 1'b0;
    ctrl_resets++;
  endtask

  task automatic release_ctrl_reset();
    ctrl_rst_n = 1'b1;
    ctrl_release_ns = $realtime;
  endtask

  task automatic pulse_core_reset();
    assert_core_reset();
    #(RESET_NS);
    release_core_reset();
  endtask

  task automatic pulse_ctrl_reset();
    assert_ctrl_reset();
    #(RESET_NS);
    release_ctrl_reset();
  endtask

  task automatic pulse_both_resets();
    assert_core_reset();
    assert_ctrl_reset();
    #(RESET_NS);
    release_core_reset();
    release_ctrl_reset();
  endtask

  // Apply both resets at the start of a run, released at different times
  task automatic power_on_reset();
    assert_core_reset();
    assert_ctrl_reset();
    #(RESET_NS + draw_range(0, 5000) / 1000.0);
    release_ctrl_reset();
    #(draw_range(100, 9000) / 1000.0);
    release_core_reset();
    checks_on = 1'b1;
    repeat (8)
      @(posedge ctrl_clk);
  endtask

  task automatic ctrl_cycles(input int count);
    repeat (count)
      @(posedge ctrl_clk);
  endtask

  task automatic core_cycles(input int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  // Four-phase access; acked stays 0 when the control reset abandons it
  bit  access_busy = 1'b0;
  real access_start_ns = 0.0;

  task automatic reg_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked, input int limit = 200);
    int cycles;
    acked = 1'b0;
    rdata = '0;
    @(posedge ctrl_clk);
    if (!ctrl_rst_n)
      return;
    access_busy = 1'b1;
    access_start_ns = $realtime;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    cycles = 0;
    forever begin
      @(posedge ctrl_clk or negedge ctrl_rst_n);
      if (!ctrl_rst_n) begin
        access_busy = 1'b0;
        return;
      end
      if (reg_ack)
        break;
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("no reg_ack within %0d ctrl_clk cycles for %s of address 0x%02h",
                       limit, we ? "write" : "read", addr));
        reg_req <= 1'b0;
        access_busy = 1'b0;
        return;
      end
    end
    rdata = reg_rdata;
    acked = 1'b1;
    if (trace_registers)
      $display("[%0.1f ns] %s 0x%02h %s 0x%08h", $realtime, we ? "write" : "read ", addr, we ? "<-" : "->",
               we ? wdata : rdata);
    reg_req <= 1'b0;
    cycles = 0;
    forever begin
      @(posedge ctrl_clk or negedge ctrl_rst_n);
      if (!ctrl_rst_n || !reg_ack)
        break;
      cycles++;
      if (cycles > limit) begin
        fail($sformatf("reg_ack stayed high %0d cycles after reg_req fell (address 0x%02h)", limit, addr));
        break;
      end
    end
    access_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data, input int limit = 200);
    logic [31:0] unused;
    bit acked;
    reg_access(1'b1, addr, data, unused, acked, limit);
    if (!acked && ctrl_rst_n)
      fail($sformatf("write of 0x%08h to address 0x%02h was not acknowledged", data, addr));
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] data, input int limit = 200);
    bit acked;
    reg_access(1'b0, addr, '0, data, acked, limit);
    if (!acked && ctrl_rst_n)
      fail($sformatf("read of address 0x%02h was not acknowledged", addr));
  endtask

  task automatic reg_check(input logic [7:0] addr, input logic [31:0] want, input logic [31:0] mask,
                           input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("%s (0x%02h) reads 0x%08h, specification gives 0x%08h (mask 0x%08h)",
                     name, addr, data, want, mask));
  endtask

  // Commit a set and optionally wait for the core to take it
  task automatic write_set(input logic [31:0] control, input logic [31:0] frame_size, input logic [31:0] gain);
    reg_write(ADDR_CONTROL, control);
    reg_write(ADDR_FRAME_SIZE, frame_size);
    reg_write(ADDR_GAIN, gain);
  endtask

  task automatic wait_commit_taken(input int limit_cycles, input string what);
    logic [31:0] data;
    int waited;
    waited = 0;
    forever begin
      reg_read(ADDR_CTRL_STATUS, data);
      if (!data[0])
        break;
      if (waited > limit_cycles) begin
        fail($sformatf("commit_busy still 1 about %0d ctrl_clk cycles after %s", waited, what));
        break;
      end
      ctrl_cycles(4);
      waited += 8;
    end
  endtask

  task automatic commit_now(input logic [31:0] control, input logic [31:0] frame_size, input logic [31:0] gain);
    write_set(control, frame_size, gain);
    reg_write(ADDR_COMMIT, 32'h1);
  endtask

  // Check the register port rules in the control domain
  logic        seen_req   = 1'b0;
  logic        seen_ack   = 1'b0;
  logic        seen_we    = 1'b0;
  logic [31:0] seen_rdata = '0;
  bit          seen_valid = 1'b0;
  int          core_low_edges = 0;
  bit          trace_registers = 1'b0;

  // An acknowledge already crossing when the core reset falls may still land: the reset level needs
  // two ctrl_clk edges to cross and reg_ack is registered, so allow it for that long and no longer.
  localparam int ACK_IN_FLIGHT_EDGES = 4;

  always @(posedge ctrl_clk) begin
    if (checks_on) begin
      if (!ctrl_rst_n) begin
        if (reg_ack)
          fail("reg_ack high during control reset");
        if (irq)
          fail("irq high during control reset");
        seen_valid = 1'b0;
      end else begin
        if (seen_valid) begin
          if (reg_ack && !seen_ack && !seen_req)
            fail("reg_ack rose with no request");
          if (!reg_ack && seen_ack && seen_req)
            fail("reg_ack fell while reg_req was still high");
          if (reg_ack && seen_ack && !seen_we && reg_rdata !== seen_rdata)
            fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", seen_rdata, reg_rdata));
        end
        if (reg_ack && !seen_ack && is_core_address(reg_addr) && core_low_edges > ACK_IN_FLIGHT_EDGES)
          fail($sformatf("reg_ack for core register 0x%02h %0d ctrl_clk edges into core reset", reg_addr, core_low_edges));
        seen_valid = 1'b1;
      end
    end
    seen_req = reg_req;
    seen_ack = reg_ack;
    seen_we = reg_we;
    seen_rdata = reg_rdata;
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
  end

  // Check the video ready rule in the core domain
  int edges_since_release = 0;

  always @(posedge core_clk) begin
    if (checks_on) begin
      if (s_ref_tready !== s_tst_tready)
        fail("s_ref_tready and s_tst_tready differ");
      if (!core_rst_n) begin
        edges_since_release = 0;
        if (s_ref_tready || s_tst_tready)
          fail("s_*_tready high during core reset");
        if (m_ovl_tvalid)
          fail("m_ovl_tvalid high during core reset");
        if (m_tile_tvalid)
          fail("m_tile_tvalid high during core reset");
      end else begin
        if (edges_since_release < 1000)
          edges_since_release++;
        // With test_mode high the reset port drives the reset net, so tready rises one edge after release
        if (test_mode) begin
          if (edges_since_release >= 2 && !(s_ref_tready && s_tst_tready))
            fail($sformatf("s_*_tready low %0d core_clk edges after core reset with test_mode high", edges_since_release));
        end else begin
          if (edges_since_release <= 2 && (s_ref_tready || s_tst_tready))
            fail($sformatf("s_*_tready high at core_clk edge %0d after core reset, while the synchronized reset still holds the core",
                           edges_since_release));
          if (edges_since_release >= 6 && !(s_ref_tready && s_tst_tready))
            fail($sformatf("s_*_tready low %0d core_clk edges after core reset", edges_since_release));
        end
      end
    end
  end

  // Return the port state to its values at time 0
  task automatic clear_port_state();
    core_resets = 0;
    ctrl_resets = 0;
    core_release_ns = 0.0;
    ctrl_release_ns = 0.0;
    access_busy = 1'b0;
    access_start_ns = 0.0;
    seen_req = 1'b0;
    seen_ack = 1'b0;
    seen_we = 1'b0;
    seen_rdata = '0;
    seen_valid = 1'b0;
    core_low_edges = 0;
    edges_since_release = 0;
  endtask
