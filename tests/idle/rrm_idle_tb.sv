// Idle activity of rrm

`timescale 1ps / 1ps

// The four functional clocks run at their periods, every reset is asserted and released, and no
// traffic follows. The simulator writes the activity of the window that tools/checks.mk gives it,
// and the bench checks that the window starts after the block has settled, that nothing moves on
// the outputs in it, and ends the run at its end.
module rrm_idle_tb;

  localparam int REG_PERIOD = 10000;
  localparam int RESET_CYCLES = 8;
  // reg_clk cycles from the release to the earliest start of the window: the reset synchronisers
  // and the ten-cycle settle of the drained inputs take far fewer
  localparam int SETTLE_CYCLES = 16;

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
  // aclk is 937 ps, and each DFI clock toggles on every aclk rising edge, so it runs at 1874 ps
  // with its rising edges on every second one.
  always begin
    #469 aclk = 1'b1;
    #468 aclk = 1'b0;
  end

  always @(posedge aclk) begin
    dfi_clk0 <= !dfi_clk0;
    dfi_clk1 <= !dfi_clk1;
  end

  always #(REG_PERIOD / 2) reg_clk = !reg_clk;

  // Hold every input
  // The functional inputs are 0, but for the two drained inputs: with no read outstanding
  // a channel is drained (Kranj-RRM interface, chN_drained). The mode pins hold functional mode.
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

  // The control outputs, which must neither be unknown nor move in the window
  // They are read one by one: the simulator left a continuous concatenation of all eight at 0.
  function automatic string control();
    return $sformatf("desc_ready %b desc_alloc_valid %b desc_epoch %b axi_rvalid %b axi_rresp %b axi_rlast %b csr_ack %b scan_out %b",
                     desc_ready, desc_alloc_valid, desc_epoch, axi_rvalid, axi_rresp, axi_rlast, csr_ack, scan_out);
  endfunction

  initial begin
    longint from_ps, length_ps;
    time released;
    string held;
    int moved;
    bit failed;

    if (!$value$plusargs("idle_from_ps=%d", from_ps) || !$value$plusargs("idle_ps=%d", length_ps) || length_ps <= 0)
      $fatal(1, "idle: give the window as +idle_from_ps=N +idle_ps=N");

    // Assert every reset with the clocks running, then release them
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk);
    {aresetn, dfi_rst0_n, dfi_rst1_n, reg_rst_n} = '1;
    released = $time;
    $display("idle: resets released at %0t ps", released);
    if (from_ps < released + SETTLE_CYCLES * REG_PERIOD)
      $fatal(1, "idle: the window starts at %0d ps, before %0d ps, %0d reg_clk cycles after the release",
             from_ps, released + SETTLE_CYCLES * REG_PERIOD, SETTLE_CYCLES);

    // Idle until the window, then watch the control outputs through it
    #(from_ps - $time);
    held = control();
    moved = 0;
    failed = 0;
    $display("idle: window from %0d ps for %0d ps, %0d aclk cycles", from_ps, length_ps, length_ps / 937);
    $display("idle: %s", held);
    // scan_out carries the last flop of each chain, which no reset reaches.
    if ($isunknown(desc_epoch) || $isunknown(axi_rresp) || $isunknown(axi_rlast) || $isunknown(csr_ack)
        || desc_ready !== 1'b1 || desc_alloc_valid !== 1'b0 || axi_rvalid !== 1'b0) begin
      $error("idle: FAIL, the block is not idle at the start of the window");
      failed = 1;
    end
    fork
      #(from_ps + length_ps - $time);
      forever begin
        @(desc_ready or desc_alloc_valid or desc_epoch or axi_rvalid or axi_rresp or axi_rlast or csr_ack or scan_out);
        if (control() != held) begin
          if (!moved) $display("idle: at %0t ps %s", $time, control());
          moved++;
        end
      end
    join_any
    disable fork;
    if (moved) $error("idle: FAIL, the control outputs moved %0d times in the window", moved);
    else if (!failed) $display("idle: PASS, %0d ps of idle activity written", length_ps);
    $finish;
  end

endmodule
