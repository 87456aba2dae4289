// Band filter of one scale

module csf_band_filter #(
  parameter int PLANES = 1,
  parameter int WIDTH = 16,
  parameter int COLUMN_BITS = 10,
  parameter int ROW_BITS = 11
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      sample_valid,
  input  logic [PLANES*WIDTH-1:0]   sample_top,
  input  logic [PLANES*WIDTH-1:0]   sample_middle,
  input  logic [PLANES*WIDTH-1:0]   sample_bottom,
  input  logic [COLUMN_BITS-1:0]    sample_column,
  input  logic [ROW_BITS-1:0]       sample_row,
  input  logic                      sample_line_last,
  input  logic                      sample_row_last,
  input  logic [7:0]                frame_gain,
  input  logic [7:0]                frame_number,
  output logic                      band_valid,
  output logic [9:0]                band_x,
  output logic [10:0]               band_y,
  output logic [15:0]               band_energy,
  output logic [7:0]                band_frame
);

  localparam int COLUMN_WIDTH = PLANES * WIDTH;
  localparam int SUM_BITS = WIDTH + 2;
  localparam int FILTER_BITS = WIDTH + 4;
  localparam int MAGNITUDE_BITS = WIDTH + 5;
  localparam int PRODUCT_BITS = MAGNITUDE_BITS + 8;

  // Schedule the padding column two cycles after the last sample of a line
  logic pad_wait;
  logic pad_event;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_wait <= 1'b0;
      pad_event <= 1'b0;
    end else begin
      pad_wait <= sample_valid & sample_line_last;
      pad_event <= pad_wait;
    end
  end

  // Latch gain and frame number at the first sample of a frame
  logic       frame_clock;
  logic [7:0] scale_gain;
  logic [7:0] scale_frame;
  wire        column_first = sample_column == '0;
  wire        row_first = sample_row == '0;
  wire        row_second = sample_row == 1;

  clock_gate u_frame_gate (
    .clk     (clk),
    .en      (sample_valid & column_first & row_first),
    .test_en (scan_en),
    .gclk    (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    scale_gain <= frame_gain;
    scale_frame <= frame_number;
  end

  // Shift the 3x3 window, top row replicated on row 1
  logic                                 window_clock;
  logic [2:0][2:0][COLUMN_WIDTH-1:0]    window;
  logic                                 window_pad;
  wire                                  window_load = sample_valid | pad_event;
  wire  [2:0][COLUMN_WIDTH-1:0]         new_column = {sample_bottom, sample_middle, row_second ? sample_middle : sample_top};

  clock_gate u_window_gate (
    .clk     (clk),
    .en      (window_load),
    .test_en (scan_en),
    .gclk    (window_clock)
  );

  always_ff @(posedge window_clock) begin
    window_pad <= pad_event;
    if (pad_event) begin
      window <= {window[2], window[2], window[1]};
    end else if (column_first) begin
      window <= {new_column, new_column, new_column};
    end else begin
      window <= {new_column, window[2], window[1]};
    end
  end

  // Hold the position of the newest sample
  logic                   position_clock;
  logic [COLUMN_BITS-1:0] window_column;
  logic [ROW_BITS-1:0]    window_row;
  logic                   window_column_first;
  logic                   window_row_first;
  logic                   window_row_last;

  clock_gate u_position_gate (
    .clk     (clk),
    .en      (sample_valid),
    .test_en (scan_en),
    .gclk    (position_clock)
  );

  always_ff @(posedge position_clock) begin
    window_column <= sample_column;
    window_row <= sample_row;
    window_column_first <= column_first;
    window_row_first <= row_first;
    window_row_last <= sample_row_last;
  end

  // Emit the upper row, then on the last row the lower row a cycle later
  logic window_fresh;
  logic lower_pending;
  wire  window_output = window_pad | ~window_column_first;
  wire  upper_now = window_fresh & window_output & ~window_row_first;
  wire  filter_start = upper_now | lower_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_fresh <= 1'b0;
      lower_pending <= 1'b0;
    end else begin
      window_fresh <= window_load;
      lower_pending <= window_fresh & window_output & window_row_last;
    end
  end

  // Sum each column over the three rows of the selected centre
  logic                                     sum_clock;
  logic                                     sum_valid;
  logic [PLANES-1:0][2:0][SUM_BITS-1:0]     column_sum;
  logic [PLANES-1:0][WIDTH-1:0]             centre;
  logic [COLUMN_BITS-1:0]                   sum_column;
  logic [ROW_BITS-1:0]                      sum_row;
  logic [PLANES-1:0][2:0][SUM_BITS-1:0]     column_sum_next;
  logic [PLANES-1:0][WIDTH-1:0]             centre_next;

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      for (int column = 0; column < 3; column++) begin
        logic signed [WIDTH-1:0] upper;
        logic signed [WIDTH-1:0] middle;
        logic signed [WIDTH-1:0] lower;
        upper = lower_pending ? window[column][1][plane*WIDTH +: WIDTH] : window[column][0][plane*WIDTH +: WIDTH];
        middle = lower_pending ? window[column][2][plane*WIDTH +: WIDTH] : window[column][1][plane*WIDTH +: WIDTH];
        lower = window[column][2][plane*WIDTH +: WIDTH];
        column_sum_next[plane][column] = SUM_BITS'(upper) + SUM_BITS'(middle) + SUM_BITS'(lower);
      end
      centre_next[plane] = lower_pending ? window[1][2][plane*WIDTH +: WIDTH] : window[1][1][plane*WIDTH +: WIDTH];
    end
  end

  clock_gate u_sum_gate (
    .clk     (clk),
    .en      (filter_start),
    .test_en (scan_en),
    .gclk    (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    column_sum <= column_sum_next;
    centre <= centre_next;
    sum_column <= window_pad ? window_column : window_column - 1'b1;
    sum_row <= lower_pending ? window_row : window_row - 1'b1;
  end

  // Filter each plane as 9 x centre minus the window sum
  logic                                     filter_clock;
  logic                                     filter_valid;
  logic [PLANES-1:0][FILTER_BITS-1:0]       filter;
  logic [PLANES-1:0][FILTER_BITS-1:0]       filter_next;
  logic [COLUMN_BITS-1:0]                   filter_column;
  logic [ROW_BITS-1:0]                      filter_row;

  always_comb begin
    for (int plane = 0; plane < PLANES; plane++) begin
      logic signed [FILTER_BITS-1:0] nine_centre;
      logic signed [FILTER_BITS-1:0] window_sum;
      nine_centre = (FILTER_BITS'(signed'(centre[plane])) <<< 3) + FILTER_BITS'(signed'(centre[plane]));
      window_sum = FILTER_BITS'(signed'(column_sum[plane][0])) + FILTER_BITS'(signed'(column_sum[plane][1]))
                 + FILTER_BITS'(signed'(column_sum[plane][2]));
      filter_next[plane] = nine_centre - window_sum;
    end
  end

  clock_gate u_filter_gate (
    .clk     (clk),
    .en      (sum_valid),
    .test_en (scan_en),
    .gclk    (filter_clock)
  );

  always_ff @(posedge filter_clock) begin
    filter <= filter_next;
    filter_column <= sum_column;
    filter_row <= sum_row;
  end

  // Add the magnitudes of the planes
  logic                         magnitude_clock;
  logic                         magnitude_valid;
  logic [MAGNITUDE_BITS-1:0]    magnitude;
  logic [MAGNITUDE_BITS-1:0]    magnitude_next;
  logic [COLUMN_BITS-1:0]       magnitude_column;
  logic [ROW_BITS-1:0]          magnitude_row;

  always_comb begin
    magnitude_next = '0;
    for (int plane = 0; plane < PLANES; plane++) begin
      if (filter[plane][FILTER_BITS-1]) begin
        magnitude_next = magnitude_next - MAGNITUDE_BITS'(signed'(filter[plane]));
      end else begin
        magnitude_next = magnitude_next + MAGNITUDE_BITS'(filter[plane]);
      end
    end
  end

  clock_gate u_magnitude_gate (
    .clk     (clk),
    .en      (filter_valid),
    .test_en (scan_en),
    .gclk    (magnitude_clock)
  );

  always_ff @(posedge magnitude_clock) begin
    magnitude <= magnitude_next;
    magnitude_column <= filter_column;
    magnitude_row <= filter_row;
  end

  // Apply the gain
  logic                         product_clock;
  logic                         product_valid;
  logic [PRODUCT_BITS-1:0]      product;
  logic [COLUMN_BITS-1:0]       product_column;
  logic [ROW_BITS-1:0]          product_row;

  clock_gate u_product_gate (
    .clk     (clk),
    .en      (magnitude_valid),
    .test_en (scan_en),
    .gclk    (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product <= magnitude * scale_gain;
    product_column <= magnitude_column;
    product_row <= magnitude_row;
  end

  // Scale by 1/16 and saturate into the band bus
  logic output_clock;
  wire  saturated = |product[PRODUCT_BITS-1:20];

  clock_gate u_output_gate (
    .clk     (clk),
    .en      (product_valid),
    .test_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge output_clock) begin
    band_energy <= saturated ? 16'hffff : product[19:4];
    band_x <= 10'(product_column);
    band_y <= 11'(product_row);
    band_frame <= scale_frame;
  end

  // Advance the valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      filter_valid <= 1'b0;
      magnitude_valid <= 1'b0;
      product_valid <= 1'b0;
      band_valid <= 1'b0;
    end else begin
      sum_valid <= filter_start;
      filter_valid <= sum_valid;
      magnitude_valid <= filter_valid;
      product_valid <= magnitude_valid;
      band_valid <= product_valid;
    end
  end

endmodule
