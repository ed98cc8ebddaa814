module pt_baseline #(
  parameter int WEDGE_BITS = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  ecs_accept,
  input  logic [11:0]           ecs_sample,
  input  logic                  rdr_accept,
  input  logic [9:0]            rdr_sample,
  input  logic                  wedge_start,
  input  logic [6:0]            phase,
  input  logic [2:0]            wedge_log2,
  input  logic [3:0]            base_shift,
  input  logic [3:0]            track_shift,
  input  logic [7:0]            exc_gain,
  input  logic                  exc_rec_en,
  input  logic                  clear_reader,
  input  logic                  reader_valid,
  input  logic                  armed_reader,
  input  logic [WEDGE_BITS-1:0] wedge_index,
  input  logic                  wedge_foreign,
  input  logic [3:0]            revolution,
  input  logic                  close_valid,
  input  logic                  close_foreign,
  input  logic [WEDGE_BITS-1:0] close_index,
  input  logic [63:0]           base_data,
  output logic                  ecs_res_valid,
  output logic [12:0]           ecs_res,
  output logic                  rdr_res_valid,
  output logic [10:0]           rdr_res,
  output logic [7:0]            rdr_number,
  output logic [WEDGE_BITS-1:0] rdr_index,
  output logic [3:0]            rdr_revolution,
  output logic                  rdr_enabled,
  output logic                  exc_valid,
  output logic [7:0]            exc_number,
  output logic [WEDGE_BITS-1:0] exc_index,
  output logic [3:0]            exc_revolution,
  output logic [23:0]           exc_square,
  output logic                  reader_complete,
  output logic                  word_valid,
  output logic                  base_write,
  output logic                  base_read,
  output logic [WEDGE_BITS-1:0] base_address,
  output logic [63:0]           base_wdata
);

  // schedule, as the phase in the cycle before edge T+n
  localparam logic [6:0] PhaseReaderUpdate = 7'd2;
  localparam logic [6:0] PhaseSeen = 7'd3;
  localparam logic [6:0] PhaseSquares = 7'd4;
  localparam logic [6:0] PhaseWrite = 7'd10;
  localparam logic [6:0] PhaseRead = 7'd12;
  localparam logic [6:0] PhaseLoad = 7'd15;

  // half-away rounding increment of a right shift
  function automatic logic round_up(input logic signed [32:0] value, input logic [3:0] shift);
    logic [32:0] half;
    half = (33'd1 << shift) >> 1;
    return ((value & half) != 33'd0) & (!value[32] | ((value & (half - 33'd1)) != 33'd0));
  endfunction

  // unit clock
  logic unit_busy;
  logic unit_clk;

  pt_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_busy),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // base word in use
  logic signed [19:0] base_ecs;
  logic signed [19:0] base_rdr;
  logic [23:0]        base_square;
  logic               word_enabled;
  logic               word_load;
  logic               word_clk;
  logic               valid_clk;

  assign word_load = (phase == PhaseLoad);
  assign word_enabled = word_valid & !clear_reader;

  pt_clock_gate u_word_gate (
    .clk     (unit_clk),
    .enable  (word_load),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    base_ecs <= base_data[19:0];
    base_rdr <= base_data[39:20];
    base_square <= base_data[63:40];
  end

  pt_clock_gate u_valid_gate (
    .clk     (unit_clk),
    .enable  (word_load | clear_reader),
    .scan_en (scan_en),
    .gclk    (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_load & reader_valid;
    end
  end

  // sample numbers
  logic [7:0] ecs_count;
  logic [7:0] rdr_count;
  logic [7:0] ecs_number_now;
  logic [7:0] rdr_number_now;
  logic       ecs_counted_now;
  logic       rdr_counted_now;
  logic [8:0] sample_limit;
  logic       count_clk;

  assign sample_limit = 9'd1 << wedge_log2;
  assign ecs_number_now = wedge_start ? 8'd0 : ecs_count;
  assign rdr_number_now = wedge_start ? 8'd0 : rdr_count;
  assign ecs_counted_now = ecs_accept & (wedge_start | ({1'b0, ecs_count} < sample_limit));
  assign rdr_counted_now = rdr_accept & (wedge_start | ({1'b0, rdr_count} < sample_limit));

  pt_clock_gate u_count_gate (
    .clk     (unit_clk),
    .enable  (ecs_accept | rdr_accept | wedge_start),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      ecs_count <= '0;
      rdr_count <= '0;
      reader_complete <= 1'b0;
    end else begin
      if (ecs_number_now != 8'd255) begin
        ecs_count <= ecs_number_now + {7'd0, ecs_accept};
      end
      if (rdr_number_now != 8'd255) begin
        rdr_count <= rdr_number_now + {7'd0, rdr_accept};
      end
      if (wedge_start) begin
        reader_complete <= ({1'b0, ecs_count} >= sample_limit) & ({1'b0, rdr_count} >= sample_limit);
      end
    end
  end

  // stage 1: subtract baseline and tracker
  logic signed [19:0] ecs_track;
  logic signed [19:0] rdr_track;
  logic signed [21:0] ecs_difference_now;
  logic signed [21:0] rdr_difference_now;
  logic signed [21:0] ecs_difference;
  logic signed [21:0] rdr_difference;
  logic [23:0]        ecs_square_base;
  logic               ecs_word;
  logic               rdr_word;
  logic [7:0]         ecs_number_1;
  logic [7:0]         rdr_number_1;
  logic signed [11:0] ecs_sample_1;
  logic signed [9:0]  rdr_sample_1;
  logic               ecs_counted_1;
  logic               rdr_counted_1;
  logic               ecs_stage1;
  logic               rdr_stage1;
  logic               ecs_stage1_clk;
  logic               rdr_stage1_clk;

  assign ecs_difference_now = 22'(signed'({ecs_sample, 8'd0})) - 22'(word_enabled ? base_ecs : 20'sd0) - 22'(ecs_track);
  assign rdr_difference_now = 22'(signed'({rdr_sample, 10'd0})) - 22'(word_enabled ? base_rdr : 20'sd0) - 22'(rdr_track);

  pt_clock_gate u_ecs_stage1_gate (
    .clk     (unit_clk),
    .enable  (ecs_accept),
    .scan_en (scan_en),
    .gclk    (ecs_stage1_clk)
  );

  pt_clock_gate u_rdr_stage1_gate (
    .clk     (unit_clk),
    .enable  (rdr_accept),
    .scan_en (scan_en),
    .gclk    (rdr_stage1_clk)
  );

  always_ff @(posedge ecs_stage1_clk) begin
    ecs_difference <= ecs_difference_now;
    ecs_square_base <= base_square;
    ecs_word <= word_enabled;
    ecs_number_1 <= ecs_number_now;
    ecs_sample_1 <= ecs_sample;
    ecs_counted_1 <= ecs_counted_now;
  end

  always_ff @(posedge rdr_stage1_clk) begin
    rdr_difference <= rdr_difference_now;
    rdr_word <= word_enabled;
    rdr_number_1 <= rdr_number_now;
    rdr_sample_1 <= rdr_sample;
    rdr_counted_1 <= rdr_counted_now;
  end

  // sample strobes through the stages, and wedge boundaries as registered pulses
  logic sum_boundary;
  logic square_boundary;
  logic exc_boundary;
  logic ecs_stage2;
  logic ecs_stage3;
  logic ecs_stage4;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_boundary <= 1'b0;
      square_boundary <= 1'b0;
      exc_boundary <= 1'b0;
      ecs_stage1 <= 1'b0;
      ecs_stage2 <= 1'b0;
      ecs_stage3 <= 1'b0;
      ecs_stage4 <= 1'b0;
      rdr_stage1 <= 1'b0;
    end else begin
      sum_boundary <= wedge_start;
      square_boundary <= (phase == PhaseSquares - 7'd1);
      exc_boundary <= (phase == PhaseSeen - 7'd1);
      ecs_stage1 <= ecs_accept;
      ecs_stage2 <= ecs_stage1;
      ecs_stage3 <= ecs_stage2;
      ecs_stage4 <= ecs_stage3;
      rdr_stage1 <= rdr_accept;
    end
  end

  assign ecs_res_valid = ecs_stage2;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdr_res_valid <= 1'b0;
    end else begin
      rdr_res_valid <= rdr_stage1;
    end
  end

  // wedge sums, one edge after the samples and the strobe
  logic signed [19:0] ecs_sum;
  logic signed [17:0] rdr_sum;
  logic signed [17:0] rdr_sum_closed;
  logic               ecs_sum_clk;
  logic               rdr_sum_clk;

  pt_clock_gate u_ecs_sum_gate (
    .clk     (unit_clk),
    .enable  (ecs_stage1 | sum_boundary),
    .scan_en (scan_en),
    .gclk    (ecs_sum_clk)
  );

  pt_clock_gate u_rdr_sum_gate (
    .clk     (unit_clk),
    .enable  (rdr_stage1 | sum_boundary),
    .scan_en (scan_en),
    .gclk    (rdr_sum_clk)
  );

  always_ff @(posedge ecs_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      ecs_sum <= '0;
    end else begin
      ecs_sum <= (sum_boundary ? 20'sd0 : ecs_sum) + ((ecs_stage1 & ecs_counted_1) ? 20'(ecs_sample_1) : 20'sd0);
    end
  end

  always_ff @(posedge rdr_sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdr_sum <= '0;
      rdr_sum_closed <= '0;
    end else begin
      rdr_sum <= (sum_boundary ? 18'sd0 : rdr_sum) + ((rdr_stage1 & rdr_counted_1) ? 18'(rdr_sample_1) : 18'sd0);
      if (sum_boundary) begin
        rdr_sum_closed <= rdr_sum;
      end
    end
  end

  // stage 2: requantize residuals, shift tracker steps
  logic [3:0]         track_step;
  logic signed [13:0] ecs_res_floor;
  logic signed [14:0] ecs_res_round;
  logic signed [11:0] rdr_res_floor;
  logic signed [12:0] rdr_res_round;
  logic signed [21:0] ecs_step;
  logic signed [21:0] rdr_step;
  logic               ecs_step_up;
  logic               rdr_step_up;
  logic [27:0]        gain_low;
  logic [27:0]        gain_high;
  logic               ecs_counted_2;
  logic               ecs_enabled;
  logic               ecs_stage2_clk;
  logic               rdr_stage2_clk;

  assign track_step = (track_shift == 4'd0) ? 4'd1 : track_shift;
  assign ecs_res_floor = ecs_difference[21:8];
  assign ecs_res_round = 15'(ecs_res_floor) + 15'(round_up(33'(ecs_difference), 4'd8));
  assign rdr_res_floor = rdr_difference[21:10];
  assign rdr_res_round = 13'(rdr_res_floor) + 13'(round_up(33'(rdr_difference), 4'd10));

  pt_clock_gate u_ecs_stage2_gate (
    .clk     (unit_clk),
    .enable  (ecs_stage1),
    .scan_en (scan_en),
    .gclk    (ecs_stage2_clk)
  );

  pt_clock_gate u_rdr_stage2_gate (
    .clk     (unit_clk),
    .enable  (rdr_stage1),
    .scan_en (scan_en),
    .gclk    (rdr_stage2_clk)
  );

  always_ff @(posedge ecs_stage2_clk) begin
    if (ecs_res_round > 15'sd4095) begin
      ecs_res <= 13'h0fff;
    end else if (ecs_res_round < -15'sd4096) begin
      ecs_res <= 13'h1000;
    end else begin
      ecs_res <= ecs_res_round[12:0];
    end
    ecs_step <= ecs_difference >>> track_step;
    ecs_step_up <= round_up(33'(ecs_difference), track_step);
    gain_low <= ecs_square_base * exc_gain[3:0];
    gain_high <= ecs_square_base * exc_gain[7:4];
    exc_number <= ecs_number_1;
    ecs_counted_2 <= ecs_counted_1;
    ecs_enabled <= ecs_word & armed_reader;
    exc_index <= wedge_index;
    exc_revolution <= revolution;
  end

  always_ff @(posedge rdr_stage2_clk) begin
    if (rdr_res_round > 13'sd1023) begin
      rdr_res <= 11'h3ff;
    end else if (rdr_res_round < -13'sd1024) begin
      rdr_res <= 11'h400;
    end else begin
      rdr_res <= rdr_res_round[10:0];
    end
    rdr_step <= rdr_difference >>> track_step;
    rdr_step_up <= round_up(33'(rdr_difference), track_step);
    rdr_number <= rdr_number_1;
    rdr_index <= wedge_index;
    rdr_revolution <= revolution;
    rdr_enabled <= rdr_word & armed_reader;
  end

  // stage 3: trackers, partial squares, excursion limit
  logic signed [22:0] ecs_track_next;
  logic signed [22:0] rdr_track_next;
  logic signed [20:0] square_low_now;
  logic [19:0]        square_low;
  logic signed [18:0] square_high;
  logic [27:0]        exc_limit;
  logic               ecs_track_clk;
  logic               rdr_track_clk;

  assign ecs_track_next = 23'(ecs_track) + 23'(ecs_step) + 23'(ecs_step_up);
  assign rdr_track_next = 23'(rdr_track) + 23'(rdr_step) + 23'(rdr_step_up);

  pt_clock_gate u_ecs_track_gate (
    .clk     (unit_clk),
    .enable  (ecs_stage2),
    .scan_en (scan_en),
    .gclk    (ecs_track_clk)
  );

  pt_clock_gate u_rdr_track_gate (
    .clk     (unit_clk),
    .enable  (rdr_res_valid),
    .scan_en (scan_en),
    .gclk    (rdr_track_clk)
  );

  always_ff @(posedge ecs_track_clk or negedge rst_n) begin
    if (!rst_n) begin
      ecs_track <= '0;
    end else if (ecs_track_next > 23'sd524287) begin
      ecs_track <= 20'sd524287;
    end else if (ecs_track_next < -23'sd524288) begin
      ecs_track <= -20'sd524288;
    end else begin
      ecs_track <= ecs_track_next[19:0];
    end
  end

  always_ff @(posedge rdr_track_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdr_track <= '0;
    end else if (rdr_track_next > 23'sd524287) begin
      rdr_track <= 20'sd524287;
    end else if (rdr_track_next < -23'sd524288) begin
      rdr_track <= -20'sd524288;
    end else begin
      rdr_track <= rdr_track_next[19:0];
    end
  end

  logic ecs_stage3_clk;

  // bit 1 of r times its low seven bits is always zero and is not stored
  assign square_low_now = signed'(ecs_res) * signed'({1'b0, ecs_res[6:0]});

  pt_clock_gate u_ecs_stage3_gate (
    .clk     (unit_clk),
    .enable  (ecs_stage2),
    .scan_en (scan_en),
    .gclk    (ecs_stage3_clk)
  );

  always_ff @(posedge ecs_stage3_clk) begin
    square_low <= {square_low_now[20:2], square_low_now[0]};
    square_high <= signed'(ecs_res) * signed'(ecs_res[12:7]);
    exc_limit <= 28'((32'(gain_low) + {gain_high, 4'd0}) >> 4);
  end

  // stage 4: square and excursion flag
  logic [24:0] square_now;
  logic [23:0] square_stored;
  logic [24:0] square;
  logic        exc_flag;
  logic        exc_seen;
  logic        ecs_stage4_clk;
  logic        exc_clk;

  assign square_now = 25'(26'(signed'({square_low[19:1], 1'b0, square_low[0]})) + 26'({square_high, 7'd0}));
  assign exc_flag = ecs_stage3 & ecs_enabled & ({3'd0, square_now} > exc_limit);

  pt_clock_gate u_ecs_stage4_gate (
    .clk     (unit_clk),
    .enable  (ecs_stage3),
    .scan_en (scan_en),
    .gclk    (ecs_stage4_clk)
  );

  always_ff @(posedge ecs_stage4_clk) begin
    square_stored <= {square_now[24:2], square_now[0]};
  end

  // squares are 0 or 1 modulo 4, and bit 1 is not stored
  assign square = {square_stored[23:1], 1'b0, square_stored[0]};
  assign exc_square = square[24] ? 24'hffffff : square[23:0];

  pt_clock_gate u_exc_gate (
    .clk     (unit_clk),
    .enable  (ecs_stage3 | exc_boundary | exc_valid),
    .scan_en (scan_en),
    .gclk    (exc_clk)
  );

  always_ff @(posedge exc_clk or negedge rst_n) begin
    if (!rst_n) begin
      exc_seen <= 1'b0;
      exc_valid <= 1'b0;
    end else begin
      exc_valid <= exc_flag & !(exc_seen & !exc_boundary) & exc_rec_en;
      exc_seen <= exc_flag | (exc_seen & !exc_boundary);
    end
  end

  // stage 5: wedge sum of squares
  logic [31:0] square_sum;
  logic        square_clk;

  pt_clock_gate u_square_gate (
    .clk     (unit_clk),
    .enable  ((ecs_stage4 & ecs_counted_2) | square_boundary),
    .scan_en (scan_en),
    .gclk    (square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_sum <= '0;
    end else begin
      square_sum <= (square_boundary ? 32'd0 : square_sum) + ((ecs_stage4 & ecs_counted_2) ? 32'(square) : 32'd0);
    end
  end

  // word update, one field a cycle: ECS baseline, reader baseline, mean square
  logic               update_start;
  logic [1:0]         update_field;
  logic signed [32:0] update_input;
  logic [3:0]         update_stage;
  logic [1:0]         field_2;
  logic [1:0]         field_3;
  logic [1:0]         field_4;
  logic [1:0]         field_5;
  logic signed [32:0] mean_floor;
  logic               mean_up;
  logic signed [24:0] mean;
  logic signed [25:0] delta;
  logic signed [25:0] delta_floor;
  logic               delta_up;
  logic signed [33:0] mean_now;
  logic signed [24:0] old_field;
  logic signed [26:0] field_now;
  logic [23:0]        field_result;

  always_comb begin
    update_start = 1'b1;
    update_field = 2'd2;
    update_input = signed'({1'b0, square_sum});
    if (sum_boundary) begin
      update_field = 2'd0;
      update_input = 33'(signed'({ecs_sum, 8'd0}));
    end else if (phase == PhaseReaderUpdate) begin
      update_field = 2'd1;
      update_input = 33'(signed'({rdr_sum_closed, 10'd0}));
    end else if (!square_boundary) begin
      update_start = 1'b0;
    end
  end

  always_comb begin
    case (field_3)
      2'd0: old_field = 25'(base_ecs);
      2'd1: old_field = 25'(base_rdr);
      default: old_field = signed'({1'b0, base_square});
    endcase
    if (!word_valid) begin
      old_field = 25'sd0;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_stage <= '0;
    end else begin
      update_stage <= {update_stage[2:0], update_start};
    end
  end

  logic update1_clk;
  logic update2_clk;
  logic update3_clk;
  logic update4_clk;

  pt_clock_gate u_update1_gate (
    .clk     (unit_clk),
    .enable  (update_start),
    .scan_en (scan_en),
    .gclk    (update1_clk)
  );

  pt_clock_gate u_update2_gate (
    .clk     (unit_clk),
    .enable  (update_stage[0]),
    .scan_en (scan_en),
    .gclk    (update2_clk)
  );

  pt_clock_gate u_update3_gate (
    .clk     (unit_clk),
    .enable  (update_stage[1]),
    .scan_en (scan_en),
    .gclk    (update3_clk)
  );

  pt_clock_gate u_update4_gate (
    .clk     (unit_clk),
    .enable  (update_stage[2]),
    .scan_en (scan_en),
    .gclk    (update4_clk)
  );

  // wedge mean, shifted by L
  always_ff @(posedge update1_clk) begin
    field_2 <= update_field;
    mean_floor <= update_input >>> wedge_log2;
    mean_up <= round_up(update_input, {1'b0, wedge_log2});
  end

  // saturate to the field
  assign mean_now = 34'(mean_floor) + 34'(mean_up);

  always_ff @(posedge update2_clk) begin
    field_3 <= field_2;
    if (field_2 == 2'd2) begin
      mean <= (mean_now > 34'sd16777215) ? 25'sd16777215 : mean_now[24:0];
    end else if (mean_now > 34'sd524287) begin
      mean <= 25'sd524287;
    end else if (mean_now < -34'sd524288) begin
      mean <= -25'sd524288;
    end else begin
      mean <= mean_now[24:0];
    end
  end

  // step toward the wedge value; an invalid word takes it whole
  always_ff @(posedge update3_clk) begin
    field_4 <= field_3;
    delta <= 26'(mean) - 26'(old_field);
  end

  logic [3:0] update_shift;

  assign update_shift = word_valid ? base_shift : 4'd0;

  always_ff @(posedge update4_clk) begin
    field_5 <= field_4;
    delta_floor <= delta >>> update_shift;
    delta_up <= round_up(33'(delta), update_shift);
  end

  logic signed [24:0] old_result;

  always_comb begin
    case (field_5)
      2'd0: old_result = 25'(base_ecs);
      2'd1: old_result = 25'(base_rdr);
      default: old_result = signed'({1'b0, base_square});
    endcase
    if (!word_valid) begin
      old_result = 25'sd0;
    end
    field_now = 27'(old_result) + 27'(delta_floor) + 27'(delta_up);
    if (field_5 == 2'd2) begin
      if (field_now < 27'sd0) begin
        field_result = 24'd0;
      end else if (field_now > 27'sd16777215) begin
        field_result = 24'hffffff;
      end else begin
        field_result = field_now[23:0];
      end
    end else if (field_now > 27'sd524287) begin
      field_result = 24'h07ffff;
    end else if (field_now < -27'sd524288) begin
      field_result = 24'h080000;
    end else begin
      field_result = field_now[23:0];
    end
  end

  // new word
  for (genvar f = 0; f < 3; f++) begin : g_field
    logic field_clk;

    pt_clock_gate u_field_gate (
      .clk     (unit_clk),
      .enable  (update_stage[3] & (field_5 == f)),
      .scan_en (scan_en),
      .gclk    (field_clk)
    );

    if (f == 2) begin : g_square
      logic [23:0] value;

      always_ff @(posedge field_clk) begin
        value <= field_result;
      end

      assign base_wdata[63:40] = value;
    end else begin : g_base
      logic [19:0] value;

      always_ff @(posedge field_clk) begin
        value <= field_result[19:0];
      end

      assign base_wdata[f*20 +: 20] = value;
    end
  end

  // unit clock enable, a superset of every gate enable below it and of every change of a stage register
  assign unit_busy = ecs_accept | rdr_accept | wedge_start | word_load | clear_reader | exc_valid
                     | ecs_stage1 | ecs_stage2 | ecs_stage3 | ecs_stage4 | rdr_stage1 | rdr_res_valid
                     | sum_boundary | square_boundary | exc_boundary | update_start | (update_stage != 4'd0)
                     | (phase == PhaseSquares - 7'd1);

  // memory schedule
  assign base_write = (phase == PhaseWrite) & close_valid & !close_foreign & reader_complete;
  assign base_read = (phase == PhaseRead) & !wedge_foreign;
  assign base_address = base_write ? close_index : wedge_index;

endmodule
