module pt_regs #(
  parameter int NUM_TEMPLATES = 2,
  parameter int WEDGE_BITS = 9
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         access,
  input  logic                         write,
  input  logic [11:0]                  address,
  input  logic [31:0]                  wdata,
  output logic [31:0]                  rdata,
  output logic                         proc_en,
  output logic                         hdemod_en,
  output logic                         asp_rec_en,
  output logic                         exc_rec_en,
  output logic                         contact_rec_en,
  output logic                         anomaly_rec_en,
  output logic [NUM_TEMPLATES-1:0]     template_en,
  output logic [WEDGE_BITS-1:0]        wedges,
  output logic [2:0]                   wedge_log2,
  output logic [3:0]                   base_shift,
  output logic [3:0]                   track_shift,
  output logic [3:0]                   learn_revs,
  output logic [3:0]                   stats_shift,
  output logic [3:0]                   peak_shift,
  output logic [7:0]                   peak_gain,
  output logic [7:0]                   peak_margin,
  output logic [NUM_TEMPLATES*4-1:0]   mf_shift,
  output logic [7:0]                   exc_gain,
  output logic [23:0]                  nco_ftw,
  output logic [47:0]                  harm_num,
  output logic [7:0]                   harm_en,
  output logic [7:0]                   k2,
  output logic [15:0]                  var_floor,
  output logic [3:0]                   energy_shift,
  output logic [9:0]                   td_start,
  output logic [9:0]                   td_limit,
  output logic [9:0]                   td_backoff,
  output logic [5:0]                   td_step,
  output logic [3:0]                   td_dwell,
  output logic [3:0]                   td_consec,
  output logic [WEDGE_BITS-1:0]        td_m,
  output logic [WEDGE_BITS-1:0]        td_n,
  output logic [NUM_TEMPLATES*128-1:0] coef,
  output logic                         write_clear_reader,
  output logic                         write_clear_harm,
  output logic                         wedges_write,
  output logic                         asp_cfg_write,
  output logic                         cmd_start,
  output logic                         cmd_abort,
  output logic                         lost_clear,
  input  logic [2:0]                   td_state,
  input  logic [9:0]                   td_code,
  input  logic [9:0]                   td_contact_code,
  input  logic                         armed_reader,
  input  logic                         armed_harm,
  input  logic [3:0]                   revs_reader,
  input  logic [3:0]                   revs_harm,
  input  logic [WEDGE_BITS-1:0]        wedge_index,
  input  logic                         wedge_open,
  input  logic [15:0]                  lost_other,
  input  logic [15:0]                  lost_asp,
  input  logic                         ecs_drop,
  input  logic                         rdr_drop,
  input  logic                         anomaly_count,
  output logic [5:0]                   host_request,
  output logic                         host_write,
  output logic [WEDGE_BITS-1:0]        host_address,
  output logic [63:0]                  host_data,
  input  logic [5:0]                   host_grant,
  input  logic [63:0]                  base_data,
  input  logic [63:0]                  hmean0_data,
  input  logic [63:0]                  hmean1_data,
  input  logic [63:0]                  hvar0_data,
  input  logic [63:0]                  hvar1_data,
  input  logic [31:0]                  peak_data
);

  localparam logic [11:0] AddressId = 12'h000;
  localparam logic [11:0] AddressControl = 12'h001;
  localparam logic [11:0] AddressTemplateEn = 12'h002;
  localparam logic [11:0] AddressWedges = 12'h003;
  localparam logic [11:0] AddressWedgeCfg = 12'h004;
  localparam logic [11:0] AddressAspCfg = 12'h005;
  localparam logic [11:0] AddressMfShift = 12'h006;
  localparam logic [11:0] AddressNcoFtw = 12'h008;
  localparam logic [11:0] AddressHarmNum0 = 12'h009;
  localparam logic [11:0] AddressHarmNum1 = 12'h00a;
  localparam logic [11:0] AddressStatsCfg = 12'h00c;
  localparam logic [11:0] AddressTdCmd = 12'h00f;
  localparam logic [11:0] AddressTdStatus = 12'h010;
  localparam logic [11:0] AddressStatus = 12'h011;
  localparam logic [11:0] AddressLost = 12'h012;
  localparam logic [11:0] AddressErrors = 12'h013;
  localparam logic [11:0] AddressTdWindow = 12'h014;
  localparam logic [11:0] AddressMemAddr = 12'h030;
  localparam logic [11:0] AddressMemWdataLo = 12'h031;
  localparam logic [11:0] AddressMemWdataHi = 12'h032;
  localparam logic [11:0] AddressMemCmd = 12'h033;
  localparam logic [11:0] AddressMemRdataLo = 12'h034;
  localparam logic [11:0] AddressMemRdataHi = 12'h035;

  // bits of the templates built
  localparam logic [31:0] TemplateMask = 32'((64'd1 << NUM_TEMPLATES) - 64'd1);
  localparam logic [31:0] ShiftMask = 32'((64'd1 << (4 * NUM_TEMPLATES)) - 64'd1);

  // Above a 9-bit index, td_m and td_n no longer fit in TD_RULE and move to TD_WINDOW.
  localparam logic [31:0] WedgesMask = 32'((64'd1 << WEDGE_BITS) - 64'd1);
  localparam bit          TdWindow = (WEDGE_BITS > 9);
  localparam logic [31:0] TdRuleMask = TdWindow ? 32'h00003fff : 32'hffffffff;
  localparam logic [31:0] TdRuleReset = TdWindow ? 32'h00000884 : 32'h04010884;

  // configuration words 0x000 to 0x00f: stored bits and reset values
  localparam logic [31:0] ConfigMask [16] = '{
    32'h00000000, 32'h0000003f, TemplateMask, WedgesMask, 32'h00fffff7, 32'h0000ffff, ShiftMask, 32'h000000ff,
    32'h00ffffff, 32'h3f3f3f3f, 32'h3f3f3f3f, 32'h000000ff, 32'h0fffffff, 32'h3fffffff, TdRuleMask, 32'h00000000
  };
  localparam logic [31:0] ConfigReset [16] = '{
    32'h00000000, 32'h00000000, 32'h0000000f, WedgesMask, 32'h00123433, 32'h00001018, 32'h00006666, 32'h00000040,
    32'h00000000, 32'h04030201, 32'h08070605, 32'h000000ff, 32'h00004090, 32'h020fa100, TdRuleReset, 32'h00000000
  };

  logic store;

  assign store = access & write;

  // unit clock
  logic unit_busy;
  logic unit_clk;

  pt_clock_gate u_unit_gate (
    .clk     (clk),
    .enable  (unit_busy),
    .scan_en (scan_en),
    .gclk    (unit_clk)
  );

  // configuration registers
  logic [31:0] config_word [16];
  logic        config_select;

  assign config_select = (address[11:4] == 8'h00);

  for (genvar r = 0; r < 16; r++) begin : g_config
    if (ConfigMask[r] != 32'd0) begin : g_word
      logic word_clk;

      pt_clock_gate u_word_gate (
        .clk     (unit_clk),
        .enable  (store & config_select & (address[3:0] == r)),
        .scan_en (scan_en),
        .gclk    (word_clk)
      );

      for (genvar b = 0; b < 32; b++) begin : g_bit
        if (ConfigMask[r][b]) begin : g_stored
          logic stored;

          always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
              stored <= ConfigReset[r][b];
            end else begin
              stored <= wdata[b];
            end
          end

          assign config_word[r][b] = stored;
        end else begin : g_zero
          assign config_word[r][b] = 1'b0;
        end
      end
    end else begin : g_unmapped
      assign config_word[r] = 32'd0;
    end
  end

  assign proc_en = config_word[1][0];
  assign hdemod_en = config_word[1][1];
  assign asp_rec_en = config_word[1][2];
  assign exc_rec_en = config_word[1][3];
  assign contact_rec_en = config_word[1][4];
  assign anomaly_rec_en = config_word[1][5];
  assign template_en = config_word[2][NUM_TEMPLATES-1:0];
  assign wedges = config_word[3][WEDGE_BITS-1:0];
  assign wedge_log2 = config_word[4][2:0];
  assign base_shift = config_word[4][7:4];
  assign track_shift = config_word[4][11:8];
  assign learn_revs = config_word[4][15:12];
  assign stats_shift = config_word[4][19:16];
  assign peak_shift = config_word[4][23:20];
  assign peak_gain = config_word[5][7:0];
  assign peak_margin = config_word[5][15:8];
  assign mf_shift = config_word[6][NUM_TEMPLATES*4-1:0];
  assign exc_gain = config_word[7][7:0];
  assign nco_ftw = config_word[8][23:0];
  assign harm_en = config_word[11][7:0];
  assign k2 = config_word[12][7:0];
  assign var_floor = config_word[12][23:8];
  assign energy_shift = config_word[12][27:24];
  assign td_start = config_word[13][9:0];
  assign td_limit = config_word[13][19:10];
  assign td_backoff = config_word[13][29:20];
  assign td_step = config_word[14][5:0];
  assign td_dwell = config_word[14][9:6];
  assign td_consec = config_word[14][13:10];

  for (genvar j = 0; j < 4; j++) begin : g_harm_num
    assign harm_num[6*j +: 6] = config_word[9][8*j +: 6];
    assign harm_num[24 + 6*j +: 6] = config_word[10][8*j +: 6];
  end

  // matched filter coefficients, four words a template
  logic [31:0] coef_word [16];
  logic        coef_select;

  assign coef_select = (address[11:4] == 8'h02) & ({1'b0, address[3:2]} < 3'(NUM_TEMPLATES));

  for (genvar w = 0; w < 4 * NUM_TEMPLATES; w++) begin : g_coef
    logic coef_clk;

    pt_clock_gate u_coef_gate (
      .clk     (unit_clk),
      .enable  (store & coef_select & (address[3:0] == w)),
      .scan_en (scan_en),
      .gclk    (coef_clk)
    );

    logic [31:0] taps;

    always_ff @(posedge coef_clk or negedge rst_n) begin
      if (!rst_n) begin
        taps <= '0;
      end else begin
        taps <= wdata;
      end
    end

    assign coef[w*32 +: 32] = taps;
    assign coef_word[w] = taps;
  end

  for (genvar w = 4 * NUM_TEMPLATES; w < 16; w++) begin : g_coef_absent
    assign coef_word[w] = 32'd0;
  end

  // a WEDGES write ends the index prediction at the edge that stores the new value
  assign wedges_write = store & (address == AddressWedges);

  // write side effects, one cycle at the write edge
  logic clears_reader;
  logic clears_harm;

  assign clears_reader = (address == AddressTemplateEn) | coef_select | (address == AddressMfShift)
                         | (address == AddressWedgeCfg) | (address == AddressWedges);
  assign clears_harm = (address == AddressNcoFtw) | (address == AddressHarmNum0) | (address == AddressHarmNum1)
                       | (address == AddressStatsCfg) | (address == AddressWedgeCfg) | (address == AddressWedges)
                       | ((address == AddressControl) & wdata[1] & !hdemod_en);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_clear_reader <= 1'b0;
      write_clear_harm <= 1'b0;
      asp_cfg_write <= 1'b0;
      cmd_start <= 1'b0;
      cmd_abort <= 1'b0;
    end else begin
      write_clear_reader <= store & clears_reader;
      write_clear_harm <= store & clears_harm;
      asp_cfg_write <= store & (address == AddressAspCfg);
      cmd_start <= store & (address == AddressTdCmd) & wdata[0] & !wdata[1];
      cmd_abort <= store & (address == AddressTdCmd) & wdata[1];
    end
  end

  // the LOST clear applies at the write edge, as the ERRORS clear does
  assign lost_clear = store & (address == AddressLost);

  // error counters
  logic       errors_clear;
  logic       errors_clk;
  logic [7:0] ecs_drops;
  logic [7:0] rdr_drops;
  logic [7:0] anomalies;

  assign errors_clear = store & (address == AddressErrors);

  pt_clock_gate u_errors_gate (
    .clk     (unit_clk),
    .enable  (errors_clear | ecs_drop | rdr_drop | anomaly_count),
    .scan_en (scan_en),
    .gclk    (errors_clk)
  );

  always_ff @(posedge errors_clk or negedge rst_n) begin
    if (!rst_n) begin
      ecs_drops <= '0;
      rdr_drops <= '0;
      anomalies <= '0;
    end else if (errors_clear) begin
      ecs_drops <= '0;
      rdr_drops <= '0;
      anomalies <= '0;
    end else begin
      if (ecs_drop && ecs_drops != 8'hff) begin
        ecs_drops <= ecs_drops + 8'd1;
      end
      if (rdr_drop && rdr_drops != 8'hff) begin
        rdr_drops <= rdr_drops + 8'd1;
      end
      if (anomaly_count && anomalies != 8'hff) begin
        anomalies <= anomalies + 8'd1;
      end
    end
  end

  // memory window
  logic [WEDGE_BITS-1:0] mem_word;
  logic [2:0]            mem_select;
  logic [31:0]           mem_wdata_low;
  logic [31:0]           mem_wdata_high;
  logic [63:0]           mem_rdata;
  logic                  mem_address_clk;
  logic                  mem_low_clk;
  logic                  mem_high_clk;

  pt_clock_gate u_mem_address_gate (
    .clk     (unit_clk),
    .enable  (store & (address == AddressMemAddr)),
    .scan_en (scan_en),
    .gclk    (mem_address_clk)
  );

  pt_clock_gate u_mem_low_gate (
    .clk     (unit_clk),
    .enable  (store & (address == AddressMemWdataLo)),
    .scan_en (scan_en),
    .gclk    (mem_low_clk)
  );

  pt_clock_gate u_mem_high_gate (
    .clk     (unit_clk),
    .enable  (store & (address == AddressMemWdataHi)),
    .scan_en (scan_en),
    .gclk    (mem_high_clk)
  );

  always_ff @(posedge mem_address_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_word <= '0;
      mem_select <= '0;
    end else begin
      mem_word <= wdata[WEDGE_BITS-1:0];
      mem_select <= wdata[14:12];
    end
  end

  always_ff @(posedge mem_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata_low <= '0;
    end else begin
      mem_wdata_low <= wdata;
    end
  end

  always_ff @(posedge mem_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wdata_high <= '0;
    end else begin
      mem_wdata_high <= wdata;
    end
  end

  assign host_address = mem_word;
  assign host_data = {mem_wdata_high, mem_wdata_low};

  // host access: pending until granted, then the access and, for a read, the capture
  logic       pending;
  logic [2:0] host_memory;
  logic       command;
  logic       granted;
  logic       performed;
  logic       captured;
  logic       busy;
  logic       host_clk;
  logic       rdata_clk;

  assign busy = pending | granted | (!host_write & (performed | captured));
  assign command = store & (address == AddressMemCmd) & !busy & (wdata[1:0] != 2'd0)
                   & (mem_select <= 3'd5);

  for (genvar m = 0; m < 6; m++) begin : g_host_request
    assign host_request[m] = pending & (host_memory == m);
  end

  pt_clock_gate u_host_gate (
    .clk     (unit_clk),
    .enable  (command | pending | granted | performed | captured),
    .scan_en (scan_en),
    .gclk    (host_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      host_write <= 1'b0;
      host_memory <= '0;
      granted <= 1'b0;
      performed <= 1'b0;
      captured <= 1'b0;
    end else begin
      if (command) begin
        pending <= 1'b1;
        host_write <= wdata[1];
        host_memory <= mem_select;
      end else if (host_grant != 6'd0) begin
        pending <= 1'b0;
      end
      granted <= pending & (host_grant != 6'd0);
      performed <= granted;
      captured <= performed & !host_write;
    end
  end

  pt_clock_gate u_rdata_gate (
    .clk     (unit_clk),
    .enable  (captured),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rdata <= '0;
    end else begin
      case (host_memory)
        3'd0: mem_rdata <= base_data;
        3'd1: mem_rdata <= hmean0_data;
        3'd2: mem_rdata <= hmean1_data;
        3'd3: mem_rdata <= hvar0_data;
        3'd4: mem_rdata <= hvar1_data;
        default: mem_rdata <= {32'd0, peak_data};
      endcase
    end
  end

  // unit clock enable, for a write, a count, a host access or a write pulse
  assign unit_busy = store | ecs_drop | rdr_drop | anomaly_count | pending | granted | performed | captured
                     | write_clear_reader | write_clear_harm | asp_cfg_write | cmd_start | cmd_abort | lost_clear;

  // read data
  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    if (config_select) begin
      read_word = config_word[address[3:0]];
    end
    if (coef_select) begin
      read_word = coef_word[address[3:0]];
    end
    case (address)
      AddressId: read_word = 32'h50544144;
      AddressTdStatus: read_word = {9'd0, td_contact_code, td_code, td_state};
      AddressStatus: read_word = 32'({wedge_open, wedge_index, revs_harm, revs_reader, armed_harm, armed_reader});
      AddressLost: read_word = {lost_asp, lost_other};
      AddressErrors: read_word = {8'd0, anomalies, rdr_drops, ecs_drops};
      AddressMemAddr: read_word = {17'd0, mem_select, (12 - WEDGE_BITS)'(0), mem_word};
      AddressMemWdataLo: read_word = mem_wdata_low;
      AddressMemWdataHi: read_word = mem_wdata_high;
      AddressMemCmd: read_word = {31'd0, busy};
      AddressMemRdataLo: read_word = mem_rdata[31:0];
      AddressMemRdataHi: read_word = mem_rdata[63:32];
      default: ;
    endcase
  end

  // touchdown window, in TD_RULE or in a register of its own
  if (!TdWindow) begin : g_td_rule
    assign td_m = config_word[14][22:14];
    assign td_n = config_word[14][31:23];
    assign rdata = read_word;
  end else begin : g_td_window
    logic                  window_clk;
    logic [WEDGE_BITS-1:0] m_wedges;
    logic [WEDGE_BITS-1:0] n_wedges;

    pt_clock_gate u_window_gate (
      .clk     (unit_clk),
      .enable  (store & (address == AddressTdWindow)),
      .scan_en (scan_en),
      .gclk    (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        m_wedges <= WEDGE_BITS'(4);
        n_wedges <= WEDGE_BITS'(8);
      end else begin
        m_wedges <= wdata[WEDGE_BITS-1:0];
        n_wedges <= wdata[16 +: WEDGE_BITS];
      end
    end

    assign td_m = m_wedges;
    assign td_n = n_wedges;
    assign rdata = (address == AddressTdWindow) ? {(16 - WEDGE_BITS)'(0), n_wedges, (16 - WEDGE_BITS)'(0), m_wedges}
                                                : read_word;
  end

endmodule
