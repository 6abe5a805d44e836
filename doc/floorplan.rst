csitx floorplan, power grid and clock plan
==========================================

The block is one rectangle, 1.5 times as wide as it is high, with the
eight line buffer SRAMs in two columns of four, one column per port. The
links enter on the west edge, the PPI ports leave on the east edge and the
AHB-Lite port sits on the south edge. Data flows west to east: each
column is written from its west side and read from its east side, so the
wide buses stay on their own side of a column and only narrow traffic
crosses one. The scripts in ``flow/`` compute every position below from
the synthesized netlist and find the objects by name, so the numbers here
follow the netlist when it changes.

Die size
--------

Utilization is the synthesized standard-cell area plus the macro area
over the core area, 48% at the start. The core is then

.. math::

   A_{core} = (A_{cells} + 8 A_{SRAM}) / 0.48, \quad
   W = \sqrt{1.5 A_{core}}, \quad H = A_{core} / W

with W rounded to the 0.46 um site and H to the 2.72 um row. One SRAM is
683.1 x 416.54 um, so the eight take 2,276,308 um2.

==============================  ==================  ====================  ====================
Figure                          Plan estimate       RTL freeze            Current netlist
==============================  ==================  ====================  ====================
Standard-cell area              about 400,000 um2   566,079 um2           595,754 um2
Cells                           about 37,000        70,001                74,552
Core area                       5.58 mm2            5.92 mm2              5.92 mm2
Core (W x H)                    2,890 x 1,930 um    2,979.88 x 1,985.60   2,979.88 x 1,985.60
Die (W x H)                     \-                  2,998.28 x 2,007.36   2,998.28 x 2,007.36
Utilization at the floorplan    48%                 48.04%                48.54%
==============================  ==================  ====================  ====================

