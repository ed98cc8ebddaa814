`timescale 1ns / 1ps

module pregel_tad_w1024_tb;

  localparam int STIM_DEPTH = 1 << 17;
  localparam int EXPECT_DEPTH = 1 << 15;
  localparam int TRACE_DEPTH = 1 << 16;
  localparam int LATENCY_LIMIT = 20;
  localparam longint ACK_LIMIT = 8;
  localparam longint RESET_WINDOW = 16;
  localparam longint WATCHDOG_CYCLES = 10000;
  localparam real REG_PERIOD = 25.0;
  localparam real REG_FIRST_EDGE = 3.0;
  localparam int WEDGE_BITS = 10;
  localparam int STROBE_DEPTH = 4096;
  localparam longint STATUS_MARGIN = 8;
  localparam string CASE_FOLDER = "tests/cases_w1024/";

  // stimulus ops
  localparam logic [7:0] OP_ECS = 8'h01;
  localparam logic [7:0] OP_READER = 8'h02;
  localparam logic [7:0] OP_WEDGE = 8'h03;
  localparam logic [7:0] OP_TRACK = 8'h04;
  localparam logic [7:0] OP_READY = 8'h05;
  localparam logic [7:0] OP_WRITE = 8'h06;
  localparam logic [7:0] OP_READ = 8'h07;
  localparam logic [7:0] OP_POLL = 8'h08;
  localparam logic [7:0] OP_RESET = 8'h09;
  localparam logic [7:0] OP_REG_RESET = 8'h0A;
  localparam logic [7:0] OP_SCAN_MODE = 8'h0B;
  localparam logic [7:0] OP_END = 8'h0C;

  // expected kinds
  localparam logic [7:0] KIND_RECORD = 8'h01;
  localparam logic [7:0] KIND_HEATER = 8'h02;
  localparam logic [7:0] KIND_END = 8'h03;
  localparam logic [31:0] ANY_CYCLE = 32'hFFFF_FFFF;

  // record kinds the bench decodes
  localparam logic [2:0] RECORD_ASPERITY = 3'd1;
  localparam logic [2:0] RECORD_ANOMALY = 3'd5;

  localparam logic [11:0] ADDR_CONTROL = 12'h001;
  localparam logic [11:0] ADDR_WEDGES = 12'h003;
  localparam logic [11:0] ADDR_TD_RULE = 12'h00E;
  localparam logic [11:0] ADDR_STATUS = 12'h011;
  localparam logic [11:0] ADDR_ERRORS = 12'h013;
  localparam logic [11:0] ADDR_TD_WINDOW = 12'h014;
  localparam logic [11:0] ADDR_MEM_ADDR = 12'h030;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [11:0] afe_ecs_data = '0;
  logic afe_ecs_valid = 1'b0;
  logic [9:0] afe_rdr_data = '0;
  logic afe_rdr_valid = 1'b0;
  logic [9:0] heater_code;
  logic [WEDGE_BITS-1:0] servo_wedge = '0;
  logic servo_wedge_strobe = 1'b0;
  logic servo_track_change = 1'b0;
  logic [63:0] evt_data;
  logic evt_valid;
  logic evt_ready = 1'b1;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pregel_tad dut (
    .clk(clk),
    .rst_n(rst_n),
    .afe_ecs_data(afe_ecs_data),
    .afe_ecs_valid(afe_ecs_valid),
    .afe_rdr_data(afe_rdr_data),
    .afe_rdr_valid(afe_rdr_valid),
    .heater_code(heater_code),
    .servo_wedge(servo_wedge),
    .servo_wedge_strobe(servo_wedge_strobe),
    .servo_track_change(servo_track_change),
    .evt_data(evt_data),
    .evt_valid(evt_valid),
    .evt_ready(evt_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case files
  string test_name;
  real period_ns = 8.333;
  logic [127:0] stim [STIM_DEPTH];
  logic [127:0] expect_words [EXPECT_DEPTH];
  int stim_end;
  int expect_end;
  longint end_cycle;
  bit setup_done = 1'b0;
  bit workload = 1'b0;
  bit verbose = 1'b0;
  int fail_limit = 10;

  // run state
  int failures = 0;
  bit run_over = 1'b0;
  bit end_reached = 1'b0;
  longint cycle = -1;
  longint reg_edge = -1;

  // reset tracking
  bit rst_at_edge = 1'b1;
  bit clk_reset_seen = 1'b0;
  bit reg_reset_seen = 1'b0;
  bit armed = 1'b0;
  longint rst_release_cycle = -1000;
  longint reset_release_reg_edge = -1000;
  int reset_events = 0;
  bit reg_window = 1'b1;

  // expected lists
  int record_index;
  int heater_index;
  int records_seen = 0;
  int heater_changes_seen = 0;

  // sample acceptance as the bench sees it
  bit model_proc_en = 1'b0;
  bit model_wedge_seen = 1'b0;
  longint model_wedge_cycle = -1;
  int model_previous_index = -1;
  logic [3:0] model_revolution = '0;
  logic [WEDGE_BITS-1:0] model_wedge = '0;
  int model_reader_count = 0;
  longint model_reader_cycle = -1;
  int control_writes = 0;
  int control_writes_applied = 0;
  logic [31:0] control_value = '0;

  // wedge numbering as the bench sees it
  int wedges_writes = 0;
  int wedges_writes_applied = 0;
  logic [31:0] wedges_value = '0;
  int model_wedges = (1 << WEDGE_BITS) - 1;
  bit model_predicted = 1'b0;
  longint model_status_cycle = -1;
  bit numbering_unsure = 1'b0;

  // accepted strobes, for the anomaly records
  logic [3+WEDGE_BITS:0] strobe_key [STROBE_DEPTH];
  longint strobe_cycle [STROBE_DEPTH];
  int strobe_cause [STROBE_DEPTH];
  int strobe_prediction [STROBE_DEPTH];
  bit strobe_sure [STROBE_DEPTH];
  int strobe_count = 0;

  // registers mirrored from the host's writes
  logic [31:0] mirror_wedges = 32'h0000_03FF;
  logic [31:0] mirror_td_rule = 32'h0000_0884;
  logic [31:0] mirror_td_window = 32'h0008_0004;
  logic [31:0] mirror_mem_addr = 32'h0000_0000;

  logic [11+WEDGE_BITS:0] trace_key [TRACE_DEPTH];
  longint trace_cycle [TRACE_DEPTH];
  int trace_count = 0;

  longint stretch_first = 0;
  longint stretch_last = 0;
  int stretch_samples = 0;
  longint best_first = 0;
  longint best_last = 0;
  int best_samples = 0;
  bit samples_figure_ready = 1'b0;
  real samples_figure = 0.0;

  int latency_max = 0;
  int latency_count = 0;

  // stimulus driver
  int drive_index = 0;
  longint track_until = -1;
  bit ready_at_edge = 1'b1;
  longint ready_low_cycle = -1;

  // event port and heater code
  bit previous_armed = 1'b0;
  logic previous_valid = 1'b0;
  logic [63:0] previous_data = '0;
  logic [9:0] last_heater = '0;

  // host handshake phase: 0 idle, 1 request held, 2 request dropped
  int host_phase = 0;
  longint host_request_edge = -1;
  longint host_request_cycle = -1;
  bit host_idle = 1'b0;

  // register port checks
  logic previous_ack = 1'b0;
  int previous_reset_events = 0;

  function automatic longint word_cycle(input logic [127:0] word);
    return longint'(word[127:96]);
  endfunction

  function automatic real edge_time(input longint c);
    return (real'(c) + 0.5) * period_ns;
  endfunction

  function automatic real reg_edge_time(input longint j);
    return REG_FIRST_EDGE + real'(j) * REG_PERIOD;
  endfunction

  task automatic finish_run;
    if (run_over)
      return;
    run_over = 1'b1;
    if (latency_count > 0)
      $display("FIGURE asperity_latency_cycles %0d", latency_max);
    if (samples_figure_ready)
      $display("FIGURE cycles_per_sample %0.3f", samples_figure);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d check(s) failed in run %s", failures, test_name);
    $finish;
  endtask

  // reports stop once the run is over, so the verdict stays the last line
  task automatic fail(input string reason);
    if (run_over)
      return;
    failures++;
    if (failures <= fail_limit)
      $display("BENCH FAIL cycle %0d: %s", cycle, reason);
    if (failures >= fail_limit)
      finish_run();
  endtask

  // load and check the case files
  initial begin
    logic [127:0] word;
    longint previous;
    logic [7:0] op;
    bit bad;

    bad = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "(none)";
      fail("no +test=NAME given");
      bad = 1'b1;
    end
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("clk period %0.3f ns", period_ns);
    // the power runs name the workload by its path from the case folder
    workload = (test_name == "workload" || test_name == "../cases_w1024/workload");
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("fail_limit=%d", fail_limit));

    // a missing file leaves zeros, which fail as words of op 0
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = '0;
    for (int i = 0; i < EXPECT_DEPTH; i++)
      expect_words[i] = '0;
    if (!bad) begin
      $readmemh({CASE_FOLDER, test_name, ".stim"}, stim);
      $readmemh({CASE_FOLDER, test_name, ".exp"}, expect_words);
    end

    stim_end = -1;
    previous = 0;
    for (int i = 0; i < STIM_DEPTH && stim_end < 0 && !bad; i++) begin
      word = stim[i];
      op = word[95:88];
      if ($isunknown(word) || !((op >= OP_ECS && op <= OP_SCAN_MODE) || op == OP_END)) begin
        fail($sformatf("stimulus word %0d is not a valid word: %h", i, word));
        bad = 1'b1;
      end else if (word_cycle(word) < previous) begin
        fail($sformatf("stimulus word %0d is out of cycle order", i));
        bad = 1'b1;
      end else if (op == OP_WEDGE && word[87:WEDGE_BITS] != '0) begin
        fail($sformatf("stimulus word %0d gives wedge index %0d, wider than servo_wedge", i, word[87:0]));
        bad = 1'b1;
      end else begin
        previous = word_cycle(word);
        if (op == OP_END)
          stim_end = i;
      end
    end
    if (stim_end < 0 && !bad) begin
      fail("stimulus has no end word");
      bad = 1'b1;
    end

    expect_end = -1;
    for (int i = 0; i < EXPECT_DEPTH && expect_end < 0 && !bad; i++) begin
      word = expect_words[i];
      if ($isunknown(word) || !(word[95:88] == KIND_RECORD || word[95:88] == KIND_HEATER || word[95:88] == KIND_END)) begin
        fail($sformatf("expected word %0d is not a valid word: %h", i, word));
        bad = 1'b1;
      end else if (word[95:88] == KIND_END) begin
        expect_end = i;
      end else if (word[95:88] == KIND_RECORD && (word[63:61] == 3'd0 || word[63:61] > RECORD_ANOMALY)) begin
        fail($sformatf("expected word %0d holds a record of no kind: %h", i, word[63:0]));
        bad = 1'b1;
      end
    end
    if (expect_end < 0 && !bad)
      fail("expected list has no end word");

    if (failures > 0) begin
      finish_run();
    end else begin
      end_cycle = word_cycle(stim[stim_end]);
      $display("run %s: %0d stimulus words, %0d expected words, end at cycle %0d",
               test_name, stim_end, expect_end, end_cycle);
      record_index = next_expected(KIND_RECORD, 0);
      heater_index = next_expected(KIND_HEATER, 0);
      prepare(0);
      setup_done = 1'b1;
    end
  end

  // clocks
  initial begin
    longint k;
    wait (setup_done);
    k = 0;
    forever begin
      #(edge_time(k) - $realtime);
      rst_at_edge = rst_n;
      cycle = k;
      clk = 1'b1;
      #((real'(k) + 1.0) * period_ns - $realtime);
      clk = 1'b0;
      k++;
    end
  end

  initial begin
    longint j;
    wait (setup_done);
    j = 0;
    forever begin
      #(reg_edge_time(j) - $realtime);
      reg_window = !rst_n || (cycle < rst_release_cycle + RESET_WINDOW);
      reg_edge = j;
      reg_clk = 1'b1;
      #(reg_edge_time(j) + REG_PERIOD / 2.0 - $realtime);
      reg_clk = 1'b0;
      j++;
    end
  end

  // resets
  task automatic drive_resets(input logic [7:0] reset_op);
    logic [127:0] word;
    real start;
    real length;
    wait (setup_done);
    for (int i = 0; i < stim_end; i++) begin
      word = stim[i];
      if (word[95:88] == reset_op) begin
        start = edge_time(word_cycle(word)) + 0.1 * real'(word[31:16]);
        length = real'(word[15:0]);
        if (start < $realtime) begin
          fail($sformatf("reset word %0d starts before the previous reset ended", i));
          start = $realtime;
        end
        #(start - $realtime);
        if (reset_op == OP_RESET)
          rst_n = 1'b0;
        else
          reg_rst_n = 1'b0;
        #(length);
        if (reset_op == OP_RESET)
          rst_n = 1'b1;
        else
          reg_rst_n = 1'b1;
      end
    end
  endtask

  initial drive_resets(OP_RESET);
  initial drive_resets(OP_REG_RESET);

  always @(negedge rst_n) begin
    reset_events++;
    clk_reset_seen = 1'b1;
    armed = clk_reset_seen && reg_reset_seen;
  end

  always @(negedge reg_rst_n) begin
    reset_events++;
    reg_reset_seen = 1'b1;
    armed = clk_reset_seen && reg_reset_seen;
  end

  always @(posedge rst_n) begin
    rst_release_cycle = cycle;
    reset_release_reg_edge = reg_edge;
  end

  always @(posedge reg_rst_n)
    reset_release_reg_edge = reg_edge;

  // pins for capture at edge c
  task automatic prepare(input longint c);
    logic [127:0] word;
    logic [7:0] op;
    afe_ecs_valid = 1'b0;
    afe_ecs_data = '0;
    afe_rdr_valid = 1'b0;
    afe_rdr_data = '0;
    servo_wedge_strobe = 1'b0;
    servo_wedge = '0;
    while (drive_index < stim_end && word_cycle(stim[drive_index]) <= c) begin
      word = stim[drive_index];
      op = word[95:88];
      if (word_cycle(word) < c)
        fail($sformatf("stimulus word %0d for cycle %0d was passed over", drive_index, word_cycle(word)));
      case (op)
        OP_ECS: begin
          afe_ecs_valid = 1'b1;
          afe_ecs_data = word[11:0];
        end
        OP_READER: begin
          afe_rdr_valid = 1'b1;
          afe_rdr_data = word[9:0];
        end
        OP_WEDGE: begin
          servo_wedge_strobe = 1'b1;
          servo_wedge = word[WEDGE_BITS-1:0];
        end
        OP_TRACK: begin
          if (c + longint'(word[15:0]) - 1 > track_until)
            track_until = c + longint'(word[15:0]) - 1;
        end
        OP_READY:
          evt_ready = word[0];
        OP_SCAN_MODE:
          scan_mode = word[0];
        default: ;
      endcase
      drive_index++;
    end
    servo_track_change = (c <= track_until);
    ready_at_edge = evt_ready;
    if (!evt_ready)
      ready_low_cycle = c;
  endtask

  function automatic int next_expected(input logic [7:0] kind, input int from);
    int i;
    i = from;
    while (i < expect_end && expect_words[i][95:88] != kind)
      i++;
    return i;
  endfunction

  task automatic check_record(input longint c, input logic [63:0] data);
    logic [127:0] word;
    records_seen++;
    if (verbose)
      $display("cycle %0d: record %016h", c, data);
    if (record_index >= expect_end) begin
      fail($sformatf("unexpected record %016h at cycle %0d", data, c));
      return;
    end
    word = expect_words[record_index];
    if (data !== word[63:0])
      fail($sformatf("record %0d is %016h at cycle %0d, expected %016h", records_seen, data, c, word[63:0]));
    else if (word[127:96] != ANY_CYCLE && longint'(word[127:96]) != c)
      fail($sformatf("record %0d (%016h) sent at cycle %0d, expected at cycle %0d", records_seen, data, c,
                     word[127:96]));
    record_index = next_expected(KIND_RECORD, record_index + 1);
  endtask

  task automatic check_heater(input longint c, input logic [9:0] code);
    logic [127:0] word;
    heater_changes_seen++;
    if (verbose)
      $display("cycle %0d: heater code %0d", c, code);
    if (heater_index >= expect_end) begin
      fail($sformatf("unexpected heater code %0d at cycle %0d", code, c));
      return;
    end
    word = expect_words[heater_index];
    if (code !== word[9:0])
      fail($sformatf("heater change %0d is %0d at cycle %0d, expected %0d", heater_changes_seen, code, c,
                     word[9:0]));
    else if (word[127:96] != ANY_CYCLE && longint'(word[127:96]) != c)
      fail($sformatf("heater code %0d shown at cycle %0d, expected at cycle %0d", code, c, word[127:96]));
    heater_index = next_expected(KIND_HEATER, heater_index + 1);
  endtask

  task automatic model_reset;
    model_proc_en = 1'b0;
    model_wedge_seen = 1'b0;
    model_wedge_cycle = -1;
    model_previous_index = -1;
    model_revolution = '0;
    model_reader_count = 0;
    model_reader_cycle = -1;
    stretch_samples = 0;
    control_writes_applied = control_writes;
    wedges_writes_applied = wedges_writes;
    model_wedges = (1 << WEDGE_BITS) - 1;
    model_predicted = 1'b0;
    model_status_cycle = cycle;
    numbering_unsure = 1'b0;
    strobe_count = 0;
  endtask

  // proc_en and WEDGES follow the acknowledge of their writes, since the exact edge of a write is not defined
  task automatic model_edge(input longint c);
    int sample;
    int index;
    int prediction;
    int cause;
    bit setting_pending;
    if (!rst_at_edge || c <= rst_release_cycle + 2) begin
      model_reset();
      return;
    end

    if (control_writes_applied != control_writes) begin
      control_writes_applied = control_writes;
      if (control_value[0] && !model_proc_en) begin
        model_wedge_seen = 1'b0;
        model_previous_index = -1;
        model_predicted = 1'b0;
      end
      model_proc_en = control_value[0];
      model_status_cycle = c;
    end

    if (wedges_writes_applied != wedges_writes) begin
      wedges_writes_applied = wedges_writes;
      model_wedges = int'(wedges_value[WEDGE_BITS-1:0]);
      model_predicted = 1'b0;
    end

    // a strobe during a CONTROL or WEDGES write leaves the numbering unsure until the next strobe
    setting_pending = host_phase == 1 && reg_write && (reg_addr == ADDR_CONTROL || reg_addr == ADDR_WEDGES);
    if (servo_wedge_strobe && setting_pending)
      numbering_unsure = 1'b1;

    if (servo_wedge_strobe && model_proc_en && (model_wedge_cycle < 0 || c - model_wedge_cycle >= 64)) begin
      index = int'(servo_wedge);
      prediction = (model_previous_index + 1 > model_wedges) ? 0 : model_previous_index + 1;
      if (index > model_wedges)
        cause = 1;
      else if (model_predicted && index != prediction)
        cause = 2;
      else
        cause = 0;
      if (model_previous_index >= 0 && index <= model_previous_index)
        model_revolution++;

      strobe_key[strobe_count % STROBE_DEPTH] = {model_revolution, servo_wedge};
      strobe_cycle[strobe_count % STROBE_DEPTH] = c;
      strobe_cause[strobe_count % STROBE_DEPTH] = cause;
      strobe_prediction[strobe_count % STROBE_DEPTH] = model_predicted ? prediction : 0;
      strobe_sure[strobe_count % STROBE_DEPTH] = !numbering_unsure;
      strobe_count++;
      numbering_unsure = setting_pending;

      model_previous_index = index;
      model_predicted = 1'b1;
      model_wedge = servo_wedge;
      model_wedge_cycle = c;
      model_wedge_seen = 1'b1;
      model_reader_count = 0;
      model_status_cycle = c;
    end

    if (afe_rdr_valid && model_proc_en && model_wedge_seen && (model_reader_cycle < 0 || c - model_reader_cycle >= 8)) begin
      sample = (model_reader_count > 255) ? 255 : model_reader_count;
      trace_key[trace_count % TRACE_DEPTH] = {model_revolution, model_wedge, sample[7:0]};
      trace_cycle[trace_count % TRACE_DEPTH] = c;
      trace_count++;
      model_reader_count++;
      model_reader_cycle = c;

      if (stretch_samples == 0 || c - stretch_last > 64) begin
        stretch_first = c;
        stretch_samples = 0;
      end
      stretch_samples++;
      stretch_last = c;
      if (stretch_samples > best_samples) begin
        best_samples = stretch_samples;
        best_first = stretch_first;
        best_last = stretch_last;
      end
    end
  endtask

  // asperity latency, from the capture of the reader sample to the transfer
  task automatic measure_latency(input longint c, input logic [63:0] data);
    logic [11+WEDGE_BITS:0] key;
    longint capture;
    int latency;
    int oldest;
    key = {data[60:57], data[56:47], data[42:35]};
    capture = -1;
    oldest = (trace_count > TRACE_DEPTH) ? trace_count - TRACE_DEPTH : 0;
    for (int i = trace_count - 1; i >= oldest && capture < 0; i--)
      if (trace_key[i % TRACE_DEPTH] == key && trace_cycle[i % TRACE_DEPTH] < c)
        capture = trace_cycle[i % TRACE_DEPTH];
    if (capture < 0) begin
      fail($sformatf("asperity record %016h at cycle %0d matches no reader sample driven", data, c));
      return;
    end
    if (ready_low_cycle >= capture)
      return;
    latency = int'(c - capture);
    latency_count++;
    if (latency > latency_max)
      latency_max = latency;
    if (latency > LATENCY_LIMIT)
      fail($sformatf("asperity record %016h took %0d cycles from capture at %0d to transfer at %0d", data, latency,
                     capture, c));
  endtask

  // cause and predicted index of an anomaly record against the strobe that it reports
  task automatic check_anomaly(input longint c, input logic [63:0] data);
    logic [3+WEDGE_BITS:0] key;
    int cause;
    int found;
    int oldest;
    cause = int'(data[46:45]);
    if (cause == 3)
      return;

    key = {data[60:57], data[56:47]};
    found = -1;
    oldest = (strobe_count > STROBE_DEPTH) ? strobe_count - STROBE_DEPTH : 0;
    for (int i = strobe_count - 1; i >= oldest && found < 0; i--)
      if (strobe_key[i % STROBE_DEPTH] == key && strobe_cycle[i % STROBE_DEPTH] < c)
        found = i % STROBE_DEPTH;
    if (found < 0)
      fail($sformatf("anomaly record %016h at cycle %0d matches no wedge strobe accepted", data, c));
    else if (!strobe_sure[found])
      return;
    else if (strobe_cause[found] != cause)
      fail($sformatf("anomaly record %016h at cycle %0d gives cause %0d for the strobe at %0d, expected cause %0d",
                     data, c, cause, strobe_cycle[found], strobe_cause[found]));
    else if (int'(data[WEDGE_BITS-1:0]) != strobe_prediction[found])
      fail($sformatf("anomaly record %016h at cycle %0d predicts index %0d for the strobe at %0d, expected %0d",
                     data, c, data[WEDGE_BITS-1:0], strobe_cycle[found], strobe_prediction[found]));
  endtask

  // outputs are sampled and inputs driven at the falling edge, which keeps zero-delay netlists free of races
  always @(negedge clk) begin
    logic now_valid;
    logic [63:0] now_data;
    logic [9:0] now_heater;
    longint change_cycle;
    if (setup_done && !run_over) begin
      now_valid = evt_valid;
      now_data = evt_data;
      now_heater = heater_code;

      if (armed && !end_reached) begin
        if ($isunknown(now_valid))
          fail("evt_valid is unknown");
        else if (now_valid && $isunknown(now_data))
          fail($sformatf("evt_data is unknown while evt_valid is high: %h", now_data));
        if ($isunknown(now_heater))
          fail("heater_code is unknown");
        if ((!rst_n || cycle <= rst_release_cycle + 2) && (now_valid !== 1'b0 || now_heater !== '0))
          fail($sformatf("evt_valid %b and heater_code %0d while the clk domain is in reset", now_valid, now_heater));

        if (previous_armed && previous_valid === 1'b1 && rst_at_edge) begin
          if (ready_at_edge) begin
            check_record(cycle, previous_data);
            if (previous_data[63:61] == RECORD_ASPERITY)
              measure_latency(cycle, previous_data);
            else if (previous_data[63:61] == RECORD_ANOMALY)
              check_anomaly(cycle, previous_data);
          end else if (rst_n && (now_valid !== 1'b1 || now_data !== previous_data)) begin
            fail($sformatf("event port changed from %016h while evt_ready was low", previous_data));
          end
        end

        if (now_heater !== last_heater && !$isunknown(now_heater)) begin
          change_cycle = (rst_at_edge && !rst_n) ? cycle + 1 : cycle;
          check_heater(change_cycle, now_heater);
          last_heater = now_heater;
        end
        previous_armed = 1'b1;
      end
      previous_valid = now_valid;
      previous_data = now_data;

      model_edge(cycle);

      if (cycle == end_cycle)
        end_checks();

      prepare(cycle + 1);

      if (cycle > end_cycle + WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: run did not finish within %0d cycles of its end word", WATCHDOG_CYCLES));
        finish_run();
      end
    end
  end

  task automatic end_checks;
    if (record_index < expect_end)
      fail($sformatf("expected record %016h (cycle %0d) was not sent; %0d records seen",
                     expect_words[record_index][63:0], expect_words[record_index][127:96], records_seen));
    if (heater_index < expect_end)
      fail($sformatf("expected heater code %0d (cycle %0d) was not shown; %0d changes seen",
                     expect_words[heater_index][9:0], expect_words[heater_index][127:96], heater_changes_seen));
    if (!host_idle)
      fail("register accesses of the stimulus were still pending at the end word");
    if (!armed)
      fail("the case never asserted both resets");
    end_reached = 1'b1;
  endtask

  // fields of the registers that the bench mirrors
  function automatic logic [31:0] mirror_fields(input logic [11:0] address);
    case (address)
      ADDR_WEDGES: return 32'h0000_03FF;
      ADDR_TD_RULE: return 32'h0000_3FFF;
      ADDR_TD_WINDOW: return 32'h03FF_03FF;
      ADDR_MEM_ADDR: return 32'h0000_73FF;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] mirror_value(input logic [11:0] address);
    case (address)
      ADDR_WEDGES: return mirror_wedges;
      ADDR_TD_RULE: return mirror_td_rule;
      ADDR_TD_WINDOW: return mirror_td_window;
      default: return mirror_mem_addr;
    endcase
  endfunction

  task automatic mirror_write(input logic [11:0] address, input logic [31:0] data);
    case (address)
      ADDR_WEDGES: mirror_wedges = data & mirror_fields(address);
      ADDR_TD_RULE: mirror_td_rule = data & mirror_fields(address);
      ADDR_TD_WINDOW: mirror_td_window = data & mirror_fields(address);
      ADDR_MEM_ADDR: mirror_mem_addr = data & mirror_fields(address);
      default: ;
    endcase
  endtask

  always @(negedge rst_n) begin
    mirror_wedges = 32'h0000_03FF;
    mirror_td_rule = 32'h0000_0884;
    mirror_td_window = 32'h0008_0004;
    mirror_mem_addr = 32'h0000_0000;
  end

  // reads against the mirror and the bench's own wedge
  task automatic check_read(input logic [11:0] address, input logic [31:0] data);
    bit open;
    if (mirror_fields(address) != '0) begin
      if (data !== mirror_value(address))
        fail($sformatf("read of %03h gave %08h, but the last write or reset left %08h", address, data,
                       mirror_value(address)));
    end else if (address == ADDR_STATUS) begin
      open = model_proc_en && model_wedge_seen;
      if (numbering_unsure || model_status_cycle >= host_request_cycle - STATUS_MARGIN)
        return;
      if (data[20] !== open)
        fail($sformatf("STATUS reads %08h, wedge-open bit %b, but the bench has %0s wedge open", data, data[20],
                       open ? "a" : "no"));
      else if (open && data[19:10] !== model_wedge)
        fail($sformatf("STATUS reads %08h, wedge index %0d, but the bench's wedge is %0d", data, data[19:10],
                       model_wedge));
    end
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    longint start;
    bit late;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    host_phase = 1;
    host_request_edge = reg_edge;
    host_request_cycle = cycle;
    late = 1'b0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1)
        break;
      start = (reset_release_reg_edge > host_request_edge) ? reset_release_reg_edge : host_request_edge;
      if (rst_n && reg_rst_n && !late && reg_edge - start >= ACK_LIMIT) begin
        late = 1'b1;
        fail($sformatf("no reg_ack within %0d reg_clk cycles of the request to address %03h", ACK_LIMIT, address));
      end
    end
    read_data = reg_rdata;
    if (verbose)
      $display("cycle %0d: %0s %03h %08h, reg_ack at reg_clk edge %0d after request at %0d", cycle,
               write ? "write" : "read", address, write ? data : read_data, reg_edge, host_request_edge);
    if (write && address == ADDR_CONTROL) begin
      control_value = data;
      control_writes++;
    end
    if (write && address == ADDR_WEDGES) begin
      wedges_value = data;
      wedges_writes++;
    end
    if (write)
      mirror_write(address, data);

    @(posedge reg_clk);
    #1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    host_phase = 2;
    forever begin
      @(negedge reg_clk);
      if (reg_ack !== 1'b1)
        break;
      if (!write && reg_rdata !== read_data)
        fail($sformatf("reg_rdata moved from %08h to %08h while reg_ack was high", read_data, reg_rdata));
    end
    @(posedge reg_clk);
    #1;
    host_phase = 0;
  endtask

  // register port host
  initial begin
    logic [127:0] word;
    logic [7:0] op;
    logic [31:0] mask;
    logic [31:0] expected;
    logic [31:0] read_data;
    int tries;
    int limit;
    bit matched;

    wait (setup_done);
    @(posedge reg_clk);
    #1;
    for (int i = 0; i < stim_end; i++) begin
      word = stim[i];
      op = word[95:88];
      if (op == OP_WRITE || op == OP_READ || op == OP_POLL) begin
        while (reg_edge_time(reg_edge) < edge_time(word_cycle(word))) begin
          @(posedge reg_clk);
          #1;
        end
        mask = word[75:44];
        expected = word[31:0];
        // reads carry the complement of the expected value as write data, so a read that stores shows on the next read
        case (op)
          OP_WRITE:
            access(1'b1, word[43:32], word[31:0], read_data);
          OP_READ: begin
            access(1'b0, word[43:32], ~expected, read_data);
            check_read(word[43:32], read_data);
            if ((read_data & mask) !== (expected & mask))
              fail($sformatf("read of %03h gave %08h, expected %08h under mask %08h", word[43:32], read_data,
                             expected, mask));
          end
          default: begin
            limit = (word[87:80] == 0) ? 1 : int'(word[87:80]);
            matched = 1'b0;
            for (tries = 0; tries < limit && !matched; tries++) begin
              access(1'b0, word[43:32], ~expected, read_data);
              check_read(word[43:32], read_data);
              matched = ((read_data & mask) === (expected & mask));
            end
            if (!matched)
              fail($sformatf("poll of %03h gave %08h after %0d reads, expected %08h under mask %08h", word[43:32],
                             read_data, limit, expected, mask));
          end
        endcase
      end
    end
    host_idle = 1'b1;

    // cycles_per_sample holds only if every driven strobe was accepted
    wait (end_reached);
    if (workload) begin
      access(1'b0, ADDR_ERRORS, '1, read_data);
      if (read_data[15:0] !== 16'h0000)
        fail($sformatf("ERRORS reads %08h, so strobes were dropped", read_data));
      if (best_samples < 2) begin
        fail("no sustained reader stream to measure cycles_per_sample");
      end else begin
        samples_figure = real'(best_last - best_first) / real'(best_samples - 1);
        samples_figure_ready = 1'b1;
      end
      if (latency_count == 0)
        fail("no asperity record with evt_ready high to measure latency");
    end
    finish_run();
  end

  always @(negedge reg_clk) begin
    if (setup_done && !run_over && armed) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end else begin
        if (reg_ack && $isunknown(reg_rdata))
          fail($sformatf("reg_rdata is unknown while reg_ack is high: %h", reg_rdata));
        if (!reg_ack && reg_rdata !== '0)
          fail($sformatf("reg_rdata is %h while reg_ack is low", reg_rdata));
        if (reg_ack && (reg_window || !rst_n || !reg_rst_n))
          fail("reg_ack high while a reset holds the port");
        if (reg_ack && !previous_ack && (host_phase != 1 || reg_edge <= host_request_edge))
          fail("reg_ack rose without a request");
        if (!reg_ack && previous_ack && host_phase == 1 && rst_n && reg_rst_n && reset_events == previous_reset_events)
          fail("reg_ack fell while reg_req was held");
      end
      previous_ack = (reg_ack === 1'b1);
      previous_reset_events = reset_events;
    end
  end

endmodule
