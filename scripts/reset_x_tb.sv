// ============================================================================
// reset_x_tb.sv    Four-state reset check of the control outputs
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  `include "ports.svh"

  localparam real CORE_HALF = 0.4715;

  localparam int LANE_LIMIT   = 8192;
  localparam int QUEUE_LIMIT  = 1024;
  localparam int LINE_COUNT   = 16;
  localparam int SOURCE_COUNT = 8;

  localparam logic [1:0] NOP      = 2'd0;
  localparam logic [1:0] LOAD     = 2'd1;
  localparam logic [1:0] STORE    = 2'd2;
  localparam logic [1:0] RESERVED = 2'd3;

  integer cycles;
  integer reset_cycles;
  integer cycle;
  integer unknown;
  integer traffic;
  integer operations;
  integer seed;

  // ctrl_clk is core_clk divided by two, rising edges aligned
  always #(CORE_HALF) core_clk = ~core_clk;
  always @(posedge core_clk) ctrl_clk <= ~ctrl_clk;

  function automatic integer draw(input integer limit);
    draw = ($random(seed) & 32'h7fff_ffff) % limit;
  endfunction

  // ==========================================================================
  // Link stream
  // ==========================================================================
  logic [127:0] lanes [0:LANE_LIMIT-1];
  logic [41:0]  line_pool [0:LINE_COUNT-1];
  integer       source_pool [0:SOURCE_COUNT-1];
  integer       next_sequence [0:31];
  integer       lane_count;
  integer       loads_sent;
  integer       stores_sent;
  integer       flit_next;
  logic         flit_moving;

  task automatic add_lane(input logic [127:0] lane);
    if (lane_count < LANE_LIMIT) lanes[lane_count] = lane;
    lane_count = lane_count + 1;
  endtask

  task automatic add_operation(input integer source, input integer number);
    logic [1:0]  opcode;
    logic [63:0] mask;
    integer      k;

    opcode = (draw(100) < 30) ? LOAD : STORE;
    case (draw(8))
      0:       mask = '0;
      1, 2, 3: mask = {$random(seed), $random(seed)};
      default: mask = '1;
    endcase
    add_lane({mask, 7'd0, line_pool[draw(LINE_COUNT)], 8'(number), 5'(source), opcode});

    if (opcode == STORE) begin
      stores_sent = stores_sent + 1;
      for (k = 0; k < 4; k = k + 1)
        add_lane({$random(seed), $random(seed), $random(seed), $random(seed)});
    end else begin
      loads_sent = loads_sent + 1;
    end
  endtask

  // Each source numbers its operations from 0 in order, except that one pair
  // in four is sent in reverse, a reorder of one (under the sender's 16).
  task automatic build_stream;
    integer source;
    integer k;

    for (k = 0; k < LINE_COUNT; k = k + 1)
      line_pool[k] = {$random(seed), $random(seed)};
    for (k = 0; k < SOURCE_COUNT; k = k + 1)
      source_pool[k] = (k * 5 + 3) % 32;
    for (k = 0; k < 32; k = k + 1)
      next_sequence[k] = 0;
    lane_count  = 0;
    loads_sent  = 0;
    stores_sent = 0;

    while (loads_sent + stores_sent < operations) begin
      source = source_pool[draw(SOURCE_COUNT)];
      if (draw(4) == 0) begin
        add_operation(source, next_sequence[source] + 1);
        add_operation(source, next_sequence[source]);
        next_sequence[source] = next_sequence[source] + 2;
      end else begin
        add_operation(source, next_sequence[source]);
        next_sequence[source] = next_sequence[source] + 1;
      end
      case (draw(16))
        0:       add_lane(128'(NOP));
        1:       add_lane(128'(RESERVED));
        default: ;
      endcase
    end
    while (lane_count % 4 != 0)
      add_lane(128'(NOP));
  endtask

  // ==========================================================================
  // Fabric model
  // ==========================================================================
  integer     aw_count;
  integer     w_count;
  integer     b_count;
  integer     ar_count;
  integer     retire_count;
  integer     writes_answered;
  integer     b_due [0:QUEUE_LIMIT-1];
  logic [1:0] b_resp [0:QUEUE_LIMIT-1];
  integer     b_head;
  integer     b_tail;
  logic [5:0] retire_id [0:63];
  integer     retire_due [0:63];
  integer     retire_pending;
  integer     last_activity;

  task automatic fabric_step;
    integer k;
    integer chosen;

    // AW, W and AR readies at random
    m_axi_awready = (draw(4) != 0);
    m_axi_wready  = (draw(4) != 0);
    m_axi_arready = (draw(4) != 0);
    if (m_axi_awvalid === 1'b1 && m_axi_awready) begin
      aw_count      = aw_count + 1;
      last_activity = cycle;
    end
    if (m_axi_wvalid === 1'b1 && m_axi_wready) begin
      w_count       = w_count + 1;
      last_activity = cycle;
    end
    if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
      ar_count      = ar_count + 1;
      last_activity = cycle;
      if (!$isunknown(m_axi_arid) && retire_pending < 64) begin
        retire_id[retire_pending]  = m_axi_arid;
        retire_due[retire_pending] = cycle + 2 + draw(23);
        retire_pending             = retire_pending + 1;
      end
    end

    // One B for each write with both handshakes, in order
    while (writes_answered < aw_count && writes_answered < w_count) begin
      b_due[b_tail % QUEUE_LIMIT]  = cycle + 2 + draw(15);
      b_resp[b_tail % QUEUE_LIMIT] = (draw(16) == 0) ? 2'b10 : 2'b00;
      b_tail                       = b_tail + 1;
      writes_answered              = writes_answered + 1;
    end
    if (b_head < b_tail && b_due[b_head % QUEUE_LIMIT] <= cycle) begin
      m_axi_bvalid = 1'b1;
      m_axi_bid    = '0;
      m_axi_bresp  = b_resp[b_head % QUEUE_LIMIT];
      if (m_axi_bready === 1'b1) begin
        b_head        = b_head + 1;
        b_count       = b_count + 1;
        last_activity = cycle;
      end
    end else begin
      m_axi_bvalid = 1'b0;
      m_axi_bid    = 'x;
      m_axi_bresp  = 'x;
    end

    // One retire pulse for the first read that is due
    chosen = -1;
    for (k = 0; k < retire_pending; k = k + 1)
      if (chosen < 0 && retire_due[k] <= cycle)
        chosen = k;
    if (chosen >= 0) begin
      rr_valid           = 1'b1;
      rr_id              = retire_id[chosen];
      retire_pending     = retire_pending - 1;
      retire_id[chosen]  = retire_id[retire_pending];
      retire_due[chosen] = retire_due[retire_pending];
      retire_count       = retire_count + 1;
      last_activity      = cycle;
    end else begin
      rr_valid = 1'b0;
      rr_id    = 'x;
    end
  endtask

  // ==========================================================================
  // Link sender
  // ==========================================================================
  task automatic link_step;
    integer k;

    // A new flit is offered in seven of eight free cycles and held until taken
    if (lnk_valid !== 1'b1 && flit_next * 4 < lane_count && draw(8) != 0) begin
      lnk_valid = 1'b1;
      for (k = 0; k < 4; k = k + 1)
        lnk_data[128*k +: 128] = lanes[flit_next * 4 + k];
    end
    if (lnk_valid === 1'b1 && lnk_ready === 1'b1) begin
      flit_next     = flit_next + 1;
      flit_moving   = 1'b1;
      last_activity = cycle;
    end
  endtask

  // The flit of the last handshake leaves the bus.
  task automatic link_clear;
    if (flit_moving) begin
      lnk_valid   = 1'b0;
      lnk_data    = 'x;
      flit_moving = 1'b0;
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  // Transactions: a write of WINDOW and FLUSH_TIMEOUT with their reset value,
  // STATUS reads during the traffic, and the counters once it has drained,
  // that is once the stream is taken and no port has moved for 32 cycles
  // (two flush timeouts).
  localparam int ACCESS_COUNT = 16;
  logic        access_write [0:ACCESS_COUNT-1];
  logic [11:0] access_offset [0:ACCESS_COUNT-1];
  integer      access_start [0:ACCESS_COUNT-1];
  integer      access_next;
  integer      drained;
  logic        address_done;
  logic        data_done;
  logic        busy;

  task automatic plan_accesses;
    integer k;

    for (k = 0; k < ACCESS_COUNT; k = k + 1) begin
      access_write[k] = 1'b0;
      access_start[k] = 0;
    end
    access_write[0] = 1'b1;  access_offset[0] = 12'h004;
    access_write[1] = 1'b1;  access_offset[1] = 12'h008;
    for (k = 2; k < 8; k = k + 1) begin
      access_offset[k] = 12'h00C;
      access_start[k]  = 40 * k;
    end
    access_offset[8]  = 12'h010;
    access_offset[9]  = 12'h014;
    access_offset[10] = 12'h018;
    access_offset[11] = 12'h020;
    access_offset[12] = 12'h024;
    access_offset[13] = 12'h028;
    access_offset[14] = 12'h02C;
    access_offset[15] = 12'h038;
    for (k = 8; k < ACCESS_COUNT; k = k + 1)
      access_start[k] = -1;
    access_next = 0;
    drained     = -1;
    busy        = 1'b0;
  endtask

  // Runs at the core falling edge before each ctrl_clk rise.
  task automatic control_step;
    s_axil_bready = (draw(4) != 0);
    s_axil_rready = (draw(4) != 0);

    if (drained < 0 && flit_next * 4 >= lane_count && cycle - last_activity >= 32)
      drained = last_activity;
    if (!busy && access_next < ACCESS_COUNT
        && (access_start[access_next] < 0 ? drained >= 0 : cycle >= access_start[access_next])) begin
      busy         = 1'b1;
      address_done = 1'b0;
      data_done    = 1'b0;
      if (access_write[access_next]) begin
        s_axil_awvalid = 1'b1;
        s_axil_awaddr  = access_offset[access_next];
        s_axil_wvalid  = 1'b1;
        s_axil_wdata   = 32'd16;
        s_axil_wstrb   = 4'b0001;
      end else begin
        s_axil_arvalid = 1'b1;
        s_axil_araddr  = access_offset[access_next];
      end
    end

    if (busy && access_write[access_next]) begin
      if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1)
        address_done = 1'b1;
      if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1)
        data_done = 1'b1;
      if (s_axil_bvalid === 1'b1 && s_axil_bready && address_done && data_done) begin
        $display("WRITTEN %03h %0h", access_offset[access_next], s_axil_bresp);
        busy        = 1'b0;
        access_next = access_next + 1;
      end
    end else if (busy) begin
      if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1)
        address_done = 1'b1;
      if (s_axil_rvalid === 1'b1 && s_axil_rready && address_done) begin
        $display("REGISTER %03h %h %0h", access_offset[access_next], s_axil_rdata, s_axil_rresp);
        busy        = 1'b0;
        access_next = access_next + 1;
      end
    end
  endtask

  // Valids fall after the edge of their handshake.
  task automatic control_clear;
    if (address_done) begin
      s_axil_awvalid = 1'b0;
      s_axil_awaddr  = 'x;
      s_axil_arvalid = 1'b0;
      s_axil_araddr  = 'x;
    end
    if (data_done) begin
      s_axil_wvalid = 1'b0;
      s_axil_wdata  = 'x;
      s_axil_wstrb  = 'x;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("reset=%d", reset_cycles)) begin
      $display("FAIL reset_x: +cycles and +reset are needed");
      $finish;
    end
    if (!$value$plusargs("traffic=%d", traffic))
      traffic = 0;
    if (!$value$plusargs("operations=%d", operations))
      operations = 240;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    `include "inputs.svh"
    core_clk   = 1'b0;
    ctrl_clk   = 1'b0;
    test_clk   = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;

    build_stream;
    plan_accesses;
    flit_next       = 0;
    flit_moving     = 1'b0;
    aw_count        = 0;
    w_count         = 0;
    b_count         = 0;
    ar_count        = 0;
    retire_count    = 0;
    writes_answered = 0;
    b_head          = 0;
    b_tail          = 0;
    retire_pending  = 0;
    last_activity   = 0;
    address_done    = 1'b0;
    data_done       = 1'b0;
    if (traffic && lane_count > LANE_LIMIT) begin
      $display("FAIL reset_x: %0d lanes exceed the stream's %0d", lane_count, LANE_LIMIT);
      $finish;
    end

    // both resets for their minimum length in control cycles
    repeat (reset_cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;

    unknown = 0;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge core_clk);
      `include "checks.svh"

      if (traffic) begin
        link_clear;
        fabric_step;
        link_step;
        if (ctrl_clk == 1'b0) begin
          control_clear;
          control_step;
        end
      end
    end
    if (traffic)
      $display("TRAFFIC %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", loads_sent, stores_sent, flit_next,
               lane_count / 4, aw_count, w_count, b_count, ar_count, retire_count, access_next, drained);
    $display("RESET_X DONE %0d", unknown);
    $finish;
  end

endmodule
