// Four-state check that no control output of lewis_rvc is unknown after reset.
module lewis_rvc_reset_x_tb;
  import rvc_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  // LINKS, REGISTER PORT AND SCAN
  logic evict_valid = 1'b0;
  logic evict_ready;
  logic [HDR_BITS-1:0] evict_hdr = '0;
  logic [LINE_BITS-1:0] evict_line = '0;
  logic rdreq_valid = 1'b0;
  logic rdreq_ready;
  logic [HDR_BITS-1:0] rdreq_hdr = '0;
  logic rdrsp_valid;
  logic rdrsp_ready = 1'b0;
  logic [HDR_BITS-1:0] rdrsp_hdr;
  logic [LINE_BITS-1:0] rdrsp_line;
  logic snp_valid = 1'b0;
  logic snp_ready;
  logic [HDR_BITS-1:0] snp_hdr = '0;
  logic wb_valid;
  logic wb_ready = 1'b0;
  logic [HDR_BITS-1:0] wb_hdr;
  logic [LINE_BITS-1:0] wb_line;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  lewis_rvc dut (.*);

  initial forever #(0.5ns) clk = ~clk;

  initial begin
    #(3.3ns);
    forever #(5ns) reg_clk = ~reg_clk;
  end

  // CONTROL OUTPUTS
  // Checked: the three input readies and two output valids of the links, and
  // reg_ack, which the interface requires to be 0 or 1 after either reset.
  // Not checked: rdrsp_hdr, rdrsp_line, wb_hdr, wb_line and reg_rdata, which
  // may be unknown while their valid or acknowledge is 0, and scan_out, which
  // has no defined value in functional mode.
  localparam int PORTS = 6;
  localparam string NAMES [PORTS] = '{"evict_ready", "rdreq_ready", "snp_ready", "rdrsp_valid", "wb_valid", "reg_ack"};
  logic [PORTS-1:0] control;
  assign control = {reg_ack, wb_valid, rdrsp_valid, snp_ready, rdreq_ready, evict_ready};

  bit checking = 1'b0;
  int samples = 0;
  int unknown [PORTS] = '{default: 0};
  int reported = 0;

  // Outputs change only after a rising edge, so they are sampled at the falling one.
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int i = 0; i < PORTS; i++) begin
        if ($isunknown(control[i])) begin
          unknown[i]++;
          if (reported < 10) begin
            $error("%s is %b at %t", NAMES[i], control[i], $realtime);
            reported++;
          end
        end
      end
    end
  end

  // The traffic must reach the banks and come back, or the check saw only idle cycles.
  int responses = 0;

  always @(posedge clk) begin
    if (rdrsp_valid === 1'b1 && rdrsp_ready === 1'b1)
      responses++;
  end

  // PROCEDURES
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    wait (reg_ack === 1'b1);
    read = reg_rdata;
    @(negedge reg_clk);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
  endtask

  task automatic evict(logic [LINE_ADDR_BITS-1:0] line);
    evict_valid = 1'b1;
    evict_hdr = '0;
    evict_hdr[HDR_LINE_LSB +: LINE_ADDR_BITS] = line;
    evict_hdr[HDR_DIRTY] = 1'b1;
    evict_line = '0;
    @(posedge clk iff evict_ready === 1'b1);
    @(negedge clk);
    evict_valid = 1'b0;
  endtask

  task automatic read(logic [LINE_ADDR_BITS-1:0] line, logic [ID_BITS-1:0] id);
    rdreq_valid = 1'b1;
    rdreq_hdr = '0;
    rdreq_hdr[HDR_LINE_LSB +: LINE_ADDR_BITS] = line;
    rdreq_hdr[HDR_ID_LSB +: ID_BITS] = id;
    @(posedge clk iff rdreq_ready === 1'b1);
    @(negedge clk);
    rdreq_valid = 1'b0;
  endtask

  // SEQUENCE
  // Both resets fall before the first edge of either clock and are checked
  // from the first rising edge of each, as the interface requires. The
  // response links are held back until the traffic starts, so that a valid
  // flop left without reset keeps its unknown value.
  logic [31:0] data;

  initial begin
    #(0.1ns);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    @(posedge clk);
    @(posedge reg_clk);
    checking = 1'b1;

    repeat (6) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    cycles(4);
    rst_n = 1'b1;

    // IDLE
    cycles(200);
    if (evict_ready !== 1'b1 || rdreq_ready !== 1'b1 || snp_ready !== 1'b1)
      $error("the input readies are not all 1 after 200 idle cycles");

    // TRAFFIC
    rdrsp_ready = 1'b1;
    wb_ready = 1'b1;
    register_access(1'b1, 8'h04, 32'h5a5a_0f0f, data);
    register_access(1'b0, 8'h04, 32'h0, data);
    if (data !== 32'h5a5a_0f0f)
      $error("SCRATCH read %h after writing 5a5a0f0f", data);
    for (int i = 0; i < 8; i++) begin
      evict(40'h12_3400_0000 + 40'(i * 129));
    end
    for (int i = 0; i < 8; i++) begin
      read(40'h12_3400_0000 + 40'(i * 129), 8'(i));
    end
    cycles(100);

    // REGISTER PORT RESET ALONE
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (5) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    cycles(100);
    register_access(1'b0, 8'h04, 32'h0, data);

    // IDLE AGAIN
    rdrsp_ready = 1'b0;
    wb_ready = 1'b0;
    cycles(200);
    checking = 1'b0;

    // RESULT
    for (int i = 0; i < PORTS; i++) begin
      $display("RESET_X port %s samples %0d unknown %0d", NAMES[i], samples, unknown[i]);
    end
    $display("RESET_X read responses %0d", responses);
    $display("RESET_X total samples %0d unknown %0d", samples, unknown.sum());
    if (responses != 8)
      $error("%0d read responses for the 8 reads of evicted lines", responses);
    if (samples < 500 || unknown.sum() != 0 || responses != 8) begin
      $error("%0d unknown control outputs in %0d samples", unknown.sum(), samples);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(20us);
    $error("the reset check did not finish in 20 us");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
