// Reset X check of rrm

`timescale 1ps / 1ps

module rrm_xcheck_tb;

  localparam int REG_PERIOD = 10000;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 16;

  logic aclk = 1'b0;
  logic dfi_clk0 = 1'b0;
  logic dfi_clk1 = 1'b0;
  logic reg_clk = 1'b0;
  logic aresetn = 1'b0;
  logic dfi_rst0_n = 1'b0;
  logic dfi_rst1_n = 1'b0;
  logic reg_rst_n = 1'b0;

  logic        desc_ready;
  logic        desc_alloc_valid;
  logic [1:0]  desc_epoch;
  logic        axi_rvalid;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        csr_ack;
  logic [15:0] scan_out;

  // Run the clocks
  // aclk is 937 ps, and each DFI clock toggles on every aclk rising edge, so its rising edges
  // fall on every second one.
  always begin
    #469 aclk = 1'b1;
    #468 aclk = 1'b0;
  end

  always @(posedge aclk) begin
    dfi_clk0 <= !dfi_clk0;
    dfi_clk1 <= !dfi_clk1;
  end

  always #(REG_PERIOD / 2) reg_clk = !reg_clk;

  // Hold every input idle
  // The data buses stay open, because their widths follow OUTSTANDING and they are not checked.
  rrm dut (
    .aclk, .dfi_clk0, .dfi_clk1, .reg_clk,
    .scan_clk    (1'b0),
    .aresetn, .dfi_rst0_n, .dfi_rst1_n, .reg_rst_n,
    .desc_valid  (1'b0),
    .desc_ready,
    .desc_id     ('0),
    .desc_beats  ('0),
    .desc_map    ('0),
    .desc_alloc_valid,
    .desc_ctx    (),
    .desc_slot0  (),
    .desc_slot1  (),
    .desc_epoch,
    .ch0_valid   (1'b0), .ch0_data ('0), .ch0_ctx ('0), .ch0_chunk ('0), .ch0_slot ('0),
    .ch0_beat    (1'b0), .ch0_error (1'b0), .ch0_epoch (1'b0), .ch0_drained (1'b1),
    .ch1_valid   (1'b0), .ch1_data ('0), .ch1_ctx ('0), .ch1_chunk ('0), .ch1_slot ('0),
    .ch1_beat    (1'b0), .ch1_error (1'b0), .ch1_epoch (1'b0), .ch1_drained (1'b1),
    .axi_rvalid,
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rid     (),
    .axi_rresp,
    .axi_rlast,
    .csr_req     (1'b0),
    .csr_write   (1'b0),
    .csr_addr    ('0),
    .csr_wdata   ('0),
    .csr_ack,
    .csr_rdata   (),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out
  );

  // Check one output
  int cycle = 0;
  int unknown_samples = 0;
  int first_unknown [string];

  task automatic check(string name, int width, logic [15:0] value);
    string bits;
    if ($isunknown(value)) begin
      unknown_samples++;
      if (!first_unknown.exists(name)) begin
        first_unknown[name] = cycle;
        bits = $sformatf("%b", value);
        $display("xcheck: %s is %s in aclk cycle %0d after the release", name, bits.substr(16 - width, 15), cycle);
      end
    end
  endtask

  `define CHECK(signal) check(`"signal`", $bits(signal), signal)

  initial begin
    time released;

    // Assert every reset with the clocks running
    $display("xcheck: resets asserted for %0d reg_clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge reg_clk);

    // Release the resets
    @(negedge reg_clk);
    {aresetn, dfi_rst0_n, dfi_rst1_n, reg_rst_n} = '1;
    released = $time;
    $display("xcheck: resets released at %0t ps", released);

    // Check the control outputs in the middle of every aclk cycle
    while ($time < released + CHECK_CYCLES * REG_PERIOD) begin
      @(negedge aclk);
      `CHECK(desc_ready);
      `CHECK(desc_alloc_valid);
      `CHECK(desc_epoch);
      `CHECK(axi_rvalid);
      `CHECK(axi_rresp);
      `CHECK(axi_rlast);
      `CHECK(csr_ack);
      `CHECK(scan_out);
      cycle++;
    end

    // Report the verdict
    if (unknown_samples)
      $error("xcheck: FAIL, %0d of 8 control outputs unknown after reset, in %0d samples",
             first_unknown.num(), unknown_samples);
    else
      $display("xcheck: PASS, 8 control outputs known for %0d aclk cycles after reset", cycle);
    $finish;
  end

endmodule
