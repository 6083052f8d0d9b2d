// ============================================================================
// rrwc_counters.sv    Event counters and status read mux
// ============================================================================

module rrwc_counters
  import rrwc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        ev_store,
  input  logic        ev_load,
  input  logic        ev_merge,
  input  logic        ev_write,
  input  logic        ev_read,
  input  logic        ev_held,
  input  logic        ev_drop,
  input  logic        ev_violation,
  input  logic        ev_resp_error,
  input  logic        ev_stray_b,
  input  logic        ev_stray_retire,

  input  logic [7:0]  tracker_count,
  input  logic [3:0]  held_count,
  input  logic [1:0]  open_count,
  input  logic [5:0]  cam_count,

  input  logic [3:0]  read_index,
  output logic [31:0] read_data
);

  // ==========================================================================
  // Counter words
  // ==========================================================================
  // Word index equals the register offset divided by four
  localparam int FIRST     = 4;
  localparam int COUNTERS  = 11;
  localparam int OPS       = 0;
  localparam int STORES    = 1;
  localparam int LOADS     = 2;
  localparam int MERGES    = 3;
  localparam int WRITES    = 4;
  localparam int READS     = 5;
  localparam int HELD      = 6;
  localparam int DROPS     = 7;
  localparam int VIOLATION = 8;
  localparam int ERRORS    = 9;
  localparam int STRAYS    = 10;

  logic [31:0] count_q [COUNTERS];
  logic [1:0]  step    [COUNTERS];
  logic [1:0]  step_q  [COUNTERS];

  assign step[OPS]       = 2'(ev_store) + 2'(ev_load);
  assign step[STORES]    = 2'(ev_store);
  assign step[LOADS]     = 2'(ev_load);
  assign step[MERGES]    = 2'(ev_merge);
  assign step[WRITES]    = 2'(ev_write);
  assign step[READS]     = 2'(ev_read);
  assign step[HELD]      = 2'(ev_held);
  assign step[DROPS]     = 2'(ev_drop);
  assign step[VIOLATION] = 2'(ev_violation);
  assign step[ERRORS]    = 2'(ev_resp_error);
  assign step[STRAYS]    = 2'(ev_stray_b) + 2'(ev_stray_retire);

  // The events arrive from every unit, so each step is registered here and
  // the adders start from local flops. Each counter is split in halves. The
  // carry into the upper half comes from registered tests of the lower half
  // at its two top values, so no carry runs the full 32 bits in one cycle.
  logic [COUNTERS-1:0] low_top_q;
  logic [COUNTERS-1:0] low_below_top_q;
  logic [COUNTERS-1:0] carry;

  // The steps and the carry flags load as groups, only while some event is
  // counted, and share leaf gates. A flop whose synchronous reset synthesis
  // finds ahead of its enable takes no leaf gate, so the reset enters these
  // groups as a mask on the data.
  logic step_load;
  logic flag_load;

  always_comb begin
    step_load = 1'b0;
    flag_load = 1'b0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      step_load = step_load || step[counter] != 2'd0 || step_q[counter] != 2'd0;
      flag_load = flag_load || step_q[counter] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || step_load) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        step_q[counter] <= step[counter] & ~{2{rst}};
      end
    end
  end

  always_comb begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      carry[counter] = (step_q[counter] == 2'd1 && low_top_q[counter])
                       || (step_q[counter] == 2'd2 && (low_top_q[counter] || low_below_top_q[counter]));
    end
  end

  always_ff @(posedge clk) begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (rst) begin
        count_q[counter] <= '0;
      end else if (step_q[counter] != 2'd0) begin
        count_q[counter][15:0]  <= count_q[counter][15:0] + 16'(step_q[counter]);
        count_q[counter][31:16] <= count_q[counter][31:16] + 16'(carry[counter]);
      end
    end
  end

  // A counter with no step keeps its flags
  logic [COUNTERS-1:0] counting;
  logic [COUNTERS-1:0] top_next;
  logic [COUNTERS-1:0] below_top_next;

  always_comb begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      counting[counter]       = step_q[counter] != 2'd0;
      top_next[counter]       = count_q[counter][15:0] == 16'hFFFF - 16'(step_q[counter]);
      below_top_next[counter] = count_q[counter][15:0] == 16'hFFFE - 16'(step_q[counter]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flag_load) begin
      low_top_q       <= ((top_next & counting) | (low_top_q & ~counting)) & ~{COUNTERS{rst}};
      low_below_top_q <= ((below_top_next & counting) | (low_below_top_q & ~counting)) & ~{COUNTERS{rst}};
    end
  end

  // ==========================================================================
  // Read mux
  // ==========================================================================
  // Sampled on the control clock, which is synchronous at half rate
  always_comb begin
    read_data = '0;
    if (read_index == 4'd3) begin
      read_data = {rst, 9'd0, cam_count, 2'd0, open_count, held_count, tracker_count};
    end
    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (read_index == 4'(FIRST + counter)) begin
        read_data = count_q[counter];
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        assert (low_top_q[counter] == (count_q[counter][15:0] == 16'hFFFF))
          else $error("counter carry flag disagrees");
        assert (low_below_top_q[counter] == (count_q[counter][15:0] == 16'hFFFE))
          else $error("counter carry flag disagrees");
        assert (step_load || step_q[counter] == step[counter])
          else $error("counter step changes without its load");
      end
    end
  end

endmodule
