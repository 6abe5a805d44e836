r19: a drop flag through a core reset, the record, run Z and the antenna rounds
===============================================================================

The whole rebuild of f78ed09 (``make signoff`` from a clean checkout)
failed on four things that ``signoff/pending`` did not list: one antenna
net, setup at one AHB read data output, three bench figures against the
record, and a one-line fault in the line buffer that passed every check
in CI. Run Z rebuilds the same commit here to read the two layout misses.

A drop flag kept through a core reset
-------------------------------------

``dropping_q[k]`` is set when link k's writer needs a block and the pool
has none, and it is cleared by the end of that packet. Without its line
in the reset branch, a core reset that comes while a line is being
dropped leaves the flag set, and the first long packet of that link
after the release is discarded without a count. No run reset the core
in the middle of a drop. The resets run now fills port 0's pool with
ready held low (seven lines of 1,152 bytes leave one block), lets link
0's next line take it and be dropped at its second block, checks that
COUNT0_4 rises by one and COUNT0_3 does not, resets the core before that
line ends, and then wants a new frame on links 0 and 1 sent whole with
every counter starting from 0 (4cf073c). On a copy of the RTL without
the reset line the run fails:

.. code-block:: text

   ERROR ... port 0 idle for 40 core_clk cycles while link 0 DI 2c data 0180 len 390 waits
   port 0 never sent link 0 DI 2c data 0180 len 390

CI on a clean clone of f2d23a9 with an empty HOME passed in 19 minutes
14 seconds on 4 cores: bench 20 of 20 items, lines 100% (1,574 of
1,574), branches 99.66% (583 of 585), and the mutant check open at 25
of 30 over all modules (6 more proved equivalent) and 18 of 20 in
control (4 more proved equivalent, among them 106, which survived
before). The twelve runs take 13.6 s of simulation together.

The record
----------

``runs/signoff.csv`` held the rate run's latencies of the RTL before the
short-head and flag-beat mends (3ef2f30), and none of the 38 figures of
the newer rate mixes. ``signoff run --only lock,design,bench --record``
wrote the bench figures of the present RTL (7d12620), and the record
check then passes 98 of 98 items. The layout figures are still run X's.

Run Z
-----

Run Z is f78ed09 rebuilt here at the Makefile's thread counts (4 to
global route, 12 for routing and the final stage): 2 hours 15 minutes
from synthesis to the final database. Its base database gives the same
two misses as the whole rebuild, to the last digit:

.. code-block:: text

   FAIL  antenna  net14061 on met4 at u_line_buffer_0.u_ram_1.u_sram/din0[8] (ratio 5764.13, at most 5573.24)
   FAIL  slack    output_setup/func/ss_100C_1v60: -0.033435 ns, u_csr.read_address[7]$_DFFE_PN0P_/Q to ahb_hrdata[7]

So the whole rebuild's eco variant was the base database, or an ECO
with the same two figures.

.. image:: r19_routing_z.png
   :width: 600

The antenna net is an SRAM write data pin with a gate area of 0.06 um2
(the flow's copy of the LEF). Its driver is a buf_8 wire repeater
(``wire14062``) at (665, 826) um, west of column 0 beside u_ram_2, and
the pin is on u_ram_1's bottom edge at (839, 1040) um, so the net climbs
about 215 um along the column's west side on met4. The routing stage's
four rounds went from 5 nets to 3, 3 and 1, and left 13 diodes at that
pin, still 3.4% over the rule. Diodes raise the allowed ratio by about
400 a square micron, so a long wire into so small a gate needs many,
and each round's reroute can lengthen the wire again.

The AHB read path runs from the registered word address through the
read multiplexer over the csr's fabric-side registers to the pins. In
run Z's global placement those registers sit 300 to 750 um north of the
AHB pins (median y 539 um), after the core-side counters that the units
feed, and the path crosses that distance twice. With global-route
parasitics its slack is +0.030 ns at ``ahb_hrdata[9]`` and +0.044 ns at
``ahb_hrdata[7]``, in our own reading of the flow SDC, so extraction
takes it below zero.

Trial A: the csr held at the AHB pins
-------------------------------------

Trial A held the 637 fabric-side registers of the csr in a 237 um square
beside the AHB pins during global placement, as the read capture and
allocation registers are held, and ran to global route. The AHB read
paths improved, but the units' error registers, which placement draws
to the core-side counters, moved south with the counters, and gearbox
0's malformed check became the worst path:

=============================================  ============  ============
Slow corner, func, our reading                 Run Z         Trial A
=============================================  ============  ============
Worst AHB read path, placement, ideal clocks   -1.272 ns     +1.141 ns
Worst AHB read path, global route              +0.030 ns     +0.344 ns
u_gearbox_0.error_malformed, global route      +0.160 ns     -0.378 ns
u_depacketizer_0.error_crc, global route       met           -0.190 ns
error_malformed register at (um)               (1407, 743)   (1938, 215)
Flow's worst setup after global route repair   +0.149 ns     +0.040 ns
First-pass global route overflow               83            89
core_clk latest branch before padding          4.006 ns      3.607 ns
=============================================  ============  ============

The hold is not taken. It would need the counters held as well, and it
was not routed.

The antenna rounds
------------------

The routing stage and the ECO now allow eight antenna rounds instead of
four and three, and the ECO's database is refused when it leaves more
antenna nets than the base one, which the choice did not compare before
(f2d23a9). It counts the nets in the two stages' final antenna reports,
and was seen to refuse an ECO with 2 against a base with 1 and to stop
on a missing report.

Run R routes run Z's global route again with the present settings (12
threads, 67 minutes beside another run). Its rounds repeat run Z's and
then go on:

=======  =======================  ============
Round    Diodes added             Nets over a
                                  rule after it
=======  =======================  ============
1        225                      5
2        26                       3
3        13                       3
4        22                       1
5        2                        0
=======  =======================  ============

The sign-off's checks on run R's base database:

.. code-block:: text

   PASS  antenna      no net over a rule
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        47 of 48 items passed
         output_setup/func/ss_100C_1v60: -0.033435 ns, u_csr.read_address[7]$_DFFE_PN0P_/Q to ahb_hrdata[7]

So the antenna row leaves the pending list, and the AHB read path stays
on it with the same figure.

We also tried a buffer beside each pin still over a rule after the
rounds, so that the long wire ends on the buffer's input. In a session
that loads a routed database and calls detailed routing, the router
rerouted other nets and stopped on a pin without an access point
(``DRT-1231`` at ``_131540_/B``), so the split was left out of the flow.

Not run or not finished
-----------------------

- The ECO on run Z, with the eight rounds, was stopped in its detailed
  route to end the session between runs. No ECO has run on the present
  RTL, so the AHB read path's miss stands at -0.033 ns.
- No whole sign-off has run on run Z or run R, only the slack, antenna
  and parasitics checks named above. The other layout figures of the
  README are run X's.
- Run R is run Z's global route, not a rebuild from the present
  commit's synthesis; the stages before routing are unchanged by it.
