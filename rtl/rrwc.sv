// ============================================================================
// rrwc.sv    Receive reorder and write combiner top level
// ============================================================================

module rrwc
  import rrwc_pkg::*;
#(
  parameter int CAM_DEPTH = 24
) (
  input  logic                core_clk,
  input  logic                ctrl_clk,
  input  logic                test_clk,

  input  logic                core_rst_n,
  input  logic                ctrl_rst_n,

  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,

  input  logic                lnk_valid,
  output logic                lnk_ready,
  input  logic [DATA_W-1:0]   lnk_data,

  input  logic                rr_valid,
  input  logic [ID_W-1:0]     rr_id,

  output logic                m_axi_awvalid,
  input  logic                m_axi_awready,
  output logic [ID_W-1:0]     m_axi_awid,
  output logic [ADDR_W-1:0]   m_axi_awaddr,
  output logic [7:0]          m_axi_awlen,
  output logic [2:0]          m_axi_awsize,
  output logic [1:0]          m_axi_awburst,
  output logic                m_axi_wvalid,
  input  logic                m_axi_wready,
  output logic [DATA_W-1:0]   m_axi_wdata,
  output logic [MASK_W-1:0]   m_axi_wstrb,
  output logic                m_axi_wlast,
  input  logic                m_axi_bvalid,
  output logic                m_axi_bready,
  input  logic [ID_W-1:0]     m_axi_bid,
  input  logic [1:0]          m_axi_bresp,
  output logic                m_axi_arvalid,
  input  logic                m_axi_arready,
  output logic [ID_W-1:0]     m_axi_arid,
  output logic [ADDR_W-1:0]   m_axi_araddr,
  output logic [7:0]          m_axi_arlen,
  output logic [2:0]          m_axi_arsize,
  output logic [1:0]          m_axi_arburst,

  input  logic                s_axil_awvalid,
  output logic                s_axil_awready,
  input  logic [11:0]         s_axil_awaddr,
  input  logic                s_axil_wvalid,
  output logic                s_axil_wready,
  input  logic [31:0]         s_axil_wdata,
  input  logic [3:0]          s_axil_wstrb,
  output logic                s_axil_bvalid,
  input  logic                s_axil_bready,
  output logic [1:0]          s_axil_bresp,
  input  logic                s_axil_arvalid,
  output logic                s_axil_arready,
  input  logic [11:0]         s_axil_araddr,
  output logic                s_axil_rvalid,
  input  logic                s_axil_rready,
  output logic [31:0]         s_axil_rdata,
  output logic [1:0]          s_axil_rresp
);

  // ==========================================================================
  // Clock roots
  // ==========================================================================
  logic clk_core;
  logic clk_ctrl;

  rrwc_clkmux u_core_clkmux (
    .clk_func (core_clk),
    .clk_test (test_clk),
    .select   (test_mode),
    .clk_out  (clk_core)
  );

  rrwc_clkmux u_ctrl_clkmux (
    .clk_func (ctrl_clk),
    .clk_test (test_clk),
    .select   (test_mode),
    .clk_out  (clk_ctrl)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  logic core_rst_n_sync;
  logic ctrl_rst_n_sync;
  logic rst_core;
  logic rst_ctrl;

  rrwc_sync u_core_reset_sync (
    .clk      (clk_core),
    .data_in  (core_rst_n),
    .data_out (core_rst_n_sync)
  );

  rrwc_sync u_ctrl_reset_sync (
    .clk      (clk_ctrl),
    .data_in  (ctrl_rst_n),
    .data_out (ctrl_rst_n_sync)
  );

  assign rst_core = !core_rst_n_sync;
  assign rst_ctrl = !ctrl_rst_n_sync;

  // ==========================================================================
  // Unit clock gates
  // ==========================================================================
  // Each enable is the OR of its unit's requests, which are a few gates from
  // the valid and state flops that show a register of the unit loading in
  // this cycle. Every enable is held on from the edge after the synchronous
  // reset rises to the edge after it falls.
  logic unpack_work;
  logic window_work;
  logic commit_work;
  logic egress_work;
  logic enable_reset_q;
  logic en_unpack;
  logic en_window;
  logic en_commit;
  logic en_egress;
  logic clk_unpack;
  logic clk_window;
  logic clk_commit;
  logic clk_egress;

  always_ff @(posedge clk_core) begin
    enable_reset_q <= rst_core;
  end

  assign en_unpack = enable_reset_q || unpack_work;
  assign en_window = enable_reset_q || window_work;
  assign en_commit = enable_reset_q || commit_work;
  assign en_egress = enable_reset_q || egress_work;

  rrwc_clkgate u_unpack_gate (
    .clk         (clk_core),
    .enable      (en_unpack),
    .test_enable (scan_en),
    .gated_clk   (clk_unpack)
  );

  rrwc_clkgate u_window_gate (
    .clk         (clk_core),
    .enable      (en_window),
    .test_enable (scan_en),
    .gated_clk   (clk_window)
  );

  rrwc_clkgate u_commit_gate (
    .clk         (clk_core),
    .enable      (en_commit),
    .test_enable (scan_en),
    .gated_clk   (clk_commit)
  );

  rrwc_clkgate u_egress_gate (
    .clk         (clk_core),
    .enable      (en_egress),
    .test_enable (scan_en),
    .gated_clk   (clk_egress)
  );

  // ==========================================================================
  // Unpacker
  // ==========================================================================
  logic                op_valid;
  logic                op_load;
  logic [SOURCE_W-1:0] op_source;
  logic [SEQ_W-1:0]    op_sequence;
  logic [LINE_W-1:0]   op_line;
  logic [MASK_W-1:0]   op_mask;
  logic [LANE_W-1:0]   op_header;
  logic [DATA_W-1:0]   op_data;
  logic [1:0]          op_bank;
  logic                op_stall;
  logic                next_valid;
  logic                next_load;
  logic [SOURCE_W-1:0] next_source;
  logic [SEQ_W-1:0]    next_sequence;

  rrwc_unpack u_unpack (
    .clk           (clk_core),
    .clk_unpack    (clk_unpack),
    .rst           (rst_core),
    .lnk_valid     (lnk_valid),
    .lnk_ready     (lnk_ready),
    .lnk_data      (lnk_data),
    .op_valid      (op_valid),
    .op_load       (op_load),
    .op_source     (op_source),
    .op_sequence   (op_sequence),
    .op_line       (op_line),
    .op_mask       (op_mask),
    .op_header     (op_header),
    .op_data       (op_data),
    .op_bank       (op_bank),
    .op_stall      (op_stall),
    .next_valid    (next_valid),
    .next_load     (next_load),
    .next_source   (next_source),
    .next_sequence (next_sequence),
    .unit_enable   (en_unpack),
    .work          (unpack_work)
  );

  // ==========================================================================
  // Ordering core
  // ==========================================================================
  logic [4:0]        window_size;
  logic [7:0]        flush_timeout;
  logic              wr_valid;
  logic [LINE_W-1:0] wr_line;
  logic [MASK_W-1:0] wr_mask;
  logic [DATA_W-1:0] wr_data;
  logic              rd_valid;
  logic [LINE_W-1:0] rd_line;
  logic [ID_W-1:0]   rd_id;
  logic              egress_credit_return;
  logic              tracker_credit_return;
  logic              ar_credit_return;
  logic              ev_store;
  logic              ev_load;
  logic              ev_drop;
  logic              ev_violation;
  logic              ev_merge;
  logic              ev_held;
  logic              ev_stray_retire;
  logic [3:0]        held_count;
  logic [1:0]        open_count;
  logic [5:0]        cam_count;

  rrwc_order #(
    .CAM_DEPTH (CAM_DEPTH)
  ) u_order (
    .clk                   (clk_core),
    .clk_window            (clk_window),
    .clk_commit            (clk_commit),
    .rst                   (rst_core),
    .window_size           (window_size),
    .flush_timeout         (flush_timeout),
    .op_valid              (op_valid),
    .op_load               (op_load),
    .op_source             (op_source),
    .op_sequence           (op_sequence),
    .op_line               (op_line),
    .op_mask               (op_mask),
    .op_header             (op_header),
    .op_data               (op_data),
    .op_bank               (op_bank),
    .op_stall              (op_stall),
    .next_valid            (next_valid),
    .next_load             (next_load),
    .next_source           (next_source),
    .next_sequence         (next_sequence),
    .rr_valid              (rr_valid),
    .rr_id                 (rr_id),
    .wr_valid              (wr_valid),
    .wr_line               (wr_line),
    .wr_mask               (wr_mask),
    .wr_data               (wr_data),
    .rd_valid              (rd_valid),
    .rd_line               (rd_line),
    .rd_id                 (rd_id),
    .egress_credit_return  (egress_credit_return),
    .tracker_credit_return (tracker_credit_return),
    .ar_credit_return      (ar_credit_return),
    .ev_store              (ev_store),
    .ev_load               (ev_load),
    .ev_drop               (ev_drop),
    .ev_violation          (ev_violation),
    .ev_merge              (ev_merge),
    .ev_held               (ev_held),
    .ev_stray_retire       (ev_stray_retire),
    .held_count            (held_count),
    .open_count            (open_count),
    .cam_count             (cam_count),
    .window_enable         (en_window),
    .commit_enable         (en_commit),
    .window_work           (window_work),
    .commit_work           (commit_work)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================
  logic       ev_write;
  logic       ev_read;
  logic       ev_resp_error;
  logic       ev_stray_b;
  logic [7:0] tracker_count;

  rrwc_egress u_egress (
    .clk                   (clk_core),
    .clk_egress            (clk_egress),
    .rst                   (rst_core),
    .wr_valid              (wr_valid),
    .wr_line               (wr_line),
    .wr_mask               (wr_mask),
    .wr_data               (wr_data),
    .rd_valid              (rd_valid),
    .rd_line               (rd_line),
    .rd_id                 (rd_id),
    .m_axi_awvalid         (m_axi_awvalid),
    .m_axi_awready         (m_axi_awready),
    .m_axi_awid            (m_axi_awid),
    .m_axi_awaddr          (m_axi_awaddr),
    .m_axi_awlen           (m_axi_awlen),
    .m_axi_awsize          (m_axi_awsize),
    .m_axi_awburst         (m_axi_awburst),
    .m_axi_wvalid          (m_axi_wvalid),
    .m_axi_wready          (m_axi_wready),
    .m_axi_wdata           (m_axi_wdata),
    .m_axi_wstrb           (m_axi_wstrb),
    .m_axi_wlast           (m_axi_wlast),
    .m_axi_bvalid          (m_axi_bvalid),
    .m_axi_bready          (m_axi_bready),
    .m_axi_bid             (m_axi_bid),
    .m_axi_bresp           (m_axi_bresp),
    .m_axi_arvalid         (m_axi_arvalid),
    .m_axi_arready         (m_axi_arready),
    .m_axi_arid            (m_axi_arid),
    .m_axi_araddr          (m_axi_araddr),
    .m_axi_arlen           (m_axi_arlen),
    .m_axi_arsize          (m_axi_arsize),
    .m_axi_arburst         (m_axi_arburst),
    .egress_credit_return  (egress_credit_return),
    .tracker_credit_return (tracker_credit_return),
    .ar_credit_return      (ar_credit_return),
    .ev_write              (ev_write),
    .ev_read               (ev_read),
    .ev_resp_error         (ev_resp_error),
    .ev_stray_b            (ev_stray_b),
    .tracker_count         (tracker_count),
    .unit_enable           (en_egress),
    .work                  (egress_work)
  );

  // ==========================================================================
  // Counters
  // ==========================================================================
  logic [3:0]  core_read_index;
  logic [31:0] core_read_data;

  rrwc_counters u_counters (
    .clk             (clk_core),
    .rst             (rst_core),
    .ev_store        (ev_store),
    .ev_load         (ev_load),
    .ev_merge        (ev_merge),
    .ev_write        (ev_write),
    .ev_read         (ev_read),
    .ev_held         (ev_held),
    .ev_drop         (ev_drop),
    .ev_violation    (ev_violation),
    .ev_resp_error   (ev_resp_error),
    .ev_stray_b      (ev_stray_b),
    .ev_stray_retire (ev_stray_retire),
    .tracker_count   (tracker_count),
    .held_count      (held_count),
    .open_count      (open_count),
    .cam_count       (cam_count),
    .read_index      (core_read_index),
    .read_data       (core_read_data)
  );

  // ==========================================================================
  // Control slave
  // ==========================================================================
  rrwc_ctrl u_ctrl (
    .clk             (clk_ctrl),
    .rst             (rst_ctrl),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .window_size     (window_size),
    .flush_timeout   (flush_timeout),
    .core_read_index (core_read_index),
    .core_read_data  (core_read_data)
  );

  // ==========================================================================
  // Unit clock checks
  // ==========================================================================
  // Each unit also checks, register group by register group, that nothing
  // under its gate loads a new value while the gate is closed.
  always_ff @(posedge clk_core) begin
    if (!rst_core) begin
      assert (!(op_valid && !op_stall && !en_window))
        else $error("operation taken while the window clock is off");
      assert (!((wr_valid || rd_valid) && !en_egress))
        else $error("egress entry while the egress clock is off");
      assert (!((tracker_credit_return || (m_axi_arvalid && m_axi_arready)) && !en_egress))
        else $error("egress event while the egress clock is off");
    end
  end

  // ==========================================================================
  // Scan
  // ==========================================================================
  // Chains are stitched in the flow
  assign scan_out = '0;

endmodule
