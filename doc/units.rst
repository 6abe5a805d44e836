Units and internal interfaces
=============================

This note fixes how the units of ``csitx`` talk to each other. The
external behaviour is in the interface specification and the sizes and
budgets are in the plan. Every unit below runs on ``core_clk`` unless it
says otherwise.

Data path
---------

.. code-block:: text

   link<k> pins -> link_ingress -> deskew (pair p) -> depacketizer -> pixel_gearbox
                -> line_buffer (port p) -> port_scheduler -> ppi<p> pins

Link k belongs to pair and port p = k / 2. Link 2p is the lower link of
the pair and link 2p+1 the upper one.

Word stream (link_ingress to deskew)
------------------------------------

Each FIFO read side offers one word a cycle.

==============  =====  ==========================================================
Signal          Width  Meaning
==============  =====  ==========================================================
``valid``       1      the FIFO is not empty
``pop``         1      from deskew, takes the word
``data``        32     link word, first byte in [7:0]
``kind``        2      1 align, 2 header, 3 data (idle words never enter the FIFO)
``lost``        1      one or more words were dropped before this one
``stamp``       6      arrival stamp, the core cycle (modulo 64) in which the
                       word's write pointer became visible to the core side
``next_cycle``  6      from deskew, the count of the coming core cycle
==============  =====  ==========================================================

The write side drops a word that finds the FIFO full and sets ``lost`` on
the next word that is written, so the overflow is seen in order with the
data and needs no crossing of its own.

Each deskew keeps one free-running count of core cycles, modulo 64, and
both links of its pair stamp their words from it, so the stamps of a pair
can be compared directly.

link_ingress
~~~~~~~~~~~~

The pins are registered in ``data_q`` and ``type_q``. In the next link
cycle an idle word is dropped and any other word is written into one of
the EB_DEPTH entries, each clocked through its own clock gate that opens
only for the write. The write pointer crosses in Gray code through two
synchronizer flops and a third register in ``core_clk``, and the read
side loads the head entry into an output register. A FIFO therefore
holds up to EB_DEPTH + 1 words. A word that is on the pins at link edge 0
is written at link edge 1 and shows on ``valid`` after the fourth
``core_clk`` edge that follows. For a depth below a power of two the
pointers run through the middle of the next larger Gray sequence, whose
two ends differ in one bit.

The core half keeps an arrival stamp for every entry in ``core_clk``
registers, so the stamps need no crossing of their own. When
``wr_gray_core`` takes a new pointer from its synchronizer, every entry
that it shows for the first time is stamped with ``next_cycle``. The
pointer moves by two entries at most in one cycle, because a link cycle
is 0.8 core cycles. The head entry's stamp is loaded into the output
register with its word.

The write side also drops words, without setting ``lost``, while it is
not accepting: in its own reset, until it sees the core half running, and
while ``enable`` is low as seen through its synchronizer. A pending
``lost`` is cleared whenever the write side stops accepting, so it never
marks the first word of a new stream. Disabling a link stops the writes
but keeps the words already written, which deskew drains while the link's
clear is high.

Each reset reaches the other half through a synchronizer and acts there as
a synchronous clear.

=====================  =================================================  =================================================
Event                  Link half                                          Core half
=====================  =================================================  =================================================
link reset asserted    pointer and pending ``lost`` cleared at once       two to three cycles later the read pointer, the
                                                                          copy of the write pointer and ``valid`` are
                                                                          cleared and ``link_clear`` rises
link reset released    out of reset at the second link edge, words        ``link_clear`` falls two to three cycles after
                       dropped until the core half is seen running,       the third link edge
                       two to three link cycles after ``link_clear``
                       falls
core reset asserted    pointer cleared and words dropped from three to    cleared at once, ``link_clear`` high until two
                       four link edges later until the release is seen    cycles after the release
=====================  =================================================  =================================================

The pointer takes one synchronizer stage more than the reset, so the core
half always sees the clear no later than a pointer that jumped to zero,
and no word written before a reset is read after ``link_clear`` rises.

Beat stream (deskew to depacketizer)
------------------------------------

A beat holds one or two words in arrival order.

