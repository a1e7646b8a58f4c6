// Dequeue of one port

module ibuf_deq
  import ibuf_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Grant port
  input  logic                                gnt_valid,
  input  logic [QUEUE_W-1:0]                  gnt_queue,
  output logic                                gnt_ready,
  output logic                                grant_drop,

  // Queue records of the port
  input  logic [NUM_QUEUES-1:0]               head_valid,
  input  flit_ref_t [NUM_QUEUES-1:0]          head,
  input  logic [NUM_QUEUES-1:0]               second_valid,
  input  logic [NUM_QUEUES-1:0]               second_pending,
  input  flit_ref_t [NUM_QUEUES-1:0]          second,
  input  logic [NUM_QUEUES-1:0][SLOT_W-1:0]   tail,
  input  logic [NUM_QUEUES-1:0]               head_valid_next,
  input  logic [NUM_QUEUES-1:0]               granted_next,
  input  logic [NUM_QUEUES-1:0]               grant_full,

  // Admission in this cycle and the allocation register
  input  logic                                request,
  input  logic [QUEUE_W-1:0]                  request_queue,
  input  logic                                enq_valid,
  input  logic [NUM_BANKS-1:0]                enq_bank,
  input  logic [SLOT_W-1:0]                   enq_slot,
  input  logic [QUEUE_W-1:0]                  enq_queue,
  input  logic [STORED_W-1:0]                 enq_stored,

  // Next slot of the link entry read last cycle
  input  logic [SLOT_W-1:0]                   link_next,

  // Choice, grants and the link read
  output logic [NUM_QUEUES-1:0]               select,
  output logic [NUM_QUEUES-1:0]               grant_add,
  output logic                                second_is_tail,
  output logic                                link_read,
  output logic [SLOT_W-1:0]                   link_read_slot,

  // Bank read in the next cycle, for the allocator
  output logic [NUM_BANKS-1:0]                next_read_bank,

  // Bank read in this cycle
  output logic                                read_valid,
  output logic [NUM_BANKS-1:0]                read_bank,
  output logic [SLOT_W-1:0]                   read_slot,
  output logic [QUEUE_W-1:0]                  read_queue,
  output logic [STORED_W-1:0]                 read_stored,

  // Queue status
  output logic [NUM_QUEUES-1:0]               status_next
);

  function automatic logic [NUM_QUEUES-1:0] lowest(input logic [NUM_QUEUES-1:0] bits);
    lowest = bits & (~bits + 1'b1);
  endfunction

  logic                      grant_valid;
  logic [QUEUE_W-1:0]        grant_queue;
  logic                      ready_last;
  logic                      ready_before;
  logic                      grant_accept;

  logic [NUM_QUEUES-1:0]     eligible;
  logic [NUM_QUEUES-1:0]     priority_mask;
  logic [NUM_QUEUES-1:0]     masked;
  logic [NUM_QUEUES-1:0]     winner;
  logic                      blocked;
  logic                      chosen;
  logic                      forward_head;
  flit_ref_t                 chosen_head;
  logic [SLOT_W-1:0]         chosen_second;
  logic [SLOT_W-1:0]         chosen_tail;
  logic [QUEUE_W-1:0]        chosen_queue;

  logic                      issue_valid;
  logic [NUM_BANKS-1:0]      issue_bank;
  logic [SLOT_W-1:0]         issue_slot;
  logic [QUEUE_W-1:0]        issue_queue;
  logic [STORED_W-1:0]       issue_stored;
  logic                      issue_valid_next;
  logic [QUEUE_W-1:0]        issue_queue_next;

  // Register the grant port and the ready history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      ready_last <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      grant_valid <= gnt_valid;
      ready_last <= gnt_ready;
      ready_before <= ready_last;
    end
  end

  always_ff @(posedge clk) begin
    grant_queue <= gnt_queue;
  end

  // Accept a grant if gnt_ready was high in the cycle before it and its queue has room
  // A grant beyond the fifteenth of a queue is dropped here rather than held off by gnt_ready, because a
  // port-wide stop lets grants waiting at an empty queue block the flits of every other queue.
  assign grant_accept = grant_valid & ready_before & !grant_full[grant_queue];

  always_comb begin
    grant_add = '0;
    grant_add[grant_queue] = grant_accept;
  end

  assign grant_drop = grant_valid & !grant_accept;

  // Raise gnt_ready after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_ready <= 1'b0;
    end else begin
      gnt_ready <= 1'b1;
    end
  end

  // Register eligibility: a counted grant and a head flit, or a flit admitted now
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        eligible[q] <= granted_next[q] & (head_valid_next[q] | (request & (request_queue == QUEUE_W'(q))));
      end
    end
  end

  // Hold the issued read while an enqueue writes its bank
  assign blocked = issue_valid & |(issue_bank & enq_bank);

  // Choose round robin from the queue after the last one served
  assign masked = eligible & priority_mask;
  assign winner = |masked ? lowest(masked) : lowest(eligible);
  assign select = blocked ? '0 : winner;
  assign chosen = |select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (chosen) begin
      priority_mask <= ~(select | (select - 1'b1));
    end
  end

  // Take the head from the queue table, or from the allocation register for an empty queue
  assign forward_head = |(select & ~head_valid);

  always_comb begin
    chosen_head = '0;
    chosen_second = '0;
    chosen_tail = '0;
    chosen_queue = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (select[q]) begin
        chosen_head = chosen_head | head[q];
        chosen_second = chosen_second | second[q].slot;
        chosen_tail = chosen_tail | tail[q];
        chosen_queue = chosen_queue | QUEUE_W'(q);
      end
    end
    if (forward_head) begin
      chosen_head = '{stored: enq_stored, slot: enq_slot};
    end
  end

  // Read the link entry of the second flit to learn the third
  assign link_read = |(select & second_valid);
  assign link_read_slot = |(select & second_pending) ? link_next : chosen_second;
  assign second_is_tail = link_read_slot == chosen_tail;

  // Issue the head's bank read for the next cycle
  assign issue_valid_next = blocked | chosen;
  assign issue_queue_next = blocked ? issue_queue : chosen_queue;
  assign next_read_bank = blocked ? issue_bank : (chosen ? bank_onehot(chosen_head.slot[SLOT_W-1 -: BANK_W]) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_bank <= '0;
    end else begin
      issue_valid <= issue_valid_next;
      issue_bank <= next_read_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (!blocked) begin
      issue_slot <= chosen_head.slot;
      issue_queue <= chosen_queue;
      issue_stored <= chosen_head.stored;
    end
  end

  assign read_valid = issue_valid & !blocked;
  assign read_bank = issue_bank;
  assign read_slot = issue_slot;
  assign read_queue = issue_queue;
  assign read_stored = issue_stored;

  // Show a queue as nonempty until its last flit is read
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++) begin
      status_next[q] = head_valid_next[q] | (issue_valid_next & (issue_queue_next == QUEUE_W'(q)));
    end
  end

  // Arm the check at the first core reset
  // A gate-level run starts from random states, in which the invariant holds only once the reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that a forwarded head is the flit being enqueued
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      forward_match: assert (!forward_head || (enq_valid && select[enq_queue]));
    end
  end

endmodule
