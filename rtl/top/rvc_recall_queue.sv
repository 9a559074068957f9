// Queue of recall entries in the order their responses leave on one output link.
module rvc_recall_queue #(
  parameter int DEPTH = 16,
  parameter int INDEX_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  push,
  input  logic [INDEX_BITS-1:0] push_entry,
  input  logic                  pop,

  output logic                  empty,
  output logic                  two,       // at least two entries queued
  output logic [INDEX_BITS-1:0] head,
  output logic [INDEX_BITS-1:0] second
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // STORAGE
  logic [INDEX_BITS-1:0]   slot [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;

  always_ff @(posedge clk) begin
    if (push) begin
      slot[write_pointer] <= push_entry;
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // HEAD REGISTERS
  // The first two entries are kept in registers, so readers index the recall
  // table straight from flops.
  logic [INDEX_BITS-1:0] third;
  logic [INDEX_BITS-1:0] head_next;
  logic [INDEX_BITS-1:0] second_next;

  assign third = slot[advance(advance(read_pointer))];

  always_comb begin
    head_next = head;
    second_next = second;
    if (pop) begin
      head_next = second;
      second_next = third;
      if (push && count == COUNT_BITS'(1)) begin
        head_next = push_entry;
      end
      if (push && count == COUNT_BITS'(2)) begin
        second_next = push_entry;
      end
    end else if (push) begin
      if (count == '0) begin
        head_next = push_entry;
      end
      if (count == COUNT_BITS'(1)) begin
        second_next = push_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      second <= '0;
    end else begin
      head <= head_next;
      second <= second_next;
    end
  end

  assign empty = (count == '0);
  assign two = (count > COUNT_BITS'(1));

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
      assert (!pop || !empty) else $error("pop from an empty recall queue");
      assert (!push || count != COUNT_BITS'(DEPTH) || pop) else $error("push into a full recall queue");
      assert (empty || head == slot[read_pointer]) else $error("recall queue head register out of step");
    end
  end
`endif

endmodule
