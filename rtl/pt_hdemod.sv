module pt_hdemod (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         clear,
  input  logic         res_valid,
  input  logic [12:0]  res_data,
  input  logic         wedge_close,
  input  logic [2:0]   wedge_log2,
  input  logic [23:0]  nco_ftw,
  input  logic [47:0]  harm_num,
  input  logic [3:0]   energy_shift,
  output logic         energy_valid,
  output logic [127:0] energy,
  output logic         energy_complete
);

  // 1023 * sin(2 * pi * (i + 0.5) / 1024), rounded
  localparam logic [9:0] QUARTER_WAVE [256] = '{
    10'd3, 10'd9, 10'd16, 10'd22, 10'd28, 10'd35, 10'd41, 10'd47,
    10'd53, 10'd60, 10'd66, 10'd72, 10'd78, 10'd85, 10'd91, 10'd97,
    10'd103, 10'd110, 10'd116, 10'd122, 10'd128, 10'd135, 10'd141, 10'd147,
    10'd153, 10'd159, 10'd166, 10'd172, 10'd178, 10'd184, 10'd190, 10'd196,
    10'd203, 10'd209, 10'd215, 10'd221, 10'd227, 10'd233, 10'd239, 10'd246,
    10'd252, 10'd258, 10'd264, 10'd270, 10'd276, 10'd282, 10'd288, 10'd294,
    10'd300, 10'd306, 10'd312, 10'd318, 10'd324, 10'd330, 10'd336, 10'd342,
    10'd348, 10'd353, 10'd359, 10'd365, 10'd371, 10'd377, 10'd383, 10'd389,
    10'd394, 10'd400, 10'd406, 10'd412, 10'd417, 10'd423, 10'd429, 10'd435,
    10'd440, 10'd446, 10'd452, 10'd457, 10'd463, 10'd468, 10'd474, 10'd479,
    10'd485, 10'd491, 10'd496, 10'd502, 10'd507, 10'd512, 10'd518, 10'd523,
    10'd529, 10'd534, 10'd539, 10'd545, 10'd550, 10'd555, 10'd560, 10'd566,
    10'd571, 10'd576, 10'd581, 10'd586, 10'd592, 10'd597, 10'd602, 10'd607,
    10'd612, 10'd617, 10'd622, 10'd627, 10'd632, 10'd637, 10'd642, 10'd647,
    10'd651, 10'd656, 10'd661, 10'd666, 10'd671, 10'd675, 10'd680, 10'd685,
    10'd689, 10'd694, 10'd699, 10'd703, 10'd708, 10'd712, 10'd717, 10'd721,
    10'd726, 10'd730, 10'd734, 10'd739, 10'd743, 10'd747, 10'd752, 10'd756,
    10'd760, 10'd764, 10'd768, 10'd773, 10'd777, 10'd781, 10'd785, 10'd789,
    10'd793, 10'd797, 10'd801, 10'd805, 10'd808, 10'd812, 10'd816, 10'd820,
    10'd824, 10'd827, 10'd831, 10'd835, 10'd838, 10'd842, 10'd845, 10'd849,
    10'd852, 10'd856, 10'd859, 10'd863, 10'd866, 10'd869, 10'd873, 10'd876,
    10'd879, 10'd882, 10'd885, 10'd889, 10'd892, 10'd895, 10'd898, 10'd901,
    10'd904, 10'd907, 10'd909, 10'd912, 10'd915, 10'd918, 10'd921, 10'd923,
    10'd926, 10'd929, 10'd931, 10'd934, 10'd937, 10'd939, 10'd941, 10'd944,
    10'd946, 10'd949, 10'd951, 10'd953, 10'd956, 10'd958, 10'd960, 10'd962,
    10'd964, 10'd966, 10'd968, 10'd970, 10'd972, 10'd974, 10'd976, 10'd978,
    10'd980, 10'd982, 10'd983, 10'd985, 10'd987, 10'd988, 10'd990, 10'd992,
    10'd993, 10'd995, 10'd996, 10'd997, 10'd999, 10'd1000, 10'd1001, 10'd1003,
    10'd1004, 10'd1005, 10'd1006, 10'd1007, 10'd1008, 10'd1010, 10'd1011, 10'd1011,
    10'd1012, 10'd1013, 10'd1014, 10'd1015, 10'd1016, 10'd1016, 10'd1017, 10'd1018,
    10'd1018, 10'd1019, 10'd1019, 10'd1020, 10'd1020, 10'd1021, 10'd1021, 10'd1022,
    10'd1022, 10'd1022, 10'd1022, 10'd1023, 10'd1023, 10'd1023, 10'd1023, 10'd1023
  };

  // wedge tracking
  logic       accept;
  logic       clear_last;
  logic       wedge_open;
  logic       wedge_intact;
  logic       wedge_parity;
  logic [7:0] sample_count;
  logic       open_next;
  logic       parity_next;
  logic [7:0] count_base;
  logic       count_full;
  logic       integrate;
  logic       closing_complete;

  // samples captured in the two edges before a clear arrive after it and are dropped, so the phase
  // restarts with the first sample captured at or after the clear
  assign accept = res_valid & enable & !clear & !clear_last;
  assign open_next = wedge_close | (wedge_open & !clear);
  assign parity_next = wedge_parity ^ wedge_close;
  assign count_base = wedge_close ? 8'd0 : sample_count;
  assign count_full = (count_base >> wedge_log2) != 8'd0;
  assign integrate = accept & open_next & !count_full;
  assign closing_complete = wedge_close & wedge_open & !clear & wedge_intact & ((sample_count >> wedge_log2) != 8'd0);

  // unit clock
  logic unit_busy;
  logic unit_clk;

  pt_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_busy),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  logic wedge_clk;

  pt_clock_gate u_wedge_gate (
    .clk     (unit_clk),
    .enable  (wedge_close | clear | clear_last | integrate | (wedge_intact & !enable)),
    .scan_en (scan_en),
    .gclk    (wedge_clk)
  );

  always_ff @(posedge wedge_clk or negedge rst_n) begin
    if (!rst_n) begin
      wedge_open <= 1'b0;
      wedge_intact <= 1'b0;
      wedge_parity <= 1'b0;
      sample_count <= '0;
      clear_last <= 1'b0;
    end else begin
      clear_last <= clear;
      wedge_open <= open_next;
      wedge_intact <= wedge_close ? enable : (wedge_intact & enable);
      wedge_parity <= parity_next;
      sample_count <= count_base + {7'd0, integrate};
    end
  end

  // sample capture
  logic        sample_clk;
  logic [12:0] sample;
  logic        sample_integrate;
  logic        sample_first;
  logic        sample_parity;

  pt_clock_gate u_sample_gate (
    .clk     (unit_clk),
    .enable  (accept),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample <= '0;
      sample_integrate <= 1'b0;
      sample_first <= 1'b0;
      sample_parity <= 1'b0;
    end else begin
      sample <= res_data;
      sample_integrate <= integrate;
      sample_first <= (count_base == 8'd0);
      sample_parity <= parity_next;
    end
  end

  // sequencing
  // The slot counter steps in every cycle with work in flight, and every stage takes its slot from
  // it at a fixed offset, so the integrator and the wedge-end drain always agree on the slot.
  // A clear drops the sample in flight, so the phase of the next sample starts from zero.
  logic       control_clk;
  logic       control_busy;
  logic [2:0] slot;
  logic       sequence_run;
  logic [2:0] sequence_count;
  logic       sequence_last;
  logic       slot_active;
  logic       angle_valid;
  logic       wave_valid;
  logic       product_valid;
  logic [3:0] close_step;

  assign sequence_last = sequence_run & (sequence_count == 3'd7);
  assign slot_active = sequence_run & sample_integrate;
  assign control_busy = accept | sequence_run | angle_valid | wave_valid | product_valid | wedge_close | (close_step != 4'd0) | energy_valid;
  assign unit_busy = control_busy | clear | clear_last | (wedge_intact & !enable);

  pt_clock_gate u_control_gate (
    .clk     (unit_clk),
    .enable  (control_busy),
    .scan_en (scan_en),
    .gclk    (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      sequence_run <= 1'b0;
      sequence_count <= '0;
      angle_valid <= 1'b0;
      wave_valid <= 1'b0;
      product_valid <= 1'b0;
      close_step <= '0;
      energy_complete <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      slot <= slot + 3'd1;

      if (accept) begin
        sequence_run <= 1'b1;
      end else if (clear | sequence_last) begin
        sequence_run <= 1'b0;
      end
      if (accept) begin
        sequence_count <= '0;
      end else if (sequence_run) begin
        sequence_count <= sequence_count + 3'd1;
      end
      angle_valid <= slot_active;
      wave_valid <= angle_valid;
      product_valid <= wave_valid;

      if (wedge_close) begin
        close_step <= 4'd1;
      end else if (close_step == 4'd14) begin
        close_step <= 4'd0;
      end else if (close_step != 4'd0) begin
        close_step <= close_step + 4'd1;
      end
      if (wedge_close) begin
        energy_complete <= closing_complete;
      end
      energy_valid <= (close_step == 4'd14);
    end
  end

  // nco phase
  logic        phase_clk;
  logic [23:0] phase;

  pt_clock_gate u_phase_gate (
    .clk     (unit_clk),
    .enable  (sequence_last | clear),
    .scan_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (clear) begin
      phase <= '0;
    end else begin
      phase <= phase + nco_ftw;
    end
  end

  // mixer sample, rounded to s(12,10)
  logic        mix_clk;
  logic [13:0] sample_sum;
  logic [12:0] sample_half;
  logic signed [11:0] mix_sample;

  assign sample_sum = {sample[12], sample} + {13'd0, !sample[12]};
  assign sample_half = 13'(sample_sum >> 1);

  pt_clock_gate u_mix_gate (
    .clk     (unit_clk),
    .enable  (slot_active & (sequence_count == 3'd1)),
    .scan_en (scan_en),
    .gclk    (mix_clk)
  );

  always_ff @(posedge mix_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_sample <= '0;
    end else begin
      mix_sample <= (sample_half[12:11] == 2'b01) ? 12'sh7ff : sample_half[11:0];
    end
  end

  // harmonic angle
  logic       angle_clk;
  logic [5:0] harmonic;
  logic [9:0] angle;
  logic       angle_first;
  logic       angle_parity;

  assign harmonic = slot_active ? harm_num[slot*6 +: 6] : 6'd0;

  pt_clock_gate u_angle_gate (
    .clk     (unit_clk),
    .enable  (slot_active),
    .scan_en (scan_en),
    .gclk    (angle_clk)
  );

  always_ff @(posedge angle_clk or negedge rst_n) begin
    if (!rst_n) begin
      angle <= '0;
      angle_first <= 1'b0;
      angle_parity <= 1'b0;
    end else begin
      angle <= 10'((24'(harmonic) * phase) >> 14);
      angle_first <= sample_first;
      angle_parity <= sample_parity;
    end
  end

  // sine and cosine
  logic       wave_clk;
  logic [7:0] sine_index;
  logic [7:0] cosine_index;
  logic signed [10:0] sine_level;
  logic signed [10:0] cosine_level;
  logic       sine_negative;
  logic       cosine_negative;
  logic signed [10:0] sine;
  logic signed [10:0] cosine;
  logic       wave_first;
  logic       wave_parity;

  assign sine_index = angle[8] ? ~angle[7:0] : angle[7:0];
  assign cosine_index = angle[8] ? angle[7:0] : ~angle[7:0];
  assign sine_level = {1'b0, QUARTER_WAVE[sine_index]};
  assign cosine_level = {1'b0, QUARTER_WAVE[cosine_index]};
  assign sine_negative = angle[9];
  assign cosine_negative = angle[9] ^ angle[8];

  pt_clock_gate u_wave_gate (
    .clk     (unit_clk),
    .enable  (angle_valid),
    .scan_en (scan_en),
    .gclk    (wave_clk)
  );

  always_ff @(posedge wave_clk or negedge rst_n) begin
    if (!rst_n) begin
      sine <= '0;
      cosine <= '0;
      wave_first <= 1'b0;
      wave_parity <= 1'b0;
    end else begin
      sine <= sine_negative ? -sine_level : sine_level;
      cosine <= cosine_negative ? -cosine_level : cosine_level;
      wave_first <= angle_first;
      wave_parity <= angle_parity;
    end
  end

  // mixer products
  logic        product_clk;
  logic signed [21:0] product_in_phase;
  logic signed [21:0] product_quadrature;
  logic        product_first;
  logic        product_parity;

  pt_clock_gate u_product_gate (
    .clk     (unit_clk),
    .enable  (wave_valid),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_in_phase <= '0;
      product_quadrature <= '0;
      product_first <= 1'b0;
      product_parity <= 1'b0;
    end else begin
      product_in_phase <= 22'(mix_sample) * 22'(cosine);
      product_quadrature <= 22'(mix_sample) * 22'(sine);
      product_first <= wave_first;
      product_parity <= wave_parity;
    end
  end

  // integrators
  logic [2:0]  integrate_slot;
  logic signed [28:0] sum_in_phase [8];
  logic signed [28:0] sum_quadrature [8];
  logic signed [28:0] read_in_phase;
  logic signed [28:0] read_quadrature;
  logic signed [28:0] next_in_phase;
  logic signed [28:0] next_quadrature;

  assign integrate_slot = slot - 3'd3;
  assign read_in_phase = sum_in_phase[integrate_slot];
  assign read_quadrature = sum_quadrature[integrate_slot];
  assign next_in_phase = (product_first ? 29'sd0 : read_in_phase) + 29'(product_in_phase);
  assign next_quadrature = (product_first ? 29'sd0 : read_quadrature) + 29'(product_quadrature);

  for (genvar j = 0; j < 8; j++) begin : g_integrator
    logic sum_clk;
    logic signed [28:0] in_phase;
    logic signed [28:0] quadrature;

    pt_clock_gate u_sum_gate (
      .clk     (unit_clk),
      .enable  (product_valid & (integrate_slot == j)),
      .scan_en (scan_en),
      .gclk    (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
      if (!rst_n) begin
        in_phase <= '0;
        quadrature <= '0;
      end else begin
        in_phase <= next_in_phase;
        quadrature <= next_quadrature;
      end
    end

    assign sum_in_phase[j] = in_phase;
    assign sum_quadrature[j] = quadrature;
  end

  // drain
  // A slot of the closed wedge is read in the cycle in which the integrator visits it. A product
  // of the closed wedge that lands in that same cycle is taken from the adder output.
  logic        drain_clk;
  logic        drain_late;
  logic signed [28:0] drain_in_phase;
  logic signed [28:0] drain_quadrature;

  assign drain_late = product_valid & (product_parity != wedge_parity);

  pt_clock_gate u_drain_gate (
    .clk     (unit_clk),
    .enable  (energy_complete & (close_step >= 4'd4) & (close_step <= 4'd13)),
    .scan_en (scan_en),
    .gclk    (drain_clk)
  );

  // levels |Iq| and |Qq|
  // No saturation is needed, because |I| <= 2^L * 2048 * 1023 limits each level to 32736.
  logic [28:0] level_half;
  logic [14:0] level_in_phase;
  logic [14:0] level_quadrature;
  logic [14:0] level_next_in_phase;
  logic [14:0] level_next_quadrature;

  assign level_half = 29'd32 << wedge_log2;

  function automatic logic [14:0] level_of(input logic [28:0] value, input logic [28:0] half, input logic [2:0] log2);
    logic        negative;
    logic [28:0] magnitude;
    negative = value[28];
    magnitude = (value + (negative ? ~half : half)) ^ {29{negative}};
    return 15'((magnitude >> 6) >> log2);
  endfunction

  assign level_next_in_phase = level_of(drain_in_phase, level_half, wedge_log2);
  assign level_next_quadrature = level_of(drain_quadrature, level_half, wedge_log2);

  // drain, level and square stages
  logic [29:0] square_in_phase;
  logic [29:0] square_quadrature;

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_in_phase <= '0;
      drain_quadrature <= '0;
      level_in_phase <= '0;
      level_quadrature <= '0;
      square_in_phase <= '0;
      square_quadrature <= '0;
    end else begin
      drain_in_phase <= drain_late ? next_in_phase : read_in_phase;
      drain_quadrature <= drain_late ? next_quadrature : read_quadrature;
      level_in_phase <= level_next_in_phase;
      level_quadrature <= level_next_quadrature;
      square_in_phase <= 30'(level_in_phase) * 30'(level_in_phase);
      square_quadrature <= 30'(level_quadrature) * 30'(level_quadrature);
    end
  end

  // energy
  logic [2:0]  energy_slot;
  logic [31:0] energy_half;
  logic [31:0] energy_total;
  logic [19:0] energy_scaled;
  logic [15:0] energy_next;

  assign energy_slot = slot - 3'd6;
  assign energy_half = 32'd2048 << energy_shift;
  assign energy_total = 32'(square_in_phase) + 32'(square_quadrature) + energy_half;
  assign energy_scaled = 20'(energy_total >> 12) >> energy_shift;
  assign energy_next = (energy_scaled[19:16] != 4'd0) ? 16'hffff : energy_scaled[15:0];

  for (genvar j = 0; j < 8; j++) begin : g_energy
    logic        energy_clk;
    logic [15:0] value;

    pt_clock_gate u_energy_gate (
      .clk     (unit_clk),
      .enable  (energy_complete & (close_step >= 4'd7) & (energy_slot == j)),
      .scan_en (scan_en),
      .gclk    (energy_clk)
    );

    always_ff @(posedge energy_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= energy_next;
      end
    end

    assign energy[j*16 +: 16] = value;
  end

endmodule
