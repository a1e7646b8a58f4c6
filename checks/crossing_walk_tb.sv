// Crossing walk testbench of the top

`timescale 1ns / 1ps

module crossing_walk_tb;

  localparam int PAIRS = 8;
  localparam int COLUMNS = 4;
  localparam int PORTS = 16;
  localparam int FLIT = 272;
  localparam int QUEUES = 32;
  localparam int QUEUE_BITS = 5;
  localparam int VL_BITS = 2;
  localparam int FEED_NORTH = 612;
  localparam int FEED_SOUTH = 12;
  localparam int FEED_NORTH_PORT = FLIT + 1;
  localparam int FEED_STATUS = 2 * FEED_NORTH_PORT;
  localparam int FEED_STATUS_PORT = QUEUES + 1;
  localparam int FEED_SOUTH_PORT = 6;

  // Crossings of a column: ingress, credit, egress and grant track sets
  localparam int COLUMN_CROSSINGS = 546 + 8 + 612 + 12;
  localparam int CROSSINGS = COLUMNS * COLUMN_CROSSINGS;

  // Source bits: the top's inputs, then each partition's outputs
  localparam int SRC_ING_VALID = 0;
  localparam int SRC_ING_FLIT = SRC_ING_VALID + PORTS;
  localparam int SRC_GNT_VALID = SRC_ING_FLIT + PORTS * FLIT;
  localparam int SRC_GNT_QUEUE = SRC_GNT_VALID + PORTS;
  localparam int SRC_PAIRS = SRC_GNT_QUEUE + PORTS * QUEUE_BITS;

  localparam int OUT_ING_READY = 0;
  localparam int OUT_CRD_VALID = OUT_ING_READY + 2;
  localparam int OUT_CRD_VL = OUT_CRD_VALID + 2;
  localparam int OUT_QS_NONEMPTY = OUT_CRD_VL + 2 * VL_BITS;
  localparam int OUT_GNT_READY = OUT_QS_NONEMPTY + 2 * QUEUES;
  localparam int OUT_EGR_VALID = OUT_GNT_READY + 2;
  localparam int OUT_EGR_FLIT = OUT_EGR_VALID + 2;
  localparam int PAIR_OUTPUTS = OUT_EGR_FLIT + 2 * FLIT;
  localparam int SOURCES = SRC_PAIRS + PAIRS * PAIR_OUTPUTS;

  // Observed pins: each partition's inputs and band, then the top's outputs
  localparam int PIN_ING_VALID = 0;
  localparam int PIN_ING_FLIT = PIN_ING_VALID + 2;
  localparam int PIN_GNT_VALID = PIN_ING_FLIT + 2 * FLIT;
  localparam int PIN_GNT_QUEUE = PIN_GNT_VALID + 2;
  localparam int PIN_FEED_NORTH_IN = PIN_GNT_QUEUE + 2 * QUEUE_BITS;
  localparam int PIN_FEED_NORTH_OUT = PIN_FEED_NORTH_IN + FEED_NORTH;
  localparam int PIN_FEED_SOUTH_IN = PIN_FEED_NORTH_OUT + FEED_NORTH;
  localparam int PIN_FEED_SOUTH_OUT = PIN_FEED_SOUTH_IN + FEED_SOUTH;
  localparam int PAIR_PINS = PIN_FEED_SOUTH_OUT + FEED_SOUTH;

  localparam int TOP_PINS = PAIRS * PAIR_PINS;
  localparam int TOP_ING_READY = 0;
  localparam int TOP_CRD_VALID = TOP_ING_READY + PORTS;
  localparam int TOP_CRD_VL = TOP_CRD_VALID + PORTS;
  localparam int TOP_QS_NONEMPTY = TOP_CRD_VL + PORTS * VL_BITS;
  localparam int TOP_GNT_READY = TOP_QS_NONEMPTY + PORTS * QUEUES;
  localparam int TOP_EGR_VALID = TOP_GNT_READY + PORTS;
  localparam int TOP_EGR_FLIT = TOP_EGR_VALID + PORTS;
  localparam int PINS = TOP_PINS + TOP_EGR_FLIT + PORTS * FLIT;

  localparam int TIED = -1;
  localparam int REPORTED = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [35:0] scan_in = '0;
  logic axil_awvalid = 1'b0;
  logic [11:0] axil_awaddr = '0;
  logic axil_wvalid = 1'b0;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '0;
  logic axil_bready = 1'b0;
  logic axil_arvalid = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic axil_rready = 1'b0;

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

  logic [SOURCES-1:0] source = '0;
  wire [PINS-1:0] observed;
  logic [PINS-1:0] expected;
  logic [PINS-1:0] held;

  int driver [PINS];
  bit registered [PINS];
  bit crosses [SOURCES];
  int walked [2][$];
  int steps;
  int wrong_steps;
  int reported;

  sorgue_ibuf dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axil_rst_n   (axil_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .ing_valid    (source[SRC_ING_VALID +: PORTS]),
    .ing_flit     (source[SRC_ING_FLIT +: PORTS * FLIT]),
    .ing_ready    (observed[TOP_PINS + TOP_ING_READY +: PORTS]),
    .crd_valid    (observed[TOP_PINS + TOP_CRD_VALID +: PORTS]),
    .crd_vl       (observed[TOP_PINS + TOP_CRD_VL +: PORTS * VL_BITS]),
    .qs_nonempty  (observed[TOP_PINS + TOP_QS_NONEMPTY +: PORTS * QUEUES]),
    .gnt_valid    (source[SRC_GNT_VALID +: PORTS]),
    .gnt_queue    (source[SRC_GNT_QUEUE +: PORTS * QUEUE_BITS]),
    .gnt_ready    (observed[TOP_PINS + TOP_GNT_READY +: PORTS]),
    .egr_valid    (observed[TOP_PINS + TOP_EGR_VALID +: PORTS]),
    .egr_flit     (observed[TOP_PINS + TOP_EGR_FLIT +: PORTS * FLIT]),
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

  // Observe the partition pins
`define OBSERVE_PAIR(k) \
  assign observed[PAIR_PINS * k + PIN_ING_VALID +: 2] = dut.u_pair``k.ing_valid; \
  assign observed[PAIR_PINS * k + PIN_ING_FLIT +: 2 * FLIT] = dut.u_pair``k.ing_flit; \
  assign observed[PAIR_PINS * k + PIN_GNT_VALID +: 2] = dut.u_pair``k.gnt_valid; \
  assign observed[PAIR_PINS * k + PIN_GNT_QUEUE +: 2 * QUEUE_BITS] = dut.u_pair``k.gnt_queue; \
  assign observed[PAIR_PINS * k + PIN_FEED_NORTH_IN +: FEED_NORTH] = dut.u_pair``k.feed_north_in; \
  assign observed[PAIR_PINS * k + PIN_FEED_NORTH_OUT +: FEED_NORTH] = dut.u_pair``k.feed_north_out; \
  assign observed[PAIR_PINS * k + PIN_FEED_SOUTH_IN +: FEED_SOUTH] = dut.u_pair``k.feed_south_in; \
  assign observed[PAIR_PINS * k + PIN_FEED_SOUTH_OUT +: FEED_SOUTH] = dut.u_pair``k.feed_south_out;

  `OBSERVE_PAIR(0)
  `OBSERVE_PAIR(1)
  `OBSERVE_PAIR(2)
  `OBSERVE_PAIR(3)
  `OBSERVE_PAIR(4)
  `OBSERVE_PAIR(5)
  `OBSERVE_PAIR(6)
  `OBSERVE_PAIR(7)

  // Drive the partition outputs
