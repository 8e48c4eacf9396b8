// Memory wrappers testbench

module tb_sram;

  logic clk = 1'b0;
  bit running = 1'b1;
  logic scan_en = 1'b0;

  int passed = 0;
  int failed = 0;
  int errors = 0;

  // The clock stops at the end so that the run ends without a closing message.
  initial
    while (running)
      #5 clk = !clk;

  // FIFO store, two-port
  logic         fifo_write_enable = 1'b0;
  logic [5:0]   fifo_write_addr = '0;
  logic [127:0] fifo_write_data = '0;
  logic         fifo_read_enable = 1'b0;
  logic [5:0]   fifo_read_addr = '0;
  logic [127:0] fifo_read_data;

  hbf_sram_fifo u_fifo (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (fifo_write_enable),
    .write_addr   (fifo_write_addr),
    .write_data   (fifo_write_data),
    .read_enable  (fifo_read_enable),
    .read_addr    (fifo_read_addr),
    .read_data    (fifo_read_data)
  );

  // factor store, two-port
  logic        factor_write_enable = 1'b0;
  logic [6:0]  factor_write_addr = '0;
  logic [63:0] factor_write_data = '0;
  logic        factor_read_enable = 1'b0;
  logic [6:0]  factor_read_addr = '0;
  logic [63:0] factor_read_data;

  hbf_sram_factor u_factor (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (factor_write_enable),
    .write_addr   (factor_write_addr),
    .write_data   (factor_write_data),
    .read_enable  (factor_read_enable),
    .read_addr    (factor_read_addr),
    .read_data    (factor_read_data)
  );

  // ring, single port
  logic         ring_enable = 1'b0;
  logic         ring_write = 1'b0;
  logic [7:0]   ring_addr = '0;
  logic [127:0] ring_write_data = '0;
  logic [127:0] ring_read_data;

  hbf_sram_ring u_ring (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ring_enable),
    .write      (ring_write),
    .addr       (ring_addr),
    .write_data (ring_write_data),
    .read_data  (ring_read_data)
  );

  // running sum, single port
  logic        sum_enable = 1'b0;
  logic        sum_write = 1'b0;
  logic [6:0]  sum_addr = '0;
  logic [63:0] sum_write_data = '0;
  logic [63:0] sum_read_data;

  hbf_sram_sum u_sum (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sum_enable),
    .write      (sum_write),
    .addr       (sum_addr),
    .write_data (sum_write_data),
    .read_data  (sum_read_data)
  );

  // register file macro alone, for the bit mask
  logic        mask_wen = 1'b0;
  logic        mask_ren = 1'b0;
  logic [6:0]  mask_waddr = '0;
  logic [6:0]  mask_raddr = '0;
  logic [63:0] mask_wdata = '0;
  logic [63:0] mask_wmask = '0;
  logic [63:0] mask_rdata;

  fakeregfile_128x64 u_masked (
    .rdata_out (mask_rdata),
    .wdata_in  (mask_wdata),
    .raddr_in  (mask_raddr),
    .waddr_in  (mask_waddr),
    .wmask_in  (mask_wmask),
    .wen_in    (mask_wen),
    .ren_in    (mask_ren),
    .wclk      (clk),
    .rclk      (clk)
  );

  // reference contents
  logic [127:0] fifo_model [64];
  logic [63:0]  factor_model [128];
  logic [127:0] ring_model [256];
  logic [63:0]  sum_model [128];
  logic [63:0]  mask_model [128];

  task automatic finish_test(string name);
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  task automatic compare(string what, logic [127:0] value, logic [127:0] wanted);
    if (value !== wanted) begin
      errors++;
      if (errors < 10)
        $display("  %s read %h, expected %h at %0t", what, value, wanted, $time);
    end
  endtask

  // watchdog
  initial begin
    for (int step = 0; step < 2000 && running; step++)
      #1000;
    if (running) begin
      $display("FAIL watchdog");
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
  end

  // Each test drives at the falling edge and reads two edges after the address.
  task automatic fill_all();
    @(negedge clk);
    for (int address = 0; address < 256; address++) begin
      fifo_write_enable = address < 64;
      fifo_write_addr = 6'(address);
      fifo_write_data = {$urandom, $urandom, $urandom, $urandom};
      factor_write_enable = address < 128;
      factor_write_addr = 7'(address);
      factor_write_data = {$urandom, $urandom};
      ring_enable = 1'b1;
      ring_write = 1'b1;
      ring_addr = 8'(address);
      ring_write_data = {$urandom, $urandom, $urandom, $urandom};
      sum_enable = address < 128;
      sum_write = 1'b1;
      sum_addr = 7'(address);
      sum_write_data = {$urandom, $urandom};
      if (address < 64)
        fifo_model[address] = fifo_write_data;
      if (address < 128) begin
        factor_model[address] = factor_write_data;
        sum_model[address] = sum_write_data;
      end
      ring_model[address] = ring_write_data;
      @(negedge clk);
    end
    fifo_write_enable = 1'b0;
    factor_write_enable = 1'b0;
    ring_enable = 1'b0;
    ring_write = 1'b0;
    sum_enable = 1'b0;
    sum_write = 1'b0;
  endtask

  task automatic random_traffic(int cycles);
    logic [127:0] fifo_expected [$];
    logic [63:0]  factor_expected [$];
    logic [127:0] ring_expected [$];
    logic [63:0]  sum_expected [$];
    logic [127:0] fifo_held;
    logic [63:0]  factor_held;
    logic [127:0] ring_held;
    logic [63:0]  sum_held;
    logic         fifo_due [2];
    logic         factor_due [2];
    logic         ring_due [2];
    logic         sum_due [2];

    fifo_due = '{1'b0, 1'b0};
    factor_due = '{1'b0, 1'b0};
    ring_due = '{1'b0, 1'b0};
    sum_due = '{1'b0, 1'b0};
    fifo_held = fifo_read_data;
    factor_held = factor_read_data;
    ring_held = ring_read_data;
    sum_held = sum_read_data;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // check the reads issued two edges ago, and the hold in between
      if (fifo_due[1])
        fifo_held = fifo_expected.pop_front();
      compare("fifo", fifo_read_data, fifo_held);
      if (factor_due[1])
        factor_held = factor_expected.pop_front();
      compare("factor", {64'd0, factor_read_data}, {64'd0, factor_held});
      if (ring_due[1])
        ring_held = ring_expected.pop_front();
      compare("ring", ring_read_data, ring_held);
      if (sum_due[1])
        sum_held = sum_expected.pop_front();
      compare("sum", {64'd0, sum_read_data}, {64'd0, sum_held});

      // two-port: a read beside a write of the same address sees the old word
      fifo_read_enable = 1'($urandom_range(1));
      fifo_read_addr = 6'($urandom);
      fifo_write_enable = 1'($urandom_range(1));
      fifo_write_addr = $urandom_range(3) == 0 ? fifo_read_addr : 6'($urandom);
      fifo_write_data = {$urandom, $urandom, $urandom, $urandom};
      if (fifo_read_enable)
        fifo_expected.push_back(fifo_model[fifo_read_addr]);
      if (fifo_write_enable)
        fifo_model[fifo_write_addr] = fifo_write_data;

      factor_read_enable = 1'($urandom_range(1));
      factor_read_addr = 7'($urandom);
      factor_write_enable = 1'($urandom_range(1));
      factor_write_addr = $urandom_range(3) == 0 ? factor_read_addr : 7'($urandom);
      factor_write_data = {$urandom, $urandom};
      if (factor_read_enable)
        factor_expected.push_back(factor_model[factor_read_addr]);
      if (factor_write_enable)
        factor_model[factor_write_addr] = factor_write_data;

      // single port: a write returns nothing and leaves the read register alone
      ring_enable = 1'($urandom_range(1));
      ring_write = 1'($urandom_range(1));
      ring_addr = 8'($urandom);
      ring_write_data = {$urandom, $urandom, $urandom, $urandom};
      if (ring_enable && !ring_write)
        ring_expected.push_back(ring_model[ring_addr]);
      if (ring_enable && ring_write)
        ring_model[ring_addr] = ring_write_data;

      sum_enable = 1'($urandom_range(1));
      sum_write = 1'($urandom_range(1));
      sum_addr = 7'($urandom);
      sum_write_data = {$urandom, $urandom};
      if (sum_enable && !sum_write)
        sum_expected.push_back(sum_model[sum_addr]);
      if (sum_enable && sum_write)
        sum_model[sum_addr] = sum_write_data;

      fifo_due[1] = fifo_due[0];
      fifo_due[0] = fifo_read_enable;
      factor_due[1] = factor_due[0];
      factor_due[0] = factor_read_enable;
      ring_due[1] = ring_due[0];
      ring_due[0] = ring_enable && !ring_write;
      sum_due[1] = sum_due[0];
      sum_due[0] = sum_enable && !sum_write;
      @(negedge clk);
    end

    fifo_read_enable = 1'b0;
    fifo_write_enable = 1'b0;
    factor_read_enable = 1'b0;
    factor_write_enable = 1'b0;
    ring_enable = 1'b0;
    sum_enable = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  // read every word back, one address per cycle
  task automatic read_back_all();
    for (int address = 0; address < 258; address++) begin
      if (address >= 2) begin
        if (address - 2 < 64)
          compare("fifo readback", fifo_read_data, fifo_model[address - 2]);
        if (address - 2 < 128) begin
          compare("factor readback", {64'd0, factor_read_data}, {64'd0, factor_model[address - 2]});
          compare("sum readback", {64'd0, sum_read_data}, {64'd0, sum_model[address - 2]});
        end
        compare("ring readback", ring_read_data, ring_model[address - 2]);
      end
      fifo_read_enable = address < 64;
      fifo_read_addr = 6'(address);
      factor_read_enable = address < 128;
      factor_read_addr = 7'(address);
      ring_enable = address < 256;
      ring_write = 1'b0;
      ring_addr = 8'(address);
      sum_enable = address < 128;
      sum_write = 1'b0;
      sum_addr = 7'(address);
      @(negedge clk);
    end
    fifo_read_enable = 1'b0;
    factor_read_enable = 1'b0;
    ring_enable = 1'b0;
    sum_enable = 1'b0;
  endtask

  initial begin
    $display("memory wrappers: fifo, factor, ring, sum; register file mask");

    // fill and read back
    fill_all();
    read_back_all();
    finish_test("fill_and_read");

    // random reads and writes with holds
    random_traffic(20000);
    read_back_all();
    finish_test("random_traffic");

    // writes blocked during scan shift
    @(negedge clk);
    scan_en = 1'b1;
    for (int cycle = 0; cycle < 300; cycle++) begin
      fifo_write_enable = 1'b1;
      fifo_write_addr = 6'($urandom);
      fifo_write_data = {$urandom, $urandom, $urandom, $urandom};
      factor_write_enable = 1'b1;
      factor_write_addr = 7'($urandom);
      factor_write_data = {$urandom, $urandom};
      ring_enable = 1'b1;
      ring_write = 1'b1;
      ring_addr = 8'($urandom);
      ring_write_data = {$urandom, $urandom, $urandom, $urandom};
      sum_enable = 1'b1;
      sum_write = 1'b1;
      sum_addr = 7'($urandom);
      sum_write_data = {$urandom, $urandom};
      @(negedge clk);
    end
    fifo_write_enable = 1'b0;
    factor_write_enable = 1'b0;
    ring_enable = 1'b0;
    ring_write = 1'b0;
    sum_enable = 1'b0;
    sum_write = 1'b0;
    scan_en = 1'b0;
    @(negedge clk);
    read_back_all();
    finish_test("scan_blocks_writes");

    // masked writes in the register file model
    for (int address = 0; address < 128; address++) begin
      mask_wen = 1'b1;
      mask_waddr = 7'(address);
      mask_wdata = {$urandom, $urandom};
      mask_wmask = '1;
      mask_model[address] = mask_wdata;
      @(negedge clk);
    end
    for (int cycle = 0; cycle < 5000; cycle++) begin
      mask_wen = 1'($urandom_range(1));
      mask_waddr = 7'($urandom);
      mask_wdata = {$urandom, $urandom};
      mask_wmask = {$urandom, $urandom};
      if (mask_wen)
        mask_model[mask_waddr] = (mask_model[mask_waddr] & ~mask_wmask) | (mask_wdata & mask_wmask);
      @(negedge clk);
    end
    mask_wen = 1'b0;
    for (int address = 0; address < 129; address++) begin
      if (address >= 1)
        compare("masked readback", {64'd0, mask_rdata}, {64'd0, mask_model[address - 1]});
      mask_ren = address < 128;
      mask_raddr = 7'(address);
      @(negedge clk);
    end
    mask_ren = 1'b0;
    finish_test("register_file_mask");

    $display("%0d passed, %0d failed", passed, failed);
    running = 1'b0;
  end

endmodule
