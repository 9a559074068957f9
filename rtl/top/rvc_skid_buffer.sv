// Two-entry input buffer for a valid/ready link, with ready driven by a flop.
module rvc_skid_buffer #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,        // logic behind the buffer is out of reset

  // LINK
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // HEAD
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [WIDTH-1:0] other_data,    // second entry, or the entry popped last cycle
  input  logic             pop,

  // BOTH ENTRIES, IN NO ORDER
  output logic             head_slot,     // which entry is the head
  output logic [1:0]       slot_valid,
  output logic [WIDTH-1:0] slot_data [2]
);

  logic [WIDTH-1:0] entry_data [2];
  logic [1:0]       entry_write;
  logic [1:0]       entry_clk;
  logic             read_pointer;
  logic             write_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             push;

  assign push = in_valid & in_ready;

  // STORAGE
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [WIDTH-1:0] data;

    assign entry_write[i] = push & (write_pointer == i[0]);
    assign entry_data[i] = data;

    rvc_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      data <= in_data;
    end
  end

  // POINTERS
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 2'd1;
    end else if (pop && !push) begin
      count_next = count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      count <= count_next;
      in_ready <= enable && (count_next != 2'd2);
    end
  end

  // An entry popped in one cycle is never written at the end of that cycle,
  // so it stays readable as other_data for one more cycle.
  assign head_valid = (count != 2'd0);
  assign head_data = entry_data[read_pointer];
  assign other_data = entry_data[~read_pointer];
  assign head_slot = read_pointer;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    assign slot_valid[i] = (count == 2'd2) || (count == 2'd1 && read_pointer == i[0]);
    assign slot_data[i] = entry_data[i];
  end

`ifndef SYNTHESIS
  // CHECKS
  // They start once the unit has taken its reset. After power-up the core's
  // retimed reset arrives two edges late, and the flops hold any value until
  // then.
  logic checks_on;

  initial begin
    checks_on = 1'b0;
  end

  /* verilator lint_off BLKSEQ */
  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on = 1'b1;
    end
  end
  /* verilator lint_on BLKSEQ */

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      assert (!pop || head_valid) else $error("pop from an empty buffer");
      assert (!push || count != 2'd2) else $error("push into a full buffer");
    end
  end
`endif

endmodule
