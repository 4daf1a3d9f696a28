// Channel slice

module rrm_slice (
  input  logic         dfi_clk,
  input  logic         aclk,
  input  logic         aclk_reset,
  input  logic         test_enable,

  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [255:0] write_data,

  input  logic         error_write_enable,
  input  logic [6:0]   error_write_address,
  input  logic         error_write_value,

  input  logic         read_enable,
  input  logic [6:0]   read_address,
  input  logic         read_lost,
  output logic [255:0] read_data,
  output logic         read_error
);

  logic [255:0] bank_data;
  logic [127:0] error_flags;
  logic [6:0]   read_address_q;
  logic         read_lost_q;
  logic [255:0] read_data_q;
  logic         read_error_q;

  // Data banks
  sram_128x64_2clk u_bank0 (
    .wclk  (dfi_clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_data[63:0]),
    .rclk  (aclk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (bank_data[63:0])
  );

  sram_128x64_2clk u_bank1 (
    .wclk  (dfi_clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_data[127:64]),
    .rclk  (aclk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (bank_data[127:64])
  );

  sram_128x64_2clk u_bank2 (
    .wclk  (dfi_clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_data[191:128]),
    .rclk  (aclk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (bank_data[191:128])
  );

  sram_128x64_2clk u_bank3 (
    .wclk  (dfi_clk),
    .wen   (write_enable),
    .waddr (write_address),
    .wdata (write_data[255:192]),
    .rclk  (aclk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (bank_data[255:192])
  );

  // Error flags
  // Each half of the flags is clocked only for a write into it.
  for (genvar half = 0; half < 2; half++) begin : g_error
    logic error_clock;

    rrm_clock_gate u_gate (
      .clock       (aclk),
      .enable      (error_write_enable && error_write_address[6] == 1'(half)),
      .test_enable (test_enable),
      .gated_clock (error_clock)
    );

    always_ff @(posedge error_clock)
      for (int index = 0; index < 64; index++)
        if (error_write_enable && error_write_address == 7'(half * 64 + index))
          error_flags[half * 64 + index] <= error_write_value;
  end

  // Follow the read into the banks
  always_ff @(posedge aclk) begin
    read_address_q <= read_address;
    read_lost_q <= read_lost;
  end

  // Read register
  always_ff @(posedge aclk) begin
    read_data_q <= bank_data;
    read_error_q <= error_flags[read_address_q] || read_lost_q;
  end

  assign read_data = read_data_q;
  assign read_error = read_error_q;

  // Record writes and reads for the check
  // Both are sampled on the aclk rising edge and judged at the falling edge that follows, where
  // the dfi clock level tells whether the rising edge also wrote the banks.
  logic         check_reset;
  logic         check_write;
  logic [6:0]   check_write_address;
  logic         check_read;
  logic [6:0]   check_read_address;
  logic         check_lost;
  logic [127:0] written;
  logic         previous_write;
  logic [6:0]   previous_write_address;
  logic         write_now;

  always_ff @(posedge aclk) begin
    check_reset <= aclk_reset;
    check_write <= write_enable;
    check_write_address <= write_address;
    check_read <= read_enable;
    check_read_address <= read_address;
    check_lost <= read_lost;
  end

  assign write_now = check_write && dfi_clk;

  // Mark written words
  always_ff @(negedge aclk) begin
    if (check_reset)
      written <= '0;
    else if (write_now)
      written[check_write_address] <= 1'b1;
    previous_write <= write_now;
    previous_write_address <= check_write_address;
  end

  // Check that no word is read before its write
  // A read must find its word written since the last aclk reset, and not on the same edge or the
  // one before. Reads of beats lost to a channel reset are exempt.
  always @(negedge aclk) begin
    if (check_read && !check_reset && !check_lost)
      a_read_after_write : assert (written[check_read_address]
                                   && !(write_now && check_write_address == check_read_address)
                                   && !(previous_write && previous_write_address == check_read_address))
        else $error("slice word %0d read before its write settled", check_read_address);
  end

endmodule
