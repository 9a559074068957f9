// Shifts a random pattern through every scan chain of a netlist and checks it at the scan outputs.
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 2;
`endif
  localparam int MAX_LENGTH = 8192;
  localparam int CHECKED = 128;  // bits compared at each scan output

  // CLOCKS
  // Shift mode runs both clocks at 10 ns.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  // SCAN PORTS
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  lewis_rvc dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  rvc_bank dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // CHAINS
  // Each chain's length and polarity come from plusargs. A chain of scan
  // flops with only an inverted output inverts once per flop.
  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + CHECKED];
  int longest;
  int errors;
  int seed;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: length %0d out of range", chain, length[chain]);
      end
      invert[chain] = length[chain] % 2;
      if (length[chain] > longest) longest = length[chain];
      for (int bit_index = 0; bit_index < MAX_LENGTH + CHECKED; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1);
      end
    end
  end

  // SHIFT
  // Inputs change on the falling edge. After rising edge k the last flop of
  // a chain of length L holds the bit that went in at edge k - L + 1.
  initial begin
    int edges;
    int chain_errors [CHAINS];
    errors = 0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
      chain_errors[chain] = 0;
    end
    for (edges = 1; edges < longest + CHECKED; edges++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain] && edges < length[chain] + CHECKED) begin
          if (scan_out[chain] !== (pattern[chain][edges - length[chain]] ^ invert[chain])) begin
            if (chain_errors[chain] < 4) begin
              $display("chain %0d: edge %0d, scan_out %b, expected %b", chain, edges, scan_out[chain],
                       pattern[chain][edges - length[chain]] ^ invert[chain]);
            end
            chain_errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edges];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, %0s, %0d of %0d bits wrong", chain, length[chain],
               invert[chain] ? "inverted" : "not inverted", chain_errors[chain], CHECKED);
      errors += chain_errors[chain];
    end
    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("%0d bits wrong at the scan outputs", errors);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
