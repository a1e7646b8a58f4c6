// AXI4-Lite subordinate and register bus

module ibuf_axil_regs (
  input  logic axil_clk,
  input  logic axil_rst_sync_n,
  input  logic axil_live,

  // AXI4-Lite subordinate
  input  logic axil_awvalid,
  output logic axil_awready,
  // Address bits 1:0 are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic axil_wvalid,
  output logic axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0] axil_wstrb,
  output logic axil_bvalid,
  input  logic axil_bready,
  output logic [1:0] axil_bresp,
  input  logic axil_arvalid,
  output logic axil_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic axil_rvalid,
  input  logic axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0] axil_rresp,

  // Register bus to the relays, one request toggle and one response a partition
  output logic [7:0] request,
  output logic request_write,
  output logic request_port,
  output logic [3:0] request_offset,
  output logic [9:0] request_wdata,
  output logic [1:0] request_wstrb,
  input  logic [7:0] response_done,
  input  logic [7:0] response_error,
  input  logic [255:0] response_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4942_5546;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_BRESP,
    ACCESS_RRESP
  } access_t;

  access_t state;

  logic aw_full;
  logic [9:0] aw_word;
  logic w_full;
  logic [9:0] w_data;
  logic [1:0] w_strb;
  logic ar_full;
  logic [9:0] ar_word;

  logic aw_take;
  logic w_take;
  logic ar_take;
  logic issue_write;
  logic issue_read;
  logic [9:0] word;
  logic to_pair;
  logic [2:0] pair;
  logic wait_local;
  logic wait_id;
  logic answered;
  logic bvalid;
  logic rvalid;

  // Accept one access at a time
  // Address and data are taken only while the engine is idle and no read waits, and a read address only
  // while no whole write waits, so a write goes first. Handshakes are masked until the domain has seen its
  // reset, because its flops are left at their power-up values while the divider is stopped.
  assign axil_awready = axil_live && state == ACCESS_IDLE && !aw_full && !ar_full;
  assign axil_wready = axil_live && state == ACCESS_IDLE && !w_full && !ar_full;
  assign axil_arready = axil_live && state == ACCESS_IDLE && !ar_full && !(aw_full && w_full);
  assign axil_bvalid = axil_live && bvalid;
  assign axil_rvalid = axil_live && rvalid;

  assign aw_take = axil_awvalid && axil_awready;
  assign w_take = axil_wvalid && axil_wready;
  assign ar_take = axil_arvalid && axil_arready;

  // Issue an access at the edge that completes it, the write first
  assign issue_write = state == ACCESS_IDLE && (aw_full || aw_take) && (w_full || w_take);
  assign issue_read = state == ACCESS_IDLE && (ar_full || ar_take) && !issue_write;

  always_comb begin
    if (issue_write) begin
      word = aw_full ? aw_word : axil_awaddr[11:2];
    end else begin
      word = ar_full ? ar_word : axil_araddr[11:2];
    end
  end

  // Send the words of 0x400 to 0x7FF to the partition of their port, and answer the others here
  assign to_pair = word[9:8] == 2'b01;
  assign pair = word[7:5];

  // Hold the channels
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_sync_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
    end else begin
      if (issue_write) begin
        aw_full <= 1'b0;
        w_full <= 1'b0;
      end else begin
        aw_full <= aw_full || aw_take;
        w_full <= w_full || w_take;
      end
      if (issue_read) begin
        ar_full <= 1'b0;
      end else begin
        ar_full <= ar_full || ar_take;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (aw_take) begin
      aw_word <= axil_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= axil_wdata[9:0];
      w_strb <= axil_wstrb[1:0];
    end
    if (ar_take) begin
      ar_word <= axil_araddr[11:2];
    end
  end

  // Load the request
  always_ff @(posedge axil_clk) begin
    if (issue_write || issue_read) begin
      request_write <= issue_write;
      request_port <= word[4];
      request_offset <= word[3:0];
      request_wdata <= w_full ? w_data : axil_wdata[9:0];
      request_wstrb <= w_full ? w_strb : axil_wstrb[1:0];
    end
  end

  // Toggle the request of the partition, or mark an access that the top answers itself
  logic [2:0] wait_pair;

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_sync_n) begin
      request <= '0;
    end else if ((issue_write || issue_read) && to_pair) begin
      request[pair] <= !request[pair];
    end
  end

  always_ff @(posedge axil_clk) begin
    if (issue_write || issue_read) begin
      wait_pair <= pair;
      wait_local <= !to_pair;
      wait_id <= word == 10'd0;
    end
  end

  // Step the engine
  // A partition's answer is there once its relay returns the toggle of the request.
  assign answered = wait_local || response_done[wait_pair] == request[wait_pair];

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_sync_n) begin
      state <= ACCESS_IDLE;
    end else begin
      case (state)
        ACCESS_IDLE: begin
          if (issue_write || issue_read) begin
            state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          if (answered) begin
            state <= request_write ? ACCESS_BRESP : ACCESS_RRESP;
          end
        end
        ACCESS_BRESP: begin
          if (axil_bready) begin
            state <= ACCESS_IDLE;
          end
        end
        default: begin
          if (axil_rready) begin
            state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  // Answer writes: from the partition, or OKAY for an address with no writable register
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_sync_n) begin
      bvalid <= 1'b0;
      axil_bresp <= RESP_OKAY;
    end else if (state == ACCESS_WAIT && answered && request_write) begin
      bvalid <= 1'b1;
      axil_bresp <= !wait_local && response_error[wait_pair] ? RESP_SLVERR : RESP_OKAY;
    end else if (axil_bready) begin
      bvalid <= 1'b0;
    end
  end

  // Answer reads: from the partition, the ID, or zero
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_sync_n) begin
      rvalid <= 1'b0;
      axil_rdata <= '0;
    end else if (state == ACCESS_WAIT && answered && !request_write) begin
      rvalid <= 1'b1;
      if (wait_local) begin
        axil_rdata <= wait_id ? ID_VALUE : '0;
      end else begin
        axil_rdata <= response_rdata[32*wait_pair +: 32];
      end
    end else if (axil_rready) begin
      rvalid <= 1'b0;
    end
  end

  assign axil_rresp = RESP_OKAY;

endmodule