=============  =====  ==========================================================
Signal         Width  Meaning
=============  =====  ==========================================================
``valid``      1      a beat is offered
``ready``      1      from the depacketizer
``count``      1      0 one word (in ``word0``), 1 two words
``word0``      32     first word
``kind0``      2      its kind (2 header or 3 data, 0 on a flag beat)
``word1``      32     second word (lower link first in a bonded pair)
``kind1``      2      its kind
``lost``       1      a word before this beat was dropped
``cut``        1      the packet open before this beat was cut by a misalignment
=============  =====  ==========================================================

An unbonded link gives one-word beats and align words are dropped in
deskew. A bonded pair gives two-word beats to depacketizer 2p, and
depacketizer 2p+1 sees nothing.

deskew
~~~~~~

Deskew holds no data. Its beats are built from the two FIFO heads in the
same cycle, and a head is popped when its beat is taken or when the word
is dropped. Only the alignment state, the cycle count, the pending
``lost`` flags, the pending ``cut`` and the ``misaligned`` pulse are registered, so a word or
a pair goes through in the cycle in which it reaches the heads.

- Unbonded, each head goes out alone on its own output, and align words
  are popped and dropped.
- Bonded and searching, every head that is not an align word is dropped
  at once. Two align heads whose stamps differ by at most the window are
  popped together and the pair is locked. Of two align heads further
  apart, the earlier one is dropped. An align head alone is held. It is
  dropped when the other head's word has a stamp more than the window
  later than its own, or when the other FIFO is empty and the count is
  more than the window past its stamp.
- Bonded and locked, two align heads whose stamps differ by at most the
  window either way (modulo 64) are dropped together, and two other
  words form a beat with the lower link's word in ``word0``. An align
  head is lone when the other head is a header or data word, when the
  other FIFO is empty and the count is more than the window past its
  stamp, or when the other head is an align word outside the window and
  this one is the earlier. A lone head is popped, raises ``misaligned``
  in the next cycle, sets the pending ``cut`` and returns to searching.
- Bonded and locked, a head with ``lost`` set returns the pair to
  searching before anything else is done with it, and counts no
  misalignment. Its FIFO has dropped words that the other FIFO still
  holds, so the two heads no longer belong to one slot.
- A dropped word with ``lost`` set passes the flag on to the next beat of
  its output, which ends the open packet there.
- A pending ``lost`` or ``cut`` flag with no word beat to ride on goes out
  at once on a flag beat, whose kinds are 0 (idle). The open packet is
  then ended and counted during a pause or a new alignment, and not
  only when the next word arrives.
- Every word with ``lost`` set that leaves its FIFO outside a clear gives
  one overflow pulse (``out0_overflow``, ``out1_overflow``) in the next
  cycle. On a bonded pair both FIFOs pulse ``out0_overflow``, and two
  flagged words in one cycle count once. The pulse does not wait for
  the beat that carries the flag, because after an overflow a bonded
  pair gives no beat until the next align pair.
- ``lower_clear`` and ``upper_clear`` are high while a link's FIFO is
  cleared or the link is disabled, one cycle after the csr's enable for
  that link falls, since the link's units take a registered copy of the
  enable. A clear drains its FIFO and its
  pending flag. On a bonded pair either clear drains both FIFOs, so the
  live link cannot overflow behind a held align word, and restarts the
  search.

The window is 6 cycles at the depth of 16 and is derived in the plan
under Bonded alignment. The two heads are compared by their ages against
the count, each read from 0 to 63 because a stamp is never ahead of the
count. A signed difference of the two stamps would wrap at 32 cycles,
which a port stall while aligned can reach. The empty-FIFO rule looks at the other head
only. A word that the other FIFO shows but has not yet loaded into its
head carries the present count as its stamp, so it could not have paired
either.

A misalignment sets a pending ``cut`` that goes out on the pair's next
beat, or on a flag beat, in order with the words before it. A clear or
an unbonded pair clears it.

Packet stream (depacketizer to gearbox to line_buffer)
------------------------------------------------------

The packet stream moves one token a cycle, with ``valid`` and ``ready``.
A token holds up to three parts, which take effect in this order: payload
bytes of the open packet, the end of the open packet, and the header of
the next packet.

