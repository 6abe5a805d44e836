// Turns one link's packet tokens into a short queue of pool writes and packet markers.
module pool_writer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [12:0] line_limit,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [3:0]  in_count,
  input  logic [63:0] in_data,
  input  logic        in_last,
  input  logic        in_abort,
  input  logic        in_crc_bad,
  input  logic        in_head,
  input  logic [24:0] in_head_data,
  output logic        entry_valid,
  output logic        entry_write,       // payload word
  output logic        entry_commit,      // long packet complete, after the entry's word
  output logic        entry_abort,       // return the open packet's blocks
  output logic        entry_short,       // short packet, header in info
  output logic        entry_over_limit,  // long head over the line limit, counted as dropped
  output logic [3:0]  entry_word,
  output logic [3:0]  entry_count,
  output logic [63:0] entry_data,
  output logic [24:0] entry_info,        // CRC error, word count and identifier, or a short packet
  input  logic        entry_pop,
  output logic        queue_empty
);

  // Entry operation bits, any combination that one token gives
  localparam int OPERATION_WRITE = 0;
  localparam int OPERATION_COMMIT = 1;
  localparam int OPERATION_ABORT = 2;
  localparam int OPERATION_SHORT = 3;
  localparam int OPERATION_OVER_LIMIT = 4;

  // ACCEPTANCE STATE
  logic        in_packet_q;
  logic        discard_q;
  logic        abort_pending_q;
  logic        head_pending_q;       // head waiting one cycle for its entry
  logic        head_pending_short_q;
  logic [24:0] head_pending_info_q;
  logic [3:0]  word_q;
  logic [7:0]  identifier_q;
  logic [15:0] word_count_q;

  // WRITE QUEUE
  logic [4:0]  operation_q [2];
  logic [3:0]  word_entry_q [2];
  logic [3:0]  count_entry_q [2];
  logic [63:0] data_entry_q [2];
  logic [24:0] info_entry_q [2];
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [1:0]  queue_count_q;

  logic        accept;
  logic        token;
  logic        packet_open;
  logic        token_end;
  logic        token_takes_head;
  logic        token_write;
  logic        token_commit;
  logic        token_abort;
  logic        token_short;
  logic        token_over_limit;
  logic        token_split;
  logic        start_packet;
  logic        push;
  logic [4:0]  push_operation;
  logic [24:0] push_info;
  logic        in_packet_d;
  logic        discard_d;
  logic        abort_pending_d;
  logic        head_pending_d;
  logic        head_hold;
  logic        head_short;
  logic        head_over_limit;
  logic [15:0] head_word_count;

  assign in_ready = ~abort_pending_q & (queue_count_q != 2'd2);
  assign accept = in_valid & in_ready;

  assign head_word_count = in_head_data[23:8];
  assign head_short = in_head_data[5:0] < 6'h10;
  assign head_over_limit = head_word_count > {3'd0, line_limit};

  // TOKEN DECODE
  // A clear drops the token of that cycle with the open packet. Blocks already
  // taken by the open packet are returned by an abort marker, which waits for a
  // queue slot because the clear can arrive with the queue full.
  always_comb begin
    token = accept & ~clear;
    packet_open = in_packet_q & ~discard_q;
    token_end = token & in_last & in_packet_q;
    token_takes_head = token & in_head & (~in_packet_q | in_last);
    token_write = token & packet_open & (in_count != 4'd0) & ~(in_last & in_abort);
    token_commit = token_end & ~discard_q & ~in_abort;
    token_abort = token_end & ~discard_q & in_abort;
    token_short = token_takes_head & head_short;
    token_over_limit = token_takes_head & ~head_short & head_over_limit;
    start_packet = token_takes_head & ~head_short & ~head_over_limit;

    // A stored end and a short or dropped head would give two descriptors or
    // two drop pulses, so the head waits for the next cycle as an entry of its own.
    // Its wait does not stop the next token, because no packet is open behind it
    // and that token can only bring a head. Such a head waits in its place.
    token_split = token_commit & (token_short | token_over_limit);
    head_hold = token_split | (head_pending_q & (token_short | token_over_limit));
  end

  always_comb begin
    push = 1'b0;
    push_operation = '0;
    push_info = in_head_data;
    in_packet_d = in_packet_q;
    discard_d = discard_q;
    abort_pending_d = abort_pending_q;
    head_pending_d = head_pending_q;

    if (abort_pending_q) begin
      push = queue_count_q != 2'd2;
      push_operation[OPERATION_ABORT] = 1'b1;
      abort_pending_d = queue_count_q == 2'd2;
    end else if (head_pending_q) begin
      push = queue_count_q != 2'd2;
      push_operation[OPERATION_SHORT] = head_pending_short_q;
      push_operation[OPERATION_OVER_LIMIT] = ~head_pending_short_q;
      push_info = head_pending_info_q;
      head_pending_d = (queue_count_q == 2'd2) | head_hold;
    end else begin
      push = token_write | token_commit | token_abort | token_short | token_over_limit;
      push_operation[OPERATION_WRITE] = token_write;
      push_operation[OPERATION_COMMIT] = token_commit;
      push_operation[OPERATION_ABORT] = token_abort;
      push_operation[OPERATION_SHORT] = token_short & ~token_split;
      push_operation[OPERATION_OVER_LIMIT] = token_over_limit & ~token_split;
      if (token_commit) begin
        push_info = {in_crc_bad, word_count_q, identifier_q};
      end
      head_pending_d = token_split;
    end

    if (token_end) begin
      in_packet_d = 1'b0;
      discard_d = 1'b0;
    end
    if (start_packet | token_over_limit) begin
      in_packet_d = 1'b1;
      discard_d = token_over_limit;
    end

    if (clear) begin
      abort_pending_d = abort_pending_d | packet_open;
      in_packet_d = 1'b0;
      discard_d = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      discard_q <= 1'b0;
      abort_pending_q <= 1'b0;
      head_pending_q <= 1'b0;
      word_q <= '0;
    end else begin
      in_packet_q <= in_packet_d;
      discard_q <= discard_d;
      abort_pending_q <= abort_pending_d;
      head_pending_q <= head_pending_d;
      if (start_packet) begin
        word_q <= '0;
      end else if (token_write) begin
        word_q <= word_q + 4'd1;
      end
    end
  end

  // PACKET HEADER
  always_ff @(posedge clk) begin
    if (start_packet) begin
      identifier_q <= in_head_data[7:0];
      word_count_q <= head_word_count;
    end
    if (head_hold) begin
      head_pending_short_q <= token_short;
      head_pending_info_q <= in_head_data;
    end
  end

  // QUEUE POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      queue_count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= ~write_pointer_q;
      end
      if (entry_pop) begin
        read_pointer_q <= ~read_pointer_q;
      end
      queue_count_q <= queue_count_q + {1'b0, push} - {1'b0, entry_pop};
    end
  end

  // QUEUE ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      operation_q[write_pointer_q] <= push_operation;
      word_entry_q[write_pointer_q] <= word_q;
      count_entry_q[write_pointer_q] <= in_count;
      data_entry_q[write_pointer_q] <= in_data;
      info_entry_q[write_pointer_q] <= push_info;
    end
  end

  // QUEUE HEAD
  assign entry_valid = queue_count_q != 2'd0;
  assign entry_write = entry_valid & operation_q[read_pointer_q][OPERATION_WRITE];
  assign entry_commit = entry_valid & operation_q[read_pointer_q][OPERATION_COMMIT];
  assign entry_abort = entry_valid & operation_q[read_pointer_q][OPERATION_ABORT];
  assign entry_short = entry_valid & operation_q[read_pointer_q][OPERATION_SHORT];
  assign entry_over_limit = entry_valid & operation_q[read_pointer_q][OPERATION_OVER_LIMIT];
  assign entry_word = word_entry_q[read_pointer_q];
  assign entry_count = count_entry_q[read_pointer_q];
  assign entry_data = data_entry_q[read_pointer_q];
  assign entry_info = info_entry_q[read_pointer_q];
  assign queue_empty = (queue_count_q == 2'd0) & ~abort_pending_q & ~head_pending_q;

endmodule
