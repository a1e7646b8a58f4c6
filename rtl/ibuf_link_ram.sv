// Link RAM wrapper

module ibuf_link_ram (
  input  logic                        clk,
  input  logic                        read_enable,
  input  logic [ibuf_pkg::ADDR_W-1:0] read_address,
  output logic [2*ibuf_pkg::HALF_W-1:0] read_data,
  input  logic                        write_enable,
  input  logic [ibuf_pkg::ADDR_W-1:0] write_address,
  input  logic [2*ibuf_pkg::HALF_W-1:0] write_data,
  input  logic [2*ibuf_pkg::HALF_W-1:0] write_mask
);

  fakeregfile_64x64 u_ram (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
