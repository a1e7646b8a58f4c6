// Queue table

module ibuf_qtab
  import ibuf_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,
  input  logic                                             scan_mode,

  // Allocation register
  input  logic [NUM_PORTS-1:0]                             enq_valid,
  input  logic [NUM_PORTS-1:0][SLOT_W-1:0]                 enq_slot,
  input  logic [NUM_PORTS-1:0][QUEUE_W-1:0]                enq_queue,
  input  logic [NUM_PORTS-1:0][STORED_W-1:0]               enq_stored,

  // Flit admitted in this cycle
  input  logic [NUM_PORTS-1:0]                             request,
  input  logic [NUM_PORTS-1:0][QUEUE_W-1:0]                request_queue,

  // Dequeue choice and accepted grants
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]             select,
  input  logic [NUM_PORTS-1:0]                             second_is_tail,
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]             grant_add,

  // Link entry read last cycle
  input  link_entry_t [NUM_PORTS-1:0]                      link_data,

  // Queue records
  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]             head_valid,
  output flit_ref_t [NUM_PORTS-1:0][NUM_QUEUES-1:0]        head,
  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]             second_valid,
  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]             second_pending,
  output flit_ref_t [NUM_PORTS-1:0][NUM_QUEUES-1:0]        second,
  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0][SLOT_W-1:0] tail,

  // Next state for the dequeue's eligibility and the queue status
  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]             head_valid_next,
  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]             granted_next,
  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]             grant_full,

  // Link write at the old tail
  output logic [NUM_PORTS-1:0]                             link_write,
  output logic [NUM_PORTS-1:0][SLOT_W-1:0]                 link_write_slot,
  output link_entry_t [NUM_PORTS-1:0]                      link_write_entry
);

  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0] second_valid_next;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0] second_pending_next;

  // Arm the checks at the first core reset
  // A gate-level run starts from random states, in which the grant counts hold only once the reset has acted.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    flit_ref_t enqueued;
    flit_ref_t linked;

    assign enqueued = '{stored: enq_stored[p], slot: enq_slot[p]};
    assign linked = '{stored: link_data[p].stored, slot: link_data[p].next};

    // Plan the link write of the admitted flit behind the tail that its queue will have, so that
    // the link RAM inputs come from flops in the write cycle
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_write[p] <= 1'b0;
      end else begin
        link_write[p] <= request[p] & second_valid_next[p][request_queue[p]];
      end
    end

    always_ff @(posedge clk) begin
      if (enq_valid[p] && enq_queue[p] == request_queue[p]) begin
        link_write_slot[p] <= enq_slot[p];
      end else begin
        link_write_slot[p] <= tail[p][request_queue[p]];
      end
    end

    assign link_write_entry[p] = '{parity: ^enq_slot[p], stored: enq_stored[p], next: enq_slot[p]};

    for (genvar q = 0; q < NUM_QUEUES; q++) begin : g_queue
      logic                 enqueue;
      logic                 dequeue;
      logic                 pending;
      flit_ref_t            current_second;
      logic                 head_load;
      logic                 second_load;
      logic                 tail_load;
      logic                 second_stays;
      logic [GRANT_W-1:0]   grant_count;
      logic [GRANT_W-1:0]   grant_count_next;
      logic                 head_clock;
      logic                 second_clock;
      logic                 tail_clock;
      flit_ref_t            head_record;
      flit_ref_t            second_record;
      logic [SLOT_W-1:0]    tail_record;

      assign enqueue = enq_valid[p] & (enq_queue[p] == QUEUE_W'(q));
      assign dequeue = select[p][q];
      assign pending = second_pending[p][q];
      assign current_second = pending ? linked : second[p][q];

      // Decide which records change
      assign head_load = second_valid[p][q] ? dequeue : (head_valid[p][q] ? dequeue & enqueue : enqueue & !dequeue);
      assign second_load = second_valid[p][q] ? !dequeue & pending : head_valid[p][q] & !dequeue & enqueue;
      assign tail_load = enqueue;
      assign second_stays = !second_is_tail[p] | enqueue;

      // Update the valid flags
      always_comb begin
        if (second_valid[p][q]) begin
          head_valid_next[p][q] = 1'b1;
        end else if (head_valid[p][q]) begin
          head_valid_next[p][q] = !dequeue | enqueue;
        end else begin
          head_valid_next[p][q] = enqueue & !dequeue;
        end
      end

      always_comb begin
        if (second_valid[p][q]) begin
          second_valid_next[p][q] = !dequeue | second_stays;
          second_pending_next[p][q] = dequeue & second_stays;
        end else begin
          second_valid_next[p][q] = head_valid[p][q] & !dequeue & enqueue;
          second_pending_next[p][q] = 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          head_valid[p][q] <= 1'b0;
          second_valid[p][q] <= 1'b0;
          second_pending[p][q] <= 1'b0;
        end else begin
          head_valid[p][q] <= head_valid_next[p][q];
          second_valid[p][q] <= second_valid_next[p][q];
          second_pending[p][q] <= second_pending_next[p][q];
        end
      end

      // Count pending grants
      assign grant_count_next = grant_count + GRANT_W'(grant_add[p][q]) - GRANT_W'(dequeue);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          grant_count <= '0;
        end else begin
          grant_count <= grant_count_next;
        end
      end

      assign granted_next[p][q] = grant_add[p][q] | (grant_count > GRANT_W'(1)) | ((grant_count == GRANT_W'(1)) & !dequeue);
      assign grant_full[p][q] = grant_count == GRANT_W'(GRANT_MAX);

      // Gate the record clocks by their loads
      ibuf_clkgate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_mode),
        .gated_clk   (head_clock)
      );

      ibuf_clkgate u_second_gate (
        .clk         (clk),
        .enable      (second_load),
        .test_enable (scan_mode),
        .gated_clk   (second_clock)
      );

      ibuf_clkgate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_mode),
        .gated_clk   (tail_clock)
      );

      always_ff @(posedge head_clock) begin
        head_record <= second_valid[p][q] ? current_second : enqueued;
      end

      always_ff @(posedge second_clock) begin
        second_record <= second_valid[p][q] ? linked : enqueued;
      end

      always_ff @(posedge tail_clock) begin
        tail_record <= enq_slot[p];
      end

      assign head[p][q] = head_record;
      assign second[p][q] = second_record;
      assign tail[p][q] = tail_record;

      // Check the grant count limits
      always_ff @(posedge clk) begin
        if (reset_seen && rst_n) begin
          grant_room: assert (!(grant_add[p][q] && !dequeue && grant_count == GRANT_W'(GRANT_MAX)));
          grant_held: assert (!(dequeue && !grant_add[p][q] && grant_count == '0));
        end
      end
    end
  end

endmodule
