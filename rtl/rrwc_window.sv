// ============================================================================
// rrwc_window.sv    Reorder window, SRAM banks and read pipeline
// ============================================================================

module rrwc_window
  import rrwc_pkg::*;
(
  input  logic                             clk,
  input  logic                             clk_window,
  input  logic                             rst,
  input  logic [4:0]                       window_size,

  input  logic                             op_valid,
  input  logic                             op_load,
  input  logic [SOURCE_W-1:0]              op_source,
  input  logic [SEQ_W-1:0]                 op_sequence,
  input  logic [LANE_W-1:0]                op_header,
  input  logic [DATA_W-1:0]                op_data,
  input  logic [1:0]                       op_bank,
  output logic                             op_stall,
  input  logic                             next_valid,
  input  logic                             next_load,
  input  logic [SOURCE_W-1:0]              next_source,
  input  logic [SEQ_W-1:0]                 next_sequence,

  output logic [SOURCES*SLOTS-1:0]         present,
  output logic [SOURCES*SLOTS-1:0]         load_flag,
  output logic [1:0]                       bank_written,
  output logic [SOURCES-1:0]               arrival_row,
  output logic [3:0]                       arrival_slot,
  output logic                             arrival_load,

  input  logic                             pick_valid,
  input  logic                             pick_load,
  input  logic [ID_W-1:0]                  pick_cam_index,
  input  logic [SOURCE_W-1:0]              address_source,
  input  logic [3:0]                       address_slot,

  output logic                             read_valid,
  output logic                             read_load,
  output logic [SOURCE_W-1:0]              read_source,
  output logic [3:0]                       read_slot,
  output logic [ID_W-1:0]                  read_cam_index,
  output logic [LANE_W-1:0]                read_header,
  output logic                             fetch_valid,
  output logic [LINE_W-1:0]                fetch_line,
  output logic [DATA_W-1:0]                read_data,
  input  logic                             hold,

  output logic                             cancel_fetch_valid,
  output logic                             cancel_fetch_load,
  output logic [ID_W-1:0]                  cancel_fetch_cam_index,
  output logic                             cancel_address_valid,
  output logic                             cancel_address_load,
  output logic [ID_W-1:0]                  cancel_address_cam_index,

  output logic                             event_store,
  output logic                             event_load,
  output logic                             event_drop,
  output logic                             event_violation,
  input  logic                             unit_enable,
  output logic                             work
);

  localparam int BANKS        = 2;
  localparam int PAYLOAD_RAMS = DATA_W / LANE_W;

  // ==========================================================================
  // Window state
  // ==========================================================================
  logic [SLOTS-1:0] present_q [SOURCES];
  logic [SLOTS-1:0] load_q    [SOURCES];
  logic [SEQ_W-1:0] base_q    [SOURCES];

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      present[s*SLOTS +: SLOTS]   = present_q[s];
      load_flag[s*SLOTS +: SLOTS] = load_q[s];
    end
  end

  // ==========================================================================
  // Held operation
  // ==========================================================================
  // An operation that stalls stays in the window while the unpacker loads
  // its next operation, so the unpacker sees a registered stall. The window
  // decodes from its own copy of the fields: the held operation's, or else
  // those that the operation register takes. The bank write registers keep
  // the held operation's row, header and data, because nothing else loads
  // them while it waits. The copy runs on the free-running clock, because
  // the first operation after an idle period loads while this unit's clock
  // may still be off.
  logic                held_q;
  logic                wait_q;
  logic                take_op;
  logic                stall;
  logic                current_valid;
  logic                current_load;
  logic [SOURCE_W-1:0] current_source;
  logic [SEQ_W-1:0]    current_sequence;

  assign take_op = op_valid && !held_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (!(current_valid && stall)) begin
      current_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!(current_valid && stall)) begin
      current_load     <= next_load;
      current_source   <= next_source;
      current_sequence <= next_sequence;
    end
  end

  assign op_stall = held_q;

  // ==========================================================================
  // Arrival decode
  // ==========================================================================
  logic [SOURCES-1:0] head_present;
  logic [SOURCES-1:0] source_select;
  logic [SOURCES-1:0] near_source;
  logic [SOURCES-1:0] ahead_source;
  logic [SOURCES-1:0] taken_source;
  logic [3:0]         op_slot;
  logic               slot_taken;
  logic               near;
  logic               stall_condition;
  logic               near_arrival;
  logic               arrive;

  // The distance to every base is computed in parallel and the source only
  // selects a result. The upper half of the distance is formed for both
  // values of the borrow out of the lower half, in carry-select form.
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      logic       borrow;
      logic [3:0] upper;
      logic [3:0] upper_less;
      logic [3:0] span;
      borrow           = current_sequence[3:0] < base_q[s][3:0];
      upper            = current_sequence[7:4] + (~base_q[s][7:4] + 1'b1);
      upper_less       = current_sequence[7:4] + ~base_q[s][7:4];
      span             = borrow ? upper_less : upper;
      head_present[s]  = present_q[s][base_q[s][3:0]];
      taken_source[s]  = present_q[s][current_sequence[3:0]];
      source_select[s] = current_source == SOURCE_W'(s);
      near_source[s]   = span == 4'd0;
      ahead_source[s]  = !span[3] && span != 4'd0;
    end
  end

  assign op_slot    = current_sequence[3:0];
  assign slot_taken = |(taken_source & source_select);
  assign near       = |(near_source & source_select);

  assign stall_condition = current_valid && (|(ahead_source & head_present & source_select));

  // An operation that stalled waits one more cycle after its distance
  // clears. Its bank is not reserved against reads while it waits, so the
  // extra cycle lets the scheduler see the bank as written before the write.
  assign stall = wait_q || stall_condition;

  // A near arrival never stalls, so the bitmap row enables skip the stall
  // check and the slot lookup. Setting a bit that is already set changes
  // nothing, and a commit clear wins because a set on the committing slot is
  // a duplicate.
  assign arrival_row  = (current_valid && !wait_q) ? (near_source & source_select) : '0;
  assign arrival_slot = op_slot;
  assign arrival_load = current_load;
  assign near_arrival = current_valid && !wait_q && near;
  assign arrive       = near_arrival && !slot_taken;

  logic held_next;

  assign held_next = current_valid && stall;

  always_ff @(posedge clk_window) begin
    if (rst) begin
      wait_q <= 1'b0;
      held_q <= 1'b0;
    end else begin
      wait_q <= stall_condition;
      held_q <= held_next;
    end
  end

  // The bank check of the scheduler starts from flops. A held operation
  // reserves its bank only in the cycle of its arrival, which follows the
  // cycle in which its stall clears.
  logic [1:0] held_bank_q;
  logic [1:0] held_bank_next;

  assign held_bank_next = {current_valid && wait_q && !stall_condition &&  current_sequence[0],
                           current_valid && wait_q && !stall_condition && !current_sequence[0]};

  always_ff @(posedge clk_window) begin
    if (rst) begin
      held_bank_q <= '0;
    end else begin
      held_bank_q <= held_bank_next;
    end
  end

  assign bank_written = held_q ? held_bank_q : op_bank;

  // ==========================================================================
  // Arrival bitmap, load flags and bases
  // ==========================================================================
  logic commit;

  assign commit = read_valid;

  // Each source row of the bitmap and of the load flags is written whole
  // under one enable, so that a row takes one register gate and an idle row
  // is not clocked.
  logic [SOURCES-1:0] commit_row;
  logic [SOURCES-1:0] row_write;
  logic [SLOTS-1:0]   slot_clear;
  logic [SLOTS-1:0]   slot_set;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_clear[k] = read_slot == 4'(k);
      slot_set[k]   = op_slot == 4'(k);
    end
    for (int s = 0; s < SOURCES; s++) begin
      commit_row[s] = commit && read_source == SOURCE_W'(s);
      row_write[s]  = rst || commit_row[s] || arrival_row[s];
    end
  end

  always_ff @(posedge clk_window) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (row_write[s]) begin
        if (rst) begin
          present_q[s] <= '0;
        end else if (commit_row[s]) begin
          present_q[s] <= (present_q[s] & ~slot_clear) | (arrival_row[s] ? slot_set & ~slot_clear : '0);
        end else begin
          present_q[s] <= present_q[s] | slot_set;
        end
      end
    end
  end

  always_ff @(posedge clk_window) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (arrival_row[s]) begin
        load_q[s] <= (load_q[s] & ~(slot_set & ~present_q[s])) | ({SLOTS{current_load}} & slot_set & ~present_q[s]);
      end
    end
  end

  always_ff @(posedge clk_window) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (rst) begin
        base_q[s] <= '0;
      end else if (commit && read_source == SOURCE_W'(s)) begin
        base_q[s] <= base_q[s] + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Write registers, one set per bank
  // ==========================================================================
  logic [BANKS-1:0]  write_valid_q;
  logic [BANKS-1:0]  write_valid_next;
  logic [BANKS-1:0]  write_load_q;
  logic [7:0]        write_row_q    [BANKS];
  logic [LANE_W-1:0] write_header_q [BANKS];
  logic [DATA_W-1:0] write_data_q   [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_valid_next[b] = arrive && op_slot[0] == 1'(b);
    end
  end

  always_ff @(posedge clk_window) begin
    if (rst) begin
      write_valid_q <= '0;
    end else begin
      write_valid_q <= write_valid_next;
    end
  end

  // Data registers load on the bank bit alone, so the distance check stays
  // off their enables. They load from the operation register only, and a
  // held operation finds its own values still in place.
  always_ff @(posedge clk_window) begin
    for (int b = 0; b < BANKS; b++) begin
      if (take_op && op_sequence[0] == 1'(b)) begin
        write_load_q[b]   <= op_load;
        write_row_q[b]    <= {op_source, op_sequence[3:1]};
        write_header_q[b] <= op_header;
      end
      if (take_op && !op_load && op_sequence[0] == 1'(b)) begin
        write_data_q[b] <= op_data;
      end
    end
  end

  // ==========================================================================
  // Read address register
  // ==========================================================================
  logic                cancel_q;
  logic [SOURCE_W-1:0] cancel_source_q;

  logic                address_valid_q;
  logic                address_load_q;
  logic [ID_W-1:0]     address_cam_index_q;

  always_ff @(posedge clk_window) begin
    if (rst) begin
      address_valid_q <= 1'b0;
    end else begin
      address_valid_q <= pick_valid;
    end
  end

  always_ff @(posedge clk_window) begin
    if (pick_valid) begin
      address_load_q      <= pick_load;
      address_cam_index_q <= pick_cam_index;
    end
  end

  // ==========================================================================
  // SRAM banks
  // ==========================================================================
  logic [LANE_W-1:0] header_out  [BANKS];
  logic [DATA_W-1:0] payload_out [BANKS];

  logic [BANKS-1:0] macro_enable;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic       read_here;
    logic       header_enable;
    logic       payload_enable;
    logic [7:0] row;

    assign read_here      = address_valid_q && address_slot[0] == 1'(b);
    assign header_enable  = write_valid_q[b] || read_here;
    assign payload_enable = (write_valid_q[b] && !write_load_q[b]) || (read_here && !address_load_q);
    assign row            = write_valid_q[b] ? write_row_q[b] : {address_source, address_slot[3:1]};
    assign macro_enable[b] = header_enable || payload_enable;

    rrwc_sram u_header (
      .clk        (clk_window),
      .enable     (header_enable),
      .write      (write_valid_q[b]),
      .address    (row),
      .write_data (write_header_q[b]),
      .read_data  (header_out[b])
    );

    for (genvar lane = 0; lane < PAYLOAD_RAMS; lane++) begin : g_lane
      rrwc_sram u_payload (
        .clk        (clk_window),
        .enable     (payload_enable),
        .write      (write_valid_q[b]),
        .address    (row),
        .write_data (write_data_q[b][lane*LANE_W +: LANE_W]),
        .read_data  (payload_out[b][lane*LANE_W +: LANE_W])
      );
    end
  end

  // ==========================================================================
  // Bank mux stage
  // ==========================================================================
  logic                fetch_valid_q;
  logic                fetch_valid_next;
  logic                fetch_load_q;
  logic [SOURCE_W-1:0] fetch_source_q;
  logic [3:0]          fetch_slot_q;
  logic                fetch_even_q;
  logic [ID_W-1:0]     fetch_cam_index_q;

  assign cancel_address_valid     = address_valid_q
                                    && ((hold && address_source == read_source)
                                        || (cancel_q && address_source == cancel_source_q));
  assign cancel_address_load      = address_load_q;
  assign cancel_address_cam_index = address_cam_index_q;

  assign fetch_valid_next = address_valid_q && !cancel_address_valid;

  always_ff @(posedge clk_window) begin
    if (rst) begin
      fetch_valid_q <= 1'b0;
    end else begin
      fetch_valid_q <= fetch_valid_next;
    end
  end

  always_ff @(posedge clk_window) begin
    if (address_valid_q) begin
      fetch_load_q      <= address_load_q;
      fetch_source_q    <= address_source;
      fetch_slot_q      <= address_slot;
      fetch_even_q      <= !address_slot[0];
      fetch_cam_index_q <= address_cam_index_q;
    end
  end

  // ==========================================================================
  // Read register
  // ==========================================================================
  logic                read_valid_q;
  logic                read_valid_next;
  logic                read_load_q;
  logic [SOURCE_W-1:0] read_source_q;
  logic [3:0]          read_slot_q;
  logic [ID_W-1:0]     read_cam_index_q;
  logic [LANE_W-1:0]   read_header_q;
  logic [DATA_W-1:0]   read_data_q;

  assign cancel_fetch_valid     = fetch_valid_q && hold && fetch_source_q == read_source;
  assign cancel_fetch_load      = fetch_load_q;
  assign cancel_fetch_cam_index = fetch_cam_index_q;

  assign read_valid_next = fetch_valid_q && !cancel_fetch_valid;

  always_ff @(posedge clk_window) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read_valid_next;
    end
  end

  always_ff @(posedge clk_window) begin
    if (fetch_valid_q) begin
      read_load_q      <= fetch_load_q;
      read_source_q    <= fetch_source_q;
      read_slot_q      <= fetch_slot_q;
      read_cam_index_q <= fetch_cam_index_q;
      read_header_q    <= header_out[fetch_slot_q[0]];
    end
    if (fetch_valid_q && !fetch_load_q) begin
      read_data_q <= payload_out[fetch_slot_q[0]];
    end
  end

  assign read_valid     = read_valid_q;
  assign read_load      = read_load_q;
  assign read_source    = read_source_q;
  assign read_slot      = read_slot_q;
  assign read_cam_index = read_cam_index_q;
  assign read_header    = read_header_q;
  assign read_data      = read_data_q;
  assign fetch_valid    = fetch_valid_q;

  // The line for the CAM compare has its own bank select flop, which keeps
  // it off the select of the 640-bit bank mux.
  assign fetch_line = fetch_even_q ? header_out[0][HDR_LINE_LSB +: LINE_W]
                                   : header_out[1][HDR_LINE_LSB +: LINE_W];

  // ==========================================================================
  // Cancel of the pick made in the hold cycle
  // ==========================================================================
  // The hold decision comes too late to stop the pick of its own cycle, so
  // that pick is cancelled one cycle later from the read address register.
  always_ff @(posedge clk_window) begin
    if (rst) begin
      cancel_q <= 1'b0;
    end else begin
      cancel_q <= hold;
    end
  end

  always_ff @(posedge clk_window) begin
    if (hold) begin
      cancel_source_q <= read_source_q;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================
  // Events are formed one cycle after the arrival, from registers on the
  // free-running clock. An operation was taken when it was looked at and
  // did not go on waiting.
  logic       looked_q;
  logic       looked_load_q;
  logic       arrive_q;
  logic [3:0] arrival_slot_q;
  logic [3:0] arrival_base_q;
  logic       taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      looked_q <= 1'b0;
      arrive_q <= 1'b0;
    end else begin
      looked_q <= current_valid;
      arrive_q <= arrive;
    end
  end

  always_ff @(posedge clk) begin
    if (current_valid) begin
      looked_load_q <= current_load;
    end
    if (arrive) begin
      arrival_slot_q <= op_slot;
      arrival_base_q <= base_q[current_source][3:0];
    end
  end

  assign taken           = looked_q && !held_q;
  assign event_store     = taken && !looked_load_q;
  assign event_load      = taken && looked_load_q;
  assign event_drop      = taken && !arrive_q;
  assign event_violation = arrive_q && {1'b0, arrival_slot_q - arrival_base_q} >= window_size;

  // ==========================================================================
  // Unit clock request
  // ==========================================================================
  // The window's registers load only for an operation in the window stage
  // (held or not), a bank write, an operation in the read pipeline or a
  // cancel. Bits waiting in the bitmap need no edge. A pick is covered by the
  // scheduler's own request.
  assign work = current_valid || (|write_valid_q) || address_valid_q || fetch_valid_q
                || read_valid_q || cancel_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always @(posedge clk) begin
    if (!rst) begin
      for (int b = 0; b < BANKS; b++) begin
        assert (!(write_valid_q[b] && address_valid_q && address_slot[0] == 1'(b)));
      end
      assert (!(read_valid_q && !present_q[read_source_q][read_slot_q]));
      assert (!(read_valid_q && base_q[read_source_q][3:0] != read_slot_q));
      assert (held_bank_q == (held_q && !wait_q ? {current_sequence[0], !current_sequence[0]} : 2'b00))
        else $error("held bank flags disagree");
      assert (current_valid == (held_q || op_valid))
        else $error("window copy of the operation valid disagrees");
      assert (!(current_valid && !held_q && {current_load, current_source, current_sequence}
                                             != {op_load, op_source, op_sequence}))
        else $error("window copy of the operation fields disagrees");
      assert (op_bank == (op_valid ? {op_sequence[0], !op_sequence[0]} : 2'b00))
        else $error("operation bank flags disagree");
      assert (!(fetch_valid_q && fetch_even_q == fetch_slot_q[0]))
        else $error("fetch bank select disagrees");
      assert (!(wait_q && !current_valid))
        else $error("window wait flag without an operation");
    end
  end

  always @(posedge clk) begin
    if (!rst && !unit_enable) begin
      assert ({wait_q, held_q, held_bank_q} == {stall_condition, held_next, held_bank_next})
        else $error("window hold flags change with the window clock off");
      assert (!(|row_write) && !take_op && write_valid_q == write_valid_next)
        else $error("window bitmap or bank write registers change with the window clock off");
      assert (!pick_valid && !address_valid_q && fetch_valid_q == fetch_valid_next)
        else $error("read address or fetch registers change with the window clock off");
      assert (!fetch_valid_q && read_valid_q == read_valid_next && !hold && !cancel_q)
        else $error("read register or cancel changes with the window clock off");
      assert (macro_enable == '0)
        else $error("SRAM access with the window clock off");
    end
  end

endmodule
