module pt_reg_cdc (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        access,
  output logic        write,
  output logic [11:0] address,
  output logic [31:0] wdata,
  input  logic [31:0] rdata
);

  // register-port side
  logic request;
  logic request_level;
  logic acknowledge_level;
  logic acknowledge_sync;
  logic capture;
  logic ack_rise;
  logic ack_fall;
  logic hold_clk;
  logic rdata_clk;

  assign capture = request & !request_level & !reg_ack & !acknowledge_sync;
  assign ack_rise = request_level & acknowledge_sync & !reg_ack;
  assign ack_fall = reg_ack & !request;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      request <= 1'b0;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      request <= reg_req;
      if (capture) begin
        request_level <= 1'b1;
      end else if (ack_fall) begin
        request_level <= 1'b0;
      end
      if (ack_rise) begin
        reg_ack <= 1'b1;
      end else if (ack_fall) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // request fields load only while idle and have no reset, to keep the clk side from reading a mixture
  pt_clock_gate u_hold_gate (
    .clk     (reg_clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    write <= reg_write;
    address <= reg_addr;
    wdata <= reg_wdata;
  end

  logic [31:0] read_hold;

  pt_clock_gate u_rdata_gate (
    .clk     (reg_clk),
    .enable  (ack_rise | ack_fall),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= ack_rise ? read_hold : 32'd0;
    end
  end

  pt_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge_level),
    .q     (acknowledge_sync)
  );

  // clk side
  logic request_sync;
  logic read_clk;

  pt_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_sync)
  );

  assign access = request_sync & !acknowledge_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_level <= 1'b0;
    end else begin
      acknowledge_level <= request_sync;
    end
  end

  pt_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (access),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_hold <= write ? 32'd0 : rdata;
  end

endmodule
