// Contrast-sensitivity filter bank

module csf_filter_bank (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               fb_valid,
  input  logic [2:0]         fb_tag,
  input  logic signed [15:0] fb_ci,
  input  logic signed [15:0] fb_ct,
  input  logic signed [15:0] fb_cp,
  input  logic [10:0]        pb_width,
  input  logic [11:0]        pb_height,
  input  logic [7:0]         pb_gain1,
  input  logic [7:0]         pb_gain2,
  input  logic [7:0]         pb_gain3,
  input  logic [7:0]         pb_frame,
  output logic               band1_valid,
  output logic [9:0]         band1_x,
  output logic [10:0]        band1_y,
  output logic [15:0]        band1_energy,
  output logic [7:0]         band1_frame,
  output logic               band2_valid,
  output logic [9:0]         band2_x,
  output logic [10:0]        band2_y,
  output logic [15:0]        band2_energy,
  output logic [7:0]         band2_frame,
  output logic               band3_valid,
  output logic [9:0]         band3_x,
  output logic [10:0]        band3_y,
  output logic [15:0]        band3_energy,
  output logic [7:0]         band3_frame
);

  typedef struct packed {
    logic        line_last;
    logic [3:1]  row_last;
    logic [11:0] y;
    logic [10:0] x;
  } position_t;

  localparam int LAST_STAGE = 17;

  // Line memory ports
  localparam int ACC_I = 0;
  localparam int ACC_C = 1;
  localparam int HIST_S1_A = 2;
  localparam int HIST_S1_B = 3;
  localparam int HIST_S2_A = 4;
  localparam int HIST_S2_B = 5;
  localparam int HIST_S3 = 6;
  localparam int MEMORIES = 7;

  // Register the pixel inputs
  logic               in_valid;
  logic               in_sof;
  logic               input_clock;
  logic signed [15:0] in_ci;
  logic signed [15:0] in_ct;
  logic signed [15:0] in_cp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
    end else begin
      in_valid <= fb_valid;
      in_sof <= fb_valid & fb_tag[2];
    end
  end

  clock_gate u_input_gate (
    .clk     (clk),
    .en      (fb_valid),
    .test_en (scan_en),
    .gclk    (input_clock)
  );

  always_ff @(posedge input_clock) begin
    in_ci <= fb_ci;
    in_ct <= fb_ct;
    in_cp <= fb_cp;
  end

  // Latch the frame parameters with the first pixel of a frame
  logic        set_clock;
  logic [10:0] set_last_x;
  logic [11:0] set_last_y;
  logic [7:0]  set_gain1;
  logic [7:0]  set_gain2;
  logic [7:0]  set_gain3;
  logic [7:0]  set_frame;

  clock_gate u_set_gate (
    .clk     (clk),
    .en      (fb_valid & fb_tag[2]),
    .test_en (scan_en),
    .gclk    (set_clock)
  );

  always_ff @(posedge set_clock) begin
    set_last_x <= pb_width - 1'b1;
    set_last_y <= pb_height - 1'b1;
    set_gain1 <= pb_gain1;
    set_gain2 <= pb_gain2;
    set_gain3 <= pb_gain3;
    set_frame <= pb_frame;
  end

  // Count pixel positions, restarting at every start of frame
  logic        frame_open;
  logic [10:0] count_x;
  logic [11:0] count_y;
  wire         frame_start = in_valid & in_sof;
  wire         pixel_accept = in_valid & (in_sof | frame_open);
  wire  [10:0] pixel_x = frame_start ? '0 : count_x;
  wire  [11:0] pixel_y = frame_start ? '0 : count_y;
  wire         x_last = pixel_x == set_last_x;
  wire         y_last = pixel_y == set_last_y;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      count_x <= '0;
      count_y <= '0;
    end else if (pixel_accept) begin
      frame_open <= ~(x_last & y_last);
      count_x <= x_last ? '0 : pixel_x + 1'b1;
      count_y <= x_last ? pixel_y + 1'b1 : pixel_y;
    end
  end

  // Carry the position down the pipeline
  logic [LAST_STAGE:2] stage_valid;
  position_t           position [2:LAST_STAGE];
  position_t           first_position;
  logic                first_clock;
  logic signed [15:0]  pixel_ci;
  logic signed [15:0]  pixel_ct;
  logic signed [15:0]  pixel_cp;

  // Keep a stopped frame's pixels to the end of the bank, because a tile that they complete still sends its
  // record when the next frame follows at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[2] <= pixel_accept;
      for (int stage = 3; stage <= LAST_STAGE; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  clock_gate u_first_gate (
    .clk     (clk),
    .en      (pixel_accept),
    .test_en (scan_en),
    .gclk    (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_position.x <= pixel_x;
    first_position.y <= pixel_y;
    first_position.line_last <= x_last;
    for (int scale = 1; scale <= 3; scale++) begin
      first_position.row_last[scale] <= (pixel_y >> scale) == (set_last_y >> scale);
    end
    pixel_ci <= in_ci;
    pixel_ct <= in_ct;
    pixel_cp <= in_cp;
  end

  assign position[2] = first_position;

  for (genvar stage = 3; stage <= LAST_STAGE; stage++) begin : g_stage
    logic      stage_clock;
    position_t held;

    clock_gate u_gate (
      .clk     (clk),
      .en      (stage_valid[stage-1]),
      .test_en (scan_en),
      .gclk    (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      held <= position[stage-1];
    end

    assign position[stage] = held;
  end

  // Memory requests, decided by the pipeline stages below
  logic [MEMORIES-1:0]        request;
  logic [MEMORIES-1:0]        write;
  logic [MEMORIES-1:0][8:0]   address;
  logic [MEMORIES-1:0][31:0]  write_data;
  logic [MEMORIES-1:0][31:0]  read_data;
  logic [31:0]                s3_middle_data;
  logic [31:0]                s3_top_data;

  // Every macro is addressed from one stage only, and each pixel in that stage makes at most one access to it,
  // so no macro sees two accesses in a cycle. A group of four pixels reads at its first pixel and writes at its
  // last. Read data is captured three cycles after the reading pixel leaves its stage, which is never later than
  // the group's last pixel in the same stage, and it stays until the next group's read returns. A value that a
  // stage leaves in a holding register for a later stage is read at most three stages later, before the next
  // group can replace it.

  // Stage 2: even-line pair sums to u_acc_i, four-line T and P sums in u_acc_c
  wire  [10:0]        x2 = position[2].x;
  wire  [11:0]        y2 = position[2].y;
  wire                valid2 = stage_valid[2];
  logic               pair_clock;
  logic signed [15:0] ci_even;
  wire  signed [15:0] pixel_pair [2:5];
  wire  signed [15:0] pair_now = ci_even + pixel_ci;
  logic               partial_clock;
  logic signed [12:0] partial_t;
  logic signed [12:0] partial_p;
  wire  signed [10:0] quarter_t = 11'(pixel_ct >>> 4);
  wire  signed [10:0] quarter_p = 11'(pixel_cp >>> 4);
  wire  signed [12:0] group_t = (x2[1:0] == 2'd0 ? 13'sd0 : partial_t) + 13'(quarter_t);
  wire  signed [12:0] group_p = (x2[1:0] == 2'd0 ? 13'sd0 : partial_p) + 13'(quarter_p);
  wire  signed [15:0] column_t = (y2[1:0] == 2'd0 ? 16'sd0 : signed'(read_data[ACC_C][31:16])) + 16'(group_t);
  wire  signed [15:0] column_p = (y2[1:0] == 2'd0 ? 16'sd0 : signed'(read_data[ACC_C][15:0])) + 16'(group_p);
  logic               column_clock;
  logic signed [15:0] column_total_t;
  logic signed [15:0] column_total_p;

  assign request[ACC_I] = valid2 & (y2[0] ? x2[1:0] == 2'd0 : x2[1:0] == 2'd3);
  assign write[ACC_I] = ~y2[0];
  assign address[ACC_I] = x2[10:2];
  assign write_data[ACC_I] = {pair_now, pixel_pair[3]};

  assign request[ACC_C] = valid2 & ((x2[1:0] == 2'd0 & y2[1:0] != 2'd0) | (x2[1:0] == 2'd3 & y2[1:0] != 2'd3));
  assign write[ACC_C] = x2[1:0] == 2'd3;
  assign address[ACC_C] = x2[10:2];
  assign write_data[ACC_C] = {column_t, column_p};

  clock_gate u_pair_gate (
    .clk     (clk),
    .en      (valid2 & ~x2[0]),
    .test_en (scan_en),
    .gclk    (pair_clock)
  );

  always_ff @(posedge pair_clock) begin
    ci_even <= pixel_ci;
  end

  clock_gate u_partial_gate (
    .clk     (clk),
    .en      (valid2),
    .test_en (scan_en),
    .gclk    (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_t <= group_t;
    partial_p <= group_p;
  end

  clock_gate u_column_gate (
    .clk     (clk),
    .en      (valid2 & x2[1:0] == 2'd3 & y2[1:0] == 2'd3),
    .test_en (scan_en),
    .gclk    (column_clock)
  );

  always_ff @(posedge column_clock) begin
    column_total_t <= column_t;
    column_total_p <= column_p;
  end

  // Relay odd-pixel pair sums to stage 5
  assign pixel_pair[2] = pair_now;

  for (genvar stage = 3; stage <= 5; stage++) begin : g_pair
    logic               relay_clock;
    logic signed [15:0] held;
    wire  [10:0]        previous_x = position[stage-1].x;

    clock_gate u_gate (
      .clk     (clk),
      .en      (stage_valid[stage-1] & previous_x[0]),
      .test_en (scan_en),
      .gclk    (relay_clock)
    );

    always_ff @(posedge relay_clock) begin
      held <= pixel_pair[stage-1];
    end

    assign pixel_pair[stage] = held;
  end

  // Stage 5: half-scale intensity from the even-line pair and the odd-line pair
  wire  [10:0]        x5 = position[5].x;
  wire  [11:0]        y5 = position[5].y;
  wire                valid5 = stage_valid[5];
  wire  signed [15:0] even_pair = x5[1] ? read_data[ACC_I][31:16] : read_data[ACC_I][15:0];
  wire  signed [16:0] half_sum = even_pair + pixel_pair[5];
  wire  signed [15:0] half_sample = 16'(half_sum >>> 2);
  logic               half_even_clock;
  logic               half_odd_clock;
  logic signed [15:0] half_even;
  logic signed [15:0] half_odd;
  logic               quarter_clock;
  logic signed [9:0]  quarter_sample_t;
  logic signed [9:0]  quarter_sample_p;

  clock_gate u_half_even_gate (
    .clk     (clk),
    .en      (valid5 & y5[0] & x5[1:0] == 2'd1),
    .test_en (scan_en),
    .gclk    (half_even_clock)
  );

  always_ff @(posedge half_even_clock) begin
    half_even <= half_sample;
  end

  clock_gate u_half_odd_gate (
    .clk     (clk),
    .en      (valid5 & y5[0] & x5[1:0] == 2'd3),
    .test_en (scan_en),
    .gclk    (half_odd_clock)
  );

  always_ff @(posedge half_odd_clock) begin
    half_odd <= half_sample;
  end

  clock_gate u_quarter_gate (
    .clk     (clk),
    .en      (valid5 & x5[1:0] == 2'd3 & y5[1:0] == 2'd3),
    .test_en (scan_en),
    .gclk    (quarter_clock)
  );

  always_ff @(posedge quarter_clock) begin
    quarter_sample_t <= 10'(column_total_t >>> 5);
    quarter_sample_p <= 10'(column_total_p >>> 5);
  end

  // Stage 6: half-scale history rotation
  wire  [10:0]        x6 = position[6].x;
  wire  [11:0]        y6 = position[6].y;
  wire                valid6 = stage_valid[6];
  logic               half_pair_clock;
  logic signed [16:0] half_pair;

  assign request[HIST_S1_A] = valid6 & y6[0] & (x6[1:0] == 2'd0 | x6[1:0] == 2'd3);
  assign write[HIST_S1_A] = x6[1:0] == 2'd3;
  assign address[HIST_S1_A] = x6[10:2];
  assign write_data[HIST_S1_A] = {half_odd, half_even};

  assign request[HIST_S1_B] = request[HIST_S1_A];
  assign write[HIST_S1_B] = write[HIST_S1_A];
  assign address[HIST_S1_B] = address[HIST_S1_A];
  assign write_data[HIST_S1_B] = read_data[HIST_S1_A];

  clock_gate u_half_pair_gate (
    .clk     (clk),
    .en      (valid6 & x6[1:0] == 2'd3 & y6[1:0] == 2'd3),
    .test_en (scan_en),
    .gclk    (half_pair_clock)
  );

  always_ff @(posedge half_pair_clock) begin
    half_pair <= half_even + half_odd;
  end

  // Stage 9: half-scale band samples and quarter-scale intensity
  wire  [10:0]        x9 = position[9].x;
  wire  [11:0]        y9 = position[9].y;
  wire                valid9 = stage_valid[9];
  wire  signed [15:0] s1_top = x9[1] ? read_data[HIST_S1_B][31:16] : read_data[HIST_S1_B][15:0];
  wire  signed [15:0] s1_middle = x9[1] ? read_data[HIST_S1_A][31:16] : read_data[HIST_S1_A][15:0];
  wire  signed [15:0] s1_bottom = x9[1] ? half_odd : half_even;
  wire  signed [17:0] quarter_sum = 18'(half_pair) + 18'(signed'(read_data[HIST_S1_A][31:16]))
                                  + 18'(signed'(read_data[HIST_S1_A][15:0]));
  logic               s2_sample_clock;
  logic [31:0]        s2_sample;

  csf_band_filter #(
    .PLANES      (1),
    .WIDTH       (16),
    .COLUMN_BITS (10),
    .ROW_BITS    (11)
  ) u_band1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .sample_valid     (valid9 & y9[0] & x9[0]),
    .sample_top       (s1_top),
    .sample_middle    (s1_middle),
    .sample_bottom    (s1_bottom),
    .sample_column    (x9[10:1]),
    .sample_row       (y9[11:1]),
    .sample_line_last (position[9].line_last),
    .sample_row_last  (position[9].row_last[1]),
    .frame_gain       (set_gain1),
    .frame_number     (set_frame),
    .band_valid       (band1_valid),
    .band_x           (band1_x),
    .band_y           (band1_y),
    .band_energy      (band1_energy),
    .band_frame       (band1_frame)
  );

  clock_gate u_s2_sample_gate (
    .clk     (clk),
    .en      (valid9 & x9[1:0] == 2'd3 & y9[1:0] == 2'd3),
    .test_en (scan_en),
    .gclk    (s2_sample_clock)
  );

  always_ff @(posedge s2_sample_clock) begin
    s2_sample <= {12'(quarter_sum >>> 5), quarter_sample_t, quarter_sample_p};
  end

  // Stage 10: quarter-scale history rotation
  wire  [10:0] x10 = position[10].x;
  wire  [11:0] y10 = position[10].y;
  wire         valid10 = stage_valid[10];

  assign request[HIST_S2_A] = valid10 & y10[1:0] == 2'd3 & (x10[1:0] == 2'd0 | x10[1:0] == 2'd3);
  assign write[HIST_S2_A] = x10[1:0] == 2'd3;
  assign address[HIST_S2_A] = x10[10:2];
  assign write_data[HIST_S2_A] = s2_sample;

  assign request[HIST_S2_B] = request[HIST_S2_A];
  assign write[HIST_S2_B] = write[HIST_S2_A];
  assign address[HIST_S2_B] = address[HIST_S2_A];
  assign write_data[HIST_S2_B] = read_data[HIST_S2_A];

  // Stage 13: quarter-scale band samples and eighth-scale decimation
  wire  [10:0]        x13 = position[13].x;
  wire  [11:0]        y13 = position[13].y;
  wire                valid13 = stage_valid[13];
  wire  signed [11:0] s2_bottom_i = s2_sample[31:20];
  wire  signed [9:0]  s2_bottom_t = s2_sample[19:10];
  wire  signed [9:0]  s2_bottom_p = s2_sample[9:0];
  wire  signed [11:0] s2_middle_i = read_data[HIST_S2_A][31:20];
  wire  signed [9:0]  s2_middle_t = read_data[HIST_S2_A][19:10];
  wire  signed [9:0]  s2_middle_p = read_data[HIST_S2_A][9:0];
  wire  signed [11:0] s2_top_i = read_data[HIST_S2_B][31:20];
  wire  signed [9:0]  s2_top_t = read_data[HIST_S2_B][19:10];
  wire  signed [9:0]  s2_top_p = read_data[HIST_S2_B][9:0];
  wire  signed [12:0] pair_i = s2_bottom_i + s2_middle_i;
  wire  signed [10:0] pair_t = s2_bottom_t + s2_middle_t;
  wire  signed [10:0] pair_p = s2_bottom_p + s2_middle_p;
  logic               eighth_pair_clock;
  logic signed [12:0] eighth_pair_i;
  logic signed [10:0] eighth_pair_t;
  logic signed [10:0] eighth_pair_p;
  wire  signed [13:0] eighth_sum_i = eighth_pair_i + pair_i;
  wire  signed [11:0] eighth_sum_t = eighth_pair_t + pair_t;
  wire  signed [11:0] eighth_sum_p = eighth_pair_p + pair_p;
  logic               s3_sample_clock;
  logic [31:0]        s3_sample;

  csf_band_filter #(
    .PLANES      (3),
    .WIDTH       (12),
    .COLUMN_BITS (9),
    .ROW_BITS    (10)
  ) u_band2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .sample_valid     (valid13 & y13[1:0] == 2'd3 & x13[1:0] == 2'd3),
    .sample_top       ({s2_top_i, 12'(s2_top_t), 12'(s2_top_p)}),
    .sample_middle    ({s2_middle_i, 12'(s2_middle_t), 12'(s2_middle_p)}),
    .sample_bottom    ({s2_bottom_i, 12'(s2_bottom_t), 12'(s2_bottom_p)}),
    .sample_column    (x13[10:2]),
    .sample_row       (y13[11:2]),
    .sample_line_last (position[13].line_last),
    .sample_row_last  (position[13].row_last[2]),
    .frame_gain       (set_gain2),
    .frame_number     (set_frame),
    .band_valid       (band2_valid),
    .band_x           (band2_x),
    .band_y           (band2_y),
    .band_energy      (band2_energy),
    .band_frame       (band2_frame)
  );

  clock_gate u_eighth_pair_gate (
    .clk     (clk),
    .en      (valid13 & y13[2:0] == 3'd7 & x13[2:0] == 3'd3),
    .test_en (scan_en),
    .gclk    (eighth_pair_clock)
  );

  always_ff @(posedge eighth_pair_clock) begin
    eighth_pair_i <= pair_i;
    eighth_pair_t <= pair_t;
    eighth_pair_p <= pair_p;
  end

  clock_gate u_s3_sample_gate (
    .clk     (clk),
    .en      (valid13 & y13[2:0] == 3'd7 & x13[2:0] == 3'd7),
    .test_en (scan_en),
    .gclk    (s3_sample_clock)
  );

  always_ff @(posedge s3_sample_clock) begin
    s3_sample <= {12'(eighth_sum_i >>> 2), 10'(eighth_sum_t >>> 2), 10'(eighth_sum_p >>> 2)};
  end

  // Stage 14: eighth-scale history, row r at (r % 2) * 256 + column
  wire  [10:0] x14 = position[14].x;
  wire  [11:0] y14 = position[14].y;
  wire         valid14 = stage_valid[14];
  wire         s3_read_middle = x14[2:0] == 3'd0;

  assign request[HIST_S3] = valid14 & y14[2:0] == 3'd7 & (x14[2:0] == 3'd0 | x14[2:0] == 3'd1 | x14[2:0] == 3'd7);
  assign write[HIST_S3] = x14[2:0] == 3'd7;
  assign address[HIST_S3] = {y14[3] ^ s3_read_middle, x14[10:3]};
  assign write_data[HIST_S3] = s3_sample;

  // Stage 17: eighth-scale band samples
  wire  [10:0] x17 = position[17].x;
  wire  [11:0] y17 = position[17].y;
  wire         valid17 = stage_valid[17];

  csf_band_filter #(
    .PLANES      (3),
    .WIDTH       (12),
    .COLUMN_BITS (8),
    .ROW_BITS    (9)
  ) u_band3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .sample_valid     (valid17 & y17[2:0] == 3'd7 & x17[2:0] == 3'd7),
    .sample_top       ({s3_top_data[31:20], 12'(signed'(s3_top_data[19:10])), 12'(signed'(s3_top_data[9:0]))}),
    .sample_middle    ({s3_middle_data[31:20], 12'(signed'(s3_middle_data[19:10])), 12'(signed'(s3_middle_data[9:0]))}),
    .sample_bottom    ({s3_sample[31:20], 12'(signed'(s3_sample[19:10])), 12'(signed'(s3_sample[9:0]))}),
    .sample_column    (x17[10:3]),
    .sample_row       (y17[11:3]),
    .sample_line_last (position[17].line_last),
    .sample_row_last  (position[17].row_last[3]),
    .frame_gain       (set_gain3),
    .frame_number     (set_frame),
    .band_valid       (band3_valid),
    .band_x           (band3_x),
    .band_y           (band3_y),
    .band_energy      (band3_energy),
    .band_frame       (band3_frame)
  );

  // Drive the macro pins from registers and capture read data
  logic [MEMORIES-1:0]        ram_en;
  logic [MEMORIES-1:0]        ram_we;
  logic [MEMORIES-1:0][8:0]   ram_addr;
  logic [MEMORIES-1:0][31:0]  ram_wdata;
  logic [MEMORIES-1:0][31:0]  ram_rdata;
  logic [MEMORIES-1:0]        read_issued;
  logic [MEMORIES-1:0]        read_returned;
  logic                       s3_middle_issued;
  logic                       s3_middle_returned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= '0;
      read_returned <= '0;
      s3_middle_issued <= 1'b0;
      s3_middle_returned <= 1'b0;
    end else begin
      read_issued <= request & ~write;
      read_returned <= read_issued;
      s3_middle_issued <= s3_read_middle;
      s3_middle_returned <= s3_middle_issued;
    end
  end

  for (genvar port = 0; port < MEMORIES; port++) begin : g_port
    logic        port_clock;
    logic        enable_held;
    logic        write_held;
    logic [8:0]  address_held;
    logic [31:0] data_held;

    always_ff @(posedge clk) begin
      enable_held <= request[port];
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (request[port]),
      .test_en (scan_en),
      .gclk    (port_clock)
    );

    always_ff @(posedge port_clock) begin
      write_held <= write[port];
      address_held <= address[port];
      data_held <= write_data[port];
    end

    assign ram_en[port] = enable_held;
    assign ram_we[port] = write_held;
    assign ram_addr[port] = address_held;
    assign ram_wdata[port] = data_held;
  end

  for (genvar port = 0; port < HIST_S3; port++) begin : g_capture
    logic        capture_clock;
    logic [31:0] captured;

    clock_gate u_gate (
      .clk     (clk),
      .en      (read_returned[port]),
      .test_en (scan_en),
      .gclk    (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      captured <= ram_rdata[port];
    end

    assign read_data[port] = captured;
  end

  logic s3_middle_clock;
  logic s3_top_clock;

  clock_gate u_s3_middle_gate (
    .clk     (clk),
    .en      (read_returned[HIST_S3] & s3_middle_returned),
    .test_en (scan_en),
    .gclk    (s3_middle_clock)
  );

  always_ff @(posedge s3_middle_clock) begin
    s3_middle_data <= ram_rdata[HIST_S3];
  end

  clock_gate u_s3_top_gate (
    .clk     (clk),
    .en      (read_returned[HIST_S3] & ~s3_middle_returned),
    .test_en (scan_en),
    .gclk    (s3_top_clock)
  );

  always_ff @(posedge s3_top_clock) begin
    s3_top_data <= ram_rdata[HIST_S3];
  end

  assign read_data[HIST_S3] = s3_middle_data;

  // Line memories
  sram_512x32 u_acc_i (
    .clk   (clk),
    .en    (ram_en[ACC_I]),
    .we    (ram_we[ACC_I]),
    .addr  (ram_addr[ACC_I]),
    .wdata (ram_wdata[ACC_I]),
    .rdata (ram_rdata[ACC_I])
  );

  sram_512x32 u_acc_c (
    .clk   (clk),
    .en    (ram_en[ACC_C]),
    .we    (ram_we[ACC_C]),
    .addr  (ram_addr[ACC_C]),
    .wdata (ram_wdata[ACC_C]),
    .rdata (ram_rdata[ACC_C])
  );

  sram_512x32 u_hist_s1_a (
    .clk   (clk),
    .en    (ram_en[HIST_S1_A]),
    .we    (ram_we[HIST_S1_A]),
    .addr  (ram_addr[HIST_S1_A]),
    .wdata (ram_wdata[HIST_S1_A]),
    .rdata (ram_rdata[HIST_S1_A])
  );

  sram_512x32 u_hist_s1_b (
    .clk   (clk),
    .en    (ram_en[HIST_S1_B]),
    .we    (ram_we[HIST_S1_B]),
    .addr  (ram_addr[HIST_S1_B]),
    .wdata (ram_wdata[HIST_S1_B]),
    .rdata (ram_rdata[HIST_S1_B])
  );

  sram_512x32 u_hist_s2_a (
    .clk   (clk),
    .en    (ram_en[HIST_S2_A]),
    .we    (ram_we[HIST_S2_A]),
    .addr  (ram_addr[HIST_S2_A]),
    .wdata (ram_wdata[HIST_S2_A]),
    .rdata (ram_rdata[HIST_S2_A])
  );

  sram_512x32 u_hist_s2_b (
    .clk   (clk),
    .en    (ram_en[HIST_S2_B]),
    .we    (ram_we[HIST_S2_B]),
    .addr  (ram_addr[HIST_S2_B]),
    .wdata (ram_wdata[HIST_S2_B]),
    .rdata (ram_rdata[HIST_S2_B])
  );

  sram_512x32 u_hist_s3 (
    .clk   (clk),
    .en    (ram_en[HIST_S3]),
    .we    (ram_we[HIST_S3]),
    .addr  (ram_addr[HIST_S3]),
    .wdata (ram_wdata[HIST_S3]),
    .rdata (ram_rdata[HIST_S3])
  );

endmodule
