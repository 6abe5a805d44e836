// Measures the header-path latency: descriptor written to PPI request on an idle port.
module latency_tb;
  import csitx_pkg::*;

  // CLOCKS
  logic core_clk = 0;
  logic ahb_hclk = 0;
  logic link_clk = 0;

  always #6.6665 core_clk = ~core_clk;
  always #10.0 ahb_hclk = ~ahb_hclk;
  always #5.333 link_clk = ~link_clk;

  // DUT
  logic        resets_n = 0;
  logic [31:0] link_data = '0;
  logic [1:0]  link_type = WORD_IDLE;
  logic        ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 0;
  logic [31:0] ahb_hwdata = '0;
  logic [63:0] ppi0_data;
  logic [63:0] ppi1_data;
  logic        ppi0_request;
  logic        ppi1_request;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        irq;
  logic [36:0] scan_out;

  csitx dut (
    .link0_clk(link_clk), .link0_rst_n(resets_n), .link0_data(link_data), .link0_type(link_type),
    .link1_clk(link_clk), .link1_rst_n(resets_n), .link1_data('0), .link1_type('0),
    .link2_clk(link_clk), .link2_rst_n(resets_n), .link2_data('0), .link2_type('0),
    .link3_clk(link_clk), .link3_rst_n(resets_n), .link3_data('0), .link3_type('0),
    .core_clk(core_clk), .core_rst_n(resets_n),
    .ppi0_data(ppi0_data), .ppi0_request(ppi0_request), .ppi0_ready(1'b1),
    .ppi1_data(ppi1_data), .ppi1_request(ppi1_request), .ppi1_ready(1'b1),
    .ahb_hclk(ahb_hclk), .ahb_hresetn(resets_n), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite), .ahb_hsize(3'd2), .ahb_hwdata(ahb_hwdata), .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata), .irq(irq),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in('0), .scan_out(scan_out)
  );

  // AHB WRITE
  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    @(posedge ahb_hclk);
    ahb_hsel <= 1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1;
    @(posedge ahb_hclk);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 0;
    ahb_hwdata <= value;
    @(posedge ahb_hclk);
  endtask

  // LINK WORDS
  task automatic send_word(input logic [1:0] kind, input logic [31:0] word);
    @(posedge link_clk);
    link_type <= kind;
    link_data <= word;
    @(posedge link_clk);
    link_type <= WORD_IDLE;
    link_data <= '0;
  endtask

  function automatic logic [31:0] header(input logic [7:0] di, input logic [15:0] field);
    return {2'b00, header_ecc({field, di}), field, di};
  endfunction

  // RAW8 line of 64 bytes, payload byte i = i
  task automatic send_line();
    logic [15:0] crc;
    logic [7:0] bytes [$];
    crc = CRC_SEED;
    for (int index = 0; index < 64; index++) begin
      bytes.push_back(8'(index));
      crc = crc_byte(crc, 8'(index));
    end
    bytes.push_back(crc[7:0]);
    bytes.push_back(crc[15:8]);
    while (bytes.size() % 4 != 0) bytes.push_back(8'h00);
    send_word(WORD_HEADER, header({2'b00, DT_RAW8}, 16'd64));
    for (int index = 0; index < bytes.size(); index += 4) begin
      send_word(WORD_DATA, {bytes[index+3], bytes[index+2], bytes[index+1], bytes[index]});
    end
  endtask

  // MEASUREMENT
  // descriptor_valid rises in the cycle after the descriptor is written, so
  // the write cycle counts as cycle 0 and the latency is one more than the gap.
  int cycle = 0;
  int valid_cycle [$];
  int request_cycle [$];
  logic valid_previous = 0;
  logic request_previous = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    valid_previous <= dut.descriptor_valid[0];
    request_previous <= ppi0_request;
    if (dut.descriptor_valid[0] && !valid_previous && !ppi0_request) valid_cycle.push_back(cycle);
    if (ppi0_request && !request_previous) request_cycle.push_back(cycle);
  end

  initial begin
    int worst;
    int latency;
    int limit;
    worst = 0;
    // +limit=N tightens the bound, which shows the check failing
    if (!$value$plusargs("limit=%d", limit)) limit = 8;
    repeat (20) @(posedge core_clk);
    resets_n = 1;
    repeat (20) @(posedge core_clk);
    ahb_write(12'h020, 32'h0000_0001);
    ahb_write(12'h004, 32'h0000_0001);
    repeat (60) @(posedge core_clk);
    send_word(WORD_HEADER, header({2'b00, DT_FS}, 16'd1));
    repeat (100) @(posedge core_clk);
    for (int line = 0; line < 4; line++) begin
      send_line();
      repeat (150) @(posedge core_clk);
    end
    if (valid_cycle.size() == 0 || valid_cycle.size() != request_cycle.size()) begin
      $display("LATENCY FAIL: %0d descriptors seen against %0d request edges", valid_cycle.size(), request_cycle.size());
      $finish;
    end
    foreach (valid_cycle[index]) begin
      latency = request_cycle[index] - valid_cycle[index] + 1;
      $display("packet %0d: descriptor to request %0d cycles", index, latency);
      if (latency > worst) worst = latency;
    end
    if (worst <= limit) $display("LATENCY PASS: worst %0d cycles, limit %0d", worst, limit);
    else $display("LATENCY FAIL: worst %0d cycles, limit %0d", worst, limit);
    $finish;
  end

  initial begin
    #200us;
    $display("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
