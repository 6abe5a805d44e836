// Shared constants and functions of the CSI-2 transmit datapath.
package csitx_pkg;

  // LINK WORD TYPES
  localparam logic [1:0] WORD_IDLE = 2'd0;
  localparam logic [1:0] WORD_ALIGN = 2'd1;
  localparam logic [1:0] WORD_HEADER = 2'd2;
  localparam logic [1:0] WORD_DATA = 2'd3;

  // ARRIVAL STAMPS
  localparam int STAMP_BITS = 6;               // core cycles, modulo 64

  // DATA TYPES
  localparam logic [5:0] DT_FS = 6'h00;
  localparam logic [5:0] DT_FE = 6'h01;
  localparam logic [5:0] DT_LS = 6'h02;
  localparam logic [5:0] DT_LE = 6'h03;
  localparam logic [5:0] DT_YUV422_8 = 6'h1E;
  localparam logic [5:0] DT_YUV422_10 = 6'h1F;
  localparam logic [5:0] DT_RAW8 = 6'h2A;
  localparam logic [5:0] DT_RAW10 = 6'h2B;
  localparam logic [5:0] DT_RAW12 = 6'h2C;
  localparam logic [5:0] DT_RAW14 = 6'h2D;
  localparam logic [5:0] DT_RAW16 = 6'h2E;

  // ERROR CLASSES
  localparam int ERROR_CORRECTED = 0;
  localparam int ERROR_HEADER = 1;
  localparam int ERROR_CRC = 2;
  localparam int ERROR_MALFORMED = 3;
  localparam int ERROR_DROPPED = 4;
  localparam int ERROR_OVERFLOW = 5;
  localparam int ERROR_CLASSES = 6;

  // HEADER ECC
  // Column k is the syndrome of an error in header bit k.
  localparam logic [5:0] ECC_COLUMN [24] = '{
    6'h07, 6'h0B, 6'h0D, 6'h0E, 6'h13, 6'h15, 6'h16, 6'h19,
    6'h1A, 6'h1C, 6'h23, 6'h25, 6'h26, 6'h29, 6'h2A, 6'h2C,
    6'h31, 6'h32, 6'h34, 6'h38, 6'h1F, 6'h2F, 6'h37, 6'h3B
  };

  function automatic logic [5:0] header_ecc(input logic [23:0] header);
    logic [5:0] parity;
    parity = '0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (header[bit_index]) parity = parity ^ ECC_COLUMN[bit_index];
    end
    return parity;
  endfunction

  // PAYLOAD CRC
  // CRC-16 x^16+x^12+x^5+1, reflected, seed 0xFFFF, sent low byte first.
  localparam logic [15:0] CRC_SEED = 16'hFFFF;

  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] next;
    logic feedback;
    next = crc;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      feedback = next[0] ^ data[bit_index];
      next = next >> 1;
      if (feedback) next = next ^ 16'h8408;
    end
    return next;
  endfunction

  function automatic logic [15:0] crc_bytes(input logic [15:0] crc, input logic [63:0] data, input logic [3:0] count);
    logic [15:0] next;
    next = crc;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      if (byte_index < count) next = crc_byte(next, data[8*byte_index +: 8]);
    end
    return next;
  endfunction

endpackage
