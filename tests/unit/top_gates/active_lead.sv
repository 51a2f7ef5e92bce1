// Slice active lead
`timescale 1ns/1ps

// One slice port, sampled at the falling clock edge so that a netlist's zero-delay flops
// are settled
module active_lead_port #(
  parameter int SLICE = 0,
  parameter int IDLE_CYCLES = 64,
  parameter int LEAD = 3,
  parameter int LEAD_MIN = 2
) (
  input wire clk,
  input wire rst_n,
  input wire active,
  input wire lane_valid,
  input wire lane_store,
  input wire lane_read,
  input wire frame_start,
  input wire frame_init,
  input wire frame_clear,
  input wire col_valid,
  input wire col_left_en,
  input wire col_right_en,
  input wire col_left_first,
  input wire col_left_finish,
  input wire col_right_finish,
  input wire col_drain
);

  localparam int HELD = 12;

  int  restarts = 0;
  int  lead_min = -1;
  int  lead_max = -1;
  string leads = "";
  int  short_leads = 0;
  int  other_leads = 0;
  int  no_step = 0;
  int  early_steps = 0;
  bit  seen_reset = 0;

  int  low_cycles = 0;
  bit  from_reset = 0;
  bit  waiting = 0;
  int  cycles = 0;
  real rise_ns;
  int  rise_low;
  bit  rise_from_reset;
  logic [HELD-1:0] held_last = '0;

  wire [HELD-1:0] held = {lane_store, lane_read, frame_start, frame_init, frame_clear, col_valid,
                          col_left_en, col_right_en, col_left_first, col_left_finish,
                          col_right_finish, col_drain};

  string names[HELD] = '{"lane_store", "lane_read", "frame_start", "frame_init", "frame_clear", "col_valid",
                         "col_left_en", "col_right_en", "col_left_first", "col_left_finish",
                         "col_right_finish", "col_drain"};

  // Name the strobe that marks a step: lane_valid, or a step field that rises
  function automatic string step_name();
    if (lane_valid === 1'b1)
      return "lane_valid";
    for (int index = 0; index < HELD; index++)
      if (held[HELD - 1 - index] === 1'b1 && held_last[HELD - 1 - index] !== 1'b1)
        return names[index];
    return "";
  endfunction

  always @(negedge clk) begin
    string step;
    step = step_name();

    if (rst_n !== 1'b1) begin
      // Restart the count in reset, which makes the next rise a first start
      seen_reset = 1'b1;
      from_reset = 1'b1;
      waiting = 1'b0;
      low_cycles = (active === 1'b0) ? low_cycles + 1 : 0;
    end else if (seen_reset) begin
      // Time a rise that follows an idle stretch or a reset
      if (active === 1'b1 && low_cycles > 0 && (low_cycles >= IDLE_CYCLES || from_reset)) begin
        waiting = 1'b1;
        cycles = 0;
        rise_ns = $realtime;
        rise_low = low_cycles;
        rise_from_reset = from_reset;
      end

      if (active === 1'b1) begin
        low_cycles = 0;
        from_reset = 1'b0;
      end else begin
        low_cycles++;
      end

      if (step != "" && active !== 1'b1) begin
        early_steps++;
        $display("ACTIVE LEAD slice %0d: %s at %0.1f ns with active low", SLICE, step, $realtime);
      end

      if (waiting) begin
        if (step != "") begin
          waiting = 1'b0;
          restarts++;
          leads = {leads, $sformatf(" %0d", cycles)};
          if (cycles < LEAD_MIN)
            short_leads++;
          if (cycles != LEAD)
            other_leads++;
          if (lead_min < 0 || cycles < lead_min)
            lead_min = cycles;
          if (cycles > lead_max)
            lead_max = cycles;
          $display("ACTIVE LEAD slice %0d: active rose at %0.1f ns after %0d low cycles%s, first step (%s) %0d cycles later",
                   SLICE, rise_ns, rise_low, rise_from_reset ? " (first start after reset)" : "", step, cycles);
        end else if (active !== 1'b1) begin
          // Keep waiting for the first start when a rise after reset brings no step
          waiting = 1'b0;
          no_step++;
          from_reset = rise_from_reset;
          $display("ACTIVE LEAD slice %0d: active rose at %0.1f ns and fell %0d cycles later with no step",
                   SLICE, rise_ns, cycles);
        end else begin
          cycles++;
        end
      end
    end

    held_last = held;
  end

endmodule

module active_lead;

  localparam int IDLE_CYCLES = 64;
  localparam int LEAD = 3;
  localparam int LEAD_MIN = 2;

  `define ACTIVE_LEAD_PORT(N) \
    active_lead_port #(.SLICE(N), .IDLE_CYCLES(IDLE_CYCLES), .LEAD(LEAD), .LEAD_MIN(LEAD_MIN)) u_port``N ( \
      .clk              (hsr_tb.clk), \
      .rst_n            (hsr_tb.dut.u_slice``N.rst_n), \
      .active           (hsr_tb.dut.u_slice``N.active), \
      .lane_valid       (hsr_tb.dut.u_slice``N.lane_valid), \
      .lane_store       (hsr_tb.dut.u_slice``N.lane_store), \
      .lane_read        (hsr_tb.dut.u_slice``N.lane_read), \
      .frame_start      (hsr_tb.dut.u_slice``N.frame_start), \
      .frame_init       (hsr_tb.dut.u_slice``N.frame_init), \
      .frame_clear      (hsr_tb.dut.u_slice``N.frame_clear), \
      .col_valid        (hsr_tb.dut.u_slice``N.col_valid), \
      .col_left_en      (hsr_tb.dut.u_slice``N.col_left_en), \
      .col_right_en     (hsr_tb.dut.u_slice``N.col_right_en), \
      .col_left_first   (hsr_tb.dut.u_slice``N.col_left_first), \
      .col_left_finish  (hsr_tb.dut.u_slice``N.col_left_finish), \
      .col_right_finish (hsr_tb.dut.u_slice``N.col_right_finish), \
      .col_drain        (hsr_tb.dut.u_slice``N.col_drain) \
    );

  `ACTIVE_LEAD_PORT(0)
  `ACTIVE_LEAD_PORT(1)
  `ACTIVE_LEAD_PORT(2)
  `ACTIVE_LEAD_PORT(3)

  `undef ACTIVE_LEAD_PORT

  string test = "?";

  initial begin
    void'($value$plusargs("test=%s", test));
    $display("ACTIVE LEAD run %s: lead from each rise of a slice's active after %0d low cycles, or its first start after reset, to the first step",
             test, IDLE_CYCLES);
  end

  // Judge every slice at the end of the run
  final begin
    string reasons;
    int    restarts[4];
    int    lead_min[4];
    int    lead_max[4];
    int    short_leads[4];
    int    other_leads[4];
    int    no_step[4];
    int    early_steps[4];
    string leads[4];

    restarts = '{u_port0.restarts, u_port1.restarts, u_port2.restarts, u_port3.restarts};
    lead_min = '{u_port0.lead_min, u_port1.lead_min, u_port2.lead_min, u_port3.lead_min};
    lead_max = '{u_port0.lead_max, u_port1.lead_max, u_port2.lead_max, u_port3.lead_max};
    short_leads = '{u_port0.short_leads, u_port1.short_leads, u_port2.short_leads, u_port3.short_leads};
    other_leads = '{u_port0.other_leads, u_port1.other_leads, u_port2.other_leads, u_port3.other_leads};
    no_step = '{u_port0.no_step, u_port1.no_step, u_port2.no_step, u_port3.no_step};
    early_steps = '{u_port0.early_steps, u_port1.early_steps, u_port2.early_steps, u_port3.early_steps};
    leads = '{u_port0.leads, u_port1.leads, u_port2.leads, u_port3.leads};

    reasons = "";
    for (int slice = 0; slice < 4; slice++) begin
      if (restarts[slice] == 0)
        $display("ACTIVE LEAD slice %0d: no restart seen in run %s", slice, test);
      else
        $display("ACTIVE LEAD slice %0d: %0d restarts in run %s, minimum lead %0d, maximum %0d, leads:%s",
                 slice, restarts[slice], test, lead_min[slice], lead_max[slice], leads[slice]);
      if (no_step[slice] > 0)
        $display("ACTIVE LEAD slice %0d: %0d rises ended with no step", slice, no_step[slice]);

      if (restarts[slice] == 0)
        reasons = {reasons, $sformatf("; slice %0d saw no restart", slice)};
      if (short_leads[slice] > 0)
        reasons = {reasons, $sformatf("; slice %0d has %0d leads under %0d cycles", slice, short_leads[slice], LEAD_MIN)};
      if (other_leads[slice] > 0)
        reasons = {reasons, $sformatf("; slice %0d has %0d leads other than the design lead of %0d cycles",
                                      slice, other_leads[slice], LEAD)};
      if (early_steps[slice] > 0)
        reasons = {reasons, $sformatf("; slice %0d had %0d steps with active low", slice, early_steps[slice])};
    end

    if (reasons == "")
      $display("ACTIVE LEAD PASS");
    else
      $display("ACTIVE LEAD FAIL %s", reasons.substr(2, reasons.len() - 1));
  end

endmodule
