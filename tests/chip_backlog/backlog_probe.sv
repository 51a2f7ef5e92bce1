// Pixel buffer backlog probe
`timescale 1ns/1ps

module backlog_probe (
  input wire       clk,
  input wire       write,
  input wire       read,
  input wire [6:0] count,
  input wire [5:0] write_pointer,
  input wire [5:0] read_pointer
);

  int       peak = 0;
  int       writes = 0;
  int       crossings = 0;
  bit [5:0] start = '0;

  // Report each backlog when the buffer empties again
  always @(posedge clk) begin
    if (write && count == 0) begin
      start = write_pointer;
      peak = 0;
      writes = 0;
      crossings = 0;
    end
    if (write) begin
      writes++;
      if (write_pointer == 6'd31 && count != 0)
        crossings++;
    end
    if (int'(count) > peak)
      peak = count;
    if (read && !write && count == 1)
      $display("[%9.3f us] - backlog: peak %0d words, %0d writes, write pointer %0d to %0d, entry 31 written %0d times over unread words",
               $realtime / 1000.0, peak, writes, start, write_pointer, crossings);
  end

endmodule

bind hsr_pixel_buffer backlog_probe u_backlog_probe (
  .clk           (clk),
  .write         (write),
  .read          (read),
  .count         (count),
  .write_pointer (write_pointer),
  .read_pointer  (read_pointer)
);
