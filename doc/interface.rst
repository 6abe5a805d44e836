Interface specification
=======================

``csitx`` takes tunneled CSI-2 packets from four serial links, converts
the pixel format of each link, holds completed lines in SRAM and sends
them as CSI-2 on two four-lane D-PHY transmit ports. Links 0 and 1 feed
port 0, links 2 and 3 feed port 1. This document gives what is seen at
the ports and registers, fully enough to verify from. Packet layout,
header ECC, CRC, lane distribution and pixel packing follow the MIPI
CSI-2 specification (v3.0), sections "Packet Format", "Data Formats" and
"Lane Distribution for D-PHY", except where this document says otherwise.

Ports
-----

k is 0 to 3 and p is 0 or 1. Every reset is active low with asynchronous
assertion.

=====================  ====  =====  ===============  ===============================================
Port                   Dir   Width  Clock            Meaning
=====================  ====  =====  ===============  ===============================================
``link<k>_clk``        in    1                       recovered word clock, 93.75 MHz
``link<k>_rst_n``      in    1      async            link reset
``link<k>_data``       in    32     ``link<k>_clk``  one word a clock, first byte in [7:0]
``link<k>_type``       in    2      ``link<k>_clk``  0 idle, 1 align, 2 header, 3 data
``core_clk``           in    1                       word clock from the D-PHY PLL, 75 MHz
``core_rst_n``         in    1      async            core reset
``ppi<p>_data``        out   64     ``core_clk``     lane n in [16n+15:16n], first byte in the low half
``ppi<p>_request``     out   1      ``core_clk``     TxRequestHS for all four lanes
``ppi<p>_ready``       in    1      ``core_clk``     TxReadyHS
``ahb_hclk``           in    1                       fabric clock, 50 MHz
``ahb_hresetn``        in    1      async            fabric reset, released in step with ``ahb_hclk``
``ahb_hsel``           in    1      ``ahb_hclk``     AHB-Lite subordinate select
``ahb_haddr``          in    12     ``ahb_hclk``     byte address
``ahb_htrans``         in    2      ``ahb_hclk``
``ahb_hwrite``         in    1      ``ahb_hclk``
``ahb_hsize``          in    3      ``ahb_hclk``
``ahb_hwdata``         in    32     ``ahb_hclk``
``ahb_hready``         in    1      ``ahb_hclk``
``ahb_hreadyout``      out   1      ``ahb_hclk``
``ahb_hresp``          out   1      ``ahb_hclk``     0 OKAY, 1 ERROR
``ahb_hrdata``         out   32     ``ahb_hclk``
``irq``                out   1      ``ahb_hclk``     level interrupt, active high
``test_mode``          in    1      static           0 in functional use
``scan_en``            in    1      shift clocks     0 in functional use
``scan_in``            in    37     shift clocks     scan chain inputs
``scan_out``           out   37     shift clocks     scan chain outputs
=====================  ====  =====  ===============  ===============================================

Link words
----------

A link delivers one 32-bit word and a 2-bit type on each rising edge of
its clock. Idle words carry nothing and are dropped at the input. A
packet starts with a header word and, for a long packet, continues with
data words.

- Header word: the four CSI-2 header bytes, DI in [7:0], word count low
  byte in [15:8], word count high byte in [23:16] and ECC in [31:24]. A
  short packet carries its data field in place of the word count.
- Data words: the payload, then the two-byte CRC (low byte first), four
  bytes a word in order from [7:0]. The last word is padded, and pad
  bytes are ignored.
- Align words: sent at least once every 256 words and never closer than
  32 words apart. They mark a word slot for deskew and carry nothing.

A data word outside a packet is discarded without an error. DI holds the
virtual channel in [7:6] and the data type in [5:0]. The ECC is the
CSI-2 six-bit Hamming code over the 24 header bits in ECC[5:0]. ECC[7:6]
are sent as 0 and ignored on input, so the extended virtual channel bits
are not supported. The payload CRC is CRC-16 with polynomial
x^16+x^12+x^5+1, seed 0xFFFF, bit-reflected, with no final inversion.

A link carries at most 2.0 Gb/s of video, so at most 11 of any 16
consecutive words are not idle, and the same bound holds after format
conversion.

Bonded pairs
~~~~~~~~~~~~

