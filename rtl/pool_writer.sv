// Turns one link's packet tokens into a short queue of pool writes and line markers.
module pool_writer
  import csitx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [12:0] line_limit,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [1:0]  in_kind,
  input  logic [63:0] in_data,
  input  logic [3:0]  in_count,
  input  logic        in_crc_bad,
  output logic        entry_valid,
  output logic        entry_write,     // payload word
  output logic        entry_commit,    // long packet complete, with or after its last word
  output logic        entry_short,     // short packet
  output logic        entry_abort,     // return the open packet's blocks, error in info bit 0
  output logic [3:0]  entry_word,
  output logic [3:0]  entry_count,
  output logic [63:0] entry_data,
  output logic [24:0] entry_info,      // CRC error, word count and identifier, or a short packet
  input  logic        entry_pop,
  output logic        queue_empty
);

  localparam logic [1:0] OPERATION_WRITE = 2'd0;
  localparam logic [1:0] OPERATION_COMMIT = 2'd1;
  localparam logic [1:0] OPERATION_SHORT = 2'd2;
  localparam logic [1:0] OPERATION_ABORT = 2'd3;

  // ACCEPTANCE STATE
  logic        in_packet_q;
  logic        discard_q;
  logic        abort_pending_q;
  logic [3:0]  word_q;
  logic [7:0]  identifier_q;
  logic [15:0] word_count_q;

  // WRITE QUEUE
  logic [1:0]  operation_q [2];
  logic [3:0]  word_entry_q [2];
  logic [3:0]  count_entry_q [2];
  logic [63:0] data_entry_q [2];
  logic [24:0] info_entry_q [2];
  logic [1:0]  last_entry_q;
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic [1:0]  queue_count_q;

  logic        accept;
  logic        push;
  logic [1:0]  push_operation;
  logic [63:0] push_data;
  logic [24:0] push_info;
  logic        push_last;
  logic        in_packet_d;
  logic        discard_d;
  logic        abort_pending_d;
  logic        start_packet;
  logic        head_short;
  logic        head_over_limit;
  logic [15:0] head_word_count;

  assign in_ready = ~abort_pending_q & (queue_count_q != 2'd2);
  assign accept = in_valid & in_ready;

  assign head_word_count = in_data[23:8];
  assign head_short = in_data[5:0] < 6'h10;
  assign head_over_limit = head_word_count > {3'd0, line_limit};

  // TOKEN DECODE
  // A clear drops the token of that cycle with the open packet. Blocks already
  // taken by the open packet are returned by an abort marker, which waits for a
  // queue slot because the clear can arrive with the queue full.
  always_comb begin
    push = 1'b0;
    push_operation = OPERATION_WRITE;
    push_data = in_data;
    push_info = {in_crc_bad, word_count_q, identifier_q};
    push_last = 1'b0;
    in_packet_d = in_packet_q;
    discard_d = discard_q;
    abort_pending_d = abort_pending_q;
    start_packet = 1'b0;

    if (abort_pending_q) begin
      push = queue_count_q != 2'd2;
      push_operation = OPERATION_ABORT;
      push_info = '0;
      abort_pending_d = queue_count_q == 2'd2;
    end else if (accept & ~clear) begin
      case (in_kind)
        KIND_HEAD: begin
          if (~in_packet_q) begin
            if (head_short) begin
              push = 1'b1;
              push_operation = OPERATION_SHORT;
              push_info = in_data[24:0];
            end else if (head_over_limit) begin
              push = 1'b1;
              push_operation = OPERATION_ABORT;
              push_info = 25'd1;
              in_packet_d = 1'b1;
              discard_d = 1'b1;
            end else begin
              in_packet_d = 1'b1;
              discard_d = 1'b0;
              start_packet = 1'b1;
            end
          end
        end
        KIND_DATA: begin
          push = in_packet_q & ~discard_q;
        end
        KIND_LAST: begin
          if (in_packet_q) begin
            push = ~discard_q;
            if (in_count == 4'd0) begin
              push_operation = OPERATION_COMMIT;
            end else begin
              push_last = 1'b1;
            end
            in_packet_d = 1'b0;
            discard_d = 1'b0;
          end
        end
        KIND_TAIL: begin
          if (in_packet_q) begin
            push = ~discard_q;
            if (in_data[1]) begin
              push_operation = OPERATION_ABORT;
              push_info = '0;
            end else begin
              push_operation = OPERATION_COMMIT;
              push_info = {in_data[0], word_count_q, identifier_q};
            end
            in_packet_d = 1'b0;
            discard_d = 1'b0;
          end
        end
      endcase
    end

    if (clear) begin
      abort_pending_d = abort_pending_d | (in_packet_q & ~discard_q);
      in_packet_d = 1'b0;
      discard_d = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet_q <= 1'b0;
      discard_q <= 1'b0;
      abort_pending_q <= 1'b0;
      word_q <= '0;
    end else begin
      in_packet_q <= in_packet_d;
      discard_q <= discard_d;
      abort_pending_q <= abort_pending_d;
      if (start_packet) begin
        word_q <= '0;
      end else if (push & (push_operation == OPERATION_WRITE)) begin
        word_q <= word_q + 4'd1;
      end
    end
  end

  // PACKET HEADER
  always_ff @(posedge clk) begin
    if (start_packet) begin
      identifier_q <= in_data[7:0];
      word_count_q <= head_word_count;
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
      data_entry_q[write_pointer_q] <= push_data;
      info_entry_q[write_pointer_q] <= push_info;
      last_entry_q[write_pointer_q] <= push_last;
    end
  end

  // QUEUE HEAD
  assign entry_valid = queue_count_q != 2'd0;
  assign entry_write = entry_valid & (operation_q[read_pointer_q] == OPERATION_WRITE);
  assign entry_commit = entry_valid & ((operation_q[read_pointer_q] == OPERATION_COMMIT) | last_entry_q[read_pointer_q]);
  assign entry_short = entry_valid & (operation_q[read_pointer_q] == OPERATION_SHORT);
  assign entry_abort = entry_valid & (operation_q[read_pointer_q] == OPERATION_ABORT);
  assign entry_word = word_entry_q[read_pointer_q];
  assign entry_count = count_entry_q[read_pointer_q];
  assign entry_data = data_entry_q[read_pointer_q];
  assign entry_info = info_entry_q[read_pointer_q];
  assign queue_empty = (queue_count_q == 2'd0) & ~abort_pending_q;

endmodule
