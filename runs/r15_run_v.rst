r15: five RTL mends, a 25th scan chain, run V
=============================================

Simulation of the RTL at e870145 showed five defects on inputs that the
interface specification allows, each at EB_DEPTH 16 and 24. Run V lays
out the RTL with all five mends. This record gives the cause and fix of
each and what the layout run reached.

The defects and their mends
---------------------------

===  ==========================================  =====================================================
#    Seen at e870145                             Mend (commit)
===  ==========================================  =====================================================
1    A lone align word beside an idle slot,      Deskew's locked state drops an align head whose
     once the pair was aligned, waited at its    partner can no longer come (the other FIFO empty
     head and paired with the other link's next  and the word older than the window, or two align
     align word. The misalignment was found      heads whose stamps differ by more than the window,
     only when data resumed, and FE, FS and      modulo 64) and counts the misalignment at once
     three packets after it were lost.           (a6509de).
2    After a misalignment the open packet        A misalignment cuts the open packet by a flag on
     continued with the next packet's words. A   the pair's next beat, counted as malformed and not
     RAW8 line converted to RAW16 took them at   as an overflow (0ca6399). Ten lone align words now
     twice the gearbox's rate, both FIFOs        give MISALIGN1 10, COUNT2_3 10 and COUNT2_5 0 in
     overflowed and a second misalignment        a scratch stimulus at both depths.
     followed (MISALIGN1 11, COUNT2_5 11 for
     ten lone align words).
3    The link pipeline spent cycles per packet   The depacketizer sends both tokens of a word (data
     beyond the rate budget: an empty item       and tail, or abort and head) into a four-entry queue
     before each tail in the gearbox, a cycle    in one cycle and brings each head's group count
     for a word with both the last payload and   (ee55bbc). The gearbox takes a converted head in
     the CRC, and 2 to 5 cycles of word-count    one cycle and flushes the output on the last cut
     division at each converted head. 150        (a807317). Case A and case B now lose nothing.
     0-byte packets on one link lost 41 words;
     a bonded pair converting 40 RAW10 lines of
     200 bytes sent 20.
4    An FS dropped for a full descriptor queue   The descriptor gains a frame-start bit and the
     left its frame with the new VC map and      frame's LS/LE enable, set on a stored FS or on the
     format but the old LS/LE setting and line   link's next stored descriptor after a dropped one
     count.                                      (50247e1).
5    A port disable let out the packets that     A first word leaves the prefetch buffer only while
     the scheduler had read ahead, and in the    the port is enabled, so packets read ahead wait
     default mode a burst started on the         there (6a0bf26).
     disabled port.
===  ==========================================  =====================================================

Each defect has a bench test that failed at e870145 and passes with its
mend: the misalign run (1 and 2), dense (3), lsle (4) and stalls (5).

What the rate mend leaves open
------------------------------

The packet stream still carries one token a cycle, and a long packet of
P bytes is T = 2 + ceil(P/8) tokens. A single link has 1.16 cycles a
word and a bonded pair 0.58, so at the full rate back-to-back long
packets of 1 or 2 bytes on one link, and short packets, long packets of
up to 46 bytes and some lengths up to 138 bytes on a bonded pair, still
lose words (plan, Rates). These mixes are legal by the specification's
link-word rule, so they are a listed miss. They run in the bench's rate
run, outside the sign-off's bench list, through ``make link-rate``.
Closing the gap needs the tail carried in the last data token, or two
tokens a cycle, through the depacketizer, gearbox and pool writer.

Netlist and scan
----------------

Synthesis at 528eea9 gives 89,538 cells and 2,955,574 um2 with the
macros (83,536 cells at e870145). core_clk's scan flops rose from 11,660
to 12,360, more than 24 chains of 500 hold, so a first start of run V
was stopped after synthesis and the block got a 25th core_clk chain and
35 scan port pairs (528eea9). Global placement stitched 25 core_clk
chains of 494 to 495 flops, and the floorplan reports 50% utilization
of the frozen core.

Run U's setup miss, traced
--------------------------

Run U's sign-off missed func setup by 0.498 ns on six paths from
``u_csr.u_core.link_enable[3]`` to ``u_depacketizer_2.pkt_count``. We
read the same path on the placed database of the RTL at e870145
(4 threads, placement parasitics, ideal clocks), where it misses by
0.073 ns. The enable goes through the link flush (``link_clear`` or not
``link_enable``) into deskew 1's clear, which gates the pair's beat
combinationally, and on into link 2's depacketizer. Its cells stand at
x 993, y 46 um (the csr at the south edge), x 1,390, y 437 um (deskew
1), x 1,799, y 1,229 um and back to x 1,568, y 879 um (the
depacketizer), so about 5 ns of the path's 12.3 ns are wire buffers.

.. code-block:: text

   u_csr.u_core.link_enable[3]$_DFF_PN0_/Q      0.908
   wire11662 .. wire11660 (buf_6, buf_8, buf_16) 2.123
   _073241_/Y (nor2_4)                           4.383
   wire9298 .. wire9290 (six buffers)            7.089
   u_depacketizer_2.pkt_count[1]/D              12.273   required 12.200, slack -0.073

Run V takes no fix for it. A register on the flush into the deskew
would take the csr's wire out of the path at the cost of one cycle in a
disable, which the bench would have to cover.
