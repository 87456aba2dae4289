// Register block

module register_block (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        irq,

  output logic        commit_pending,
  output logic        held_enable,
  output logic [10:0] held_width,
  output logic [11:0] held_height,
  output logic [7:0]  held_gain1,
  output logic [7:0]  held_gain2,
  output logic [7:0]  held_gain3,
  input  logic        commit_take,

  input  logic        align_err,
  input  logic        size_err,
  input  logic        tile_drop,
  input  logic        frame_done,
  input  logic [1:0]  engine_state,
  input  logic        engine_running,
  input  logic [11:0] engine_line,
  output logic        engine_stop,

  output logic        cv_req,
  output logic        cv_we,
  output logic [1:0]  cv_chan,
  output logic [7:0]  cv_addr,
  output logic [31:0] cv_wdata,
  input  logic        cv_done,
  input  logic [31:0] cv_rdata
);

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

  localparam logic [31:0] ID_VALUE = 32'h5044_4501;

  // Control domain state
  logic        core_alive;

  logic        control_enable;
  logic [10:0] frame_width;
  logic [11:0] frame_height;
  logic [7:0]  gain1;
  logic [7:0]  gain2;
  logic [7:0]  gain3;
  logic [9:0]  curve_address;
  logic        commit_refused;
  logic        curve_refused;
  logic        size_invalid;

  logic        request_open;
  logic        core_address;
  logic        local_start;
  logic        core_start;
  logic        local_write;
  logic [31:0] local_read;

  logic        width_ok;
  logic        height_ok;
  logic        commit_write;
  logic        commit_accept;
  logic        status_write;

  logic        commit_outstanding;
  logic        commit_issued;
  logic        commit_request;
  logic        commit_ack_sync;
  logic        commit_ack_seen;
  logic        commit_idle;
  logic        commit_issue;
  logic        commit_complete;

  logic        access_outstanding;
  logic        access_issued;
  logic        access_request;
  logic        access_ack_sync;
  logic        access_ack_seen;
  logic        access_idle;
  logic        access_issue;
  logic        access_complete;

  logic        access_we;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [9:0]  access_curve;

  logic        size_clk;
  logic        gain_clk;
  logic        curve_address_clk;
  logic        held_clk;
  logic        access_clk;

  // Core domain state
  logic        ctrl_alive;

  logic        commit_request_sync;
  logic        commit_request_seen;
  logic        commit_ack;

  logic        access_request_sync;
  logic        access_request_seen;
  logic        access_ack;
  logic        access_pending;

  logic        curve_wait;
  logic        core_access;
  logic        curve_hit;
  logic        curve_refuse;
  logic        curve_start;
  logic        perform_now;
  logic        curve_finish;
  logic        access_finish;
  logic [31:0] core_read;

  logic [3:0]  status;
  logic [3:0]  status_clear;
  logic [4:0]  irq_enable;
  logic        irq_level;
  logic [31:0] frame_count;
  logic [15:0] align_count;
  logic [15:0] size_count;
  logic [15:0] drop_count;

  logic [31:0] holding;
  logic        holding_refused;
  logic        holding_clk;

  // Control domain

  // See the core domain's reset level
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_core_alive_sync (
    .clk   (ctrl_clk),
    .rst_n (ctrl_rst_n),
    .d     (rst_n),
    .q     (core_alive)
  );

  // Decode the register port
  // No request is taken while the control domain is in reset, so that neither the held set nor the held access loads
  // during the reset. The synchronized reset gates the request directly: it falls with the reset, and it rises at an
  // edge, after which a request is taken at the next edge as before (interface specification, First access after a
  // reset).
  assign request_open = reg_req & ~reg_ack & ~access_outstanding & ctrl_rst_n;
  assign core_address = (reg_addr == ADDR_CURVE_DATA) | ((reg_addr >= ADDR_STATUS) & (reg_addr <= ADDR_ENGINE));
  assign local_start = request_open & ~core_address;
  assign core_start = request_open & core_address;
  assign local_write = local_start & reg_we;

  always_comb begin
    case (reg_addr)
      ADDR_ID:          local_read = ID_VALUE;
      ADDR_CONTROL:     local_read = {31'd0, control_enable};
      ADDR_FRAME_SIZE:  local_read = {4'd0, frame_height, 5'd0, frame_width};
      ADDR_GAIN:        local_read = {8'd0, gain3, gain2, gain1};
      ADDR_CTRL_STATUS: local_read = {21'd0, size_invalid, curve_refused, commit_refused, 6'd0, ~core_alive, commit_outstanding};
      ADDR_CURVE_ADDR:  local_read = {22'd0, curve_address};
      default:          local_read = 32'd0;
    endcase
  end

  // Acknowledge and read data
  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (local_start | access_complete)
        reg_ack <= 1'b1;
      else if (!reg_req)
        reg_ack <= 1'b0;

      if (local_start)
        reg_rdata <= reg_we ? 32'd0 : local_read;
      else if (access_complete)
        reg_rdata <= access_we ? 32'd0 : holding;
    end
  end

  // Working set
  // The gates open during reset as well, so that the reset values also load in a two-state simulation, where the
  // synchronized reset may never fall at power-up.
  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n)
      control_enable <= 1'b0;
    else if (local_write & (reg_addr == ADDR_CONTROL))
      control_enable <= reg_wdata[0];
  end

  clock_gate u_size_gate (
    .clk     (ctrl_clk),
    .en      ((local_write & (reg_addr == ADDR_FRAME_SIZE)) | ~ctrl_rst_n),
    .test_en (scan_en),
    .gclk    (size_clk)
  );

  always_ff @(posedge size_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      frame_width <= 11'd1920;
      frame_height <= 12'd1080;
    end else begin
      frame_width <= reg_wdata[10:0];
      frame_height <= reg_wdata[27:16];
    end
  end

  clock_gate u_gain_gate (
    .clk     (ctrl_clk),
    .en      ((local_write & (reg_addr == ADDR_GAIN)) | ~ctrl_rst_n),
    .test_en (scan_en),
    .gclk    (gain_clk)
  );

  always_ff @(posedge gain_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      gain1 <= 8'h10;
      gain2 <= 8'h10;
      gain3 <= 8'h10;
    end else begin
      gain1 <= reg_wdata[7:0];
      gain2 <= reg_wdata[15:8];
      gain3 <= reg_wdata[23:16];
    end
  end

  clock_gate u_curve_address_gate (
    .clk     (ctrl_clk),
    .en      ((local_write & (reg_addr == ADDR_CURVE_ADDR)) | ~ctrl_rst_n),
    .test_en (scan_en),
    .gclk    (curve_address_clk)
  );

  always_ff @(posedge curve_address_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n)
      curve_address <= 10'd0;
    else
      curve_address <= reg_wdata[9:0];
  end

  // Check the frame size before a commit
  assign width_ok = (frame_width >= 11'd64) & (frame_width <= 11'd1920) & (frame_width[2:0] == 3'd0);
  assign height_ok = (frame_height >= 12'd64) & (frame_height <= 12'd2048) & (frame_height[2:0] == 3'd0);
  assign commit_write = local_write & (reg_addr == ADDR_COMMIT);
  assign commit_accept = commit_write & ~commit_outstanding & width_ok & height_ok;

  // Sticky flags, set wins over clear
  assign status_write = local_write & (reg_addr == ADDR_CTRL_STATUS);

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      commit_refused <= 1'b0;
      curve_refused <= 1'b0;
      size_invalid <= 1'b0;
    end else begin
      if (commit_write & commit_outstanding)
        commit_refused <= 1'b1;
      else if (status_write & reg_wdata[8])
        commit_refused <= 1'b0;

      if (access_complete & holding_refused)
        curve_refused <= 1'b1;
      else if (status_write & reg_wdata[9])
        curve_refused <= 1'b0;

      if (commit_write & ~(width_ok & height_ok))
        size_invalid <= 1'b1;
      else if (status_write & reg_wdata[10])
        size_invalid <= 1'b0;
    end
  end

  // Held set for the core
  clock_gate u_held_gate (
    .clk     (ctrl_clk),
    .en      (commit_accept),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_enable <= control_enable;
    held_width <= frame_width;
    held_height <= frame_height;
    held_gain1 <= gain1;
    held_gain2 <= gain2;
    held_gain3 <= gain3;
  end

  // Held core access
  clock_gate u_access_gate (
    .clk     (ctrl_clk),
    .en      (core_start),
    .test_en (scan_en),
    .gclk    (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_we <= reg_we;
    access_addr <= reg_addr;
    access_wdata <= reg_wdata;
    access_curve <= curve_address;
  end

  // Acknowledge toggles from the core
  // Each passes one flop more than the core's reset level, so a reset of the core is seen first.
  sync_2ff u_commit_ack_sync (
    .clk   (ctrl_clk),
    .rst_n (ctrl_rst_n),
    .d     (commit_ack),
    .q     (commit_ack_sync)
  );

  sync_2ff u_access_ack_sync (
    .clk   (ctrl_clk),
    .rst_n (ctrl_rst_n),
    .d     (access_ack),
    .q     (access_ack_sync)
  );

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      commit_ack_seen <= 1'b0;
      access_ack_seen <= 1'b0;
    end else begin
      commit_ack_seen <= commit_ack_sync;
      access_ack_seen <= access_ack_sync;
    end
  end

  // Commit request
  // While the core is seen in reset the toggle is held at 0 and an outstanding commit is issued again afterwards.
  assign commit_idle = (commit_ack_seen == commit_request);
  assign commit_issue = commit_outstanding & ~commit_issued & core_alive & commit_idle;
  assign commit_complete = commit_issued & core_alive & commit_idle;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      commit_outstanding <= 1'b0;
      commit_issued <= 1'b0;
      commit_request <= 1'b0;
    end else begin
      if (commit_accept)
        commit_outstanding <= 1'b1;
      else if (commit_complete)
        commit_outstanding <= 1'b0;

      if (!core_alive) begin
        commit_issued <= 1'b0;
        commit_request <= 1'b0;
      end else if (commit_issue) begin
        commit_issued <= 1'b1;
        commit_request <= ~commit_request;
      end else if (commit_complete) begin
        commit_issued <= 1'b0;
      end
    end
  end

  // Core access request
  // An access pending when the core enters reset is issued again after the core leaves reset.
  assign access_idle = (access_ack_seen == access_request);
  assign access_issue = access_outstanding & ~access_issued & core_alive & access_idle;
  assign access_complete = access_issued & core_alive & access_idle;

  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      access_outstanding <= 1'b0;
      access_issued <= 1'b0;
      access_request <= 1'b0;
    end else begin
      if (core_start)
        access_outstanding <= 1'b1;
      else if (access_complete)
        access_outstanding <= 1'b0;

      if (!core_alive) begin
        access_issued <= 1'b0;
        access_request <= 1'b0;
      end else if (access_issue) begin
        access_issued <= 1'b1;
        access_request <= ~access_request;
      end else if (access_complete) begin
        access_issued <= 1'b0;
      end
    end
  end

  // Interrupt level from the core
  sync_2ff u_irq_sync (
    .clk   (ctrl_clk),
    .rst_n (ctrl_rst_n),
    .d     (irq_level),
    .q     (irq)
  );

  // Core domain

  // See the control domain's reset level
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_ctrl_alive_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ctrl_rst_n),
    .q     (ctrl_alive)
  );

  // Request toggles from the control domain
  // Each passes one flop more than the control domain's reset level, so a reset there is seen first.
  sync_2ff u_commit_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (commit_request),
    .q     (commit_request_sync)
  );

  sync_2ff u_access_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (access_request),
    .q     (access_request_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_request_seen <= 1'b0;
      access_request_seen <= 1'b0;
    end else begin
      commit_request_seen <= commit_request_sync;
      access_request_seen <= access_request_sync;
    end
  end

  // Commit acknowledge
  assign commit_pending = (commit_request_seen ^ commit_ack) & ctrl_alive;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      commit_ack <= 1'b0;
    else if (!ctrl_alive)
      commit_ack <= 1'b0;
    else if (commit_take)
      commit_ack <= ~commit_ack;
  end

  // Perform a core access
  // A curve access waits while a commit is pending, because a stopped engine loads it in the next cycle and may start.
  assign access_pending = (access_request_seen ^ access_ack) & ctrl_alive;
  assign core_access = access_pending & ~curve_wait;
  assign curve_hit = (access_addr == ADDR_CURVE_DATA);
  assign curve_refuse = curve_hit & ((access_curve[9:8] == 2'd3) | engine_running);
  assign curve_start = core_access & curve_hit & ~curve_refuse & ~commit_pending;
  assign perform_now = core_access & (~curve_hit | curve_refuse);
  assign curve_finish = curve_wait & cv_done;
  assign access_finish = perform_now | curve_finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cv_req <= 1'b0;
      curve_wait <= 1'b0;
    end else begin
      cv_req <= curve_start;
      if (curve_start)
        curve_wait <= 1'b1;
      else if (cv_done)
        curve_wait <= 1'b0;
    end
  end

  assign cv_we = access_we;
  assign cv_chan = access_curve[9:8];
  assign cv_addr = access_curve[7:0];
  assign cv_wdata = access_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      access_ack <= 1'b0;
    else if (!ctrl_alive)
      access_ack <= 1'b0;
    else if (access_finish)
      access_ack <= ~access_ack;
  end

  // Read core registers
  always_comb begin
    case (access_addr)
      ADDR_STATUS:      core_read = {28'd0, status};
      ADDR_IRQ_ENABLE:  core_read = {27'd0, irq_enable};
      ADDR_FRAME_COUNT: core_read = frame_count;
      ADDR_ALIGN_COUNT: core_read = {16'd0, align_count};
      ADDR_SIZE_COUNT:  core_read = {16'd0, size_count};
      ADDR_DROP_COUNT:  core_read = {16'd0, drop_count};
      ADDR_ENGINE:      core_read = {16'd0, engine_line, 1'b0, engine_running, engine_state};
      default:          core_read = 32'd0;
    endcase
  end

  // Holding register
  clock_gate u_holding_gate (
    .clk     (clk),
    .en      (access_finish),
    .test_en (scan_en),
    .gclk    (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= curve_finish ? cv_rdata : (curve_refuse ? 32'd0 : core_read);
    holding_refused <= ~curve_finish & curve_refuse;
  end

  // Status flags, set wins over clear
  assign status_clear = (perform_now & access_we & (access_addr == ADDR_STATUS)) ? access_wdata[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      status <= 4'd0;
    else
      status <= (status & ~status_clear) | {frame_done, tile_drop, size_err, align_err};
  end

  // Stop the engine on a write of ENGINE bit 8
  // This abandons the current frame, so a pending commit can be taken at once even when the video has stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      engine_stop <= 1'b0;
    else
      engine_stop <= perform_now & access_we & (access_addr == ADDR_ENGINE) & access_wdata[8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      irq_enable <= 5'd0;
    else if (perform_now & access_we & (access_addr == ADDR_IRQ_ENABLE))
      irq_enable <= access_wdata[4:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      irq_level <= 1'b0;
    else
      irq_level <= |(status & irq_enable[3:0]);
  end

  // Event counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 32'd0;
      align_count <= 16'd0;
      size_count <= 16'd0;
      drop_count <= 16'd0;
    end else begin
      if (frame_done)
        frame_count <= frame_count + 32'd1;
      if (align_err & (align_count != 16'hffff))
        align_count <= align_count + 16'd1;
      if (size_err & (size_count != 16'hffff))
        size_count <= size_count + 16'd1;
      if (tile_drop & (drop_count != 16'hffff))
        drop_count <= drop_count + 16'd1;
    end
  end

endmodule
