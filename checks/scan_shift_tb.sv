// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int COMPARED = 128;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int longest;
  int shifts;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int failed;
  logic [31:0] state [CHAINS];
  logic sent [CHAINS][$];

  // Leave every other input open, since in shift mode no flop takes its D input.
  `SCAN_DESIGN dut (
    .clk       (clk),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = !clk;

  // Draw the next pattern bit of a chain
  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0];
    state[chain] = {state[chain][30:0], feedback};
    return state[chain][0];
  endfunction

  initial begin
    longest = 0;
    foreach (LENGTHS[chain]) begin
      longest = LENGTHS[chain] > longest ? LENGTHS[chain] : longest;
      state[chain] = 32'h1234_5678 + 32'h9e37_79b9 * chain;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end
    shifts = longest + COMPARED;
    $display("scan_shift: %0d chains of %s, longest %0d flops, %0d shifts at %0.0f ns", CHAINS, DESIGN,
             longest, shifts, PERIOD);

    // Shift a pattern through every chain at once
    for (int shift = 0; shift < shifts; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(chain);
        sent[chain].push_back(scan_in[chain]);
      end
      @(posedge clk);
      #(PERIOD / 4);

      // Compare each output with the bit sent one chain length before
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        first = shift - LENGTHS[chain] + 1;
        if (first < 0) begin
          continue;
        end
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end else if (scan_out[chain] !== (sent[chain][first] ^ INVERTS[chain])) begin
          mismatches[chain]++;
        end
      end
      if (shift % 500 == 499) begin
        $display("scan_shift: %0d of %0d shifts", shift + 1, shifts);
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic bad;
      bad = compared[chain] < COMPARED || mismatches[chain] != 0 || unknown[chain] != 0;
      failed += bad;
      $display("scan_shift: %s chain %0d, %0d flops %s, %0d bits compared (at least %0d), %0d wrong, %0d unknown (none allowed)",
               bad ? "FAIL" : "ok  ", chain, LENGTHS[chain], INVERTS[chain] ? "inverting" : "not inverting",
               compared[chain], COMPARED, mismatches[chain], unknown[chain]);
    end
    if (failed != 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $error("scan chains broken");
    end else begin
      $display("scan_shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
