Verification plan
=================

The top-level testbench ``csitx_tb`` drives all four links, both PPI
ports and the AHB-Lite port of one ``csitx`` instance with its default
parameters, and judges only what is seen at the pins. It was written from
the interface specification and the design plan, without the RTL. A run
passes when its last line is ``BENCH PASS``.

Testbench
---------

The bench has three parts, compiled in this order:

- ``model/csitx_model.sv``, the reference model: header ECC, payload CRC,
  pixel unpacking and packing, and a link model that follows one link word
  by word.
- ``tb/csitx_tb_pkg.sv``, the source packet with the faults to inject.
- ``tb/csitx_tb.sv``, the clocks, link sources, PHY models, PPI receivers,
  AHB master, scoreboard and tests.

The link model takes every word that a source sends, as the source sends
it. It corrects or rejects headers, checks the CRC, gates packets until
the first FS, applies the VC map, format fields and LS/LE enable that were
written before each FS, converts the payload, applies the line limit and
counts every error class. It gives the packets that the port must send,
which the scoreboard keeps in one queue per link. The model checks itself
at the start of every run against the two CRC examples of the CSI-2
specification, every single and double header bit error, and hand-computed
conversions and packets.

Each link source keeps the link rules: at most 11 non-idle words in any
16, weighted by the output-to-input size of a converting packet so that the
converted rate keeps the same bound, and align words every 48 to 236
words. A bonded pair is driven by one source that stripes the stream,
adds the pad word when the stream pauses after a packet that ends on the
lower link, and sets the skew by delaying one link by whole words. The
link clocks have their own phase and a ppm offset of up to +/-300, and a
bonded pair shares one frequency.

Each PHY model raises ready no sooner than 16 ``core_clk`` cycles after
the request rises and 28 after the previous burst ended. The stalls run
also drops ready at random inside bursts and holds it low for long
periods. The receiver rebuilds the byte stream from the four lanes and
checks the following on every cycle:

- ``ppi<p>_data`` is 0 while the request is low, and the word and the
  request are held while ready is low.
- Every header has a correct ECC, filler bytes are 0, and a burst carries
  one packet unless ``chained`` is set. In chained mode every header
  starts on lane 0.
- Every packet matches the oldest packet waiting on one of the port's two
  links. A packet may not overtake one of the other link that ended more
  than 1 us before it. When lines of one format, sent in step on two links
  with one clock, end in the same cycle, the lower link's goes first.
- Every packet that must be sent is held to the 40-cycle bound of Output
  while its port's request is low. The count starts at the latest of its
  last word at the pins (the later link of a bonded pair), the fall of the
  port's request and the end of an open window.

The bound has three open windows, in which the specification lets a port
wait: a port is not held from the CTRL write that disables it to the one
that enables it, every CTRL write opens 1 us on both ports, and a core
reset release opens 1 us. Packets that end within 1 us of a disable or a
reset may or may not be sent, and the scoreboard takes them as optional
and does not hold them. While the stalls run holds a port off to fill
its pool, every packet may be dropped, and the scoreboard counts the
drops and compares them with the dropped-line counters. Every run ends by reading all 26 counters and IRQ_STATUS and
comparing them with the model, and by checking ``irq`` against IRQ_STATUS
and IRQ_ENABLE.

Runs
----

Each run is one plusargs entry and takes one to seven seconds in
Verilator. ``+seed=N`` gives other data and timing, and ``+trace`` prints
every source packet, expected packet, received packet and register write.

=============  ==================================================  =====================  ================================
Run            What it checks                                      Specification          Status
=============  ==================================================  =====================  ================================
workload       All four links at 2.0 Gb/s with +/-300 ppm:         Output, Line           passes; line_cycles 361,
               1920-pixel RAW12 lines ending in the same cycle     buffering and limits,  9 of 9 lines on each pair
               on both links of port 0, RAW10 to RAW12 and YUV422  Bonded pairs
               8 to 10 bits on port 1, embedded data and generic
               short packets. Then both pairs bonded at the full
               rate, pair 0 at +300 ppm passing 3840-pixel RAW12
               lines and pair 1 at -300 ppm converting RAW10 to
               RAW12 (5,760 bytes), with the skew swept over
               -EB_DEPTH/4 to +EB_DEPTH/4 words. No line may be
               dropped. Prints ``FIGURE line_cycles``, and gives
               the activity for power
bonded         Both pairs bonded with 3840-pixel RAW12 lines,      Bonded pairs, Link     passes
               skew swept over -4 to +4 words, +/-300 ppm, pad     words, Format
               words, packets starting on the upper link, one      conversion
               align word corrupted while aligned, a link reset
               on one link of a pair, and short embedded packets
               whose last word falls on the upper link, then 22
               align words corrupted while the pair is not
               aligned, at the full link rate (see below). Pair 1
               converts these lines to RAW10 (4,800 bytes) and
               pair 0 passes them unchanged. The run prints for
               each pair the lines sent against those expected,
               the input rate and the FIFO overflow counters
