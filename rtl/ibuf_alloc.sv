// Slot allocator

module ibuf_alloc
  import ibuf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // Bank pairs of each port, as copied at the rise of ing_ready
  input  logic [NUM_PORTS-1:0][NUM_PAIRS-1:0]     pair_mask,

  // Admitted flit of each port
  input  logic [NUM_PORTS-1:0]                    request,
  input  logic [NUM_PORTS-1:0][QUEUE_W-1:0]       request_queue,
  input  logic [NUM_PORTS-1:0][STORED_W-1:0]      request_stored,

  // Tails of the queue table
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]    queue_busy,
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0][SLOT_W-1:0] queue_tail,

  // Bank that each dequeue reads in the next cycle
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]     read_bank,

  // Slots read out
  input  logic [NUM_PORTS-1:0]                    release_valid,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]     release_bank,
  input  logic [NUM_PORTS-1:0][SLOT_W-1:0]        release_slot,

  // Allocation register
  output logic [NUM_PORTS-1:0]                    enq_valid,
  output logic [NUM_PORTS-1:0][NUM_BANKS-1:0]     enq_bank,
  output logic [NUM_PORTS-1:0][SLOT_W-1:0]        enq_slot,
  output logic [NUM_PORTS-1:0][QUEUE_W-1:0]       enq_queue,
  output logic [NUM_PORTS-1:0][STORED_W-1:0]      enq_stored,

  // Bank pairs holding a flit of each port
  output logic [NUM_PORTS-1:0][NUM_PAIRS-1:0]     pair_used
);

  // Count set bits up to three, as a thermometer code
  function automatic logic [2:0] count_to_three(input logic [NUM_BANKS-2:0] bits);
    logic [2:0] low;
    logic [2:0] high;
    low = '0;
    high = '0;
    for (int k = 0; k < 3; k++) begin
      low = {low[2] | (low[1] & bits[k]), low[1] | (low[0] & bits[k]), low[0] | bits[k]};
    end
    for (int k = 3; k < NUM_BANKS - 1; k++) begin
      high = {high[2] | (high[1] & bits[k]), high[1] | (high[0] & bits[k]), high[0] | bits[k]};
    end
    count_to_three[0] = low[0] | high[0];
    count_to_three[1] = low[1] | high[1] | (low[0] & high[0]);
    count_to_three[2] = low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]);
  endfunction

  logic [NUM_BANKS-1:0][BANK_DEPTH-1:0] free_map;
  logic [NUM_BANKS-1:0][FREE_W-1:0]     free_count;
  logic [NUM_BANKS-1:0]                 room;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]  beats;
  logic [NUM_BANKS-1:0]                 owner;

  logic [NUM_BANKS-1:0][BANK_DEPTH-1:0] taken;
  logic [NUM_BANKS-1:0][BANK_DEPTH-1:0] released;
  logic [NUM_BANKS-1:0]                 release_hit;
  logic [NUM_BANKS-1:0][BANK_DEPTH-1:0] available;
  logic [NUM_BANKS-1:0][BANK_DEPTH-1:0] first_free;
  logic [NUM_BANKS-1:0][ADDR_W-1:0]     first_address;

  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]  choice;
  logic [NUM_PORTS-1:0][SLOT_W-1:0]     choice_slot;
  logic [NUM_BANKS-1:0]                 take;
  logic [NUM_BANKS-1:0][FREE_W-1:0]     released_count;
  logic [NUM_BANKS-1:0][NUM_BANKS-1:0]  beats_next;

  // Decode the slots allocated last cycle and those read out now
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      taken[b] = '0;
      released[b] = '0;
      release_hit[b] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (enq_bank[p][b]) begin
          taken[b][enq_slot[p][ADDR_W-1:0]] = 1'b1;
        end
        if (release_valid[p] && release_bank[p][b]) begin
          released[b][release_slot[p][ADDR_W-1:0]] = 1'b1;
          release_hit[b] = 1'b1;
        end
      end
    end
  end

  // Find the lowest free address of each bank, passing over last cycle's allocation
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      available[b] = free_map[b] & ~taken[b];
      first_free[b] = available[b] & (~available[b] + 1'b1);
      first_address[b] = '0;
      for (int a = 0; a < BANK_DEPTH; a++) begin
        if (first_free[b][a]) begin
          first_address[b] = first_address[b] | ADDR_W'(a);
        end
      end
    end
  end

  // Choose a bank for each port
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic [NUM_BANKS-1:0]          candidates;
    logic [NUM_BANKS-1:0]          first;
    logic [NUM_BANKS-1:0]          second;
    logic [NUM_BANKS-1:0]          third;
    logic                          forward_tail;
    logic [NUM_BANKS-1:0]          tail;
    logic                          first_is_tail;
    logic                          second_is_tail;
    logic [NUM_BANKS-1:0]          preferred;
    logic [NUM_BANKS-1:0]          fallback;
    logic                          read_conflict;

    // Rank the banks with room in the port's pairs by the registered order
    always_comb begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        candidates[b] = pair_mask[p][b / 2] & room[b];
      end
      for (int i = 0; i < NUM_BANKS; i++) begin
        logic [NUM_BANKS-2:0] above;
        logic [2:0]           rank;
        for (int j = 0; j < NUM_BANKS - 1; j++) begin
          above[j] = (j < i) ? candidates[j] & beats[j][i] : candidates[j + 1] & beats[j + 1][i];
        end
        rank = count_to_three(above);
        first[i] = candidates[i] & !rank[0];
        second[i] = candidates[i] & rank[0] & !rank[1];
        third[i] = candidates[i] & rank[1] & !rank[2];
      end
    end

    // Look up the tail bank of the flit's queue, forwarding the last allocation
    assign forward_tail = enq_valid[p] & (enq_queue[p] == request_queue[p]);

    always_comb begin
      tail = '0;
      if (forward_tail) begin
        tail = enq_bank[p];
      end else if (queue_busy[p][request_queue[p]]) begin
        tail = bank_onehot(queue_tail[p][request_queue[p]][SLOT_W-1 -: BANK_W]);
      end
    end

    // Prefer the bank with most room that is not the tail's, and keep a second choice
    assign first_is_tail = |(first & tail);
    assign second_is_tail = |(second & tail);

    always_comb begin
      if (first_is_tail && |second) begin
        preferred = second;
        fallback = |third ? third : first;
      end else if (!(|second)) begin
        preferred = first;
        fallback = '0;
      end else if (second_is_tail && |third) begin
        preferred = first;
        fallback = third;
      end else begin
        preferred = first;
        fallback = second;
      end
    end

    // Leave the bank that the dequeue reads unless it is the only one with room
    assign read_conflict = |(read_bank[p] & preferred) & |fallback;
    assign choice[p] = read_conflict ? fallback : preferred;

    always_comb begin
      choice_slot[p] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (choice[p][b]) begin
          choice_slot[p] = choice_slot[p] | {BANK_W'(b), first_address[b]};
        end
      end
    end
  end

  // Compare the counts after release early, then let the late choice pick the result
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      take[b] = 1'b0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        take[b] = take[b] | (request[p] & choice[p][b]);
      end
      released_count[b] = free_count[b] + FREE_W'(release_hit[b]);
    end
    beats_next = '0;
    for (int i = 0; i < NUM_BANKS; i++) begin
      for (int j = i + 1; j < NUM_BANKS; j++) begin
        case ({take[i], take[j]})
          2'b10:   beats_next[i][j] = released_count[i] > released_count[j];
          2'b01:   beats_next[i][j] = released_count[i] + 1'b1 >= released_count[j];
          default: beats_next[i][j] = released_count[i] >= released_count[j];
        endcase
        beats_next[j][i] = !beats_next[i][j];
      end
    end
  end

  // Update the free counts, their order and the room flags at the allocation edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats <= '0;
      room <= '1;
      for (int b = 0; b < NUM_BANKS; b++) begin
        free_count[b] <= FREE_W'(BANK_DEPTH);
        for (int j = b + 1; j < NUM_BANKS; j++) begin
          beats[b][j] <= 1'b1;
        end
      end
    end else begin
      beats <= beats_next;
      for (int b = 0; b < NUM_BANKS; b++) begin
        free_count[b] <= released_count[b] - FREE_W'(take[b]);
        room[b] <= (released_count[b] != '0) & !(take[b] & (released_count[b] == FREE_W'(1)));
      end
    end
  end

  // Clear the map bit one edge later, from the allocation register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        free_map[b] <= available[b] | released[b];
      end
    end
  end

  // Remember which port last took each bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (take[b]) begin
          owner[b] <= request[1] & choice[1][b];
        end
      end
    end
  end

  // Register the allocation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_valid <= '0;
      enq_bank <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        enq_valid[p] <= request[p];
        enq_bank[p] <= request[p] ? choice[p] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      enq_slot[p] <= choice_slot[p];
      enq_queue[p] <= request_queue[p];
      enq_stored[p] <= request_stored[p];
    end
  end

  // Report the pairs that hold a flit of each port
  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int r = 0; r < NUM_PAIRS; r++) begin
        pair_used[p][r] = 1'b0;
        for (int b = 2 * r; b < 2 * r + 2; b++) begin
          if (free_count[b] != FREE_W'(BANK_DEPTH) && owner[b] == 1'(p)) begin
            pair_used[p][r] = 1'b1;
          end
        end
      end
    end
  end

  // Arm the checks at the first core reset
  // A gate-level run starts from random states, in which these invariants hold only once the reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that every admitted flit finds a slot and the ports keep apart
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      slot_found: assert (!(request[0] && !(|choice[0])) && !(request[1] && !(|choice[1])));
      ports_apart: assert (!(request[0] && request[1] && |(choice[0] & choice[1])));
    end
  end

endmodule
