// Simulation model of fakeram7_128x64

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [63:0] wd_in,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic        ce_in,
  input  logic        clk
);

  logic [63:0] memory [128];

  // read the old word, then write the new one
  always_ff @(posedge clk)
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end

endmodule
