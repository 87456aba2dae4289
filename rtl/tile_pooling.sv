// Tile pooling unit

module tile_pooling (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        de_valid,
  input  logic [2:0]  de_tag,
  input  logic [15:0] de_value,
  input  logic        band1_valid,
  input  logic [9:0]  band1_x,
  input  logic [10:0] band1_y,
  input  logic [15:0] band1_energy,
  input  logic [7:0]  band1_frame,
  input  logic        band2_valid,
  input  logic [9:0]  band2_x,
  input  logic [10:0] band2_y,
  input  logic [15:0] band2_energy,
  input  logic [7:0]  band2_frame,
  input  logic        band3_valid,
  input  logic [9:0]  band3_x,
  input  logic [10:0] band3_y,
  input  logic [15:0] band3_energy,
  input  logic [7:0]  band3_frame,
  input  logic [10:0] pb_width,
  input  logic [11:0] pb_height,
  input  logic [7:0]  pb_frame,
  output logic [31:0] m_tile_tdata,
  output logic        m_tile_tvalid,
  output logic        m_tile_tlast,
  input  logic        m_tile_tready,
  output logic        tile_drop,
  output logic        acc_saturated
);

  // Eight records always hold the 16 queued words, because every record has at least two words
  // and the head record is released when its last word moves to the output register.
  localparam int QUEUE_WORDS = 16;
  localparam int RECORDS = 8;

  logic [3:0]  sample_valid;
  logic [4:0]  sample_entry [4];
  logic [3:0]  sample_first;
  logic [3:0]  sample_last;
  logic [15:0] sample_value [4];
  logic [17:0] sample_tag [4];

  logic [3:0]  done;
  logic [17:0] done_tag [4];
  logic [23:0] done_sum [4];
  logic [15:0] done_max [4];
  logic [3:0]  saturated;

  // ΔE sample position
  logic        de_sof;
  logic        de_eol;
  logic [10:0] de_column;
  logic [10:0] de_line;
  logic [10:0] de_x;
  logic [10:0] de_y;
  logic        de_param_clk;
  logic [10:0] de_last_line;
  logic [7:0]  de_frame;
  logic        de_column_end;
  logic        de_line_end;

  assign de_sof = de_tag[2];
  assign de_eol = de_tag[1];
  assign de_x = de_sof ? 11'd0 : de_column;
  assign de_y = de_sof ? 11'd0 : de_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      de_column <= 11'd0;
      de_line <= 11'd0;
    end else if (de_valid) begin
      if (de_eol) begin
        de_column <= 11'd0;
        de_line <= de_y + 11'd1;
      end else begin
        de_column <= de_x + 11'd1;
        de_line <= de_y;
      end
    end
  end

  // Latch ΔE frame parameters at start of frame
  clock_gate u_de_param_gate (
    .clk     (clk),
    .en      (de_valid && de_sof),
    .test_en (scan_en),
    .gclk    (de_param_clk)
  );

  always_ff @(posedge de_param_clk) begin
    de_last_line <= 11'(pb_height - 12'd1);
    de_frame <= pb_frame;
  end

  // Find the tile edges
  assign de_column_end = (&de_x[5:0]) || de_eol;
  assign de_line_end = (&de_y[5:0]) || (de_y == de_last_line);

  // Keep the start-of-frame sample from ending a tile, because the line limit loads with it
  assign sample_valid[0] = de_valid;
  assign sample_entry[0] = de_x[10:6];
  assign sample_first[0] = (de_x[5:0] == 6'd0) && (de_y[5:0] == 6'd0);
  assign sample_last[0] = de_column_end && de_line_end && !de_sof;
  assign sample_value[0] = de_value;
  assign sample_tag[0] = {de_frame, de_y[10:6], de_x[10:6]};

  // Band sample positions
  logic        band_valid [1:3];
  logic [9:0]  band_x [1:3];
  logic [10:0] band_y [1:3];
  logic [15:0] band_energy [1:3];
  logic [7:0]  band_frame [1:3];

  assign band_valid[1] = band1_valid;
  assign band_x[1] = band1_x;
  assign band_y[1] = band1_y;
  assign band_energy[1] = band1_energy;
  assign band_frame[1] = band1_frame;
  assign band_valid[2] = band2_valid;
  assign band_x[2] = band2_x;
  assign band_y[2] = band2_y;
  assign band_energy[2] = band2_energy;
  assign band_frame[2] = band2_frame;
  assign band_valid[3] = band3_valid;
  assign band_x[3] = band3_x;
  assign band_y[3] = band3_y;
  assign band_energy[3] = band3_energy;
  assign band_frame[3] = band3_frame;

  for (genvar s = 1; s <= 3; s++) begin : g_band
    localparam int SHIFT = 6 - s;

    logic        origin;
    logic        param_clk;
    logic [9:0]  last_column;
    logic [10:0] last_line;
    logic [4:0]  tile_column;
    logic [4:0]  tile_row;
    logic        column_start;
    logic        line_start;
    logic        column_end;
    logic        line_end;
    logic        single_line;

    assign origin = (band_x[s] == 10'd0) && (band_y[s] == 11'd0);

    // Latch scale size at the first sample of a frame
    clock_gate u_param_gate (
      .clk     (clk),
      .en      (band_valid[s] && origin),
      .test_en (scan_en),
      .gclk    (param_clk)
    );

    always_ff @(posedge param_clk) begin
      last_column <= 10'((pb_width >> s) - 11'd1);
      last_line <= 11'((pb_height >> s) - 12'd1);
    end

    assign tile_column = 5'(band_x[s] >> SHIFT);
    assign tile_row = 5'(band_y[s] >> SHIFT);
    assign column_start = (band_x[s][SHIFT-1:0] == '0);
    assign line_start = (band_y[s][SHIFT-1:0] == '0);
    assign column_end = (&band_x[s][SHIFT-1:0]) || (band_x[s] == last_column);
    assign line_end = (&band_y[s][SHIFT-1:0]) || (band_y[s] == last_line);

    // A last line that is a tile row of its own goes to the spare entry 30. The filter bank
    // may interleave it with the line above, whose tiles are still open in the column entries.
    assign single_line = line_start && (band_y[s] == last_line) && !origin;

    assign sample_valid[s] = band_valid[s];
    assign sample_entry[s] = single_line ? 5'd30 : tile_column;
    assign sample_first[s] = column_start && line_start;
    assign sample_last[s] = column_end && line_end && !origin;
    assign sample_value[s] = band_energy[s];
    assign sample_tag[s] = {band_frame[s], tile_row, tile_column};
  end

  // Accumulators per kind
  for (genvar k = 0; k < 4; k++) begin : g_kind
    tile_accumulator #(
      .ENTRIES (k == 0 ? 30 : 31),
      .HAS_MAX (k == 0)
    ) u_accumulator (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (sample_valid[k]),
      .in_entry  (sample_entry[k]),
      .in_first  (sample_first[k]),
      .in_last   (sample_last[k]),
      .in_value  (sample_value[k]),
      .in_tag    (sample_tag[k]),
      .done      (done[k]),
      .done_tag  (done_tag[k]),
      .done_sum  (done_sum[k]),
      .done_max  (done_max[k]),
      .saturated (saturated[k])
    );
  end

  // Admit records in kind order
  // Occupancy counts the words admitted and not yet transferred. A word transferred in a cycle
  // makes room for the records of the next cycle.
  logic [4:0]  occupancy;
  logic [4:0]  occupancy_sum;
  logic [9:2]  room;
  logic [3:0]  used [5];
  logic [3:0]  admit;
  logic [2:0]  admit_count;
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic [2:0]  place [4];

  for (genvar w = 2; w < 10; w++) begin : g_room
    assign room[w] = (occupancy <= 5'(QUEUE_WORDS - w));
  end

  assign used[0] = 4'd0;
  assign place[0] = write_pointer[2:0];

  for (genvar k = 0; k < 4; k++) begin : g_admit
    localparam logic [3:0] LENGTH = (k == 0) ? 4'd3 : 4'd2;

    assign admit[k] = done[k] && room[used[k] + LENGTH];
    assign used[k + 1] = admit[k] ? used[k] + LENGTH : used[k];
    if (k < 3) begin : g_place
      assign place[k + 1] = place[k] + 3'(admit[k]);
    end
  end

  assign occupancy_sum = occupancy + 5'(used[4]);
  assign admit_count = 3'(admit[0]) + 3'(admit[1]) + 3'(admit[2]) + 3'(admit[3]);

  // Write the admitted records to consecutive entries
  logic [43:0] record_data [RECORDS];
  logic [15:0] record_max [RECORDS];

  for (genvar i = 0; i < RECORDS; i++) begin : g_record
    logic [3:0]  hit;
    logic        record_clk;
    logic [43:0] record_next;
    logic [43:0] stored_data;
    logic [15:0] stored_max;

    for (genvar k = 0; k < 4; k++) begin : g_hit
      assign hit[k] = admit[k] && (place[k] == 3'(i));
    end

    always_comb begin
      record_next = 44'd0;
      for (int k = 0; k < 4; k++) begin
        if (hit[k]) begin
          record_next = record_next | {2'(k), done_tag[k], done_sum[k]};
        end
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .en      (|hit),
      .test_en (scan_en),
      .gclk    (record_clk)
    );

    // Load the ΔE maximum into every record written, because only ΔE records send it.
    always_ff @(posedge record_clk) begin
      stored_data <= record_next;
      stored_max <= done_max[0];
    end

    assign record_data[i] = stored_data;
    assign record_max[i] = stored_max;
  end

  // Serialize the head record
  logic [43:0] head_data;
  logic [15:0] head_max;
  logic [1:0]  head_kind;
  logic [1:0]  word;
  logic        word_last;
  logic        queue_ready;
  logic        out_load;
  logic        out_clk;
  logic [29:0] word_data;
  logic [29:0] out_data;
  logic        out_last;

  assign head_data = record_data[read_pointer[2:0]];
  assign head_max = record_max[read_pointer[2:0]];
  assign head_kind = head_data[43:42];
  assign word_last = (word == 2'd2) || ((word == 2'd1) && (head_kind != 2'd0));
  assign queue_ready = (write_pointer != read_pointer);
  assign out_load = queue_ready && (!m_tile_tvalid || m_tile_tready);

  always_comb begin
    case (word)
      2'd0: word_data = {head_data[43:24], 10'd0};
      2'd1: word_data = {6'd0, head_data[23:0]};
      default: word_data = {14'd0, head_max};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      word <= 2'd0;
      occupancy <= 5'd0;
      m_tile_tvalid <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 4'(admit_count);
      if (m_tile_tvalid && m_tile_tready) begin
        occupancy <= occupancy_sum - 5'd1;
      end else begin
        occupancy <= occupancy_sum;
      end
      if (out_load) begin
        m_tile_tvalid <= 1'b1;
        if (word_last) begin
          read_pointer <= read_pointer + 4'd1;
          word <= 2'd0;
        end else begin
          word <= word + 2'd1;
        end
      end else if (m_tile_tready) begin
        m_tile_tvalid <= 1'b0;
      end
    end
  end

  // Output word register
  clock_gate u_out_gate (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= word_data;
  end

  // The marker has a reset, so that the port is defined before the first word
  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n)
      out_last <= 1'b0;
    else
      out_last <= word_last;
  end

  assign m_tile_tdata = {2'b00, out_data};
  assign m_tile_tlast = out_last;

  // Pulse once per dropped record
  // Several kinds can drop in one cycle, so the pulses are spread over the following cycles.
  logic [3:0] dropped;
  logic [2:0] drop_count;
  logic [5:0] drop_pending;
  logic [4:0] drop_backlog;

  assign drop_count = 3'(dropped[0]) + 3'(dropped[1]) + 3'(dropped[2]) + 3'(dropped[3]);
  assign drop_pending = 6'(drop_backlog) + 6'(drop_count);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped <= 4'd0;
      drop_backlog <= 5'd0;
      tile_drop <= 1'b0;
      acc_saturated <= 1'b0;
    end else begin
      dropped <= done & ~admit;
      tile_drop <= (drop_pending != 6'd0);
      drop_backlog <= 5'(drop_pending - 6'(drop_pending != 6'd0));
      acc_saturated <= |saturated;
    end
  end

endmodule
