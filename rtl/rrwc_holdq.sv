// ============================================================================
// rrwc_holdq.sv    Hold queue for stores waiting on reads
// ============================================================================

module rrwc_holdq
  import rrwc_pkg::*;
#(
  parameter int CAM_DEPTH = 24
)
(
  input  logic                  clk,
  input  logic                  clk_commit,
  input  logic                  rst,

  input  logic                  store,
  input  logic                  hold,
  input  logic [SOURCE_W-1:0]   store_source,
  input  logic [LINE_W-1:0]     store_line,
  input  logic [MASK_W-1:0]     store_mask,
  input  logic [DATA_W-1:0]     store_data,
  input  logic [CAM_DEPTH-1:0]  store_match,
  input  logic [CAM_DEPTH-1:0]  retire,

  input  logic                  release_slot,
  input  logic                  release_credit,
  output logic                  release_valid,
  output logic                  release_request,
  output logic [SOURCE_W-1:0]   release_source,
  output logic [LINE_W-1:0]     release_line,
  output logic [MASK_W-1:0]     release_mask,
  output logic [DATA_W-1:0]     release_data,

  output logic [3:0]            count,
  input  logic                  unit_enable
);

  function automatic logic [63:0] below_any(input logic [63:0] bits);
    logic [63:0] span;
    span = bits << 1;
    for (int step = 1; step < 64; step = step * 2) begin
      span = span | (span << step);
    end
    return span;
  endfunction

  // ==========================================================================
  // Entries
  // ==========================================================================
  logic [HOLD_DEPTH-1:0] valid_q;
  logic [SOURCE_W-1:0]   source_q  [HOLD_DEPTH];
  logic [LINE_W-1:0]     line_q    [HOLD_DEPTH];
  logic [MASK_W-1:0]     mask_q    [HOLD_DEPTH];
  logic [DATA_W-1:0]     data_q    [HOLD_DEPTH];
  logic [CAM_DEPTH-1:0]  waiting_q [HOLD_DEPTH];

  // ==========================================================================
  // Allocation
  // ==========================================================================
  logic [HOLD_DEPTH-1:0] free_entry;

  assign free_entry = ~valid_q & ~HOLD_DEPTH'(below_any(64'(~valid_q)));

  // Every store at commit owns a hold credit, so a free entry always exists
  // and its payload can be written before the hold decision is known.
  always_ff @(posedge clk_commit) begin
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      if (store && free_entry[e]) begin
        source_q[e] <= store_source;
        line_q[e]   <= store_line;
        mask_q[e]   <= store_mask;
        data_q[e]   <= store_data;
      end
    end
  end

  // ==========================================================================
  // Release choice (free-running clock)
  // ==========================================================================
  // The releasable entry is chosen one cycle ahead, so the payload mux selects
  // straight from flops. A chosen entry stays valid and ready until taken.
  logic [HOLD_DEPTH-1:0] ready;
  logic [HOLD_DEPTH-1:0] candidates;
  logic [HOLD_DEPTH-1:0] choice_q;
  logic [HOLD_DEPTH-1:0] taken;

  always_comb begin
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      ready[e] = valid_q[e] && waiting_q[e] == '0;
    end
  end

  // A release takes a write credit, since the hold returned the store's
  assign release_valid = release_slot && release_credit && (|choice_q);
  assign taken         = release_valid ? choice_q : '0;
  assign candidates    = ready & ~taken;

  // The choice loads only when it changes, which is rare while the queue
  // waits, so it takes a leaf gate. The valid bits and the count below do
  // the same, and all three take the reset as a mask on the data, because a
  // flop whose synchronous reset synthesis finds ahead of its enable takes
  // no leaf gate.
  logic [HOLD_DEPTH-1:0] choice_next;

  assign choice_next = candidates & ~HOLD_DEPTH'(below_any(64'(candidates)));

  always_ff @(posedge clk) begin
    if (rst || choice_next != choice_q) begin
      choice_q <= choice_next & ~{HOLD_DEPTH{rst}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_request <= 1'b0;
    end else begin
      release_request <= |candidates;
    end
  end

  always_comb begin
    release_source = '0;
    release_line   = '0;
    release_mask   = '0;
    release_data   = '0;
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      release_source = release_source | ({SOURCE_W{choice_q[e]}} & source_q[e]);
      release_line   = release_line   | ({LINE_W{choice_q[e]}} & line_q[e]);
      release_mask   = release_mask   | ({MASK_W{choice_q[e]}} & mask_q[e]);
      release_data   = release_data   | ({DATA_W{choice_q[e]}} & data_q[e]);
    end
  end

  // ==========================================================================
  // Valid bits and wait vectors (free-running clock)
  // ==========================================================================
  // The wait vectors take retires on the root clock, so no retire is missed
  // while the commit unit is gated.
  // A new entry is always free, and only a valid entry is taken.
  logic [HOLD_DEPTH-1:0] valid_next;
  logic                  valid_load;

  assign valid_next = (valid_q | (hold ? free_entry : '0)) & ~taken;
  assign valid_load = hold || release_valid;

  always_ff @(posedge clk) begin
    if (rst || valid_load) begin
      valid_q <= valid_next & ~{HOLD_DEPTH{rst}};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < HOLD_DEPTH; e++) begin
      if (store && free_entry[e]) begin
        waiting_q[e] <= store_match & ~retire;
      end else if (valid_q[e] && (|(waiting_q[e] & retire))) begin
        waiting_q[e] <= waiting_q[e] & ~retire;
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst || valid_load) begin
      count <= (count + 4'(hold) - 4'(release_valid)) & ~{4{rst}};
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(store && !(|free_entry)));
      assert (!(hold && !store));
      assert (!(hold && release_valid));
      assert ((choice_q & ~ready) == '0);
      assert (valid_load || valid_next == valid_q)
        else $error("hold queue valid bit changes without its load");
      assert (release_request == (|choice_q))
        else $error("release request disagrees with the release choice");
      assert (!(store && !unit_enable))
        else $error("hold queue entry loads with the commit clock off");
    end
  end

endmodule
