// Slot state of the tracker. Every slot keeps its state, generation, deadline stamp, parent id and a
// count of its original reads in flops. The protocol fields and the survivor read count are needed
// only by degraded reads, so they sit in a table of 16 entries, found by slot number, that the
// decide stage fills at a slot's first erasure. An entry is freed once the record has left with no
// survivor read in flight, or when the scanner moves the slot out of drain. With the table full, a
// slot that needs an entry keeps its bitmaps and deadline stamp but takes no other decision (no
// claim, no record), and the scanner has it decided again on each visit until an entry is free.
module ecr_tracker_slots (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic [14:0] now_tick,

  // slot set-up by the splitter
  input  logic        alloc_valid,
  input  logic [7:0]  alloc_slot,
  input  logic [255:0] alloc_select,
  input  logic [15:0] alloc_parent,
  output logic [1:0]  alloc_gen,

  // reads entering the request register
  input  logic        issued_valid,
  input  logic [7:0]  issued_slot,
  input  logic        issued_survivor,

  // decide stage
  input  logic        decide_write,
  input  logic [7:0]  decide_slot,
  input  logic [255:0] decide_select,
  input  ecr_tracker_pkg::slot_fields_t decide_fields,
  input  logic        decide_rearm,
  input  logic        decide_recheck,
  input  logic        decide_entry_write,
  input  logic        decide_entry_alloc,
  input  logic        decide_entry_hit,
  input  logic [3:0]  decide_entry,
  input  logic        retire_valid,
  input  logic [7:0]  retire_slot,
  input  logic        retire_survivor,
  input  logic [3:0]  retire_entry,

  // scanner
  input  logic        scan_write,
  input  logic [7:0]  scan_write_slot,
  input  logic [255:0] scan_write_select,
  input  logic [1:0]  scan_write_state,
  input  logic        scan_rearm,

  // read port of the decide pipeline
  input  logic [7:0]  read_slot,
  output ecr_tracker_pkg::slot_fields_t read_fields,
  output logic        read_entry_hit,
  output logic [3:0]  read_entry,
  output logic [1:0]  read_state,
  output logic [1:0]  read_gen,
  output logic [15:0] read_parent,

  // free entry for the decide stage
  output logic        entry_free,
  output logic [3:0]  entry_free_index,

  // read port of the scanner
  input  logic [7:0]  scan_slot,
  input  logic [255:0] scan_select,
  output logic [1:0]  scan_state,
  output logic [14:0] scan_stamp,
  output logic        scan_outstanding_zero,
  output logic        scan_quarantine,
  output logic        scan_want_quiet,
  output logic        scan_idle,
  output logic        scan_one_job,
  output logic        scan_want,
  output logic        scan_recheck,
  output logic [255:0] recheck,

  // entries waiting for a landing set
  output logic [15:0] entry_want,
  output logic [127:0] entry_slot,

  output logic [255:0] free_map,
  output logic        slots_busy
);

  import ecr_tracker_pkg::*;

  // per-slot flops
  logic [1:0]    state_q [256];
  logic [1:0]    gen_q [256];
  logic [3:0]    outstanding_q [256];
  logic [14:0]   stamp_q [256];
  logic [15:0]   parent_q [256];
  logic [255:0]  recheck_q;
  logic [8:0]    busy_count_q;

  // degraded table
  logic [15:0]   entry_valid_q;
  logic [7:0]    entry_tag_q [16];
  slot_fields_t  entry_fields_q [16];
  logic [7:0]    entry_reads_q [16];

  // original reads in flight, one increment and one decrement port; every counter steps itself,
  // so neither port reads a counter through the 256-way multiplexer
  logic       count_original_issue;
  logic       count_original_retire;

  assign count_original_issue = issued_valid & ~issued_survivor;
  assign count_original_retire = retire_valid & ~retire_survivor;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      logic up;
      logic down;
      up = count_original_issue & (issued_slot == 8'(i));
      down = count_original_retire & decide_select[i];
      if (!rst_sync_n) begin
        outstanding_q[i] <= '0;
      end else if (alloc_valid & alloc_select[i]) begin
        // reads of an abandoned use are never retired, so a new use starts from none
        outstanding_q[i] <= 4'(up);
      end else if (up & ~down) begin
        outstanding_q[i] <= outstanding_q[i] + 4'd1;
      end else if (down & ~up) begin
        outstanding_q[i] <= outstanding_q[i] - 4'd1;
      end
    end
  end

  // state and generation; writers never meet on one slot, the set-up is written last
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int i = 0; i < 256; i++) begin
        state_q[i] <= SLOT_FREE;
        gen_q[i] <= '0;
      end
      recheck_q <= '0;
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (decide_write & decide_select[i]) begin
          recheck_q[i] <= decide_recheck;
          if (decide_fields.record_sent) begin
            state_q[i] <= SLOT_DRAIN;
          end
        end
      end
      for (int i = 0; i < 256; i++) begin
        if (scan_write & scan_write_select[i]) begin
          state_q[i] <= scan_write_state;
        end
        if (alloc_valid & alloc_select[i]) begin
          state_q[i] <= SLOT_OPEN;
          gen_q[i] <= alloc_gen;
          recheck_q[i] <= 1'b0;
        end
      end
    end
  end

  // deadline stamps
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int i = 0; i < 256; i++) begin
        stamp_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 256; i++) begin
        if (alloc_valid & alloc_select[i]) begin
          stamp_q[i] <= now_tick;
        end
      end
      if (issued_valid) begin
        stamp_q[issued_slot] <= now_tick;
      end
      for (int i = 0; i < 256; i++) begin
        if (decide_write & decide_rearm & decide_select[i]) begin
          stamp_q[i] <= now_tick;
        end
      end
      for (int i = 0; i < 256; i++) begin
        if (scan_write & scan_rearm & scan_write_select[i]) begin
          stamp_q[i] <= now_tick;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (alloc_valid & alloc_select[i]) begin
        parent_q[i] <= alloc_parent;
      end
    end
  end

  always_comb begin
    logic [1:0] gen_or;
    gen_or = '0;
    for (int i = 0; i < 256; i++) begin
      gen_or = gen_or | ({2{alloc_select[i]}} & gen_q[i]);
    end
    alloc_gen = gen_or + 2'd1;
  end

  // table lookups by slot number
  function automatic logic [15:0] match(input logic [7:0] slot);
    logic [15:0] result;
    for (int x = 0; x < 16; x++) begin
      result[x] = entry_valid_q[x] & (entry_tag_q[x] == slot);
    end
    return result;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] result;
    result = '0;
    for (int x = 0; x < 16; x++) begin
      if (onehot[x]) begin
        result = result | 4'(x);
      end
    end
    return result;
  endfunction

  logic [15:0] read_match;
  logic [15:0] scan_match;
  logic [15:0] issued_match;
  logic [15:0] release_match;

  assign read_match = match(read_slot);
  assign scan_match = match(scan_slot);
  assign issued_match = match(issued_slot);
  assign release_match = match(scan_write_slot);

  // free entry, lowest first, other than one being taken in this cycle
  always_comb begin
    entry_free = 1'b0;
    entry_free_index = '0;
    for (int x = 15; x >= 0; x--) begin
      if (~entry_valid_q[x] & ~(decide_entry_alloc & (decide_entry == 4'(x)))) begin
        entry_free = 1'b1;
        entry_free_index = 4'(x);
      end
    end
  end

  // An entry is given back as soon as its record has left and none of its survivor reads is in
  // flight, unless the slot goes into quarantine, which the scanner reads from the entry.
  logic [15:0] entry_done;

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      entry_done[x] = entry_valid_q[x] & entry_fields_q[x].record_sent & ~entry_fields_q[x].quarantine
                      & (entry_reads_q[x] == 8'd0);
    end
  end

  // Entry writes check the tag, so a late write for a slot that has just left its entry is lost
  // rather than landing in an entry that another slot may take next. A slot without an entry
  // writes its fields into the free entry as well, which only counts once the entry is allocated.
  logic decide_entry_ok;

  assign decide_entry_ok = decide_entry_hit ? (entry_valid_q[decide_entry] & (entry_tag_q[decide_entry] == decide_slot))
                                            : ~entry_valid_q[decide_entry];

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      entry_valid_q <= '0;
    end else begin
      for (int x = 0; x < 16; x++) begin
        if ((scan_write & release_match[x]) | entry_done[x]) begin
          entry_valid_q[x] <= 1'b0;
        end else if (decide_entry_alloc & decide_entry_ok & (decide_entry == 4'(x))) begin
          entry_valid_q[x] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide_entry_write & decide_entry_ok) begin
      entry_tag_q[decide_entry] <= decide_slot;
      entry_fields_q[decide_entry] <= decide_fields;
    end
  end

  // survivor reads in flight per entry
  always_ff @(posedge clk) begin
    for (int x = 0; x < 16; x++) begin
      logic up;
      logic down;
      up = issued_valid & issued_survivor & issued_match[x];
      down = retire_valid & retire_survivor & (retire_entry == 4'(x)) & entry_valid_q[x]
             & (entry_tag_q[x] == retire_slot);
      if (!rst_sync_n) begin
        entry_reads_q[x] <= '0;
      end else if (decide_entry_alloc & decide_entry_ok & (decide_entry == 4'(x))) begin
        entry_reads_q[x] <= '0;
      end else if (up & ~down) begin
        entry_reads_q[x] <= entry_reads_q[x] + 8'd1;
      end else if (down & ~up) begin
        entry_reads_q[x] <= entry_reads_q[x] - 8'd1;
      end
    end
  end

  // slots in use, free ones are counted back by the scanner
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      busy_count_q <= '0;
    end else begin
      if (alloc_valid & ~(scan_write & (scan_write_state == SLOT_FREE))) begin
        busy_count_q <= 9'(add_fast({23'd0, busy_count_q}, 32'd0, 1'b1));
      end else if (~alloc_valid & scan_write & (scan_write_state == SLOT_FREE)) begin
        busy_count_q <= 9'(add_fast({23'd0, busy_count_q}, 32'hFFFF_FFFF, 1'b0));
      end
    end
  end

  assign slots_busy = (busy_count_q != 9'd0);

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      free_map[i] = (state_q[i] == SLOT_FREE);
    end
  end

  // decide read port
  slot_fields_t read_entry_fields;
  slot_fields_t scan_entry_fields;
  logic [7:0]   scan_entry_reads;

  always_comb begin
    read_entry_fields = '0;
    scan_entry_fields = '0;
    scan_entry_reads = '0;
    for (int x = 0; x < 16; x++) begin
      if (read_match[x]) begin
        read_entry_fields = read_entry_fields | entry_fields_q[x];
      end
      if (scan_match[x]) begin
        scan_entry_fields = scan_entry_fields | entry_fields_q[x];
        scan_entry_reads = scan_entry_reads | entry_reads_q[x];
      end
    end
  end

  assign read_entry_hit = (read_match != 16'd0);
  assign read_entry = encode(read_match);
  assign read_state = state_q[read_slot];
  assign read_gen = gen_q[read_slot];
  assign read_parent = parent_q[read_slot];

  always_comb begin
    read_fields = read_entry_fields;
    read_fields.record_sent = (read_state == SLOT_DRAIN);
    read_fields.record_wanted = 1'b0;
    read_fields.timed_out = 1'b0;
  end

  // scanner read port, by the one-hot slot
  logic [1:0]  scan_state_or;
  logic [14:0] scan_stamp_or;
  logic        scan_busy_or;
  logic        scan_recheck_or;

  always_comb begin
    scan_state_or = '0;
    scan_stamp_or = '0;
    scan_busy_or = 1'b0;
    scan_recheck_or = 1'b0;
    for (int i = 0; i < 256; i++) begin
      scan_state_or = scan_state_or | ({2{scan_select[i]}} & state_q[i]);
      scan_stamp_or = scan_stamp_or | ({15{scan_select[i]}} & stamp_q[i]);
      scan_busy_or = scan_busy_or | (scan_select[i] & (outstanding_q[i] != 4'd0));
      scan_recheck_or = scan_recheck_or | (scan_select[i] & recheck_q[i]);
    end
  end

  assign scan_state = scan_state_or;
  assign scan_stamp = scan_stamp_or;
  assign scan_outstanding_zero = ~scan_busy_or & (scan_entry_reads == 8'd0);
  assign scan_quarantine = scan_entry_fields.quarantine;
  assign scan_want_quiet = scan_entry_fields.want_quiet;
  assign scan_idle = (scan_entry_fields.jobs == 3'd0);
  assign scan_one_job = (scan_entry_fields.jobs == 3'd1);
  assign scan_want = scan_entry_fields.want;
  assign scan_recheck = scan_recheck_or;
  assign recheck = recheck_q;

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      entry_want[x] = entry_valid_q[x] & entry_fields_q[x].want & ~entry_fields_q[x].want_quiet;
      entry_slot[8*x +: 8] = entry_tag_q[x];
    end
  end

endmodule
