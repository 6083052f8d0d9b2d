// ============================================================================
// rrwc_arq.sv    Read address queue ordered behind writes
// ============================================================================

module rrwc_arq
  import rrwc_pkg::*;
(
  input  logic                    clk,
  input  logic                    clk_egress,
  input  logic                    rst,

  input  logic                    enqueue,
  input  logic [LINE_W-1:0]       enqueue_line,
  input  logic [ID_W-1:0]         enqueue_id,
  input  logic [7:0]              enqueue_ahead,

  input  logic                    tracker_pop,
  output logic [LINE_W-1:0]       probe_line,
  input  logic                    probe_busy,

  output logic                    m_axi_arvalid,
  input  logic                    m_axi_arready,
  output logic [ID_W-1:0]         m_axi_arid,
  output logic [LINE_W-1:0]       m_axi_arline,

  output logic                    handshake,
  input  logic                    unit_enable,
  output logic                    work
);

  localparam int POINTER_W = $clog2(AR_DEPTH);

  // ==========================================================================
  // Queue entries
  // ==========================================================================
  logic [LINE_W-1:0]    line_q  [AR_DEPTH];
  logic [ID_W-1:0]      id_q    [AR_DEPTH];
  logic [7:0]           ahead_q [AR_DEPTH];
  logic [POINTER_W-1:0] write_pointer_q;
  logic [POINTER_W-1:0] read_pointer_q;
  logic [POINTER_W:0]   count_q;
  logic                 issue;
  logic                 head_ready;

  always_ff @(posedge clk_egress) begin
    for (int entry = 0; entry < AR_DEPTH; entry++) begin
      if (enqueue && write_pointer_q == POINTER_W'(entry)) begin
        line_q[entry] <= enqueue_line;
        id_q[entry]   <= enqueue_id;
      end
    end
  end

  // Ahead counts every older write still in the tracker
  always_ff @(posedge clk_egress) begin
    for (int entry = 0; entry < AR_DEPTH; entry++) begin
      if (enqueue && write_pointer_q == POINTER_W'(entry)) begin
        ahead_q[entry] <= enqueue_ahead;
      end else if (tracker_pop && ahead_q[entry] != '0) begin
        ahead_q[entry] <= ahead_q[entry] - 8'd1;
      end
    end
  end

  always_ff @(posedge clk_egress) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (enqueue) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (issue) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      if (enqueue != issue) begin
        count_q <= enqueue ? count_q + 1'b1 : count_q - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Head ready flag
  // ==========================================================================
  // Only the head is compared with the tracker, and the result is registered
  // so that the issue decision starts from flops. The flag clears when the
  // head issues, and an entry that becomes the head of an empty queue is
  // first compared in the cycle after its enqueue. A new head therefore
  // issues no earlier than two cycles after the head before it. A set flag
  // holds until the issue, because every write pushed after the compare is
  // younger than the head.
  logic ready_q;
  logic ready_next;
  logic ready_load;

  // The head's line is kept in its own register, loaded with the next head
  // as the pointer moves, so the 128-entry compare starts from a flop and
  // not from the pointer mux.
  logic [LINE_W-1:0] probe_line_q;
  logic              probe_load;

  assign probe_load = issue || (enqueue && count_q == '0);

  always_ff @(posedge clk_egress) begin
    if (probe_load) begin
      probe_line_q <= count_q <= (POINTER_W+1)'(1) ? enqueue_line : line_q[read_pointer_q + 1'b1];
    end
  end

  assign probe_line = probe_line_q;
  assign ready_load = count_q != '0;

  always_comb begin
    if (count_q == '0 || issue) begin
      ready_next = 1'b0;
    end else begin
      ready_next = ready_q || !probe_busy || ahead_q[read_pointer_q] == '0;
    end
  end

  always_ff @(posedge clk_egress) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else if (ready_load) begin
      ready_q <= ready_next;
    end
  end

  // ==========================================================================
  // Issue
  // ==========================================================================
  logic                 arvalid_q;
  logic                 arvalid_next;
  logic [ID_W-1:0]      arid_q;
  logic [LINE_W-1:0]    arline_q;

  assign head_ready = count_q != '0 && ready_q;
  assign issue      = head_ready && (!arvalid_q || m_axi_arready);
  assign handshake  = arvalid_q && m_axi_arready;

  assign arvalid_next = issue || (arvalid_q && !m_axi_arready);

  always_ff @(posedge clk_egress) begin
    if (rst) begin
      arvalid_q <= 1'b0;
    end else begin
      arvalid_q <= arvalid_next;
    end
  end

  always_ff @(posedge clk_egress) begin
    if (issue) begin
      arid_q   <= id_q[read_pointer_q];
      arline_q <= line_q[read_pointer_q];
    end
  end

  assign m_axi_arvalid = arvalid_q;
  assign m_axi_arid    = arid_q;
  assign m_axi_arline  = arline_q;
  assign work          = count_q != '0 || arvalid_q;

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(enqueue && !issue && count_q == (POINTER_W+1)'(AR_DEPTH)))
        else $error("read address queue overrun");
      assert (count_q == '0 || probe_line_q == line_q[read_pointer_q])
        else $error("probe line differs from the head's line");
      if (!unit_enable) begin
        assert (!enqueue && !issue && !ready_load && arvalid_q == arvalid_next)
          else $error("read address queue changes with the egress clock off");
        for (int entry = 0; entry < AR_DEPTH; entry++) begin
          assert (!(tracker_pop && ahead_q[entry] != '0))
            else $error("ahead count falls with the egress clock off");
        end
      end
    end
  end

endmodule
