module cmd_xform_engine (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [15:0]        load_hits,
  input  logic [63:0]        load_data,
  input  logic [15:0]        tile_hits,
  input  logic [63:0]        tile_lanes [1:3],

  input  logic               start,
  input  logic [3:0]         start_group,
  input  logic [1:0]         start_pass,
  input  logic [2:0]         start_log2n,
  input  logic [4:0]         start_tag,
  input  logic [1:0]         start_block,
  output logic               ready,
  output logic               ready_soon,
  output logic               idle,

  output logic               out_valid,
  output logic [1:0]         out_pass,
  output logic [4:0]         out_tag,
  output logic [1:0]         out_block,
  output logic [2:0]         out_segment,
  output logic [63:0]        out_data
);

  // pass 0 forward rows, 1 forward columns, 2 inverse columns, 3 inverse rows
  localparam logic [1:0] PASS_FROW = 2'd0;
  localparam logic [1:0] PASS_FCOL = 2'd1;
  localparam logic [1:0] PASS_ICOL = 2'd2;

  localparam int C_TABLE [33] = '{
    0,  90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67, 64,
    61, 57, 54, 50, 46, 43, 38, 36, 31, 25, 22, 18, 13, 9,  4,  0
  };

  function automatic int matrix_entry(input int row32, input int column);
    int j;
    j = ((2 * column + 1) * row32) % 128;
    if (j > 64) begin
      j = 128 - j;
    end
    if (row32 == 0) begin
      matrix_entry = 64;
    end else if (j <= 32) begin
      matrix_entry = C_TABLE[j];
    end else begin
      matrix_entry = -C_TABLE[64 - j];
    end
  endfunction

  // coefficients of each multiplier, indexed by mode, size, group and chunk
  logic signed [7:0] coefficient_table [4][4][256];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    for (genvar m = 0; m < 4; m++) begin : g_term
      for (genvar index = 0; index < 256; index++) begin : g_entry
        localparam int SIZE = 4 << ((index >> 5) & 3);
        localparam int TERM = 4 * (index & 3) + m;
        localparam int GROUP = (index >> 2) & 7;
        localparam int ROW = (index >= 128) ? 2 * TERM + (l & 1) : 4 * GROUP + l;
        localparam int COLUMN = (index >= 128) ? 2 * GROUP + (l >> 1) : TERM;
        localparam int VALUE = (ROW < SIZE && COLUMN < SIZE) ? matrix_entry(ROW * 32 / SIZE, COLUMN) : 0;
        assign coefficient_table[l][m][index] = 8'(VALUE);
      end
    end
  end

  // input vectors in 64 / n slots of n entries, so that later vectors load while one is in use;
  // a load fills one group of four entries
  logic signed [15:0] buffer [64];

  // a tile fills the same beat of four vectors in consecutive slots, starting
  // at a slot that is a multiple of four; its first vector comes through the
  // load and the others three cycles earlier, straight from the read. Both
  // arrive with one-hot group selects from flops.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 16; g++) begin
      logic [3:0] group_index;
      logic [1:0] lane;
      group_index = 4'(g);
      lane = (start_log2n == 3'd3) ? group_index[2:1] : group_index[1:0];
      if (load_hits[g]) begin
        for (int i = 0; i < 4; i++) begin
          buffer[{group_index, 2'(i)}] <= load_data[16*i +: 16];
        end
      end else if (tile_hits[g]) begin
        for (int i = 0; i < 4; i++) begin
          buffer[{group_index, 2'(i)}] <= tile_lanes[lane][16*i +: 16];
        end
      end
    end
  end

  // issue counters
  // start comes only while ready is high, so start alone loads the counters and
  // ready's logic stays off their load enables
  // registers marked ungated load on the vector start, which comes late from the
  // ring control, so synthesis gives them a load multiplexer instead of a clock gate
  logic       busy;
  logic [1:0] pass;
  logic [2:0] log2n;
  logic [4:0] tag;
  logic [1:0] block;
  logic       inverse;
  logic [2:0] group;
  (* ungated *)
  logic [1:0] chunk;
  logic [2:0] last_group;
  logic [1:0] last_chunk;
  logic       issue_last;

  // the last issue cycle of a vector is flagged a cycle ahead, from the counters' next values
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_last <= 1'b0;
    end else if (start) begin
      issue_last <= start_log2n == 3'd2;
    end else if (issue_last || !busy) begin
      issue_last <= 1'b0;
    end else if (chunk == last_chunk) begin
      issue_last <= group + 3'd1 == last_group && last_chunk == '0;
    end else begin
      issue_last <= group == last_group && chunk + 2'd1 == last_chunk;
    end
  end

  // a forward vector right after an inverse one waits a cycle, so that its
  // first output word does not meet the inverse vector's held half
  logic held_ahead;

  assign held_ahead = issue_last && inverse && log2n != 3'd2 && !start_pass[1];

  // the quantizer delays the forward column results by five cycles, so a
  // vector of another pass waits until they have passed
  logic [2:0] quant_shadow;
  logic       quant_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quant_shadow <= '0;
    end else if (busy && pass == PASS_FCOL) begin
      quant_shadow <= 3'd4;
    end else if (quant_shadow != '0) begin
      quant_shadow <= quant_shadow - 3'd1;
    end
  end

  assign quant_ahead = start_pass != PASS_FCOL && ((busy && pass == PASS_FCOL) || quant_shadow != '0);
  assign ready = (!busy || (issue_last && !held_ahead)) && !quant_ahead;

  // ready within the next three cycles, counted down from the vector's issue cycles
  (* ungated *)
  logic [4:0] remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (start) begin
      case (start_log2n)
        3'd2:    remaining <= 5'd0;
        3'd3:    remaining <= 5'd1;
        3'd4:    remaining <= 5'd7;
        default: remaining <= 5'd31;
      endcase
    end else if (busy && remaining != '0) begin
      remaining <= remaining - 5'd1;
    end
  end

  assign ready_soon = !busy || remaining <= 5'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      group <= '0;
      chunk <= '0;
    end else if (start) begin
      busy <= 1'b1;
      group <= '0;
      chunk <= '0;
    end else if (issue_last) begin
      busy <= 1'b0;
    end else if (busy) begin
      if (chunk == last_chunk) begin
        chunk <= '0;
        group <= group + 3'd1;
      end else begin
        chunk <= chunk + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pass <= start_pass;
      log2n <= start_log2n;
      tag <= start_tag;
      block <= start_block;
      last_group <= 3'((6'd1 << start_log2n) / 6'd4 - 6'd1);
      last_chunk <= (start_log2n > 3'd3) ? 2'((6'd1 << start_log2n) / 6'd8 - 6'd1) : 2'd0;
    end
  end

  // the vector stays in its slot until its last chunk is issued

  always_ff @(posedge clk) begin
    if (start) begin
      inverse <= start_pass[1];
    end
  end

  // operand copies of the vector's size, slot, direction and chunk, one for
  // the low and one for the high entry of each term
  // the resets keep synthesis from merging the copies with the originals
  logic [2:0] term_log2n [8];
  logic [3:0] term_base [8];
  logic       term_inverse [8];
  logic [1:0] term_chunk [8];

  for (genvar m = 0; m < 8; m++) begin : g_operand
    (* ungated *)
    logic [2:0] size;
    (* ungated *)
    logic [3:0] slot;
    (* ungated *)
    logic       direction;
    (* ungated *)
    logic [1:0] part;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        size <= 3'd2;
        slot <= '0;
        direction <= 1'b0;
        part <= '0;
      end else if (start) begin
        size <= start_log2n;
        slot <= start_group;
        direction <= start_pass[1];
        part <= '0;
      end else if (busy && !issue_last) begin
        part <= (part == last_chunk) ? 2'd0 : part + 2'd1;
      end
    end

    assign term_log2n[m] = size;
    assign term_base[m] = slot;
    assign term_inverse[m] = direction;
    assign term_chunk[m] = part;
  end

  // table index copies for each lane of multipliers
  logic [7:0] coefficient_index [4];

  for (genvar l = 0; l < 4; l++) begin : g_index
    (* ungated *)
    logic       direction;
    (* ungated *)
    logic [1:0] size;
    (* ungated *)
    logic [2:0] position;
    (* ungated *)
    logic [1:0] step;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        direction <= 1'b0;
        size <= '0;
        position <= '0;
        step <= '0;
      end else if (start) begin
        direction <= start_pass[1];
        size <= 2'(start_log2n - 3'd2);
        position <= '0;
        step <= '0;
      end else if (busy && !issue_last) begin
        if (step == last_chunk) begin
          step <= '0;
          position <= position + 3'd1;
        end else begin
          step <= step + 2'd1;
        end
      end
    end

    assign coefficient_index[l] = {direction, size, position, step};
  end

  // stage 0: the two entries of each term, and the coefficients
  logic               s0_valid;
  logic               s0_first;
  logic               s0_last;
  logic [2:0]         s0_group;
  logic [4:0]         s0_tag;
  logic [1:0]         s0_block;
  logic [1:0]         s0_pass;
  logic [2:0]         s0_log2n;
  logic               s0_inverse;
  logic [3:0]         s0_scale;
  logic signed [15:0] s0_low [4];
  logic signed [15:0] s0_high [4];
  logic signed [7:0]  s0_coefficient [4][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= busy;
    end
  end

  always_ff @(posedge clk) begin
    s0_first <= chunk == 2'd0;
    s0_last <= chunk == last_chunk;
    s0_group <= group;
    s0_tag <= tag;
    s0_block <= block;
    s0_pass <= pass;
    s0_log2n <= log2n;
    s0_inverse <= inverse;
    case (pass)
      PASS_FROW: s0_scale <= 4'(log2n) + 4'd1;
      PASS_FCOL: s0_scale <= 4'(log2n) + 4'd6;
      PASS_ICOL: s0_scale <= 4'd7;
      default:   s0_scale <= 4'd10;
    endcase
    // the slot starts at a multiple of four entries, so the two low index bits
    // come from the term alone and each operand picks from 16 entries
    for (int m = 0; m < 4; m++) begin
      logic [4:0] low_term;
      logic [4:0] high_term;
      logic       low_used;
      logic       high_used;
      logic [5:0] even_index;
      logic [5:0] odd_index;
      logic [5:0] mirror_index;
      low_term = {1'b0, term_chunk[m], 2'(m)};
      high_term = {1'b0, term_chunk[m + 4], 2'(m)};
      low_used = 6'(low_term) < (6'd1 << (term_log2n[m] - 3'd1));
      high_used = 6'(high_term) < (6'd1 << (term_log2n[m + 4] - 3'd1));
      even_index = {low_term, 1'b0};
      odd_index = {high_term, 1'b1};
      // the mirrored entry n - 1 - term, with term below n
      mirror_index = ((6'd1 << term_log2n[m + 4]) - 6'd1) ^ 6'(high_term);
      if (!low_used) begin
        s0_low[m] <= '0;
      end else if (term_inverse[m]) begin
        s0_low[m] <= buffer[{term_base[m] | even_index[5:2], even_index[1:0]}];
      end else begin
        s0_low[m] <= buffer[{term_base[m] | 4'(low_term >> 2), low_term[1:0]}];
      end
      if (!high_used) begin
        s0_high[m] <= '0;
      end else if (term_inverse[m + 4]) begin
        s0_high[m] <= buffer[{term_base[m + 4] | odd_index[5:2], odd_index[1:0]}];
      end else begin
        s0_high[m] <= buffer[{term_base[m + 4] | mirror_index[5:2], mirror_index[1:0]}];
      end
      for (int l = 0; l < 4; l++) begin
        s0_coefficient[l][m] <= coefficient_table[l][m][coefficient_index[l]];
      end
    end
  end

  // stage 1: folded operands, sum and difference forward, even and odd entries inverse
  logic               s1_valid;
  logic               s1_first;
  logic               s1_last;
  logic [2:0]         s1_group;
  logic [4:0]         s1_tag;
  logic [1:0]         s1_block;
  logic [1:0]         s1_pass;
  logic [2:0]         s1_log2n;
  logic               s1_inverse;
  logic [3:0]         s1_scale;
  logic signed [16:0] s1_operand [4][2];
  logic signed [7:0]  s1_coefficient [4][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_first <= s0_first;
    s1_last <= s0_last;
    s1_group <= s0_group;
    s1_tag <= s0_tag;
    s1_block <= s0_block;
    s1_pass <= s0_pass;
    s1_log2n <= s0_log2n;
    s1_inverse <= s0_inverse;
    s1_scale <= s0_scale;
    s1_coefficient <= s0_coefficient;
    for (int m = 0; m < 4; m++) begin
      if (s0_inverse) begin
        s1_operand[m][0] <= 17'(s0_low[m]);
        s1_operand[m][1] <= 17'(s0_high[m]);
      end else begin
        s1_operand[m][0] <= 17'(s0_low[m]) + 17'(s0_high[m]);
        s1_operand[m][1] <= 17'(s0_low[m]) - 17'(s0_high[m]);
      end
    end
  end

  // stage 2: products in two halves of the coefficient, added with the pairs
  // each product is written as four shifted terms summed in two levels, which
  // maps shorter than the generic multiplier; a signed nibble subtracts its top term
  function automatic logic signed [20:0] nibble_product(input logic signed [16:0] operand, input logic [3:0] nibble,
                                                        input logic top_negative);
    logic signed [20:0] value;
    logic signed [20:0] lower;
    logic signed [20:0] upper;
    value = 21'(operand);
    lower = (nibble[0] ? value : 21'sd0) + (nibble[1] ? value <<< 1 : 21'sd0);
    if (top_negative) begin
      upper = (nibble[2] ? value <<< 2 : 21'sd0) - (nibble[3] ? value <<< 3 : 21'sd0);
    end else begin
      upper = (nibble[2] ? value <<< 2 : 21'sd0) + (nibble[3] ? value <<< 3 : 21'sd0);
    end
    nibble_product = lower + upper;
  endfunction
  logic               s2_valid;
  logic               s2_first;
  logic               s2_last;
  logic [2:0]         s2_group;
  logic [4:0]         s2_tag;
  logic [1:0]         s2_block;
  logic [1:0]         s2_pass;
  logic [2:0]         s2_log2n;
  logic               s2_inverse;
  logic [3:0]         s2_scale;
  logic signed [20:0] s2_low [4][4];
  logic signed [20:0] s2_high [4][4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_group <= s1_group;
    s2_tag <= s1_tag;
    s2_block <= s1_block;
    s2_pass <= s1_pass;
    s2_log2n <= s1_log2n;
    s2_inverse <= s1_inverse;
    s2_scale <= s1_scale;
    for (int l = 0; l < 4; l++) begin
      for (int m = 0; m < 4; m++) begin
        s2_low[l][m] <= nibble_product(s1_operand[m][l & 1], s1_coefficient[l][m][3:0], 1'b0);
        s2_high[l][m] <= nibble_product(s1_operand[m][l & 1], s1_coefficient[l][m][7:4], 1'b1);
      end
    end
  end

  // stage 3: pairs of products
  logic               s3_valid;
  logic               s3_first;
  logic               s3_last;
  logic [2:0]         s3_group;
  logic [4:0]         s3_tag;
  logic [1:0]         s3_block;
  logic [1:0]         s3_pass;
  logic [2:0]         s3_log2n;
  logic               s3_inverse;
  logic [3:0]         s3_scale;
  logic signed [25:0] s3_pair [4][2];
  logic signed [28:0] s3_offset [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_first <= s2_first;
    s3_last <= s2_last;
    s3_group <= s2_group;
    s3_tag <= s2_tag;
    s3_block <= s2_block;
    s3_pass <= s2_pass;
    s3_log2n <= s2_log2n;
    s3_inverse <= s2_inverse;
    s3_scale <= s2_scale;
    // the rounding offset is decoded here from the scale, so that the scale
    // register does not drive the shift decode of every lane's first total
    for (int l = 0; l < 4; l++) begin
      s3_offset[l] <= (s2_inverse && l[0]) ? 29'sd0 : 29'sd1 <<< (s2_scale - 4'd1);
    end
    for (int l = 0; l < 4; l++) begin
      s3_pair[l][0] <= (26'(s2_low[l][0]) + 26'(s2_low[l][1])) + ((26'(s2_high[l][0]) + 26'(s2_high[l][1])) <<< 4);
      s3_pair[l][1] <= (26'(s2_low[l][2]) + 26'(s2_low[l][3])) + ((26'(s2_high[l][2]) + 26'(s2_high[l][3])) <<< 4);
    end
  end

  // stage 3b: lane sums
  logic               s3b_valid;
  logic               s3b_first [4];
  logic               s3b_last;
  logic [2:0]         s3b_group;
  logic [4:0]         s3b_tag;
  logic [1:0]         s3b_block;
  logic [1:0]         s3b_pass;
  logic [2:0]         s3b_log2n;
  logic               s3b_inverse;
  logic [3:0]         s3b_scale;
  logic signed [26:0] s3b_sum [4];
  logic signed [28:0] s3b_started [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3b_valid <= 1'b0;
    end else begin
      s3b_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3b_last <= s3_last;
    s3b_group <= s3_group;
    s3b_tag <= s3_tag;
    s3b_block <= s3_block;
    s3b_pass <= s3_pass;
    s3b_log2n <= s3_log2n;
    s3b_inverse <= s3_inverse;
    s3b_scale <= s3_scale;
    // a first chunk's total is formed here with the rounding offset, so that
    // the accumulator only selects it; the inverse butterfly adds the even
    // lane to the odd one, so only the even lanes carry the offset
    for (int l = 0; l < 4; l++) begin
      s3b_sum[l] <= 27'(s3_pair[l][0]) + 27'(s3_pair[l][1]);
      s3b_started[l] <= s3_offset[l] + 29'(s3_pair[l][0]) + 29'(s3_pair[l][1]);
    end
  end

  // first flag copied for each lane
  for (genvar l = 0; l < 4; l++) begin : g_first
    logic first;

    (* keep *)
    always_ff @(posedge clk) begin
      first <= s3_first;
    end

    assign s3b_first[l] = first;
  end

  // stage 4: accumulate over chunks, starting from the rounding offset
  logic               s4_valid;
  logic [2:0]         s4_group;
  logic [4:0]         s4_tag;
  logic [1:0]         s4_block;
  logic [1:0]         s4_pass;
  logic [2:0]         s4_log2n;
  logic               s4_inverse;
  logic [3:0]         s4_scale;
  logic signed [28:0] s4_total [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3b_valid && s3b_last;
    end
  end

  always_ff @(posedge clk) begin
    if (s3b_valid) begin
      s4_group <= s3b_group;
      s4_tag <= s3b_tag;
      s4_block <= s3b_block;
      s4_pass <= s3b_pass;
      s4_log2n <= s3b_log2n;
      s4_inverse <= s3b_inverse;
      s4_scale <= s3b_scale;
      for (int l = 0; l < 4; l++) begin
        s4_total[l] <= s3b_first[l] ? s3b_started[l] : s4_total[l] + 29'(s3b_sum[l]);
      end
    end
  end

  // stage 5: inverse butterfly
  logic               s5_valid;
  logic [2:0]         s5_group;
  logic [4:0]         s5_tag;
  logic [1:0]         s5_block;
  logic [1:0]         s5_pass;
  logic [2:0]         s5_log2n;
  logic               s5_inverse;
  logic [3:0]         s5_scale;
  logic signed [29:0] s5_value [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_group <= s4_group;
      s5_tag <= s4_tag;
      s5_block <= s4_block;
      s5_pass <= s4_pass;
      s5_log2n <= s4_log2n;
      s5_inverse <= s4_inverse;
      s5_scale <= s4_scale;
      if (s4_inverse) begin
        s5_value[0] <= 30'(s4_total[0]) + 30'(s4_total[1]);
        s5_value[1] <= 30'(s4_total[2]) + 30'(s4_total[3]);
        s5_value[2] <= 30'(s4_total[2]) - 30'(s4_total[3]);
        s5_value[3] <= 30'(s4_total[0]) - 30'(s4_total[1]);
      end else begin
        for (int l = 0; l < 4; l++) begin
          s5_value[l] <= 30'(s4_total[l]);
        end
      end
    end
  end

  // stage 6: scaling and clipping
  logic               s6_valid;
  logic [2:0]         s6_group;
  logic [4:0]         s6_tag;
  logic [1:0]         s6_block;
  logic [1:0]         s6_pass;
  logic [2:0]         s6_log2n;
  logic               s6_inverse;
  logic signed [15:0] s6_value [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_group <= s5_group;
      s6_tag <= s5_tag;
      s6_block <= s5_block;
      s6_pass <= s5_pass;
      s6_log2n <= s5_log2n;
      s6_inverse <= s5_inverse;
      for (int l = 0; l < 4; l++) begin
        logic signed [29:0] shifted;
        shifted = s5_value[l] >>> s5_scale;
        // the inverse row keeps 12 bits, enough for the reconstruction clip
        if (s5_pass == 2'd3) begin
          s6_value[l] <= (shifted > 30'sd2047) ? 16'sd2047 : (shifted < -30'sd2048) ? -16'sd2048 : 16'(shifted);
        end else if (s5_pass == PASS_FROW) begin
          s6_value[l] <= 16'(shifted);
        end else begin
          s6_value[l] <= (shifted > 30'sd32767) ? 16'sd32767 : (shifted < -30'sd32768) ? -16'sd32768 : 16'(shifted);
        end
      end
    end
  end

  // output words, with the inverse halves paired into whole words
  logic signed [15:0] held [4];
  logic               held_pending;
  logic [2:0]         held_segment;
  logic [2:0]         segment_count;

  assign segment_count = 3'((6'd1 << s6_log2n) / 6'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      held_pending <= 1'b0;
    end else begin
      out_valid <= 1'b0;
      held_pending <= 1'b0;
      if (s6_valid && (!s6_inverse || s6_log2n == 3'd2 || s6_group[0])) begin
        out_valid <= 1'b1;
      end
      if (s6_valid && s6_inverse && s6_log2n != 3'd2 && s6_group[0]) begin
        held_pending <= 1'b1;
      end
      if (held_pending) begin
        out_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (held_pending) begin
      out_segment <= held_segment;
      for (int l = 0; l < 4; l++) begin
        out_data[16*l +: 16] <= held[l];
      end
    end else if (s6_valid) begin
      out_tag <= s6_tag;
      out_block <= s6_block;
      out_pass <= s6_pass;
      if (!s6_inverse) begin
        out_segment <= s6_group;
        for (int l = 0; l < 4; l++) begin
          out_data[16*l +: 16] <= s6_value[l];
        end
      end else if (s6_log2n == 3'd2) begin
        out_segment <= 3'd0;
        out_data <= {s6_value[3], s6_value[2], s6_value[1], s6_value[0]};
      end else if (s6_group[0]) begin
        out_segment <= s6_group >> 1;
        out_data <= {s6_value[1], s6_value[0], held[1], held[0]};
      end
    end
    if (s6_valid && s6_inverse) begin
      if (!s6_group[0]) begin
        held[0] <= s6_value[0];
        held[1] <= s6_value[1];
        held[2] <= s6_value[2];
        held[3] <= s6_value[3];
      end else begin
        held_segment <= segment_count - 3'd1 - (s6_group >> 1);
        held[0] <= s6_value[2];
        held[1] <= s6_value[3];
      end
    end
  end

  assign idle = !(busy || s0_valid || s1_valid || s2_valid || s3_valid || s3b_valid || s4_valid || s5_valid
                 || s6_valid || held_pending || out_valid);

endmodule
