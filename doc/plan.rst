csitx design plan
=================

``csitx`` is the CSI-2 transmit datapath of a four-link camera
deserializer. Four serial links bring tunneled CSI-2 packets at 93.75 MHz.
Each link is moved into the 75 MHz core clock by an elastic buffer,
depacketized, converted to its output pixel format and written into its
port's SRAM line buffer. Two port schedulers send completed lines as
CSI-2 on four-lane D-PHY PPI ports. Registers sit on a 50 MHz AHB-Lite
port. The block is one flat sky130hd partition with eight
sky130_sram_2kbyte_1rw1r_32x512_8 macros.

What the ports and registers do is in the interface specification. The
units' own interfaces are in the note on units and internal interfaces,
and the floorplan, power grid and clock trees are in the floorplan note.

Units and pipeline
------------------

=================  ======  ==================================================================
Unit               Copies  Job
=================  ======  ==================================================================
link_ingress       4       pin capture, idle drop, EB_DEPTH x 35-bit Gray FIFO into core_clk
deskew             2       unbonded pass-through, or align-word pairing of a bonded pair
depacketizer       4       8-byte beats, header ECC correct and detect, CRC-16 check
pixel_gearbox      4       frame-start gating, VC map, unpack, depth conversion, repack
line_buffer        2       pool of four macros, writers, free list, descriptor queues
port_scheduler     2       oldest-first pick, LS/LE, header ECC, CRC, lane dealing, PPI
csr                1       AHB-Lite registers, configuration and counter handshakes
=================  ======  ==================================================================

Wrappers keep the kit cells apart from the logic: ``line_ram`` holds the
SRAM and its read capture flops, ``clock_gate`` the
sky130_fd_sc_hd__sdlclkp, ``sync_cell`` a two-flop synchronizer and
``reset_sync`` a reset synchronizer that is bypassed in ``test_mode``.

Rates
~~~~~

A link carries at most 2.0 Gb/s of video, so at most 11 of 16 link words
are not idle. That is 64.5 M words/s against the 75 M words/s at which
the core reads each FIFO, a margin of 16%, so the core can spend 1.16
cycles on each word of a single link. A bonded pair is read in
lock-step, one beat of two words a cycle, which leaves 1.16 cycles a
beat or 0.58 cycles a word. The FIFOs only absorb bursts, so the budget
must hold packet by packet.

From the depacketizer to the line buffer a packet travels as tokens,
one a cycle on each interface. A token carries up to 8 payload bytes,
the end of the open packet and the header of the next one, so a header
and an end cost no cycle of their own. The depacketizer builds at most
one token from each beat, and keeps the bytes and the end that follow a
header in the same beat for the next token. The packet stream therefore
needs no more tokens a cycle than the FIFOs give beats, at most 0.86 a
cycle on a single link and on a bonded pair alike.

=============  ===================================================
Unit           Cycles
=============  ===================================================
link_ingress   one word a cycle
deskew         one beat a cycle, two words on a bonded pair
depacketizer   one beat a cycle, two for a beat of two header words
pixel_gearbox  one cut a cycle, the end and the header with it
pool_writer    one token a cycle
line_buffer    one writer entry a cycle for each link
=============  ===================================================

The gearbox's last cut of a packet flushes the output when the bytes
left over fit in one token. Only a converted last cut that leaves 9 to
15 bytes costs one more cycle, for a second token, which then carries
the end and the next header. The line buffer writes a packet's
descriptor from a store register a cycle after the writer entry that
ends it, so that the descriptor follows the last pool write and a link
can store a descriptor every cycle.

