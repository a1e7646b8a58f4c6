// Sorgue-IBUF top level

module sorgue_ibuf (
  // Clock, resets and scan
  input  logic clk,
  input  logic rst_n,
  input  logic axil_rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  // Inputs 3:0 feed the top's own chains, which the flow stitches, so the RTL leaves them unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0] scan_out,

  // Ingress and credits
  input  logic [15:0] ing_valid,
  input  logic [4351:0] ing_flit,
  output logic [15:0] ing_ready,
  output logic [15:0] crd_valid,
  output logic [31:0] crd_vl,

  // Queue status, grants and egress
  output logic [511:0] qs_nonempty,
  input  logic [15:0] gnt_valid,
  input  logic [79:0] gnt_queue,
  output logic [15:0] gnt_ready,
  output logic [15:0] egr_valid,
  output logic [4351:0] egr_flit,

  // AXI4-Lite
  input  logic axil_awvalid,
  output logic axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic axil_wvalid,
  output logic axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0] axil_wstrb,
  output logic axil_bvalid,
  input  logic axil_bready,
  output logic [1:0] axil_bresp,
  input  logic axil_arvalid,
  output logic axil_arready,
  input  logic [11:0] axil_araddr,
  output logic axil_rvalid,
  input  logic axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0] axil_rresp,
  output logic axil_phase
);

  logic axil_clk;
  logic core_rst_n;
  logic axil_rst_core_n;
  logic axil_rst_sync_n;
  logic axil_live;

  logic [15:0] pair_egr_valid;
  logic [4351:0] pair_egr_flit;
  logic [159:0] pair_held;
  logic [63:0] pair_used;
  logic [1279:0] pair_count;
  logic [15:0] pair_link_error;

  logic [15:0] cfg_enable;
  logic [63:0] cfg_mask;
  logic [159:0] cfg_pool;
  logic [639:0] cfg_limit;
  logic [79:0] cfg_clear;

  logic [159:0] sts_held;
  logic [63:0] sts_pair_used;
  logic [1279:0] sts_count;
  logic [15:0] sts_link_error;
  logic [15:0] sts_ing_ready;
  logic [15:0] sts_gnt_ready;

  // Register the resets
  ibuf_reset_pipe u_reset (
    .clk             (clk),
    .axil_clk        (axil_clk),
    .axil_phase      (axil_phase),
    .rst_n           (rst_n),
    .axil_rst_n      (axil_rst_n),
    .core_rst_n      (core_rst_n),
    .axil_rst_core_n (axil_rst_core_n),
    .axil_rst_sync_n (axil_rst_sync_n),
    .axil_live       (axil_live)
  );

  // Divide the clock for the registers
  ibuf_clkdiv u_clkdiv (
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .axil_rst_core_n (axil_rst_core_n),
    .scan_mode       (scan_mode),
    .axil_clk        (axil_clk),
    .axil_phase      (axil_phase)
  );

  // Place the port pairs
  ibuf_pair u_pair0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .ing_valid      (ing_valid[1:0]),
    .ing_flit       (ing_flit[543:0]),
    .ing_ready      (ing_ready[1:0]),
    .crd_valid      (crd_valid[1:0]),
    .crd_vl         (crd_vl[3:0]),
    .qs_nonempty    (qs_nonempty[63:0]),
    .gnt_valid      (gnt_valid[1:0]),
    .gnt_queue      (gnt_queue[9:0]),
    .gnt_ready      (gnt_ready[1:0]),
    .egr_valid      (pair_egr_valid[1:0]),
    .egr_flit       (pair_egr_flit[543:0]),
    .cfg_enable     (cfg_enable[1:0]),
    .cfg_mask       (cfg_mask[7:0]),
    .cfg_pool       (cfg_pool[19:0]),
    .cfg_limit      (cfg_limit[79:0]),
    .cfg_clear      (cfg_clear[9:0]),
    .sts_held       (pair_held[19:0]),
    .sts_pair_used  (pair_used[7:0]),
    .sts_count      (pair_count[159:0]),
    .sts_link_error (pair_link_error[1:0])
  );

  ibuf_pair u_pair1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .ing_valid      (ing_valid[3:2]),
    .ing_flit       (ing_flit[1087:544]),
    .ing_ready      (ing_ready[3:2]),
    .crd_valid      (crd_valid[3:2]),
    .crd_vl         (crd_vl[7:4]),
    .qs_nonempty    (qs_nonempty[127:64]),
    .gnt_valid      (gnt_valid[3:2]),
    .gnt_queue      (gnt_queue[19:10]),
    .gnt_ready      (gnt_ready[3:2]),
    .egr_valid      (pair_egr_valid[3:2]),
    .egr_flit       (pair_egr_flit[1087:544]),
    .cfg_enable     (cfg_enable[3:2]),
    .cfg_mask       (cfg_mask[15:8]),
    .cfg_pool       (cfg_pool[39:20]),
    .cfg_limit      (cfg_limit[159:80]),
    .cfg_clear      (cfg_clear[19:10]),
    .sts_held       (pair_held[39:20]),
    .sts_pair_used  (pair_used[15:8]),
    .sts_count      (pair_count[319:160]),
    .sts_link_error (pair_link_error[3:2])
  );

  ibuf_pair u_pair2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .ing_valid      (ing_valid[5:4]),
    .ing_flit       (ing_flit[1631:1088]),
    .ing_ready      (ing_ready[5:4]),
    .crd_valid      (crd_valid[5:4]),
    .crd_vl         (crd_vl[11:8]),
    .qs_nonempty    (qs_nonempty[191:128]),
    .gnt_valid      (gnt_valid[5:4]),
    .gnt_queue      (gnt_queue[29:20]),
    .gnt_ready      (gnt_ready[5:4]),
    .egr_valid      (pair_egr_valid[5:4]),
    .egr_flit       (pair_egr_flit[1631:1088]),
    .cfg_enable     (cfg_enable[5:4]),
    .cfg_mask       (cfg_mask[23:16]),
    .cfg_pool       (cfg_pool[59:40]),
    .cfg_limit      (cfg_limit[239:160]),
    .cfg_clear      (cfg_clear[29:20]),
    .sts_held       (pair_held[59:40]),
    .sts_pair_used  (pair_used[23:16]),
    .sts_count      (pair_count[479:320]),
    .sts_link_error (pair_link_error[5:4])
  );

  ibuf_pair u_pair3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .ing_valid      (ing_valid[7:6]),
    .ing_flit       (ing_flit[2175:1632]),
    .ing_ready      (ing_ready[7:6]),
    .crd_valid      (crd_valid[7:6]),
    .crd_vl         (crd_vl[15:12]),
    .qs_nonempty    (qs_nonempty[255:192]),
    .gnt_valid      (gnt_valid[7:6]),
    .gnt_queue      (gnt_queue[39:30]),
    .gnt_ready      (gnt_ready[7:6]),
    .egr_valid      (pair_egr_valid[7:6]),
    .egr_flit       (pair_egr_flit[2175:1632]),
    .cfg_enable     (cfg_enable[7:6]),
    .cfg_mask       (cfg_mask[31:24]),
    .cfg_pool       (cfg_pool[79:60]),
    .cfg_limit      (cfg_limit[319:240]),
    .cfg_clear      (cfg_clear[39:30]),
    .sts_held       (pair_held[79:60]),
    .sts_pair_used  (pair_used[31:24]),
    .sts_count      (pair_count[639:480]),
    .sts_link_error (pair_link_error[7:6])
  );

  ibuf_pair u_pair4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .ing_valid      (ing_valid[9:8]),
    .ing_flit       (ing_flit[2719:2176]),
    .ing_ready      (ing_ready[9:8]),
    .crd_valid      (crd_valid[9:8]),
    .crd_vl         (crd_vl[19:16]),
    .qs_nonempty    (qs_nonempty[319:256]),
    .gnt_valid      (gnt_valid[9:8]),
    .gnt_queue      (gnt_queue[49:40]),
    .gnt_ready      (gnt_ready[9:8]),
    .egr_valid      (pair_egr_valid[9:8]),
    .egr_flit       (pair_egr_flit[2719:2176]),
    .cfg_enable     (cfg_enable[9:8]),
    .cfg_mask       (cfg_mask[39:32]),
    .cfg_pool       (cfg_pool[99:80]),
    .cfg_limit      (cfg_limit[399:320]),
    .cfg_clear      (cfg_clear[49:40]),
    .sts_held       (pair_held[99:80]),
    .sts_pair_used  (pair_used[39:32]),
    .sts_count      (pair_count[799:640]),
    .sts_link_error (pair_link_error[9:8])
  );

  ibuf_pair u_pair5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .ing_valid      (ing_valid[11:10]),
    .ing_flit       (ing_flit[3263:2720]),
    .ing_ready      (ing_ready[11:10]),
    .crd_valid      (crd_valid[11:10]),
    .crd_vl         (crd_vl[23:20]),
    .qs_nonempty    (qs_nonempty[383:320]),
    .gnt_valid      (gnt_valid[11:10]),
    .gnt_queue      (gnt_queue[59:50]),
    .gnt_ready      (gnt_ready[11:10]),
    .egr_valid      (pair_egr_valid[11:10]),
    .egr_flit       (pair_egr_flit[3263:2720]),
    .cfg_enable     (cfg_enable[11:10]),
    .cfg_mask       (cfg_mask[47:40]),
    .cfg_pool       (cfg_pool[119:100]),
    .cfg_limit      (cfg_limit[479:400]),
    .cfg_clear      (cfg_clear[59:50]),
    .sts_held       (pair_held[119:100]),
    .sts_pair_used  (pair_used[47:40]),
    .sts_count      (pair_count[959:800]),
    .sts_link_error (pair_link_error[11:10])
  );

  ibuf_pair u_pair6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .ing_valid      (ing_valid[13:12]),
    .ing_flit       (ing_flit[3807:3264]),
    .ing_ready      (ing_ready[13:12]),
    .crd_valid      (crd_valid[13:12]),
    .crd_vl         (crd_vl[27:24]),
    .qs_nonempty    (qs_nonempty[447:384]),
    .gnt_valid      (gnt_valid[13:12]),
    .gnt_queue      (gnt_queue[69:60]),
    .gnt_ready      (gnt_ready[13:12]),
    .egr_valid      (pair_egr_valid[13:12]),
    .egr_flit       (pair_egr_flit[3807:3264]),
    .cfg_enable     (cfg_enable[13:12]),
    .cfg_mask       (cfg_mask[55:48]),
    .cfg_pool       (cfg_pool[139:120]),
    .cfg_limit      (cfg_limit[559:480]),
    .cfg_clear      (cfg_clear[69:60]),
    .sts_held       (pair_held[139:120]),
    .sts_pair_used  (pair_used[55:48]),
    .sts_count      (pair_count[1119:960]),
    .sts_link_error (pair_link_error[13:12])
  );

  ibuf_pair u_pair7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[35:32]),
    .scan_out       (scan_out[35:32]),
    .ing_valid      (ing_valid[15:14]),
    .ing_flit       (ing_flit[4351:3808]),
    .ing_ready      (ing_ready[15:14]),
    .crd_valid      (crd_valid[15:14]),
    .crd_vl         (crd_vl[31:28]),
    .qs_nonempty    (qs_nonempty[511:448]),
    .gnt_valid      (gnt_valid[15:14]),
    .gnt_queue      (gnt_queue[79:70]),
    .gnt_ready      (gnt_ready[15:14]),
    .egr_valid      (pair_egr_valid[15:14]),
    .egr_flit       (pair_egr_flit[4351:3808]),
    .cfg_enable     (cfg_enable[15:14]),
    .cfg_mask       (cfg_mask[63:56]),
    .cfg_pool       (cfg_pool[159:140]),
    .cfg_limit      (cfg_limit[639:560]),
    .cfg_clear      (cfg_clear[79:70]),
    .sts_held       (pair_held[159:140]),
    .sts_pair_used  (pair_used[63:56]),
    .sts_count      (pair_count[1279:1120]),
    .sts_link_error (pair_link_error[15:14])
  );

  // Tie the own scan chains until the flow stitches them
  assign scan_out[3:0] = 4'd0;

  // Retime the egress streams
  ibuf_egress_retime u_egress (
    .clk        (clk),
    .core_rst_n (core_rst_n),
    .pair_valid (pair_egr_valid),
    .pair_flit  (pair_egr_flit),
    .egr_valid  (egr_valid),
    .egr_flit   (egr_flit)
  );

  // Copy the status for the read mux
  ibuf_status_copy u_status (
    .clk             (clk),
    .pair_held       (pair_held),
    .pair_used       (pair_used),
    .pair_count      (pair_count),
    .pair_link_error (pair_link_error),
    .pair_ing_ready  (ing_ready),
    .pair_gnt_ready  (gnt_ready),
    .sts_held        (sts_held),
    .sts_pair_used   (sts_pair_used),
    .sts_count       (sts_count),
    .sts_link_error  (sts_link_error),
    .sts_ing_ready   (sts_ing_ready),
    .sts_gnt_ready   (sts_gnt_ready)
  );

  // Serve the registers
  ibuf_axil_regs u_regs (
    .axil_clk        (axil_clk),
    .axil_rst_sync_n (axil_rst_sync_n),
    .axil_live       (axil_live),
    .axil_awvalid    (axil_awvalid),
    .axil_awready    (axil_awready),
    .axil_awaddr     (axil_awaddr),
    .axil_wvalid     (axil_wvalid),
    .axil_wready     (axil_wready),
    .axil_wdata      (axil_wdata),
    .axil_wstrb      (axil_wstrb),
    .axil_bvalid     (axil_bvalid),
    .axil_bready     (axil_bready),
    .axil_bresp      (axil_bresp),
    .axil_arvalid    (axil_arvalid),
    .axil_arready    (axil_arready),
    .axil_araddr     (axil_araddr),
    .axil_rvalid     (axil_rvalid),
    .axil_rready     (axil_rready),
    .axil_rdata      (axil_rdata),
    .axil_rresp      (axil_rresp),
    .cfg_enable      (cfg_enable),
    .cfg_mask        (cfg_mask),
    .cfg_pool        (cfg_pool),
    .cfg_limit       (cfg_limit),
    .cfg_clear       (cfg_clear),
    .sts_held        (sts_held),
    .sts_pair_used   (sts_pair_used),
    .sts_count       (sts_count),
    .sts_link_error  (sts_link_error),
    .sts_ing_ready   (sts_ing_ready),
    .sts_gnt_ready   (sts_gnt_ready)
  );

endmodule
