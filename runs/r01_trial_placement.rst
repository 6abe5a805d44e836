r01: trial placement of the full RTL
====================================

The first run of the whole RTL (EB_DEPTH 16) through the project's flow,
from commit 75c23be. It reached global placement. The resizer stage that
follows (ORFS 3_4_place_resized) was stopped after more than 20 minutes
at 58,000 of about 70,000 nets, so there is no detailed placement and no
repaired timing yet.

.. image:: r01_global_place.png
   :width: 600

Synthesis
---------

From the flow's synthesis report (flat, ABC_AREA with -noabc):

.. code-block:: text

       69278 2.83E+06 cells
   Chip area for module '\csitx': 2834179.084800

That is 557,871 um2 of standard cells beside the 2,276,308 um2 of the
eight macros, and 13,727 flops. The estimate was about 37,000 cells and
0.40 mm2. The flops are what the plan asks for: 2,240 FIFO entries, two
pools of descriptor queues and block tables (about 1,870 flops each),
three copies of the 26 error counters in the csr, and the pipelines of
the four depacketizers and gearboxes. Each flop with an enable costs
about two more cells for its hold multiplexer, because the enable flops
have no cheap scan twin and are kept out of synthesis.

The plan's sizing rule sets EB_DEPTH within 16 to 24 to come nearest
37,000 cells. Every even depth above 16 adds about 280 flops and their
multiplexers, so 16 is the nearest and stays. The first synthesis of
the draft RTL gave 72,567 cells and this one 69,278, both at depth 16.

Floorplan
---------

The die follows the 48% rule at 1.5:1: core 2,976.20 x 1,982.88 um,
die 2,994.60 x 2,004.64 um. The macro columns sit at x = 655.96 and
2,090.24 um, with the macro bottoms at 60.67, 550.27, 1,039.87 and
1,530.15 um and channels of 49.8, 73.1, 73.1, 73.7 and 47.1 um.
``scripts/check_floorplan.tcl`` passes on the placed database, and fails
(macro orientation, columns, halos, pin sides) on a copy with a moved pin
and a rotated macro.

Placement
---------

Global placement took 4 min 42 s once its timing-driven mode was turned
off. That mode, and plain buffering of ``scan_en`` (13,727 pins), each
stalled. The Gray pointer regions are applied after global placement,
because with them present from the floorplan the placer diverged.

Timing before repair, from the global-placement database, is dominated by
unbuffered long nets and is not a timing result:

=========  ==========  ==============================
Clock      WNS (ns)    TNS (ns)
=========  ==========  ==============================
core_clk   -37.7       -22,092 (3,766 endpoints)
link0_clk  +2.94       0
link1_clk  +4.34       0
link2_clk  +2.19       0
link3_clk  +3.66       0
ahb_hclk   -7.55       -130.7
=========  ==========  ==============================

Paths worth reading already: the core-side configuration registers in
the spine drive the west strip (``u_csr.u_core.link_enable`` to
``u_depacketizer_0``), the pool's row data registers, and
``ahb_haddr`` to ``ahb_hrdata``. A trial global route on met1 to met4 used
20.5% of the resources with 311 overflows (met1 133, met2 178), all at the
SRAM pin edges.

A second attempt kept ``scan_en`` out of the resizer with
``set_dont_touch`` after global placement. The resizer then stopped at
the same place (57,000 nets repaired, 9,875 cells resized and 7,286
buffers added, 13,470 nets left) and made no progress for ten minutes,
so the stall is not the scan enable net. The change was not kept.

Next
----

- Find the net on which the resizer stalls (its log stops updating after
  57,000 nets), then take placement through detailed placement and read
  the repaired timing.
- Move the core-side configuration copy next to its users or register it
  once more on the way west.
- The global-route trial overflow at the SRAM pin edges needs the channel
  blockages checked against the pin access.
