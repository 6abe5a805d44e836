// Shared line pool of one port, with its writers, free list and line descriptor queues.
module line_buffer
  import csitx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bonded,
  input  logic [1:0]  clear,
  input  logic        in0_valid,
  output logic        in0_ready,
  input  logic [3:0]  in0_count,
  input  logic [63:0] in0_data,
  input  logic        in0_last,
  input  logic        in0_abort,
  input  logic        in0_crc_bad,
  input  logic        in0_head,
  input  logic [24:0] in0_head_data,
  input  logic        in1_valid,
  output logic        in1_ready,
  input  logic [3:0]  in1_count,
  input  logic [63:0] in1_data,
  input  logic        in1_last,
  input  logic        in1_abort,
  input  logic        in1_crc_bad,
  input  logic        in1_head,
  input  logic [24:0] in1_head_data,
  output logic [1:0]  error_dropped,
  output logic        pool_empty,
  output logic        descriptor_valid,
  output logic [33:0] descriptor,
  output logic        descriptor_link,
  input  logic        descriptor_pop,
  input  logic        scheduler_holding,
  input  logic        read_enable,
  input  logic [9:0]  read_address,
  output logic [63:0] read_data,
  input  logic [5:0]  next_block_of,
  output logic [5:0]  next_block,
  input  logic        free_enable,
  input  logic [5:0]  free_block
);

  localparam logic [12:0] LINE_LIMIT = 13'd2880;
  localparam logic [12:0] LINE_LIMIT_BONDED = 13'd5760;

  // Lowest free block of a row as {found, index}. Built as a tree to keep the
  // search at five levels.
  function automatic logic [5:0] lowest_set(input logic [31:0] bits);
    logic       found [6][32];
    logic [4:0] index [6][32];
    for (int i = 0; i < 32; i++) begin
      found[0][i] = bits[i];
      index[0][i] = 5'd0;
    end
    for (int level = 1; level < 6; level++) begin
      for (int i = 0; i < 32; i++) begin
        found[level][i] = 1'b0;
        index[level][i] = 5'd0;
      end
      for (int i = 0; i < (32 >> level); i++) begin
        found[level][i] = found[level - 1][2 * i] | found[level - 1][2 * i + 1];
        if (found[level - 1][2 * i]) begin
          index[level][i] = index[level - 1][2 * i];
        end else begin
          index[level][i] = index[level - 1][2 * i + 1] | (5'd1 << (level - 1));
        end
      end
    end
    return {found[5][0], index[5][0]};
  endfunction

  // WRITERS
  logic [1:0]  entry_valid;
  logic [1:0]  entry_write;
  logic [1:0]  entry_commit;
  logic [1:0]  entry_abort;
  logic [1:0]  entry_short;
  logic [1:0]  entry_over_limit;
  logic [1:0]  entry_pop;
  logic [1:0]  writer_empty;
  logic [3:0]  entry_word [2];
  logic [3:0]  entry_count [2];
  logic [63:0] entry_data [2];
  logic [24:0] entry_info [2];

  pool_writer u_writer_0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear[0]),
    .line_limit       (bonded ? LINE_LIMIT_BONDED : LINE_LIMIT),
    .in_valid         (in0_valid),
    .in_ready         (in0_ready),
    .in_count         (in0_count),
    .in_data          (in0_data),
    .in_last          (in0_last),
    .in_abort         (in0_abort),
    .in_crc_bad       (in0_crc_bad),
    .in_head          (in0_head),
    .in_head_data     (in0_head_data),
    .entry_valid      (entry_valid[0]),
    .entry_write      (entry_write[0]),
    .entry_commit     (entry_commit[0]),
    .entry_abort      (entry_abort[0]),
    .entry_short      (entry_short[0]),
    .entry_over_limit (entry_over_limit[0]),
    .entry_word       (entry_word[0]),
    .entry_count      (entry_count[0]),
    .entry_data       (entry_data[0]),
    .entry_info       (entry_info[0]),
    .entry_pop        (entry_pop[0]),
    .queue_empty      (writer_empty[0])
  );

  pool_writer u_writer_1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear[1]),
    .line_limit       (LINE_LIMIT),
    .in_valid         (in1_valid),
    .in_ready         (in1_ready),
    .in_count         (in1_count),
    .in_data          (in1_data),
    .in_last          (in1_last),
    .in_abort         (in1_abort),
    .in_crc_bad       (in1_crc_bad),
    .in_head          (in1_head),
    .in_head_data     (in1_head_data),
    .entry_valid      (entry_valid[1]),
    .entry_write      (entry_write[1]),
    .entry_commit     (entry_commit[1]),
    .entry_abort      (entry_abort[1]),
    .entry_short      (entry_short[1]),
    .entry_over_limit (entry_over_limit[1]),
    .entry_word       (entry_word[1]),
    .entry_count      (entry_count[1]),
    .entry_data       (entry_data[1]),
    .entry_info       (entry_info[1]),
    .entry_pop        (entry_pop[1]),
    .queue_empty      (writer_empty[1])
  );

  // BLOCK STATE
  logic [63:0] free_q;
  logic [63:0] partial_q [2];        // taken by the open packet of each link
  logic [1:0]  candidate_valid_q;    // lowest free block of each row
  logic [4:0]  candidate_q [2];
  logic [5:0]  current_block_q [2];
  logic [5:0]  first_block_q [2];
  logic [1:0]  has_block_q;
  logic [1:0]  dropping_q;
  logic [5:0]  next_block_table [64];
  logic [1:0]  frame_pending_q;      // an FS was dropped, mark the next descriptor
  logic [1:0]  frame_lsle_q;         // LS/LE enable of that FS

  // DESCRIPTOR QUEUES
  logic [33:0] queue_entry [2][8];
  logic [2:0]  queue_write_q [2];
  logic [2:0]  queue_read_q [2];
  logic [3:0]  occupancy_q [2];
  logic [15:0] order_link_q;
  logic [3:0]  order_write_q;
  logic [3:0]  order_read_q;
  logic [4:0]  order_count_q;

  // ISSUE
  logic [1:0]  needs_block;
  logic        block_available;
  logic [1:0]  target_row;
  logic [1:0]  write_request;
  logic [1:0]  grant;
  logic [1:0]  no_block;
  logic [1:0]  allocate;
  logic [1:0]  write_done;
  logic [1:0]  queue_full;
  logic [1:0]  packet_kept;
  logic [1:0]  packet_end;
  logic [1:0]  commit_ok;
  logic [1:0]  store_load;
  logic [1:0]  release_blocks;
  logic [1:0]  push_descriptor;
  logic [1:0]  drop_error;
  logic [1:0]  queue_pop;
  logic [5:0]  new_block [2];
  logic [5:0]  write_block [2];
  logic [1:0]  entry_frame_start;
  logic [1:0]  frame_start_in;
  logic [1:0]  frame_lsle_in;
  logic [33:0] descriptor_in [2];

  // DESCRIPTOR STORE
  // A descriptor is written a cycle after its entry leaves the writer's queue,
  // so the grant reaches this register and not the queue's clock gates.
  logic [1:0]  store_valid_q;
  logic [1:0]  store_short_q;
  logic [24:0] store_info_q [2];
  logic [1:0]  store_frame_start_q;
  logic [1:0]  store_frame_lsle_q;

  // Row arbitration, lower link first
  always_comb begin
    block_available = candidate_valid_q[0] | candidate_valid_q[1];
    for (int k = 0; k < 2; k++) begin
      needs_block[k] = entry_write[k] & ~dropping_q[k] & (entry_word[k] == 4'd0);
      if (needs_block[k]) begin
        target_row[k] = candidate_valid_q[k] ? 1'(k) : 1'(1 - k);
      end else begin
        target_row[k] = current_block_q[k][5];
      end
      write_request[k] = entry_write[k] & ~dropping_q[k] & (~needs_block[k] | block_available);
    end

    grant[0] = write_request[0];
    grant[1] = write_request[1] & ~(write_request[0] & (target_row[0] == target_row[1]));

    for (int k = 0; k < 2; k++) begin
      no_block[k] = needs_block[k] & ~block_available;
      allocate[k] = grant[k] & needs_block[k];
      new_block[k] = {target_row[k], candidate_q[target_row[k]]};
      write_block[k] = needs_block[k] ? new_block[k] : current_block_q[k];
      write_done[k] = entry_write[k] & (dropping_q[k] | no_block[k] | grant[k]);
      entry_pop[k] = entry_valid[k] & (~entry_write[k] | write_done[k]);
    end
  end

  // Packet ends and short heads, once the entry's word is done. The descriptor
  // in the store counts as queued, so the store never finds its queue full.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      queue_full[k] = occupancy_q[k][3] | ((occupancy_q[k][2:0] == 3'd7) & store_valid_q[k]);
      packet_kept[k] = ~dropping_q[k] & ~no_block[k];
      packet_end[k] = entry_pop[k] & (entry_commit[k] | entry_abort[k]);
      commit_ok[k] = entry_pop[k] & entry_commit[k] & packet_kept[k] & ~queue_full[k];
      store_load[k] = commit_ok[k] | (entry_pop[k] & entry_short[k] & ~queue_full[k]);
      release_blocks[k] = no_block[k] | (entry_pop[k] & ((entry_commit[k] & packet_kept[k] & queue_full[k]) | entry_abort[k]));
      drop_error[k] = no_block[k] | (entry_pop[k] & ((((entry_commit[k] & packet_kept[k]) | entry_short[k]) & queue_full[k]) | entry_over_limit[k]));
      entry_frame_start[k] = entry_short[k] & (entry_info[k][5:0] == DT_FS);
      frame_start_in[k] = entry_frame_start[k] | frame_pending_q[k];
      frame_lsle_in[k] = entry_frame_start[k] ? entry_info[k][24] : frame_lsle_q[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid_q <= '0;
    end else begin
      store_valid_q <= store_load;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (entry_valid[k]) begin
        store_short_q[k] <= entry_short[k];
        store_info_q[k] <= entry_info[k];
        store_frame_start_q[k] <= frame_start_in[k];
        store_frame_lsle_q[k] <= frame_lsle_in[k];
      end
    end
  end

  // The first block is read from first_block_q a cycle after the entry. It is
  // loaded by the entry's own allocation at the latest, and the next packet's
  // first word is in a later entry.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      push_descriptor[k] = store_valid_q[k];
      descriptor_in[k] = {store_frame_lsle_q[k], store_frame_start_q[k], store_info_q[k][24], first_block_q[k], store_info_q[k][23:0], store_short_q[k]};
    end
  end

  // DROPPED FRAME STARTS
  // The scheduler restarts its line count and takes the LS/LE enable at a
  // frame start. When an FS finds its queue full, the next descriptor that
  // the link stores is marked as the frame start instead, with that FS's
  // LS/LE enable, so that the frame is not sent with the old setting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pending_q <= '0;
      frame_lsle_q <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (entry_frame_start[k] & queue_full[k]) begin
          frame_pending_q[k] <= 1'b1;
          frame_lsle_q[k] <= entry_info[k][24];
        end else if (store_load[k]) begin
          frame_pending_q[k] <= 1'b0;
        end
      end
    end
  end

  // FREE LIST
  // A block returned by the scheduler joins the candidates at once, so it can be
  // taken in the next cycle. Blocks of a dropped packet join a cycle later.
  logic [63:0] freed;
  logic [31:0] candidate_onehot [2];
  logic [63:0] allocated [2];
  logic [31:0] available [2];
  logic [5:0]  lowest_all [2];
  logic [5:0]  lowest_rest [2];
  logic [1:0]  take;

  always_comb begin
    freed = free_enable ? (64'd1 << free_block) : 64'd0;
    for (int r = 0; r < 2; r++) begin
      candidate_onehot[r] = 32'd1 << candidate_q[r];
    end
    for (int k = 0; k < 2; k++) begin
      allocated[k][31:0] = (allocate[k] & ~target_row[k]) ? candidate_onehot[0] : 32'd0;
      allocated[k][63:32] = (allocate[k] & target_row[k]) ? candidate_onehot[1] : 32'd0;
    end
    for (int r = 0; r < 2; r++) begin
      available[r] = free_q[32 * r +: 32] | freed[32 * r +: 32];
      lowest_all[r] = lowest_set(available[r]);
      lowest_rest[r] = lowest_set(available[r] & ~candidate_onehot[r]);
      take[r] = (allocate[0] & (target_row[0] == 1'(r))) | (allocate[1] & (target_row[1] == 1'(r)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_q <= '1;
      partial_q[0] <= '0;
      partial_q[1] <= '0;
      candidate_valid_q <= 2'b11;
      candidate_q[0] <= '0;
      candidate_q[1] <= '0;
    end else begin
      free_q <= (free_q & ~allocated[0] & ~allocated[1]) | freed | (release_blocks[0] ? partial_q[0] | allocated[0] : 64'd0) | (release_blocks[1] ? partial_q[1] | allocated[1] : 64'd0);
      for (int k = 0; k < 2; k++) begin
        partial_q[k] <= (packet_end[k] | release_blocks[k]) ? 64'd0 : partial_q[k] | allocated[k];
      end
      for (int r = 0; r < 2; r++) begin
        if (take[r]) begin
          candidate_valid_q[r] <= lowest_rest[r][5];
          candidate_q[r] <= lowest_rest[r][4:0];
        end else begin
          candidate_valid_q[r] <= lowest_all[r][5];
          candidate_q[r] <= lowest_all[r][4:0];
        end
      end
    end
  end

  // WRITER BLOCKS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        current_block_q[k] <= '0;
        first_block_q[k] <= '0;
      end
      has_block_q <= '0;
      dropping_q <= '0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (allocate[k]) begin
          current_block_q[k] <= new_block[k];
          if (!has_block_q[k]) begin
            first_block_q[k] <= new_block[k];
          end
        end
        if (packet_end[k] | no_block[k]) begin
          has_block_q[k] <= 1'b0;
        end else if (allocate[k]) begin
          has_block_q[k] <= 1'b1;
        end
        if (packet_end[k]) begin
          dropping_q[k] <= 1'b0;
        end else if (no_block[k]) begin
          dropping_q[k] <= 1'b1;
        end
      end
    end
  end

  // NEXT-BLOCK TABLE
  // One write port, a cycle after the allocation. A writer links at most one
  // block in 16 cycles, so when both wait the upper link is written a cycle
  // later and nothing is lost. A packet's last block can be taken in the
  // cycle of its end (c), so its link is written at the end of cycle c + 1 or
  // c + 2 and its descriptor at the end of c + 1. The scheduler first follows
  // a link of the packet at its word 15, issued in cycle c + 18 or later, and
  // registers the table a cycle ahead of that.
  logic [1:0] link_pending_q;
  logic [5:0] link_from_q [2];
  logic [5:0] link_to_q [2];
  logic       link_select;

  assign link_select = ~link_pending_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_pending_q <= '0;
    end else begin
      link_pending_q[0] <= allocate[0] & has_block_q[0];
      link_pending_q[1] <= (allocate[1] & has_block_q[1]) | (link_pending_q[1] & link_pending_q[0]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (allocate[k] & has_block_q[k]) begin
        link_from_q[k] <= current_block_q[k];
        link_to_q[k] <= new_block[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (|link_pending_q) begin
      next_block_table[link_from_q[link_select]] <= link_to_q[link_select];
    end
  end

  assign next_block = next_block_table[next_block_of];

  // ROW WRITE REGISTERS
  // The grant is registered first, with the data of both writers, and the row
  // registers take the granted word a cycle later. The free list lies between
  // the writers and the scheduler, so the grant cannot also reach the macro
  // pins in the same cycle.
  //
  // A packet's last word is granted in cycle c at the latest, with its end:
  //   c      grant, then stage and descriptor store registers loaded
  //   c + 1  row registers and the descriptor queue entry loaded
  //   c + 2  write at the macro pins, descriptor_valid, descriptor popped
  //   c + 3  scheduler takes the descriptor, first read address registered
  //   c + 4  first read address at the macro pins
  // The macros take the write two edges before the read.
  logic [3:0]  stage_write_q;
  logic [1:0]  stage_source_q;
  logic [8:0]  stage_address_q [2];
  logic [7:0]  stage_mask_q [2];
  logic [63:0] stage_data_q [2];
  logic [3:0]  macro_write_q;
  logic [8:0]  row_address_q [2];
  logic [63:0] row_data_q [2];
  logic [7:0]  row_mask_q [2];
  logic [1:0]  row_write;
  logic [1:0]  row_source;
  logic [7:0]  row_mask [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      row_source[r] = ~(grant[0] & (target_row[0] == 1'(r)));
      row_write[r] = (grant[0] & (target_row[0] == 1'(r))) | (grant[1] & (target_row[1] == 1'(r)));
      for (int j = 0; j < 8; j++) begin
        row_mask[r][j] = 4'(j) < entry_count[row_source[r]];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_write_q <= '0;
      macro_write_q <= '0;
    end else begin
      for (int r = 0; r < 2; r++) begin
        stage_write_q[2 * r] <= row_write[r] & (|row_mask[r][3:0]);
        stage_write_q[2 * r + 1] <= row_write[r] & (|row_mask[r][7:4]);
      end
      macro_write_q <= stage_write_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      stage_source_q[r] <= row_source[r];
      stage_address_q[r] <= {write_block[row_source[r]][4:0], entry_word[row_source[r]]};
      stage_mask_q[r] <= row_mask[r];
    end
    for (int k = 0; k < 2; k++) begin
      if (grant[k]) begin
        stage_data_q[k] <= entry_data[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      row_address_q[r] <= stage_address_q[r];
      row_data_q[r] <= stage_data_q[stage_source_q[r]];
      row_mask_q[r] <= stage_mask_q[r];
    end
  end

  // MACROS
  logic [1:0]  row_read;
  logic [1:0]  read_row_q;
  logic [31:0] macro_read_data [4];

  assign row_read[0] = read_enable & ~read_address[9];
  assign row_read[1] = read_enable & read_address[9];

  line_ram u_ram_0 (
    .clk           (clk),
    .write_enable  (macro_write_q[0]),
    .write_mask    (row_mask_q[0][3:0]),
    .write_address (row_address_q[0]),
    .write_data    (row_data_q[0][31:0]),
    .read_enable   (row_read[0]),
    .read_address  (read_address[8:0]),
    .read_data     (macro_read_data[0])
  );

  line_ram u_ram_1 (
    .clk           (clk),
    .write_enable  (macro_write_q[1]),
    .write_mask    (row_mask_q[0][7:4]),
    .write_address (row_address_q[0]),
    .write_data    (row_data_q[0][63:32]),
    .read_enable   (row_read[0]),
    .read_address  (read_address[8:0]),
    .read_data     (macro_read_data[1])
  );

  line_ram u_ram_2 (
    .clk           (clk),
    .write_enable  (macro_write_q[2]),
    .write_mask    (row_mask_q[1][3:0]),
    .write_address (row_address_q[1]),
    .write_data    (row_data_q[1][31:0]),
    .read_enable   (row_read[1]),
    .read_address  (read_address[8:0]),
    .read_data     (macro_read_data[2])
  );

  line_ram u_ram_3 (
    .clk           (clk),
    .write_enable  (macro_write_q[3]),
    .write_mask    (row_mask_q[1][7:4]),
    .write_address (row_address_q[1]),
    .write_data    (row_data_q[1][63:32]),
    .read_enable   (row_read[1]),
    .read_address  (read_address[8:0]),
    .read_data     (macro_read_data[3])
  );

  // Read row, delayed to rdata_q
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_row_q <= '0;
    end else begin
      read_row_q <= {read_row_q[0], read_address[9]};
    end
  end

  assign read_data = read_row_q[1] ? {macro_read_data[3], macro_read_data[2]} : {macro_read_data[1], macro_read_data[0]};

  // DESCRIPTOR QUEUE ENTRIES
  for (genvar link = 0; link < 2; link++) begin : g_queue
    for (genvar slot = 0; slot < 8; slot++) begin : g_entry
      logic        entry_enable;
      logic        entry_clock;
      logic [33:0] entry_q;

      assign entry_enable = push_descriptor[link] & (queue_write_q[link] == 3'(slot));

      clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (entry_enable),
        .test_mode (test_mode),
        .gated_clk (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        entry_q <= descriptor_in[link];
      end

      assign queue_entry[link][slot] = entry_q;
    end
  end

  // DESCRIPTOR QUEUE POINTERS
  assign queue_pop[0] = descriptor_pop & ~descriptor_link;
  assign queue_pop[1] = descriptor_pop & descriptor_link;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        queue_write_q[k] <= '0;
        queue_read_q[k] <= '0;
        occupancy_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 2; k++) begin
        if (push_descriptor[k]) begin
          queue_write_q[k] <= queue_write_q[k] + 3'd1;
        end
        if (queue_pop[k]) begin
          queue_read_q[k] <= queue_read_q[k] + 3'd1;
        end
        occupancy_q[k] <= occupancy_q[k] + {3'd0, push_descriptor[k]} - {3'd0, queue_pop[k]};
      end
    end
  end

  // ORDER QUEUE
  // Both links completing in one cycle are entered lower link first. The queue
  // holds both descriptor queues in full, so it cannot overflow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_link_q <= '0;
      order_write_q <= '0;
      order_read_q <= '0;
      order_count_q <= '0;
    end else begin
      if (push_descriptor[0]) begin
        order_link_q[order_write_q] <= 1'b0;
      end
      if (push_descriptor[1]) begin
        order_link_q[order_write_q + {3'd0, push_descriptor[0]}] <= 1'b1;
      end
      order_write_q <= order_write_q + {3'd0, push_descriptor[0]} + {3'd0, push_descriptor[1]};
      if (descriptor_pop) begin
        order_read_q <= order_read_q + 4'd1;
      end
      order_count_q <= order_count_q + {4'd0, push_descriptor[0]} + {4'd0, push_descriptor[1]} - {4'd0, descriptor_pop};
    end
  end

  // SCHEDULER SIDE
  assign descriptor_valid = order_count_q != 5'd0;
  assign descriptor_link = order_link_q[order_read_q];
  assign descriptor = descriptor_link ? queue_entry[1][queue_read_q[1]] : queue_entry[0][queue_read_q[0]];

  // STATUS
  logic [1:0] error_dropped_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_dropped_q <= '0;
    end else begin
      error_dropped_q <= drop_error;
    end
  end

  assign error_dropped = error_dropped_q;
  assign pool_empty = (&free_q) & ~(|store_valid_q) & (occupancy_q[0] == 4'd0) & (occupancy_q[1] == 4'd0) & ~scheduler_holding & (&writer_empty);

endmodule
