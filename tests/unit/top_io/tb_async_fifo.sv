// Pixel FIFO unit bench
`timescale 1ns/1ps

module tb_async_fifo;

  localparam int WIDTH = 102;

  logic             write_clk = 1'b0;
  logic             read_clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             write_enable = 1'b0;
  logic [WIDTH-1:0] write_data = '0;
  logic             write_full;
  logic             read_enable = 1'b0;
  logic [WIDTH-1:0] read_data;
  logic             read_valid;

  int errors = 0;
  int pushed = 0;
  int popped = 0;
  logic [WIDTH-1:0] expected [$];

  always #5 write_clk = ~write_clk;
  always #3.90625 read_clk = ~read_clk;

  hsr_async_fifo #(
    .WIDTH (WIDTH)
  ) dut (
    .write_clk    (write_clk),
    .write_rst_n  (rst_n),
    .write_enable (write_enable),
    .write_data   (write_data),
    .write_full   (write_full),
    .read_clk     (read_clk),
    .read_rst_n   (rst_n),
    .read_enable  (read_enable),
    .read_data    (read_data),
    .read_valid   (read_valid)
  );

  // Record every accepted write
  always @(posedge write_clk)
    if (write_enable && !write_full) begin
      expected.push_back(write_data);
      pushed++;
    end

  // Compare every accepted read
  always @(posedge read_clk)
    if (read_enable && read_valid) begin
      if (expected.size() == 0) begin
        $display("FAIL: read with nothing written");
        errors++;
      end else begin
        if (read_data !== expected[0]) begin
          if (errors < 10)
            $display("FAIL: entry %0d read %h, expected %h", popped, read_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      popped++;
    end

  task automatic random_traffic(int cycles, int write_percent, int read_percent);
    fork
      repeat (cycles) begin
        @(negedge write_clk);
        write_enable = ($urandom_range(99) < write_percent);
        write_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
      repeat (cycles) begin
        @(negedge read_clk);
        read_enable = ($urandom_range(99) < read_percent);
      end
    join
    @(negedge write_clk);
    write_enable = 1'b0;
  endtask

  initial begin
    repeat (4) @(posedge read_clk);
    rst_n = 1'b1;
    repeat (4) @(posedge write_clk);

    $display("Random traffic, reader faster");
    random_traffic(4000, 80, 90);

    $display("Random traffic, reader slower, FIFO runs full");
    random_traffic(4000, 90, 40);

    // Drain, then fill with the reader stopped: exactly eight entries fit
    $display("Fill with the reader stopped");
    read_enable = 1'b1;
    repeat (40) @(posedge read_clk);
    @(negedge read_clk);
    read_enable = 1'b0;
    repeat (10) @(posedge write_clk);
    begin : fill_check
      int pushed_start;
      pushed_start = pushed;
      @(negedge write_clk);
      write_enable = 1'b1;
      repeat (20) begin
        write_data = {$urandom(), $urandom(), $urandom(), $urandom()};
        @(negedge write_clk);
      end
      write_enable = 1'b0;
      if (pushed - pushed_start != 8) begin
        $display("FAIL: %0d entries accepted into an empty FIFO, expected 8", pushed - pushed_start);
        errors++;
      end
      if (!write_full) begin
        $display("FAIL: full not shown with eight entries");
        errors++;
      end
    end
    read_enable = 1'b1;
    repeat (40) @(posedge read_clk);

    if (expected.size() != 0) begin
      $display("FAIL: %0d entries never came out", expected.size());
      errors++;
    end
    $display("%0d entries written, %0d read", pushed, popped);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
