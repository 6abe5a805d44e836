// CSI-2 transmit datapath: four serial links in, two four-lane PPI ports out.
module csitx
  import csitx_pkg::*;
#(
  parameter int EB_DEPTH = 16
) (
  // LINKS
  input  logic        link0_clk,
  input  logic        link0_rst_n,
  input  logic [31:0] link0_data,
  input  logic [1:0]  link0_type,
  input  logic        link1_clk,
  input  logic        link1_rst_n,
  input  logic [31:0] link1_data,
  input  logic [1:0]  link1_type,
  input  logic        link2_clk,
  input  logic        link2_rst_n,
  input  logic [31:0] link2_data,
  input  logic [1:0]  link2_type,
  input  logic        link3_clk,
  input  logic        link3_rst_n,
  input  logic [31:0] link3_data,
  input  logic [1:0]  link3_type,

  // CORE CLOCK AND PPI PORTS
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [63:0] ppi0_data,
  output logic        ppi0_request,
  input  logic        ppi0_ready,
  output logic [63:0] ppi1_data,
  output logic        ppi1_request,
  input  logic        ppi1_ready,

  // AHB-LITE
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [36:0] scan_in,
  output logic [36:0] scan_out
);

  // Chains are stitched after placement, so the outputs are tied here.
  assign scan_out = '0;

  // CORE RESET
  logic core_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .reset_n   (core_reset_n)
  );

  // CONFIGURATION AND ERRORS
  logic [3:0]  link_enable;
  logic [3:0]  lsle_enable;
  logic [31:0] vc_map;
  logic [11:0] raw_depth;
  logic [7:0]  yuv_depth;
  logic [1:0]  port_enable;
  logic [1:0]  bonded;
  logic [1:0]  chained;
  logic [23:0] link_error;
  logic [1:0]  misaligned;
  logic [1:0]  pool_empty;

  csr u_csr (
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .core_clk      (core_clk),
    .core_rst_n    (core_reset_n),
    .test_mode     (test_mode),
    .link_enable   (link_enable),
    .lsle_enable   (lsle_enable),
    .vc_map        (vc_map),
    .raw_depth     (raw_depth),
    .yuv_depth     (yuv_depth),
    .port_enable   (port_enable),
    .bonded        (bonded),
    .chained       (chained),
    .link_error    (link_error),
    .misaligned    (misaligned),
    .pool_empty    (pool_empty)
  );

  // LINK PINS AS ARRAYS
  logic [3:0]  link_clk;
  logic [3:0]  link_rst_n;
  logic [31:0] link_data [4];
  logic [1:0]  link_type [4];

  assign link_clk = {link3_clk, link2_clk, link1_clk, link0_clk};
  assign link_rst_n = {link3_rst_n, link2_rst_n, link1_rst_n, link0_rst_n};
  assign link_data[0] = link0_data;
  assign link_data[1] = link1_data;
  assign link_data[2] = link2_data;
  assign link_data[3] = link3_data;
  assign link_type[0] = link0_type;
  assign link_type[1] = link1_type;
  assign link_type[2] = link2_type;
  assign link_type[3] = link3_type;

  // PER-LINK STREAMS
  logic [3:0]  word_valid;
  logic [3:0]  word_pop;
  logic [31:0] word_data [4];
  logic [1:0]  word_kind [4];
  logic [3:0]  word_lost;
  logic [3:0]  link_clear;

  logic [STAMP_BITS-1:0] word_stamp [4];
  logic [STAMP_BITS-1:0] next_cycle [2];      // stamp count of each pair, from its deskew

  logic [3:0]  beat_valid;
  logic [3:0]  beat_ready;
  logic [3:0]  beat_count;
  logic [31:0] beat_word0 [4];
  logic [1:0]  beat_kind0 [4];
  logic [31:0] beat_word1 [4];
  logic [1:0]  beat_kind1 [4];
  logic [3:0]  beat_lost;
  logic [1:0]  pair_cut;                       // by pair, to its lower link's depacketizer

  logic [3:0]  packet_valid;
  logic [3:0]  packet_ready;
  logic [63:0] packet_data [4];
  logic [3:0]  packet_count [4];
  logic [3:0]  packet_last;
  logic [3:0]  packet_abort;
  logic [3:0]  packet_crc_bad;
  logic [3:0]  packet_head;
  logic [38:0] packet_head_data [4];

  logic [3:0]  converted_valid;
  logic [3:0]  converted_ready;
  logic [63:0] converted_data [4];
  logic [3:0]  converted_count [4];
  logic [3:0]  converted_last;
  logic [3:0]  converted_abort;
  logic [3:0]  converted_crc_bad;
  logic [3:0]  converted_head;
  logic [24:0] converted_head_data [4];

  logic [3:0]  depacketizer_malformed;
  logic [3:0]  gearbox_malformed;
  logic [3:0]  link_dropped;

  // Units of a disabled or resetting link are cleared. A bonded pair's
  // lower link carries the pair, so it also follows the upper link. The
  // units take a registered copy of the enable, because the csr sits at
  // the south edge and a link's units reach from the west strip into the
  // spine, too far for one cycle through the deskew.
  logic [3:0] unit_enable;
  logic [3:0] link_flush;
  logic [3:0] unit_clear;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      unit_enable <= '0;
    end else begin
      unit_enable <= link_enable;
    end
  end

  assign link_flush = link_clear | ~unit_enable;
  assign unit_clear[0] = link_flush[0] | (bonded[0] & link_flush[1]);
  assign unit_clear[1] = link_flush[1];
  assign unit_clear[2] = link_flush[2] | (bonded[1] & link_flush[3]);
  assign unit_clear[3] = link_flush[3];

  // LINK 0
  link_ingress #(
    .EB_DEPTH (EB_DEPTH)
  ) u_ingress_0 (
    .link_clk   (link_clk[0]),
    .link_rst_n (link_rst_n[0]),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .link_data  (link_data[0]),
    .link_type  (link_type[0]),
    .enable     (link_enable[0]),
    .next_cycle (next_cycle[0]),
    .word_valid (word_valid[0]),
    .word_pop   (word_pop[0]),
    .word_data  (word_data[0]),
    .word_kind  (word_kind[0]),
    .word_lost  (word_lost[0]),
    .word_stamp (word_stamp[0]),
    .link_clear (link_clear[0])
  );

  depacketizer u_depacketizer_0 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .clear           (unit_clear[0]),
    .beat_valid      (beat_valid[0]),
    .beat_ready      (beat_ready[0]),
    .beat_count      (beat_count[0]),
    .beat_word0      (beat_word0[0]),
    .beat_kind0      (beat_kind0[0]),
    .beat_word1      (beat_word1[0]),
    .beat_kind1      (beat_kind1[0]),
    .beat_lost       (beat_lost[0]),
    .beat_cut        (pair_cut[0]),
    .pkt_valid       (packet_valid[0]),
    .pkt_ready       (packet_ready[0]),
    .pkt_last        (packet_last[0]),
    .pkt_abort       (packet_abort[0]),
    .pkt_head        (packet_head[0]),
    .pkt_head_data   (packet_head_data[0]),
    .pkt_data        (packet_data[0]),
    .pkt_count       (packet_count[0]),
    .pkt_crc_bad     (packet_crc_bad[0]),
    .error_corrected (link_error[ERROR_CORRECTED]),
    .error_header    (link_error[ERROR_HEADER]),
    .error_crc       (link_error[ERROR_CRC]),
    .error_malformed (depacketizer_malformed[0])
  );

  pixel_gearbox u_gearbox_0 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .clear           (unit_clear[0]),
    .enable          (unit_enable[0]),
    .vc_map          (vc_map[0 +: 8]),
    .lsle_enable     (lsle_enable[0]),
    .raw_depth       (raw_depth[0 +: 3]),
    .yuv_depth       (yuv_depth[0 +: 2]),
    .in_valid        (packet_valid[0]),
    .in_ready        (packet_ready[0]),
    .in_last         (packet_last[0]),
    .in_abort        (packet_abort[0]),
    .in_head         (packet_head[0]),
    .in_head_data    (packet_head_data[0]),
    .in_data         (packet_data[0]),
    .in_count        (packet_count[0]),
    .in_crc_bad      (packet_crc_bad[0]),
    .out_valid       (converted_valid[0]),
    .out_ready       (converted_ready[0]),
    .out_last        (converted_last[0]),
    .out_abort       (converted_abort[0]),
    .out_head        (converted_head[0]),
    .out_head_data   (converted_head_data[0]),
    .out_data        (converted_data[0]),
    .out_count       (converted_count[0]),
    .out_crc_bad     (converted_crc_bad[0]),
    .error_malformed (gearbox_malformed[0])
  );

  assign link_error[ERROR_MALFORMED] = depacketizer_malformed[0] | gearbox_malformed[0];
  assign link_error[ERROR_DROPPED] = link_dropped[0];

  // LINK 1
  link_ingress #(
    .EB_DEPTH (EB_DEPTH)
  ) u_ingress_1 (
    .link_clk   (link_clk[1]),
    .link_rst_n (link_rst_n[1]),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .link_data  (link_data[1]),
    .link_type  (link_type[1]),
    .enable     (link_enable[1]),
    .next_cycle (next_cycle[0]),
    .word_valid (word_valid[1]),
    .word_pop   (word_pop[1]),
    .word_data  (word_data[1]),
    .word_kind  (word_kind[1]),
    .word_lost  (word_lost[1]),
    .word_stamp (word_stamp[1]),
    .link_clear (link_clear[1])
  );

  depacketizer u_depacketizer_1 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .clear           (unit_clear[1]),
    .beat_valid      (beat_valid[1]),
    .beat_ready      (beat_ready[1]),
    .beat_count      (beat_count[1]),
    .beat_word0      (beat_word0[1]),
    .beat_kind0      (beat_kind0[1]),
    .beat_word1      (beat_word1[1]),
    .beat_kind1      (beat_kind1[1]),
    .beat_lost       (beat_lost[1]),
    .beat_cut        (1'b0),
    .pkt_valid       (packet_valid[1]),
    .pkt_ready       (packet_ready[1]),
    .pkt_last        (packet_last[1]),
    .pkt_abort       (packet_abort[1]),
    .pkt_head        (packet_head[1]),
    .pkt_head_data   (packet_head_data[1]),
    .pkt_data        (packet_data[1]),
    .pkt_count       (packet_count[1]),
    .pkt_crc_bad     (packet_crc_bad[1]),
    .error_corrected (link_error[6+ERROR_CORRECTED]),
    .error_header    (link_error[6+ERROR_HEADER]),
    .error_crc       (link_error[6+ERROR_CRC]),
    .error_malformed (depacketizer_malformed[1])
  );

  pixel_gearbox u_gearbox_1 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .clear           (unit_clear[1]),
    .enable          (unit_enable[1]),
    .vc_map          (vc_map[8 +: 8]),
    .lsle_enable     (lsle_enable[1]),
    .raw_depth       (raw_depth[3 +: 3]),
    .yuv_depth       (yuv_depth[2 +: 2]),
    .in_valid        (packet_valid[1]),
    .in_ready        (packet_ready[1]),
    .in_last         (packet_last[1]),
    .in_abort        (packet_abort[1]),
    .in_head         (packet_head[1]),
    .in_head_data    (packet_head_data[1]),
    .in_data         (packet_data[1]),
    .in_count        (packet_count[1]),
    .in_crc_bad      (packet_crc_bad[1]),
    .out_valid       (converted_valid[1]),
    .out_ready       (converted_ready[1]),
    .out_last        (converted_last[1]),
    .out_abort       (converted_abort[1]),
    .out_head        (converted_head[1]),
    .out_head_data   (converted_head_data[1]),
    .out_data        (converted_data[1]),
    .out_count       (converted_count[1]),
    .out_crc_bad     (converted_crc_bad[1]),
    .error_malformed (gearbox_malformed[1])
  );

  assign link_error[6+ERROR_MALFORMED] = depacketizer_malformed[1] | gearbox_malformed[1];
  assign link_error[6+ERROR_DROPPED] = link_dropped[1];

  // LINK 2
  link_ingress #(
    .EB_DEPTH (EB_DEPTH)
  ) u_ingress_2 (
    .link_clk   (link_clk[2]),
    .link_rst_n (link_rst_n[2]),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .link_data  (link_data[2]),
    .link_type  (link_type[2]),
    .enable     (link_enable[2]),
    .next_cycle (next_cycle[1]),
    .word_valid (word_valid[2]),
    .word_pop   (word_pop[2]),
    .word_data  (word_data[2]),
    .word_kind  (word_kind[2]),
    .word_lost  (word_lost[2]),
    .word_stamp (word_stamp[2]),
    .link_clear (link_clear[2])
  );

  depacketizer u_depacketizer_2 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .clear           (unit_clear[2]),
    .beat_valid      (beat_valid[2]),
    .beat_ready      (beat_ready[2]),
    .beat_count      (beat_count[2]),
    .beat_word0      (beat_word0[2]),
    .beat_kind0      (beat_kind0[2]),
    .beat_word1      (beat_word1[2]),
    .beat_kind1      (beat_kind1[2]),
    .beat_lost       (beat_lost[2]),
    .beat_cut        (pair_cut[1]),
    .pkt_valid       (packet_valid[2]),
    .pkt_ready       (packet_ready[2]),
    .pkt_last        (packet_last[2]),
    .pkt_abort       (packet_abort[2]),
    .pkt_head        (packet_head[2]),
    .pkt_head_data   (packet_head_data[2]),
    .pkt_data        (packet_data[2]),
    .pkt_count       (packet_count[2]),
    .pkt_crc_bad     (packet_crc_bad[2]),
    .error_corrected (link_error[12+ERROR_CORRECTED]),
    .error_header    (link_error[12+ERROR_HEADER]),
    .error_crc       (link_error[12+ERROR_CRC]),
    .error_malformed (depacketizer_malformed[2])
  );

  pixel_gearbox u_gearbox_2 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .clear           (unit_clear[2]),
    .enable          (unit_enable[2]),
    .vc_map          (vc_map[16 +: 8]),
    .lsle_enable     (lsle_enable[2]),
    .raw_depth       (raw_depth[6 +: 3]),
    .yuv_depth       (yuv_depth[4 +: 2]),
    .in_valid        (packet_valid[2]),
    .in_ready        (packet_ready[2]),
    .in_last         (packet_last[2]),
    .in_abort        (packet_abort[2]),
    .in_head         (packet_head[2]),
    .in_head_data    (packet_head_data[2]),
    .in_data         (packet_data[2]),
    .in_count        (packet_count[2]),
    .in_crc_bad      (packet_crc_bad[2]),
    .out_valid       (converted_valid[2]),
    .out_ready       (converted_ready[2]),
    .out_last        (converted_last[2]),
    .out_abort       (converted_abort[2]),
    .out_head        (converted_head[2]),
    .out_head_data   (converted_head_data[2]),
    .out_data        (converted_data[2]),
    .out_count       (converted_count[2]),
    .out_crc_bad     (converted_crc_bad[2]),
    .error_malformed (gearbox_malformed[2])
  );

  assign link_error[12+ERROR_MALFORMED] = depacketizer_malformed[2] | gearbox_malformed[2];
  assign link_error[12+ERROR_DROPPED] = link_dropped[2];

  // LINK 3
  link_ingress #(
    .EB_DEPTH (EB_DEPTH)
  ) u_ingress_3 (
    .link_clk   (link_clk[3]),
    .link_rst_n (link_rst_n[3]),
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .test_mode  (test_mode),
    .link_data  (link_data[3]),
    .link_type  (link_type[3]),
    .enable     (link_enable[3]),
    .next_cycle (next_cycle[1]),
    .word_valid (word_valid[3]),
    .word_pop   (word_pop[3]),
    .word_data  (word_data[3]),
    .word_kind  (word_kind[3]),
    .word_lost  (word_lost[3]),
    .word_stamp (word_stamp[3]),
    .link_clear (link_clear[3])
  );

  depacketizer u_depacketizer_3 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .clear           (unit_clear[3]),
    .beat_valid      (beat_valid[3]),
    .beat_ready      (beat_ready[3]),
    .beat_count      (beat_count[3]),
    .beat_word0      (beat_word0[3]),
    .beat_kind0      (beat_kind0[3]),
    .beat_word1      (beat_word1[3]),
    .beat_kind1      (beat_kind1[3]),
    .beat_lost       (beat_lost[3]),
    .beat_cut        (1'b0),
    .pkt_valid       (packet_valid[3]),
    .pkt_ready       (packet_ready[3]),
    .pkt_last        (packet_last[3]),
    .pkt_abort       (packet_abort[3]),
    .pkt_head        (packet_head[3]),
    .pkt_head_data   (packet_head_data[3]),
    .pkt_data        (packet_data[3]),
    .pkt_count       (packet_count[3]),
    .pkt_crc_bad     (packet_crc_bad[3]),
    .error_corrected (link_error[18+ERROR_CORRECTED]),
    .error_header    (link_error[18+ERROR_HEADER]),
    .error_crc       (link_error[18+ERROR_CRC]),
    .error_malformed (depacketizer_malformed[3])
  );

  pixel_gearbox u_gearbox_3 (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .test_mode       (test_mode),
    .clear           (unit_clear[3]),
    .enable          (unit_enable[3]),
    .vc_map          (vc_map[24 +: 8]),
    .lsle_enable     (lsle_enable[3]),
    .raw_depth       (raw_depth[9 +: 3]),
    .yuv_depth       (yuv_depth[6 +: 2]),
    .in_valid        (packet_valid[3]),
    .in_ready        (packet_ready[3]),
    .in_last         (packet_last[3]),
    .in_abort        (packet_abort[3]),
    .in_head         (packet_head[3]),
    .in_head_data    (packet_head_data[3]),
    .in_data         (packet_data[3]),
    .in_count        (packet_count[3]),
    .in_crc_bad      (packet_crc_bad[3]),
    .out_valid       (converted_valid[3]),
    .out_ready       (converted_ready[3]),
    .out_last        (converted_last[3]),
    .out_abort       (converted_abort[3]),
    .out_head        (converted_head[3]),
    .out_head_data   (converted_head_data[3]),
    .out_data        (converted_data[3]),
    .out_count       (converted_count[3]),
    .out_crc_bad     (converted_crc_bad[3]),
    .error_malformed (gearbox_malformed[3])
  );

  assign link_error[18+ERROR_MALFORMED] = depacketizer_malformed[3] | gearbox_malformed[3];
  assign link_error[18+ERROR_DROPPED] = link_dropped[3];

  // PPI PINS AS ARRAYS
  logic [63:0] ppi_data [2];
  logic [1:0]  ppi_request;
  logic [1:0]  ppi_ready;

  assign ppi_ready = {ppi1_ready, ppi0_ready};
  assign ppi0_data = ppi_data[0];
  assign ppi1_data = ppi_data[1];
  assign ppi0_request = ppi_request[0];
  assign ppi1_request = ppi_request[1];

  // POOL READ SIDE
  logic [1:0]  descriptor_valid;
  logic [33:0] descriptor [2];
  logic [1:0]  descriptor_link;
  logic [1:0]  descriptor_pop;
  logic [1:0]  scheduler_holding;
  logic [1:0]  read_enable;
  logic [9:0]  read_address [2];
  logic [63:0] read_data [2];
  logic [5:0]  next_block_of [2];
  logic [5:0]  next_block [2];
  logic [1:0]  free_enable;
  logic [5:0]  free_block [2];

  // PORT 0
  deskew #(
    .EB_DEPTH (EB_DEPTH)
  ) u_deskew_0 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .bonded        (bonded[0]),
    .lower_clear   (link_flush[0]),
    .upper_clear   (link_flush[1]),
    .next_cycle    (next_cycle[0]),
    .lower_valid   (word_valid[0]),
    .lower_pop     (word_pop[0]),
    .lower_data    (word_data[0]),
    .lower_kind    (word_kind[0]),
    .lower_lost    (word_lost[0]),
    .lower_stamp   (word_stamp[0]),
    .upper_valid   (word_valid[1]),
    .upper_pop     (word_pop[1]),
    .upper_data    (word_data[1]),
    .upper_kind    (word_kind[1]),
    .upper_lost    (word_lost[1]),
    .upper_stamp   (word_stamp[1]),
    .out0_valid    (beat_valid[0]),
    .out0_ready    (beat_ready[0]),
    .out0_count    (beat_count[0]),
    .out0_word0    (beat_word0[0]),
    .out0_kind0    (beat_kind0[0]),
    .out0_word1    (beat_word1[0]),
    .out0_kind1    (beat_kind1[0]),
    .out0_lost     (beat_lost[0]),
    .out0_cut      (pair_cut[0]),
    .out1_valid    (beat_valid[1]),
    .out1_ready    (beat_ready[1]),
    .out1_count    (beat_count[1]),
    .out1_word0    (beat_word0[1]),
    .out1_kind0    (beat_kind0[1]),
    .out1_word1    (beat_word1[1]),
    .out1_kind1    (beat_kind1[1]),
    .out1_lost     (beat_lost[1]),
    .out0_overflow (link_error[ERROR_OVERFLOW]),
    .out1_overflow (link_error[6+ERROR_OVERFLOW]),
    .misaligned    (misaligned[0])
  );

  line_buffer u_line_buffer_0 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .bonded            (bonded[0]),
    .clear             (unit_clear[0 +: 2]),
    .in0_valid         (converted_valid[0]),
    .in0_ready         (converted_ready[0]),
    .in0_last          (converted_last[0]),
    .in0_abort         (converted_abort[0]),
    .in0_head          (converted_head[0]),
    .in0_head_data     (converted_head_data[0]),
    .in0_data          (converted_data[0]),
    .in0_count         (converted_count[0]),
    .in0_crc_bad       (converted_crc_bad[0]),
    .in1_valid         (converted_valid[1]),
    .in1_ready         (converted_ready[1]),
    .in1_last          (converted_last[1]),
    .in1_abort         (converted_abort[1]),
    .in1_head          (converted_head[1]),
    .in1_head_data     (converted_head_data[1]),
    .in1_data          (converted_data[1]),
    .in1_count         (converted_count[1]),
    .in1_crc_bad       (converted_crc_bad[1]),
    .error_dropped     (link_dropped[0 +: 2]),
    .pool_empty        (pool_empty[0]),
    .descriptor_valid  (descriptor_valid[0]),
    .descriptor        (descriptor[0]),
    .descriptor_link   (descriptor_link[0]),
    .descriptor_pop    (descriptor_pop[0]),
    .scheduler_holding (scheduler_holding[0]),
    .read_enable       (read_enable[0]),
    .read_address      (read_address[0]),
    .read_data         (read_data[0]),
    .next_block_of     (next_block_of[0]),
    .next_block        (next_block[0]),
    .free_enable       (free_enable[0]),
    .free_block        (free_block[0])
  );

  port_scheduler u_scheduler_0 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .enable            (port_enable[0]),
    .chained           (chained[0]),
    .descriptor_valid  (descriptor_valid[0]),
    .descriptor        (descriptor[0]),
    .descriptor_link   (descriptor_link[0]),
    .descriptor_pop    (descriptor_pop[0]),
    .scheduler_holding (scheduler_holding[0]),
    .read_enable       (read_enable[0]),
    .read_address      (read_address[0]),
    .read_data         (read_data[0]),
    .next_block_of     (next_block_of[0]),
    .next_block        (next_block[0]),
    .free_enable       (free_enable[0]),
    .free_block        (free_block[0]),
    .ppi_data          (ppi_data[0]),
    .ppi_request       (ppi_request[0]),
    .ppi_ready         (ppi_ready[0])
  );

  // PORT 1
  deskew #(
    .EB_DEPTH (EB_DEPTH)
  ) u_deskew_1 (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .bonded        (bonded[1]),
    .lower_clear   (link_flush[2]),
    .upper_clear   (link_flush[3]),
    .next_cycle    (next_cycle[1]),
    .lower_valid   (word_valid[2]),
    .lower_pop     (word_pop[2]),
    .lower_data    (word_data[2]),
    .lower_kind    (word_kind[2]),
    .lower_lost    (word_lost[2]),
    .lower_stamp   (word_stamp[2]),
    .upper_valid   (word_valid[3]),
    .upper_pop     (word_pop[3]),
    .upper_data    (word_data[3]),
    .upper_kind    (word_kind[3]),
    .upper_lost    (word_lost[3]),
    .upper_stamp   (word_stamp[3]),
    .out0_valid    (beat_valid[2]),
    .out0_ready    (beat_ready[2]),
    .out0_count    (beat_count[2]),
    .out0_word0    (beat_word0[2]),
    .out0_kind0    (beat_kind0[2]),
    .out0_word1    (beat_word1[2]),
    .out0_kind1    (beat_kind1[2]),
    .out0_lost     (beat_lost[2]),
    .out0_cut      (pair_cut[1]),
    .out1_valid    (beat_valid[3]),
    .out1_ready    (beat_ready[3]),
    .out1_count    (beat_count[3]),
    .out1_word0    (beat_word0[3]),
    .out1_kind0    (beat_kind0[3]),
    .out1_word1    (beat_word1[3]),
    .out1_kind1    (beat_kind1[3]),
    .out1_lost     (beat_lost[3]),
    .out0_overflow (link_error[12+ERROR_OVERFLOW]),
    .out1_overflow (link_error[18+ERROR_OVERFLOW]),
    .misaligned    (misaligned[1])
  );

  line_buffer u_line_buffer_1 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .bonded            (bonded[1]),
    .clear             (unit_clear[2 +: 2]),
    .in0_valid         (converted_valid[2]),
    .in0_ready         (converted_ready[2]),
    .in0_last          (converted_last[2]),
    .in0_abort         (converted_abort[2]),
    .in0_head          (converted_head[2]),
    .in0_head_data     (converted_head_data[2]),
    .in0_data          (converted_data[2]),
    .in0_count         (converted_count[2]),
    .in0_crc_bad       (converted_crc_bad[2]),
    .in1_valid         (converted_valid[3]),
    .in1_ready         (converted_ready[3]),
    .in1_last          (converted_last[3]),
    .in1_abort         (converted_abort[3]),
    .in1_head          (converted_head[3]),
    .in1_head_data     (converted_head_data[3]),
    .in1_data          (converted_data[3]),
    .in1_count         (converted_count[3]),
    .in1_crc_bad       (converted_crc_bad[3]),
    .error_dropped     (link_dropped[2 +: 2]),
    .pool_empty        (pool_empty[1]),
    .descriptor_valid  (descriptor_valid[1]),
    .descriptor        (descriptor[1]),
    .descriptor_link   (descriptor_link[1]),
    .descriptor_pop    (descriptor_pop[1]),
    .scheduler_holding (scheduler_holding[1]),
    .read_enable       (read_enable[1]),
    .read_address      (read_address[1]),
    .read_data         (read_data[1]),
    .next_block_of     (next_block_of[1]),
    .next_block        (next_block[1]),
    .free_enable       (free_enable[1]),
    .free_block        (free_block[1])
  );

  port_scheduler u_scheduler_1 (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .enable            (port_enable[1]),
    .chained           (chained[1]),
    .descriptor_valid  (descriptor_valid[1]),
    .descriptor        (descriptor[1]),
    .descriptor_link   (descriptor_link[1]),
    .descriptor_pop    (descriptor_pop[1]),
    .scheduler_holding (scheduler_holding[1]),
    .read_enable       (read_enable[1]),
    .read_address      (read_address[1]),
    .read_data         (read_data[1]),
    .next_block_of     (next_block_of[1]),
    .next_block        (next_block[1]),
    .free_enable       (free_enable[1]),
    .free_block        (free_block[1]),
    .ppi_data          (ppi_data[1]),
    .ppi_request       (ppi_request[1]),
    .ppi_ready         (ppi_ready[1])
  );

endmodule