Links 2p and 2p+1 can be bonded into one stream for one camera. The
source stripes its words: word 2i on link 2p and word 2i+1 on link
2p+1, with idle and align words in the same slots on both links. A
packet may start on either link. When the stream pauses after a packet
that ends on link 2p, the source fills the slot on link 2p+1 with a data
word, which is discarded. Pauses inside a packet fall only between word
pairs. The links are frequency-locked with an unknown phase, and up to
+/-EB_DEPTH/4 words of skew (+/-4 at the depth of 16) is removed by
pairing align words. An align word on one link alone, once the pair is
aligned, counts one misalignment and starts a new alignment, also when
the other link has an idle word in that slot. The pair is aligned again
at the next align pair. The packet that is open at that moment is cut
at once, whether or not more words follow. It is counted as malformed
on link 2p and discarded, and it counts no FIFO overflow. Words before the first pairing, and words up to the
next pairing after a misalignment, are discarded. When a FIFO of an
aligned pair overflows, the pair starts a new alignment at the first
word after the lost ones, as it would after a misalignment, but counts
a FIFO overflow on link 2p and no misalignment. The open packet is
discarded, and the words up to the next align pair with it. Data words after a
pairing that lie outside a packet are discarded without an error.

Packet handling
---------------

The header ECC corrects a single-bit error and counts it. A header with
two or more bits wrong is counted and dropped with its data words. A
header that arrives before the open long packet is complete ends that
packet, which is counted as malformed and discarded. Long packets whose
payload CRC fails are counted, stored and sent with the footer CRC
inverted, so that the receiver sees the error too.

After its link is enabled, and after any reset that touches it, a link
discards packets until its first frame start (FS). Their header, CRC,
cut-packet and overflow errors are still counted, and their conversion
and line-limit errors are not. FS and FE are sent on with their frame
numbers. An FS already carries the VC map that it
brings into effect. Input LS and LE are discarded. Short packets of the
reserved types 0x04 to 0x07, generic short packets (0x08 to 0x0F) and
long packets of other data types are sent on unchanged, apart from the
virtual channel.

Format conversion
-----------------

Each link converts RAW8, RAW10, RAW12, RAW14 and RAW16 (0x2A to 0x2E) to
the RAW depth in its ``raw_depth`` field, and YUV422 8-bit and 10-bit
(0x1E, 0x1F) to the depth in its ``yuv_depth`` field. A field of 0, a depth equal
to the input's, or an unused code (``raw_depth`` 6 or 7, ``yuv_depth``
3) passes the packet unchanged. A deeper output
shifts each sample left and fills the new low bits with 0. A shallower
output keeps the sample's most significant bits. The output data type
and word count follow the output format.

Conversion works on groups of four samples: 4 bytes of RAW8, 5 of RAW10,
6 of RAW12, 7 of RAW14, 8 of RAW16, 4 of YUV422 8-bit (U, Y, V, Y) and 5
of YUV422 10-bit (U, Y, V, Y in the RAW10 layout, two pixels in five
bytes, as in the CSI-2 data type table). A packet that needs conversion
and whose word count is not a whole number of input groups is counted as
malformed and dropped.

The gearbox converts up to two groups a cycle. It takes in 8 bytes a
cycle when the output is no wider than the input, and writes 8 bytes a
cycle when it is wider. A bonded pair at 4.0 Gb/s (6.67 bytes a cycle
before and after conversion) therefore keeps up in every format.

Inside the block a packet travels in tokens of up to 8 payload bytes,
and a token also carries the end of the open packet and the next header.
Each unit takes one token a cycle, and each slot of a single link or
slot pair of a bonded pair gives at most one token, except that two
header words side by side in one slot pair take two cycles. A single
link therefore keeps up with every packet mix at the full rate of 11
words in 16, cut packets included. A bonded pair keeps up with every mix
that its port can send at the full rate, short packets between long ones
included. A port sends at most one packet a cycle, padded to whole
words. A bonded pair that brings short packets back to back, or long
packets back to back that need more than one PPI word a cycle (payloads
of 3 to 6 and of 11 to 14 bytes), or headers back to back that each cut
a packet before its first data word, loses packets once its queues are
full. Packets lost at the FIFOs are counted as FIFO overflows and
packets that find the descriptor queue full as dropped lines, and every
packet that is sent is whole and in its order.

Line buffering and limits
-------------------------

A converted long packet holds at most 2,880 bytes, or 5,760 bytes on a
bonded pair. A longer one, one that finds no free block in its port's
pool and one that finds its link's descriptor queue full is dropped and
counted, and the packets around it are sent intact. A port's pool holds
8,192 bytes in 64 blocks of 128 bytes, shared by the port's two links.

