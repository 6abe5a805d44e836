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

Run V
-----

Run V was built at 528eea9 (the Makefile's thread counts changed at
1bd768f, which no stage reads). Its first try at 12 threads took 59
minutes for the resize after global placement, against 30 minutes at 4
threads for e870145's netlist, so the flow was stopped after that stage
and went on at 4 threads, with 12 kept for detailed routing.

==================  ==========  ===============================================
Stage               Time        Notes
==================  ==========  ===============================================
Synthesis           6 min       89,538 cells, 15,493 flops
Floorplan           5 min       50% of the frozen core
Global placement    5 min       35 chains, 494 to 495 flops in core_clk's
Resize              59 min      at 12 threads
Detailed placement  9 min       4 threads from here
Clock tree          26 min      core_clk latest 3.488 ns after legalization;
                                setup +0.211 ns and hold met after repair
Global route        over 100    4,043 overflow at the first pass; after the
                    min         repair, WNS -1.05 ns and TNS -22.1 ns with
                                global-route parasitics (worst from ``scan_en``
                                to a line buffer flop's scan enable); 2,125
                                antenna violations, 1,060 jumpers and 173
                                diodes; stopped in the second repair
==================  ==========  ===============================================

On the tree database, with placement parasitics, ``make clock-tree``
passes at both corners (core_clk 3.488 / 0.388 ns at the slow corner,
1.468 / 0.266 ns at the fast one, links at most 2.695 / 0.112 ns,
ahb_hclk 2.887 / 0.175 ns) and ``make gray-paths`` passes (1.205 / 0.285
ns at the slow corner, 0.378 / 0.081 ns at the fast one).

.. image:: r15_placement_v.png
   :width: 600

Congestion in the spine
-----------------------

The first pass of global route left 4,043 overflow (met2 2,441, met4
1,094, met1 324, met3 184), against 209 on run U.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            866592        419759           48.44%             4 /  1 / 324
   met2            837361        409009           48.85%             1 /  6 / 2441
   met3            677379        172017           25.39%             3 /  1 / 184
   met4            455004        106668           23.44%             1 /  3 / 1094
   Total          2836336       1107453           39.05%             9 / 11 / 4043
   [INFO GRT-0018] Total wirelength: 9877301 um

.. image:: r15_congestion_v.png
   :width: 600

Nearly all of it lies in one band across the spine, x 1,350 to 2,100
um and y 1,030 to 1,120 um, level with the middle channels of both
columns. It is not a through route: only 211 nets cross x = 1,720 um in
the band. The band's cells fill 53% of it, against 44% just south of it
and 35% north, and most of them are link 2's depacketizer (the bonded
pair's) and unnamed gates around it, so the overflow is the vertical
demand of dense local logic. The rate mend grew each depacketizer from
about 29,600 to 44,300 um2 (the four-entry queue and the group
division), and the band is where link 2's sits.

Quick global routes of the placed databases before the resize (the
flow's layer adjustments, no repair) compare the causes. Run V's global
placement ran at 12 threads, the other two at 4.

=============================================  ==========  ===============
Global placement                               Overflow    In the band
=============================================  ==========  ===============
e870145, PLACE_DENSITY 0.50                    455         117
528eea9 (run V), PLACE_DENSITY 0.50            3,072       2,313
528eea9, PLACE_DENSITY 0.42 (trial)            1,786       755
=============================================  ==========  ===============

The RTL change accounts for the congestion. A lower placement density
takes the band's overflow down by two thirds but leaves about 1,000 in
it and along the macro edges (the trial's map below, red over the
macros), and lengthens the placement by 10% (HPWL 5.78 against 5.25
mm), so it was not adopted in this run.

.. image:: r15_congestion_trial.png
   :width: 600

Run V stops at global route. The stage was stopped in the second slew
repair of its hook, so its database was not written, and the stages up
to the tree are kept. Detailed routing was not started, since
the route does not meet the rule of no overflow before it, and no
sign-off, own check on a routed database, ECO or view was run on run V.
The next run needs the spine band relieved, by a smaller depacketizer
queue and divider, by spreading link 2's depacketizer (a density limit
over the band, or its own region), or both.
