`timescale 1ns / 1ps

module counters_tb;

  localparam logic [11:0] AddressLost = 12'h012;
  localparam logic [11:0] AddressErrors = 12'h013;

  typedef enum int {LostOther, LostAsperity, EcsDrops, ReaderDrops, Anomalies} field_t;

  localparam string FIELD_NAMES [5] = '{"LOST[15:0] other record", "LOST[31:16] asperity record",
      "ERRORS[7:0] ECS strobe drop", "ERRORS[15:8] reader strobe drop", "ERRORS[23:16] wedge anomaly"};

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic access = 1'b0;
  logic write = 1'b0;
  logic [11:0] address = '0;
  logic [31:0] wdata = '0;
  logic [31:0] rdata;
  logic lost_clear;
  logic [15:0] lost_other;
  logic [15:0] lost_asp;
  logic ecs_drop = 1'b0;
  logic rdr_drop = 1'b0;
  logic anomaly_count = 1'b0;
  logic asp_valid = 1'b0;
  logic exc_valid = 1'b0;

  always #5 clk = !clk;

  pt_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .access          (access),
    .write           (write),
    .address         (address),
    .wdata           (wdata),
    .rdata           (rdata),
    .lost_clear      (lost_clear),
    .td_state        ('0),
    .td_code         ('0),
    .td_contact_code ('0),
    .armed_reader    (1'b0),
    .armed_harm      (1'b0),
    .revs_reader     ('0),
    .revs_harm       ('0),
    .wedge_index     ('0),
    .wedge_open      (1'b0),
    .lost_other      (lost_other),
    .lost_asp        (lost_asp),
    .ecs_drop        (ecs_drop),
    .rdr_drop        (rdr_drop),
    .anomaly_count   (anomaly_count),
    .host_grant      ('0),
    .base_data       ('0),
    .hmean0_data     ('0),
    .hmean1_data     ('0),
    .hvar0_data      ('0),
    .hvar1_data      ('0),
    .peak_data       ('0)
  );

  pt_event u_event (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .asp_valid          (asp_valid),
    .asp_mask           ('0),
    .asp_number         ('0),
    .asp_index          ('0),
    .asp_revolution     ('0),
    .mag                ('0),
    .exc_valid          (exc_valid),
    .exc_number         ('0),
    .exc_index          ('0),
    .exc_revolution     ('0),
    .exc_square         ('0),
    .contact_valid      (1'b0),
    .contact_index      ('0),
    .contact_revolution ('0),
    .contact_mask       ('0),
    .contact_energy     ('0),
    .td_valid           (1'b0),
    .td_event           ('0),
    .td_contact_code    ('0),
    .td_code            ('0),
    .anomaly_valid      (1'b0),
    .anomaly_cause      ('0),
    .anomaly_predicted  ('0),
    .wedge_index        ('0),
    .revolution         ('0),
    .evt_ready          (1'b0),
    .lost_clear         (lost_clear),
    .evt_valid          (),
    .evt_data           (),
    .lost_other         (lost_other),
    .lost_asp           (lost_asp)
  );

  int checks = 0;
  int failures = 0;

  // inputs change at the falling edge, half a period clear of the gates' latches
  task automatic store(input logic [11:0] target);
    @(negedge clk);
    access = 1'b1;
    write = 1'b1;
    address = target;
    @(negedge clk);
    access = 1'b0;
    write = 1'b0;
  endtask

  task automatic read_word(input logic [11:0] target, output logic [31:0] word);
    address = target;
    #1;
    word = rdata;
  endtask

  // The clearing write is stored at edge W, and the event is due to be counted at edge W+offset.
  // An asperity record reaches the queue one edge after asp_valid, so its strobe leads by a cycle.
  task automatic clear_case(input field_t field, input int offset, input int expected);
    logic [11:0] target;
    logic [31:0] word;
    int shift;
    string edge_name;

    target = (field inside {LostOther, LostAsperity}) ? AddressLost : AddressErrors;
    shift = (field == LostAsperity) ? 16 : (field == ReaderDrops) ? 8 : (field == Anomalies) ? 16 : 0;
    edge_name = $sformatf("%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);

    store(AddressLost);
    store(AddressErrors);
    repeat (3) @(negedge clk);

    for (int cycle = -2; cycle <= 3; cycle++) begin
      access = (cycle == 0);
      write = (cycle == 0);
      address = target;
      exc_valid = (field == LostOther) && (cycle == offset);
      asp_valid = (field == LostAsperity) && (cycle == offset - 1);
      ecs_drop = (field == EcsDrops) && (cycle == offset);
      rdr_drop = (field == ReaderDrops) && (cycle == offset);
      anomaly_count = (field == Anomalies) && (cycle == offset);
      @(negedge clk);
    end
    {access, write, exc_valid, asp_valid, ecs_drop, rdr_drop, anomaly_count} = '0;
    repeat (3) @(negedge clk);

    read_word(target, word);
    checks++;
    if (word === 32'(expected) << shift) begin
      $display("%s at write edge %s: reads %0d, expected %0d, ok", FIELD_NAMES[field], edge_name,
               (word >> shift) & 32'hffff, expected);
    end else begin
      failures++;
      $display("COUNTERS FAIL %s at write edge %s: register reads 0x%08h, expected %0d in the field",
               FIELD_NAMES[field], edge_name, word, expected);
    end
  endtask

  initial begin
    logic [31:0] word;

    // The reset falls after time zero so that its edge is seen. The error counters get no clock
    // edge while the reset is held, and an initial low level would leave them unknown.
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    read_word(AddressErrors, word);
    checks++;
    if (word !== 32'd0) begin
      failures++;
      $display("COUNTERS FAIL after reset: ERRORS reads 0x%08h, expected 0", word);
    end

    // fill the output register, the general FIFO and the asperity queue, with evt_ready held low
    exc_valid = 1'b1;
    repeat (20) @(negedge clk);
    exc_valid = 1'b0;
    asp_valid = 1'b1;
    repeat (6) @(negedge clk);
    asp_valid = 1'b0;
    repeat (3) @(negedge clk);
    read_word(AddressLost, word);
    checks++;
    if (word !== {16'd2, 16'd3}) begin
      failures++;
      $display("COUNTERS FAIL queues not full: LOST reads 0x%08h, expected 0x00020003", word);
    end

    // Both registers clear at the write edge, with priority over a loss at that edge. A loss one edge
    // before the write must be cleared too, which catches a clear left out of a clock gate enable.
    for (int offset = -1; offset < 3; offset++) begin
      clear_case(LostOther, offset, offset > 0);
      clear_case(LostAsperity, offset, offset > 0);
      clear_case(EcsDrops, offset, offset > 0);
      clear_case(ReaderDrops, offset, offset > 0);
      clear_case(Anomalies, offset, offset > 0);
    end

    if (failures == 0)
      $display("COUNTERS PASS");
    else
      $display("COUNTERS FAIL: %0d of %0d checks failed", failures, checks);
    $finish;
  end

endmodule