==============  =====  ==============================================================
Signal          Width  Meaning
==============  =====  ==============================================================
``valid``       1      a token is offered
``ready``       1      from the receiver
``count``       4      payload bytes in ``data``, 0 to 8, from the low end
``data``        64     payload bytes, first byte in [7:0]
``last``        1      the open packet ends after these bytes
``abort``       1      with ``last``, the packet is discarded
``crc_bad``     1      with ``last`` and without ``abort``, the payload failed its CRC
``head``        1      a header follows the bytes and the end
``head_data``   39/25  [7:0] DI, [23:8] word count or short data field; from the
                       depacketizer [37:24] group count and [38] whole groups, from
                       the gearbox [24] LS/LE enable of an FS
==============  =====  ==============================================================

A short packet (DT below 0x10) is a header with nothing after it. A long
packet is a header, then its payload bytes in tokens of 8 bytes, and an
end on the token with its last bytes or on a later token without bytes.
Every token with bytes but the last of a packet holds exactly 8 bytes,
and the bytes of all tokens add up to the header's word count. A token
with ``last`` but without ``head`` may carry no bytes, which is always the
case for a word count of 0. A header arrives only while no packet is
open, or on the token that ends the open one. An end with ``abort`` set
ends a packet that must be discarded, and its bytes need not be valid.
Its error has already been counted where it was found. Bytes above
``count`` and ``head_data`` without ``head`` are not defined.

Because a header rides on the end of the packet before it, each unit
takes a packet in as many cycles as it has tokens of bytes, and one
cycle for a packet without bytes. A header that follows a short packet
has no end to ride on and costs one cycle more. The depacketizer gives
at most one token for each beat, except for a beat whose two words are both headers, which
gives two. The gearbox gives one token for each token it takes, except
where a conversion makes more output bytes than input bytes. The pool
writer takes one token a cycle.

The gearbox rewrites the header for the output: the output VC from the
link's VC map, the output data type and the converted word count. It
drops input LS and LE, which the scheduler regenerates, and every packet
of a link that is waiting for a frame start.

depacketizer
~~~~~~~~~~~~

The depacketizer has three stages and a two-entry output queue. All
stages move together on ``beat_ready``, which is a register computed from
the next state of the emit stage and the queue, so the ready path to
deskew starts at a flop and ``pkt_ready`` never reaches it in the same
cycle.

========  ================================================================
Stage     Work
========  ================================================================
check     header ECC syndrome and correction of both words
track     packet tracking of both words, CRC term of each word, upper
          half of each header's group division
emit      CRC update, lower half of the group division, then the beat's
          token into the queue
========  ================================================================

A beat gives at most one token, which takes the beat's events in the
order of the packet stream. The events of a beat are an abort for ``lost`` or ``cut``,
then for each word in turn an abort for a header over an open packet,
the word's payload bytes, the end at the footer's last byte and the
head. Payload words pair into 8-byte tokens, and an even payload word
waits in the hold register for its partner. A beat taken at a clock
edge offers its token after the third edge that follows.

When ``word0`` gives a head or bytes, the bytes and the end that
``word1`` gives after them are carried into the next token. This is the
first payload word of a new packet, or a last payload word after a pair,
together with its end when the footer finishes in that word. The word
stays in the hold register, and the carry keeps its byte count, the end
and the CRC result at the footer word. The beat after a carry never
begins with bytes, nor with a second end after a carried one, so the
carry always fits in front of that beat's events. A carried end with no
beat behind it leaves alone in the next cycle, so an end is never more
than one cycle later than its beat's token. Carried bytes without an end
wait for the next beat, which ends their packet.

A beat whose two words are both headers, good or uncorrectable, takes
two cycles, first ``word0``'s events with any carry, then ``word1``'s.
Every other beat leaves the emit stage in one cycle. A beat leaves only
while the queue has a free entry, so a push never waits for a pop, and
with ``pkt_ready`` high the queue holds one token at most and a beat is
taken every cycle.

- Data types 0x10 and above are long packets.
- Every header word ends the open packet, an uncorrectable one included.
  A header over an open packet gives an end with ``abort`` and counts
  one malformed packet. A good one puts its head on the same token, and
  an uncorrectable one gives no head and counts one bad header.
- A beat with ``lost`` set ends the open packet with ``abort``. The
  overflow itself is counted in deskew.
- A beat with ``cut`` set ends the open packet as ``lost`` does, and
  counts one malformed packet and no overflow. A header in that beat is
  not counted again, and with no packet open ``cut`` does nothing.
