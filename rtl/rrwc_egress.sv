// ============================================================================
// rrwc_egress.sv    AXI4 write and read address egress
// ============================================================================

module rrwc_egress
  import rrwc_pkg::*;
(
  input  logic                clk,
  input  logic                clk_egress,
  input  logic                rst,

  input  logic                wr_valid,
  input  logic [LINE_W-1:0]   wr_line,
  input  logic [MASK_W-1:0]   wr_mask,
  input  logic [DATA_W-1:0]   wr_data,

  input  logic                rd_valid,
  input  logic [LINE_W-1:0]   rd_line,
  input  logic [ID_W-1:0]     rd_id,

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

  output logic                egress_credit_return,
  output logic                tracker_credit_return,
  output logic                ar_credit_return,

  output logic                ev_write,
  output logic                ev_read,
  output logic                ev_resp_error,
  output logic                ev_stray_b,

  output logic [7:0]          tracker_count,
  input  logic                unit_enable,
  output logic                work
);

  // The output register holds one line, so the queue holds the rest
  localparam int QUEUE_DEPTH = EGRESS_DEPTH - 1;
  localparam int POINTER_W   = $clog2(QUEUE_DEPTH);
  localparam int ENTRY_W     = LINE_W + MASK_W + DATA_W;

  // ==========================================================================
  // Write queue
  // ==========================================================================
  // A line is written into the entry at the write pointer in every case, and
  // the pointer only moves when the line stays in the queue. The write enable
  // therefore does not wait for awready or wready.
  logic [QUEUE_DEPTH-1:0][ENTRY_W-1:0] queue_q;
  logic [POINTER_W-1:0] write_pointer_q;
  logic [POINTER_W-1:0] read_pointer_q;
  logic [POINTER_W:0]   queue_count_q;
  logic                 queue_empty;
  logic                 queue_push;
  logic                 queue_pop;

  assign queue_empty = queue_count_q == '0;

  always_ff @(posedge clk_egress) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (wr_valid && write_pointer_q == POINTER_W'(entry)) begin
        queue_q[entry] <= {wr_line, wr_mask, wr_data};
      end
    end
  end

  always_ff @(posedge clk_egress) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      queue_count_q   <= '0;
    end else begin
      if (queue_push) begin
        write_pointer_q <= write_pointer_q == POINTER_W'(QUEUE_DEPTH - 1) ? '0 : write_pointer_q + 1'b1;
      end
      if (queue_pop) begin
        read_pointer_q <= read_pointer_q == POINTER_W'(QUEUE_DEPTH - 1) ? '0 : read_pointer_q + 1'b1;
      end
      if (queue_push != queue_pop) begin
        queue_count_q <= queue_push ? queue_count_q + 1'b1 : queue_count_q - 1'b1;
      end
    end
  end

  // ==========================================================================
  // AW and W output registers
  // ==========================================================================
  // AW and W of a line leave together, and each valid drops at its own
  // handshake. The next line loads once both are done, from the queue head,
  // or straight from the combiner when the queue is empty. awready and wready
  // reach only these enables and the valid flops.
  logic                awvalid_q;
  logic                wvalid_q;
  logic [1:0]          output_valid_next;
  logic [LINE_W-1:0]   aw_line_q;
  logic [MASK_W-1:0]   w_strb_q;
  logic [DATA_W-1:0]   w_data_q;
  logic                output_free;
  logic                load_output;
  logic                line_done;

  assign output_free = (!awvalid_q || m_axi_awready) && (!wvalid_q || m_axi_wready);
  assign line_done   = (awvalid_q || wvalid_q) && output_free;
  assign load_output = output_free && (!queue_empty || wr_valid);
  assign queue_pop   = output_free && !queue_empty;
  assign queue_push  = wr_valid && !(output_free && queue_empty);

  assign output_valid_next = load_output ? 2'b11
                                          : {awvalid_q && !m_axi_awready, wvalid_q && !m_axi_wready};

  always_ff @(posedge clk_egress) begin
    if (rst) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
    end else begin
      {awvalid_q, wvalid_q} <= output_valid_next;
    end
  end

  always_ff @(posedge clk_egress) begin
    if (load_output) begin
      {aw_line_q, w_strb_q, w_data_q} <= queue_empty ? {wr_line, wr_mask, wr_data} : queue_q[read_pointer_q];
    end
  end

  assign m_axi_awvalid = awvalid_q;
  assign m_axi_awid    = '0;
  assign m_axi_awaddr  = {aw_line_q, 6'b000000};
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'b110;
  assign m_axi_awburst = 2'b01;
  assign m_axi_wvalid  = wvalid_q;
  assign m_axi_wdata   = w_data_q;
  assign m_axi_wstrb   = w_strb_q;
  assign m_axi_wlast   = 1'b1;

  // ==========================================================================
  // Handshake events (free-running clock)
  // ==========================================================================
  // Handshakes are registered before they leave the unit, so an AXI4 ready
  // never reaches the scheduler's credits or the counters in its own cycle.
  logic write_event_q;
  logic read_event_q;
  logic line_done_q;
  logic ar_handshake;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_event_q <= 1'b0;
      read_event_q  <= 1'b0;
      line_done_q   <= 1'b0;
    end else begin
      write_event_q <= awvalid_q && m_axi_awready;
      read_event_q  <= ar_handshake;
      line_done_q   <= line_done;
    end
  end

  assign egress_credit_return = line_done_q;
  assign ar_credit_return     = read_event_q;
  assign ev_write             = write_event_q;
  assign ev_read              = read_event_q;

  // ==========================================================================
  // Write responses
  // ==========================================================================
  // B is registered at the port on the root clock, since it arrives while
  // the egress clock may be off for a stray response.
  logic            bready_q;
  logic            b_valid_q;
  logic [ID_W-1:0] b_id_q;
  logic [1:0]      b_resp_q;
  logic [7:0]      issued_q;
  logic            b_stray;
  logic            b_accept;

  always_ff @(posedge clk) begin
    if (rst) begin
      bready_q  <= 1'b0;
      b_valid_q <= 1'b0;
    end else begin
      bready_q  <= 1'b1;
      b_valid_q <= m_axi_bvalid && bready_q;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_bvalid && bready_q) begin
      b_id_q   <= m_axi_bid;
      b_resp_q <= m_axi_bresp;
    end
  end

  assign m_axi_bready = bready_q;
  assign b_stray      = b_valid_q && (b_id_q != '0 || issued_q == '0);
  assign b_accept     = b_valid_q && !b_stray;

  // AW handshakes still waiting for their B. The count takes the registered
  // handshake, which is still in time for a B in the cycle after the AW. It
  // runs on the free-running clock, so the handshake needs no egress edge,
  // and takes the reset as a mask so that it keeps its leaf gate.
  logic issued_change;

  assign issued_change = write_event_q != b_accept;

  always_ff @(posedge clk) begin
    if (rst || issued_change) begin
      issued_q <= (write_event_q ? issued_q + 8'd1 : issued_q - 8'd1) & ~{8{rst}};
    end
  end

  logic tracker_return_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_return_q <= 1'b0;
    end else begin
      tracker_return_q <= b_accept;
    end
  end

  assign tracker_credit_return = tracker_return_q;
  assign ev_stray_b            = b_stray;
  assign ev_resp_error         = b_accept && b_resp_q != 2'b00;

  // ==========================================================================
  // Write tracker
  // ==========================================================================
  logic [7:0]                tracker_count_next;
  logic [LINE_W-1:0]         probe_line;
  logic                      probe_busy;

  rrwc_tracker u_tracker (
    .clk         (clk),
    .clk_egress  (clk_egress),
    .rst         (rst),
    .push        (wr_valid),
    .push_line   (wr_line),
    .pop         (b_accept),
    .probe_line  (probe_line),
    .probe_busy  (probe_busy),
    .count       (tracker_count),
    .count_next  (tracker_count_next),
    .unit_enable (unit_enable)
  );

  // ==========================================================================
  // Read address queue
  // ==========================================================================
  logic [LINE_W-1:0] ar_line;
  logic              ar_work;

  rrwc_arq u_arq (
    .clk           (clk),
    .clk_egress    (clk_egress),
    .rst           (rst),
    .enqueue       (rd_valid),
    .enqueue_line  (rd_line),
    .enqueue_id    (rd_id),
    .enqueue_ahead (tracker_count_next),
    .tracker_pop   (b_accept),
    .probe_line    (probe_line),
    .probe_busy    (probe_busy),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arline  (ar_line),
    .handshake     (ar_handshake),
    .unit_enable   (unit_enable),
    .work          (ar_work)
  );

  assign m_axi_araddr  = {ar_line, 6'b000000};
  assign m_axi_arlen   = 8'd0;
  assign m_axi_arsize  = 3'b110;
  assign m_axi_arburst = 2'b01;

  // ==========================================================================
  // Unit clock request
  // ==========================================================================
  // Writes waiting for their B need no edge until the B arrives, which the
  // root clock's B register reports a cycle ahead of the tracker pop.
  assign work = wr_valid || rd_valid || !queue_empty || awvalid_q || wvalid_q
                || b_valid_q || tracker_return_q || ar_work;

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk_egress) begin
    if (!rst) begin
      assert (!(queue_push && !queue_pop && queue_count_q == (POINTER_W+1)'(QUEUE_DEPTH)))
        else $error("egress queue overrun");
      assert (issued_q <= tracker_count)
        else $error("more writes issued than tracked");
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !unit_enable) begin
      assert (!wr_valid && !queue_push && !queue_pop && !load_output)
        else $error("egress queue changes with the egress clock off");
      assert ({awvalid_q, wvalid_q} == output_valid_next)
        else $error("egress output valid changes with the egress clock off");
    end
  end

endmodule
