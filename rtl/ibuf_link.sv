// Link RAMs

module ibuf_link
  import ibuf_pkg::*;
(
  input  logic                              clk,

  // Link writes at the old tails
  input  logic [NUM_PORTS-1:0]              write,
  input  logic [NUM_PORTS-1:0][SLOT_W-1:0]  write_slot,
  input  link_entry_t [NUM_PORTS-1:0]       write_entry,

  // Link reads of the dequeues
  input  logic [NUM_PORTS-1:0]              read,
  input  logic [NUM_PORTS-1:0][SLOT_W-1:0]  read_slot,

  // Entries read last cycle, and whether the queue table takes them
  output link_entry_t [NUM_PORTS-1:0]       read_entry,
  input  logic [NUM_PORTS-1:0]              read_used,
  output logic [NUM_PORTS-1:0]              parity_error
);

  localparam int PAD_W = HALF_W - LINK_W;

  logic [NUM_PAIRS-1:0]                     ram_read;
  logic [NUM_PAIRS-1:0][ADDR_W-1:0]         ram_read_address;
  logic [NUM_PAIRS-1:0][2*HALF_W-1:0]       ram_read_data;
  logic [NUM_PAIRS-1:0]                     ram_write;
  logic [NUM_PAIRS-1:0][ADDR_W-1:0]         ram_write_address;
  logic [NUM_PAIRS-1:0][2*HALF_W-1:0]       ram_write_data;
  logic [NUM_PAIRS-1:0][2*HALF_W-1:0]       ram_write_mask;

  logic [NUM_PORTS-1:0][NUM_PAIRS-1:0]      read_pair;
  logic [NUM_PORTS-1:0]                     read_half;
  logic [NUM_PORTS-1:0]                     forward;
  link_entry_t [NUM_PORTS-1:0]              forward_entry;

  function automatic logic [NUM_PAIRS-1:0] pair_onehot(input logic [PAIR_W-1:0] pair);
    pair_onehot = '0;
    pair_onehot[pair] = 1'b1;
  endfunction

  // Route each port's read and write to the RAM of its bank pair
  always_comb begin
    for (int r = 0; r < NUM_PAIRS; r++) begin
      ram_read[r] = 1'b0;
      ram_read_address[r] = '0;
      ram_write[r] = 1'b0;
      ram_write_address[r] = '0;
      ram_write_data[r] = '0;
      ram_write_mask[r] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (read[p] && read_slot[p][SLOT_W-1 -: PAIR_W] == PAIR_W'(r)) begin
          ram_read[r] = 1'b1;
          ram_read_address[r] = read_slot[p][ADDR_W-1:0];
        end
        if (write[p] && write_slot[p][SLOT_W-1 -: PAIR_W] == PAIR_W'(r)) begin
          ram_write[r] = 1'b1;
          ram_write_address[r] = write_slot[p][ADDR_W-1:0];
          ram_write_data[r] = {2{{PAD_W{1'b0}}, write_entry[p]}};
          ram_write_mask[r] = write_slot[p][ADDR_W] ? {{HALF_W{1'b1}}, {HALF_W{1'b0}}} : {{HALF_W{1'b0}}, {HALF_W{1'b1}}};
        end
      end
    end
  end

  for (genvar r = 0; r < NUM_PAIRS; r++) begin : g_ram
    ibuf_link_ram u_ram (
      .clk           (clk),
      .read_enable   (ram_read[r]),
      .read_address  (ram_read_address[r]),
      .read_data     (ram_read_data[r]),
      .write_enable  (ram_write[r]),
      .write_address (ram_write_address[r]),
      .write_data    (ram_write_data[r]),
      .write_mask    (ram_write_mask[r])
    );
  end

  // Forward a write to a read of the same slot, since the RAM's read-during-write data is not used
  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      read_pair[p] <= pair_onehot(read_slot[p][SLOT_W-1 -: PAIR_W]);
      read_half[p] <= read_slot[p][ADDR_W];
      forward[p] <= write[p] & (write_slot[p] == read_slot[p]);
      forward_entry[p] <= write_entry[p];
    end
  end

  // Select the entry of each port
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [LINK_W-1:0] stored_entry;
      stored_entry = '0;
      for (int r = 0; r < NUM_PAIRS; r++) begin
        if (read_pair[p][r]) begin
          stored_entry = stored_entry | (read_half[p] ? ram_read_data[r][HALF_W +: LINK_W] : ram_read_data[r][0 +: LINK_W]);
        end
      end
      read_entry[p] = forward[p] ? forward_entry[p] : link_entry_t'(stored_entry);
      parity_error[p] = read_used[p] & (^{read_entry[p].parity, read_entry[p].next});
    end
  end

endmodule
