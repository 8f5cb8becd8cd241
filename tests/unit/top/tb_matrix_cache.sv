// Unit testbench of the decode-matrix cache

module tb_matrix_cache (
  output bit finished,
  output int errors
);

  typedef struct {
    int           cycle;
    logic [15:0]  mask;
    logic [7:0]   id;
    bit           hit;
    logic [383:0] coef;
  } lookup_t;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic          mtx_req_valid = 1'b0;
  logic          mtx_req_ready;
  logic [15:0]   mtx_req_mask = '0;
  logic [7:0]    mtx_req_id = '0;
  logic          mtx_rsp_valid;
  logic          mtx_rsp_hit;
  logic [7:0]    mtx_rsp_id;
  logic [383:0]  mtx_rsp_coef;
  logic          mtx_wr_valid = 1'b0;
  logic          mtx_wr_ready;
  logic [7:0]    mtx_wr_index = '0;
  logic          mtx_wr_kind = 1'b0;
  logic [3:0]    mtx_wr_word = '0;
  logic [31:0]   mtx_wr_data = '0;
  logic          miss_flag;
  logic [15:0]   miss_mask;
  logic          miss_clear = 1'b0;
  logic [2:0]    mbist_enable = '0;
  logic [2:0]    mbist_write = '0;
  logic [23:0]   mbist_address = '0;
  logic [383:0]  mbist_write_data = '0;
  logic [383:0]  mbist_read_data;

  // reference state
  bit           model_valid [256];
  logic [15:0]  model_tag [256];
  logic [383:0] model_coef [256];
  logic [383:0] model_staging = '0;
  bit           model_pending = 1'b0;
  logic [7:0]   model_pending_index;
  logic [15:0]  model_pending_tag;
  bit           model_miss_flag = 1'b0;
  logic [15:0]  model_miss_mask = '0;

  int cycle = 0;
  int responses = 0;
  int hits = 0;
  int misses = 0;
  bit write_taken = 1'b0;
  bit break_model = 1'b0;
  bit lookups_on = 1'b0;
  bit dense = 1'b0;
  logic [15:0] lookup_masks [$];
  lookup_t pending [$];

  ecr_matrix_cache dut (.*);

  always #0.357 clk = ~clk;

  function automatic void fail(input string what);
    $error("matrix cache: %s", what);
    errors++;
  endfunction

  function automatic lookup_t expected_lookup(input logic [15:0] mask, input logic [7:0] id);
    lookup_t result;

    result.cycle = cycle;
    result.mask = mask;
    result.id = id;
    result.hit = 1'b0;
    result.coef = '0;
    for (int i = 255; i >= 0; i--) begin
      if (model_valid[i] && model_tag[i] == mask) begin
        result.hit = 1'b1;
        result.coef = model_coef[i];
      end
    end
    return result;
  endfunction

  // reference model and response check
  always @(posedge clk) begin
    cycle <= cycle + 1;
    write_taken = mtx_wr_valid & mtx_wr_ready;

    if (!rst_n) begin
      for (int i = 0; i < 256; i++) begin
        model_valid[i] = 1'b0;
      end
      model_pending = 1'b0;
      model_miss_flag = 1'b0;
    end else begin
      // the commit happens in the first cycle after the tag write without a lookup read
      if (model_pending && !(dut.address_valid && dut.address_hit)) begin
        model_coef[model_pending_index] = model_staging;
        model_tag[model_pending_index] = model_pending_tag;
        model_valid[model_pending_index] = 1'b1;
        model_pending = 1'b0;
      end
      if (write_taken) begin
        if (!mtx_wr_kind) begin
          model_valid[mtx_wr_index] = 1'b0;
          if (mtx_wr_word < 12) begin
            model_staging[32*mtx_wr_word +: 32] = mtx_wr_data;
          end
        end else begin
          model_pending = 1'b1;
          model_pending_index = mtx_wr_index;
          model_pending_tag = mtx_wr_data[15:0];
        end
      end
      if (mtx_req_valid && mtx_req_ready) begin
        pending.push_back(expected_lookup(mtx_req_mask, mtx_req_id));
      end
    end

    if (mtx_rsp_valid) begin
      lookup_t want;

      responses++;
      if (pending.size() == 0) begin
        fail("response without a request");
      end else begin
        want = pending.pop_front();
        if (break_model) begin
          want.coef[100] = ~want.coef[100];
        end
        if (cycle != want.cycle + 6) begin
          fail($sformatf("response after %0d cycles, not 6", cycle - want.cycle));
        end
        if (mtx_rsp_id !== want.id || mtx_rsp_hit !== want.hit || mtx_rsp_coef !== want.coef) begin
          fail($sformatf("lookup %h id %0d: hit %0d, expected %0d, coefficients %s", want.mask,
                         want.id, mtx_rsp_hit, want.hit,
                         (mtx_rsp_coef === want.coef) ? "equal" : "differ"));
        end
        if (want.hit) begin
          hits++;
        end else begin
          misses++;
          if (!model_miss_flag) begin
            model_miss_flag = 1'b1;
            model_miss_mask = want.mask;
          end
          if (!miss_flag || miss_mask !== model_miss_mask) begin
            fail($sformatf("miss flag %0d mask %h, expected mask %h", miss_flag, miss_mask,
                           model_miss_mask));
          end
        end
      end
    end
  end

  // one lookup a cycle from the mask list while lookups_on is set
  always @(negedge clk) begin
    if (lookups_on && lookup_masks.size() != 0 && (dense || $urandom_range(0, 7) != 0)) begin
      mtx_req_valid = 1'b1;
      mtx_req_mask = lookup_masks[$urandom_range(0, lookup_masks.size() - 1)];
      mtx_req_id = 8'($urandom());
    end else begin
      mtx_req_valid = 1'b0;
    end
  end

  task automatic apb_write(input logic [7:0] index, input logic kind, input logic [3:0] word,
                           input logic [31:0] data);
    mtx_wr_valid = 1'b1;
    mtx_wr_index = index;
    mtx_wr_kind = kind;
    mtx_wr_word = word;
    mtx_wr_data = data;
    do begin
      @(negedge clk);
    end while (!write_taken);
    mtx_wr_valid = 1'b0;
  endtask

  task automatic fill(input logic [7:0] index, input logic [15:0] mask, input logic [383:0] coef,
                      input int max_gap);
    for (int w = 0; w < 12; w++) begin
      apb_write(index, 1'b0, 4'(w), coef[32*w +: 32]);
      repeat ($urandom_range(0, max_gap)) @(negedge clk);
    end
    apb_write(index, 1'b1, 4'd0, {16'($urandom()), mask});
  endtask

  function automatic logic [383:0] random_coef();
    logic [383:0] value;

    for (int i = 0; i < 12; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  task automatic settle();
    lookups_on = 1'b0;
    repeat (10) @(negedge clk);
  endtask

  task automatic clear_miss();
    miss_clear = 1'b1;
    @(negedge clk);
    miss_clear = 1'b0;
    model_miss_flag = 1'b0;
    @(negedge clk);
    if (miss_flag) begin
      fail("miss flag stays after clear");
    end
  endtask

  initial begin
    logic [15:0] masks [20];
    int misses_before;

    break_model = $test$plusargs("break_matrix");
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // fill 20 entries with distinct masks, then look up those and ten absent masks
    for (int n = 0; n < 20; n++) begin
      masks[n] = 16'(n * 977 + 5);
      fill(8'(n * 13 % 256), masks[n], random_coef(), 2);
      lookup_masks.push_back(masks[n]);
    end
    for (int n = 0; n < 10; n++) begin
      lookup_masks.push_back(16'(n * 977 + 6));
    end
    if (miss_flag) begin
      fail("miss flag without a lookup");
    end
    lookups_on = 1'b1;
    repeat (400) @(negedge clk);
    settle();
    if (misses == 0 || hits == 0) begin
      fail("hit and miss lookups not both seen");
    end
    clear_miss();

    // the lowest entry wins when two entries hold the same mask
    fill(8'd200, masks[3], random_coef(), 0);
    lookup_masks.delete();
    lookup_masks.push_back(masks[3]);
    lookups_on = 1'b1;
    repeat (20) @(negedge clk);
    settle();

    // DR-15: rewrite an entry while its mask is looked up in most cycles. Lookups before the first
    // coefficient write get the old coefficients, then they miss, and after the tag write they get
    // the new ones; the model checks each response exactly.
    misses_before = misses;
    lookup_masks.delete();
    lookup_masks.push_back(masks[5]);
    lookups_on = 1'b1;
    repeat (10) @(negedge clk);
    fill(8'(5 * 13), masks[5], random_coef(), 3);
    repeat (20) @(negedge clk);
    if (misses == misses_before) begin
      fail("rewrite race: no lookup missed while the entry was being rewritten");
    end
    // and once more with back-to-back writes and a new mask for the entry
    lookup_masks.push_back(16'hABCD);
    fill(8'(5 * 13), 16'hABCD, random_coef(), 0);
    repeat (20) @(negedge clk);
    settle();
    clear_miss();

    // lookups win the macro port: the commit waits for a cycle without a lookup read
    lookup_masks.delete();
    lookup_masks.push_back(masks[7]);
    dense = 1'b1;
    lookups_on = 1'b1;
    repeat (5) @(negedge clk);
    fill(8'd240, 16'h1234, random_coef(), 0);
    repeat (50) @(negedge clk);
    if (!dut.commit_pending || mtx_wr_ready) begin
      fail("the commit took the macro port from a stream of lookups");
    end
    settle();
    dense = 1'b0;
    lookup_masks.push_back(16'h1234);
    lookups_on = 1'b1;
    repeat (50) @(negedge clk);
    settle();

    // miss mask keeps the first miss until cleared
    lookup_masks.delete();
    lookup_masks.push_back(16'hDEAD);
    lookups_on = 1'b1;
    repeat (10) @(negedge clk);
    settle();
    lookup_masks.delete();
    lookup_masks.push_back(16'hBEEF);
    lookups_on = 1'b1;
    repeat (10) @(negedge clk);
    settle();
    if (miss_mask !== 16'hDEAD) begin
      fail("miss mask did not keep the first miss");
    end
    clear_miss();

    // a core reset invalidates every entry
    rst_n = 1'b0;
    pending.delete();
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    lookup_masks.delete();
    lookup_masks.push_back(masks[1]);
    lookups_on = 1'b1;
    repeat (10) @(negedge clk);
    settle();

    // MBIST owns the macro port while enabled
    mbist_enable = 3'b111;
    mbist_write = 3'b111;
    mbist_address = {8'd9, 8'd9, 8'd9};
    mbist_write_data = random_coef();
    @(negedge clk);
    mbist_write = 3'b000;
    @(negedge clk);
    @(negedge clk);
    if (mbist_read_data !== mbist_write_data) begin
      fail("MBIST read back differs");
    end
    mbist_enable = 3'b000;

    $display("matrix cache: %0d responses, %0d hits, %0d misses, %0d errors", responses, hits, misses,
             errors);
    finished = 1'b1;
  end

endmodule
