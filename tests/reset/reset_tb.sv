// Reset from X testbench

`timescale 1ns / 1ps

module reset_tb;

  localparam realtime HALF_PERIOD = 0.4464ns;
  localparam int RESET_EDGES = 4;
  localparam int READY_EARLIEST = 3;
  localparam int READY_LATEST = 4;
  localparam int SHOWN_ERRORS = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_ready;
  logic         out_valid;
  logic [63:0]  out_data;
  logic [15:0]  scan_out;

  helicon_bf dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_type   (1'b0),
    .in_data   (128'd0),
    .out_valid (out_valid),
    .out_ready (1'b1),
    .out_data  (out_data),
    .scan_en   (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  int cycles;
  int errors;
  int ready_edge;

  task automatic fail(input string text);
    if (errors++ < SHOWN_ERRORS)
      $display("reset: %s", text);
  endtask

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 2000;
    errors = 0;
    ready_edge = 0;

    // Fail a run whose registers do not start at X, because it would prove nothing.
    #(HALF_PERIOD / 2);
    if (!$isunknown(in_ready) || !$isunknown(out_valid)) begin
      $error("in_ready %b and out_valid %b before the first edge, X expected", in_ready, out_valid);
      $display("RESET FAIL");
      $finish;
    end

    // hold rst_n low for the shortest reset
    $display("reset: rst_n low for %0d rising edges", RESET_EDGES);
    repeat (RESET_EDGES) begin
      #HALF_PERIOD clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;
    end
    rst_n = 1'b1;
    $display("reset: rst_n released, watching %0d cycles with no input", cycles);
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("at release in_ready %b, out_valid %b, both must be 0", in_ready, out_valid));

    // check the control outputs on every falling edge
    for (int edges = 1; edges <= cycles; edges++) begin
      #HALF_PERIOD clk = 1'b1;
      #HALF_PERIOD clk = 1'b0;
      if ($isunknown(in_ready))
        fail($sformatf("%0d edges after release: in_ready is %b", edges, in_ready));
      if (out_valid !== 1'b0)
        fail($sformatf("%0d edges after release: out_valid is %b", edges, out_valid));
      if (in_ready === 1'b1 && ready_edge == 0)
        ready_edge = edges;
      if (ready_edge != 0 && in_ready !== 1'b1)
        fail($sformatf("%0d edges after release: in_ready fell to %b", edges, in_ready));
      if (edges % 500 == 0)
        $display("reset: %0d of %0d cycles, %0d errors", edges, cycles, errors);
    end

    // in_ready must rise three to four edges after release
    if (ready_edge == 0)
      fail("in_ready never rose");
    else if (ready_edge < READY_EARLIEST || ready_edge > READY_LATEST)
      fail($sformatf("in_ready rose %0d edges after release, %0d to %0d expected",
                     ready_edge, READY_EARLIEST, READY_LATEST));
    else
      $display("reset: in_ready rose %0d edges after release", ready_edge);

    if (errors) begin
      $error("%0d errors after reset", errors);
      $display("RESET FAIL");
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

endmodule
