// ============================================================================
// rrwc_unpack.sv    Flit unpacker and ingress skid buffer
// ============================================================================

module rrwc_unpack
  import rrwc_pkg::*;
(
  input  logic                clk,
  input  logic                clk_unpack,
  input  logic                rst,

  input  logic                lnk_valid,
  output logic                lnk_ready,
  input  logic [DATA_W-1:0]   lnk_data,

  output logic                op_valid,
  output logic                op_load,
  output logic [SOURCE_W-1:0] op_source,
  output logic [SEQ_W-1:0]    op_sequence,
  output logic [LINE_W-1:0]   op_line,
  output logic [MASK_W-1:0]   op_mask,
  output logic [LANE_W-1:0]   op_header,
  output logic [DATA_W-1:0]   op_data,
  output logic [1:0]          op_bank,
  input  logic                op_stall,

  output logic                next_valid,
  output logic                next_load,
  output logic [SOURCE_W-1:0] next_source,
  output logic [SEQ_W-1:0]    next_sequence,

  input  logic                unit_enable,
  output logic                work
);

  // Four flits: the two-flit lane window, one flit for the lanes a store
  // takes beyond four, and the skid flit behind the registered lnk_ready.
  localparam int FLIT_DEPTH = 4;
  localparam int FLIT_PTR_W = $clog2(FLIT_DEPTH);
  localparam int LANES      = DATA_W / LANE_W;

  // ==========================================================================
  // Flit buffer
  // ==========================================================================
  // The flits sit on the unit clock, and a push opens the unit gate in its
  // own cycle, so the first flit after an idle period still lands. The
  // pointers and the count stay on the root clock.
  logic [DATA_W-1:0]     flit_q [FLIT_DEPTH];
  logic [FLIT_PTR_W-1:0] write_pointer_q;
  logic [FLIT_PTR_W:0]   flit_count_q;
  logic                  lnk_ready_q;
  logic                  push;
  logic [1:0]            pops;
  logic [FLIT_PTR_W:0]   flit_count_next;

  assign push            = lnk_valid & lnk_ready_q;
  assign flit_count_next = flit_count_q + (FLIT_PTR_W+1)'(push) - (FLIT_PTR_W+1)'(pops);

  always_ff @(posedge clk_unpack) begin
    for (int slot = 0; slot < FLIT_DEPTH; slot++) begin
      if (push && write_pointer_q == FLIT_PTR_W'(slot)) begin
        flit_q[slot] <= lnk_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      flit_count_q    <= '0;
      lnk_ready_q     <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      flit_count_q <= flit_count_next;
      lnk_ready_q  <= flit_count_next < (FLIT_PTR_W+1)'(FLIT_DEPTH);
    end
  end

  assign lnk_ready = lnk_ready_q;

  // ==========================================================================
  // Lane window
  // ==========================================================================
  logic [FLIT_PTR_W-1:0] read_pointer_q;
  logic [1:0]            lane_pointer_q;
  logic [LANE_W-1:0]     window_lane [2*LANES];
  logic                  head_present;
  logic                  next_present;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      window_lane[lane]         = flit_q[read_pointer_q][lane*LANE_W +: LANE_W];
      window_lane[LANES + lane] = flit_q[FLIT_PTR_W'(read_pointer_q + 1'b1)][lane*LANE_W +: LANE_W];
    end
  end

  assign head_present = flit_count_q != '0;
  assign next_present = flit_count_q > (FLIT_PTR_W+1)'(1);

  // ==========================================================================
  // Header decode
  // ==========================================================================
  logic [LANE_W-1:0] header;
  logic [1:0]        opcode;
  logic              is_load;
  logic              is_store;
  logic              is_skip;
  logic [LANES-1:0]  skip_lane;
  logic [3:0]        skip_target;

  assign header   = window_lane[{1'b0, lane_pointer_q}];
  assign opcode   = header[HDR_OPCODE_LSB +: 2];
  assign is_load  = opcode == OP_LOAD;
  assign is_store = opcode == OP_STORE;
  assign is_skip  = !is_load && !is_store;

  // NOP runs inside one flit are passed over in a single cycle
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      skip_lane[lane] = window_lane[lane][HDR_OPCODE_LSB +: 2] == OP_NOP ||
                        window_lane[lane][HDR_OPCODE_LSB +: 2] == OP_RESERVED;
    end
    skip_target = 4'(LANES);
    for (int lane = LANES - 1; lane > 0; lane--) begin
      if (lane > int'(lane_pointer_q) && !skip_lane[lane]) begin
        skip_target = 4'(lane);
      end
    end
  end

  // ==========================================================================
  // Extraction and lane pointer
  // ==========================================================================
  logic       op_valid_q;
  logic       take;
  logic       extract_load;
  logic       extract_store;
  logic       extract;
  logic       skip;
  logic [3:0] lane_position_next;
  logic [1:0] bank_next;

  assign take          = !op_valid_q || !op_stall;
  assign extract_load  = head_present && is_load && take;
  assign extract_store = head_present && next_present && is_store && take;
  assign extract       = extract_load || extract_store;
  assign skip          = head_present && is_skip;

  always_comb begin
    lane_position_next = {2'b00, lane_pointer_q};
    if (extract_load) begin
      lane_position_next = {2'b00, lane_pointer_q} + 4'd1;
    end else if (extract_store) begin
      lane_position_next = {2'b00, lane_pointer_q} + 4'd5;
    end else if (skip) begin
      lane_position_next = skip_target;
    end
  end

  assign pops = lane_position_next[3:2];

  always_ff @(posedge clk_unpack) begin
    if (rst) begin
      read_pointer_q <= '0;
      lane_pointer_q <= '0;
    end else if (extract || skip) begin
      read_pointer_q <= read_pointer_q + FLIT_PTR_W'(pops);
      lane_pointer_q <= lane_position_next[1:0];
    end
  end

  // ==========================================================================
  // Operation register
  // ==========================================================================
  logic [LANE_W-1:0] op_header_q;
  logic [DATA_W-1:0] op_data_q;
  logic [DATA_W-1:0] payload;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      payload[lane*LANE_W +: LANE_W] = window_lane[3'(lane_pointer_q) + 3'(lane + 1)];
    end
  end

  // The bank of a valid operation has its own register, for the
  // scheduler's bank check. The valid and the bank run on the free-running
  // clock, so an operation register that only empties needs no unit edge.
  logic [1:0] op_bank_q;

  assign bank_next = {extract && header[HDR_SEQUENCE_LSB], extract && !header[HDR_SEQUENCE_LSB]};

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid_q <= 1'b0;
      op_bank_q  <= '0;
    end else if (take) begin
      op_valid_q <= extract;
      op_bank_q  <= bank_next;
    end
  end

  always_ff @(posedge clk_unpack) begin
    if (extract) begin
      op_header_q <= header;
    end
  end

  always_ff @(posedge clk_unpack) begin
    if (extract_store) begin
      op_data_q <= payload;
    end
  end

  assign op_valid    = op_valid_q;
  assign op_header   = op_header_q;
  assign op_load     = op_header_q[HDR_OPCODE_LSB +: 2] == OP_LOAD;
  assign op_source   = op_header_q[HDR_SOURCE_LSB +: SOURCE_W];
  assign op_sequence = op_header_q[HDR_SEQUENCE_LSB +: SEQ_W];
  assign op_line     = op_header_q[HDR_LINE_LSB +: LINE_W];
  assign op_mask     = op_header_q[HDR_MASK_LSB +: MASK_W];
  assign op_data     = op_data_q;
  assign op_bank     = op_bank_q;

  // What the operation register holds from the next cycle on, for the
  // window's own copy of the fields it decodes
  logic [HDR_LINE_LSB-1:0] next_fields;

  assign next_fields   = extract ? header[HDR_LINE_LSB-1:0] : op_header_q[HDR_LINE_LSB-1:0];
  assign next_valid    = take ? extract : op_valid_q;
  assign next_load     = next_fields[HDR_OPCODE_LSB +: 2] == OP_LOAD;
  assign next_source   = next_fields[HDR_SOURCE_LSB +: SOURCE_W];
  assign next_sequence = next_fields[HDR_SEQUENCE_LSB +: SEQ_W];

  // ==========================================================================
  // Unit clock request
  // ==========================================================================
  // A flit is written, or a lane is taken or passed over. A header that
  // waits for its payload flit or for a stalled operation register loads
  // nothing, and the lanes cannot move until a flit arrives or the
  // operation register drains. The lane decode is too deep for the gate
  // enable, so a wait is registered here and closes the gate from its
  // second cycle on. The link valid enters without lnk_ready, because it
  // arrives late in the cycle and lnk_ready is low only while the buffer
  // is full.
  logic drain;
  logic waiting_q;

  assign drain = op_valid_q && !op_stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting_q <= 1'b0;
    end else begin
      waiting_q <= head_present && !extract && !skip && !push;
    end
  end

  assign work = lnk_valid || (head_present && (!waiting_q || drain));

  // ==========================================================================
  // Checks
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && flit_count_q == (FLIT_PTR_W+1)'(FLIT_DEPTH)))
        else $error("flit buffer overrun");
      assert (flit_count_q >= (FLIT_PTR_W+1)'(pops))
        else $error("flit buffer underrun");
      assert (!(waiting_q && (extract || skip) && !drain))
        else $error("lane taken while the unpacker waits");
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !unit_enable) begin
      assert (!push)
        else $error("flit written with the unpack clock off");
      assert (!(extract || skip))
        else $error("lane pointer moves with the unpack clock off");
    end
  end

endmodule
