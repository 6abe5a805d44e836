// Frame gating, VC mapping and pixel depth conversion on the packet stream of one link.
module pixel_gearbox (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        enable,
  input  logic [7:0]  vc_map,
  input  logic        lsle_enable,
  input  logic [2:0]  raw_depth,
  input  logic [1:0]  yuv_depth,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [3:0]  in_count,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_abort,
  input  logic        in_crc_bad,
  input  logic        in_head,
  input  logic [38:0] in_head_data,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [3:0]  out_count,
  output logic [63:0] out_data,
  output logic        out_last,
  output logic        out_abort,
  output logic        out_crc_bad,
  output logic        out_head,
  output logic [24:0] out_head_data,
  output logic        error_malformed
);

  import csitx_pkg::*;

  // Depth codes follow the raw_depth field. Pass packets use the 16-bit
  // code on both sides, which makes unpack and pack an identity.
  localparam logic [2:0] DEPTH_8 = 3'd1;
  localparam logic [2:0] DEPTH_10 = 3'd2;
  localparam logic [2:0] DEPTH_12 = 3'd3;
  localparam logic [2:0] DEPTH_14 = 3'd4;
  localparam logic [2:0] DEPTH_16 = 3'd5;

  function automatic logic [3:0] group_size(input logic [2:0] depth);
    return {1'b0, depth} + 4'd3;
  endfunction

  // Flags of a data type: RAW8 to RAW16, YUV422 8 and 10, LS or LE, FS.
  function automatic logic [8:0] type_flags(input logic [5:0] data_type);
    logic [8:0] flags;
    for (int i = 0; i < 5; i++) begin
      flags[i] = data_type == DT_RAW8 + 6'(i);
    end
    flags[5] = data_type == DT_YUV422_8;
    flags[6] = data_type == DT_YUV422_10;
    flags[7] = data_type == DT_LS || data_type == DT_LE;
    flags[8] = data_type == DT_FS;
    return flags;
  endfunction

  // CLOCK GATE
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // A disabled link is cleared at the same edge at which its clock stops,
  // so the unit is empty whenever the gate is closed.
  logic flush;

  assign flush = clear || !enable;

  // The whole pipeline moves together when the output register is free.
  // out_ready enables every pipeline register, so the line buffer must
  // drive it from a register or a few gates. in_ready stays registered.
  logic advance;

  assign advance = !out_valid || out_ready;

  // INPUT QUEUE
  // Three entries let in_ready come from a register at one token a cycle.
  logic [2:0]  entry_valid;
  logic [3:0]  entry_count [3];
  logic [63:0] entry_data [3];
  logic [2:0]  entry_last;
  logic [2:0]  entry_abort;
  logic [2:0]  entry_crc_bad;
  logic [2:0]  entry_head;
  logic [38:0] entry_head_data [3];
  logic        take;
  logic        accept;
  logic [2:0]  kept_valid;
  logic [2:0]  entry_load;
  logic [1:0]  entry_move;

  assign in_ready = !entry_valid[2];
  assign accept = in_valid && !entry_valid[2] && !flush;
  assign kept_valid = take ? {1'b0, entry_valid[2:1]} : entry_valid;
  assign entry_load[0] = accept && !kept_valid[0];
  assign entry_load[1] = accept && kept_valid[0] && !kept_valid[1];
  assign entry_load[2] = accept && kept_valid[1];

  // take is the latest signal here, so it joins each enable at the last
  // gate.
  assign entry_move[0] = take || (accept && !entry_valid[0]);
  assign entry_move[1] = take || (accept && entry_valid[0] && !entry_valid[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (flush) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= kept_valid | entry_load;
    end
  end

  // Valid entries are packed from entry 0, so an entry that moves up is
  // chosen by the valid bit behind it, and take only enables the load.
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (entry_move[i]) begin
        entry_count[i] <= entry_valid[i+1] ? entry_count[i+1] : in_count;
        entry_data[i] <= entry_valid[i+1] ? entry_data[i+1] : in_data;
        entry_last[i] <= entry_valid[i+1] ? entry_last[i+1] : in_last;
        entry_abort[i] <= entry_valid[i+1] ? entry_abort[i+1] : in_abort;
        entry_crc_bad[i] <= entry_valid[i+1] ? entry_crc_bad[i+1] : in_crc_bad;
        entry_head[i] <= entry_valid[i+1] ? entry_head[i+1] : in_head;
        entry_head_data[i] <= entry_valid[i+1] ? entry_head_data[i+1] : in_head_data;
      end
    end
    if (entry_load[2]) begin
      entry_count[2] <= in_count;
      entry_data[2] <= in_data;
      entry_last[2] <= in_last;
      entry_abort[2] <= in_abort;
      entry_crc_bad[2] <= in_crc_bad;
      entry_head[2] <= in_head;
      entry_head_data[2] <= in_head_data;
    end
  end

  // FRAME AND PACKET STATE
  logic       frame_wait;
  logic [7:0] frame_vc_map;
  logic [2:0] frame_raw_depth;
  logic [1:0] frame_yuv_depth;
  logic [6:0] frame_convert;    // RAW8 to RAW16, then YUV422 8 and 10
  logic       packet_open;
  logic       packet_drop;
  logic       packet_ending;    // the last cut filled a token, and the end goes next
  logic [2:0] packet_in_depth;
  logic [2:0] packet_out_depth;
  logic [3:0] packet_group;
  logic [3:0] packet_out_group;
  logic [2:0] offset;
  logic [2:0] fill_ahead;       // output fill once the packed item is merged

  // Which input formats the frame converts, worked out once at its FS.
  logic       raw_target;
  logic       yuv_target;
  logic [6:0] convert_next;

  assign raw_target = raw_depth >= DEPTH_8 && raw_depth <= DEPTH_16;
  assign yuv_target = yuv_depth == 2'd1 || yuv_depth == 2'd2;

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      convert_next[i] = raw_target && raw_depth != 3'(i + 1);
    end
    for (int i = 0; i < 2; i++) begin
      convert_next[5+i] = yuv_target && yuv_depth != 2'(i + 1);
    end
  end

  // HEAD DECODE
  // The header type of the entry that moves to the queue head is decoded
  // as it moves, so that the header's decisions are a few gates from
  // registers.
  logic [8:0]  head_flags;
  logic [5:0]  head_type;
  logic [1:0]  head_vc;
  logic [15:0] head_word_count;
  logic [6:0]  head_format;
  logic        head_raw;
  logic        head_frame_start;
  logic        head_long;
  logic        head_pass;
  logic        head_convert;
  logic [2:0]  head_in_depth;
  logic [2:0]  head_out_depth;
  logic [7:0]  head_map;
  logic [7:0]  head_di;

  always_ff @(posedge gated_clk) begin
    if (entry_move[0]) begin
      head_flags <= type_flags(entry_valid[1] ? entry_head_data[1][5:0] : in_head_data[5:0]);
    end
  end

  assign head_type = entry_head_data[0][5:0];
  assign head_vc = entry_head_data[0][7:6];
  assign head_word_count = entry_head_data[0][23:8];
  assign head_format = head_flags[6:0];
  assign head_raw = head_format[4:0] != 5'd0;
  assign head_frame_start = head_flags[8];
  assign head_long = head_type[5:4] != 2'b00;
  assign head_pass = !head_flags[7] && (!frame_wait || head_frame_start);
  assign head_convert = (head_format & frame_convert) != 7'd0;
  assign head_in_depth = head_raw ? head_type[2:0] - 3'd1 : {2'b00, head_type[0]} + 3'd1;
  assign head_out_depth = head_raw ? frame_raw_depth : {1'b0, frame_yuv_depth};

  // An FS is mapped with the configuration that it brings in.
  assign head_map = head_frame_start ? vc_map : frame_vc_map;
  assign head_di = {head_map[2*head_vc +: 2], head_convert ? 6'(head_type - {3'b000, head_in_depth} + {3'b000, head_out_depth}) : head_type};

  // HEAD WORD COUNT
  // The depacketizer brings each header's group count in [37:24] and its
  // whole-group flag in [38], so the output word count is only a scaling
  // by the output group size, done in the cycle in which the header is
  // taken.
  logic [13:0] head_groups;
  logic        whole_groups;
  logic [3:0]  scale_by;        // one-hot: 5, 6, 7, 8 bytes, else 4
  logic [16:0] count_work;      // output word count

  assign head_groups = entry_head_data[0][37:24];
  assign whole_groups = entry_head_data[0][38];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      scale_by[i] = head_out_depth == DEPTH_10 + 3'(i);
    end
  end

  // Scaling adds two shifted or inverted copies of the count. The upper
  // half is a carry select, because a 17-bit ripple misses the cycle.
  logic [16:0] scale_base;
  logic [16:0] scale_addend;
  logic [9:0]  scaled_low;
  logic [7:0]  scaled_high;
  logic [7:0]  scaled_high_carry;

  assign scale_base = scale_by[2] || scale_by[3] ? {head_groups, 3'b000} : {1'b0, head_groups, 2'b00};
  assign scale_addend = ({17{scale_by[0]}} & {3'b000, head_groups}) | ({17{scale_by[1]}} & {2'b00, head_groups, 1'b0}) | ({17{scale_by[2]}} & ~{3'b000, head_groups});
  assign scaled_low = {1'b0, scale_base[8:0]} + {1'b0, scale_addend[8:0]} + {9'd0, scale_by[2]};
  assign scaled_high = scale_base[16:9] + scale_addend[16:9];
  assign scaled_high_carry = scale_base[16:9] + scale_addend[16:9] + 8'd1;
  assign count_work = {scaled_low[9] ? scaled_high_carry : scaled_high, scaled_low[8:0]};

  // A carry out of the scaling means more than 65535 bytes, which the
  // header can't hold.
  logic head_malformed;

  assign head_malformed = head_convert && !(whole_groups && !count_work[16]);

  // GROUP EXTRACTION
  // One group, or two of a converted packet, is cut from the first two
  // queue entries at the byte offset. Every token with bytes but the last
  // of a packet holds 8 bytes, so a group that runs past a full first
  // entry continues at byte 0 of the second, and a token with fewer bytes
  // holds the packet's last bytes. The offset carried into the second
  // entry is kept within its bytes, so that a short token in mid-packet
  // garbles that packet but can't hang the queue.
  logic [127:0] window;
  logic [119:0] extracted;      // 15 bytes from the offset
  logic [63:0]  second_group;
  logic [3:0]   avail_first;
  logic [4:0]   avail_both;
  logic [2:0]   advanced_offset;
  logic [2:0]   spill_offset;
  logic         first_full;
  logic         final_bytes;    // no bytes of the packet follow entry 0
  logic         bytes_live;
  logic         end_live;
  logic         next_data;
  logic         group_ready;
  logic         first_done;
  logic         first_empty;

  assign window = {entry_data[1], entry_data[0]};
  assign extracted = 120'(window >> {offset, 3'b000});
  assign second_group = 64'(extracted >> {packet_group[2:0], 3'b000});
  assign avail_first = entry_count[0] - {1'b0, offset};
  assign first_empty = entry_count[0] == {1'b0, offset};
  assign first_full = entry_count[0][3];
  assign final_bytes = entry_last[0] || !first_full;
  assign bytes_live = packet_open && !packet_drop && !entry_abort[0];
  assign end_live = entry_last[0] && packet_open && !packet_drop;
  assign next_data = entry_valid[1] && first_full && !entry_last[0] && !entry_head[0] && !entry_abort[1] && entry_count[1] != 4'd0;
  assign avail_both = {1'b0, avail_first} + (next_data ? {1'b0, entry_count[1]} : 5'd0);
  assign group_ready = avail_first >= packet_group || next_data;

  // Two groups are cut when both lie within the two entries, so that at
  // most one entry is taken a cycle, and when their output bytes fit in
  // one token beside the bytes left over, so that the output side writes
  // at most one token a cycle. This keeps up with 8 input bytes a cycle
  // in every conversion whose output is not wider than its input.
  logic       pair_in_fits;
  logic       pair_out_fits;
  logic       pair_cut;
  logic [3:0] cut_bytes;

  assign pair_in_fits = {2'b00, offset} + {packet_group, 1'b0} <= 5'd15;
  assign pair_out_fits = {2'b00, fill_ahead} + {packet_out_group, 1'b0} <= 5'd15;
  assign pair_cut = pair_in_fits && pair_out_fits && avail_both >= {packet_group, 1'b0};
  assign cut_bytes = pair_cut ? {packet_group[2:0], 1'b0} : packet_group;

  // The cut that empties the packet's last bytes also flushes the output
  // when the bytes left over and the new ones fit in one token. A last
  // token that doesn't fit keeps its entry for one more cycle, in which
  // its end and header leave behind a full token.
  logic last_fits;

  assign last_fits = pair_cut ? {2'b00, fill_ahead} + {packet_out_group, 1'b0} <= 5'd8 : {1'b0, fill_ahead} + packet_out_group <= 4'd8;

  // Both widths are compared ahead of the pair decision, which arrives
  // last.
  assign first_done = pair_cut ? avail_first <= {packet_group, 1'b0} : avail_first <= packet_group;
  assign advanced_offset = offset + cut_bytes[2:0];
  assign spill_offset = {1'b0, advanced_offset - entry_count[0][2:0]} < entry_count[1] ? advanced_offset - entry_count[0][2:0] : entry_count[1][2:0];

  // ITEM
  // An entry's bytes are cut with the open packet's settings. In the cycle
  // in which the entry is taken its end closes that packet and its header
  // opens the next, so a header or an end costs no cycle of its own.
  logic       emit;
  logic       cut;
  logic [3:0] item_count;
  logic       item_full;
  logic       item_pair;
  logic       item_flush;       // the bytes left over leave with this item
  logic       item_end;
  logic       item_head;
  logic       ending_next;
  logic [3:0] item_bytes;
  logic [2:0] offset_next;
  logic       head_taken;
  logic       end_taken;
  logic       malformed;

  always_comb begin
    take = 1'b0;
    cut = 1'b0;
    item_count = packet_group;
    item_full = 1'b0;
    item_pair = 1'b0;
    item_flush = 1'b0;
    ending_next = 1'b0;
    offset_next = 3'd0;
    if (entry_valid[0]) begin
      if (packet_ending || !bytes_live || first_empty) begin
        take = 1'b1;
        item_count = 4'd0;
      end else if (group_ready) begin
        cut = 1'b1;
        item_full = 1'b1;
        item_pair = pair_cut;
        item_flush = first_done && final_bytes && last_fits;
        take = first_done && !(entry_last[0] && !last_fits);
        ending_next = first_done && entry_last[0] && !last_fits;
        offset_next = first_done ? spill_offset : advanced_offset;
      end else if (!entry_last[0] && entry_valid[1] && entry_last[1] && entry_abort[1]) begin
        // The part of a group that waits at a cut is discarded with the
        // packet, so that it takes no block of its own.
        take = 1'b1;
        item_count = 4'd0;
      end else if (final_bytes || entry_valid[1]) begin
        // Short of a group at the packet's last bytes: what is left goes
        // out as it is.
        cut = 1'b1;
        take = 1'b1;
        item_count = avail_first;
        item_flush = 1'b1;
      end else begin
        offset_next = offset;
      end
    end
    if (!advance) begin
      take = 1'b0;
      cut = 1'b0;
    end
  end

  assign head_taken = take && entry_head[0];
  assign end_taken = take && entry_last[0];
  assign item_end = end_taken && end_live;
  assign item_head = head_taken && head_pass && !head_malformed;
  assign malformed = head_taken && head_pass && head_malformed;
  assign emit = cut || item_end || item_head;

  always_comb begin
    if (!item_full) begin
      item_bytes = item_count;
    end else if (item_pair) begin
      item_bytes = {packet_out_group[2:0], 1'b0};
    end else begin
      item_bytes = packet_out_group;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_wait <= 1'b1;
      packet_open <= 1'b0;
      packet_drop <= 1'b0;
      packet_ending <= 1'b0;
      offset <= 3'd0;
      fill_ahead <= 3'd0;
      error_malformed <= 1'b0;
    end else if (flush) begin
      frame_wait <= 1'b1;
      packet_open <= 1'b0;
      packet_drop <= 1'b0;
      packet_ending <= 1'b0;
      offset <= 3'd0;
      fill_ahead <= 3'd0;
      error_malformed <= 1'b0;
    end else begin
      error_malformed <= malformed;
      if (advance) begin
        offset <= offset_next;
        packet_ending <= ending_next;
        if (emit) begin
          fill_ahead <= item_flush || end_taken || head_taken ? 3'd0 : fill_ahead + item_bytes[2:0];
        end
        if (head_taken) begin
          packet_open <= head_long;
          packet_drop <= !head_pass || head_malformed;
          if (head_frame_start) begin
            frame_wait <= 1'b0;
          end
        end else if (end_taken) begin
          packet_open <= 1'b0;
          packet_drop <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (head_taken) begin
      packet_in_depth <= head_convert ? head_in_depth : DEPTH_16;
      packet_out_depth <= head_convert ? head_out_depth : DEPTH_16;
      packet_group <= head_convert ? group_size(head_in_depth) : 4'd8;
      packet_out_group <= head_convert ? group_size(head_out_depth) : 4'd8;
      if (head_frame_start) begin
        frame_vc_map <= vc_map;
        frame_raw_depth <= raw_depth;
        frame_yuv_depth <= yuv_depth;
        frame_convert <= convert_next;
      end
    end
  end

  // CONVERSION
  // Each group goes from the queue through unpack and pack, and the two
  // results are joined in one register. Pass packets use the 16-bit layout
  // on both sides, which leaves their bytes unchanged. The output header
  // is put together beside them.
  logic [63:0]  samples;
  logic [63:0]  converted;
  logic [63:0]  second_samples;
  logic [63:0]  second_converted;
  logic [119:0] pair_converted;

  sample_unpack u_sample_unpack (
    .depth       (packet_in_depth),
    .group_bytes (extracted[63:0]),
    .samples     (samples)
  );

  sample_pack u_sample_pack (
    .depth       (packet_out_depth),
    .samples     (samples),
    .group_bytes (converted)
  );

  sample_unpack u_second_unpack (
    .depth       (packet_in_depth),
    .group_bytes (second_group),
    .samples     (second_samples)
  );

  sample_pack u_second_pack (
    .depth       (packet_out_depth),
    .samples     (second_samples),
    .group_bytes (second_converted)
  );

  assign pair_converted = {56'h0, converted} | 120'({56'h0, second_converted} << {packet_out_group[2:0], 3'b000});

  logic         packed_valid;
  logic [119:0] packed_data;
  logic [3:0]   packed_count;
  logic         packed_flush;
  logic         packed_end;
  logic         packed_abort;
  logic         packed_crc_bad;
  logic         packed_head;
  logic [24:0]  packed_head_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packed_valid <= 1'b0;
    end else if (flush) begin
      packed_valid <= 1'b0;
    end else if (advance) begin
      packed_valid <= emit;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      packed_data <= item_pair ? pair_converted : {56'h0, converted};
      packed_count <= item_bytes;
      packed_flush <= item_flush || end_taken || head_taken;
      packed_end <= item_end;
      packed_abort <= entry_abort[0];
      packed_crc_bad <= entry_crc_bad[0];
      packed_head <= item_head;
      packed_head_data <= {head_frame_start & lsle_enable, head_convert ? count_work[15:0] : head_word_count, head_di};
    end
  end

  // OUTPUT ACCUMULATOR
  // New bytes are placed behind the bytes left over. An item never brings
  // the total past 15 bytes (see the pair cut), so one token is written at
  // most, and up to 7 bytes stay for the next. An abort drops the bytes
  // left over.
  logic [55:0]  leftover_data;
  logic [2:0]   leftover_fill;
  logic [119:0] placed;
  logic [119:0] merged;
  logic [3:0]   total;
  logic         write;
  logic [3:0]   write_count;
  logic [2:0]   fill_next;
  logic         write_abort;

  assign total = {1'b0, leftover_fill} + packed_count;
  assign placed = 120'(packed_data << {leftover_fill, 3'b000});
  assign write_abort = packed_end && packed_abort;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      merged[8*i +: 8] = i < leftover_fill ? leftover_data[8*i +: 8] : placed[8*i +: 8];
    end
    merged[119:56] = placed[119:56];
  end

  always_comb begin
    write = 1'b0;
    write_count = 4'd0;
    fill_next = 3'd0;
    if (packed_valid) begin
      write = total >= 4'd8 || (packed_flush && total != 4'd0) || packed_end || packed_head;
      write_count = total >= 4'd8 ? 4'd8 : total;
      fill_next = packed_flush ? 3'd0 : total[2:0];
      if (write_abort) begin
        write_count = 4'd0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leftover_fill <= 3'd0;
    end else if (flush) begin
      leftover_fill <= 3'd0;
    end else if (advance && packed_valid) begin
      leftover_fill <= fill_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance && packed_valid) begin
      leftover_data <= total >= 4'd8 ? merged[119:64] : merged[55:0];
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (flush) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= write;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_count <= 4'd0;
      out_last <= 1'b0;
      out_abort <= 1'b0;
      out_crc_bad <= 1'b0;
      out_head <= 1'b0;
    end else if (advance && write) begin
      out_count <= write_count;
      out_last <= packed_end;
      out_abort <= write_abort;
      out_crc_bad <= packed_end && packed_crc_bad;
      out_head <= packed_head;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance && write) begin
      out_data <= merged[63:0];
      out_head_data <= packed_head_data;
    end
  end

endmodule