The outline was fixed at RTL freeze (commit bc63067) from that day's
netlist, and ``flow/die_area.tcl`` keeps it: 6,478 sites by 730 rows. The
changes after the freeze (the plan's table) raise the starting
utilization of the current netlist to 48.54%. The floorplan and
utilization checks therefore hold the freeze netlist's figure to 48%
within half a point, which is what sized the outline, and report the
current netlist's figure beside it.

The current netlist is the flat synthesis of the RTL with EB_DEPTH 16.
The die has a margin of 20 sites (9.20 um) east and west and four rows
(10.88 um) north and south, which holds the pins and keeps core and die on
the site grid.

Strips and columns
------------------

===========  ========  =================================================================
Region       Width     Holds
===========  ========  =================================================================
West strip   637 um    link capture, FIFOs and deskew (link 0 north to link 3 south),
                       depacketizers and gearboxes of links 0 and 1
Column 0     703 um    port 0 pool (u_line_buffer_0), 683.1 um of SRAM and two halos
Spine        731 um    depacketizers and gearboxes of links 2 and 3, scheduler 0, csr
Column 1     703 um    port 1 pool (u_line_buffer_1)
East strip   202 um    scheduler 1 and the PPI output registers of both ports
===========  ========  =================================================================

Flat synthesis keeps names only on registers, so the strips are sized by
their share of the register area (118,302, 135,850 and 37,451 um2 today)
and take the same share of the unnamed logic. A pool's own logic counts
half to each side of its column. No strip is narrower than 150 um.

In each column the SRAMs are stacked from the south as u_ram_3 (R0),
u_ram_2 (MX), u_ram_1 (R0) and u_ram_0 (MX). The two macros of a row
(u_ram_0 and u_ram_1 hold row 0, link 2p's preferred row) face their read
edges (dout1, the top edge in R0) into one channel, and neighbouring rows
face their write edges (din0 and wmask0 on the bottom edge) into the
next. That gives five channels:

=======  ======================  ========  ==================================
Channel  Faces                   Height    Pins that enter it
=======  ======================  ========  ==================================
0        u_ram_3 write edge      49.8 um   din0, wmask0, addr0[1:0], addr1[8:7]
1        u_ram_3, u_ram_2 read   73.1 um   dout1, addr1[1:0], clk1 of both
2        u_ram_2, u_ram_1 write  73.1 um   write pins of both
3        u_ram_1, u_ram_0 read   73.7 um   read pins of both
4        u_ram_0 write edge      47.1 um   write pins of one
=======  ======================  ========  ==================================

The 316.7 um that the four macros leave in the core height is split 2, 3,
3, 3 and 2, since an inner channel serves two macros' pins and an outer
one serves one. Each top edge is then moved to 0.8 um above a multiple of
6.9 um, which routed clean on sky130 where 2.5 and 3.6 um above
overflowed. ``place_macro`` first puts each macro on the routing grid
(met3 tracks for its side pins), and the edge is stepped by whole met3
pitches (0.68 um), so it ends within 0.34 um of that height. The macros
are not rotated and are locked.

Keep-outs
~~~~~~~~~

- A 10 um halo around each SRAM: rows are cut there when the taps go in,
  so no cell sits against a macro edge.
- A soft placement blockage over each channel. A write channel keeps a
  band of three rows (8.16 um) open along every edge that carries pins,
  for the write drivers, from the column's west edge for 340 um. The
  write pins end 296 um from the macro's west edge, and bands open to the
  east mouth drew depacketizer and scheduler logic into the middle
  channels (run L). A read channel is closed whole, since its
  capture registers are fenced at its mouth: logic left in its pin bands
  drew nets across the macros (run F, trial global route overflow 3,254,
  against 130 with the read channels closed in run G). Without any
  blockage the placer fills the channels, and global routing then
  overflows at their mouths.
- An exclusive region at the east mouth of each read channel for that
  channel's 64 read capture registers (see below).
- Every row is at least 14 um long, so every cell is within reach of a tap.

Channel track budget
~~~~~~~~~~~~~~~~~~~~

A channel is the only way across a column below met5, since the SRAM
obstructs met1 to met4 over nearly all its area and met5 belongs to the
grid. For each channel the budget compares the horizontal tracks with the
nets that use them:

- Tracks: channel height over the met3 pitch (0.68 um) plus half of the
  height over the met1 pitch (0.34 um), since the rails and cell pins take
  about half of met1 where cells stand. A 73 um channel gives 107 met3 and
  107 met1 tracks.
- Nets: the nets with pins on both sides of the column, shared over its
  five channels, plus the channel's own pin nets that run along it before
  they turn into the macro (one track per 32-bit bus of each macro edge,
  as the pins are spread along the edge).

The budget holds when nets stay under 70% of the tracks. At the first
placement trial 240 nets crossed column 0 and 103 crossed column 1, about
48 and 21 a channel against 107 met3 tracks in an inner channel. Global
routing of that global placement (met1 to met4, stock 0.2 adjustment)
used 20.5% of the resources and overflowed by 311 on met1 and met2, in
gcells that overlap the macro edges where the pins are. Global routing
overflow at each placement trial is the final word.

The first full pass (run B) overflowed by 3,382 after the clock tree.
Most of it is nets that cross a macro, which no channel can carry: read
capture registers of one row placed in the other row's channel, read
multiplexers in the middle channel, and the resizer's repeaters stacked
in the channels between them. The rest is at the mouths of port 1's
middle channel. The budget above counts only nets between the strips, so
it has to take in each channel's own read and write nets, and placement
has to keep each capture register in its macro's read channel and the
multiplexers out of the channels, which the capture regions below do.

Pins
----

Pins are placed by ``flow/floorplan.tcl`` on the routing tracks, eight
tracks apart within a group: met3 on the west and east edges (5.44 um
pitch) and met2 on the north and south edges (3.68 um pitch).

=======  ===============================================================================
Edge     Pins, in order
=======  ===============================================================================
West     link 0 to link 3, north to south, each group centred in its quarter of the
         core height: data[31:16], clk, rst_n, type[1:0], data[15:0]
East     ppi0 centred at three quarters of the height (request, ready, data[63:0]),
         core_clk and core_rst_n at the middle, ppi1 centred at one quarter
South    AHB-Lite under the centre of the spine, where the csr sits: hclk, hresetn,
         hsel, htrans, hwrite, hsize, hready, haddr, hwdata, hreadyout, hresp, hrdata, irq
North    test_mode and scan_en at the middle, scan_in[31:0] spread over the west
         half and scan_out[31:0] over the east half, so that chains run west to east
=======  ===============================================================================

Gray pointer regions
--------------------

Each link FIFO's Gray pointer registers (``wr_gray``, ``wr_gray_core``,
``rd_gray``) and their synchronizers (``u_sync_wr_gray``,
``u_sync_rd_gray``) are fenced in an exclusive region against the west
core edge, centred on the link's clock pin, sized for 40% density and at
least 30 um square. The fences are made after global placement, because
with them present the placer sets a negative density target inside each
one (GPL-0302) and diverges. The registers are moved into their fence and
detailed placement legalizes them there, which keeps every pointer bit's
path short and the bits of one bus within a few microns of each other.

Read capture and allocation registers
-------------------------------------

The 64 read capture registers of a read channel (the ``read_data``
registers of ``line_ram``, found from the SRAMs' dout1 nets) are held at
the channel's east mouth, from 10 to 90 um east of the column, while
global placement runs, and are fenced there afterwards. The dout1 nets
then run east along their own channel, and the read multiplexer between
the two rows lands east of the column, on the way to the scheduler. Left
free, the placer put the multiplexers in the middle channel, between the
two rows' registers, where their nets cross the macros (run B). With the
fence inside the column's last 60 um (run E), the registers' outputs
turned south over the macro's corner in global routing, and that corner
held most of the overflow.

Read data leaves the macro 0.38 to 0.53 ns after the falling edge in its
typical view (10% more with the derate), so up to 700 um of buffered
channel wire to the capture register still fits in the half cycle.

The line buffer's free list, the writers' block state and the grant
(``free_q``, ``partial_q``, ``candidate_q``, ``current_block_q``, the
writers' queue pointers and about 370 registers in all for each pool)
form one loop with the two writers every cycle. They are held beside the
column's write side, 40 um west of it at mid height, during global
placement. Left free, the placer put the free list on the read side of
the column, and the grant path crossed the column four times (-1.3 ns
after the tree in run B). Run N also held the descriptor queues, the
order queue and the next-block table with those registers, and port 1's
scheduler in the east strip, to keep their nets out of the channels. The
logic around the held registers then spread along the strips, the
placed wirelength rose by 24% and global routing overflowed by 29,144
(r09), so neither is held.

Links 2 and 3 enter on the west edge but are parsed in the spine. The
check stage registers of ``u_depacketizer_2`` and ``u_depacketizer_3``,
which take the link's words, are held in the west part of the spine
during global placement, link 2's at the height of the middle channel and
link 3's at the south edge, so that each link crosses column 0 with its
registered FIFO words in a channel that carries no read data. The later
stages follow by their own nets. Left free, the placer split their CRC
logic across the column, and about 200 of its nets were repeated through
port 0's lower read channel (run C, global route overflow 901). Holding
every register of the unit in name order stacked each bus and queue
entry over the full height of the box, and on run V's netlist their
vertical nets overflowed a band across the spine (r16).

Power grid
----------

============  =======  ========  ========  ===============================================
Layer         Dir      Width     Pitch     Use
============  =======  ========  ========  ===============================================
met1          E-W      0.48 um   2.72 um   rails on every row
met4          N-S      1.6 um    54.28 um  straps over the strips and channels, stopped at
                                           the SRAM halos
met5          E-W      1.6 um    27.2 um   straps over the whole die, also across the SRAMs
============  =======  ========  ========  ===============================================

Over an SRAM only met5 runs. Its straps cross the macro's own met4 supply
rings (vccd1 and vssd1 on both the west and east sides), and a macro grid
puts vias at each crossing, about 15 straps per ring. The block supply
pins are the west and east ends of the met5 straps, 4 um long on the die
edge: 144 for VDD and 146 for VSS. That is where the chip grid feeds the block, and
static drop is analysed from these pins with 4 mW for each SRAM.

The met5 straps set the drop. A strap of 1.6 um at 0.0285 ohm a square
has 0.018 ohm/um, 53 ohm over the 2,995 um width. Fed from both ends
with a uniform load, the worst drop is I R / 8 for a strap current I.
With 73 straps per net and a block current of 60 mA (about 110 mW at
1.8 V, SRAMs included, an estimate until the power run), I is 0.8 mA and
the drop 5.4 mV, 0.3% of 1.8 V against the 3% limit. The met1 rails
between met4 straps and the met4 straps between met5 straps add less than
1 mV each at these pitches. The met4 pitch is set by routing instead: the
straps of both nets take about 5 of the 59 met4 tracks in each 54.28 um.
Signals use met1 to met4 only.

Clock plan
----------

===========  ===============  =================================================
Clock        Enters           Tree
===========  ===============  =================================================
core_clk     east, middle     inverter root, hubs and ribs along the middle channel,
                              taps on a 220 um grid, clock gates cloned per 32
                              registers with leaf buffers; the 16 SRAM clock pins
                              on taps of their own
link<k>_clk  west, link k     inside the west strip, next to link k's pins
ahb_hclk     south, spine     inside the csr area at the south of the spine
===========  ===============  =================================================

``core_clk`` spans the die, about 3 mm from its pin on the east edge to
the link FIFOs at the west edge. Its upper tree is built by
``flow/clock_tree.tcl`` before the tree builder runs, from inverters,
since at the slow corner a clkinv_16 drives a long wire in about half the
time of a clkbuf_16 and the buffer's own delay, not the wire, set the
stock tree's nine levels:

- a root inverter at the pin, and two hubs for each strip (east, spine,
  west) on the root net, in the middle channel, one for the ribs on each
  side of it, the far strip's hubs beside the spine's so that they drive
  the long run west alone;
- two ribs for each tap column on each side of the channel, one for the
  near half of its rows and one for the far half, since on run R a rib
  for a whole side drove 0.37 pF over 1,860 um and its taps saw 0.65 ns
  of slew at sign-off; the far strip's ribs stand at its near edge, so
  that the hubs' long run ends there;
- register taps (clkinv_8) on a 220 um grid, at the centre of their
  registers, with at most 200 registers a tap, since the tree builder
  puts a net of more than 200 sinks behind one more level of cluster
  buffers (0.3 to 0.5 ns at the slow corner); a fuller cell is cut
  across its longer side;
- SRAM taps (clkinv_4) for the SRAM clock pins of each grid cell, placed
  by the pins rather than the macro, which drive their one or two pins
  with no tree below;
- clock gates cloned by location: each gate's registers are taken by
  grid cell and cut into shares of at most 32, and each share gets a
  sdlclkp_4 at its centre (the gate itself for the first share, a clone
  with the same enable and test enable for the others), which drives
  leaf buffers (clkbuf_16) of at most 16 registers with no tree below;
- gate taps (clkinv_16) for the gates within 150 um of each other, on
  the rib of their grid cell.

With a gate for every share of registers, a gated register has a gate
tap, a gate and a leaf above the rib, as many levels as a register tap
with its two levels of the tree builder, so no gated tree of several
hundred registers sets the latest branch. The sign-off's equivalence
check proves the clones as enables of their registers.

A hub that drives only the rib beside it is a clkinv_4, which takes load
off the root net. The tree builder works below the register taps only,
without sink clustering, which with taps of at most 200 registers gains
nothing.

Every path has four inversions. The tree's cells are marked dont_touch,
so that neither the flow's clock inverter cloning nor repair changes them.
The link and fabric clocks get the stock tree. After the tree,
``flow/clock_balance.tcl`` finds the latest branch and pads every branch
that ends more than 0.2 ns earlier, one delay cell a round: a clkbuf_8
after a register tap, ahead of the tap's register trees only, a clkbuf_2
ahead of a gate, and a clkbuf_4 beside an SRAM clock pin, outside the
macro. Each SRAM clock pin is a branch of its own, padded no later than
the earliest register that captures its read data, less 0.05 ns. Those
registers are found through the repair buffers on the read nets. Before
run Q the padding looked at the direct loads only, found none, and left
SRAM clock pins of run N2 up to 0.149 ns after their capture registers.
A cell that carries its branch more than 0.05 ns past the latest is swapped for a
stronger one, which is quicker into the same load, and removed if the
strongest still does. The cells stand at their branch heads until the
design is legalized, which moves them apart and lengthens their wires,
so the step legalizes at the end and gives the same treatment to the
cell next to the head of every branch still past the latest.

==============================  ====================  ====================
core_clk, slow corner           Run Z                 Run AA
==============================  ====================  ====================
Latest branch before padding    4.006 ns              3.210 ns
Latest after legalization       4.048 ns              3.255 ns
Insertion / skew, extracted     4.218 / 0.547 ns      3.333 / 0.413 ns
                                (run R)
==============================  ====================  ====================

On run AA the latest branch before padding is a clone of gearbox 0's
gate, and the tree meets both targets at both corners with the
sign-off's extraction (``make clock-tree``, r20).

Placement
---------

Global placement runs at a target density of 0.5 and is driven by wirelength
alone. Every cell is padded by two sites on each side during global
placement. Without padding, the resizer's buffers and the tree packed
some 50 um squares to 80 to 89% cell area, and detailed routing stalled
there with tens of thousands of met1 shorts (run G, r07); with it, run H
routed clean. The whole die is only a quarter filled by cells, so the
padding costs no room. The timing-driven mode repairs the netlist inside the placer, and on
this netlist that step made no progress in 10 minutes, so timing repair
follows placement in the resizer instead. The resizer rebuilds the Steiner
tree of every net on a cell that it changes, and a single ``scan_en`` net
on all 14,063 scan flops stalled it for hours. The scan enable tree is
therefore built right after global placement, with the chains: sinks are
clustered by location (up to 48 a leaf), a buf_16 sits at each cluster's
centre, and three more clustered levels and a port buffer join them.
The chains are stitched at the same point, one clock domain each, as a
serpentine over the domain's band, so that every scan data wire is short.
The same clustered tree is built on each net with more than 200 reset
pins (``core_reset_n`` with about 2,140 and the buffered ``ahb_hresetn``
with about 590): left to the resizer, the core reset became one chain of
buffers with 10.6 ns of delay (run C). Other loads of such a net stay on
its driver. ``test_mode`` is held by case analysis in the flow, so
neither port buffering nor the resizer touches it, and left alone its one
net to 119 clock gate test enables and reset bypasses had 10.9 ns of slew
(run H). It gets the same clustered tree right after the clock tree, once
the clock gates stand where the tree hook put them. Since the resizer
never sees this net, every branch above the first level, and the run
from a buf_8 at the pin to the root, gets a buf_16 repeater at least
every 500 um. Without them the upper branches ran 1,100 to 1,700 um and
reached 0.72 to 1.41 ns of slew at sign-off on run T. Ports are
buffered with buf_4. ``conb_1`` gets one site of padding on each side
before every legalization, since it breaks npc.2 next to some cells.

Scan
----

Every flip-flop becomes the mux-D scan flop of the same kind and drive
right after the floorplan (dfxtp_1 to sdfxtp_1, dfrtp_1 to sdfrtp_1,
dfstp_1 to sdfstp_1). The scan enable goes to ``scan_en`` at once, and
until the chains are stitched each scan input takes its own flop's
output. Today that is 16,443 flops. Chains are stitched after placement,
one clock domain a chain, at most about 500 flops, never ending on a
synchronizer's first stage. Each domain gets as many chains as its flops
need at 500 a chain: two for each link clock and for ahb_hclk, and 27 for
core_clk, whose 13,310 scan flops are more than 26 chains hold. The
block therefore has 37 scan port pairs.

Routing and repair
------------------

Signals route on met1 to met4. The tree stage repairs slew and
capacitance to 20% below their limits with the placement estimate, and
the repair at global route to 10% below with global-route parasitics,
since on run H detailed routing and the antenna diodes put 2,855 pins
over the 0.5 ns slew limit at sign-off, half of them by under 30 ps.
The global-route hook repairs slew and capacitance once more after the
stage's timing repair, which on run R had left 117 pins over the limit.
Margins of 30% and 20% at global route made its repair over 30 times
slower and were dropped there. The antenna diodes (2,920 on run T) come
after that repair, and routing lengthens the nets further, so run T
went from 116 slew pins at global route to 700 at sign-off, 456 of them
within 10% of the limit. The hook therefore repairs slew once more with
the diodes in and a fifth of margin, which takes about 23 minutes, and
gives the new nets two antenna rounds. Timing repair at both stages
aims 0.2 ns above zero slack, because run N2's final database met setup
by 0.06 ns in the flow's own extraction and missed it by 0.166 ns in
the sign-off's. Hold repair aims 0.15 ns above zero. Antennas are repaired after global
routing with a 30% ratio margin, and up to four times more after
detailed routing.

The last misses are repaired on the routed database by ``flow/eco.tcl``
(``make eco``), with the parasitics that the sign-off extracts from that
database:

- slew and capacitance with 20% margins, then setup and hold with
  0.05 ns margins;
- clock pins over 0.22 ns of slew at the slow corner (the sign-off's
  150 ps at the typical corner) get a clock buffer beside them;
- the changed cells are legalized with every other cell locked;
- every signal wire is destroyed and the block is routed again from a
  new global route with the routing stage's settings, antennas are
  repaired with its 30% ratio margin, and antenna repair without a
  margin and detailed routing are repeated up to three times;
- fill goes back in, and the ``eco`` variant of the flow writes the final
  database, netlist and GDS from the result;
- where the ``eco`` variant's final report is worse than the base's in
  setup or hold slack, slew or capacitance misses, or the route left
  violations, the base's final files take its place.

We route every net again because routing only the touched nets among
the others' wires sent a fifth of them on detours of up to 8 mm, as the
global router saw the spine and the channels full (run R, r12). On run S
the full route was clean in 13 iterations, but the antenna repair after
the ECO's global route was not yet in, and the reroute of 675 diodes did
not converge before we stopped it (r12).
