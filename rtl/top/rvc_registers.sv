// Status registers, event counters and error capture in the core clock domain.
module rvc_registers
  import rvc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // ACCESS
  input  logic                      access,
  input  logic                      access_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                access_address,     // byte address
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]               access_wdata,
  output logic [31:0]               access_rdata,

  // EVENTS
  input  logic                      read_hit,
  input  logic                      read_miss,
  input  logic                      snoop_hit,
  input  logic                      snoop_miss,
  input  logic                      eviction,
  input  logic                      writeback,
  input  logic [2:0]                line_ce,
  input  logic [2:0]                line_ue,
  input  logic [2:0]                tag_ce,
  input  logic [2:0]                tag_ue,
  input  logic                      duplicate,
  input  logic [ENTRY_BITS-1:0]     entries_in_use,

  // ERROR CAPTURE
  input  logic                      error_valid,
  input  logic [LINE_ADDR_BITS-1:0] error_line,
  input  logic [1:0]                error_bank,
  input  logic                      error_tag
);

  localparam logic [31:0] ID_VALUE = 32'h5256_4301;
  localparam int COUNTERS = 11;
  localparam int FIRST_COUNTER = 4;         // READ_HITS at 0x10

  // EVENT REGISTERS
  logic [2:0]                increment_q [COUNTERS];
  logic [2:0]                increment [COUNTERS];
  logic                      error_valid_q;
  logic [LINE_ADDR_BITS-1:0] error_line_q;
  logic [1:0]                error_bank_q;
  logic                      error_tag_q;
  logic [ENTRY_BITS-1:0]     in_use_q;

  assign increment[0] = {2'b0, read_hit};
  assign increment[1] = {2'b0, read_miss};
  assign increment[2] = {2'b0, snoop_hit};
  assign increment[3] = {2'b0, snoop_miss};
  assign increment[4] = {2'b0, eviction};
  assign increment[5] = {2'b0, writeback};
  assign increment[6] = line_ce;
  assign increment[7] = line_ue;
  assign increment[8] = tag_ce;
  assign increment[9] = tag_ue;
  assign increment[10] = {2'b0, duplicate};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment_q[i] <= 3'd0;
      end
      error_valid_q <= 1'b0;
      error_line_q <= '0;
      error_bank_q <= 2'd0;
      error_tag_q <= 1'b0;
      in_use_q <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        increment_q[i] <= increment[i];
      end
      error_valid_q <= error_valid;
      error_line_q <= error_line;
      error_bank_q <= error_bank;
      error_tag_q <= error_tag;
      in_use_q <= entries_in_use;
    end
  end

  // DECODE
  logic [5:0] word;
  logic       write_strobe;

  assign word = access_address[7:2];
  assign write_strobe = access && access_write;

  // SCRATCH
  logic [31:0] scratch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= 32'd0;
    end else if (write_strobe && word == 6'h01) begin
      scratch <= access_wdata;
    end
  end

  // COUNTERS
  // A write to a counter clears it and drops an event of the same cycle.
  logic [31:0] counter [COUNTERS];
  logic [32:0] counter_sum [COUNTERS];

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    assign counter_sum[i] = {1'b0, counter[i]} + {30'd0, increment_q[i]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        counter[i] <= 32'd0;
      end else if (write_strobe && word == 6'(FIRST_COUNTER + i)) begin
        counter[i] <= 32'd0;
      end else if (counter_sum[i][32]) begin
        counter[i] <= 32'hffff_ffff;
      end else begin
        counter[i] <= counter_sum[i][31:0];
      end
    end
  end

  // ERROR CAPTURE
  logic                      error_held;
  logic [LINE_ADDR_BITS-1:0] error_held_line;
  logic [1:0]                error_held_bank;
  logic                      error_held_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_held <= 1'b0;
      error_held_line <= '0;
      error_held_bank <= 2'd0;
      error_held_tag <= 1'b0;
    end else if (write_strobe && word == 6'h11) begin
      error_held <= 1'b0;
      error_held_line <= '0;
      error_held_bank <= 2'd0;
      error_held_tag <= 1'b0;
    end else if (error_valid_q && !error_held) begin
      error_held <= 1'b1;
      error_held_line <= error_line_q;
      error_held_bank <= error_bank_q;
      error_held_tag <= error_tag_q;
    end
  end

  // READ
  always_comb begin
    access_rdata = 32'd0;
    case (word)
      6'h00: access_rdata = ID_VALUE;
      6'h01: access_rdata = scratch;
      6'h02: access_rdata = 32'(in_use_q);
      6'h10: access_rdata = error_held_line[31:0];
      6'h11: access_rdata = {error_held, 20'd0, error_held_tag, error_held_bank, error_held_line[39:32]};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (word == 6'(FIRST_COUNTER + i)) begin
            access_rdata = counter[i];
          end
        end
      end
    endcase
  end

`ifndef SYNTHESIS
  // RESET TIMING CHECK
  // The registers' reset may change only in the time step of a rising
  // edge of clk, so that its flops all clear at one edge. The first change
  // from unknown at power-up is not checked.
  realtime clk_edge_time;
  logic    reset_known;

  initial begin
    clk_edge_time = -1.0;
    reset_known = 1'b0;
  end

  /* verilator lint_off BLKSEQ */
  always @(posedge clk) clk_edge_time = $realtime;
  /* verilator lint_on BLKSEQ */

  always @(rst_n) begin
    if (reset_known && $realtime != clk_edge_time) begin
      $error("reset of the registers changed between clk edges");
    end
    reset_known = !$isunknown(rst_n);
  end
`endif

endmodule
