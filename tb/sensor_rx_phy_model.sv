// Sensor receive PHY model
`timescale 1ns/1ps

module sensor_rx_phy (
  output logic        pix_clk,
  output logic [95:0] lane_data,
  output logic [7:0]  lane_line_valid,
  output logic [7:0]  lane_frame_valid,
  input  logic [23:0] deskew
);

  import hsr_tb_pkg::*;

  logic [14:0] prbs_state [8];
  int          prbs_words;
  realtime     edge_time = 0;
  realtime     line_end_time = 0;

  initial begin
    pix_clk = 1'b0;
    lane_data = '0;
    lane_line_valid = '0;
    lane_frame_valid = '0;
    #3.3;
    forever #5 pix_clk = ~pix_clk;
  end

  always @(posedge pix_clk)
    phy_cycles <= phy_cycles + 1;

  always @(deskew)
    phy_deskew = deskew;

  // Launch one pixel clock of lane outputs 0.8 to 2.8 ns after the edge,
  // with the upper four lanes a random amount behind the lower four
  task automatic drive(input logic [95:0] data, input logic [7:0] line_valid, input logic [7:0] frame_valid);
    int first_ps;
    int second_ps;
    @(posedge pix_clk);
    edge_time = $realtime;
    first_ps = $urandom_range(800, 2800);
    second_ps = $urandom_range(first_ps, 2800);
    #(first_ps * 1ps);
    lane_data[47:0] = data[47:0];
    lane_line_valid[3:0] = line_valid[3:0];
    lane_frame_valid[3:0] = frame_valid[3:0];
    #((second_ps - first_ps) * 1ps);
    lane_data[95:48] = data[95:48];
    lane_line_valid[7:4] = line_valid[7:4];
    lane_frame_valid[7:4] = frame_valid[7:4];
  endtask

  function automatic logic [95:0] noise();
    return {$urandom(), $urandom(), $urandom()};
  endfunction

  // Seed each lane differently so that a lane crossing would show
  task automatic prbs_seed();
    for (int lane = 0; lane < 8; lane++)
      prbs_state[lane] = 15'h1234 + 15'(lane * 977) | 15'h1;
    prbs_words = 0;
  endtask

  // Make the next 12-bit word of each lane, most significant bit first
  function automatic logic [95:0] prbs_word();
    logic [95:0] data;
    logic        bit_value;
    for (int lane = 0; lane < 8; lane++) begin
      for (int position = 11; position >= 0; position--) begin
        bit_value = prbs_state[lane][13] ^ prbs_state[lane][14];
        prbs_state[lane] = {prbs_state[lane][13:0], bit_value};
        data[12*lane + position] = bit_value;
      end
      if (phy_stuck[lane])
        data[12*lane +: 12] = '0;
    end
    for (int i = 0; i < inject_lane.size(); i++)
      if (inject_word[i] == prbs_words)
        data[12*inject_lane[i] + inject_bit[i]] ^= 1'b1;
    prbs_words++;
    return data;
  endfunction

  function automatic logic [95:0] line_word(phy_job_t job, int line, int column);
    logic [95:0] data;
    if (job.kind == JOB_TRAIN)
      return prbs_word();
    for (int lane = 0; lane < 8; lane++)
      data[12*lane +: 12] = scene_pixel(2*lane + (line & 1), column, job.position, job.flat, job.period, job.height);
    return data;
  endfunction

  // Apply the lane disagreement window of the job
  function automatic void disagree(phy_job_t job, int cycle, ref logic [7:0] line_valid, ref logic [7:0] frame_valid);
    if (cycle >= job.disagree_at && cycle < job.disagree_at + job.disagree_length) begin
      if (job.disagree_frame != 0)
        frame_valid ^= job.disagree_mask[7:0];
      else
        line_valid ^= job.disagree_mask[7:0];
    end
  endfunction

  task automatic send_cycle(phy_job_t job, logic [95:0] data, logic line_on, logic frame_on);
    logic [7:0] line_valid;
    logic [7:0] frame_valid;
    line_valid = {8{line_on}};
    frame_valid = {8{frame_on}};
    disagree(job, phy_job_cycle, line_valid, frame_valid);
    drive(line_on ? data : noise(), line_valid, frame_valid);
    phy_job_cycle++;
  endtask

  task automatic send_line(phy_job_t job, int line, int length);
    for (int column = 0; column < length; column++)
      send_cycle(job, line_word(job, line, column), 1'b1, 1'b1);
    if (length > 0)
      line_end_time = edge_time;
  endtask

  task automatic send_job(phy_job_t job);
    phy_busy = 1'b1;
    phy_job_cycle = 0;
    phy_jobs_started++;

    repeat (job.lead)
      send_cycle(job, '0, 1'b0, 1'b1);
    send_line(job, 0, job.line0);

    // Frame valid falls with the first line when no second line follows
    if (job.line1 > 0) begin
      repeat (job.gap)
        send_cycle(job, '0, 1'b0, 1'b1);
      send_line(job, 1, job.line1);
    end
    for (int line = 2; line < 2 + job.extra; line++) begin
      repeat (job.gap)
        send_cycle(job, '0, 1'b0, 1'b1);
      send_line(job, line, 512);
    end
    if (job.line1 > 0)
      repeat (job.tail)
        send_cycle(job, '0, 1'b0, 1'b1);

    send_cycle(job, '0, 1'b0, 1'b0);
    phy_frame_end_cycle.push_back(phy_cycles);
    phy_last_pixel_time.push_back(line_end_time);
    phy_jobs_ended++;
    repeat (job.blank - 1)
      send_cycle(job, '0, 1'b0, 1'b0);
    phy_busy = 1'b0;
  endtask

  initial begin
    phy_job_t job;
    prbs_seed();
    forever begin
      if (phy_prbs_restart) begin
        prbs_seed();
        phy_prbs_restart = 1'b0;
      end
      if (phy_jobs.size() == 0) begin
        drive(noise(), '0, '0);
      end else begin
        job = phy_jobs.pop_front();
        send_job(job);
      end
    end
  end

endmodule
