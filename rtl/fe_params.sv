// ============================================================================
// fe_params.sv -- descriptor checks, segmentation and rate-matching sizes
// ============================================================================

module fe_params
  import enc_pkg::*;
  import fe_block_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        dq_valid,
  input  logic [63:0] dq_word0,
  input  logic [63:0] dq_word1,
  output logic        desc_release,

  output logic        tb_valid,
  input  logic        tb_ready,
  output fe_tb_t      tb,
  output logic        tb_final,
  input  logic        tb_done,

  output logic        busy
);

  // ==========================================================================
  // Descriptor fields
  // ==========================================================================

  // The descriptor stays at the queue head, stable, until the sequencer
  // is done with it, so its words are read straight from dq_word0/1.
  logic [63:0] word0;
  logic [63:0] word1;

  assign word0 = dq_word0;
  assign word1 = dq_word1;

  logic [1:0]  family;
  logic [20:0] tbs;
  logic        bg;
  logic [1:0]  rv;
  logic [3:0]  qm;
  logic [2:0]  layers;
  logic [23:0] g;
  logic        lbrm;
  logic [23:0] soft_size;
  logic [15:0] rnti;
  logic [5:0]  mask;

  assign family    = word0[2:1];
  assign tbs       = word0[23:3];
  assign bg        = word0[24];
  assign rv        = word0[26:25];
  assign qm        = word0[30:27];
  assign layers    = word0[33:31];
  assign g         = word0[57:34];
  assign lbrm      = word1[1];
  assign soft_size = word1[25:2];
  assign rnti      = word1[41:26];
  assign mask      = word1[47:42];

  logic qm_nr_valid;
  logic qm_lte_valid;
  logic malformed;

  assign qm_lte_valid = (qm == 4'd2) || (qm == 4'd4) || (qm == 4'd6) || (qm == 4'd8);
  assign qm_nr_valid  = qm_lte_valid || (qm == 4'd10);

  always_comb begin
    malformed = (family == 2'd3) || (word0[63:58] != '0) || (word1[63:48] != '0) ||
                !word0[0] || word1[0];
    if (family == FAMILY_LDPC && !qm_nr_valid)
      malformed = 1'b1;
    if (family == FAMILY_TURBO && !qm_lte_valid)
      malformed = 1'b1;
    if ((family == FAMILY_LDPC || family == FAMILY_TURBO) && (layers == '0 || layers > 3'd4))
      malformed = 1'b1;
  end

  // ==========================================================================
  // Tables and small functions
  // ==========================================================================

  // Lifting sizes of TS 38.212 Table 5.3.2-1 in increasing order
  function automatic logic [8:0] lifting_size(input logic [5:0] index);
    case (index)
      6'd0:  return 9'd2;
      6'd1:  return 9'd3;
      6'd2:  return 9'd4;
      6'd3:  return 9'd5;
      6'd4:  return 9'd6;
      6'd5:  return 9'd7;
      6'd6:  return 9'd8;
      6'd7:  return 9'd9;
      6'd8:  return 9'd10;
      6'd9:  return 9'd11;
      6'd10: return 9'd12;
      6'd11: return 9'd13;
      6'd12: return 9'd14;
      6'd13: return 9'd15;
      6'd14: return 9'd16;
      6'd15: return 9'd18;
      6'd16: return 9'd20;
      6'd17: return 9'd22;
      6'd18: return 9'd24;
      6'd19: return 9'd26;
      6'd20: return 9'd28;
      6'd21: return 9'd30;
      6'd22: return 9'd32;
      6'd23: return 9'd36;
      6'd24: return 9'd40;
      6'd25: return 9'd44;
      6'd26: return 9'd48;
      6'd27: return 9'd52;
      6'd28: return 9'd56;
      6'd29: return 9'd60;
      6'd30: return 9'd64;
      6'd31: return 9'd72;
      6'd32: return 9'd80;
      6'd33: return 9'd88;
      6'd34: return 9'd96;
      6'd35: return 9'd104;
      6'd36: return 9'd112;
      6'd37: return 9'd120;
      6'd38: return 9'd128;
      6'd39: return 9'd144;
      6'd40: return 9'd160;
      6'd41: return 9'd176;
      6'd42: return 9'd192;
      6'd43: return 9'd208;
      6'd44: return 9'd224;
      6'd45: return 9'd240;
      6'd46: return 9'd256;
      6'd47: return 9'd288;
      6'd48: return 9'd320;
      6'd49: return 9'd352;
      default: return 9'd384;
    endcase
  endfunction

  // Zc = a x 2^j with a = 2, 3, 5, ..., 15 for iLS = 0 .. 7
  function automatic logic [2:0] lifting_set(input logic [8:0] zc);
    logic [8:0] odd;
    odd = zc;
    for (int i = 0; i < 8; i++)
      if (!odd[0])
        odd = odd >> 1;
    return (odd == 9'd1) ? 3'd0 : 3'(odd[3:1]);
  endfunction

  // ceil(log2(value)) from the top bit of value - 1
  function automatic logic [3:0] ceil_log2(input logic [15:0] value);
    logic [15:0] below;
    logic [3:0]  result;
    below  = value - 16'd1;
    result = 4'd0;
    for (int i = 0; i < 16; i++)
      if (below[i])
        result = 4'(i + 1);
    return (value <= 16'd1) ? 4'd0 : result;
  endfunction

  // Rows of 384 bits for a turbo block, ceil(ceil(k / 128) / 3). The
  // division by three is a multiplication by 43 / 128, exact below 128.
  function automatic logic [4:0] turbo_rows(input logic [13:0] k);
    logic [6:0]  words;
    logic [12:0] scaled;
    words  = 7'((15'(k) + 15'd127) >> 7);
    scaled = 13'(words + 7'd2) * 13'd43;
    return 5'(scaled >> 7);
  endfunction

  // Next QPP block size, TS 36.212 Table 5.1.3-3
  function automatic logic [13:0] turbo_round_up(input logic [13:0] x);
    if (x <= 14'd40)
      return 14'd40;
    else if (x <= 14'd512)
      return (x + 14'd7) & ~14'd7;
    else if (x <= 14'd1024)
      return (x + 14'd15) & ~14'd15;
    else if (x <= 14'd2048)
      return (x + 14'd31) & ~14'd31;
    else
      return (x + 14'd63) & ~14'd63;
  endfunction

  // k0 factors of TS 38.212 Table 5.4.2.1-2
  function automatic logic [5:0] k0_factor(input logic base_graph, input logic [1:0] version);
    case ({base_graph, version})
      3'b001:  return 6'd17;
      3'b010:  return 6'd33;
      3'b011:  return 6'd56;
      3'b101:  return 6'd13;
      3'b110:  return 6'd25;
      3'b111:  return 6'd43;
      default: return 6'd0;
    endcase
  endfunction

  // ==========================================================================
  // Divider and multiplier
  // ==========================================================================

  logic        divide_start;
  logic [25:0] divide_dividend;
  logic [15:0] divide_divisor;
  logic        divide_done;
  logic [25:0] quotient;
  logic [25:0] remainder;

  fe_divider u_divider (
    .clk           (clk),
    .rst           (rst),
    .start         (divide_start),
    .dividend      (divide_dividend),
    .divisor       (divide_divisor),
    .done          (divide_done),
    .quotient      (quotient),
    .remainder     (remainder)
  );

  // Shift-and-add multiplier, eight cycles
  logic        multiply_start;
  logic [15:0] multiply_a;
  logic [7:0]  multiply_b;
  logic        multiply_running;
  logic        multiply_done;
  logic [3:0]  multiply_count;
  logic [15:0] multiply_held;
  logic [7:0]  multiply_bits;
  logic [16:0] multiply_sum;
  logic [23:0] product;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_running <= 1'b0;
      multiply_done    <= 1'b0;
    end else begin
      multiply_done <= 1'b0;
      if (multiply_start)
        multiply_running <= 1'b1;
      else if (multiply_running && multiply_count == 4'd1) begin
        multiply_running <= 1'b0;
        multiply_done    <= 1'b1;
      end
    end
  end

  // The partial product shifts right under a fixed operand, so that each
  // step is a 16-bit addition rather than a 24-bit one
  assign multiply_sum = {1'b0, product[23:8]} + (multiply_bits[0] ? {1'b0, multiply_held} : 17'd0);

  always_ff @(posedge clk) begin
    if (multiply_start) begin
      multiply_count <= 4'd8;
      multiply_held  <= multiply_a;
      multiply_bits  <= multiply_b;
      product        <= '0;
    end else if (multiply_running) begin
      multiply_count <= multiply_count - 4'd1;
      multiply_bits  <= multiply_bits >> 1;
      product        <= {multiply_sum, product[7:1]};
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Every state does at most one addition or comparison on registered
  // values, since nothing here is in a hurry. The divider and multiplier
  // are started once per state and the state waits for their done pulse.
  typedef enum logic [5:0] {
    P_IDLE,
    P_DECODE,
    P_CLASSIFY,
    P_POLAR_LOG,
    P_POLAR_LENGTH,
    P_POLAR_START,
    P_NR_BLOCKS,
    P_NR_DATA,
    P_NR_SEARCH_READ,
    P_NR_SEARCH_STEP,
    P_NR_GEOMETRY,
    P_LTE_BLOCKS,
    P_LTE_SIZE,
    P_LTE_ROUND,
    P_LTE_SPLIT,
    P_LTE_FILLER,
    P_LTE_GEOMETRY,
    P_SYMBOLS,
    P_SHARE,
    P_E,
    P_E_CHECK,
    P_NR_LIMIT,
    P_NR_NREF,
    P_NR_K0_PRODUCT,
    P_NR_K0_RATIO,
    P_NR_K0,
    P_LTE_NIR,
    P_LTE_NCB,
    P_LTE_K0_RATIO,
    P_LTE_K0,
    P_DONE,
    P_HOLD
  } state_t;

  state_t state;
  logic   operation_issued;

  // Working values
  logic        too_short;
  logic        too_long;
  logic        crc16;
  logic [21:0] b;
  logic [5:0]  search_low;
  logic [5:0]  search_high;
  logic [5:0]  search_middle;
  logic [13:0] search_capacity;
  logic        e_overflow;
  logic [14:0] n_coded;
  logic [14:0] ncb;
  logic [3:0]  delta_shift;
  logic        lte_minus;
  logic [23:0] n_ir;
  logic [5:0]  ratio;

  // Polar working values
  logic [3:0]  log2_e;
  logic [3:0]  n2;
  logic        low_rate;
  logic        puncture_rate;
  logic        near_power;
  logic [3:0]  polar_n;

  fe_tb_t record;

  // n = max(min(n1, n2, n_max), n_min)
  always_comb begin
    polar_n = (near_power && low_rate) ? log2_e - 4'd1 : log2_e;
    if (n2 < polar_n)
      polar_n = n2;
    if (polar_n > 4'd9)
      polar_n = 4'd9;
    if (polar_n < 4'd5)
      polar_n = 4'd5;
  end

  // Values that follow from the descriptor, which stays at the queue head,
  // from the record, or from the last divider result. The divider keeps
  // its quotient and remainder until it is started again.
  logic [7:0]  polar_k;
  logic [15:0] polar_e;
  logic [5:0]  per_symbol;
  logic [8:0]  c;
  logic        single_block;
  logic [8:0]  zc;
  logic [21:0] b_prime;
  logic [25:0] ceil_dividend;
  logic [21:0] excess;
  logic [13:0] lte_size;
  logic [23:0] share;
  logic [8:0]  gamma;
  logic [25:0] nref_dividend;

  // B of a polar block is K, and it is registered, so K is read from it
  assign polar_k       = b[7:0];
  assign c             = record.blocks;
  assign single_block  = (record.blocks == 9'd1);
  assign zc            = record.zc;
  assign excess        = (single_block ? 22'(record.k_plus) : 22'(product)) - b_prime;
  assign lte_size      = single_block ? 14'(b) : quotient[13:0];
  assign share         = quotient[23:0];
  assign gamma         = remainder[8:0];
  assign nref_dividend = 26'(n_ir) * 26'd3;

  // The larger E of a segmented block. Product bits 23:16 and the carry
  // both mean an E above 65,535.
  logic [16:0] e_high_sum;

  assign e_high_sum = 17'(product[15:0]) + ((gamma != '0) ? 17'(per_symbol) : 17'd0);

  // B' follows its sources by a cycle. It is read in the filler state, long
  // after the block count is written.
  always_ff @(posedge clk) begin
    b_prime <= b + (record.cb_crc ? 22'(c) * 22'd24 : 22'd0);
  end

  // Dividend of ceil(B / C) for NR and ceil(B' / C) for LTE, registered in
  // the same way, because the divider samples it in the cycle after the
  // block count is written
  always_ff @(posedge clk) begin
    if (record.family == FAMILY_TURBO)
      ceil_dividend <= 26'(b) + (record.cb_crc ? 26'(c) * 26'd24 : 26'd0) + 26'(c) - 26'd1;
    else
      ceil_dividend <= 26'(b) + 26'(c) - 26'd1;
  end

  // Sub-block interleaver rows and Kw of the block size in work
  logic [7:0]  lte_rows;
  logic [14:0] lte_kw;

  assign lte_rows = 8'(((lte_minus ? record.k_minus : record.k_plus) + 14'd35) >> 5);
  assign lte_kw   = 15'(lte_rows) * 15'd96;

  // ==========================================================================
  // Operands
  // ==========================================================================

  // The divider and the multiplier take their operands in the cycle after
  // the state starts them, and the state waits for the result with its
  // sources unchanged, so the operands are selected by state and need no
  // registers here.
  always_comb begin
    divide_dividend = 26'(g);
    divide_divisor  = 16'(c);
    multiply_a      = 16'(zc);
    multiply_b      = 8'(ratio);
    case (state)
      P_NR_BLOCKS: begin
        divide_dividend = 26'(b) + (bg ? 26'd3815 : 26'd8423);
        divide_divisor  = bg ? 16'd3816 : 16'd8424;
      end
      P_NR_DATA: begin
        divide_dividend = ceil_dividend;
      end
      P_LTE_BLOCKS: begin
        divide_dividend = 26'(b) + 26'd6119;
        divide_divisor  = 16'd6120;
      end
      P_LTE_SIZE: begin
        divide_dividend = ceil_dividend;
      end
      P_LTE_SPLIT: begin
        multiply_a = 16'(record.k_plus);
        multiply_b = 8'(c);
      end
      P_SYMBOLS: begin
        divide_divisor = 16'(per_symbol);
      end
      P_SHARE: begin
        divide_dividend = 26'(quotient[23:0]);
      end
      P_E: begin
        multiply_a = share[15:0];
        multiply_b = 8'(per_symbol);
      end
      P_NR_NREF: begin
        divide_dividend = nref_dividend;
        divide_divisor  = 16'(c) << 1;
      end
      P_NR_K0_PRODUCT: begin
        multiply_a = (ncb == n_coded) ? 16'(zc) : 16'(ncb);
        multiply_b = 8'(k0_factor(bg, rv));
      end
      P_NR_K0_RATIO: begin
        divide_dividend = 26'(product);
        divide_divisor  = 16'(n_coded);
      end
      P_LTE_NIR: begin
        divide_dividend = 26'(soft_size);
      end
      P_LTE_K0_RATIO: begin
        divide_dividend = 26'(ncb) + (26'(lte_rows) << 3) - 26'd1;
        divide_divisor  = 16'(lte_rows) << 3;
      end
      P_LTE_K0: begin
        multiply_a = 16'(lte_rows);
        multiply_b = ((8'(ratio) * 8'(rv)) << 1) + 8'd2;
      end
      default: ;
    endcase
  end

  // The block builder takes a transport block once its segmentation is
  // known and starts on the payload while E, Ncb and k0 are still being
  // worked out. tb_final then gives the complete record, with any late
  // unsupported outcome.
  logic segmented;
  logic taken;

  assign segmented    = (state >= P_SYMBOLS) && (state <= P_DONE);
  assign tb_valid     = segmented && !taken;
  assign tb_final     = (state == P_DONE) && (taken || tb_ready);
  assign desc_release = tb_final && (record.family != FAMILY_POLAR);
  assign tb           = record;
  assign busy         = (state != P_IDLE);

  always_ff @(posedge clk) begin
    if (rst || state == P_IDLE)
      taken <= 1'b0;
    else if (tb_valid && tb_ready)
      taken <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= P_IDLE;
      operation_issued <= 1'b0;
      divide_start     <= 1'b0;
      multiply_start   <= 1'b0;
    end else begin
      divide_start   <= 1'b0;
      multiply_start <= 1'b0;

      case (state)

        // ----------------------------------------------------------------
        // Descriptor
        // ----------------------------------------------------------------

        P_IDLE: begin
          if (dq_valid)
            state <= P_DECODE;
        end

        P_DECODE: begin
          record           <= '0;
          record.family    <= family;
          record.no_payload <= (tbs == '0);
          record.last_beat <= 16'((22'(tbs) - 22'd1) >> 6);
          record.tail_bits <= tbs[5:0];
          record.bg        <= (family == FAMILY_LDPC) & bg;
          record.qm        <= (family == FAMILY_LDPC) ? qm : 4'd1;
          record.rnti      <= (family == FAMILY_POLAR) ? rnti : '0;
          record.mask      <= (family == FAMILY_POLAR) ? mask : '0;
          record.blocks    <= 9'd1;
          record.e_split   <= 9'd1;
          per_symbol       <= 6'(layers) * 6'(qm);
          polar_e          <= g[15:0];
          crc16            <= (tbs <= 21'd3824);
          case (family)
            FAMILY_LDPC: begin
              too_short <= (tbs < 21'd24);
              too_long  <= (tbs > 21'd1277992);
            end
            FAMILY_TURBO: begin
              too_short <= (tbs < 21'd16);
              too_long  <= (tbs > 21'd391656);
            end
            default: begin
              too_short <= (tbs < 21'd12) || (g > 24'd8192);
              too_long  <= (tbs > 21'd140);
            end
          endcase
          if (malformed) begin
            record.error <= ERROR_MALFORMED;
            state        <= P_DONE;
          end else begin
            state <= P_CLASSIFY;
          end
        end

        P_CLASSIFY: begin
          b <= 22'(tbs) + ((family == FAMILY_LDPC && crc16) ? 22'd16 : 22'd24);
          if (too_short || too_long) begin
            record.error <= ERROR_UNSUPPORTED;
            state        <= P_DONE;
          end else if (family == FAMILY_POLAR) begin
            state <= P_POLAR_LOG;
          end else if (family == FAMILY_LDPC) begin
            record.tb_crc   <= 1'b1;
            record.tb_crc16 <= crc16;
            state           <= P_NR_BLOCKS;
          end else begin
            record.tb_crc <= 1'b1;
            state         <= P_LTE_BLOCKS;
          end
        end

        // ----------------------------------------------------------------
        // Polar code length, TS 38.212 section 5.3.1.2
        // ----------------------------------------------------------------

        P_POLAR_LOG: begin
          log2_e        <= ceil_log2(polar_e);
          n2            <= ceil_log2({5'd0, polar_k, 3'd0});
          low_rate      <= (20'(polar_k) << 4) < 20'(polar_e) * 20'd9;
          puncture_rate <= (20'(polar_k) << 4) <= 20'(polar_e) * 20'd7;
          state         <= P_POLAR_LENGTH;
        end

        P_POLAR_LENGTH: begin
          near_power <= (20'(polar_e) << 3) <= (20'd9 << (log2_e - 4'd1));
          state      <= P_POLAR_START;
        end

        P_POLAR_START: begin
          record.rows_plus  <= 5'd1;
          record.data_plus  <= 14'(tbs);
          record.data_last  <= 14'(tbs);
          record.k_plus     <= 14'(polar_k);
          record.a          <= tbs[7:0];
          record.e_low      <= polar_e;
          record.e_high     <= polar_e;
          record.ncb_plus   <= 15'd1 << polar_n;
          record.log2n      <= polar_n;
          if (polar_e < (16'd1 << polar_n) && puncture_rate)
            record.k0_plus <= (15'd1 << polar_n) - 15'(polar_e);
          if (polar_e <= 16'(polar_k) || (polar_n == 4'd9 && mask == 6'd63))
            record.error <= ERROR_UNSUPPORTED;
          state <= P_DONE;
        end

        // ----------------------------------------------------------------
        // NR segmentation, TS 38.212 section 5.2.2
        // ----------------------------------------------------------------

        // C = ceil(B / (Kcb - L))
        P_NR_BLOCKS: begin
          if (b <= (bg ? 22'd3840 : 22'd8448)) begin
            state <= P_NR_DATA;
          end else if (!operation_issued) begin
            divide_start     <= 1'b1;
            operation_issued <= 1'b1;
          end else if (divide_done) begin
            record.blocks    <= quotient[8:0];
            record.cb_crc    <= 1'b1;
            operation_issued <= 1'b0;
            state            <= P_NR_DATA;
          end
        end

        // Payload bits per block, ceil(B / C), with the last block padded
        P_NR_DATA: begin
          if (single_block) begin
            record.data_plus  <= 14'(b);
            record.data_last  <= 14'(b);
            record.kprime     <= 14'(b);
            state             <= P_NR_SEARCH_READ;
          end else if (!operation_issued) begin
            divide_start     <= 1'b1;
            operation_issued <= 1'b1;
          end else if (divide_done) begin
            record.data_plus  <= quotient[13:0];
            record.data_last  <= quotient[13:0] + remainder[13:0] + 14'd1 - 14'(c);
            record.kprime     <= quotient[13:0] + 14'd24;
            operation_issued  <= 1'b0;
            state             <= P_NR_SEARCH_READ;
          end
          if (!bg)
            record.kb <= 5'd22;
          else if (b > 22'd640)
            record.kb <= 5'd10;
          else if (b > 22'd560)
            record.kb <= 5'd9;
          else if (b > 22'd192)
            record.kb <= 5'd8;
          else
            record.kb <= 5'd6;
          search_low    <= 6'd0;
          search_high   <= 6'd50;
          search_middle <= 6'd25;
        end

        // Smallest Zc with Kb x Zc >= K', binary search over the sizes. The
        // middle of the range is registered with its bounds, so that the
        // table and the product start at a flop.
        P_NR_SEARCH_READ: begin
          search_capacity <= 14'(record.kb) * 14'(lifting_size(search_middle));
          if (search_low == search_high) begin
            record.zc <= lifting_size(search_middle);
            state     <= P_NR_GEOMETRY;
          end else begin
            state <= P_NR_SEARCH_STEP;
          end
        end

        P_NR_SEARCH_STEP: begin
          if (search_capacity >= record.kprime) begin
            search_high   <= search_middle;
            search_middle <= 6'((7'(search_low) + 7'(search_middle)) >> 1);
          end else begin
            search_low    <= search_middle + 6'd1;
            search_middle <= 6'((7'(search_middle) + 7'd1 + 7'(search_high)) >> 1);
          end
          state <= P_NR_SEARCH_READ;
        end

        P_NR_GEOMETRY: begin
          record.ils       <= lifting_set(zc);
          record.rows_plus <= record.kb;
          record.k_plus    <= bg ? 14'(zc * 10) : 14'(zc * 22);
          n_coded          <= bg ? 15'(zc * 50) : 15'(zc * 66);
          state            <= P_SYMBOLS;
        end

        // ----------------------------------------------------------------
        // LTE segmentation, TS 36.212 section 5.1.2
        // ----------------------------------------------------------------

        P_LTE_BLOCKS: begin
          if (b <= 22'd6144) begin
            state <= P_LTE_ROUND;
          end else if (!operation_issued) begin
            divide_start     <= 1'b1;
            operation_issued <= 1'b1;
          end else if (divide_done) begin
            record.blocks    <= quotient[8:0];
            record.cb_crc    <= 1'b1;
            operation_issued <= 1'b0;
            state            <= P_LTE_SIZE;
          end
        end

        // K+ from ceil(B' / C)
        P_LTE_SIZE: begin
          if (!operation_issued) begin
            divide_start     <= 1'b1;
            operation_issued <= 1'b1;
          end else if (divide_done) begin
            operation_issued <= 1'b0;
            state            <= P_LTE_ROUND;
          end
        end

        P_LTE_ROUND: begin
          record.k_plus <= turbo_round_up(lte_size);
          state         <= P_LTE_SPLIT;
        end

        // C- = floor((C K+ - B') / (K+ - K-)), F = C+ K+ + C- K- - B'
        P_LTE_SPLIT: begin
          if (record.k_plus <= 14'd512)
            delta_shift <= 4'd3;
          else if (record.k_plus <= 14'd1024)
            delta_shift <= 4'd4;
          else if (record.k_plus <= 14'd2048)
            delta_shift <= 4'd5;
          else
            delta_shift <= 4'd6;
          if (single_block) begin
            state <= P_LTE_FILLER;
          end else if (!operation_issued) begin
            multiply_start   <= 1'b1;
            operation_issued <= 1'b1;
          end else if (multiply_done) begin
            operation_issued <= 1'b0;
            state            <= P_LTE_FILLER;
          end
        end

        P_LTE_FILLER: begin
          record.k_minus <= single_block ? 14'd0 : record.k_plus - (14'd1 << delta_shift);
          if (single_block) begin
            record.filler <= 6'(excess);
          end else begin
            record.blocks_minus <= 9'(excess >> delta_shift);
            record.filler       <= 6'(excess & ((22'd1 << delta_shift) - 22'd1));
          end
          state <= P_LTE_GEOMETRY;
        end

        P_LTE_GEOMETRY: begin
          record.rows_plus    <= turbo_rows(record.k_plus);
          record.rows_minus   <= turbo_rows(record.k_minus);
          record.data_plus    <= record.k_plus - (record.cb_crc ? 14'd24 : 14'd0);
          record.data_minus   <= record.k_minus - (record.cb_crc ? 14'd24 : 14'd0);
          record.data_last    <= single_block ? record.k_plus - 14'(record.filler) : record.k_plus - 14'd24;
          lte_minus           <= (record.blocks_minus != '0);
          state               <= P_SYMBOLS;
        end

        // ----------------------------------------------------------------
        // E_r, TS 38.212 section 5.4.2.1 and TS 36.212 section 5.1.4.1.2
        // ----------------------------------------------------------------

        P_SYMBOLS: begin
          if (!operation_issued) begin
            divide_start     <= 1'b1;
            operation_issued <= 1'b1;
          end else if (divide_done) begin
            operation_issued <= 1'b0;
            if (remainder != '0 || quotient[23:0] < 24'(c)) begin
              record.error <= ERROR_UNSUPPORTED;
              state        <= P_DONE;
            end else begin
              state <= P_SHARE;
            end
          end
        end

        P_SHARE: begin
          if (single_block) begin
            state <= P_E;
          end else if (!operation_issued) begin
            divide_start     <= 1'b1;
            operation_issued <= 1'b1;
          end else if (divide_done) begin
            operation_issued <= 1'b0;
            state            <= P_E;
          end
        end

        // E = N_L Qm floor(G' / C) for the first C - gamma blocks, else ceil
        P_E: begin
          if (share > 24'd65535) begin
            record.error <= ERROR_UNSUPPORTED;
            state        <= P_DONE;
          end else if (single_block) begin
            record.e_low  <= g[15:0];
            record.e_high <= g[15:0];
            e_overflow    <= (g[23:16] != '0);
            state         <= P_E_CHECK;
          end else if (!operation_issued) begin
            multiply_start   <= 1'b1;
            operation_issued <= 1'b1;
          end else if (multiply_done) begin
            record.e_low     <= product[15:0];
            record.e_high    <= e_high_sum[15:0];
            e_overflow       <= e_high_sum[16] || (product[23:16] != '0);
            record.e_split   <= c - gamma;
            operation_issued <= 1'b0;
            state            <= P_E_CHECK;
          end
        end

        P_E_CHECK: begin
          ncb           <= n_coded;
          n_ir          <= soft_size;
          if (e_overflow) begin
            record.error <= ERROR_UNSUPPORTED;
            state        <= P_DONE;
          end else begin
            if (family == FAMILY_LDPC)
              state <= P_NR_LIMIT;
            else
              state <= P_LTE_NIR;
          end
        end

        // ----------------------------------------------------------------
        // NR Ncb and k0, TS 38.212 section 5.4.2.1
        // ----------------------------------------------------------------

        // Nref = floor(3 TBS_LBRM / 2C). A quotient of 2^15 or more cannot
        // limit Ncb, so the divider is skipped then. TBS_LBRM is read from
        // n_ir, which holds the descriptor's value on the NR path, to keep
        // the descriptor word out of this compare.
        P_NR_LIMIT: begin
          if (!lbrm || nref_dividend >= (26'(c) << 16))
            state <= P_NR_K0_PRODUCT;
          else
            state <= P_NR_NREF;
        end

        P_NR_NREF: begin
          if (!operation_issued) begin
            divide_start     <= 1'b1;
            operation_issued <= 1'b1;
          end else if (divide_done) begin
            if (quotient[14:0] < n_coded)
              ncb <= quotient[14:0];
            operation_issued <= 1'b0;
            state            <= P_NR_K0_PRODUCT;
          end
        end

        // k0 = floor(factor Ncb / N) Zc
        P_NR_K0_PRODUCT: begin
          record.ncb_plus <= ncb;
          if (rv == 2'd0) begin
            state <= P_DONE;
          end else if (!operation_issued) begin
            multiply_start   <= 1'b1;
            operation_issued <= 1'b1;
          end else if (multiply_done) begin
            operation_issued <= 1'b0;
            if (ncb == n_coded) begin
              record.k0_plus <= 15'(product);
              state          <= P_DONE;
            end else begin
              state <= P_NR_K0_RATIO;
            end
          end
        end

        P_NR_K0_RATIO: begin
          if (!operation_issued) begin
            divide_start     <= 1'b1;
            operation_issued <= 1'b1;
          end else if (divide_done) begin
            ratio            <= quotient[5:0];
            operation_issued <= 1'b0;
            state            <= P_NR_K0;
          end
        end

        P_NR_K0: begin
          if (!operation_issued) begin
            multiply_start   <= 1'b1;
            operation_issued <= 1'b1;
          end else if (multiply_done) begin
            record.k0_plus   <= 15'(product);
            operation_issued <= 1'b0;
            state            <= P_DONE;
          end
        end

        // ----------------------------------------------------------------
        // LTE Ncb and k0, TS 36.212 section 5.1.4.1.2
        // ----------------------------------------------------------------

        // floor(N_IR / C)
        P_LTE_NIR: begin
          if (single_block) begin
            state <= P_LTE_NCB;
          end else if (!operation_issued) begin
            divide_start     <= 1'b1;
            operation_issued <= 1'b1;
          end else if (divide_done) begin
            n_ir             <= quotient[23:0];
            operation_issued <= 1'b0;
            state            <= P_LTE_NCB;
          end
        end

        // Ncb = min(floor(N_IR / C), Kw), first for K- and then for K+
        P_LTE_NCB: begin
          ncb   <= (n_ir < 24'(lte_kw)) ? 15'(n_ir) : lte_kw;
          ratio <= '0;
          if (rv == 2'd0)
            state <= P_LTE_K0;
          else
            state <= P_LTE_K0_RATIO;
        end

        // ceil(Ncb / 8R)
        P_LTE_K0_RATIO: begin
          if (!operation_issued) begin
            divide_start     <= 1'b1;
            operation_issued <= 1'b1;
          end else if (divide_done) begin
            ratio            <= quotient[5:0];
            operation_issued <= 1'b0;
            state            <= P_LTE_K0;
          end
        end

        // k0 = R (2 ceil(Ncb / 8R) rv + 2)
        P_LTE_K0: begin
          if (rv == 2'd0 || operation_issued && multiply_done) begin
            operation_issued <= 1'b0;
            if (lte_minus) begin
              record.ncb_minus <= ncb;
              record.k0_minus  <= (rv == 2'd0) ? 15'(lte_rows) << 1 : 15'(product);
              lte_minus        <= 1'b0;
              state            <= P_LTE_NCB;
            end else begin
              record.ncb_plus <= ncb;
              record.k0_plus  <= (rv == 2'd0) ? 15'(lte_rows) << 1 : 15'(product);
              state           <= P_DONE;
            end
          end else if (!operation_issued) begin
            multiply_start   <= 1'b1;
            operation_issued <= 1'b1;
          end
        end

        // ----------------------------------------------------------------
        // Hand-over
        // ----------------------------------------------------------------

        // The front end reads the record until it is done with the
        // transport block, so the next descriptor waits
        P_DONE: begin
          if (tb_final)
            state <= P_HOLD;
        end

        P_HOLD: begin
          if (tb_done)
            state <= P_IDLE;
        end

        default: state <= P_IDLE;

      endcase
    end
  end

endmodule
