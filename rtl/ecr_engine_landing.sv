// Landing buffer: two sets of 12 survivors x 8 words over three single-port banks, with a valid
// bit per word. Word (s, w, k) is kept in bank (s mod 3 + w) mod 3 at address 32k + 8(s div 3) + w.
// Ingress words wait in a small slot queue; each cycle the decode read takes its bank first and up
// to two queued words retire into the other banks. A word is written only when its valid bit is
// clear, and each slot keeps that fact in a flag (free) updated from the reads and writes of every
// cycle, so the retire choice needs no wide valid-bit lookup. Bank commands are registered ahead
// of the macros and the read word is registered behind them.
module ecr_engine_landing #(
  parameter int QUEUE_SLOTS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         enq_valid,
  input  logic [1:0]   enq_bank,
  input  logic [5:0]   enq_addr,
  input  logic [255:0] enq_data,
  output logic [$clog2(QUEUE_SLOTS+1)-1:0] queue_used,

  input  logic         clear_valid,
  input  logic         clear_set,

  input  logic         rd_attempt,
  input  logic [1:0]   rd_bank,
  input  logic [5:0]   rd_addr,
  output logic         rd_fire,
  output logic [255:0] rd_data,

  input  logic         mbist_sel,
  input  logic         mbist_ce,
  input  logic         mbist_we,
  input  logic [5:0]   mbist_addr,
  input  logic [255:0] mbist_wdata,
  output logic [2:0][255:0] mbist_rdata
);

  // valid bits, one per bank word
  logic [2:0][63:0] word_valid_q;

  // queue slots
  logic [QUEUE_SLOTS-1:0] slot_busy_q;
  logic [QUEUE_SLOTS-1:0] slot_free_q;
  logic [1:0]   slot_bank_q [QUEUE_SLOTS];
  logic [5:0]   slot_addr_q [QUEUE_SLOTS];
  logic [255:0] slot_data_q [QUEUE_SLOTS];

  // decode read
  logic rd_word_valid;

  always_comb begin
    rd_word_valid = 1'b0;
    for (int b = 0; b < 3; b++) begin
      rd_word_valid = rd_word_valid | (rd_bank == 2'(b) & word_valid_q[b][rd_addr]);
    end
  end

  assign rd_fire = rd_attempt & rd_word_valid;

  // retire choice: the lowest eligible slot for each bank that the read attempt leaves open
  logic [QUEUE_SLOTS-1:0] eligible;
  logic [2:0][QUEUE_SLOTS-1:0] pick;
  logic [2:0] bank_write;
  logic [QUEUE_SLOTS-1:0] retire;

  always_comb begin
    for (int e = 0; e < QUEUE_SLOTS; e++) begin
      eligible[e] = slot_busy_q[e] & slot_free_q[e] & ~(rd_attempt & slot_bank_q[e] == rd_bank);
    end
    for (int b = 0; b < 3; b++) begin
      logic taken;
      taken = 1'b0;
      for (int e = 0; e < QUEUE_SLOTS; e++) begin
        pick[b][e] = eligible[e] & (slot_bank_q[e] == 2'(b)) & ~taken;
        taken = taken | pick[b][e];
      end
      bank_write[b] = taken;
    end
    retire = pick[0] | pick[1] | pick[2];
  end

  logic [5:0]   write_addr [3];
  logic [255:0] write_data [3];

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      write_addr[b] = '0;
      write_data[b] = '0;
      for (int e = 0; e < QUEUE_SLOTS; e++) begin
        write_addr[b] = write_addr[b] | (pick[b][e] ? slot_addr_q[e] : 6'd0);
        write_data[b] = write_data[b] | (pick[b][e] ? slot_data_q[e] : 256'd0);
      end
    end
  end

  // registered bank commands
  logic [2:0]        cmd_ce_q;
  logic [2:0]        cmd_we_q;
  logic [5:0]        cmd_addr_q [3];
  logic [255:0]      cmd_data_q [3];
  logic [2:0][255:0] bank_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ce_q <= 3'b000;
      cmd_we_q <= 3'b000;
    end else begin
      for (int b = 0; b < 3; b++) begin
        cmd_ce_q[b] <= (rd_fire & rd_bank == 2'(b)) | bank_write[b];
        cmd_we_q[b] <= bank_write[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 3; b++) begin
      if (rd_fire && rd_bank == 2'(b)) begin
        cmd_addr_q[b] <= rd_addr;
      end else if (bank_write[b]) begin
        cmd_addr_q[b] <= write_addr[b];
        cmd_data_q[b] <= write_data[b];
      end
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid_q <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        for (int a = 0; a < 64; a++) begin
          if (clear_valid && a[5] == clear_set) begin
            word_valid_q[b][a] <= 1'b0;
          end else if (bank_write[b] && write_addr[b] == 6'(a)) begin
            word_valid_q[b][a] <= 1'b1;
          end else if (rd_fire && rd_bank == 2'(b) && rd_addr == 6'(a)) begin
            word_valid_q[b][a] <= 1'b0;
          end
        end
      end
    end
  end

  // slot allocation for the incoming word
  logic [QUEUE_SLOTS-1:0] alloc;
  logic enq_word_valid;

  always_comb begin
    enq_word_valid = 1'b0;
    for (int b = 0; b < 3; b++) begin
      enq_word_valid = enq_word_valid | (enq_bank == 2'(b) & word_valid_q[b][enq_addr]);
    end
  end

  always_comb begin
    logic found;
    found = 1'b0;
    for (int e = 0; e < QUEUE_SLOTS; e++) begin
      alloc[e] = enq_valid & ~slot_busy_q[e] & ~found;
      found = found | ~slot_busy_q[e];
    end
  end

  // A slot's target is freed by a decode read of the same word and taken by a retire of another
  // slot holding the same word (a duplicate), both seen in the cycle they happen.
  function automatic logic target_free(logic now_free, logic [1:0] bank, logic [5:0] addr,
                                       logic read_hit, logic [1:0] read_bank, logic [5:0] read_addr,
                                       logic [2:0] writes, logic [5:0] writes_addr [3]);
    logic free;
    free = now_free;
    if (read_hit && read_bank == bank && read_addr == addr) begin
      free = 1'b1;
    end
    for (int b = 0; b < 3; b++) begin
      if (writes[b] && bank == 2'(b) && writes_addr[b] == addr) begin
        free = 1'b0;
      end
    end
    return free;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy_q <= '0;
      slot_free_q <= '0;
    end else begin
      for (int e = 0; e < QUEUE_SLOTS; e++) begin
        if (alloc[e]) begin
          slot_busy_q[e] <= 1'b1;
          slot_free_q[e] <= target_free(~enq_word_valid, enq_bank, enq_addr,
                                        rd_fire, rd_bank, rd_addr, bank_write, write_addr);
        end else if (retire[e] || (clear_valid && slot_addr_q[e][5] == clear_set)) begin
          slot_busy_q[e] <= 1'b0;
        end else begin
          slot_free_q[e] <= target_free(slot_free_q[e], slot_bank_q[e], slot_addr_q[e],
                                        rd_fire, rd_bank, rd_addr, bank_write, write_addr);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_SLOTS; e++) begin
      if (alloc[e]) begin
        slot_bank_q[e] <= enq_bank;
        slot_addr_q[e] <= enq_addr;
        slot_data_q[e] <= enq_data;
      end
    end
  end

  always_comb begin
    queue_used = '0;
    for (int e = 0; e < QUEUE_SLOTS; e++) begin
      queue_used = queue_used + ($clog2(QUEUE_SLOTS+1))'(slot_busy_q[e]);
    end
  end

  // banks
  for (genvar b = 0; b < 3; b++) begin : g_bank
    ecr_sram_64x256 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .ce(cmd_ce_q[b]),
      .we(cmd_we_q[b]),
      .addr(cmd_addr_q[b]),
      .wdata(cmd_data_q[b]),
      .rdata(bank_rdata[b]),
      .mbist_sel(mbist_sel),
      .mbist_ce(mbist_ce),
      .mbist_we(mbist_we),
      .mbist_addr(mbist_addr),
      .mbist_wdata(mbist_wdata)
    );
  end

  assign mbist_rdata = bank_rdata;

  // read word register
  logic       read_valid_q;
  logic [1:0] read_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= |(cmd_ce_q & ~cmd_we_q);
    end
  end

  always_ff @(posedge clk) begin
    if (|(cmd_ce_q & ~cmd_we_q)) begin
      read_bank_q <= (cmd_ce_q[1] & ~cmd_we_q[1]) ? 2'd1 : (cmd_ce_q[2] & ~cmd_we_q[2]) ? 2'd2 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      rd_data <= (read_bank_q == 2'd0) ? bank_rdata[0]
                 : (read_bank_q == 2'd1) ? bank_rdata[1]
                 : bank_rdata[2];
    end
  end

endmodule
