// Read mux, egress and queue status registers

module ibuf_rdmux
  import ibuf_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_mode,

  // Bank reads of the dequeues
  input  logic [NUM_PORTS-1:0]                          read_valid,
  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]           read_bank,
  input  logic [NUM_PORTS-1:0][QUEUE_W-1:0]             read_queue,
  input  logic [NUM_PORTS-1:0][STORED_W-1:0]            read_stored,
  input  logic [NUM_BANKS-1:0][DATA_W-1:0]              bank_data,

  // Queue status
  input  logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]          status_next,
  output logic [NUM_PORTS-1:0][NUM_QUEUES-1:0]          qs_nonempty,

  // Egress ports
  output logic [NUM_PORTS-1:0]                          egr_valid,
  output logic [NUM_PORTS-1:0][FLIT_W-1:0]              egr_flit
);

  // Register the queue status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qs_nonempty <= '0;
    end else begin
      qs_nonempty <= status_next;
    end
  end

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    logic                  data_valid;
    logic [NUM_BANKS-1:0]  data_bank;
    logic [SB_W-1:0]       data_sideband;
    logic [DATA_W-1:0]     selected;
    logic                  mux_valid;
    logic [FLIT_W-1:0]     mux_flit;
    logic                  mux_clock;
    logic                  egress_clock;
    logic [FLIT_W-1:0]     egress_flit;

    // Follow the read to the cycle of its data
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_valid <= 1'b0;
      end else begin
        data_valid <= read_valid[p];
      end
    end

    always_ff @(posedge clk) begin
      if (read_valid[p]) begin
        data_bank <= read_bank[p];
        data_sideband <= {read_stored[p], read_queue[p]};
      end
    end

    // Select the bank that was read
    always_comb begin
      selected = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        selected = selected | ({DATA_W{data_bank[b]}} & bank_data[b]);
      end
    end

    // Register the mux output
    ibuf_clkgate u_mux_gate (
      .clk         (clk),
      .enable      (data_valid),
      .test_enable (scan_mode),
      .gated_clk   (mux_clock)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mux_valid <= 1'b0;
      end else begin
        mux_valid <= data_valid;
      end
    end

    always_ff @(posedge mux_clock) begin
      mux_flit <= {data_sideband, selected};
    end

    // Register the egress port
    ibuf_clkgate u_egress_gate (
      .clk         (clk),
      .enable      (mux_valid),
      .test_enable (scan_mode),
      .gated_clk   (egress_clock)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        egr_valid[p] <= 1'b0;
      end else begin
        egr_valid[p] <= mux_valid;
      end
    end

    always_ff @(posedge egress_clock) begin
      egress_flit <= mux_flit;
    end

    assign egr_flit[p] = egress_flit;
  end

endmodule
