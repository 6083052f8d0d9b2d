// ============================================================================
// gate_monitor.sv    Events that reach a closed unit gate
// ============================================================================

module gate_monitor;

  int cycles;
  int closed [4];
  int flit_closed;
  int op_closed;
  int retire_closed;
  int retire_window_closed;
  int credit_closed;
  int b_closed;
  int first_after_idle;
  int idle_run;

  initial begin
    cycles = 0;
    foreach (closed[i]) closed[i] = 0;
    flit_closed = 0;
    op_closed = 0;
    retire_closed = 0;
    retire_window_closed = 0;
    credit_closed = 0;
    b_closed = 0;
    first_after_idle = 0;
    idle_run = 0;
  end

  always @(posedge rrwc_tb.dut.clk_core) begin
    if (!rrwc_tb.dut.rst_core) begin
      cycles++;
      if (!rrwc_tb.dut.en_unpack) closed[0]++;
      if (!rrwc_tb.dut.en_window) closed[1]++;
      if (!rrwc_tb.dut.en_commit) closed[2]++;
      if (!rrwc_tb.dut.en_egress) closed[3]++;
      if (rrwc_tb.dut.u_unpack.push && !rrwc_tb.dut.en_unpack) flit_closed++;
      if (rrwc_tb.dut.next_valid && !rrwc_tb.dut.u_order.u_window.current_valid && !rrwc_tb.dut.en_window)
        op_closed++;
      if (rrwc_tb.dut.rr_valid && !rrwc_tb.dut.en_commit) retire_closed++;
      if (rrwc_tb.dut.rr_valid && !rrwc_tb.dut.en_window) retire_window_closed++;
      if ((rrwc_tb.dut.egress_credit_return || rrwc_tb.dut.tracker_credit_return
           || rrwc_tb.dut.ar_credit_return) && !rrwc_tb.dut.en_window)
        credit_closed++;
      if (rrwc_tb.dut.m_axi_bvalid && rrwc_tb.dut.m_axi_bready && !rrwc_tb.dut.en_egress) b_closed++;
      if (rrwc_tb.dut.u_unpack.push && idle_run >= 16) first_after_idle++;
      if (!(rrwc_tb.dut.en_unpack || rrwc_tb.dut.en_window || rrwc_tb.dut.en_commit || rrwc_tb.dut.en_egress))
        idle_run++;
      else
        idle_run = 0;
    end
  end

  final begin
    $display("GATES cycles %0d closed unpack %0d window %0d commit %0d egress %0d", cycles,
             closed[0], closed[1], closed[2], closed[3]);
    $display("GATES flit_to_closed_unpack %0d op_to_closed_window %0d retire_closed_commit %0d retire_closed_window %0d credit_closed_window %0d b_closed_egress %0d flit_after_16_idle %0d",
             flit_closed, op_closed, retire_closed, retire_window_closed, credit_closed, b_closed, first_after_idle);
  end

endmodule

bind rrwc_tb gate_monitor u_gate_monitor ();
