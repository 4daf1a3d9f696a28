// Kranj-RRM read return merger

module rrm
  import rrm_pkg::*;
#(
  parameter int OUTSTANDING = 64,
  localparam int CTX_W = $clog2(OUTSTANDING)
) (
  input  logic             aclk,
  input  logic             dfi_clk0,
  input  logic             dfi_clk1,
  input  logic             reg_clk,
  input  logic             scan_clk,
  input  logic             aresetn,
  input  logic             dfi_rst0_n,
  input  logic             dfi_rst1_n,
  input  logic             reg_rst_n,

  input  logic             desc_valid,
  output logic             desc_ready,
  input  logic [7:0]       desc_id,
  input  logic [5:0]       desc_beats,
  input  logic [31:0]      desc_map,
  output logic             desc_alloc_valid,
  output logic [CTX_W-1:0] desc_ctx,
  output logic [5:0]       desc_slot0,
  output logic [5:0]       desc_slot1,
  output logic [1:0]       desc_epoch,

  input  logic             ch0_valid,
  input  logic [255:0]     ch0_data,
  input  logic [CTX_W-1:0] ch0_ctx,
  input  logic [4:0]       ch0_chunk,
  input  logic [5:0]       ch0_slot,
  input  logic             ch0_beat,
  input  logic             ch0_error,
  input  logic             ch0_epoch,
  input  logic             ch0_drained,

  input  logic             ch1_valid,
  input  logic [255:0]     ch1_data,
  input  logic [CTX_W-1:0] ch1_ctx,
  input  logic [4:0]       ch1_chunk,
  input  logic [5:0]       ch1_slot,
  input  logic             ch1_beat,
  input  logic             ch1_error,
  input  logic             ch1_epoch,
  input  logic             ch1_drained,

  output logic             axi_rvalid,
  input  logic             axi_rready,
  output logic [255:0]     axi_rdata,
  output logic [7:0]       axi_rid,
  output logic [1:0]       axi_rresp,
  output logic             axi_rlast,

  input  logic             csr_req,
  input  logic             csr_write,
  input  logic [5:0]       csr_addr,
  input  logic [31:0]      csr_wdata,
  output logic             csr_ack,
  output logic [31:0]      csr_rdata,

  input  logic             test_mode,
  input  logic             scan_en,
  input  logic [15:0]      scan_in,
  output logic [15:0]      scan_out
);

  logic aclk_int;
  logic dfi_clk0_int;
  logic dfi_clk1_int;
  logic reg_clk_int;

  logic aclk_reset;
  logic dfi0_reset;
  logic dfi1_reset;
  logic reg_reset;
  logic [1:0] channel_reset;
  logic       aclk_reset_synchronised;
  logic [1:0] channel_reset_synchronised;

  logic [1:0]             epoch;
  logic [1:0]             pending;
  logic [7:0]             live_count;
  logic                   bypass_enable;
  logic                   allocation_hold;
  logic [1:0]             dropped;
  logic [1:0]             drained;

  burst_t                 alloc_burst;
  burst_t                 store_read_data;
  logic                   store_read_enable;
  logic [CTX_W-1:0]       store_read_address;

  logic [1:0]             write_enable;
  logic [1:0][6:0]        write_address;
  logic [1:0][255:0]      write_data;

  logic [1:0]             handoff_valid;
  logic [1:0][255:0]      handoff_data;
  logic [1:0][CTX_W-1:0]  handoff_ctx;
  logic [1:0][4:0]        handoff_chunk;
  logic [1:0][5:0]        handoff_slot;
  logic [1:0]             handoff_beat;
  logic [1:0]             handoff_error;

  logic [1:0]             arrival_valid;
  logic [1:0][CTX_W-1:0]  arrival_ctx;
  logic [1:0][4:0]        arrival_chunk;
  logic [CTX_W-1:0]       row_read_ctx;
  logic [31:0]            row_arrival;
  logic [1:0]             row_lost;

  logic [QUEUES-1:0]            request;
  offer_t [QUEUES-1:0]          offer;
  logic [QUEUES-1:0][CTX_W-1:0] offer_ctx;
  logic [QUEUES-1:0]            grant;

  logic [1:0]             slice_read_enable;
  logic [1:0][6:0]        slice_read_address;
  logic [1:0]             slice_read_lost;
  logic [1:0][255:0]      slice_data;
  logic [1:0]             slice_error;

  logic                   land_bypass;
  logic [1:0]             land_slice;
  logic [255:0]           land_data;
  beat_t                  land_beat;
  logic [CTX_W-1:0]       land_ctx;
  logic                   accepted;
  logic                   retire_valid;
  logic [CTX_W-1:0]       retire_ctx;
  logic                   retire_last;
  logic                   retire_error;
  logic                   retire_bypass;
  logic                   retire_free_slot;
  logic                   retire_channel;
  logic [5:0]             retire_slot;

  // Clocks
  rrm_clock_mux u_aclk_mux (
    .functional_clock (aclk),
    .scan_clock       (scan_clk),
    .select           (test_mode),
    .clock            (aclk_int)
  );

  rrm_clock_mux u_dfi0_mux (
    .functional_clock (dfi_clk0),
    .scan_clock       (scan_clk),
    .select           (test_mode),
    .clock            (dfi_clk0_int)
  );

  rrm_clock_mux u_dfi1_mux (
    .functional_clock (dfi_clk1),
    .scan_clock       (scan_clk),
    .select           (test_mode),
    .clock            (dfi_clk1_int)
  );

  rrm_clock_mux u_reg_mux (
    .functional_clock (reg_clk),
    .scan_clock       (scan_clk),
    .select           (test_mode),
    .clock            (reg_clk_int)
  );

  // Resets
  rrm_reset_sync u_aclk_reset_sync (
    .clock              (aclk_int),
    .reset_n            (aresetn),
    .test_mode          (test_mode),
    .reset              (aclk_reset),
    .synchronised_reset (aclk_reset_synchronised)
  );

  rrm_reset_sync u_dfi0_reset_sync (
    .clock              (dfi_clk0_int),
    .reset_n            (dfi_rst0_n),
    .test_mode          (test_mode),
    .reset              (dfi0_reset),
    .synchronised_reset ()
  );

  rrm_reset_sync u_dfi1_reset_sync (
    .clock              (dfi_clk1_int),
    .reset_n            (dfi_rst1_n),
    .test_mode          (test_mode),
    .reset              (dfi1_reset),
    .synchronised_reset ()
  );

  rrm_reset_sync u_reg_reset_sync (
    .clock              (reg_clk_int),
    .reset_n            (reg_rst_n),
    .test_mode          (test_mode),
    .reset              (reg_reset),
    .synchronised_reset ()
  );

  rrm_reset_sync u_dfi0_reset_sync_a (
    .clock              (aclk_int),
    .reset_n            (dfi_rst0_n),
    .test_mode          (test_mode),
    .reset              (channel_reset[0]),
    .synchronised_reset (channel_reset_synchronised[0])
  );

  rrm_reset_sync u_dfi1_reset_sync_a (
    .clock              (aclk_int),
    .reset_n            (dfi_rst1_n),
    .test_mode          (test_mode),
    .reset              (channel_reset[1]),
    .synchronised_reset (channel_reset_synchronised[1])
  );

  // Descriptors and contexts
  rrm_desc_ingest #(.OUTSTANDING(OUTSTANDING)) u_desc_ingest (
    .clock              (aclk_int),
    .reset              (aclk_reset),
    .reset_synchronised (aclk_reset_synchronised),
    .test_enable        (scan_en),
    .channel_reset    (channel_reset),
    .drained          (drained),
    .allocation_hold  (allocation_hold),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_id          (desc_id),
    .desc_beats       (desc_beats),
    .desc_map         (desc_map),
    .desc_alloc_valid (desc_alloc_valid),
    .desc_ctx         (desc_ctx),
    .desc_slot0       (desc_slot0),
    .desc_slot1       (desc_slot1),
    .desc_epoch       (desc_epoch),
    .alloc_burst      (alloc_burst),
    .retire_valid     (retire_valid),
    .retire_ctx       (retire_ctx),
    .retire_last      (retire_last),
    .retire_free_slot (retire_free_slot),
    .retire_channel   (retire_channel),
    .retire_slot      (retire_slot),
    .epoch            (epoch),
    .pending          (pending),
    .live_count       (live_count)
  );

  rrm_context_store #(.OUTSTANDING(OUTSTANDING)) u_context_store (
    .aclk          (aclk_int),
    .write_enable  (desc_alloc_valid),
    .write_address (desc_ctx),
    .write_id      (alloc_burst.id),
    .write_beats   (alloc_burst.beats),
    .write_map     (alloc_burst.map),
    .write_slot0   (alloc_burst.slot0),
    .write_slot1   (alloc_burst.slot1),
    .read_enable   (store_read_enable),
    .read_address  (store_read_address),
    .read_id       (store_read_data.id),
    .read_beats    (store_read_data.beats),
    .read_map      (store_read_data.map),
    .read_slot0    (store_read_data.slot0),
    .read_slot1    (store_read_data.slot1)
  );

  // Channel returns
  rrm_channel_ingress #(.OUTSTANDING(OUTSTANDING)) u_ingress0 (
    .dfi_clk       (dfi_clk0_int),
    .dfi_reset     (dfi0_reset),
    .aclk          (aclk_int),
    .aclk_reset    (aclk_reset),
    .test_enable   (scan_en),
    .epoch         (epoch[0]),
    .pending       (pending[0]),
    .ch_valid      (ch0_valid),
    .ch_data       (ch0_data),
    .ch_ctx        (ch0_ctx),
    .ch_chunk      (ch0_chunk),
    .ch_slot       (ch0_slot),
    .ch_beat       (ch0_beat),
    .ch_error      (ch0_error),
    .ch_epoch      (ch0_epoch),
    .ch_drained    (ch0_drained),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .handoff_valid (handoff_valid[0]),
    .handoff_data  (handoff_data[0]),
    .handoff_ctx   (handoff_ctx[0]),
    .handoff_chunk (handoff_chunk[0]),
    .handoff_slot  (handoff_slot[0]),
    .handoff_beat  (handoff_beat[0]),
    .handoff_error (handoff_error[0]),
    .dropped       (dropped[0]),
    .drained       (drained[0])
  );

  rrm_channel_ingress #(.OUTSTANDING(OUTSTANDING)) u_ingress1 (
    .dfi_clk       (dfi_clk1_int),
    .dfi_reset     (dfi1_reset),
    .aclk          (aclk_int),
    .aclk_reset    (aclk_reset),
    .test_enable   (scan_en),
    .epoch         (epoch[1]),
    .pending       (pending[1]),
    .ch_valid      (ch1_valid),
    .ch_data       (ch1_data),
    .ch_ctx        (ch1_ctx),
    .ch_chunk      (ch1_chunk),
    .ch_slot       (ch1_slot),
    .ch_beat       (ch1_beat),
    .ch_error      (ch1_error),
    .ch_epoch      (ch1_epoch),
    .ch_drained    (ch1_drained),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .handoff_valid (handoff_valid[1]),
    .handoff_data  (handoff_data[1]),
    .handoff_ctx   (handoff_ctx[1]),
    .handoff_chunk (handoff_chunk[1]),
    .handoff_slot  (handoff_slot[1]),
    .handoff_beat  (handoff_beat[1]),
    .handoff_error (handoff_error[1]),
    .dropped       (dropped[1]),
    .drained       (drained[1])
  );

  rrm_slice u_slice0 (
    .dfi_clk             (dfi_clk0_int),
    .aclk                (aclk_int),
    .aclk_reset          (aclk_reset),
    .test_enable         (scan_en),
    .write_enable        (write_enable[0]),
    .write_address       (write_address[0]),
    .write_data          (write_data[0]),
    .error_write_enable  (handoff_valid[0]),
    .error_write_address ({handoff_slot[0], handoff_beat[0]}),
    .error_write_value   (handoff_error[0]),
    .read_enable         (slice_read_enable[0]),
    .read_address        (slice_read_address[0]),
    .read_lost           (slice_read_lost[0]),
    .read_data           (slice_data[0]),
    .read_error          (slice_error[0])
  );

  rrm_slice u_slice1 (
    .dfi_clk             (dfi_clk1_int),
    .aclk                (aclk_int),
    .aclk_reset          (aclk_reset),
    .test_enable         (scan_en),
    .write_enable        (write_enable[1]),
    .write_address       (write_address[1]),
    .write_data          (write_data[1]),
    .error_write_enable  (handoff_valid[1]),
    .error_write_address ({handoff_slot[1], handoff_beat[1]}),
    .error_write_value   (handoff_error[1]),
    .read_enable         (slice_read_enable[1]),
    .read_address        (slice_read_address[1]),
    .read_lost           (slice_read_lost[1]),
    .read_data           (slice_data[1]),
    .read_error          (slice_error[1])
  );

  // Ordering core
  rrm_completion_tracker #(.OUTSTANDING(OUTSTANDING)) u_tracker (
    .clock         (aclk_int),
    .reset         (aclk_reset),
    .test_enable   (scan_en),
    .handoff_valid (handoff_valid),
    .handoff_ctx   (handoff_ctx),
    .handoff_chunk (handoff_chunk),
    .handoff_beat  (handoff_beat),
    .arrival_valid (arrival_valid),
    .arrival_ctx   (arrival_ctx),
    .arrival_chunk (arrival_chunk),
    .lost_set      (channel_reset),
    .lost_set_synchronised (channel_reset_synchronised),
    .alloc_valid   (desc_alloc_valid),
    .alloc_ctx     (desc_ctx),
    .read_ctx      (row_read_ctx),
    .read_arrival  (row_arrival),
    .read_lost     (row_lost)
  );

  rrm_order_queues #(.OUTSTANDING(OUTSTANDING)) u_queues (
    .clock              (aclk_int),
    .reset              (aclk_reset),
    .test_enable        (scan_en),
    .alloc_valid        (desc_alloc_valid),
    .alloc_ctx          (desc_ctx),
    .alloc_burst        (alloc_burst),
    .arrival_valid      (arrival_valid),
    .arrival_ctx        (arrival_ctx),
    .arrival_chunk      (arrival_chunk),
    .lost_set           (channel_reset),
    .lost_set_synchronised (channel_reset_synchronised),
    .bypass_enable      (bypass_enable),
    .handoff_valid      (handoff_valid),
    .handoff_ctx        (handoff_ctx),
    .handoff_chunk      (handoff_chunk),
    .handoff_beat       (handoff_beat),
    .store_read_enable  (store_read_enable),
    .store_read_address (store_read_address),
    .store_read_data    (store_read_data),
    .row_read_ctx       (row_read_ctx),
    .row_arrival        (row_arrival),
    .row_lost           (row_lost),
    .request            (request),
    .offer              (offer),
    .offer_ctx          (offer_ctx),
    .grant              (grant)
  );

  rrm_beat_selector #(.OUTSTANDING(OUTSTANDING)) u_selector (
    .clock              (aclk_int),
    .reset              (aclk_reset),
    .test_enable        (scan_en),
    .request            (request),
    .offer              (offer),
    .offer_ctx          (offer_ctx),
    .grant              (grant),
    .handoff_data       (handoff_data),
    .handoff_error      (handoff_error),
    .accepted           (accepted),
    .slice_read_enable  (slice_read_enable),
    .slice_read_address (slice_read_address),
    .slice_read_lost    (slice_read_lost),
    .land_bypass        (land_bypass),
    .land_slice         (land_slice),
    .land_data          (land_data),
    .land_beat          (land_beat),
    .land_ctx           (land_ctx)
  );

  rrm_output_stage #(.OUTSTANDING(OUTSTANDING)) u_output (
    .clock            (aclk_int),
    .reset            (aclk_reset),
    .test_enable      (scan_en),
    .land_bypass      (land_bypass),
    .land_slice       (land_slice),
    .land_data        (land_data),
    .land_beat        (land_beat),
    .land_ctx         (land_ctx),
    .slice_data       (slice_data),
    .slice_error      (slice_error),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rid          (axi_rid),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .accepted         (accepted),
    .retire_valid     (retire_valid),
    .retire_ctx       (retire_ctx),
    .retire_last      (retire_last),
    .retire_error     (retire_error),
    .retire_bypass    (retire_bypass),
    .retire_free_slot (retire_free_slot),
    .retire_channel   (retire_channel),
    .retire_slot      (retire_slot)
  );

  // Registers
  rrm_csr #(.OUTSTANDING(OUTSTANDING)) u_csr (
    .reg_clk              (reg_clk_int),
    .reg_reset            (reg_reset),
    .aclk                 (aclk_int),
    .aclk_reset           (aclk_reset),
    .aclk_reset_synchronised (aclk_reset_synchronised),
    .test_enable          (scan_en),
    .csr_req              (csr_req),
    .csr_write            (csr_write),
    .csr_addr             (csr_addr),
    .csr_wdata            (csr_wdata),
    .csr_ack              (csr_ack),
    .csr_rdata            (csr_rdata),
    .beat_accepted        (retire_valid),
    .bypass_beat_accepted (retire_valid && retire_bypass),
    .error_beat_accepted  (retire_valid && retire_error),
    .dropped0             (dropped[0]),
    .dropped1             (dropped[1]),
    .burst_allocated      (desc_alloc_valid),
    .live_count           (live_count),
    .epoch                (epoch),
    .pending              (pending),
    .bypass_enable        (bypass_enable),
    .allocation_hold      (allocation_hold)
  );

  // The RTL holds no scan chains
  assign scan_out = '0;

endmodule
