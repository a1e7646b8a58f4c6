// Register bus relay beside a partition

module ibuf_reg_relay (
  input  logic clk,
  input  logic axil_clk,
  input  logic axil_rst_sync_n,
  input  logic axil_live,

  // From and to the register block
  input  logic request,
  input  logic write,
  input  logic port,
  input  logic [3:0] offset,
  input  logic [9:0] wdata,
  input  logic [1:0] wstrb,
  output logic done,
  output logic error,
  output logic [31:0] rdata,

  // To and from the partition
  output logic cfg_rst_n,
  output logic cfg_request,
  output logic cfg_write,
  output logic cfg_port,
  output logic [3:0] cfg_offset,
  output logic [9:0] cfg_wdata,
  output logic [1:0] cfg_wstrb,
  input  logic sts_done,
  input  logic sts_error,
  input  logic [31:0] sts_rdata
);

  // Copy the register reset on the core clock
  // The divider stops while both resets are low, so an axil_clk flop here would miss the reset at power-on.
  always_ff @(posedge clk) begin
    cfg_rst_n <= axil_live;
  end

  // Relay the request
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_sync_n) begin
      cfg_request <= 1'b0;
    end else begin
      cfg_request <= request;
    end
  end

  always_ff @(posedge axil_clk) begin
    cfg_write <= write;
    cfg_port <= port;
    cfg_offset <= offset;
    cfg_wdata <= wdata;
    cfg_wstrb <= wstrb;
  end

  // Relay the response
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_sync_n) begin
      done <= 1'b0;
    end else begin
      done <= sts_done;
    end
  end

  always_ff @(posedge axil_clk) begin
    error <= sts_error;
    rdata <= sts_rdata;
  end

endmodule
