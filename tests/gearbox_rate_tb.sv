// Drives one pixel_gearbox with packet streams at the full rate and compares its output with a reference.
module gearbox_rate_tb;
  import csitx_pkg::*;

  localparam int LINE_PIXELS = 3840;
  localparam int INPUT_LINE_BYTES = LINE_PIXELS * 3 / 2;
  localparam int ALIGN_SPACING = 128;    // slots between align pairs
  localparam int FIFO_BEATS = 16;        // link FIFO depth in beats of a bonded pair
  localparam int CYCLE_LIMIT = 400000;

  localparam int END_GOOD = 0;
  localparam int END_CRC = 1;
  localparam int END_ABORT = 2;

  typedef struct packed {
    logic [3:0]  count;
    logic [63:0] data;
    logic        last;
    logic        abort;
    logic        crc_bad;
    logic        head;
    logic [38:0] head_data;
  } token_t;

  // CLOCK AND DUT
  logic clk = 0;
  logic rst_n = 0;

  always #6.6665 clk = ~clk;

  logic        clear = 0;
  logic        enable = 0;
  logic [7:0]  vc_map = 8'hE4;
  logic        lsle_enable = 0;
  logic [2:0]  raw_depth = 3'd0;
  logic [1:0]  yuv_depth = 2'd0;
  logic        in_valid = 0;
  logic        in_ready;
  token_t      in_token = '0;
  logic        out_valid;
  logic        out_ready = 0;
  logic [3:0]  out_count;
  logic [63:0] out_data;
  logic        out_last;
  logic        out_abort;
  logic        out_crc_bad;
  logic        out_head;
  logic [24:0] out_head_data;
  logic        error_malformed;

  pixel_gearbox dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .clear           (clear),
    .enable          (enable),
    .vc_map          (vc_map),
    .lsle_enable     (lsle_enable),
    .raw_depth       (raw_depth),
    .yuv_depth       (yuv_depth),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_count        (in_token.count),
    .in_data         (in_token.data),
    .in_last         (in_token.last),
    .in_abort        (in_token.abort),
    .in_crc_bad      (in_token.crc_bad),
    .in_head         (in_token.head),
    .in_head_data    (in_token.head_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_count       (out_count),
    .out_data        (out_data),
    .out_last        (out_last),
    .out_abort       (out_abort),
    .out_crc_bad     (out_crc_bad),
    .out_head        (out_head),
    .out_head_data   (out_head_data),
    .error_malformed (error_malformed)
  );

  // RUN SETTINGS
  string run_case = "convert";
  int seed = 1;
  int lines_sent = 8;
  int busy_slots = 11;                   // non-idle slots of every 16
  int fault_count = 0;
  int fault_limit = 10;

  function automatic void fault(input string reason);
    fault_count++;
    if (fault_count <= fault_limit)
      $display("fault at cycle %0d: %s", cycle, reason);
  endfunction

  // FORMATS
  // Depth codes follow raw_depth: 1 8-bit to 5 16-bit, four samples a group.
  function automatic int group_of(input int depth);
    return depth + 3;
  endfunction

  function automatic int type_depth(input logic [5:0] data_type);
    if (data_type >= DT_RAW8 && data_type <= DT_RAW16)
      return int'(data_type - DT_RAW8) + 1;
    if (data_type == DT_YUV422_8)
      return 1;
    if (data_type == DT_YUV422_10)
      return 2;
    return 0;
  endfunction

  function automatic logic [15:0] unpack_sample(input logic [7:0] group [8], input int depth, input int k);
    logic [23:0] low;
    case (depth)
      1: return {group[k], 8'h00};
      2: return {group[k], group[4][2*k +: 2], 6'h00};
      3: return k % 2 == 0 ? {group[3*(k/2)], group[3*(k/2)+2][3:0], 4'h0} : {group[3*(k/2)+1], group[3*(k/2)+2][7:4], 4'h0};
      4: begin
        low = {group[6], group[5], group[4]};
        return {group[k], low[6*k +: 6], 2'b00};
      end
      default: return {group[2*k+1], group[2*k]};
    endcase
  endfunction

  function automatic void pack_group(input logic [15:0] sample [4], input int depth, ref logic [7:0] bytes [$]);
    logic [23:0] low;
    case (depth)
      1: for (int k = 0; k < 4; k++) bytes.push_back(sample[k][15:8]);
      2: begin
        for (int k = 0; k < 4; k++) bytes.push_back(sample[k][15:8]);
        bytes.push_back({sample[3][7:6], sample[2][7:6], sample[1][7:6], sample[0][7:6]});
      end
      3: begin
        bytes.push_back(sample[0][15:8]);
        bytes.push_back(sample[1][15:8]);
        bytes.push_back({sample[1][7:4], sample[0][7:4]});
        bytes.push_back(sample[2][15:8]);
        bytes.push_back(sample[3][15:8]);
        bytes.push_back({sample[3][7:4], sample[2][7:4]});
      end
      4: begin
        for (int k = 0; k < 4; k++) bytes.push_back(sample[k][15:8]);
        low = {sample[3][7:2], sample[2][7:2], sample[1][7:2], sample[0][7:2]};
        for (int i = 0; i < 3; i++) bytes.push_back(low[8*i +: 8]);
      end
      default: for (int k = 0; k < 4; k++) begin
        bytes.push_back(sample[k][7:0]);
        bytes.push_back(sample[k][15:8]);
      end
    endcase
  endfunction

  // A shallower output keeps the most significant bits, a deeper one adds
  // zero low bits, which the MSB-aligned 16-bit samples give directly.
  function automatic void convert_bytes(input logic [7:0] source [$], input int in_depth, input int out_depth,
                                        ref logic [7:0] result [$]);
    logic [7:0] group [8];
    logic [15:0] sample [4];
    logic [15:0] keep;
    result.delete();
    keep = 16'hFFFF << (16 - (6 + 2 * out_depth));
    for (int start = 0; start + group_of(in_depth) <= source.size(); start += group_of(in_depth)) begin
      for (int i = 0; i < 8; i++)
        group[i] = i < group_of(in_depth) ? source[start + i] : 8'h00;
      for (int k = 0; k < 4; k++)
        sample[k] = unpack_sample(group, in_depth, k) & keep;
      pack_group(sample, out_depth, result);
    end
  endfunction

  // PACKETS
  // Input packets are kept as parallel queues, payloads in one byte queue.
  logic [7:0]  packet_di [$];
  logic [15:0] packet_field [$];
  int          packet_end [$];
  int          packet_cut [$];           // full tokens before an abort
  int          packet_start [$];
  logic [7:0]  payload [$];

  // Configuration in force for each packet, changed only while the unit is idle.
  logic [7:0]  packet_vc_map [$];
  logic        packet_lsle [$];
  logic [2:0]  packet_raw [$];
  logic [1:0]  packet_yuv [$];
  bit          packet_cleared [$];       // a clear came before this packet

  function automatic void add_packet(input logic [7:0] di, input logic [15:0] field, input int end_kind,
                                     input int cut_tokens, input logic [7:0] bytes [$]);
    packet_di.push_back(di);
    packet_field.push_back(field);
    packet_end.push_back(end_kind);
    packet_cut.push_back(cut_tokens);
    packet_start.push_back(payload.size());
    foreach (bytes[i])
      payload.push_back(bytes[i]);
    packet_vc_map.push_back(vc_map);
    packet_lsle.push_back(lsle_enable);
    packet_raw.push_back(raw_depth);
    packet_yuv.push_back(yuv_depth);
    packet_cleared.push_back(0);
  endfunction

  // The depacketizer's header fields: group count and whole-group flag of
  // the input format.
  function automatic logic [38:0] input_head_data(input logic [7:0] di, input logic [15:0] field);
    int depth;
    depth = type_depth(di[5:0]);
    if (depth == 0 || di[5:0] < 6'h10)
      return {15'h0, field, di};
    return {field % 16'(group_of(depth)) == 0, 14'(field / 16'(group_of(depth))), field, di};
  endfunction

  // REFERENCE
  logic [24:0] expected_head [$];
  int          expected_end [$];
  int          expected_start [$];
  int          expected_length [$];
  logic [7:0]  expected_bytes [$];
  int          expected_malformed = 0;

  // The reference runs ahead over the packets added so far, before they
  // are fed.
  bit         reference_waiting = 1;
  logic [7:0] frame_map = 8'hE4;
  logic [2:0] frame_raw = 3'd0;
  logic [1:0] frame_yuv = 2'd0;
  int         reference_next = 0;
  int         converted_packets = 0;
  int         aborted_packets = 0;
  int         line_marks_dropped = 0;
  int         waiting_dropped = 0;

  function automatic void build_reference();
    logic [5:0] data_type;
    int in_depth;
    int out_depth;
    int out_count;
    bit convert;
    logic [7:0] source [$];
    logic [7:0] result [$];
    logic [7:0] di;
    for (int p = reference_next; p < packet_di.size(); p++) begin
      if (packet_cleared[p])
        reference_waiting = 1;
      data_type = packet_di[p][5:0];
      if (data_type == DT_LS || data_type == DT_LE) begin
        line_marks_dropped++;
        continue;
      end
      if (reference_waiting && data_type != DT_FS) begin
        waiting_dropped++;
        continue;
      end
      if (data_type == DT_FS) begin
        reference_waiting = 0;
        frame_map = packet_vc_map[p];
        frame_raw = packet_raw[p];
        frame_yuv = packet_yuv[p];
      end
      in_depth = type_depth(data_type);
      out_depth = 0;
      if (data_type >= DT_RAW8 && data_type <= DT_RAW16 && frame_raw >= 1 && frame_raw <= 5)
        out_depth = frame_raw;
      if ((data_type == DT_YUV422_8 || data_type == DT_YUV422_10) && (frame_yuv == 1 || frame_yuv == 2))
        out_depth = frame_yuv;
      convert = in_depth != 0 && out_depth != 0 && out_depth != in_depth;
      out_count = packet_field[p];
      di = {frame_map[2 * packet_di[p][7:6] +: 2], data_type};
      if (convert) begin
        out_count = int'(packet_field[p]) / group_of(in_depth) * group_of(out_depth);
        if (int'(packet_field[p]) % group_of(in_depth) != 0 || out_count > 65535) begin
          expected_malformed++;
          continue;
        end
        di[5:0] = 6'(int'(data_type) - in_depth + out_depth);
        converted_packets++;
      end
      if (data_type >= 6'h10 && packet_end[p] == END_ABORT)
        aborted_packets++;
      expected_head.push_back({data_type == DT_FS && packet_lsle[p], 16'(out_count), di});
      expected_end.push_back(data_type < 6'h10 ? -1 : packet_end[p]);
      expected_start.push_back(expected_bytes.size());
      source.delete();
      if (data_type >= 6'h10 && packet_end[p] != END_ABORT)
        for (int i = 0; i < packet_field[p]; i++)
          source.push_back(payload[packet_start[p] + i]);
      if (convert)
        convert_bytes(source, in_depth, out_depth, result);
      else
        result = source;
      foreach (result[i])
        expected_bytes.push_back(result[i]);
      expected_length.push_back(result.size());
    end
    reference_next = packet_di.size();
  endfunction

  // TOKENS
  // Each token carries the beat of a bonded pair in which its last word
  // arrives, for the rate cases.
  token_t tokens [$];
  int     token_beat [$];
  bit     ride_end = 1;                  // end on the last bytes, in random shapes
  bit     ride_head = 1;                 // a header rides on the end before it

  function automatic token_t empty_token();
    token_t token;
    token = '0;
    token.data = {$urandom, $urandom};
    return token;
  endfunction

  // Word positions follow the link: header word h, then payload and CRC
  // four bytes a word.
  function automatic void build_tokens(input bit random_shapes);
    int word;
    bit end_open;                        // the last token ends a long packet and has no header yet
    token_t token;
    int payload_bytes;
    int end_word;
    int last_word;
    int token_count;
    int cut;
    bit joined;
    tokens.delete();
    token_beat.delete();
    word = 0;
    end_open = 0;
    foreach (packet_di[p]) begin
      if (random_shapes) begin
        ride_head = $urandom_range(0, 3) != 0;
        ride_end = $urandom_range(0, 1) == 1;
      end

      // header
      if (end_open && ride_head) begin
        tokens[$].head = 1;
        tokens[$].head_data = input_head_data(packet_di[p], packet_field[p]);
        token_beat[$] = word / 2;
      end else begin
        token = empty_token();
        token.head = 1;
        token.head_data = input_head_data(packet_di[p], packet_field[p]);
        tokens.push_back(token);
        token_beat.push_back(word / 2);
      end
      end_open = 0;
      word++;
      if (packet_di[p][5:0] < 6'h10)
        continue;

      // payload tokens of 8 bytes, the last one shorter
      payload_bytes = packet_field[p];
      token_count = (payload_bytes + 7) / 8;
      cut = packet_end[p] == END_ABORT ? packet_cut[p] : token_count;
      for (int t = 0; t < token_count && t < cut; t++) begin
        token = empty_token();
        token.count = 4'(payload_bytes - 8 * t > 8 ? 8 : payload_bytes - 8 * t);
        for (int i = 0; i < token.count; i++)
          token.data[8*i +: 8] = payload[packet_start[p] + 8 * t + i];
        last_word = word + (8 * t + int'(token.count) - 1) / 4;
        tokens.push_back(token);
        token_beat.push_back(last_word / 2);
      end

      // end, on the last bytes when the CRC ends in the same link word
      end_word = word + (payload_bytes + 1) / 4;
      joined = 0;
      if (packet_end[p] == END_ABORT) begin
        token = empty_token();
        token.count = 4'($urandom_range(0, 8));
        token.last = 1;
        token.abort = 1;
        tokens.push_back(token);
        token_beat.push_back((word + 2 * cut) / 2);
        word += 2 * cut + 1;
      end else begin
        joined = payload_bytes > 0 && (payload_bytes - 1) / 4 == (payload_bytes + 1) / 4;
        if (random_shapes)
          joined = payload_bytes > 0 && ride_end;
        if (joined) begin
          tokens[$].last = 1;
          tokens[$].crc_bad = packet_end[p] == END_CRC;
          token_beat[$] = end_word / 2;
        end else begin
          token = empty_token();
          token.last = 1;
          token.crc_bad = packet_end[p] == END_CRC;
          tokens.push_back(token);
          token_beat.push_back(end_word / 2);
        end
        word = end_word + 1;
      end
      end_open = 1;
    end
  endfunction

  // INPUT DRIVER
  // All test signals change on the falling edge, so that the unit samples
  // them half a cycle later without a race.
  int cycle = 0;
  int next_token = 0;
  int tokens_taken = 0;
  int in_ready_low = 0;
  int feed_gap = 0;                      // percent of cycles with no token offered
  int stall = 0;                         // percent of cycles with out_ready low
  bit beat_model = 0;
  bit feeding = 0;

  // bonded-pair source: beats arrive 11 slots in 16 at 1.25 slots a cycle
  int beat_fifo [$];
  int next_beat = 0;
  int last_beat = 0;
  int slot = 0;
  int feed_start = 0;
  int fifo_overflows = 0;
  int fifo_peak = 0;

  function automatic void arrive_beats();
    while (slot * 4 <= (cycle - feed_start) * 5) begin
      if (slot % ALIGN_SPACING != 0 && slot % 16 < busy_slots && next_beat <= last_beat) begin
        if (beat_fifo.size() >= FIFO_BEATS)
          fifo_overflows++;
        else
          beat_fifo.push_back(next_beat);
        next_beat++;
      end
      slot++;
    end
    if (beat_fifo.size() > fifo_peak)
      fifo_peak = beat_fifo.size();
  endfunction

  // The depacketizer model takes one beat a cycle from the FIFO, once every
  // token of the beat before has been taken.
  int beat_open = -1;

  function automatic bit token_offered();
    if (!feeding || next_token >= tokens.size())
      return 0;
    if (!beat_model)
      return $urandom_range(0, 99) >= feed_gap;
    if (beat_open >= 0 && token_beat[next_token] == beat_open)
      return 1;
    beat_open = -1;
    if (beat_fifo.size() == 0)
      return 0;
    beat_open = beat_fifo.pop_front();
    return token_beat[next_token] == beat_open;
  endfunction

  // OUTPUT CHECKER
  // Output tokens are put together into packets and compared in order with
  // the reference. The token rules are checked on the way.
  int out_tokens = 0;
  int out_packets = 0;
  int malformed_seen = 0;
  bit open_packet = 0;
  bit short_seen = 0;                    // a token with fewer than 8 bytes came in the open packet
  logic [24:0] open_head;
  logic [7:0] open_bytes [$];
  int first_out_cycle = -1;
  int last_out_cycle = -1;
  longint out_byte_total = 0;

  function automatic void close_packet(input int end_kind);
    int index;
    index = out_packets;
    out_packets++;
    if (index >= expected_head.size()) begin
      fault($sformatf("packet %0d with head %07h is not in the reference", index, open_head));
      return;
    end
    if (open_head !== expected_head[index])
      fault($sformatf("packet %0d head %07h, reference %07h", index, open_head, expected_head[index]));
    if (end_kind != expected_end[index])
      fault($sformatf("packet %0d end kind %0d, reference %0d", index, end_kind, expected_end[index]));
    if (end_kind == END_ABORT)
      return;
    if (open_bytes.size() != expected_length[index]) begin
      fault($sformatf("packet %0d has %0d bytes, reference %0d", index, open_bytes.size(), expected_length[index]));
      return;
    end
    foreach (open_bytes[i])
      if (open_bytes[i] !== expected_bytes[expected_start[index] + i]) begin
        fault($sformatf("packet %0d byte %0d is %02h, reference %02h", index, i, open_bytes[i],
                        expected_bytes[expected_start[index] + i]));
        return;
      end
  endfunction

  function automatic void take_output();
    out_tokens++;
    if (first_out_cycle < 0)
      first_out_cycle = cycle;
    last_out_cycle = cycle;
    out_byte_total += out_count;
    if (out_count > 8)
      fault($sformatf("output count %0d", out_count));
    if ((out_abort || out_crc_bad) && !out_last)
      fault("abort or crc_bad without last");
    if (out_count != 0) begin
      if (!open_packet)
        fault("bytes outside a packet");
      if (short_seen)
        fault("bytes after a token of fewer than 8 bytes");
      short_seen = out_count != 8;
      for (int i = 0; i < out_count; i++)
        open_bytes.push_back(out_data[8*i +: 8]);
    end
    if (out_last) begin
      if (!open_packet)
        fault("last outside a packet");
      else
        close_packet(out_abort ? END_ABORT : out_crc_bad ? END_CRC : END_GOOD);
      open_packet = 0;
    end
    if (out_head) begin
      if (open_packet)
        fault("head inside an open packet");
      open_head = out_head_data;
      open_bytes.delete();
      short_seen = 0;
      open_packet = out_head_data[5:0] >= 6'h10;
      if (!open_packet)
        close_packet(-1);
    end
    if (!out_head && !out_last && out_count == 0)
      fault("empty output token");
  endfunction

  // CYCLE
  // The unit samples at the rising edge what was set here, so a token
  // offered while in_ready is high is taken at that edge, and so is an
  // output token seen with out_ready high.
  always @(negedge clk) begin
    cycle++;
    if (error_malformed)
      malformed_seen++;
    if (beat_model && feeding)
      arrive_beats();

    out_ready = $urandom_range(0, 99) >= stall;
    if (out_valid && out_ready)
      take_output();

    if (feeding && !in_ready)
      in_ready_low++;
    in_valid = token_offered();
    in_token = next_token < tokens.size() ? tokens[next_token] : '0;
    if (in_valid && in_ready) begin
      next_token++;
      tokens_taken++;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic feed_all();
    build_reference();
    next_token = 0;
    feed_start = cycle;
    feeding = 1;
    // a lost beat leaves its tokens unoffered, so the feed stops there
    while (next_token < tokens.size() && cycle < CYCLE_LIMIT && fifo_overflows == 0)
      @(negedge clk);
    feeding = 0;
    wait_cycles(40);
  endtask

  // STREAMS
  function automatic logic [11:0] pixel(input int line, input int index);
    return 12'(line * 389 + index * 709 + index / 7);
  endfunction

  function automatic void raw12_line(input int line, ref logic [7:0] bytes [$]);
    logic [11:0] first;
    logic [11:0] second;
    bytes.delete();
    for (int index = 0; index < LINE_PIXELS; index += 2) begin
      first = pixel(line, index);
      second = pixel(line, index + 1);
      bytes.push_back(first[11:4]);
      bytes.push_back(second[11:4]);
      bytes.push_back({second[3:0], first[3:0]});
    end
  endfunction

  function automatic void random_bytes(input int count, ref logic [7:0] bytes [$]);
    bytes.delete();
    for (int i = 0; i < count; i++)
      bytes.push_back(8'($urandom));
  endfunction

  // A random packet of the mix. Converted types mostly get whole groups.
  function automatic void random_packet();
    logic [7:0] bytes [$];
    logic [5:0] data_type;
    int choice;
    int length;
    int end_kind;
    int depth;
    choice = $urandom_range(0, 99);
    if (choice < 8)
      data_type = DT_FS;
    else if (choice < 14)
      data_type = DT_FE;
    else if (choice < 22)
      data_type = $urandom_range(0, 1) ? DT_LS : DT_LE;
    else if (choice < 27)
      data_type = 6'($urandom_range(4, 15));
    else if (choice < 60)
      data_type = 6'(DT_RAW8 + $urandom_range(0, 4));
    else if (choice < 75)
      data_type = $urandom_range(0, 1) ? DT_YUV422_8 : DT_YUV422_10;
    else
      data_type = $urandom_range(0, 1) ? 6'h12 : 6'(6'h30 + $urandom_range(0, 7));
    if (data_type < 6'h10) begin
      bytes.delete();
      add_packet({2'($urandom), data_type}, 16'($urandom), END_GOOD, 0, bytes);
      return;
    end
    depth = type_depth(data_type);
    length = $urandom_range(0, 3) == 0 ? $urandom_range(0, 24) : $urandom_range(0, 160);
    if (depth != 0 && $urandom_range(0, 7) != 0)
      length = length / group_of(depth) * group_of(depth);
    // a widening conversion of this length overflows the 16-bit count
    if (depth == 1 && $urandom_range(0, 150) == 0)
      length = 40000;
    end_kind = END_GOOD;
    choice = $urandom_range(0, 9);
    if (choice == 0)
      end_kind = END_CRC;
    if (choice == 1)
      end_kind = END_ABORT;
    random_bytes(length, bytes);
    add_packet({2'($urandom), data_type}, 16'(length), end_kind, $urandom_range(0, (length + 7) / 8), bytes);
  endfunction

  // CASES
  task automatic run_rate(input bit convert);
    logic [7:0] bytes [$];
    raw_depth = convert ? 3'd2 : 3'd3;
    bytes.delete();
    add_packet({2'b00, DT_FS}, 16'd1, END_GOOD, 0, bytes);
    for (int line = 0; line < lines_sent; line++) begin
      raw12_line(line, bytes);
      add_packet({2'b00, DT_RAW12}, 16'(INPUT_LINE_BYTES), END_GOOD, 0, bytes);
    end
    bytes.delete();
    add_packet({2'b00, DT_FE}, 16'd1, END_GOOD, 0, bytes);
    build_tokens(0);
    beat_model = 1;
    last_beat = token_beat[$];
    feed_all();
  endtask

  // Pass-through long packets of 0 to 40 bytes back to back, one token a
  // cycle, each header on the end before it.
  task automatic run_short();
    logic [7:0] bytes [$];
    int length;
    bytes.delete();
    add_packet({2'b00, DT_FS}, 16'd1, END_GOOD, 0, bytes);
    for (int p = 0; p < 400; p++) begin
      length = p < 41 ? p : $urandom_range(0, 40);
      random_bytes(length, bytes);
      add_packet({2'($urandom), $urandom_range(0, 1) ? DT_RAW12 : 6'h30}, 16'(length),
                 $urandom_range(0, 7) == 0 ? END_CRC : END_GOOD, 0, bytes);
    end
    build_tokens(0);
    feed_all();
  endtask

  // Tokens of the packets added since the last segment only.
  function automatic void build_segment_tokens();
    logic [7:0]  keep_di [$];
    logic [15:0] keep_field [$];
    int          keep_end [$];
    int          keep_cut [$];
    int          keep_start [$];
    keep_di = packet_di;
    keep_field = packet_field;
    keep_end = packet_end;
    keep_cut = packet_cut;
    keep_start = packet_start;
    packet_di = keep_di[first_of_segment:$];
    packet_field = keep_field[first_of_segment:$];
    packet_end = keep_end[first_of_segment:$];
    packet_cut = keep_cut[first_of_segment:$];
    packet_start = keep_start[first_of_segment:$];
    build_tokens(1);
    packet_di = keep_di;
    packet_field = keep_field;
    packet_end = keep_end;
    packet_cut = keep_cut;
    packet_start = keep_start;
  endfunction

  bit mark_clear = 0;
  int first_of_segment = 0;

  task automatic run_mix();
    int segments;
    int packets;
    segments = 6;
    feed_gap = $urandom_range(0, 1) ? 0 : $urandom_range(5, 50);
    stall = $urandom_range(0, 2) == 0 ? 0 : $urandom_range(5, 60);
    for (int s = 0; s < segments; s++) begin
      // configuration only while the unit is idle, so every FS of the
      // segment takes this one
      vc_map = 8'($urandom);
      lsle_enable = 1'($urandom);
      raw_depth = 3'($urandom_range(0, 7));
      yuv_depth = 2'($urandom_range(0, 3));
      if (s > 0 && $urandom_range(0, 2) == 0) begin
        if ($urandom_range(0, 1)) begin
          clear = 1;
          wait_cycles(1);
          clear = 0;
        end else begin
          enable = 0;
          wait_cycles(3);
          enable = 1;
        end
        mark_clear = 1;
      end
      first_of_segment = packet_di.size();
      packets = $urandom_range(20, 60);
      for (int p = 0; p < packets; p++)
        random_packet();
      if (mark_clear && first_of_segment < packet_di.size())
        packet_cleared[first_of_segment] = 1;
      mark_clear = 0;
      build_segment_tokens();
      feed_all();
    end
  endtask

  // TEST
  initial begin
    string reasons;
    real output_rate;
    int input_tokens;

    void'($value$plusargs("case=%s", run_case));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("lines=%d", lines_sent));
    void'($value$plusargs("busy=%d", busy_slots));
    void'($urandom(seed));
    if (busy_slots < 2 || busy_slots > 11) begin
      $display("GEARBOX RATE FAIL: +busy=%0d is outside 2 to 11 slots of 16", busy_slots);
      $finish;
    end

    repeat (3) @(negedge clk);
    rst_n = 1;
    enable = 1;
    repeat (3) @(negedge clk);

    if (run_case == "convert" || run_case == "passthrough") begin
      $display("case %s: %0d lines of %0d-pixel RAW12 to %s from a bonded pair, %0d of 16 slots busy", run_case,
               lines_sent, LINE_PIXELS, run_case == "convert" ? "RAW10" : "RAW12", busy_slots);
      run_rate(run_case == "convert");
    end else if (run_case == "short") begin
      $display("case short: pass-through long packets of 0 to 40 bytes back to back, one token a cycle");
      run_short();
    end else if (run_case == "mix") begin
      $display("case mix, seed %0d", seed);
      run_mix();
    end else begin
      $display("GEARBOX RATE FAIL: unknown case %s", run_case);
      $finish;
    end
    input_tokens = tokens_taken;

    // VERDICT
    reasons = "";
    if (next_token < tokens.size() && fifo_overflows == 0)
      reasons = {reasons, "; the stream did not drain"};
    if (out_packets != expected_head.size())
      reasons = {reasons, $sformatf("; %0d packets out, reference %0d", out_packets, expected_head.size())};
    if (open_packet)
      reasons = {reasons, "; a packet was left open"};
    if (malformed_seen != expected_malformed)
      reasons = {reasons, $sformatf("; %0d malformed pulses, reference %0d", malformed_seen, expected_malformed)};
    if (fault_count != 0)
      reasons = {reasons, $sformatf("; %0d faults", fault_count)};
    $display("%0d tokens in, %0d tokens out, %0d packets out, %0d malformed", input_tokens, out_tokens, out_packets,
             malformed_seen);
    $display("reference: %0d converted, %0d aborted, %0d LS or LE dropped, %0d dropped waiting for an FS",
             converted_packets, aborted_packets, line_marks_dropped, waiting_dropped);
    if (beat_model) begin
      output_rate = real'(out_byte_total) / real'(last_out_cycle - first_out_cycle + 1);
      $display("FIGURE gearbox_rate_fifo_peak %0d of %0d beats", fifo_peak, FIFO_BEATS);
      $display("FIGURE gearbox_rate_output %0.2f bytes per cycle", output_rate);
      if (fifo_overflows != 0)
        reasons = {reasons, $sformatf("; %0d beats lost at the link FIFO", fifo_overflows)};
    end
    if (run_case == "short") begin
      $display("FIGURE gearbox_rate_short_in_ready_low %0d cycles", in_ready_low);
      if (in_ready_low != 0)
        reasons = {reasons, $sformatf("; in_ready low in %0d cycles", in_ready_low)};
      if (out_tokens != input_tokens)
        reasons = {reasons, $sformatf("; %0d output tokens for %0d input tokens", out_tokens, input_tokens)};
    end
    if (reasons == "")
      $display("GEARBOX RATE PASS: case %s", run_case);
    else
      $display("GEARBOX RATE FAIL: case %s%s", run_case, reasons);
    $finish;
  end

  // WATCHDOG
  initial begin
    #10ms;
    $display("GEARBOX RATE FAIL: watchdog at %0t", $realtime);
    $finish;
  end

endmodule
