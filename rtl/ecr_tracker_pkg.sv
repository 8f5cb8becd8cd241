// Types and codes shared by the tracker's submodules
package ecr_tracker_pkg;

  // slot states
  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_OPEN = 2'd1;
  localparam logic [1:0] SLOT_QUIET = 2'd2;
  localparam logic [1:0] SLOT_DRAIN = 2'd3;

  // internal events that enter the decide pipeline in cycles without a completion
  localparam logic [2:0] EVENT_CRC = 3'd1;
  localparam logic [2:0] EVENT_COMMIT = 3'd2;
  localparam logic [2:0] EVENT_DONE = 3'd3;
  localparam logic [2:0] EVENT_TIMEOUT = 3'd4;
  localparam logic [2:0] EVENT_ABANDON = 3'd5;
  localparam logic [2:0] EVENT_WANT = 3'd6;
  localparam logic [2:0] EVENT_RECORD = 3'd7;

  // protocol state of a slot, written by the decide stage. Slots without an entry in the degraded
  // table read all fields as 0, except record_sent, which follows the slot state.
  typedef struct packed {
    logic        record_sent;
    logic        quarantine;
    logic [7:0]  used;
    logic        want_quiet;
    logic        misses;
    logic        timed_out;
    logic [11:0] committed;
    logic [4:0]  segment;
    logic        attempt;
    logic [2:0]  jobs;
    logic        want;
    logic        error_pending;
    logic [2:0]  status;
    logic        record_wanted;
    logic        has_set;
    logic [2:0]  set_index;
  } slot_fields_t;

  // an operation of the decide pipeline: a completion (kind 0) or an internal event
  typedef struct packed {
    logic [2:0]  kind;
    logic [7:0]  slot;
    logic [1:0]  gen;
    logic [3:0]  shard;
    logic [3:0]  segment;
    logic [1:0]  read_kind;
    logic [2:0]  index;
    logic [3:0]  pos;
    logic        attempt;
    logic        ok;
    logic        quiet_passed;
    logic [4:0]  count;
  } operation_t;

  // Context word of a slot. Shards outside the parent's range start as arrived, so the range needs
  // no flops of its own.
  typedef struct packed {
    logic [3:0]  segment_count;
    logic [3:0]  segment;
    logic [23:0] handle;
    logic [15:0] error;
    logic [2:0]  spare;
    logic        timed_out;
    logic [11:0] arrival;
  } context_t;

endpackage