Every packet mix of a single link therefore keeps up, cut packets
included, and so does every mix of long packets on a bonded pair, with
or without short packets between them. A short header rides on the end
of the long packet before it, and the long header after it takes a token
of its own, so each short packet costs the packet stream one cycle, as
it costs the port. Two limits remain, and both lose packets only when the FIFOs or the
descriptor queues are full. A beat of two header words (two short
packets, or a header that cuts a packet before its first data word)
takes the depacketizer two cycles, and a bonded pair can bring up to
1.72 short packets a cycle. A port sends one PPI word a cycle and pads
each packet to whole words, so long packets of 3 to 6 or 11 to 14
payload bytes back to back on a bonded pair need 1.15 or 1.03 words a
cycle.

The video rate of 2.0 Gb/s is 3.33 bytes a ``core_clk`` cycle, and a
bonded pair brings 6.67 bytes a cycle into one gearbox. One group of four
samples a cycle (4 to 8 bytes) would keep up with a single link but not
with a bonded pair converting RAW8, RAW10, RAW12 or YUV422. The gearbox
therefore cuts two groups a cycle whenever both lie in its first two
input tokens and their output fits in one 8-byte token beside the bytes
left over. Both limits bound the rate at 8 bytes a cycle, on the input
side when the output is no wider than the input and on the output side
when it is wider, and either is above 6.67 bytes a cycle.

=============  ====================  =====================
Group bytes    Input bytes a cycle   Output bytes a cycle
in to out      (full queue)          (full queue)
=============  ====================  =====================
4 to 5         6.40                  8.00
4 to 8         4.00                  8.00
5 to 4         8.00                  6.40
6 to 5         8.00                  6.67
6 to 8         6.00                  8.00
7 to 4         8.00                  4.57
8 to any       8.00                  4.00 to 7.00
=============  ====================  =====================

The table gives a few of the cases, with the queue never empty and the
line buffer always ready.

Each port sends 8 bytes a cycle. A 1920-pixel RAW12 line is 2,880 bytes,
and with its 4-byte header and 2-byte footer it takes 361 PPI cycles.
This figure is the bench's ``line_cycles`` and must not exceed 362.

Elastic buffers
~~~~~~~~~~~~~~~

