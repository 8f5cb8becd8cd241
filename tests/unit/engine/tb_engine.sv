// Unit testbench of the decode engine
module tb_engine;

  parameter int BYTE_COLUMNS = 32;

  localparam int STREAM_SETS = 6;
  localparam int TIMEOUT_CYCLES = 20000;

  localparam logic [1:0] OP_DECODE = 2'd0;
  localparam logic [1:0] OP_CLAIM = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_COEF = 2'd3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.357 clk = ~clk;

  // DUT ports
  logic         ing_valid = 1'b0;
  logic         ing_ready;
  logic [255:0] ing_data = '0;
  logic         ing_set = 1'b0;
  logic [3:0]   ing_pos = '0;
  logic [2:0]   ing_word = '0;
  logic [31:0]  ing_crc = '0;
  logic [14:0]  ing_owner = '0;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [1:0]   job_op = '0;
  logic         job_set = 1'b0;
  logic [3:0]   job_rows = '0;
  logic [14:0]  job_owner = '0;
  logic [47:0]  job_coef = '0;
  logic         egr_valid;
  logic         egr_ready = 1'b1;
  logic [127:0] egr_data;
  logic         egr_set;
  logic [1:0]   egr_row;
  logic [2:0]   egr_word;
  logic         egr_half;
  logic         egr_last;
  logic         evt_land_valid;
  logic         evt_land_set;
  logic [3:0]   evt_land_pos;
  logic         evt_land_crc_ok;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;
  logic [1:0]   mbist_fail_macro;
  logic [5:0]   mbist_fail_addr;
  logic [7:0]   scan_out;

  ecr_engine #(
    .BYTE_COLUMNS(BYTE_COLUMNS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_set(ing_set),
    .ing_pos(ing_pos),
    .ing_word(ing_word),
    .ing_crc(ing_crc),
    .ing_owner(ing_owner),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_op(job_op),
    .job_set(job_set),
    .job_rows(job_rows),
    .job_owner(job_owner),
    .job_coef(job_coef),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data(egr_data),
    .egr_set(egr_set),
    .egr_row(egr_row),
    .egr_word(egr_word),
    .egr_half(egr_half),
    .egr_last(egr_last),
    .evt_land_valid(evt_land_valid),
    .evt_land_set(evt_land_set),
    .evt_land_pos(evt_land_pos),
    .evt_land_crc_ok(evt_land_crc_ok),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .mbist_fail_macro(mbist_fail_macro),
    .mbist_fail_addr(mbist_fail_addr)
  );

  // reference functions
  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted;
      end
      shifted = shifted[7] ? ((shifted << 1) ^ 8'h1D) : (shifted << 1);
    end
    return product;
  endfunction

  function automatic logic [31:0] crc32c_bytes(logic [7:0] bytes[], int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ {24'd0, bytes[i]};
      for (int k = 0; k < 8; k++) begin
        crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
      end
    end
    return ~crc;
  endfunction

  function automatic logic [255:0] random_word();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // scoreboard state
  typedef struct {
    logic [255:0] data;
    logic         set;
    logic [3:0]   pos;
    logic [2:0]   word;
    logic [31:0]  crc;
    logic [14:0]  owner;
  } ing_item_t;

  typedef struct {
    logic [1:0]   op;
    logic         set;
    logic [3:0]   rows;
    logic [14:0]  owner;
    logic [47:0]  coef;
  } job_item_t;

  typedef struct {
    logic [127:0] data;
    logic         set;
    logic [1:0]   row;
    logic [2:0]   word;
    logic         half;
    logic         last;
  } beat_t;

  typedef struct {
    logic       set;
    logic [3:0] pos;
    logic       crc_ok;
  } event_t;

  ing_item_t    ing_queue[$];
  job_item_t    job_queue[$];
  beat_t        expect_queue[$];
  event_t       event_log[$];
  logic [255:0] landed[2][12][8];
  logic [14:0]  owner_of[2];
  int           errors = 0;
  int           cycle = 0;
  int           beats_checked = 0;
  int           decode_jobs = 0;
  int           decode_accept_cycle[$];
  int           first_beat_cycle[$];
  bit           break_expect = 1'b0;
  bit           beat_seen_for_job = 1'b0;
  int           word7_cycle = 0;
  bit           credit[2];
  int           event_cycle = 0;
  int           coef_taken = 0;
  int           coef_bursts = 0;
  int           burst_start_cycle = 0;
  int           clear_accept_cycle[$];
  int           clear_apply_cycle[$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ingress driver: one word a cycle while words are queued
  initial begin
    forever begin
      @(negedge clk);
      if (ing_queue.size() > 0) begin
        ing_valid = 1'b1;
        ing_data = ing_queue[0].data;
        ing_set = ing_queue[0].set;
        ing_pos = ing_queue[0].pos;
        ing_word = ing_queue[0].word;
        ing_crc = ing_queue[0].crc;
        ing_owner = ing_queue[0].owner;
        if (ing_ready) begin
          if (ing_queue[0].word == 3'd7) begin
            word7_cycle = cycle;
          end
          void'(ing_queue.pop_front());
        end
      end else begin
        ing_valid = 1'b0;
      end
    end
  end

  // job driver
  initial begin
    forever begin
      @(negedge clk);
      if (job_queue.size() > 0) begin
        job_valid = 1'b1;
        job_op = job_queue[0].op;
        job_set = job_queue[0].set;
        job_rows = job_queue[0].rows;
        job_owner = job_queue[0].owner;
        job_coef = job_queue[0].coef;
        if (job_ready) begin
          if (job_queue[0].op == OP_COEF) begin
            if (coef_taken == 0) begin
              burst_start_cycle = cycle;
            end
            coef_taken++;
          end else if (job_queue[0].op == OP_DECODE) begin
            if (coef_taken != 8) begin
              $error("DECODE taken after %0d COEF ops", coef_taken);
              errors++;
            end else if (cycle - burst_start_cycle != 8) begin
              $error("eight COEF ops and their DECODE took %0d cycles", cycle - burst_start_cycle + 1);
              errors++;
            end
            coef_taken = 0;
            coef_bursts++;
            decode_accept_cycle.push_back(cycle);
            credit[job_queue[0].set] = 1'b1;
          end else if (job_queue[0].op == OP_CLEAR) begin
            clear_accept_cycle.push_back(cycle);
          end
          void'(job_queue.pop_front());
        end else if (job_queue[0].op == OP_COEF && coef_taken > 0) begin
          $error("a COEF was refused after %0d of its burst had been taken", coef_taken);
          errors++;
        end
      end else begin
        job_valid = 1'b0;
      end
    end
  end

  // egress checker
  initial begin
    forever begin
      @(negedge clk);
      egr_ready = ($urandom_range(0, 9) != 0);
      if (egr_valid && !beat_seen_for_job) begin
        first_beat_cycle.push_back(cycle);
        beat_seen_for_job = 1'b1;
      end
      if (egr_valid && egr_ready) begin
        beat_t expected;
        if (egr_last) begin
          beat_seen_for_job = 1'b0;
        end
        if (expect_queue.size() == 0) begin
          $error("unexpected egress beat set %0d row %0d word %0d half %0d", egr_set, egr_row,
                 egr_word, egr_half);
          errors++;
        end else begin
          expected = expect_queue.pop_front();
          if (egr_data !== expected.data || egr_set !== expected.set || egr_row !== expected.row
              || egr_word !== expected.word || egr_half !== expected.half
              || egr_last !== expected.last) begin
            $error("egress mismatch: got set %0d row %0d word %0d half %0d last %0d data %h, expected set %0d row %0d word %0d half %0d last %0d data %h",
                   egr_set, egr_row, egr_word, egr_half, egr_last, egr_data, expected.set,
                   expected.row, expected.word, expected.half, expected.last, expected.data);
            errors++;
          end
          beats_checked++;
        end
      end
    end
  end

  // landing events
  initial begin
    forever begin
      @(negedge clk);
      if (evt_land_valid) begin
        event_log.push_back('{set: evt_land_set, pos: evt_land_pos, crc_ok: evt_land_crc_ok});
        event_cycle = cycle;
      end
    end
  end

  // A CLEAR must never reach a set whose decode is still reading.
  always @(negedge clk) begin
    if (dut.clear_valid) begin
      clear_apply_cycle.push_back(cycle);
      if (dut.u_jobs.act_valid_q && dut.u_jobs.act_set_q == dut.op_set) begin
        $error("CLEAR of set %0d applied while its decode was reading", dut.op_set);
        errors++;
      end
    end
  end

  // throughput probes
  int  both_cycles = 0;
  int  read_cycles = 0;
  int  land_cycles = 0;
  int  stall_cycles = 0;
  int  max_queue = 0;
  bit  measuring = 1'b0;

  int  read_waits = 0;

  always @(negedge clk) begin
    if (dut.rd_attempt && !dut.rd_fire) begin
      read_waits++;
    end
  end

  always @(negedge clk) begin
    if (measuring) begin
      if (ing_valid && ing_ready && dut.rd_fire) begin
        both_cycles++;
      end
      if (dut.rd_fire) begin
        read_cycles++;
      end
      if (ing_valid && ing_ready) begin
        land_cycles++;
      end
      if (ing_valid && !ing_ready) begin
        stall_cycles++;
      end
      if (int'(dut.queue_used) > max_queue) begin
        max_queue = int'(dut.queue_used);
      end
      // At 16 columns landing outruns the decode of the same set and waits in the queue by design.
      if (BYTE_COLUMNS == 32 && int'(dut.queue_used) > 4) begin
        $error("landing queue holds %0d words", dut.queue_used);
        errors++;
      end
    end
  end

  // helpers
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic send_job(logic [1:0] op, logic set, logic [3:0] rows, logic [14:0] owner);
    job_queue.push_back('{op: op, set: set, rows: rows, owner: owner, coef: '0});
  endtask

  // a DECODE goes as eight COEF ops, bits [47:0] first, and the DECODE itself
  task automatic send_decode(logic set, logic [3:0] rows, logic [383:0] coef);
    for (int i = 0; i < 8; i++) begin
      job_queue.push_back('{op: OP_COEF, set: 1'b0, rows: 4'd0, owner: 15'd0, coef: coef[48*i +: 48]});
    end
    job_queue.push_back('{op: OP_DECODE, set: set, rows: rows, owner: 15'd0, coef: '0});
  endtask

  // queue the eight words of one survivor segment
  task automatic queue_segment(logic set, logic [3:0] pos, logic [14:0] owner, bit bad_crc,
                               bit record);
    logic [255:0] words[8];
    logic [7:0]   bytes[];
    logic [31:0]  crc;
    bytes = new[256];
    for (int w = 0; w < 8; w++) begin
      words[w] = random_word();
      for (int i = 0; i < 32; i++) begin
        bytes[32*w + i] = words[w][8*i +: 8];
      end
    end
    crc = crc32c_bytes(bytes, 256);
    if (bad_crc) begin
      crc = crc ^ 32'h0000_0100;
    end
    for (int w = 0; w < 8; w++) begin
      ing_queue.push_back('{data: words[w], set: set, pos: pos, word: 3'(w), crc: crc,
                            owner: owner});
      if (record) begin
        landed[set][pos][w] = words[w];
      end
    end
  endtask

  // queue the 96 words of a set, positions interleaved at random, each position in word order
  task automatic queue_set(logic set, logic [14:0] owner);
    logic [255:0] words[12][8];
    logic [31:0]  crcs[12];
    int           next_word[12];
    int           left;
    logic [7:0]   bytes[];
    bytes = new[256];
    for (int p = 0; p < 12; p++) begin
      for (int w = 0; w < 8; w++) begin
        words[p][w] = random_word();
        landed[set][p][w] = words[p][w];
        for (int i = 0; i < 32; i++) begin
          bytes[32*w + i] = words[p][w][8*i +: 8];
        end
      end
      crcs[p] = crc32c_bytes(bytes, 256);
      next_word[p] = 0;
    end
    left = 96;
    while (left > 0) begin
      int p;
      p = $urandom_range(0, 11);
      while (next_word[p] == 8) begin
        p = (p + 1) % 12;
      end
      ing_queue.push_back('{data: words[p][next_word[p]], set: set, pos: 4'(p),
                            word: 3'(next_word[p]), crc: crcs[p], owner: owner});
      next_word[p]++;
      left--;
    end
  endtask

  // DECODE with random rows and coefficients; the expected beats come from the landed words
  task automatic queue_decode(logic set);
    logic [3:0]   rows;
    logic [383:0] coef;
    logic [255:0] result;
    int           last_row;
    rows = 4'($urandom_range(1, 15));
    for (int i = 0; i < 12; i++) begin
      coef[32*i +: 32] = $urandom;
    end
    last_row = 0;
    for (int r = 0; r < 4; r++) begin
      if (rows[r]) begin
        last_row = r;
      end
    end
    for (int r = 0; r < 4; r++) begin
      if (rows[r]) begin
        for (int w = 0; w < 8; w++) begin
          for (int j = 0; j < 32; j++) begin
            logic [7:0] value;
            value = '0;
            for (int p = 0; p < 12; p++) begin
              value = value ^ gf_mul(coef[8*(12*r + p) +: 8], landed[set][p][w][8*j +: 8]);
            end
            result[8*j +: 8] = value;
          end
          if (break_expect && decode_jobs == 0 && r == last_row && w == 3) begin
            result[77] = ~result[77];
          end
          for (int h = 0; h < 2; h++) begin
            expect_queue.push_back('{data: result[128*h +: 128], set: set, row: 2'(r),
                                     word: 3'(w), half: 1'(h),
                                     last: (r == last_row && w == 7 && h == 1)});
          end
        end
      end
    end
    decode_jobs++;
    send_decode(set, rows, coef);
  endtask

  task automatic wait_events(int count);
    int guard;
    guard = 0;
    while (event_log.size() < count && guard < 2000) begin
      @(negedge clk);
      guard++;
    end
    if (event_log.size() < count) begin
      $error("timed out waiting for %0d landing events, have %0d", count, event_log.size());
      errors++;
    end
  endtask

  task automatic wait_egress_drained();
    int guard;
    guard = 0;
    while ((expect_queue.size() > 0 || job_queue.size() > 0) && guard < 5000) begin
      @(negedge clk);
      guard++;
    end
    if (expect_queue.size() > 0) begin
      $error("timed out with %0d egress beats missing", expect_queue.size());
      errors++;
    end
  endtask

  // one full set landed and decoded, checking the 12 events
  task automatic land_and_decode(logic set);
    queue_set(set, owner_of[set]);
    wait_events(12);
    for (int i = 0; i < event_log.size(); i++) begin
      if (event_log[i].set != set || !event_log[i].crc_ok) begin
        $error("landing event %0d: set %0d pos %0d crc_ok %0d", i, event_log[i].set,
               event_log[i].pos, event_log[i].crc_ok);
        errors++;
      end
    end
    event_log.delete();
    queue_decode(set);
    wait_egress_drained();
  endtask

  // streaming: sets land back to back, each decode starts when its 12 events are in, and a set
  // is landed again once its DECODE has been accepted
  int  land_start[STREAM_SETS];
  int  decode_start[STREAM_SETS];
  int  decode_count = 0;

  always @(negedge clk) begin
    if (measuring && dut.start_valid) begin
      decode_start[decode_count] = cycle;
      decode_count++;
    end
  end

  task automatic stream();
    int decodes_sent;
    int landed_events[2];
    credit[0] = 1'b1;
    credit[1] = 1'b1;
    landed_events[0] = 0;
    landed_events[1] = 0;
    decodes_sent = 0;
    measuring = 1'b1;
    fork
      begin
        for (int n = 0; n < STREAM_SETS; n++) begin
          logic set;
          set = 1'(n % 2);
          while (!credit[set]) begin
            @(negedge clk);
          end
          credit[set] = 1'b0;
          while (ing_queue.size() > 2) begin
            @(negedge clk);
          end
          land_start[n] = cycle;
          queue_set(set, owner_of[set]);
        end
      end
      begin
        while (decodes_sent < STREAM_SETS) begin
          @(negedge clk);
          while (event_log.size() > 0) begin
            event_t item;
            item = event_log.pop_front();
            if (!item.crc_ok) begin
              $error("stream: CRC error on set %0d pos %0d", item.set, item.pos);
              errors++;
            end
            landed_events[item.set]++;
            if (landed_events[item.set] == 12) begin
              landed_events[item.set] = 0;
              queue_decode(item.set);
              decodes_sent++;
            end
          end
        end
      end
    join
    wait_egress_drained();
    measuring = 1'b0;
  endtask

  // watchdog
  initial begin
    repeat (TIMEOUT_CYCLES * 8) @(posedge clk);
    $error("watchdog: simulation did not finish");
    $finish;
  end

  initial begin
    logic [7:0] check_bytes[];
    int first_job;
    if ($test$plusargs("break_expect")) begin
      break_expect = 1'b1;
    end

    // reference CRC against the standard check value
    check_bytes = new[9];
    for (int i = 0; i < 9; i++) begin
      check_bytes[i] = 8'h31 + 8'(i);
    end
    if (crc32c_bytes(check_bytes, 9) != 32'hE306_9283) begin
      $error("reference CRC-32C is wrong");
      errors++;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(2);

    // owners
    owner_of[0] = 15'h1234;
    owner_of[1] = 15'h0ABC;
    send_job(OP_CLAIM, 1'b0, 4'd0, owner_of[0]);
    send_job(OP_CLAIM, 1'b1, 4'd0, owner_of[1]);
    wait_cycles(4);

    // A segment of a foreign owner is taken and dropped: no event, and its words must not block
    // the real survivor of the same position.
    queue_segment(1'b0, 4'd3, owner_of[0] ^ 15'h4000, 1'b0, 1'b0);
    wait_cycles(30);
    if (event_log.size() != 0) begin
      $error("owner mismatch produced %0d landing events", event_log.size());
      errors++;
    end
    event_log.delete();
    $display("owner mismatch: segment dropped, no landing event");

    // first set, with its latency figures
    first_job = decode_accept_cycle.size();
    land_and_decode(1'b0);
    $display("latency: DECODE accept to first egress beat %0d cycles",
             first_beat_cycle[first_beat_cycle.size() - 1] - decode_accept_cycle[first_job]);

    // CRC mismatch
    queue_segment(1'b1, 4'd5, owner_of[1], 1'b1, 1'b0);
    wait_events(1);
    if (event_log.size() != 1 || event_log[0].crc_ok || event_log[0].pos != 4'd5) begin
      $error("CRC mismatch not reported");
      errors++;
    end else begin
      $display("CRC mismatch: reported on set 1 position 5");
      $display("latency: word 7 taken to evt_land_valid %0d cycles", event_cycle - word7_cycle);
    end
    event_log.delete();

    // CLEAR drops the owner and the landed words; words after it are dropped until a CLAIM
    send_job(OP_CLEAR, 1'b1, 4'd0, 15'd0);
    wait_cycles(4);
    queue_segment(1'b1, 4'd6, owner_of[1], 1'b0, 1'b0);
    wait_cycles(30);
    if (event_log.size() != 0) begin
      $error("a cleared set still took words");
      errors++;
    end
    owner_of[1] = 15'h7001;
    send_job(OP_CLAIM, 1'b1, 4'd0, owner_of[1]);
    wait_cycles(4);
    land_and_decode(1'b1);
    $display("CLEAR: owner dropped, valid bits cleared, set 1 landed and decoded again");

    // A DECODE sent ahead of its survivors stalls on the valid bits and yields the banks.
    begin
      int waits_before;
      waits_before = read_waits;
      queue_set(1'b0, owner_of[0]);
      queue_decode(1'b0);
      wait_events(12);
      event_log.delete();
      wait_egress_drained();
      $display("early DECODE: decoded while its survivors were landing, %0d reads found their word missing",
               read_waits - waits_before);
      if (read_waits == waits_before) begin
        $error("the early DECODE never waited for a word");
        errors++;
      end
    end

    // CLEAR right behind a DECODE: a CLEAR of the other set takes effect at once, one of the same
    // set waits for the decode's last read, and the next owner's words then decode correctly
    begin
      int accept_other;
      int accept_same;
      int apply_other;
      int apply_same;
      logic [14:0] next_owner;
      clear_accept_cycle.delete();
      clear_apply_cycle.delete();
      queue_set(1'b0, owner_of[0]);
      wait_events(12);
      event_log.delete();
      queue_decode(1'b0);
      send_job(OP_CLEAR, 1'b1, 4'd0, 15'd0);
      send_job(OP_CLAIM, 1'b1, 4'd0, owner_of[1]);
      send_job(OP_CLAIM, 1'b0, 4'd0, owner_of[0] ^ 15'h4000);
      send_job(OP_CLEAR, 1'b0, 4'd0, 15'd0);
      next_owner = owner_of[0] ^ 15'h0101;
      send_job(OP_CLAIM, 1'b0, 4'd0, next_owner);
      while (job_queue.size() > 0) begin
        wait_cycles(1);
      end
      wait_cycles(2);
      if (clear_accept_cycle.size() != 2 || clear_apply_cycle.size() != 2) begin
        $error("CLEAR behind DECODE: %0d CLEARs taken, %0d applied", clear_accept_cycle.size(),
               clear_apply_cycle.size());
        errors++;
      end else begin
        accept_other = clear_accept_cycle[0];
        accept_same = clear_accept_cycle[1];
        apply_other = clear_apply_cycle[0];
        apply_same = clear_apply_cycle[1];
        $display("CLEAR behind DECODE: other set applied %0d cycle after it was taken, same set held %0d cycles",
                 apply_other - accept_other, apply_same - accept_same);
        if (apply_other - accept_other != 1) begin
          $error("the CLEAR of the other set waited %0d cycles", apply_other - accept_other);
          errors++;
        end
        if (apply_same - accept_same < 48) begin
          $error("the CLEAR of the decoding set was held only %0d cycles", apply_same - accept_same);
          errors++;
        end
      end
      owner_of[0] = next_owner;
      land_and_decode(1'b0);
    end

    // two sets back to back, then the streaming figures
    stream();
    begin
      int land_span;
      int decode_span;
      land_span = land_start[STREAM_SETS - 1] - land_start[1];
      decode_span = decode_start[STREAM_SETS - 1] - decode_start[1];
      $display("stream: %0d sets, landing %0.1f cycles per segment, decode %0.1f cycles per segment",
               STREAM_SETS, real'(land_span) / (STREAM_SETS - 2),
               real'(decode_span) / (STREAM_SETS - 2));
      $display("stream: %0d cycles with a word landed and a word decoded together, %0d words landed, %0d read, %0d ready stalls, queue at most %0d",
               both_cycles, land_cycles, read_cycles, stall_cycles, max_queue);
      if (decode_span / (STREAM_SETS - 2) > 96 * (32 / BYTE_COLUMNS) + 2) begin
        $error("decode runs slower than one word a cycle");
        errors++;
      end
    end

    // MBIST pass, then a reset because it overwrote the macros
    mbist_start = 1'b1;
    wait_cycles(1);
    mbist_start = 1'b0;
    begin
      int guard;
      guard = 0;
      while (!mbist_done && guard < 2000) begin
        wait_cycles(1);
        guard++;
      end
      $display("mbist: done %0d fail %0d macro %0d address %0d after %0d cycles", mbist_done,
               mbist_fail, mbist_fail_macro, mbist_fail_addr, guard);
      if (!mbist_done || mbist_fail) begin
        $error("MBIST did not pass");
        errors++;
      end
    end
    rst_n = 1'b0;
    wait_cycles(2);
    rst_n = 1'b1;
    wait_cycles(2);

    $display("checked %0d egress beats of %0d decodes", beats_checked, decode_jobs);
    $display("job port: %0d DECODEs, each taken with its eight COEF ops in nine consecutive cycles",
             coef_bursts);
    if (errors == 0) begin
      $display("PASS tb_engine BYTE_COLUMNS=%0d", BYTE_COLUMNS);
    end else begin
      $error("FAIL tb_engine: %0d errors", errors);
    end
    $finish;
  end

endmodule
