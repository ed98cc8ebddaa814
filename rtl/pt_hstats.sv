module pt_hstats (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  input  logic [127:0] energy,
  input  logic [127:0] mean_word,
  input  logic [127:0] var_word,
  input  logic         words_valid,
  input  logic         armed,
  input  logic         enable,
  input  logic [7:0]   harm_en,
  input  logic [7:0]   k2,
  input  logic [15:0]  var_floor,
  input  logic [3:0]   stats_shift,
  output logic         done,
  output logic [127:0] new_mean,
  output logic [127:0] new_var,
  output logic [7:0]   crossing,
  output logic [7:0]   contact_mask,
  output logic [15:0]  contact_energy
);

  // slot steps
  // Slot j enters the pipeline at step j and leaves it at step j + 3. Step 0 is the start cycle.
  logic [3:0] step;
  logic       running;
  logic [2:0] last_slot;
  logic       unit_clk;

  assign running = start | ((step != 4'd0) & (step <= 4'd9));
  assign last_slot = 3'(step - 4'd3);

  // unit clock
  pt_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (start | (step != 4'd0) | done),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      done <= 1'b0;
    end else begin
      if (start) begin
        step <= 4'd1;
      end else if (step == 4'd10) begin
        step <= 4'd0;
      end else if (step != 4'd0) begin
        step <= step + 4'd1;
      end
      done <= (step == 4'd10);
    end
  end

  logic pipeline_clk;

  pt_clock_gate u_pipeline_gate (
    .clk     (unit_clk),
    .enable  (running),
    .scan_en (scan_en),
    .gclk    (pipeline_clk)
  );

  // rounding constant of the update shift
  logic [15:0] half;

  assign half = 16'((17'd1 << stats_shift) >> 1);

  // select and difference
  logic [15:0] select_energy;
  logic [15:0] select_mean;
  logic [15:0] select_var;
  logic        qualified;
  logic        valid_words;
  logic signed [16:0] difference;
  logic [15:0] energy_1;
  logic [15:0] mean_1;
  logic [15:0] var_1;
  logic [15:0] floor_1;

  assign select_energy = energy[step[2:0]*16 +: 16];
  assign select_mean = mean_word[step[2:0]*16 +: 16];
  assign select_var = var_word[step[2:0]*16 +: 16];

  // squares, threshold and rounded mean step
  // The square carries the rounding constant of rshr(d^2, 8), so the threshold carries 8 more
  // to keep d^2 > k2 * vf * 16 exact.
  logic [32:0] square_2;
  logic [23:0] threshold_2;
  logic signed [17:0] mean_step_2;
  logic        positive_2;
  logic        negative_2;
  logic [15:0] energy_2;
  logic [15:0] mean_2;
  logic [15:0] var_2;

  // crossing and updates
  // The new mean lies between m and E, so it needs no saturation.
  logic        crossed;
  logic        var_negative;
  logic [24:0] square_rounded;
  logic signed [25:0] var_step;
  logic [15:0] mean_next;
  logic        crossed_3;
  logic        var_negative_3;
  logic signed [25:0] var_step_3;
  logic [15:0] energy_3;
  logic [15:0] mean_3;
  logic [15:0] var_3;

  assign crossed = qualified & positive_2 & (square_2 > {5'd0, threshold_2, 4'd0});
  assign square_rounded = square_2[32:8];
  assign var_negative = (square_rounded < {9'd0, var_2});
  assign var_step = 26'(square_rounded) - 26'(var_2) + (var_negative ? ~26'(half) : 26'(half));
  assign mean_next = 16'(18'(mean_2) + 18'(mean_step_2 >>> stats_shift) + 18'(negative_2));

  always_ff @(posedge pipeline_clk or negedge rst_n) begin
    if (!rst_n) begin
      qualified <= 1'b0;
      valid_words <= 1'b0;
      difference <= '0;
      energy_1 <= '0;
      mean_1 <= '0;
      var_1 <= '0;
      floor_1 <= '0;
      square_2 <= '0;
      threshold_2 <= '0;
      mean_step_2 <= '0;
      positive_2 <= 1'b0;
      negative_2 <= 1'b0;
      energy_2 <= '0;
      mean_2 <= '0;
      var_2 <= '0;
      crossed_3 <= 1'b0;
      var_negative_3 <= 1'b0;
      var_step_3 <= '0;
      energy_3 <= '0;
      mean_3 <= '0;
      var_3 <= '0;
    end else begin
      if (start) begin
        qualified <= words_valid & armed & enable;
        valid_words <= words_valid;
      end
      difference <= 17'(select_energy) - 17'(select_mean);
      energy_1 <= select_energy;
      mean_1 <= select_mean;
      var_1 <= select_var;
      floor_1 <= (select_var > var_floor) ? select_var : var_floor;

      square_2 <= 33'(difference) * 33'(difference) + 33'd128;
      threshold_2 <= 24'(k2) * 24'(floor_1) + 24'd8;
      mean_step_2 <= 18'(difference) + (difference[16] ? ~18'(half) : 18'(half));
      positive_2 <= !difference[16] & (difference != 17'sd0);
      negative_2 <= difference[16];
      energy_2 <= energy_1;
      mean_2 <= mean_1;
      var_2 <= var_1;

      crossed_3 <= crossed;
      var_negative_3 <= var_negative;
      var_step_3 <= var_step;
      energy_3 <= energy_2;
      var_3 <= var_2;
      if (!valid_words) begin
        mean_3 <= energy_2;
      end else if (crossed) begin
        mean_3 <= mean_2;
      end else begin
        mean_3 <= mean_next;
      end
    end
  end

  // variance update, saturated above
  logic [25:0] var_sum;
  logic [15:0] var_next;

  assign var_sum = 26'(var_3) + 26'(var_step_3 >>> stats_shift) + 26'(var_negative_3);
  assign var_next = (var_sum[25:16] != 10'd0) ? 16'hffff : var_sum[15:0];

  // slot results
  for (genvar j = 0; j < 8; j++) begin : g_slot
    logic        slot_clk;
    logic [15:0] mean_value;
    logic [15:0] var_value;
    logic        crossing_value;
    logic        mask_value;

    pt_clock_gate u_slot_gate (
      .clk     (unit_clk),
      .enable  ((step >= 4'd3) & (last_slot == j)),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        mean_value <= '0;
        var_value <= '0;
        crossing_value <= 1'b0;
        mask_value <= 1'b0;
      end else begin
        mean_value <= mean_3;
        if (!valid_words) begin
          var_value <= '0;
        end else if (crossed_3) begin
          var_value <= var_3;
        end else begin
          var_value <= var_next;
        end
        crossing_value <= crossed_3;
        mask_value <= crossed_3 & harm_en[j];
      end
    end

    assign new_mean[j*16 +: 16] = mean_value;
    assign new_var[j*16 +: 16] = var_value;
    assign crossing[j] = crossing_value;
    assign contact_mask[j] = mask_value;
  end

  // contact energy, lowest flagged slot
  logic       flag_first;
  logic       energy_clk;
  logic [7:0] lower_slots;

  assign lower_slots = (8'd1 << last_slot) - 8'd1;
  assign flag_first = crossed_3 & harm_en[last_slot] & ((contact_mask & lower_slots) == 8'd0);

  pt_clock_gate u_energy_gate (
    .clk     (unit_clk),
    .enable  (start | ((step >= 4'd3) & flag_first)),
    .scan_en (scan_en),
    .gclk    (energy_clk)
  );

  always_ff @(posedge energy_clk or negedge rst_n) begin
    if (!rst_n) begin
      contact_energy <= '0;
    end else begin
      contact_energy <= start ? 16'd0 : energy_3;
    end
  end

endmodule