- An end with ``abort`` may carry bytes of the discarded packet.
- ``head_data`` carries the corrected header in [23:0], DI and word
  count. In [37:24] it carries the group count for the gearbox, the word
  count divided by the input group of its data type (4 bytes for RAW8
  and YUV422 8-bit, 5 for RAW10 and YUV422 10-bit, 6 for RAW12, 7 for
  RAW14 and 8 for RAW16), and in [38] whether that division leaves no
  remainder. Both are 0 for other data types.
- Each error pulse is high in the cycle after its event leaves the emit
  stage, which is the first cycle of the event's token in the queue. A
  bad header may have no token. The CRC pulse of a carried end follows
  the token that carries it.
- No cycle of the emit stage holds two events of one class, so no pulse
  is lost. Two heads or two bad headers come only from a beat of two
  header words, which is split. Two malformed packets would need two
  aborts. A ``cut`` ends the open packet before ``word0``, so after it
  only a packet that ``word0`` opened can be ended by ``word1``, and
  that beat is split too. A carried end comes only with no packet open,
  so its token holds no other end.
- ``clear`` empties the stages, the carry and the queue without counting
  an error, and ``pkt_valid`` is low while it is high. Beats taken during
  a clear are discarded.

The CRC is not stopped at the end of the payload. It starts with the seed
at the first data word and runs over whole words up to the word with the
last footer byte, pad bytes included. A good packet then leaves exactly
the CRC term of those pad bytes from a zero start, which is what the end
of the packet compares against. This keeps the loop to one 16 by 16 matrix per beat
and needs no byte shifter.

line_buffer
-----------

Each port's line buffer holds four ``line_ram`` instances: ``u_ram_0``
and ``u_ram_1`` form row 0 and ``u_ram_2`` and ``u_ram_3`` form row 1.
Macro m holds bytes 4(m mod 2) to 4(m mod 2)+3 of each 64-bit pool word.
The pool is 1024 words of 64 bits, addressed as ``{block[5:0],
word[3:0]}``, where block bit 5 is the row, so a block is 128 bytes.

Each link has a writer. On a long head it checks the word count against
the line limit, then takes blocks from the free list as the payload tokens
arrive, preferring its own row (row 0 for link 2p, row 1 for link 2p+1)
and otherwise the lowest free block of the other row. It links each new
block to the previous one in the next-block table. At the packet's end
it pushes a descriptor into its link's queue, or frees the line's blocks
when the end has ``abort`` set. A short head becomes a descriptor at once. The
two writers write the macros' port 0. A row takes one write a cycle, and
when both writers want the same row in one cycle the lower link goes
first. Each writer has a two-entry queue to ride over that cycle.

A descriptor has these fields.

===============  ======  ===================================================
Field            Bits    Meaning
===============  ======  ===================================================
``short``        0       short packet (no blocks)
``di``           8:1     output VC and data type
``word_count``   24:9    payload bytes, or the short packet's data field
``first_block``  30:25   first block of the payload
``crc_error``    31      the input payload failed its CRC (long packets)
``frame_start``  32      the link's frame starts here, at a stored FS or at
                         the first descriptor stored after an FS that found
                         the queue full
``lsle``         33      LS/LE enable of that frame, valid with
                         ``frame_start``
===============  ======  ===================================================

Each link's queue holds 8 descriptors. An order queue of 16 link numbers
records which link completed each entry, so the scheduler can take the
oldest. When both links complete in one cycle the lower link is entered
first.

The scheduler reads through port 1. The macros register the read
address at a rising edge and put the data out after the falling edge
that follows, and ``rdata_q`` in each ``line_ram`` captures it at the
next rising edge, so ``read_data`` holds the word two cycles after
``read_address`` is driven. The scheduler reads the successor of its
current block from the table a cycle ahead into a register, moves to it
as it crosses a block boundary, and returns each block to the free list
once its last word has been read.

=========================  =====  =================================================
Scheduler side signal      Width  Meaning
=========================  =====  =================================================
``descriptor_valid``       1      the order queue is not empty
``descriptor``             34     the oldest descriptor (fields above)
``descriptor_link``        1      its link (0 lower, 1 upper)
``descriptor_pop``         1      from the scheduler
``scheduler_holding``      1      from the scheduler, a descriptor is staged or
                                  words taken from the pool are not yet on the PPI
``read_enable``            1      read the pool
``read_address``           10     ``{block, word}``
``read_data``              64     the word, two cycles after the address
``next_block_of``          6      block whose successor is wanted
``next_block``             6      its successor (combinational)
``free_enable``            1      return ``free_block`` to the free list
``free_block``             6      block to return
=========================  =====  =================================================

