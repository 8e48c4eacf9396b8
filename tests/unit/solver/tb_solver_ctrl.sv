// Solver start control testbench

module tb_solver_ctrl;

  localparam int LANES = hbf_pkg::LANES;
  localparam int SPACING = 64;
  localparam int CYCLES = 20000;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic [LANES-1:0] start_request = '0;
  logic             output_room = 1'b1;
  logic [LANES-1:0] start_grant;
  logic             reserve;

  logic running = 1'b1;

  // Stop the clock at the end, so that the summary stays the last line
  initial
    while (running)
      #1 clk = !clk;

  hbf_solver_ctrl #(.LANES(LANES)) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .start_request (start_request),
    .output_room   (output_room),
    .start_grant   (start_grant),
    .reserve       (reserve)
  );

  int unsigned state = 32'h1b87_3593;

  function automatic int unsigned random_below(int unsigned limit);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % limit;
  endfunction

  // Each lane requests after a random wait and holds the request until granted,
  // as a lane with a full buffer does.
  int passed = 0;
  int failed = 0;
  int grants = 0;
  int expected_lane = 0;
  int last_grant = -SPACING;
  int cycle = 0;
  int wait_left [LANES];
  // output room as the control saw it in the cycle before the grant
  logic room_before = 1'b1;

  task automatic fail(input string text);
    failed++;
    $display("cycle %0d: %s", cycle, text);
  endtask

  initial begin
    for (int lane = 0; lane < LANES; lane++)
      wait_left[lane] = int'(random_below(100));

    repeat (3)
      @(negedge clk);
    rst = 1'b0;
    $display("solver ctrl bench: %0d lanes", LANES);

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // check the grant of this cycle
      if ($countones(start_grant) > 1)
        fail("two grants in one cycle");
      if (reserve != (start_grant != '0))
        fail("reserve does not follow the grant");
      for (int lane = 0; lane < LANES; lane++) begin
        if (start_grant[lane]) begin
          grants++;
          if (!start_request[lane])
            fail($sformatf("lane %0d granted without a request", lane));
          if (!room_before)
            fail("granted without output room");
          if (lane != expected_lane)
            fail($sformatf("lane %0d granted out of turn, lane %0d expected", lane, expected_lane));
          if (cycle - last_grant < SPACING)
            fail($sformatf("grants %0d cycles apart", cycle - last_grant));
          else
            passed++;
          last_grant = cycle;
          expected_lane = (lane + 1) % LANES;
          start_request[lane] = 1'b0;
          wait_left[lane] = int'(random_below(300));
        end
      end

      // a request waiting at its turn must be granted once spacing and room allow
      if (start_request[expected_lane] && output_room && room_before
          && cycle - last_grant > SPACING + 2)
        fail($sformatf("lane %0d waits with room and spacing", expected_lane));

      // new requests and output room
      for (int lane = 0; lane < LANES; lane++) begin
        if (!start_request[lane] && !start_grant[lane]) begin
          if (wait_left[lane] == 0)
            start_request[lane] = 1'b1;
          else
            wait_left[lane]--;
        end
      end
      if (random_below(200) == 0)
        output_room = !output_room;
      room_before = output_room;
    end

    if (grants < CYCLES / (4 * SPACING))
      fail($sformatf("only %0d grants", grants));
    $display("solver ctrl bench: %0d grants", grants);
    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  end

endmodule
