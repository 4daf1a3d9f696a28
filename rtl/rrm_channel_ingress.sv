// Channel ingress

module rrm_channel_ingress #(
  parameter  int OUTSTANDING = 128,
  localparam int CTX_W = $clog2(OUTSTANDING)
) (
  input  logic             dfi_clk,
  input  logic             dfi_reset,
  input  logic             aclk,
  input  logic             aclk_reset,
  input  logic             test_enable,
  input  logic             epoch,
  input  logic             pending,

  input  logic             ch_valid,
  input  logic [255:0]     ch_data,
  input  logic [CTX_W-1:0] ch_ctx,
  input  logic [4:0]       ch_chunk,
  input  logic [5:0]       ch_slot,
  input  logic             ch_beat,
  input  logic             ch_error,
  input  logic             ch_epoch,
  input  logic             ch_drained,

  output logic             write_enable,
  output logic [6:0]       write_address,
  output logic [255:0]     write_data,

  output logic             handoff_valid,
  output logic [255:0]     handoff_data,
  output logic [CTX_W-1:0] handoff_ctx,
  output logic [4:0]       handoff_chunk,
  output logic [5:0]       handoff_slot,
  output logic             handoff_beat,
  output logic             handoff_error,

  output logic             dropped,
  output logic             drained
);

  logic             capture_accept;
  logic             capture_drop;
  logic [255:0]     capture_data;
  logic [CTX_W-1:0] capture_ctx;
  logic [4:0]       capture_chunk;
  logic [5:0]       capture_slot;
  logic             capture_beat;
  logic             capture_error;

  logic             dfi_toggle;
  logic             toggle_sample;
  logic             toggle_previous;
  logic             reset_sample;
  logic             reset_previous;
  logic             dfi_edge_seen;
  logic             mid_next;
  logic             aligned;
  logic             handoff_phase;
  logic             handoff_dropped;

  // Capture register
  // Test the epoch once, at capture, so that the slice write and the hand-off agree when the
  // epoch bit changes before the mid edge. Drop every return while an epoch change is pending:
  // no burst has been allocated since the reset, and two resets in a row can bring an old
  // epoch bit back.
  always_ff @(posedge dfi_clk) begin
    if (dfi_reset) begin
      capture_accept <= 1'b0;
      capture_drop <= 1'b0;
      drained <= 1'b0;
    end else begin
      capture_accept <= ch_valid && ch_epoch == epoch && !pending;
      capture_drop <= ch_valid && (ch_epoch != epoch || pending);
      drained <= ch_drained;
    end
  end

  // Capture the fields
  always_ff @(posedge dfi_clk) begin
    capture_data <= ch_data;
    capture_ctx <= ch_ctx;
    capture_chunk <= ch_chunk;
    capture_slot <= ch_slot;
    capture_beat <= ch_beat;
    capture_error <= ch_error;
  end

  // Write the slice from the capture register
  assign write_enable = capture_accept;
  assign write_address = {capture_slot, capture_beat};
  assign write_data = capture_data;

  // Toggle on every dfi edge
  always_ff @(posedge dfi_clk) begin
    if (dfi_reset)
      dfi_toggle <= 1'b0;
    else
      dfi_toggle <= !dfi_toggle;
  end

  // Sample the toggle and the dfi reset on aclk
  // The samples must keep their old values on an aclk edge that coincides with a dfi edge, so
  // their hold checks stay and they are not named handoff_*. The release of the dfi reset counts
  // as a change too, which sets the phase before the first return can be captured.
  always_ff @(posedge aclk) begin
    toggle_sample <= dfi_toggle;
    toggle_previous <= toggle_sample;
    reset_sample <= dfi_reset;
    reset_previous <= reset_sample;
  end

  assign dfi_edge_seen = toggle_sample != toggle_previous || reset_sample != reset_previous;

  // Track the mid edge
  // mid_next and aligned have no reset and run on through both resets, so the phase is right in
  // the first cycle after either.
  always_ff @(posedge aclk) begin
    mid_next <= dfi_edge_seen || !mid_next;
    aligned <= aligned || dfi_edge_seen;
  end

  assign handoff_phase = mid_next && aligned;

  // Hand-off registers
  // Every aclk register loaded from the capture register is named handoff_* and loads only on the
  // mid edge, because the constraints move the hold check of these paths by one aclk period.
  always_ff @(posedge aclk) begin
    if (aclk_reset) begin
      handoff_valid <= 1'b0;
      handoff_dropped <= 1'b0;
    end else begin
      handoff_valid <= handoff_phase && capture_accept;
      handoff_dropped <= handoff_phase && capture_drop;
    end
  end

  // Load the fields
  // The gates of the fields take the same enable as their loads, so their enable pins get the
  // moved hold check of the hand-off registers.
  logic [4:0] handoff_clock;

  for (genvar part = 0; part < 5; part++) begin : handoff_gate
    rrm_clock_gate u_gate (
      .clock       (aclk),
      .enable      (handoff_phase && capture_accept),
      .test_enable (test_enable),
      .gated_clock (handoff_clock[part])
    );
  end

  for (genvar part = 0; part < 4; part++) begin : g_handoff_data
    always_ff @(posedge handoff_clock[part])
      if (handoff_phase && capture_accept)
        handoff_data[part*64 +: 64] <= capture_data[part*64 +: 64];
  end

  always_ff @(posedge handoff_clock[4]) begin
    if (handoff_phase && capture_accept) begin
      handoff_ctx <= capture_ctx;
      handoff_chunk <= capture_chunk;
      handoff_slot <= capture_slot;
      handoff_beat <= capture_beat;
      handoff_error <= capture_error;
    end
  end

  assign dropped = handoff_dropped;

  // Check the hand-off phase
  // A load enabled in this cycle happens on the next aclk edge, which is a mid edge only if the
  // dfi clock is high now.
  always @(negedge aclk) begin
    if (handoff_phase && (capture_accept || capture_drop))
      a_handoff_phase : assert (dfi_clk)
        else $error("hand-off registers load on an aclk edge that coincides with a dfi edge");
  end

endmodule
