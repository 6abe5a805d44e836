`timescale 1ns/1ps
module scan_shift_tb;

  parameter int CHAINS = 37;            // set from the netlist by scan_shift.sh
  localparam int LIMIT = 1024;          // longest chain the history holds
  localparam int PATTERN = 128;         // bits compared at each scan output

  // SHIFT CLOCK
  // Every clock port takes the one 20 MHz tester clock.
  reg shift_clock = 0;
  always #25.0 shift_clock = ~shift_clock;

  // DESIGN
  reg resets_n = 0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire [63:0] ppi0_data;
  wire [63:0] ppi1_data;
  wire ppi0_request;
  wire ppi1_request;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;

  csitx dut (
    .link0_clk(shift_clock), .link0_rst_n(resets_n), .link0_data(32'd0), .link0_type(2'd0),
    .link1_clk(shift_clock), .link1_rst_n(resets_n), .link1_data(32'd0), .link1_type(2'd0),
    .link2_clk(shift_clock), .link2_rst_n(resets_n), .link2_data(32'd0), .link2_type(2'd0),
    .link3_clk(shift_clock), .link3_rst_n(resets_n), .link3_data(32'd0), .link3_type(2'd0),
    .core_clk(shift_clock), .core_rst_n(resets_n),
    .ppi0_data(ppi0_data), .ppi0_request(ppi0_request), .ppi0_ready(1'b0),
    .ppi1_data(ppi1_data), .ppi1_request(ppi1_request), .ppi1_ready(1'b0),
    .ahb_hclk(shift_clock), .ahb_hresetn(resets_n), .ahb_hsel(1'b0), .ahb_haddr(12'd0),
    .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2), .ahb_hwdata(32'd0), .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata), .irq(irq),
    .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // CHAIN LENGTHS
  // Traced from the netlist by scan_shift.sh, one hexadecimal length a line
  integer lengths [0:CHAINS-1];
  integer longest = 0;
  string length_file;

  // PATTERN
  // A 31-bit LFSR per chain, seeded by the chain number, so that neighbouring chains
  // differ and an off-by-one length shows at once.
  reg [30:0] lfsr [0:CHAINS-1];
  reg history [0:CHAINS-1][0:LIMIT+PATTERN-1];
  integer mismatches [0:CHAINS-1];
  integer unknowns [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer cycle;
  integer chain;
  integer failed = 0;
  reg bit_in;

  initial begin
    if (!$value$plusargs("lengths=%s", length_file)) begin
      $display("SCAN SHIFT FAIL: no +lengths file");
      $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) lengths[chain] = -1;
    $readmemh(length_file, lengths);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (lengths[chain] < 1 || lengths[chain] > LIMIT) begin
        $display("SCAN SHIFT FAIL: chain %0d has no usable length (%0d)", chain, lengths[chain]);
        $finish;
      end
      if (lengths[chain] > longest) longest = lengths[chain];
      lfsr[chain] = 31'h1234567 ^ (chain * 31'h0101_0101) ^ 31'h1;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      compared[chain] = 0;
    end

    // Resets asserted for two cycles, then released
    repeat (2) @(negedge shift_clock);
    resets_n = 1;

    // SHIFT
    // Inputs change on the falling edge, and each output is sampled there before the
    // new bit goes in, so it shows the bit driven exactly one chain length earlier.
    for (cycle = 0; cycle < longest + PATTERN; cycle = cycle + 1) begin
      @(negedge shift_clock);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= lengths[chain] && cycle < lengths[chain] + PATTERN) begin
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknowns[chain] = unknowns[chain] + 1;
          end else if (scan_out[chain] !== history[chain][cycle - lengths[chain]]) begin
            mismatches[chain] = mismatches[chain] + 1;
          end
        end
        bit_in = lfsr[chain][30] ^ lfsr[chain][27];
        lfsr[chain] = {lfsr[chain][29:0], bit_in};
        history[chain][cycle] = bit_in;
        scan_in[chain] = bit_in;
      end
    end

    // REPORT
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (mismatches[chain] || unknowns[chain] || compared[chain] != PATTERN) begin
        failed = failed + 1;
        $display("chain %2d  length %4d  %3d bits compared  %3d wrong  %3d unknown  FAIL",
                 chain, lengths[chain], compared[chain], mismatches[chain], unknowns[chain]);
      end else begin
        $display("chain %2d  length %4d  %3d bits compared  %3d wrong  %3d unknown  PASS",
                 chain, lengths[chain], compared[chain], mismatches[chain], unknowns[chain]);
      end
    end
    if (failed) $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    else $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, longest + PATTERN);
    $finish;
  end

endmodule
