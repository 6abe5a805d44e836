`timescale 1ns/1ps
module reset_xcheck_tb;

  // CLOCKS
  reg core_clk = 0;
  reg ahb_hclk = 0;
  reg [3:0] link_clk = 0;

  always #6.6665 core_clk = ~core_clk;
  always #10.0 ahb_hclk = ~ahb_hclk;
  always #5.333 link_clk[0] = ~link_clk[0];
  always #5.331 link_clk[1] = ~link_clk[1];
  always #5.335 link_clk[2] = ~link_clk[2];
  always #5.334 link_clk[3] = ~link_clk[3];

  // RESETS AND QUIET INPUTS
  reg resets_n;

  wire [63:0] ppi0_data;
  wire [63:0] ppi1_data;
  wire ppi0_request;
  wire ppi1_request;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;
  wire [36:0] scan_out;

  csitx dut (
    .link0_clk(link_clk[0]), .link0_rst_n(resets_n), .link0_data(32'd0), .link0_type(2'd0),
    .link1_clk(link_clk[1]), .link1_rst_n(resets_n), .link1_data(32'd0), .link1_type(2'd0),
    .link2_clk(link_clk[2]), .link2_rst_n(resets_n), .link2_data(32'd0), .link2_type(2'd0),
    .link3_clk(link_clk[3]), .link3_rst_n(resets_n), .link3_data(32'd0), .link3_type(2'd0),
    .core_clk(core_clk), .core_rst_n(resets_n),
    .ppi0_data(ppi0_data), .ppi0_request(ppi0_request), .ppi0_ready(1'b0),
    .ppi1_data(ppi1_data), .ppi1_request(ppi1_request), .ppi1_ready(1'b0),
    .ahb_hclk(ahb_hclk), .ahb_hresetn(resets_n), .ahb_hsel(1'b0), .ahb_haddr(12'd0),
    .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2), .ahb_hwdata(32'd0), .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout), .ahb_hresp(ahb_hresp), .ahb_hrdata(ahb_hrdata), .irq(irq),
    .test_mode(1'b0), .scan_en(1'b0), .scan_in(37'd0), .scan_out(scan_out)
  );

  // CONTROL OUTPUTS AFTER RESET
  wire [6:0] control = {ppi0_request, ppi1_request, ahb_hreadyout, ahb_hresp, irq, |ppi0_data, |ppi1_data};
  integer unknown = 0;
  integer samples = 0;

  initial begin
    // A bad input for the check itself: +skip_reset never asserts a reset.
    if ($test$plusargs("skip_reset")) resets_n = 1;
    else resets_n = 0;
    #200;
    resets_n = 1;
    #2000;
    repeat (100) begin
      @(posedge core_clk);
      samples = samples + 1;
      if (^control === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5) $display("unknown control output at %0t ns: %b", $time, control);
      end
    end
    if (unknown == 0) $display("RESET XCHECK PASS: %0d samples of 7 control outputs, none unknown", samples);
    else $display("RESET XCHECK FAIL: %0d of %0d samples had an unknown control output", unknown, samples);
    $finish;
  end

endmodule
