// Unit testbench of the crossbar ingress

module tb_ingress (
  output bit finished,
  output int errors
);

  typedef logic [310:0] lane_word_t;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           quiet_active = 1'b0;
  logic           sdat_valid = 1'b0;
  logic           sdat_ready;
  logic [1023:0]  sdat_data = '0;
  logic [31:0]    sdat_tag = '0;
  logic           sdat_beat = 1'b0;
  logic [31:0]    sdat_crc = '0;
  logic [3:0]     ing_valid;
  logic [3:0]     ing_ready = 4'hF;
  logic [1023:0]  ing_data;
  logic [3:0]     ing_set;
  logic [15:0]    ing_pos;
  logic [11:0]    ing_word;
  logic [127:0]   ing_crc;
  logic [59:0]    ing_owner;

  int cycle = 0;
  int words_seen = 0;
  int stall_cycles = 0;
  int first_word_cycle [4];
  bit break_model = 1'b0;
  bit random_ready = 1'b0;
  bit accepted = 1'b0;
  lane_word_t expected [4][$];

  ecr_ingress dut (.*);

  always #0.357 clk = ~clk;

  // expected lane words of one accepted beat
  function automatic void expect_beat(input logic [1023:0] data, input logic [31:0] tag,
                                      input logic beat, input logic [31:0] crc);
    logic [14:0] owner;
    int engine;

    owner = {tag[27], tag[9:8], tag[7:0], tag[17:14]};
    engine = int'(tag[21:20]);
    for (int i = 0; i < 4; i++) begin
      expected[engine].push_back({owner, crc, beat, 2'(i), tag[26:23], tag[22], data[256*i +: 256]});
    end
  endfunction

  // port monitor and scoreboard
  always @(posedge clk) begin
    cycle <= cycle + 1;
    accepted = sdat_valid & sdat_ready;
    if (sdat_valid && !sdat_ready && rst_n) begin
      stall_cycles <= stall_cycles + 1;
    end
    if (sdat_valid && sdat_ready) begin
      if (!quiet_active && sdat_tag[19:18] == 2'd1) begin
        expect_beat(sdat_data, sdat_tag, sdat_beat, sdat_crc);
      end
    end
    for (int e = 0; e < 4; e++) begin
      if (ing_valid[e] && ing_ready[e]) begin
        lane_word_t got;
        lane_word_t want;

        got = {ing_owner[15*e +: 15], ing_crc[32*e +: 32], ing_word[3*e +: 3], ing_pos[4*e +: 4],
               ing_set[e], ing_data[256*e +: 256]};
        words_seen++;
        first_word_cycle[e] = cycle;
        if (expected[e].size() == 0) begin
          $error("ingress: engine %0d: unexpected word at cycle %0d", e, cycle);
          errors++;
        end else begin
          want = expected[e].pop_front();
          if (break_model) begin
            want[5] = ~want[5];
          end
          if (got !== want) begin
            $error("ingress: engine %0d: word mismatch at cycle %0d (word %0d, expected word %0d)", e, cycle,
                   got[263:261], want[263:261]);
            errors++;
          end
        end
      end
    end
    if (random_ready) begin
      ing_ready <= 4'($urandom());
    end
  end

  task automatic send(input int engine, input int kind, input logic beat);
    logic [31:0] tag;

    tag = $urandom();
    tag[19:18] = 2'(kind);
    tag[21:20] = 2'(engine);
    tag[31:28] = 4'd0;
    sdat_tag = tag;
    sdat_beat = beat;
    sdat_crc = $urandom();
    for (int i = 0; i < 32; i++) begin
      sdat_data[32*i +: 32] = $urandom();
    end
    sdat_valid = 1'b1;
    do begin
      @(negedge clk);
    end while (!accepted);
    sdat_valid = 1'b0;
  endtask

  task automatic drain();
    int quiet_cycles;

    quiet_cycles = 0;
    while (quiet_cycles < 20) begin
      @(negedge clk);
      quiet_cycles = (ing_valid == 4'd0) ? quiet_cycles + 1 : 0;
    end
    for (int e = 0; e < 4; e++) begin
      if (expected[e].size() != 0) begin
        $error("ingress: engine %0d: %0d words never arrived", e, expected[e].size());
        errors++;
        expected[e].delete();
      end
    end
  endtask

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      $error("ingress: %s", what);
      errors++;
    end
  endfunction

  initial begin
    int start;
    int accepted;

    break_model = $test$plusargs("break_ingress");

    // reset
    repeat (4) @(negedge clk);
    check(sdat_ready == 1'b0, "sdat_ready high in reset");
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    check(sdat_ready == 1'b1, "sdat_ready low after reset");

    // latency of an isolated beat: accepted in cycle t, word 0 leaves the column in cycle t + 3
    send(2, 1, 1'b0);
    start = cycle - 1;
    drain();
    check(first_word_cycle[2] == start + 6, $sformatf("latency to word 0 is %0d cycles, not 3",
          first_word_cycle[2] - 3 - start));

    // beats rotating over the engines at full rate
    stall_cycles = 0;
    for (int n = 0; n < 64; n++) begin
      send(n % 4, 1, 1'(n / 4));
    end
    check(stall_cycles == 0, $sformatf("rotating beats stalled %0d cycles", stall_cycles));
    drain();

    // two beats in a row for each engine, as a segment's two beats come back
    stall_cycles = 0;
    for (int n = 0; n < 64; n++) begin
      send((n / 2) % 4, 1, 1'(n % 2));
    end
    check(stall_cycles == 0, $sformatf("paired beats stalled %0d cycles", stall_cycles));
    drain();

    // one engine alone runs at its lane rate, one beat every four cycles
    stall_cycles = 0;
    start = cycle;
    for (int n = 0; n < 16; n++) begin
      send(1, 1, 1'(n % 2));
    end
    check(cycle - start <= 16 * 4 + 8, $sformatf("one engine took %0d cycles for 16 beats",
          cycle - start));
    drain();

    // other kinds are discarded
    for (int n = 0; n < 16; n++) begin
      send(n % 4, (n % 2 == 0) ? 0 : 2 + (n / 2) % 2, 1'b0);
    end
    drain();

    // quiet time: always ready, everything discarded
    quiet_active = 1'b1;
    @(negedge clk);
    stall_cycles = 0;
    for (int n = 0; n < 40; n++) begin
      send(0, 1, 1'b0);
    end
    check(stall_cycles == 0, "stalled during quiet time");
    quiet_active = 1'b0;
    drain();

    // random engines, kinds and engine backpressure
    random_ready = 1'b1;
    accepted = 0;
    for (int n = 0; n < 300; n++) begin
      send($urandom_range(0, 3), ($urandom_range(0, 9) == 0) ? 0 : 1, 1'($urandom()));
      if ($urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 3)) @(negedge clk);
      end
    end
    random_ready = 1'b0;
    ing_ready = 4'hF;
    drain();

    // reset in the middle of traffic clears the queues, and traffic resumes after it
    fork
      begin
        for (int n = 0; n < 16; n++) begin
          send(n % 4, 1, 1'b0);
        end
      end
      begin
        repeat (5) @(negedge clk);
        rst_n = 1'b0;
        #0.1;
        check(sdat_ready == 1'b0, "sdat_ready high at reset");
        repeat (2) @(negedge clk);
        check(ing_valid == 4'd0, "lanes busy in reset");
        for (int e = 0; e < 4; e++) begin
          expected[e].delete();
        end
        rst_n = 1'b1;
      end
    join
    drain();

    $display("ingress: %0d words checked, %0d errors", words_seen, errors);
    finished = 1'b1;
  end

endmodule