`define DRIVE_PAIR(k) \
  force dut.u_pair``k.ing_ready = source[SRC_PAIRS + PAIR_OUTPUTS * k + OUT_ING_READY +: 2]; \
  force dut.u_pair``k.crd_valid = source[SRC_PAIRS + PAIR_OUTPUTS * k + OUT_CRD_VALID +: 2]; \
  force dut.u_pair``k.crd_vl = source[SRC_PAIRS + PAIR_OUTPUTS * k + OUT_CRD_VL +: 2 * VL_BITS]; \
  force dut.u_pair``k.qs_nonempty = source[SRC_PAIRS + PAIR_OUTPUTS * k + OUT_QS_NONEMPTY +: 2 * QUEUES]; \
  force dut.u_pair``k.gnt_ready = source[SRC_PAIRS + PAIR_OUTPUTS * k + OUT_GNT_READY +: 2]; \
  force dut.u_pair``k.egr_valid = source[SRC_PAIRS + PAIR_OUTPUTS * k + OUT_EGR_VALID +: 2]; \
  force dut.u_pair``k.egr_flit = source[SRC_PAIRS + PAIR_OUTPUTS * k + OUT_EGR_FLIT +: 2 * FLIT];

  function automatic int pair_source(int pair, int at);
    return SRC_PAIRS + PAIR_OUTPUTS * pair + at;
  endfunction

  function automatic int pair_pin(int pair, int at);
    return PAIR_PINS * pair + at;
  endfunction

  function automatic int top_pin(int at);
    return TOP_PINS + at;
  endfunction

  // Name a source bit or a pin
  function automatic string field_name(int index, string names [], int starts [], int widths []);
    foreach (starts[field]) begin
      if (index >= starts[field] && index < starts[field] + widths[field]) begin
        return $sformatf("%s[%0d]", names[field], index - starts[field]);
      end
    end
    return "?";
  endfunction

  function automatic string source_name(int index);
    if (index < SRC_PAIRS) begin
      return field_name(index, '{"ing_valid", "ing_flit", "gnt_valid", "gnt_queue"},
                        '{SRC_ING_VALID, SRC_ING_FLIT, SRC_GNT_VALID, SRC_GNT_QUEUE},
                        '{PORTS, PORTS * FLIT, PORTS, PORTS * QUEUE_BITS});
    end
    return $sformatf("u_pair%0d.%s", (index - SRC_PAIRS) / PAIR_OUTPUTS,
                     field_name((index - SRC_PAIRS) % PAIR_OUTPUTS,
                                '{"ing_ready", "crd_valid", "crd_vl", "qs_nonempty", "gnt_ready", "egr_valid", "egr_flit"},
                                '{OUT_ING_READY, OUT_CRD_VALID, OUT_CRD_VL, OUT_QS_NONEMPTY, OUT_GNT_READY, OUT_EGR_VALID,
                                  OUT_EGR_FLIT},
                                '{2, 2, 2 * VL_BITS, 2 * QUEUES, 2, 2, 2 * FLIT}));
  endfunction

  function automatic string pin_name(int index);
    if (index >= TOP_PINS) begin
      return field_name(index - TOP_PINS,
                        '{"ing_ready", "crd_valid", "crd_vl", "qs_nonempty", "gnt_ready", "egr_valid", "egr_flit"},
                        '{TOP_ING_READY, TOP_CRD_VALID, TOP_CRD_VL, TOP_QS_NONEMPTY, TOP_GNT_READY, TOP_EGR_VALID,
                          TOP_EGR_FLIT},
                        '{PORTS, PORTS, PORTS * VL_BITS, PORTS * QUEUES, PORTS, PORTS, PORTS * FLIT});
    end
    return $sformatf("u_pair%0d.%s", index / PAIR_PINS,
                     field_name(index % PAIR_PINS,
                                '{"ing_valid", "ing_flit", "gnt_valid", "gnt_queue", "feed_north_in", "feed_north_out",
                                  "feed_south_in", "feed_south_out"},
                                '{PIN_ING_VALID, PIN_ING_FLIT, PIN_GNT_VALID, PIN_GNT_QUEUE, PIN_FEED_NORTH_IN,
                                  PIN_FEED_NORTH_OUT, PIN_FEED_SOUTH_IN, PIN_FEED_SOUTH_OUT},
                                '{2, 2 * FLIT, 2, 2 * QUEUE_BITS, FEED_NORTH, FEED_NORTH, FEED_SOUTH, FEED_SOUTH}));
  endfunction

  // Carry a crossing through both pins of a feedthrough
  function automatic void feed(int pair, int input_pin, int output_pin, int bit_index, int from);
    driver[pair_pin(pair, input_pin) + bit_index] = from;
    driver[pair_pin(pair, output_pin) + bit_index] = from;
    crosses[from] = 1'b1;
  endfunction

  function automatic void feed_north(int pair, int bit_index, int from);
    feed(pair, PIN_FEED_NORTH_IN, PIN_FEED_NORTH_OUT, bit_index, from);
  endfunction

  function automatic void feed_south(int pair, int bit_index, int from);
    feed(pair, PIN_FEED_SOUTH_IN, PIN_FEED_SOUTH_OUT, bit_index, from);
  endfunction

  // Map every pin to the source bit that the port and band tables name
  // A partition's buses are taken to hold field p of each port as the top's buses do.
  function automatic void map_pins();
    foreach (driver[pin]) begin
      driver[pin] = TIED;
      registered[pin] = 1'b0;
    end

    // Each port at its own partition's pins and the top's
    for (int pair = 0; pair < PAIRS; pair++) begin
      for (int p = 0; p < 2; p++) begin
        int port = 2 * pair + p;
        driver[pair_pin(pair, PIN_ING_VALID) + p] = SRC_ING_VALID + port;
        driver[pair_pin(pair, PIN_GNT_VALID) + p] = SRC_GNT_VALID + port;
        for (int b = 0; b < FLIT; b++) begin
          driver[pair_pin(pair, PIN_ING_FLIT) + FLIT * p + b] = SRC_ING_FLIT + FLIT * port + b;
          driver[top_pin(TOP_EGR_FLIT) + FLIT * port + b] = pair_source(pair, OUT_EGR_FLIT) + FLIT * p + b;
          registered[top_pin(TOP_EGR_FLIT) + FLIT * port + b] = 1'b1;
        end
        for (int b = 0; b < QUEUE_BITS; b++) begin
          driver[pair_pin(pair, PIN_GNT_QUEUE) + QUEUE_BITS * p + b] = SRC_GNT_QUEUE + QUEUE_BITS * port + b;
        end
        driver[top_pin(TOP_ING_READY) + port] = pair_source(pair, OUT_ING_READY) + p;
        driver[top_pin(TOP_CRD_VALID) + port] = pair_source(pair, OUT_CRD_VALID) + p;
        for (int b = 0; b < VL_BITS; b++) begin
          driver[top_pin(TOP_CRD_VL) + VL_BITS * port + b] = pair_source(pair, OUT_CRD_VL) + VL_BITS * p + b;
        end
        for (int q = 0; q < QUEUES; q++) begin
          driver[top_pin(TOP_QS_NONEMPTY) + QUEUES * port + q] = pair_source(pair, OUT_QS_NONEMPTY) + QUEUES * p + q;
        end
        driver[top_pin(TOP_GNT_READY) + port] = pair_source(pair, OUT_GNT_READY) + p;
        driver[top_pin(TOP_EGR_VALID) + port] = pair_source(pair, OUT_EGR_VALID) + p;
        registered[top_pin(TOP_EGR_VALID) + port] = 1'b1;
      end
    end

    // Each crossing through the band of the other partition of its column
    for (int column = 0; column < COLUMNS; column++) begin
      int south = column;
      int north = column + COLUMNS;
      for (int p = 0; p < 2; p++) begin
        int south_port = 2 * south + p;
        int north_port = 2 * north + p;

        // North row's ingress through the south partition
        feed_north(south, FEED_NORTH_PORT * p, SRC_ING_VALID + north_port);
        for (int b = 0; b < FLIT; b++) begin
          feed_north(south, FEED_NORTH_PORT * p + 1 + b, SRC_ING_FLIT + FLIT * north_port + b);
        end

        // North row's ready and credits through the south partition
        feed_south(south, FEED_SOUTH_PORT * p, pair_source(north, OUT_ING_READY) + p);
        feed_south(south, FEED_SOUTH_PORT * p + 1, pair_source(north, OUT_CRD_VALID) + p);
        for (int b = 0; b < VL_BITS; b++) begin
          feed_south(south, FEED_SOUTH_PORT * p + 2 + b, pair_source(north, OUT_CRD_VL) + VL_BITS * p + b);
        end

        // South row's egress, status and gnt_ready through the north partition
        feed_north(north, FEED_NORTH_PORT * p, pair_source(south, OUT_EGR_VALID) + p);
        for (int b = 0; b < FLIT; b++) begin
          feed_north(north, FEED_NORTH_PORT * p + 1 + b, pair_source(south, OUT_EGR_FLIT) + FLIT * p + b);
        end
        for (int q = 0; q < QUEUES; q++) begin
          feed_north(north, FEED_STATUS + FEED_STATUS_PORT * p + q, pair_source(south, OUT_QS_NONEMPTY) + QUEUES * p + q);
        end
        feed_north(north, FEED_STATUS + FEED_STATUS_PORT * p + QUEUES, pair_source(south, OUT_GNT_READY) + p);

        // South row's grants through the north partition
        feed_south(north, FEED_SOUTH_PORT * p, SRC_GNT_VALID + south_port);
        for (int b = 0; b < QUEUE_BITS; b++) begin
          feed_south(north, FEED_SOUTH_PORT * p + 1 + b, SRC_GNT_QUEUE + QUEUE_BITS * south_port + b);
        end
      end
    end

    // List the crossings to walk, the top's inputs first
    foreach (crosses[from]) begin
      if (crosses[from]) begin
        walked[from >= SRC_PAIRS].push_back(from);
      end
    end
  endfunction

  // Expected pins for the sources as they stand, with the retiming registers as at the last edge
  function automatic logic [PINS-1:0] expect_pins();
    logic [PINS-1:0] pins;
    foreach (driver[pin]) begin
      if (registered[pin]) begin
        pins[pin] = held[pin];
      end else begin
        pins[pin] = driver[pin] == TIED ? 1'b0 : source[driver[pin]];
      end
    end
    return pins;
  endfunction

  task automatic clock_edge();
    #1 clk = 1'b1;
    foreach (driver[pin]) begin
      if (registered[pin]) begin
        held[pin] = source[driver[pin]];
      end
    end
    #1 clk = 1'b0;
  endtask

  // Compare every pin and report the first wrong ones
  task automatic compare(string what);
    #1;
    steps++;
    if (observed !== expected) begin
      wrong_steps++;
      foreach (driver[pin]) begin
        if (observed[pin] !== expected[pin] && reported < REPORTED) begin
          reported++;
          $display("crossing_walk: FAIL with %s: %s reads %b, expected %b", what, pin_name(pin), observed[pin],
                   expected[pin]);
        end
      end
    end
  endtask

  // Walk one level across the crossings of one direction
  task automatic walk(int direction, logic level);
    int wrong_at_start;
    string bit_word;
    wrong_at_start = wrong_steps;
    bit_word = level ? "a one" : "a zero";

    // Set the background: the walked direction opposite to the level, the other at zero
    for (int index = 0; index < walked[direction].size(); index++) begin
      source[walked[direction][index]] = !level;
    end
    if (direction == 1) begin
      clock_edge();
    end
    expected = expect_pins();
    compare($sformatf("the background of %s", bit_word));

    // Step the level across each crossing in turn
    for (int index = 0; index < walked[direction].size(); index++) begin
      int from;
      from = walked[direction][index];
      source[from] = level;
      if (direction == 1) begin
        clock_edge();
      end
      expected = expect_pins();
      compare($sformatf("%s on %s", bit_word, source_name(from)));
      source[from] = !level;
    end

    // Return the walked direction to zero
    for (int index = 0; index < walked[direction].size(); index++) begin
      source[walked[direction][index]] = 1'b0;
    end
    $display("crossing_walk: %s across %0d crossings %s, %0d wrong steps", bit_word, walked[direction].size(),
             direction == 0 ? "from the top's inputs" : "from the partitions' outputs", wrong_steps - wrong_at_start);
  endtask

  initial begin
    `DRIVE_PAIR(0)
    `DRIVE_PAIR(1)
    `DRIVE_PAIR(2)
    `DRIVE_PAIR(3)
    `DRIVE_PAIR(4)
    `DRIVE_PAIR(5)
    `DRIVE_PAIR(6)
    `DRIVE_PAIR(7)
    steps = 0;
    wrong_steps = 0;
    reported = 0;
    held = '0;

    map_pins();
    $display("crossing_walk: %0d crossings mapped, %0d from the top's inputs and %0d from the partitions' outputs",
             walked[0].size() + walked[1].size(), walked[0].size(), walked[1].size());
    if (walked[0].size() + walked[1].size() != CROSSINGS) begin
      $display("crossing_walk: FAIL, the map holds %0d crossings, not the %0d of the band", walked[0].size() +
               walked[1].size(), CROSSINGS);
      $error("crossing map");
      $finish;
    end

    // Reset the core and keep the registers in reset, so every port stays disabled
    repeat (8) begin
      clock_edge();
    end
    rst_n = 1'b1;
    repeat (8) begin
      clock_edge();
    end
    $display("crossing_walk: core out of reset, %0d pins compared at each step", PINS);

    // Walk both levels in each direction, the clock stopped for the top's inputs
    walk(0, 1'b1);
    walk(0, 1'b0);
    walk(1, 1'b1);
    walk(1, 1'b0);

    if (wrong_steps != 0) begin
      $display("crossing_walk: FAIL, %0d of %0d steps with a wrong pin", wrong_steps, steps);
      $error("crossing walk");
    end else begin
      $display("crossing_walk: PASS, %0d crossings walked with a one and a zero, %0d steps of %0d pins", CROSSINGS,
               steps, PINS);
    end
    $finish;
  end

endmodule
