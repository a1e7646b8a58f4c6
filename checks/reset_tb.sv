// Four-state reset testbench of the top

`timescale 1ns / 1ps

module reset_tb;

  // Every control output must be known 10 core cycles after both resets fall, the longest reset latency
  // at the ports.
  localparam int SETTLE = 10;
  localparam int RELEASE = 40;
  localparam int APART = 20;
  localparam int AFTER = 100;
  localparam int OUTPUTS = 11;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  logic [15:0] ing_valid = '0;
  logic [4351:0] ing_flit = '0;
  logic [15:0] gnt_valid = '0;
  logic [79:0] gnt_queue = '0;
  logic axil_awvalid = 1'b0;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bready = 1'b0;
  logic axil_arvalid = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [35:0] scan_in = '0;

  wire [15:0] ing_ready;
  wire [15:0] crd_valid;
  wire [31:0] crd_vl;
  wire [511:0] qs_nonempty;
  wire [15:0] gnt_ready;
  wire [15:0] egr_valid;
  wire [4351:0] egr_flit;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire [1:0] axil_bresp;
  wire axil_arready;
  wire axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;
  wire axil_phase;
  wire [35:0] scan_out;

  string order;
  int cycle = 0;
  int last_cycle;
  int known_from [OUTPUTS];
  int late_unknown [OUTPUTS];
  int failed;
  logic unknown [OUTPUTS];

  string names [OUTPUTS] = '{"ing_ready", "crd_valid", "gnt_ready", "egr_valid", "qs_nonempty", "axil_awready",
                             "axil_wready", "axil_arready", "axil_bvalid", "axil_rvalid", "axil_phase"};

  sorgue_ibuf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axil_rst_n   (axil_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ing_valid    (ing_valid),
    .ing_flit     (ing_flit),
    .ing_ready    (ing_ready),
    .crd_valid    (crd_valid),
    .crd_vl       (crd_vl),
    .qs_nonempty  (qs_nonempty),
    .gnt_valid    (gnt_valid),
    .gnt_queue    (gnt_queue),
    .gnt_ready    (gnt_ready),
    .egr_valid    (egr_valid),
    .egr_flit     (egr_flit),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_phase   (axil_phase)
  );

  always #0.5333 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sample the control outputs between edges
  always @(negedge clk) begin
    unknown[0] = $isunknown(ing_ready);
    unknown[1] = $isunknown(crd_valid);
    unknown[2] = $isunknown(gnt_ready);
    unknown[3] = $isunknown(egr_valid);
    unknown[4] = $isunknown(qs_nonempty);
    unknown[5] = $isunknown(axil_awready);
    unknown[6] = $isunknown(axil_wready);
    unknown[7] = $isunknown(axil_arready);
    unknown[8] = $isunknown(axil_bvalid);
    unknown[9] = $isunknown(axil_rvalid);
    unknown[10] = $isunknown(axil_phase);
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown[output_index]) begin
        known_from[output_index] = cycle + 1;
        if (cycle >= SETTLE) begin
          late_unknown[output_index]++;
        end
      end
    end
  end

  initial begin
    if (!$value$plusargs("order=%s", order)) begin
      order = "together";
    end
    foreach (known_from[output_index]) begin
      known_from[output_index] = 0;
      late_unknown[output_index] = 0;
    end
    $display("reset: both resets low from power-on, released %s at cycle %0d", order, RELEASE);

    // Release the resets in the order asked for
    case (order)
      "together": begin
        wait (cycle == RELEASE);
        @(negedge clk);
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        last_cycle = RELEASE;
      end
      "core_first": begin
        wait (cycle == RELEASE);
        @(negedge clk);
        rst_n = 1'b1;
        wait (cycle == RELEASE + APART);
        @(negedge clk);
        axil_rst_n = 1'b1;
        last_cycle = RELEASE + APART;
      end
      "axil_first": begin
        wait (cycle == RELEASE);
        @(negedge clk);
        axil_rst_n = 1'b1;
        wait (cycle == RELEASE + APART);
        @(negedge clk);
        rst_n = 1'b1;
        last_cycle = RELEASE + APART;
      end
      default: begin
        $fatal(1, "reset: unknown order %s", order);
      end
    endcase
    $display("reset: cycle %0d, both resets high", last_cycle);
    wait (cycle == last_cycle + AFTER);
    @(negedge clk);

    // Report each output
    failed = 0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      logic bad;
      bad = late_unknown[output_index] != 0;
      failed += bad;
      if (known_from[output_index] >= cycle) begin
        $display("reset: %s %-12s still unknown at cycle %0d (known from cycle %0d at most), unknown in %0d of cycles %0d to %0d",
                 bad ? "FAIL" : "ok  ", names[output_index], cycle - 1, SETTLE, late_unknown[output_index], SETTLE,
                 cycle - 1);
      end else begin
        $display("reset: %s %-12s known from cycle %0d (at most %0d), unknown in %0d of cycles %0d to %0d",
                 bad ? "FAIL" : "ok  ", names[output_index], known_from[output_index], SETTLE,
                 late_unknown[output_index], SETTLE, cycle - 1);
      end
    end
    if (failed != 0) begin
      $display("reset: FAIL, %0d of %0d outputs unknown after reset, released %s", failed, OUTPUTS, order);
      $error("unknown control outputs");
    end else begin
      $display("reset: PASS, every control output known from cycle %0d, released %s", SETTLE, order);
    end
    $finish;
  end

endmodule
