// Passes the two word streams of a link pair on alone, or aligns and joins them when bonded.
module deskew
  import csitx_pkg::*;
#(
  parameter int EB_DEPTH = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bonded,
  input  logic                  lower_clear,
  input  logic                  upper_clear,
  output logic [STAMP_BITS-1:0] next_cycle,
  input  logic                  lower_valid,
  output logic                  lower_pop,
  input  logic [31:0]           lower_data,
  input  logic [1:0]            lower_kind,
  input  logic                  lower_lost,
  input  logic [STAMP_BITS-1:0] lower_stamp,
  input  logic                  upper_valid,
  output logic                  upper_pop,
  input  logic [31:0]           upper_data,
  input  logic [1:0]            upper_kind,
  input  logic                  upper_lost,
  input  logic [STAMP_BITS-1:0] upper_stamp,
  output logic                  out0_valid,
  input  logic                  out0_ready,
  output logic                  out0_count,
  output logic [31:0]           out0_word0,
  output logic [1:0]            out0_kind0,
  output logic [31:0]           out0_word1,
  output logic [1:0]            out0_kind1,
  output logic                  out0_lost,
  output logic                  out0_cut,
  output logic                  out1_valid,
  input  logic                  out1_ready,
  output logic                  out1_count,
  output logic [31:0]           out1_word0,
  output logic [1:0]            out1_kind0,
  output logic [31:0]           out1_word1,
  output logic [1:0]            out1_kind1,
  output logic                  out1_lost,
  output logic                  out0_overflow,        // a word with lost set was taken, counted on out0's link
  output logic                  out1_overflow,
  output logic                  misaligned
);

  // The window is counted in core cycles, because idle words never enter the
  // FIFOs and a count of FIFO words can span any number of link words. It spans
  // the skew and one word of link phase at 0.8 core cycles a word, and two
  // cycles more cover the synchronizers' phase.
  localparam int SKEW_WORDS = EB_DEPTH / 4;
  localparam int WINDOW_CYCLES = ((SKEW_WORDS + 1) * 4 + 4) / 5 + 2;
  localparam logic [STAMP_BITS-1:0] WINDOW = STAMP_BITS'(WINDOW_CYCLES);
  localparam logic [STAMP_BITS-1:0] WINDOW_BACK = STAMP_BITS'(2 ** STAMP_BITS - WINDOW_CYCLES);

  logic                  locked;
  logic [STAMP_BITS-1:0] cycle_count;          // stamp of the present cycle
  logic                  lower_lost_pending;   // also the pair's flag when bonded
  logic                  upper_lost_pending;
  logic                  cut_pending;          // a misalignment cuts the pair's open packet

  logic                  lower_align;
  logic                  lower_word;
  logic                  upper_align;
  logic                  upper_word;

  assign lower_align = lower_valid && lower_kind == WORD_ALIGN;
  assign lower_word = lower_valid && lower_kind != WORD_ALIGN;
  assign upper_align = upper_valid && upper_kind == WORD_ALIGN;
  assign upper_word = upper_valid && upper_kind != WORD_ALIGN;

  // BEAT CONTENTS
  // A flag beat carries a pending cut or lost flag alone, with idle kinds.
  logic flag_beat0;
  logic flag_beat1;

  assign out0_count = bonded;
  assign out0_word0 = lower_data;
  assign out0_kind0 = flag_beat0 ? WORD_IDLE : lower_kind;
  assign out0_word1 = upper_data;
  assign out0_kind1 = flag_beat0 ? WORD_IDLE : upper_kind;
  assign out0_lost = lower_lost_pending || lower_lost || (bonded && upper_lost);
  assign out0_cut = cut_pending;

  assign out1_count = 1'b0;
  assign out1_word0 = upper_data;
  assign out1_kind0 = flag_beat1 ? WORD_IDLE : upper_kind;
  assign out1_word1 = '0;
  assign out1_kind1 = '0;
  assign out1_lost = upper_lost_pending || upper_lost;

  // ARRIVAL STAMPS
  // Heads are compared by their ages against the present cycle, read from 0 to
  // 63 because a stamp is never ahead of the count. A signed difference of the
  // two stamps would wrap at 32 cycles, which a port stall can reach.
  logic [STAMP_BITS-1:0] lower_age;
  logic [STAMP_BITS-1:0] upper_age;
  logic                  upper_later;
  logic                  lower_later;
  logic                  lower_expired;        // the partner of a lower align word can no longer come
  logic                  upper_expired;

  assign next_cycle = cycle_count + 1'b1;

  assign lower_age = cycle_count - lower_stamp;
  assign upper_age = cycle_count - upper_stamp;
  assign upper_later = {1'b0, lower_age} > {1'b0, upper_age} + {1'b0, WINDOW};
  assign lower_later = {1'b0, upper_age} > {1'b0, lower_age} + {1'b0, WINDOW};
  assign lower_expired = upper_valid ? upper_later : lower_age > WINDOW;
  assign upper_expired = lower_valid ? lower_later : upper_age > WINDOW;

  // Lone align words while aligned
  // An align head beside an empty FIFO is lone once its partner can no longer
  // come, by the rule of the search. Two align heads are partners when their
  // stamps differ by at most the window either way, taken modulo 64 and not
  // from the ages, so that a true pair that stood 64 cycles or more behind a
  // port stall is never split. Of two that are not partners, the earlier one
  // is lone.
  logic [STAMP_BITS-1:0] stamp_gap;            // lower stamp minus upper stamp
  logic                  stamps_close;
  logic                  lower_first;
  logic                  lower_lone;
  logic                  upper_lone;

  assign stamp_gap = lower_stamp - upper_stamp;
  assign stamps_close = stamp_gap <= WINDOW || stamp_gap >= WINDOW_BACK;
  assign lower_first = stamp_gap[STAMP_BITS-1];
  assign lower_lone = lower_align
                      && (upper_word || (!upper_valid && lower_expired) || (upper_align && !stamps_close && lower_first));
  assign upper_lone = upper_align
                      && (lower_word || (!lower_valid && upper_expired) || (lower_align && !stamps_close && !lower_first));

  // HANDSHAKE AND ALIGNMENT
  logic locked_next;
  logic misaligned_next;

  always_comb begin
    out0_valid = 1'b0;
    out1_valid = 1'b0;
    lower_pop = 1'b0;
    upper_pop = 1'b0;
    flag_beat0 = 1'b0;
    flag_beat1 = 1'b0;
    locked_next = locked;
    misaligned_next = 1'b0;

    if (!bonded) begin
      out0_valid = lower_word && !lower_clear;
      out1_valid = upper_word && !upper_clear;
      lower_pop = lower_valid && (lower_clear || lower_align || out0_ready);
      upper_pop = upper_valid && (upper_clear || upper_align || out1_ready);
      locked_next = 1'b0;
    end else if (lower_clear || upper_clear) begin
      // Drain both sides so that the live link cannot overflow behind a held align word.
      lower_pop = lower_valid;
      upper_pop = upper_valid;
      locked_next = 1'b0;
    end else if (!locked) begin
      if (lower_align && upper_align && !lower_expired && !upper_expired) begin
        lower_pop = 1'b1;
        upper_pop = 1'b1;
        locked_next = 1'b1;
      end else begin
        lower_pop = lower_word || (lower_align && lower_expired);
        upper_pop = upper_word || (upper_align && upper_expired);
      end
    end else if ((lower_valid && lower_lost) || (upper_valid && upper_lost)) begin
      // A FIFO dropped words that its partner still holds, so lock-step reading
      // would pair words of different slots. Search again, and the lost flag
      // goes out on the first beat after the new alignment.
      locked_next = 1'b0;
    end else if (lower_align && upper_align && stamps_close) begin
      lower_pop = 1'b1;
      upper_pop = 1'b1;
    end else if (lower_word && upper_word) begin
      out0_valid = 1'b1;
      lower_pop = out0_ready;
      upper_pop = out0_ready;
    end else if (lower_lone || upper_lone) begin
      // A lone align word while aligned is dropped at once. Held for a new pairing,
      // it would leave the other FIFO unread on top of its skew and burst backlog.
      lower_pop = lower_lone;
      upper_pop = upper_lone;
      locked_next = 1'b0;
      misaligned_next = 1'b1;
    end

    // Flags without words
    // A cut or a lost flag goes out on a beat of its own when no word beat is
    // offered. Waiting for the next word, it would hold the open packet, its
    // count and its blocks through a pause or a new alignment.
    if (bonded) begin
      flag_beat0 = (cut_pending || lower_lost_pending) && !out0_valid && !lower_clear && !upper_clear;
    end else begin
      flag_beat0 = lower_lost_pending && !lower_word && !lower_clear;
      flag_beat1 = upper_lost_pending && !upper_word && !upper_clear;
    end
    out0_valid = out0_valid || flag_beat0;
    out1_valid = out1_valid || flag_beat1;
  end

  // Lost flags of dropped words ride on the next beat
  logic lower_lost_next;
  logic upper_lost_next;

  always_comb begin
    lower_lost_next = lower_lost_pending;
    upper_lost_next = upper_lost_pending;
    if (!bonded) begin
      if (lower_clear || (out0_valid && out0_ready)) begin
        lower_lost_next = 1'b0;
      end else if (lower_pop && lower_lost) begin
        lower_lost_next = 1'b1;
      end
      if (upper_clear || (out1_valid && out1_ready)) begin
        upper_lost_next = 1'b0;
      end else if (upper_pop && upper_lost) begin
        upper_lost_next = 1'b1;
      end
    end else begin
      upper_lost_next = 1'b0;
      if (lower_clear || upper_clear || (out0_valid && out0_ready)) begin
        lower_lost_next = 1'b0;
      end else if ((lower_pop && lower_lost) || (upper_pop && upper_lost)) begin
        lower_lost_next = 1'b1;
      end
    end
  end

  // The cut rides on the pair's next beat, so that it stays in order with the
  // words before the misalignment. A clear empties the depacketizer anyway.
  logic cut_next;

  always_comb begin
    cut_next = cut_pending;
    if (!bonded || lower_clear || upper_clear || (out0_valid && out0_ready)) begin
      cut_next = 1'b0;
    end else if (misaligned_next) begin
      cut_next = 1'b1;
    end
  end

  // OVERFLOW PULSES
  // An overflow is counted when its flagged word leaves the FIFO, not on the
  // beat that carries the flag, because a bonded pair that searches again
  // after an overflow may give no beat until the next align pair. On a
  // bonded pair both FIFOs count on the lower link, once a cycle.
  logic lower_overflow;
  logic upper_overflow;

  assign lower_overflow = lower_pop && lower_lost;
  assign upper_overflow = upper_pop && upper_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out0_overflow <= 1'b0;
      out1_overflow <= 1'b0;
    end else if (bonded) begin
      out0_overflow <= (lower_overflow || upper_overflow) && !lower_clear && !upper_clear;
      out1_overflow <= 1'b0;
    end else begin
      out0_overflow <= lower_overflow && !lower_clear;
      out1_overflow <= upper_overflow && !upper_clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      cycle_count <= '0;
      lower_lost_pending <= 1'b0;
      upper_lost_pending <= 1'b0;
      cut_pending <= 1'b0;
      misaligned <= 1'b0;
    end else begin
      locked <= locked_next;
      cycle_count <= next_cycle;
      lower_lost_pending <= lower_lost_next;
      upper_lost_pending <= upper_lost_next;
      cut_pending <= cut_next;
      misaligned <= misaligned_next;
    end
  end

endmodule
