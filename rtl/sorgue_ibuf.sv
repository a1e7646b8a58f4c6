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

  // Partition pins of the crossing buses, and the feedthroughs of each partition's band
  logic [7:0][1:0] edge_ing_valid;
  logic [7:0][543:0] edge_ing_flit;
  logic [7:0][1:0] edge_ing_ready;
  logic [7:0][1:0] edge_crd_valid;
  logic [7:0][3:0] edge_crd_vl;
  logic [7:0][63:0] edge_qs_nonempty;
  logic [7:0][1:0] edge_gnt_valid;
  logic [7:0][9:0] edge_gnt_queue;
  logic [7:0][1:0] edge_gnt_ready;
  logic [7:0][1:0] edge_egr_valid;
  logic [7:0][543:0] edge_egr_flit;
  logic [7:0][611:0] feed_north_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][611:0] feed_north_out;
  logic [7:0][11:0] feed_south_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][11:0] feed_south_in;

  logic [7:0] request;
  logic request_write;
  logic request_port;
  logic [3:0] request_offset;
  logic [9:0] request_wdata;
  logic [1:0] request_wstrb;
  logic [7:0] response_done;
  logic [7:0] response_error;
  logic [255:0] response_rdata;

  logic [7:0] cfg_rst_n;
  logic [7:0] cfg_request;
  logic [7:0] cfg_write;
  logic [7:0] cfg_port;
  logic [31:0] cfg_offset;
  logic [79:0] cfg_wdata;
  logic [15:0] cfg_wstrb;
  logic [7:0] sts_done;
  logic [7:0] sts_error;
  logic [255:0] sts_rdata;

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
    .ing_valid      (edge_ing_valid[0]),
    .ing_flit       (edge_ing_flit[0]),
    .ing_ready      (edge_ing_ready[0]),
    .crd_valid      (edge_crd_valid[0]),
    .crd_vl         (edge_crd_vl[0]),
    .qs_nonempty    (edge_qs_nonempty[0]),
    .gnt_valid      (edge_gnt_valid[0]),
    .gnt_queue      (edge_gnt_queue[0]),
    .gnt_ready      (edge_gnt_ready[0]),
    .egr_valid      (edge_egr_valid[0]),
    .egr_flit       (edge_egr_flit[0]),
    .cfg_rst_n      (cfg_rst_n[0]),
    .cfg_request    (cfg_request[0]),
    .cfg_write      (cfg_write[0]),
    .cfg_port       (cfg_port[0]),
    .cfg_offset     (cfg_offset[3:0]),
    .cfg_wdata      (cfg_wdata[9:0]),
    .cfg_wstrb      (cfg_wstrb[1:0]),
    .sts_done       (sts_done[0]),
    .sts_error      (sts_error[0]),
    .sts_rdata      (sts_rdata[31:0]),
    .feed_north_in  (feed_north_in[0]),
    .feed_north_out (feed_north_out[0]),
    .feed_south_in  (feed_south_in[0]),
    .feed_south_out (feed_south_out[0])
  );

  ibuf_pair u_pair1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .ing_valid      (edge_ing_valid[1]),
    .ing_flit       (edge_ing_flit[1]),
    .ing_ready      (edge_ing_ready[1]),
    .crd_valid      (edge_crd_valid[1]),
    .crd_vl         (edge_crd_vl[1]),
    .qs_nonempty    (edge_qs_nonempty[1]),
    .gnt_valid      (edge_gnt_valid[1]),
    .gnt_queue      (edge_gnt_queue[1]),
    .gnt_ready      (edge_gnt_ready[1]),
    .egr_valid      (edge_egr_valid[1]),
    .egr_flit       (edge_egr_flit[1]),
    .cfg_rst_n      (cfg_rst_n[1]),
    .cfg_request    (cfg_request[1]),
    .cfg_write      (cfg_write[1]),
    .cfg_port       (cfg_port[1]),
    .cfg_offset     (cfg_offset[7:4]),
    .cfg_wdata      (cfg_wdata[19:10]),
    .cfg_wstrb      (cfg_wstrb[3:2]),
    .sts_done       (sts_done[1]),
    .sts_error      (sts_error[1]),
    .sts_rdata      (sts_rdata[63:32]),
    .feed_north_in  (feed_north_in[1]),
    .feed_north_out (feed_north_out[1]),
    .feed_south_in  (feed_south_in[1]),
    .feed_south_out (feed_south_out[1])
  );

  ibuf_pair u_pair2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .ing_valid      (edge_ing_valid[2]),
    .ing_flit       (edge_ing_flit[2]),
    .ing_ready      (edge_ing_ready[2]),
    .crd_valid      (edge_crd_valid[2]),
    .crd_vl         (edge_crd_vl[2]),
    .qs_nonempty    (edge_qs_nonempty[2]),
    .gnt_valid      (edge_gnt_valid[2]),
    .gnt_queue      (edge_gnt_queue[2]),
    .gnt_ready      (edge_gnt_ready[2]),
    .egr_valid      (edge_egr_valid[2]),
    .egr_flit       (edge_egr_flit[2]),
    .cfg_rst_n      (cfg_rst_n[2]),
    .cfg_request    (cfg_request[2]),
    .cfg_write      (cfg_write[2]),
    .cfg_port       (cfg_port[2]),
    .cfg_offset     (cfg_offset[11:8]),
    .cfg_wdata      (cfg_wdata[29:20]),
    .cfg_wstrb      (cfg_wstrb[5:4]),
    .sts_done       (sts_done[2]),
    .sts_error      (sts_error[2]),
    .sts_rdata      (sts_rdata[95:64]),
    .feed_north_in  (feed_north_in[2]),
    .feed_north_out (feed_north_out[2]),
    .feed_south_in  (feed_south_in[2]),
    .feed_south_out (feed_south_out[2])
  );

  ibuf_pair u_pair3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16]),
    .ing_valid      (edge_ing_valid[3]),
    .ing_flit       (edge_ing_flit[3]),
    .ing_ready      (edge_ing_ready[3]),
    .crd_valid      (edge_crd_valid[3]),
    .crd_vl         (edge_crd_vl[3]),
    .qs_nonempty    (edge_qs_nonempty[3]),
    .gnt_valid      (edge_gnt_valid[3]),
    .gnt_queue      (edge_gnt_queue[3]),
    .gnt_ready      (edge_gnt_ready[3]),
    .egr_valid      (edge_egr_valid[3]),
    .egr_flit       (edge_egr_flit[3]),
    .cfg_rst_n      (cfg_rst_n[3]),
    .cfg_request    (cfg_request[3]),
    .cfg_write      (cfg_write[3]),
    .cfg_port       (cfg_port[3]),
    .cfg_offset     (cfg_offset[15:12]),
    .cfg_wdata      (cfg_wdata[39:30]),
    .cfg_wstrb      (cfg_wstrb[7:6]),
    .sts_done       (sts_done[3]),
    .sts_error      (sts_error[3]),
    .sts_rdata      (sts_rdata[127:96]),
    .feed_north_in  (feed_north_in[3]),
    .feed_north_out (feed_north_out[3]),
    .feed_south_in  (feed_south_in[3]),
    .feed_south_out (feed_south_out[3])
  );

  ibuf_pair u_pair4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20]),
    .ing_valid      (edge_ing_valid[4]),
    .ing_flit       (edge_ing_flit[4]),
    .ing_ready      (edge_ing_ready[4]),
    .crd_valid      (edge_crd_valid[4]),
    .crd_vl         (edge_crd_vl[4]),
    .qs_nonempty    (edge_qs_nonempty[4]),
    .gnt_valid      (edge_gnt_valid[4]),
    .gnt_queue      (edge_gnt_queue[4]),
    .gnt_ready      (edge_gnt_ready[4]),
    .egr_valid      (edge_egr_valid[4]),
    .egr_flit       (edge_egr_flit[4]),
    .cfg_rst_n      (cfg_rst_n[4]),
    .cfg_request    (cfg_request[4]),
    .cfg_write      (cfg_write[4]),
    .cfg_port       (cfg_port[4]),
    .cfg_offset     (cfg_offset[19:16]),
    .cfg_wdata      (cfg_wdata[49:40]),
    .cfg_wstrb      (cfg_wstrb[9:8]),
    .sts_done       (sts_done[4]),
    .sts_error      (sts_error[4]),
    .sts_rdata      (sts_rdata[159:128]),
    .feed_north_in  (feed_north_in[4]),
    .feed_north_out (feed_north_out[4]),
    .feed_south_in  (feed_south_in[4]),
    .feed_south_out (feed_south_out[4])
  );

  ibuf_pair u_pair5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24]),
    .ing_valid      (edge_ing_valid[5]),
    .ing_flit       (edge_ing_flit[5]),
    .ing_ready      (edge_ing_ready[5]),
    .crd_valid      (edge_crd_valid[5]),
    .crd_vl         (edge_crd_vl[5]),
    .qs_nonempty    (edge_qs_nonempty[5]),
    .gnt_valid      (edge_gnt_valid[5]),
    .gnt_queue      (edge_gnt_queue[5]),
    .gnt_ready      (edge_gnt_ready[5]),
    .egr_valid      (edge_egr_valid[5]),
    .egr_flit       (edge_egr_flit[5]),
    .cfg_rst_n      (cfg_rst_n[5]),
    .cfg_request    (cfg_request[5]),
    .cfg_write      (cfg_write[5]),
    .cfg_port       (cfg_port[5]),
    .cfg_offset     (cfg_offset[23:20]),
    .cfg_wdata      (cfg_wdata[59:50]),
    .cfg_wstrb      (cfg_wstrb[11:10]),
    .sts_done       (sts_done[5]),
    .sts_error      (sts_error[5]),
    .sts_rdata      (sts_rdata[191:160]),
    .feed_north_in  (feed_north_in[5]),
    .feed_north_out (feed_north_out[5]),
    .feed_south_in  (feed_south_in[5]),
    .feed_south_out (feed_south_out[5])
  );

  ibuf_pair u_pair6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28]),
    .ing_valid      (edge_ing_valid[6]),
    .ing_flit       (edge_ing_flit[6]),
    .ing_ready      (edge_ing_ready[6]),
    .crd_valid      (edge_crd_valid[6]),
    .crd_vl         (edge_crd_vl[6]),
    .qs_nonempty    (edge_qs_nonempty[6]),
    .gnt_valid      (edge_gnt_valid[6]),
    .gnt_queue      (edge_gnt_queue[6]),
    .gnt_ready      (edge_gnt_ready[6]),
    .egr_valid      (edge_egr_valid[6]),
    .egr_flit       (edge_egr_flit[6]),
    .cfg_rst_n      (cfg_rst_n[6]),
    .cfg_request    (cfg_request[6]),
    .cfg_write      (cfg_write[6]),
    .cfg_port       (cfg_port[6]),
    .cfg_offset     (cfg_offset[27:24]),
    .cfg_wdata      (cfg_wdata[69:60]),
    .cfg_wstrb      (cfg_wstrb[13:12]),
    .sts_done       (sts_done[6]),
    .sts_error      (sts_error[6]),
    .sts_rdata      (sts_rdata[223:192]),
    .feed_north_in  (feed_north_in[6]),
    .feed_north_out (feed_north_out[6]),
    .feed_south_in  (feed_south_in[6]),
    .feed_south_out (feed_south_out[6])
  );

  ibuf_pair u_pair7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[35:32]),
    .scan_out       (scan_out[35:32]),
    .ing_valid      (edge_ing_valid[7]),
    .ing_flit       (edge_ing_flit[7]),
    .ing_ready      (edge_ing_ready[7]),
    .crd_valid      (edge_crd_valid[7]),
    .crd_vl         (edge_crd_vl[7]),
    .qs_nonempty    (edge_qs_nonempty[7]),
    .gnt_valid      (edge_gnt_valid[7]),
    .gnt_queue      (edge_gnt_queue[7]),
    .gnt_ready      (edge_gnt_ready[7]),
    .egr_valid      (edge_egr_valid[7]),
    .egr_flit       (edge_egr_flit[7]),
    .cfg_rst_n      (cfg_rst_n[7]),
    .cfg_request    (cfg_request[7]),
    .cfg_write      (cfg_write[7]),
    .cfg_port       (cfg_port[7]),
    .cfg_offset     (cfg_offset[31:28]),
    .cfg_wdata      (cfg_wdata[79:70]),
    .cfg_wstrb      (cfg_wstrb[15:14]),
    .sts_done       (sts_done[7]),
    .sts_error      (sts_error[7]),
    .sts_rdata      (sts_rdata[255:224]),
    .feed_north_in  (feed_north_in[7]),
    .feed_north_out (feed_north_out[7]),
    .feed_south_in  (feed_south_in[7]),
    .feed_south_out (feed_south_out[7])
  );

  // Wire each crossing through the band of the partition that it crosses
  // Column c holds pair c in the south row and pair c + 4 in the north row. The south row's ingress and the
  // north row's egress, status and grants meet their ports directly.
  for (genvar column = 0; column < 4; column++) begin : g_column
    localparam int SOUTH = column;
    localparam int NORTH = column + 4;

    assign edge_ing_valid[SOUTH] = ing_valid[2*SOUTH +: 2];
    assign edge_ing_flit[SOUTH] = ing_flit[544*SOUTH +: 544];
    assign ing_ready[2*SOUTH +: 2] = edge_ing_ready[SOUTH];
    assign crd_valid[2*SOUTH +: 2] = edge_crd_valid[SOUTH];
    assign crd_vl[4*SOUTH +: 4] = edge_crd_vl[SOUTH];

    assign edge_gnt_valid[NORTH] = gnt_valid[2*NORTH +: 2];
    assign edge_gnt_queue[NORTH] = gnt_queue[10*NORTH +: 10];
    assign gnt_ready[2*NORTH +: 2] = edge_gnt_ready[NORTH];
    assign qs_nonempty[64*NORTH +: 64] = edge_qs_nonempty[NORTH];
    assign pair_egr_valid[2*NORTH +: 2] = edge_egr_valid[NORTH];
    assign pair_egr_flit[544*NORTH +: 544] = edge_egr_flit[NORTH];

    // Tie low the south partition's status feedthroughs, which nothing crosses
    assign feed_north_in[SOUTH][611:546] = '0;

    for (genvar port = 0; port < 2; port++) begin : g_port
      // North row's ingress through the south partition
      assign feed_north_in[SOUTH][273*port +: 273] = {ing_flit[544*NORTH + 272*port +: 272], ing_valid[2*NORTH + port]};
      assign edge_ing_valid[NORTH][port] = feed_north_out[SOUTH][273*port];
      assign edge_ing_flit[NORTH][272*port +: 272] = feed_north_out[SOUTH][273*port + 1 +: 272];

      // North row's ready and credits through the south partition
      assign feed_south_in[SOUTH][6*port +: 6] = {2'b00, edge_crd_vl[NORTH][2*port +: 2], edge_crd_valid[NORTH][port],
                                                  edge_ing_ready[NORTH][port]};
      assign ing_ready[2*NORTH + port] = feed_south_out[SOUTH][6*port];
      assign crd_valid[2*NORTH + port] = feed_south_out[SOUTH][6*port + 1];
      assign crd_vl[4*NORTH + 2*port +: 2] = feed_south_out[SOUTH][6*port + 2 +: 2];

      // South row's egress, status and gnt_ready through the north partition
      assign feed_north_in[NORTH][273*port +: 273] = {edge_egr_flit[SOUTH][272*port +: 272], edge_egr_valid[SOUTH][port]};
      assign feed_north_in[NORTH][546 + 33*port +: 33] = {edge_gnt_ready[SOUTH][port], edge_qs_nonempty[SOUTH][32*port +: 32]};
      assign pair_egr_valid[2*SOUTH + port] = feed_north_out[NORTH][273*port];
      assign pair_egr_flit[544*SOUTH + 272*port +: 272] = feed_north_out[NORTH][273*port + 1 +: 272];
      assign qs_nonempty[64*SOUTH + 32*port +: 32] = feed_north_out[NORTH][546 + 33*port +: 32];
      assign gnt_ready[2*SOUTH + port] = feed_north_out[NORTH][546 + 33*port + 32];

      // South row's grants through the north partition
      assign feed_south_in[NORTH][6*port +: 6] = {gnt_queue[10*SOUTH + 5*port +: 5], gnt_valid[2*SOUTH + port]};
      assign edge_gnt_valid[SOUTH][port] = feed_south_out[NORTH][6*port];
      assign edge_gnt_queue[SOUTH][5*port +: 5] = feed_south_out[NORTH][6*port + 1 +: 5];
    end
  end

  // Relay the register bus beside each partition
  ibuf_reg_relay u_relay0 (
    .clk             (clk),
    .axil_clk        (axil_clk),
    .axil_rst_sync_n (axil_rst_sync_n),
    .axil_live       (axil_live),
    .request         (request[0]),
    .write           (request_write),
    .port            (request_port),
    .offset          (request_offset),
    .wdata           (request_wdata),
    .wstrb           (request_wstrb),
    .done            (response_done[0]),
    .error           (response_error[0]),
    .rdata           (response_rdata[31:0]),
    .cfg_rst_n       (cfg_rst_n[0]),
    .cfg_request     (cfg_request[0]),
    .cfg_write       (cfg_write[0]),
    .cfg_port        (cfg_port[0]),
    .cfg_offset      (cfg_offset[3:0]),
    .cfg_wdata       (cfg_wdata[9:0]),
    .cfg_wstrb       (cfg_wstrb[1:0]),
    .sts_done        (sts_done[0]),
    .sts_error       (sts_error[0]),
    .sts_rdata       (sts_rdata[31:0])
  );

  ibuf_reg_relay u_relay1 (
    .clk             (clk),
    .axil_clk        (axil_clk),
    .axil_rst_sync_n (axil_rst_sync_n),
    .axil_live       (axil_live),
    .request         (request[1]),
    .write           (request_write),
    .port            (request_port),
    .offset          (request_offset),
    .wdata           (request_wdata),
    .wstrb           (request_wstrb),
    .done            (response_done[1]),
    .error           (response_error[1]),
    .rdata           (response_rdata[63:32]),
    .cfg_rst_n       (cfg_rst_n[1]),
    .cfg_request     (cfg_request[1]),
    .cfg_write       (cfg_write[1]),
    .cfg_port        (cfg_port[1]),
    .cfg_offset      (cfg_offset[7:4]),
    .cfg_wdata       (cfg_wdata[19:10]),
    .cfg_wstrb       (cfg_wstrb[3:2]),
    .sts_done        (sts_done[1]),
    .sts_error       (sts_error[1]),
    .sts_rdata       (sts_rdata[63:32])
  );

  ibuf_reg_relay u_relay2 (
    .clk             (clk),
    .axil_clk        (axil_clk),
    .axil_rst_sync_n (axil_rst_sync_n),
    .axil_live       (axil_live),
    .request         (request[2]),
    .write           (request_write),
    .port            (request_port),
    .offset          (request_offset),
    .wdata           (request_wdata),
    .wstrb           (request_wstrb),
    .done            (response_done[2]),
    .error           (response_error[2]),
    .rdata           (response_rdata[95:64]),
    .cfg_rst_n       (cfg_rst_n[2]),
    .cfg_request     (cfg_request[2]),
    .cfg_write       (cfg_write[2]),
    .cfg_port        (cfg_port[2]),
    .cfg_offset      (cfg_offset[11:8]),
    .cfg_wdata       (cfg_wdata[29:20]),
    .cfg_wstrb       (cfg_wstrb[5:4]),
    .sts_done        (sts_done[2]),
    .sts_error       (sts_error[2]),
    .sts_rdata       (sts_rdata[95:64])
  );

  ibuf_reg_relay u_relay3 (
    .clk             (clk),
    .axil_clk        (axil_clk),
    .axil_rst_sync_n (axil_rst_sync_n),
    .axil_live       (axil_live),
    .request         (request[3]),
    .write           (request_write),
    .port            (request_port),
    .offset          (request_offset),
    .wdata           (request_wdata),
    .wstrb           (request_wstrb),
    .done            (response_done[3]),
    .error           (response_error[3]),
    .rdata           (response_rdata[127:96]),
    .cfg_rst_n       (cfg_rst_n[3]),
    .cfg_request     (cfg_request[3]),
    .cfg_write       (cfg_write[3]),
    .cfg_port        (cfg_port[3]),
    .cfg_offset      (cfg_offset[15:12]),
    .cfg_wdata       (cfg_wdata[39:30]),
    .cfg_wstrb       (cfg_wstrb[7:6]),
    .sts_done        (sts_done[3]),
    .sts_error       (sts_error[3]),
    .sts_rdata       (sts_rdata[127:96])
  );

  ibuf_reg_relay u_relay4 (
    .clk             (clk),
    .axil_clk        (axil_clk),
    .axil_rst_sync_n (axil_rst_sync_n),
    .axil_live       (axil_live),
    .request         (request[4]),
    .write           (request_write),
    .port            (request_port),
    .offset          (request_offset),
    .wdata           (request_wdata),
    .wstrb           (request_wstrb),
    .done            (response_done[4]),
    .error           (response_error[4]),
    .rdata           (response_rdata[159:128]),
    .cfg_rst_n       (cfg_rst_n[4]),
    .cfg_request     (cfg_request[4]),
    .cfg_write       (cfg_write[4]),
    .cfg_port        (cfg_port[4]),
    .cfg_offset      (cfg_offset[19:16]),
    .cfg_wdata       (cfg_wdata[49:40]),
    .cfg_wstrb       (cfg_wstrb[9:8]),
    .sts_done        (sts_done[4]),
    .sts_error       (sts_error[4]),
    .sts_rdata       (sts_rdata[159:128])
  );

  ibuf_reg_relay u_relay5 (
    .clk             (clk),
    .axil_clk        (axil_clk),
    .axil_rst_sync_n (axil_rst_sync_n),
    .axil_live       (axil_live),
    .request         (request[5]),
    .write           (request_write),
    .port            (request_port),
    .offset          (request_offset),
    .wdata           (request_wdata),
    .wstrb           (request_wstrb),
    .done            (response_done[5]),
    .error           (response_error[5]),
    .rdata           (response_rdata[191:160]),
    .cfg_rst_n       (cfg_rst_n[5]),
    .cfg_request     (cfg_request[5]),
    .cfg_write       (cfg_write[5]),
    .cfg_port        (cfg_port[5]),
    .cfg_offset      (cfg_offset[23:20]),
    .cfg_wdata       (cfg_wdata[59:50]),
    .cfg_wstrb       (cfg_wstrb[11:10]),
    .sts_done        (sts_done[5]),
    .sts_error       (sts_error[5]),
    .sts_rdata       (sts_rdata[191:160])
  );

  ibuf_reg_relay u_relay6 (
    .clk             (clk),
    .axil_clk        (axil_clk),
    .axil_rst_sync_n (axil_rst_sync_n),
    .axil_live       (axil_live),
    .request         (request[6]),
    .write           (request_write),
    .port            (request_port),
    .offset          (request_offset),
    .wdata           (request_wdata),
    .wstrb           (request_wstrb),
    .done            (response_done[6]),
    .error           (response_error[6]),
    .rdata           (response_rdata[223:192]),
    .cfg_rst_n       (cfg_rst_n[6]),
    .cfg_request     (cfg_request[6]),
    .cfg_write       (cfg_write[6]),
    .cfg_port        (cfg_port[6]),
    .cfg_offset      (cfg_offset[27:24]),
    .cfg_wdata       (cfg_wdata[69:60]),
    .cfg_wstrb       (cfg_wstrb[13:12]),
    .sts_done        (sts_done[6]),
    .sts_error       (sts_error[6]),
    .sts_rdata       (sts_rdata[223:192])
  );

  ibuf_reg_relay u_relay7 (
    .clk             (clk),
    .axil_clk        (axil_clk),
    .axil_rst_sync_n (axil_rst_sync_n),
    .axil_live       (axil_live),
    .request         (request[7]),
    .write           (request_write),
    .port            (request_port),
    .offset          (request_offset),
    .wdata           (request_wdata),
    .wstrb           (request_wstrb),
    .done            (response_done[7]),
    .error           (response_error[7]),
    .rdata           (response_rdata[255:224]),
    .cfg_rst_n       (cfg_rst_n[7]),
    .cfg_request     (cfg_request[7]),
    .cfg_write       (cfg_write[7]),
    .cfg_port        (cfg_port[7]),
    .cfg_offset      (cfg_offset[31:28]),
    .cfg_wdata       (cfg_wdata[79:70]),
    .cfg_wstrb       (cfg_wstrb[15:14]),
    .sts_done        (sts_done[7]),
    .sts_error       (sts_error[7]),
    .sts_rdata       (sts_rdata[255:224])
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
    .request         (request),
    .request_write   (request_write),
    .request_port    (request_port),
    .request_offset  (request_offset),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .response_done   (response_done),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

endmodule
