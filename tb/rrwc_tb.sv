// ============================================================================
// rrwc_tb.sv    Self-checking top-level testbench of rrwc
// ============================================================================

`timescale 1ns/1ps

module rrwc_tb;
  import rrwc_ref_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real TEST_PERIOD_NS = 10.0;

  logic   core_clk;
  logic   ctrl_clk;
  logic   test_clk;
  bit     test_clock_run;
  real    period_ns;
  real    core_high_ns;
  real    core_low_ns;
  longint cycle;
  longint ctrl_cycle;

  // ctrl_clk toggles on every core_clk rising edge, so its rising edges
  // line up with every second core_clk rising edge. In the test clock run
  // both bench clocks follow test_clk, which then clocks both trees.
  initial begin
    core_clk       = 1'b0;
    ctrl_clk       = 1'b0;
    period_ns      = 0.943;
    test_clock_run = $test$plusargs("test=test_clock");
    void'($value$plusargs("period_ns=%f", period_ns));
    if (test_clock_run)
      period_ns = TEST_PERIOD_NS;
    core_high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    core_low_ns  = period_ns - core_high_ns;
    forever begin
      #(core_low_ns);
      core_clk = 1'b1;
      ctrl_clk = test_clock_run ? 1'b1 : ~ctrl_clk;
      #(core_high_ns);
      core_clk = 1'b0;
      if (test_clock_run)
        ctrl_clk = 1'b0;
    end
  end

  initial begin
    test_clk = 1'b0;
    forever #(TEST_PERIOD_NS / 2.0) test_clk = ~test_clk;
  end

  initial begin
    cycle      = 0;
    ctrl_cycle = 0;
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  always @(posedge ctrl_clk)
    ctrl_cycle <= ctrl_cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         core_rst_n;
  logic         ctrl_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         lnk_valid;
  logic         lnk_ready;
  logic [511:0] lnk_data;
  logic         rr_valid;
  logic [5:0]   rr_id;

  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [5:0]   m_axi_awid;
  logic [47:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [5:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [5:0]   m_axi_arid;
  logic [47:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic core_clk_port;
  logic ctrl_clk_port;
  logic test_clk_port;

  assign core_clk_port = test_clock_run ? 1'b0 : core_clk;
  assign ctrl_clk_port = test_clock_run ? 1'b0 : ctrl_clk;
  assign test_clk_port = test_clock_run ? core_clk : test_clk;

  rrwc dut (
    .core_clk       (core_clk_port),
    .ctrl_clk       (ctrl_clk_port),
    .test_clk       (test_clk_port),
    .core_rst_n     (core_rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lnk_valid      (lnk_valid),
    .lnk_ready      (lnk_ready),
    .lnk_data       (lnk_data),
    .rr_valid       (rr_valid),
    .rr_id          (rr_id),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  assign test_mode = test_clock_run;
  assign scan_en   = 1'b0;
  assign scan_in   = '0;

  // ==========================================================================
  // Scoreboard and failure handling
  // ==========================================================================

  rrwc_model model;
  bit        trace;
  string     test_name;
  longint    watchdog_cycles;
  longint    run_start;
  bit        stopping;

  initial begin
    model           = new();
    trace           = $test$plusargs("trace");
    watchdog_cycles = 60000;
    stopping        = 1'b0;
  end

  function automatic void fail(string message);
    model.now = cycle;
    model.fail(message);
  endfunction

  task automatic stop_fail(string reason);
    if (stopping)
      return;
    stopping = 1'b1;
    $display("BENCH FAIL: test %s, %0d errors, %s", test_name, model.errors, reason);
    $error("rrwc_tb: test %s failed", test_name);
    $finish;
  endtask

  always @(posedge core_clk) begin
    if (model.errors >= 10)
      stop_fail("stopped after ten errors");
    if (cycle - run_start > watchdog_cycles) begin
      fail($sformatf("watchdog: no end after %0d cycles%s", watchdog_cycles, model.pending_report()));
      stop_fail("watchdog");
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  int     core_low_edges;
  int     core_high_edges;
  int     ctrl_low_edges;
  int     ctrl_high_edges;
  bit     initialized;
  longint last_core_reset_edge;

  initial begin
    core_rst_n           = 1'b0;
    ctrl_rst_n           = 1'b0;
    core_low_edges       = 0;
    core_high_edges      = 0;
    ctrl_low_edges       = 0;
    ctrl_high_edges      = 0;
    initialized          = 1'b0;
    last_core_reset_edge = 0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges       <= core_low_edges + 1;
      core_high_edges      <= 0;
      last_core_reset_edge <= cycle;
    end else begin
      core_high_edges <= core_high_edges + 1;
      if (core_high_edges >= 3)
        core_low_edges <= 0;
    end
  end

  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      ctrl_low_edges  <= ctrl_low_edges + 1;
      ctrl_high_edges <= 0;
    end else begin
      ctrl_high_edges <= ctrl_high_edges + 1;
      if (ctrl_high_edges >= 3)
        ctrl_low_edges <= 0;
    end
  end

  // The synchronized reset is active from the fourth edge after the port
  // falls until at least the second edge after it rises.
  function automatic bit core_in_reset();
    return (core_low_edges >= 4) && (!core_rst_n || core_high_edges < 2);
  endfunction

  function automatic bit ctrl_in_reset();
    return (ctrl_low_edges >= 4) && (!ctrl_rst_n || ctrl_high_edges < 2);
  endfunction

  function automatic bit near_core_reset();
    return !core_rst_n || (cycle - last_core_reset_edge <= 8);
  endfunction

  // ==========================================================================
  // Link driver
  // ==========================================================================

  lane_t        lane_queue[$];
  operation     lane_owner[$];
  operation     flit_ops[$];
  logic         link_valid_q;
  logic [511:0] link_data_q;
  int           link_gate;
  longint       flits_accepted;
  longint       headers_accepted;
  longint       measure_from;
  longint       measure_to;
  longint       measured_headers;
  longint       link_stall_edges;

  assign lnk_valid = link_valid_q & core_rst_n;
  assign lnk_data  = link_data_q;

  initial begin
    link_valid_q     = 1'b0;
    link_data_q      = '0;
    link_gate        = 1;
    flits_accepted   = 0;
    headers_accepted = 0;
    measure_from     = -1;
    measure_to       = -1;
    measured_headers = 0;
    link_stall_edges = 0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      link_valid_q <= 1'b0;
      flit_ops.delete();
    end else begin
      bit handshake;
      handshake = lnk_valid && lnk_ready;
      if (handshake) begin
        foreach (flit_ops[i]) begin
          if (trace)
            $display("TRACE %0d arrival %s", cycle, flit_ops[i].describe());
          model.on_arrival(flit_ops[i], cycle);
        end
        flits_accepted++;
        headers_accepted += flit_ops.size();
        if (cycle >= measure_from && cycle < measure_to)
          measured_headers += flit_ops.size();
        flit_ops.delete();
      end
      if (lnk_valid && !lnk_ready)
        link_stall_edges++;
      if (!link_valid_q || handshake) begin
        if (lane_queue.size() > 0 && (cycle % link_gate) == 0) begin
          logic [511:0] flit;
          for (int k = 0; k < 4; k++) begin
            if (lane_queue.size() > 0) begin
              operation owner;
              flit[128*k +: 128] = lane_queue.pop_front();
              owner              = lane_owner.pop_front();
              if (owner != null)
                flit_ops.push_back(owner);
            end else begin
              flit[128*k +: 128] = '0;
            end
          end
          link_data_q  <= flit;
          link_valid_q <= 1'b1;
        end else begin
          link_valid_q <= 1'b0;
        end
      end
    end
  end

  function automatic void push_op(operation op);
    for (int k = 0; k < op.lanes(); k++) begin
      lane_queue.push_back(op.lane(k));
      lane_owner.push_back(k == 0 ? op : null);
    end
    op.sent = 1'b1;
  endfunction

  function automatic void push_reserved();
    lane_t lane;
    lane      = {$urandom, $urandom, $urandom, $urandom};
    lane[1:0] = OP_RESERVED;
    lane_queue.push_back(lane);
    lane_owner.push_back(null);
  endfunction

  function automatic void push_nop();
    lane_queue.push_back('0);
    lane_owner.push_back(null);
  endfunction

  function automatic bit link_idle();
    return lane_queue.size() == 0 && flit_ops.size() == 0 && !link_valid_q;
  endfunction

  // ==========================================================================
  // Read retire driver
  // ==========================================================================

  int       retire_min;
  int       retire_max;
  int       retire_arid[$];
  longint   retire_due[$];
  operation retire_op[$];
  int       stray_retires[$];
  operation retire_forced;
  longint   retire_forced_edge;
  logic     rr_valid_q;
  logic [5:0] rr_id_q;

  assign rr_valid = rr_valid_q & core_rst_n;
  assign rr_id    = rr_id_q;

  initial begin
    retire_min    = 5;
    retire_max    = 40;
    retire_forced = null;
    rr_valid_q    = 1'b0;
    rr_id_q    = '0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      rr_valid_q <= 1'b0;
      retire_arid.delete();
      retire_due.delete();
      retire_op.delete();
      stray_retires.delete();
    end else begin
      if (rr_valid && trace)
        $display("TRACE %0d retire %0d", cycle, rr_id);
      if (rr_valid)
        model.on_retire(int'(rr_id), cycle);
      rr_valid_q <= 1'b0;
      if (stray_retires.size() > 0) begin
        rr_valid_q <= 1'b1;
        rr_id_q    <= 6'(stray_retires.pop_front());
      end else if (retire_forced != null && cycle + 1 >= retire_forced_edge) begin
        // the block samples rr_valid at retire_forced_edge
        bit found;
        found = 1'b0;
        if (cycle + 1 > retire_forced_edge)
          fail($sformatf("retire of the %s due at edge %0d came late", retire_forced.describe(),
                         retire_forced_edge));
        foreach (retire_op[i]) begin
          if (retire_op[i] == retire_forced) begin
            rr_valid_q <= 1'b1;
            rr_id_q    <= 6'(retire_arid[i]);
            retire_arid.delete(i);
            retire_due.delete(i);
            retire_op.delete(i);
            found = 1'b1;
            break;
          end
        end
        if (!found)
          fail($sformatf("retire due at edge %0d for the %s, which has no AR yet", retire_forced_edge,
                         retire_forced.describe()));
        retire_forced = null;
      end else if (core_high_edges >= 6) begin
        foreach (retire_arid[i]) begin
          if (!retire_op[i].retire_hold && retire_due[i] <= cycle) begin
            rr_valid_q <= 1'b1;
            rr_id_q    <= 6'(retire_arid[i]);
            retire_arid.delete(i);
            retire_due.delete(i);
            retire_op.delete(i);
            break;
          end
        end
      end
    end
  end

  // ==========================================================================
  // AXI4 slave: memory, in-order B responses and read addresses
  // ==========================================================================

  int        aw_ready_percent;
  int        w_ready_percent;
  int        ar_ready_percent;
  int        b_gap_percent;
  int        b_latency_min;
  int        b_latency_max;
  int        b_error_percent;
  bit        aw_hold_low;
  bit        w_hold_low;
  bit        ar_hold_low;
  bit        b_hold;

  line_t     aw_lines[$];
  longint    aw_edges[$];
  payload_t  w_data[$];
  mask_t     w_strobes[$];
  int        b_index_queue[$];
  longint    b_due_queue[$];
  logic [1:0] b_resp_queue[$];
  int        write_index;
  longint    last_b_due;
  int        aw_outstanding;
  int        max_aw_outstanding;
  int        stray_b_requests;
  logic [5:0] stray_b_id;

  logic      awready_q;
  logic      wready_q;
  logic      arready_q;
  logic      b_valid_q;
  logic [5:0] b_id_q;
  logic [1:0] b_resp_q;
  bit        b_is_stray;
  int        b_current;

  bit        aw_active;
  bit        w_active;
  bit        ar_active;
  longint    aw_start;
  longint    w_start;
  longint    ar_start;
  longint    aw_first_edge [line_t];
  int        line_writes [line_t];
  longint    ar_first_edge [line_t];
  longint    b_handshake_edges[$];
  longint    total_writes;
  longint    total_reads;

  // previous samples for the handshake rules
  logic         prev_awvalid, prev_awready, prev_wvalid, prev_wready, prev_arvalid, prev_arready;
  logic [47:0]  prev_awaddr, prev_araddr;
  logic [5:0]   prev_arid;
  logic [511:0] prev_wdata;
  logic [63:0]  prev_wstrb;

  assign m_axi_awready = awready_q & core_rst_n;
  assign m_axi_wready  = wready_q & core_rst_n;
  assign m_axi_arready = arready_q & core_rst_n;
  assign m_axi_bvalid  = b_valid_q & core_rst_n;
  assign m_axi_bid     = b_id_q;
  assign m_axi_bresp   = b_resp_q;

  initial begin
    aw_ready_percent   = 100;
    w_ready_percent    = 100;
    ar_ready_percent   = 100;
    b_gap_percent      = 0;
    b_latency_min      = 20;
    b_latency_max      = 150;
    b_error_percent    = 0;
    aw_hold_low        = 1'b0;
    w_hold_low         = 1'b0;
    ar_hold_low        = 1'b0;
    b_hold             = 1'b0;
    write_index        = 0;
    last_b_due         = 0;
    aw_outstanding     = 0;
    max_aw_outstanding = 0;
    stray_b_requests   = 0;
    stray_b_id         = '0;
    awready_q          = 1'b0;
    wready_q           = 1'b0;
    arready_q          = 1'b0;
    b_valid_q          = 1'b0;
    b_id_q             = '0;
    b_resp_q           = '0;
    b_is_stray         = 1'b0;
    b_current          = 0;
    aw_active          = 1'b0;
    w_active           = 1'b0;
    ar_active          = 1'b0;
    aw_start           = 0;
    w_start            = 0;
    ar_start           = 0;
    total_writes       = 0;
    total_reads        = 0;
    prev_awvalid       = 1'b0;
    prev_awready       = 1'b0;
    prev_wvalid        = 1'b0;
    prev_wready        = 1'b0;
    prev_arvalid       = 1'b0;
    prev_arready       = 1'b0;
  end

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic bit slave_idle();
    return aw_lines.size() == 0 && w_data.size() == 0 && b_index_queue.size() == 0 &&
           !b_valid_q && aw_outstanding == 0;
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      awready_q      <= 1'b0;
      wready_q       <= 1'b0;
      arready_q      <= 1'b0;
      b_valid_q      <= 1'b0;
      aw_lines.delete();
      aw_edges.delete();
      w_data.delete();
      w_strobes.delete();
      b_index_queue.delete();
      b_due_queue.delete();
      b_resp_queue.delete();
      write_index    = 0;
      last_b_due     = 0;
      aw_outstanding = 0;
      aw_active      = 1'b0;
      w_active       = 1'b0;
      ar_active      = 1'b0;
      prev_awvalid   = 1'b0;
      prev_wvalid    = 1'b0;
      prev_arvalid   = 1'b0;
    end else begin
      bit new_aw;
      bit new_w;
      bit b_done;

      // fields that never change
      if (initialized) begin
        if (m_axi_awid != 6'd0 || m_axi_awlen != 8'd0 || m_axi_awsize != 3'b110 ||
            m_axi_awburst != 2'b01)
          fail($sformatf("AW constant fields wrong: id %0d len %0d size %0d burst %0d",
                         m_axi_awid, m_axi_awlen, m_axi_awsize, m_axi_awburst));
        if (m_axi_wlast !== 1'b1)
          fail("WLAST is not 1");
        if (m_axi_arlen != 8'd0 || m_axi_arsize != 3'b110 || m_axi_arburst != 2'b01)
          fail($sformatf("AR constant fields wrong: len %0d size %0d burst %0d",
                         m_axi_arlen, m_axi_arsize, m_axi_arburst));
        if (m_axi_awvalid && m_axi_awaddr[5:0] != 6'd0)
          fail($sformatf("AWADDR %h is not line aligned", m_axi_awaddr));
        if (m_axi_arvalid && m_axi_araddr[5:0] != 6'd0)
          fail($sformatf("ARADDR %h is not line aligned", m_axi_araddr));
      end

      // valid held until ready, payload stable
      if (!near_core_reset()) begin
        if (prev_awvalid && !prev_awready && (!m_axi_awvalid || m_axi_awaddr != prev_awaddr))
          fail("AW withdrawn or changed before its handshake");
        if (prev_wvalid && !prev_wready &&
            (!m_axi_wvalid || m_axi_wdata != prev_wdata || m_axi_wstrb != prev_wstrb))
          fail("W withdrawn or changed before its handshake");
        if (prev_arvalid && !prev_arready &&
            (!m_axi_arvalid || m_axi_araddr != prev_araddr || m_axi_arid != prev_arid))
          fail("AR withdrawn or changed before its handshake");
      end

      // AW and W of one line are presented in the same cycle
      new_aw = m_axi_awvalid && !aw_active;
      new_w  = m_axi_wvalid && !w_active;
      if (new_aw != new_w && !near_core_reset())
        fail($sformatf("AW and W not presented together (new AW %0d, new W %0d)", new_aw, new_w));
      if (new_aw) begin
        aw_active = 1'b1;
        aw_start  = cycle;
        if (!aw_first_edge.exists(m_axi_awaddr[47:6]))
          aw_first_edge[m_axi_awaddr[47:6]] = cycle;
      end
      if (new_w) begin
        w_active = 1'b1;
        w_start  = cycle;
      end
      if (m_axi_arvalid && !ar_active) begin
        ar_active = 1'b1;
        ar_start  = cycle;
        if (!ar_first_edge.exists(m_axi_araddr[47:6]))
          ar_first_edge[m_axi_araddr[47:6]] = cycle;
      end

      // B handshake
      b_done = m_axi_bvalid && m_axi_bready;
      if (b_done) begin
        if (b_is_stray) begin
          model.on_stray_b(cycle);
        end else begin
          model.on_b(b_current, b_resp_q, cycle);
          if (trace)
            $display("TRACE %0d B %0d", cycle, b_current);
          aw_outstanding--;
          b_handshake_edges.push_back(cycle);
        end
      end

      // AW and W handshakes, paired in order
      if (m_axi_awvalid && m_axi_awready) begin
        aw_lines.push_back(m_axi_awaddr[47:6]);
        aw_edges.push_back(aw_start);
        model.on_aw(cycle);
        aw_outstanding++;
        total_writes++;
        if (aw_outstanding > max_aw_outstanding)
          max_aw_outstanding = aw_outstanding;
        if (aw_outstanding > TRACKER_ENTRIES)
          fail($sformatf("%0d writes outstanding, more than the tracker holds", aw_outstanding));
        aw_active = 1'b0;
      end
      if (m_axi_wvalid && m_axi_wready) begin
        w_data.push_back(m_axi_wdata);
        w_strobes.push_back(m_axi_wstrb);
        w_active = 1'b0;
      end
      while (aw_lines.size() > 0 && w_data.size() > 0) begin
        line_t    line;
        payload_t data;
        mask_t    strobe;
        longint   due;
        longint   presented;
        line      = aw_lines.pop_front();
        presented = aw_edges.pop_front();
        data   = w_data.pop_front();
        strobe = w_strobes.pop_front();
        if (trace)
          $display("TRACE %0d write %0d line %h strobe %h", cycle, write_index, line, strobe);
        model.on_write(write_index, line, strobe, data, presented, cycle);
        if (line_writes.exists(line))
          line_writes[line]++;
        else
          line_writes[line] = 1;
        due = cycle + $urandom_range(b_latency_min, b_latency_max);
        if (due <= last_b_due)
          due = last_b_due + 1;
        last_b_due = due;
        b_index_queue.push_back(write_index);
        b_due_queue.push_back(due);
        b_resp_queue.push_back(chance(b_error_percent) ? RESP_SLVERR : RESP_OKAY);
        write_index++;
      end

      // AR handshake
      if (m_axi_arvalid && m_axi_arready) begin
        operation load;
        total_reads++;
        load = model.on_ar(int'(m_axi_arid), m_axi_araddr[47:6], ar_start, cycle);
        if (trace)
          $display("TRACE %0d AR %0d line %h", cycle, m_axi_arid, m_axi_araddr[47:6]);
        if (load != null) begin
          retire_arid.push_back(int'(m_axi_arid));
          retire_due.push_back(cycle + $urandom_range(retire_min, retire_max));
          retire_op.push_back(load);
        end
        ar_active = 1'b0;
      end

      // present the next B
      if (!b_valid_q || b_done) begin
        b_valid_q <= 1'b0;
        if (stray_b_requests > 0) begin
          stray_b_requests--;
          b_valid_q  <= 1'b1;
          b_id_q     <= stray_b_id;
          b_resp_q   <= RESP_OKAY;
          b_is_stray = 1'b1;
        end else if (b_index_queue.size() > 0 && b_due_queue[0] <= cycle && !b_hold &&
                     !chance(b_gap_percent)) begin
          b_valid_q  <= 1'b1;
          b_id_q     <= 6'd0;
          b_resp_q   <= b_resp_queue.pop_front();
          b_current  = b_index_queue.pop_front();
          void'(b_due_queue.pop_front());
          b_is_stray = 1'b0;
        end
      end

      awready_q <= !aw_hold_low && chance(aw_ready_percent);
      wready_q  <= !w_hold_low && chance(w_ready_percent);
      arready_q <= !ar_hold_low && chance(ar_ready_percent);

      prev_awvalid = m_axi_awvalid;
      prev_awready = m_axi_awready;
      prev_awaddr  = m_axi_awaddr;
      prev_wvalid  = m_axi_wvalid;
      prev_wready  = m_axi_wready;
      prev_wdata   = m_axi_wdata;
      prev_wstrb   = m_axi_wstrb;
      prev_arvalid = m_axi_arvalid;
      prev_arready = m_axi_arready;
      prev_araddr  = m_axi_araddr;
      prev_arid    = m_axi_arid;
    end
  end

  // Ports are quiet while the synchronized core reset is active
  always @(posedge core_clk) begin
    if (core_in_reset() &&
        (lnk_ready || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready))
      fail($sformatf("core port active in reset: lnk_ready %0d awvalid %0d wvalid %0d arvalid %0d bready %0d",
                     lnk_ready, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready));
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  logic        lite_awvalid_q;
  logic [11:0] lite_awaddr_q;
  logic        lite_wvalid_q;
  logic [31:0] lite_wdata_q;
  logic [3:0]  lite_wstrb_q;
  logic        lite_bready_q;
  logic        lite_arvalid_q;
  logic [11:0] lite_araddr_q;
  logic        lite_rready_q;

  assign s_axil_awvalid = lite_awvalid_q & ctrl_rst_n;
  assign s_axil_awaddr  = lite_awaddr_q;
  assign s_axil_wvalid  = lite_wvalid_q & ctrl_rst_n;
  assign s_axil_wdata   = lite_wdata_q;
  assign s_axil_wstrb   = lite_wstrb_q;
  assign s_axil_bready  = lite_bready_q & ctrl_rst_n;
  assign s_axil_arvalid = lite_arvalid_q & ctrl_rst_n;
  assign s_axil_araddr  = lite_araddr_q;
  assign s_axil_rready  = lite_rready_q & ctrl_rst_n;

  localparam int LITE_BOUND = 32;

  // requests from the test tasks, served on control clock edges
  bit          write_request;
  logic [11:0] write_address;
  logic [31:0] write_value;
  logic [3:0]  write_strobe;
  int          write_lag;
  bit          write_finished;
  bit          write_completed;
  logic [1:0]  write_response;
  int          write_state;
  int          write_wait;
  int          write_delay;

  bit          read_request;
  logic [11:0] read_address;
  bit          read_finished;
  bit          read_completed;
  logic [1:0]  read_response;
  logic [31:0] read_value;
  int          read_state;
  int          read_wait;
  int          read_delay;

  localparam int LITE_IDLE     = 0;
  localparam int LITE_REQUEST  = 1;
  localparam int LITE_RESPONSE = 2;

  initial begin
    lite_awvalid_q  = 1'b0;
    lite_awaddr_q   = '0;
    lite_wvalid_q   = 1'b0;
    lite_wdata_q    = '0;
    lite_wstrb_q    = '0;
    lite_bready_q   = 1'b0;
    lite_arvalid_q  = 1'b0;
    lite_araddr_q   = '0;
    lite_rready_q   = 1'b0;
    write_request   = 1'b0;
    write_finished  = 1'b0;
    write_state     = LITE_IDLE;
    read_request    = 1'b0;
    read_finished   = 1'b0;
    read_state      = LITE_IDLE;
  end

  // A control reset drops the transaction in flight, as it does in the
  // master that shares the reset.
  always @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      lite_awvalid_q <= 1'b0;
      lite_wvalid_q  <= 1'b0;
      lite_bready_q  <= 1'b0;
      lite_arvalid_q <= 1'b0;
      lite_rready_q  <= 1'b0;
      if (write_state != LITE_IDLE || write_request) begin
        write_request   = 1'b0;
        write_completed = 1'b0;
        write_finished  = 1'b1;
      end
      if (read_state != LITE_IDLE || read_request) begin
        read_request   = 1'b0;
        read_completed = 1'b0;
        read_finished  = 1'b1;
      end
      write_state = LITE_IDLE;
      read_state  = LITE_IDLE;
    end else begin

      // write
      case (write_state)
        LITE_IDLE:
          if (write_request) begin
            write_request = 1'b0;
            lite_awvalid_q <= 1'b1;
            lite_awaddr_q  <= write_address;
            lite_wdata_q   <= write_value;
            lite_wstrb_q   <= write_strobe;
            lite_wvalid_q  <= (write_lag == 0);
            write_wait  = 0;
            write_state = LITE_REQUEST;
          end
        LITE_REQUEST: begin
          bit address_open;
          bit data_open;
          address_open = lite_awvalid_q;
          data_open    = lite_wvalid_q || (write_wait < write_lag);
          if (s_axil_awvalid && s_axil_awready) begin
            address_open = 1'b0;
            lite_awvalid_q <= 1'b0;
          end
          if (s_axil_wvalid && s_axil_wready) begin
            data_open = 1'b0;
            lite_wvalid_q <= 1'b0;
          end
          write_wait++;
          if (write_lag > 0 && write_wait == write_lag)
            lite_wvalid_q <= 1'b1;
          if (!address_open && !data_open) begin
            write_delay = $urandom_range(0, 2);
            write_wait  = 0;
            write_state = LITE_RESPONSE;
            lite_bready_q <= (write_delay == 0);
          end else if (write_wait > LITE_BOUND + write_lag) begin
            fail($sformatf("AXI4-Lite write to %h not accepted in %0d cycles", write_address, write_wait));
            lite_awvalid_q <= 1'b0;
            lite_wvalid_q  <= 1'b0;
            write_completed = 1'b0;
            write_finished  = 1'b1;
            write_state     = LITE_IDLE;
          end
        end
        default: begin
          if (s_axil_bvalid && s_axil_bready) begin
            lite_bready_q <= 1'b0;
            write_response  = s_axil_bresp;
            write_completed = 1'b1;
            write_finished  = 1'b1;
            write_state     = LITE_IDLE;
          end else begin
            write_wait++;
            if (write_wait >= write_delay)
              lite_bready_q <= 1'b1;
            if (write_wait > LITE_BOUND) begin
              fail($sformatf("AXI4-Lite write to %h got no response", write_address));
              lite_bready_q <= 1'b0;
              write_completed = 1'b0;
              write_finished  = 1'b1;
              write_state     = LITE_IDLE;
            end
          end
        end
      endcase

      // read
      case (read_state)
        LITE_IDLE:
          if (read_request) begin
            read_request = 1'b0;
            lite_arvalid_q <= 1'b1;
            lite_araddr_q  <= read_address;
            read_wait  = 0;
            read_state = LITE_REQUEST;
          end
        LITE_REQUEST: begin
          if (s_axil_arvalid && s_axil_arready) begin
            lite_arvalid_q <= 1'b0;
            read_delay = $urandom_range(0, 2);
            read_wait  = 0;
            read_state = LITE_RESPONSE;
            lite_rready_q <= (read_delay == 0);
          end else begin
            read_wait++;
            if (read_wait > LITE_BOUND) begin
              fail($sformatf("AXI4-Lite read of %h not accepted", read_address));
              lite_arvalid_q <= 1'b0;
              read_completed = 1'b0;
              read_finished  = 1'b1;
              read_state     = LITE_IDLE;
            end
          end
        end
        default: begin
          if (s_axil_rvalid && s_axil_rready) begin
            lite_rready_q <= 1'b0;
            read_value     = s_axil_rdata;
            read_response  = s_axil_rresp;
            read_completed = 1'b1;
            read_finished  = 1'b1;
            read_state     = LITE_IDLE;
          end else begin
            read_wait++;
            if (read_wait >= read_delay)
              lite_rready_q <= 1'b1;
            if (read_wait > LITE_BOUND) begin
              fail($sformatf("AXI4-Lite read of %h got no data", read_address));
              lite_rready_q <= 1'b0;
              read_completed = 1'b0;
              read_finished  = 1'b1;
              read_state     = LITE_IDLE;
            end
          end
        end
      endcase
    end
  end

  task automatic lite_write(input logic [11:0] address, input logic [31:0] value,
                            input logic [3:0] strobe, output logic [1:0] response,
                            output bit completed, input int data_lag = 0);
    write_address  = address;
    write_value    = value;
    write_strobe   = strobe;
    write_lag      = data_lag;
    write_finished = 1'b0;
    write_request  = ctrl_rst_n;
    if (!ctrl_rst_n)
      write_finished = 1'b1;
    while (!write_finished)
      @(negedge ctrl_clk);
    completed = write_completed;
    response  = write_completed ? write_response : 2'b11;
  endtask

  task automatic lite_read(input logic [11:0] address, output logic [31:0] value,
                           output logic [1:0] response, output bit completed);
    read_address  = address;
    read_finished = 1'b0;
    read_request  = ctrl_rst_n;
    if (!ctrl_rst_n)
      read_finished = 1'b1;
    while (!read_finished)
      @(negedge ctrl_clk);
    completed = read_completed;
    response  = read_completed ? read_response : 2'b11;
    value     = read_completed ? read_value : 32'hxxxx_xxxx;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    bit         completed;
    lite_read(address, value, response, completed);
    if (!completed)
      fail($sformatf("read of %h did not complete", address));
    else if (response != RESP_OKAY)
      fail($sformatf("read of %h answered %0d", address, response));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected,
                                 input logic [1:0] expected_response = RESP_OKAY);
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    lite_read(address, value, response, completed);
    if (!completed)
      fail($sformatf("read of %h did not complete", address));
    else if (response != expected_response || value !== expected)
      fail($sformatf("read of %h gave %h (resp %0d), expected %h (resp %0d)",
                     address, value, response, expected, expected_response));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value,
                                input logic [3:0] strobe = 4'hF,
                                input logic [1:0] expected_response = RESP_OKAY,
                                input int data_lag = 0);
    logic [1:0] response;
    bit         completed;
    lite_write(address, value, strobe, response, completed, data_lag);
    if (!completed)
      fail($sformatf("write of %h to %h did not complete", value, address));
    else if (response != expected_response)
      fail($sformatf("write of %h to %h answered %0d, expected %0d",
                     value, address, response, expected_response));
  endtask

  // AXI4-Lite rules, checked on every control clock edge
  int          lite_writes_accepted;
  int          lite_writes_answered;
  int          lite_reads_accepted;
  int          lite_reads_answered;
  longint      lite_ar_handshake_edge;
  logic        lite_prev_bvalid, lite_prev_bready, lite_prev_rvalid, lite_prev_rready;
  logic [1:0]  lite_prev_bresp, lite_prev_rresp;
  logic [31:0] lite_prev_rdata;

  initial begin
    lite_writes_accepted = 0;
    lite_writes_answered = 0;
    lite_reads_accepted  = 0;
    lite_reads_answered  = 0;
    lite_ar_handshake_edge = 0;
    lite_prev_bvalid     = 1'b0;
    lite_prev_bready     = 1'b0;
    lite_prev_rvalid     = 1'b0;
    lite_prev_rready     = 1'b0;
  end

  always @(posedge ctrl_clk) begin
    if (ctrl_in_reset() &&
        (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid))
      fail("AXI4-Lite port active in control reset");
    if (!ctrl_rst_n) begin
      lite_writes_accepted = 0;
      lite_writes_answered = 0;
      lite_reads_accepted  = 0;
      lite_reads_answered  = 0;
      lite_prev_bvalid     = 1'b0;
      lite_prev_rvalid     = 1'b0;
    end else if (initialized) begin
      if ((s_axil_awvalid && s_axil_awready) != (s_axil_wvalid && s_axil_wready))
        fail("AXI4-Lite AW and W not accepted together");
      if (s_axil_bvalid && lite_writes_answered >= lite_writes_accepted)
        fail("AXI4-Lite B without a write");
      if (s_axil_rvalid && lite_reads_answered >= lite_reads_accepted)
        fail("AXI4-Lite R without a read");
      if (lite_prev_bvalid && !lite_prev_bready && (!s_axil_bvalid || s_axil_bresp != lite_prev_bresp))
        fail("AXI4-Lite B withdrawn or changed before its handshake");
      if (lite_prev_rvalid && !lite_prev_rready &&
          (!s_axil_rvalid || s_axil_rdata != lite_prev_rdata || s_axil_rresp != lite_prev_rresp))
        fail("AXI4-Lite R withdrawn or changed before its handshake");
      if (s_axil_awvalid && s_axil_awready)
        lite_writes_accepted++;
      if (s_axil_bvalid && s_axil_bready)
        lite_writes_answered++;
      if (s_axil_arvalid && s_axil_arready) begin
        lite_reads_accepted++;
        lite_ar_handshake_edge = ctrl_cycle;
      end
      if (s_axil_rvalid && s_axil_rready)
        lite_reads_answered++;
      lite_prev_bvalid = s_axil_bvalid;
      lite_prev_bready = s_axil_bready;
      lite_prev_bresp  = s_axil_bresp;
      lite_prev_rvalid = s_axil_rvalid;
      lite_prev_rready = s_axil_rready;
      lite_prev_rdata  = s_axil_rdata;
      lite_prev_rresp  = s_axil_rresp;
    end
  end

  // ==========================================================================
  // Common steps
  // ==========================================================================

  int       window_value;
  int       flush_timeout_value;
  bit       traffic_on;
  bit       polling_on;
  bit       writing_on;
  operation first_access;
  spray_generator spray;
  int     spray_private_lines;
  int     spray_shared_lines;
  int     spray_load_percent;
  int     spray_partial_percent;
  int     spray_shared_percent;
  int     spray_same_line_percent;
  int     spray_skip_percent;
  int     line_tag;

  initial begin
    window_value        = 16;
    flush_timeout_value = 16;
    traffic_on          = 1'b0;
    line_tag            = 0;
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ctrl_cycles(int count);
    repeat (count) @(posedge ctrl_clk);
  endtask

  function automatic line_t fresh_line(int source, int kind = 2);
    line_t line;
    line        = {$urandom, $urandom};
    line[41:37] = source[4:0];
    line[36:33] = model.epoch[3:0];
    line[32:30] = kind[2:0];
    return line;
  endfunction

  function automatic mask_t random_partial_mask();
    mask_t mask;
    mask = {$urandom, $urandom};
    if (mask == '1)
      mask[0] = 1'b0;
    if (mask == '0)
      mask[1] = 1'b1;
    return mask;
  endfunction

  task automatic wait_arrived(operation op, int bound, string what);
    longint start;
    start = cycle;
    while (!op.arrived) begin
      @(posedge core_clk);
      if (cycle - start > bound) begin
        fail($sformatf("%s: %s not accepted by the link within %0d cycles", what, op.describe(), bound));
        return;
      end
    end
  endtask

  task automatic wait_issued(operation op, int bound, string what);
    longint start;
    start = cycle;
    while (!op.issued) begin
      @(posedge core_clk);
      if (cycle - start > bound) begin
        fail($sformatf("%s: %s gave no AR within %0d cycles", what, op.describe(), bound));
        return;
      end
    end
  endtask

  task automatic wait_written(operation op, int bound, string what);
    longint start;
    start = cycle;
    while (!model.settled(op)) begin
      @(posedge core_clk);
      if (cycle - start > bound) begin
        fail($sformatf("%s: %s not written within %0d cycles", what, op.describe(), bound));
        return;
      end
    end
  endtask

  // Everything sent is written, read and retired, and all B responses are back.
  task automatic quiesce(int bound, string what);
    longint start;
    start = cycle;
    forever begin
      wait_cycles(8);
      if (link_idle() && slave_idle() && retire_arid.size() == 0 && model.outstanding() == 0)
        break;
      if (cycle - start > bound) begin
        fail($sformatf("%s: block did not drain within %0d cycles (%0d operations open)%s",
                       what, bound, model.outstanding(), model.pending_report()));
        return;
      end
    end
    wait_cycles(24);
    check_idle_status(what);
  endtask

  task automatic set_window(int value);
    if (value < window_value)
      model.window_min = value;
    else
      model.window_max = value;
    write_register(REG_WINDOW, value);
    wait_cycles(4);
    model.window_min = value;
    model.window_max = value;
    window_value     = value;
  endtask

  task automatic set_flush_timeout(int value);
    write_register(REG_FLUSH_TIMEOUT, value);
    wait_cycles(4);
    flush_timeout_value = value;
  endtask

  task automatic read_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
  endtask

  task automatic check_counters(string what);
    for (int i = 0; i < COUNTERS; i++) begin
      logic [31:0] value;
      longint      low;
      longint      high;
      read_register(counter_offset(i), value);
      model.expected_counter(i, low, high);
      if (longint'(value) < low || longint'(value) > high) begin
        if (low == high)
          fail($sformatf("%s: counter %s reads %0d, expected %0d", what, counter_name(i), value, low));
        else
          fail($sformatf("%s: counter %s reads %0d, expected %0d to %0d",
                         what, counter_name(i), value, low, high));
      end
    end
  endtask

  task automatic check_idle_status(string what);
    logic [31:0] status;
    read_status(status);
    if (status != 32'd0)
      fail($sformatf("%s: STATUS reads %h when idle", what, status));
  endtask

  // Operations of one source created in order and not yet sent go last, so
  // that every source ends with its sequence complete.
  task automatic drain_spray();
    if (spray == null)
      return;
    while (spray.unsent_count() > 0) begin
      while (lane_queue.size() > 40)
        @(posedge core_clk);
      push_op(spray.next_unsent());
    end
  endtask

  function automatic void new_spray();
    spray                   = new(model, spray_private_lines, spray_shared_lines, line_tag++);
    spray.load_percent      = spray_load_percent;
    spray.partial_percent   = spray_partial_percent;
    spray.shared_percent    = spray_shared_percent;
    spray.same_line_percent = spray_same_line_percent;
    spray.skip_percent      = spray_skip_percent;
  endfunction

  // Keep the link queue topped up from the spray generator until until_edge.
  task automatic run_spray(longint until_edge, int lanes_ahead = 40);
    while (traffic_on && cycle < until_edge) begin
      @(posedge core_clk);
      if (!core_rst_n || !traffic_on)
        continue;
      while (lane_queue.size() < lanes_ahead)
        push_op(spray.next());
    end
  endtask

  // Asserted and released at a random point of the clock's low phase, so the
  // reset lasts exactly low_cycles periods.
  task automatic pulse_core_reset(int low_cycles);
    real offset;
    offset = core_low_ns * (0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0);
    @(negedge core_clk);
    #(offset);
    core_rst_n = 1'b0;
    on_core_reset();
    repeat (low_cycles) @(negedge core_clk);
    #(offset);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ctrl_reset(int low_ctrl_cycles);
    real offset;
    int  old_window;
    offset = core_low_ns * (0.05 + 0.9 * real'($urandom_range(1000)) / 1000.0);
    old_window = window_value;
    @(negedge core_clk);
    #(offset);
    ctrl_rst_n = 1'b0;
    model.window_min = (old_window < 16) ? old_window : 16;
    model.window_max = 16;
    repeat (2 * low_ctrl_cycles) @(negedge core_clk);
    #(offset);
    ctrl_rst_n = 1'b1;
    window_value        = 16;
    flush_timeout_value = 16;
    wait_cycles(8);
    model.window_min = 16;
    model.window_max = 16;
  endtask

  // The link layer, the fabric port and the retire source share the core
  // reset, so each restarts: sequences from 0, nothing outstanding.
  function automatic void on_core_reset();
    model.core_reset();
    lane_queue.delete();
    lane_owner.delete();
    if (spray != null)
      new_spray();
  endfunction

  task automatic power_up_reset();
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    wait_cycles(10);
    #(core_low_ns / 2.0);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    wait_cycles(8);
    initialized = 1'b1;
    run_start   = cycle;
  endtask

  task automatic finish_run();
    quiesce(6000, "end of run");
    model.final_check(cycle);
    check_counters("end of run");
    check_idle_status("end of run");
    $display("FIGURE cycles %0d", cycle - run_start);
    $display("run %s: %0d writes, %0d reads, %0d link stall edges, most writes outstanding %0d",
             test_name, total_writes, total_reads, link_stall_edges, max_aw_outstanding);
    if (model.errors > 0)
      stop_fail("errors found");
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Run: workload and quarter
  // ==========================================================================

  // 64-byte full-mask stores from all 32 sources, each sprayed out of order
  task automatic full_mask_spray();
    spray_private_lines     = 16;
    spray_shared_lines      = 0;
    spray_load_percent      = 0;
    spray_partial_percent   = 0;
    spray_shared_percent    = 0;
    spray_same_line_percent = 0;
    spray_skip_percent      = 50;
    void'($value$plusargs("skip=%d", spray_skip_percent));
    new_spray();
  endtask

  task automatic test_workload();
    longint start;
    real    rate;
    full_mask_spray();
    start        = cycle;
    measure_from = start + 1500;
    measure_to   = start + 11500;
    traffic_on   = 1'b1;
    run_spray(start + 12500);
    traffic_on   = 1'b0;
    drain_spray();
    quiesce(6000, "workload");
    rate = real'(measured_headers) * 1000.0 / real'(measure_to - measure_from);
    $display("%s", spray.displacement_report());
    $display("FIGURE sustained_ops_per_kcycle %0.1f", rate);
  endtask

  task automatic test_quarter();
    longint start;
    real    rate;
    full_mask_spray();
    link_gate    = 4;
    start        = cycle;
    measure_from = start + 500;
    measure_to   = start + 5500;
    traffic_on   = 1'b1;
    run_spray(start + 6000, 8);
    traffic_on   = 1'b0;
    drain_spray();
    quiesce(6000, "quarter");
    rate = real'(measured_headers) * 1000.0 / real'(measure_to - measure_from);
    $display("%s", spray.displacement_report());
    $display("FIGURE quarter_ops_per_kcycle %0.1f", rate);
    link_gate = 1;
  endtask

  // ==========================================================================
  // Run: peak
  // ==========================================================================

  // One source in order, so consecutive operations alternate banks. Each
  // group of three partial stores fills one line. Store and load lines are
  // drawn at random, as a program's addresses fall.
  task automatic test_peak();
    longint start;
    real    rate;
    int     source;
    retire_min = 2;
    retire_max = 10;
    source     = 9;
    start        = cycle;
    measure_from = start + 400;
    measure_to   = start + 2400;
    while (cycle < start + 2600) begin
      @(posedge core_clk);
      while (lane_queue.size() < 48) begin
        line_t store_line;
        line_t load_line;
        mask_t masks [3];
        store_line = fresh_line(source);
        load_line  = fresh_line(source, 3);
        masks[0]   = '0;
        masks[1]   = '0;
        masks[2]   = '0;
        for (int b = 0; b < LINE_BYTES; b++)
          masks[$urandom_range(2)][b] = 1'b1;
        for (int k = 0; k < 3; k++)
          if (masks[k] == '0) begin
            masks[k][k] = 1'b1;
            masks[(k + 1) % 3][k] = 1'b0;
            masks[(k + 2) % 3][k] = 1'b0;
          end
        for (int k = 0; k < 3; k++)
          push_op(model.new_store(source, store_line, masks[k]));
        push_op(model.new_load(source, load_line));
      end
    end
    quiesce(4000, "peak");
    rate = real'(measured_headers) * 1000.0 / real'(measure_to - measure_from);
    $display("FIGURE peak_ops_per_kcycle %0.1f", rate);
  endtask

  // ==========================================================================
  // Run: latency
  // ==========================================================================

  localparam int STORE_LATENCY = 9;

  task automatic test_latency();
    operation stores[$];
    longint   worst;
    longint   latency;
    int       source;
    source = 3;

    // at the link rate
    for (int i = 0; i < 400; i++) begin
      operation op;
      while (lane_queue.size() > 40)
        @(posedge core_clk);
      op = model.new_store(source, fresh_line(source), '1);
      push_op(op);
      stores.push_back(op);
    end

    // isolated stores
    for (int i = 0; i < 24; i++) begin
      operation op;
      while (!link_idle())
        @(posedge core_clk);
      wait_cycles(20 + $urandom_range(7));
      op = model.new_store(source, fresh_line(source), '1);
      push_op(op);
      stores.push_back(op);
    end
    quiesce(4000, "latency");

    // Lone stores after a long idle period, with every unit clock gate off,
    // take exactly the pipeline of Table 4: awvalid rises in cycle 9. The
    // header sits behind 0 to 3 NOP lanes of its flit, which the unpacker
    // passes over in the cycle after the handshake.
    for (int i = 0; i < 4; i++) begin
      operation op;
      longint   from_idle;
      while (!link_idle() || !slave_idle())
        @(posedge core_clk);
      wait_cycles(100 + $urandom_range(30));
      op = model.new_store(source, fresh_line(source), '1);
      for (int k = 0; k < i; k++)
        push_nop();
      push_op(op);
      wait_written(op, 100, "latency from idle");
      stores.push_back(op);
      if (!aw_first_edge.exists(op.line))
        continue;
      from_idle = aw_first_edge[op.line] - 1 - op.arrive_edge;
      if (from_idle != STORE_LATENCY)
        fail($sformatf("latency: a store after idle raised awvalid %0d cycles after its flit, expected %0d",
                       from_idle, STORE_LATENCY));
    end
    quiesce(1000, "latency from idle");

    worst = 0;
    foreach (stores[i]) begin
      if (!aw_first_edge.exists(stores[i].line)) begin
        fail($sformatf("latency: no AW seen for %s", stores[i].describe()));
        continue;
      end
      // awvalid first sampled high at edge a was raised by edge a - 1
      latency = aw_first_edge[stores[i].line] - 1 - stores[i].arrive_edge;
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE store_latency_cycles %0d", worst);
    if (worst > 13)
      fail($sformatf("latency: worst store latency %0d cycles exceeds 13", worst));
  endtask

  // ==========================================================================
  // Run: idle
  // ==========================================================================

  task automatic check_register_defaults(string what);
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_WINDOW, 32'd16);
    expect_register(REG_FLUSH_TIMEOUT, 32'd16);
    expect_register(REG_STATUS, 32'd0);
    for (int i = 0; i < COUNTERS; i++)
      expect_register(counter_offset(i), 32'd0);
  endtask

  task automatic test_idle();
    longint start;
    check_register_defaults("idle start");
    start = cycle;
    while (cycle < start + 3000) begin
      @(posedge core_clk);
      if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid)
        fail("idle: the block issued a request with no traffic");
      if (!lnk_ready)
        fail("idle: lnk_ready low with the link up and no traffic");
    end
    check_register_defaults("idle end");
  endtask

  // ==========================================================================
  // Run: merge_order
  // ==========================================================================

  // Send in-order full-mask stores until the source's next sequence is
  // order, and let them drain.
  task automatic advance_source(int source, int order);
    while (model.sources[source].next_order % SLOTS != order % SLOTS)
      push_op(model.new_store(source, fresh_line(source), '1));
    quiesce(600, "advance source");
  endtask

  // Sequence base+16 arrives while the base slot holds an operation that
  // cannot drain, because an older store of its source is held. The link
  // must stall, not drop it. Only the base slot is present, so a wrong slot
  // index would drop the operation.
  task automatic ingress_stall_case(int base);
    operation    blocker;
    operation    held_store;
    operation    waiting;
    operation    ahead;
    operation    others[$];
    logic [31:0] status;
    longint      sent_flits;
    line_t       line;
    advance_source(12, base - 1);
    line       = fresh_line(12, 1);
    blocker    = model.new_load(11, line);
    blocker.retire_hold = 1'b1;
    push_op(blocker);
    wait_issued(blocker, 200, "stall");
    held_store = model.new_store(12, line, 64'h0000_FFFF_0000_0000);
    waiting    = model.new_store(12, fresh_line(12), '1);
    push_op(held_store);
    push_op(waiting);
    wait_cycles(30);
    read_status(status);
    if (status[11:8] != 4'd1)
      fail($sformatf("stall at base %0d: STATUS shows %0d stores held, expected 1", base, status[11:8]));
    model.held_definite++;
    for (int k = 0; k < 15; k++)
      others.push_back(model.new_store(12, fresh_line(12), '1));
    ahead = model.new_store(12, fresh_line(12), '1);
    push_op(ahead);
    for (int k = 0; k < 8; k++)
      push_op(model.new_store(13, fresh_line(13), '1));
    wait_arrived(ahead, 50, "stall");
    sent_flits = flits_accepted;
    wait_cycles(80);

    // flit register, two-flit lane window, skid buffer and one flit
    // behind the registered lnk_ready
    if (flits_accepted - sent_flits > 5)
      fail($sformatf("stall at base %0d: %0d flits accepted while sequence base+16 waited",
                     base, flits_accepted - sent_flits));
    if (lnk_ready)
      fail($sformatf("stall at base %0d: lnk_ready high while sequence base+16 waits", base));
    if (waiting.complete() || ahead.complete())
      fail($sformatf("stall at base %0d: a younger store was written while its older store was held", base));
    blocker.retire_hold = 1'b0;
    wait_written(held_store, 200, "stall release");
    wait_written(waiting, 200, "stall release");
    foreach (others[i])
      push_op(others[i]);
    quiesce(800, "stall");
  endtask

  // Every slot but the base slot is present when sequence base+20 arrives,
  // so it must be dropped. A wrong slot index would stall the link for good.
  task automatic far_ahead_case(int base);
    operation in_window[$];
    operation far;
    int       drops;
    advance_source(10, base);
    for (int k = 0; k < SLOTS; k++)
      in_window.push_back(model.new_store(10, fresh_line(10), '1));
    for (int k = 1; k < SLOTS; k++)
      push_op(in_window[k]);
    wait_cycles(20);
    drops = model.count_drops;
    far   = model.new_store(10, fresh_line(10), '1, in_window[0].order + 20);
    push_op(far);
    wait_arrived(far, 60, "far ahead");
    if (model.count_drops != drops + 1)
      fail($sformatf("far ahead at base %0d: bench expected a drop", base));
    wait_cycles(10);
    push_op(in_window[0]);
    quiesce(800, "far ahead");
  endtask

  // In-order full-mask stores bring each source's next sequence number to
  // its target, and the block drains.
  task automatic advance_to(int targets[SOURCES]);
    bit more;
    do begin
      more = 1'b0;
      for (int s = 0; s < SOURCES; s++) begin
        if (model.sources[s].next_order < targets[s]) begin
          while (lane_queue.size() > 40)
            @(posedge core_clk);
          push_op(model.new_store(s, fresh_line(s), '1));
          more = 1'b1;
        end
      end
    end while (more);
    quiesce(1500, "advance sources");
  endtask

  // One source at a time sends each sequence n+16 right behind n, so it
  // stalls until n commits and lands in the slot that n has just left,
  // while the read register still names that slot. Sequence n+1 follows.
  // This runs through every slot of every source.
  task automatic stall_stream();
    for (int s = 0; s < SOURCES; s++) begin
      operation first[$];
      operation second[$];
      for (int k = 0; k < SLOTS; k++)
        first.push_back(model.new_store(s, fresh_line(s), '1));
      for (int k = 0; k < SLOTS; k++)
        second.push_back(model.new_store(s, fresh_line(s), '1));
      for (int k = 0; k < SLOTS; k++) begin
        push_op(first[k]);
        push_op(second[k]);
      end
      wait_written(second[SLOTS - 1], 600, "stall stream");
    end
    quiesce(1500, "stall stream");
  endtask

  // Every source in turn has its base operation, a load, waiting for a CAM
  // entry while its sequence base+16 arrives. The link must stall, and must
  // not drop the operation, until a retire lets the load take the freed
  // entry. Source 31 fills the CAM first, and each source's load then keeps
  // it full. Only the base slot is present, so a wrong slot index drops the
  // operation. Source wrap_source crosses sequence 255 in its stall.
  task automatic stall_every_source(int slot, int wrap_source = -1);
    int       targets[SOURCES];
    operation holding[$];
    foreach (targets[s]) begin
      int want;
      want = (s == SOURCES - 1) ? ((slot - CAM_ENTRIES) % SLOTS + SLOTS) % SLOTS : slot;
      if (s == wrap_source)
        targets[s] = model.sources[s].next_order
                     + (256 - SLOTS + want - model.sources[s].next_order % 256 + 256) % 256;
      else
        targets[s] = model.sources[s].next_order
                     + (want - model.sources[s].next_order % SLOTS + SLOTS) % SLOTS;
    end
    advance_to(targets);
    for (int k = 0; k < CAM_ENTRIES; k++) begin
      operation ld;
      ld = model.new_load(SOURCES - 1, fresh_line(SOURCES - 1));
      ld.retire_hold = 1'b1;
      holding.push_back(ld);
      push_op(ld);
    end
    foreach (holding[k])
      wait_issued(holding[k], 600, "stall every source");
    for (int s = 0; s < SOURCES; s++) begin
      operation base_load;
      operation fillers[$];
      operation far;
      operation oldest;
      base_load = model.new_load(s, fresh_line(s));
      base_load.retire_hold = 1'b1;
      for (int k = 1; k < SLOTS; k++)
        fillers.push_back(model.new_store(s, fresh_line(s), '1));
      far = model.new_store(s, fresh_line(s), '1);
      push_op(base_load);
      push_op(far);
      wait_arrived(far, 60, "stall every source");
      wait_cycles(10);
      if (base_load.issued)
        fail($sformatf("stall at source %0d: a load issued with every CAM entry pending", s));
      oldest = holding.pop_front();
      oldest.retire_hold = 1'b0;
      holding.push_back(base_load);
      wait_issued(base_load, 100, "stall every source");
      foreach (fillers[k])
        push_op(fillers[k]);
    end
    foreach (holding[k])
      holding[k].retire_hold = 1'b0;
    quiesce(2000, "stall every source");
  endtask

  task automatic test_merge_order();
    operation op;
    operation ops[$];
    line_t    line;
    mask_t    mask;
    b_latency_min = 20;
    b_latency_max = 60;

    // three partial stores of one source merge into one write
    begin
      operation merged[$];
      line = fresh_line(1);
      merged.push_back(model.new_store(1, line, 64'h0000_0000_FFFF_00FF));
      merged.push_back(model.new_store(1, line, 64'h0000_FFFF_0F0F_0000));
      merged.push_back(model.new_store(1, line, 64'h00FF_F000_0000_000F));
      foreach (merged[i])
        push_op(merged[i]);
      foreach (merged[i])
        wait_written(merged[i], 200, "merge");
      if (line_writes[line] != 1)
        fail($sformatf("merge: three stores within the timeout gave %0d writes", line_writes[line]));
    end

    // one source, one line, sent in reverse: full masks, then overlapping masks
    begin
      operation first;
      operation second;
      line   = fresh_line(2);
      first  = model.new_store(2, line, '1);
      second = model.new_store(2, line, '1);
      push_op(second);
      wait_cycles(5);
      push_op(first);
      wait_written(second, 300, "order");
      line   = fresh_line(2);
      first  = model.new_store(2, line, 64'h0000_FFFF_FFFF_0000);
      second = model.new_store(2, line, 64'h00FF_FF00_00FF_FF00);
      push_op(second);
      wait_cycles(3);
      push_op(first);
      wait_written(second, 300, "order");
    end

    // two sources to one line, disjoint and then overlapping bytes
    begin
      operation a;
      operation b;
      line = fresh_line(3, 1);
      a    = model.new_store(3, line, 64'h0000_0000_FFFF_FFFF);
      b    = model.new_store(4, line, 64'hFFFF_FFFF_0000_0000);
      push_op(a);
      push_op(b);
      wait_written(a, 300, "two sources");
      wait_written(b, 300, "two sources");
      line = fresh_line(3, 1);
      a    = model.new_store(3, line, 64'h0000_00FF_FFFF_FFFF);
      b    = model.new_store(4, line, 64'hFFFF_FFFF_FF00_0000);
      push_op(a);
      push_op(b);
      quiesce(400, "two sources");
    end

    // timeout flush at several FLUSH_TIMEOUT values
    for (int i = 0; i < 5; i++) begin
      int     timeout;
      longint latency;
      int     values[5];
      values  = '{1, 5, 40, 255, 16};
      timeout = values[i];
      set_flush_timeout(timeout);
      expect_register(REG_FLUSH_TIMEOUT, timeout);
      op = model.new_store(5, fresh_line(5), 64'h0000_0000_0000_F00F);
      push_op(op);
      wait_written(op, timeout + 200, "timeout");
      latency = aw_first_edge[op.line] - op.arrive_edge;
      if (latency < timeout + 3 || latency > timeout + 17)
        fail($sformatf("timeout: FLUSH_TIMEOUT %0d flushed a lone partial line after %0d cycles",
                       timeout, latency));
    end

    // loads against open lines flush them at once
    set_flush_timeout(255);
    b_latency_min = 30;
    b_latency_max = 30;
    begin
      operation store_a;
      operation load_a;
      operation store_b;
      operation load_b;
      line_t    other;
      line    = fresh_line(6);
      store_a = model.new_store(6, line, 64'h0000_0000_00FF_FF00);
      load_a  = model.new_load(6, line);
      push_op(store_a);
      wait_cycles(3);
      push_op(load_a);
      other   = fresh_line(8, 1);
      store_b = model.new_store(8, other, 64'h0F00_0000_0000_0000);
      load_b  = model.new_load(7, other);
      push_op(store_b);
      wait_cycles(2);
      push_op(load_b);
      wait_arrived(load_a, 50, "forced flush");
      wait_issued(load_a, 100, "forced flush");
      if (!aw_first_edge.exists(line) || aw_first_edge[line] > load_a.arrive_edge + 30)
        fail("forced flush: the open line was not flushed for its own source's load");
      wait_issued(load_b, 100, "forced flush");
      if (!aw_first_edge.exists(other) || aw_first_edge[other] > load_b.arrive_edge + 30)
        fail("forced flush: the open line was not flushed for another source's load");
    end
    quiesce(600, "forced flush");
    set_flush_timeout(16);
    b_latency_min = 20;
    b_latency_max = 60;

    // WINDOW violations: the base stays at 0 until sequence 0 arrives
    set_window(4);
    begin
      operation held_back;
      ops.delete();
      line      = fresh_line(9);
      held_back = model.new_store(9, line, 64'hFF);
      for (int k = 1; k < 8; k++) begin
        if (k % 3 == 0)
          ops.push_back(model.new_load(9, fresh_line(9)));
        else
          ops.push_back(model.new_store(9, fresh_line(9), random_partial_mask()));
      end
      foreach (ops[i])
        push_op(ops[i]);
      wait_cycles(60);
      push_op(held_back);
      quiesce(800, "violations");
      if (model.violations_lo != 4 || model.violations_hi != 4)
        fail($sformatf("violations: bench expected 4, model has %0d to %0d",
                       model.violations_lo, model.violations_hi));
    end
    set_window(16);

    // duplicates, far-ahead and behind arrivals are dropped
    begin
      operation base_op;
      operation next_op;
      operation copy;
      operation far;
      operation behind;
      line    = fresh_line(10);
      base_op = model.new_store(10, fresh_line(10), '1);
      next_op = model.new_store(10, line, 64'hFFFF_0000);
      push_op(next_op);
      copy = model.duplicate(next_op);
      push_op(copy);
      far = model.new_store(10, fresh_line(10), '1, 20);
      push_op(far);
      behind = model.new_load(10, fresh_line(10), 140);
      push_op(behind);
      push_reserved();
      push_reserved();
      wait_cycles(40);
      push_op(base_op);
      wait_written(next_op, 300, "drops");
      copy = model.duplicate(next_op);
      push_op(copy);
      copy = model.duplicate(base_op);
      push_op(copy);
      op = model.new_load(10, line);
      push_op(op);
      op = model.new_load(10, line);
      push_op(op);
      copy = model.duplicate(op);
      push_op(copy);
      quiesce(600, "drops");
      if (model.count_drops != 6)
        fail($sformatf("drops: bench expected 6 drops, model has %0d", model.count_drops));
    end

    // ingress stall and far-ahead drop at bases whose slot bits differ
    ingress_stall_case(1);
    ingress_stall_case(14);
    far_ahead_case(6);
    far_ahead_case(9);
    stall_every_source(5);
    stall_every_source(10, 0);
    stall_stream();

    // a lone store with an empty mask
    begin
      op = model.new_store(14, fresh_line(14), '0);
      push_op(op);
      quiesce(400, "empty mask");
    end
  endtask

  // ==========================================================================
  // Run: hazards
  // ==========================================================================

  // Store then load of one line by one source, with the line's flush moved
  // through every cycle around the load.
  task automatic hazard_store_then_load();
    int index;
    index = 0;
    // 0: FLUSH_TIMEOUT 4, 1: FLUSH_TIMEOUT 1, 2: full mask, 3: load sent first
    for (int variant = 0; variant < 4; variant++) begin
      int gaps;
      gaps = (variant == 0) ? 16 : 9;
      if (variant == 0)
        set_flush_timeout(4);
      if (variant == 1)
        set_flush_timeout(1);
      for (int gap = 0; gap < gaps; gap++) begin
        int       source;
        line_t    line;
        operation st;
        operation ld;
        source = index % SOURCES;
        index++;
        line = fresh_line(source);
        st   = model.new_store(source, line, (variant == 2) ? '1 : random_partial_mask());
        ld   = model.new_load(source, line);
        while (!link_idle())
          @(posedge core_clk);
        if (variant == 3) begin
          push_op(ld);
          wait_cycles(gap);
          push_op(st);
        end else begin
          push_op(st);
          wait_cycles(gap);
          push_op(ld);
        end
        wait_cycles(14);
      end
    end
    quiesce(2000, "store then load");
    set_flush_timeout(16);
  endtask

  // A held store followed at once by younger operations of its source
  task automatic hazard_held_store(int gap);
    operation    blocker;
    operation    held_store;
    operation    younger[$];
    line_t       line;
    line_t       other;
    logic [31:0] status;
    line    = fresh_line(20, 1);
    other   = fresh_line(20);
    blocker = model.new_load(21, line);
    blocker.retire_hold = 1'b1;
    push_op(blocker);
    wait_issued(blocker, 200, "held store");
    held_store = model.new_store(20, line, 64'h0000_0000_FFFF_0000);
    younger.push_back(model.new_load(20, line));
    younger.push_back(model.new_store(20, other, '1));
    younger.push_back(model.new_load(20, other));
    younger.push_back(model.new_store(20, line, 64'h0000_00FF_FF00_0000));
    push_op(held_store);
    foreach (younger[i]) begin
      wait_cycles(gap);
      push_op(younger[i]);
    end
    wait_cycles(40);
    read_status(status);
    if (status[11:8] != 4'd1)
      fail($sformatf("held store: STATUS shows %0d stores held, expected 1", status[11:8]));
    model.held_definite++;
    foreach (younger[i])
      if (younger[i].issued || younger[i].complete() || (younger[i].is_store && younger[i].done != '0))
        fail($sformatf("held store: %s went ahead of the held store", younger[i].describe()));
    blocker.retire_hold = 1'b0;
    quiesce(800, "held store");
  endtask

  // CAM, AR queue and hold queue driven full
  task automatic hazard_cam_full();
    operation    loads[$];
    operation    bystander;
    logic [31:0] status;
    int          issued;
    for (int k = 0; k < 40; k++) begin
      operation ld;
      ld = model.new_load(k % 5, fresh_line(k % 5));
      ld.retire_hold = 1'b1;
      loads.push_back(ld);
      push_op(ld);
    end
    for (int t = 0; t < 600; t++) begin
      issued = 0;
      foreach (loads[i])
        issued += int'(loads[i].issued);
      if (issued >= CAM_ENTRIES)
        break;
      @(posedge core_clk);
    end
    bystander = model.new_store(10, fresh_line(10), '1);
    push_op(bystander);
    wait_cycles(60);
    issued = 0;
    foreach (loads[i])
      issued += int'(loads[i].issued);
    if (issued != CAM_ENTRIES)
      fail($sformatf("CAM full: %0d loads issued with every retire held, expected %0d", issued, CAM_ENTRIES));
    read_status(status);
    if (status[21:16] != 6'(CAM_ENTRIES))
      fail($sformatf("CAM full: STATUS shows %0d CAM entries valid", status[21:16]));
    if (!bystander.complete())
      fail("CAM full: a store was not written while the CAM was full");
    foreach (loads[i]) begin
      loads[i].retire_hold = 1'b0;
      wait_cycles(3);
    end
    quiesce(800, "CAM full");
  endtask

  task automatic hazard_ar_queue_full();
    operation loads[$];
    ar_hold_low = 1'b1;
    for (int k = 0; k < 12; k++) begin
      operation ld;
      ld = model.new_load(k % 3, fresh_line(k % 3));
      loads.push_back(ld);
      push_op(ld);
      if (k % 4 == 3)
        push_op(model.new_store(k % 3, fresh_line(k % 3), '1));
    end
    wait_cycles(150);
    foreach (loads[i])
      if (loads[i].issued)
        fail("AR queue full: a load issued while arready was low");
    ar_hold_low = 1'b0;
    quiesce(800, "AR queue full");
  endtask

  task automatic hazard_hold_queue_full();
    operation    blocker;
    operation    bystander;
    operation    stores[$];
    line_t       line;
    logic [31:0] status;
    line    = fresh_line(30, 1);
    blocker = model.new_load(30, line);
    blocker.retire_hold = 1'b1;
    push_op(blocker);
    wait_issued(blocker, 200, "hold queue full");
    for (int s = 0; s < 10; s++) begin
      mask_t mask;
      mask = '0;
      mask[6*s +: 6] = 6'h3F;
      stores.push_back(model.new_store(s, line, mask));
    end
    foreach (stores[i])
      push_op(stores[i]);
    bystander = model.new_load(11, fresh_line(11));
    push_op(bystander);
    wait_cycles(60);
    read_status(status);
    if (status[11:8] != 4'(HOLD_ENTRIES))
      fail($sformatf("hold queue full: STATUS shows %0d stores held, expected %0d", status[11:8], HOLD_ENTRIES));
    model.held_definite += HOLD_ENTRIES;
    foreach (stores[i])
      if (stores[i].done != '0)
        fail("hold queue full: a store to the pending read's line was written");

    // Only stores wait for a hold entry, so a load of another source goes on
    if (!bystander.issued)
      fail("hold queue full: a load of another source gave no AR while the pending read was not retired");
    blocker.retire_hold = 1'b0;
    quiesce(800, "hold queue full");
  endtask

  // Three stores held behind reads that stay pending. The hold queue keeps
  // five entries for the stream, so another source's full stores still
  // drain at the link rate of 0.8 per cycle.
  task automatic hazard_held_stream();
    operation    blockers[$];
    operation    held[$];
    logic [31:0] status;
    longint      start;
    real         rate;
    int          latency_min;
    int          latency_max;
    latency_min   = b_latency_min;
    latency_max   = b_latency_max;
    b_latency_min = 20;
    b_latency_max = 60;
    for (int k = 0; k < 3; k++) begin
      operation blocker;
      line_t    line;
      line    = fresh_line(20 + k, 1);
      blocker = model.new_load(20 + k, line);
      blocker.retire_hold = 1'b1;
      push_op(blocker);
      wait_issued(blocker, 200, "held stream");
      blockers.push_back(blocker);
      held.push_back(model.new_store(k, line, '1));
    end
    foreach (held[i])
      push_op(held[i]);
    wait_cycles(40);
    read_status(status);
    if (status[11:8] != 4'd3)
      fail($sformatf("held stream: STATUS shows %0d stores held, expected 3", status[11:8]));
    model.held_definite += 3;

    start            = cycle;
    measured_headers = 0;
    measure_from     = start + 300;
    measure_to       = start + 1300;
    while (cycle < start + 1400) begin
      @(posedge core_clk);
      while (lane_queue.size() < 40)
        push_op(model.new_store(9, fresh_line(9), '1));
    end
    rate         = real'(measured_headers) * 1000.0 / real'(measure_to - measure_from);
    measure_from = -1;
    measure_to   = -1;
    if (rate < 790.0)
      fail($sformatf("held stream: with three stores held another source's stores drained at %0.1f per 1000 cycles, expected 800",
                     rate));
    foreach (blockers[i])
      blockers[i].retire_hold = 1'b0;
    quiesce(3000, "held stream");
    b_latency_min = latency_min;
    b_latency_max = latency_max;
  endtask

  // Stores to two lines held behind reads of their own lines. The read of
  // the second line retires first, and only its store may go.
  task automatic hazard_two_lines();
    for (int round = 0; round < 3; round++) begin
      operation    first_read;
      operation    second_read;
      operation    first_store;
      operation    second_store;
      logic [31:0] status;
      line_t       first_line;
      line_t       second_line;
      first_line  = fresh_line(round, 1);
      second_line = fresh_line(round + 4, 1);
      first_read  = model.new_load(round, first_line);
      second_read = model.new_load(round + 4, second_line);
      first_read.retire_hold  = 1'b1;
      second_read.retire_hold = 1'b1;
      push_op(first_read);
      push_op(second_read);
      wait_issued(first_read, 200, "two lines");
      wait_issued(second_read, 200, "two lines");
      first_store  = model.new_store(round + 8, first_line, 64'h0000_0000_0FF0_0000);
      second_store = model.new_store(round + 12, second_line, 64'h0FF0_0000_0000_0000);
      push_op(first_store);
      push_op(second_store);
      wait_cycles(40);
      read_status(status);
      if (status[11:8] != 4'd2)
        fail($sformatf("two lines: STATUS shows %0d stores held, expected 2", status[11:8]));
      model.held_definite += 2;
      second_read.retire_hold = 1'b0;
      wait_written(second_store, 200, "two lines");
      wait_cycles(40);
      if (first_store.done != '0)
        fail("two lines: a store went out when a read of another line retired");
      read_status(status);
      if (status[11:8] != 4'd1)
        fail($sformatf("two lines: STATUS shows %0d stores held, expected 1", status[11:8]));
      first_read.retire_hold = 1'b0;
      quiesce(600, "two lines");
    end
  endtask

  // Eight stores, one in every hold-queue entry, held behind a read in every
  // CAM entry, stay held until the last of the reads retires. Each round
  // keeps a different CAM entry pending last. The stores write disjoint
  // bytes, so the released stores fill one line.
  task automatic hazard_full_match_vector();
    b_latency_min = 20;
    b_latency_max = 30;
    for (int kept = 0; kept < CAM_ENTRIES; kept++) begin
      operation    loads[$];
      operation    stores[$];
      operation    last;
      line_t       line;
      logic [31:0] status;
      int          issued;
      line = fresh_line(kept % SOURCES, 1);
      for (int k = 0; k < CAM_ENTRIES; k++) begin
        operation ld;
        ld = model.new_load(k % 8, line);
        ld.retire_hold = 1'b1;
        loads.push_back(ld);
        push_op(ld);
      end
      issued = 0;
      for (int t = 0; t < 600 && issued != CAM_ENTRIES; t++) begin
        @(posedge core_clk);
        issued = 0;
        foreach (loads[i])
          issued += int'(loads[i].issued);
      end
      if (issued != CAM_ENTRIES) begin
        fail($sformatf("full match vector: only %0d of %0d loads issued", issued, CAM_ENTRIES));
        return;
      end
      for (int j = 0; j < HOLD_ENTRIES; j++) begin
        mask_t mask;
        mask = '0;
        mask[(LINE_BYTES / HOLD_ENTRIES) * j +: LINE_BYTES / HOLD_ENTRIES] = '1;
        stores.push_back(model.new_store(8 + j, line, mask));
        push_op(stores[j]);
      end
      wait_cycles(40);
      if (kept == 0) begin
        read_status(status);
        if (status[11:8] != 4'(HOLD_ENTRIES) || status[21:16] != 6'(CAM_ENTRIES))
          fail($sformatf("full match vector: STATUS %h, expected every hold-queue and CAM entry in use", status));
      end
      model.held_definite += HOLD_ENTRIES;
      last = null;
      loads.shuffle();
      foreach (loads[i]) begin
        if (loads[i].arid == kept)
          last = loads[i];
        else
          loads[i].retire_hold = 1'b0;
      end
      wait_cycles(60);
      foreach (stores[j])
        if (stores[j].done != '0)
          fail($sformatf("full match vector: %s written while the read with ARID %0d was pending",
                         stores[j].describe(), kept));
      last.retire_hold = 1'b0;
      foreach (stores[j])
        wait_written(stores[j], 200, "full match vector");
    end
    quiesce(800, "full match vector");
    b_latency_min = 20;
    b_latency_max = 150;
  endtask

  // A read of a different line in every CAM entry, and a full store to each
  // line from another source. Eight stores are held at a time, one in every
  // hold-queue entry, and their reads retire in the reverse order of the
  // stores, so each store may go only at its own read's retire. A load
  // inserted after the first eight follows the youngest entry as well.
  task automatic hazard_cam_lines();
    operation    loads[$];
    operation    extra;
    logic [31:0] status;
    for (int k = 0; k < CAM_ENTRIES; k++) begin
      operation ld;
      ld = model.new_load(k % 6, fresh_line(k % 6, 1));
      ld.retire_hold = 1'b1;
      loads.push_back(ld);
      push_op(ld);
    end
    foreach (loads[k])
      wait_issued(loads[k], 600, "CAM lines");

    // commit order, which is the order of the CAM inserts
    for (int i = 1; i < loads.size(); i++)
      for (int j = i; j > 0 && loads[j].ar_edge < loads[j - 1].ar_edge; j--) begin
        operation swap;
        swap         = loads[j];
        loads[j]     = loads[j - 1];
        loads[j - 1] = swap;
      end

    extra = null;
    for (int batch = 0; batch < CAM_ENTRIES / HOLD_ENTRIES; batch++) begin
      operation stores[$];
      if (batch == 1) begin
        extra = model.new_load(6, fresh_line(6, 1));
        extra.retire_hold = 1'b1;
        push_op(extra);
        wait_issued(extra, 200, "CAM lines");
      end
      for (int j = 0; j < HOLD_ENTRIES; j++) begin
        stores.push_back(model.new_store(8 + j, loads[batch * HOLD_ENTRIES + j].line, '1));
        push_op(stores[j]);
      end
      wait_cycles(50);
      read_status(status);
      if (status[11:8] != 4'(HOLD_ENTRIES))
        fail($sformatf("CAM lines: STATUS shows %0d stores held, expected %0d", status[11:8], HOLD_ENTRIES));
      model.held_definite += HOLD_ENTRIES;
      foreach (stores[j])
        if (stores[j].done != '0)
          fail($sformatf("CAM lines: %s written while its read was pending", stores[j].describe()));
      for (int j = HOLD_ENTRIES - 1; j >= 0; j--) begin
        loads[batch * HOLD_ENTRIES + j].retire_hold = 1'b0;
        wait_written(stores[j], 60, "CAM lines");
        wait_cycles(20);
      end
    end
    if (extra != null)
      extra.retire_hold = 1'b0;
    quiesce(800, "CAM lines");
  endtask

  // A held store whose three younger operations of its source were present
  // before its pick, so they are picked in the three cycles behind it and
  // all cancelled. No other source is active meanwhile. After the release
  // the three must drain in sequence order.
  task automatic hazard_cancel_three(bit load_first);
    operation    blocker;
    operation    held_store;
    operation    younger[$];
    line_t       line;
    line_t       other;
    logic [31:0] status;
    line    = fresh_line(22, 1);
    other   = fresh_line(22);
    blocker = model.new_load(23, line);
    blocker.retire_hold = 1'b1;
    push_op(blocker);
    wait_issued(blocker, 200, "cancel three");
    held_store = model.new_store(22, line, 64'h00FF_0000_0000_FF00);
    if (load_first) begin
      younger.push_back(model.new_load(22, line));
      younger.push_back(model.new_store(22, other, '1));
      younger.push_back(model.new_load(22, other));
    end else begin
      younger.push_back(model.new_store(22, other, 64'hFFFF_0000));
      younger.push_back(model.new_load(22, line));
      younger.push_back(model.new_store(22, line, 64'h0000_00FF_FF00_0000));
    end
    foreach (younger[i])
      push_op(younger[i]);
    wait_arrived(younger[2], 50, "cancel three");
    wait_cycles(6);
    push_op(held_store);
    wait_cycles(40);
    read_status(status);
    if (status[11:8] != 4'd1)
      fail($sformatf("cancel three: STATUS shows %0d stores held, expected 1", status[11:8]));
    model.held_definite++;
    foreach (younger[i])
      if (younger[i].issued || (younger[i].is_store && younger[i].done != '0))
        fail($sformatf("cancel three: %s went ahead of the held store", younger[i].describe()));
    blocker.retire_hold = 1'b0;
    quiesce(800, "cancel three");
  endtask

  // A load cancelled in the fetch stage returns its CAM index. Each round
  // arranges the free indices so that the first of three younger loads
  // behind a held store reserves index j and is cancelled in stage 5. A
  // held load then fills index j for the next round. The CAM full test that
  // follows finds any index that was not returned.
  task automatic hazard_cancel_every_index();
    operation fillers[$];
    retire_min = 2;
    retire_max = 6;
    for (int j = 0; j < CAM_ENTRIES - 1; j++) begin
      operation temporary;
      operation blocker;
      operation held_store;
      operation younger[$];
      operation filler;
      line_t    line;
      line      = fresh_line(22, 1);
      temporary = model.new_load(24, fresh_line(24));
      temporary.retire_hold = 1'b1;
      push_op(temporary);
      wait_issued(temporary, 200, "cancel every index");
      blocker = model.new_load(23, line);
      blocker.retire_hold = 1'b1;
      push_op(blocker);
      wait_issued(blocker, 200, "cancel every index");

      // index j is free again, and the blocker holds j + 1
      temporary.retire_hold = 1'b0;
      while (!temporary.retired)
        @(posedge core_clk);
      wait_cycles(4);
      held_store = model.new_store(22, line, 64'h0000_0000_F0F0_0000);
      for (int k = 0; k < 3; k++)
        younger.push_back(model.new_load(22, fresh_line(22)));
      foreach (younger[k])
        push_op(younger[k]);
      wait_arrived(younger[2], 50, "cancel every index");
      wait_cycles(6);
      push_op(held_store);
      wait_cycles(30);
      foreach (younger[k])
        if (younger[k].issued)
          fail($sformatf("cancel every index: %s went ahead of the held store", younger[k].describe()));
      model.held_definite++;
      blocker.retire_hold = 1'b0;
      wait_written(held_store, 200, "cancel every index");
      foreach (younger[k]) begin
        wait_issued(younger[k], 200, "cancel every index");
        while (younger[k].issued && !younger[k].retired)
          @(posedge core_clk);
      end

      filler = model.new_load(24, fresh_line(24));
      filler.retire_hold = 1'b1;
      fillers.push_back(filler);
      push_op(filler);
      wait_issued(filler, 200, "cancel every index");
    end
    foreach (fillers[k])
      fillers[k].retire_hold = 1'b0;
    quiesce(800, "cancel every index");
    retire_min = 5;
    retire_max = 40;
  endtask

  // The retire of a read lands in each cycle from three before to three
  // after the commit of a store that the read holds back (handshake of the
  // store's flit plus seven). The store must follow the retire within 20
  // cycles, and no store may stay held.
  localparam int COMMIT_CYCLE = 7;

  task automatic hazard_retire_at_commit();
    for (int offset = -3; offset <= 3; offset++) begin
      operation    read;
      operation    store;
      line_t       line;
      logic [31:0] status;
      line = fresh_line(0, 1);
      read = model.new_load(0, line);
      read.retire_hold = 1'b1;
      push_op(read);
      wait_issued(read, 200, "retire at commit");
      wait_cycles(4);
      store = model.new_store(1, line, '1);
      push_op(store);
      wait_arrived(store, 50, "retire at commit");
      retire_forced_edge = store.arrive_edge + COMMIT_CYCLE + offset;
      retire_forced      = read;
      wait_written(store, 60, "retire at commit");
      if (!read.retired)
        fail($sformatf("retire at commit, offset %0d: the read was not retired", offset));
      else if (!aw_first_edge.exists(line) || aw_first_edge[line] > read.retire_edge + 20)
        fail($sformatf("retire at commit, offset %0d: store not on AW within 20 cycles of the retire at edge %0d",
                       offset, read.retire_edge));
      wait_cycles(4);
      read_status(status);
      if (status[11:8] != 4'd0)
        fail($sformatf("retire at commit, offset %0d: STATUS shows %0d stores held", offset, status[11:8]));
    end
    quiesce(800, "retire at commit");
  endtask

  // A flag store behind polling loads of two other sources
  task automatic hazard_polling();
    line_t       flag_line;
    operation    flag;
    logic [31:0] status;
    int          saved_min;
    int          saved_max;
    saved_min  = retire_min;
    saved_max  = retire_max;
    retire_min = 80;
    retire_max = 80;
    flag_line  = fresh_line(25, 1);
    polling_on = 1'b1;
    for (int p = 0; p < 2; p++) begin
      automatic int poller = 25 + p;
      fork
        begin
          while (polling_on) begin
            operation ld;
            ld = model.new_load(poller, flag_line);
            push_op(ld);
            wait_issued(ld, 600, "polling");
            wait_cycles(5);
          end
        end
      join_none
    end
    wait_cycles(300);
    flag = model.new_store(27, flag_line, 64'h0000_0000_0000_FF00);
    push_op(flag);
    wait_arrived(flag, 50, "polling");
    wait_cycles(20);
    read_status(status);
    if (status[11:8] != 4'd1)
      fail($sformatf("polling: STATUS shows %0d stores held, expected the flag store", status[11:8]));
    model.held_definite++;
    wait_written(flag, 280, "polling");
    wait_cycles(500);
    polling_on = 1'b0;
    wait_cycles(200);
    quiesce(800, "polling");
    retire_min = saved_min;
    retire_max = saved_max;
  endtask

  task automatic test_hazards();
    hazard_store_then_load();
    hazard_held_store(0);
    hazard_held_store(1);
    hazard_held_store(3);
    hazard_cancel_every_index();
    hazard_cam_full();
    hazard_ar_queue_full();
    hazard_hold_queue_full();
    hazard_held_stream();
    hazard_two_lines();
    hazard_full_match_vector();
    hazard_cam_lines();
    hazard_cancel_three(1'b1);
    hazard_cancel_three(1'b0);
    hazard_retire_at_commit();
    hazard_polling();
  endtask

  // ==========================================================================
  // Run: resets
  // ==========================================================================

  task automatic mixed_spray();
    spray_private_lines     = 4;
    spray_shared_lines      = 4;
    spray_load_percent      = 25;
    spray_partial_percent   = 50;
    spray_shared_percent    = 15;
    spray_same_line_percent = 30;
    spray_skip_percent      = 0;
    new_spray();
  endtask

  task automatic background_spray(longint cycles);
    automatic longint until_edge = cycle + cycles;
    traffic_on = 1'b1;
    fork
      run_spray(until_edge, 24);
    join_none
    wait_cycles(1);
  endtask

  task automatic end_traffic_and_check(string what);
    traffic_on = 1'b0;
    wait_cycles(2);
    drain_spray();
    quiesce(4000, what);
    model.final_check(cycle);
    check_counters(what);
  endtask

  // First access after a core reset: a store of sequence 0 presented in
  // the first cycle after the port is released.
  task automatic first_access_after_core_reset(int low_cycles, string what);
    operation first;
    fork
      pulse_core_reset(low_cycles);
      begin
        @(posedge core_rst_n);
        first_access = model.new_store(0, fresh_line(0), '1);
        push_op(first_access);
      end
    join
    first = first_access;
    for (int k = 0; k < 5; k++) begin
      @(posedge core_clk);
      if (lnk_ready)
        break;
      if (k == 4)
        fail($sformatf("%s: lnk_ready not high within 4 cycles of the core reset", what));
    end
    wait_written(first, 200, what);
  endtask

  task automatic first_access_after_ctrl_reset(int low_ctrl_cycles, string what);
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    longint      released;
    fork
      pulse_ctrl_reset(low_ctrl_cycles);
      begin
        @(posedge ctrl_rst_n);
        released = ctrl_cycle;
        lite_read(REG_WINDOW, value, response, completed);
        if (!completed || response != RESP_OKAY || value != 32'd16)
          fail($sformatf("%s: first read after the control reset gave %h (resp %0d, done %0d)",
                         what, value, response, completed));
        if (lite_ar_handshake_edge - released > 4)
          fail($sformatf("%s: first read after the control reset accepted %0d control cycles after the release",
                         what, lite_ar_handshake_edge - released + 1));
      end
    join
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [1:0]  response;
    bit          completed;
    mixed_spray();

    // core reset with an AW accepted and its W pending, writes and reads outstanding
    begin
      longint deadline;

      // Fresh lines only, so no store waits behind a read. The slow retires
      // keep reads outstanding, and the loads come from source 0 alone, so
      // a full CAM never stops the other sources' stores.
      retire_min = 100;
      retire_max = 200;
      writing_on = 1'b1;
      fork
        begin
          int turn;
          turn = 0;
          while (writing_on) begin
            if (lane_queue.size() < 24) begin
              if (turn % 16 == 0)
                push_op(model.new_load(0, fresh_line(0)));
              else
                push_op(model.new_store(turn % 8, fresh_line(turn % 8), '1));
              turn++;
            end
            @(posedge core_clk);
          end
        end
      join_none
      wait_cycles(300);
      w_hold_low = 1'b1;
      deadline   = cycle + 200;
      while (!(aw_lines.size() > w_data.size() && aw_outstanding > 4 && retire_arid.size() > 0) &&
             cycle < deadline)
        @(posedge core_clk);
      if (retire_arid.size() == 0)
        fail("reset with W pending: no read outstanding before the reset");
      if (!(aw_lines.size() > w_data.size()) || aw_outstanding <= 4)
        fail($sformatf("reset with W pending: no AW accepted with its W pending before the reset (%0d AW, %0d W queued, %0d outstanding)",
                       aw_lines.size(), w_data.size(), aw_outstanding));
      writing_on = 1'b0;
      traffic_on = 1'b0;
      fork
        begin
          @(negedge core_rst_n);
          w_hold_low = 1'b0;
        end
      join_none
      first_access_after_core_reset(4, "reset with W pending");
      retire_min = 5;
      retire_max = 40;
      wait_cycles(20);
      quiesce(600, "reset with W pending");
      // late B and retire from before the reset, in one cycle
      @(negedge core_clk);
      stray_b_id       = 6'd0;
      stray_b_requests = 1;
      stray_retires.push_back(3);
      wait_cycles(20);
      if (model.count_strays != 2)
        fail($sformatf("reset with W pending: late B and retire counted %0d strays by the model", model.count_strays));
      mixed_spray();
      background_spray(400);
      wait_cycles(420);
      end_traffic_and_check("reset with W pending");
    end

    // WINDOW from 16 to 4 in mid-traffic, then a core reset
    begin
      background_spray(100000);
      wait_cycles(300);
      set_window(4);
      wait_cycles(400);
      traffic_on = 1'b0;
      first_access_after_core_reset(4, "window change and reset");
      expect_register(REG_WINDOW, 32'd4);
      mixed_spray();
      background_spray(300);
      wait_cycles(320);
      end_traffic_and_check("window change and reset");
      set_window(16);
    end

    // control reset alone in mid-traffic; counters keep counting
    begin
      operation probe;
      longint   latency;
      set_window(8);
      set_flush_timeout(100);
      background_spray(100000);
      wait_cycles(300);
      first_access_after_ctrl_reset(4, "control reset");
      expect_register(REG_FLUSH_TIMEOUT, 32'd16);
      wait_cycles(200);
      traffic_on = 1'b0;
      drain_spray();
      quiesce(3000, "control reset");
      probe = model.new_store(1, fresh_line(1), 64'hF0);
      push_op(probe);
      wait_written(probe, 300, "control reset");
      latency = aw_first_edge[probe.line] - probe.arrive_edge;
      if (latency > 16 + 17)
        fail($sformatf("control reset: lone partial line flushed after %0d cycles, FLUSH_TIMEOUT not back to 16",
                       latency));
      model.final_check(cycle);
      check_counters("control reset");
    end

    // both resets together at their minimum length, from random states
    for (int round = 0; round < 3; round++) begin
      mixed_spray();
      background_spray(100000);
      wait_cycles(150 + $urandom_range(250));
      if (round == 1)
        set_flush_timeout(40);
      wait_cycles($urandom_range(20));
      traffic_on = 1'b0;
      fork
        first_access_after_core_reset(4, "both resets");
        begin
          wait_cycles($urandom_range(3));
          first_access_after_ctrl_reset(4, "both resets");
        end
      join
      expect_register(REG_FLUSH_TIMEOUT, 32'd16);
      check_counters("both resets");
      mixed_spray();
      background_spray(200);
      wait_cycles(220);
      end_traffic_and_check("both resets");
    end

    // control reset in each cycle of a register write and a counter read
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] expected;
      fork
        write_register_unchecked(REG_WINDOW, 32'd5);
        begin
          wait_cycles(offset);
          pulse_ctrl_reset(4);
        end
      join
      wait_ctrl_cycles(2);
      expect_register(REG_WINDOW, 32'd16);
      read_register(REG_OPERATIONS, expected);
      fork
        begin
          lite_read(REG_OPERATIONS, value, response, completed);
          if (completed && (response != RESP_OKAY || value != expected))
            fail($sformatf("control reset at offset %0d: counter read gave %0d", offset, value));
        end
        begin
          wait_cycles(offset);
          pulse_ctrl_reset(4);
        end
      join
      wait_ctrl_cycles(2);
      expect_register(REG_OPERATIONS, expected);
    end

    // core reset in each cycle of a counter read
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] earlier;
      push_op(model.new_load(2, fresh_line(2)));
      quiesce(400, "core reset during a read");
      read_register(REG_OPERATIONS, earlier);
      fork
        begin
          lite_read(REG_OPERATIONS, value, response, completed);
          if (!completed || response != RESP_OKAY || (value != earlier && value != 32'd0))
            fail($sformatf("core reset at offset %0d: counter read gave %0d (resp %0d), expected %0d or 0",
                           offset, value, response, earlier));
        end
        begin
          wait_cycles(offset);
          pulse_core_reset(4);
        end
      join
      wait_cycles(8);
      expect_register(REG_OPERATIONS, 32'd0);
    end

    // STATUS shows the core domain in reset
    fork
      pulse_core_reset(40);
      begin
        wait_cycles(12);
        read_register(REG_STATUS, value);
        if (!value[31])
          fail("STATUS bit 31 low during a core reset");
      end
    join
    wait_cycles(8);
    expect_register(REG_STATUS, 32'd0);
    prompt_read_case("prompt read after reset");
    set_window(16);
    mixed_spray();
    background_spray(300);
    wait_cycles(320);
    traffic_on = 1'b0;
    drain_spray();
  endtask

  task automatic write_register_unchecked(input logic [11:0] address, input logic [31:0] value);
    logic [1:0] response;
    bit         completed;
    lite_write(address, value, 4'hF, response, completed);
  endtask

  // ==========================================================================
  // Run: registers
  // ==========================================================================

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] earlier;
    logic [31:0] status;
    check_register_defaults("registers");

    // unmapped offsets
    for (int i = 0; i < 5; i++) begin
      logic [11:0] unmapped[5];
      unmapped = '{12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
      expect_register(unmapped[i], 32'd0, RESP_SLVERR);
      write_register(unmapped[i], 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    end

    // read-only registers refuse writes
    write_register(REG_ID, 32'h0, 4'hF, RESP_SLVERR);
    write_register(REG_STATUS, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    for (int i = 0; i < COUNTERS; i++)
      write_register(counter_offset(i), 32'h1234_5678, 4'hF, RESP_SLVERR);
    check_register_defaults("after refused writes");

    // WINDOW
    for (int i = 0; i < 4; i++) begin
      int legal[4];
      legal = '{1, 7, 16, 12};
      write_register(REG_WINDOW, legal[i]);
      expect_register(REG_WINDOW, legal[i]);
    end
    for (int i = 0; i < 3; i++) begin
      int illegal[3];
      illegal = '{0, 17, 31};
      write_register(REG_WINDOW, illegal[i], 4'hF, RESP_SLVERR);
      expect_register(REG_WINDOW, 32'd12);
    end
    write_register(REG_WINDOW, 32'd3, 4'hE);
    expect_register(REG_WINDOW, 32'd12);
    write_register(REG_WINDOW, 32'd5, 4'h1);
    expect_register(REG_WINDOW, 32'd5);
    write_register(REG_WINDOW, 32'd9, 4'hF, RESP_OKAY, 3);
    expect_register(REG_WINDOW, 32'd9);
    model.window_min = 9;
    model.window_max = 9;
    window_value     = 9;
    set_window(16);

    // FLUSH_TIMEOUT
    for (int i = 0; i < 4; i++) begin
      int legal[4];
      legal = '{1, 100, 255, 16};
      write_register(REG_FLUSH_TIMEOUT, legal[i]);
      expect_register(REG_FLUSH_TIMEOUT, legal[i]);
    end
    write_register(REG_FLUSH_TIMEOUT, 32'd0, 4'hF, RESP_SLVERR);
    expect_register(REG_FLUSH_TIMEOUT, 32'd16);
    write_register(REG_FLUSH_TIMEOUT, 32'd77, 4'h0);
    expect_register(REG_FLUSH_TIMEOUT, 32'd16);
    write_register(REG_FLUSH_TIMEOUT, 32'd33, 4'h1, RESP_OKAY, 2);
    expect_register(REG_FLUSH_TIMEOUT, 32'd33);

    // read and write at the same time
    fork
      write_register(REG_FLUSH_TIMEOUT, 32'd16);
      expect_register(REG_ID, ID_VALUE);
    join
    expect_register(REG_FLUSH_TIMEOUT, 32'd16);

    // STATUS fields: open lines, CAM entries and writes in the tracker
    begin
      operation loads[$];
      set_flush_timeout(255);
      for (int k = 0; k < 4; k++)
        push_op(model.new_store(k, fresh_line(k), 64'h0F << (4 * k)));
      for (int k = 0; k < 5; k++) begin
        operation ld;
        ld = model.new_load(8, fresh_line(8));
        ld.retire_hold = 1'b1;
        loads.push_back(ld);
        push_op(ld);
      end
      wait_cycles(80);
      read_status(status);
      if (status[13:12] != 2'd3 || status[21:16] != 6'd5 || status[11:8] != 4'd0 || status[31])
        fail($sformatf("STATUS %h: expected 3 open lines and 5 CAM entries", status));
      while (!slave_idle())
        @(posedge core_clk);
      b_hold = 1'b1;
      set_flush_timeout(1);
      wait_cycles(60);
      read_status(status);
      if (status[7:0] != 8'd3 || status[13:12] != 2'd0)
        fail($sformatf("STATUS %h: expected 3 writes in the tracker and no open line", status));
      b_hold = 1'b0;
      foreach (loads[i])
        loads[i].retire_hold = 1'b0;
      set_flush_timeout(16);
      quiesce(600, "status");
    end

    // counters: merges, drops, violations, response errors and strays
    b_error_percent = 10;
    mixed_spray();
    background_spray(1200);
    for (int k = 0; k < 4; k++) begin
      wait_cycles(200);
      read_register(REG_OPERATIONS, earlier);
      read_register(REG_OPERATIONS, value);
      if (value < earlier)
        fail("OPERATIONS went backwards");
      stray_b_id       = 6'(1 + k);
      stray_b_requests = 1;
    end
    wait_cycles(450);
    drain_spray();
    quiesce(4000, "counters");
    b_error_percent = 0;
    set_window(8);
    begin
      operation held_back;
      operation ops[$];
      held_back = model.new_store(31, fresh_line(31), '1);
      for (int k = 0; k < 12; k++)
        ops.push_back(model.new_store(31, fresh_line(31), random_partial_mask()));
      foreach (ops[i])
        push_op(ops[i]);
      push_op(model.duplicate(ops[2]));
      wait_cycles(40);
      push_op(held_back);
      quiesce(600, "violations");
    end
    set_window(16);
    stray_b_requests = 1;
    stray_b_id       = 6'd0;
    wait_cycles(20);
    stray_retires.push_back(7);
    wait_cycles(10);
    @(negedge core_clk);
    stray_b_requests = 1;
    stray_retires.push_back(31);
    wait_cycles(20);
    check_counters("counters");
    strays_past_16_bits();
  endtask

  // A stray B and a stray retire in one cycle step STRAYS by two, so it is
  // the one counter that a short run takes past 16 bits. It crosses 0x10000
  // by single steps, and 0x20000 and 0x30000 by double steps from either
  // parity, since one single stray lies between those two runs.
  task automatic stray_run(int pairs, int singles);
    @(negedge core_clk);
    stray_b_id       = 6'd5;
    stray_b_requests = pairs;
    for (int k = 0; k < pairs; k++)
      stray_retires.push_back(63);
    while (stray_b_requests > 0 || stray_retires.size() > 0)
      @(posedge core_clk);
    wait_cycles(4);
    for (int k = 0; k < singles; k++) begin
      @(negedge core_clk);
      stray_b_requests = 1;
      wait_cycles(2);
    end
    wait_cycles(8);
  endtask

  task automatic strays_past_16_bits();
    stray_run((32'hFFFF - model.count_strays) / 2 - 2, 6);
    check_counters("STRAYS past 0x10000");
    stray_run(32'h8002, 1);
    check_counters("STRAYS past 0x20000");
    stray_run(32'h8002, 0);
    check_counters("STRAYS past 0x30000");
    if (model.count_strays < 32'h30000)
      fail($sformatf("STRAYS reached only %h", model.count_strays));
  endtask

  // A read whose hash has no write outstanding must not wait for the writes
  // of other hashes that are still in the tracker.
  task automatic prompt_read_case(string what);
    line_t       first;
    logic [5:0]  hash;
    operation    st;
    operation    ld;
    b_latency_min = 150;
    b_latency_max = 150;
    first = fresh_line(2);
    hash  = line_hash(first);
    st    = model.new_store(2, first, '1);
    push_op(st);
    wait_written(st, 200, what);
    while (!model.write_finished_before(st.last_write, cycle))
      @(posedge core_clk);
    writing_on = 1'b1;
    fork
      begin
        while (writing_on) begin
          push_op(model.new_store(1, with_hash(fresh_line(1), hash ^ 6'(1 + $urandom_range(62))), '1));
          wait_cycles(3);
        end
      end
    join_none
    wait_cycles(160);
    ld = model.new_load(3, with_hash(fresh_line(3), hash));
    push_op(ld);
    wait_arrived(ld, 50, what);
    wait_issued(ld, 300, what);
    if (ld.issued && ld.ar_edge - ld.arrive_edge > 30)
      fail($sformatf("%s: a read with no write of its hash outstanding waited %0d cycles for its AR",
                     what, ld.ar_edge - ld.arrive_edge));
    writing_on = 1'b0;
    quiesce(1000, what);
    b_latency_min = 20;
    b_latency_max = 150;
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  // Every hash in turn passes 64 writes outstanding while a load of that
  // hash waits at the head of the AR queue. Source 1 stores a line of the
  // hash and loads it at once, and then sources 2 to 5 write 66 more lines
  // of the hash, one every two cycles, before the store's B returns.
  task automatic hash_sweep();
    b_latency_min = 160;
    b_latency_max = 160;
    for (int hash = 0; hash < 64; hash++) begin
      line_t own;
      own = with_hash(fresh_line(1), 6'(hash));
      push_op(model.new_store(1, own, '1));
      push_op(model.new_load(1, own));
      for (int k = 0; k < 66; k++) begin
        push_op(model.new_store(2 + k % 4, with_hash(fresh_line(2 + k % 4), 6'(hash)), '1));
        wait_cycles(2);
      end
    end
    quiesce(3000, "hash sweep");
    b_latency_min = 20;
    b_latency_max = 150;
  endtask

  // After the hash sweep every hash counter has counted up and back down. A
  // load of each hash in turn, with no write of its hash outstanding, must
  // issue at once while writes of other hashes stay in the tracker.
  int background_hash;

  task automatic prompt_read_sweep();
    b_latency_min   = 150;
    b_latency_max   = 150;
    background_hash = 32;
    writing_on      = 1'b1;
    fork
      begin
        while (writing_on) begin
          push_op(model.new_store(1, with_hash(fresh_line(1), 6'(background_hash)), '1));
          wait_cycles(3);
        end
      end
    join_none
    wait_cycles(160);
    for (int hash = 0; hash < 64; hash++) begin
      operation ld;
      background_hash = (hash + 32) % 64;
      ld = model.new_load(3, with_hash(fresh_line(3), 6'(hash)));
      push_op(ld);
      wait_arrived(ld, 50, "prompt read sweep");
      wait_issued(ld, 300, "prompt read sweep");
      if (ld.issued && ld.ar_edge - ld.arrive_edge > 30)
        fail($sformatf("prompt read sweep: a read of hash %0d, none of its writes outstanding, waited %0d cycles",
                       hash, ld.ar_edge - ld.arrive_edge));
      wait_cycles(4);
    end
    writing_on = 1'b0;
    quiesce(1000, "prompt read sweep");
    b_latency_min = 20;
    b_latency_max = 150;
  endtask

  task automatic test_backpressure();
    // random stalls on every channel
    aw_ready_percent = 60;
    w_ready_percent  = 60;
    ar_ready_percent = 50;
    b_gap_percent    = 30;
    mixed_spray();
    background_spray(2500);
    wait_cycles(2520);
    drain_spray();
    quiesce(6000, "random stalls");
    aw_ready_percent = 100;
    w_ready_percent  = 100;
    ar_ready_percent = 100;
    b_gap_percent    = 0;

    // one source at the link rate while awready is low for 100 cycles
    begin
      operation stores[$];
      longint   start;
      start = cycle;
      fork
        begin
          wait_cycles(150);
          aw_hold_low = 1'b1;
          wait_cycles(100);
          aw_hold_low = 1'b0;
        end
      join_none
      for (int i = 0; i < 480; i++) begin
        operation op;
        while (lane_queue.size() > 40)
          @(posedge core_clk);
        op = model.new_store(0, fresh_line(0), '1);
        push_op(op);
        stores.push_back(op);
      end
      quiesce(3000, "awready low");
      if (model.count_drops != 0)
        fail($sformatf("awready low: %0d operations dropped", model.count_drops));
    end

    // B latency 250 with the tracker full, and one partial line that must time out
    begin
      operation    partial;
      operation    filler;
      logic [31:0] status;
      longint      start;
      b_latency_min = 250;
      b_latency_max = 250;
      start = cycle;
      spray_private_lines     = 16;
      spray_shared_lines      = 0;
      spray_load_percent      = 0;
      spray_partial_percent   = 0;
      spray_shared_percent    = 0;
      spray_same_line_percent = 0;
      spray_skip_percent      = 50;
      new_spray();
      spray.sources.delete();
      for (int s = 0; s < 31; s++)
        spray.sources.push_back(s);
      spray.spacing = 12;
      background_spray(1500);
      wait_cycles(500);
      read_status(status);
      if (status[7:0] < 8'd100 || status[7:0] > 8'(TRACKER_ENTRIES))
        fail($sformatf("saturated tracker: STATUS shows %0d writes in the tracker", status[7:0]));
      partial = model.new_store(31, fresh_line(31), 64'h00F0);
      push_op(partial);
      wait_arrived(partial, 600, "saturated tracker");
      wait_written(partial, 400, "saturated tracker");
      if (!partial.complete())
        fail("saturated tracker: the partial line did not flush within 400 cycles while traffic ran");
      wait_cycles(1100);
      drain_spray();
      quiesce(6000, "saturated tracker");
      b_latency_min = 20;
      b_latency_max = 150;
    end

    // more than 64 writes of one hash outstanding, then loads of that hash
    begin
      line_t    same[8];
      line_t    other;
      operation own[$];
      operation foreign;
      int       most;
      b_latency_min = 250;
      b_latency_max = 250;
      same[0] = fresh_line(1);
      for (int k = 1; k < 8; k++)
        same[k] = with_hash(fresh_line(1 + k % 4), line_hash(same[0]));
      other = with_hash(fresh_line(6), line_hash(same[0]));
      most  = 0;
      // Loads sent early wait at the head of the AR queue while the count
      // of their hash climbs past 64. Each must wait for the stores of its
      // own source to its line.
      for (int i = 0; i < 240; i++) begin
        while (lane_queue.size() > 40)
          @(posedge core_clk);
        push_op(model.new_store(1 + i % 4, same[i % 8], '1));
        if (i == 20 || i == 50 || i == 90 || i == 130) begin
          own.push_back(model.new_load(1 + i % 4, same[i % 8]));
          push_op(own[$]);
        end
        if (aw_outstanding > most)
          most = aw_outstanding;
      end
      foreign = model.new_load(6, other);
      push_op(foreign);
      for (int t = 0; t < 300; t++) begin
        @(posedge core_clk);
        if (aw_outstanding > most)
          most = aw_outstanding;
      end
      if (most <= 64)
        fail($sformatf("hash past 64: only %0d writes of one hash were outstanding", most));
      foreach (own[k])
        wait_issued(own[k], 1200, "hash past 64");
      wait_issued(foreign, 900, "hash past 64");
      quiesce(3000, "hash past 64");
      b_latency_min = 20;
      b_latency_max = 150;
    end

    hash_sweep();
    prompt_read_sweep();
    prompt_read_case("prompt read");

    // hash collision: a load of Y while writes to X with the same hash keep coming
    begin
      line_t  busy[4];
      line_t  quiet;
      b_latency_min = 100;
      b_latency_max = 100;
      busy[0] = fresh_line(1);
      for (int k = 1; k < 4; k++)
        busy[k] = with_hash(fresh_line(1), line_hash(busy[0]));
      quiet   = with_hash(fresh_line(2), line_hash(busy[0]));
      writing_on = 1'b1;
      fork
        begin
          int turn;
          turn = 0;
          while (writing_on) begin
            push_op(model.new_store(1, busy[turn % 4], '1));
            turn++;
            wait_cycles(3);
          end
        end
      join_none
      wait_cycles(200);
      for (int k = 0; k < 3; k++) begin
        operation ld;
        longint   older;
        longint   bound;
        ld = model.new_load(2, quiet);
        push_op(ld);
        wait_arrived(ld, 50, "hash collision");
        wait_cycles(30);
        older = total_writes;
        wait_issued(ld, 400, "hash collision");
        // Order against the other source's writes is free, so only a late
        // read is an error: it must issue soon after every write that was
        // ahead of it has completed.
        if (ld.issued && b_handshake_edges.size() >= older) begin
          bound = b_handshake_edges[older - 1] + 40;
          if (ld.ar_edge > bound)
            fail($sformatf("hash collision: load issued at edge %0d, %0d cycles after the older writes completed",
                           ld.ar_edge, ld.ar_edge - b_handshake_edges[older - 1]));
        end
        wait_cycles(100);
      end
      writing_on = 1'b0;
      quiesce(2000, "hash collision");
      b_latency_min = 20;
      b_latency_max = 150;
    end
  endtask

  // ==========================================================================
  // Run: test_clock
  // ==========================================================================

  // test_mode selects test_clk at both tree roots while core_clk and ctrl_clk
  // stand still. Both domains reset, answer and carry operations on test_clk.
  task automatic test_test_clock();
    operation full;
    operation partial;
    operation load;
    check_register_defaults("test clock");
    set_flush_timeout(8);
    expect_register(REG_FLUSH_TIMEOUT, 32'd8);
    set_window(12);
    expect_register(REG_WINDOW, 32'd12);
    full    = model.new_store(4, fresh_line(4), '1);
    partial = model.new_store(5, fresh_line(5), 64'h0000_FF00_0000_00FF);
    load    = model.new_load(5, partial.line);
    push_op(full);
    push_op(partial);
    push_op(load);
    wait_written(full, 100, "test clock");
    wait_issued(load, 300, "test clock");
    if (!partial.complete())
      fail("test clock: the load issued before its source's store to the line was written");
    quiesce(2000, "test clock");
    check_counters("test clock");
  endtask

  `include "rrwc_reset_length.svh"

  // ==========================================================================
  // Run selection
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    run_start = 0;
    case (test_name)
      "workload":     watchdog_cycles = 30000;
      "quarter":      watchdog_cycles = 20000;
      "registers":    watchdog_cycles = 150000;
      default:        watchdog_cycles = 40000;
    endcase
    power_up_reset();
    case (test_name)
      "workload":     test_workload();
      "peak":         test_peak();
      "latency":      test_latency();
      "quarter":      test_quarter();
      "idle":         test_idle();
      "merge_order":  test_merge_order();
      "hazards":      test_hazards();
      "resets":       test_resets();
      "reset_length": test_reset_length();
      "registers":    test_registers();
      "backpressure": test_backpressure();
      "test_clock":   test_test_clock();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        stop_fail("unknown test");
      end
    endcase
    finish_run();
  end

endmodule