Counting cycles from the one in which ``read_address`` is driven, the
macros register the address at the end of that cycle and ``read_data``
holds the word in the second cycle after it. ``read_data`` is the
``rdata_q`` pair of the row that was read, selected by the row bit
delayed to match.

Each writer turns a token into one entry of a two-entry queue, which
holds the token's word, its end (store or abort) and a short or
over-limit head. A long head within the limit needs no entry, because the
writer only notes its word count and DI and starts its pool word index
at 0. An entry leaves the queue in the cycle in which its word is written or
discarded, and its end and head take effect in that cycle. ``in_ready``
depends only on how full the queue is and on an abort waiting after a
clear, so a link can deliver a token every cycle while its queue drains
one entry a cycle, and both links write at full rate while they write
different rows. A token whose end stores its packet and whose head is
short or over the limit gives two entries, the second one a cycle later,
because an entry gives at most one descriptor and one drop pulse. The
head waits in a register for that cycle. The next token is still taken,
because no packet is open behind the waiting head, so that token can
give nothing but a short or over-limit head, which takes the register
as the waiting one enters the queue. Every token therefore costs one
cycle, and a writer pushes one entry a cycle at most.

A block is taken when the first word of the block leaves the queue. The
writer relies on the packet stream as stated above: every token with
bytes but the last of a packet carries 8 bytes, and the tokens carry
exactly the bytes of the head's word count. Each word is written with a
byte mask from ``count``, so the bytes after the end of the payload are
left as they were. The bytes of a token with ``abort`` are not written.

An entry that stores a packet, or a short packet, loads its link's
descriptor store register. The descriptor is written into the queue in
the next cycle and ``descriptor_valid`` rises in the cycle after that,
so each link can write a descriptor every cycle. The header path latency
counts from this write. The last pool write of a packet is granted in
the cycle in which its end leaves the writer's queue at the latest. Its
word is at the macro pins two cycles after the grant, while the
scheduler puts the packet's first read address on them no sooner than
four cycles after it, so the macros take the write two clock edges
before the read.

The outcomes of a packet that can't be stored are below. Each dropped
packet gives one pulse on its link's ``error_dropped``, in the cycle
after the drop reaches the head of the writer's queue.

========================================  ====================================================
Case                                      Outcome
========================================  ====================================================
Head word count over the line limit       discarded at the head, counted (the limit is
                                          2,880 bytes, and 5,760 for link 2p while bonded)
No free block in either row when a        blocks taken so far returned, rest of the packet
block is needed                           discarded, counted
End finds the link's queue full           blocks returned, counted
Short packet finds the link's queue full  discarded, counted. After an FS the link's next
                                          stored descriptor carries the frame start
End with ``abort`` set                    blocks returned, not counted
``clear`` for the link                    open packet discarded as if its end had
                                          ``abort`` set, together with a token accepted
                                          in the same cycle, and not counted
========================================  ====================================================

A packet whose end was accepted before a ``clear`` is kept, even if its
descriptor is not yet written. A queue counts as full when it holds 8
descriptors at the start of the cycle, a descriptor in the link's store
register included, also if the scheduler pops one in that cycle. A block
returned by the scheduler can be taken in the next cycle. Blocks
returned by a drop or an abort can be taken two cycles after it reaches
the head of the writer's queue. A ``clear`` leaves an
abort marker in the writer's queue, and the blocks are returned when that
marker reaches the head.

The next-block entry of a block is written one or two cycles after its
successor is taken. A block taken by the word that ends its packet can
therefore be linked a cycle after the packet's descriptor is written.
The scheduler follows that link no sooner than at word 15 of the block
before it, at least 15 cycles later. ``pool_empty`` is high while every
block is free, both descriptor queues and store registers are empty,
``scheduler_holding`` is low and both writers' queues are empty.

port_scheduler
--------------

The scheduler takes descriptors oldest first. For each it forms the
output packets (LS, the long packet and LE when LS/LE is enabled for the
link and the data type is an image type, 0x18 to 0x2F), computes the
header ECC and the payload CRC, and deals the bytes onto the four lanes,
8 bytes a cycle, first byte on lane 0. It keeps a line counter for each
link that restarts at 1 after each frame start, for the LS and LE data
field. The PPI outputs come straight from ``ppi_data_q`` and
``ppi_request_q``.