Output
------

Each port sends packets oldest first, in the order in which their links
completed them, and a link's packets never overtake each other. When
both links of a port complete a packet in the same cycle, the lower link
goes first. With LS/LE enabled for a link, each long packet of an image
data type (0x18 to 0x2F) gets an LS before it and an LE after it, with
the line number in the data field, counting from 1 after each FS of that
link, also an FS that was dropped for a full descriptor queue. Each output header has the link's output virtual channel from its
VC map, and a new ECC. Each long packet has the CRC of its output
payload.

The packet bytes are dealt onto four lanes, 8 bytes a cycle. Cycle c of
a packet carries packet bytes 8c to 8c+7. Lane n gets bytes 8c+n in
[16n+7:16n] and 8c+n+4 in [16n+15:16n+8]. The bytes after the last
packet byte in the last word are filler (0x00). A word is taken by the
PHY in a cycle in which ``ppi<p>_request`` and ``ppi<p>_ready`` are both
high. While ``ppi<p>_ready`` is low the word and the request are held.
While ``ppi<p>_request`` is low ``ppi<p>_data`` is 0.

By default each packet is one high-speed burst: ``ppi<p>_request``
rises with the packet's first word and falls after its last word has
been taken, and stays low for at least one cycle before the next burst.
With ``chained`` set for the port, packets follow each other back to
back in one burst while complete packets are waiting, each packet padded
with filler to a whole word so that every header starts on lane 0, as in
the CSI-2 LRTE packet delimiter mode. The burst then ends after the last
waiting packet, or after the packet under way when the port is
disabled. A change of ``chained`` takes effect at the next burst.

From the cycle in which a packet's line is complete to the cycle in
which ``ppi<p>_request`` rises with its first word takes at most 8
``core_clk`` cycles on an idle port. Seen from the pins, from the cycle
after the last word of a packet enters ``link<k>_data`` to that rise
takes at most 40 ``core_clk`` cycles, at any link clock phase. A
1920-pixel RAW12 long packet
(2,886 bytes with header and footer) takes 361 cycles of PPI words.

Registers
---------

The registers are 32 bits wide on the AHB-Lite port. The block inserts
no wait states. A read returns the register as it is in the read's data
phase, so a read in the data phase of a write returns the written value.
A write with ``ahb_hsize`` other than 32 bits, at any address, gets a
two-cycle ERROR response and changes nothing. Reads of any size return
the whole register. Reserved bits read 0, unmapped addresses read 0, and
writes to them and to read-only registers are ignored with an OKAY
response.

=======================  ==========  =====  ===================================================
Address                  Name        Type   Contents
=======================  ==========  =====  ===================================================
0x000                    ID          RO     0x43534932
0x004                    CTRL        RW     [p] port p enable, [4+p] pair p bonded,
                                            [8+p] port p chained
0x008                    STATUS      RO     [p] pair p bonded as applied,
                                            [4] configuration transfer in progress,
                                            [8] core side in reset
0x00C                    IRQ_STATUS  W1C    [6k+c] link k counter c increased,
                                            [24+p] pair p misalignment counter increased
0x010                    IRQ_ENABLE  RW     same layout
0x014                    CLEAR       WO     [0] write 1 to clear every error counter,
                                            reads 0
0x020 + 0x10k            LINKk       RW     [0] enable, [1] LS/LE enable,
                                            [6:4] raw_depth (0 keep, 1 RAW8, 2 RAW10,
                                            3 RAW12, 4 RAW14, 5 RAW16),
                                            [9:8] yuv_depth (0 keep, 1 8-bit, 2 10-bit),
                                            [23:16] VC map, output VC for input VC i
                                            in [17+2i:16+2i]
0x100 + 0x20k + 4c       COUNTk_c    RO     [15:0] link k error counter c
0x180 + 4p               MISALIGNp   RO     [15:0] pair p misalignment counter
=======================  ==========  =====  ===================================================

Every register resets to 0, apart from ID. The error counter classes c
are 0 corrected header (ECC corrected one bit), 1 bad header (two or more
bits wrong), 2 payload CRC error, 3 malformed packet (cut short, or a
word count that the conversion can't hold), 4 dropped line (over the
limit, no free block or a full descriptor queue) and 5 FIFO overflow
(words lost at the link input). On a bonded pair every error of the
stream, a FIFO overflow on either link included, is counted in link 2p's
counters, and link 2p+1's counters count nothing. A packet cut short is
counted as malformed. When it is converted, the part of a group that
waits in the gearbox at the cut is discarded, so the cut adds no dropped
line. When it passes unchanged, each beat is written as it arrives, so a
last beat that needs a new block when none is free also counts a dropped
line. A packet with a word count that the conversion can't hold that is
also cut short counts one or two malformed packets. Counters are
16 bits and stop at 0xFFFF.
A core-side event is counted even while a value is crossing to the
fabric clock, so no event is lost. A read returns the value as it was at
most about 20 ``core_clk`` cycles earlier.

