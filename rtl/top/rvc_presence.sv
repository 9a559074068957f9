// Presence filter and full bits, one of each per bank per set.
module rvc_presence
  import rvc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // READ
  input  logic [SET_BITS-1:0]   snoop_set,
  input  logic [SET_BITS-1:0]   read_set,
  input  logic [SET_BITS-1:0]   evict_set,
  output logic [BANKS-1:0]      snoop_present,
  output logic [BANKS-1:0]      read_present,
  output logic [BANKS-1:0]      evict_full,

  // FILL AT DISPATCH
  input  logic                  fill_valid,
  input  logic [BANKS-1:0]      fill_bank,
  input  logic [SET_BITS-1:0]   fill_set,

  // BANK REPORTS
  input  logic [BANKS-1:0]      pres_valid,
  input  logic [SET_BITS-1:0]   pres_set [BANKS],
  input  logic [1:0]            pres_count [BANKS]
);

  // A report reaches this unit six cycles after its command was sent. A fill
  // sent to the same bank and set in the five cycles between is newer than the
  // report, so the report is dropped.
  localparam int ROUND_TRIP = BANK_LATENCY + 1;

  // UPDATE REGISTERS
  logic                fill_q;
  logic [BANKS-1:0]    fill_bank_q;
  logic [SET_BITS-1:0] fill_set_q;
  logic [BANKS-1:0]    report_q;
  logic [SET_BITS-1:0] report_set_q [BANKS];
  logic [1:0]          report_count_q [BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= 1'b0;
      fill_bank_q <= '0;
      fill_set_q <= '0;
      report_q <= '0;
      for (int b = 0; b < BANKS; b++) begin
        report_set_q[b] <= '0;
        report_count_q[b] <= 2'd0;
      end
    end else begin
      fill_q <= fill_valid;
      fill_bank_q <= fill_bank;
      fill_set_q <= fill_set;
      report_q <= pres_valid;
      for (int b = 0; b < BANKS; b++) begin
        report_set_q[b] <= pres_set[b];
        report_count_q[b] <= pres_count[b];
      end
    end
  end

  // RECENT FILLS
  // The update register holds the fill sent last cycle, and entry k of the
  // history the fill sent k + 1 cycles ago.
  logic                history [1:ROUND_TRIP-1];
  logic [BANKS-1:0]    history_bank [1:ROUND_TRIP-1];
  logic [SET_BITS-1:0] history_set [1:ROUND_TRIP-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 1; k < ROUND_TRIP; k++) begin
        history[k] <= 1'b0;
        history_bank[k] <= '0;
        history_set[k] <= '0;
      end
    end else begin
      history[1] <= fill_q;
      history_bank[1] <= fill_bank_q;
      history_set[1] <= fill_set_q;
      for (int k = 2; k < ROUND_TRIP; k++) begin
        history[k] <= history[k - 1];
        history_bank[k] <= history_bank[k - 1];
        history_set[k] <= history_set[k - 1];
      end
    end
  end

  logic [BANKS-1:0] report_apply;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      report_apply[b] = report_q[b];
      if (fill_q && fill_bank_q[b] && fill_set_q == report_set_q[b]) begin
        report_apply[b] = 1'b0;
      end
      for (int k = 1; k < ROUND_TRIP; k++) begin
        if (history[k] && history_bank[k][b] && history_set[k] == report_set_q[b]) begin
          report_apply[b] = 1'b0;
        end
      end
    end
  end

  // ARRAYS
  // Only fills set bits, and a report can only clear them. The count it
  // carries never exceeds what the fills sent before its command have already
  // set, and a fill sent during its round trip drops it.
  logic [BANKS-1:0] clear_present;
  logic [BANKS-1:0] clear_full;
  logic [SETS-1:0]  present [BANKS];
  logic [SETS-1:0]  full [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign clear_present[b] = report_apply[b] && report_count_q[b] == 2'd0;
    assign clear_full[b] = report_apply[b] && report_count_q[b] != 2'd2;

    for (genvar s = 0; s < SETS; s++) begin : g_set
      logic fill_here;
      logic report_here;

      assign fill_here = fill_q && fill_bank_q[b] && fill_set_q == SET_BITS'(s);
      assign report_here = report_set_q[b] == SET_BITS'(s);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          present[b][s] <= 1'b0;
          full[b][s] <= 1'b0;
        end else if (fill_here) begin
          present[b][s] <= 1'b1;
          full[b][s] <= 1'b1;
        end else if (report_here) begin
          present[b][s] <= present[b][s] && !clear_present[b];
          full[b][s] <= full[b][s] && !clear_full[b];
        end
      end
    end
  end

  // READ WITH BYPASS
  // The updates held in the registers above reach the arrays at the end of
  // this cycle, so a read of the same set takes them from the registers.
  for (genvar b = 0; b < BANKS; b++) begin : g_read
    logic snoop_fill;
    logic read_fill;
    logic evict_fill;
    logic snoop_clear;
    logic read_clear;
    logic evict_clear;

    assign snoop_fill = fill_q && fill_bank_q[b] && fill_set_q == snoop_set;
    assign read_fill = fill_q && fill_bank_q[b] && fill_set_q == read_set;
    assign evict_fill = fill_q && fill_bank_q[b] && fill_set_q == evict_set;
    assign snoop_clear = clear_present[b] && report_set_q[b] == snoop_set;
    assign read_clear = clear_present[b] && report_set_q[b] == read_set;
    assign evict_clear = clear_full[b] && report_set_q[b] == evict_set;

    assign snoop_present[b] = snoop_fill || (present[b][snoop_set] && !snoop_clear);
    assign read_present[b] = read_fill || (present[b][read_set] && !read_clear);
    assign evict_full[b] = evict_fill || (full[b][evict_set] && !evict_clear);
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
      for (int b = 0; b < BANKS; b++) begin
        assert (!report_apply[b] || report_count_q[b] == 2'd0 || present[b][report_set_q[b]])
          else $error("presence report would set a bit that no fill set");
        assert (!report_apply[b] || report_count_q[b] != 2'd2 || full[b][report_set_q[b]])
          else $error("full report would set a bit that no fill set");
      end
    end
  end
`endif

endmodule