Each FIFO has EB_DEPTH entries of 35 bits (word, type and the lost
flag), written on the link clock and read on ``core_clk``. The pointers
cross in Gray code through two-flop synchronizers. The bonded skew
tolerance is EB_DEPTH/4 words, so the depth must be 16 or more, and a
depth that is not a power of two uses a symmetric part of the next larger
Gray sequence, so it must be even. The depth was set from the cell count
of the first synthesis (see the README's figures).

Bonded alignment
~~~~~~~~~~~~~~~~

Every word that the core side of a link FIFO can read carries an arrival
stamp: the core cycle in which its write pointer became visible to the
core, counted modulo 64. While the pair is not aligned, deskew compares
the stamps of the two align words, not the cycles in which they reach
their FIFO heads. Two align words whose stamps differ by at most the
window are taken together and the pair is aligned.

While the pair is not aligned, every head that is not an align word is
dropped at once. An align word at one head waits for its partner. It is
dropped when its partner can no longer come: when the other head's word,
or the other align word, has a stamp more than the window later than its
own, or when the other FIFO is empty and the current cycle is more than
the window after its stamp. Of two align words whose stamps differ by
more than the window, the earlier one is dropped. A lone or corrupted
align word therefore costs a bounded number of words and never
overflows a FIFO.

The window is counted in core cycles, not in FIFO words. Idle words never
enter the FIFOs, so during blanking two align words 32 or more link words
apart can stand next to each other in a FIFO, and a window counted in
FIFO words would pair them. The window spans the skew of EB_DEPTH/4
words and up to one word of phase between the two links, at 0.8 core
cycles a word at 93.75 MHz, and the two pointer synchronizers can differ
by one cycle each, so the window is ceil(0.8 x (EB_DEPTH/4 + 1)) + 2 core
cycles: 6 at the depth of 16, 7 at 20 and 8 at 24. Align words at least
32 link words apart are at least 25.6 core cycles apart, so two of them
can never meet in the window. Deskew compares the ages of the two heads
against the present cycle, not the raw stamps, since a difference of two
stamps would wrap at 32 cycles. The ages are compared while the pair is
not aligned and, once aligned, for an align word beside an empty FIFO.
A word that stood 64 cycles or more in a FIFO, which only a port stall
while aligned can cause, may then be taken for a recent one. While the
pair is not aligned this can cost one more align period, and beside an
empty FIFO it delays the misalignment by at most the window plus one
cycle.

Once aligned, deskew pops both FIFOs together. An align word on one side
only counts a misalignment, is dropped at once and restarts alignment.
It is alone when the other head is a header or data word, when the
other FIFO is empty and the present cycle is more than the window after
its stamp, or when the other head is an align word whose stamp differs
from its own by more than the window. That last difference is taken
modulo 64 from the stamps, so that a true pair behind a long port stall
is never split, and the earlier word is the lone one. It is not held
for a new pairing, because the other FIFO would then go unread on top
of its skew and burst backlog and could overflow.

A misalignment also cuts the packet open on the pair, by a flag on the
pair's next beat, which keeps it in order with the words before. When no
word follows, the flag goes out at once on a beat without words, so the
cut packet is counted and its blocks are returned during a pause too. The
words after the new pairing belong to a later packet, and continuing
the open packet with them would convert them with its format. A gearbox
converting RAW8 to RAW16 would then take them at twice its rate and
both FIFOs would overflow.

A corrupted align word found while the pair is not aligned is handled
like a real one. Within the window of a real align word it pairs wrongly,
and the next real align word then arrives on one side only, which counts
one misalignment. The side that held its align word may still hold a
backlog of a few words, but its next align word keeps its arrival stamp,
so the pair is aligned again at the following align pair. The words from
the corrupted align word to that pair are lost, which is at most two
align periods.

Line buffer pool
~~~~~~~~~~~~~~~~

A port's four macros form one pool of 1,024 words of 64 bits in two rows
of two macros. The pool is managed as 64 blocks of 128 bytes, which each
link takes as it writes, preferring its own row. The scheduler returns a
block once it has read it. A bonded pair's lower link uses the whole
pool.

Worst case for an unbonded port: both links send 1920-pixel RAW12 lines
at 2.0 Gb/s (3.33 bytes a cycle, a line every 864 cycles) and complete
them in the same cycle, which clock drift brings round in any long run.

- At completion the two lines hold 2 x 23 = 46 blocks.
- The first line goes out from cycle 8 to 369. With the PHY's 16 cycles
  of ready delay and 28 cycles between bursts, the second goes out from
  about cycle 413 to 774.
- Meanwhile both links write their next lines, 2 x 413 x 3.33 = 2,750
  bytes (22 blocks) by cycle 413, while the first line's 23 blocks have
  been returned.

The pool peaks at about 47 blocks (6 KB) of 64. Two lines take about 810
of the 864 cycles of a line period, so the port keeps up.

With LS and LE enabled and one packet per burst, each line costs two
more bursts of about 45 cycles, which no longer fits two full-rate
1920-pixel links on one port. Short lines do not fit either: 640-pixel
RAW12 lines at full rate on both links need 2 x (121 + 44) = 330 cycles
every 291. Both cases need the chained mode, in which packets follow
each other in one burst and the burst overhead is paid once per idle
period.

Line descriptors
~~~~~~~~~~~~~~~~

Each link has a queue of 8 descriptors, and an order queue of 16 entries
records which link completed each one. Eight is more than the pool can
hold in long packets at 23 blocks, and leaves room for the frame and
generic short packets between them.

An FS that finds its link's queue full is dropped and counted like any
other packet. The link's next stored descriptor is then marked as the
frame start and carries that FS's LS/LE enable, so the scheduler
restarts the line count there and takes the new enable at the same
frame boundary as the gearbox takes the new VC map and format. A
descriptor therefore has 34 bits.

The queues sit west of the SRAM column and the scheduler east of it, so
the scheduler first copies the oldest descriptor into a staging
register and takes it from there. The pop depends on the order queue's
count and the scheduler's state but on no descriptor bit. The stage
refills in the cycle in which it is taken, so short packets still go out
one a cycle. We treat a staged descriptor, and every packet that the
scheduler has taken but not yet started on the PPI, as still queued:

- A descriptor is popped and taken only while the port is enabled, and
  a packet's first word is loaded into ``ppi_data_q`` only while the
  port is enabled. Packets read ahead wait in the prefetch buffer, so a
  port enable still takes effect at the next packet.
- They keep ``pool_empty`` low, so bonding is not applied under them.
- Only a core reset clears them, as it clears the queues. A link disable
  or link reset leaves them, as it leaves the link's complete packets.

For the same reason the scheduler reads the next-block table one cycle
ahead into a register. A block stays current for at least 15 issued
words before its successor is needed at word 15, and every link of a
line is written no later than a cycle after the line's descriptor.

Header path latency
~~~~~~~~~~~~~~~~~~~

The target is at most 8 cycles from a descriptor being written to
``ppi<p>_request`` rising with the packet's first word on an idle port.

=====  ===============================================================
Cycle  Step
=====  ===============================================================
0      descriptor and order entry written
1      oldest descriptor popped into the scheduler's staging register
2      scheduler takes the staged descriptor and issues its first word
3      first payload address at the macros, header ECC
4      macros read after the falling edge, ``rdata_q`` captures
5      header and first 4 payload bytes merged into one PPI word
6      ``ppi_data_q`` and ``ppi_request_q`` loaded
7      ``ppi<p>_request`` high with the first word
=====  ===============================================================

The latency is 7 cycles, which leaves 1 cycle of margin. The PHY's own
ready delay comes after this point and is not counted.

D-PHY burst model
~~~~~~~~~~~~~~~~~

We take the PHY to raise ready no sooner than 16 ``core_clk`` cycles
after request rises, and to need 28 cycles from the end of one burst to
the start of the next. These are the standard D-PHY minimum times for
LPX, HS-PREPARE plus HS-ZERO, HS-TRAIL and HS-EXIT at 75 MHz, rounded
up, and the testbench's PHY model uses them.

Clocks
------

================  ==========  ==================  =========  =========
Clock             Period      Setup / hold unc.   Insertion  Skew
================  ==========  ==================  =========  =========
``core_clk``      13.333 ns   0.40 / 0.05 ns      3.5 ns     0.6 ns
``link<k>_clk``   10.666 ns   0.32 / 0.05 ns      3.0 ns     0.5 ns
``ahb_hclk``      20.0 ns     0.60 / 0.05 ns      4.0 ns     0.8 ns
all in shift      50.0 ns     1.50 / 0.05 ns
================  ==========  ==================  =========  =========

The clocks are asynchronous to each other, and bonded links are
frequency-locked with an unknown phase, which the design treats as
asynchronous too. Timing is signed off at ss_100C_1v60 for setup and
hold and at ff_n40C_1v95 for hold, with 5% OCV and 10% more on the
typical-only SRAM view.

Port budgets count from the mean clock arrival at the registers. Link
inputs have 4.8 ns of input delay and are registered at the pins. PPI
outputs have 5.3 ns of output delay and come straight from registers at
the east edge, and ready has 5.3 ns of input delay, which leaves about
7.6 ns to hold the 65 output registers. AHB inputs have 11 ns and outputs
10 ns, so the csr decodes from registered address and control. Read data
is selected in the data phase from the registered word address, which
leaves about 9.4 ns for the read multiplexer to the ``ahb_hrdata`` pins. In the shift mode every port gets 30% of
the 50 ns period on each side, the reset pins included, since in test
mode they drive their domain's registers past the synchronizers. In the
functional mode a reset pin has no clock, and its delay to each register
is bounded to 5.0 ns like a crossing.

The flow closes both modes with one SDC, the functional one with
``scan_en`` freed and timed as in shift against every clock at its mean
arrival (30% of the functional period for setup), so that the scan enable
tree gets hold repair. ``test_mode`` is a constant in both modes and stays
at 0 in the flow, which buffers it by a tree of its own. The flow
therefore never times a reset pin's path through a synchronizer's
test-mode bypass, so the flops and bypass muxes that a reset pin reaches
through plain buffers get two delay cells each, for removal in shift.

Read data from a macro changes after the falling edge, so only half a
cycle is left to the capture register, which takes dout1 with no logic in
front of it. It sits at the east mouth of its read channel, so that the
read multiplexer that follows stays out of the channels.

Resets
------

There are six resets, one per clock domain. Each asserts asynchronously
only in its own domain. Where another domain must follow it, the reset
is passed through a ``sync_cell`` in that domain, so that assertion and
release are both synchronized, and acts there as a synchronous clear.
Each domain's own reset goes through a ``reset_sync`` (asynchronous
assertion, synchronous release), except ``ahb_hresetn``. The
outcomes of each reset alone are in the interface specification under
Resets.

