// Turns link beats into packet stream tokens with header ECC and payload CRC checks.
module depacketizer
  import csitx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        beat_valid,
  output logic        beat_ready,
  input  logic        beat_count,
  input  logic [31:0] beat_word0,
  input  logic [1:0]  beat_kind0,
  input  logic [31:0] beat_word1,
  input  logic [1:0]  beat_kind1,
  input  logic        beat_lost,
  input  logic        beat_cut,
  output logic        pkt_valid,
  input  logic        pkt_ready,
  output logic [3:0]  pkt_count,
  output logic [63:0] pkt_data,
  output logic        pkt_last,
  output logic        pkt_abort,
  output logic        pkt_crc_bad,
  output logic        pkt_head,
  output logic [38:0] pkt_head_data,
  output logic        error_corrected,
  output logic        error_header,
  output logic        error_crc,
  output logic        error_malformed
);

  // TYPES AND FUNCTIONS
  typedef struct packed {
    logic        bad;
    logic        corrected;
    logic [31:0] word;
  } header_fix_t;

  // Open packet as seen before a word
  typedef struct packed {
    logic       open;
    logic [1:0] remainder;                     // word count modulo 4
    logic       hold;                          // an even payload word waits for its partner
    logic       first;                         // next data word is the first
  } packet_t;

  // What one word does
  typedef struct packed {
    logic       truncates;                     // header cuts the open packet short
    logic       head;
    logic       bad;
    logic       corrected;
    logic       data;                          // data word of the open packet
    logic       first;                         // its first data word
    logic       payload;
    logic [2:0] bytes;
    logic       paired;
    logic       token;
    logic       tail;
    logic [1:0] footer_end;                    // lane of the last footer byte
  } role_t;

  typedef struct packed {
    packet_t packet;
    role_t   role;
    logic    opened;                           // long header, count reloads
  } step_t;

  // What one token of a beat carries, with the carry it leaves behind
  typedef struct packed {
    logic       last;                          // an end, good or aborted
    logic       aborts;
    logic       head;
    logic       head_upper;                    // the head is word1
    logic [3:0] count;
    logic       from_hold;                     // low half of the bytes
    logic       from_word0;
    logic       from_word1;
    logic       high_word1;                    // high half of the bytes
    logic       carry_bytes;                   // word1's bytes go out on the next token
    logic       carry_end;                     // word1's end goes out on the next token
    logic       token;
    logic       corrected;
    logic       header;
    logic       malformed;
  } part_t;

  function automatic header_fix_t check_header(input logic [31:0] word);
    header_fix_t fix;
    logic [5:0]  syndrome;
    logic [23:0] flip;
    logic        ecc_bit;
    syndrome = header_ecc(word[23:0]) ^ word[29:24];
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      flip[bit_index] = syndrome == ECC_COLUMN[bit_index];
    end
    ecc_bit = syndrome != 6'h00 && (syndrome & (syndrome - 6'h01)) == 6'h00;
    fix.word = word ^ {8'h00, flip};
    fix.corrected = ecc_bit || flip != 24'h0;
    fix.bad = syndrome != 6'h00 && !fix.corrected;
    return fix;
  endfunction

  // The data word being looked at is word q - x of the packet, where q is the
  // word count divided by 4 and x the tracking count, so only x = -1, 0 and 1
  // need to be recognised.
  function automatic step_t word_step(
    input packet_t     packet,
    input logic        present,
    input logic [1:0]  kind,
    input logic        long_type,
    input logic [1:0]  remainder,
    input logic        corrected,
    input logic        bad,
    input logic        left_minus_one,
    input logic        left_zero,
    input logic        left_one
  );
    step_t step;
    logic  last_payload;
    step.packet = packet;
    step.role = '0;
    step.opened = 1'b0;

    if (present && kind == WORD_HEADER) begin
      step.role.truncates = packet.open;
      step.packet.open = 1'b0;
      if (bad) begin
        step.role.bad = 1'b1;
      end else begin
        step.role.head = 1'b1;
        step.role.corrected = corrected;
        if (long_type) begin
          step.opened = 1'b1;
          step.packet.open = 1'b1;
          step.packet.remainder = remainder;
          step.packet.hold = 1'b0;
          step.packet.first = 1'b1;
        end
      end
    end else if (present && kind == WORD_DATA && packet.open) begin
      step.role.data = 1'b1;
      step.role.first = packet.first;
      step.packet.first = 1'b0;

      // Payload bytes in the word
      if (left_zero) begin
        step.role.bytes = {1'b0, packet.remainder};
      end else if (!left_minus_one) begin
        step.role.bytes = 3'd4;
      end
      step.role.payload = step.role.bytes != 3'd0;
      last_payload = packet.remainder == 2'd0 ? left_one : left_zero;

      // Tokens of 8 bytes pair an even payload word with the next
      if (step.role.payload) begin
        step.role.paired = packet.hold;
        step.role.token = packet.hold || last_payload;
        step.packet.hold = !packet.hold && !last_payload;
      end

      // Footer bytes follow the payload directly
      step.role.footer_end = packet.remainder + 2'd1;
      step.role.tail = packet.remainder == 2'd3 ? left_minus_one : left_zero;
      if (step.role.tail) begin
        step.packet.open = 1'b0;
      end
    end
    return step;
  endfunction

  // One quotient bit of a division by a small odd modulus. The remainder
  // is one-hot, so that each bit of it is a single mux on the next bit.
  function automatic logic [7:0] modulo_step(input int modulus, input logic [6:0] remainder, input logic next_bit);
    logic [6:0] next;
    logic       quotient_bit;
    next = '0;
    quotient_bit = 1'b0;
    for (int r = 0; r < modulus; r++) begin
      next[(2 * r) % modulus] = next[(2 * r) % modulus] | (remainder[r] & !next_bit);
      next[(2 * r + 1) % modulus] = next[(2 * r + 1) % modulus] | (remainder[r] & next_bit);
      quotient_bit = quotient_bit | (remainder[r] & (next_bit ? 2 * r + 1 >= modulus : 2 * r >= modulus));
    end
    return {quotient_bit, next};
  endfunction

  // Odd factor of the conversion group of a data type, one-hot 3, 5, 7.
  // A group of 6 bytes divides the halved word count by 3.
  function automatic logic [2:0] group_divisor(input logic [5:0] data_type);
    logic [2:0] divisor;
    divisor[0] = data_type == DT_RAW12;
    divisor[1] = data_type == DT_RAW10 || data_type == DT_YUV422_10;
    divisor[2] = data_type == DT_RAW14;
    return divisor;
  endfunction

  function automatic logic [15:0] group_dividend(input logic [31:0] word);
    return group_divisor(word[5:0]) == 3'b001 ? {1'b0, word[23:9]} : word[23:8];
  endfunction

  // Eight quotient bits and the one-hot remainder after them
  function automatic logic [14:0] divide_digits(input logic [2:0] divisor, input logic [6:0] remainder,
                                                input logic [7:0] digits);
    logic [6:0] by_3;
    logic [6:0] by_5;
    logic [6:0] by_7;
    logic [7:0] by_3_step;
    logic [7:0] by_5_step;
    logic [7:0] by_7_step;
    logic [7:0] quotient;
    by_3 = remainder;
    by_5 = remainder;
    by_7 = remainder;
    for (int k = 7; k >= 0; k--) begin
      by_3_step = modulo_step(3, by_3, digits[k]);
      by_5_step = modulo_step(5, by_5, digits[k]);
      by_7_step = modulo_step(7, by_7, digits[k]);
      by_3 = by_3_step[6:0];
      by_5 = by_5_step[6:0];
      by_7 = by_7_step[6:0];
      quotient[k] = (divisor[0] && by_3_step[7]) || (divisor[1] && by_5_step[7]) || (divisor[2] && by_7_step[7]);
    end
    return {quotient, ({7{divisor[0]}} & by_3) | ({7{divisor[1]}} & by_5) | ({7{divisor[2]}} & by_7)};
  endfunction

  // Group count of a header for the gearbox, and whether the word count is
  // a whole number of groups. Groups of 4 and 8 bytes are a shift.
  function automatic logic [14:0] header_groups(input logic [31:0] word, input logic [7:0] quotient_high,
                                                input logic [6:0] remainder_high);
    logic [2:0]  divisor;
    logic [14:0] low;
    logic        four;
    logic        eight;
    logic [15:0] dividend;
    logic [15:0] quotient;
    logic        whole;
    logic [13:0] groups;
    divisor = group_divisor(word[5:0]);
    dividend = group_dividend(word);
    low = divide_digits(divisor, remainder_high, dividend[7:0]);
    quotient = {quotient_high, low[14:7]};
    four = word[5:0] == DT_RAW8 || word[5:0] == DT_YUV422_8;
    eight = word[5:0] == DT_RAW16;
    if (four) begin
      groups = word[23:10];
      whole = word[9:8] == 2'b00;
    end else if (eight) begin
      groups = {1'b0, word[23:11]};
      whole = word[10:8] == 3'b000;
    end else begin
      groups = quotient[13:0];
      whole = low[0] && !(divisor[0] && word[8]);
    end
    return {whole, groups};
  endfunction

  // PIPELINE CONTROL
  // Every stage moves together on beat_ready. It is registered from the next
  // state of the emit stage and the output queue, so the ready path to the
  // deskew starts at a flop.
  logic advance;

  assign advance = beat_ready;

  // HEADER CHECK STAGE
  logic        check_valid;
  logic        check_two;
  logic [1:0]  check_kind0;
  logic [1:0]  check_kind1;
  logic [31:0] check_word0;
  logic [31:0] check_word1;
  logic        check_corrected0;
  logic        check_corrected1;
  logic        check_bad0;
  logic        check_bad1;
  logic        check_lost;
  logic        check_cut;
  header_fix_t fix0;
  header_fix_t fix1;

  assign fix0 = check_header(beat_word0);
  assign fix1 = check_header(beat_word1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_two <= 1'b0;
      check_kind0 <= WORD_IDLE;
      check_kind1 <= WORD_IDLE;
      check_corrected0 <= 1'b0;
      check_corrected1 <= 1'b0;
      check_bad0 <= 1'b0;
      check_bad1 <= 1'b0;
      check_lost <= 1'b0;
      check_cut <= 1'b0;
    end else if (clear) begin
      check_valid <= 1'b0;
    end else if (advance) begin
      check_valid <= beat_valid;
      check_two <= beat_count;
      check_kind0 <= beat_kind0;
      check_kind1 <= beat_kind1;
      check_corrected0 <= fix0.corrected;
      check_corrected1 <= fix1.corrected;
      check_bad0 <= fix0.bad;
      check_bad1 <= fix1.bad;
      check_lost <= beat_lost;
      check_cut <= beat_cut;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      check_word0 <= beat_kind0 == WORD_HEADER ? fix0.word : beat_word0;
      check_word1 <= beat_kind1 == WORD_HEADER ? fix1.word : beat_word1;
    end
  end

  // PACKET TRACKING STAGE
  packet_t     packet;
  logic [14:0] words_left;                     // x, counts down to -1
  step_t       step0;
  step_t       step1;
  packet_t     packet_start;
  logic [13:0] quads0;
  logic [13:0] quads1;
  logic        left_minus_one1;
  logic        left_zero1;
  logic        left_one1;
  logic [14:0] words_left_next;

  assign quads0 = check_word0[23:10];
  assign quads1 = check_word1[23:10];

  // Overflow or a misalignment ends the open packet before the beat's own words
  always_comb begin
    packet_start = packet;
    if (check_lost || check_cut) begin
      packet_start.open = 1'b0;
    end
  end

  assign step0 = word_step(packet_start, 1'b1, check_kind0, check_word0[5:4] != 2'b00, check_word0[9:8],
                           check_corrected0, check_bad0,
                           words_left == '1, words_left == 15'd0, words_left == 15'd1);

  always_comb begin
    if (step0.opened) begin
      left_minus_one1 = 1'b0;
      left_zero1 = quads0 == 14'd0;
      left_one1 = quads0 == 14'd1;
    end else if (step0.role.data) begin
      left_minus_one1 = words_left == 15'd0;
      left_zero1 = words_left == 15'd1;
      left_one1 = words_left == 15'd2;
    end else begin
      left_minus_one1 = words_left == '1;
      left_zero1 = words_left == 15'd0;
      left_one1 = words_left == 15'd1;
    end
  end

  assign step1 = word_step(step0.packet, check_two, check_kind1, check_word1[5:4] != 2'b00, check_word1[9:8],
                           check_corrected1, check_bad1,
                           left_minus_one1, left_zero1, left_one1);

  always_comb begin
    if (step1.opened) begin
      words_left_next = {1'b0, quads1};
    end else if (step0.opened) begin
      words_left_next = {1'b0, quads0} - 15'(step1.role.data);
    end else begin
      words_left_next = words_left - 15'(step0.role.data) - 15'(step1.role.data);
    end
  end

  logic        track_valid;
  logic [31:0] track_word0;
  logic [31:0] track_word1;
  role_t       track_role0;
  role_t       track_role1;
  logic        track_lost_abort;
  logic        track_cut_abort;                // counted as malformed, unlike an overflow
  logic [15:0] track_crc_word0;                // CRC terms of the words from a zero start
  logic [15:0] track_crc_word1;
  logic [15:0] track_crc_pair;
  logic [15:0] crc_word0;
  logic [15:0] crc_word1;

  // Upper half of each header's group division
  logic [15:0] dividend0;
  logic [15:0] dividend1;
  logic [14:0] divide_high0;
  logic [14:0] divide_high1;
  logic [7:0]  track_quotient0;
  logic [7:0]  track_quotient1;
  logic [6:0]  track_remainder0;
  logic [6:0]  track_remainder1;

  assign dividend0 = group_dividend(check_word0);
  assign dividend1 = group_dividend(check_word1);
  assign divide_high0 = divide_digits(group_divisor(check_word0[5:0]), 7'd1, dividend0[15:8]);
  assign divide_high1 = divide_digits(group_divisor(check_word1[5:0]), 7'd1, dividend1[15:8]);

  assign crc_word0 = crc_bytes(16'h0000, {32'h0, check_word0}, 4'd4);
  assign crc_word1 = crc_bytes(16'h0000, {32'h0, check_word1}, 4'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet <= '0;
      words_left <= '0;
      track_valid <= 1'b0;
      track_role0 <= '0;
      track_role1 <= '0;
      track_lost_abort <= 1'b0;
      track_cut_abort <= 1'b0;
    end else if (clear) begin
      packet <= '0;
      words_left <= '0;
      track_valid <= 1'b0;
    end else if (advance) begin
      track_valid <= check_valid;
      if (check_valid) begin
        packet <= step1.packet;
        words_left <= words_left_next;
        track_role0 <= step0.role;
        track_role1 <= step1.role;
        track_lost_abort <= (check_lost || check_cut) && packet.open;
        track_cut_abort <= check_cut && packet.open;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      track_word0 <= check_word0;
      track_word1 <= check_word1;
      track_crc_word0 <= crc_word0;
      track_crc_word1 <= crc_word1;
      track_crc_pair <= crc_bytes(crc_word0, 64'h0, 4'd4) ^ crc_word1;
      track_quotient0 <= divide_high0[14:7];
      track_quotient1 <= divide_high1[14:7];
      track_remainder0 <= divide_high0[6:0];
      track_remainder1 <= divide_high1[6:0];
    end
  end

  // TOKEN PARTS
  // A beat gives one token, and its events take the token's order: bytes,
  // end, head. When word0 brings a head or bytes, word1's bytes and end
  // (the first payload word of a new packet, or the last one after a pair)
  // are carried into the next token. A beat of two header words takes a
  // second part for word1.
  logic  two_headers;
  logic  carry_bytes_out;
  logic  carry_end_out;
  logic  word1_bytes;                          // word1's bytes go out in this beat's token
  part_t part_first;
  part_t part_second;

  assign two_headers = (track_role0.head || track_role0.bad) && (track_role1.head || track_role1.bad);
  assign carry_bytes_out = track_role1.token && (track_role0.token || track_role0.head);
  assign carry_end_out = track_role1.tail && (track_role0.head || carry_bytes_out);
  assign word1_bytes = track_role1.token && !carry_bytes_out;

  always_comb begin
    part_first = '0;
    part_first.aborts = track_lost_abort || track_role0.truncates || (track_role1.truncates && !two_headers);
    part_first.last = part_first.aborts || track_role0.tail || (track_role1.tail && !carry_end_out);
    part_first.head = track_role0.head || (track_role1.head && !two_headers);
    part_first.head_upper = !track_role0.head;
    part_first.from_hold = track_role0.token && track_role0.paired;
    part_first.from_word0 = (track_role0.token && !track_role0.paired) || (word1_bytes && track_role1.paired);
    part_first.from_word1 = word1_bytes && !track_role1.paired;
    part_first.high_word1 = word1_bytes;
    if (track_role0.token) begin
      part_first.count = {1'b0, track_role0.paired, 2'd0} + {1'b0, track_role0.bytes};
    end else if (word1_bytes) begin
      part_first.count = {1'b0, track_role1.paired, 2'd0} + {1'b0, track_role1.bytes};
    end
    part_first.carry_bytes = carry_bytes_out;
    part_first.carry_end = carry_end_out;
    part_first.token = part_first.last || part_first.head || track_role0.token || word1_bytes;
    part_first.corrected = track_role0.corrected || (track_role1.corrected && !two_headers);
    part_first.header = track_role0.bad || (track_role1.bad && !two_headers);
    part_first.malformed = track_cut_abort || track_role0.truncates || (track_role1.truncates && !two_headers);
  end

  always_comb begin
    part_second = '0;
    part_second.aborts = track_role1.truncates;
    part_second.last = track_role1.truncates;
    part_second.head = track_role1.head;
    part_second.head_upper = 1'b1;
    part_second.token = track_role1.truncates || track_role1.head;
    part_second.corrected = track_role1.corrected;
    part_second.header = track_role1.bad;
    part_second.malformed = track_role1.truncates;
  end

  // CRC AND EMIT STAGE
  // The CRC runs over whole data words up to the footer's last word, so a
  // good packet leaves exactly the term of that word's pad bytes. The word
  // terms come from the stage before, which keeps the loop to one matrix.
  logic [15:0] crc;
  logic [15:0] crc_pad;                        // term of the pad bytes after the footer
  logic [15:0] crc_base;
  logic [15:0] crc_next;
  logic [31:0] tail_word;
  logic [1:0]  tail_lane;
  logic [31:0] pad_mask;
  logic [31:0] hold_word;

  assign crc_base = track_role0.first || track_role1.first ? CRC_SEED : crc;

  always_comb begin
    if (track_role0.data && track_role1.data) begin
      crc_next = crc_bytes(crc_base, 64'h0, 4'd8) ^ track_crc_pair;
    end else if (track_role0.data) begin
      crc_next = crc_bytes(crc_base, 64'h0, 4'd4) ^ track_crc_word0;
    end else if (track_role1.data) begin
      crc_next = crc_bytes(crc_base, 64'h0, 4'd4) ^ track_crc_word1;
    end else begin
      crc_next = crc;
    end
  end

  assign tail_word = track_role0.tail ? track_word0 : track_word1;
  assign tail_lane = track_role0.tail ? track_role0.footer_end : track_role1.footer_end;

  always_comb begin
    case (tail_lane)
      2'd0: pad_mask = 32'hFFFF_FF00;
      2'd1: pad_mask = 32'hFFFF_0000;
      2'd2: pad_mask = 32'hFF00_0000;
      default: pad_mask = 32'h0000_0000;
    endcase
  end

  // A carried word waits in the hold register, where the next token, or
  // the carried end alone, finds it as emit_hold.
  always_ff @(posedge clk) begin
    if (advance && track_valid) begin
      crc <= crc_next;
      if (track_role0.tail || track_role1.tail) begin
        crc_pad <= crc_bytes(16'h0000, {32'h0, tail_word & pad_mask}, 4'd4);
      end
      if ((track_role1.payload && !track_role1.token) || carry_bytes_out) begin
        hold_word <= track_word1;
      end else if (track_role0.payload && !track_role0.token) begin
        hold_word <= track_word0;
      end
    end
  end

  logic        emit_valid;
  logic        emit_more;                      // a second part follows
  part_t       emit_part;
  part_t       emit_second;
  logic [2:0]  emit_bytes1;
  logic [31:0] emit_word0;
  logic [31:0] emit_word1;
  logic [31:0] emit_hold;
  logic [14:0] emit_groups0;                   // whole flag and group count of a header
  logic [14:0] emit_groups1;

  logic        carry_bytes;
  logic        carry_end;
  logic [2:0]  carry_count;
  logic        carry_crc_bad;                  // taken at the footer word

  logic        crc_bad;
  logic        room;
  logic        leave;                          // the part in the stage goes
  logic        alone;                          // a carried end goes without a beat
  logic        push;
  logic [1:0]  queue_count;

  assign crc_bad = crc != crc_pad;
  assign room = queue_count != 2'd2;
  assign leave = emit_valid && room;
  assign alone = !emit_valid && carry_end && room;
  assign push = (leave && (emit_part.token || carry_bytes || carry_end)) || alone;

  // Token
  logic [31:0] token_low;
  logic [31:0] token_high;
  logic [3:0]  token_count;
  logic        token_last;
  logic        token_crc_bad;
  logic [38:0] token_head_data;

  assign token_low = ({32{emit_part.from_hold || carry_bytes}} & emit_hold)
                     | ({32{emit_part.from_word0}} & emit_word0)
                     | ({32{emit_part.from_word1}} & emit_word1);
  assign token_high = emit_part.high_word1 ? emit_word1 : emit_word0;
  assign token_count = carry_bytes ? {1'b0, carry_count} : emit_part.count;
  assign token_last = carry_end || emit_part.last;
  assign token_crc_bad = carry_end ? carry_crc_bad : crc_bad;
  assign token_head_data = emit_part.head_upper ? {emit_groups1, emit_word1[23:0]} : {emit_groups0, emit_word0[23:0]};

  // Stage state
  logic emit_valid_next;
  logic emit_more_next;

  always_comb begin
    if (advance) begin
      emit_valid_next = track_valid;
      emit_more_next = track_valid && two_headers;
    end else if (leave) begin
      emit_valid_next = emit_more;
      emit_more_next = 1'b0;
    end else begin
      emit_valid_next = emit_valid;
      emit_more_next = emit_more;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      emit_more <= 1'b0;
      emit_part <= '0;
      emit_second <= '0;
      emit_bytes1 <= '0;
    end else if (clear) begin
      emit_valid <= 1'b0;
      emit_more <= 1'b0;
      emit_part <= '0;
    end else begin
      emit_valid <= emit_valid_next;
      emit_more <= emit_more_next;
      if (advance) begin
        emit_part <= track_valid ? part_first : '0;
        emit_second <= part_second;
        emit_bytes1 <= track_role1.bytes;
      end else if (leave) begin
        emit_part <= emit_more ? emit_second : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      emit_word0 <= track_word0;
      emit_word1 <= track_word1;
      emit_hold <= hold_word;
      emit_groups0 <= header_groups(track_word0, track_quotient0, track_remainder0);
      emit_groups1 <= header_groups(track_word1, track_quotient1, track_remainder1);
    end
  end

  // Carry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      carry_bytes <= 1'b0;
      carry_end <= 1'b0;
      carry_count <= '0;
      carry_crc_bad <= 1'b0;
    end else if (clear) begin
      carry_bytes <= 1'b0;
      carry_end <= 1'b0;
    end else if (leave) begin
      carry_bytes <= emit_part.carry_bytes;
      carry_end <= emit_part.carry_end;
      carry_count <= emit_bytes1;
      carry_crc_bad <= crc_bad;
    end else if (alone) begin
      carry_bytes <= 1'b0;
      carry_end <= 1'b0;
    end
  end

  // ERROR PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_corrected <= 1'b0;
      error_header <= 1'b0;
      error_crc <= 1'b0;
      error_malformed <= 1'b0;
    end else if (clear) begin
      error_corrected <= 1'b0;
      error_header <= 1'b0;
      error_crc <= 1'b0;
      error_malformed <= 1'b0;
    end else begin
      error_corrected <= leave && emit_part.corrected;
      error_header <= leave && emit_part.header;
      error_crc <= push && token_last && !emit_part.aborts && token_crc_bad;
      error_malformed <= leave && emit_part.malformed;
    end
  end

  // OUTPUT QUEUE
  // Two entries packed from entry 0, which drives the outputs. A part
  // leaves only while an entry is free, so the push never waits for the
  // pop. A token still held when clear rises is not offered.
  logic [3:0]  queue_count_of [2];
  logic [1:0]  queue_last;
  logic [1:0]  queue_abort;
  logic [1:0]  queue_crc_bad;
  logic [1:0]  queue_head;
  logic [63:0] queue_data [2];
  logic [38:0] queue_head_data [2];
  logic        pop;
  logic [1:0]  queue_base;                     // entries kept after the pop
  logic [1:0]  queue_count_next;

  assign pkt_valid = queue_count != 2'd0 && !clear;
  assign pkt_count = queue_count_of[0];
  assign pkt_data = queue_data[0];
  assign pkt_last = queue_last[0];
  assign pkt_abort = queue_abort[0];
  assign pkt_crc_bad = queue_crc_bad[0];
  assign pkt_head = queue_head[0];
  assign pkt_head_data = queue_head_data[0];
  assign pop = pkt_valid && pkt_ready;
  assign queue_base = queue_count - 2'(pop);
  assign queue_count_next = queue_base + 2'(push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_ready <= 1'b0;
    end else begin
      beat_ready <= clear || !emit_valid_next || (!emit_more_next && queue_count_next != 2'd2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (clear) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        queue_count_of[i] <= '0;
      end
      queue_last <= '0;
      queue_abort <= '0;
      queue_crc_bad <= '0;
      queue_head <= '0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (push && queue_base == 2'(i)) begin
          queue_count_of[i] <= token_count;
          queue_last[i] <= token_last;
          queue_abort[i] <= emit_part.aborts;
          queue_crc_bad[i] <= token_crc_bad;
          queue_head[i] <= emit_part.head;
        end else if (pop && i == 0) begin
          queue_count_of[i] <= queue_count_of[1];
          queue_last[i] <= queue_last[1];
          queue_abort[i] <= queue_abort[1];
          queue_crc_bad[i] <= queue_crc_bad[1];
          queue_head[i] <= queue_head[1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (push && queue_base == 2'(i)) begin
        queue_data[i] <= {token_high, token_low};
        queue_head_data[i] <= token_head_data;
      end else if (pop && i == 0) begin
        queue_data[i] <= queue_data[1];
        queue_head_data[i] <= queue_head_data[1];
      end
    end
  end

endmodule
