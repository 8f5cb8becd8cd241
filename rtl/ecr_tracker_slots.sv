// Per-slot state of the tracker in flops, with one write port per client and two read ports
module ecr_tracker_slots (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic [14:0] now_tick,

  // slot set-up by the splitter
  input  logic        alloc_valid,
  input  logic [7:0]  alloc_slot,
  input  logic [3:0]  alloc_first,
  input  logic [3:0]  alloc_last,
  input  logic [15:0] alloc_parent,
  output logic [1:0]  alloc_gen,
  input  logic        issue_done,
  input  logic [7:0]  issue_done_slot,

  // reads entering the request register
  input  logic        issued_valid,
  input  logic [7:0]  issued_slot,

  // decide stage
  input  logic        decide_write,
  input  logic [7:0]  decide_slot,
  input  ecr_tracker_pkg::slot_fields_t decide_fields,
  input  logic        decide_rearm,
  input  logic        retire_valid,
  input  logic [7:0]  retire_slot,

  // scanner
  input  logic        scan_write,
  input  logic [7:0]  scan_write_slot,
  input  logic [2:0]  scan_write_state,
  input  logic        scan_rearm,

  // read port of the decide pipeline
  input  logic [7:0]  read_slot,
  output ecr_tracker_pkg::slot_fields_t read_fields,
  output logic [2:0]  read_state,
  output logic [1:0]  read_gen,
  output logic [3:0]  read_first,
  output logic [3:0]  read_last,
  output logic [15:0] read_parent,
  output logic        read_issuing,
  output logic [14:0] read_stamp,

  // read port of the scanner
  input  logic [7:0]  scan_slot,
  output logic [2:0]  scan_state,
  output logic [14:0] scan_stamp,
  output logic        scan_outstanding_zero,
  output logic        scan_quarantine,
  output logic        scan_want_quiet,
  output logic        scan_idle,
  output logic        scan_want,
  output logic        scan_record_wanted,

  output logic [255:0] want,
  output logic        slots_busy
);

  import ecr_tracker_pkg::*;

  logic [2:0]    state_q [256];
  logic [1:0]    gen_q [256];
  logic [7:0]    outstanding_q [256];
  logic [14:0]   stamp_q [256];
  slot_fields_t  fields_q [256];
  logic [3:0]    first_q [256];
  logic [3:0]    last_q [256];
  logic [15:0]   parent_q [256];
  logic          issuing_q [256];
  logic [8:0]    busy_count_q;

  // outstanding reads, one increment and one decrement port
  logic [7:0] increment_value;
  logic [7:0] decrement_value;

  assign increment_value = outstanding_q[issued_slot] + 8'd1;
  assign decrement_value = outstanding_q[retire_slot] - 8'd1;

  logic same_slot;

  assign same_slot = issued_valid & retire_valid & (issued_slot == retire_slot);

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int i = 0; i < 256; i++) begin
        outstanding_q[i] <= '0;
      end
    end else begin
      if (issued_valid & ~same_slot) begin
        outstanding_q[issued_slot] <= increment_value;
      end
      if (retire_valid & ~same_slot) begin
        outstanding_q[retire_slot] <= decrement_value;
      end
    end
  end

  // state and generation; writers never meet on one slot, the set-up is written last
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      for (int i = 0; i < 256; i++) begin
        state_q[i] <= SLOT_FREE;
        gen_q[i] <= '0;
        fields_q[i] <= '0;
        issuing_q[i] <= 1'b0;
      end
    end else begin
      if (decide_write) begin
        fields_q[decide_slot] <= decide_fields;
        if (decide_fields.record_sent) begin
          state_q[decide_slot] <= SLOT_DRAIN;
        end
      end
      if (scan_write) begin
        state_q[scan_write_slot] <= scan_write_state;
      end
      if (issue_done) begin
        issuing_q[issue_done_slot] <= 1'b0;
      end
      if (alloc_valid) begin
        state_q[alloc_slot] <= SLOT_OPEN;
        gen_q[alloc_slot] <= alloc_gen;
        fields_q[alloc_slot] <= '0;
        issuing_q[alloc_slot] <= 1'b1;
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
      if (alloc_valid) begin
        stamp_q[alloc_slot] <= now_tick;
      end
      if (issued_valid) begin
        stamp_q[issued_slot] <= now_tick;
      end
      if (decide_write & decide_rearm) begin
        stamp_q[decide_slot] <= now_tick;
      end
      if (scan_write & scan_rearm) begin
        stamp_q[scan_write_slot] <= now_tick;
      end
    end
  end

  // fields that only the splitter writes
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      first_q[alloc_slot] <= alloc_first;
      last_q[alloc_slot] <= alloc_last;
      parent_q[alloc_slot] <= alloc_parent;
    end
  end

  assign alloc_gen = gen_q[alloc_slot] + 2'd1;

  // slots in use, free ones are counted back by the scanner
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      busy_count_q <= '0;
    end else begin
      busy_count_q <= busy_count_q + {8'd0, alloc_valid}
                      - {8'd0, scan_write & (scan_write_state == SLOT_FREE)};
    end
  end

  assign slots_busy = (busy_count_q != 9'd0);

  // read ports
  assign read_fields = fields_q[read_slot];
  assign read_state = state_q[read_slot];
  assign read_gen = gen_q[read_slot];
  assign read_first = first_q[read_slot];
  assign read_last = last_q[read_slot];
  assign read_parent = parent_q[read_slot];
  assign read_issuing = issuing_q[read_slot];
  assign read_stamp = stamp_q[read_slot];

  always_comb begin
    for (int i = 0; i < 256; i++) begin
      want[i] = fields_q[i].want & ~fields_q[i].want_quiet;
    end
  end

  assign scan_state = state_q[scan_slot];
  assign scan_stamp = stamp_q[scan_slot];
  assign scan_outstanding_zero = (outstanding_q[scan_slot] == 8'd0);
  assign scan_quarantine = fields_q[scan_slot].quarantine;
  assign scan_want_quiet = fields_q[scan_slot].want_quiet;
  assign scan_idle = (fields_q[scan_slot].jobs == 3'd0);
  assign scan_want = fields_q[scan_slot].want;
  assign scan_record_wanted = fields_q[scan_slot].record_wanted;

endmodule
