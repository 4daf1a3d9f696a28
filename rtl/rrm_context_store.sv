// Context store

module rrm_context_store #(
  parameter  int OUTSTANDING = 128,
  localparam int CTX_W = $clog2(OUTSTANDING)
) (
  input  logic             aclk,

  input  logic             write_enable,
  input  logic [CTX_W-1:0] write_address,
  input  logic [7:0]       write_id,
  input  logic [5:0]       write_beats,
  input  logic [31:0]      write_map,
  input  logic [5:0]       write_slot0,
  input  logic [5:0]       write_slot1,

  input  logic             read_enable,
  input  logic [CTX_W-1:0] read_address,
  output logic [7:0]       read_id,
  output logic [5:0]       read_beats,
  output logic [31:0]      read_map,
  output logic [5:0]       read_slot0,
  output logic [5:0]       read_slot1
);

  logic [63:0] write_entry;
  // Leave the six spare bits unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] read_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  // Pack the entry
  assign write_entry = {6'd0, write_slot1, write_slot0, write_map, write_beats, write_id};

  sram_128x64_1clk u_ram (
    .clk   (aclk),
    .wen   (write_enable),
    .waddr (7'(write_address)),
    .wdata (write_entry),
    .ren   (read_enable),
    .raddr (7'(read_address)),
    .rdata (read_entry)
  );

  // Unpack the entry
  assign read_id = read_entry[7:0];
  assign read_beats = read_entry[13:8];
  assign read_map = read_entry[45:14];
  assign read_slot0 = read_entry[51:46];
  assign read_slot1 = read_entry[57:52];

endmodule
