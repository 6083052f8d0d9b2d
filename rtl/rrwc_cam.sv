// ============================================================================
// rrwc_cam.sv    Pending read line CAM and retire input
// ============================================================================

module rrwc_cam
  import rrwc_pkg::*;
#(
  parameter int CAM_DEPTH = 24
)
(
  input  logic                  clk,
  input  logic                  clk_commit,
  input  logic                  rst,

  input  logic                  rr_valid,
  input  logic [ID_W-1:0]       rr_id,

  input  logic                  insert,
  input  logic [ID_W-1:0]       insert_index,
  input  logic [LINE_W-1:0]     insert_line,

  input  logic                  compare,
  input  logic [LINE_W-1:0]     compare_line,
  input  logic                  commit_valid,
  output logic [CAM_DEPTH-1:0]  match,

  output logic [CAM_DEPTH-1:0]  valid,
  output logic [CAM_DEPTH-1:0]  retire,
  output logic                  stray_retire,
  output logic [5:0]            count,
  input  logic                  unit_enable
);

  localparam int COUNT_W = $clog2(CAM_DEPTH + 1);

  // ==========================================================================
  // Retire boundary register
  // ==========================================================================
  logic            rr_valid_q;
  logic [ID_W-1:0] rr_id_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rr_valid_q <= 1'b0;
    end else begin
      rr_valid_q <= rr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rr_valid) begin
      rr_id_q <= rr_id;
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================
  logic [CAM_DEPTH-1:0] valid_q;
  logic [LINE_W-1:0]    line_q [CAM_DEPTH];
  logic                 retire_any;

  always_comb begin
    for (int i = 0; i < CAM_DEPTH; i++) begin
      retire[i] = rr_valid_q && rr_id_q == ID_W'(i) && valid_q[i];
    end
  end

  assign retire_any   = |retire;
  assign stray_retire = rr_valid_q && !retire_any;

  // The valid bits and the count load together, only for an insert or a
  // retire, and share one leaf gate. An insert never meets a valid entry,
  // and a retire only meets one. A flop whose synchronous reset synthesis
  // finds ahead of its enable takes no leaf gate, so the reset enters as a
  // mask on the data.
  logic [CAM_DEPTH-1:0] insert_select;
  logic [CAM_DEPTH-1:0] valid_next;
  logic                 valid_load;

  always_comb begin
    for (int i = 0; i < CAM_DEPTH; i++) begin
      insert_select[i] = insert && insert_index == ID_W'(i);
    end
  end

  assign valid_next = (valid_q | insert_select) & ~retire;
  assign valid_load = insert || retire_any;

  always_ff @(posedge clk) begin
    if (rst || valid_load) begin
      valid_q <= valid_next & ~{CAM_DEPTH{rst}};
    end
  end

  always_ff @(posedge clk_commit) begin
    for (int i = 0; i < CAM_DEPTH; i++) begin
      if (insert && insert_index == ID_W'(i)) begin
        line_q[i] <= insert_line;
      end
    end
  end

  assign valid = valid_q;

  // ==========================================================================
  // Compare
  // ==========================================================================
  // The compare runs one cycle ahead, on the line leaving the SRAM in the
  // fetch cycle, and the registered result is qualified by the valid bits of
  // the commit cycle. A load inserted in the fetch cycle is compared with its
  // own line, and an entry retired by then drops out through its valid bit.
  // The result loads only in a fetch cycle, since only a commit reads it.
  logic [CAM_DEPTH-1:0] equal_q;

  always_ff @(posedge clk_commit) begin
    if (compare) begin
      for (int i = 0; i < CAM_DEPTH; i++) begin
        if (insert && insert_index == ID_W'(i)) begin
          equal_q[i] <= insert_line == compare_line;
        end else begin
          equal_q[i] <= line_q[i] == compare_line;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < CAM_DEPTH; i++) begin
      match[i] = valid_q[i] && equal_q[i];
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  logic [COUNT_W-1:0] count_q;

  always_ff @(posedge clk) begin
    if (rst || valid_load) begin
      count_q <= (count_q + COUNT_W'(insert) - COUNT_W'(retire_any)) & ~{COUNT_W{rst}};
    end
  end

  assign count = 6'(count_q);

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < CAM_DEPTH; i++) begin
        assert (!(insert && insert_index == ID_W'(i) && valid_q[i]));
        assert (valid_load || valid_next[i] == valid_q[i])
          else $error("CAM valid bit changes without its load");
        assert (!(commit_valid && match[i] != (valid_q[i] && line_q[i] == insert_line)))
          else $error("registered CAM compare disagrees with the commit line");
      end
      if (!unit_enable) begin
        assert (!insert && !compare)
          else $error("CAM entry or compare loads with the commit clock off");
      end
    end
  end

endmodule
