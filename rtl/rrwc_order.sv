// ============================================================================
// rrwc_order.sv    Ordering core from window to write combiner
// ============================================================================

module rrwc_order
  import rrwc_pkg::*;
#(
  parameter int CAM_DEPTH = 24
)
(
  input  logic                clk,
  input  logic                clk_window,
  input  logic                clk_commit,
  input  logic                rst,

  input  logic [4:0]          window_size,
  input  logic [7:0]          flush_timeout,

  input  logic                op_valid,
  input  logic                op_load,
  input  logic [SOURCE_W-1:0] op_source,
  input  logic [SEQ_W-1:0]    op_sequence,
  input  logic [LINE_W-1:0]   op_line,
  input  logic [MASK_W-1:0]   op_mask,
  input  logic [LANE_W-1:0]   op_header,
  input  logic [DATA_W-1:0]   op_data,
  input  logic [1:0]          op_bank,
  output logic                op_stall,
  input  logic                next_valid,
  input  logic                next_load,
  input  logic [SOURCE_W-1:0] next_source,
  input  logic [SEQ_W-1:0]    next_sequence,

  input  logic                rr_valid,
  input  logic [ID_W-1:0]     rr_id,

  output logic                wr_valid,
  output logic [LINE_W-1:0]   wr_line,
  output logic [MASK_W-1:0]   wr_mask,
  output logic [DATA_W-1:0]   wr_data,
  output logic                rd_valid,
  output logic [LINE_W-1:0]   rd_line,
  output logic [ID_W-1:0]     rd_id,

  input  logic                egress_credit_return,
  input  logic                tracker_credit_return,
  input  logic                ar_credit_return,

  output logic                ev_store,
  output logic                ev_load,
  output logic                ev_drop,
  output logic                ev_violation,
  output logic                ev_merge,
  output logic                ev_held,
  output logic                ev_stray_retire,

  output logic [3:0]          held_count,
  output logic [1:0]          open_count,
  output logic [5:0]          cam_count,
  input  logic                window_enable,
  input  logic                commit_enable,
  output logic                window_work,
  output logic                commit_work
);

  // ==========================================================================
  // Window and read pipeline
  // ==========================================================================
  logic [SOURCES*SLOTS-1:0] present;
  logic [SOURCES*SLOTS-1:0] load_flag;
  logic [1:0]               bank_written;
  logic [SOURCES-1:0]       arrival_row;
  logic [3:0]               arrival_slot;
  logic                     arrival_load;

  logic                pick_valid;
  logic                pick_load;
  logic [ID_W-1:0]     pick_cam_index;
  logic [SOURCE_W-1:0] address_source;
  logic [3:0]          address_slot;

  logic                read_valid;
  logic                read_load;
  logic [SOURCE_W-1:0] read_source;
  logic [3:0]          read_slot;
  logic [ID_W-1:0]     read_cam_index;
  logic [LANE_W-1:0]   read_header;
  logic                fetch_valid;
  logic [LINE_W-1:0]   fetch_line;
  logic [DATA_W-1:0]   read_data;
  logic                hold;

  logic                cancel_fetch_valid;
  logic                cancel_fetch_load;
  logic [ID_W-1:0]     cancel_fetch_cam_index;
  logic                cancel_address_valid;
  logic                cancel_address_load;
  logic [ID_W-1:0]     cancel_address_cam_index;

  logic                event_store;
  logic                event_load;
  logic                event_drop;
  logic                event_violation;
  logic                window_state_work;

  rrwc_window u_window (
    .clk                    (clk),
    .clk_window             (clk_window),
    .rst                    (rst),
    .window_size            (window_size),
    .op_valid               (op_valid),
    .op_load                (op_load),
    .op_source              (op_source),
    .op_sequence            (op_sequence),
    .op_header              (op_header),
    .op_data                (op_data),
    .op_bank                (op_bank),
    .op_stall               (op_stall),
    .next_valid             (next_valid),
    .next_load              (next_load),
    .next_source            (next_source),
    .next_sequence          (next_sequence),
    .present                (present),
    .load_flag              (load_flag),
    .bank_written           (bank_written),
    .arrival_row            (arrival_row),
    .arrival_slot           (arrival_slot),
    .arrival_load           (arrival_load),
    .pick_valid             (pick_valid),
    .pick_load              (pick_load),
    .pick_cam_index         (pick_cam_index),
    .address_source         (address_source),
    .address_slot           (address_slot),
    .read_valid             (read_valid),
    .read_load              (read_load),
    .read_source            (read_source),
    .read_slot              (read_slot),
    .read_cam_index         (read_cam_index),
    .read_header            (read_header),
    .fetch_valid            (fetch_valid),
    .fetch_line             (fetch_line),
    .read_data              (read_data),
    .hold                   (hold),
    .cancel_fetch_valid      (cancel_fetch_valid),
    .cancel_fetch_load       (cancel_fetch_load),
    .cancel_fetch_cam_index  (cancel_fetch_cam_index),
    .cancel_address_valid     (cancel_address_valid),
    .cancel_address_load      (cancel_address_load),
    .cancel_address_cam_index (cancel_address_cam_index),
    .event_store            (event_store),
    .event_load             (event_load),
    .event_drop             (event_drop),
    .event_violation        (event_violation),
    .unit_enable            (window_enable),
    .work                   (window_state_work)
  );

  // ==========================================================================
  // Scheduler
  // ==========================================================================
  logic                 release_valid;
  logic [SOURCE_W-1:0]  release_source;
  logic                 release_request;
  logic [CAM_DEPTH-1:0] cam_valid;
  logic                 write_return;
  logic                 timeout_request;
  logic                 timeout_take;
  logic                 write_credit_available;
  logic                 sched_work;

  rrwc_sched #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_sched (
    .clk                    (clk),
    .clk_window             (clk_window),
    .rst                    (rst),
    .present                (present),
    .load_flag              (load_flag),
    .bank_written           (bank_written),
    .arrival_row            (arrival_row),
    .arrival_slot           (arrival_slot),
    .arrival_load           (arrival_load),
    .pick_valid             (pick_valid),
    .pick_load              (pick_load),
    .pick_cam_index         (pick_cam_index),
    .address_source         (address_source),
    .address_slot           (address_slot),
    .commit_valid           (read_valid),
    .commit_load            (read_load),
    .commit_source          (read_source),
    .commit_slot            (read_slot),
    .commit_cam_index       (read_cam_index),
    .hold                   (hold),
    .release_valid          (release_valid),
    .release_source         (release_source),
    .release_request        (release_request),
    .cancel_fetch_valid      (cancel_fetch_valid),
    .cancel_fetch_load       (cancel_fetch_load),
    .cancel_fetch_cam_index  (cancel_fetch_cam_index),
    .cancel_address_valid     (cancel_address_valid),
    .cancel_address_load      (cancel_address_load),
    .cancel_address_cam_index (cancel_address_cam_index),
    .cam_valid              (cam_valid),
    .write_return           (write_return),
    .timeout_request        (timeout_request),
    .timeout_take           (timeout_take),
    .write_credit_available (write_credit_available),
    .egress_credit_return   (egress_credit_return),
    .tracker_credit_return  (tracker_credit_return),
    .ar_credit_return       (ar_credit_return),
    .unit_enable            (window_enable),
    .work                   (sched_work)
  );

  // ==========================================================================
  // Commit stage
  // ==========================================================================
  logic              combine_valid;
  logic              combine_load;
  logic [LINE_W-1:0] combine_line;
  logic [LINE_W-1:0] combine_next_line;
  logic [MASK_W-1:0] combine_mask;
  logic              combine_full;
  logic [DATA_W-1:0] combine_data;
  logic [ID_W-1:0]   combine_id;
  logic              event_stray_retire;
  logic              commit_state_work;

  rrwc_commit #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_commit (
    .clk                (clk),
    .clk_commit         (clk_commit),
    .rst                (rst),
    .rr_valid           (rr_valid),
    .rr_id              (rr_id),
    .read_valid         (read_valid),
    .read_load          (read_load),
    .read_source        (read_source),
    .read_cam_index     (read_cam_index),
    .read_header        (read_header),
    .fetch_valid        (fetch_valid),
    .fetch_line         (fetch_line),
    .read_data          (read_data),
    .hold               (hold),
    .release_credit     (write_credit_available && !timeout_request),
    .release_valid      (release_valid),
    .release_source     (release_source),
    .release_request    (release_request),
    .cam_valid          (cam_valid),
    .combine_valid      (combine_valid),
    .combine_load       (combine_load),
    .combine_line       (combine_line),
    .combine_next_line  (combine_next_line),
    .combine_mask       (combine_mask),
    .combine_full       (combine_full),
    .combine_data       (combine_data),
    .combine_id         (combine_id),
    .event_stray_retire (event_stray_retire),
    .held_count         (held_count),
    .cam_count          (cam_count),
    .unit_enable        (commit_enable),
    .work               (commit_state_work)
  );

  // ==========================================================================
  // Write combiner
  // ==========================================================================
  logic event_merge;
  logic combine_work;

  rrwc_combine u_combine (
    .clk                    (clk),
    .clk_commit             (clk_commit),
    .rst                    (rst),
    .flush_timeout          (flush_timeout),
    .next_valid             (read_valid || release_valid),
    .in_valid               (combine_valid),
    .in_load                (combine_load),
    .in_line                (combine_line),
    .next_line              (combine_next_line),
    .in_mask                (combine_mask),
    .in_full                (combine_full),
    .in_data                (combine_data),
    .in_id                  (combine_id),
    .write_credit_available (write_credit_available),
    .write_return           (write_return),
    .timeout_request        (timeout_request),
    .timeout_take           (timeout_take),
    .wr_valid               (wr_valid),
    .wr_line                (wr_line),
    .wr_mask                (wr_mask),
    .wr_data                (wr_data),
    .rd_valid               (rd_valid),
    .rd_line                (rd_line),
    .rd_id                  (rd_id),
    .event_merge            (event_merge),
    .open_count             (open_count),
    .unit_enable            (commit_enable),
    .work                   (combine_work)
  );

  // ==========================================================================
  // Event pulses (free-running clock)
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_store        <= 1'b0;
      ev_load         <= 1'b0;
      ev_drop         <= 1'b0;
      ev_violation    <= 1'b0;
      ev_merge        <= 1'b0;
      ev_held         <= 1'b0;
      ev_stray_retire <= 1'b0;
    end else begin
      ev_store        <= event_store;
      ev_load         <= event_load;
      ev_drop         <= event_drop;
      ev_violation    <= event_violation;
      ev_merge        <= event_merge;
      ev_held         <= hold;
      ev_stray_retire <= event_stray_retire;
    end
  end

  // ==========================================================================
  // Unit clock requests
  // ==========================================================================
  assign window_work = window_state_work || sched_work;
  assign commit_work = commit_state_work || combine_work;

endmodule
