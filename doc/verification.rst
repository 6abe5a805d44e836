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
- A packet that has been complete for 4 us never waits while its enabled
  port has been idle for 150 cycles.

Packets that end within 1 us of a disable or a reset may or may not be
sent, and the scoreboard takes them as optional. While the stalls run
holds a port off to fill its pool, every packet may be dropped, and the
scoreboard counts the drops and compares them with the dropped-line
counters. Every run ends by reading all 26 counters and IRQ_STATUS and
comparing them with the model, and by checking ``irq`` against IRQ_STATUS
and IRQ_ENABLE.

Runs
----

Each run is one plusargs entry and takes one to three seconds in
Verilator. ``+seed=N`` gives other data and timing, and ``+trace`` prints
every source packet, expected packet, received packet and register write.

=============  ==================================================  =====================  ================================
Run            What it checks                                      Specification          Status
=============  ==================================================  =====================  ================================
workload       All four links at 2.0 Gb/s with +/-300 ppm:         Output, Line           passes; line_cycles 361
               1920-pixel RAW12 lines ending in the same cycle     buffering and limits
               on both links of port 0, RAW10 to RAW12 and YUV422
               8 to 10 bits on port 1, embedded data and generic
               short packets. No line may be dropped. Prints
               ``FIGURE line_cycles``, and gives the activity
               for power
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
               cut short, two of them in a full pool where the
               last data would need a new block (one converted,
               which counts no dropped line, and one passed
               unchanged, which counts one), word counts that
               are not whole groups, lines over 2,880 bytes, FIFO
               overflow (also bursts that end on an align word);
               every counter, IRQ_STATUS, IRQ_ENABLE, ``irq`` and
               CLEAR
resets         Each link reset, the core reset and the fabric      Resets                 passes
               reset alone in mid-traffic, with an access in the
               first cycle after each: link words, the PPI with
               ready high, and an AHB read of ID
registers      Reset value and access type of every register,      Registers,             passes
               narrow writes, reads in the data phase of a write   Configuration timing
               (pipelined master), enable, disable and re-enable
               in mid-traffic, a port disabled while its links
               fill the pool, format, VC map and LS/LE changes
               inside a frame, bonding refused while the links
               are enabled or the pool holds lines
latency        Idle port, from the last word of a line at the      Output                 passes; latency_cycles 23
               pins to the request, at least 28 lines over
               several link clock phases. Prints ``FIGURE
               latency_cycles``
stalls         Ready dropped at random inside bursts, then port 0  Output, Line           passes; 10 lines dropped
               held off until its pool is full: lines are          buffering and limits
               dropped and counted and the lines around them
               arrive intact
lsle           LS/LE with line numbers in chained mode, odd and    Output, Configuration  passes
               two-byte word counts, LS/LE enable changes inside   timing
               a frame, chained mode switched off between bursts
dense          Six frames of 24 short converted packets a link,    Packet handling,       passes
               back to back and mostly followed by an unconverted  Format conversion
               short packet, single-bit header errors, packets
               cut short by a header with a bit error, word
               counts that are not whole groups, and the format
               fields changed every frame
=============  ==================================================  =====================  ================================

The bonded and formats runs hold a converting bonded pair to the 2.0 Gb/s
that Link words sets for every link after conversion. Both failed while
the gearbox converted one group a cycle (pair 1 of the bonded run sent 0
of 8 converted lines with 30 FIFO overflows on link 2). With two groups a
cycle, commit 9270862 sends every line (8 of 8 and 4 of 4, no overflow).

The bench is run by ``signoff run signoff/csitx.toml --only
design,bench``, and CI adds coverage and mutants. A build outside that command needs behavioural models of
the clock gate cell and of the SRAM macro, with the SRAM model's
``VERBOSE`` set to 0.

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

Every case passes with the arrival stamps, and every case also passed on
the RTL before them, which paired align words by the cycles in which they
reached their FIFO heads. We also ran about 900 more cases with the same
checks outside the bench on that RTL (burst positions 1 to 6, skews -4 to
+4, other link clock phases, and corruption from 0 to 600 ns after the
reset release), and a sweep of 672 cases on the two link FIFOs and the
deskew alone, with the corruption after a misalignment while a backlog
stood in one FIFO (skews -4, 0 and +4, corruption 1 to 7 words ahead,
evenly spread traffic at 11 of 16 words). With either RTL no case lost an
align period beyond the one that the specification allows or counted an
overflow. The loss of one to five align periods found in review case 16
has therefore not been seen in simulation, and this case does not tell
the two pairing rules apart. It holds the specified recovery, and the
arrival stamps were added on the review's reasoning.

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

The bench checks two settled points more weakly than the specification
states them. After the link reset in mid-packet on a bonded pair,
MISALIGN is checked only as a lower bound, and each case with a
corrupted align word reads it again after its own link reset. No error
is injected before a link's first FS, or on a bonded pair apart from
the align words.

