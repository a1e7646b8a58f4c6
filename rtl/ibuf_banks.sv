// Flit banks

module ibuf_banks
  import ibuf_pkg::*;
(
  input  logic                                   clk,

  // Bank writes from the allocation registers
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]    write_bank,
  input  logic [NUM_PORTS-1:0][SLOT_W-1:0]       write_slot,
  input  logic [NUM_PORTS-1:0][DATA_W-1:0]       write_data,

  // Bank reads of the dequeues
  input  logic [NUM_PORTS-1:0]                   read_valid,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]    read_bank,
  input  logic [NUM_PORTS-1:0][SLOT_W-1:0]       read_slot,

  output logic [NUM_BANKS-1:0][DATA_W-1:0]       bank_data
);

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic                 enable;
    logic                 write;
    logic [ADDR_W-1:0]    address;
    logic [DATA_W-1:0]    data;

    // Give the bank to the write of its port, else to the read
    always_comb begin
      enable = 1'b0;
      write = 1'b0;
      address = '0;
      data = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (read_valid[p] && read_bank[p][b]) begin
          enable = 1'b1;
          address = read_slot[p][ADDR_W-1:0];
        end
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (write_bank[p][b]) begin
          enable = 1'b1;
          write = 1'b1;
          address = write_slot[p][ADDR_W-1:0];
        end
        data = data | ({DATA_W{write_bank[p][b]}} & write_data[p]);
      end
    end

    ibuf_sram_bank u_bank (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (data),
      .read_data  (bank_data[b])
    );
  end

endmodule
