// ============================================================================
// rrwc_combine.sv    Write combiner with three open lines
// ============================================================================

module rrwc_combine
  import rrwc_pkg::*;
(
  input  logic                 clk,
  input  logic                 clk_commit,
  input  logic                 rst,
  input  logic [7:0]           flush_timeout,

  input  logic                 next_valid,
  input  logic                 in_valid,
  input  logic                 in_load,
  input  logic [LINE_W-1:0]    in_line,
  input  logic [LINE_W-1:0]    next_line,
  input  logic [MASK_W-1:0]    in_mask,
  input  logic                 in_full,
  input  logic [DATA_W-1:0]    in_data,
  input  logic [ID_W-1:0]      in_id,

  input  logic                 write_credit_available,
  output logic                 write_return,
  output logic                 timeout_request,
  output logic                 timeout_take,

  output logic                 wr_valid,
  output logic [LINE_W-1:0]    wr_line,
  output logic [MASK_W-1:0]    wr_mask,
  output logic [DATA_W-1:0]    wr_data,
  output logic                 rd_valid,
  output logic [LINE_W-1:0]    rd_line,
  output logic [ID_W-1:0]      rd_id,

  output logic                 event_merge,
  output logic [1:0]           open_count,
  input  logic                 unit_enable,
  output logic                 work
);

  localparam int LINES      = OPEN_LINES;
  localparam int BYTES      = MASK_W;

  // ==========================================================================
  // Open lines
  // ==========================================================================
  logic [LINES-1:0]  valid_q;
  logic [LINE_W-1:0] line_q [LINES];
  logic [MASK_W-1:0] mask_q [LINES];
  logic [DATA_W-1:0] data_q [LINES];
  logic [7:0]        idle_q [LINES];
  logic [LINES-1:0]  request_q;

  // older_q[i][j]: line i was merged less recently than line j
  logic [LINES-1:0]  older_q [LINES];

  // ==========================================================================
  // Compare and merge
  // ==========================================================================
  // The open-line compare runs one cycle ahead against the line that the
  // commit stage is loading, so only a registered match reaches the merge
  // muxes. A line that this cycle's operation allocates is compared with the
  // input line, and a line that leaves matches nothing.
  logic              in_store;
  logic [LINES-1:0]  match_q;
  logic [LINES-1:0]  hit;
  logic              hit_any;
  logic [LINES-1:0]  merged_full;

  assign in_store = in_valid && !in_load;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      hit[i] = in_valid && match_q[i];
    end
  end

  assign hit_any = |hit;

  // The full test leaves out the compare, so it runs beside it rather than
  // after it. A line is never full while open, so a miss reads as not full.
  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      merged_full[i] = &(mask_q[i] | in_mask);
    end
  end

  // ==========================================================================
  // Allocation and eviction
  // ==========================================================================
  logic [LINES-1:0] first_free;
  logic             free_any;
  logic [LINES-1:0] oldest;
  logic             miss_partial;
  logic             leave_input;
  logic [LINES-1:0] allocate;
  logic [LINES-1:0] leave_hit;
  logic [LINES-1:0] leave_evict;
  logic [LINES-1:0] leave_timeout;
  logic [LINES-1:0] leave_line;
  logic             leave_any;
  logic [LINES-1:0] touch;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < LINES; i++) begin
      first_free[i] = !valid_q[i] && !seen;
      seen          = seen || !valid_q[i];
    end
  end

  assign free_any = !(&valid_q);

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      oldest[i] = 1'b1;
      for (int j = 0; j < LINES; j++) begin
        if (j != i) begin
          oldest[i] = oldest[i] && older_q[i][j];
        end
      end
    end
  end

  assign miss_partial = in_store && !hit_any && !in_full;
  assign leave_input  = in_store && !hit_any && in_full;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      allocate[i]    = miss_partial && (free_any ? first_free[i] : oldest[i]);
      leave_hit[i]   = hit[i] && (in_load || merged_full[i]);
      leave_evict[i] = miss_partial && !free_any && oldest[i];
      touch[i]       = allocate[i] || (hit[i] && in_store && !merged_full[i]);
    end
  end

  // ==========================================================================
  // Idle timeout
  // ==========================================================================
  // A timed-out line leaves only in a cycle with no input, and its request
  // has stopped the scheduler one cycle earlier so the credit is its own.
  // The timeout compare is made one cycle ahead on the next idle count, so
  // the choice of the leaving line starts from flops. A new FLUSH_TIMEOUT
  // therefore reaches the compare one cycle after it is written. The idle
  // counters and timeout flags run on the free-running clock, because they
  // count in every cycle that a line stays open, and the commit clock can
  // then stop while open lines wait.
  logic [LINES-1:0] timed_out_q;
  logic [LINES-1:0] timeout_choice;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < LINES; i++) begin
      timeout_choice[i] = request_q[i] && timed_out_q[i] && !seen;
      seen              = seen || (request_q[i] && timed_out_q[i]);
    end
  end

  assign timeout_take  = !in_valid && (|timeout_choice) && write_credit_available;
  assign leave_timeout = timeout_take ? timeout_choice : '0;

  assign leave_line = leave_hit | leave_evict | leave_timeout;
  assign leave_any  = (|leave_line) || leave_input;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES; i++) begin
      if (rst) begin
        request_q[i] <= 1'b0;
      end else begin
        request_q[i] <= timed_out_q[i] && !leave_line[i] && !touch[i];
      end
    end
  end

  assign timeout_request = |request_q;

  // ==========================================================================
  // Line registers
  // ==========================================================================
  always_ff @(posedge clk_commit) begin
    for (int i = 0; i < LINES; i++) begin
      if (rst) begin
        valid_q[i] <= 1'b0;
      end else if (allocate[i]) begin
        valid_q[i] <= 1'b1;
      end else if (leave_line[i]) begin
        valid_q[i] <= 1'b0;
      end
    end
  end

  logic [LINES-1:0] open_equal;
  logic             input_equal;
  logic [LINES-1:0] valid_next;

  assign input_equal = in_line == next_line;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      open_equal[i] = line_q[i] == next_line;
      valid_next[i] = allocate[i] || (valid_q[i] && !leave_line[i]);
    end
  end

  // The match loads only when an operation enters the input register next,
  // the one cycle in which it is read.
  always_ff @(posedge clk_commit) begin
    for (int i = 0; i < LINES; i++) begin
      if (rst) begin
        match_q[i] <= 1'b0;
      end else if (next_valid) begin
        match_q[i] <= valid_next[i] && (allocate[i] ? input_equal : open_equal[i]);
      end
    end
  end

  // Merge and allocation both write the masked bytes alone, so the byte
  // selects come from the input mask and only the line enable is late. Bytes
  // outside the mask of a new line are never strobed.
  logic [LINES-1:0] write_line;

  assign write_line = (in_store ? hit : '0) | allocate;

  always_ff @(posedge clk_commit) begin
    for (int i = 0; i < LINES; i++) begin
      if (allocate[i]) begin
        line_q[i] <= in_line;
      end
      if (write_line[i]) begin
        mask_q[i] <= allocate[i] ? in_mask : (mask_q[i] | in_mask);
      end
      for (int k = 0; k < BYTES; k++) begin
        if (write_line[i] && in_mask[k]) begin
          data_q[i][8*k +: 8] <= in_data[8*k +: 8];
        end
      end
    end
  end

  // Next idle count of a line that is neither touched nor leaving, which
  // is the only kind that can be timed out next cycle
  logic [7:0] idle_step [LINES];

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      idle_step[i] = idle_q[i] == 8'hFF ? idle_q[i] : idle_q[i] + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES; i++) begin
      if (rst) begin
        timed_out_q[i] <= 1'b0;
      end else begin
        timed_out_q[i] <= valid_q[i] && !leave_line[i] && !touch[i] && idle_step[i] >= flush_timeout;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINES; i++) begin
      if (rst) begin
        idle_q[i] <= '0;
      end else if (touch[i]) begin
        idle_q[i] <= '0;
      end else if (valid_q[i] && idle_q[i] != 8'hFF) begin
        idle_q[i] <= idle_q[i] + 1'b1;
      end
    end
  end

  always_ff @(posedge clk_commit) begin
    for (int i = 0; i < LINES; i++) begin
      for (int j = 0; j < LINES; j++) begin
        if (rst) begin
          older_q[i][j] <= i < j;
        end else if (touch[i] && i != j) begin
          older_q[i][j] <= 1'b0;
        end else if (touch[j] && i != j) begin
          older_q[i][j] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================
  logic              wr_valid_q;
  logic              rd_valid_next;
  logic [LINE_W-1:0] wr_line_q;
  logic [MASK_W-1:0] wr_mask_q;
  logic [DATA_W-1:0] wr_data_q;
  logic              rd_valid_q;
  logic [LINE_W-1:0] rd_line_q;
  logic [ID_W-1:0]   rd_id_q;
  logic [LINES-1:0]  victim;
  logic [LINES-1:0]  source_line;
  logic              take_input;
  logic [LINE_W-1:0] victim_line;
  logic [MASK_W-1:0] picked_mask;
  logic [DATA_W-1:0] picked_data;
  logic              capture;
  logic [LINES-1:0]  line_select;
  logic [LINES-1:0]  line_select_q;
  logic              input_select;
  logic              input_select_q;

  // The output register takes a candidate in every cycle with an input or a
  // timeout request: the hit line merged with the input, the input itself,
  // or the victim line. wr_valid alone depends on the leave decision.
  assign victim      = in_valid ? oldest : timeout_choice;
  assign source_line = hit_any ? hit : victim;
  assign take_input  = hit_any || (in_store && in_full);
  assign capture     = in_valid || (|request_q);

  // Output mux selects
  // The selects hold their last value in cycles without a capture, so the
  // wide muxes stay still between operations. Without the input the source
  // line is the victim, so the line mux can take the same select.
  assign line_select  = capture ? source_line : line_select_q;
  assign input_select = capture ? take_input : input_select_q;

  always_ff @(posedge clk_commit) begin
    line_select_q  <= line_select;
    input_select_q <= input_select;
  end

  always_comb begin
    victim_line = '0;
    picked_mask = '0;
    picked_data = '0;
    for (int i = 0; i < LINES; i++) begin
      victim_line = victim_line | ({LINE_W{line_select[i]}} & line_q[i]);
      picked_mask = picked_mask | ({MASK_W{line_select[i]}} & mask_q[i]);
      picked_data = picked_data | ({DATA_W{line_select[i]}} & data_q[i]);
    end
  end

  assign rd_valid_next = in_valid && in_load;

  // The two valids run on the free-running clock, so the commit clock needs
  // no edge only to clear them. With the commit clock off there is no input
  // and no timeout, so both clear by themselves.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid_q <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= leave_any;
      rd_valid_q <= rd_valid_next;
    end
  end

  always_ff @(posedge clk_commit) begin
    if (capture) begin
      wr_line_q <= input_select ? in_line : victim_line;
      wr_mask_q <= input_select ? (picked_mask | in_mask) : picked_mask;
      for (int k = 0; k < BYTES; k++) begin
        wr_data_q[8*k +: 8] <= (input_select && in_mask[k]) ? in_data[8*k +: 8] : picked_data[8*k +: 8];
      end
    end
    if (in_valid && in_load) begin
      rd_line_q <= in_line;
      rd_id_q   <= in_id;
    end
  end

  assign wr_valid = wr_valid_q;
  assign wr_line  = wr_line_q;
  assign wr_mask  = wr_mask_q;
  assign wr_data  = wr_data_q;
  assign rd_valid = rd_valid_q;
  assign rd_line  = rd_line_q;
  assign rd_id    = rd_id_q;

  // ==========================================================================
  // Credits, events and status
  // ==========================================================================
  assign write_return = in_valid && !leave_any;
  assign event_merge  = in_store && hit_any;

  always_comb begin
    open_count = '0;
    for (int i = 0; i < LINES; i++) begin
      open_count = open_count + 2'(valid_q[i]);
    end
  end

  // ==========================================================================
  // Unit clock request
  // ==========================================================================
  // Open lines and the output registers change only for an input or a
  // timed-out line that leaves.
  assign work = in_valid || timeout_request;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  logic [LINES:0] leave_vector;

  assign leave_vector = {leave_line, leave_input};

  always @(posedge clk) begin
    if (!rst) begin
      assert ((leave_vector & (leave_vector - 1'b1)) == '0);
      assert ((hit & (hit - 1'b1)) == '0);
      assert ((allocate & (allocate - 1'b1)) == '0);
      assert (!(timeout_take && in_valid));
      for (int i = 0; i < LINES; i++) begin
        assert (!(in_valid && (match_q[i] != (valid_q[i] && line_q[i] == in_line))))
          else $error("registered open-line match disagrees with the compare");
      end
      if (!unit_enable) begin
        assert (!next_valid && allocate == '0 && leave_line == '0 && touch == '0 && write_line == '0)
          else $error("open line changes with the commit clock off");
        assert (!capture && !leave_any && !rd_valid_next)
          else $error("combiner output register changes with the commit clock off");
      end
    end
  end

endmodule
