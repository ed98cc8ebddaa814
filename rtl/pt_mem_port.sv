module pt_mem_port #(
  parameter int WEDGE_BITS = 9
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  datapath_write,
  input  logic                  datapath_read,
  input  logic [WEDGE_BITS-1:0] datapath_address,
  input  logic                  host_request,
  input  logic                  host_write,
  input  logic [WEDGE_BITS-1:0] host_address,
  output logic                  host_grant,
  output logic                  enable,
  output logic                  write,
  output logic                  read,
  output logic [WEDGE_BITS-1:0] address,
  output logic                  host_select,
  output logic                  capture
);

  // the datapath goes first
  logic datapath_access;

  assign datapath_access = datapath_write | datapath_read;
  assign host_grant = host_request & !datapath_access;

  // access registers
  logic port_clk;

  pt_clock_gate u_port_gate (
    .clk     (clk),
    .enable  (datapath_access | host_request | enable | capture),
    .scan_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
      address <= '0;
      host_select <= 1'b0;
      capture <= 1'b0;
    end else begin
      enable <= datapath_access | host_grant;
      write <= datapath_access ? datapath_write : host_write;
      read <= datapath_access ? datapath_read : !host_write;
      address <= datapath_access ? datapath_address : host_address;
      host_select <= !datapath_access;
      capture <= enable & read;
    end
  end

endmodule
