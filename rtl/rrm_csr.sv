// Register block

module rrm_csr #(
  parameter int OUTSTANDING = 128
) (
  input  logic        reg_clk,
  input  logic        reg_reset,
  input  logic        aclk,
  input  logic        aclk_reset,
  input  logic        aclk_reset_synchronised,
  input  logic        test_enable,

  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [5:0]  csr_addr,
  // Only CONTROL takes write data, in its three low bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  input  logic        beat_accepted,
  input  logic        bypass_beat_accepted,
  input  logic        error_beat_accepted,
  input  logic        dropped0,
  input  logic        dropped1,
  input  logic        burst_allocated,
  input  logic [7:0]  live_count,
  input  logic [1:0]  epoch,
  input  logic [1:0]  pending,

  output logic        bypass_enable,
  output logic        allocation_hold
);

  localparam logic [5:0]  IDENT = 6'h00;
  localparam logic [5:0]  CONTROL = 6'h01;
  localparam logic [5:0]  STATUS = 6'h02;
  localparam logic [5:0]  BEATS = 6'h04;
  localparam logic [5:0]  BURSTS = 6'h09;
  localparam logic [31:0] IDENT_VALUE = {16'h524D, 8'h02, 8'(OUTSTANDING - 1)};
  localparam logic [2:0]  CONTROL_RESET = 3'b001;
  localparam int          COUNTERS = 6;

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_LAUNCH,
    PORT_WAIT,
    PORT_DONE
  } port_state_t;

  typedef enum logic [1:0] {
    SERVE_IDLE,
    SERVE_HOLD,
    SERVE_SETTLE,
    SERVE_ANSWER
  } serve_state_t;

  port_state_t  port_state;
  logic         remote;
  logic [31:0]  local_data;
  logic         request;
  logic [3:0]   request_address;
  logic [2:0]   control;
  logic         answer_synced;
  logic [31:0]  answer_data_synced;

  serve_state_t serve_state;
  logic         request_synced;
  logic [3:0]   address_synced;
  logic [2:0]   control_synced;
  logic         counter_freeze;
  logic         answer;
  logic [31:0]  answer_data;
  logic [31:0]  selected;
  logic [COUNTERS-1:0] events;
  logic [31:0]  counters [COUNTERS];

  // Decode the port address
  assign remote = csr_addr == STATUS || (csr_addr >= BEATS && csr_addr <= BURSTS);

  always_comb begin
    case (csr_addr)
      IDENT: local_data = IDENT_VALUE;
      CONTROL: local_data = {29'd0, control};
      default: local_data = '0;
    endcase
  end

  // Run the register port
  // IDENT, CONTROL and unused addresses are answered here. For STATUS and the counters the
  // address is loaded one reg_clk cycle ahead of the request, so it has settled in its
  // synchroniser before the aclk side sees the request.
  always_ff @(posedge reg_clk) begin
    if (reg_reset) begin
      port_state <= PORT_IDLE;
      request <= 1'b0;
      request_address <= '0;
      control <= CONTROL_RESET;
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      case (port_state)
        PORT_IDLE: begin
          if (csr_req && !remote) begin
            if (csr_write && csr_addr == CONTROL)
              control <= csr_wdata[2:0];
            csr_rdata <= local_data;
            csr_ack <= 1'b1;
            port_state <= PORT_DONE;
          end else if (csr_req && !answer_synced) begin
            request_address <= csr_addr[3:0];
            port_state <= PORT_LAUNCH;
          end
        end
        PORT_LAUNCH: begin
          request <= 1'b1;
          port_state <= PORT_WAIT;
        end
        PORT_WAIT: begin
          if (answer_synced) begin
            request <= 1'b0;
            csr_rdata <= answer_data_synced;
            csr_ack <= 1'b1;
            port_state <= PORT_DONE;
          end
        end
        PORT_DONE: begin
          if (!csr_req) begin
            csr_ack <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Cross into aclk
  rrm_sync u_request_sync (
    .clock    (aclk),
    .data_in  (request),
    .data_out (request_synced)
  );

  rrm_sync #(.WIDTH(4)) u_address_sync (
    .clock    (aclk),
    .data_in  (request_address),
    .data_out (address_synced)
  );

  rrm_sync #(.WIDTH(3)) u_control_sync (
    .clock    (aclk),
    .data_in  (control),
    .data_out (control_synced)
  );

  assign bypass_enable = control_synced[0];
  assign allocation_hold = control_synced[1];
  assign counter_freeze = control_synced[2];

  // Count events
  // The events register still samples while frozen, and only the counting stops. A frozen
  // window therefore drops the events that are registered in it.
  always_ff @(posedge aclk) begin
    if (aclk_reset)
      events <= '0;
    else
      events <= {burst_allocated, error_beat_accepted, dropped1, dropped0, bypass_beat_accepted, beat_accepted};
  end

  // Clock each counter only for its event or the reset
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic counter_clock;

    rrm_clock_gate u_gate (
      .clock       (aclk),
      .enable      (aclk_reset_synchronised || events[i]),
      .test_enable (test_enable),
      .gated_clock (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (aclk_reset)
        counters[i] <= '0;
      else if (events[i] && !counter_freeze)
        counters[i] <= counters[i] + 32'd1;
    end
  end

  // Select the read word
  // Only STATUS and the counters reach this side, so STATUS takes the default.
  always_comb begin
    case (address_synced)
      4'h4: selected = counters[0];
      4'h5: selected = counters[1];
      4'h6: selected = counters[2];
      4'h7: selected = counters[3];
      4'h8: selected = counters[4];
      4'h9: selected = counters[5];
      default: selected = {20'd0, pending, epoch, live_count};
    endcase
  end

  // Serve the request
  // The answer rises two aclk cycles after the read word is loaded, so the word has settled in
  // its synchroniser before the reg_clk side sees the answer. Nothing is answered in aclk reset.
  always_ff @(posedge aclk) begin
    if (aclk_reset) begin
      serve_state <= SERVE_IDLE;
      answer <= 1'b0;
    end else begin
      case (serve_state)
        SERVE_IDLE: begin
          if (request_synced)
            serve_state <= SERVE_HOLD;
        end
        SERVE_HOLD: begin
          serve_state <= SERVE_SETTLE;
        end
        SERVE_SETTLE: begin
          if (request_synced) begin
            answer <= 1'b1;
            serve_state <= SERVE_ANSWER;
          end else begin
            serve_state <= SERVE_IDLE;
          end
        end
        SERVE_ANSWER: begin
          if (!request_synced) begin
            answer <= 1'b0;
            serve_state <= SERVE_IDLE;
          end
        end
      endcase
    end
  end

  // Load the read word
  always_ff @(posedge aclk) begin
    if (serve_state == SERVE_IDLE && request_synced)
      answer_data <= selected;
  end

  // Cross back into reg_clk
  rrm_sync u_answer_sync (
    .clock    (reg_clk),
    .data_in  (answer),
    .data_out (answer_synced)
  );

  rrm_sync #(.WIDTH(32)) u_answer_data_sync (
    .clock    (reg_clk),
    .data_in  (answer_data),
    .data_out (answer_data_synced)
  );

endmodule
