module pt_touchdown #(
  parameter int WEDGE_BITS = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic                  harm_clear,
  input  logic                  armed,
  input  logic                  contact_valid,
  input  logic                  contact_wedge,
  input  logic [WEDGE_BITS-1:0] contact_index,
  input  logic                  rev_eval,
  input  logic                  cmd_start,
  input  logic                  cmd_abort,
  input  logic [9:0]            td_start,
  input  logic [9:0]            td_limit,
  input  logic [9:0]            td_backoff,
  input  logic [5:0]            td_step,
  input  logic [3:0]            td_dwell,
  input  logic [3:0]            td_consec,
  input  logic [WEDGE_BITS-1:0] td_m,
  input  logic [WEDGE_BITS-1:0] td_n,
  output logic [9:0]            code,
  output logic [2:0]            state,
  output logic [9:0]            contact_code,
  output logic                  event_valid,
  output logic [2:0]            event_code
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WAIT = 3'd1;
  localparam logic [2:0] DWELL = 3'd2;
  localparam logic [2:0] DONE = 3'd3;
  localparam logic [2:0] STOPPED = 3'd4;

  localparam logic [2:0] EVENT_CONTACT = 3'd1;
  localparam logic [2:0] EVENT_LIMIT = 3'd2;
  localparam logic [2:0] EVENT_ABORT = 3'd3;
  localparam logic [2:0] EVENT_RESTART = 3'd4;

  logic                  enable_last;
  logic [WEDGE_BITS-1:0] hot_wedges;
  logic [3:0]            consecutive;
  logic [3:0]            dwell;
  logic                  counting;

  // decisions
  logic        searching;
  logic        abort;
  logic        restart;
  logic        begin_search;
  logic        arm;
  logic        evaluate;
  logic        count_wedge;
  logic        hot;
  logic [3:0]  consecutive_next;
  logic [3:0]  dwell_next;
  logic        contact;
  logic        step_due;
  logic [10:0] stepped_code;
  logic        past_limit;
  logic [9:0]  backed_off_code;

  assign searching = (state == WAIT) | (state == DWELL);
  assign abort = cmd_abort & (searching | (state == DONE));
  assign restart = (harm_clear | (enable_last & !enable)) & searching;
  assign begin_search = cmd_start & !cmd_abort & enable & !searching;
  assign arm = (state == WAIT) & armed & enable;
  assign evaluate = (state == DWELL) & rev_eval;
  assign count_wedge = (state == DWELL) & contact_valid & contact_wedge & (contact_index < td_n);

  assign hot = (hot_wedges >= td_m);
  assign consecutive_next = hot ? consecutive + 4'd1 : 4'd0;
  assign dwell_next = dwell + 4'd1;
  assign contact = counting & (consecutive_next >= td_consec);
  assign step_due = counting & !contact & (dwell_next >= td_dwell);
  assign stepped_code = {1'b0, code} + {5'd0, td_step};
  assign past_limit = (stepped_code > {1'b0, td_limit});
  assign backed_off_code = (code > td_backoff) ? code - td_backoff : 10'd0;

  // sequencer clock
  logic sequencer_clk;

  pt_clock_gate u_sequencer_gate (
    .clk     (clk),
    .enable  (cmd_start | cmd_abort | harm_clear | rev_eval | contact_valid | (enable != enable_last) | arm | event_valid),
    .scan_en (scan_en),
    .gclk    (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      code <= '0;
      contact_code <= '0;
      event_valid <= 1'b0;
      event_code <= '0;
      enable_last <= 1'b0;
      hot_wedges <= '0;
      consecutive <= '0;
      dwell <= '0;
      counting <= 1'b0;
    end else begin
      enable_last <= enable;
      event_valid <= 1'b0;

      if (abort) begin
        state <= STOPPED;
        code <= '0;
        event_valid <= 1'b1;
        event_code <= EVENT_ABORT;
      end else if (restart) begin
        state <= WAIT;
        code <= td_start;
        event_valid <= 1'b1;
        event_code <= EVENT_RESTART;
      end else if (begin_search) begin
        state <= WAIT;
        code <= td_start;
      end else if (arm) begin
        state <= DWELL;
        hot_wedges <= '0;
        consecutive <= '0;
        dwell <= '0;
        counting <= 1'b0;
      end else if (evaluate) begin
        hot_wedges <= '0;
        counting <= 1'b1;
        if (contact) begin
          state <= DONE;
          contact_code <= code;
          code <= backed_off_code;
          event_valid <= 1'b1;
          event_code <= EVENT_CONTACT;
        end else if (step_due) begin
          consecutive <= '0;
          dwell <= '0;
          if (past_limit) begin
            state <= STOPPED;
            code <= '0;
            event_valid <= 1'b1;
            event_code <= EVENT_LIMIT;
          end else begin
            code <= stepped_code[9:0];
          end
        end else if (counting) begin
          consecutive <= consecutive_next;
          dwell <= dwell_next;
        end
      end else if (count_wedge) begin
        hot_wedges <= hot_wedges + WEDGE_BITS'(1);
      end
    end
  end

endmodule
