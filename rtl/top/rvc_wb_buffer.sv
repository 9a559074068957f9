// Writeback buffer of 64 line slots in nine register files side by side.
module rvc_wb_buffer
  import rvc_pkg::*;
#(
  parameter int ENTRY_INDEX_BITS = 4
) (
  input  logic                        clk,

  // WRITE
  input  logic                        write_enable,
  input  logic [ENTRY_INDEX_BITS-1:0] write_slot,
  input  logic [LINE_BITS-1:0]        write_line,

  // READ
  input  logic                        read_enable,
  input  logic [ENTRY_INDEX_BITS-1:0] read_slot,
  output logic [LINE_BITS-1:0]        read_line
);

  localparam int SLICES = LINE_BITS / 64;
  localparam int SLOT_BITS = 6;

  logic [SLOT_BITS-1:0] write_address;
  logic [SLOT_BITS-1:0] read_address;

  assign write_address = SLOT_BITS'(write_slot);
  assign read_address = SLOT_BITS'(read_slot);

  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    rvc_wb_ram u_ram (
      .write_clk     (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_line[64 * i +: 64]),
      .read_clk      (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_line[64 * i +: 64])
    );
  end

endmodule