Coverage and mutants
--------------------

CI at commit 444b2f6 ran ``signoff run signoff/csitx.toml --only bench,coverage,mutants``
with the ten runs, and every run passed. The coverage check reached
99.4% of lines (1,502 of 1,511) and 98.77% of branches (561 of 568), and
the mutants check caught 29 of 30 in the draw over all modules (6 more
were proved equivalent) and 20 of 20 in the control draw. One mutant
survives, and it was not found to change an output that the
specification defines:

- ``u_ingress_0.u_sync_core_active.stage2_q`` without its reset. The
  stale value lasts one link cycle after the link reset is released, and
  in that cycle the captured word type is still idle and the enable
  synchronizer is still in reset, so the write logic does the same with
  either value.

With the gearbox's second group (commit 9270862), ``signoff run --only
lock,design,bench,coverage,mutants`` gave 99.41% of lines and 98.79% of
branches, 29 of 30 mutants in the draw over all modules (7 more proved
equivalent) and 20 of 20 in the control draw. The draw differs from the
one above, and its one survivor is equivalent by arithmetic:

- Bit 3 of ``offset + 2 x packet_group`` stuck at 1 in
  ``u_gearbox_1.pair_in_fits``. The sum is 8 to 23, since a group is 4
  to 8 bytes. Where bit 3 is 0 the sum is 16 or more, and with bit 3 set
  it is 24 or more, so the comparison with 15 is false either way.

With the read data selected in the data phase (csr read path, commit
4fae5bd), ``signoff run --only lock,design,bench,coverage,mutants``
gave 99.41% of lines (1,509 of 1,518) and 98.77% of branches (564 of
571), 29 of 30 mutants in the draw over all modules (7 more proved
equivalent) and 20 of 20 in the control draw. The draw is the one of
commit 444b2f6 again, and its survivor is the synchronizer reset argued
above. The read behind a write and STATUS bit 4 after a CTRL write are
checked by the registers run.

Two changes to the scheduler's descriptor stage, made by hand outside
the draw, pass every run. Neither changes the bytes on the PPI, and
both are listed here as gaps:

- The pop without ``enable``. A disabled port then holds one more
  descriptor in its stage, and the specification gives no queue depth
  that a test could see.
- The pop without ``take``, so that the stage refills only when it is
  empty. Back-to-back short packets then leave one a cycle less often,
  and no run measures that rate.

The errors run now catches ``u_gearbox_0.next_abort`` with a constant
inverted. With port 0's ready held low, seven lines of 1,152 bytes take
63 of the 64 blocks, and a RAW12 packet converted to RAW8 on link 0 is
cut after 200 bytes, so that its 16 output words fill the last block and
the 2 bytes left in its last data token would start a 17th. The mutant
writes them and counts a dropped line, which the run checks in COUNT0_4.

The errors run then fills the pool in the same way and cuts a RAW12 packet
that link 0 passes unchanged after 34 data words (136 bytes). Its first 16
tokens fill the last block, and the 17th is written as it arrives and finds
no free block, so the run checks that COUNT0_3 and COUNT0_4 each rise by
one. The model keeps no pool, so the bench adds this drop to the expected
dropped-line count itself. A simulation with a probe on the pool showed the
17th token finding no free block and no candidate, while the converted
packet reached its abort without asking for one.

Seven branches are not reached. Two are on a bonded pair: the
depacketizer's handling of a packet cut short by a header on the upper
link, and the deskew branch where a FIFO overflow falls on an align word.
The bench injects no error there besides the corrupted align words. The other five are the gearbox's and the pool
writer's branches for a fourth token kind, the pool writer's branches for
a head inside an open packet and a tail outside one, which the units in
front of it do not send, and the test-mode bypass of the reset
synchronizer.

The bonded and registers failures of the first full RTL were traced to
the RTL and fixed: the deskew window counted FIFO words instead of core
cycles, and the scheduler took the LS/LE enable when it took the FS, a
frame late when the FS waited behind the other link's lines.

Gate-level simulation
---------------------

The sign-off runs every bench run on the synthesized and on the final
netlist, with cells from Liberty and no delay. On run B's netlists the
workload, formats, resets and registers runs failed with zero bytes in
converted packets, while the RTL passed. The gearbox's byte rotation
indexed its input with a difference that was 32 bits wide, so bytes that
wrap were out of range, which synthesis (following the language) turns
into zeros, while Verilator truncated the index and wrapped them. The
index is now held in three bits (commit fdd7414). The RTL runs pass with
the fix, and every run passed on a netlist synthesized from it and
simulated at gate level outside the sign-off. Formal equivalence had
passed on the faulty netlist, because it reads the RTL as synthesis does.
Verilator gives no warning for such a select, so the gate-level runs are
the check that covers it.
