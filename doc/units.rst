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

=============  =====  ==========================================================
Signal         Width  Meaning
=============  =====  ==========================================================
``valid``      1      the FIFO is not empty
``pop``        1      from deskew, takes the word
``data``       32     link word, first byte in [7:0]
``kind``       2      1 align, 2 header, 3 data (idle words never enter the FIFO)
``lost``       1      one or more words were dropped before this one
=============  =====  ==========================================================

The write side drops a word that finds the FIFO full and sets ``lost`` on
the next word that is written, so the overflow is seen in order with the
data and needs no crossing of its own.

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
``kind0``      2      its kind (2 header or 3 data)
``word1``      32     second word (lower link first in a bonded pair)
``kind1``      2      its kind
``lost``       1      a word before this beat was dropped
=============  =====  ==========================================================

An unbonded link gives one-word beats and align words are dropped in
deskew. A bonded pair gives two-word beats to depacketizer 2p, and
depacketizer 2p+1 sees nothing.

Packet stream (depacketizer to gearbox to line_buffer)
------------------------------------------------------

The packet stream carries one token a cycle, with ``valid`` and
``ready``.

=========  =====  =================================================================
Signal     Width  Meaning
=========  =====  =================================================================
``valid``  1      a token is offered
``ready``  1      from the receiver
``kind``   2      0 head, 1 data, 2 tail
``data``   64     head: [7:0] DI, [23:8] word count or short data field
                  data: payload bytes, first byte in [7:0]
                  tail: [0] CRC error, [1] abort
``count``  4      data: valid bytes, 1 to 8, from the low end
=========  =====  =================================================================

A short packet (DT below 0x10) is a head alone. A long packet is a head,
its data tokens and one tail, also when the word count is 0. The
depacketizer sends data tokens of 8 bytes except for the last one of a
packet. A tail with ``abort`` set ends a packet that must be discarded.
Its error has already been counted where it was found.

The gearbox rewrites the head for the output: the output VC from the
link's VC map, the output data type and the converted word count. It
drops input LS and LE, which the scheduler regenerates, and every packet
of a link that is waiting for a frame start.

line_buffer
-----------

Each port's line buffer holds four ``line_ram`` instances: ``u_ram_0``
and ``u_ram_1`` form row 0 and ``u_ram_2`` and ``u_ram_3`` form row 1.
Macro m holds bytes 4(m mod 2) to 4(m mod 2)+3 of each 64-bit pool word.
The pool is 1024 words of 64 bits, addressed as ``{block[5:0],
word[3:0]}``, where block bit 5 is the row, so a block is 128 bytes.

Each link has a writer. On a long head it checks the word count against
the line limit, then takes blocks from the free list as the data tokens
arrive, preferring its own row (row 0 for link 2p, row 1 for link 2p+1)
and otherwise the lowest free block of the other row. It links each new
block to the previous one in the next-block table. On the tail it pushes
a descriptor into its link's queue, or frees the line's blocks when the
tail has ``abort`` set. A short head becomes a descriptor at once. The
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
``crc_error``    31      the input payload failed its CRC
===============  ======  ===================================================

Each link's queue holds 8 descriptors. An order queue of 16 link numbers
records which link completed each entry, so the scheduler can take the
oldest. When both links complete in one cycle the lower link is entered
first.

The scheduler reads through port 1. It gives a read address; the macros
put the data out after the falling edge and ``rdata_q`` in each
``line_ram`` registers it at the next rising edge, so the data is usable
one cycle after the address. The scheduler looks up the next block in the
table as it crosses a block boundary, and returns each block to the free
list once its last word has been read.

=========================  =====  =================================================
Scheduler side signal      Width  Meaning
=========================  =====  =================================================
``descriptor_valid``       1      the order queue is not empty
``descriptor``             32     the oldest descriptor (fields above)
``descriptor_link``        1      its link (0 lower, 1 upper)
``descriptor_pop``         1      from the scheduler
``read_enable``            1      read the pool
``read_address``           10     ``{block, word}``
``read_data``              64     the word, one cycle after the address
``next_block_of``          6      block whose successor is wanted
``next_block``             6      its successor (combinational)
``free_enable``            1      return ``free_block`` to the free list
``free_block``             6      block to return
=========================  =====  =================================================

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
5 overflow     depacketizer        a word with ``lost`` set arrived
=============  ==================  =============================================

Deskew raises a misalignment pulse for its pair.