formats        Every RAW depth to every RAW depth, YUV422 8 and    Format conversion,     passes
               10 bits both ways, pass-through, RGB888, embedded   Link words
               and user long packets, generic short packets,
               input LS/LE dropped, then 640-pixel RAW12 lines at
               full rate on both links of each port in chained
               mode, then 1920-pixel YUV422 8-bit lines converted
               to 10 bits (4,800 bytes) on bonded pair 0 at the
               full rate
errors         Every single header bit wrong (corrected), double   Packet handling,       passes
               bit errors (dropped), CRC errors with and without   Registers, Line
               conversion (sent with the CRC inverted), packets    buffering and limits
               cut short, two of them in a full pool (see
               Coverage and mutants), word counts that are not
               whole groups, lines over 2,880 bytes, FIFO
               overflow (also bursts that end on an align word);
               every counter, IRQ_STATUS, IRQ_ENABLE, ``irq`` and
               CLEAR, then eight corrected headers one at a
               time, each of which must set IRQ_STATUS bit 0
resets         Each link reset, the core reset and the fabric      Resets, Line           passes
               reset alone in mid-traffic, with an access in the   buffering and limits
               first cycle after each: link words, the PPI with
               ready high, and an AHB read of ID. Then a core
               reset while link 0 drops a line because port 0's
               pool is full, once the drop is counted and before
               the line has ended. The next frame on links 0 and
               1 must be sent whole, with every counter starting
               again from 0
registers      Reset value and access type of every register,      Registers,             passes
               narrow writes, reads in the data phase of a write   Configuration timing
               (pipelined master), enable, disable and re-enable
               in mid-traffic, a port disabled while its links
               fill the pool, format, VC map and LS/LE changes
               inside a frame, bonding refused while the links
               are enabled or the pool holds lines
latency        Idle port, from the last word of a line at the      Output                 passes; latency_cycles 22
               pins to the request, at least 28 lines over
               several link clock phases. Prints ``FIGURE
               latency_cycles``
stalls         Ready dropped at random inside bursts, then port 0  Output, Line           passes; 10 lines dropped
               held off until its pool is full: lines are          buffering and limits,
               dropped and counted and the lines around them       Configuration timing
               arrive intact. Then port 0 disabled under a
               packet, eight cases in chained and default mode,
               with the PHY holding ready low 1 to 3 words before
               the end, or ready high and CTRL written 16 to 28
               words before the end, so that STATUS shows the
               disable 2 to 15 cycles before the last word is
               taken (see below). The packet under way is the
               only one sent, and the packets read ahead are sent
               in order after the enable
