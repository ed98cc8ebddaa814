module pt_event #(
  parameter int NUM_TEMPLATES = 2,
  parameter int WEDGE_BITS = 9
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       asp_valid,
  input  logic [NUM_TEMPLATES-1:0]   asp_mask,
  input  logic [7:0]                 asp_number,
  input  logic [WEDGE_BITS-1:0]      asp_index,
  input  logic [3:0]                 asp_revolution,
  input  logic [NUM_TEMPLATES*8-1:0] mag,
  input  logic                       exc_valid,
  input  logic [7:0]                 exc_number,
  input  logic [WEDGE_BITS-1:0]      exc_index,
  input  logic [3:0]                 exc_revolution,
  input  logic [23:0]                exc_square,
  input  logic                       contact_valid,
  input  logic [WEDGE_BITS-1:0]      contact_index,
  input  logic [3:0]                 contact_revolution,
  input  logic [7:0]                 contact_mask,
  input  logic [15:0]                contact_energy,
  input  logic                       td_valid,
  input  logic [2:0]                 td_event,
  input  logic [9:0]                 td_contact_code,
  input  logic [9:0]                 td_code,
  input  logic                       anomaly_valid,
  input  logic [1:0]                 anomaly_cause,
  input  logic [WEDGE_BITS-1:0]      anomaly_predicted,
  input  logic [WEDGE_BITS-1:0]      wedge_index,
  input  logic [3:0]                 revolution,
  input  logic                       evt_ready,
  input  logic                       lost_clear,
  output logic                       evt_valid,
  output logic [63:0]                evt_data,
  output logic [15:0]                lost_other,
  output logic [15:0]                lost_asp
);

  // asperity entry: revolution, index, mask, sample number, magnitudes
  localparam int MagWidth = NUM_TEMPLATES * 8;
  localparam int AspWidth = MagWidth + NUM_TEMPLATES + WEDGE_BITS + 12;
  // general entry: kind less 2, revolution, index, packed payload
  localparam int GeneralWidth = WEDGE_BITS + 38;
  // record: kind, revolution, index, payload
  localparam int RecordWidth = WEDGE_BITS + 54;

  // absent templates fill the mask and magnitude fields with zeros
  function automatic logic [RecordWidth-1:0] asp_record(input logic [AspWidth-1:0] entry);
    logic [3:0]  mask;
    logic [31:0] magnitudes;
    mask = 4'(entry[MagWidth+8 +: NUM_TEMPLATES]);
    magnitudes = 32'(entry[MagWidth-1:0]);
    return {3'd1, entry[AspWidth-1 -: WEDGE_BITS + 4], mask, entry[MagWidth +: 8], 3'd0, magnitudes};
  endfunction

  function automatic logic [RecordWidth-1:0] general_record(input logic [GeneralWidth-1:0] entry);
    logic [31:0] payload;
    logic [46:0] field;
    payload = entry[31:0];
    case (entry[GeneralWidth-1 -: 2])
      2'd0: field = {4'd0, payload[31:24], 11'd0, payload[23:0]};
      2'd1: field = {payload[31:24], 23'd0, payload[15:0]};
      2'd2: field = {payload[22:20], 24'd0, payload[19:0]};
      default: field = {payload[WEDGE_BITS +: 2], (45 - WEDGE_BITS)'(0), payload[WEDGE_BITS-1:0]};
    endcase
    return {3'(entry[GeneralWidth-1 -: 2]) + 3'd2, entry[GeneralWidth-3 -: WEDGE_BITS + 4], field};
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

  // asperity record arising
  logic                arise_valid;
  logic [AspWidth-1:0] arise;
  logic                arise_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      arise_valid <= 1'b0;
    end else begin
      arise_valid <= asp_valid;
    end
  end

  pt_clock_gate u_arise_gate (
    .clk     (unit_clk),
    .enable  (asp_valid),
    .scan_en (scan_en),
    .gclk    (arise_clk)
  );

  always_ff @(posedge arise_clk) begin
    arise <= {asp_revolution, asp_index, asp_mask, asp_number, mag};
  end

  // output register selection
  logic [2:0] asp_count;
  logic [4:0] fifo_count;
  logic       output_free;
  logic       take_queue;
  logic       take_bypass;
  logic       take_fifo;
  logic       asp_push;
  logic       asp_lost;

  assign output_free = !evt_valid | evt_ready;
  assign take_queue = output_free & (asp_count != 3'd0);
  assign take_bypass = output_free & (asp_count == 3'd0) & arise_valid;
  assign take_fifo = output_free & (asp_count == 3'd0) & !arise_valid & (fifo_count != 5'd0);
  assign asp_push = arise_valid & !take_bypass & (asp_count != 3'd4);
  assign asp_lost = arise_valid & !take_bypass & (asp_count == 3'd4);

  // asperity queue
  logic [AspWidth-1:0] asp_entry [4];
  logic [1:0]          asp_write;
  logic [1:0]          asp_read;
  logic                asp_pointer_clk;

  pt_clock_gate u_asp_pointer_gate (
    .clk     (unit_clk),
    .enable  (asp_push | take_queue),
    .scan_en (scan_en),
    .gclk    (asp_pointer_clk)
  );

  always_ff @(posedge asp_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      asp_count <= '0;
      asp_write <= '0;
      asp_read <= '0;
    end else begin
      asp_count <= asp_count + {2'd0, asp_push} - {2'd0, take_queue};
      asp_write <= asp_write + {1'b0, asp_push};
      asp_read <= asp_read + {1'b0, take_queue};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_asp_entry
    logic entry_clk;

    pt_clock_gate u_entry_gate (
      .clk     (unit_clk),
      .enable  (asp_push & (asp_write == i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [AspWidth-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= arise;
    end

    assign asp_entry[i] = value;
  end

  // general sources, in priority order: excursion, contact, touchdown, anomaly
  // An excursion goes first and is never held. A contact waits at most one edge behind an
  // excursion and its fields hold still meanwhile. Only touchdown and anomaly records keep a copy.
  logic [3:0]              arising;
  logic [GeneralWidth-1:0] source [4];
  logic [3:1]              holding;
  logic [GeneralWidth-1:0] held [2:3];
  logic [3:0]              waiting;
  logic [3:1]              chosen;
  logic                    fifo_push;
  logic                    fifo_full_lost;
  logic [1:0]              source_lost;

  assign arising = {anomaly_valid, td_valid, contact_valid, exc_valid};
  assign source[0] = {2'd0, exc_revolution, exc_index, exc_number, exc_square};
  assign source[1] = {2'd1, contact_revolution, contact_index, contact_mask, 8'd0, contact_energy};
  assign source[2] = {2'd2, revolution, wedge_index, 9'd0, td_event,
                      (td_event == 3'd1) ? td_contact_code : 10'd0, td_code};
  assign source[3] = {2'd3, revolution, wedge_index, 32'({anomaly_cause, anomaly_predicted})};

  assign waiting = {holding, 1'b0} | arising;
  assign chosen[1] = waiting[1] & !waiting[0];
  assign chosen[2] = waiting[2] & (waiting[1:0] == 2'd0);
  assign chosen[3] = waiting[3] & (waiting[2:0] == 3'd0);
  assign fifo_push = (waiting != 4'd0) & (fifo_count != 5'd16);
  assign fifo_full_lost = (waiting != 4'd0) & (fifo_count == 5'd16);
  assign source_lost = 2'(holding[1] & arising[1]) + 2'(holding[2] & arising[2]) + 2'(holding[3] & arising[3]);

  logic [GeneralWidth-1:0] push_entry;

  always_comb begin
    push_entry = source[0];
    if (chosen[1]) begin
      push_entry = source[1];
    end
    if (chosen[2]) begin
      push_entry = holding[2] ? held[2] : source[2];
    end
    if (chosen[3]) begin
      push_entry = holding[3] ? held[3] : source[3];
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= '0;
    end else begin
      holding <= waiting[3:1] & ~chosen[3:1];
    end
  end

  for (genvar k = 2; k < 4; k++) begin : g_holder
    logic                    holder_clk;
    logic [GeneralWidth-1:0] value;

    pt_clock_gate u_holder_gate (
      .clk     (unit_clk),
      .enable  (arising[k] & !holding[k] & !chosen[k]),
      .scan_en (scan_en),
      .gclk    (holder_clk)
    );

    always_ff @(posedge holder_clk) begin
      value <= source[k];
    end

    assign held[k] = value;
  end

  // general fifo
  logic [GeneralWidth-1:0] fifo_entry [16];
  logic [3:0]              fifo_write;
  logic [3:0]              fifo_read;
  logic                    fifo_pointer_clk;

  pt_clock_gate u_fifo_pointer_gate (
    .clk     (unit_clk),
    .enable  (fifo_push | take_fifo),
    .scan_en (scan_en),
    .gclk    (fifo_pointer_clk)
  );

  always_ff @(posedge fifo_pointer_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_write <= '0;
      fifo_read <= '0;
    end else begin
      fifo_count <= fifo_count + {4'd0, fifo_push} - {4'd0, take_fifo};
      fifo_write <= fifo_write + {3'd0, fifo_push};
      fifo_read <= fifo_read + {3'd0, take_fifo};
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_fifo_entry
    logic entry_clk;

    pt_clock_gate u_entry_gate (
      .clk     (unit_clk),
      .enable  (fifo_push & (fifo_write == i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [GeneralWidth-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= push_entry;
    end

    assign fifo_entry[i] = value;
  end

  // output register
  logic output_clk;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
    end else if (output_free) begin
      evt_valid <= take_queue | take_bypass | take_fifo;
    end
  end

  pt_clock_gate u_output_gate (
    .clk     (unit_clk),
    .enable  (take_queue | take_bypass | take_fifo),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  // kinds stop at 5 and fit in three bits, and a 9-bit index leaves the top bit of evt_data at zero
  logic [RecordWidth-1:0] record;

  // the choice of source leaves evt_ready out, which only opens the clock gate
  always_ff @(posedge output_clk) begin
    if (asp_count != 3'd0) begin
      record <= asp_record(asp_entry[asp_read]);
    end else if (arise_valid) begin
      record <= asp_record(arise);
    end else begin
      record <= general_record(fifo_entry[fifo_read]);
    end
  end

  assign evt_data = 64'(record);

  // unit clock enable, while a record arises, waits, or sits in the output register
  assign unit_busy = asp_valid | arise_valid | (asp_count != 3'd0) | (arising != 4'd0) | (holding != 3'd0)
                     | (fifo_count != 5'd0) | evt_valid | lost_clear;

  // lost records
  logic lost_clk;

  pt_clock_gate u_lost_gate (
    .clk     (unit_clk),
    .enable  (asp_lost | fifo_full_lost | (source_lost != 2'd0) | lost_clear),
    .scan_en (scan_en),
    .gclk    (lost_clk)
  );

  logic [16:0] lost_other_sum;
  logic [16:0] lost_asp_sum;

  assign lost_other_sum = 17'(lost_other) + 17'(fifo_full_lost) + 17'(source_lost);
  assign lost_asp_sum = 17'(lost_asp) + 17'(asp_lost);

  always_ff @(posedge lost_clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_other <= '0;
      lost_asp <= '0;
    end else if (lost_clear) begin
      lost_other <= '0;
      lost_asp <= '0;
    end else begin
      lost_other <= lost_other_sum[16] ? 16'hffff : lost_other_sum[15:0];
      lost_asp <= lost_asp_sum[16] ? 16'hffff : lost_asp_sum[15:0];
    end
  end

endmodule