The scheduler issues one word a cycle into a pipeline that meets the read
data and ends in a prefetch buffer of five words in front of the PPI
registers. A word is issued only while fewer than five words are issued
and not yet loaded into ``ppi_data_q``, so reads are never lost and
``ppi_ready`` steers only the hold of the PPI registers and the buffer's
read pointer. Reads go on every cycle while ready stays high, and a
1920-pixel RAW12 long packet takes exactly 361 words.

=====  =================================================================
Cycle  Step
=====  =================================================================
0      descriptor written in the line buffer
1      descriptor popped (``descriptor_pop``) into the staging register
2      descriptor taken from the stage, its first word issued
3      read address at the macros, header ECC and byte layout of the word
4      macros read after the falling edge, ``rdata_q`` captures
5      payload CRC over the word, output word into the prefetch buffer
6      CRC bytes merged, lanes dealt, ``ppi_data_q`` and
       ``ppi_request_q`` loaded
7      ``ppi_request`` high with the first word
=====  =================================================================

On an idle port the header path latency is therefore 7 cycles, for every
kind of packet. When LS/LE applies, the LS word is the first word.

- The staging register holds one descriptor. It is filled whenever it is
  empty or being taken, so the scheduler can take a descriptor every
  cycle, and the pop depends on no descriptor bit. Only ``rst_n``
  clears it.
- A descriptor is popped and taken only while ``enable`` is high. Each
  prefetch buffer entry keeps a first-word flag, and a first word is
  loaded into ``ppi_data_q`` only while ``enable`` is high. After a
  disable the packet under way is finished and the packets read ahead
  wait in the buffer, so a port enable takes effect at the next packet,
  and a disable can fall between an LS, its long packet and its LE.
- The gearbox puts its link's ``lsle_enable`` into the FS head as the FS
  passes it, and the line buffer carries it in bit 33 of the descriptor
  that starts the frame. The scheduler takes the enable when it takes a
  descriptor marked as a frame start, and that descriptor's own LS
  carries line 1. The line counters are 16 bits wide, are 1 after reset
  and after each frame start descriptor of their link, and advance after
  each LE. LS and LE carry the
  virtual channel of their line.
- Every packet starts on lane 0 of a new word. By default
  ``ppi_request`` falls in the cycle after the last word is taken and
  rises again one cycle later if another packet is ready.
- ``chained`` is sampled when a burst starts. A packet joins the burst
  only if ``enable`` is high and its first word is in the prefetch
  buffer when the last word of the packet before it is taken. With ready high, that holds when its
  descriptor was written at least 6 cycles before that word was taken.
  Otherwise the burst ends and the packet starts the next burst.
- The footer CRC is inverted when the descriptor's ``crc_error`` is set.
- A block is returned (``free_enable``) in the cycle in which the read
  address of its last word, or of the packet's last payload word, is at
  the macros.

Configuration and errors
------------------------

The csr holds the registers on ``ahb_hclk`` and keeps a core-side copy
of the configuration, which it sends across by a request and acknowledge
handshake. Each unit takes what it needs from the core-side copy.

==================  =====  ===================================================
Core-side signal    Width  Meaning
==================  =====  ===================================================
``link_enable``     4      per link
``lsle_enable``     4      per link
``vc_map``          4x8    per link, output VC for input VC i in [2i+1:2i]
``raw_depth``       4x3    per link, 0 keep, 1 RAW8, 2 RAW10, 3 RAW12,
                           4 RAW14, 5 RAW16
``yuv_depth``       4x2    per link, 0 keep, 1 8-bit, 2 10-bit
``port_enable``     2      per port
``bonded``          2      per pair, as applied
``chained``         2      per port, packets back to back in one burst
==================  =====  ===================================================

The format, VC map and LS/LE enable of a link are taken by each unit when
that link's frame start passes it, so all units change at the same frame
boundary. Errors are single-cycle pulses from the unit that finds them to
the counters in the csr's core-side part.

=============  ==================  =============================================
Class          Found in            Event
=============  ==================  =============================================
0 corrected    depacketizer        header ECC corrected one bit
1 header       depacketizer        header ECC found two or more bits wrong
2 crc          depacketizer        payload CRC mismatch
3 malformed    depacketizer,       packet cut short, word count that the
               gearbox             format can't hold
