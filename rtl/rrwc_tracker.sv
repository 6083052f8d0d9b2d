// ============================================================================
// rrwc_tracker.sv    Outstanding write tracker by line address
// ============================================================================

module rrwc_tracker
  import rrwc_pkg::*;
(
  input  logic                    clk,
  input  logic                    clk_egress,
  input  logic                    rst,

  input  logic                    push,
  input  logic [LINE_W-1:0]       push_line,
  input  logic                    pop,

  input  logic [LINE_W-1:0]       probe_line,
  output logic                    probe_busy,

  output logic [7:0]              count,
  output logic [7:0]              count_next,
  input  logic                    unit_enable
);

  localparam int POINTER_W = $clog2(TRACKER_DEPTH);

  // ==========================================================================
  // Line FIFO
  // ==========================================================================
  logic [LINE_W-1:0]        line_q [TRACKER_DEPTH];
  logic [TRACKER_DEPTH-1:0] valid_q;
  logic [POINTER_W-1:0]     write_pointer_q;
  logic [POINTER_W-1:0]     read_pointer_q;
  logic [7:0]               count_q;

  assign count_next = count_q + 8'(push) - 8'(pop);

  // Loaded only at the push, one enable per entry
  always_ff @(posedge clk_egress) begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (push && write_pointer_q == POINTER_W'(entry)) begin
        line_q[entry] <= push_line;
      end
    end
  end

  // A full FIFO can pop and push one entry in the same cycle, and the push
  // wins so that the new line stays tracked.
  always_ff @(posedge clk_egress) begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (rst) begin
        valid_q[entry] <= 1'b0;
      end else if (push && write_pointer_q == POINTER_W'(entry)) begin
        valid_q[entry] <= 1'b1;
      end else if (pop && read_pointer_q == POINTER_W'(entry)) begin
        valid_q[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_egress) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      if (push || pop) begin
        count_q <= count_next;
      end
    end
  end

  assign count = count_q;

  // ==========================================================================
  // Line compare
  // ==========================================================================
  // One comparator per entry against the single probe line. The compare
  // sees the entries at the start of the cycle, so a line pushed in this
  // cycle is seen from the next one.
  logic [TRACKER_DEPTH-1:0] entry_match;

  always_comb begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      entry_match[entry] = valid_q[entry] && line_q[entry] == probe_line;
    end
  end

  assign probe_busy = entry_match != '0;

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic [7:0] valid_count;

  always_comb begin
    valid_count = '0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      valid_count = valid_count + 8'(valid_q[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count_q <= 8'(TRACKER_DEPTH))
        else $error("tracker count above depth");
      assert (!(pop && count_q == '0))
        else $error("tracker pop when empty");
      assert (!(push && !pop && count_q == 8'(TRACKER_DEPTH)))
        else $error("tracker push when full");
      assert (valid_count == count_q)
        else $error("tracker valid entries differ from its count");
      assert (!(pop && !valid_q[read_pointer_q]))
        else $error("tracker pops an entry that is not valid");
      if (!unit_enable) begin
        assert (!push && !pop)
          else $error("tracker changes with the egress clock off");
      end
    end
  end

endmodule
