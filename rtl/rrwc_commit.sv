// ============================================================================
// rrwc_commit.sv    Commit stage with hazard check and hold queue
// ============================================================================

module rrwc_commit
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

  input  logic                  read_valid,
  input  logic                  read_load,
  input  logic [SOURCE_W-1:0]   read_source,
  input  logic [ID_W-1:0]       read_cam_index,
  input  logic [LANE_W-1:0]     read_header,
  input  logic                  fetch_valid,
  input  logic [LINE_W-1:0]     fetch_line,
  input  logic [DATA_W-1:0]     read_data,
  output logic                  hold,

  input  logic                  release_credit,
  output logic                  release_valid,
  output logic [SOURCE_W-1:0]   release_source,
  output logic                  release_request,

  output logic [CAM_DEPTH-1:0]  cam_valid,

  output logic                  combine_valid,
  output logic                  combine_load,
  output logic [LINE_W-1:0]     combine_line,
  output logic [LINE_W-1:0]     combine_next_line,
  output logic [MASK_W-1:0]     combine_mask,
  output logic                  combine_full,
  output logic [DATA_W-1:0]     combine_data,
  output logic [ID_W-1:0]       combine_id,

  output logic                  event_stray_retire,
  output logic [3:0]            held_count,
  output logic [5:0]            cam_count,
  input  logic                  unit_enable,
  output logic                  work
);

  // ==========================================================================
  // Header fields
  // ==========================================================================
  logic [LINE_W-1:0] line;
  logic [MASK_W-1:0] mask;
  logic              store;

  assign line  = read_header[HDR_LINE_LSB +: LINE_W];
  assign mask  = read_header[HDR_MASK_LSB +: MASK_W];
  assign store = read_valid && !read_load;

  // ==========================================================================
  // Read line CAM
  // ==========================================================================
  logic [CAM_DEPTH-1:0] match;
  logic [CAM_DEPTH-1:0] retire;

  rrwc_cam #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_cam (
    .clk          (clk),
    .clk_commit   (clk_commit),
    .rst          (rst),
    .rr_valid     (rr_valid),
    .rr_id        (rr_id),
    .insert       (read_valid && read_load),
    .insert_index (read_cam_index),
    .insert_line  (line),
    .compare      (fetch_valid),
    .compare_line (fetch_line),
    .commit_valid (read_valid),
    .match        (match),
    .valid        (cam_valid),
    .retire       (retire),
    .stray_retire (event_stray_retire),
    .count        (cam_count),
    .unit_enable  (unit_enable)
  );

  assign hold = store && (|match);

  // ==========================================================================
  // Hold queue
  // ==========================================================================
  logic               release_slot;
  logic [LINE_W-1:0]  release_line;
  logic [MASK_W-1:0]  release_mask;
  logic [DATA_W-1:0]  release_data;

  // A release takes the combiner input only in a cycle without a commit.
  assign release_slot = !read_valid;

  rrwc_holdq #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_holdq (
    .clk             (clk),
    .clk_commit      (clk_commit),
    .rst             (rst),
    .store           (store),
    .hold            (hold),
    .store_source    (read_source),
    .store_line      (line),
    .store_mask      (mask),
    .store_data      (read_data),
    .store_match     (match),
    .retire          (retire),
    .release_slot    (release_slot),
    .release_credit  (release_credit),
    .release_valid   (release_valid),
    .release_request (release_request),
    .release_source  (release_source),
    .release_line    (release_line),
    .release_mask    (release_mask),
    .release_data    (release_data),
    .count           (held_count),
    .unit_enable     (unit_enable)
  );

  // ==========================================================================
  // Combiner input register
  // ==========================================================================
  logic              combine_valid_q;
  logic              combine_valid_next;
  logic              combine_load_q;
  logic [LINE_W-1:0] combine_line_q;
  logic [MASK_W-1:0] combine_mask_q;
  logic              combine_full_q;
  logic [DATA_W-1:0] combine_data_q;
  logic [ID_W-1:0]   combine_id_q;

  assign combine_valid_next = (read_valid && !hold) || release_valid;

  always_ff @(posedge clk_commit) begin
    if (rst) begin
      combine_valid_q <= 1'b0;
    end else begin
      combine_valid_q <= combine_valid_next;
    end
  end

  // A load enters with an empty mask, so a hit line passes through the
  // merge unchanged on its way out.
  always_ff @(posedge clk_commit) begin
    if (read_valid) begin
      combine_load_q <= read_load;
      combine_line_q <= line;
      combine_mask_q <= read_load ? '0 : mask;
      combine_full_q <= !read_load && (&mask);
      combine_id_q   <= read_cam_index;
    end else if (release_valid) begin
      combine_load_q <= 1'b0;
      combine_line_q <= release_line;
      combine_mask_q <= release_mask;
      combine_full_q <= &release_mask;
    end
  end

  // The line about to load lets the combiner compare a cycle ahead
  assign combine_next_line = read_valid ? line : release_line;

  // The data select keeps its last value in cycles that load nothing, so
  // the 512-bit mux in front of the register does not swing with every
  // operation that passes.
  logic data_from_read;
  logic data_from_read_q;

  assign data_from_read = store || (!release_valid && data_from_read_q);

  always_ff @(posedge clk_commit) begin
    data_from_read_q <= data_from_read;
  end

  always_ff @(posedge clk_commit) begin
    if (store || release_valid) begin
      combine_data_q <= data_from_read ? read_data : release_data;
    end
  end

  assign combine_valid = combine_valid_q;
  assign combine_load  = combine_load_q;
  assign combine_line  = combine_line_q;
  assign combine_mask  = combine_mask_q;
  assign combine_full  = combine_full_q;
  assign combine_data  = combine_data_q;
  assign combine_id    = combine_id_q;

  // ==========================================================================
  // Unit clock request
  // ==========================================================================
  // The CAM compares in the fetch cycle, and commit loads the combiner input
  // register from the read register or a release. Held stores wait on the
  // free-running clock and need no edge here. A chosen release is seen from
  // the request flop, because the choice flops drive the release data mux.
  assign work = fetch_valid || read_valid || release_request || combine_valid_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always @(posedge clk) begin
    if (!rst && !unit_enable) begin
      assert (!read_valid && !release_valid && combine_valid_q == combine_valid_next)
        else $error("combiner input register changes with the commit clock off");
    end
  end

endmodule