4 dropped      line_buffer         line over the limit, no free block or a full
                                   descriptor queue
5 overflow     deskew              a word with ``lost`` set left its FIFO
=============  ==================  =============================================

Deskew raises a misalignment pulse for its pair.

csr
---

The csr is split by clock. ``csr`` holds the AHB-Lite port and every
register on ``ahb_hclk``. ``csr_core`` holds the applied configuration,
the error counters and the counter snapshot on ``core_clk``. Two toggle
handshakes join the halves, one in each direction. Every signal between
them is either a toggle through a ``sync_cell`` or a register that such a
toggle qualifies.

The AHB port registers one select per writable register at the end of
the address phase and takes the write data in the data phase. For a
read it registers the word address at the end of the address phase and
selects ``ahb_hrdata`` from it in the data phase, so the read multiplexer
works within the 10 ns output budget instead of behind the 11 ns input
budget. A read in the data phase of a write therefore returns the
written value, and STATUS bit 4 already shows such a write to CTRL,
CLEAR or LINKk as pending. A narrow write drives ``ahb_hreadyout`` low
with ``ahb_hresp`` high for one cycle, then both high for one cycle.

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

- A write to CTRL, CLEAR or a LINKk register marks the configuration
  dirty. The flag is also set by the fabric reset and while the core
  side is seen in reset.
- When the flag is set, the last request has been acknowledged and the
  core side is out of reset, the fabric half copies the configuration
  registers into a held register and toggles its request. A write in the
  same cycle or later keeps the flag set, so the next transfer sends it.
- The core half passes the request through a ``sync_cell`` and one more
  flip-flop, loads the held register into its outputs through a clock
  gate and returns the request as its acknowledge.
- A CLEAR with bit 0 set puts a clear bit into the next held copy. The
  core side clears every counter and its increase flag one cycle after
  that transfer arrives, and an event in that cycle is not counted.

Counter handshake
~~~~~~~~~~~~~~~~~

The core half keeps counting in its own registers and, whenever the
fabric has acknowledged the last snapshot, copies all 26 counters, their
increase flags and the applied bonding into a snapshot and toggles its
request. The fabric half passes the request through a ``sync_cell`` and
one more flip-flop, copies the snapshot into the registers that COUNTk_c,
MISALIGNp and STATUS read, and sets the IRQ_STATUS bits of the flags. A
counter's increase flag is set when the counter steps, so a saturated
counter sets nothing, and it is cleared when it goes into a snapshot or
by CLEAR.

Latency
~~~~~~~

The figures below follow from the synchronizer depths at 50 and 75 MHz.
A synchronizer that goes metastable adds one cycle of its own clock.

======================================================  ==============================
Step                                                    Time
======================================================  ==============================
End of a write data phase to the core-side outputs      1 ``ahb_hclk`` cycle, then the
                                                        fourth ``core_clk`` edge (60
                                                        to 73 ns)
STATUS bit 4 high for a single write                    6 ``ahb_hclk`` cycles
Core reset release to the resent configuration          80 to 115 ns
Snapshot interval                                       7 to 8 ``core_clk`` cycles
Snapshot load to the fabric copy                        3 to 4 ``ahb_hclk`` cycles
Age of a counter value when read                        about 15 ``core_clk`` cycles
Fabric reset release to the first snapshot              4 to 6 ``ahb_hclk`` cycles
======================================================  ==============================

Resets
~~~~~~

Each half takes the other domain's reset through a ``sync_cell`` and
holds its own end of both handshakes clear while that reset is seen.
The requests pass one flip-flop more than the resets, so a request edge
caused by the other side's reset always meets the clear and is never
taken. The held configuration and the snapshot have no reset, because a
reset must not change them while the other side may be capturing them.
This relies on the 80 ns minimum reset width, which lets the clear reach
the far half before the reset ends.

Points for verification
~~~~~~~~~~~~~~~~~~~~~~~

- The csr never forces a link off for a bonding change. A transfer that
  brings a new bonding for a pair whose links were both off, with
  ``pool_empty`` high, applies it in the same cycle as the new enables,
  which may then rise together with ``bonded``. Otherwise the bonding
  waits for the first cycle in which both links are off and the pool is
  empty. This is also how a bonded configuration comes back after a core
  reset.
