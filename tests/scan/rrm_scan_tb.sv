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

  // Toggle every functional input at every shift edge
  // The shift constraints remove the data checks of the flops that these inputs feed, because
  // scan_en selects the scan input. Each input flips in the same time step as the rising edge of
  // scan_clk, in either order with the flops, and the chains must still shift exactly.
  logic          phase = 1'b0;
  logic [255:0]  pattern;

  always @(posedge scan_clk)
    phase = !phase;

  assign pattern = phase ? {128{2'b01}} : {128{2'b10}};

  // Hold the functional clocks low, and the mode pins in shift
  rrm dut (
    .aclk        (1'b0),
    .dfi_clk0    (1'b0),
    .dfi_clk1    (1'b0),
    .reg_clk     (1'b0),
    .scan_clk,
    .aresetn     (phase),
    .dfi_rst0_n  (!phase),
    .dfi_rst1_n  (phase),
    .reg_rst_n   (!phase),
    .desc_valid  (phase),
    .desc_ready  (),
    .desc_id     (pattern[7:0]),
    .desc_beats  (pattern[13:8]),
    .desc_map    (pattern[45:14]),
    .desc_alloc_valid (),
    .desc_ctx    (),
    .desc_slot0  (),
    .desc_slot1  (),
    .desc_epoch  (),
    .ch0_valid   (phase), .ch0_data (pattern), .ch0_ctx (pattern[5:0]), .ch0_chunk (pattern[10:6]),
    .ch0_slot    (pattern[16:11]), .ch0_beat (pattern[17]), .ch0_error (pattern[18]),
    .ch0_epoch   (pattern[19]), .ch0_drained (pattern[20]),
    .ch1_valid   (!phase), .ch1_data (~pattern), .ch1_ctx (~pattern[5:0]), .ch1_chunk (~pattern[10:6]),
    .ch1_slot    (~pattern[16:11]), .ch1_beat (~pattern[17]), .ch1_error (~pattern[18]),
    .ch1_epoch   (~pattern[19]), .ch1_drained (~pattern[20]),
    .axi_rvalid  (),
    .axi_rready  (phase),
    .axi_rdata   (),
    .axi_rid     (),
    .axi_rresp   (),
    .axi_rlast   (),
    .csr_req     (phase),
    .csr_write   (!phase),
    .csr_addr    (pattern[5:0]),
    .csr_wdata   (pattern[31:0]),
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
