package csitx_model_pkg;

  // DATA TYPES
  localparam bit [5:0] DT_FS     = 6'h00;
  localparam bit [5:0] DT_FE     = 6'h01;
  localparam bit [5:0] DT_LS     = 6'h02;
  localparam bit [5:0] DT_LE     = 6'h03;
  localparam bit [5:0] DT_EMBED  = 6'h12;
  localparam bit [5:0] DT_YUV8   = 6'h1E;
  localparam bit [5:0] DT_YUV10  = 6'h1F;
  localparam bit [5:0] DT_RGB888 = 6'h24;
  localparam bit [5:0] DT_RAW8   = 6'h2A;
  localparam bit [5:0] DT_RAW10  = 6'h2B;
  localparam bit [5:0] DT_RAW12  = 6'h2C;
  localparam bit [5:0] DT_RAW14  = 6'h2D;
  localparam bit [5:0] DT_RAW16  = 6'h2E;

  // LINK WORD TYPES
  localparam bit [1:0] WORD_IDLE   = 2'd0;
  localparam bit [1:0] WORD_ALIGN  = 2'd1;
  localparam bit [1:0] WORD_HEADER = 2'd2;
  localparam bit [1:0] WORD_DATA   = 2'd3;

  // ERROR COUNTER CLASSES
  localparam int COUNT_CORRECTED = 0;
  localparam int COUNT_BAD_HEADER = 1;
  localparam int COUNT_CRC = 2;
  localparam int COUNT_MALFORMED = 3;
  localparam int COUNT_DROPPED = 4;
  localparam int COUNT_OVERFLOW = 5;

  localparam int LINE_LIMIT = 2880;
  localparam int LINE_LIMIT_BONDED = 5760;

  typedef byte unsigned byte_queue_t[$];

  // LINKk register fields
  typedef struct packed {
    bit [7:0] vc_map;
    bit [1:0] yuv_depth;
    bit [2:0] raw_depth;
    bit       lsle;
    bit       enable;
  } link_cfg_t;

  function automatic link_cfg_t link_cfg_from_reg(bit [31:0] value);
    link_cfg_t cfg;
    cfg.enable = value[0];
    cfg.lsle = value[1];
    cfg.raw_depth = value[6:4];
    cfg.yuv_depth = value[9:8];
    cfg.vc_map = value[23:16];
    return cfg;
  endfunction

  // HEADER ECC
  localparam bit [5:0] ECC_SYNDROME [24] = '{
    6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19,
    6'h1A, 6'h1C, 6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C,
    6'h31, 6'h32, 6'h34, 6'h38, 6'h1F, 6'h2F, 6'h37, 6'h3B};

  // Parity bit j covers the header bits whose syndrome has bit j set.
  localparam bit [23:0] ECC_MASK [6] = '{24'hF12CB7, 24'hF2555B, 24'h749A6D, 24'hB8E38E, 24'hDF03F0, 24'hEFFC00};

  function automatic bit [5:0] ecc_parity(bit [23:0] header);
    bit [5:0] parity;
    foreach (ECC_MASK[j]) parity[j] = ^(header & ECC_MASK[j]);
    return parity;
  endfunction

  function automatic bit [31:0] header_word(bit [7:0] di, bit [15:0] data_field);
    bit [23:0] header = {data_field, di};
    return {2'b00, ecc_parity(header), header};
  endfunction

  // Returns 0 for a clean header, 1 for a corrected one and 2 for an
  // uncorrectable one. ECC[7:6] take no part.
  function automatic int ecc_check(bit [31:0] word, output bit [23:0] corrected);
    int index;
    bit [5:0] syndrome = ecc_parity(word[23:0]) ^ word[29:24];
    corrected = word[23:0];
    if (syndrome == 0)
      return 0;
    if ($countones(syndrome) == 1)
      return 1;
    // A while loop, so that the simulator keeps one copy of it
    index = 0;
    while (index < 24) begin
      if (syndrome == ECC_SYNDROME[index]) begin
        corrected[index] = ~corrected[index];
        return 1;
      end
      index++;
    end
    return 2;
  endfunction

  // PAYLOAD CRC
  function automatic bit [15:0] crc16(const ref byte_queue_t data);
    bit [15:0] crc = 16'hFFFF;
    foreach (data[i]) begin
      crc ^= {8'h00, data[i]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
    end
    return crc;
  endfunction

  // PIXEL FORMATS
  function automatic bit is_raw(bit [5:0] dt);
    return dt >= DT_RAW8 && dt <= DT_RAW16;
  endfunction

  function automatic bit is_yuv(bit [5:0] dt);
    return dt == DT_YUV8 || dt == DT_YUV10;
  endfunction

  function automatic int sample_depth(bit [5:0] dt);
    case (dt)
      DT_RAW8, DT_YUV8: return 8;
      DT_RAW10, DT_YUV10: return 10;
      DT_RAW12: return 12;
      DT_RAW14: return 14;
      DT_RAW16: return 16;
      default: return 0;
    endcase
  endfunction

  // bytes in a group of four samples
  function automatic int group_bytes(bit [5:0] dt);
    return sample_depth(dt) / 2;
  endfunction

  function automatic bit [5:0] raw_dt_of_depth(int depth);
    case (depth)
      8: return DT_RAW8;
      10: return DT_RAW10;
      12: return DT_RAW12;
      14: return DT_RAW14;
      default: return DT_RAW16;
    endcase
  endfunction

  // output data type of a packet under a link's format fields
  function automatic bit [5:0] output_dt(bit [5:0] dt, link_cfg_t cfg);
    if (is_raw(dt) && cfg.raw_depth >= 1 && cfg.raw_depth <= 5)
      return DT_RAW8 + 6'(cfg.raw_depth - 1);
    if (is_yuv(dt) && cfg.yuv_depth == 1)
      return DT_YUV8;
    if (is_yuv(dt) && cfg.yuv_depth == 2)
      return DT_YUV10;
    return dt;
  endfunction

  function automatic bit needs_conversion(bit [5:0] dt, link_cfg_t cfg);
    return (is_raw(dt) || is_yuv(dt)) && output_dt(dt, cfg) != dt;
  endfunction

  // output payload bytes of an input long packet, or -1 when the word
  // count is not whole groups
  function automatic int output_bytes(bit [5:0] dt, int wc, link_cfg_t cfg);
    if (!needs_conversion(dt, cfg))
      return wc;
    if (wc % group_bytes(dt) != 0)
      return -1;
    return wc / group_bytes(dt) * group_bytes(output_dt(dt, cfg));
  endfunction

  // four samples from one group, most significant bits in the byte
  // lanes and the low bits packed as in the CSI-2 RAW layouts
  function automatic void unpack_group(bit [5:0] dt, const ref byte_queue_t data, input int base,
                                       output bit [15:0] sample[4]);
    byte unsigned b[8];
    for (int i = 0; i < group_bytes(dt); i++)
      b[i] = data[base + i];
    case (sample_depth(dt))
      8:
        for (int i = 0; i < 4; i++)
          sample[i] = {8'h00, b[i]};
      10:
        for (int i = 0; i < 4; i++)
          sample[i] = {6'h00, b[i], 2'(b[4] >> (2 * i))};
      12: begin
        sample[0] = {4'h0, b[0], b[2][3:0]};
        sample[1] = {4'h0, b[1], b[2][7:4]};
        sample[2] = {4'h0, b[3], b[5][3:0]};
        sample[3] = {4'h0, b[4], b[5][7:4]};
      end
      14: begin
        sample[0] = {2'b00, b[0], b[4][5:0]};
        sample[1] = {2'b00, b[1], b[5][3:0], b[4][7:6]};
        sample[2] = {2'b00, b[2], b[6][1:0], b[5][7:4]};
        sample[3] = {2'b00, b[3], b[6][7:2]};
      end
      default:
        for (int i = 0; i < 4; i++)
          sample[i] = {b[2 * i + 1], b[2 * i]};
    endcase
  endfunction

  function automatic void pack_group(int depth, bit [15:0] sample[4], ref byte_queue_t data);
    bit [15:0] s[4] = sample;
    case (depth)
      8:
        for (int i = 0; i < 4; i++)
          data.push_back(s[i][7:0]);
      10: begin
        for (int i = 0; i < 4; i++)
          data.push_back(s[i][9:2]);
        data.push_back({s[3][1:0], s[2][1:0], s[1][1:0], s[0][1:0]});
      end
      12: begin
        data.push_back(s[0][11:4]);
        data.push_back(s[1][11:4]);
        data.push_back({s[1][3:0], s[0][3:0]});
        data.push_back(s[2][11:4]);
        data.push_back(s[3][11:4]);
        data.push_back({s[3][3:0], s[2][3:0]});
      end
      14: begin
        for (int i = 0; i < 4; i++)
          data.push_back(s[i][13:6]);
        data.push_back({s[1][1:0], s[0][5:0]});
        data.push_back({s[2][3:0], s[1][5:2]});
        data.push_back({s[3][5:0], s[2][5:4]});
      end
      default:
        for (int i = 0; i < 4; i++) begin
          data.push_back(s[i][7:0]);
          data.push_back(s[i][15:8]);
        end
    endcase
  endfunction

  function automatic bit [15:0] change_depth(bit [15:0] sample, int depth_in, int depth_out);
    if (depth_out >= depth_in)
      return sample << (depth_out - depth_in);
    return sample >> (depth_in - depth_out);
  endfunction

  function automatic void convert_payload(bit [5:0] dt_in, bit [5:0] dt_out, const ref byte_queue_t data_in,
                                          ref byte_queue_t data_out);
    int depth_in = sample_depth(dt_in);
    int depth_out = sample_depth(dt_out);
    bit [15:0] sample[4];
    data_out.delete();
    for (int base = 0; base + group_bytes(dt_in) <= data_in.size(); base += group_bytes(dt_in)) begin
      unpack_group(dt_in, data_in, base, sample);
      for (int i = 0; i < 4; i++)
        sample[i] = change_depth(sample[i], depth_in, depth_out);
      pack_group(depth_out, sample, data_out);
    end
  endfunction

  // PACKETS
  class csitx_packet;
    byte unsigned bytes[$];      // header, payload and footer as sent on the PPI
    int link;                    // source link
    realtime end_time;           // last input word on the link pins
    bit optional;                // may be lost without a count
    bit droppable;               // may be dropped by a full pool, and is then counted
    int serial;
    int sync_group = -1;         // line sent in step with the other link of the port

    function bit [5:0] data_type();
      return bytes[0][5:0];
    endfunction

    function bit is_long();
      return bytes[0][5:0] >= 6'h10;
    endfunction

    function int word_count();
      return {bytes[2], bytes[1]};
    endfunction

    function string describe();
      string text;
      text = $sformatf("link %0d DI %02h data %04h len %0d", link, bytes[0], {bytes[2], bytes[1]}, bytes.size());
      return text;
    endfunction
  endclass

  function automatic csitx_packet make_short_packet(bit [1:0] vc, bit [5:0] dt, bit [15:0] data_field);
    csitx_packet packet = new();
    bit [31:0] word = header_word({vc, dt}, data_field);
    for (int i = 0; i < 4; i++)
      packet.bytes.push_back(word[8 * i +: 8]);
    return packet;
  endfunction

  function automatic csitx_packet make_long_packet(bit [1:0] vc, bit [5:0] dt, const ref byte_queue_t payload,
                                                   input bit invert_crc);
    csitx_packet packet = make_short_packet(vc, dt, 16'(payload.size()));
    bit [15:0] crc = crc16(payload);
    if (invert_crc)
      crc = ~crc;
    foreach (payload[i])
      packet.bytes.push_back(payload[i]);
    packet.bytes.push_back(crc[7:0]);
    packet.bytes.push_back(crc[15:8]);
    return packet;
  endfunction

  // LINK MODEL
  // Follows one link (or the lower link of a bonded pair) word by word, as
  // the words leave the source, and gives the packets that its port must
  // send and the error counter events.
  class csitx_link_model;
    int link;
    bit bonded;
    link_cfg_t cfg;              // register value as written
    link_cfg_t frame_cfg;        // value applied at the last FS
    bit enabled;
    bit wait_fs = 1;
    int line_number;
    int unsigned count[6];
    csitx_packet output_queue[$];

    bit in_long;
    bit skip_data;
    bit [7:0] di;
    bit [15:0] wc;
    byte unsigned collected[$];

    function new(int link_index);
      link = link_index;
    endfunction

    function void add_count(int index);
      if (count[index] < 16'hFFFF)
        count[index]++;
    endfunction

    function void clear_counts();
      foreach (count[i])
        count[i] = 0;
    endfunction

    // partial packet lost and the link waits for an FS
    function void restart();
      in_long = 0;
      skip_data = 0;
      collected.delete();
      wait_fs = 1;
    endfunction

    // misalignment of a bonded pair
    function void cut_packet();
      if (in_long)
        add_count(COUNT_MALFORMED);
      in_long = 0;
      collected.delete();
    endfunction

    function void set_enable(bit value);
      if (!value)
        restart();
      else if (!enabled)
        wait_fs = 1;
      enabled = value;
    endfunction

    function void emit(csitx_packet packet);
      packet.link = link;
      output_queue.push_back(packet);
    endfunction

    function bit [1:0] map_vc(bit [1:0] vc);
      return frame_cfg.vc_map[2 * vc +: 2];
    endfunction

    function void take_short(bit [5:0] dt, bit [1:0] vc, bit [15:0] data_field);
      if (dt == DT_FS) begin
        wait_fs = 0;
        frame_cfg = cfg;
        line_number = 0;
      end
      if (wait_fs)
        return;
      if (dt == DT_LS || dt == DT_LE)
        return;
      emit(make_short_packet(map_vc(vc), dt, data_field));
    endfunction

    function void take_long();
      byte unsigned payload[$];
      byte unsigned converted[$];
      bit [15:0] crc_in;
      bit crc_error;
      bit [5:0] dt = di[5:0];
      bit [5:0] dt_out;
      int limit = bonded ? LINE_LIMIT_BONDED : LINE_LIMIT;
      for (int i = 0; i < wc; i++)
        payload.push_back(collected[i]);
      crc_in = {collected[wc + 1], collected[wc]};
      crc_error = crc16(payload) != crc_in;
      if (crc_error)
        add_count(COUNT_CRC);
      if (wait_fs)
        return;
      dt_out = output_dt(dt, frame_cfg);
      if (output_bytes(dt, wc, frame_cfg) < 0) begin
        add_count(COUNT_MALFORMED);
        return;
      end
      if (needs_conversion(dt, frame_cfg))
        convert_payload(dt, dt_out, payload, converted);
      else
        converted = payload;
      if (converted.size() > limit) begin
        add_count(COUNT_DROPPED);
        return;
      end
      if (frame_cfg.lsle && dt >= 6'h18 && dt <= 6'h2F) begin
        line_number++;
        emit(make_short_packet(map_vc(di[7:6]), DT_LS, 16'(line_number)));
      end
      emit(make_long_packet(map_vc(di[7:6]), dt_out, converted, crc_error));
      if (frame_cfg.lsle && dt >= 6'h18 && dt <= 6'h2F)
        emit(make_short_packet(map_vc(di[7:6]), DT_LE, 16'(line_number)));
    endfunction

    function void take_word(bit [1:0] word_type, bit [31:0] word);
      bit [23:0] header;
      int verdict;
      if (!enabled)
        return;
      case (word_type)
        WORD_HEADER: begin
          if (in_long)
            add_count(COUNT_MALFORMED);
          in_long = 0;
          collected.delete();
          verdict = ecc_check(word, header);
          if (verdict == 2) begin
            add_count(COUNT_BAD_HEADER);
            skip_data = 1;
            return;
          end
          if (verdict == 1)
            add_count(COUNT_CORRECTED);
          skip_data = 0;
          di = header[7:0];
          wc = header[23:8];
          if (di[5:0] < 6'h10)
            take_short(di[5:0], di[7:6], wc);
          else
            in_long = 1;
        end
        WORD_DATA: begin
          if (!in_long)
            return;
          for (int i = 0; i < 4; i++)
            if (collected.size() < wc + 2)
              collected.push_back(word[8 * i +: 8]);
          if (collected.size() == wc + 2) begin
            in_long = 0;
            take_long();
            collected.delete();
          end
        end
        default: ;
      endcase
    endfunction
  endclass

  // SELF-TEST
  function automatic int model_selftest();
    int failures = 0;
    byte unsigned example_a[$] = '{8'hFF, 8'h00, 8'h00, 8'h02, 8'hB9, 8'hDC, 8'hF3, 8'h72, 8'hBB, 8'hD4, 8'hB8, 8'h5A,
                                   8'hC8, 8'h75, 8'hC2, 8'h7C, 8'h81, 8'hF8, 8'h05, 8'hDF, 8'hFF, 8'h00, 8'h00, 8'h01};
    byte unsigned example_b[$] = '{8'hFF, 8'h00, 8'h00, 8'h00, 8'h1E, 8'hF0, 8'h1E, 8'hC7, 8'h4F, 8'h82, 8'h78, 8'hC5,
                                   8'h82, 8'hE0, 8'h8C, 8'h70, 8'hD2, 8'h3C, 8'h78, 8'hE9, 8'hFF, 8'h00, 8'h00, 8'h01};
    byte unsigned payload[$];
    byte unsigned converted[$];
    byte unsigned expected[$];
    bit [23:0] corrected;
    bit [31:0] word;
    csitx_packet packet;
    csitx_link_model model;
    link_cfg_t cfg;

    // CRC examples of the CSI-2 specification
    if (crc16(example_a) != 16'h00F0) begin
      $display("ERROR: model self-test, CRC of the first example is %04h, expected 00F0", crc16(example_a));
      failures++;
    end
    if (crc16(example_b) != 16'hE569) begin
      $display("ERROR: model self-test, CRC of the second example is %04h, expected E569", crc16(example_b));
      failures++;
    end

    // ECC of an FS header on VC 0, frame 1: only header bit 8 is set
    if (header_word(8'h00, 16'h0001) != 32'h1A00_0100) begin
      $display("ERROR: model self-test, FS header word %08h", header_word(8'h00, 16'h0001));
      failures++;
    end

    // every single-bit header error is corrected and every double one
    // detected; the failure test in the loop bounds keeps simulators from
    // unrolling 435 copies of the check
    word = header_word(8'h6C, 16'h0B40);
    for (int i = 0; i < 30 && failures < 10; i++) begin
      if (ecc_check(word ^ (32'd1 << i), corrected) != 1 || corrected != word[23:0]) begin
        $display("ERROR: model self-test, header bit %0d not corrected", i);
        failures++;
      end
      for (int j = i + 1; j < 30 && failures < 10; j++)
        if (ecc_check(word ^ (32'd1 << i) ^ (32'd1 << j), corrected) != 2) begin
          $display("ERROR: model self-test, header bits %0d and %0d not detected", i, j);
          failures++;
        end
    end
    if (ecc_check(word ^ 32'hC000_0000, corrected) != 0) begin
      $display("ERROR: model self-test, ECC[7:6] are not ignored");
      failures++;
    end

    // RAW10 to RAW12: samples 3FF, 001, 2AA, 155 become FFC, 004, AA8, 554
    payload = '{8'hFF, 8'h00, 8'hAA, 8'h55, 8'b01_10_01_11};
    expected = '{8'hFF, 8'h00, 8'h4C, 8'hAA, 8'h55, 8'h48};
    convert_payload(DT_RAW10, DT_RAW12, payload, converted);
    if (converted != expected) begin
      $display("ERROR: model self-test, RAW10 to RAW12 conversion");
      failures++;
    end

    // RAW14 FFF samples 3FFF, 0001, 2000, 1555 to RAW8 keeps the top byte
    payload = '{8'hFF, 8'h00, 8'h80, 8'h55, 8'b01_111111, 8'b0000_0000, 8'b010101_10};
    expected = '{8'hFF, 8'h00, 8'h80, 8'h55};
    convert_payload(DT_RAW14, DT_RAW8, payload, converted);
    if (converted != expected) begin
      $display("ERROR: model self-test, RAW14 to RAW8 conversion");
      failures++;
    end

    // RAW8 to RAW16 shifts left by 8, low byte first
    payload = '{8'h12, 8'h34, 8'h56, 8'h78};
    expected = '{8'h00, 8'h12, 8'h00, 8'h34, 8'h00, 8'h56, 8'h00, 8'h78};
    convert_payload(DT_RAW8, DT_RAW16, payload, converted);
    if (converted != expected) begin
      $display("ERROR: model self-test, RAW8 to RAW16 conversion");
      failures++;
    end

    // YUV422 8-bit to 10-bit: U Y V Y in the RAW10 layout, low bits 0
    payload = '{8'h80, 8'h10, 8'h7F, 8'hEB};
    expected = '{8'h80, 8'h10, 8'h7F, 8'hEB, 8'h00};
    convert_payload(DT_YUV8, DT_YUV10, payload, converted);
    if (converted != expected) begin
      $display("ERROR: model self-test, YUV422 8-bit to 10-bit conversion");
      failures++;
    end

    // round trip of every RAW depth through RAW16 and back
    for (int depth_in = 8; depth_in <= 16; depth_in += 2) begin
      byte_queue_t wide;
      payload.delete();
      for (int i = 0; i < 4 * depth_in / 2; i++)
        payload.push_back(8'($urandom));
      convert_payload(raw_dt_of_depth(depth_in), DT_RAW16, payload, wide);
      convert_payload(DT_RAW16, raw_dt_of_depth(depth_in), wide, converted);
      if (converted != payload) begin
        $display("ERROR: model self-test, RAW%0d round trip through RAW16", depth_in);
        failures++;
      end
    end

    // a hand-built RAW10 line through the link model with conversion to
    // RAW12, VC 1 mapped to VC 2 and LS/LE on
    model = new(0);
    cfg = link_cfg_from_reg(32'h0008_0033);
    model.cfg = cfg;
    model.set_enable(1);
    model.take_word(WORD_HEADER, header_word(8'h48, 16'h1234));
    model.take_word(WORD_HEADER, header_word(8'h40, 16'h0007));
    payload = '{8'hFF, 8'h00, 8'hAA, 8'h55, 8'b01_10_01_11};
    model.take_word(WORD_HEADER, header_word(8'h6B, 16'(payload.size())));
    begin
      bit [15:0] crc = crc16(payload);
      model.take_word(WORD_DATA, {payload[3], payload[2], payload[1], payload[0]});
      model.take_word(WORD_ALIGN, 32'h0);
      model.take_word(WORD_DATA, {8'hEE, crc[15:8], crc[7:0], payload[4]});
      model.take_word(WORD_DATA, 32'h1234_5678);
    end
    if (model.output_queue.size() != 4) begin
      $display("ERROR: model self-test, link model gave %0d packets, expected 4", model.output_queue.size());
      failures++;
    end else begin
      // FS on VC 1 goes out on VC 2 with its frame number
      expected = '{8'h80, 8'h07, 8'h00, 8'(ecc_parity(24'h000780))};
      if (model.output_queue[0].bytes != expected) begin
        $display("ERROR: model self-test, FS packet");
        failures++;
      end
      expected = '{8'h82, 8'h01, 8'h00, 8'(ecc_parity(24'h000182))};
      if (model.output_queue[1].bytes != expected) begin
        $display("ERROR: model self-test, LS packet");
        failures++;
      end
      expected = '{8'hAC, 8'h06, 8'h00, 8'(ecc_parity(24'h0006AC)), 8'hFF, 8'h00, 8'h4C, 8'hAA, 8'h55, 8'h48};
      payload = '{8'hFF, 8'h00, 8'h4C, 8'hAA, 8'h55, 8'h48};
      begin
        bit [15:0] crc = crc16(payload);
        expected.push_back(crc[7:0]);
        expected.push_back(crc[15:8]);
      end
      if (model.output_queue[2].bytes != expected) begin
        $display("ERROR: model self-test, RAW12 line packet");
        failures++;
      end
    end

    // a line whose word count is not whole groups is malformed, and a
    // header before the end of the open packet cuts it short
    model.output_queue.delete();
    model.take_word(WORD_HEADER, header_word(8'h6B, 16'd6));
    model.take_word(WORD_DATA, 32'h0);
    model.take_word(WORD_DATA, 32'h0);
    model.take_word(WORD_HEADER, header_word(8'h6B, 16'd10));
    model.take_word(WORD_HEADER, header_word(8'h41, 16'd7));
    if (model.count[COUNT_MALFORMED] != 2 || model.output_queue.size() != 1) begin
      $display("ERROR: model self-test, malformed count %0d, %0d packets", model.count[COUNT_MALFORMED],
               model.output_queue.size());
      failures++;
    end
    return failures;
  endfunction

endpackage
