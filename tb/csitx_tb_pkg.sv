package csitx_tb_pkg;
  import csitx_model_pkg::*;

  localparam int NO_SKEW = 99;

  typedef struct packed {
    bit [1:0]  kind;
    bit [31:0] data;
    bit        mark;             // last word of a measured line
    bit [31:0] tag;              // last word of the packets under this tag, 0 for none
  } slot_t;

  // One packet as the camera side sends it, with the faults to inject.
  class source_packet;
    bit [7:0] di;
    bit [15:0] data_field;       // word count, or the data field of a short packet
    byte unsigned payload[$];
    bit [31:0] header_flip;      // header bits to invert
    bit [15:0] crc_flip;         // CRC bits to invert
    int payload_flip = -1;       // payload byte to invert
    int data_words = -1;         // data words sent, -1 for all of them
    int gap_before;              // idle slots ahead of the header
    int sync_group = -1;         // start in step with the other link of the port
    int skew = NO_SKEW;          // bonded pair skew in words from this packet on
    bit measure_latency;
    int data_cost = 64;          // rate cost of a data word, 64 for one word
    real lone_align_after = -1.0; // bonded: one align word this long after the start
    int lone_align_side = 1;     // 0 lower, 1 upper link
    int lone_align_left = 0;     // bonded: one align word at this many words before the end, 0 for none
    bit lone_beside_idle;        // that align word takes a slot of its own, beside an idle word

    bit [1:0] word_kind[$];
    bit [31:0] word_data[$];

    function bit is_long();
      return di[5:0] >= 6'h10;
    endfunction

    function bit is_frame_start();
      return di[5:0] == DT_FS;
    endfunction

    function void build(ref bit [31:0] rng_state);
      byte unsigned body[$];
      bit [15:0] crc;
      int words;
      word_kind.delete();
      word_data.delete();
      word_kind.push_back(WORD_HEADER);
      word_data.push_back(header_word(di, data_field) ^ header_flip);
      if (!is_long())
        return;
      body = payload;
      crc = crc16(payload) ^ crc_flip;
      if (payload_flip >= 0)
        body[payload_flip] = ~body[payload_flip];
      body.push_back(crc[7:0]);
      body.push_back(crc[15:8]);

      // pad bytes are random, so that a receiver that uses them shows it
      while (body.size() % 4 != 0) begin
        rng_state ^= rng_state << 13;
        rng_state ^= rng_state >> 17;
        rng_state ^= rng_state << 5;
        body.push_back(rng_state[7:0]);
      end
      words = body.size() / 4;
      if (data_words >= 0 && data_words < words)
        words = data_words;
      for (int i = 0; i < words; i++) begin
        word_kind.push_back(WORD_DATA);
        word_data.push_back({body[4 * i + 3], body[4 * i + 2], body[4 * i + 1], body[4 * i]});
      end
    endfunction
  endclass

endpackage
