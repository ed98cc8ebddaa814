module pregel_tad
  import pt_config::WEDGE_BITS;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [11:0]           afe_ecs_data,
  input  logic                  afe_ecs_valid,
  input  logic [9:0]            afe_rdr_data,
  input  logic                  afe_rdr_valid,
  output logic [9:0]            heater_code,
  input  logic [WEDGE_BITS-1:0] servo_wedge,
  input  logic                  servo_wedge_strobe,
  input  logic                  servo_track_change,
  output logic [63:0]           evt_data,
  output logic                  evt_valid,
  input  logic                  evt_ready,
  input  logic                  reg_clk,
  input  logic                  reg_rst_n,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [11:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  // template count of the level, from its configuration package
  localparam int NUM_TEMPLATES = pt_config::NUM_TEMPLATES;

  // chains are stitched in layout
  assign scan_out = 8'd0;

  // resets
  logic rst_sync_n;
  logic reg_rst_sync_n;

  pt_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n)
  );

  // rst_n also resets the register port, to keep an acknowledge from leaving while the clk domain is in reset
  pt_reset_sync u_reg_reset_sync (
    .clk        (reg_clk),
    .rst_n      (rst_n & reg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (reg_rst_sync_n)
  );

  // register port and register file
  logic         access;
  logic         access_write;
  logic [11:0]  access_address;
  logic [31:0]  access_wdata;
  logic [31:0]  access_rdata;

  pt_reg_cdc u_reg_cdc (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_sync_n),
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .scan_en   (scan_en),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .access    (access),
    .write     (access_write),
    .address   (access_address),
    .wdata     (access_wdata),
    .rdata     (access_rdata)
  );

  logic                         proc_en;
  logic                         hdemod_en;
  logic                         asp_rec_en;
  logic                         exc_rec_en;
  logic                         contact_rec_en;
  logic                         anomaly_rec_en;
  logic [NUM_TEMPLATES-1:0]     template_en;
  logic [WEDGE_BITS-1:0]        wedges;
  logic [2:0]                   wedge_log2;
  logic [3:0]                   base_shift;
  logic [3:0]                   track_shift;
  logic [3:0]                   learn_revs;
  logic [3:0]                   stats_shift;
  logic [3:0]                   peak_shift;
  logic [7:0]                   peak_gain;
  logic [7:0]                   peak_margin;
  logic [NUM_TEMPLATES*4-1:0]   mf_shift;
  logic [7:0]                   exc_gain;
  logic [23:0]                  nco_ftw;
  logic [47:0]                  harm_num;
  logic [7:0]                   harm_en;
  logic [7:0]                   k2;
  logic [15:0]                  var_floor;
  logic [3:0]                   energy_shift;
  logic [9:0]                   td_start;
  logic [9:0]                   td_limit;
  logic [9:0]                   td_backoff;
  logic [5:0]                   td_step;
  logic [3:0]                   td_dwell;
  logic [3:0]                   td_consec;
  logic [WEDGE_BITS-1:0]        td_m;
  logic [WEDGE_BITS-1:0]        td_n;
  logic [NUM_TEMPLATES*128-1:0] coef;
  logic                         write_clear_reader;
  logic                         write_clear_harm;
  logic                         wedges_write;
  logic                         asp_cfg_write;
  logic                         cmd_start;
  logic                         cmd_abort;
  logic                         lost_clear;
  logic [5:0]                   host_request;
  logic                         host_write;
  logic [WEDGE_BITS-1:0]        host_address;
  logic [63:0]                  host_data;
  logic [5:0]                   host_grant;

  logic [2:0]                   td_state;
  logic [9:0]                   td_code;
  logic [9:0]                   td_contact_code;
  logic                         td_valid;
  logic [2:0]                   td_event;
  logic                         armed_reader;
  logic                         armed_harm;
  logic [3:0]                   revs_reader;
  logic [3:0]                   revs_harm;
  logic [WEDGE_BITS-1:0]        wedge_index;
  logic                         wedge_open;
  logic [15:0]                  lost_other;
  logic [15:0]                  lost_asp;
  logic                         ecs_drop;
  logic                         rdr_drop;
  logic                         anomaly_count;
  logic [63:0]                  base_data;
  logic [63:0]                  hmean0_data;
  logic [63:0]                  hmean1_data;
  logic [63:0]                  hvar0_data;
  logic [63:0]                  hvar1_data;
  logic [31:0]                  peak_data;

  pt_regs #(
    .NUM_TEMPLATES (NUM_TEMPLATES),
    .WEDGE_BITS    (WEDGE_BITS)
  ) u_regs (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .scan_en            (scan_en),
    .access             (access),
    .write              (access_write),
    .address            (access_address),
    .wdata              (access_wdata),
    .rdata              (access_rdata),
    .proc_en            (proc_en),
    .hdemod_en          (hdemod_en),
    .asp_rec_en         (asp_rec_en),
    .exc_rec_en         (exc_rec_en),
    .contact_rec_en     (contact_rec_en),
    .anomaly_rec_en     (anomaly_rec_en),
    .template_en        (template_en),
    .wedges             (wedges),
    .wedge_log2         (wedge_log2),
    .base_shift         (base_shift),
    .track_shift        (track_shift),
    .learn_revs         (learn_revs),
    .stats_shift        (stats_shift),
    .peak_shift         (peak_shift),
    .peak_gain          (peak_gain),
    .peak_margin        (peak_margin),
    .mf_shift           (mf_shift),
    .exc_gain           (exc_gain),
    .nco_ftw            (nco_ftw),
    .harm_num           (harm_num),
    .harm_en            (harm_en),
    .k2                 (k2),
    .var_floor          (var_floor),
    .energy_shift       (energy_shift),
    .td_start           (td_start),
    .td_limit           (td_limit),
    .td_backoff         (td_backoff),
    .td_step            (td_step),
    .td_dwell           (td_dwell),
    .td_consec          (td_consec),
    .td_m               (td_m),
    .td_n               (td_n),
    .coef               (coef),
    .write_clear_reader (write_clear_reader),
    .write_clear_harm   (write_clear_harm),
    .wedges_write       (wedges_write),
    .asp_cfg_write      (asp_cfg_write),
    .cmd_start          (cmd_start),
    .cmd_abort          (cmd_abort),
    .lost_clear         (lost_clear),
    .td_state           (td_state),
    .td_code            (td_code),
    .td_contact_code    (td_contact_code),
    .armed_reader       (armed_reader),
    .armed_harm         (armed_harm),
    .revs_reader        (revs_reader),
    .revs_harm          (revs_harm),
    .wedge_index        (wedge_index),
    .wedge_open         (wedge_open),
    .lost_other         (lost_other),
    .lost_asp           (lost_asp),
    .ecs_drop           (ecs_drop),
    .rdr_drop           (rdr_drop),
    .anomaly_count      (anomaly_count),
    .host_request       (host_request),
    .host_write         (host_write),
    .host_address       (host_address),
    .host_data          (host_data),
    .host_grant         (host_grant),
    .base_data          (base_data),
    .hmean0_data        (hmean0_data),
    .hmean1_data        (hmean1_data),
    .hvar0_data         (hvar0_data),
    .hvar1_data         (hvar1_data),
    .peak_data          (peak_data)
  );

  // wedges and histories
  logic                  wedge_start;
  logic                  wedge_seen;
  logic                  wedge_foreign;
  logic [3:0]            revolution;
  logic [6:0]            phase;
  logic                  clear_reader;
  logic                  clear_harm;
  logic                  close_valid;
  logic [WEDGE_BITS-1:0] close_index;
  logic                  close_foreign;
  logic [3:0]            close_revolution;
  logic                  reader_complete;
  logic                  reader_valid;
  logic                  anomaly_valid;
  logic [1:0]            anomaly_cause;
  logic [WEDGE_BITS-1:0] anomaly_predicted;
  logic                  wedge_close;
  logic                  energy_valid;
  logic                  energy_complete;
  logic [127:0]          energy;
  logic [7:0]            contact_mask;
  logic [15:0]           contact_energy;
  logic                  stats_armed;
  logic                  words_valid;
  logic [127:0]          mean_word;
  logic [127:0]          var_word;
  logic                  harm_write;
  logic                  harm_read;
  logic [WEDGE_BITS-1:0] harm_address;
  logic                  contact_valid;
  logic                  decision_valid;
  logic                  decision_contact;
  logic                  rev_eval;

  pt_wedge_ctrl #(
    .WEDGE_BITS (WEDGE_BITS)
  ) u_wedge_ctrl (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .scan_en            (scan_en),
    .servo_wedge        (servo_wedge),
    .servo_wedge_strobe (servo_wedge_strobe),
    .servo_track_change (servo_track_change),
    .proc_en            (proc_en),
    .wedges             (wedges),
    .learn_revs         (learn_revs),
    .contact_rec_en     (contact_rec_en),
    .anomaly_rec_en     (anomaly_rec_en),
    .write_clear_reader (write_clear_reader),
    .write_clear_harm   (write_clear_harm),
    .wedges_write       (wedges_write),
    .wedge_start        (wedge_start),
    .wedge_seen         (wedge_seen),
    .wedge_open         (wedge_open),
    .wedge_index        (wedge_index),
    .wedge_foreign      (wedge_foreign),
    .revolution         (revolution),
    .phase              (phase),
    .clear_reader       (clear_reader),
    .clear_harm         (clear_harm),
    .armed_reader       (armed_reader),
    .armed_harm         (armed_harm),
    .revs_reader        (revs_reader),
    .revs_harm          (revs_harm),
    .close_valid        (close_valid),
    .close_index        (close_index),
    .close_foreign      (close_foreign),
    .close_revolution   (close_revolution),
    .reader_complete    (reader_complete),
    .reader_valid       (reader_valid),
    .anomaly_valid      (anomaly_valid),
    .anomaly_cause      (anomaly_cause),
    .anomaly_predicted  (anomaly_predicted),
    .anomaly_count      (anomaly_count),
    .wedge_close        (wedge_close),
    .energy_valid       (energy_valid),
    .energy_complete    (energy_complete),
    .contact_mask       (contact_mask),
    .hmean0_data        (hmean0_data),
    .hmean1_data        (hmean1_data),
    .hvar0_data         (hvar0_data),
    .hvar1_data         (hvar1_data),
    .stats_armed        (stats_armed),
    .words_valid        (words_valid),
    .mean_word          (mean_word),
    .var_word           (var_word),
    .harm_write         (harm_write),
    .harm_read          (harm_read),
    .harm_address       (harm_address),
    .contact_valid      (contact_valid),
    .decision_valid     (decision_valid),
    .decision_contact   (decision_contact),
    .rev_eval           (rev_eval)
  );

  // sample capture
  logic        ecs_accept;
  logic [11:0] ecs_sample;
  logic        rdr_accept;
  logic [9:0]  rdr_sample;

  pt_afe_capture u_afe_capture (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .afe_ecs_data  (afe_ecs_data),
    .afe_ecs_valid (afe_ecs_valid),
    .afe_rdr_data  (afe_rdr_data),
    .afe_rdr_valid (afe_rdr_valid),
    .proc_en       (proc_en),
    .wedge_seen    (wedge_seen),
    .ecs_accept    (ecs_accept),
    .ecs_sample    (ecs_sample),
    .ecs_drop      (ecs_drop),
    .rdr_accept    (rdr_accept),
    .rdr_sample    (rdr_sample),
    .rdr_drop      (rdr_drop)
  );

  // baseline
  logic                  ecs_res_valid;
  logic [12:0]           ecs_res;
  logic                  rdr_res_valid;
  logic [10:0]           rdr_res;
  logic [7:0]            rdr_number;
  logic [WEDGE_BITS-1:0] rdr_index;
  logic [3:0]            rdr_revolution;
  logic                  rdr_enabled;
  logic                  exc_valid;
  logic [7:0]            exc_number;
  logic [WEDGE_BITS-1:0] exc_index;
  logic [3:0]            exc_revolution;
  logic [23:0]           exc_square;
  logic                  word_valid;
  logic                  base_write;
  logic                  base_read;
  logic [WEDGE_BITS-1:0] base_address;
  logic [63:0]           base_wdata;

  pt_baseline #(
    .WEDGE_BITS (WEDGE_BITS)
  ) u_baseline (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .ecs_accept      (ecs_accept),
    .ecs_sample      (ecs_sample),
    .rdr_accept      (rdr_accept),
    .rdr_sample      (rdr_sample),
    .wedge_start     (wedge_start),
    .phase           (phase),
    .wedge_log2      (wedge_log2),
    .base_shift      (base_shift),
    .track_shift     (track_shift),
    .exc_gain        (exc_gain),
    .exc_rec_en      (exc_rec_en),
    .clear_reader    (clear_reader),
    .reader_valid    (reader_valid),
    .armed_reader    (armed_reader),
    .wedge_index     (wedge_index),
    .wedge_foreign   (wedge_foreign),
    .revolution      (revolution),
    .close_valid     (close_valid),
    .close_foreign   (close_foreign),
    .close_index     (close_index),
    .base_data       (base_data),
    .ecs_res_valid   (ecs_res_valid),
    .ecs_res         (ecs_res),
    .rdr_res_valid   (rdr_res_valid),
    .rdr_res         (rdr_res),
    .rdr_number      (rdr_number),
    .rdr_index       (rdr_index),
    .rdr_revolution  (rdr_revolution),
    .rdr_enabled     (rdr_enabled),
    .exc_valid       (exc_valid),
    .exc_number      (exc_number),
    .exc_index       (exc_index),
    .exc_revolution  (exc_revolution),
    .exc_square      (exc_square),
    .reader_complete (reader_complete),
    .word_valid      (word_valid),
    .base_write      (base_write),
    .base_read       (base_read),
    .base_address    (base_address),
    .base_wdata      (base_wdata)
  );

  // matched filters and asperity flags
  logic                       mag_valid;
  logic [NUM_TEMPLATES*8-1:0] mag;

  pt_mf_bank #(
    .NUM_TEMPLATES (NUM_TEMPLATES)
  ) u_mf_bank (
    .clk         (clk),
    .rst_n       (rst_sync_n),
    .scan_en     (scan_en),
    .res_valid   (rdr_res_valid),
    .res_data    (rdr_res),
    .template_en (template_en),
    .coef        (coef),
    .mf_shift    (mf_shift),
    .mag_valid   (mag_valid),
    .mag         (mag)
  );

  logic                     asp_valid;
  logic [NUM_TEMPLATES-1:0] asp_mask;
  logic [7:0]               asp_number;
  logic [WEDGE_BITS-1:0]    asp_index;
  logic [3:0]               asp_revolution;
  logic                     peak_write;
  logic                     peak_read;
  logic [WEDGE_BITS-1:0]    peak_address;
  logic [31:0]              peak_wdata;

  pt_asperity #(
    .NUM_TEMPLATES (NUM_TEMPLATES),
    .WEDGE_BITS    (WEDGE_BITS)
  ) u_asperity (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .mag_valid       (mag_valid),
    .mag             (mag),
    .template_en     (template_en),
    .peak_gain       (peak_gain),
    .peak_margin     (peak_margin),
    .peak_shift      (peak_shift),
    .asp_rec_en      (asp_rec_en),
    .asp_cfg_write   (asp_cfg_write),
    .rdr_res_valid   (rdr_res_valid),
    .rdr_number      (rdr_number),
    .rdr_index       (rdr_index),
    .rdr_revolution  (rdr_revolution),
    .rdr_enabled     (rdr_enabled),
    .phase           (phase),
    .word_valid      (word_valid),
    .reader_complete (reader_complete),
    .close_valid     (close_valid),
    .close_foreign   (close_foreign),
    .close_index     (close_index),
    .wedge_index     (wedge_index),
    .wedge_foreign   (wedge_foreign),
    .peak_data       (peak_data[NUM_TEMPLATES*8-1:0]),
    .asp_valid       (asp_valid),
    .asp_mask        (asp_mask),
    .asp_number      (asp_number),
    .asp_index       (asp_index),
    .asp_revolution  (asp_revolution),
    .peak_write      (peak_write),
    .peak_read       (peak_read),
    .peak_address    (peak_address),
    .peak_wdata      (peak_wdata)
  );

  // harmonic demodulation, statistics and touchdown search
  logic [127:0] new_mean;
  logic [127:0] new_var;

  pt_hdemod u_hdemod (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .scan_en         (scan_en),
    .enable          (hdemod_en),
    .clear           (clear_harm),
    .res_valid       (ecs_res_valid),
    .res_data        (ecs_res),
    .wedge_close     (wedge_close),
    .wedge_log2      (wedge_log2),
    .nco_ftw         (nco_ftw),
    .harm_num        (harm_num),
    .energy_shift    (energy_shift),
    .energy_valid    (energy_valid),
    .energy          (energy),
    .energy_complete (energy_complete)
  );

  // statistics of an incomplete wedge are never written or used, so they are not computed
  pt_hstats u_hstats (
    .clk            (clk),
    .rst_n          (rst_sync_n),
    .scan_en        (scan_en),
    .start          (energy_valid & energy_complete),
    .energy         (energy),
    .mean_word      (mean_word),
    .var_word       (var_word),
    .words_valid    (words_valid),
    .armed          (stats_armed),
    .enable         (hdemod_en),
    .harm_en        (harm_en),
    .k2             (k2),
    .var_floor      (var_floor),
    .stats_shift    (stats_shift),
    .done           (),
    .new_mean       (new_mean),
    .new_var        (new_var),
    .crossing       (),
    .contact_mask   (contact_mask),
    .contact_energy (contact_energy)
  );

  pt_touchdown #(
    .WEDGE_BITS (WEDGE_BITS)
  ) u_touchdown (
    .clk           (clk),
    .rst_n         (rst_sync_n),
    .scan_en       (scan_en),
    .enable        (hdemod_en),
    .harm_clear    (clear_harm),
    .armed         (armed_harm),
    .contact_valid (decision_valid),
    .contact_wedge (decision_contact),
    .contact_index (close_index),
    .rev_eval      (rev_eval),
    .cmd_start     (cmd_start),
    .cmd_abort     (cmd_abort),
    .td_start      (td_start),
    .td_limit      (td_limit),
    .td_backoff    (td_backoff),
    .td_step       (td_step),
    .td_dwell      (td_dwell),
    .td_consec     (td_consec),
    .td_m          (td_m),
    .td_n          (td_n),
    .code          (td_code),
    .state         (td_state),
    .contact_code  (td_contact_code),
    .event_valid   (td_valid),
    .event_code    (td_event)
  );

  // heater pin register
  logic heater_clk;

  pt_clock_gate u_heater_gate (
    .clk     (clk),
    .enable  (td_code != heater_code),
    .scan_en (scan_en),
    .gclk    (heater_clk)
  );

  always_ff @(posedge heater_clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      heater_code <= '0;
    end else begin
      heater_code <= td_code;
    end
  end

  // event port
  pt_event #(
    .NUM_TEMPLATES (NUM_TEMPLATES),
    .WEDGE_BITS    (WEDGE_BITS)
  ) u_event (
    .clk                (clk),
    .rst_n              (rst_sync_n),
    .scan_en            (scan_en),
    .asp_valid          (asp_valid),
    .asp_mask           (asp_mask),
    .asp_number         (asp_number),
    .asp_index          (asp_index),
    .asp_revolution     (asp_revolution),
    .mag                (mag),
    .exc_valid          (exc_valid),
    .exc_number         (exc_number),
    .exc_index          (exc_index),
    .exc_revolution     (exc_revolution),
    .exc_square         (exc_square),
    .contact_valid      (contact_valid),
    .contact_index      (close_index),
    .contact_revolution (close_revolution),
    .contact_mask       (contact_mask),
    .contact_energy     (contact_energy),
    .td_valid           (td_valid),
    .td_event           (td_event),
    .td_contact_code    (td_contact_code),
    .td_code            (td_code),
    .anomaly_valid      (anomaly_valid),
    .anomaly_cause      (anomaly_cause),
    .anomaly_predicted  (anomaly_predicted),
    .wedge_index        (wedge_index),
    .revolution         (revolution),
    .evt_ready          (evt_ready),
    .lost_clear         (lost_clear),
    .evt_valid          (evt_valid),
    .evt_data           (evt_data),
    .lost_other         (lost_other),
    .lost_asp           (lost_asp)
  );

  // memories, clocked behind one gate at the tap of their clock branch; it opens on the edges at which any
  // macro is enabled, and its test input is tied low, so that no macro sees a clock edge while the chains shift
  logic [5:0] macro_enable;
  logic       memory_clk;

  pt_clock_gate u_memory_gate (
    .clk     (clk),
    .enable  (|macro_enable),
    .scan_en (1'b0),
    .gclk    (memory_clk)
  );

  logic [WEDGE_BITS-1:0] harm_port_address [4];
  logic                  harm_enable [4];
  logic                  harm_write_q [4];
  logic                  harm_read_q [4];
  logic                  harm_host_select [4];
  logic                  harm_capture [4];

  logic                  base_enable;
  logic                  base_write_q;
  logic                  base_read_q;
  logic [WEDGE_BITS-1:0] base_port_address;
  logic                  base_host_select;
  logic                  base_capture;
  logic                  peak_enable;
  logic                  peak_write_q;
  logic                  peak_read_q;
  logic [WEDGE_BITS-1:0] peak_port_address;
  logic                  peak_host_select;
  logic                  peak_capture;

  pt_mem_port #(
    .WEDGE_BITS (WEDGE_BITS)
  ) u_port_base (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .datapath_write   (base_write),
    .datapath_read    (base_read),
    .datapath_address (base_address),
    .host_request     (host_request[0]),
    .host_write       (host_write),
    .host_address     (host_address),
    .host_grant       (host_grant[0]),
    .enable           (base_enable),
    .write            (base_write_q),
    .read             (base_read_q),
    .address          (base_port_address),
    .host_select      (base_host_select),
    .capture          (base_capture)
  );

  // The level's file list brings the wrappers pt_sram_x64 and pt_sram_x32 of its memory depth, and a
  // wrapper stops elaboration when its depth does not match WEDGE_BITS.
  pt_sram_x64 u_mem_base (
    .clk           (clk),
    .macro_clk     (memory_clk),
    .scan_en       (scan_en),
    .enable        (base_enable),
    .write         (base_write_q),
    .read          (base_read_q),
    .address       (base_port_address),
    .host_select   (base_host_select),
    .datapath_data (base_wdata),
    .host_data     (host_data),
    .capture       (base_capture),
    .data          (base_data),
    .macro_enable  (macro_enable[0])
  );

  for (genvar h = 0; h < 4; h++) begin : g_harm_port
    pt_mem_port #(
      .WEDGE_BITS (WEDGE_BITS)
    ) u_port (
      .clk              (clk),
      .rst_n            (rst_sync_n),
      .scan_en          (scan_en),
      .datapath_write   (harm_write),
      .datapath_read    (harm_read),
      .datapath_address (harm_address),
      .host_request     (host_request[h + 1]),
      .host_write       (host_write),
      .host_address     (host_address),
      .host_grant       (host_grant[h + 1]),
      .enable           (harm_enable[h]),
      .write            (harm_write_q[h]),
      .read             (harm_read_q[h]),
      .address          (harm_port_address[h]),
      .host_select      (harm_host_select[h]),
      .capture          (harm_capture[h])
    );
  end

  pt_sram_x64 u_mem_hmean0 (
    .clk           (clk),
    .macro_clk     (memory_clk),
    .scan_en       (scan_en),
    .enable        (harm_enable[0]),
    .write         (harm_write_q[0]),
    .read          (harm_read_q[0]),
    .address       (harm_port_address[0]),
    .host_select   (harm_host_select[0]),
    .datapath_data (new_mean[63:0]),
    .host_data     (host_data),
    .capture       (harm_capture[0]),
    .data          (hmean0_data),
    .macro_enable  (macro_enable[1])
  );

  pt_sram_x64 u_mem_hmean1 (
    .clk           (clk),
    .macro_clk     (memory_clk),
    .scan_en       (scan_en),
    .enable        (harm_enable[1]),
    .write         (harm_write_q[1]),
    .read          (harm_read_q[1]),
    .address       (harm_port_address[1]),
    .host_select   (harm_host_select[1]),
    .datapath_data (new_mean[127:64]),
    .host_data     (host_data),
    .capture       (harm_capture[1]),
    .data          (hmean1_data),
    .macro_enable  (macro_enable[2])
  );

  pt_sram_x64 u_mem_hvar0 (
    .clk           (clk),
    .macro_clk     (memory_clk),
    .scan_en       (scan_en),
    .enable        (harm_enable[2]),
    .write         (harm_write_q[2]),
    .read          (harm_read_q[2]),
    .address       (harm_port_address[2]),
    .host_select   (harm_host_select[2]),
    .datapath_data (new_var[63:0]),
    .host_data     (host_data),
    .capture       (harm_capture[2]),
    .data          (hvar0_data),
    .macro_enable  (macro_enable[3])
  );

  pt_sram_x64 u_mem_hvar1 (
    .clk           (clk),
    .macro_clk     (memory_clk),
    .scan_en       (scan_en),
    .enable        (harm_enable[3]),
    .write         (harm_write_q[3]),
    .read          (harm_read_q[3]),
    .address       (harm_port_address[3]),
    .host_select   (harm_host_select[3]),
    .datapath_data (new_var[127:64]),
    .host_data     (host_data),
    .capture       (harm_capture[3]),
    .data          (hvar1_data),
    .macro_enable  (macro_enable[4])
  );

  pt_mem_port #(
    .WEDGE_BITS (WEDGE_BITS)
  ) u_port_peak (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (scan_en),
    .datapath_write   (peak_write),
    .datapath_read    (peak_read),
    .datapath_address (peak_address),
    .host_request     (host_request[5]),
    .host_write       (host_write),
    .host_address     (host_address),
    .host_grant       (host_grant[5]),
    .enable           (peak_enable),
    .write            (peak_write_q),
    .read             (peak_read_q),
    .address          (peak_port_address),
    .host_select      (peak_host_select),
    .capture          (peak_capture)
  );

  pt_sram_x32 u_mem_peak (
    .clk           (clk),
    .macro_clk     (memory_clk),
    .scan_en       (scan_en),
    .enable        (peak_enable),
    .write         (peak_write_q),
    .read          (peak_read_q),
    .address       (peak_port_address),
    .host_select   (peak_host_select),
    .datapath_data (peak_wdata),
    .host_data     (host_data[31:0]),
    .capture       (peak_capture),
    .data          (peak_data),
    .macro_enable  (macro_enable[5])
  );

endmodule
