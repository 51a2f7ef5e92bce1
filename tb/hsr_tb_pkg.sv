// Testbench shared state
`timescale 1ns/1ps

package hsr_tb_pkg;

  localparam int SCENE_ROWS  = 16;
  localparam int SCENE_WIDTH = 2048;

  localparam int JOB_FRAME = 0;
  localparam int JOB_TRAIN = 1;

  // One frame on the lanes. A training job carries PRBS15 words in the same
  // frame and line structure.
  typedef struct packed {
    int kind;
    int position;
    int flat;
    int period;
    int height;
    int line0;
    int line1;
    int extra;
    int disagree_mask;
    int disagree_at;
    int disagree_length;
    int disagree_frame;
    int lead;
    int gap;
    int tail;
    int blank;
  } phy_job_t;

  // Bench to PHY
  phy_job_t    phy_jobs[$];
  logic [11:0] scene [SCENE_ROWS*SCENE_WIDTH];
  bit   [7:0]  phy_stuck = '0;
  bit          phy_prbs_restart = '0;
  int          inject_lane[$];
  int          inject_word[$];
  int          inject_bit[$];

  // PHY to bench
  longint      phy_cycles = '0;
  int          phy_jobs_started = '0;
  int          phy_jobs_ended = '0;
  int          phy_job_cycle = '0;
  bit          phy_busy = '0;
  logic [23:0] phy_deskew = '0;
  longint      phy_frame_end_cycle[$];
  realtime     phy_last_pixel_time[$];

  // Bilinear sample of the scene at column + position/16. A flat frame
  // carries a spike of the given height every period scene columns.
  function automatic int spike_level(int x, int flat, int period, int height);
    if (period > 0 && ((x % period) + period) % period == 0)
      return flat + height;
    return flat;
  endfunction

  function automatic logic [11:0] scene_pixel(int row, int column, int position, int flat, int period, int height);
    int base;
    int fraction;
    int left;
    int right;
    base = (position >>> 4) + column;
    fraction = position & 15;
    if (flat >= 0) begin
      left = spike_level(base, flat, period, height);
      right = spike_level(base + 1, flat, period, height);
    end else begin
      left = scene[row*SCENE_WIDTH + ((base % SCENE_WIDTH) + SCENE_WIDTH) % SCENE_WIDTH];
      right = scene[row*SCENE_WIDTH + (((base + 1) % SCENE_WIDTH) + SCENE_WIDTH) % SCENE_WIDTH];
    end
    return 12'(((16 - fraction) * left + fraction * right + 8) >>> 4);
  endfunction

  function automatic phy_job_t default_job();
    phy_job_t job;
    job.kind = JOB_FRAME;
    job.position = 0;
    job.flat = -1;
    job.period = 0;
    job.height = 0;
    job.line0 = 512;
    job.line1 = 512;
    job.extra = 0;
    job.disagree_mask = 0;
    job.disagree_at = 0;
    job.disagree_length = 0;
    job.disagree_frame = 0;
    job.lead = 2;
    job.gap = 2;
    job.tail = 2;
    job.blank = 58;
    return job;
  endfunction

endpackage
