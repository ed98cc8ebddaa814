module pt_mf_bank #(
  parameter int NUM_TEMPLATES = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         res_valid,
  input  logic [10:0]                  res_data,
  input  logic [NUM_TEMPLATES-1:0]     template_en,
  input  logic [NUM_TEMPLATES*128-1:0] coef,
  input  logic [NUM_TEMPLATES*4-1:0]   mf_shift,
  output logic                         mag_valid,
  output logic [NUM_TEMPLATES*8-1:0]   mag
);

  // tap sequence
  // One flop per tap drives the delay and coefficient selects, so no decoder lies between the tap
  // register and the multipliers and exactly two select lines turn at each step.
  logic [7:0] tap;
  logic       mac;
  logic       last_tap;
  logic       first_tap;
  logic       sum_step;
  logic       mag_step;
  logic       unit_clk;

  assign last_tap = tap[7];
  assign first_tap = tap[1];

  // unit clock
  pt_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (res_valid | mac | sum_step | mag_step | mag_valid),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // the tap index rests at 7 between samples to hold the multiplier operands still
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= 8'h80;
      mac <= 1'b0;
      sum_step <= 1'b0;
      mag_step <= 1'b0;
      mag_valid <= 1'b0;
    end else begin
      if (res_valid) begin
        tap <= 8'h01;
      end else if (!last_tap) begin
        tap <= {tap[6:0], 1'b0};
      end
      mac <= res_valid | (mac & !last_tap);
      sum_step <= mac & last_tap;
      mag_step <= sum_step;
      mag_valid <= mag_step;
    end
  end

  // delay line
  logic        delay_clk;
  logic [10:0] delay [16];
  logic [10:0] delay_low;
  logic [10:0] delay_high;

  pt_clock_gate u_delay_gate (
    .clk     (unit_clk),
    .enable  (res_valid),
    .scan_en (scan_en),
    .gclk    (delay_clk)
  );

  // Each residual is held as its sign and its magnitude less one where negative (the low bits
  // inverted), so the upper bits of a residual near zero stay low whatever its sign.
  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        delay[k] <= '0;
      end
    end else begin
      delay[0] <= {res_data[10], res_data[9:0] ^ {10{res_data[10]}}};
      for (int k = 1; k < 16; k++) begin
        delay[k] <= delay[k-1];
      end
    end
  end

  always_comb begin
    delay_low = '0;
    delay_high = '0;
    for (int k = 0; k < 8; k++) begin
      delay_low = delay_low | (delay[k] & {11{tap[k]}});
      delay_high = delay_high | (delay[k + 8] & {11{tap[k]}});
    end
  end

  // lane sum and magnitude clocks, shared by all templates
  logic sum_clk;
  logic mag_clk;

  pt_clock_gate u_sum_gate (
    .clk     (unit_clk),
    .enable  (sum_step),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  pt_clock_gate u_mag_gate (
    .clk     (unit_clk),
    .enable  (mag_step),
    .scan_en (scan_en),
    .gclk    (mag_clk)
  );

  for (genvar t = 0; t < NUM_TEMPLATES; t++) begin : g_template

    logic lane_clk;

    pt_clock_gate u_lane_gate (
      .clk     (unit_clk),
      .enable  (template_en[t] & mac),
      .scan_en (scan_en),
      .gclk    (lane_clk)
    );

    // operand isolation
    // A disabled template's own select lines stay low, which holds its coefficients at zero. Each
    // template's copy of the selects also splits the load of the tap register.
    logic signed [10:0] data_low;
    logic signed [10:0] data_high;
    logic        [7:0]  select;
    logic signed [7:0]  coef_low;
    logic signed [7:0]  coef_high;

    assign data_low = template_en[t] ? delay_low : 11'd0;
    assign data_high = template_en[t] ? delay_high : 11'd0;
    assign select = tap & {8{template_en[t]}};

    always_comb begin
      coef_low = '0;
      coef_high = '0;
      for (int k = 0; k < 8; k++) begin
        coef_low = coef_low | (coef[t*128 + k*8 +: 8] & {8{select[k]}});
        coef_high = coef_high | (coef[t*128 + (k + 8)*8 +: 8] & {8{select[k]}});
      end
    end

    // radix-4 digits of the samples
    // The sample is recoded rather than the coefficient, so the digits above a residual near zero
    // stay zero whatever its sign and their rows stay still. The digits come straight from the held
    // form, whose bits are those of the sample inverted where it is negative, the zero below it
    // included: inverting the three bits of a digit keeps its size and changes the rule of its sign.
    // A zero coefficient clears every digit's sign too. Each row goes in with its sign bit inverted,
    // and one constant makes up for all of them, so no row is sign extended.
    logic signed [10:0] sample [2];
    logic signed [7:0]  weight [2];
    logic        [9:0]  row [2][6];
    logic               negated [2][6];

    assign sample[0] = data_low;
    assign sample[1] = data_high;
    assign weight[0] = coef_low;
    assign weight[1] = coef_high;

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [12:0] bits;
      logic        sign;
      logic        live;

      assign sign = sample[lane][10];
      assign bits = {2'b00, sample[lane][9:0], sign};
      assign live = |weight[lane];

      for (genvar d = 0; d < 6; d++) begin : g_digit
        logic       one;
        logic       two;
        logic       below;
        logic [9:0] multiple;

        assign one = bits[2*d+1] ^ bits[2*d];
        assign two = (bits[2*d+2] & !bits[2*d+1] & !bits[2*d]) | (!bits[2*d+2] & bits[2*d+1] & bits[2*d]);
        assign below = sign ? (bits[2*d+1] | bits[2*d]) : !(bits[2*d+1] & bits[2*d]);
        assign negated[lane][d] = (bits[2*d+2] ^ sign) & below & live;
        assign multiple = one ? 10'(weight[lane]) : (two ? {weight[lane][7], weight[lane], 1'b0} : 10'd0);
        assign row[lane][d] = multiple ^ {!negated[lane][d], {9{negated[lane][d]}}};
      end
    end

    // rows, the carries of the negated ones and the sign constant, -1024 * 1365 modulo 2^20
    logic [19:0] rows;

    always_comb begin
      rows = 20'haac00;
      for (int lane = 0; lane < 2; lane++) begin
        for (int d = 0; d < 6; d++) begin
          rows = rows + (20'(row[lane][d]) << (2 * d)) + (20'(negated[lane][d]) << (2 * d));
        end
      end
    end

    // mac lanes
    // the two lanes step together and only their sum is used, so one product register and one
    // accumulator hold it, and the lane sum is the accumulator's next value at the sum step
    logic signed [19:0] product;
    logic signed [22:0] accumulator;
    logic signed [22:0] base;
    logic signed [22:0] accumulator_next;

    assign base = first_tap ? 23'sd0 : accumulator;
    assign accumulator_next = base + 23'(product);

    always_ff @(posedge lane_clk or negedge rst_n) begin
      if (!rst_n) begin
        product <= '0;
        accumulator <= '0;
      end else begin
        product <= rows;
        accumulator <= accumulator_next;
      end
    end

    // lane sum with the last products
    // sum_clk already runs on sum_step alone. The hold keeps the per-tap changes of accumulator_next
    // off the flops' data pins, which draw power even while their clock is stopped.
    logic signed [22:0] lane_sum;

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_sum <= '0;
      end else if (sum_step) begin
        lane_sum <= accumulator_next;
      end
    end

    // magnitude, rounded half away from zero
    logic [3:0]  shift;
    logic        negative;
    logic [22:0] half;
    logic [14:0] rounded;
    logic [14:0] magnitude;
    logic [14:0] scaled;
    logic [7:0]  level;
    logic [7:0]  result;

    assign shift = mf_shift[t*4 +: 4];
    assign negative = lane_sum[22];
    assign half = 23'd128 << shift;
    assign rounded = 15'((lane_sum + (negative ? ~half : half)) >> 8);
    assign magnitude = rounded ^ {15{negative}};
    assign scaled = magnitude >> shift;
    assign level = (scaled[14:8] != 7'd0) ? 8'd255 : scaled[7:0];

    always_ff @(posedge mag_clk or negedge rst_n) begin
      if (!rst_n) begin
        result <= '0;
      end else begin
        result <= template_en[t] ? level : 8'd0;
      end
    end

    assign mag[t*8 +: 8] = result;

  end

endmodule
