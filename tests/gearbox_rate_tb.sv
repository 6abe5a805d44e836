// Streams RAW12 lines on bonded links 0 and 1 at the full link rate and counts the lines that leave port 0.
module gearbox_rate_tb;
  import csitx_pkg::*;

  localparam int LINE_PIXELS = 3840;
  localparam int INPUT_LINE_BYTES = LINE_PIXELS * 3 / 2;
  localparam int MAX_LINES = 32;
  localparam int ALIGN_SPACING = 128;    // slots between align pairs
  localparam int READY_DELAY = 16;       // request rise to ready
  localparam int BURST_GAP = 28;         // request fall to next ready
  localparam int LOOKAHEAD = 4;          // slots queued ahead of the drivers

  localparam logic [1:0] MARK_NONE = 2'd0;
  localparam logic [1:0] MARK_FIRST = 2'd1;
  localparam logic [1:0] MARK_LAST = 2'd2;

  // CLOCKS
  logic core_clk = 0;
  logic link0_clk = 0;
  logic link1_clk = 0;
  logic ahb_hclk = 0;

  always #6.6665 core_clk = ~core_clk;
  always #5.333 link0_clk = ~link0_clk;
  always #10.0 ahb_hclk = ~ahb_hclk;

  // The upper link runs 3.1 ns behind the lower one, because a bonded pair
  // shares one frequency but not its phase.
  initial begin
    #3.1;
    forever #5.333 link1_clk = ~link1_clk;
  end

  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // DUT
  logic        link_rst_n = 0;
  logic        core_rst_n = 0;
  logic        ahb_hresetn = 0;
  logic [31:0] link0_data = '0;
  logic [1:0]  link0_type = WORD_IDLE;
  logic [31:0] link1_data = '0;
  logic [1:0]  link1_type = WORD_IDLE;
  logic        ppi0_ready = 0;
  logic [63:0] ppi0_data;
  logic        ppi0_request;
  logic [63:0] ppi1_data;
  logic        ppi1_request;
  logic        ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 0;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic [35:0] scan_out;

  csitx dut (
    .link0_clk(link0_clk), .link0_rst_n(link_rst_n), .link0_data(link0_data), .link0_type(link0_type),
    .link1_clk(link1_clk), .link1_rst_n(link_rst_n), .link1_data(link1_data), .link1_type(link1_type),
    .link2_clk(link0_clk), .link2_rst_n(link_rst_n), .link2_data('0), .link2_type(WORD_IDLE),
    .link3_clk(link0_clk), .link3_rst_n(link_rst_n), .link3_data('0), .link3_type(WORD_IDLE),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .ppi0_data(ppi0_data), .ppi0_request(ppi0_request), .ppi0_ready(ppi0_ready),
    .ppi1_data(ppi1_data), .ppi1_request(ppi1_request), .ppi1_ready(1'b1),
    .ahb_hclk(ahb_hclk), .ahb_hresetn(ahb_hresetn), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(3'd2), .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout), .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata),
    .irq(irq), .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // RUN SETTINGS
  string run_case = "convert";
  int lines_sent = 8;
  int busy_slots = 11;                   // non-idle slots of every 16
  int expected_lines;
  bit ready_held = 0;
  logic [2:0] raw_depth;
  logic [5:0] output_type;
  int output_line_bytes;

  task automatic stop_with(input string reason);
    $display("GEARBOX RATE FAIL: %s", reason);
    $finish;
  endtask

  // AHB MASTER
  // Inputs change on the falling edge, so that the block samples them half a
  // cycle later without a race.
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data);
    int waits = 0;
    @(negedge ahb_hclk);
    ahb_hsel = 1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    @(negedge ahb_hclk);
    ahb_hsel = 0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = write_data;
    while (ahb_hreadyout !== 1'b1 && waits < 16) begin
      waits++;
      @(negedge ahb_hclk);
    end
    read_data = ahb_hrdata;
    if (waits == 16)
      stop_with($sformatf("no HREADYOUT for the access to %03h", address));
    if (ahb_hresp !== 1'b0)
      stop_with($sformatf("ERROR response to the access to %03h", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    ahb_transfer(1, address, value, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    ahb_transfer(0, address, '0, value);
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    int attempts = 0;
    reg_read(12'h008, status);
    while ((status & mask) != value && attempts < 200) begin
      attempts++;
      reg_read(12'h008, status);
    end
    if ((status & mask) != value)
      stop_with($sformatf("STATUS %08h never showed %s", status, what));
  endtask

  // PIXELS
  function automatic logic [11:0] pixel(input int line, input int index);
    return 12'(line * 389 + index * 709 + index / 7);
  endfunction

  function automatic void raw12_payload(input int line, ref logic [7:0] bytes [$]);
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

  // A shallower output keeps the most significant bits of each sample.
  function automatic void raw10_payload(input int line, ref logic [7:0] bytes [$]);
    logic [9:0] sample [4];
    bytes.delete();
    for (int index = 0; index < LINE_PIXELS; index += 4) begin
      for (int i = 0; i < 4; i++)
        sample[i] = pixel(line, index + i) >> 2;
      for (int i = 0; i < 4; i++)
        bytes.push_back(sample[i][9:2]);
      bytes.push_back({sample[3][1:0], sample[2][1:0], sample[1][1:0], sample[0][1:0]});
    end
  endfunction

  logic [7:0] expected_payload [MAX_LINES][$];

  // LINK STREAM
  logic [35:0] stream [$];               // mark, word type, word
  logic [35:0] lower_slots [$];
  logic [35:0] upper_slots [$];
  bit streaming = 0;
  int slot_count = 0;

  function automatic logic [31:0] header(input logic [5:0] data_type, input logic [15:0] field);
    logic [7:0] di;
    di = {2'b00, data_type};
    return {2'b00, header_ecc({field, di}), field, di};
  endfunction

  function automatic void push_short(input logic [5:0] data_type, input logic [15:0] field);
    stream.push_back({MARK_NONE, WORD_HEADER, header(data_type, field)});
  endfunction

  function automatic void push_line(input int line);
    logic [7:0] bytes [$];
    logic [15:0] crc;
    logic [1:0] mark;
    raw12_payload(line, bytes);
    crc = CRC_SEED;
    foreach (bytes[i])
      crc = crc_byte(crc, bytes[i]);
    bytes.push_back(crc[7:0]);
    bytes.push_back(crc[15:8]);
    while (bytes.size() % 4 != 0)
      bytes.push_back(8'h00);
    mark = line == 0 ? MARK_FIRST : MARK_NONE;
    stream.push_back({mark, WORD_HEADER, header(DT_RAW12, 16'(INPUT_LINE_BYTES))});
    for (int index = 0; index < bytes.size(); index += 4) begin
      mark = line == lines_sent - 1 && index + 4 == bytes.size() ? MARK_LAST : MARK_NONE;
      stream.push_back({mark, WORD_DATA, bytes[index+3], bytes[index+2], bytes[index+1], bytes[index]});
    end
  endfunction

  // Each run of 16 slots starts with its busy slots, and every 128th slot
  // is an align pair, which is one of them.
  function automatic void push_slot();
    logic [35:0] lower_word;
    logic [35:0] upper_word;
    lower_word = {MARK_NONE, WORD_IDLE, 32'h0};
    upper_word = {MARK_NONE, WORD_IDLE, 32'h0};
    if (slot_count % ALIGN_SPACING == 0) begin
      lower_word = {MARK_NONE, WORD_ALIGN, 32'h0};
      upper_word = {MARK_NONE, WORD_ALIGN, 32'h0};
    end else if (slot_count % 16 < busy_slots && stream.size() > 0) begin
      lower_word = stream.pop_front();
      if (stream.size() > 0)
        upper_word = stream.pop_front();
      else
        // pause after a packet that ends on the lower link
        upper_word = {MARK_NONE, WORD_DATA, 32'h5A5A_5A5A};
    end
    slot_count++;
    lower_slots.push_back(lower_word);
    upper_slots.push_back(upper_word);
  endfunction

  always @(posedge link0_clk)
    if (streaming)
      while (lower_slots.size() < LOOKAHEAD)
        push_slot();

  // LINK DRIVERS
  longint input_first_cycle = -1;
  longint input_last_cycle = -1;

  function automatic void note_mark(input logic [1:0] mark);
    if (mark == MARK_FIRST)
      input_first_cycle = core_cycle;
    if (mark == MARK_LAST)
      input_last_cycle = core_cycle;
  endfunction

  always @(negedge link0_clk) begin
    logic [35:0] slot;
    slot = {MARK_NONE, WORD_IDLE, 32'h0};
    if (lower_slots.size() > 0)
      slot = lower_slots.pop_front();
    link0_type <= slot[33:32];
    link0_data <= slot[31:0];
    note_mark(slot[35:34]);
  end

  always @(negedge link1_clk) begin
    logic [35:0] slot;
    slot = {MARK_NONE, WORD_IDLE, 32'h0};
    if (upper_slots.size() > 0)
      slot = upper_slots.pop_front();
    link1_type <= slot[33:32];
    link1_data <= slot[31:0];
    note_mark(slot[35:34]);
  end

  // PPI RECEIVER
  logic [7:0] packet [$];
  int packet_length = 0;                 // 0 until the header is in
  bit received [MAX_LINES];
  int intact_lines = 0;
  int long_packets = 0;
  int frame_starts = 0;
  int frame_ends = 0;
  int ecc_faults = 0;
  int crc_faults = 0;
  int format_faults = 0;
  int payload_faults = 0;
  int cut_bursts = 0;
  longint output_bytes = 0;
  longint output_first_cycle = -1;
  longint output_last_cycle = -1;

  function automatic bit payload_matches(input int line);
    for (int i = 0; i < output_line_bytes; i++)
      if (packet[4 + i] !== expected_payload[line][i])
        return 0;
    return 1;
  endfunction

  function automatic void finish_packet();
    logic [5:0] data_type;
    logic [15:0] word_count;
    logic [15:0] crc;
    data_type = packet[0][5:0];
    word_count = {packet[2], packet[1]};
    if (packet[3][5:0] != header_ecc({packet[2], packet[1], packet[0]}))
      ecc_faults++;
    if (packet_length == 4) begin
      if (data_type == DT_FS)
        frame_starts++;
      if (data_type == DT_FE)
        frame_ends++;
      return;
    end

    // The output rate runs from the end of the first long packet to the end
    // of the last, so that the wait for the first line is left out.
    long_packets++;
    if (output_first_cycle < 0)
      output_first_cycle = core_cycle;
    else
      output_bytes += word_count;
    output_last_cycle = core_cycle;

    crc = CRC_SEED;
    for (int i = 4; i < packet_length - 2; i++)
      crc = crc_byte(crc, packet[i]);
    if (crc != {packet[packet_length - 1], packet[packet_length - 2]}) begin
      crc_faults++;
      return;
    end
    if (data_type != output_type || word_count != output_line_bytes) begin
      format_faults++;
      return;
    end

    // lines leave in order, but a lost line must not hide the ones after it
    for (int line = 0; line < lines_sent; line++)
      if (!received[line] && payload_matches(line)) begin
        received[line] = 1;
        intact_lines++;
        return;
      end
    payload_faults++;
  endfunction

  // Lane n carries bytes n and n+4 of each word.
  function automatic void take_word(input logic [63:0] data);
    for (int j = 0; j < 8; j++) begin
      if (packet_length > 0 && packet.size() == packet_length)
        return;
      packet.push_back(j < 4 ? data[16 * j +: 8] : data[16 * (j - 4) + 8 +: 8]);
      if (packet.size() == 4)
        packet_length = packet[0][5:0] >= 6'h10 ? 4 + int'({packet[2], packet[1]}) + 2 : 4;
      if (packet_length > 0 && packet.size() == packet_length)
        finish_packet();
    end
  endfunction

  // PHY MODEL
  logic request_before = 0;
  longint rise_cycle = 0;
  longint fall_cycle = -1000;
  int port_idle = 0;

  always @(negedge core_clk) begin
    logic ready;
    if (ppi0_request && !request_before) begin
      rise_cycle = core_cycle;
      packet.delete();
      packet_length = 0;
    end
    if (!ppi0_request && request_before) begin
      fall_cycle = core_cycle;
      if (packet_length == 0 || packet.size() != packet_length)
        cut_bursts++;
    end

    if (ready_held)
      ready = ppi0_request;
    else
      ready = ppi0_request && core_cycle >= rise_cycle + READY_DELAY && core_cycle >= fall_cycle + BURST_GAP;
    ppi0_ready <= ready;
    if (ppi0_request && ready)
      take_word(ppi0_data);

    port_idle = ppi0_request ? 0 : port_idle + 1;
    request_before = ppi0_request;
  end

  // TEST
  initial begin
    string ready_mode;
    string reasons;
    logic [31:0] value;
    logic [31:0] counters [2][6];
    logic [31:0] misalignments;
    real input_rate;
    real output_rate;
    real output_in_input_bytes;
    longint input_cycles;
    longint output_cycles;

    // SETTINGS
    void'($value$plusargs("case=%s", run_case));
    void'($value$plusargs("lines=%d", lines_sent));
    void'($value$plusargs("busy=%d", busy_slots));
    ready_mode = "phy";
    void'($value$plusargs("ready=%s", ready_mode));
    ready_held = ready_mode == "held";
    if (lines_sent < 1 || lines_sent > MAX_LINES)
      stop_with($sformatf("+lines=%0d is outside 1 to %0d", lines_sent, MAX_LINES));
    if (busy_slots < 2 || busy_slots > 11)
      stop_with($sformatf("+busy=%0d is outside 2 to 11 slots of 16", busy_slots));
    // +expect_lines=N changes the expected count, which shows the check failing
    expected_lines = lines_sent;
    void'($value$plusargs("expect_lines=%d", expected_lines));
    if (run_case == "convert") begin
      raw_depth = 3'd2;
      output_type = DT_RAW10;
      output_line_bytes = LINE_PIXELS * 5 / 4;
      for (int line = 0; line < lines_sent; line++)
        raw10_payload(line, expected_payload[line]);
    end else if (run_case == "passthrough") begin
      raw_depth = 3'd3;
      output_type = DT_RAW12;
      output_line_bytes = INPUT_LINE_BYTES;
      for (int line = 0; line < lines_sent; line++)
        raw12_payload(line, expected_payload[line]);
    end else
      stop_with($sformatf("unknown case %s", run_case));
    $display("case %s: %0d lines of %0d-pixel RAW12 to %s on links 0 and 1 bonded, %0d of 16 slots busy, ready %s",
             run_case, lines_sent, LINE_PIXELS, output_type == DT_RAW10 ? "RAW10" : "RAW12", busy_slots,
             ready_held ? "held high while requested" : "16 cycles after request, 28 after a burst");

    // RESET
    #200;
    @(negedge ahb_hclk);
    link_rst_n = 1;
    core_rst_n = 1;
    ahb_hresetn = 1;
    repeat (20) @(negedge ahb_hclk);
    reg_read(12'h000, value);
    if (value != 32'h4353_4932)
      stop_with($sformatf("ID reads %08h", value));

    // CONFIGURATION
    // Bonding is applied only while both links are disabled.
    reg_write(12'h004, 32'h0000_0010);
    wait_status(32'h0000_0011, 32'h0000_0001, "pair 0 bonded");
    reg_write(12'h020, {8'h00, 8'hE4, 6'b0, 2'b00, 1'b0, raw_depth, 4'b0001});
    reg_write(12'h030, {8'h00, 8'hE4, 6'b0, 2'b00, 1'b0, raw_depth, 4'b0001});
    reg_write(12'h004, 32'h0000_0011);
    wait_status(32'h0000_0011, 32'h0000_0001, "the configuration transfer done");

    // STREAM
    // Two align pairs pass before the frame, so that the pair is aligned
    // when the FS arrives. The FS goes alone, so the lines start on link 0.
    streaming = 1;
    wait (slot_count > 2 * ALIGN_SPACING + 8);
    push_short(DT_FS, 16'd1);
    wait (stream.size() == 0);
    for (int line = 0; line < lines_sent; line++)
      push_line(line);
    push_short(DT_FE, 16'd1);
    wait (input_last_cycle >= 0);
    while (!(intact_lines >= lines_sent && port_idle >= 200) && port_idle < 5000)
      @(posedge core_clk);

    // COUNTERS
    // A counter read shows the value of up to about 20 core cycles earlier.
    repeat (100) @(posedge core_clk);
    for (int k = 0; k < 2; k++)
      for (int c = 0; c < 6; c++)
        reg_read(12'h100 + 12'(32 * k + 4 * c), counters[k][c]);
    reg_read(12'h180, misalignments);
    for (int k = 0; k < 2; k++)
      $display("link %0d counters: corrected %0d, bad header %0d, CRC %0d, malformed %0d, dropped %0d, overflow %0d",
               k, counters[k][0], counters[k][1], counters[k][2], counters[k][3], counters[k][4], counters[k][5]);
    $display("pair 0 misalignments %0d", misalignments);
    $display("port 0 received %0d FS, %0d FE and %0d long packets", frame_starts, frame_ends, long_packets);
    $display("port 0 faults: %0d CRC, %0d type or length, %0d payload, %0d header ECC, %0d bursts cut short",
             crc_faults, format_faults, payload_faults, ecc_faults, cut_bursts);

    // FIGURES
    input_cycles = input_last_cycle - input_first_cycle + 1;
    input_rate = real'(lines_sent * INPUT_LINE_BYTES) / real'(input_cycles);
    output_cycles = output_last_cycle - output_first_cycle;
    output_rate = long_packets < 2 ? 0.0 : real'(output_bytes) / real'(output_cycles);
    output_in_input_bytes = output_rate * real'(INPUT_LINE_BYTES) / real'(output_line_bytes);
    $display("input %0d payload bytes in %0d core cycles", lines_sent * INPUT_LINE_BYTES, input_cycles);
    $display("output %0d payload bytes after the first line in %0d core cycles", output_bytes,
             long_packets < 2 ? 0 : output_cycles);
    $display("FIGURE gearbox_rate_lines %0d of %0d", intact_lines, expected_lines);
    $display("FIGURE gearbox_rate_input %0.2f bytes per core cycle", input_rate);
    $display("FIGURE gearbox_rate_output %0.2f bytes per core cycle (%0.2f input bytes per core cycle)", output_rate,
             output_in_input_bytes);

    // VERDICT
    reasons = "";
    if (intact_lines != expected_lines)
      reasons = {reasons, $sformatf("; %0d of %0d lines came out intact", intact_lines, expected_lines)};
    for (int k = 0; k < 2; k++) begin
      if (counters[k][ERROR_DROPPED] != 0 || counters[k][ERROR_OVERFLOW] != 0)
        reasons = {reasons, $sformatf("; link %0d counted %0d dropped lines and %0d FIFO overflows", k,
                                      counters[k][ERROR_DROPPED], counters[k][ERROR_OVERFLOW])};
      if (counters[k][ERROR_CORRECTED] != 0 || counters[k][ERROR_HEADER] != 0 || counters[k][ERROR_CRC] != 0
          || counters[k][ERROR_MALFORMED] != 0)
        reasons = {reasons, $sformatf("; link %0d counted header, CRC or malformed packet errors", k)};
    end
    if (misalignments != 0)
      reasons = {reasons, $sformatf("; pair 0 counted %0d misalignments", misalignments)};
    if (crc_faults != 0 || format_faults != 0 || payload_faults != 0 || ecc_faults != 0 || cut_bursts != 0)
      reasons = {reasons, "; port 0 sent faulty packets"};
    if (reasons == "")
      $display("GEARBOX RATE PASS: case %s, %0d of %0d lines", run_case, intact_lines, expected_lines);
    else
      $display("GEARBOX RATE FAIL: case %s%s", run_case, reasons);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2ms;
    $display("GEARBOX RATE FAIL: watchdog at %0t with %0d of %0d lines", $realtime, intact_lines, expected_lines);
    $finish;
  end

endmodule