- Link reset: the link half of the FIFO clears at once. The core half
  sees the reset two to three cycles later and clears its read pointer
  and its copy of the write pointer together, before the new write
  pointer can arrive, because the pointer synchronizer has one stage more
  than the reset's. The link half writes again only once it sees the
  core half out of reset.
- Core reset: clears the whole core side. The link halves see it through
  their own synchronizers, clear their write pointers and drop words
  until it ends.
- Fabric reset: clears the csr. The core half of the configuration
  handshake follows through a synchronizer, and when both halves are out
  of reset the csr sends its whole configuration, which is then the reset
  configuration with everything disabled. ``ahb_hresetn`` is released in
  step with ``ahb_hclk``, as AHB requires, so the csr uses it without a
  release synchronizer and accepts a transfer in the first cycle after
  it.

Crossings
---------

===========================  ================  ====================================
Signal                       Direction         Scheme
===========================  ================  ====================================
FIFO write pointer (Gray)    link to core      three-flop synchronizer
FIFO read pointer (Gray)     core to link      two-flop synchronizer
FIFO entries                 link to core      qualified by the write pointer
core half active             core to link      two-flop synchronizer
link enable                  core to link      two-flop synchronizer (level)
configuration request        fabric to core    two-flop synchronizer (toggle)
configuration data           fabric to core    qualified by the request
configuration acknowledge    core to fabric    two-flop synchronizer (toggle)
counter request              core to fabric    two-flop synchronizer (toggle)
counter snapshot             core to fabric    qualified by the request
counter acknowledge          fabric to core    two-flop synchronizer (toggle)
each reset                   to other domains  two-flop synchronizer (level)
===========================  ================  ====================================