``irq`` is high while any bit of IRQ_STATUS AND IRQ_ENABLE is set.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

Each write to CTRL, CLEAR or a LINKk register starts a transfer of the
whole configuration to ``core_clk``. A write during a transfer is sent
by the next one. The STATUS transfer bit is high while a transfer is
pending or under way.

- A link enable takes effect as soon as it arrives. A link that is
  enabled waits for a frame start. A link that is disabled stops taking
  words and discards its partial packet, and its complete packets are
  still sent.
- The VC map, the format fields and the LS/LE enable of a link take
  effect at that link's next FS, so a frame is never mixed. This holds
  also when that FS is dropped for a full descriptor queue. The link's
  following packets then carry its settings, and the line numbers
  restart at 1. Whether a
  write that races a frame start applies from that frame or from the
  next is free, and either way the frame uses one configuration.
- A port enable takes effect at the next packet. A packet is under way
  once its first word is on ``ppi<p>_data`` with ``ppi<p>_request``
  high, and it is then sent whole. A disabled port starts no other
  packet, and its links keep filling the pool. Packets that the port had
  already read from the pool are kept and sent in order when it is
  enabled again.
- Bonding of a pair is applied only while both links of the pair are
  disabled and its pool is empty, with no packet kept by its port, and
  then a new alignment starts. The
  STATUS bits show the bonding as applied. On a bonded pair the lower
  link's format, VC map and LS/LE enable apply, and both links must be
  enabled.

Resets
------

Each reset must be held for at least 80 ns. Each FIFO and each handshake
between clocks is reset as a unit: a reset on either side also resets
the other side's half, through that side's synchronizer, with both
assertion and release synchronized there, and transfers wait until both
halves are out of reset. Only a domain's own reset acts asynchronously
on its flip-flops.

=================  ==========================================================================
Reset alone        Outcome
=================  ==========================================================================
``link<k>_rst_n``  Link k's FIFO is emptied on both sides. The partial packet of link k (of
                   both links if bonded) is discarded without an error, the pair realigns
                   without counting a misalignment, and the link waits for an FS. Lines
                   already complete are sent. Words in the first cycles after the release
                   are dropped until both halves of the FIFO are out of reset.
``core_rst_n``     Every core-side unit, every FIFO's core half (and through them the link
                   halves), the pools, the queues and the error counters are cleared.
                   ``ppi<p>_request`` falls at once. After the release the csr sends its whole
                   configuration again without a register write, and until it arrives every
                   link and port stays disabled. Register values are kept.
``ahb_hresetn``    Every register returns to its reset value, the configuration handshake is
                   reset on both sides, and the reset configuration, with every link and port
                   disabled, is then sent to the core side. The error counters keep counting.
                   An access in the first cycle after the release is accepted and completes
                   normally.
=================  ==========================================================================

While the core side is in reset, register writes are kept in the csr and
sent when it leaves reset, and counter reads return the last values that
crossed. Counters increase again from 0 after a core reset, which sets no
IRQ_STATUS bit. No port accepts a transfer while the logic behind it is
in reset: link words are dropped and ``ppi<p>_request`` stays low.

Outcomes where requests meet
----------------------------

================================================  ==============================================
Case                                              Outcome
================================================  ==============================================
Both links of a port write one pool row           the lower link writes first, the other a
in one cycle                                      cycle later from its write queue
Both links complete a packet in one cycle         lower link's packet is sent first
Scheduler frees a block while a writer takes one  the freed block can be taken in the next cycle
Register write while a transfer is under way      sent by the next transfer, nothing lost
Counter event while its value is crossing         counted, shown by the next crossing
CLEAR in the same cycle as an error event         the counter reads 0 after the clear arrives
AHB access while the core side is in reset        completes with OKAY, see Resets
Reset during a configuration transfer             the transfer is abandoned, and the whole
                                                  configuration is sent after the release
Enable, format or VC change in mid-frame          see Configuration timing
================================================  ==============================================