- During a fabric reset the core side keeps its configuration. The reset
  configuration, with every link and port off, takes effect when it
  arrives after the release.
- COUNTk_c and MISALIGNp read 0 from a fabric reset until the first
  snapshot arrives. That snapshot and the first one after a core reset
  set no IRQ_STATUS bit, so events counted before them raise no
  interrupt.
- STATUS bit 8 reads 1 for the first two cycles after a fabric reset,
  while its synchronizer fills, and STATUS bit 4 reads 1 after either
  reset until the resent configuration has been acknowledged.
- A bit set by a snapshot wins over a W1C write in the same cycle.
  ``irq`` follows IRQ_STATUS and IRQ_ENABLE one cycle later.
- A CLEAR whose transfer is cut by a reset may or may not take effect.
- ``raw_depth`` values 6 and 7 and ``yuv_depth`` value 3 are stored and
  sent as written.

pixel_gearbox
-------------

Each link's gearbox sits between its depacketizer and its line buffer
writer. It drops every packet until the link's first FS and drops input
LS and LE. It maps the VC of every header and converts the payload of RAW8
to RAW16 and YUV422 packets one or two groups of four samples a cycle.
Two groups are cut when the offset plus both groups stays within 15
bytes of the first two queue entries, so that at most one entry leaves
the queue a cycle, and when the bytes left over at the output plus both
output groups come to 15 or fewer, so that the output side writes at
most one token a cycle. The output fill that the second rule needs is
kept one stage early (``fill_ahead``), since the accumulator's own fill
is known only after the item ahead has merged. A packet
that is not converted takes the same path with the 16-bit layout on both
sides, which leaves its bytes unchanged, at 8 bytes a cycle. The VC map
and the depth fields are latched when an FS leaves the input queue, and
that FS is already mapped with the new map. The FS header also carries
the link's LS/LE enable in ``head_data`` bit 24, sampled in the same
cycle, which the line buffer passes to the scheduler with the frame
start. ``raw_depth`` values 6 and 7 and ``yuv_depth`` value 3 act as 0.

=====  ============  ==========================================================
Cycle  Register      Work
=====  ============  ==========================================================
0      input queue   three tokens, ``in_ready`` while the third entry is free
1      conversion    one or two groups cut from the first two entries at the
                     byte offset, each unpacked to four 16-bit samples
                     aligned to the most significant bit and packed at the
                     output depth, and, in the cycle in which the entry is
                     taken, its end and its header with the output DI and
                     word count
2      output        groups appended behind the bytes left over, and an
                     8-byte token, or the packet's last bytes with its end,
                     loaded for the line buffer together with any header
=====  ============  ==========================================================

A token that finds the unit empty reaches the output register two cycles
after it enters the queue. The bytes of an entry are cut with the
settings of the open packet. In the cycle in which the entry is taken,
its end closes that packet and its header sets up the next one, so a
header or an end costs no cycle of its own. The header type is decoded
when the entry moves to the head of the queue. The header's output word
count is the group count that the depacketizer brings in [37:24], scaled
by the output group size in the cycle in which the header is taken. A
packet to convert is dropped whole with one ``error_malformed`` pulse
when [38] shows a word count that is not a whole number of input groups,
or when the converted count would exceed 65,535 bytes. A dropped packet
leaves nothing at the output, neither its header nor its end.

The cut that empties a packet's last bytes (a token with ``last``, or
with fewer than 8 bytes) also flushes the output when the bytes left over
and the new ones fit in one token. When they don't fit on a token with
``last``, a full token leaves first and the entry stays for one more
cycle, in which its end and header go out with the rest. This is the
only extra cycle, and only a conversion can need it. An end on a token
without bytes writes the bytes left over in one token with the end. A
stream of packets passed unchanged therefore gives exactly one output
token for each input token. An end with ``abort`` drops the bytes left
over and goes out without bytes, so an aborted packet goes out as its
header, some of its tokens in order, and the end.

The whole pipeline moves in cycles in which the output register is free
or taken, so ``out_ready`` enables every pipeline register and the line
buffer drives it from registers. ``in_ready`` comes from a register. A
``clear``, or ``enable`` low, empties the unit at once, the output
register included, and no end is sent for a packet that was cut, because
the line buffer discards its open packet on the same ``clear``. The
datapath registers run on one ``clock_gate`` that stops while the link
is disabled.
