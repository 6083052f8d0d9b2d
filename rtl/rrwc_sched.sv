// ============================================================================
// rrwc_sched.sv    Round-robin pick, credits and CAM index reservation
// ============================================================================

module rrwc_sched
  import rrwc_pkg::*;
#(
  parameter int CAM_DEPTH = 24
)
(
  input  logic                           clk,
  input  logic                           clk_window,
  input  logic                           rst,

  input  logic [SOURCES*SLOTS-1:0]       present,
  input  logic [SOURCES*SLOTS-1:0]       load_flag,
  input  logic [1:0]                     bank_written,
  input  logic [SOURCES-1:0]             arrival_row,
  input  logic [3:0]                     arrival_slot,
  input  logic                           arrival_load,

  output logic                           pick_valid,
  output logic                           pick_load,
  output logic [ID_W-1:0]                pick_cam_index,
  output logic [SOURCE_W-1:0]            address_source,
  output logic [3:0]                     address_slot,

  input  logic                           commit_valid,
  input  logic                           commit_load,
  input  logic [SOURCE_W-1:0]            commit_source,
  input  logic [3:0]                     commit_slot,
  input  logic [ID_W-1:0]                commit_cam_index,
  input  logic                           hold,

  input  logic                           release_valid,
  input  logic [SOURCE_W-1:0]            release_source,
  input  logic                           release_request,

  input  logic                           cancel_fetch_valid,
  input  logic                           cancel_fetch_load,
  input  logic [ID_W-1:0]                cancel_fetch_cam_index,
  input  logic                           cancel_address_valid,
  input  logic                           cancel_address_load,
  input  logic [ID_W-1:0]                cancel_address_cam_index,

  input  logic [CAM_DEPTH-1:0]           cam_valid,

  input  logic                           write_return,
  input  logic                           timeout_request,
  input  logic                           timeout_take,
  output logic                           write_credit_available,

  input  logic                           egress_credit_return,
  input  logic                           tracker_credit_return,
  input  logic                           ar_credit_return,

  input  logic                           unit_enable,
  output logic                           work
);

  localparam int HOLD_CREDIT_W    = $clog2(HOLD_DEPTH + 1);
  localparam int EGRESS_CREDIT_W  = $clog2(EGRESS_DEPTH + 1);
  localparam int TRACKER_CREDIT_W = $clog2(TRACKER_DEPTH + 1);
  localparam int AR_CREDIT_W      = $clog2(AR_DEPTH + 1);

  // Bit i is set when any bit below i is set. The prefix OR is written as a
  // log-depth tree because a ripple form survives synthesis as a chain.
  function automatic logic [63:0] below_any(input logic [63:0] bits);
    logic [63:0] span;
    span = bits << 1;
    for (int step = 1; step < 64; step = step * 2) begin
      span = span | (span << step);
    end
    return span;
  endfunction

  // ==========================================================================
  // Per-source state
  // ==========================================================================
  logic [3:0]          pointer_q [SOURCES];
  logic [SOURCES-1:0]  blocked_q;
  logic [SOURCES-1:0]  rewind_select_q;
  logic [3:0]          rewind_slot_q;

  // ==========================================================================
  // Credit state
  // ==========================================================================
  // Every counter takes a pick one cycle late, from registered pick flags,
  // and keeps registered tests for one and for two credits left. A source
  // may ask while the counter, less a pick still on its way, leaves one, so
  // the pick never reaches a counter in its own cycle. The CAM index is
  // chosen one cycle ahead.
  logic [HOLD_CREDIT_W-1:0]    hold_credit_q;
  logic [EGRESS_CREDIT_W-1:0]  egress_credit_q;
  logic [TRACKER_CREDIT_W-1:0] tracker_credit_q;
  logic [AR_CREDIT_W-1:0]      ar_credit_q;
  logic                        hold_one_q;
  logic                        hold_two_q;
  logic                        ar_one_q;
  logic                        ar_two_q;
  logic                        pick_store_q;
  logic                        pick_read_q;
  logic                        egress_one_q;
  logic                        egress_two_q;
  logic                        tracker_one_q;
  logic                        tracker_two_q;
  logic                        write_take_q;
  logic                        store_ok;
  logic                        ar_ok;
  logic                        write_ok;
  logic [CAM_DEPTH-1:0]        reserved_q;
  logic [CAM_DEPTH-1:0]        cam_choice_q;
  logic [CAM_DEPTH-1:0]        cam_used_q;
  logic                        cam_ok_q;
  logic                        load_ok;

  assign store_ok               = hold_two_q || (hold_one_q && !pick_store_q);
  assign ar_ok                  = ar_two_q || (ar_one_q && !pick_read_q);
  assign load_ok                = cam_ok_q && ar_ok;
  assign write_ok               = (egress_two_q || (egress_one_q && !write_take_q))
                                  && (tracker_two_q || (tracker_one_q && !write_take_q));
  assign write_credit_available = write_ok;

  always_comb begin
    pick_cam_index = '0;
    for (int i = 0; i < CAM_DEPTH; i++) begin
      pick_cam_index = pick_cam_index | ({ID_W{cam_choice_q[i]}} & ID_W'(i));
    end
  end

  // ==========================================================================
  // Head of each source
  // ==========================================================================
  // A pick moves its source's pointer and head one cycle later, from the
  // registered pick, so the grant loads nothing but picked_q. In between,
  // the source's pointer reads one higher and its head is the next slot,
  // which ahead_q holds ready. The slot at the pointer and the slot after it
  // are kept in flops, so the requests skip the 16:1 lookup. The lookup runs
  // at the pointer instead while the source is blocked, which refreshes the
  // head after a rewind. An arrival in the same cycle is merged in, so a
  // source is picked from the bit set one cycle earlier. An arrival on a slot
  // that is already present is a duplicate and leaves its flags alone.
  logic [SOURCES-1:0] picked_q;
  logic [SOURCES-1:0] head_q;
  logic [SOURCES-1:0] head_load_q;
  logic [SOURCES-1:0] ahead_q;
  logic [SOURCES-1:0] ahead_load_q;
  logic [3:0]         pointer_now [SOURCES];
  logic [SOURCES-1:0] head_now;
  logic [SOURCES-1:0] head_load_now;
  logic [SOURCES-1:0] lookup_present;
  logic [SOURCES-1:0] lookup_load;
  logic [SOURCES-1:0] arrival_here;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      logic [3:0] slot;
      logic       slot_arrival;
      pointer_now[s]    = pointer_q[s] + 4'(picked_q[s]);
      head_now[s]       = picked_q[s] ? ahead_q[s] : head_q[s];
      head_load_now[s]  = picked_q[s] ? ahead_load_q[s] : head_load_q[s];
      slot              = blocked_q[s] ? pointer_now[s] : pointer_now[s] + 1'b1;
      slot_arrival      = arrival_row[s] && arrival_slot == slot && !present[s*SLOTS + int'(slot)];
      lookup_present[s] = present[s*SLOTS + int'(slot)] || slot_arrival;
      lookup_load[s]    = slot_arrival ? arrival_load
                                           : load_flag[s*SLOTS + int'(slot)] && present[s*SLOTS + int'(slot)];
      arrival_here[s]   = arrival_row[s] && arrival_slot == pointer_now[s] && !head_now[s];
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================
  logic [SOURCES-1:0] request;
  logic               pick_allowed;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      request[s] = head_now[s]
                   && !bank_written[pointer_now[s][0]]
                   && !blocked_q[s]
                   && !rewind_select_q[s]
                   && (head_load_now[s] ? load_ok : store_ok);
    end
  end

  // Every operation needs a write credit, and a timed-out line or a release
  // waiting for a bubble stops all picks.
  assign pick_allowed = write_ok && !timeout_request && !release_request;

  // ==========================================================================
  // Round robin
  // ==========================================================================
  // Sources above the one picked last come first. The mask is formed from
  // the registered pick, so the grant loads nothing but picked_q. Both
  // priority searches run in parallel, and the mask only selects between
  // their results. The type of the winner comes from searches of its own:
  // the first request is a load when some load has no store ahead of it.
  logic [SOURCES-1:0] priority_q;
  logic [SOURCES-1:0] priority_mask;
  logic [SOURCES-1:0] upper_request;
  logic [SOURCES-1:0] upper_below;
  logic [SOURCES-1:0] request_below;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0] load_request;
  logic [SOURCES-1:0] store_request;
  logic [SOURCES-1:0] upper_load;
  logic [SOURCES-1:0] upper_store;
  logic               first_load;
  logic               upper_first_load;

  assign priority_mask = (|picked_q) ? SOURCES'(below_any(64'(picked_q))) : priority_q;

  always_ff @(posedge clk_window) begin
    if (rst) begin
      priority_q <= '0;
    end else begin
      priority_q <= priority_mask;
    end
  end

  assign upper_request = request & priority_mask;
  assign upper_below   = SOURCES'(below_any(64'(upper_request)));
  assign request_below = SOURCES'(below_any(64'(request)));
  assign grant         = (|upper_request) ? (upper_request & ~upper_below) : (request & ~request_below);

  assign load_request     = request & head_load_now;
  assign store_request    = request & ~head_load_now;
  assign upper_load       = load_request & priority_mask;
  assign upper_store      = store_request & priority_mask;
  assign first_load       = |(load_request & ~SOURCES'(below_any(64'(store_request))));
  assign upper_first_load = |(upper_load & ~SOURCES'(below_any(64'(upper_store))));

  assign pick_valid = pick_allowed && (|request);
  assign pick_load  = (|upper_request) ? upper_first_load : first_load;

  always_ff @(posedge clk_window) begin
    if (rst) begin
      picked_q <= '0;
    end else begin
      picked_q <= pick_valid ? grant : '0;
    end
  end

  // ==========================================================================
  // Read address
  // ==========================================================================
  // The source and slot are decoded from the registered pick in the read
  // cycle, which takes the 32:1 pointer mux out of the pick. The picked
  // source's pointer still holds the picked slot then.
  always_comb begin
    address_source = '0;
    address_slot   = '0;
    for (int s = 0; s < SOURCES; s++) begin
      address_source = address_source | ({SOURCE_W{picked_q[s]}} & SOURCE_W'(s));
      address_slot   = address_slot   | ({4{picked_q[s]}} & pointer_q[s]);
    end
  end

  // ==========================================================================
  // Pick pointers and blocking
  // ==========================================================================
  // A hold rewinds and blocks its source one cycle later from registers, to
  // keep the CAM compare off the pointers. The source is masked from the
  // requests in that cycle, and its pick of the hold cycle is cancelled in
  // the read address register.
  always_ff @(posedge clk_window) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (rst) begin
        rewind_select_q[s] <= 1'b0;
      end else begin
        rewind_select_q[s] <= hold && commit_source == SOURCE_W'(s);
      end
    end
  end

  always_ff @(posedge clk_window) begin
    if (hold) begin
      rewind_slot_q <= commit_slot + 1'b1;
    end
  end

  always_ff @(posedge clk_window) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (rst) begin
        pointer_q[s] <= '0;
      end else if (rewind_select_q[s]) begin
        pointer_q[s] <= rewind_slot_q;
      end else if (picked_q[s]) begin
        pointer_q[s] <= pointer_now[s];
      end
    end
  end

  logic [SOURCES-1:0] head_next;
  logic [SOURCES-1:0] head_load_next;

  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      if (rewind_select_q[s]) begin
        head_next[s]      = 1'b0;
        head_load_next[s] = 1'b0;
      end else if (blocked_q[s]) begin
        head_next[s]      = lookup_present[s];
        head_load_next[s] = lookup_load[s];
      end else if (arrival_here[s]) begin
        head_next[s]      = 1'b1;
        head_load_next[s] = arrival_load;
      end else begin
        head_next[s]      = head_now[s];
        head_load_next[s] = head_load_now[s];
      end
    end
  end

  always_ff @(posedge clk_window) begin
    if (rst) begin
      head_q       <= '0;
      head_load_q  <= '0;
      ahead_q      <= '0;
      ahead_load_q <= '0;
    end else begin
      head_q       <= head_next;
      head_load_q  <= head_load_next;
      ahead_q      <= lookup_present;
      ahead_load_q <= lookup_load;
    end
  end

  always_ff @(posedge clk_window) begin
    for (int s = 0; s < SOURCES; s++) begin
      if (rst) begin
        blocked_q[s] <= 1'b0;
      end else if (rewind_select_q[s]) begin
        blocked_q[s] <= 1'b1;
      end else if (release_valid && release_source == SOURCE_W'(s)) begin
        blocked_q[s] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Credit counters (free-running clock)
  // ==========================================================================
  logic                        pick_store;
  logic                        pick_read;
  logic                        write_take;
  logic [1:0]                  cancel_count;
  logic [1:0]                  cancel_stores;
  logic [1:0]                  cancel_loads;
  logic [2:0]                  hold_returns;
  logic [2:0]                  write_returns;
  logic [2:0]                  hold_returns_q;
  logic [2:0]                  write_returns_q;
  logic [1:0]                  ar_cancels_q;
  logic [HOLD_CREDIT_W:0]      hold_sum;
  logic [EGRESS_CREDIT_W:0]    egress_sum;
  logic [TRACKER_CREDIT_W:0]   tracker_sum;
  logic [AR_CREDIT_W:0]        ar_sum;

  assign pick_store = pick_valid && !pick_load;
  assign pick_read  = pick_valid && pick_load;
  // A held store returns its write credit at the hold, and its release takes
  // one again (the release waits for it), so held stores keep no credit
  // that other sources' operations need.
  assign write_take = pick_valid || timeout_take || release_valid;

  assign cancel_count  = 2'(cancel_fetch_valid) + 2'(cancel_address_valid);
  assign cancel_stores = 2'(cancel_fetch_valid && !cancel_fetch_load)
                         + 2'(cancel_address_valid && !cancel_address_load);
  assign cancel_loads  = 2'(cancel_fetch_valid && cancel_fetch_load)
                         + 2'(cancel_address_valid && cancel_address_load);

  assign hold_returns  = 3'(commit_valid && !commit_load && !hold) + 3'(release_valid)
                         + 3'(cancel_stores);
  assign write_returns = 3'(write_return) + 3'(cancel_count) + 3'(hold);

  // Returns from the commit stage and the combiner land a cycle late, which
  // keeps the CAM compare and the line compare off the counters.
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_returns_q  <= '0;
      write_returns_q <= '0;
      ar_cancels_q    <= '0;
      pick_store_q    <= 1'b0;
      pick_read_q     <= 1'b0;
      write_take_q    <= 1'b0;
    end else begin
      hold_returns_q  <= hold_returns;
      write_returns_q <= write_returns;
      ar_cancels_q    <= cancel_loads;
      pick_store_q    <= pick_store;
      pick_read_q     <= pick_read;
      write_take_q    <= write_take;
    end
  end

  assign hold_sum    = (HOLD_CREDIT_W+1)'(hold_credit_q) + (HOLD_CREDIT_W+1)'(hold_returns_q)
                       - (HOLD_CREDIT_W+1)'(pick_store_q);
  assign egress_sum  = (EGRESS_CREDIT_W+1)'(egress_credit_q) + (EGRESS_CREDIT_W+1)'(write_returns_q)
                       + (EGRESS_CREDIT_W+1)'(egress_credit_return) - (EGRESS_CREDIT_W+1)'(write_take_q);
  assign tracker_sum = (TRACKER_CREDIT_W+1)'(tracker_credit_q) + (TRACKER_CREDIT_W+1)'(write_returns_q)
                       + (TRACKER_CREDIT_W+1)'(tracker_credit_return) - (TRACKER_CREDIT_W+1)'(write_take_q);
  assign ar_sum      = (AR_CREDIT_W+1)'(ar_credit_q) + (AR_CREDIT_W+1)'(ar_cancels_q)
                       + (AR_CREDIT_W+1)'(ar_credit_return) - (AR_CREDIT_W+1)'(pick_read_q);

  // The counters and their tests load only in a cycle that moves a credit,
  // so they share one leaf gate. A flop whose synchronous reset synthesis
  // finds ahead of its enable takes no leaf gate, so the reset values enter
  // these groups as masks on the data.
  logic credit_load;

  assign credit_load = (|hold_returns_q) || (|write_returns_q) || (|ar_cancels_q)
                       || pick_store_q || pick_read_q || write_take_q
                       || egress_credit_return || tracker_credit_return || ar_credit_return;

  always_ff @(posedge clk) begin
    if (rst || credit_load) begin
      hold_credit_q    <= (HOLD_CREDIT_W'(hold_sum) & ~{HOLD_CREDIT_W{rst}})
                          | (HOLD_CREDIT_W'(HOLD_DEPTH) & {HOLD_CREDIT_W{rst}});
      egress_credit_q  <= (EGRESS_CREDIT_W'(egress_sum) & ~{EGRESS_CREDIT_W{rst}})
                          | (EGRESS_CREDIT_W'(EGRESS_DEPTH) & {EGRESS_CREDIT_W{rst}});
      tracker_credit_q <= (TRACKER_CREDIT_W'(tracker_sum) & ~{TRACKER_CREDIT_W{rst}})
                          | (TRACKER_CREDIT_W'(TRACKER_DEPTH) & {TRACKER_CREDIT_W{rst}});
      ar_credit_q      <= (AR_CREDIT_W'(ar_sum) & ~{AR_CREDIT_W{rst}})
                          | (AR_CREDIT_W'(AR_DEPTH) & {AR_CREDIT_W{rst}});
      hold_one_q       <= rst || hold_sum != '0;
      hold_two_q       <= rst || hold_sum > (HOLD_CREDIT_W+1)'(1);
      ar_one_q         <= rst || ar_sum != '0;
      ar_two_q         <= rst || ar_sum > (AR_CREDIT_W+1)'(1);
      egress_one_q     <= rst || egress_sum != '0;
      egress_two_q     <= rst || egress_sum > (EGRESS_CREDIT_W+1)'(1);
      tracker_one_q    <= rst || tracker_sum != '0;
      tracker_two_q    <= rst || tracker_sum > (TRACKER_CREDIT_W+1)'(1);
    end
  end

  // ==========================================================================
  // CAM index reservation (free-running clock)
  // ==========================================================================
  // An index freed by a retire is seen one cycle late, which only delays its
  // reuse. The index of a load is reserved one cycle after its pick, and
  // stays out of the free set meanwhile. Each choice avoids the one before,
  // so neither the pick nor its type is needed here. With a single free
  // index a load can therefore be picked every other cycle. While no load
  // head waits at an unblocked source, no load can be picked, so the choice
  // holds and its flops take a leaf gate.
  logic [CAM_DEPTH-1:0] commit_clear;
  logic [CAM_DEPTH-1:0] cancel_clear;
  logic [CAM_DEPTH-1:0] in_flight;
  logic [CAM_DEPTH-1:0] free_next;
  logic [CAM_DEPTH-1:0] free_other;
  logic [CAM_DEPTH-1:0] first_other;

  always_comb begin
    for (int i = 0; i < CAM_DEPTH; i++) begin
      commit_clear[i] = commit_valid && commit_load && commit_cam_index == ID_W'(i);
      cancel_clear[i] = (cancel_fetch_valid && cancel_fetch_load && cancel_fetch_cam_index == ID_W'(i))
                        || (cancel_address_valid && cancel_address_load
                            && cancel_address_cam_index == ID_W'(i));
    end
  end

  // The free set for the next choice takes reservations as they stand, so an
  // index that a commit turns valid stays out of it, and one that a cancel
  // frees joins a cycle later.
  assign in_flight   = pick_read_q ? cam_used_q : '0;
  assign free_next   = ~reserved_q & ~cam_valid & ~in_flight;
  assign free_other  = free_next & ~cam_choice_q;
  assign first_other = free_other & ~CAM_DEPTH'(below_any(64'(free_other)));

  // Reset as a mask on the data, so the flops keep their leaf gate and no
  // unknown power-up value can reach the reservation in simulation.
  always_ff @(posedge clk) begin
    if (rst || cam_used_q != cam_choice_q) begin
      cam_used_q <= cam_choice_q & ~{CAM_DEPTH{rst}};
    end
  end

  // A cancel of the load whose reservation lands in the same cycle wins.
  logic [CAM_DEPTH-1:0] reserved_next;
  logic                 reserve_load;

  assign reserved_next = (reserved_q | in_flight) & ~(commit_clear | cancel_clear);
  assign reserve_load  = (commit_valid && commit_load) || (cancel_fetch_valid && cancel_fetch_load)
                         || (cancel_address_valid && cancel_address_load) || pick_read_q;

  always_ff @(posedge clk) begin
    if (rst || reserve_load) begin
      reserved_q <= reserved_next & ~{CAM_DEPTH{rst}};
    end
  end

  // Load heads that a pick can reach in this cycle, the lookahead included
  logic load_waiting;
  logic choice_load;

  assign load_waiting = |(((head_q & head_load_q) | (ahead_q & ahead_load_q)) & ~blocked_q);
  assign choice_load  = load_waiting || !cam_ok_q;

  always_ff @(posedge clk) begin
    if (rst || choice_load) begin
      cam_choice_q <= (first_other & ~{CAM_DEPTH{rst}}) | CAM_DEPTH'(rst);
      cam_ok_q     <= rst || (|free_other);
    end
  end

  // ==========================================================================
  // Unit clock request
  // ==========================================================================
  // A pick needs a head present at an unblocked source, or a source picked in
  // the cycle before, which the window's read address valid covers. The
  // lookups of a source move to another slot after a rewind or a release,
  // so the cycle after either also runs.
  logic refresh_q;

  always_ff @(posedge clk_window) begin
    if (rst) begin
      refresh_q <= 1'b0;
    end else begin
      refresh_q <= (|rewind_select_q) || release_valid;
    end
  end

  assign work = (|(head_q & ~blocked_q)) || (|rewind_select_q) || release_request || refresh_q;

  // ==========================================================================
  // Assertions
  // ==========================================================================
  always @(posedge clk) begin
    if (!rst) begin
      assert (hold_one_q == (hold_credit_q != '0));
      assert (hold_two_q == (hold_credit_q > HOLD_CREDIT_W'(1)));
      assert (ar_one_q == (ar_credit_q != '0));
      assert (ar_two_q == (ar_credit_q > AR_CREDIT_W'(1)));
      assert (egress_one_q == (egress_credit_q != '0));
      assert (egress_two_q == (egress_credit_q > EGRESS_CREDIT_W'(1)));
      assert (tracker_one_q == (tracker_credit_q != '0));
      assert (tracker_two_q == (tracker_credit_q > TRACKER_CREDIT_W'(1)));
      assert (pick_load == |(grant & head_load_now));
      assert (cam_ok_q == (|cam_choice_q));
      assert (!(pick_read && !choice_load))
        else $error("load picked while the CAM choice is held");
      assert (reserve_load || reserved_next == reserved_q)
        else $error("CAM reservation changes without its load");
      assert (credit_load || {hold_sum, egress_sum, tracker_sum, ar_sum}
                             == {(HOLD_CREDIT_W+1)'(hold_credit_q), (EGRESS_CREDIT_W+1)'(egress_credit_q),
                                 (TRACKER_CREDIT_W+1)'(tracker_credit_q), (AR_CREDIT_W+1)'(ar_credit_q)})
        else $error("credit counter changes without its load");
      assert ((cam_choice_q & (reserved_q | cam_valid | in_flight)) == '0);
      assert ((cam_choice_q & (cam_choice_q - 1'b1)) == '0);
      assert (!(pick_valid && timeout_take));
      assert (!(release_valid && (pick_valid || timeout_take)))
        else $error("a release takes a write credit beside another take");
      assert (!(pick_store && hold_credit_q == HOLD_CREDIT_W'(pick_store_q)));
      assert (!(write_take && (egress_credit_q == EGRESS_CREDIT_W'(write_take_q)
                               || tracker_credit_q == TRACKER_CREDIT_W'(write_take_q))));
      assert (!(pick_read && (ar_credit_q == AR_CREDIT_W'(pick_read_q) || !cam_ok_q)));
      assert (hold_sum <= (HOLD_CREDIT_W+1)'(HOLD_DEPTH));
      assert (egress_sum <= (EGRESS_CREDIT_W+1)'(EGRESS_DEPTH));
      assert (tracker_sum <= (TRACKER_CREDIT_W+1)'(TRACKER_DEPTH));
      assert (ar_sum <= (AR_CREDIT_W+1)'(AR_DEPTH));
      assert ((reserved_q & cam_valid) == '0);
      for (int s = 0; s < SOURCES; s++) begin
        assert (blocked_q[s] || rewind_select_q[s]
                || head_now[s] == present[s*SLOTS + int'(pointer_now[s])]);
        assert (!head_now[s] || blocked_q[s] || rewind_select_q[s]
                || head_load_now[s] == load_flag[s*SLOTS + int'(pointer_now[s])]);
      end
      assert (!(hold && blocked_q[commit_source]));
      assert ((picked_q & (picked_q - 1'b1)) == '0);
    end
  end

  always @(posedge clk) begin
    if (!rst && !unit_enable) begin
      assert (!pick_valid && picked_q == '0 && rewind_select_q == '0 && !hold)
        else $error("pick, rewind or pointer move with the window clock off");
      assert ({head_q, head_load_q} == {head_next, head_load_next})
        else $error("source head changes with the window clock off");
      assert ({ahead_q, ahead_load_q} == {lookup_present, lookup_load})
        else $error("source lookahead changes with the window clock off");
      assert (!refresh_q && !release_valid)
        else $error("scheduler refresh with the window clock off");
    end
  end

endmodule
