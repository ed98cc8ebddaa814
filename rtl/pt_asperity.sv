module pt_asperity #(
  parameter int NUM_TEMPLATES = 2,
  parameter int WEDGE_BITS = 9
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       mag_valid,
  input  logic [NUM_TEMPLATES*8-1:0] mag,
  input  logic [NUM_TEMPLATES-1:0]   template_en,
  input  logic [7:0]                 peak_gain,
  input  logic [7:0]                 peak_margin,
  input  logic [3:0]                 peak_shift,
  input  logic                       asp_rec_en,
  input  logic                       asp_cfg_write,
  input  logic                       rdr_res_valid,
  input  logic [7:0]                 rdr_number,
  input  logic [WEDGE_BITS-1:0]      rdr_index,
  input  logic [3:0]                 rdr_revolution,
  input  logic                       rdr_enabled,
  input  logic [6:0]                 phase,
  input  logic                       word_valid,
  input  logic                       reader_complete,
  input  logic                       close_valid,
  input  logic                       close_foreign,
  input  logic [WEDGE_BITS-1:0]      close_index,
  input  logic [WEDGE_BITS-1:0]      wedge_index,
  input  logic                       wedge_foreign,
  input  logic [NUM_TEMPLATES*8-1:0] peak_data,
  output logic                       asp_valid,
  output logic [NUM_TEMPLATES-1:0]   asp_mask,
  output logic [7:0]                 asp_number,
  output logic [WEDGE_BITS-1:0]      asp_index,
  output logic [3:0]                 asp_revolution,
  output logic                       peak_write,
  output logic                       peak_read,
  output logic [WEDGE_BITS-1:0]      peak_address,
  output logic [31:0]                peak_wdata
);

  // schedule, as the phase in the cycle before edge T+n
  localparam logic [6:0] PhaseBoundary = 7'd13;
  localparam logic [6:0] PhaseStep = 7'd14;
  localparam logic [6:0] PhaseResult = 7'd15;
  localparam logic [6:0] PhaseWrite = 7'd16;
  localparam logic [6:0] PhaseRead = 7'd23;
  localparam logic [6:0] PhaseLoad = 7'd26;
  localparam logic [6:0] PhaseProduct = 7'd27;

  // unit clock
  logic unit_busy;
  logic unit_clk;

  pt_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_busy),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // sample context, moved on before the next sample arrives
  logic [5:0] context_delay;
  logic       context_enabled;
  logic       context_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_delay <= '0;
    end else begin
      context_delay <= {context_delay[4:0], rdr_res_valid};
    end
  end

  pt_clock_gate u_context_gate (
    .clk     (unit_clk),
    .enable  (context_delay[5]),
    .scan_en (scan_en),
    .gclk    (context_clk)
  );

  always_ff @(posedge context_clk) begin
    asp_number <= rdr_number;
    asp_index <= rdr_index;
    asp_revolution <= rdr_revolution;
    context_enabled <= rdr_enabled;
  end

  // peak word in use and thresholds
  logic [NUM_TEMPLATES*8-1:0] peak_word;
  logic [15:0]                product [NUM_TEMPLATES];
  logic [8:0]                 threshold [NUM_TEMPLATES];
  logic                       product_load;
  logic                       threshold_load;
  logic                       word_clk;
  logic                       product_clk;
  logic                       threshold_clk;

  assign product_load = (phase == PhaseProduct) | asp_cfg_write;

  pt_clock_gate u_word_gate (
    .clk     (unit_clk),
    .enable  (phase == PhaseLoad),
    .scan_en (scan_en),
    .gclk    (word_clk)
  );

  always_ff @(posedge word_clk) begin
    peak_word <= peak_data;
  end

  pt_clock_gate u_product_gate (
    .clk     (unit_clk),
    .enable  (product_load),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  pt_clock_gate u_threshold_gate (
    .clk     (unit_clk),
    .enable  (threshold_load),
    .scan_en (scan_en),
    .gclk    (threshold_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_load <= 1'b0;
    end else begin
      threshold_load <= product_load;
    end
  end

  for (genvar t = 0; t < NUM_TEMPLATES; t++) begin : g_threshold
    logic [12:0] scaled;

    assign scaled = 13'((17'(product[t]) + 17'd8 + {5'd0, peak_margin, 4'd0}) >> 4);

    always_ff @(posedge product_clk or negedge rst_n) begin
      if (!rst_n) begin
        product[t] <= '0;
      end else begin
        product[t] <= peak_word[t*8 +: 8] * peak_gain;
      end
    end

    always_ff @(posedge threshold_clk or negedge rst_n) begin
      if (!rst_n) begin
        threshold[t] <= '0;
      end else begin
        threshold[t] <= (scaled[12:9] != 4'd0) ? 9'd511 : scaled[8:0];
      end
    end
  end

  // flags and wedge peaks
  logic [NUM_TEMPLATES-1:0] flag_now;
  logic [NUM_TEMPLATES-1:0] flagged;
  logic [7:0]               peak [NUM_TEMPLATES];
  logic       flag_stage;
  logic       boundary;
  logic       flag_clk;
  logic       peak_clk;

  assign boundary = (phase == PhaseBoundary);

  for (genvar t = 0; t < NUM_TEMPLATES; t++) begin : g_flag
    assign flag_now[t] = template_en[t] & context_enabled & ({1'b0, mag[t*8 +: 8]} > threshold[t]);
  end

  pt_clock_gate u_flag_gate (
    .clk     (unit_clk),
    .enable  (mag_valid),
    .scan_en (scan_en),
    .gclk    (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      asp_mask <= '0;
    end else begin
      asp_mask <= flag_now;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_stage <= 1'b0;
      asp_valid <= 1'b0;
    end else begin
      flag_stage <= mag_valid;
      asp_valid <= flag_stage & (asp_mask != '0) & asp_rec_en;
    end
  end

  pt_clock_gate u_peak_gate (
    .clk     (unit_clk),
    .enable  (mag_valid | boundary),
    .scan_en (scan_en),
    .gclk    (peak_clk)
  );

  for (genvar t = 0; t < NUM_TEMPLATES; t++) begin : g_peak
    logic [7:0] level;
    logic [7:0] held;

    assign level = mag_valid ? mag[t*8 +: 8] : 8'd0;
    assign held = boundary ? 8'd0 : peak[t];

    always_ff @(posedge peak_clk or negedge rst_n) begin
      if (!rst_n) begin
        peak[t] <= '0;
        flagged[t] <= 1'b0;
      end else begin
        peak[t] <= (level > held) ? level : held;
        flagged[t] <= (flagged[t] & !boundary) | (mag_valid & flag_now[t]);
      end
    end
  end

  // peak update of the closing wedge
  logic [NUM_TEMPLATES-1:0] keep;
  logic                     update_valid;
  logic       step_clk;
  logic       difference_clk;
  logic       result_clk;

  pt_clock_gate u_difference_gate (
    .clk     (unit_clk),
    .enable  (boundary),
    .scan_en (scan_en),
    .gclk    (difference_clk)
  );

  pt_clock_gate u_step_gate (
    .clk     (unit_clk),
    .enable  (phase == PhaseStep),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  pt_clock_gate u_result_gate (
    .clk     (unit_clk),
    .enable  (phase == PhaseResult),
    .scan_en (scan_en),
    .gclk    (result_clk)
  );

  // a template keeps its stored peak only when that word is valid
  always_ff @(posedge difference_clk) begin
    keep <= flagged & {NUM_TEMPLATES{word_valid}};
    update_valid <= word_valid;
  end

  for (genvar t = 0; t < NUM_TEMPLATES; t++) begin : g_update
    logic signed [8:0]  difference;
    logic signed [8:0]  step;
    logic               step_up;
    logic [7:0]         base;
    logic [3:0]         shift;
    logic [8:0]         half;
    logic signed [10:0] sum;
    logic [7:0]         result;

    // an invalid word takes the wedge peak whole. Shifts past 9 give the same zero step.
    assign base = update_valid ? peak_word[t*8 +: 8] : 8'd0;
    assign shift = !update_valid ? 4'd0 : (peak_shift > 4'd9) ? 4'd9 : peak_shift;
    assign half = 9'((10'd1 << shift) >> 1);
    assign sum = 11'(signed'({3'd0, base})) + 11'(step) + 11'(step_up);

    always_ff @(posedge difference_clk) begin
      difference <= signed'({1'b0, peak[t]}) - signed'({1'b0, (word_valid ? peak_word[t*8 +: 8] : 8'd0)});
    end

    always_ff @(posedge step_clk) begin
      step <= difference >>> shift;
      step_up <= ((difference & half) != 9'd0) & (!difference[8] | ((difference & (half - 9'd1)) != 9'd0));
    end

    always_ff @(posedge result_clk) begin
      if (!template_en[t]) begin
        result <= 8'd0;
      end else if (keep[t]) begin
        result <= peak_word[t*8 +: 8];
      end else if (sum < 11'sd0) begin
        result <= 8'd0;
      end else if (sum > 11'sd255) begin
        result <= 8'd255;
      end else begin
        result <= sum[7:0];
      end
    end

    assign peak_wdata[t*8 +: 8] = result;
  end

  // fields of absent templates
  for (genvar t = NUM_TEMPLATES; t < 4; t++) begin : g_absent
    assign peak_wdata[t*8 +: 8] = 8'd0;
  end

  // unit clock enable, a superset of every gate enable below it and of every change of a flag register
  assign unit_busy = context_delay[5] | mag_valid | flag_stage | asp_valid | product_load | threshold_load
                     | boundary | (phase == PhaseStep) | (phase == PhaseResult) | (phase == PhaseLoad);

  // memory schedule
  assign peak_write = (phase == PhaseWrite) & close_valid & !close_foreign & reader_complete;
  assign peak_read = (phase == PhaseRead) & !wedge_foreign;
  assign peak_address = peak_write ? close_index : wedge_index;

endmodule