Every crossing path is bounded by set_max_delay 5.0 ns with
-ignore_clock_latency, with its hold check removed. Each Gray pointer bus
must meet 5.0 ns on every bit and arrive within 1.0 ns bit to bit at both
corners, so each FIFO's pointer registers and synchronizers are kept in
one placement region next to their link's pins.

Test
----

Every flip-flop becomes a mux-D scan flop after floorplan. Chains are
stitched by placement, one clock domain each, at most about 500 flops
long, and end on no synchronizer's first stage. There are 37 chains. In
``test_mode`` the clock gates are open and the reset synchronizers are
bypassed.

Sizes
-----

====================  =================  =================================================
Item                  Size               Reason
====================  =================  =================================================
FIFO depth            EB_DEPTH, 16       skew tolerance EB_DEPTH/4 = 4 words
Pool                  64 x 128 bytes     worst case above peaks near 47 blocks
Line limit            2,880 / 5,760 B    1920 pixels of RAW12, 3840 bonded
Descriptor queue      8 per link         23 blocks a line, short packets between
Order queue           16 per port        both links' queues
Error counters        26 x 16 bits       6 classes x 4 links, and 2 pairs
Scan chains           37                 one domain each, 500 flops at most
====================  =================  =================================================

RTL freeze
----------

The RTL is frozen at commit bc63067. From here an RTL change needs a
reason from a report, a review or a failing test, and gets its own
record. At the freeze, synthesis (flat, sky130hd, EB_DEPTH 16) gives:

=============================  =========================================
Item                           Value
=============================  =========================================
Standard cells                 70,001 (14,063 flip-flops)
Standard cell area             566,079 um2
SRAM macros                    8 x 284,538 um2 = 2,276,308 um2
Core at 48% and 1.5:1          2,979.88 x 1,985.60 um = 5,916,850 um2
Die outline                    2,998.28 x 2,007.36 um = 6,018,627 um2
=============================  =========================================

The outline is fixed from here. Known open points of the frozen RTL are
listed with the sign-off items.

Changes after the freeze:

=========  ==========================================  ========================
Commit     Change and reason                           Netlist
=========  ==========================================  ========================
fdd7414    gearbox byte rotation index kept in three   71,030 cells,
           bits; gate-level runs failed on both        568,614 um2, 48.08% of
           netlists of the whole sign-off (r05)        the frozen core
b47d27a    arrival stamps on the link FIFO words, and  74,404 cells (14,477
           deskew pairs align words by them; review    flip-flops),
           cases 16 to 18. core_clk needs a 23rd       593,131 um2, 48.50% of
           scan chain for them, so the block has 33    the frozen core
           scan port pairs
299cdd6    the scheduler stages the oldest descriptor  74,552 cells (14,557
           in a register and reads the next block a    flip-flops),
           cycle ahead; both paths crossed an SRAM     595,754 um2, 48.54% of
           column, -1.61 ns at run M's global route    the frozen core
42971e3    the gearbox cuts two groups a cycle; a      83,173 cells (14,809
           bonded pair converting RAW12 to RAW10 at    flip-flops),
           the full rate lost every line (make         636,433 um2, 49.23% of
           gearbox-rate). core_clk needs a 24th scan   the frozen core
           chain, so the block has 34 scan port pairs
4fae5bd    read data selected in the data phase from   83,536 cells (14,793
           a registered word address; the read path    flip-flops),
           from the address pins failed setup at       636,626 um2, 49.23% of
           sign-off on runs N2, S and T (r13)          the frozen core
a6509de    five mends for defects that simulation      89,538 cells (15,493
to         found on legal inputs: lone align words     flip-flops),
6a0bf26    while aligned, the packet open at a         679,266 um2, 49.95% of
           misalignment, the cost per packet of the    the frozen core
           depacketizer and gearbox, a dropped FS,
           and a port disable (r15). core_clk needs a
           25th scan chain (528eea9), so the block
           has 35 scan port pairs
21bc9b9    the end of a packet rides on its last data  90,722 cells (15,753
           token, so a single link keeps up with       flip-flops),
           every packet mix (r16), and a link's units  688,415 um2, 50.11% of
           take a registered copy of its enable.       the frozen core
           core_clk needs a 26th scan chain
           (37ab409), so the block has 36 scan port
           pairs
b7ac6f5    a token carries payload bytes, the end of   90,602 cells (16,443
to         the open packet and the next header, so a   flip-flops),
3ef2f30    bonded pair keeps up with small long        697,650 um2, 50.26% of
           packets and a single link with cut          the frozen core
           packets; a bonded pair searches again
           after a FIFO overflow, and deskew counts
           the overflow (r17). core_clk needs a 27th
           scan chain, so the block has 37 scan port
           pairs
3bae8b9    the pool writer takes the next token while  91,525 cells (16,443
           a short head waits for its entry, so a      flip-flops),
           bonded pair keeps up with a short packet    703,174 um2, 50.36% of
           after each long one, and deskew sends a     the frozen core
           pending cut or lost flag on a beat of its
           own, so a cut packet is counted without
           waiting for more words (r18)
=========  ==========================================  ========================
