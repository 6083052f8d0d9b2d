// ============================================================================
// rrwc_tracker.sv    Outstanding write tracker by line hash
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

  output logic [7:0]              count,
  output logic [7:0]              count_next,
  output logic [(1<<HASH_W)-1:0]  hash_idle,
  input  logic                    unit_enable,
  output logic                    work
);

  localparam int POINTER_W = $clog2(TRACKER_DEPTH);
  localparam int HASHES    = 1 << HASH_W;

  // ==========================================================================
  // Hash FIFO
  // ==========================================================================
  logic [HASH_W-1:0]    fifo_q [TRACKER_DEPTH];
  logic [POINTER_W-1:0] write_pointer_q;
  logic [POINTER_W-1:0] read_pointer_q;
  logic [7:0]           count_q;
  logic [HASH_W-1:0]    push_hash;
  logic [HASH_W-1:0]    head_hash;

  assign push_hash  = hash6(push_line);
  assign head_hash  = fifo_q[read_pointer_q];
  assign count_next = count_q + 8'(push) - 8'(pop);

  always_ff @(posedge clk_egress) begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (push && write_pointer_q == POINTER_W'(entry)) begin
        fifo_q[entry] <= push_hash;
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
  // Hash counters
  // ==========================================================================
  // The hash of each push and pop is decoded into a register, and the
  // counters move one cycle later. A pushed hash reads as busy from the cycle
  // after its push, so no read can pass the write in the gap.
  logic [HASHES-1:0] push_select_q;
  logic [HASHES-1:0] pop_select_q;
  logic              select_loaded_q;
  logic [7:0]        hash_count_q [HASHES];

  always_ff @(posedge clk_egress) begin
    if (rst) begin
      select_loaded_q <= 1'b0;
    end else begin
      select_loaded_q <= push || pop;
    end
  end

  // Loaded for a push or a pop, and once more to clear
  always_ff @(posedge clk_egress) begin
    for (int hash = 0; hash < HASHES; hash++) begin
      if (rst) begin
        push_select_q[hash] <= 1'b0;
        pop_select_q[hash]  <= 1'b0;
      end else if (push || pop || select_loaded_q) begin
        push_select_q[hash] <= push && push_hash == HASH_W'(hash);
        pop_select_q[hash]  <= pop && head_hash == HASH_W'(hash);
      end
    end
  end

  always_ff @(posedge clk_egress) begin
    for (int hash = 0; hash < HASHES; hash++) begin
      if (rst) begin
        hash_count_q[hash] <= '0;
      end else if (push_select_q[hash] != pop_select_q[hash]) begin
        hash_count_q[hash] <= push_select_q[hash] ? hash_count_q[hash] + 8'd1 : hash_count_q[hash] - 8'd1;
      end
    end
  end

  always_comb begin
    for (int hash = 0; hash < HASHES; hash++) begin
      hash_idle[hash] = hash_count_q[hash] == '0 && !push_select_q[hash];
    end
  end

  // The select registers are loaded, and the counters move, only in the
  // cycle after a push or a pop.
  assign work = select_loaded_q;

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (count_q <= 8'(TRACKER_DEPTH))
        else $error("tracker count above depth");
      assert (!(pop && count_q == '0))
        else $error("tracker pop when empty");
      assert (!(push && !pop && count_q == 8'(TRACKER_DEPTH)))
        else $error("tracker push when full");
      for (int hash = 0; hash < HASHES; hash++) begin
        assert (!(pop_select_q[hash] && !push_select_q[hash] && hash_count_q[hash] == '0))
          else $error("hash counter underflow");
      end
      assert (select_loaded_q || (push_select_q == '0 && pop_select_q == '0))
        else $error("hash selects left loaded");
      if (!unit_enable) begin
        assert (!push && !pop && !select_loaded_q)
          else $error("tracker changes with the egress clock off");
      end
    end
  end

endmodule
