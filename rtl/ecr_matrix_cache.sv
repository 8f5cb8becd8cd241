// Decode-matrix cache. A lookup compares its erasure mask with all 256 tags in one stage, finds the
// lowest matching entry over two more, reads that entry's 384 coefficient bits from the three macros
// and answers six cycles after the request, in request order. Firmware fills an entry over APB: a
// coefficient write clears the entry's valid bit and loads a staging register, and the tag write
// copies the staging register into the macros in a cycle that no lookup reads them, setting the
// tag and the valid bit with that write. A core reset clears every valid bit.
module ecr_matrix_cache (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          test_mode,

  input  logic          mtx_req_valid,
  output logic          mtx_req_ready,
  input  logic [15:0]   mtx_req_mask,
  input  logic [7:0]    mtx_req_id,
  output logic          mtx_rsp_valid,
  output logic          mtx_rsp_hit,
  output logic [7:0]    mtx_rsp_id,
  output logic [383:0]  mtx_rsp_coef,

  input  logic          mtx_wr_valid,
  output logic          mtx_wr_ready,
  input  logic [7:0]    mtx_wr_index,
  input  logic          mtx_wr_kind,
  input  logic [3:0]    mtx_wr_word,
  input  logic [31:0]   mtx_wr_data,

  output logic          miss_flag,
  output logic [15:0]   miss_mask,
  input  logic          miss_clear,

  input  logic [2:0]    mbist_enable,
  input  logic [2:0]    mbist_write,
  input  logic [23:0]   mbist_address,
  input  logic [383:0]  mbist_write_data,
  output logic [383:0]  mbist_read_data
);

  localparam int ENTRIES = 256;
  localparam int GROUPS = 16;

  // lowest set bit of 16, as {any, index}
  function automatic logic [4:0] lowest_of_16(input logic [15:0] bits);
    logic [3:0] nibble_any;
    logic [1:0] nibble_index [4];
    logic [4:0] result;

    for (int k = 0; k < 4; k++) begin
      nibble_any[k] = |bits[4*k +: 4];
      nibble_index[k] = bits[4*k] ? 2'd0 : bits[4*k+1] ? 2'd1 : bits[4*k+2] ? 2'd2 : 2'd3;
    end
    result = '0;
    for (int k = 3; k >= 0; k--) begin
      if (nibble_any[k]) begin
        result = {1'b1, 2'(k), nibble_index[k]};
      end
    end
    return result;
  endfunction

  // entries
  logic [15:0]        tag [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;
  logic [383:0]       staging;

  // fill
  logic        coef_write;
  logic        tag_write;
  logic        commit_pending;
  logic [7:0]  commit_index;
  logic [15:0] commit_tag;
  logic        commit_now;
  logic [1:0]  tag_holdoff;

  // lookup pipeline
  logic               request_valid;
  logic [15:0]        request_mask;
  logic [7:0]         request_id;

  logic               compare_valid;
  logic [15:0]        compare_mask;
  logic [7:0]         compare_id;
  logic [ENTRIES-1:0] match;

  logic               group_valid;
  logic [15:0]        group_mask;
  logic [7:0]         group_id;
  logic [GROUPS-1:0]  group_any;
  logic [3:0]         group_index [GROUPS];
  logic [4:0]         group_first;

  logic               address_valid;
  logic               address_hit;
  logic [15:0]        address_mask;
  logic [7:0]         address_id;
  logic [7:0]         address_index;

  logic               read_valid;
  logic               read_hit;
  logic [7:0]         read_id;

  logic               lookup_read;
  logic               macro_ce;
  logic               macro_we;
  logic [7:0]         macro_addr;
  logic [383:0]       macro_rdata;

  // request
  assign mtx_req_ready = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= mtx_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_mask <= mtx_req_mask;
    request_id <= mtx_req_id;
  end

  // compare
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_mask <= request_mask;
    compare_id <= request_id;
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] <= entry_valid[i] & (tag[i] == request_mask);
    end
  end

  // lowest match in each group of 16
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [4:0] lowest;

    group_mask <= compare_mask;
    group_id <= compare_id;
    for (int g = 0; g < GROUPS; g++) begin
      lowest = lowest_of_16(match[16*g +: 16]);
      group_any[g] <= lowest[4];
      group_index[g] <= lowest[3:0];
    end
  end

  // lowest group, entry address
  assign group_first = lowest_of_16(group_any);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_hit <= group_first[4];
    address_mask <= group_mask;
    address_id <= group_id;
    address_index <= {group_first[3:0], group_index[group_first[3:0]]};
  end

  // macro read
  assign lookup_read = address_valid & address_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_hit <= address_hit;
    read_id <= address_id;
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mtx_rsp_valid <= 1'b0;
    end else begin
      mtx_rsp_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    mtx_rsp_hit <= read_hit;
    mtx_rsp_id <= read_id;
    mtx_rsp_coef <= read_hit ? macro_rdata : '0;
  end

  // miss flag and the mask of the first miss since it was cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_flag <= 1'b0;
      miss_mask <= '0;
    end else begin
      if (address_valid && !address_hit && (!miss_flag || miss_clear)) begin
        miss_flag <= 1'b1;
        miss_mask <= address_mask;
      end else if (miss_clear) begin
        miss_flag <= 1'b0;
      end
    end
  end

  // fill from APB
  assign mtx_wr_ready = ~commit_pending & (~mtx_wr_kind | (tag_holdoff == 2'd0));
  assign coef_write = mtx_wr_valid & mtx_wr_ready & ~mtx_wr_kind;
  assign tag_write = mtx_wr_valid & mtx_wr_ready & mtx_wr_kind;

  // A lookup that compared just before a coefficient write cleared the valid bit still reads the
  // macro up to three cycles later. The tag write waits those cycles, so that lookup gets the old
  // coefficients and never a mix.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_holdoff <= 2'd0;
    end else if (coef_write) begin
      tag_holdoff <= 2'd2;
    end else if (tag_holdoff != 2'd0) begin
      tag_holdoff <= tag_holdoff - 2'd1;
    end
  end

  // Lookups win the macro port. The commit waits for a cycle without a lookup read, and the tag
  // and valid bit change at the same edge as the macro write, so a lookup never sees the new tag
  // with the old coefficients.
  assign commit_now = commit_pending & ~lookup_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else begin
      if (tag_write) begin
        commit_pending <= 1'b1;
      end else if (commit_now) begin
        commit_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_write) begin
      commit_index <= mtx_wr_index;
      commit_tag <= mtx_wr_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (coef_write) begin
      for (int w = 0; w < 12; w++) begin
        if (mtx_wr_word == 4'(w)) begin
          staging[32*w +: 32] <= mtx_wr_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (coef_write && mtx_wr_index == 8'(i)) begin
          entry_valid[i] <= 1'b0;
        end else if (commit_now && commit_index == 8'(i)) begin
          entry_valid[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (commit_now && commit_index == 8'(i)) begin
        tag[i] <= commit_tag;
      end
    end
  end

  // coefficient macros, one third of every entry each
  assign macro_ce = lookup_read | commit_now;
  assign macro_we = ~lookup_read;
  assign macro_addr = lookup_read ? address_index : commit_index;

  for (genvar j = 0; j < 3; j++) begin : g_macro
    ecr_sram_256x128 u_sram (
      .clk(clk),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .ce(macro_ce),
      .we(macro_we),
      .addr(macro_addr),
      .wdata(staging[128*j +: 128]),
      .rdata(macro_rdata[128*j +: 128]),
      .mbist_enable(mbist_enable[j]),
      .mbist_write(mbist_write[j]),
      .mbist_address(mbist_address[8*j +: 8]),
      .mbist_write_data(mbist_write_data[128*j +: 128]),
      .mbist_read_data(mbist_read_data[128*j +: 128])
    );
  end

endmodule
