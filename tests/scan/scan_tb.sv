// Scan shift testbench

`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int LIMIT = 1500;
  localparam int EXTRA = 64;
  localparam realtime HALF_PERIOD = 2.5ns;
  localparam int SHOWN_ERRORS = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         in_ready;
  logic         out_valid;
  logic [63:0]  out_data;

  helicon_bf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_type   (1'b0),
    .in_data   (128'd0),
    .out_valid (out_valid),
    .out_ready (1'b0),
    .out_data  (out_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Each row holds a chain's flop count in bits 15:0 and the parity of its inversions in bit 16.
  logic [31:0] chain_table [CHAINS];
  int          length [CHAINS];
  bit          parity [CHAINS];
  bit          pattern [CHAINS][2 * LIMIT + EXTRA];
  int          compared [CHAINS];
  int          mismatches [CHAINS];

  int longest;
  int cycles;
  int errors;
  int seed;
  string table_file;

  initial begin
    // read the chain table
    if (!$value$plusargs("chains=%s", table_file)) begin
      $error("no +chains=FILE given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(chain_table[c]) || chain_table[c][15:0] == 0 || chain_table[c][15:0] > LIMIT) begin
        $error("chain %0d: bad row %h in %s", c, chain_table[c], table_file);
        $display("SCAN FAIL");
        $finish;
      end
      length[c] = chain_table[c][15:0];
      parity[c] = chain_table[c][16];
      if (length[c] > longest)
        longest = length[c];
    end
    cycles = 2 * longest + EXTRA;
    $display("scan: %0d chains, longest %0d flops, shifting %0d cycles", CHAINS, longest, cycles);

    // draw the pattern
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++)
      for (int n = 0; n < cycles; n++)
        pattern[c][n] = $urandom_range(1, 0);

    // shift, checking each output on the falling edge before the next bit goes in
    for (int c = 0; c < CHAINS; c++)
      scan_in[c] = pattern[c][0];
    errors = 0;
    for (int edges = 1; edges <= cycles; edges++) begin
      #HALF_PERIOD clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (edges >= length[c]) begin
          logic expected;
          expected = pattern[c][edges - length[c]] ^ parity[c];
          compared[c]++;
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (errors++ < SHOWN_ERRORS)
              $display("scan: chain %0d after %0d edges: scan_out %b, expected %b", c, edges, scan_out[c], expected);
          end
        end
        if (edges < cycles)
          scan_in[c] = pattern[c][edges];
      end
      if (edges % 512 == 0)
        $display("scan: %0d of %0d cycles, %0d mismatches", edges, cycles, errors);
    end

    // report each chain
    for (int c = 0; c < CHAINS; c++)
      $display("scan: chain %2d  %4d flops  inverted %0d  %4d bits compared  %0d mismatches",
               c, length[c], parity[c], compared[c], mismatches[c]);
    if (errors) begin
      $error("%0d mismatches on scan_out", errors);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
