`timescale 1ns/1ps

module csitx_tb;
  import csitx_model_pkg::*;
  import csitx_tb_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h00C;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam bit [11:0] REG_CLEAR = 12'h014;
  localparam bit [31:0] ID_VALUE = 32'h4353_4932;

  function automatic bit [11:0] reg_link(int k);
    return 12'h020 + 12'(16 * k);
  endfunction

  function automatic bit [11:0] reg_count(int k, int c);
    return 12'h100 + 12'(32 * k + 4 * c);
  endfunction

  function automatic bit [11:0] reg_misalign(int p);
    return 12'h180 + 12'(4 * p);
  endfunction

  // PHY AND SOURCE TIMING
  localparam real LINK_PERIOD = 10.666;
  localparam real AHB_PERIOD = 20.0;
  localparam int READY_DELAY = 16;       // request rise to ready
  localparam int BURST_GAP = 28;         // request fall to next ready
  localparam int DISABLE_LEAD = 14;      // words from a CTRL write to the STATUS read that shows it done
  localparam int LOOKAHEAD = 8;          // slots queued ahead of each link's pins
  localparam int FULL_RATE = 11 * 64;    // 11 of 16 words, in 1/64 word
  localparam real ORDER_MARGIN = 1000.0; // completion time uncertainty, ns
  localparam int LATENCY_LIMIT = 40;
  localparam real WINDOW_NS = 1000.0;    // after a CTRL write or a core reset

  // RUN STATE
  string test_name = "workload";
  int skew_limit = 4;                    // EB_DEPTH / 4, from +eb_depth=N
  bit trace = 0;
  int errors = 0;
  bit [31:0] rng_state = 32'h2545_F491;
  real core_period = 13.333;
  real link_period[4] = '{LINK_PERIOD, LINK_PERIOD, LINK_PERIOD, LINK_PERIOD};
  real link_phase[4] = '{0.0, 0.0, 0.0, 0.0};
  bit clocks_run = 0;
  bit checks_on = 0;
  longint core_cycle = 0;
  longint core_edges = 0;

  // DUT PORTS
  logic [3:0] link_clk = 4'b0;
  logic [3:0] link_rst_n = 4'b0;
  logic [31:0] link_data[4] = '{32'h0, 32'h0, 32'h0, 32'h0};
  logic [1:0] link_type[4] = '{2'd0, 2'd0, 2'd0, 2'd0};
  logic core_clk = 0;
  logic core_rst_n = 0;
  wire [63:0] ppi0_data;
  wire [63:0] ppi1_data;
  wire ppi0_request;
  wire ppi1_request;
  logic ppi_ready[2] = '{1'b0, 1'b0};
  logic ahb_hclk = 0;
  logic ahb_hresetn = 0;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = 12'h0;
  logic [1:0] ahb_htrans = 2'd0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'h0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;
  wire [36:0] scan_out;

  // single subordinate on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  csitx dut (
    .link0_clk(link_clk[0]), .link0_rst_n(link_rst_n[0]), .link0_data(link_data[0]), .link0_type(link_type[0]),
    .link1_clk(link_clk[1]), .link1_rst_n(link_rst_n[1]), .link1_data(link_data[1]), .link1_type(link_type[1]),
    .link2_clk(link_clk[2]), .link2_rst_n(link_rst_n[2]), .link2_data(link_data[2]), .link2_type(link_type[2]),
    .link3_clk(link_clk[3]), .link3_rst_n(link_rst_n[3]), .link3_data(link_data[3]), .link3_type(link_type[3]),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .ppi0_data(ppi0_data), .ppi0_request(ppi0_request), .ppi0_ready(ppi_ready[0]),
    .ppi1_data(ppi1_data), .ppi1_request(ppi1_request), .ppi1_ready(ppi_ready[1]),
    .ahb_hclk(ahb_hclk), .ahb_hresetn(ahb_hresetn), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(37'h0), .scan_out(scan_out)
  );

  // UTILITIES
  function automatic bit [31:0] rng32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  // Skew held to the tolerance of the depth under test
  function automatic int limited_skew(int skew);
    if (skew > skew_limit) return skew_limit;
    if (skew < -skew_limit) return -skew_limit;
    return skew;
  endfunction

  function automatic int rng_range(int low, int high);
    return low + int'(rng32() % (high - low + 1));
  endfunction

  // Errors are queued and printed by one process: Verilator inlines every
  // call of a function, and the bench's size then grows with each call.
  string error_text[$];
  real error_time[$];
  longint error_cycle[$];

  function automatic void fail(string message);
    error_text.push_back(message);
    error_time.push_back($realtime);
    error_cycle.push_back(core_cycle);
  endfunction

  task automatic print_errors();
    while (error_text.size() > 0) begin
      errors++;
      if (errors <= 60)
        $display("ERROR t=%0.3f ns, core cycle %0d: %s", error_time[0], error_cycle[0], error_text[0]);
      void'(error_text.pop_front());
      void'(error_time.pop_front());
      void'(error_cycle.pop_front());
    end
  endtask

  initial
    forever begin
      #100.0;
      print_errors();
      if (errors >= 200) begin
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    end

  function automatic string bytes_text(const ref byte_queue_t data, input int from, input int count);
    string text = "";
    for (int i = from; i < from + count && i < data.size(); i++)
      text = {text, $sformatf("%02h ", data[i])};
    return text;
  endfunction

  // CLOCKS
  // Each edge time is accumulated in real time, so that a ppm offset far
  // below the 1 ps resolution still gives the right mean frequency.
  initial begin : core_clock
    real edge_time;
    wait (clocks_run);
    edge_time = $realtime;
    forever begin
      edge_time += core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin : ahb_clock
    real edge_time;
    wait (clocks_run);
    edge_time = $realtime + 3.1;
    forever begin
      edge_time += AHB_PERIOD / 2.0;
      #(edge_time - $realtime);
      ahb_hclk = ~ahb_hclk;
    end
  end

  real phase_step[4] = '{0.0, 0.0, 0.0, 0.0};   // one-off stretch of a link clock half period

  for (genvar k = 0; k < 4; k++) begin : g_link_clock
    initial begin
      real edge_time;
      wait (clocks_run);
      edge_time = $realtime + link_phase[k];
      forever begin
        edge_time += link_period[k] / 2.0 + phase_step[k];
        phase_step[k] = 0.0;
        #(edge_time - $realtime);
        link_clk[k] = ~link_clk[k];
      end
    end
  end

  real last_core_rise = 0.0;

  always @(posedge core_clk) begin
    core_edges++;
    last_core_rise = $realtime;
  end

  // MODEL AND SCOREBOARD STATE
  csitx_link_model model[4];
  csitx_packet expected[4][$];
  int serial = 0;
  real uncertain_until[4] = '{0.0, 0.0, 0.0, 0.0};
  bit droppable_mode[4] = '{0, 0, 0, 0};
  int pool_drops[4] = '{0, 0, 0, 0};
  int received[4] = '{0, 0, 0, 0};
  int overflow_min[4] = '{0, 0, 0, 0};
  int overflow_max[4] = '{0, 0, 0, 0};
  int misalign_expected[2] = '{0, 0};

  // lines of one format counted on each bonded pair
  int rate_input_bytes[2] = '{0, 0};     // payload of a counted line, 0 for none
  bit [5:0] rate_output_type[2];
  int rate_output_bytes[2];
  real rate_low[2];                      // input bytes a core_clk cycle
  real rate_high[2];
  csitx_packet rate_lines[2][$];
  bit rate_sent[int];                    // serials of counted lines that were sent

  // bench copies of the registers
  bit [31:0] shadow_ctrl = 0;
  bit [31:0] shadow_link[4] = '{0, 0, 0, 0};
  bit [31:0] shadow_irq_enable = 0;
  real fs_guard_until[4] = '{0.0, 0.0, 0.0, 0.0};

  int output_sync_group = -1;            // sync group of the word being fed

  int discard_outputs[4] = '{0, 0, 0, 0};   // model packets that a full descriptor queue drops
  bit count_losses = 0;                     // count packets never sent instead of failing on each
  int lost_packets[4] = '{0, 0, 0, 0};
  bit count_unmatched = 0;                  // count packets that match nothing instead of failing on each
  int unmatched_packets[2] = '{0, 0};
  int received_mark[4] = '{0, 0, 0, 0};

  function automatic void route_model_output(int k, real end_time);
    while (model[k].output_queue.size() > 0) begin
      csitx_packet packet = model[k].output_queue.pop_front();
      if (discard_outputs[k] > 0) begin
        discard_outputs[k]--;
        pool_drops[k]++;
        if (trace)
          $display("trace %0.1f dropped for a full queue: %s", end_time, packet.describe());
        continue;
      end
      packet.end_time = end_time;
      packet.sync_group = output_sync_group;
      packet.serial = serial++;
      packet.optional = end_time < uncertain_until[k];
      packet.droppable = droppable_mode[k];
      if (k % 2 == 0 && is_rate_line(k / 2, packet.bytes[0], packet.word_count(), packet.bytes.size()))
        rate_lines[k / 2].push_back(packet);
      if (trace)
        $display("trace %0.1f expect %0d %s%s", end_time, packet.serial, packet.describe(),
                 packet.optional ? " optional" : "");
      expected[k].push_back(packet);
    end
  endfunction

  function automatic void mark_uncertain(int k, real from_time, real until_time);
    foreach (expected[k][i])
      if (expected[k][i].end_time > from_time)
        expected[k][i].optional = 1;
    if (until_time > uncertain_until[k])
      uncertain_until[k] = until_time;
  endfunction

  function automatic int mandatory_waiting(int k);
    int count = 0;
    foreach (expected[k][i])
      if (!expected[k][i].optional && !expected[k][i].droppable)
        count++;
    return count;
  endfunction

  // LINK SOURCES
  source_packet tx_queue[4][$];
  source_packet current[4];
  int word_index[4] = '{0, 0, 0, 0};
  int gap_count[4] = '{0, 0, 0, 0};
  slot_t link_slots[4][$];
  int since_align[4] = '{0, 0, 0, 0};
  int align_interval[4] = '{200, 200, 200, 200};
  int window_cost[4][16] = '{default: '{default: 0}};
  int window_sum[4] = '{0, 0, 0, 0};
  int window_pos[4] = '{0, 0, 0, 0};
  int rate_limit[4] = '{FULL_RATE, FULL_RATE, FULL_RATE, FULL_RATE};
  int overflow_left[4] = '{0, 0, 0, 0};
  int block_slots[4] = '{0, 0, 0, 0};
  bit source_run[4] = '{0, 0, 0, 0};
  bit pair_source[2] = '{0, 0};
  int pair_skew[2] = '{0, 0};
  int skew_target[2] = '{0, 0};
  bit corrupt_align[2] = '{0, 0};
  bit pair_needs_align[2] = '{0, 0};
  int pad_words[2] = '{0, 0};
  bit pair_lost[2] = '{0, 0};            // words up to the next align pair are lost
  bit lone_idle[2] = '{0, 0};            // send a lone align word in the next idle slot
  int lone_side[2] = '{0, 0};            // 0 lower, 1 upper link
  int lone_realign[2] = '{0, 0};         // align pair this many words after a lone word, 0 as usual
  int lone_follow[2] = '{0, 0};          // a lone align word on the other link this many slots later
  int follow_left[2] = '{0, 0};
  int lone_sent[2] = '{0, 0};
  int lost_headers[2] = '{0, 0};
  int sync_arrived[4] = '{-1, -1, -1, -1};
  real sync_go_time[2] = '{0.0, 0.0};
  int sync_go_group[2] = '{-1, -1};
  real last_line_end[4] = '{0.0, 0.0, 0.0, 0.0};
  int same_cycle_lines = 0;
  int paired_lines = 0;

  function automatic int window_room(int k, int cost);
    return window_sum[k] - window_cost[k][window_pos[k]] + cost <= rate_limit[k];
  endfunction

  function automatic void window_push(int k, int cost);
    window_sum[k] += cost - window_cost[k][window_pos[k]];
    window_cost[k][window_pos[k]] = cost;
    window_pos[k] = (window_pos[k] + 1) % 16;
  endfunction

  int fixed_align[4] = '{0, 0, 0, 0};    // align spacing when not random

  // corrupted align word while a pair is not aligned
  typedef enum int {
    FILLER_OFF,
    FILLER_HOLD,                         // data words only, no align word
    FILLER_ARMED,                        // corrupt the third word of the next burst
    FILLER_CORRUPTED,                    // counting down to the align pair
    FILLER_LOST                          // data words up to the realigning pair
  } filler_state_t;

  filler_state_t filler_state[2] = '{FILLER_OFF, FILLER_OFF};
  int corrupt_side[2] = '{0, 0};         // 0 lower, 1 upper link
  int corrupt_offset[2] = '{1, 1};       // link words ahead of the align pair
  int filler_slot[2] = '{0, 0};
  int words_to_align[2] = '{0, 0};

  function automatic int next_align_interval(int k);
    return fixed_align[k] > 0 ? fixed_align[k] : rng_range(48, 236);
  endfunction

  // rate cost of a packet's data words: the output bytes per input byte
  // under the frame's format, so that the converted rate keeps the bound
  function automatic int packet_data_cost(int k, source_packet packet);
    int out_bytes;
    if (!packet.is_long() || packet.payload.size() == 0)
      return 64;
    out_bytes = output_bytes(packet.di[5:0], packet.payload.size(), model[k].frame_cfg);
    if (out_bytes <= packet.payload.size())
      return 64;
    return (64 * out_bytes + packet.payload.size() - 1) / packet.payload.size();
  endfunction

  function automatic void feed_model(int k, bit [1:0] kind, bit [31:0] data, real send_time);
    model[k].take_word(kind, data);
    route_model_output(k, send_time);
  endfunction

  // PACKET LATENCY
  // With measure_packets set, the link word that completes expected packets
  // carries a tag, and the core_clk edge at which the DUT samples it is kept
  // until the packet's first PPI word shows.
  bit measure_packets = 0;
  int packet_tags = 0;
  int tag_of_serial[int];
  longint tag_edge[int];

  function automatic bit [31:0] packet_tag(int first_serial);
    if (!measure_packets || serial == first_serial)
      return 0;
    packet_tags++;
    for (int s = first_serial; s < serial; s++)
      tag_of_serial[s] = packet_tags;
    return packet_tags;
  endfunction

  // whether the packet at the head of a link's queue may start in a slot
  // that reaches the pins at send_time
  function automatic bit packet_may_start(int k, real send_time);
    source_packet packet = tx_queue[k][0];
    int port = k / 2;
    int partner = k ^ 1;
    if (block_slots[k] > 0)
      return 0;
    if (gap_count[k] < packet.gap_before)
      return 0;
    if (packet.is_frame_start() && send_time < fs_guard_until[k])
      return 0;
    if (packet.sync_group >= 0) begin
      sync_arrived[k] = packet.sync_group;
      if (sync_go_group[port] != packet.sync_group) begin
        if (sync_arrived[partner] != packet.sync_group)
          return 0;
        sync_go_group[port] = packet.sync_group;
        sync_go_time[port] = send_time + 20 * link_period[k];
      end
      if (send_time < sync_go_time[port])
        return 0;
    end
    return 1;
  endfunction

  bit frame_open[4] = '{0, 0, 0, 0};

  function automatic void start_packet(int k, int cost_link);
    current[k] = tx_queue[k].pop_front();
    if (trace)
      $display("trace %0.1f source %0d DI %02h data %04h header flip %08h crc flip %04h words %0d", $realtime, k,
               current[k].di, current[k].data_field, current[k].header_flip, current[k].crc_flip,
               current[k].data_words);
    if (current[k].di[5:0] == DT_FS)
      frame_open[k] = 1;
    if (current[k].di[5:0] == DT_FE)
      frame_open[k] = 0;
    current[k].data_cost = packet_data_cost(cost_link, current[k]);
    current[k].build(rng_state);
    word_index[k] = 0;
    gap_count[k] = 0;
  endfunction

  function automatic void push_slot(int k);
    slot_t slot;
    int cost = 0;
    real send_time = $realtime + (link_slots[k].size() + 1) * link_period[k];
    slot.kind = WORD_IDLE;
    slot.data = rng32();
    slot.mark = 0;
    slot.tag = 0;
    if (block_slots[k] > 0)
      block_slots[k]--;

    if (overflow_left[k] > 0) begin
      // words beyond the link rate, outside any packet
      overflow_left[k]--;
      slot.kind = WORD_DATA;
      feed_model(k, slot.kind, slot.data, send_time);
      window_push(k, 64);
      since_align[k]++;
      link_slots[k].push_back(slot);

      // an align word is the next word, so that it can carry the loss
      if (overflow_left[k] == 0 && since_align[k] >= 32)
        since_align[k] = align_interval[k];
      return;
    end

    if (since_align[k] >= align_interval[k] && window_room(k, 64)) begin
      slot.kind = WORD_ALIGN;
      slot.data = 32'h0;
      window_push(k, 64);
      since_align[k] = 0;
      align_interval[k] = next_align_interval(k);
      gap_count[k]++;
      link_slots[k].push_back(slot);
      return;
    end
    since_align[k]++;

    if (current[k] == null && tx_queue[k].size() > 0 && packet_may_start(k, send_time))
      start_packet(k, k);
    if (current[k] != null) begin
      cost = word_index[k] == 0 ? 64 : current[k].data_cost;
      if (window_room(k, cost)) begin
        int first_serial = serial;
        slot.kind = current[k].word_kind[word_index[k]];
        slot.data = current[k].word_data[word_index[k]];
        word_index[k]++;
        output_sync_group = current[k].sync_group;
        feed_model(k, slot.kind, slot.data, send_time);
        output_sync_group = -1;
        slot.tag = packet_tag(first_serial);
        if (word_index[k] == current[k].word_kind.size()) begin
          slot.mark = current[k].measure_latency;
          if (current[k].sync_group >= 0)
            note_line_end(k, send_time);
          current[k] = null;
        end
      end else
        cost = 0;
    end else begin
      cost = 0;
      gap_count[k]++;
    end
    window_push(k, cost);
    link_slots[k].push_back(slot);
  endfunction

  function automatic void note_line_end(int k, real send_time);
    last_line_end[k] = send_time;
    if (k % 2 == 1 && last_line_end[k - 1] > 0.0) begin
      real difference = send_time - last_line_end[k - 1];
      paired_lines++;
      if (difference < 0.5 && difference > -0.5)
        same_cycle_lines++;
    end
  endfunction

  // BONDED LINE RATE
  real pair_packet_start[2] = '{0.0, 0.0};

  // counts lines of one input format and size on a bonded pair, converted
  // under the lower link's format fields as they are written now
  function automatic void watch_rate(int p, bit [5:0] dt, int pixels);
    link_cfg_t cfg = model[2 * p].cfg;
    rate_input_bytes[p] = line_bytes(dt, pixels);
    rate_output_type[p] = output_dt(dt, cfg);
    rate_output_bytes[p] = output_bytes(dt, rate_input_bytes[p], cfg);
    rate_low[p] = 1.0e9;
    rate_high[p] = 0.0;
    rate_lines[p].delete();
  endfunction

  function automatic bit is_rate_line(int p, bit [7:0] di, bit [15:0] word_count, int length);
    return rate_input_bytes[p] > 0 && pair_source[p] && length > 4 && di[5:0] == rate_output_type[p]
           && word_count == 16'(rate_output_bytes[p]);
  endfunction

  // input bytes of a counted line a core_clk cycle, header to last word
  function automatic void note_rate(int p, source_packet packet, real end_time);
    real rate;
    if (rate_input_bytes[p] == 0 || packet.payload.size() != rate_input_bytes[p])
      return;
    rate = 4.0 * packet.word_kind.size() * core_period / (end_time - pair_packet_start[p] + link_period[2 * p]);
    if (rate < rate_low[p])
      rate_low[p] = rate;
    if (rate > rate_high[p])
      rate_high[p] = rate;
  endfunction

  // Bonded pair: word 2i on the lower link and 2i+1 on the upper link of
  // each slot, idle and align words in the same slots on both.
  function automatic bit pair_next_word(int p, real send_time, output bit [1:0] kind, output bit [31:0] data);
    int lower = 2 * p;
    if (current[lower] == null) begin
      if (tx_queue[lower].size() == 0 || pair_needs_align[p] || !packet_may_start(lower, send_time))
        return 0;
      start_packet(lower, lower);
      pair_packet_start[p] = send_time;
    end
    kind = current[lower].word_kind[word_index[lower]];
    data = current[lower].word_data[word_index[lower]];
    word_index[lower]++;
    if (word_index[lower] == current[lower].word_kind.size()) begin
      note_rate(p, current[lower], send_time);
      current[lower] = null;
    end
    return 1;
  endfunction

  // time at which the DUT samples slot n of a link's queue, from the link's
  // last rising edge, for a link whose source runs on another clock
  real last_link_rise[4] = '{0.0, 0.0, 0.0, 0.0};

  for (genvar k = 0; k < 4; k++) begin : g_link_rise
    always @(posedge link_clk[k])
      last_link_rise[k] = $realtime;
  end

  function automatic real slot_time(int k, int n);
    real next_fall = last_link_rise[k] + link_period[k] / 2.0;
    if (next_fall <= $realtime)
      next_fall += link_period[k];
    return next_fall + link_period[k] / 2.0 + n * link_period[k];
  endfunction

  // An align or filler slot pair that takes a gap in the lower link's window
  function automatic void push_gap_pair(int lower, slot_t slot_lower, slot_t slot_upper);
    window_push(lower, 64);
    gap_count[lower]++;
    link_slots[lower].push_back(slot_lower);
    link_slots[lower + 1].push_back(slot_upper);
  endfunction

  function automatic void push_pair_slot(int p);
    int lower = 2 * p;
    int upper = 2 * p + 1;
    slot_t slot_lower;
    slot_t slot_upper;
    bit [1:0] kind;
    bit [31:0] data;
    int cost;
    real send_time = $realtime + (link_slots[lower].size() + 1) * link_period[lower];
    real upper_time = slot_time(upper, link_slots[upper].size());
    real pair_time = upper_time > send_time ? upper_time : send_time;   // last word of the slot at the pins
    bit near_end;
    slot_lower = '{kind: WORD_IDLE, data: rng32(), mark: 0, tag: 0};
    slot_upper = '{kind: WORD_IDLE, data: rng32(), mark: 0, tag: 0};
    if (block_slots[lower] > 0)
      block_slots[lower]--;

    // skew changes add one idle slot to one link only
    if (current[lower] == null && tx_queue[lower].size() > 0 && tx_queue[lower][0].skew != NO_SKEW)
      skew_target[p] = tx_queue[lower][0].skew;
    if (skew_target[p] > pair_skew[p] && current[lower] == null) begin
      link_slots[upper].push_back(slot_upper);
      pair_skew[p]++;
      return;
    end
    if (skew_target[p] < pair_skew[p] && current[lower] == null) begin
      link_slots[lower].push_back(slot_lower);
      pair_skew[p]--;
      return;
    end

    if (filler_state[p] != FILLER_OFF) begin
      push_filler_slot(p, send_time);
      return;
    end

    // a pair takes no word before its first align pair
    if (pair_needs_align[p] && send_time > fs_guard_until[lower] && since_align[lower] >= 32)
      since_align[lower] = align_interval[lower];
    if (since_align[lower] >= align_interval[lower] && window_room(lower, 64)) begin
      if (send_time > fs_guard_until[lower])
        pair_needs_align[p] = 0;
      if (trace)
        $display("trace %0.1f pair %0d align", send_time, p);
      slot_lower.kind = WORD_ALIGN;
      slot_lower.data = 32'h0;
      slot_upper.kind = WORD_ALIGN;
      slot_upper.data = 32'h0;
      align_interval[lower] = next_align_interval(lower);
      pair_lost[p] = 0;
      if (corrupt_align[p]) begin
        // the upper align word arrives as a data word
        slot_upper.kind = WORD_DATA;
        slot_upper.data = rng32();
        corrupt_align[p] = 0;
        pair_lost[p] = 1;
        if (trace)
          $display("trace %0.1f pair %0d align word corrupted on link %0d", send_time, p, upper);
        align_interval[lower] = 40;
        block_slots[lower] = 120;
      end
      since_align[lower] = 0;
      push_gap_pair(lower, slot_lower, slot_upper);
      return;
    end
    since_align[lower]++;

    // an align word on the other link, while the pair searches
    if (follow_left[p] > 0) begin
      follow_left[p]--;
      if (follow_left[p] == 0) begin
        if (trace)
          $display("trace %0.1f pair %0d lone align word on link %0d", send_time, p, upper - lone_side[p]);
        if (lone_side[p] == 0)
          slot_upper = '{kind: WORD_ALIGN, data: 32'h0, mark: 0, tag: 0};
        else
          slot_lower = '{kind: WORD_ALIGN, data: 32'h0, mark: 0, tag: 0};
        push_gap_pair(lower, slot_lower, slot_upper);
        return;
      end
    end

    // one align word beside an idle slot, away from any align pair
    if (lone_idle[p] && current[lower] == null && tx_queue[lower].size() == 0 && since_align[lower] >= 32
        && window_room(lower, 64)) begin
      lone_idle[p] = 0;
      follow_left[p] = lone_follow[p];
      if (lone_side[p] == 0)
        slot_lower = '{kind: WORD_ALIGN, data: 32'h0, mark: 0, tag: 0};
      else
        slot_upper = '{kind: WORD_ALIGN, data: 32'h0, mark: 0, tag: 0};
      lone_align(p, send_time);
      push_gap_pair(lower, slot_lower, slot_upper);
      return;
    end

    // one align word among the last words of a packet
    near_end = 0;
    if (current[lower] != null)
      near_end = current[lower].lone_align_left > 0 && word_index[lower] > 0 && since_align[lower] >= 32
                 && current[lower].word_kind.size() - word_index[lower] <= current[lower].lone_align_left;
    if (near_end && current[lower].lone_beside_idle && window_room(lower, 64)) begin
      lone_side[p] = current[lower].lone_align_side;
      current[lower].lone_align_left = 0;
      if (lone_side[p] == 0)
        slot_lower = '{kind: WORD_ALIGN, data: 32'h0, mark: 0, tag: 0};
      else
        slot_upper = '{kind: WORD_ALIGN, data: 32'h0, mark: 0, tag: 0};
      realign_after_end(p, lone_side[p] == 0 ? send_time : upper_time);
      push_gap_pair(lower, slot_lower, slot_upper);
      return;
    end

    cost = current[lower] == null ? 64 : (word_index[lower] == 0 ? 64 : current[lower].data_cost);
    if (window_room(lower, cost)) begin
      // one align word beside a data word, well inside a long packet
      bit lone = current[lower] != null && current[lower].lone_align_after >= 0.0 && word_index[lower] > 0
                 && word_index[lower] + 2 < current[lower].word_kind.size()
                 && send_time - pair_packet_start[p] >= current[lower].lone_align_after && since_align[lower] >= 32;
      int lone_side_now;
      lone = lone || near_end;
      lone_side_now = lone ? current[lower].lone_align_side : 0;
      if (lone) begin
        current[lower].lone_align_after = -1.0;
        current[lower].lone_align_left = 0;
        lone_side[p] = lone_side_now;
        if (near_end)
          realign_after_end(p, lone_side_now == 0 ? send_time : upper_time);
        else
          lone_align(p, send_time);
      end
      if (pair_next_word(p, send_time, kind, data)) begin
        int first_serial = serial;
        slot_lower.kind = kind;
        slot_lower.data = data;
        if (!pair_lost[p])
          feed_model(lower, kind, data, pair_time);
        else if (kind == WORD_HEADER)
          lost_headers[p]++;
        slot_lower.tag = packet_tag(first_serial);
        first_serial = serial;
        if (pair_next_word(p, send_time, kind, data)) begin
          slot_upper.kind = kind;
          slot_upper.data = data;
        end else begin
          // pause after a packet that ends on the lower link
          slot_upper.kind = WORD_DATA;
          slot_upper.data = rng32();
          pad_words[p]++;
        end
        if (lone && lone_side_now == 0)
          slot_lower = '{kind: WORD_ALIGN, data: 32'h0, mark: 0, tag: 0};
        if (lone && lone_side_now == 1)
          slot_upper = '{kind: WORD_ALIGN, data: 32'h0, mark: 0, tag: 0};
        if (!pair_lost[p])
          feed_model(lower, slot_upper.kind, slot_upper.data, pair_time);
        else if (slot_upper.kind == WORD_HEADER)
          lost_headers[p]++;
        slot_upper.tag = packet_tag(first_serial);
        window_push(lower, cost);
      end else begin
        window_push(lower, 0);
        if (current[lower] == null)
          gap_count[lower]++;
      end
    end else begin
      window_push(lower, 0);
      if (current[lower] == null)
        gap_count[lower]++;
    end
    link_slots[lower].push_back(slot_lower);
    link_slots[upper].push_back(slot_upper);
  endfunction

  // A lone align word counts a misalignment and cuts the open packet, and the
  // words up to the next align pair, which comes at the usual interval, are
  // lost. The source goes on as before, so a packet that starts in that time
  // is lost too.
  function automatic void lone_align(int p, real send_time);
    if (trace)
      $display("trace %0.1f pair %0d lone align word on link %0d", send_time, p, 2 * p + lone_side[p]);
    model[2 * p].cut_packet();
    pair_lost[p] = 1;
    since_align[2 * p] = 0;
    if (lone_realign[p] > 0)
      align_interval[2 * p] = lone_realign[p];
    misalign_expected[p]++;
    lone_sent[p]++;
  endfunction

  // A lone align word near the end of a packet. The next align pair keeps the
  // other link's align words within 240 words of each other, and at least 40
  // words after the lone one, so that it comes after the packet's last word.
  real lone_time[2] = '{0.0, 0.0};       // the lone word at the pins

  function automatic void realign_after_end(int p, real pin_time);
    int since = since_align[2 * p];
    lone_align(p, pin_time);
    align_interval[2 * p] = since > 200 ? 40 : 240 - since;
    lone_time[p] = pin_time;
  endfunction

  // Data words at the full rate and outside any packet, so that no packet is
  // open across the words that a wrong pairing loses. The slots run in bursts
  // of 11 busy and 5 idle, so the corrupted word on the third slot of a burst
  // and the align pair up to 5 slots later are both busy.
  function automatic void push_filler_slot(int p, real send_time);
    int lower = 2 * p;
    int upper = 2 * p + 1;
    bit busy = filler_slot[p] % 16 < 11 && window_room(lower, 64);
    bit align_pair = 0;
    slot_t slot_lower;
    slot_t slot_upper;
    slot_lower = '{kind: busy ? WORD_DATA : WORD_IDLE, data: rng32(), mark: 0, tag: 0};
    slot_upper = '{kind: busy ? WORD_DATA : WORD_IDLE, data: rng32(), mark: 0, tag: 0};
    filler_slot[p]++;

    case (filler_state[p])
      FILLER_ARMED:
        if (busy && filler_slot[p] % 16 == 3) begin
          if (corrupt_side[p] == 0)
            slot_lower = '{kind: WORD_ALIGN, data: 32'h0, mark: 0, tag: 0};
          else
            slot_upper = '{kind: WORD_ALIGN, data: 32'h0, mark: 0, tag: 0};
          words_to_align[p] = corrupt_offset[p];
          filler_state[p] = FILLER_CORRUPTED;
          if (trace)
            $display("trace %0.1f pair %0d data word on link %0d becomes an align word, %0d words ahead", send_time,
                     p, lower + corrupt_side[p], corrupt_offset[p]);
        end
      FILLER_CORRUPTED: begin
        words_to_align[p]--;
        if (words_to_align[p] == 0) begin
          align_pair = 1;
          filler_state[p] = FILLER_LOST;
        end
      end
      FILLER_LOST:
        if (busy && since_align[lower] >= align_interval[lower]) begin
          align_pair = 1;
          pair_needs_align[p] = 0;
          filler_state[p] = FILLER_OFF;
        end
      default: ;
    endcase

    if (align_pair) begin
      if (trace)
        $display("trace %0.1f pair %0d align", send_time, p);
      slot_lower = '{kind: WORD_ALIGN, data: 32'h0, mark: 0, tag: 0};
      slot_upper = '{kind: WORD_ALIGN, data: 32'h0, mark: 0, tag: 0};
      since_align[lower] = 0;
      align_interval[lower] = next_align_interval(lower);
      gap_count[lower]++;
    end else
      since_align[lower]++;
    window_push(lower, busy ? 64 : 0);
    link_slots[lower].push_back(slot_lower);
    link_slots[upper].push_back(slot_upper);
  endfunction

  // producers run on the rising edge, a slot ahead of the drivers
  for (genvar k = 0; k < 4; k++) begin : g_link_source
    always @(posedge link_clk[k]) begin
      if (source_run[k]) begin
        if (pair_source[k / 2]) begin
          if (k % 2 == 0)
            while (link_slots[k].size() < LOOKAHEAD || link_slots[k + 1].size() < LOOKAHEAD)
              push_pair_slot(k / 2);
        end else
          while (link_slots[k].size() < LOOKAHEAD)
            push_slot(k);
      end
    end
  end

  // DRIVERS AND LINK RESET RELEASE
  bit release_request[4] = '{0, 0, 0, 0};
  real release_time[4] = '{0.0, 0.0, 0.0, 0.0};
  bit mark_pending[4] = '{0, 0, 0, 0};
  bit [31:0] tag_pending[4] = '{0, 0, 0, 0};
  longint mark_edges[4] = '{0, 0, 0, 0};
  bit latency_armed[2] = '{0, 0};
  int latency_link[2] = '{0, 0};
  int latency_max = 0;
  int latency_count = 0;

  for (genvar k = 0; k < 4; k++) begin : g_link_driver
    always @(negedge link_clk[k]) begin
      slot_t slot;
      slot = '{kind: WORD_IDLE, data: rng32(), mark: 0, tag: 0};
      if (link_slots[k].size() > 0)
        slot = link_slots[k].pop_front();
      link_data[k] <= slot.data;
      link_type[k] <= slot.kind;
      mark_pending[k] <= slot.mark;
      tag_pending[k] <= slot.tag;

      // release in the same half cycle as a non-idle word
      if (release_request[k] && (slot.kind == WORD_HEADER || slot.kind == WORD_DATA)) begin
        link_rst_n[k] = 1'b1;
        release_request[k] = 0;
        release_time[k] = $realtime;
      end
    end

    always @(posedge link_clk[k]) begin
      if (mark_pending[k]) begin
        mark_edges[k] = core_edges;
        latency_armed[k / 2] = 1;
        latency_link[k / 2] = k;
      end
      if (tag_pending[k] != 0)
        tag_edge[tag_pending[k]] = core_edges;
    end
  end

  // PPI RECEIVERS
  bit hold_ready[2] = '{0, 0};
  int mark_at_words[2] = '{0, 0};        // note when this many words of a long packet are left
  bit hold_at_mark[2] = '{0, 0};         // and hold ready low from there
  bit mark_seen[2] = '{0, 0};
  real no_start_after[2] = '{1.0e30, 1.0e30};   // a disable has arrived
  real word_time[2] = '{0.0, 0.0};       // core_clk edge that first put the present word out
  real start_times[2][$];                // first-word times of the latest packets
  byte unsigned start_di[2][$];
  real first_end_time[2] = '{0.0, 0.0};  // end of the first packet after first_end_armed
  bit first_end_armed[2] = '{0, 0};
  bit force_ready[2] = '{0, 0};
  bit stall_mode[2] = '{0, 0};
  int stall_left[2] = '{0, 0};
  int extra_delay[2] = '{0, 0};
  bit chained_on[2] = '{0, 0};
  real chained_stable_from[2] = '{0.0, 0.0};
  real port_quiet_from[2] = '{1.0e30, 1.0e30};

  logic previous_request[2] = '{0, 0};
  logic previous_ready[2] = '{0, 0};
  logic [63:0] previous_data[2] = '{64'h0, 64'h0};
  longint rise_cycle[2] = '{-1000, -1000};
  longint fall_cycle[2] = '{-1000, -1000};
  real burst_start_time[2] = '{0.0, 0.0};
  bit in_packet[2] = '{0, 0};
  bit packet_done[2] = '{0, 0};
  int packet_length[2] = '{0, 0};
  byte_queue_t packet_bytes[2];
  longint packet_first_cycle[2] = '{0, 0};
  int line_cycles = 0;

  bit burst_flagged[2] = '{0, 0};

  // packet latency of one mix, with measure_packets set
  longint word_edges[2] = '{0, 0};       // core_clk edge that put the present PPI word out
  longint packet_first_edges[2] = '{0, 0};
  int latency_measured[2] = '{0, 0};
  int latency_worst[2] = '{0, 0};
  int latency_over[2] = '{0, 0};
  string latency_worst_packet[2];
  string unmatched_first[2];

  function automatic void note_latency(int p, csitx_packet packet);
    int tag;
    int cycles;
    if (!tag_of_serial.exists(packet.serial))
      return;
    tag = tag_of_serial[packet.serial];
    tag_of_serial.delete(packet.serial);
    if (!tag_edge.exists(tag))
      return;
    cycles = int'(packet_first_edges[p] - tag_edge[tag]);
    latency_measured[p]++;
    if (cycles > LATENCY_LIMIT)
      latency_over[p]++;
    if (cycles > latency_worst[p]) begin
      latency_worst[p] = cycles;
      latency_worst_packet[p] = packet.describe();
    end
  endfunction

  // A packet that matches nothing: its CRC tells a payload taken from other
  // words (inverted or wrong) from a whole packet out of its order (good).
  function automatic string unmatched_text(const ref byte_queue_t got);
    byte unsigned payload[$];
    int count = {got[2], got[1]};
    bit [15:0] crc;
    bit [15:0] footer;
    string text = $sformatf("DI %02h data %04h, %0d bytes", got[0], count, got.size());
    if (got[0][5:0] < 6'h10 || got.size() != count + 6)
      return text;
    for (int i = 0; i < count; i++)
      payload.push_back(got[4 + i]);
    crc = crc16(payload);
    footer = {got[count + 5], got[count + 4]};
    if (footer == crc)
      return {text, ", CRC good"};
    if (footer == ~crc)
      return {text, ", CRC inverted"};
    return {text, $sformatf(", CRC %04h for a payload CRC of %04h", footer, crc)};
  endfunction

  function automatic bit chained_allowed(int p);
    return chained_on[p] || burst_start_time[p] < chained_stable_from[p];
  endfunction

  function automatic void receive_packet(int p, byte_queue_t got, int cycles);
    int best_link = -1;
    int best_index = -1;
    int best_skips = 1 << 30;
    string text;
    if (trace)
      $display("trace %0.1f port %0d received DI %02h data %04h, %0d bytes", $realtime, p, got[0], {got[2], got[1]},
               got.size());
    for (int j = 0; j < 2; j++) begin
      int k = 2 * p + j;
      for (int i = 0; i < expected[k].size(); i++) begin
        if (expected[k][i].bytes == got) begin
          if (i < best_skips || (i == best_skips && expected[k][i].end_time < expected[best_link][best_index].end_time)) begin
            best_link = k;
            best_index = i;
            best_skips = i;
          end
          break;
        end
        if (!expected[k][i].optional && !expected[k][i].droppable)
          break;
      end
    end

    // a match further on means that mandatory packets were lost
    if (best_link < 0)
      for (int j = 0; j < 2 && best_link < 0; j++) begin
        int k = 2 * p + j;
        foreach (expected[k][i])
          if (expected[k][i].bytes == got) begin
            for (int m = 0; m < i; m++)
              if (!expected[k][m].optional && !expected[k][m].droppable) begin
                if (count_losses)
                  lost_packets[k]++;
                else
                  fail($sformatf("port %0d never sent %s, sent by the source at t=%0.1f ns, before %s", p,
                                 expected[k][m].describe(), expected[k][m].end_time, expected[k][i].describe()));
              end
            best_link = k;
            best_index = i;
            break;
          end
      end

    if (best_link < 0 && count_unmatched) begin
      if (unmatched_packets[p] == 0)
        unmatched_first[p] = unmatched_text(got);
      unmatched_packets[p]++;
      return;
    end
    if (best_link < 0) begin
      text = $sformatf("port %0d received a packet that matches no expected packet: DI %02h data %04h, %0d bytes: %s",
                       p, got[0], {got[2], got[1]}, got.size(), bytes_text(got, 0, 16));
      for (int j = 0; j < 2; j++) begin
        int k = 2 * p + j;
        if (expected[k].size() == 0)
          text = {text, $sformatf("\n  link %0d expects nothing", k)};
        else begin
          csitx_packet head = expected[k][0];
          int shown = 0;
          text = {text, $sformatf("\n  link %0d expects %s%s, sent by t=%0.1f ns: %s", k, head.describe(),
                                  head.optional ? " (optional)" : "", head.end_time, bytes_text(head.bytes, 0, 16))};
          for (int i = 0; i < head.bytes.size() && i < got.size() && shown < 8; i++)
            if (head.bytes[i] != got[i]) begin
              text = {text, $sformatf("\n    byte %0d: expected %02h, seen %02h", i, head.bytes[i], got[i])};
              shown++;
            end
        end
      end
      fail(text);
      return;
    end

    // order against the other link of the port
    for (int j = 0; j < 2; j++) begin
      int k = 2 * p + j;
      if (k == best_link)
        continue;
      foreach (expected[k][i]) begin
        if (expected[k][i].optional || expected[k][i].droppable)
          continue;
        if (expected[k][i].end_time + ORDER_MARGIN < expected[best_link][best_index].end_time)
          fail($sformatf("port %0d sent %s before the older %s", p, expected[best_link][best_index].describe(),
                         expected[k][i].describe()));
        // lines sent in step on links with one clock and one format end in
        // the same cycle, and the lower link goes first
        if (k < best_link && link_period[k] == link_period[best_link] && link_phase[k] == link_phase[best_link]
            && shadow_link[k][9:1] == shadow_link[best_link][9:1] && expected[k][i].sync_group >= 0
            && expected[k][i].sync_group == expected[best_link][best_index].sync_group
            && expected[k][i].end_time == expected[best_link][best_index].end_time)
          fail($sformatf("port %0d sent %s before %s of the lower link, which ended in the same cycle", p,
                         expected[best_link][best_index].describe(), expected[k][i].describe()));
        break;
      end
    end

    if (best_link % 2 == 0 && is_rate_line(p, got[0], {got[2], got[1]}, got.size()))
      rate_sent[expected[best_link][best_index].serial] = 1;
    if (measure_packets)
      note_latency(p, expected[best_link][best_index]);
    for (int i = 0; i < best_index; i++) begin
      csitx_packet skipped = expected[best_link].pop_front();
      if (skipped.droppable && !skipped.optional)
        pool_drops[best_link]++;
    end
    void'(expected[best_link].pop_front());
    received[best_link]++;
    if (got[0][5:0] == DT_RAW12 && {got[2], got[1]} == 16'd2880 && line_cycles == 0)
      line_cycles = cycles;
  endfunction

  function automatic void take_ppi_word(int p, logic [63:0] data);
    byte unsigned word_bytes[8];
    for (int j = 0; j < 4; j++) begin
      word_bytes[j] = data[16 * j +: 8];
      word_bytes[j + 4] = data[16 * j + 8 +: 8];
    end
    for (int j = 0; j < 8; j++) begin
      if (!in_packet[p]) begin
        if (j != 0) begin
          if (word_bytes[j] != 0)
            fail($sformatf("port %0d filler byte %0d is %02h", p, j, word_bytes[j]));
          continue;
        end
        if (word_bytes[3] != {2'b00, ecc_parity({word_bytes[2], word_bytes[1], word_bytes[0]})})
          fail($sformatf("port %0d header %02h %02h %02h has ECC %02h, expected %02h", p, word_bytes[0],
                         word_bytes[1], word_bytes[2], word_bytes[3],
                         ecc_parity({word_bytes[2], word_bytes[1], word_bytes[0]})));
        // A packet is under way from the cycle in which its first word is out
        // with the request high, though the PHY may take it later.
        if (word_time[p] > no_start_after[p])
          fail($sformatf("port %0d starts a packet (DI %02h) at t=%0.1f ns, after its disable arrived by t=%0.1f ns",
                         p, word_bytes[0], word_time[p], no_start_after[p]));
        start_times[p].push_back(word_time[p]);
        start_di[p].push_back(word_bytes[0]);
        if (start_times[p].size() > 16) begin
          void'(start_times[p].pop_front());
          void'(start_di[p].pop_front());
        end
        in_packet[p] = 1;
        packet_bytes[p].delete();
        packet_first_cycle[p] = core_cycle;
        packet_first_edges[p] = word_edges[p];
        packet_length[p] = word_bytes[0][5:0] >= 6'h10 ? 4 + {word_bytes[2], word_bytes[1]} + 2 : 4;
      end
      packet_bytes[p].push_back(word_bytes[j]);
      if (packet_bytes[p].size() == packet_length[p]) begin
        in_packet[p] = 0;
        packet_done[p] = 1;
        if (first_end_armed[p]) begin
          first_end_time[p] = $realtime;
          first_end_armed[p] = 0;
        end
        receive_packet(p, packet_bytes[p], int'(core_cycle - packet_first_cycle[p] + 1));
      end
    end
  endfunction

  // The bench learns of a disable from STATUS, and the PHY may already have
  // taken a packet that started after it, so the latest starts are checked too.
  function automatic void arm_no_start(int p, real from);
    no_start_after[p] = from;
    foreach (start_times[p][i])
      if (start_times[p][i] > from)
        fail($sformatf("port %0d started a packet (DI %02h) at t=%0.1f ns, after its disable arrived by t=%0.1f ns",
                       p, start_di[p][i], start_times[p][i], from));
  endfunction

  function automatic void ppi_step(int p, logic request, logic [63:0] data);
    logic ready;
    if (!checks_on)
      return;
    if (request !== 1'b0 && request !== 1'b1)
      fail($sformatf("ppi%0d_request is unknown", p));

    if (!core_rst_n) begin
      if (request !== 1'b0)
        fail($sformatf("ppi%0d_request is high during core reset", p));
      if (data !== 64'h0)
        fail($sformatf("ppi%0d_data is %016h during core reset", p, data));
      in_packet[p] = 0;
      packet_done[p] = 0;
      if (previous_request[p])
        fall_cycle[p] = core_cycle;
      previous_request[p] = 0;
      previous_ready[p] = force_ready[p];
      ppi_ready[p] <= force_ready[p];
      return;
    end

    if (!request && data !== 64'h0)
      fail($sformatf("ppi%0d_data is %016h while request is low", p, data));
    if (request && previous_request[p] && !previous_ready[p] && data !== previous_data[p])
      fail($sformatf("ppi%0d_data changed from %016h to %016h while ready was low", p, previous_data[p], data));
    if (!request && previous_request[p] && !previous_ready[p])
      fail($sformatf("ppi%0d_request fell with a word not taken", p));

    if (request && !previous_request[p]) begin
      rise_cycle[p] = core_cycle;
      burst_start_time[p] = $realtime;
      packet_done[p] = 0;
      burst_flagged[p] = 0;
      if ($realtime > port_quiet_from[p])
        fail($sformatf("port %0d starts a burst while disabled", p));
      if (latency_armed[p]) begin
        int latency = int'(core_edges - mark_edges[latency_link[p]]);
        latency_armed[p] = 0;
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
        $display("latency link %0d: %0d core_clk cycles from the last line word to ppi%0d_request", latency_link[p],
                 latency, p);
        if (latency > LATENCY_LIMIT)
          fail($sformatf("link %0d line to ppi%0d_request took %0d cycles", latency_link[p], p, latency));
      end
      if (stall_mode[p])
        extra_delay[p] = rng_range(0, 12);
      else
        extra_delay[p] = 0;
    end else if (request && packet_done[p] && !in_packet[p] && !chained_allowed(p) && !burst_flagged[p]) begin
      fail($sformatf("ppi%0d_request stays high after the last word of a packet with chained mode off", p));
      burst_flagged[p] = 1;
    end

    if (!request && previous_request[p]) begin
      fall_cycle[p] = core_cycle;
      if (in_packet[p])
        fail($sformatf("port %0d burst ended inside a packet after %0d of %0d bytes", p, packet_bytes[p].size(),
                       packet_length[p]));
      in_packet[p] = 0;
    end

    if (request && !(previous_request[p] && !previous_ready[p])) begin
      word_edges[p] = core_edges;
      word_time[p] = last_core_rise;
    end

    // PHY: ready no sooner than 16 cycles after the request and 28 after the last burst
    if (force_ready[p])
      ready = 1;
    else if (!request || hold_ready[p])
      ready = 0;
    else if (core_cycle < rise_cycle[p] + READY_DELAY + extra_delay[p] || core_cycle < fall_cycle[p] + BURST_GAP)
      ready = 0;
    else if (stall_left[p] > 0) begin
      stall_left[p]--;
      ready = 0;
    end else if (stall_mode[p] && previous_ready[p] && rng_range(0, 99) < 4) begin
      stall_left[p] = rng_range(0, 20);
      ready = 0;
    end else
      ready = 1;
    ppi_ready[p] <= ready;

    if (request && ready) begin
      take_ppi_word(p, data);
      if (mark_at_words[p] > 0 && in_packet[p] && packet_length[p] >= 100
          && (packet_length[p] - packet_bytes[p].size() + 7) / 8 == mark_at_words[p]) begin
        hold_ready[p] |= hold_at_mark[p];
        mark_at_words[p] = 0;
        mark_seen[p] = 1;
      end
    end
    previous_request[p] = request;
    previous_ready[p] = ready;
    previous_data[p] = data;
  endfunction

  always @(negedge core_clk) begin
    core_cycle++;
    ppi_step(0, ppi0_request, ppi0_data);
    ppi_step(1, ppi1_request, ppi1_data);
    if (checks_on && core_rst_n) begin
      check_waiting(0, ppi0_request);
      check_waiting(1, ppi1_request);
    end
  end

  // Interface specification, Output: from the cycle after the last word of
  // a packet enters link<k>_data to the rise of ppi<p>_request takes at most
  // 40 core_clk cycles on an idle port. Every packet that must be sent is held
  // to that bound while its port's request is low, counted from the latest of
  // its last word at the pins, the fall of the port's request and the end of
  // a window in which the specification lets the port wait:
  // - a disabled port sends nothing (Configuration timing), so a port is not
  //   checked from the CTRL write that disables it to the one that enables it
  // - a port enable takes effect at the next packet once its configuration
  //   transfer has arrived, and a write during a transfer is sent by the next
  //   one, so every CTRL write opens a window of WINDOW_NS on both ports
  // - after a core reset every link and port stays disabled until the
  //   configuration has been sent again, so the release opens a window of
  //   WINDOW_NS
  // Packets that end near a link disable or a reset are optional and are not
  // held. Packets that a full pool may drop are not held either.
  bit hold_waiting = 1;                  // off in the rate run, where lost packets wait forever
  real idle_from[2] = '{0.0, 0.0};       // request seen low after a burst
  real open_until[2] = '{0.0, 0.0};
  bit request_seen[2] = '{0, 0};
  int late_serial[4] = '{-1, -1, -1, -1};

  function automatic void check_waiting(int p, logic request);
    if (!hold_waiting)
      return;
    if (request) begin
      request_seen[p] = 1;
      return;
    end
    if (request_seen[p]) begin
      request_seen[p] = 0;
      idle_from[p] = $realtime;
    end
    if (!ctrl_port_enabled(p) || port_quiet_from[p] < 1.0e29 || $realtime < open_until[p])
      return;
    for (int j = 0; j < 2; j++) begin
      int k = 2 * p + j;
      foreach (expected[k][i]) begin
        real start = expected[k][i].end_time;
        int cycles;
        if (expected[k][i].optional || expected[k][i].droppable)
          continue;
        if (idle_from[p] > start)
          start = idle_from[p];
        if (open_until[p] > start)
          start = open_until[p];

        // core_clk rising edges after start, up to this falling edge
        cycles = start < last_core_rise ? int'($ceil((last_core_rise - start) / core_period)) : 0;
        if (cycles >= LATENCY_LIMIT && late_serial[k] != expected[k][i].serial) begin
          late_serial[k] = expected[k][i].serial;
          fail($sformatf("port %0d idle for %0d core_clk cycles while %s waits, last word at the pins t=%0.1f ns",
                         p, cycles, expected[k][i].describe(), expected[k][i].end_time));
        end
        break;
      end
    end
  endfunction

  function automatic bit ctrl_port_enabled(int p);
    return shadow_ctrl[p];
  endfunction

  function automatic bit ports_busy();
    return previous_request[0] || previous_request[1] || in_packet[0] || in_packet[1];
  endfunction

  // AHB MASTER
  // Tests queue their transfers and this one process runs the bus, so that
  // the bus sequence is built once and not at every call.
  typedef struct packed {
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [31:0] data;
    bit release_reset;           // release ahb_hresetn with this address phase
    bit read_behind;             // a read of read_address in the write's data phase
    bit [11:0] read_address;
  } ahb_request_t;

  ahb_request_t ahb_queue[$];
  int ahb_issued = 0;
  int ahb_completed = 0;
  bit [31:0] ahb_read_data = 0;
  real ahb_read_time = 0.0;              // data phase in which ahb_read_data was sampled
  real config_done_time = 0.0;           // read in which STATUS last showed no transfer
  bit ahb_error = 0;

  initial begin : ahb_master
    ahb_request_t request;
    int wait_cycles;
    bit first_error;
    forever begin
      @(negedge ahb_hclk);
      if (ahb_queue.size() == 0 || !(ahb_hresetn || ahb_queue[0].release_reset))
        continue;
      request = ahb_queue.pop_front();
      if (request.release_reset)
        ahb_hresetn = 1;
      ahb_hsel = 1;
      ahb_haddr = request.address;
      ahb_htrans = 2'd2;
      ahb_hwrite = request.write;
      ahb_hsize = request.size;
      @(negedge ahb_hclk);
      ahb_hsel = request.read_behind;
      ahb_htrans = request.read_behind ? 2'd2 : 2'd0;
      ahb_hwrite = 0;
      ahb_haddr = request.read_behind ? request.read_address : request.address;
      ahb_hsize = request.read_behind ? 3'd2 : request.size;
      ahb_hwdata = request.write ? request.data : 32'h0;
      wait_cycles = 0;
      first_error = 0;
      while (ahb_hreadyout !== 1'b1 && wait_cycles <= 8) begin
        first_error |= ahb_hresp === 1'b1;
        wait_cycles++;
        @(negedge ahb_hclk);
      end
      ahb_read_data = ahb_hrdata;
      ahb_read_time = $realtime;
      ahb_error = ahb_hresp === 1'b1;
      if (wait_cycles > 8)
        fail($sformatf("AHB transfer to %03h gets no HREADYOUT", request.address));
      else if (ahb_error && !(first_error && wait_cycles == 1))
        fail($sformatf("AHB ERROR response to %03h is not the two-cycle response", request.address));
      else if (!ahb_error && wait_cycles != 0)
        fail($sformatf("AHB transfer to %03h took %0d wait states", request.address, wait_cycles));
      if (request.write && !ahb_error)
        follow_write(request.address, request.data, $realtime);

      // data phase of the read behind the write
      if (request.read_behind) begin
        @(negedge ahb_hclk);
        ahb_hsel = 0;
        ahb_htrans = 2'd0;
        ahb_hwdata = 32'h0;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("read of %03h behind a write is not completed at once with OKAY", request.read_address));
        ahb_read_data = ahb_hrdata;
        ahb_read_time = $realtime;
      end
      ahb_completed++;
    end
  end

  task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [2:0] size,
                              input bit [31:0] write_data, output bit [31:0] read_data, output bit error,
                              input bit release_reset = 0, input bit read_behind = 0,
                              input bit [11:0] read_address = 12'h0);
    int ticket = ahb_issued++;
    ahb_queue.push_back('{write, address, size, write_data, release_reset, read_behind, read_address});
    while (ahb_completed <= ticket)
      @(negedge ahb_hclk);
    read_data = ahb_read_data;
    error = ahb_error;
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value, input bit [2:0] size = 3'd2);
    bit error;
    ahb_transfer(0, address, size, 32'h0, value, error);
    if (error)
      fail($sformatf("read of %03h gets an ERROR response", address));
  endtask

  function automatic bit is_config_register(bit [11:0] address);
    return address == REG_CTRL || address == REG_CLEAR || (address >= 12'h020 && address <= 12'h05C
                                                          && address[3:0] == 0);
  endfunction

  task automatic reg_write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] unused;
    bit error;
    ahb_transfer(1, address, 3'd2, value, unused, error);
    if (error)
      fail($sformatf("write of %03h gets an ERROR response", address));
  endtask

  // follow a completed write in the bench's copies and the model
  function automatic void follow_write(bit [11:0] address, bit [31:0] value, real now);
    if (trace)
      $display("trace %0.1f register %03h written with %08h", now, address, value);
    if (is_config_register(address))
      foreach (fs_guard_until[k])
        fs_guard_until[k] = now + 2500.0;
    if (address == REG_CTRL)
      follow_ctrl(value, now);
    else if (address == REG_IRQ_ENABLE)
      shadow_irq_enable = value & 32'h03FF_FFFF;
    else if (address == REG_IRQ_STATUS)
      irq_cleared(value);
    else if (address == REG_CLEAR && value[0]) begin
      update_irq_sticky();
      counters_cleared();
    end else if (address >= 12'h020 && address <= 12'h050 && address[3:0] == 0)
      follow_link(int'((address - 12'h020) >> 4), value, now);
  endfunction

  function automatic void follow_ctrl(bit [31:0] value, real now);
    for (int p = 0; p < 2; p++) begin
      if (shadow_ctrl[p] && !value[p])
        port_quiet_from[p] = now + 1000.0;
      if (value[p])
        port_quiet_from[p] = 1.0e30;
      open_until[p] = now + WINDOW_NS;
      if (shadow_ctrl[8 + p] && !value[8 + p])
        chained_stable_from[p] = now + 2000.0;
      chained_on[p] = value[8 + p];
    end
    shadow_ctrl = value & 32'h0000_0333;
  endfunction

  function automatic void follow_link(int k, bit [31:0] value, real now);
    link_cfg_t cfg = link_cfg_from_reg(value);
    bit was_enabled = shadow_link[k][0];
    shadow_link[k] = value & 32'h00FF_0373;
    model[k].cfg = cfg;
    if (cfg.enable && !was_enabled)
      model[k].set_enable(1);
    if (!cfg.enable && was_enabled)
      link_disable_event(k, now);
  endfunction

  // A disable reaches the link within the transfer time: packets that end
  // near it may go either way, and later ones are not taken.
  function automatic void link_disable_event(int k, real now);
    mark_uncertain(k, now - 1000.0, now + 2000.0);
    fork
      begin
        #2000.0;
        if (!shadow_link[k][0])
          model[k].set_enable(0);
      end
    join_none
  endfunction

  task automatic wait_config_body();
    bit [31:0] status;
    int polls = 0;
    do begin
      reg_read(REG_STATUS, status);
      polls++;
    end while (status[4] && polls < 200);
    config_done_time = ahb_read_time;
    if (status[4])
      fail("STATUS transfer bit stays high");
    foreach (fs_guard_until[k])
      if (fs_guard_until[k] > $realtime + 1000.0)
        fs_guard_until[k] = $realtime + 1000.0;
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] value, input string what);
    bit [31:0] seen;
    reg_read(address, seen);
    if (seen !== value)
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, seen, value));
  endtask

  // COUNTERS AND IRQ
  bit [31:0] irq_sticky = 0;             // IRQ_STATUS as the bench expects it
  int unsigned irq_last[4][6] = '{default: '{default: 0}};
  int misalign_last[2] = '{0, 0};
  bit misalign_loose[2] = '{0, 0};       // a link reset of a bonded pair may count

  function automatic int expected_count(int k, int c);
    int value = model[k].count[c];
    if (c == COUNT_DROPPED)
      value += pool_drops[k];
    return value > 16'hFFFF ? 16'hFFFF : value;
  endfunction

  // set the IRQ bits of every counter that went up since the last look
  function automatic void update_irq_sticky();
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < 6; c++) begin
        int value = c == COUNT_OVERFLOW ? overflow_min[k] : expected_count(k, c);
        if (value > irq_last[k][c])
          irq_sticky[6 * k + c] = 1;
        irq_last[k][c] = value;
      end
    for (int p = 0; p < 2; p++) begin
      if (misalign_expected[p] > misalign_last[p])
        irq_sticky[24 + p] = 1;
      misalign_last[p] = misalign_expected[p];
    end
  endfunction

  // counters cleared by CLEAR or a core reset set no IRQ bit
  function automatic void counters_cleared();
    foreach (model[k])
      model[k].clear_counts();
    foreach (pool_drops[k])
      pool_drops[k] = 0;
    foreach (overflow_min[k]) begin
      overflow_min[k] = 0;
      overflow_max[k] = 0;
    end
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < 6; c++)
        irq_last[k][c] = 0;
  endfunction

  task automatic check_counters_body(input string what);
    bit [31:0] value;
    #2000.0;
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < 6; c++) begin
        reg_read(reg_count(k, c), value);
        if (c == COUNT_OVERFLOW) begin
          if (value < overflow_min[k] || value > overflow_max[k])
            fail($sformatf("%s: COUNT%0d_%0d is %0d, expected %0d to %0d", what, k, c, value, overflow_min[k],
                           overflow_max[k]));
        end else if (value != expected_count(k, c))
          fail($sformatf("%s: COUNT%0d_%0d is %0d, expected %0d", what, k, c, value, expected_count(k, c)));
      end
    for (int p = 0; p < 2; p++) begin
      reg_read(reg_misalign(p), value);
      if (misalign_loose[p] ? value < misalign_expected[p] : value != misalign_expected[p])
        fail($sformatf("%s: MISALIGN%0d is %0d, expected %0d", what, p, value, misalign_expected[p]));
    end
  endtask

  task automatic check_irq_body(input string what);
    bit [31:0] status;
    bit [31:0] mask = 32'hFFFF_FFFF;
    update_irq_sticky();
    for (int p = 0; p < 2; p++)
      if (misalign_loose[p])
        mask[24 + p] = 0;
    reg_read(REG_IRQ_STATUS, status);
    if ((status & mask) != (irq_sticky & mask))
      fail($sformatf("%s: IRQ_STATUS is %08h, expected %08h", what, status, irq_sticky));
    repeat (4)
      @(negedge ahb_hclk);
    if (irq !== |(status & shadow_irq_enable))
      fail($sformatf("%s: irq is %b with IRQ_STATUS %08h and IRQ_ENABLE %08h", what, irq, status,
                     shadow_irq_enable));
  endtask

  function automatic void irq_cleared(bit [31:0] bits);
    update_irq_sticky();
    irq_sticky &= ~bits;
  endfunction

  task automatic clear_irq(input bit [31:0] bits);
    reg_write(REG_IRQ_STATUS, bits);
  endtask

  // PACKET BUILDERS
  int frame_number[4] = '{1, 1, 1, 1};

  function automatic int line_bytes(bit [5:0] dt, int pixels);
    case (dt)
      DT_RAW8: return pixels;
      DT_RAW10: return pixels * 5 / 4;
      DT_RAW12: return pixels * 3 / 2;
      DT_RAW14: return pixels * 7 / 4;
      DT_RAW16, DT_YUV8: return pixels * 2;
      DT_YUV10: return pixels * 5 / 2;
      DT_RGB888: return pixels * 3;
      default: return pixels;
    endcase
  endfunction

  function automatic source_packet new_short(bit [1:0] vc, bit [5:0] dt, bit [15:0] data_field, int gap = 8);
    source_packet packet = new();
    packet.di = {vc, dt};
    packet.data_field = data_field;
    packet.gap_before = gap;
    return packet;
  endfunction

  function automatic source_packet new_long(bit [1:0] vc, bit [5:0] dt, int bytes, int gap = 16);
    source_packet packet = new();
    packet.di = {vc, dt};
    packet.data_field = 16'(bytes);
    for (int i = 0; i < bytes; i++)
      packet.payload.push_back(8'(rng32()));
    packet.gap_before = gap;
    return packet;
  endfunction

  function automatic source_packet new_line(bit [1:0] vc, bit [5:0] dt, int pixels, int gap = 16);
    return new_long(vc, dt, line_bytes(dt, pixels), gap);
  endfunction

  function automatic void send(int k, source_packet packet);
    tx_queue[k].push_back(packet);
  endfunction

  function automatic void send_frame_start(int k, bit [1:0] vc = 0, int gap = 8);
    send(k, new_short(vc, DT_FS, 16'(frame_number[k]), gap));
  endfunction

  function automatic void send_frame_end(int k, bit [1:0] vc = 0, int gap = 8);
    send(k, new_short(vc, DT_FE, 16'(frame_number[k]), gap));
    frame_number[k]++;
  endfunction

  function automatic void send_frame(int k, bit [1:0] vc, bit [5:0] dt, int pixels, int lines, int gap = 16);
    send_frame_start(k, vc);
    for (int i = 0; i < lines; i++)
      send(k, new_line(vc, dt, pixels, gap));
    send_frame_end(k, vc);
  endfunction

  function automatic bit source_idle(int k);
    return tx_queue[k].size() == 0 && current[k] == null;
  endfunction

  task automatic wait_sources(input real timeout = 400000.0);
    real start = $realtime;
    while (!(source_idle(0) && source_idle(1) && source_idle(2) && source_idle(3))) begin
      #200.0;
      if ($realtime - start > timeout) begin
        fail("sources do not finish");
        return;
      end
    end
    #(LOOKAHEAD * LINK_PERIOD + 50.0);
  endtask

  task automatic wait_source(input int k, input real timeout = 400000.0);
    real start = $realtime;
    while (!source_idle(k)) begin
      #100.0;
      if ($realtime - start > timeout) begin
        fail($sformatf("source %0d does not finish", k));
        return;
      end
    end
    #(LOOKAHEAD * LINK_PERIOD + 50.0);
  endtask

  // Waits until every expected packet has arrived, then lets late
  // optional packets through and counts what the pool dropped.
  task automatic drain_body(input string what, input real timeout, input real settle);
    real start = $realtime;
    wait_sources();
    while (mandatory_waiting(0) + mandatory_waiting(1) + mandatory_waiting(2) + mandatory_waiting(3) > 0
           || ports_busy()) begin
      #500.0;
      if ($realtime - start > timeout) begin
        for (int k = 0; k < 4 && !count_losses; k++)
          foreach (expected[k][i])
            if (!expected[k][i].optional && !expected[k][i].droppable) begin
              fail($sformatf("%s: packet never sent: %s, sent by the source at t=%0.1f ns", what,
                             expected[k][i].describe(), expected[k][i].end_time));
              break;
            end
        break;
      end
    end
    #(settle);
    for (int k = 0; k < 4; k++) begin
      while (expected[k].size() > 0) begin
        csitx_packet left = expected[k].pop_front();
        if (left.droppable && !left.optional)
          pool_drops[k]++;
        else if (!left.optional && count_losses)
          lost_packets[k]++;
        else if (!left.optional)
          fail($sformatf("%s: packet never sent: %s", what, left.describe()));
      end
    end
  endtask

  // CHECK COMMANDS
  // The long checks run in one process and the tests queue requests for
  // them, because Verilator inlines a task at each of its calls.
  typedef enum int {
    RUN_COUNTERS,
    RUN_IRQ,
    RUN_DRAIN,
    RUN_WAIT_CONFIG,
    RUN_WAIT_STATUS
  } command_t;

  command_t command_kind[$];
  string command_what[$];
  bit [31:0] command_mask[$];
  bit [31:0] command_value[$];
  real command_timeout[$];
  int commands_issued = 0;
  int commands_done = 0;

  task automatic run_command(input command_t kind, input string what, input bit [31:0] mask = 0,
                             input bit [31:0] value = 0, input real timeout = 0.0);
    int ticket = commands_issued++;
    command_kind.push_back(kind);
    command_what.push_back(what);
    command_mask.push_back(mask);
    command_value.push_back(value);
    command_timeout.push_back(timeout);
    while (commands_done <= ticket)
      @(negedge ahb_hclk);
  endtask

  initial begin : check_commands
    command_t kind;
    string what;
    bit [31:0] mask;
    bit [31:0] value;
    real timeout;
    forever begin
      @(negedge ahb_hclk);
      if (command_kind.size() == 0)
        continue;
      kind = command_kind.pop_front();
      what = command_what.pop_front();
      mask = command_mask.pop_front();
      value = command_value.pop_front();
      timeout = command_timeout.pop_front();
      case (kind)
        RUN_COUNTERS: check_counters_body(what);
        RUN_IRQ: check_irq_body(what);
        RUN_DRAIN: drain_body(what, timeout, real'(value));
        RUN_WAIT_CONFIG: wait_config_body();
        RUN_WAIT_STATUS: wait_status_body(mask, value, what, timeout);
        default: ;
      endcase
      commands_done++;
    end
  end

  task automatic check_counters(input string what);
    run_command(RUN_COUNTERS, what);
  endtask

  task automatic check_irq(input string what);
    run_command(RUN_IRQ, what);
  endtask

  task automatic drain(input string what, input real timeout = 200000.0, input int settle = 8000);
    run_command(RUN_DRAIN, what, 0, settle, timeout);
  endtask

  task automatic wait_config();
    run_command(RUN_WAIT_CONFIG, "");
  endtask

  task automatic wait_status(input bit [31:0] mask, input bit [31:0] value, input string what,
                             input real timeout = 40000.0);
    run_command(RUN_WAIT_STATUS, what, mask, value, timeout);
  endtask

  // RESET AND SET-UP
  task automatic start_clocks();
    for (int k = 0; k < 4; k++)
      model[k] = new(k);
    clocks_run = 1;
  endtask

  task automatic power_on_reset();
    link_rst_n = 4'b0;
    core_rst_n = 0;
    ahb_hresetn = 0;
    #300.0;
    checks_on = 1;
    core_rst_n = 1;
    #37.0;
    for (int k = 0; k < 4; k++) begin
      link_rst_n[k] = 1;
      #(rng_range(3, 29) * 1.0);
    end
    @(negedge ahb_hclk);
    ahb_hresetn = 1;
    repeat (4)
      @(negedge ahb_hclk);
    for (int k = 0; k < 4; k++)
      source_run[k] = 1;
  endtask

  function automatic bit [31:0] link_value(bit enable, bit lsle, int raw_depth, int yuv_depth, bit [7:0] vc_map);
    return {8'h00, vc_map, 6'h00, 2'(yuv_depth), 1'b0, 3'(raw_depth), 2'b00, lsle, enable};
  endfunction

  // TESTS
  // SET-UP HELPERS
  bit traffic_on[4] = '{0, 0, 0, 0};

  function automatic void set_clocks(real ppm[4], real phase[4]);
    for (int k = 0; k < 4; k++) begin
      link_period[k] = LINK_PERIOD * (1.0 + ppm[k] * 1.0e-6);
      link_phase[k] = phase[k];
    end
  endfunction

  task automatic program_links(input bit [31:0] link0, input bit [31:0] link1, input bit [31:0] link2,
                               input bit [31:0] link3, input bit [31:0] ctrl);
    reg_write(REG_IRQ_ENABLE, 32'h03FF_FFFF);
    reg_write(reg_link(0), link0);
    reg_write(reg_link(1), link1);
    reg_write(reg_link(2), link2);
    reg_write(reg_link(3), link3);
    reg_write(REG_CTRL, ctrl);
    wait_config();
  endtask

  task automatic wait_status_body(input bit [31:0] mask, input bit [31:0] value, input string what,
                                  input real timeout);
    bit [31:0] status;
    real start = $realtime;
    do begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == value)
        return;
      #500.0;
    end while ($realtime - start < timeout);
    fail($sformatf("%s: STATUS is %08h, expected %08h under mask %08h", what, status, value, mask));
  endtask

  task automatic traffic(input int k, input bit [5:0] dt, input int pixels, input int lines, input bit [1:0] vc,
                         input int gap);
    while (traffic_on[k]) begin
      if (tx_queue[k].size() < 3)
        send_frame(k, vc, dt, pixels, lines, gap);
      #500.0;
    end
  endtask

  task automatic start_traffic(input int k, input bit [5:0] dt, input int pixels, input int lines, input bit [1:0] vc,
                               input int gap);
    traffic_on[k] = 1;
    fork
      traffic(k, dt, pixels, lines, vc, gap);
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = '{0, 0, 0, 0};
    #600.0;
  endtask

  // a source packet that is long and well inside its data words
  task automatic wait_mid_packet(input int k, input int words = 20);
    while (!(current[k] != null && current[k].is_long() && word_index[k] > words
             && word_index[k] + 10 < current[k].word_kind.size()))
      @(posedge link_clk[k]);
  endtask

  task automatic wait_mid_burst(input int p);
    while (!(previous_request[p] && in_packet[p]))
      @(negedge core_clk);
    repeat (rng_range(1, 9))
      @(negedge core_clk);
  endtask

  // the pair's sources must be idle, so that no slot history is lost
  function automatic void set_pair_source(int p, bit on);
    int lower = 2 * p;
    int upper = 2 * p + 1;
    if (on && since_align[upper] < since_align[lower])
      since_align[lower] = since_align[upper];
    if (!on)
      since_align[upper] = since_align[lower];
    pair_source[p] = on;
    pair_needs_align[p] = on;
    pair_skew[p] = 0;
    skew_target[p] = 0;
    model[lower].bonded = on;
  endfunction

  task automatic link_reset(input int k, input real hold = 200.0);
    real start;
    int model_link = pair_source[k / 2] ? k & 2'b10 : k;
    start = $realtime;
    link_rst_n[k] = 0;
    fs_guard_until[model_link] = 1.0e30;
    model[model_link].restart();
    mark_uncertain(model_link, start - ORDER_MARGIN, start);
    if (pair_source[k / 2])
      pair_needs_align[k / 2] = 1;
    #(hold);
    release_request[k] = 1;
    while (release_request[k])
      @(posedge link_clk[k]);
    fs_guard_until[model_link] = release_time[k] + (pair_source[k / 2] ? 4000.0 : 1500.0);
    $display("link %0d reset from %0.1f ns to %0.1f ns", k, start, release_time[k]);
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int group = 0;
    source_packet packet;
    // Links 0 and 1 share a clock and an align schedule, so that their
    // lines end in the same cycle. They are bonded later at the same clock.
    set_clocks('{300.0, 300.0, -120.0, -300.0}, '{1.3, 1.3, 4.7, 8.2});
    fixed_align[0] = 200;
    fixed_align[1] = 200;
    start_clocks();
    power_on_reset();
    program_links(link_value(1, 0, 0, 0, 8'hE4), link_value(1, 0, 0, 0, 8'hE5),
                    link_value(1, 0, 3, 0, 8'hE6), link_value(1, 0, 0, 2, 8'hE7), 32'h3);
    for (int frame = 0; frame < 2; frame++) begin
      // port 0: two RAW12 cameras whose lines end together
      for (int k = 0; k < 2; k++)
        send_frame_start(k);
      for (int line = 0; line < 4; line++) begin
        for (int k = 0; k < 2; k++) begin
          packet = new_line(0, DT_RAW12, 1920, 12);
          packet.sync_group = group;
          send(k, packet);
        end
        group++;
      end
      for (int k = 0; k < 2; k++)
        send_frame_end(k);

      // port 1: RAW10 to RAW12 with embedded data, YUV422 8 to 10 bits
      send_frame_start(2);
      send(2, new_long(0, DT_EMBED, 256));
      for (int line = 0; line < 4; line++)
        send(2, new_line(0, DT_RAW10, 1920, 12));
      send(2, new_short(0, 6'h08, 16'h5A5A));
      send_frame_end(2);
      send_frame_start(3);
      for (int line = 0; line < 3; line++)
        send(3, new_line(0, DT_YUV8, 1152, 12));
      send(3, new_line(0, DT_RAW14, 1024, 12));
      send_frame_end(3);
    end
    drain("workload");
    check_counters("workload");
    check_irq("workload");
    $display("%0d of %0d line pairs of port 0 left the source in the same link cycle", same_cycle_lines,
             paired_lines);
    if (line_cycles == 0)
      fail("no 1920-pixel RAW12 line was received");

    // Both pairs bonded at the full rate, pair 0 at +300 ppm passing
    // 3840-pixel RAW12 lines and pair 1 at -300 ppm converting RAW10 to RAW12,
    // with the skew swept over the whole tolerance. The unbonded frames above
    // keep the lines that end in the same cycle on one port.
    for (int k = 0; k < 4; k++)
      reg_write(reg_link(k), 32'h0);
    wait_config();
    #3000.0;
    link_period[2] = link_period[3];
    reg_write(REG_CTRL, 32'h33);
    wait_status(32'h3, 32'h3, "bonding of both pairs");
    set_pair_source(0, 1);
    set_pair_source(1, 1);
    program_links(link_value(1, 0, 0, 0, 8'hE4), link_value(1, 0, 0, 0, 8'h00),
                  link_value(1, 0, 3, 0, 8'hE6), link_value(1, 0, 0, 0, 8'h00), 32'h33);
    pair_needs_align = '{1, 1};
    watch_rate(0, DT_RAW12, 3840);
    watch_rate(1, DT_RAW10, 3840);
    for (int p = 0; p < 2; p++) begin
      int k = 2 * p;
      send_frame_start(k);
      for (int skew = -skew_limit; skew <= skew_limit; skew++) begin
        packet = new_line(0, p == 0 ? DT_RAW12 : DT_RAW10, 3840, 12);
        packet.skew = p == 0 ? skew : -skew;
        send(k, packet);
        if (skew == 0) begin
          send_frame_end(k);
          send_frame_start(k);
        end
      end
      send_frame_end(k);
    end
    drain("workload, bonded");
    for (int p = 0; p < 2; p++)
      check_rate("workload, bonded", p);
    check_counters("workload, bonded");
    check_irq("workload, bonded");
    $display("FIGURE line_cycles %0d", line_cycles);
  endtask

  // Counted lines of a bonded pair expected against lines sent, with the
  // pair's FIFO overflow and misalignment counters. A pair whose datapath
  // falls behind the link rate loses words in its link FIFOs, and the lines
  // that held them are never sent.
  task automatic check_rate(input string what, input int p);
    int lower = 2 * p;
    int required = 0;
    int required_sent = 0;
    int optional_lines = 0;
    int optional_sent = 0;
    bit [31:0] overflow_lower;
    bit [31:0] overflow_upper;
    bit [31:0] misalign;
    string text;
    string overflow;
    foreach (rate_lines[p][i]) begin
      bit sent = rate_sent.exists(rate_lines[p][i].serial);
      if (rate_lines[p][i].optional) begin
        optional_lines++;
        optional_sent += int'(sent);
      end else begin
        required++;
        required_sent += int'(sent);
      end
    end
    reg_read(reg_count(lower, COUNT_OVERFLOW), overflow_lower);
    reg_read(reg_count(lower + 1, COUNT_OVERFLOW), overflow_upper);
    reg_read(reg_misalign(p), misalign);
    overflow = $sformatf("FIFO overflow COUNT%0d_5 %0d and COUNT%0d_5 %0d", lower, overflow_lower, lower + 1,
                         overflow_upper);
    text = $sformatf("%s, pair %0d: %0d of %0d lines sent (DT %02h, %0d bytes, from %0d input bytes", what, p,
                     required_sent, required, rate_output_type[p], rate_output_bytes[p], rate_input_bytes[p]);
    text = {text, $sformatf(" at %0.2f to %0.2f bytes a core_clk cycle), %s", rate_low[p], rate_high[p], overflow)};
    text = {text, $sformatf(", MISALIGN%0d %0d", p, misalign)};
    if (optional_lines > 0)
      text = {text, $sformatf(", %0d of %0d optional lines sent", optional_sent, optional_lines)};
    $display("%s", text);
    if (required == 0)
      fail($sformatf("%s, pair %0d: no line of %0d input bytes was counted", what, p, rate_input_bytes[p]));
    else if (required_sent < required)
      fail($sformatf("%s, pair %0d: %0d of %0d lines of %0d bytes (DT %02h) never sent, %s", what, p,
                     required - required_sent, required, rate_output_bytes[p], rate_output_type[p], overflow));
  endtask

  // TEST: BONDED
  task automatic test_bonded();
    int skews[11] = '{-4, -3, -2, -1, 0, 1, 2, 3, 4, 0, 2};
    int upper_ends[4] = '{3, 6, 11, 61};
    int line_index = 0;
    source_packet packet;
    set_clocks('{250.0, 250.0, -300.0, -300.0}, '{0.9, 6.1, 3.3, 9.7});
    start_clocks();
    power_on_reset();

    // bonding is applied while both links are disabled and the pool is empty
    reg_write(REG_IRQ_ENABLE, 32'h03FF_FFFF);
    reg_write(REG_CTRL, 32'h30);
    wait_status(32'h3, 32'h3, "bonding of both pairs");
    set_pair_source(0, 1);
    set_pair_source(1, 1);

    // no align word until the first pairing, which a corrupted word precedes
    fixed_align = '{32, 32, 32, 32};
    for (int p = 0; p < 2; p++) begin
      while (since_align[2 * p] > 2)
        @(posedge link_clk[2 * p]);
      corrupt_side[p] = p;
      corrupt_offset[p] = 4 - 2 * p;
      filler_state[p] = FILLER_HOLD;
    end
    // the upper links' own fields must be ignored
    program_links(link_value(1, 0, 0, 0, 8'hE4), link_value(1, 1, 1, 0, 8'h1B),
                    link_value(1, 0, 0, 0, 8'hE6), link_value(1, 0, 3, 0, 8'h1B), 32'h33);
    pair_needs_align = '{1, 1};
    corrupt_at_start();

    // Pair 1 converts RAW12 to RAW10 at the full rate in these frames only.
    // The recovery frames of the unaligned cases pass unchanged, so that
    // those cases are judged on the deskew alone.
    reg_write(reg_link(2), link_value(1, 0, 2, 0, 8'hE6));
    wait_config();
    watch_rate(0, DT_RAW12, 3840);
    watch_rate(1, DT_RAW12, 3840);

    for (int frame = 0; frame < 4; frame++) begin
      for (int p = 0; p < 2; p++) begin
        int k = 2 * p;
        send_frame_start(k, 0, 8);
        // right after the one-word FS, so that it starts on the upper link
        send(k, new_short(0, 6'h09, 16'(frame), 0));
        for (int line = 0; line < (frame == 3 ? 2 : 3); line++) begin
          packet = new_line(0, DT_RAW12, 3840, 16);
          packet.skew = p == 0 ? skews[line_index + line] : -skews[line_index + line];
          send(k, packet);
        end
        // three words from the lower link, then a pause and the pad word
        send(k, new_long(0, DT_EMBED, 6, 0));

        // Last payload word short and on the upper link, two of the packets
        // starting there. Only the last frame has room for them in the
        // descriptor queue, because the port sends one packet per burst.
        if (frame == 3) begin
          send(k, new_long(0, DT_EMBED, 10, 16));
          foreach (upper_ends[i])
            send(k, new_long(0, DT_EMBED, upper_ends[i], 0));
        end
        send_frame_end(k, 0, 8);
      end
      line_index += 3;

      if (frame == 0) begin
        wait_sources();
        corrupt_align = '{1, 1};
        while (corrupt_align[0] || corrupt_align[1])
          #100.0;
        misalign_expected[0]++;
        misalign_expected[1]++;
        #3000.0;
        check_counters("corrupted align word");
        check_irq("corrupted align word");
      end
      if (frame == 2) begin
        wait_mid_packet(2, 300);
        link_reset(3);
      end
    end
    drain("bonded");
    for (int p = 0; p < 2; p++)
      check_rate("bonded", p);
    misalign_loose[1] = 1;
    check_counters("bonded");
    check_irq("bonded");
    $display("pad words sent: %0d on pair 0, %0d on pair 1", pad_words[0], pad_words[1]);
    if (pad_words[0] == 0 || pad_words[1] == 0)
      fail("no pad word was sent");

    reg_write(reg_link(2), link_value(1, 0, 0, 0, 8'hE6));
    wait_config();
    fixed_align = '{32, 32, 32, 32};
    corrupt_while_unaligned();
    check_counters("align word corrupted while not aligned");
    check_irq("align word corrupted while not aligned");
  endtask

  // A frame that the source holds until the realigning pair, with a packet
  // that starts on the upper link
  task automatic send_recovery_frame(input int k);
    send_frame_start(k, 0, 0);
    send(k, new_long(0, DT_EMBED, 200, 0));
    send(k, new_line(0, DT_RAW12, 640, 0));
    send_frame_end(k, 0, 0);
  endtask

  // Overflow counts at the start of a case. A bonded conversion that fell
  // behind earlier in the run leaves them above 0, and each case checks only
  // its own words.
  bit [31:0] overflow_before[4];

  task automatic read_overflow_before(input int p);
    reg_read(reg_count(2 * p, COUNT_OVERFLOW), overflow_before[2 * p]);
    reg_read(reg_count(2 * p + 1, COUNT_OVERFLOW), overflow_before[2 * p + 1]);
  endtask

  // A data word on one link turns into an align word a few words ahead of a
  // real align pair while the pair is not aligned. Counting the skew, the
  // corrupted word always lies within 4 words of the real align word on the
  // other link, so it must pair with it.
  task automatic corrupt_at_start();
    int received_before[2];
    bit [31:0] misalign_before[2];
    #600.0;
    for (int p = 0; p < 2; p++) begin
      reg_read(reg_misalign(p), misalign_before[p]);
      read_overflow_before(p);
      send_recovery_frame(2 * p);
      received_before[p] = received[2 * p];
      filler_state[p] = FILLER_ARMED;
    end
    while (filler_state[0] != FILLER_OFF || filler_state[1] != FILLER_OFF)
      #100.0;
    wait_sources();
    for (int p = 0; p < 2; p++)
      check_unaligned_case($sformatf("start of the run, pair %0d, skew 0, align word on link %0d %0d words early", p,
                                     2 * p + corrupt_side[p], corrupt_offset[p]), p, misalign_before[p],
                           received_before[p]);
    fixed_align = '{0, 0, 0, 0};
  endtask

  // The words from the corrupted align word to the realigning pair are lost,
  // and every packet of the frame that follows that pair must be sent.
  task automatic check_unaligned_case(input string label, input int p, input bit [31:0] misalign_before,
                                      input int received_before);
    int lower = 2 * p;
    int missing;
    bit [31:0] misalign_after;
    bit [31:0] overflow_lower;
    bit [31:0] overflow_upper;
    real wait_start = $realtime;
    while (mandatory_waiting(lower) > 0 && $realtime - wait_start < 10000.0)
      #200.0;

    // counters and packets
    #600.0;
    reg_read(reg_misalign(p), misalign_after);
    reg_read(reg_count(lower, COUNT_OVERFLOW), overflow_lower);
    reg_read(reg_count(lower + 1, COUNT_OVERFLOW), overflow_upper);
    missing = mandatory_waiting(lower);
    $display("%s: MISALIGN%0d %0d to %0d, COUNT%0d_5 %0d to %0d, COUNT%0d_5 %0d to %0d, %0d of %0d packets sent",
             label, p, misalign_before, misalign_after, lower, overflow_before[lower], overflow_lower, lower + 1,
             overflow_before[lower + 1], overflow_upper, received[lower] - received_before,
             received[lower] - received_before + missing);
    if (misalign_after != misalign_before + 1)
      fail($sformatf("%s: MISALIGN%0d went from %0d to %0d", label, p, misalign_before, misalign_after));
    if (overflow_lower != overflow_before[lower] || overflow_upper != overflow_before[lower + 1])
      fail($sformatf("%s: FIFO overflow counted, COUNT%0d_5 %0d to %0d and COUNT%0d_5 %0d to %0d", label, lower,
                     overflow_before[lower], overflow_lower, lower + 1, overflow_before[lower + 1], overflow_upper));
    if (missing > 0) begin
      fail($sformatf("%s: %0d packets after the realigning pair never sent, the first %s", label, missing,
                     expected[lower][0].describe()));
      expected[lower].delete();
    end
    misalign_expected[p] = misalign_before + 1;
    misalign_loose[p] = 0;
  endtask

  // Each case resets one link of a pair, so that the pair is not aligned.
  // Whether the link reset itself counts a misalignment is open, so MISALIGN
  // is read after the reset.
  task automatic corrupt_while_unaligned();
    int pairs[20] = '{0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1};
    int skews[20] = '{0, 0, 0, 0, 0, 0, 0, 0, 3, -3, 3, -3, 3, -3, 3, -3, -3, 3, -3, 3};
    int sides[20] = '{0, 1, 1, 0, 0, 1, 1, 0, 1, 0, 1, 0, 1, 0, 0, 1, 0, 1, 0, 1};
    int offsets[20] = '{1, 1, 2, 2, 3, 3, 4, 4, 1, 1, 3, 3, 5, 5, 1, 1, 2, 2, 4, 4};
    for (int i = 0; i < 20; i++) begin
      int p = pairs[i];
      int lower = 2 * p;
      int corrupt_link = lower + sides[i];
      int reset_link = lower + (i / 2) % 2;
      int received_before;
      bit [31:0] misalign_before;
      string label;
      label = $sformatf("pair %0d, skew %0d, align word on link %0d %0d words early", p, skews[i], corrupt_link,
                        offsets[i]);

      // pair idle, just past an align pair
      wait_source(lower);
      #1200.0;
      while (since_align[lower] > 2)
        @(posedge link_clk[lower]);

      // not aligned, data words at the full rate
      skew_target[p] = skews[i];
      corrupt_side[p] = sides[i];
      corrupt_offset[p] = offsets[i];
      filler_state[p] = FILLER_HOLD;
      link_reset(reset_link);
      fs_guard_until[lower] = release_time[reset_link] + 500.0;
      #600.0;
      reg_read(reg_misalign(p), misalign_before);
      read_overflow_before(p);

      send_recovery_frame(lower);
      received_before = received[lower];
      filler_state[p] = FILLER_ARMED;
      while (filler_state[p] != FILLER_OFF)
        #100.0;
      wait_source(lower);
      check_unaligned_case(label, p, misalign_before, received_before);
    end
  endtask

  // TEST: FORMATS
  task automatic test_formats();
    bit [5:0] raw_types[5] = '{DT_RAW8, DT_RAW10, DT_RAW12, DT_RAW14, DT_RAW16};
    int partial_bytes[6] = '{4, 12, 20, 28, 36, 100};
    bit [5:0] combo_dt[$];
    int combo_raw[$];
    int combo_yuv[$];
    source_packet packet;
    for (int i = 0; i < 5; i++)
      for (int depth = 0; depth <= 5; depth++) begin
        combo_dt.push_back(raw_types[i]);
        combo_raw.push_back(depth);
        combo_yuv.push_back(rng_range(0, 2));
      end
    for (int depth = 0; depth <= 2; depth++) begin
      combo_dt.push_back(DT_YUV8);
      combo_raw.push_back(rng_range(0, 5));
      combo_yuv.push_back(depth);
      combo_dt.push_back(DT_YUV10);
      combo_raw.push_back(rng_range(0, 5));
      combo_yuv.push_back(depth);
    end

    set_clocks('{-60.0, 140.0, 290.0, -210.0}, '{2.2, 7.5, 0.4, 5.8});
    start_clocks();
    power_on_reset();
    reg_write(REG_IRQ_ENABLE, 32'h03FF_FFFF);
    reg_write(REG_CTRL, 32'h3);

    // every conversion, one per frame, four links at a time; rounds with
    // one packet per burst need wide gaps to keep the descriptor queues short
    for (int round = 0; round * 4 < combo_dt.size(); round++) begin
      int gap = round % 2 == 0 ? 16 : 150;
      reg_write(REG_CTRL, round % 2 == 0 ? 32'h303 : 32'h3);
      for (int k = 0; k < 4; k++)
        if (round * 4 + k < combo_dt.size())
          reg_write(reg_link(k), link_value(1, 0, combo_raw[round * 4 + k], combo_yuv[round * 4 + k], 8'(rng32())));
      wait_config();
      for (int k = 0; k < 4; k++) begin
        int i = round * 4 + k;
        bit [1:0] vc = 2'(rng32());
        if (i >= combo_dt.size())
          continue;
        send_frame_start(k, vc, gap);
        send(k, new_line(vc, combo_dt[i], 64, gap));
        send(k, new_line(vc ^ 2'd1, combo_dt[i], 36, gap));
        case (round % 3)
          0: begin
            send(k, new_long(vc, DT_EMBED, 41, gap));
            send(k, new_short(vc, 6'h0B, 16'(rng32()), gap));
          end
          1: begin
            send(k, new_line(vc, DT_RGB888, 20, gap));
            send(k, new_short(vc, DT_LS, 16'd7, gap));
            send(k, new_line(vc, combo_dt[i], 4, gap));
            send(k, new_short(vc, DT_LE, 16'd7, gap));
          end
          default: begin
            send(k, new_long(vc, 6'h32, 17, gap));
            send(k, new_short(vc, 6'h0E, 16'(rng32()), gap));
          end
        endcase
        send_frame_end(k, vc, gap);
      end
      wait_sources();
    end

    // 640-pixel lines at full rate on both links of each port, chained
    program_links(link_value(1, 0, 0, 0, 8'hE4), link_value(1, 0, 0, 0, 8'hE5),
                    link_value(1, 0, 2, 0, 8'hE6), link_value(1, 0, 0, 0, 8'hE7), 32'h303);
    for (int k = 0; k < 4; k++)
      send_frame_start(k);
    for (int line = 0; line < 8; line++)
      for (int k = 0; k < 4; k++) begin
        packet = new_line(0, DT_RAW12, 640, 4);
        packet.sync_group = 100 + line;
        send(k, packet);
      end
    for (int k = 0; k < 4; k++)
      send_frame_end(k);
    drain("formats");
    check_counters("formats");
    check_irq("formats");

    // link 0 enabled for RAW8 to RAW10 in mid-frame, so the packets ahead of
    // the FS are dropped after conversion and must leave no bytes behind
    reg_write(reg_link(0), 32'h0);
    #6000.0;
    for (int round = 0; round < 3; round++)
      foreach (partial_bytes[i])
        send(0, new_long(0, DT_RAW8, partial_bytes[i], 16));
    while (tx_queue[0].size() > 2 * $size(partial_bytes))
      @(posedge link_clk[0]);
    reg_write(reg_link(0), link_value(1, 0, 2, 0, 8'hE4));
    wait_source(0);
    #3000.0;
    foreach (partial_bytes[i])
      send(0, new_long(0, DT_RAW8, partial_bytes[i], 16));
    send_frame_start(0);
    foreach (partial_bytes[i])
      send(0, new_long(0, DT_RAW8, partial_bytes[i], 16));
    send_frame_end(0);
    drain("formats, enabled in mid-frame");
    check_counters("formats, enabled in mid-frame");
    check_irq("formats, enabled in mid-frame");

    // YUV422 8 to 10 bits at the full rate on bonded pair 0, in lines over
    // the single-link limit
    reg_write(reg_link(0), 32'h0);
    reg_write(reg_link(1), 32'h0);
    #6000.0;
    link_period[1] = link_period[0];     // a bonded pair shares one frequency
    reg_write(REG_CTRL, 32'h313);
    wait_status(32'h3, 32'h1, "bonding of pair 0");
    set_pair_source(0, 1);
    reg_write(reg_link(0), link_value(1, 0, 0, 2, 8'hE4));
    reg_write(reg_link(1), link_value(1, 0, 0, 1, 8'h1B));
    wait_config();
    pair_needs_align[0] = 1;
    watch_rate(0, DT_YUV8, 1920);
    send_frame(0, 0, DT_YUV8, 1920, 4);
    drain("formats, bonded");
    check_rate("formats, bonded", 0);
    check_counters("formats, bonded");
    check_irq("formats, bonded");
  endtask

  // TEST: ERRORS
  task automatic test_errors();
    int pairs[7][2] = '{'{0, 1}, '{3, 14}, '{7, 22}, '{10, 25}, '{19, 28}, '{24, 29}, '{2, 9}};
    source_packet packet;
    set_clocks('{-150.0, 80.0, 220.0, -40.0}, '{2.0, 5.0, 7.0, 1.0});
    start_clocks();
    power_on_reset();
    program_links(link_value(1, 0, 0, 0, 8'hE4), link_value(1, 0, 0, 0, 8'hE5),
                    link_value(1, 0, 0, 0, 8'hE6), link_value(1, 0, 1, 0, 8'hE7), 32'h303);

    // link 0: one header bit wrong in every position, corrected and kept
    send_frame_start(0);
    for (int b = 0; b < 32; b++) begin
      packet = new_line(0, DT_RAW12, 32, 60);
      packet.header_flip = 32'd1 << b;
      send(0, packet);
    end
    packet = new_short(0, 6'h0C, 16'h1234);
    packet.header_flip = 32'd1 << 27;
    send(0, packet);
    packet = new_short(0, DT_FE, 16'(frame_number[0]));
    packet.header_flip = 32'd1 << 9;
    send(0, packet);
    frame_number[0]++;

    // link 1: two header bits wrong, the packet and its data words dropped
    send_frame_start(1);
    for (int i = 0; i < 6; i++) begin
      send(1, new_line(0, DT_RAW12, 32, 60));
      packet = new_line(0, DT_RAW12, 32, 60);
      packet.header_flip = (32'd1 << pairs[i][0]) | (32'd1 << pairs[i][1]);
      send(1, packet);
    end
    packet = new_short(0, 6'h0D, 16'h4321);
    packet.header_flip = (32'd1 << pairs[6][0]) | (32'd1 << pairs[6][1]);
    send(1, packet);
    send(1, new_line(0, DT_RAW12, 32, 60));
    send_frame_end(1);

    // link 2: payload CRC errors, sent on with the footer CRC inverted
    send_frame_start(2);
    packet = new_line(0, DT_RAW12, 64);
    packet.crc_flip = 16'h0001;
    send(2, packet);
    send(2, new_line(0, DT_RAW12, 64));
    packet = new_line(0, DT_RAW12, 64);
    packet.payload_flip = 10;
    send(2, packet);
    packet = new_long(0, DT_EMBED, 100);
    packet.crc_flip = 16'h8000;
    send(2, packet);
    send_frame_end(2);

    // link 3, converting to RAW8: cut short, not whole groups, over the limit
    send_frame_start(3);
    packet = new_line(0, DT_RAW8, 200);
    packet.data_words = 20;
    send(3, packet);
    send(3, new_line(0, DT_RAW8, 64));
    send(3, new_long(0, DT_RAW10, 7));
    send(3, new_long(0, DT_RAW12, 10));
    send(3, new_line(0, DT_RAW8, 2881));
    send(3, new_line(0, DT_RAW10, 2880));
    send(3, new_long(0, DT_RAW10, 3605));
    send(3, new_long(0, DT_EMBED, 2880));
    send(3, new_long(0, DT_EMBED, 2881));
    send(3, new_line(0, DT_RAW16, 64));
    packet = new_line(0, DT_RAW8, 128);
    packet.data_words = 5;
    send(3, packet);
    send_frame_end(3);
    wait_sources();

    // link 2 again, CRC errors on converted lines
    reg_write(reg_link(2), link_value(1, 0, 5, 0, 8'hE6));
    wait_config();
    send_frame_start(2);
    packet = new_line(0, DT_RAW8, 64);
    packet.crc_flip = 16'h00FF;
    send(2, packet);
    packet = new_line(0, DT_RAW10, 64);
    packet.payload_flip = 3;
    send(2, packet);
    send(2, new_line(0, DT_RAW10, 64));
    send_frame_end(2);

    // link 0: packets cut short while port 0's pool has no free block
    cut_short_in_full_pool(1);
    cut_short_in_full_pool(0);

    // link 3: words beyond the link rate, outside any packet
    wait_source(3);
    overflow_min[3] = 1;
    overflow_max[3] = 600;
    overflow_left[3] = 600;
    while (overflow_left[3] > 0)
      #100.0;
    #3000.0;
    send_frame(3, 0, DT_RAW8, 64, 1);

    // Shorter bursts on links 0 and 3. When the last word of a burst is lost,
    // the loss rides on the align word behind it and must still be counted.
    wait_source(3);
    for (int burst = 0; burst < 8; burst++)
      for (int k = 0; k < 4; k += 3) begin
        int words = rng_range(100, 140);
        overflow_min[k] = 1;
        overflow_max[k] += words;
        overflow_left[k] = words;
        while (overflow_left[k] > 0)
          #100.0;
        #1500.0;
      end
    send_frame(0, 0, DT_RAW12, 64, 1);
    send_frame(3, 0, DT_RAW8, 64, 1);

    drain("errors");
    expect_model_count(0, COUNT_CORRECTED, 32);
    expect_model_count(1, COUNT_BAD_HEADER, 7);
    expect_model_count(2, COUNT_CRC, 5);
    expect_model_count(3, COUNT_MALFORMED, 4);
    expect_model_count(3, COUNT_DROPPED, 3);
    expect_model_count(0, COUNT_MALFORMED, 2);
    check_counters("errors");
    check_irq("errors");

    reg_write(REG_IRQ_ENABLE, 32'd1 << 14);
    check_irq("link 2 CRC interrupt alone");
    clear_irq(32'd0);
    check_irq("after a write of 0 to IRQ_STATUS");
    clear_irq(32'd1 << 14);
    check_irq("after clearing the link 2 CRC bit");
    reg_write(REG_IRQ_ENABLE, 32'h03FF_FFFF);
    check_irq("with every interrupt enabled");
    clear_irq(32'h03FF_FFFF);
    check_irq("after clearing every bit");
    reg_write(REG_CLEAR, 32'h1);
    check_counters("after CLEAR");
    check_irq("after CLEAR");

    // one corrected header at a time, each of which must set its bit again
    send_frame_start(0);
    for (int n = 0; n < 8; n++) begin
      packet = new_short(0, 6'h08, 16'(rng32()), rng_range(8, 40));
      packet.header_flip = 32'd1 << rng_range(0, 29);
      send(0, packet);
      wait_source(0);
      #(100.0 * rng_range(15, 25));
      check_irq($sformatf("corrected header %0d alone", n));
      clear_irq(32'd1);
    end
    send_frame_end(0);
    drain("single corrected headers");
    check_counters("single corrected headers");
    check_irq("single corrected headers");
  endtask

  // Seven lines of 1,152 bytes (9 blocks each) leave one block of port 0's
  // pool free while the PHY holds ready low. The RAW12 packet, converted to
  // RAW8, is cut after 200 bytes. Its 33 whole groups give 132 bytes, so 16
  // words fill the last block, and the 2 bytes left of group 33 wait in the
  // gearbox until the abort arrives, where a 17th word would need a block.
  // Passed unchanged, the packet is cut after 136 bytes instead. The first 16
  // of its 17 tokens fill the last block and the 17th is written as it
  // arrives, so it finds no block and counts a dropped line before the abort.
  task automatic cut_short_in_full_pool(input bit convert);
    string what = convert ? "packet cut short in a full pool" : "unconverted packet cut short in a full pool";
    bit [31:0] malformed_before;
    bit [31:0] dropped_before;
    bit [31:0] malformed_after;
    bit [31:0] dropped_after;
    source_packet packet;
    while (mandatory_waiting(0) + mandatory_waiting(1) > 0 || ports_busy())
      #1000.0;
    #2000.0;
    reg_read(reg_count(0, COUNT_MALFORMED), malformed_before);
    reg_read(reg_count(0, COUNT_DROPPED), dropped_before);

    // fill the pool to one free block
    hold_ready[0] = 1;
    reg_write(reg_link(0), link_value(1, 0, convert ? 1 : 0, 0, 8'hE4));
    wait_config();
    send_frame_start(0);
    send_frame_start(1);
    for (int line = 0; line < 3; line++)
      send(0, new_line(0, DT_RAW8, 1152));
    for (int line = 0; line < 4; line++)
      send(1, new_line(0, DT_RAW12, 768));
    send_frame_end(1);
    wait_sources();
    #1000.0;

    // the packet that takes the last block and is cut
    packet = new_long(0, DT_RAW12, 240);
    packet.data_words = convert ? 50 : 34;
    send(0, packet);
    send_frame_end(0);
    wait_source(0);
    #2000.0;
    hold_ready[0] = 0;
    drain(what);

    // The model keeps no pool, so the drop of the unconverted packet's last
    // token is added here, as the drain does for lines that a full pool drops.
    if (!convert)
      pool_drops[0]++;
    check_counters(what);

    reg_read(reg_count(0, COUNT_MALFORMED), malformed_after);
    reg_read(reg_count(0, COUNT_DROPPED), dropped_after);
    if (malformed_after != malformed_before + 1)
      fail($sformatf("%s: COUNT0_3 went from %0d to %0d, expected one more", what, malformed_before,
                     malformed_after));
    if (convert && dropped_after != dropped_before)
      fail($sformatf("%s: COUNT0_4 went from %0d to %0d, expected no change", what, dropped_before, dropped_after));
    if (!convert && dropped_after != dropped_before + 1)
      fail($sformatf("%s: COUNT0_4 went from %0d to %0d, expected one more", what, dropped_before, dropped_after));
    reg_write(reg_link(0), link_value(1, 0, 0, 0, 8'hE4));
    wait_config();
  endtask

  task automatic expect_model_count(input int k, input int c, input int value);
    if (model[k].count[c] != value)
      fail($sformatf("the model counts %0d in class %0d of link %0d, %0d were injected", model[k].count[c], c, k,
                     value));
  endtask

  // TEST: RESETS
  task automatic test_resets();
    bit [31:0] value;
    real start;
    source_packet packet;
    bit [31:0] setup[4];
    setup[0] = link_value(1, 0, 0, 0, 8'hE4);
    setup[1] = link_value(1, 0, 3, 0, 8'hE5);
    setup[2] = link_value(1, 0, 0, 0, 8'hE6);
    setup[3] = link_value(1, 0, 0, 0, 8'hE7);
    set_clocks('{170.0, -230.0, 40.0, 290.0}, '{4.4, 0.2, 8.8, 2.5});
    start_clocks();
    power_on_reset();
    program_links(setup[0], setup[1], setup[2], setup[3], 32'h3);
    for (int k = 0; k < 4; k++) begin
      rate_limit[k] = 8 * 64;
      start_traffic(k, k == 1 ? DT_RAW10 : DT_RAW12, 256, 4, 2'(k), 200);
    end
    #15000.0;

    // each link reset alone, released under a data word
    for (int k = 0; k < 4; k++) begin
      wait_mid_packet(k);
      link_reset(k);
      #12000.0;
    end

    // core reset in mid-burst; a register write meanwhile is kept and sent after it
    wait_mid_burst(0);
    #(2.0 + rng_range(0, 800) / 100.0);
    start = $realtime;
    assert_core_reset();
    wait_status(32'h100, 32'h100, "core side in reset", 2000.0);
    reg_read(reg_count(0, 0), value);
    setup[1] = link_value(1, 0, 3, 0, 8'h1B);
    reg_write(reg_link(1), setup[1]);
    foreach (fs_guard_until[k])
      fs_guard_until[k] = 1.0e30;
    #(rng_range(100, 400) + 0.37);
    release_core_reset(start);
    wait_status(32'h110, 32'h0, "core side out of reset, configuration sent");
    #15000.0;
    check_counters("after core reset");

    // a CRC error before the fabric reset, whose count must survive it
    packet = new_line(0, DT_RAW12, 64);
    packet.crc_flip = 16'h0100;
    send(0, packet);
    #8000.0;

    // fabric reset: registers to reset values and every link and port disabled
    start = $realtime;
    ahb_hresetn = 0;
    #(200.0 + rng_range(0, 1900) / 100.0);
    update_irq_sticky();
    follow_ctrl(32'h0, $realtime);
    port_quiet_from = '{$realtime + 1500.0, $realtime + 1500.0};
    for (int k = 0; k < 4; k++)
      follow_link(k, 32'h0, $realtime);
    shadow_irq_enable = 0;
    release_fabric_with_read(REG_ID, value);
    $display("fabric reset from %0.1f ns to %0.1f ns", start, $realtime);
    if (value != ID_VALUE)
      fail($sformatf("ID read in the first cycle after the fabric reset is %08h", value));
    expect_register(REG_CTRL, 0, "after fabric reset");
    expect_register(REG_IRQ_ENABLE, 0, "after fabric reset");
    for (int k = 0; k < 4; k++)
      expect_register(reg_link(k), 0, "after fabric reset");
    #15000.0;
    if (irq !== 1'b0)
      fail("irq is high after the fabric reset");
    check_counters("after fabric reset");

    // the first packets out are the lines that were waiting in the pools
    program_links(setup[0], setup[1], setup[2], setup[3], 32'h3);
    #20000.0;
    stop_traffic();
    drain("resets");
    check_counters("resets");
    // the fabric reset left the IRQ bits of counters that had counted open
    clear_irq(32'h03FF_FFFF);
    check_irq("resets");

    core_reset_while_dropping();
  endtask

  // The pools, queues and counters are cleared, and the PHY holds ready high
  // so that the first cycle after the release finds it high.
  task automatic assert_core_reset();
    core_rst_n = 0;
    force_ready = '{1, 1};
    update_irq_sticky();
    for (int k = 0; k < 4; k++) begin
      fs_guard_until[k] = 1.0e30;
      model[k].restart();
      expected[k].delete();
    end
    counters_cleared();
  endtask

  task automatic release_core_reset(input real start);
    core_rst_n = 1;
    open_until = '{$realtime + WINDOW_NS, $realtime + WINDOW_NS};
    $display("core reset from %0.1f ns to %0.1f ns", start, $realtime);
    foreach (fs_guard_until[k])
      fs_guard_until[k] = $realtime + 3000.0;
    repeat (3)
      @(negedge core_clk);
    force_ready = '{0, 0};
  endtask

  // Seven lines of 1,152 bytes (9 blocks each) leave one block of port 0's
  // pool free while the PHY holds ready low. The next line on link 0 takes
  // it, finds no block for its second 128 bytes and is dropped, and the core
  // reset comes while the rest of that line is still on the link. After the
  // release the link's first long packet must be written and sent as usual.
  task automatic core_reset_while_dropping();
    string what = "core reset while a line is dropped";
    bit [31:0] malformed_before;
    bit [31:0] dropped_before;
    bit [31:0] malformed_now;
    bit [31:0] dropped_now;
    source_packet line;
    real start;
    reg_read(reg_count(0, COUNT_MALFORMED), malformed_before);
    reg_read(reg_count(0, COUNT_DROPPED), dropped_before);

    // fill port 0's pool to one free block
    hold_ready[0] = 1;
    rate_limit[0] = FULL_RATE;
    rate_limit[1] = FULL_RATE;
    send_frame_start(0);
    send_frame_start(1);
    for (int n = 0; n < 4; n++)
      send(0, new_line(0, DT_RAW12, 768));
    for (int n = 0; n < 3; n++)
      send(1, new_line(0, DT_RAW12, 768));
    send_frame_end(1);

    // the line that takes the last block
    line = new_line(0, DT_RAW12, 768);
    send(0, line);
    while (current[0] != line)
      #100.0;
    do
      reg_read(reg_count(0, COUNT_DROPPED), dropped_now);
    while (dropped_now == dropped_before && current[0] == line && word_index[0] < 200);
    reg_read(reg_count(0, COUNT_MALFORMED), malformed_now);
    if (dropped_now != dropped_before + 1)
      fail($sformatf("%s: COUNT0_4 went from %0d to %0d while the line arrived, expected one more", what,
                     dropped_before, dropped_now));
    if (malformed_now != malformed_before)
      fail($sformatf("%s: COUNT0_3 went from %0d to %0d while the line arrived, expected no change", what,
                     malformed_before, malformed_now));
    pool_drops[0]++;

    // core reset before the end of the dropped line reaches the pins
    #(rng_range(0, 800) + 0.37);
    if (current[0] != line || word_index[0] + 24 > line.word_kind.size())
      fail($sformatf("%s: the dropped line ended before the core reset", what));
    start = $realtime;
    assert_core_reset();
    hold_ready[0] = 0;
    #(rng_range(100, 400) + 0.37);
    release_core_reset(start);
    wait_status(32'h110, 32'h0, "core side out of reset after the dropped line, configuration sent");

    // every line of the next frames is sent
    send_frame(0, 0, DT_RAW12, 256, 3);
    send_frame(1, 0, DT_RAW12, 256, 3);
    drain(what);
    check_counters(what);
    check_irq(what);
  endtask

  task automatic release_fabric_with_read(input bit [11:0] address, output bit [31:0] value);
    bit error;
    ahb_transfer(0, address, 3'd2, 32'h0, value, error, 1);
    if (error)
      fail("the access in the first cycle after the fabric reset is not completed with OKAY");
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    bit [11:0] unmapped[12] = '{12'h018, 12'h01C, 12'h024, 12'h02C, 12'h060, 12'h0FC, 12'h118, 12'h11C,
                                12'h178, 12'h188, 12'h1FC, 12'hFFC};
    bit [31:0] value;
    bit [31:0] unused;
    bit error;
    bit [31:0] setup[4];
    for (int k = 0; k < 4; k++)
      setup[k] = link_value(1, 0, 0, 0, 8'hE4 + 8'(k));
    set_clocks('{-280.0, 60.0, 190.0, -120.0}, '{6.0, 1.5, 3.0, 8.0});
    start_clocks();
    power_on_reset();
    #3000.0;

    // reset values
    expect_register(REG_ID, ID_VALUE, "reset value");
    foreach (unmapped[i])
      expect_register(unmapped[i], 0, "unmapped address");
    for (bit [11:0] address = 12'h004; address <= 12'h050; address += 4)
      expect_register(address, 0, "reset value");
    for (int k = 0; k < 4; k++)
      for (int c = 0; c < 6; c++)
        expect_register(reg_count(k, c), 0, "reset value");
    expect_register(reg_misalign(0), 0, "reset value");
    expect_register(reg_misalign(1), 0, "reset value");

    // access types
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    expect_register(REG_CTRL, 32'h0000_0333, "CTRL read back");
    wait_status(32'h3, 32'h3, "bonding with every link disabled");
    reg_write(REG_CTRL, 32'h0);
    wait_status(32'h3, 32'h0, "bonding removed");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h03FF_FFFF, "IRQ_ENABLE read back");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    for (int k = 0; k < 4; k++) begin
      reg_write(reg_link(k), 32'hFFFF_FFFF);
      expect_register(reg_link(k), 32'h00FF_0373, "LINK read back");
      reg_write(reg_link(k), 32'h0);
      expect_register(reg_link(k), 32'h0, "LINK read back");
    end
    wait_config();
    reg_write(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, 32'h0, "STATUS after a write");
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after a write");
    reg_write(REG_CLEAR, 32'hFFFF_FFFF);
    expect_register(REG_CLEAR, 32'h0, "CLEAR read back");
    reg_write(reg_count(2, 3), 32'hFFFF_FFFF);
    expect_register(reg_count(2, 3), 32'h0, "COUNT after a write");
    reg_write(reg_misalign(1), 32'hFFFF_FFFF);
    expect_register(reg_misalign(1), 32'h0, "MISALIGN after a write");
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      expect_register(unmapped[i], 0, "unmapped address after a write");
    end

    // a read in the data phase of a write sees the write done
    write_then_read(REG_IRQ_ENABLE, 32'hFFFF_FFFF, REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h03FF_FFFF);
    write_then_read(REG_IRQ_ENABLE, 32'h0000_1234, REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    write_then_read(REG_IRQ_ENABLE, 32'h0, REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0);
    for (int k = 0; k < 4; k++) begin
      write_then_read(reg_link(k), 32'hFFFF_FFFE, reg_link(k), 32'hFFFF_FFFF, 32'h00FF_0372);
      write_then_read(reg_link(k), 32'h0, reg_link(k), 32'hFFFF_FFFF, 32'h0);
    end
    write_then_read(REG_CTRL, 32'h0000_0300, REG_CTRL, 32'hFFFF_FFFF, 32'h0000_0300);
    write_then_read(REG_CTRL, 32'h0, REG_STATUS, 32'h0000_0010, 32'h0000_0010);
    write_then_read(REG_CLEAR, 32'h1, REG_CLEAR, 32'hFFFF_FFFF, 32'h0);
    write_then_read(REG_ID, 32'h0, REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    write_then_read(REG_STATUS, 32'hFFFF_FFFF, REG_STATUS, 32'h0000_0003, 32'h0);
    write_then_read(REG_IRQ_STATUS, 32'hFFFF_FFFF, REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0);
    write_then_read(12'h060, 32'hFFFF_FFFF, 12'h060, 32'hFFFF_FFFF, 32'h0);
    wait_config();
    for (int k = 0; k < 4; k++)
      expect_register(reg_link(k), 32'h0, "LINK after the pipelined writes");

    // narrow writes get ERROR and change nothing, narrow reads return the whole register
    ahb_transfer(1, REG_IRQ_ENABLE, 3'd0, 32'hFFFF_FFFF, unused, error);
    if (!error)
      fail("byte write to IRQ_ENABLE is not answered with ERROR");
    ahb_transfer(1, reg_link(2), 3'd1, 32'hFFFF_FFFF, unused, error);
    if (!error)
      fail("halfword write to LINK2 is not answered with ERROR");
    ahb_transfer(1, REG_CTRL, 3'd0, 32'hFFFF_FFFF, unused, error);
    if (!error)
      fail("byte write to CTRL is not answered with ERROR");
    expect_register(REG_IRQ_ENABLE, 0, "after a byte write");
    expect_register(reg_link(2), 0, "after a halfword write");
    expect_register(REG_CTRL, 0, "after a byte write");
    reg_read(REG_ID, value, 3'd0);
    if (value != ID_VALUE)
      fail($sformatf("byte read of ID returns %08h", value));
    reg_read(REG_ID, value, 3'd1);
    if (value != ID_VALUE)
      fail($sformatf("halfword read of ID returns %08h", value));

    // traffic
    program_links(setup[0], setup[1], setup[2], setup[3], 32'h3);
    for (int k = 0; k < 4; k++) begin
      rate_limit[k] = 8 * 64;
      start_traffic(k, DT_RAW12, 320, 3, 2'(k), 200);
    end
    #12000.0;

    // disable link 1 inside a line, then enable it again
    wait_mid_packet(1);
    reg_write(reg_link(1), setup[1] & ~32'h1);
    #8000.0;
    reg_write(reg_link(1), setup[1]);
    #10000.0;

    // port 1 off for a while, its links keep filling the pool
    reg_write(REG_CTRL, 32'h1);
    #6000.0;
    reg_write(REG_CTRL, 32'h3);
    #8000.0;

    // format, VC map and LS/LE change inside a frame apply at the next FS
    while (!(frame_open[0] && current[0] != null && current[0].is_long()))
      @(posedge link_clk[0]);
    setup[0] = link_value(1, 1, 2, 0, 8'h1B);
    reg_write(reg_link(0), setup[0]);
    #15000.0;

    // IRQ_STATUS bits are cleared by writing 1
    reg_write(REG_IRQ_ENABLE, 32'd1 << 14);
    packet_with_crc_error(2);
    #6000.0;
    check_irq("CRC error on link 2");
    clear_irq(32'h0);
    check_irq("after writing 0 to IRQ_STATUS");
    clear_irq(32'd1 << 14);
    check_irq("after writing 1 to IRQ_STATUS");

    // bonding is not applied while the pair's links are enabled
    reg_write(REG_CTRL, 32'h23);
    #6000.0;
    wait_status(32'h3, 32'h0, "bonding requested with the links enabled");

    // nor while the pool still holds lines
    traffic_on[2] = 0;
    traffic_on[3] = 0;
    wait_source(2);
    wait_source(3);
    reg_write(REG_CTRL, 32'h21);
    send_frame(2, 0, DT_RAW12, 320, 2, 200);
    wait_source(2);
    #3000.0;
    reg_write(reg_link(2), 32'h0);
    reg_write(reg_link(3), 32'h0);
    #6000.0;
    wait_status(32'h3, 32'h0, "bonding requested with lines in the pool");
    reg_write(REG_CTRL, 32'h23);
    wait_status(32'h3, 32'h2, "bonding after the pool drained");

    // bonded traffic on pair 1, lines over the single-link limit
    #2000.0;
    set_pair_source(1, 1);
    reg_write(reg_link(2), setup[2]);
    reg_write(reg_link(3), link_value(1, 0, 0, 0, 8'h00));
    wait_config();

    // An align pair queued before the enables arrived may be dropped by a
    // link that is still disabled, so the frame waits for the next one.
    pair_needs_align[1] = 1;
    send_frame(2, 0, DT_RAW12, 2400, 2, 200);
    wait_source(2);
    #12000.0;

    // and unbonded again
    reg_write(reg_link(2), 32'h0);
    reg_write(reg_link(3), 32'h0);
    reg_write(REG_CTRL, 32'h03);
    wait_status(32'h3, 32'h0, "bonding removed with the links disabled");
    set_pair_source(1, 0);
    reg_write(reg_link(2), setup[2]);
    reg_write(reg_link(3), setup[3]);
    wait_config();
    send_frame(2, 0, DT_RAW12, 320, 2, 200);
    send_frame(3, 0, DT_RAW12, 320, 2, 200);
    #10000.0;
    stop_traffic();
    drain("registers");
    check_counters("registers");
    check_irq("registers");
  endtask

  // a write with a read in its data phase, as a pipelined master issues them
  task automatic write_then_read(input bit [11:0] address, input bit [31:0] value, input bit [11:0] read_address,
                                 input bit [31:0] mask, input bit [31:0] expected);
    bit [31:0] seen;
    bit error;
    ahb_transfer(1, address, 3'd2, value, seen, error, 0, 1, read_address);
    if (error)
      fail($sformatf("write of %03h gets an ERROR response", address));
    if ((seen & mask) !== expected)
      fail($sformatf("read of %03h right behind a write of %08h to %03h returns %08h, expected %08h under mask %08h",
                     read_address, value, address, seen, expected, mask));
  endtask

  task automatic packet_with_crc_error(input int k);
    source_packet packet = new_line(0, DT_RAW12, 64);
    packet.crc_flip = 16'h2000;
    send(k, packet);
  endtask

  // TEST: LATENCY
  task automatic test_latency();
    source_packet packet;
    set_clocks('{211.0, -97.0, 300.0, -300.0}, '{0.7, 3.9, 6.6, 9.1});
    start_clocks();
    power_on_reset();
    program_links(link_value(1, 0, 0, 0, 8'hE4), link_value(1, 0, 3, 0, 8'hE5),
                    link_value(1, 0, 0, 0, 8'hE6), link_value(1, 0, 0, 2, 8'hE7), 32'h3);
    for (int k = 0; k < 4; k++)
      send_frame_start(k);
    wait_sources();
    #3000.0;

    // one link of each port at a time, so that the port is idle
    for (int round = 0; round < 2; round++)
      for (int i = 0; i < 7; i++) begin
        for (int j = 0; j < 2; j++) begin
          int k = 2 * j + round;
          packet = new_line(0, k == 1 ? DT_RAW10 : (k == 3 ? DT_YUV8 : DT_RAW12), 256, 8);
          packet.measure_latency = 1;
          send(k, packet);
        end
        wait_sources();
        #2500.0;
        // shift each link clock against core_clk for the next line
        for (int k = 0; k < 4; k++)
          phase_step[k] = rng_range(0, 1066) / 100.0;
        #500.0;
      end
    for (int k = 0; k < 4; k++)
      send_frame_end(k);
    drain("latency");
    check_counters("latency");
    check_irq("latency");
    if (latency_count < 28)
      fail($sformatf("only %0d latencies measured", latency_count));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // TEST: STALLS
  task automatic test_stalls();
    source_packet packet;
    set_clocks('{120.0, -260.0, 300.0, -50.0}, '{3.1, 7.7, 0.9, 5.5});
    start_clocks();
    power_on_reset();
    program_links(link_value(1, 0, 0, 0, 8'hE4), link_value(1, 0, 0, 0, 8'hE5),
                    link_value(1, 0, 0, 0, 8'hE6), link_value(1, 0, 3, 0, 8'hE7), 32'h3);

    // ready dropped at random inside bursts
    stall_mode = '{1, 1};
    for (int k = 0; k < 4; k++) begin
      rate_limit[k] = 6 * 64;
      send_frame(k, 0, k == 3 ? DT_RAW10 : DT_RAW12, 512, 4);
    end
    drain("random stalls");

    // port 0 held off long enough to fill its pool
    stall_mode[0] = 0;
    hold_ready[0] = 1;
    droppable_mode[0] = 1;
    droppable_mode[1] = 1;
    rate_limit[0] = FULL_RATE;
    rate_limit[1] = FULL_RATE;
    for (int k = 0; k < 2; k++)
      send_frame_start(k);
    for (int line = 0; line < 6; line++)
      for (int k = 0; k < 2; k++)
        send(k, new_line(0, DT_RAW12, 1920, 12));
    for (int k = 2; k < 4; k++)
      send_frame(k, 0, k == 3 ? DT_RAW10 : DT_RAW12, 512, 6);
    wait_source(0);
    wait_source(1);
    hold_ready[0] = 0;
    while (mandatory_waiting(0) + mandatory_waiting(1) > 0 || ports_busy())
      #1000.0;
    #10000.0;
    droppable_mode[0] = 0;
    droppable_mode[1] = 0;

    // lines after the drops arrive intact
    for (int k = 0; k < 2; k++)
      send_frame(k, 0, DT_RAW12, 1920, 2);
    for (int k = 0; k < 2; k++)
      send_frame_end(k);
    drain("stalls");
    $display("lines dropped by the full pool: %0d on link 0, %0d on link 1", pool_drops[0], pool_drops[1]);
    if (pool_drops[0] + pool_drops[1] < 2)
      fail("backpressure dropped fewer than two lines");
    check_counters("stalls");
    check_irq("stalls");

    // port 0 disabled while a packet is under way, chained and default
    send_frame_start(0);
    drain("frame start before the port disables");
    for (int i = 0; i < 8; i++)
      disable_under_packet(i % 2 == 0, i % 4 < 2);
    reg_write(REG_CTRL, 32'h3);
    send_frame_end(0);
    drain("port disables");
    check_counters("port disables");
    check_irq("port disables");
  endtask

  // The packets behind the one under way were read ahead. With hold set, the
  // PHY holds ready low one to three words before the end of the long packet
  // until 200 cycles after the disable has arrived. Without it, ready stays
  // high after the PHY's ready delay and the disable is written 16 to 28
  // words before the end, so that STATUS shows it done with 2 to 14 words to
  // go. No packet may start once STATUS shows the transfer done, and the
  // packet under way must be the only one sent.
  task automatic disable_under_packet(input bit chained, input bit hold);
    bit [31:0] port_on = chained ? 32'h101 : 32'h1;
    bit [31:0] port_off = chained ? 32'h100 : 32'h0;
    int length = rng_range(hold ? 200 : 320, 600);
    int words_left = hold ? rng_range(1, 3) : rng_range(2, 14);
    int hold_cycles = rng_range(20, 500);
    int received_before;
    string what;
    if (hold)
      what = $sformatf("ready low %0d words before the end of a %0d-byte packet for %0d cycles, then port 0 disabled",
                       words_left, length, hold_cycles);
    else
      what = $sformatf("port 0 disable written %0d words before the end of a %0d-byte packet, ready high",
                       words_left + DISABLE_LEAD, length);
    what = {what, chained ? ", chained mode" : ", default mode"};
    reg_write(REG_CTRL, port_off);
    wait_config();
    send(0, new_long(0, DT_EMBED, length, 8));
    for (int i = 0; i < 4; i++)
      send(0, new_short(0, 6'h08, 16'(rng32()), 8));
    send(0, new_long(0, DT_EMBED, 4, 8));
    wait_source(0);
    #2000.0;

    received_before = received[0];
    mark_at_words[0] = hold ? words_left : words_left + DISABLE_LEAD;
    first_end_armed[0] = 1;
    hold_at_mark[0] = hold;
    mark_seen[0] = 0;
    reg_write(REG_CTRL, port_on);
    while (!mark_seen[0])
      @(negedge core_clk);
    if (hold)
      repeat (hold_cycles)
        @(negedge core_clk);
    reg_write(REG_CTRL, port_off);
    wait_config();
    arm_no_start(0, config_done_time);
    if (!first_end_armed[0] && first_end_time[0] <= config_done_time)
      fail($sformatf("%s: STATUS showed the disable at t=%0.1f ns, after the packet ended at t=%0.1f ns", what,
                     config_done_time, first_end_time[0]));
    if (hold) begin
      repeat (200)
        @(negedge core_clk);
      hold_ready[0] = 0;
    end
    #5000.0;
    $display("%s: %0d packets sent, STATUS showed the disable %0d cycles before the end", what,
             received[0] - received_before, int'((first_end_time[0] - config_done_time) / core_period));
    if (received[0] - received_before != 1)
      fail($sformatf("%s: %0d packets sent while disabled, expected only the one under way", what,
                     received[0] - received_before));

    // the rest go out in order once the port is enabled
    no_start_after[0] = 1.0e30;
    reg_write(REG_CTRL, port_on);
    drain(what);
  endtask

  // TEST: LS/LE AND CHAINED MODE
  task automatic test_lsle();
    int group = 0;
    source_packet packet;
    set_clocks('{-300.0, -300.0, 100.0, 260.0}, '{5.2, 5.2, 2.7, 8.4});
    start_clocks();
    power_on_reset();
    program_links(link_value(1, 1, 0, 0, 8'hE4), link_value(1, 1, 2, 0, 8'hE5),
                    link_value(1, 1, 0, 2, 8'hE6), link_value(1, 0, 0, 0, 8'hE7), 32'h303);
    for (int frame = 0; frame < 3; frame++) begin
      // full-rate 1920-pixel lines with LS and LE need the chained mode
      for (int k = 0; k < 2; k++) begin
        send_frame_start(k);
        send(k, new_long(0, DT_EMBED, 1 + k));
      end
      for (int line = 0; line < (frame == 2 ? 1 : 3); line++)
        for (int k = 0; k < 2; k++) begin
          packet = new_line(0, DT_RAW12, 1920, 12);
          packet.sync_group = group;
          send(k, packet);
          group += k;
        end
      for (int k = 0; k < 2; k++) begin
        send(k, new_short(0, 6'h0F, 16'(frame)));
        send_frame_end(k);
      end

      // input LS and LE are dropped, and odd and two-byte word counts pass
      send_frame_start(2);
      for (int line = 0; line < 3; line++) begin
        send(2, new_short(0, DT_LS, 16'(line + 1)));
        send(2, new_line(0, DT_YUV8, 64));
        send(2, new_short(0, DT_LE, 16'(line + 1)));
      end
      send(2, new_long(0, DT_EMBED, 3));
      send(2, new_long(0, 6'h30, 5));
      send_frame_end(2);
      send_frame_start(3);
      send(3, new_long(0, DT_RAW8, 13, 100));
      send(3, new_long(0, DT_RAW8, 7, 100));
      send(3, new_line(0, DT_RAW12, 100, 100));
      send(3, new_long(0, DT_EMBED, 9, 100));
      send(3, new_long(0, 6'h31, 11, 100));
      send(3, new_long(0, DT_EMBED, 2, 100));
      send(3, new_short(0, 6'h08, 16'hBEEF, 100));
      send(3, new_line(0, DT_RAW12, 40, 100));
      send_frame_end(3);

      if (frame == 0) begin
        // LS/LE changes inside a frame wait for the next FS
        while (!(frame_open[0] && frame_open[3]))
          #100.0;
        #1500.0;
        reg_write(reg_link(0), link_value(1, 0, 0, 0, 8'hE4));
        reg_write(reg_link(3), link_value(1, 1, 0, 0, 8'hE7));
      end
      if (frame == 1) begin
        // one packet per burst on port 1 from the next burst on
        wait_sources();
        reg_write(REG_CTRL, 32'h103);
        wait_config();
      end
    end
    drain("lsle");
    check_counters("lsle");
    check_irq("lsle");
    frame_start_in_full_queue();
  endtask

  // An FS dropped for a full descriptor queue still brings in its frame's
  // configuration. The plan gives each link 8 descriptors, and with the
  // port disabled none is taken into the scheduler's stage.
  task automatic frame_start_in_full_queue();
    string what = "FS dropped for a full descriptor queue";
    bit [31:0] dropped_before;
    bit [31:0] dropped_after;
    reg_write(REG_CTRL, 32'h0);
    reg_write(reg_link(0), 32'h00E4_0001);
    wait_config();
    reg_read(reg_count(0, COUNT_DROPPED), dropped_before);
    send_frame_start(0);
    send(0, new_long(0, DT_RAW12, 600));
    for (int i = 0; i < 6; i++)
      send(0, new_short(0, 6'h08, 16'(rng32())));
    wait_source(0);
    #2000.0;

    // the FE and FS find the queue full, and the FS's fields still apply
    reg_write(reg_link(0), 32'h001B_0023);
    wait_config();
    discard_outputs[0] = 2;
    send_frame_end(0);
    send_frame_start(0);
    wait_source(0);
    #2000.0;
    if (discard_outputs[0] != 0)
      fail($sformatf("%s: the model gave %0d packets fewer than the FE and FS", what, discard_outputs[0]));
    reg_write(REG_CTRL, 32'h1);
    wait_config();
    while (mandatory_waiting(0) > 0 || ports_busy())
      #1000.0;
    for (int i = 0; i < 4; i++)
      send(0, new_long(0, DT_RAW12, 600));
    send_frame_end(0);
    drain(what);
    check_counters(what);
    check_irq(what);
    reg_read(reg_count(0, COUNT_DROPPED), dropped_after);
    if (dropped_after != dropped_before + 2)
      fail($sformatf("%s: COUNT0_4 went from %0d to %0d, expected 2 more", what, dropped_before, dropped_after));
  endtask

  // a payload of two to four tokens whose last one holds 4 to 7 bytes
  function automatic int short_tail_bytes(bit [5:0] dt);
    int choices[$];
    int size = group_bytes(dt);
    for (int bytes = size; bytes <= 31; bytes += size)
      if (bytes >= 12 && bytes % 8 >= 4)
        choices.push_back(bytes);
    if (choices.size() == 0)
      return 3 * size;
    return choices[rng_range(0, choices.size() - 1)];
  endfunction

  // TEST: DENSE
  // Short converted packets back to back hold the gearbox on its heads, so
  // tokens queue up in the depacketizer while the link words keep coming.
  // They come in groups of four, because the port can't send one short
  // packet a cycle from each link.
  task automatic test_dense();
    bit [5:0] input_types[7] = '{DT_RAW8, DT_RAW10, DT_RAW12, DT_RAW14, DT_RAW16, DT_YUV8, DT_YUV10};
    source_packet packet;
    set_clocks('{90.0, -170.0, 240.0, -290.0}, '{1.8, 6.4, 4.1, 9.3});
    start_clocks();
    power_on_reset();
    reg_write(REG_IRQ_ENABLE, 32'h03FF_FFFF);
    reg_write(REG_CTRL, 32'h303);

    for (int frame = 0; frame < 6; frame++) begin
      for (int k = 0; k < 4; k++)
        reg_write(reg_link(k), link_value(1, 0, (frame + k) % 6, (frame + k) % 3, 8'(rng32())));
      wait_config();
      for (int k = 0; k < 4; k++) begin
        bit [1:0] vc = 2'(rng32());
        bit cut = 0;
        send_frame_start(k, vc);
        for (int i = 0; i < 24; i++) begin
          bit [5:0] dt = input_types[rng_range(0, 6)];
          int groups = i % 4 == 0 && rng_range(0, 1) == 0 ? rng_range(20, 120) : rng_range(1, 12);
          int bytes = rng_range(0, 1) == 0 ? short_tail_bytes(dt) : groups * group_bytes(dt);
          int choice = rng_range(0, 9);

          // a short packet that passes unchanged right behind a converted head
          if (i % 2 == 1 && rng_range(0, 3) != 0) begin
            dt = DT_EMBED;
            bytes = rng_range(4, 7) + 8 * rng_range(0, 1);
          end
          if (choice == 0 && !cut)
            bytes++;
          packet = new_long(vc, dt, bytes, i % 4 == 0 ? 100 : (cut ? 0 : rng_range(0, 2)));

          // single-bit header errors, among them every header that cuts the packet before it short
          if (cut || choice == 1)
            packet.header_flip = 32'd1 << rng_range(0, 29);
          cut = choice == 2 && i % 4 != 3;
          if (cut)
            packet.data_words = rng_range(1, (bytes + 5) / 4 - 1);
          send(k, packet);
        end
        send_frame_end(k, vc);
      end
      wait_sources();
    end
    drain("dense");
    check_counters("dense");
    check_irq("dense");
    group_counts_on_link2();
    wide_packets_on_port1();
    short_packets_at_rate();
  endtask

  // Short packets converted to RAW16 back to back on links 2 and 3 at once,
  // so that both gearboxes write 8 bytes a cycle into one pool and the upper
  // link's tokens queue up behind the lower link's writes.
  task automatic wide_packets_on_port1();
    bit [5:0] narrow_types[3] = '{DT_RAW8, DT_RAW10, DT_RAW12};
    force_ready[1] = 1;
    for (int k = 2; k < 4; k++)
      reg_write(reg_link(k), link_value(1, 0, 5, 0, 8'hE4));
    wait_config();
    for (int k = 2; k < 4; k++) begin
      send_frame_start(k);
      for (int n = 0; n < 48; n++) begin
        bit [5:0] dt = narrow_types[rng_range(0, 2)];
        send(k, new_long(0, dt, group_bytes(dt) * rng_range(1, 8), 0));
      end
      send_frame_end(k);
    end
    drain("wide packets on port 1");
    check_counters("wide packets on port 1");
  endtask

  // Converted packets on link 2 whose word counts put every remainder of
  // the group division in front of a 0 in bit 7 of the dividend, up to
  // 1,800 bytes. A RAW12 count is divided by 3 after halving.
  task automatic group_counts_on_link2();
    bit [5:0] odd_types[4] = '{DT_RAW10, DT_YUV10, DT_RAW12, DT_RAW14};
    reg_write(reg_link(2), link_value(1, 0, 1, 1, 8'hE4));
    wait_config();
    send_frame_start(2);
    foreach (odd_types[t]) begin
      int size = group_bytes(odd_types[t]);
      int modulus = size == 6 ? 3 : size;
      int scale = size == 6 ? 2 : 1;
      for (int q = 0; q < modulus; q++) begin
        int bytes = scale * (256 * q + rng_range(8, 127));
        send(2, new_long(0, odd_types[t], bytes / size * size));
      end
    end
    send_frame_end(2);
    drain("group counts on link 2");
    check_counters("group counts on link 2");
  endtask

  task automatic report_losses(input string what, input int k);
    $display("%s: %0d packets sent, %0d never sent", what, received[k] - received_mark[k], lost_packets[k]);
    if (lost_packets[k] > 0)
      fail($sformatf("%s: %0d packets never sent", what, lost_packets[k]));
    lost_packets[k] = 0;
    received_mark[k] = received[k];
  endtask

  // Short packets back to back at 11 of 16 words, with ready always high:
  // long packets of every length from 0 to 14 bytes, some up to 20 bytes and
  // converted lines on link 0 alone, short packets among 1- and 2-byte ones
  // on links 2 and 3, then converted lines of 139 to 480 bytes on bonded
  // pair 1. These are the mixes that keep up. The rate run has the
  // bonded pair's mixes that lose words.
  task automatic short_packets_at_rate();
    int sizes[10] = '{0, 3, 4, 5, 6, 10, 14, 16, 18, 20};
    int more_sizes[8] = '{1, 2, 7, 8, 9, 11, 12, 13};
    bit [5:0] raw_types[5] = '{DT_RAW8, DT_RAW10, DT_RAW12, DT_RAW14, DT_RAW16};
    force_ready = '{1, 1};
    count_losses = 1;
    received_mark = received;
    for (int k = 0; k < 4; k++)
      reg_write(reg_link(k), 32'h0);
    reg_write(REG_CTRL, 32'h1);
    reg_write(reg_link(0), 32'h00E4_0001);
    wait_config();
    send_frame_start(0);
    foreach (sizes[i])
      for (int n = 0; n < (sizes[i] == 0 ? 150 : 30); n++)
        send(0, new_long(0, DT_EMBED, sizes[i], 0));
    send_frame_end(0);
    wait_source(0);

    // the other lengths up to 14 bytes, then all of them mixed, with port 0
    // chained so that it takes a packet a cycle
    reg_write(REG_CTRL, 32'h101);
    wait_config();
    send_frame_start(0, 0, 0);
    foreach (more_sizes[i])
      for (int n = 0; n < (more_sizes[i] <= 2 ? 60 : 30); n++)
        send(0, new_long(0, DT_EMBED, more_sizes[i], 0));
    for (int n = 0; n < 90; n++)
      send(0, new_long(0, DT_EMBED, rng_range(0, 14), 0));
    send_frame_end(0, 0, 0);
    wait_source(0);
    reg_write(REG_CTRL, 32'h1);
    for (int depth = 1; depth <= 5; depth++) begin
      reg_write(reg_link(0), link_value(1, 0, depth, 0, 8'hE4));
      wait_config();
      send_frame_start(0, 0, 0);
      for (int n = 0; n < 12; n++) begin
        bit [5:0] dt = raw_types[rng_range(0, 4)];
        send(0, new_long(0, dt, group_bytes(dt) * rng_range((40 + group_bytes(dt) - 1) / group_bytes(dt),
                                                            480 / group_bytes(dt)), 0));
      end
      send_frame_end(0, 0, 0);
      wait_source(0);
    end
    drain("short packets at the link rate on link 0");
    report_losses("short packets at the link rate on link 0", 0);
    check_counters("short packets at the link rate on link 0");

    // 1- and 2-byte long packets and generic short packets mixed on links 2
    // and 3 in turn, half of them with a single-bit header error
    reg_write(REG_CTRL, 32'h303);
    for (int k = 2; k < 4; k++) begin
      string what = $sformatf("short packets at the link rate on link %0d", k);
      reg_write(reg_link(k), 32'h00E4_0001);
      wait_config();
      send_frame_start(k, 0, 0);
      for (int n = 0; n < 120; n++) begin
        source_packet packet;
        if (rng_range(0, 2) == 0)
          packet = new_long(0, DT_EMBED, rng_range(1, 2), 0);
        else
          packet = new_short(0, 6'h08 + 6'(rng_range(0, 7)), 16'(rng32()), 0);
        if (rng_range(0, 1) == 0)
          packet.header_flip = 32'd1 << rng_range(0, 29);
        send(k, packet);
      end
      send_frame_end(k, 0, 0);
      drain(what);
      report_losses(what, k);
      reg_write(reg_link(k), 32'h0);
    end
    check_counters("short packets at the link rate on links 2 and 3");
    reg_write(REG_CTRL, 32'h1);

    // bonded pairs 0 and 1 at once, each on one frequency, no skew
    reg_write(reg_link(0), 32'h0);
    #3000.0;
    link_period[1] = link_period[0];
    link_period[3] = link_period[2];
    reg_write(REG_CTRL, 32'h33);
    wait_status(32'h3, 32'h3, "bonding of pairs 0 and 1");
    for (int p = 0; p < 2; p++) begin
      set_pair_source(p, 1);
      reg_write(reg_link(2 * p), 32'h00E4_0011);
      reg_write(reg_link(2 * p + 1), 32'h0000_0001);
    end
    wait_config();
    pair_needs_align = '{1, 1};
    for (int k = 0; k < 4; k += 2) begin
      send_frame_start(k);
      for (int n = 0; n < 40; n++)
        send(k, new_long(0, DT_RAW10, 200, 0));
      send_frame_end(k, 0, 0);
    end
    wait_source(0);
    wait_source(2);
    foreach (raw_types[i])
      for (int depth = 1; depth <= 5; depth++) begin
        bit [5:0] dt = raw_types[i];
        for (int k = 0; k < 4; k += 2)
          reg_write(reg_link(k), link_value(1, 0, depth, 0, 8'hE4));
        wait_config();
        for (int k = 0; k < 4; k += 2) begin
          send_frame_start(k, 0, 0);
          for (int n = 0; n < 4; n++)
            send(k, new_long(0, dt, group_bytes(dt) * rng_range((139 + group_bytes(dt) - 1) / group_bytes(dt),
                                                                480 / group_bytes(dt)), 0));
          send_frame_end(k, 0, 0);
        end
        wait_source(0);
        wait_source(2);
      end
    drain("short packets at the link rate on bonded pairs 0 and 1");
    report_losses("short packets at the link rate on bonded pair 0", 0);
    report_losses("short packets at the link rate on bonded pair 1", 2);
    check_counters("short packets at the link rate on bonded pairs 0 and 1");
    check_irq("short packets at the link rate");
  endtask

  // TEST: MISALIGN
  // Lone align words on an aligned pair: beside an idle slot on pair 0, then
  // inside converted lines on pair 1, on each link in turn, then on link 2
  // behind a backlog.
  task automatic test_misalign();
    bit [31:0] count_before;
    bit [31:0] count_after;
    source_packet packet;
    set_clocks('{-170.0, -170.0, 230.0, 230.0}, '{2.4, 7.9, 1.1, 6.3});
    start_clocks();
    power_on_reset();

    // pair 0, link 1 three words behind link 0
    reg_write(REG_CTRL, 32'h13);
    wait_status(32'h3, 32'h1, "bonding of pair 0");
    set_pair_source(0, 1);
    skew_target[0] = 3;
    force_ready[0] = 1;
    program_links(32'h00E4_0001, 32'h0000_0001, 32'h0, 32'h0, 32'h13);
    pair_needs_align[0] = 1;
    send_frame_start(0);
    for (int i = 0; i < 4; i++) begin
      string what = $sformatf("lone align word on link %0d beside an idle slot", i % 2);
      wait_source(0);
      reg_read(reg_misalign(0), count_before);
      lone_side[0] = i % 2;
      lone_idle[0] = 1;
      while (lone_idle[0])
        #100.0;
      #10000.0;
      reg_read(reg_misalign(0), count_after);
      if (count_after != count_before + 1)
        fail($sformatf("%s: MISALIGN0 went from %0d to %0d in the 10 us after it", what,
                       count_before, count_after));

      // the frame after it must be sent whole
      #5000.0;
      send_frame_end(0, 0, 0);
      send_frame_start(0, 0, 0);
      for (int n = 0; n < 3; n++)
        send(0, new_long(0, DT_EMBED, rng_range(20, 300), rng_range(0, 2)));
      wait_source(0);
      wait_sent(what, 0);
    end
    send_frame_end(0);
    drain("lone align words beside idle slots");
    lone_align_near_end(0, 0, 1);
    lone_align_near_end(0, 1, 0);
    drain("lone align words near the end of a packet on pair 0", 200000.0, 2000);
    force_ready[0] = 0;

    // pair 1 converting, link 3 four words ahead of link 2
    reg_write(reg_link(0), 32'h0);
    reg_write(reg_link(1), 32'h0);
    wait_config();
    #3000.0;
    reg_write(REG_CTRL, 32'h23);
    wait_status(32'h3, 32'h2, "bonding of pair 1");
    set_pair_source(0, 0);
    set_pair_source(1, 1);
    skew_target[1] = -4;
    program_links(32'h0, 32'h0, 32'h00AB_0051, 32'h0000_0001, 32'h23);
    pair_needs_align[1] = 1;
    send_frame_start(2);
    send(2, new_long(0, DT_EMBED, 100));
    for (int line = 0; line < 10; line++) begin
      packet = new_long(0, DT_RAW8, 1116);
      packet.lone_align_after = 3500.0;
      packet.lone_align_side = line % 2;
      send(2, packet);
      case (line % 3)
        0: begin
          send(2, new_line(0, DT_RAW12, 400));
          send(2, new_long(0, DT_EMBED, 64));
        end
        1: send(2, new_line(0, DT_RAW16, 320));
        default: send(2, new_line(0, DT_RAW10, 480));
      endcase
      if (line % 4 == 3) begin
        send_frame_end(2);
        send_frame_start(2);
      end
    end
    send_frame_end(2);
    drain("lone align words inside converted lines");
    $display("pair 1: %0d lone align words, %0d headers lost before the next align pair", lone_sent[1],
             lost_headers[1]);
    if (lone_sent[1] != 10)
      fail($sformatf("%0d lone align words sent on pair 1, expected 10", lone_sent[1]));
    expect_model_count(2, COUNT_MALFORMED, 10);
    lone_align_behind_backlog(0);
    lone_align_behind_backlog(10);
    force_ready[1] = 1;
    reg_write(REG_CTRL, 32'h23);
    reg_write(reg_link(2), 32'h00E4_0001);
    lone_align_near_end(1, 0, 0);
    lone_align_near_end(1, 1, 1);
    drain("lone align words near the end of a packet on pair 1", 200000.0, 2000);
    force_ready[1] = 0;
    lost_words_on_pair();
    check_counters("misalign");
    check_irq("misalign");
  endtask

  // A lone align word on link 2 beside an idle slot, with idle slots up to
  // the align pair 32 words later, behind a backlog of words in both FIFOs.
  // The backlog is 40 headers back to back, each of which cuts the packet of
  // the one before it, so that every word gives two tokens. The lone word
  // must count one misalignment, cut the last packet and let the pair align
  // on that pair. With distance set, a lone align word on link 3 reaches the
  // pins that many words after the one on link 2, beyond the skew tolerance,
  // so that both can wait at their FIFO heads at once. It may or may not pair
  // while the pair searches, and the misalignment counter may then rise by
  // one or two.
  task automatic lone_align_behind_backlog(input int distance);
    string what = distance > 0 ? $sformatf("lone align words on links 2 and 3, %0d words apart, behind a backlog",
                                           distance)
                               : "lone align word on link 2 behind a backlog";
    bit [31:0] count_before;
    bit [31:0] count_after;
    int malformed_before = model[2].count[COUNT_MALFORMED];
    force_ready[1] = 1;
    reg_write(REG_CTRL, 32'h223);
    send_frame_start(2);
    wait_source(2);
    reg_read(reg_misalign(1), count_before);

    // start well past one align pair and far from the next
    fixed_align[2] = 240;
    wait (since_align[2] < 4);
    wait (since_align[2] >= 40);
    for (int n = 0; n < 40; n++) begin
      source_packet header_only = new_long(0, DT_EMBED, 64, 0);
      header_only.data_words = 0;
      send(2, header_only);
    end
    lone_side[1] = 0;
    lone_follow[1] = distance > 0 ? distance - pair_skew[1] : 0;
    lone_realign[1] = 32 + lone_follow[1];
    lone_idle[1] = 1;
    while (lone_idle[1])
      #100.0;
    fixed_align[2] = 0;
    lone_realign[1] = 0;
    lone_follow[1] = 0;
    #10000.0;
    reg_read(reg_misalign(1), count_after);
    if (distance > 0 && count_after == count_before + 2)
      misalign_expected[1]++;
    else if (count_after != count_before + 1)
      fail($sformatf("%s: MISALIGN1 went from %0d to %0d in the 10 us after it", what, count_before,
                     count_after));
    expect_model_count(2, COUNT_MALFORMED, malformed_before + 40);

    // the frame after it must be sent whole
    send_frame_end(2, 0, 0);
    send_frame_start(2, 0, 0);
    for (int n = 0; n < 3; n++)
      send(2, new_long(0, DT_EMBED, rng_range(20, 300), rng_range(0, 2)));
    send_frame_end(2);
    wait_source(2);
    wait_sent(what, 2);
    drain(what);
    force_ready[1] = 0;
  endtask

  // A lone align word among the last 2 to 12 words of a long packet, at
  // least 32 words from any align pair, either in a slot of its own beside an
  // idle word or in place of one of the packet's words. The pair then carries
  // only idle words and align pairs for about 10 us, so no later word can
  // carry the cut. Registers allows a read to lag by about 20 core_clk
  // cycles, so 1 us after the lone word the cut packet and the misalignment
  // must both be counted. The next packet must be sent whole.
  task automatic lone_align_near_end(input int p, input int side, input bit beside_idle);
    int k = 2 * p;
    int skew = rng_range(-skew_limit, skew_limit);
    int left = rng_range(3, 12);
    int sent_before = lone_sent[p];
    string other = beside_idle ? "an idle" : "a data";
    string what = $sformatf("lone align word on link %0d beside %s word, %0d or %0d words before the end of a packet, skew %0d",
                            k + side, other, left, left - 1, skew);
    string faults = "";
    bit [31:0] malformed_before;
    bit [31:0] misalign_before;
    bit [31:0] malformed[3];
    bit [31:0] misalign[3];
    real start;
    source_packet packet;

    reg_read(reg_count(k, COUNT_MALFORMED), malformed_before);
    reg_read(reg_misalign(p), misalign_before);
    packet = new_short(0, DT_FS, 16'(frame_number[k]), 0);
    packet.skew = skew;
    send(k, packet);
    wait_source(k);

    // start 32 words after an align pair, with the next one 236 words after it
    fixed_align[k] = 236;
    wait (since_align[k] >= 8);
    wait (since_align[k] < 4);
    wait (since_align[k] >= 32);
    packet = new_long(0, DT_EMBED, rng_range(200, 600), 0);
    packet.lone_align_left = left;
    packet.lone_align_side = side;
    packet.lone_beside_idle = beside_idle;
    send(k, packet);
    start = $realtime;
    while (lone_sent[p] == sent_before && $realtime - start < 20000.0)
      #50.0;
    fixed_align[k] = 0;
    if (lone_sent[p] == sent_before) begin
      fail($sformatf("pair %0d, %s: the lone align word was never sent", p, what));
      return;
    end

    // idle words and align pairs only
    #(lone_time[p] + 1000.0 - $realtime);
    reg_read(reg_count(k, COUNT_MALFORMED), malformed[0]);
    reg_read(reg_misalign(p), misalign[0]);
    #(lone_time[p] + 10000.0 - $realtime);
    reg_read(reg_count(k, COUNT_MALFORMED), malformed[1]);
    reg_read(reg_misalign(p), misalign[1]);

    // the next packet
    send(k, new_long(0, DT_EMBED, rng_range(200, 600), 0));
    send_frame_end(k, 0, 0);
    wait_source(k);
    wait_sent(what, k);
    reg_read(reg_count(k, COUNT_MALFORMED), malformed[2]);
    reg_read(reg_misalign(p), misalign[2]);

    $display("misalign pair %0d, %s: COUNT%0d_3 +%0d at 1 us, +%0d at 10 us, +%0d after the next packet; MISALIGN%0d +%0d, +%0d, +%0d",
             p, what, k, malformed[0] - malformed_before, malformed[1] - malformed_before,
             malformed[2] - malformed_before, p, misalign[0] - misalign_before, misalign[1] - misalign_before,
             misalign[2] - misalign_before);
    for (int i = 0; i < 3; i++) begin
      string when = i == 0 ? "1 us after it" : (i == 1 ? "10 us after it" : "after the next packet");
      if (malformed[i] != malformed_before + 1)
        faults = {faults, $sformatf("; COUNT%0d_3 rose by %0d, not 1, %s", k, malformed[i] - malformed_before, when)};
      if (misalign[i] != misalign_before + 1)
        faults = {faults, $sformatf("; MISALIGN%0d rose by %0d, not 1, %s", p, misalign[i] - misalign_before, when)};
    end
    if (faults != "")
      fail($sformatf("pair %0d, %s%s", p, what, faults));
  endtask

  // Short packets back to back on a bonded pair come faster than its port
  // sends packets, so its FIFOs overflow, each on its own link clock. Both
  // pairs run at once, pair 0 with the skew of pair 1 negated, so that either
  // link of a pair can be the one that loses words first. Each case sends 100
  // to 400 generic short packets and then long packets of 200 to 400 bytes at
  // 11 of 16 words. Packets may be lost, counted as FIFO overflows or dropped
  // lines, but each packet sent must be an input packet, whole and in order,
  // so the pair must stay in step. A frame sent after the next align pair
  // must then arrive whole.
  task automatic lost_words_on_pair();
    int skews[6] = '{0, 1, -2, 3, -skew_limit, skew_limit};
    int unmatched_total = 0;
    force_ready = '{1, 1};
    reg_write(REG_CTRL, 32'h333);
    wait_status(32'h3, 32'h3, "bonding of pairs 0 and 1");
    set_pair_source(0, 1);
    program_links(32'h00E4_0001, 32'h0000_0001, 32'h00E4_0001, 32'h0000_0001, 32'h333);
    pair_needs_align[0] = 1;
    foreach (skews[i]) begin
      string what[2];
      int shorts[2];
      bit [31:0] count_before[2][6];
      bit [31:0] misalign_before[2];
      for (int p = 0; p < 2; p++) begin
        int k = 2 * p;
        int skew = p == 0 ? -skews[i] : skews[i];
        source_packet packet;
        what[p] = $sformatf("lost words on pair %0d, skew %0d", p, skew);
        shorts[p] = rng_range(100, 400);
        for (int c = 0; c < 6; c++)
          reg_read(reg_count(k, c), count_before[p][c]);
        reg_read(reg_misalign(p), misalign_before[p]);
        received_mark[k] = received[k];
        lost_packets[k] = 0;
        unmatched_packets[p] = 0;
        packet = new_short(0, DT_FS, 16'(frame_number[k]), 0);
        packet.skew = skew;
        send(k, packet);
        for (int n = 0; n < shorts[p]; n++)
          send(k, new_short(0, 6'h08 + 6'(rng_range(0, 7)), 16'(rng32()), 0));
        for (int n = 0; n < 6; n++)
          send(k, new_long(0, DT_EMBED, rng_range(200, 400), 0));
        send_frame_end(k, 0, 0);
      end
      count_losses = 1;
      count_unmatched = 1;
      hold_waiting = 0;
      drain("lost words on pairs 0 and 1", 15000.0);

      for (int p = 0; p < 2; p++) begin
        int k = 2 * p;
        string faults = "";
        int sent = received[k] - received_mark[k];
        int lost = lost_packets[k];
        int delta[6];
        bit [31:0] count_after;
        bit [31:0] misalign_after;
        for (int c = 0; c < 6; c++) begin
          reg_read(reg_count(k, c), count_after);
          delta[c] = int'(count_after) - int'(count_before[p][c]);
        end
        reg_read(reg_misalign(p), misalign_after);
        unmatched_total += unmatched_packets[p];
        $display("%s: %0d of %0d packets sent, %0d lost, %0d matching none; COUNT%0d_3 +%0d, COUNT%0d_4 +%0d, COUNT%0d_5 +%0d, MISALIGN%0d +%0d",
                 what[p], sent, shorts[p] + 8, lost, unmatched_packets[p], k, delta[COUNT_MALFORMED], k,
                 delta[COUNT_DROPPED], k, delta[COUNT_OVERFLOW], p, misalign_after - misalign_before[p]);

        if (unmatched_packets[p] > 0)
          faults = {faults, $sformatf("; %0d packets match no input packet, the first %s", unmatched_packets[p],
                                      unmatched_first[p])};
        for (int c = COUNT_CORRECTED; c <= COUNT_CRC; c++)
          if (delta[c] != 0)
            faults = {faults, $sformatf("; COUNT%0d_%0d rose by %0d", k, c, delta[c])};
        if (delta[COUNT_MALFORMED] > lost)
          faults = {faults, $sformatf("; COUNT%0d_3 rose by %0d with %0d packets lost", k, delta[COUNT_MALFORMED],
                                      lost)};
        if (lost < delta[COUNT_DROPPED])
          faults = {faults, $sformatf("; %0d dropped lines for %0d packets lost", delta[COUNT_DROPPED], lost)};
        if (lost > delta[COUNT_DROPPED] && delta[COUNT_OVERFLOW] == 0)
          faults = {faults, $sformatf("; %0d packets lost without a FIFO overflow", lost - delta[COUNT_DROPPED])};
        if (misalign_after != misalign_before[p] && delta[COUNT_OVERFLOW] == 0)
          faults = {faults, $sformatf("; MISALIGN%0d rose without a FIFO overflow", p)};
        if (faults != "")
          fail({what[p], faults});

        // the model sees every word, so it takes the losses from the counters
        model[k].count[COUNT_MALFORMED] += delta[COUNT_MALFORMED];
        pool_drops[k] += delta[COUNT_DROPPED];
        overflow_min[k] += delta[COUNT_OVERFLOW];
        overflow_max[k] += delta[COUNT_OVERFLOW];
        misalign_expected[p] += int'(misalign_after - misalign_before[p]);
      end
      count_losses = 0;
      count_unmatched = 0;
      hold_waiting = 1;

      // a frame after the next align pair
      #3000.0;
      for (int k = 0; k < 4; k += 2) begin
        send_frame_start(k, 0, 0);
        for (int n = 0; n < 3; n++)
          send(k, new_long(0, DT_EMBED, rng_range(20, 300), 0));
        send_frame_end(k, 0, 0);
      end
      for (int p = 0; p < 2; p++) begin
        wait_source(2 * p);
        wait_sent(what[p], 2 * p);
      end
      drain("frames after the lost words");
    end
    $display("FIGURE misalign_lost_words_unmatched %0d", unmatched_total);
    force_ready = '{0, 0};
  endtask

  task automatic wait_sent(input string what, input int k, input real timeout = 10000.0);
    real start = $realtime;
    while (mandatory_waiting(k) > 0 && $realtime - start < timeout)
      #200.0;
    if (mandatory_waiting(k) > 0) begin
      fail($sformatf("%s: %0d packets after it never sent, the first %s", what, mandatory_waiting(k),
                     expected[k][0].describe()));
      expected[k].delete();
    end
  endtask

  // TEST: RATE
  // Packet mixes at 11 of 16 words, which the link rule allows: 1- and
  // 2-byte long packets on link 0, packets cut by the next header on link 2
  // and on links 0 and 1 at once, then on bonded pair 1 short packets, long
  // packets of 0 to 89 bytes, converted lines, and long packets of 23 to 64
  // bytes each followed by one or two generic short packets. Ready is always
  // high. Each mix is one frame, judged by its rule:
  // - loss-free: every packet sent and no counter moves but the cut packets'
  //   malformed count. Where a packet takes at most 6 PPI words, each is held
  //   to the 40-cycle bound. A packet that completes while the chained port
  //   sends a longer one waits for it, which the bound on an idle port does
  //   not cover, so longer packets, and short packets behind long ones, only
  //   print their latency.
  // - port-bound: the mix needs more PPI words a cycle than the port sends,
  //   so packets may be dropped for a full descriptor queue, each counted as
  //   a dropped line, and no word may be lost at the link input
  // - lossy: short packets back to back on a bonded pair come faster than a
  //   port sends packets, so packets may be lost as FIFO overflows or
  //   dropped lines
  // In every mix each packet sent must be an input packet, whole and in order.
  typedef enum int {
    MIX_LOSS_FREE,
    MIX_PORT_BOUND,
    MIX_LOSSY
  } mix_rule_t;

  typedef struct {
    int link;                            // first link, 2 is pair 1 when bonded
    int links;                           // 2 for links 0 and 1 at once
    bit bonded;
    bit [5:0] dt;                        // FS for generic short packets
    int bytes;
    int count;
    int raw_depth;
    bit cut;                             // word counts 8 to 40, cut after 0 or 1 data words
    int skew;                            // pair 1, upper link later by this many words
    int shorts;                          // generic short packets after each long one
  } rate_mix_t;

  // PPI words a core_clk cycle that a chained port needs for a mix at 11 of
  // 16 link words, each packet padded to a whole word and a short packet in
  // one word
  function automatic real port_load(rate_mix_t mix);
    real words_in = 1.0;
    real words_out = 1.0;
    if (mix.dt != DT_FS) begin
      words_in = 1 + (mix.bytes + 5) / 4 + mix.shorts;
      words_out = (output_bytes(mix.dt, mix.bytes, model[mix.link].cfg) + 13) / 8 + mix.shorts;
    end
    return 11.0 / 16.0 * (mix.bonded ? 2.0 : 1.0) * core_period / link_period[mix.link] * words_out / words_in;
  endfunction

  task automatic test_rate();
    rate_mix_t mixes[$];
    int long_sizes[12] = '{0, 2, 4, 6, 8, 10, 12, 16, 20, 24, 32, 40};
    int long_skews[12] = '{3, -2, 4, -3, 2, -4, 1, 3, -1, 4, -2, 3};
    int old_sizes[6] = '{5, 33, 46, 49, 65, 89};
    int mixed_sizes[19] = '{23, 24, 25, 26, 33, 34, 41, 42, 49, 50, 31, 32, 40, 48, 56, 64, 57, 58, 64};
    int mixed_shorts[19] = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2, 2, 2};
    int failing_mixes = 0;
    mixes.push_back('{0, 1, 0, DT_EMBED, 1, 60, 0, 0, 0, 0});
    mixes.push_back('{0, 1, 0, DT_EMBED, 2, 60, 0, 0, 0, 0});
    mixes.push_back('{2, 1, 0, DT_EMBED, 0, 600, 0, 1, 0, 0});
    mixes.push_back('{0, 2, 0, DT_EMBED, 0, 600, 0, 1, 0, 0});
    mixes.push_back('{2, 1, 1, DT_FS, 0, 150, 0, 0, 2, 0});
    foreach (long_sizes[i])
      mixes.push_back('{2, 1, 1, DT_EMBED, long_sizes[i], 150, 0, 0, limited_skew(long_skews[i]), 0});
    foreach (old_sizes[i])
      mixes.push_back('{2, 1, 1, DT_EMBED, old_sizes[i], 40, 0, 0, 0, 0});
    mixes.push_back('{2, 1, 1, DT_RAW12, 60, 40, 2, 0, 0, 0});
    mixes.push_back('{2, 1, 1, DT_RAW12, 138, 40, 2, 0, 0, 0});
    mixes.push_back('{2, 1, 1, DT_RAW10, 90, 40, 1, 0, 0, 0});
    mixes.push_back('{2, 1, 1, DT_RAW10, 130, 40, 1, 0, 0, 0});
    mixes.push_back('{2, 1, 1, DT_RAW14, 105, 40, 1, 0, 0, 0});

    // long packets each followed by short ones, with link 3 later by 0 to 4 words
    foreach (mixed_sizes[i])
      mixes.push_back('{2, 1, 1, DT_EMBED, mixed_sizes[i], 150, 0, 0, limited_skew(4 - i % 5), mixed_shorts[i]});

    set_clocks('{300.0, 0.0, 300.0, 300.0}, '{2.2, 5.0, 3.7, 8.8});
    start_clocks();
    power_on_reset();
    force_ready = '{1, 1};
    count_losses = 1;
    count_unmatched = 1;
    hold_waiting = 0;
    measure_packets = 1;
    reg_write(REG_IRQ_ENABLE, 32'h03FF_FFFF);

    foreach (mixes[m]) begin
      rate_mix_t mix = mixes[m];
      int k = mix.link;
      int p = k / 2;
      int expected_packets = mix.cut ? 3 : mix.count * (1 + mix.shorts) + 2;
      int sent = 0;
      int lost = 0;
      int wanted_malformed = mix.cut ? mix.count : 0;
      bit [31:0] ctrl = mix.bonded ? (mix.shorts > 0 ? 32'h223 : 32'h323) : (mix.cut ? 32'h3 : 32'h301);
      bit [31:0] count_before[2][6];
      bit [31:0] count_after[2][6];
      int delta[2][6];
      bit [31:0] misalign_before;
      bit [31:0] misalign_after;
      mix_rule_t rule;
      real load;
      string what;
      string tag;
      string text;
      string faults = "";
      source_packet packet;

      // pair 1 is bonded with both links disabled and the pool empty
      if (mix.bonded && !pair_source[1]) begin
        for (int j = 0; j < 4; j++)
          if (shadow_link[j] != 0)
            reg_write(reg_link(j), 32'h0);
        wait_config();
        #3000.0;
        link_period[3] = link_period[2];
        reg_write(REG_CTRL, ctrl);
        wait_status(32'h3, 32'h2, "bonding of pair 1");
        set_pair_source(1, 1);
        reg_write(reg_link(3), 32'h0000_0001);
      end
      if (shadow_ctrl != ctrl)
        reg_write(REG_CTRL, ctrl);
      for (int j = 0; j < 4; j++) begin
        bit [31:0] value = j >= k && j < k + mix.links ? link_value(1, 0, mix.raw_depth, 0, 8'hE4) : 32'h0;
        if (mix.bonded && j == 3)
          value = 32'h0000_0001;
        if (shadow_link[j] != value)
          reg_write(reg_link(j), value);
      end
      wait_config();

      load = port_load(mix);
      if (mix.bonded && mix.dt == DT_FS)
        rule = MIX_LOSSY;
      else if (load > 1.0)
        rule = MIX_PORT_BOUND;
      else
        rule = MIX_LOSS_FREE;

      for (int j = 0; j < mix.links; j++) begin
        for (int c = 0; c < 6; c++)
          reg_read(reg_count(k + j, c), count_before[j][c]);
        received_mark[k + j] = received[k + j];
        lost_packets[k + j] = 0;
      end
      reg_read(reg_misalign(p), misalign_before);
      unmatched_packets[p] = 0;
      latency_measured[p] = 0;
      latency_worst[p] = 0;
      latency_over[p] = 0;

      for (int j = k; j < k + mix.links; j++) begin
        packet = new_short(0, DT_FS, 16'(frame_number[j]), 0);
        packet.skew = mix.bonded ? mix.skew : NO_SKEW;
        send(j, packet);
        for (int n = 0; n < mix.count; n++) begin
          if (mix.dt == DT_FS)
            packet = new_short(0, 6'h08 + 6'(n % 8), 16'(rng32()), 0);
          else if (mix.cut) begin
            packet = new_long(0, mix.dt, rng_range(8, 40), 0);
            packet.data_words = rng_range(0, 1);
          end else
            packet = new_long(0, mix.dt, mix.bytes, 0);
          send(j, packet);
          for (int n = 0; n < mix.shorts; n++)
            send(j, new_short(0, 6'h08 + 6'(rng_range(0, 7)), 16'(rng32()), 0));
        end
        if (mix.cut)
          send(j, new_long(0, mix.dt, 20, 0));
        send_frame_end(j, 0, 0);
      end

      if (mix.cut) begin
        what = mix.links == 2 ? $sformatf("links 0 and 1, %0d packets each cut by the next header", mix.count)
                              : $sformatf("link %0d, %0d packets cut by the next header", k, mix.count);
        tag = mix.links == 2 ? "links01_cut" : $sformatf("link%0d_cut", k);
      end else if (mix.dt == DT_FS) begin
        what = $sformatf("pair 1, %0d short packets, skew %0d", mix.count, mix.skew);
        tag = "pair1_short";
      end else if (mix.shorts > 0) begin
        what = $sformatf("pair 1, %0d long packets of %0d bytes each followed by %0d generic short packet", mix.count,
                         mix.bytes, mix.shorts);
        if (mix.shorts > 1)
          what = {what, "s"};
        what = {what, $sformatf(", skew %0d", mix.skew)};
        tag = $sformatf("pair1_long%0d_short%0d", mix.bytes, mix.shorts);
      end else if (mix.raw_depth == 0) begin
        what = $sformatf("%s, %0d long packets of %0d bytes%s", mix.bonded ? "pair 1" : $sformatf("link %0d", k),
                         mix.count, mix.bytes, mix.bonded ? $sformatf(", skew %0d", mix.skew) : "");
        tag = $sformatf("%s_long%0d", mix.bonded ? "pair1" : $sformatf("link%0d", k), mix.bytes);
      end else begin
        what = $sformatf("pair 1, %0d RAW%0d packets of %0d bytes to RAW%0d", mix.count, sample_depth(mix.dt),
                         mix.bytes, 6 + 2 * mix.raw_depth);
        tag = $sformatf("pair1_raw%0d_%0d_to_raw%0d", sample_depth(mix.dt), mix.bytes, 6 + 2 * mix.raw_depth);
      end
      case (rule)
        MIX_LOSS_FREE: what = {what, mix.shorts > 0 ? $sformatf(" (loss-free, %0.3f PPI words a cycle)", load)
                                                    : " (loss-free)"};
        MIX_PORT_BOUND: what = {what, $sformatf(" (port-bound, %0.2f PPI words a cycle)", load)};
        default: what = {what, " (may lose)"};
      endcase
      // Counters cross within about 20 core_clk cycles, so a short settle will do here.
      drain(what, rule == MIX_LOSS_FREE ? 25000.0 : 15000.0, 2000);

      // the counters of the mix, read after the drain has let them cross
      for (int j = 0; j < mix.links; j++) begin
        for (int c = 0; c < 6; c++) begin
          reg_read(reg_count(k + j, c), count_after[j][c]);
          delta[j][c] = int'(count_after[j][c]) - int'(count_before[j][c]);
        end
        sent += received[k + j] - received_mark[k + j];
        lost += lost_packets[k + j];
      end
      reg_read(reg_misalign(p), misalign_after);

      text = $sformatf("rate %s: %0d of %0d packets sent, %0d lost, %0d matching none", what, sent,
                       expected_packets * mix.links, lost, unmatched_packets[p]);
      for (int j = 0; j < mix.links; j++)
        for (int c = 0; c < 6; c++)
          if (delta[j][c] != 0 || c == COUNT_OVERFLOW)
            text = {text, $sformatf(", COUNT%0d_%0d %s%0d", k + j, c, delta[j][c] >= 0 ? "+" : "", delta[j][c])};
      if (misalign_after != misalign_before)
        text = {text, $sformatf(", MISALIGN%0d +%0d", p, misalign_after - misalign_before)};
      text = {text, $sformatf(", worst latency %0d cycles over %0d packets", latency_worst[p], latency_measured[p])};
      $display("%s", text);
      $display("FIGURE rate_%s_lost %0d", tag, lost);
      $display("FIGURE rate_%s_latency %0d", tag, latency_worst[p]);

      // every rule
      if (unmatched_packets[p] > 0)
        faults = {faults, $sformatf("; %0d packets match no input packet, the first %s", unmatched_packets[p],
                                    unmatched_first[p])};
      for (int j = 0; j < mix.links; j++)
        for (int c = COUNT_CORRECTED; c <= COUNT_CRC; c++)
          if (delta[j][c] != 0)
            faults = {faults, $sformatf("; COUNT%0d_%0d rose by %0d", k + j, c, delta[j][c])};
      for (int j = 0; j < mix.links; j++)
        if (delta[j][COUNT_MALFORMED] != wanted_malformed)
          faults = {faults, $sformatf("; COUNT%0d_3 rose by %0d, expected %0d", k + j, delta[j][COUNT_MALFORMED],
                                      wanted_malformed)};

      case (rule)
        MIX_LOSS_FREE: begin
          if (lost > 0)
            faults = {faults, $sformatf("; %0d packets never sent", lost)};
          for (int j = 0; j < mix.links; j++)
            for (int c = COUNT_DROPPED; c <= COUNT_OVERFLOW; c++)
              if (delta[j][c] != 0)
                faults = {faults, $sformatf("; COUNT%0d_%0d rose by %0d", k + j, c, delta[j][c])};
          if (misalign_after != misalign_before)
            faults = {faults, $sformatf("; MISALIGN%0d rose by %0d", p, misalign_after - misalign_before)};
          if (mix.bytes <= 40 && mix.shorts == 0 && latency_over[p] > 0)
            faults = {faults, $sformatf("; %0d packets over the 40-cycle bound, the worst %0d cycles (%s)",
                                        latency_over[p], latency_worst[p], latency_worst_packet[p])};
          if (latency_measured[p] != sent)
            faults = {faults, $sformatf("; latency measured for %0d of %0d packets sent", latency_measured[p], sent)};
        end
        MIX_PORT_BOUND: begin
          if (delta[0][COUNT_OVERFLOW] != 0)
            faults = {faults, $sformatf("; COUNT%0d_5 rose by %0d", k, delta[0][COUNT_OVERFLOW])};
          if (lost != delta[0][COUNT_DROPPED])
            faults = {faults, $sformatf("; %0d packets never sent against %0d dropped lines", lost,
                                        delta[0][COUNT_DROPPED])};
          if (misalign_after != misalign_before)
            faults = {faults, $sformatf("; MISALIGN%0d rose by %0d", p, misalign_after - misalign_before)};
        end
        default: begin
          if (lost < delta[0][COUNT_DROPPED])
            faults = {faults, $sformatf("; %0d dropped lines for %0d packets never sent", delta[0][COUNT_DROPPED],
                                        lost)};
          if (lost > delta[0][COUNT_DROPPED] && delta[0][COUNT_OVERFLOW] == 0)
            faults = {faults, $sformatf("; %0d packets lost without a FIFO overflow", lost - delta[0][COUNT_DROPPED])};
          if (misalign_after != misalign_before && delta[0][COUNT_OVERFLOW] == 0)
            faults = {faults, $sformatf("; MISALIGN%0d rose by %0d without a FIFO overflow", p,
                                        misalign_after - misalign_before)};
        end
      endcase
      if (faults != "") begin
        failing_mixes++;
        fail($sformatf("rate %s%s", what, faults));
      end
    end
    $display("rate: %0d of %0d mixes fail", failing_mixes, mixes.size());
  endtask

  // RUN CONTROL
  initial begin : main
    string text;
    int seed;
    int depth;
    real watchdog_ns = 600000.0;
    if ($value$plusargs("test=%s", test_name))
      ;
    trace = $test$plusargs("trace");
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    if ($value$plusargs("eb_depth=%d", depth))
      skew_limit = depth / 4;
    if ($value$plusargs("seed=%d", seed))
      rng_state ^= seed * 32'h9E37_79B9;
    foreach (test_name[i])
      rng_state = rng_state * 33 + test_name[i];
    if (rng_state == 0)
      rng_state = 1;
    $display("test %s, core_clk period %0.3f ns", test_name, core_period);

    if (model_selftest() != 0)
      fail("reference model self-test");

    if (test_name == "rate")
      watchdog_ns = 1500000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        print_errors();
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "bonded": test_bonded();
      "formats": test_formats();
      "errors": test_errors();
      "resets": test_resets();
      "registers": test_registers();
      "latency": test_latency();
      "stalls": test_stalls();
      "lsle": test_lsle();
      "dense": test_dense();
      "misalign": test_misalign();
      "rate": test_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    for (int k = 0; k < 4; k++)
      $display("link %0d: %0d packets received, %0d dropped by the pool", k, received[k], pool_drops[k]);
    $display("simulated %0.1f us, %0d core cycles", $realtime / 1000.0, core_cycle);
    print_errors();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
