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
sent, and the scoreboard takes them as optional. While a port is held off
to fill its pool, every packet may be dropped, and the scoreboard counts
the drops and compares them with the dropped-line counters. Every run ends
by reading all 26 counters and IRQ_STATUS and comparing them with the
model, and by checking ``irq`` against IRQ_STATUS and IRQ_ENABLE.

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
bonded         Both pairs bonded with 3840-pixel RAW12 lines,      Bonded pairs           fails: packets lost after the
               skew swept over -4 to +4 words, +/-300 ppm, pad                            corrupted align word
               words, packets starting on the upper link, one
               corrupted align word, a link reset on one link of
               a pair
formats        Every RAW depth to every RAW depth, YUV422 8 and    Format conversion      passes
               10 bits both ways, pass-through, RGB888, embedded
               and user long packets, generic short packets,
               input LS/LE dropped, then 640-pixel RAW12 lines at
               full rate on both links of each port in chained
               mode
errors         Every single header bit wrong (corrected), double   Packet handling,       passes
               bit errors (dropped), CRC errors with and without   Registers
               conversion (sent with the CRC inverted), packets
               cut short, word counts that are not whole groups,
               lines over 2,880 bytes, FIFO overflow; every
               counter, IRQ_STATUS, IRQ_ENABLE, ``irq`` and CLEAR
resets         Each link reset, the core reset and the fabric      Resets                 passes
               reset alone in mid-traffic, with an access in the
               first cycle after each: link words, the PPI with
               ready high, and an AHB read of ID
registers      Reset value and access type of every register,      Registers,             fails: LS/LE enable applied
               narrow writes, enable, disable and re-enable in     Configuration timing   inside the frame
               mid-traffic, a port disabled while its links fill
               the pool, format, VC map and LS/LE changes inside
               a frame, bonding refused while the links are
               enabled or the pool holds lines
latency        Idle port, from the last word of a line at the      Output                 passes; latency_cycles 22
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
=============  ==================================================  =====================  ================================

The bench is run by ``signoff run signoff/csitx.toml --only
design,bench``. A build outside that command needs behavioural models of
the clock gate cell and of the SRAM macro, with the SRAM model's
``VERBOSE`` set to 0.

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
- CLEAR reads 0, and the LINKk fields read back any written value.
- After a fabric reset, IRQ_STATUS is checked only once it has been
  cleared, because the first counter crossing after the reset may set the
  bits of counters that counted before it.
- MISALIGN is checked exactly until a link reset of a bonded pair, and
  only as a lower bound after it.
- No error is injected before a link's first FS or on a bonded pair.

Open failures
-------------

Both failures repeat with every seed tried (1 to 4), and the other seven
runs pass with every one of them.

- bonded: pair 0 is aligned and idle when the align word on link 1
  arrives as a data word at 37.89 us, and the next align pair follows 40
  words later. MISALIGN0 reads 1 three microseconds later, as expected.
  Frame 1 starts at 44.05 us with the FS on link 0 and a generic short
  packet (DI 09, data 0001) on link 1 in the same word slot. The FS is
  sent, but the generic packet and the 3840-pixel line that follows
  (44.24 to 55.62 us) are never sent, and MISALIGN0 reads 3 at the end of
  the run. Pair 1 loses its FS (DI 80, frame 2) and generic packet (DI
  89) of 44.13 us in the same way. The packets are lost in the same way
  when the next align pair follows 200 words after the corrupted one, and
  the run passes when the corrupted align word is left out. This fits a
  lone align word that is kept for the next pairing: idle words do not
  enter the FIFOs, so it would meet the partner link's next align word
  however far apart the two were sent, and leave the pair one align word
  out of step. The RTL has not been read to confirm it.
- registers: frame 4 of link 0 starts with its FS at 54.33 us. LINK0 is
  written with 0x001B0023 (LS/LE on, RAW10, VC map 0x1B) at 56.50 us, while
  the first line of the frame is being sent. That line comes out at core
  cycle 4472 preceded by an LS (02 01 00 11, VC 0, line 1) and followed by
  an LE, and the next two lines of the frame get LS and LE with lines 2
  and 3. The line itself keeps RAW12 and VC 0, so the format and VC map
  wait for the FS of frame 5 (68.66 us) as they should. The lsle run,
  which turns the LS/LE enable of link 0 off and that of link 3 on inside
  a frame, passes.
