// Reference code, stripe contents and CRC for the top-level testbench
`timescale 1ns / 1ps
package ecr_tb_ref_pkg;

  typedef logic [2047:0] segment_t;
  typedef logic [383:0] matrix_t;

  class ecr_tb_ref;

    static byte unsigned gf_exp [0:511];
    static byte unsigned gf_log [0:255];

    static segment_t stripe_cache [longint];

    // field tables
    static function void gf_init();
      int value;
      value = 1;
      for (int i = 0; i < 255; i++) begin
        gf_exp[i] = byte'(value);
        gf_exp[i + 255] = byte'(value);
        gf_log[value] = byte'(i);
        value = value << 1;
        if (value >= 256) value = value ^ 'h11D;
      end
      gf_exp[510] = gf_exp[0];
      gf_exp[511] = gf_exp[1];
      gf_log[0] = 0;
    endfunction

    static function byte unsigned gf_mul(byte unsigned a, byte unsigned b);
      if (a == 0 || b == 0) return 0;
      return gf_exp[int'(gf_log[a]) + int'(gf_log[b])];
    endfunction

    static function byte unsigned gf_inv(byte unsigned a);
      if (a == 0) return 0;
      return gf_exp[255 - int'(gf_log[a])];
    endfunction

    // Generator row of any shard. Data rows are the identity, parity row j
    // (shard 12 + j) is the Cauchy row with x_j = 12 + j and y_i = i.
    static function byte unsigned generator(int shard, int column);
      if (shard < 12) return (shard == column) ? 8'd1 : 8'd0;
      return gf_inv(byte'(shard ^ column));
    endfunction

    // data shards
    static function logic [31:0] mix32(logic [31:0] x);
      x = x ^ (x >> 16);
      x = x * 32'h7FEB352D;
      x = x ^ (x >> 15);
      x = x * 32'h846CA68B;
      x = x ^ (x >> 16);
      return x;
    endfunction

    static function segment_t data_segment(int handle, int shard, int segment);
      segment_t result;
      logic [31:0] seed;
      seed = mix32(32'(handle) * 32'h9E3779B1 ^ 32'(shard) * 32'h85EBCA6B ^ 32'(segment) * 32'hC2B2AE35);
      for (int i = 0; i < 64; i++) begin
        result[32 * i +: 32] = mix32(seed + 32'(i) * 32'h27D4EB2F);
      end
      return result;
    endfunction

    static function longint stripe_key(int handle, int shard, int segment);
      return (longint'(handle) << 8) | longint'((shard << 4) | segment);
    endfunction

    // Every shard of one segment of a stripe, parity encoded from the data
    static function void encode_segment(int handle, int segment);
      segment_t data [12];
      segment_t parity;
      for (int i = 0; i < 12; i++) begin
        data[i] = data_segment(handle, i, segment);
        stripe_cache[stripe_key(handle, i, segment)] = data[i];
      end
      for (int j = 12; j < 16; j++) begin
        parity = '0;
        for (int i = 0; i < 12; i++) begin
          byte unsigned coef;
          coef = generator(j, i);
          for (int k = 0; k < 256; k++) begin
            parity[8 * k +: 8] = parity[8 * k +: 8] ^ gf_mul(coef, data[i][8 * k +: 8]);
          end
        end
        stripe_cache[stripe_key(handle, j, segment)] = parity;
      end
    endfunction

    static function segment_t shard_segment(int handle, int shard, int segment);
      longint key;
      key = stripe_key(handle, shard, segment);
      if (!stripe_cache.exists(key)) encode_segment(handle, segment);
      return stripe_cache[key];
    endfunction

    // CRC-32C, reflected, over the first length bytes in order
    static function logic [31:0] crc32c(segment_t segment, int length = 256);
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int k = 0; k < length; k++) begin
        crc = crc ^ 32'(segment[8 * k +: 8]);
        for (int b = 0; b < 8; b++) begin
          crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
        end
      end
      return crc ^ 32'hFFFF_FFFF;
    endfunction

    // Decode matrix for an erasure mask: rows are the erased data shards in
    // ascending order, columns the 12 lowest surviving shards. Returns 0 when
    // the mask has more than four erasures or no erased data shard.
    static function bit decode_matrix(logic [15:0] mask, output matrix_t coef);
      byte unsigned a [12][12];
      byte unsigned inverse [12][12];
      int columns [12];
      int rows [4];
      int count;
      int row_count;
      coef = '0;
      count = 0;
      row_count = 0;
      for (int s = 0; s < 16; s++) begin
        if (!mask[s] && count < 12) begin
          columns[count] = s;
          count++;
        end
      end
      for (int s = 0; s < 12; s++) begin
        if (mask[s]) begin
          if (row_count < 4) rows[row_count] = s;
          row_count++;
        end
      end
      if (count < 12 || row_count > 4 || $countones(mask) > 4) return 0;

      for (int p = 0; p < 12; p++) begin
        for (int c = 0; c < 12; c++) begin
          a[p][c] = generator(columns[p], c);
          inverse[p][c] = (p == c) ? 8'd1 : 8'd0;
        end
      end

      // Gauss-Jordan
      for (int c = 0; c < 12; c++) begin
        int pivot;
        byte unsigned scale;
        pivot = -1;
        for (int r = c; r < 12; r++) begin
          if (pivot < 0 && a[r][c] != 0) pivot = r;
        end
        if (pivot < 0) return 0;
        if (pivot != c) begin
          for (int k = 0; k < 12; k++) begin
            byte unsigned t;
            t = a[c][k];
            a[c][k] = a[pivot][k];
            a[pivot][k] = t;
            t = inverse[c][k];
            inverse[c][k] = inverse[pivot][k];
            inverse[pivot][k] = t;
          end
        end
        scale = gf_inv(a[c][c]);
        for (int k = 0; k < 12; k++) begin
          a[c][k] = gf_mul(a[c][k], scale);
          inverse[c][k] = gf_mul(inverse[c][k], scale);
        end
        for (int r = 0; r < 12; r++) begin
          if (r != c && a[r][c] != 0) begin
            byte unsigned factor;
            factor = a[r][c];
            for (int k = 0; k < 12; k++) begin
              a[r][k] = a[r][k] ^ gf_mul(factor, a[c][k]);
              inverse[r][k] = inverse[r][k] ^ gf_mul(factor, inverse[c][k]);
            end
          end
        end
      end

      for (int r = 0; r < row_count; r++) begin
        for (int p = 0; p < 12; p++) begin
          coef[8 * (12 * r + p) +: 8] = inverse[rows[r]][p];
        end
      end
      return 1;
    endfunction

    // Rebuild one data shard segment from the survivors with a decode matrix
    static function segment_t apply_matrix(int handle, int segment, logic [15:0] mask, matrix_t coef, int row);
      segment_t result;
      int position;
      result = '0;
      position = 0;
      for (int s = 0; s < 16 && position < 12; s++) begin
        if (!mask[s]) begin
          segment_t survivor;
          byte unsigned c;
          survivor = shard_segment(handle, s, segment);
          c = coef[8 * (12 * row + position) +: 8];
          for (int k = 0; k < 256; k++) begin
            result[8 * k +: 8] = result[8 * k +: 8] ^ gf_mul(c, survivor[8 * k +: 8]);
          end
          position++;
        end
      end
      return result;
    endfunction

  endclass

  // package-level names for the bench
  function automatic void gf_init();
    ecr_tb_ref::gf_init();
  endfunction

  function automatic byte unsigned gf_mul(byte unsigned a, byte unsigned b);
    return ecr_tb_ref::gf_mul(a, b);
  endfunction

  function automatic byte unsigned gf_inv(byte unsigned a);
    return ecr_tb_ref::gf_inv(a);
  endfunction

  function automatic segment_t shard_segment(int handle, int shard, int segment);
    return ecr_tb_ref::shard_segment(handle, shard, segment);
  endfunction

  function automatic logic [31:0] crc32c(segment_t segment, int length = 256);
    return ecr_tb_ref::crc32c(segment, length);
  endfunction

  function automatic bit decode_matrix(logic [15:0] mask, output matrix_t coef);
    return ecr_tb_ref::decode_matrix(mask, coef);
  endfunction

  function automatic segment_t apply_matrix(int handle, int segment, logic [15:0] mask, matrix_t coef, int row);
    return ecr_tb_ref::apply_matrix(handle, segment, mask, coef, row);
  endfunction

endpackage
