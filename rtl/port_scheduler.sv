// Sends the completed lines of one port as CSI-2 packets on its D-PHY PPI, oldest first.
module port_scheduler
  import csitx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        chained,
  input  logic        descriptor_valid,
  input  logic [33:0] descriptor,
  input  logic        descriptor_link,
  output logic        descriptor_pop,
  output logic        scheduler_holding,
  output logic        read_enable,
  output logic [9:0]  read_address,
  input  logic [63:0] read_data,
  output logic [5:0]  next_block_of,
  input  logic [5:0]  next_block,
  output logic        free_enable,
  output logic [5:0]  free_block,
  output logic [63:0] ppi_data,
  output logic        ppi_request,
  input  logic        ppi_ready
);

  // Words issued and not yet on the PPI. Five cover the four cycles from issue
  // to the output register, so reads can go on every cycle.
  localparam int PREFETCH_DEPTH = 5;

  localparam logic [1:0] PHASE_LS = 2'd0;
  localparam logic [1:0] PHASE_MAIN = 2'd1;
  localparam logic [1:0] PHASE_LE = 2'd2;

  // CRC state rewound over zero bytes
  function automatic logic [15:0] crc_rewind(input logic [15:0] crc, input int zero_bytes);
    logic [15:0] state;
    state = crc;
    for (int bit_index = 0; bit_index < 8 * zero_bytes; bit_index++) begin
      if (state[15]) begin
        state = {state[14:0] ^ 15'h0408, 1'b1};
      end else begin
        state = {state[14:0], 1'b0};
      end
    end
    return state;
  endfunction

  // The CRC engine takes whole words. A payload of 8n+k bytes is preceded by
  // 8-k zero bytes, and the engine starts from the seed moved back over them.
  localparam logic [15:0] CRC_START [8] = '{
    crc_rewind(CRC_SEED, 0), crc_rewind(CRC_SEED, 7), crc_rewind(CRC_SEED, 6), crc_rewind(CRC_SEED, 5),
    crc_rewind(CRC_SEED, 4), crc_rewind(CRC_SEED, 3), crc_rewind(CRC_SEED, 2), crc_rewind(CRC_SEED, 1)
  };

  // Row n holds the inputs {word, state} that feed bit n of the CRC after one
  // word. Written out as a matrix so that each bit is a balanced XOR tree.
  function automatic logic [79:0] crc_row(input logic [3:0] output_bit);
    logic [79:0] row;
    logic [15:0] response;
    for (int input_bit = 0; input_bit < 80; input_bit++) begin
      if (input_bit < 64) begin
        response = crc_bytes(16'd0, 64'd1 << input_bit, 4'd8);
      end else begin
        response = crc_bytes(16'd1 << (input_bit - 64), 64'd0, 4'd8);
      end
      row[input_bit] = response[output_bit];
    end
    return row;
  endfunction

  localparam logic [79:0] CRC_MATRIX [16] = '{
    crc_row(4'd0), crc_row(4'd1), crc_row(4'd2), crc_row(4'd3), crc_row(4'd4), crc_row(4'd5), crc_row(4'd6), crc_row(4'd7),
    crc_row(4'd8), crc_row(4'd9), crc_row(4'd10), crc_row(4'd11), crc_row(4'd12), crc_row(4'd13), crc_row(4'd14), crc_row(4'd15)
  };

  // SEQUENCER STATE
  logic               held_q;
  logic [1:0]         phase_q;
  logic               link_q;
  logic [7:0]         identifier_q;
  logic [15:0]        field_q;
  logic               short_q;
  logic               crc_error_q;
  logic               lsle_q;
  logic               main_first_q;
  logic signed [13:0] remaining_q;     // payload bytes from the next word on
  logic [5:0]         block_q;
  logic [5:0]         next_block_q;    // successor of block_q, a cycle late
  logic [3:0]         word_q;
  logic [1:0]         lsle_active_q;
  logic [15:0]        line_number_q [2];
  logic [2:0]         outstanding_q;

  // DESCRIPTOR STAGE
  // The descriptor queues sit across the SRAM column, so the oldest descriptor
  // is registered here before it is taken, and the pop depends on no descriptor
  // bit. A staged descriptor still counts as queued for pool_empty.
  logic               staged_valid_q;
  logic [33:0]        staged_descriptor_q;
  logic               staged_link_q;

  // CURRENT DESCRIPTOR
  // A descriptor is taken and its first word issued in the same cycle.
  logic               credit;
  logic               take;
  logic               issue;
  logic               incoming_image;
  logic               incoming_lsle;
  logic               incoming_frame_start;
  logic               incoming_frame_lsle;
  logic               current_link;
  logic [7:0]         current_identifier;
  logic [15:0]        current_field;
  logic               current_short;
  logic               current_crc_error;
  logic               current_lsle;
  logic [1:0]         current_phase;
  logic               current_first;
  logic signed [13:0] current_remaining;
  logic [5:0]         current_block;
  logic [3:0]         current_word;

  assign credit = outstanding_q != 3'(PREFETCH_DEPTH);
  assign take = ~held_q & staged_valid_q & enable & credit;
  assign issue = (held_q & credit) | take;
  assign descriptor_pop = descriptor_valid & enable & (~staged_valid_q | take);

  // Stage register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid_q <= 1'b0;
    end else begin
      staged_valid_q <= descriptor_pop | (staged_valid_q & ~take);
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_pop) begin
      staged_descriptor_q <= descriptor;
      staged_link_q <= descriptor_link;
    end
  end

  // A frame start descriptor may be a line whose FS was dropped. It brings its
  // own LS/LE enable, and its line is number 1.
  assign incoming_frame_start = staged_descriptor_q[32];
  assign incoming_frame_lsle = staged_descriptor_q[33];
  assign incoming_image = (staged_descriptor_q[6:1] >= 6'h18) & (staged_descriptor_q[6:1] <= 6'h2F);
  assign incoming_lsle = (incoming_frame_start ? incoming_frame_lsle : lsle_active_q[staged_link_q]) & ~staged_descriptor_q[0] & incoming_image;

  // Word counts above 8,191 never reach the scheduler, the line buffer drops them.
  always_comb begin
    if (held_q) begin
      current_link = link_q;
      current_identifier = identifier_q;
      current_field = field_q;
      current_short = short_q;
      current_crc_error = crc_error_q;
      current_lsle = lsle_q;
      current_phase = phase_q;
      current_first = main_first_q;
      current_remaining = remaining_q;
      current_block = block_q;
      current_word = word_q;
    end else begin
      current_link = staged_link_q;
      current_identifier = staged_descriptor_q[8:1];
      current_field = staged_descriptor_q[24:9];
      current_short = staged_descriptor_q[0];
      current_crc_error = staged_descriptor_q[31];
      current_lsle = incoming_lsle;
      current_phase = incoming_lsle ? PHASE_LS : PHASE_MAIN;
      current_first = 1'b1;
      current_remaining = $signed({1'b0, staged_descriptor_q[21:9]});
      current_block = staged_descriptor_q[30:25];
      current_word = 4'd0;
    end
  end

  // SLOT DECODE
  logic        short_word;
  logic        slot_read;
  logic        packet_end;
  logic        descriptor_end;
  logic        slot_free;
  logic [23:0] slot_header;
  logic [15:0] slot_line;

  always_comb begin
    if (~held_q & incoming_frame_start) begin
      slot_line = 16'd1;
    end else begin
      slot_line = line_number_q[current_link];
    end
    short_word = (current_phase != PHASE_MAIN) | current_short;
    slot_read = ~short_word & (current_remaining > 14'sd0);
    packet_end = short_word | (current_remaining <= 14'sd2);
    descriptor_end = (current_phase == PHASE_LE) | ((current_phase == PHASE_MAIN) & packet_end & ~current_lsle);
    slot_free = slot_read & ((current_word == 4'd15) | (current_remaining <= 14'sd8));
    if (current_phase == PHASE_MAIN) begin
      slot_header = {current_field, current_identifier};
    end else if (current_phase == PHASE_LS) begin
      slot_header = {slot_line, current_identifier[7:6], DT_LS};
    end else begin
      slot_header = {slot_line, current_identifier[7:6], DT_LE};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= 1'b0;
      phase_q <= PHASE_MAIN;
      link_q <= 1'b0;
      identifier_q <= '0;
      field_q <= '0;
      short_q <= 1'b0;
      crc_error_q <= 1'b0;
      lsle_q <= 1'b0;
      main_first_q <= 1'b0;
      remaining_q <= '0;
      block_q <= '0;
      word_q <= '0;
    end else if (issue) begin
      held_q <= ~descriptor_end;
      if (take) begin
        link_q <= staged_link_q;
        identifier_q <= staged_descriptor_q[8:1];
        field_q <= staged_descriptor_q[24:9];
        short_q <= staged_descriptor_q[0];
        crc_error_q <= staged_descriptor_q[31];
        lsle_q <= incoming_lsle;
      end
      if (current_phase == PHASE_LS) begin
        phase_q <= PHASE_MAIN;
        main_first_q <= 1'b1;
        remaining_q <= current_remaining;
        block_q <= current_block;
        word_q <= 4'd0;
      end else if ((current_phase == PHASE_MAIN) & packet_end) begin
        phase_q <= PHASE_LE;
      end else if (current_phase == PHASE_MAIN) begin
        phase_q <= PHASE_MAIN;
        main_first_q <= 1'b0;
        remaining_q <= current_remaining - 14'sd8;
        word_q <= current_word + 4'd1;
        if (current_word == 4'd15) begin
          block_q <= next_block_q;
        end else begin
          block_q <= current_block;
        end
      end
    end
  end

  // NEXT BLOCK
  // The table lookup across the column ends in a register. A block stays in
  // block_q for at least 15 issues before its successor is used at word 15,
  // and its table entry is written no later than a cycle after the
  // descriptor, so the registered value is never stale.
  assign next_block_of = block_q;

  always_ff @(posedge clk) begin
    next_block_q <= next_block;
  end

  // LINE NUMBERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lsle_active_q <= '0;
      line_number_q[0] <= 16'd1;
      line_number_q[1] <= 16'd1;
    end else begin
      if (take & incoming_frame_start) begin
        lsle_active_q[staged_link_q] <= incoming_frame_lsle;
        line_number_q[staged_link_q] <= 16'd1;
      end
      if (issue & (current_phase == PHASE_LE)) begin
        line_number_q[current_link] <= line_number_q[current_link] + 16'd1;
      end
    end
  end

  // POOL READS AND FREES
  logic       read_enable_q;
  logic [9:0] read_address_q;
  logic       free_enable_q;
  logic [5:0] free_block_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      read_address_q <= '0;
      free_enable_q <= 1'b0;
      free_block_q <= '0;
    end else begin
      read_enable_q <= issue & slot_read;
      if (issue & slot_read) begin
        read_address_q <= {current_block, current_word};
      end
      free_enable_q <= issue & slot_free;
      if (issue & slot_free) begin
        free_block_q <= current_block;
      end
    end
  end

  assign read_enable = read_enable_q;
  assign read_address = read_address_q;
  assign free_enable = free_enable_q;
  assign free_block = free_block_q;

  // WORD COMMAND PIPELINE
  // Stage 1 is the issue register, stage 3 meets the read data.
  logic               command1_valid_q;
  logic               command1_read_q;
  logic               command1_first_q;
  logic               command1_last_q;
  logic               command1_crc_q;
  logic               command1_invert_q;
  logic [23:0]        command1_header_q;
  logic signed [13:0] command1_remaining_q;
  logic [2:0]         command1_offset_q;   // payload bytes in the last word, 0 for 8

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command1_valid_q <= 1'b0;
    end else begin
      command1_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    command1_read_q <= slot_read;
    command1_first_q <= short_word | current_first;
    command1_last_q <= packet_end;
    command1_crc_q <= ~short_word;
    command1_invert_q <= current_crc_error;
    command1_header_q <= slot_header;
    command1_remaining_q <= short_word ? 14'sd0 : current_remaining;
    command1_offset_q <= current_field[2:0];
  end

  // Header ECC and byte layout
  logic               command2_valid_q;
  logic               command2_read_q;
  logic               command2_first_q;
  logic               command2_last_q;
  logic               command2_invert_q;
  logic [31:0]        command2_header_q;
  logic [3:0]         command2_bytes_q;
  logic               command2_low_enable_q;
  logic               command2_high_enable_q;
  logic [2:0]         command2_position_q;
  logic [2:0]         command2_offset_q;
  logic signed [13:0] end_position;
  logic [3:0]         valid_bytes;

  always_comb begin
    end_position = command1_remaining_q + 14'sd4;
    if (end_position <= 14'sd0) begin
      valid_bytes = 4'd0;
    end else if (end_position >= 14'sd8) begin
      valid_bytes = 4'd8;
    end else begin
      valid_bytes = end_position[3:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command2_valid_q <= 1'b0;
    end else begin
      command2_valid_q <= command1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    command2_read_q <= command1_read_q;
    command2_first_q <= command1_first_q;
    command2_last_q <= command1_last_q;
    command2_invert_q <= command1_invert_q;
    command2_header_q <= {2'b00, header_ecc(command1_header_q), command1_header_q};
    command2_bytes_q <= valid_bytes;
    command2_low_enable_q <= command1_crc_q & (command1_remaining_q >= -14'sd4) & (command1_remaining_q <= 14'sd3);
    command2_high_enable_q <= command1_crc_q & (command1_remaining_q >= -14'sd5) & (command1_remaining_q <= 14'sd2);
    command2_position_q <= end_position[2:0];
    command2_offset_q <= command1_offset_q;
  end

  logic        command3_valid_q;
  logic        command3_read_q;
  logic        command3_first_q;
  logic        command3_last_q;
  logic        command3_invert_q;
  logic [31:0] command3_header_q;
  logic [3:0]  command3_bytes_q;
  logic        command3_low_enable_q;
  logic        command3_high_enable_q;
  logic [2:0]  command3_position_q;
  logic [2:0]  command3_offset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command3_valid_q <= 1'b0;
    end else begin
      command3_valid_q <= command2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    command3_read_q <= command2_read_q;
    command3_first_q <= command2_first_q;
    command3_last_q <= command2_last_q;
    command3_invert_q <= command2_invert_q;
    command3_header_q <= command2_header_q;
    command3_bytes_q <= command2_bytes_q;
    command3_low_enable_q <= command2_low_enable_q;
    command3_high_enable_q <= command2_high_enable_q;
    command3_position_q <= command2_position_q;
    command3_offset_q <= command2_offset_q;
  end

  // PAYLOAD CRC
  // With k payload bytes in the last word, engine word c is bytes k to 7 of
  // payload word c-1 followed by bytes 0 to k-1 of word c.
  logic [63:8]  previous_q;            // previous payload word of the packet
  logic [15:0]  crc_q;
  logic [15:0]  crc_input;
  logic [63:0]  crc_previous;
  logic [63:0]  crc_word;
  logic [15:0]  crc_next;
  logic [15:0]  push_crc;

  always_comb begin
    if (command3_first_q) begin
      crc_input = CRC_START[command3_offset_q];
      crc_previous = 64'd0;
    end else begin
      crc_input = crc_q;
      crc_previous = {previous_q, 8'd0};
    end
    for (int j = 0; j < 8; j++) begin
      if (command3_offset_q == 3'd0) begin
        crc_word[8 * j +: 8] = read_data[8 * j +: 8];
      end else if (j + int'(command3_offset_q) < 8) begin
        crc_word[8 * j +: 8] = crc_previous[8 * (j + int'(command3_offset_q)) +: 8];
      end else begin
        crc_word[8 * j +: 8] = read_data[8 * (j + int'(command3_offset_q) - 8) +: 8];
      end
    end
    for (int n = 0; n < 16; n++) begin
      crc_next[n] = ^(CRC_MATRIX[n] & {crc_input, crc_word});
    end
    if (command3_read_q) begin
      push_crc = crc_next;
    end else if (command3_first_q) begin
      push_crc = CRC_SEED;
    end else begin
      push_crc = crc_q;
    end
  end

  always_ff @(posedge clk) begin
    if (command3_valid_q & command3_read_q) begin
      crc_q <= crc_next;
      previous_q <= read_data[63:8];
    end
  end

  // WORD ASSEMBLY
  // Output word c holds the high half of payload word c-1 and the low half of
  // word c. The CRC bytes are merged at the output, after the engine.
  logic [63:0] push_word;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      if (command3_first_q & (j < 4)) begin
        push_word[8 * j +: 8] = command3_header_q[8 * j +: 8];
      end else if (4'(j) >= command3_bytes_q) begin
        push_word[8 * j +: 8] = 8'd0;
      end else if (j < 4) begin
        push_word[8 * j +: 8] = previous_q[8 * j + 32 +: 8];
      end else begin
        push_word[8 * j +: 8] = read_data[8 * j - 32 +: 8];
      end
    end
  end

  // PREFETCH BUFFER
  logic [63:0] buffer_word [PREFETCH_DEPTH];
  logic [15:0] buffer_crc [PREFETCH_DEPTH];
  logic [2:0]  buffer_position [PREFETCH_DEPTH];
  logic        buffer_low_enable [PREFETCH_DEPTH];
  logic        buffer_high_enable [PREFETCH_DEPTH];
  logic        buffer_invert [PREFETCH_DEPTH];
  logic        buffer_first [PREFETCH_DEPTH];
  logic        buffer_last [PREFETCH_DEPTH];
  logic [2:0]  buffer_write_q;
  logic [2:0]  buffer_read_q;
  logic [2:0]  buffer_count_q;
  logic        push;
  logic        pop;

  assign push = command3_valid_q;

  for (genvar slot = 0; slot < PREFETCH_DEPTH; slot++) begin : g_buffer
    logic        entry_enable;
    logic        entry_clock;
    logic [63:0] entry_word_q;
    logic [15:0] entry_crc_q;
    logic [2:0]  position_q;
    logic        low_enable_q;
    logic        high_enable_q;
    logic        invert_q;
    logic        first_q;
    logic        last_q;

    assign entry_enable = push & (buffer_write_q == 3'(slot));

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (entry_enable),
      .test_mode (test_mode),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_word_q <= push_word;
      entry_crc_q <= push_crc;
      position_q <= command3_position_q;
      low_enable_q <= command3_low_enable_q;
      high_enable_q <= command3_high_enable_q;
      invert_q <= command3_invert_q;
      first_q <= command3_first_q;
      last_q <= command3_last_q;
    end

    assign buffer_word[slot] = entry_word_q;
    assign buffer_crc[slot] = entry_crc_q;
    assign buffer_position[slot] = position_q;
    assign buffer_low_enable[slot] = low_enable_q;
    assign buffer_high_enable[slot] = high_enable_q;
    assign buffer_invert[slot] = invert_q;
    assign buffer_first[slot] = first_q;
    assign buffer_last[slot] = last_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_q <= '0;
      buffer_read_q <= '0;
      buffer_count_q <= '0;
      outstanding_q <= '0;
    end else begin
      if (push) begin
        buffer_write_q <= (buffer_write_q == 3'(PREFETCH_DEPTH - 1)) ? 3'd0 : buffer_write_q + 3'd1;
      end
      if (pop) begin
        buffer_read_q <= (buffer_read_q == 3'(PREFETCH_DEPTH - 1)) ? 3'd0 : buffer_read_q + 3'd1;
      end
      buffer_count_q <= buffer_count_q + {2'd0, push} - {2'd0, pop};
      outstanding_q <= outstanding_q + {2'd0, issue} - {2'd0, pop};
    end
  end

  // OUTPUT WORD
  logic        head_valid;
  logic [15:0] head_crc;
  logic [2:0]  head_high_position;
  logic [63:0] head_bytes;
  logic [63:0] lane_word;

  always_comb begin
    head_valid = buffer_count_q != 3'd0;
    head_crc = buffer_crc[buffer_read_q] ^ {16{buffer_invert[buffer_read_q]}};
    head_high_position = buffer_position[buffer_read_q] + 3'd1;
    for (int j = 0; j < 8; j++) begin
      head_bytes[8 * j +: 8] = buffer_word[buffer_read_q][8 * j +: 8];
      if (buffer_low_enable[buffer_read_q] & (buffer_position[buffer_read_q] == 3'(j))) begin
        head_bytes[8 * j +: 8] = head_bytes[8 * j +: 8] | head_crc[7:0];
      end
      if (buffer_high_enable[buffer_read_q] & (head_high_position == 3'(j))) begin
        head_bytes[8 * j +: 8] = head_bytes[8 * j +: 8] | head_crc[15:8];
      end
    end
    // Lane n gets bytes n and n+4
    for (int lane = 0; lane < 4; lane++) begin
      lane_word[16 * lane +: 8] = head_bytes[8 * lane +: 8];
      lane_word[16 * lane + 8 +: 8] = head_bytes[8 * lane + 32 +: 8];
    end
  end

  // PPI REGISTERS
  // Everything that selects the next word is registered, so ppi_ready, which
  // arrives late, only steers the hold multiplexers and the buffer pointers.
  logic [63:0] ppi_data_q;
  logic        ppi_request_q;
  logic        ppi_last_q;
  logic        burst_chained_q;
  logic        next_load;
  logic        head_allowed;
  logic        hold;

  // Packets that are read ahead wait in the buffer while the port is disabled.
  // Only a packet whose first word is already on the PPI goes on.
  assign head_allowed = enable | ~buffer_first[buffer_read_q];
  assign next_load = head_valid & head_allowed & (~ppi_request_q | ~ppi_last_q | burst_chained_q);
  assign hold = ppi_request_q & ~ppi_ready;
  assign pop = ~hold & next_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ppi_data_q <= '0;
      ppi_request_q <= 1'b0;
      ppi_last_q <= 1'b0;
      burst_chained_q <= 1'b0;
    end else begin
      if (!hold) begin
        ppi_data_q <= next_load ? lane_word : 64'd0;
        ppi_request_q <= next_load;
        ppi_last_q <= next_load & buffer_last[buffer_read_q];
      end
      if (!ppi_request_q & next_load) begin
        burst_chained_q <= chained;
      end
    end
  end

  assign ppi_data = ppi_data_q;
  assign ppi_request = ppi_request_q;

  // Words taken from the queues and not yet on the PPI count as stored
  assign scheduler_holding = staged_valid_q | held_q | (outstanding_q != 3'd0);

endmodule
