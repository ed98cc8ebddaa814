module pt_wedge_ctrl #(
  parameter int WEDGE_BITS = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [WEDGE_BITS-1:0] servo_wedge,
  input  logic                  servo_wedge_strobe,
  input  logic                  servo_track_change,
  input  logic                  proc_en,
  input  logic [WEDGE_BITS-1:0] wedges,
  input  logic [3:0]            learn_revs,
  input  logic                  contact_rec_en,
  input  logic                  anomaly_rec_en,
  input  logic                  write_clear_reader,
  input  logic                  write_clear_harm,
  input  logic                  wedges_write,
  output logic                  wedge_start,
  output logic                  wedge_seen,
  output logic                  wedge_open,
  output logic [WEDGE_BITS-1:0] wedge_index,
  output logic                  wedge_foreign,
  output logic [3:0]            revolution,
  output logic [6:0]            phase,
  output logic                  clear_reader,
  output logic                  clear_harm,
  output logic                  armed_reader,
  output logic                  armed_harm,
  output logic [3:0]            revs_reader,
  output logic [3:0]            revs_harm,
  output logic                  close_valid,
  output logic [WEDGE_BITS-1:0] close_index,
  output logic                  close_foreign,
  output logic [3:0]            close_revolution,
  input  logic                  reader_complete,
  output logic                  reader_valid,
  output logic                  anomaly_valid,
  output logic [1:0]            anomaly_cause,
  output logic [WEDGE_BITS-1:0] anomaly_predicted,
  output logic                  anomaly_count,
  output logic                  wedge_close,
  input  logic                  energy_valid,
  input  logic                  energy_complete,
  input  logic [7:0]            contact_mask,
  input  logic [63:0]           hmean0_data,
  input  logic [63:0]           hmean1_data,
  input  logic [63:0]           hvar0_data,
  input  logic [63:0]           hvar1_data,
  output logic                  stats_armed,
  output logic                  words_valid,
  output logic [127:0]          mean_word,
  output logic [127:0]          var_word,
  output logic                  harm_write,
  output logic                  harm_read,
  output logic [WEDGE_BITS-1:0] harm_address,
  output logic                  contact_valid,
  output logic                  decision_valid,
  output logic                  decision_contact,
  output logic                  rev_eval
);

  // schedule, as the phase in the cycle before edge T+n
  localparam logic [6:0] PhaseIdle = 7'd64;
  localparam logic [6:0] PhaseClose = 7'd1;
  localparam logic [6:0] PhaseReaderSet = 7'd11;
  localparam logic [6:0] PhaseHarmWrite = 7'd37;
  localparam logic [6:0] PhaseHarmRead = 7'd38;
  localparam logic [6:0] PhaseContact = 7'd39;
  localparam logic [6:0] PhaseHarmLoad = 7'd41;

  // servo pin registers
  logic                  strobe;
  logic                  track_change;
  logic                  track_change_last;
  logic                  track_clear;
  logic [WEDGE_BITS-1:0] servo_index;
  logic                  index_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe <= 1'b0;
      track_change <= 1'b0;
    end else begin
      strobe <= servo_wedge_strobe;
      track_change <= servo_track_change;
    end
  end

  pt_clock_gate u_index_gate (
    .clk     (clk),
    .enable  (servo_wedge_strobe),
    .scan_en (scan_en),
    .gclk    (index_clk)
  );

  always_ff @(posedge index_clk) begin
    servo_index <= servo_wedge;
  end

  // one clear per track change, at the first edge that captures it high
  assign track_clear = track_change & !track_change_last;
  assign clear_reader = track_clear | write_clear_reader;
  assign clear_harm = track_clear | write_clear_harm;

  // unit clock
  logic unit_busy;
  logic unit_clk;

  pt_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_busy),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // The last capture of the track-change pin sits behind the unit gate, which opens while the two
  // differ, so the ungated trunk keeps the pin registers alone.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_change_last <= 1'b0;
    end else begin
      track_change_last <= track_change;
    end
  end

  // strobe acceptance, with the phase counter as the 64-cycle spacing check
  logic gap_done;
  logic ignored;
  logic phase_clk;

  assign wedge_start = strobe & proc_en & gap_done;
  assign ignored = strobe & proc_en & !gap_done;
  assign wedge_seen = wedge_open | wedge_start;

  pt_clock_gate u_phase_gate (
    .clk     (unit_clk),
    .enable  (strobe | !gap_done),
    .scan_en (scan_en),
    .gclk    (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PhaseIdle;
      gap_done <= 1'b1;
    end else if (wedge_start) begin
      phase <= 7'd1;
      gap_done <= 1'b0;
    end else if (!gap_done) begin
      phase <= phase + 7'd1;
      gap_done <= (phase == PhaseIdle - 7'd1);
    end
  end

  // prediction and anomalies
  logic                  predicting;
  logic [WEDGE_BITS-1:0] predicted;
  logic                  foreign;
  logic                  mismatch;
  logic                  tick;
  logic                  anomaly;

  assign predicted = (wedge_index >= wedges) ? WEDGE_BITS'(0) : wedge_index + WEDGE_BITS'(1);
  assign foreign = (servo_index > wedges);
  assign mismatch = predicting & !foreign & (servo_index != predicted);
  assign tick = wedge_start & wedge_open & (servo_index <= wedge_index);
  assign anomaly = ignored | (wedge_start & (foreign | mismatch));

  logic anomaly_clk;

  pt_clock_gate u_anomaly_gate (
    .clk     (unit_clk),
    .enable  (anomaly),
    .scan_en (scan_en),
    .gclk    (anomaly_clk)
  );

  always_ff @(posedge anomaly_clk) begin
    if (ignored) begin
      anomaly_cause <= 2'd3;
    end else if (foreign) begin
      anomaly_cause <= 2'd1;
    end else begin
      anomaly_cause <= 2'd2;
    end
    anomaly_predicted <= predicting ? predicted : WEDGE_BITS'(0);
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      anomaly_valid <= 1'b0;
      anomaly_count <= 1'b0;
    end else begin
      anomaly_valid <= anomaly & anomaly_rec_en;
      anomaly_count <= anomaly;
    end
  end

  // wedge and revolution state
  logic wedge_clk;
  logic reader_discard;
  logic harm_discard;
  logic close_reader_discard;
  logic close_harm_discard;
  logic close_tick;
  logic [3:0] revs_reader_next;
  logic [3:0] revs_harm_next;
  logic       revs_reader_full;
  logic       revs_harm_full;

  // The status counts stop at 15, so a sixteenth tick is kept in a flag of its own, which arms a
  // group at learn_revs = 15.
  assign revs_reader_next = (clear_reader ? 4'd0 : revs_reader) + {3'd0, tick};
  assign revs_harm_next = (clear_harm ? 4'd0 : revs_harm) + {3'd0, tick};
  assign armed_reader = revs_reader_full | (revs_reader > learn_revs);
  assign armed_harm = revs_harm_full | (revs_harm > learn_revs);

  pt_clock_gate u_wedge_gate (
    .clk     (unit_clk),
    .enable  (wedge_start | clear_reader | clear_harm | wedges_write | (wedge_open & !proc_en)),
    .scan_en (scan_en),
    .gclk    (wedge_clk)
  );

  always_ff @(posedge wedge_clk or negedge rst_n) begin
    if (!rst_n) begin
      wedge_open <= 1'b0;
      predicting <= 1'b0;
      wedge_index <= '0;
      wedge_foreign <= 1'b0;
      revolution <= '0;
      revs_reader <= '0;
      revs_harm <= '0;
      revs_reader_full <= 1'b0;
      revs_harm_full <= 1'b0;
      reader_discard <= 1'b0;
      harm_discard <= 1'b0;
      close_valid <= 1'b0;
      close_index <= '0;
      close_foreign <= 1'b0;
      close_revolution <= '0;
      close_tick <= 1'b0;
      stats_armed <= 1'b0;
      close_reader_discard <= 1'b0;
      close_harm_discard <= 1'b0;
    end else begin
      wedge_open <= wedge_start | (wedge_open & proc_en);
      predicting <= (wedge_start | (predicting & proc_en)) & !wedges_write;
      revolution <= revolution + {3'd0, tick};
      if (revs_reader != 4'd15 || clear_reader) begin
        revs_reader <= revs_reader_next;
      end
      if (revs_harm != 4'd15 || clear_harm) begin
        revs_harm <= revs_harm_next;
      end
      revs_reader_full <= !clear_reader & (revs_reader_full | (tick & (revs_reader == 4'd15)));
      revs_harm_full <= !clear_harm & (revs_harm_full | (tick & (revs_harm == 4'd15)));
      // a clear in the strobe cycle belongs to the closing wedge
      if (wedge_start) begin
        wedge_index <= servo_index;
        wedge_foreign <= foreign;
        reader_discard <= 1'b0;
        harm_discard <= 1'b0;
        close_valid <= wedge_open;
        close_index <= wedge_index;
        close_foreign <= wedge_foreign;
        close_revolution <= revolution;
        close_tick <= tick;
        stats_armed <= armed_harm;
        close_reader_discard <= reader_discard | clear_reader;
        close_harm_discard <= harm_discard | clear_harm;
      end else begin
        reader_discard <= reader_discard | clear_reader;
        harm_discard <= harm_discard | clear_harm;
        close_reader_discard <= close_reader_discard | clear_reader;
        close_harm_discard <= close_harm_discard | clear_harm;
      end
    end
  end

  // history-valid vectors
  // A clear marks every word stale instead of writing every bit. A stale word reads as zero, and the
  // next set in it writes the new bit alone.
  localparam int HistoryWords = 2 ** (WEDGE_BITS - 5);

  logic                     reader_set;
  logic                     harm_set;
  logic                     harm_complete;
  logic [2**WEDGE_BITS-1:0] reader_history;
  logic [2**WEDGE_BITS-1:0] harm_history;
  logic [HistoryWords-1:0]  reader_stale;
  logic [HistoryWords-1:0]  harm_stale;
  logic [HistoryWords-1:0]  reader_word_set;
  logic [HistoryWords-1:0]  harm_word_set;
  logic                     stale_clk;
  logic                     history_clk;

  assign reader_set = (phase == PhaseReaderSet) & close_valid & !close_foreign & reader_complete
                      & !close_reader_discard & !clear_reader;
  assign harm_set = (phase == PhaseHarmRead) & close_valid & !close_foreign & harm_complete
                    & !close_harm_discard & !clear_harm;

  pt_clock_gate u_stale_gate (
    .clk     (unit_clk),
    .enable  (clear_reader | clear_harm | reader_set | harm_set),
    .scan_en (scan_en),
    .gclk    (stale_clk)
  );

  // history word clock
  pt_clock_gate u_history_gate (
    .clk     (clk),
    .enable  (reader_set | harm_set),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  always_ff @(posedge stale_clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_stale <= '1;
      harm_stale <= '1;
    end else begin
      reader_stale <= clear_reader ? '1 : (reader_stale & ~reader_word_set);
      harm_stale <= clear_harm ? '1 : (harm_stale & ~harm_word_set);
    end
  end

  for (genvar w = 0; w < HistoryWords; w++) begin : g_history

    logic        reader_word_clk;
    logic        harm_word_clk;
    logic [31:0] reader_word;
    logic [31:0] harm_word;

    assign reader_word_set[w] = reader_set & (close_index[WEDGE_BITS-1:5] == w);
    assign harm_word_set[w] = harm_set & (close_index[WEDGE_BITS-1:5] == w);

    pt_clock_gate u_reader_gate (
      .clk     (history_clk),
      .enable  (reader_word_set[w]),
      .scan_en (scan_en),
      .gclk    (reader_word_clk)
    );

    pt_clock_gate u_harm_gate (
      .clk     (history_clk),
      .enable  (harm_word_set[w]),
      .scan_en (scan_en),
      .gclk    (harm_word_clk)
    );

    for (genvar b = 0; b < 32; b++) begin : g_bit
      always_ff @(posedge reader_word_clk) begin
        reader_word[b] <= (reader_word[b] & !reader_stale[w]) | (close_index[4:0] == b);
      end

      always_ff @(posedge harm_word_clk) begin
        harm_word[b] <= (harm_word[b] & !harm_stale[w]) | (close_index[4:0] == b);
      end
    end

    assign reader_history[w*32 +: 32] = reader_word;
    assign harm_history[w*32 +: 32] = harm_word;

  end

  assign reader_valid = reader_history[wedge_index] & !reader_stale[wedge_index[WEDGE_BITS-1:5]] & !wedge_foreign
                        & !clear_reader;

  // harmonic schedule
  logic harm_clk;
  logic harm_words_clk;
  logic harm_load;
  logic decision;
  logic contact;

  assign harm_load = (phase == PhaseHarmLoad);
  assign harm_write = (phase == PhaseHarmWrite) & close_valid & !close_foreign & harm_complete;
  assign harm_read = (phase == PhaseHarmRead) & !wedge_foreign;
  assign harm_address = harm_write ? close_index : wedge_index;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      wedge_close <= 1'b0;
      decision <= 1'b0;
      contact <= 1'b0;
      rev_eval <= 1'b0;
    end else begin
      wedge_close <= (phase == PhaseClose);
      decision <= (phase == PhaseHarmRead) & close_valid & !close_harm_discard & !clear_harm;
      contact <= decision_valid & decision_contact & contact_rec_en;
      rev_eval <= (phase == PhaseContact) & close_tick;
    end
  end

  pt_clock_gate u_harm_gate (
    .clk     (unit_clk),
    .enable  (energy_valid | harm_load | clear_harm),
    .scan_en (scan_en),
    .gclk    (harm_clk)
  );

  always_ff @(posedge harm_clk or negedge rst_n) begin
    if (!rst_n) begin
      harm_complete <= 1'b0;
      words_valid <= 1'b0;
    end else begin
      if (energy_valid) begin
        harm_complete <= energy_complete;
      end
      if (harm_load) begin
        words_valid <= harm_history[wedge_index] & !harm_stale[wedge_index[WEDGE_BITS-1:5]] & !wedge_foreign
                       & !clear_harm;
      end else if (clear_harm) begin
        words_valid <= 1'b0;
      end
    end
  end

  // unit clock enable, for a strobe, the 64-cycle schedule, a clear, a track-change edge or a pulse in flight
  assign unit_busy = strobe | !gap_done | clear_reader | clear_harm | wedges_write | (wedge_open & !proc_en)
                     | (track_change != track_change_last)
                     | energy_valid | anomaly_valid | anomaly_count | wedge_close | decision | contact | rev_eval;

  // the search takes the decision one edge before the record arises. A clear at either edge discards the wedge.
  assign decision_valid = decision & !clear_harm;
  assign decision_contact = harm_complete & (contact_mask != 8'd0);
  assign contact_valid = contact & !clear_harm;

  pt_clock_gate u_harm_words_gate (
    .clk     (unit_clk),
    .enable  (harm_load),
    .scan_en (scan_en),
    .gclk    (harm_words_clk)
  );

  always_ff @(posedge harm_words_clk) begin
    mean_word <= {hmean1_data, hmean0_data};
    var_word <= {hvar1_data, hvar0_data};
  end

endmodule
