// Register port on reg_clk and its request/acknowledge crossing into the core clock.
module rvc_register_port (
  // REGISTER CLOCK DOMAIN
  input  logic        reg_clk,
  input  logic        port_rst_n,       // reg_rst_n, synchronized to reg_clk
  input  logic        port_core_rst_n,  // rst_n, synchronized to reg_clk
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // CORE CLOCK DOMAIN
  input  logic        clk,
  input  logic        cross_rst_n,      // reg_rst_n, synchronized to clk
  input  logic        core_rst_n,       // rst_n, synchronized to clk and retimed onto its edges
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,

  // CROSSING TOWARD THE CORE
  output logic        request,          // reg_clk flops in the south strip
  output logic        hold_write,
  output logic [7:0]  hold_address,
  output logic [31:0] hold_wdata,
  input  logic        core_request,     // the same nets where they reach the spine
  input  logic        core_write,
  input  logic [7:0]  core_address,
  input  logic [31:0] core_wdata,

  // CROSSING TOWARD THE PORT
  output logic        acknowledge,      // clk flops in the spine
  output logic [31:0] rdata_hold,
  input  logic        port_acknowledge, // the same nets where they reach the south strip
  input  logic [31:0] port_rdata
);

  // REQUEST TOWARD THE CORE
  // The held write, address and data stay stable from the request's rise
  // until the acknowledge has been seen low again.
  logic ack_seen;
  logic load;

  rvc_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (port_rst_n),
    .data_in  (port_acknowledge),
    .data_out (ack_seen)
  );

  assign load = !request && !reg_ack && !ack_seen && reg_req && port_core_rst_n;

  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (load) begin
        request <= 1'b1;
      end else if (request && ack_seen) begin
        request <= 1'b0;
      end

      if (request && ack_seen) begin
        reg_ack <= 1'b1;
      end else if (reg_ack && !reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // HELD FIELDS AND READ DATA
  // These have no reset. port_rst_n asserts at any time against reg_clk, so
  // it can clear some flops an edge before others, and the core samples the
  // held fields while its side of the crossing is still running. Flops that
  // are never cleared cannot be seen half cleared.
  always_ff @(posedge reg_clk) begin
    if (load) begin
      hold_write <= reg_we;
      hold_address <= reg_addr;
      hold_wdata <= reg_wdata;
    end

    if (request && ack_seen) begin
      reg_rdata <= port_rdata;
    end
  end

  // CORE SIDE
  // These registers are cleared only by reg_rst_n, so a core reset never
  // disturbs an acknowledge or its read data once the access is performed.
  logic        request_seen;
  logic        perform;
  logic        start;
  logic        access_write_q;
  logic [7:0]  access_address_q;
  logic [31:0] access_wdata_q;

  rvc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (cross_rst_n),
    .data_in  (core_request),
    .data_out (request_seen)
  );

  // The decision to perform is taken into one flop, so the write, the read
  // data and the acknowledge all follow the same sampled value of core_rst_n.
  always_ff @(posedge clk) begin
    if (!cross_rst_n) begin
      perform <= 1'b0;
      acknowledge <= 1'b0;
      rdata_hold <= 32'd0;
    end else begin
      perform <= start;
      if (perform) begin
        acknowledge <= 1'b1;
        rdata_hold <= access_rdata;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  assign start = request_seen && !acknowledge && !perform && core_rst_n;

  // The held fields arrive from the south strip through two banks. They are
  // taken into the core clock in the cycle that decides the access, when
  // they have been stable for at least two cycles, so the crossing ends at
  // these flops and the register decode runs from them.
  always_ff @(posedge clk) begin
    if (start) begin
      access_write_q <= core_write;
      access_address_q <= core_address;
      access_wdata_q <= core_wdata;
    end
  end

  assign access = perform;
  assign access_write = access_write_q;
  assign access_address = access_address_q;
  assign access_wdata = access_wdata_q;

`ifndef SYNTHESIS
  // HELD FIELD CHECK
  // The held fields and the read data may change only at an edge that loads
  // them. Checking starts at the second edge, and a value that was unknown
  // is not checked, since these flops start with any value.
  logic [72:0] held_last;
  logic        load_last;
  logic        rdata_load_last;
  logic        held_started;

  initial begin
    held_started = 1'b0;
  end

  /* verilator lint_off BLKSEQ */
  always @(posedge reg_clk) begin
    if (held_started) begin
      if (!$isunknown(held_last[40:0]) && {hold_write, hold_address, hold_wdata} !== held_last[40:0] && !load_last) begin
        $error("held write, address or data changed without a new access");
      end
      if (!$isunknown(held_last[72:41]) && reg_rdata !== held_last[72:41] && !rdata_load_last) begin
        $error("register read data changed without an acknowledge");
      end
    end
    held_last = {reg_rdata, hold_write, hold_address, hold_wdata};
    load_last = load;
    rdata_load_last = request && ack_seen;
    held_started = 1'b1;
  end
  /* verilator lint_on BLKSEQ */

  // RESET TIMING CHECK
  // The core reset that start reads may change only in the time step of a
  // rising edge of clk, so that perform samples it cleanly. The first change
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

  always @(core_rst_n) begin
    if (reset_known && $realtime != clk_edge_time) begin
      $error("core reset of the register crossing changed between clk edges");
    end
    reset_known = !$isunknown(core_rst_n);
  end
`endif

endmodule
