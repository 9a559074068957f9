// Simulation model of the fakeram7_128x64 macro with a tag read error hook.
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];

  // ERROR INJECTION
  // The mask from rvc_fault_pkg is applied to read data only, so a bench can corrupt
  // one address for as long as it holds the enable and then let it read clean again.
  function automatic logic scope_matches(string path, string scope);
    if (scope.len() == 0) begin
      return 1'b1;
    end
    for (int i = 0; i + scope.len() <= path.len(); i++) begin
      if (path.substr(i, i + scope.len() - 1) == scope) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ARRAY
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else if (rvc_fault_pkg::tag_flip_enable && addr_in == rvc_fault_pkg::tag_flip_address && scope_matches($sformatf("%m"), rvc_fault_pkg::tag_flip_scope)) begin
        rd_out <= memory[addr_in] ^ rvc_fault_pkg::tag_flip_mask;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
