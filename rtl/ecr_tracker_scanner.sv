// Round-robin deadline scanner. It visits one slot a cycle, frees drained and quarantined slots
// itself and hands deadline, abandon, retry and record events to the decide pipeline one at a time.
module ecr_tracker_scanner (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic [14:0] now_tick,

  input  logic [15:0] cfg_deadline,
  input  logic [19:0] cfg_abandon,
  input  logic [15:0] cfg_quiet,

  output logic [7:0]  read_slot,
  output logic [255:0] read_select,
  input  logic [1:0]  read_state,
  input  logic [14:0] read_stamp,
  input  logic        read_outstanding_zero,
  input  logic        read_quarantine,
  input  logic        read_want_quiet,
  input  logic        read_idle,
  input  logic        read_want,
  input  logic        read_recheck,

  input  logic        set_free,

  // slot state written by the scanner
  output logic        write_valid,
  output logic [7:0]  write_slot,
  output logic [255:0] write_select,
  output logic [1:0]  write_state,
  output logic        write_rearm,
  output logic        free_push,

  // a read issued for a slot re-arms its deadline, so an event already found for it is void
  input  logic        issued_valid,
  input  logic [7:0]  issued_slot,

  output logic        event_valid,
  output logic [2:0]  event_kind,
  output logic [7:0]  event_slot,
  output logic        event_quiet,
  input  logic        event_accept
);

  import ecr_tracker_pkg::*;

  // thresholds in ticks of 64 cycles, rounded up
  logic [14:0] deadline_ticks_q;
  logic [14:0] abandon_ticks_q;
  logic [14:0] quiet_ticks_q;

  always_ff @(posedge clk) begin
    deadline_ticks_q <= 15'(({4'd0, cfg_deadline} + 20'd63) >> 6);
    abandon_ticks_q <= 15'(({1'b0, cfg_abandon} + 21'd63) >> 6);
    quiet_ticks_q <= 15'(({4'd0, cfg_quiet} + 20'd63) >> 6);
  end

  // visit register
  logic         advance;
  logic [7:0]   index_q;
  logic         visit_valid_q;
  logic [7:0]   visit_slot_q;
  logic [1:0]   visit_state_q;
  logic [14:0]  visit_stamp_q;
  logic         visit_zero_q;
  logic         visit_quarantine_q;
  logic         visit_want_quiet_q;
  logic         visit_idle_q;
  logic         visit_want_q;
  logic         visit_recheck_q;

  // The scan waits for a cycle while an event is handed over, so the accept reaches only the
  // event's valid flag.
  assign advance = ~event_valid;
  assign read_slot = index_q;

  // The slot is also kept as a one-hot vector, which selects the slot's flops without a decoder.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      index_q <= '0;
      read_select <= 256'd1;
      visit_valid_q <= 1'b0;
    end else if (advance) begin
      index_q <= 8'(add_fast({24'd0, index_q}, 32'd0, 1'b1));
      read_select <= {read_select[254:0], read_select[255]};
      visit_valid_q <= 1'b1;
    end
  end

  logic [255:0] visit_select_q;

  always_ff @(posedge clk) begin
    if (advance) begin
      visit_select_q <= read_select;
      visit_slot_q <= index_q;
      visit_state_q <= read_state;
      visit_stamp_q <= read_stamp;
      visit_zero_q <= read_outstanding_zero;
      visit_quarantine_q <= read_quarantine;
      visit_want_quiet_q <= read_want_quiet;
      visit_idle_q <= read_idle;
      visit_want_q <= read_want;
      visit_recheck_q <= read_recheck;
    end
  end

  // decisions
  logic [14:0] age;
  logic        past_deadline;
  logic        past_abandon;
  logic        past_quiet;
  logic        rearmed;
  logic        found;
  logic [2:0]  found_kind;

  assign age = 15'(add_fast({17'd0, now_tick}, {17'h1FFFF, ~visit_stamp_q}, 1'b1));
  assign past_deadline = at_least({17'd0, age}, {17'd0, deadline_ticks_q});
  assign past_abandon = at_least({17'd0, age}, {17'd0, abandon_ticks_q});
  assign past_quiet = at_least({17'd0, age}, {17'd0, quiet_ticks_q});
  assign rearmed = issued_valid & (issued_slot == visit_slot_q);

  logic        write_found;
  logic [1:0]  write_found_state;
  logic        write_found_rearm;

  always_comb begin
    write_found = 1'b0;
    write_found_state = SLOT_FREE;
    write_found_rearm = 1'b0;
    found = 1'b0;
    found_kind = EVENT_TIMEOUT;
    if (visit_valid_q & advance) begin
      case (visit_state_q)
        SLOT_QUIET: begin
          write_found = past_quiet;
        end
        SLOT_DRAIN: begin
          if (visit_zero_q) begin
            write_found = 1'b1;
            write_found_state = visit_quarantine_q ? SLOT_QUIET : SLOT_FREE;
            write_found_rearm = visit_quarantine_q;
          end else if (past_abandon) begin
            write_found = 1'b1;
            write_found_state = SLOT_QUIET;
            write_found_rearm = 1'b1;
          end
        end
        SLOT_OPEN: begin
          if (~visit_zero_q & past_abandon & visit_idle_q & ~rearmed) begin
            found = 1'b1;
            found_kind = EVENT_ABANDON;
          end else if (visit_recheck_q) begin
            found = 1'b1;
            found_kind = EVENT_RECORD;
          end else if (visit_want_q & set_free & (~visit_want_quiet_q | past_quiet)) begin
            found = 1'b1;
            found_kind = EVENT_WANT;
          end else if (past_deadline & ~rearmed) begin
            found = 1'b1;
            found_kind = EVENT_TIMEOUT;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Slot state writes leave from a register. A slot is visited once in 256 cycles and nothing else
  // writes a drained or quarantined slot, so a write one cycle later finds the slot as it was seen.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_found;
    end
    write_slot <= visit_slot_q;
    write_select <= visit_select_q;
    write_state <= write_found_state;
    write_rearm <= write_found_rearm;
  end

  assign free_push = write_valid & (write_state == SLOT_FREE);

  // event register, void when its slot is re-armed while it waits
  logic rearmed_event;

  assign rearmed_event = issued_valid & (issued_slot == event_slot)
                         & ((event_kind == EVENT_TIMEOUT) | (event_kind == EVENT_ABANDON));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      event_valid <= 1'b0;
    end else if (advance) begin
      event_valid <= found;
    end else if (rearmed_event | event_accept) begin
      event_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      event_kind <= found_kind;
      event_slot <= visit_slot_q;
      event_quiet <= past_quiet;
    end
  end

endmodule
