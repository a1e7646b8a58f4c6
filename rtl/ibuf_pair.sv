// Port-pair partition

module ibuf_pair
  import
    ibuf_pkg::NUM_PORTS,
    ibuf_pkg::NUM_PAIRS,
    ibuf_pkg::NUM_QUEUES,
    ibuf_pkg::NUM_VLS,
    ibuf_pkg::NUM_COUNTERS,
    ibuf_pkg::FLIT_W,
    ibuf_pkg::DATA_W,
    ibuf_pkg::VL_W,
    ibuf_pkg::QUEUE_W,
    ibuf_pkg::SLOT_W,
    ibuf_pkg::STORED_W,
    ibuf_pkg::CREDIT_W,
    ibuf_pkg::FEED_NORTH_W,
    ibuf_pkg::FEED_SOUTH_W,
    ibuf_pkg::CNT_NO_CREDIT,
    ibuf_pkg::CNT_SB_PARITY,
    ibuf_pkg::CNT_DATA_PARITY,
    ibuf_pkg::CNT_NOT_READY,
    ibuf_pkg::CNT_GRANT_DROP,
    ibuf_pkg::flit_ref_t,
    ibuf_pkg::link_entry_t;
#(
  parameter int NUM_BANKS = 8
)
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  // Scan shift pins are read only by the chains that the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                         scan_en,
  input  logic [3:0]                                   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                         scan_mode,
  output logic [3:0]                                   scan_out,

  // Ingress and credits
  input  logic [NUM_PORTS-1:0]                         ing_valid,
  input  logic [NUM_PORTS*FLIT_W-1:0]                  ing_flit,
  output logic [NUM_PORTS-1:0]                         ing_ready,
  output logic [NUM_PORTS-1:0]                         crd_valid,
  output logic [NUM_PORTS*VL_W-1:0]                    crd_vl,

  // Queue status, grants and egress
  output logic [NUM_PORTS*NUM_QUEUES-1:0]              qs_nonempty,
  input  logic [NUM_PORTS-1:0]                         gnt_valid,
  input  logic [NUM_PORTS*QUEUE_W-1:0]                 gnt_queue,
  output logic [NUM_PORTS-1:0]                         gnt_ready,
  output logic [NUM_PORTS-1:0]                         egr_valid,
  output logic [NUM_PORTS*FLIT_W-1:0]                  egr_flit,

  // Register bus from the top
  input  logic                                         cfg_rst_n,
  input  logic                                         cfg_request,
  input  logic                                         cfg_write,
  input  logic                                         cfg_port,
  input  logic [3:0]                                   cfg_offset,
  input  logic [CREDIT_W-1:0]                          cfg_wdata,
  input  logic [1:0]                                   cfg_wstrb,
  output logic                                         sts_done,
  output logic                                         sts_error,
  output logic [31:0]                                  sts_rdata,

  // Crossings of the neighbouring partition through the band
  input  logic [FEED_NORTH_W-1:0]                      feed_north_in,
  output logic [FEED_NORTH_W-1:0]                      feed_north_out,
  input  logic [FEED_SOUTH_W-1:0]                      feed_south_in,
  output logic [FEED_SOUTH_W-1:0]                      feed_south_out
);

  logic                                                core_rst_n;
  logic                                                reg_rst_n;

  logic [NUM_PORTS-1:0]                                enable;
  logic [NUM_PORTS-1:0][NUM_PAIRS-1:0]                 pair_mask;
  logic [NUM_PORTS-1:0][CREDIT_W-1:0]                  pool_limit;
  logic [NUM_PORTS-1:0][NUM_VLS-1:0][CREDIT_W-1:0]     vl_limit;
  logic [NUM_PORTS-1:0][NUM_PAIRS-1:0]                 active_mask;
  logic [NUM_PORTS-1:0]                                live;

  logic [NUM_PORTS-1:0]                                request;
  logic [NUM_PORTS-1:0][QUEUE_W-1:0]                   request_queue;
  logic [NUM_PORTS-1:0][STORED_W-1:0]                  request_stored;
  logic [NUM_PORTS-1:0][DATA_W-1:0]                    write_data;
  logic [NUM_PORTS-1:0][NUM_COUNTERS-1:0]              event_count;
  logic [NUM_PORTS-1:0][CREDIT_W-1:0]                  held;

  logic [NUM_PORTS-1:0]                                enq_valid;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]                 enq_bank;
  logic [NUM_PORTS-1:0][SLOT_W-1:0]                    enq_slot;
  logic [NUM_PORTS-1:0][QUEUE_W-1:0]                   enq_queue;
  logic [NUM_PORTS-1:0][STORED_W-1:0]                  enq_stored;
  logic [NUM_PORTS-1:0][NUM_PAIRS-1:0]                 pair_used;
  logic [NUM_PORTS-1:0][NUM_PAIRS-1:0]                 pair_taken;

  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                head_valid;
  flit_ref_t [NUM_PORTS-1:0][NUM_QUEUES-1:0]           head;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                second_valid;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                second_pending;
  flit_ref_t [NUM_PORTS-1:0][NUM_QUEUES-1:0]           second;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0][SLOT_W-1:0]    tail;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                head_valid_next;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                granted_next;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                grant_full;

  logic [NUM_PORTS-1:0]                                link_write;
  logic [NUM_PORTS-1:0][SLOT_W-1:0]                    link_write_slot;
  link_entry_t [NUM_PORTS-1:0]                         link_write_entry;
  logic [NUM_PORTS-1:0]                                link_read;
  logic [NUM_PORTS-1:0][SLOT_W-1:0]                    link_read_slot;
  link_entry_t [NUM_PORTS-1:0]                         link_entry;
  logic [NUM_PORTS-1:0]                                link_used;
  logic [NUM_PORTS-1:0]                                link_error;

  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                select;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                grant_add;
  logic [NUM_PORTS-1:0]                                second_is_tail;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]                 next_read_bank;
  logic [NUM_PORTS-1:0]                                read_valid;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]                 read_bank;
  logic [NUM_PORTS-1:0][SLOT_W-1:0]                    read_slot;
  logic [NUM_PORTS-1:0][QUEUE_W-1:0]                   read_queue;
  logic [NUM_PORTS-1:0][STORED_W-1:0]                  read_stored;
  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]                status_next;

  logic [NUM_BANKS-1:0][DATA_W-1:0]                    bank_data;

  // Refuse other bank counts, since the link RAMs hold exactly four bank pairs
  if (NUM_BANKS != ibuf_pkg::NUM_BANKS) begin : g_bank_count
    $error("ibuf_pair is built for %0d banks", ibuf_pkg::NUM_BANKS);
  end

  // Repeat each crossing once, with no register
  for (genvar i = 0; i < FEED_NORTH_W; i++) begin : g_feed_north
    ibuf_feed u_feed (
      .in  (feed_north_in[i]),
      .out (feed_north_out[i])
    );
  end

  for (genvar i = 0; i < FEED_SOUTH_W; i++) begin : g_feed_south
    ibuf_feed u_feed (
      .in  (feed_south_in[i]),
      .out (feed_south_out[i])
    );
  end

  // Leave the scan chains to the flow, which stitches them after synthesis
  assign scan_out = '0;

  // Register both resets once more
  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
    reg_rst_n <= cfg_rst_n;
  end

  ibuf_pair_csr u_csr (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .cfg_request (cfg_request),
    .cfg_write   (cfg_write),
    .cfg_port    (cfg_port),
    .cfg_offset  (cfg_offset),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .sts_done    (sts_done),
    .sts_error   (sts_error),
    .sts_rdata   (sts_rdata),
    .enable      (enable),
    .pair_mask   (pair_mask),
    .pool_limit  (pool_limit),
    .vl_limit    (vl_limit),
    .event_count (event_count),
    .held        (held),
    .pair_taken  (pair_taken),
    .live        (live),
    .link_error  (link_error),
    .ing_ready   (ing_ready),
    .gnt_ready   (gnt_ready)
  );

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    ibuf_ing u_ing (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_mode         (scan_mode),
      .ing_valid         (ing_valid[p]),
      .ing_flit          (ing_flit[FLIT_W*p +: FLIT_W]),
      .ing_ready         (ing_ready[p]),
      .enable            (enable[p]),
      .pair_mask         (pair_mask[p]),
      .pool_limit        (pool_limit[p]),
      .vl_limit          (vl_limit[p]),
      .active_mask       (active_mask[p]),
      .live              (live[p]),
      .credit_valid      (crd_valid[p]),
      .credit_vl         (crd_vl[VL_W*p +: VL_W]),
      .read_valid        (read_valid[p]),
      .request           (request[p]),
      .request_queue     (request_queue[p]),
      .request_stored    (request_stored[p]),
      .write_data        (write_data[p]),
      .drop_no_credit    (event_count[p][CNT_NO_CREDIT]),
      .drop_sb_parity    (event_count[p][CNT_SB_PARITY]),
      .data_parity_error (event_count[p][CNT_DATA_PARITY]),
      .drop_not_ready    (event_count[p][CNT_NOT_READY]),
      .held              (held[p])
    );

    ibuf_deq u_deq (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .gnt_valid       (gnt_valid[p]),
      .gnt_queue       (gnt_queue[QUEUE_W*p +: QUEUE_W]),
      .gnt_ready       (gnt_ready[p]),
      .grant_drop      (event_count[p][CNT_GRANT_DROP]),
      .head_valid      (head_valid[p]),
      .head            (head[p]),
      .second_valid    (second_valid[p]),
      .second_pending  (second_pending[p]),
      .second          (second[p]),
      .tail            (tail[p]),
      .head_valid_next (head_valid_next[p]),
      .granted_next    (granted_next[p]),
      .grant_full      (grant_full[p]),
      .request         (request[p]),
      .request_queue   (request_queue[p]),
      .enq_valid       (enq_valid[p]),
      .enq_bank        (enq_bank[p]),
      .enq_slot        (enq_slot[p]),
      .enq_queue       (enq_queue[p]),
      .enq_stored      (enq_stored[p]),
      .link_next       (link_entry[p].next),
      .select          (select[p]),
      .grant_add       (grant_add[p]),
      .second_is_tail  (second_is_tail[p]),
      .link_read       (link_read[p]),
      .link_read_slot  (link_read_slot[p]),
      .next_read_bank  (next_read_bank[p]),
      .read_valid      (read_valid[p]),
      .read_bank       (read_bank[p]),
      .read_slot       (read_slot[p]),
      .read_queue      (read_queue[p]),
      .read_stored     (read_stored[p]),
      .status_next     (status_next[p])
    );

    ibuf_crd u_crd (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .read_valid (read_valid[p]),
      .read_vl    (read_queue[p][VL_W-1:0]),
      .crd_valid  (crd_valid[p]),
      .crd_vl     (crd_vl[VL_W*p +: VL_W])
    );

    assign link_used[p] = |second_pending[p];

    // Count the pairs of a live port as taken, since its partner can still send into them
    assign pair_taken[p] = pair_used[p] | (live[p] ? active_mask[p] : '0);
  end

  ibuf_alloc u_alloc (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pair_mask      (active_mask),
    .request        (request),
    .request_queue  (request_queue),
    .request_stored (request_stored),
    .queue_busy     (head_valid),
    .queue_tail     (tail),
    .read_bank      (next_read_bank),
    .release_valid  (read_valid),
    .release_bank   (read_bank),
    .release_slot   (read_slot),
    .enq_valid      (enq_valid),
    .enq_bank       (enq_bank),
    .enq_slot       (enq_slot),
    .enq_queue      (enq_queue),
    .enq_stored     (enq_stored),
    .pair_used      (pair_used)
  );

  ibuf_qtab u_qtab (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .enq_valid        (enq_valid),
    .enq_slot         (enq_slot),
    .enq_queue        (enq_queue),
    .enq_stored       (enq_stored),
    .request          (request),
    .request_queue    (request_queue),
    .select           (select),
    .second_is_tail   (second_is_tail),
    .grant_add        (grant_add),
    .link_data        (link_entry),
    .head_valid       (head_valid),
    .head             (head),
    .second_valid     (second_valid),
    .second_pending   (second_pending),
    .second           (second),
    .tail             (tail),
    .head_valid_next  (head_valid_next),
    .granted_next     (granted_next),
    .grant_full       (grant_full),
    .link_write       (link_write),
    .link_write_slot  (link_write_slot),
    .link_write_entry (link_write_entry)
  );

  ibuf_link u_link (
    .clk          (clk),
    .write        (link_write),
    .write_slot   (link_write_slot),
    .write_entry  (link_write_entry),
    .read         (link_read),
    .read_slot    (link_read_slot),
    .read_entry   (link_entry),
    .read_used    (link_used),
    .parity_error (link_error)
  );

  ibuf_banks u_banks (
    .clk        (clk),
    .write_bank (enq_bank),
    .write_slot (enq_slot),
    .write_data (write_data),
    .read_valid (read_valid),
    .read_bank  (read_bank),
    .read_slot  (read_slot),
    .bank_data  (bank_data)
  );

  ibuf_rdmux u_rdmux (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .read_valid  (read_valid),
    .read_bank   (read_bank),
    .read_queue  (read_queue),
    .read_stored (read_stored),
    .bank_data   (bank_data),
    .status_next (status_next),
    .qs_nonempty (qs_nonempty),
    .egr_valid   (egr_valid),
    .egr_flit    (egr_flit)
  );

endmodule