lsle           LS/LE with line numbers in chained mode, odd and    Output, Configuration  passes
               two-byte word counts, LS/LE enable changes inside   timing
               a frame, chained mode switched off between bursts.
               Then an FS dropped for a full descriptor queue
               (port 0 disabled, link 0's 8 descriptors in use):
               the LINK0 fields written before it apply to its
               frame, LS and LE count from 1, and COUNT0_4 rises
               by 2
dense          Six frames of 24 short converted packets a link,    Packet handling,       passes
               back to back and mostly followed by an unconverted  Format conversion,
               short packet, single-bit header errors, packets     Link words
               cut short by a header with a bit error, word
               counts that are not whole groups, and the format
               fields changed every frame. Then converted packets
               on link 2 with every remainder of the group
               division in front of a 0 in bit 7 of the word
               count (up to about 1,800 bytes), and RAW8, RAW10
               and RAW12 packets of 1 to 8 groups converted to
               RAW16 back to back on links 2 and 3 at once. Then
               the mixes at 11 of 16 words that keep up, with
               ready high: on link 0, 150 long packets of 0
               bytes, 30 each of 3 to 20 bytes, then on chained
               port 0 60 each of 1 and 2 bytes, 30 each of the
               other lengths up to 14 bytes and 90 of random
               lengths up to 14 bytes, and 60 converted lines of
               40 to 480 bytes. On links 2 and 3 in turn, 120
               generic short packets and 1- and 2-byte long
               packets, half with a single-bit header error.
               On both bonded pairs at once, 40 RAW10 lines of
               200 bytes to RAW8 and RAW8 to RAW16 lines of 139
               to 480 bytes at every ``raw_depth``. No packet
               may be lost and COUNTk_5 must stay 0
misalign       Lone align words on an aligned pair: four beside    Bonded pairs,          fails at 2d8d00a, passes with
               an idle slot on pair 0 (link 1 three words behind,  Registers              the RTL of 3bae8b9
               two on each link), then ten inside converted RAW8
               lines of 1,116 bytes on pair 1 (link 3 four words
               ahead), alternating between links 2 and 3, then
               one on link 2 beside an idle slot behind 40
               headers that each cut the packet before them,
               with the align pair 32 words later. The last case
               is repeated with a lone align word on link 3 that
               reaches the pins 10 words after the one on link 2,
               where MISALIGN1 may rise by one or two. Each lone
               word on link 2 counts one misalignment, each cut
               packet one malformed packet on link 2 and no
               overflow, and the frame after each lone word is
               sent whole. Then a lone align word among the last
               words of a packet on each pair, followed only by
               idle words and align pairs (see below), and words
               lost to FIFO overflows on both pairs (see below)
rate           Packet mixes at 11 of 16 words with ready high      Link words, Output,    fails at 2d8d00a, passes with
               (see below)                                         Bonded pairs           the RTL of 3bae8b9
=============  ==================================================  =====================  ================================

The bonded, formats and workload runs hold a converting bonded pair to the
2.0 Gb/s that Link words sets for every link after conversion. Every run
but rate holds every packet to the 40-cycle bound while its port is
idle, and rate measures the bound packet by packet instead. The bench
list in ``design.json`` holds all twelve runs.

The bench is run by ``signoff run signoff/csitx.toml --only
design,bench``, and CI adds coverage and mutants. A build outside that command needs behavioural models of
the clock gate cell and of the SRAM macro, with the SRAM model's
``VERBOSE`` set to 0.

Rate run
--------

Link words allows any mix of packets at 11 of 16 words on every link, so
``+test=rate`` sends such mixes with ready held high and judges what each
one loses. Each mix is one frame (FS, the packets, FE). Link 0 runs at
+300 ppm, link 1 at 0 ppm, and bonded pair 1 at +300 ppm on one frequency
with link 3 up to four words later or earlier than link 2. Both ports are
chained, apart from the cut packets, which use CTRL = 0x3, and the long
packets followed by short ones, which use CTRL = 0x223. Every packet is
of data type 0x12 unless stated, and LINKk is 0x00E40001.

==================================================================  ==========
Mix                                                                 Rule
==================================================================  ==========
link 0, 60 long packets of 1 byte, then of 2 bytes                  loss-free
link 2 alone, then links 0 and 1 at once, 600 long packets with     loss-free
word counts of 8 to 40, each cut by the next header after 0 or 1
data words, then a 20-byte packet
pair 1, 150 generic short packets (0x08 to 0x0F)                    may lose
pair 1, 150 long packets of 0, 2, 8, 10, 16, 20, 24, 32 and 40      loss-free
bytes
pair 1, 150 long packets of 4, 6 and 12 bytes, 40 of 5 bytes        port-bound
pair 1, 40 long packets of 33, 46, 49, 65 and 89 bytes              loss-free
pair 1, 40 converted packets: RAW12 of 60 and 138 bytes to RAW10,   loss-free
RAW10 of 90 and 130 bytes and RAW14 of 105 bytes to RAW8
pair 1, 150 long packets of 23, 24, 25, 26, 31, 32, 33, 34, 40, 41,  loss-free
42, 48, 49, 50, 56 and 64 bytes, each followed by one generic short
packet, then of 57, 58 and 64 bytes, each followed by two
==================================================================  ==========

In the mixes of long and short packets, link 3 is 0 to 4 words later than
link 2, and the packets follow each other back to back with no pause. A
chained port pads each packet to whole 8-byte words and sends a short
packet in one word, so a long packet of N bytes with S short packets
behind it takes ceil((N + 6) / 8) + S PPI words for 1 + ceil((N + 2) / 4)
+ S link words. Both links at 11 of 16 words bring 1.72 link words a
``core_clk`` cycle, so these mixes need 0.90 to 0.96 PPI words a cycle,
which the port sends. Inside the block each long packet takes one cycle
for each 8 bytes of payload and each short packet one cycle, and a slot
pair of two headers takes two, which also fits. The run prints the PPI
load of each of these mixes.

The rules are:

- Loss-free: every packet is sent, and no counter and no MISALIGN moves,
  apart from COUNTk_3, which must rise by exactly 600 for the cut
  packets. The run measures each packet's latency from the ``core_clk``
  edge after its last word enters ``link<k>_data`` to the cycle in which
  its first PPI word is out with the request high. Where a packet takes
  at most 6 PPI words (40 bytes), every packet must be within the 40
  cycles of Output. A packet that completes while the chained port sends
  a longer one waits for it, which the bound on an idle port does not
  cover, so the longer mixes and the mixes of long and short packets
  only print their worst latency.
- Port-bound: chained mode pads every packet to a whole word, so long
  packets of 4, 5 and 6 bytes take 2 PPI words for 3 link words, and 12
  bytes take 3 for 5. At 11 of 16 words on both links of a pair that is
  1.15 PPI words a cycle (1.03 for 12 bytes), more than the one word a
  cycle that a port sends. Packets may then be dropped for a full
  descriptor queue, and each must be counted as a dropped line. No word
  may be lost at the link input, and the latency is not held.
- May lose: short packets back to back on a pair come at up to 1.72 a
  cycle, and a port sends at most one packet a cycle. Packets lost beyond
  the dropped lines must raise COUNT2_5, and MISALIGN1 may rise only
  with it.

In every mix each packet sent must match an input packet, whole and in
order, and COUNTk_0 to COUNTk_2 must not move. For a packet that matches
none the run prints whether its CRC is good (a whole packet out of
order) or not (a payload from other words). Each mix prints ``FIGURE
rate_MIX_lost`` and ``FIGURE rate_MIX_latency``. The counters of a mix
are read 2 us after its last packet, since they cross in about 20
``core_clk`` cycles. The run takes about 680 us of simulated time and 5
to 7 s of processor time in Verilator, and its watchdog ends it at
1.5 ms. ``make link-rate`` (``scripts/link_rate.sh``) builds the bench as
``scripts/rtl_harness.sh`` does, runs ``+test=rate``, and passes only on
a last line of ``BENCH PASS`` with a clean exit, so a build failure, a
crash or its 900 s timeout fails. It is one of ``make signoff``'s own
checks, and CI runs the rate run with the rest of the bench list.

At b7ac6f5 the run fails 15 of the 28 mixes, all the cut packets and
every mix on the pair of 40 bytes or less:

===========================================  ============  =====================================  =======
Mix                                          Packets sent  Counters                               Latency
===========================================  ============  =====================================  =======
link 0, 1 and 2 bytes                        62 of 62      none                                   23
link 2, cut packets                          3 of 3        COUNT2_3 +459, COUNT2_5 +80            41
links 0 and 1, cut packets                   4 of 6        COUNT0_3 +465, COUNT0_5 +84,           34
                                                           COUNT1_3 +479, COUNT1_5 +71
pair 1, short packets                        64 of 152     COUNT2_5 +1, MISALIGN1 +1,             49
                                                           2 sent out of order
pair 1, 0 bytes                              53 of 152     COUNT2_5 +49                           158
pair 1, 2 bytes                              54 of 152     COUNT2_5 +48, MISALIGN1 +1             50
pair 1, 4 bytes                              38 of 152     COUNT2_5 +33, COUNT2_2 +6,             49
                                                           COUNT2_3 +11, MISALIGN1 +2
pair 1, 6 bytes                              49 of 152     COUNT2_5 +14, COUNT2_2 +21,            38
                                                           COUNT2_3 +10, MISALIGN1 +1
pair 1, 8 bytes                              52 of 152     COUNT2_5 +17, COUNT2_2 +11,            40
                                                           COUNT2_3 +2, MISALIGN1 +2
pair 1, 10 bytes                             58 of 152     COUNT2_5 +18, COUNT2_2 +12,            37
                                                           COUNT2_3 +3, MISALIGN1 +3
pair 1, 12 bytes                             76 of 152     COUNT2_5 +50, COUNT2_2 +7,             46
                                                           COUNT2_3 +8, MISALIGN1 +1
pair 1, 16 bytes                             61 of 152     COUNT2_5 +28, COUNT2_2 +30,            36
                                                           COUNT2_3 +2, MISALIGN1 +3
pair 1, 20 bytes                             55 of 152     COUNT2_5 +32, COUNT2_2 +9,             42
                                                           COUNT2_3 +16, MISALIGN1 +3
pair 1, 24 bytes                             65 of 152     COUNT2_5 +8, COUNT2_2 +16,             36
                                                           COUNT2_3 +3, MISALIGN1 +2
pair 1, 32 bytes                             102 of 152    COUNT2_5 +2, COUNT2_2 +12,             30
                                                           COUNT2_3 +1, MISALIGN1 +2
pair 1, 40 bytes                             152 of 152    COUNT2_5 +1, COUNT2_3 +1               30
pair 1, 5 bytes (port-bound)                 42 of 42      none                                   35
pair 1, 33 to 89 bytes                       42 of 42      none                                   30 to 35
pair 1, converted packets                    42 of 42      none                                   32 to 38
===========================================  ============  =====================================  =======

Each COUNT2_2 rise on the pair is a packet sent with its CRC inverted,
which matches no input packet. A word lost on one FIFO of the pair leaves
the two links a word apart until an align word arrives alone, so packets
take payload words from other slots.

At 7164b13 no mix fails. On pair 1 the short packets send 62 of 152
packets (COUNT2_5 +13), the port-bound mixes of 4 and 6 bytes send 140
of 152 with 12 dropped lines each and no overflow, and every other mix
sends all its packets. The worst latency over the loss-free mixes of 40
bytes or less is 30 cycles (links 0 and 1, cut packets).

Long packets followed by short packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 19 mixes of long and short packets were added at 5e566e8. On the
RTL of 2d8d00a, 13 of them lose packets at the FIFOs, and the mixes of
31, 32, 40, 48, 56 and 64 bytes with one short packet pass. With the
RTL of 3bae8b9 (pool writer and deskew mend) and the same bench, every
mix sends all its packets with no counter moving. Seed 1 gives:

===================  ====  ==================  ========  =======  ==================  =======
Long packet, shorts  Skew  Sent at 2d8d00a     COUNT2_5  Latency  Sent at 3bae8b9     Latency
===================  ====  ==================  ========  =======  ==================  =======
23 bytes, 1          4     235 of 302          +5        41       302 of 302          32
24 bytes, 1          3     249 of 302          +2        39       302 of 302          31
25 bytes, 1          2     165 of 302          +17       43       302 of 302          30
26 bytes, 1          1     164 of 302          +17       42       302 of 302          29
33 bytes, 1          0     168 of 302          +14       43       302 of 302          29
34 bytes, 1          4     155 of 302          +5        41       302 of 302          31
41 bytes, 1          3     252 of 302          +6        43       302 of 302          32
42 bytes, 1          2     226 of 302          +7        43       302 of 302          31
49 bytes, 1          1     254 of 302          +3        43       302 of 302          31
50 bytes, 1          0     274 of 302          +4        43       302 of 302          31
31 bytes, 1          4     302 of 302          0         38       302 of 302          31
32 bytes, 1          3     302 of 302          0         36       302 of 302          32
40 bytes, 1          2     302 of 302          0         31       302 of 302          31
48 bytes, 1          1     302 of 302          0         32       302 of 302          31
56 bytes, 1          0     302 of 302          0         32       302 of 302          32
64 bytes, 1          4     302 of 302          0         36       302 of 302          36
57 bytes, 2          3     340 of 452          +10       45       452 of 452          35
58 bytes, 2          2     341 of 452          +7        44       452 of 452          34
64 bytes, 2          1     389 of 452          +6        44       452 of 452          34
===================  ====  ==================  ========  =======  ==================  =======

At 2d8d00a no packet of these mixes was sent out of order or with a
payload from other words, and neither COUNT2_4 nor MISALIGN1 moved. The
packets were lost at the FIFOs only. With the RTL of 3bae8b9 the other 28
mixes pass too. The port-bound mixes of 4 and 6 bytes then send 139 and
141 of 152, with 13 and 11 dropped lines against 12 each at 2d8d00a.

Lone align word near the end of a packet
----------------------------------------

Bonded pairs cuts the packet that is open at a misalignment and counts it
as malformed, and Registers lets a read lag by about 20 ``core_clk``
cycles. The count must therefore not wait for a later word of the pair
to carry the cut. Misalign checks this on pair 0 (CTRL = 0x13, link 1
behind or ahead of link 0) and on pair 1 (CTRL = 0x23), with LINKk =
0x00E40001, ready held high and a skew drawn from -4 to +4 words for
each case. Each case runs as follows:

- After an FS, the pair sends one long packet of 200 to 600 bytes (data
  type 0x12), starting 32 words after an align pair, with the next align
  pair 236 words after that one.
- Among the packet's last 2 to 12 words, one slot carries an align word
  on one link only. Beside it is either an idle word, in a slot of its
  own between two word pairs, or the packet's data word, in place of the
  word that the align word takes. The rest of the packet follows, and the
  next align pair comes 40 or more words after the lone word.
- The pair then carries only idle words and align pairs for 10 us, which
  is at least three align periods. COUNTk_3 and MISALIGNp are read 1 us
  and 10 us after the lone word reaches the pins, and each must have
  risen by exactly one both times.
- The pair then sends another long packet of 200 to 600 bytes and an
  FE, and the packet must be sent whole. The cut packet must not be sent,
  which the scoreboard checks as for every packet.

Each pair has one case on each link, one beside an idle word and one
beside a data word, so the four cases cover both sides and both kinds of
neighbour. We ran them with seeds 1 to 3 (bench at ca829e5):

=====================  ====================================  ====================================
Counters read          RTL of 2d8d00a                        RTL of 3bae8b9
=====================  ====================================  ====================================
1 us after the word    COUNTk_3 +0, MISALIGNp +1             COUNTk_3 +1, MISALIGNp +1
10 us after the word   COUNTk_3 +0, MISALIGNp +1             COUNTk_3 +1, MISALIGNp +1
after the next packet  COUNTk_3 +1, MISALIGNp +1             COUNTk_3 +1, MISALIGNp +1
=====================  ====================================  ====================================

Every case gave the same figures on both pairs. At 2d8d00a the cut
packet is counted only when the next packet's first beat carries the
pending cut, so all four cases fail. The next packet was sent whole in
every case on both.

Lost words on a bonded pair
---------------------------

The last part of misalign overflows the FIFOs of both pairs at once,
each FIFO on its own link clock, with CTRL = 0x333, LINK0 and LINK2 =
0x00E40001 and ready held high. Each of six cases sets pair 1 to a skew
of 0, +1, -2, +3, -EB_DEPTH/4 or +EB_DEPTH/4 words and pair 0 to the
same skew negated, so that on one pair or the other either link can be
the earlier one, whose FIFO holds more words and overflows first. On
each pair a case sends an FS, 100 to 400 generic short packets back to
back, six long packets of 200 to 400 bytes and an FE, all at 11 of 16
words. Each case checks the following on each pair (COUNT2 and MISALIGN1
on pair 1, COUNT0 and MISALIGN0 on pair 0):

- Every packet sent matches an input packet, whole and in order.
- COUNT2_0 to COUNT2_2 do not move, COUNT2_3 rises by no more than the
  packets lost, and the dropped lines do not exceed the packets lost.
  Packets lost beyond the dropped lines must raise COUNT2_5, and
  MISALIGN1 may rise only with it.
- A frame sent 3 us after the case (FS, three long packets, FE) arrives
  whole within 10 us.

The bench then takes the counters' rises into its expected values, so
that the run's final comparison of all counters covers the rest. At
7164b13 every case passes, with no packet out of order and no
misalignment:

=================  ============  =====  ========  ========
Case               Packets sent  Lost   COUNT0_5  COUNT2_5
=================  ============  =====  ========  ========
pair 0, skew 0     68 of 233     165    +12
pair 1, skew 0     76 of 246     170              +11
pair 0, skew -1    67 of 211     144    +14
pair 1, skew +1    65 of 189     124              +12
pair 0, skew +2    117 of 230    113    +26
pair 1, skew -2    125 of 283    158              +22
pair 0, skew -3    103 of 266    163    +24
pair 1, skew +3    124 of 399    275              +33
pair 0, skew +4    63 of 175     112    +13
pair 1, skew -4    68 of 170     102              +14
pair 0, skew -4    121 of 362    241    +29
pair 1, skew +4    64 of 302     238              +15
=================  ============  =====  ========  ========

At b7ac6f5, when only pair 1 ran these cases, every case failed:

======  ============  ======  ============  ========  =========
Skew    Packets sent  Lost    Out of order  COUNT2_5  MISALIGN1
======  ============  ======  ============  ========  =========
0       130 of 190    60      11            +24       +1
+1      95 of 148     53      19            +29       +1
-2      167 of 271    104     16            +43       +1
+3      119 of 361    242     51            +38       +1
-4      104 of 266    162     38            +29       +1
+4      145 of 408    263     86            +69       +1
======  ============  ======  ============  ========  =========

The packets out of order are short packets. In the first case the source
sent the short packet with data 0x8D8D on link 3 and then the one with
0x8A71 on link 2 in the next slot, and port 1 sent 0x8A71 first, because
the pair had paired the lower word of one slot with the upper word of
the slot before.

Align word corrupted while not aligned
--------------------------------------

This case covers review case 16. While a pair is not aligned, a data word
on one link turns into an align word a few words ahead of a real align
pair. It pairs with the real align word on the other link, the pair's
next real align word then arrives on one side only and counts one
misalignment, and the pair is aligned again at the following align pair.

The pair's source sends only data words, in bursts of 11 busy and 5 idle
slots, with align words every 32 words, so no packet is open across the
words that are lost. The pair is not aligned because the case comes
before the first pairing of the run (one case per pair) or right after a
link reset of one link of the pair (ten cases per pair, the reset link
alternating). The corrupted word is the third word of a burst, so the
align pair falls in the same burst. The cases are:

=============================  =====================  =====================
Skew (upper link later)        Lower link corrupted   Upper link corrupted
=============================  =====================  =====================
0, start of the run            4 words ahead          2 words ahead
0                              1, 2, 3, 4             1, 2, 3, 4
+3 words                       1                      1, 2, 3, 4, 5
-3 words                       1, 2, 3, 4, 5          1
=============================  =====================  =====================

Counting the skew, the corrupted word is never more than 4 words from the
real align word on the other link, which is the skew tolerance, so it
must pair. A word further away may or may not pair, and no case places
one there. Each case checks the following:

- MISALIGNp, read after the link reset and again after the realigning
  pair, rises by exactly one.
- COUNTk_5 does not rise on either link of the pair.
- A frame (FS, a 200-byte embedded packet that starts on the upper link,
  a 640-pixel RAW12 line that both pairs pass unchanged, and FE) starts
  in the slot after the realigning pair, and every packet of it is sent
  as the model gives it within 10 us.

The run then compares all counters with the model, as every run does. The
lost words are all data words outside a packet, so no counter can change
whether or not they reach the depacketizer. The size of the backlog left
after a wrong pairing is not checked.

The case does not tell pairing by arrival stamps from pairing by the cycle
at which the align words reach their FIFO heads, because both pass it. A
loss of more align periods than the specification allows has not been
seen in simulation.

Port disable under a packet
---------------------------

Configuration timing makes a packet under way once its first word is on
``ppi<p>_data`` with the request high, and the PHY may take that word
later. The bench therefore judges a start by the ``core_clk`` edge that
first put the packet's first word out, which is the rise of the request
or, in a chained burst, the edge after the word before it was taken. The
specification gives no time for a configuration transfer seen from the
pins, so the disable counts as arrived at the STATUS read that first
shows bit 4 low after the CTRL write. A packet whose first word came out
after that read fails the run, also when the PHY took the word before
the bench had read STATUS. The bench keeps the start times of the last 16
packets of each port for that case.

With ready high, the CTRL write and the STATUS reads take about 14
``core_clk`` cycles, so the write is issued 16 to 28 words before the end
of the long packet. A case fails when STATUS shows the disable only after
its packet has ended, since it would then test nothing, and when any
packet but the one under way is sent before the port is enabled again.

At a24d89f the check used the cycle in which the PHY took the first word.
The stalls run failed on a short packet whose request had risen before
the disable arrived and whose word the PHY took 28 cycles after the
burst before. The CTRL write was then issued 2 to 14 words before the
end and finished after the packet in most ready-high cases, which sent
up to six packets while the port was disabled.

Both changes were seen to fail on scratch copies of the bench. With the
arrival moved 400 ns earlier, eight packet starts failed, seven found at
the STATUS read and one when the PHY took the word. With the CTRL write
at the old mark, four cases failed because STATUS showed the disable
after the packet, and three of them also sent more than one packet.

Choices where the specification is open
---------------------------------------

- A single-bit error in ECC[5:0] counts as corrected. A flip of ECC[7:6]
  counts nothing and the packet is kept.
- The FS that opens a frame already has the new VC map.
- Every packet dropped for want of a block or a descriptor counts as a
  dropped line.
- The FIFO overflow counter is checked to be between 1 and the number of
  words sent beyond the link rate, because the specification does not say
  whether it counts words or events.
- The line limit holds for every long packet type.
- The LINKk fields read back any written value.
- After a fabric reset, IRQ_STATUS is checked only once it has been
  cleared, because the first counter crossing after the reset may set the
  bits of counters that counted before it.
- On a bonded pair, the rate run counts a packet's latency from the link
  that carries its last word. Output does not say whether the skew of
  the other link counts against the bound, and the 40-cycle hold of the
  other runs starts at the later link.
- The specification does not say how a bonded pair keeps its two links in
  step when one FIFO overflows. We take it that the words that are not
  lost still go out as sent, so every packet sent must match an input
  packet in order. A misalignment, and a malformed count for a packet
  that lost words, are accepted only alongside an overflow.

- An aligned pair may take two align words that reach the pins within
  the skew tolerance of each other as a pair, also when each lies beside
  an idle slot of the other link. Deskew judges partners by their
  arrival stamps, and with link 3 four words ahead of link 2 a lone
  align word on link 3 eight slots after a lone one on link 2 arrives
  four words after it, is taken as its partner and counts no
  misalignment. The backlog case therefore places the second word 10
  words away at the pins.

- Packet handling names every mix of long packets on a bonded pair as
  keeping up and short packets back to back as losing, but not long
  packets each followed by short ones. We take such a mix as loss-free
  when the port's PPI words and the block's cycles per packet, as
  Packet handling gives them, fit the link rate, which holds for every
  mix of long and short packets in the rate run.
- The specification gives no time from a lone align word at the pins to
  its count. The bench allows 1 us, which covers the FIFO, the deskew
  window, the counter crossing and the 20-cycle lag of a read.
- A lone align word beside a data word takes the slot of one of the open
  packet's words, which the cut discards anyway.

The bench checks two settled points more weakly than the specification
states them. After the link reset in mid-packet on a bonded pair,
MISALIGN is checked only as a lower bound, and each case with a
corrupted align word reads it again after its own link reset. No error
is injected before a link's first FS, or on a bonded pair apart from
the align words and the cutting headers of misalign.

Coverage and mutants
--------------------

CI on a clean clone of f2d23a9 (``signoff run signoff/csitx.toml --only
lock,design,bench,coverage,mutants``) passed all twelve runs, which took
13.6 s of simulation together, and gave:

========================  ==================================================  ========  ======
Check                     Result                                              Bar       Status
========================  ==================================================  ========  ======
Lines                     100% (1,574 of 1,574)                               90%       passes
Branches                  99.66% (583 of 585)                                 90%       passes
Mutants, all modules      25 of 30 caught, 6 more proved equivalent           26 of 30  fails
Mutants, control logic    18 of 20 caught, 4 more proved equivalent           14 of 20  passes
========================  ==================================================  ========  ======

The draw is the sign-off's and depends only on the RTL. The packet token
stream and the deskew changes of a24d89f moved it, and at 85f8dad (the
same RTL) the bench caught 21 of 30 over all modules and 16 of 20 in
control. We built a mutant bench from that run's mutated netlist with
the bench under work and added the following, each seen to catch its
mutants there before the sign-off run above:

- Dense runs the converted full-rate lines of 139 to 480 bytes on both
  pairs at once. Pair 0 had never filled depacketizer 0's output queue,
  so a constant bit inverted in the write of ``queue_head_data`` (33) and
  ``queue_head[1]`` stuck at 1 (34) in ``u_depacketizer_0`` survived.
- Misalign overflows both pairs in its lost-word cases, pair 0 with the
  skew negated. This catches ``upper_valid && upper_lost`` stuck at 0 in
  the search condition of deskew 0 (21), after which pair 0 stays locked
  when only its upper FIFO loses words and pairs words of different
  slots.
- Misalign repeats the backlog case with a second lone align word on
  link 3, 10 words after the one on link 2 at the pins. With both align
  words at their FIFO heads and too far apart to pair, ``'!stamps_close'``
  inverted in ``u_deskew_1.lower_lone`` (4) takes neither as lone and
  the pair stops. The first backlog case caught it at 2056236 but not at
  85f8dad.
- Errors ends with eight corrected headers on link 0 one at a time, each
  of which must set IRQ_STATUS bit 0 before it is cleared. This catches
  ``u_csr.u_core.count_request`` stuck at 1 on its hold path (110,
  control), which sends a new snapshot every second cycle and overwrites
  increase flags before the fabric side has taken them.

These mutants survive at f2d23a9, as they did at 7164b13 apart from the
control draw's changes in the pool writer and depacketizer 1:

- ``u_depacketizer_0.emit_bytes1[2]`` stuck at 1 (1). The field only
  gives the byte count of a carried upper word, which has 1 to 3 bytes
  only as the last payload word of a packet. The last token then carries
  up to 4 bytes after the packet's end. In a scratch copy of the RTL
  with this change, seven converted packets on bonded pair 0 ended in
  the same 8-byte pool word or in the next one. A packet passed
  unchanged can't leave its word, because its carried last word fills
  only 1 to 3 bytes of the first half of its token. The extra bytes
  never take a block of their own either. An output that ends on a block
  boundary needs an input length that is a multiple of 4, and the
  carried word then has 4 bytes, which the change leaves as they are. The scheduler
  reads the payload by the header's word count and sends filler after
  it, so nothing at the pins changes. We take it as equivalent.
- ``entry_valid[0]`` stuck at 1 in the load of entry 1 of
  ``u_gearbox_0`` (7). Entry 1 is then also loaded when a token enters
  an empty queue, and holds a copy of entry 0 while it is not valid.
  Every use of entry 1 checks its valid bit, apart from the byte window
  and the spill offset. Window bytes of entry 1 reach a group only
  through ``next_data``, or in the short last group of a packet that is
  passed unchanged, whose first bytes come from entry 0 alone. The
  spill offset differs from the advanced offset only when a group runs
  into a valid entry 1. We take it as equivalent.
- ``u_ingress_0.u_sync_core_active.stage2_q`` without its reset (15).
  The stale value lasts one link cycle after the link reset is released,
  and in that cycle the captured word type is still idle and the enable
  synchronizer is still in reset, so the write logic does the same with
  either value. We take it as equivalent.
- Bit 3 of ``offset + 2 x packet_group`` stuck at 1 in
  ``u_gearbox_1.pair_in_fits`` (28). The sum is 8 to 23, since a group
  is 4 to 8 bytes. Where bit 3 is 0 the sum is 16 or more, and with
  bit 3 set it is 24 or more, so the comparison with 15 is false either
  way. We take it as equivalent.
- ``bytes_live`` stuck at 1 in the take condition of ``u_gearbox_0``
  (27). The gearbox then cuts the bytes of tokens that it should drop
  whole. Those of a dropped packet (before the first FS, or a converted
  packet whose word count is not whole groups) reach the pool writer
  outside a packet and are not written. The others come only on a
  bonded pair, when a header in the upper word cuts a packet whose data
  word is in the lower word of the same beat. They are written into the
  aborted packet before its blocks are returned, so they show only as a
  dropped line in a full pool. Line buffering and limits does not say
  whether the complete groups of that beat must be written or may be
  discarded with the part that waits, so no test catches this without
  settling that point first. It stays a survivor.
- ``emit_valid_next`` stuck at 1 in ``u_depacketizer_2`` (92, control).
  The emit stage then counts as full when it is empty, so no beat enters
  while the output queue is full. That costs throughput only, and every
  loss-free mix of the rate run keeps up with it. We have not shown it
  equivalent.
- ``track_role1`` data bit stuck at 1 in the CRC update of
  ``u_depacketizer_1`` (112, control). Link 1 is never the lower link
  of a pair, so its beats hold one word and every word of a packet is a
  data word. The change only alters the CRC register in beats without
  data, and the first data word of the next packet starts again from
  the seed. We take it as equivalent but have not proved it.

``queue_count_q == 2`` stuck at 0 in ``head_pending_d`` of
``u_line_buffer_0.u_writer_1`` (106, control), which survived at
0c24c2c, is proved equivalent by the sign-off at f2d23a9.

The line buffer's ``dropping_q`` without its reset, a change outside
the draw, passed every run at f78ed09. It keeps a drop through a core
reset, so that the first long packet of that link after the release is
discarded without a count. The resets run's core reset during a dropped
line catches it: on a copy of the RTL with that change, port 0 never
sends link 0's first line after the release.

Two changes to the scheduler's descriptor stage, made by hand outside
the draw at 2056236, passed every run then. Neither changes the bytes on
the PPI, both are listed here as gaps, and neither was tried again:

- The pop without ``enable``. A disabled port then holds one more
  descriptor in its stage, and the specification gives no queue depth
  that a test could see.
- The pop without ``take``, so that the stage refills only when it is
  empty. Back-to-back short packets then leave one a cycle less often,
  and no run measures that rate.

Two checks of the errors run cut a packet in a full pool. With port 0's
ready held low, seven lines of 1,152 bytes take 63 of the 64 blocks. A
RAW12 packet converted to RAW8 on link 0 is then cut after 200 bytes, so
that its 16 output words fill the last block and the 2 bytes left in its
last data token would start a 17th. It must count no dropped line, which
catches ``u_gearbox_0.next_abort`` with a constant inverted. A RAW12
packet that link 0 passes unchanged is then cut after 34 data words (136
bytes). Its 17th token is written as it arrives and finds no free block,
so COUNT0_3 and COUNT0_4 must each rise by one. The model keeps no pool,
so the bench adds this drop to the expected dropped-line count itself.

Two branches are not reached:

- ``emit_more ? emit_second : '0`` in the depacketizer's emit stage, its
  else arm. The part in the stage leaves without a new beat only when
  ``beat_ready`` was low, and ``beat_ready`` is low with room in the
  output queue only while a second part waits, so the arm can't be
  reached. An exclusion in the sign-off configuration would record this.
- the test-mode bypass of the reset synchronizer, which no functional
  run sets

Gate-level simulation
---------------------

The sign-off runs every bench run on the synthesized and on the final
netlist, with cells from Liberty and no delay. These runs are the only
check of a select whose index can leave its range, because synthesis
turns such bytes into zeros as the language says, while Verilator wraps
the index and gives no warning. The gearbox's byte rotation holds its
index in three bits for that reason.
