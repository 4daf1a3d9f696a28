// Scan shift test of rrm

`timescale 1ns / 1ps

module rrm_scan_tb;

  // CHAIN_LENGTH comes from the chain list of the layout
  `include "scan_lengths.svh"

  localparam int CHAINS = 16;
  localparam int EXTRA = 128;

  logic        scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #5 scan_clk = !scan_clk;

  // Hold the functional clocks, resets and inputs
  rrm dut (
    .aclk        (1'b0),
    .dfi_clk0    (1'b0),
    .dfi_clk1    (1'b0),
    .reg_clk     (1'b0),
    .scan_clk,
    .aresetn     (1'b1),
    .dfi_rst0_n  (1'b1),
    .dfi_rst1_n  (1'b1),
    .reg_rst_n   (1'b1),
    .desc_valid  (1'b0),
    .desc_ready  (),
    .desc_id     ('0),
    .desc_beats  ('0),
    .desc_map    ('0),
    .desc_alloc_valid (),
    .desc_ctx    (),
    .desc_slot0  (),
    .desc_slot1  (),
    .desc_epoch  (),
    .ch0_valid   (1'b0), .ch0_data ('0), .ch0_ctx ('0), .ch0_chunk ('0), .ch0_slot ('0),
    .ch0_beat    (1'b0), .ch0_error (1'b0), .ch0_epoch (1'b0), .ch0_drained (1'b1),
    .ch1_valid   (1'b0), .ch1_data ('0), .ch1_ctx ('0), .ch1_chunk ('0), .ch1_slot ('0),
    .ch1_beat    (1'b0), .ch1_error (1'b0), .ch1_epoch (1'b0), .ch1_drained (1'b1),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rid     (),
    .axi_rresp   (),
    .axi_rlast   (),
    .csr_req     (1'b0),
    .csr_write   (1'b0),
    .csr_addr    ('0),
    .csr_wdata   ('0),
    .csr_ack     (),
    .csr_rdata   (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in,
    .scan_out
  );

  // Give each chain its own pattern
  // Every chain shifts a 16-bit LFSR sequence with a seed of its own, so a chain that is
  // shorter, longer or crossed with another never returns the right bits.
  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][$];

  function automatic logic [15:0] step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  int longest = 0;
  int mismatches [CHAINS];
  int compared [CHAINS];
  int broken = 0;

  initial begin
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      lfsr[chain] = 16'hACE1 ^ (16'(chain) * 16'h0F0F);
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    $display("scan: shifting %0d cycles through %0d chains, the longest of %0d flops", longest + EXTRA, CHAINS, longest);

    // Shift and compare
    // Bit k enters before rising edge k + 1 and leaves after edge k + length. Every SDFHx1
    // stage returns QN, so an odd chain returns each bit inverted.
    for (int cycle = 0; cycle <= longest + EXTRA; cycle++) begin
      foreach (CHAIN_LENGTH[chain]) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_LENGTH[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0)
              $display("scan: chain %0d returned %b for %b in cycle %0d", chain, scan_out[chain], expected, cycle);
            mismatches[chain]++;
          end
        end
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
        lfsr[chain] = step(lfsr[chain]);
      end
      @(negedge scan_clk);
    end

    // Report each chain
    foreach (CHAIN_LENGTH[chain]) begin
      $display("scan: chain %2d of %4d flops: %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain],
               mismatches[chain], compared[chain]);
      broken += mismatches[chain] != 0;
    end
    if (broken)
      $error("scan: FAIL, %0d of %0d chains do not shift", broken, CHAINS);
    else
      $display("scan: PASS, all %0d chains shift", CHAINS);
    $finish;
  end

endmodule
