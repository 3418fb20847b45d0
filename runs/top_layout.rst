===================================
Runs 3, 5, 6, 7 and 8: top layout
===================================

Run 3 placed the top (commit b1b6ab3) on the tile's placed views, before
scan. Global placement ended at -96.1 ps; the stock repair made it worse,
-360.5 ps on 239 endpoints, because the phase-select register of the
residual unit (``u_residual.s3_phase_q[0]``) drives the data enables of all
eight ``res_data`` registers through two chains of five slew buffers. The
detailed-placement hook now repairs setup before legalizing, which gave
+49.5 ps.

Run 5 added scan, clock trees, routing and the ECO stage (commit 7332c3c),
but with a layout constraint of its own that left ``scan_en`` and
``test_mode`` untimed. The committed constraint of commit cdbbae4 gave them
a 375 ps input delay against the 833 ps clock, and the top ended at -471 ps
setup and -423 ps hold on 4,975 endpoints: ``scan_en`` fans out to 6,284
scan flops and to all eight tiles, about 950 ps of buffer tree. The tester
changes both controls only between scan loads, with the clocks at the 5 ns
shift period, so commit db402a7 bounds them by one shift period in layout.
The sign-off modes hold them by case analysis and are unchanged.

Two clock problems were found in run 5 and mended in its scripts.

- The AHB crossing registers missed hold by about 250 ps in shift mode,
  where dac_clk and hclk come from one tester clock: the top's dac_clk
  tree is delayed to match the tiles' insertion (about 400 ps at SS) and
  the short hclk tree is not. hclk now gets a delay chain at its root.
- The SRAM clock pins are taken off the net before the tree is built and
  joined to the nearest register leaf after it, so the SRAMs are clocked
  with the engines rather than from a macro tree of their own.

Run 6 rebuilt the top from committed files only (commit 111530a; the
rebuild of commit db402a7 gave the same figures).

.. table:: Table 1. Top stages, run 6

   ============  ========  ========  =============  ==========================
   Stage         WNS (ps)  TNS (ps)  Hold SS / FF   Note
   ============  ========  ========  =============  ==========================
   clock tree    +21.7     0         +28.1 / +9.9
   global route  +32.0     0         +27.9 / +10.1  11 overflowing gcell edges
   final         +46.4     0         +27.4 / +9.6   no router violation
   ECO           +45.1     0         +27.4 / +9.9
   ============  ========  ========  =============  ==========================

.. table:: Table 2. Clock arrival at SS, run 6

   ====================  =====================================
   Sinks                 Arrival (ps)
   ====================  =====================================
   top registers         389.2 / 397.9 / 411.6 (min/mean/max)
   tile registers        379.1 to 417.1 (pins at 188 to 199)
   SRAM clock pins       408.5 to 411.6
   both levels           spread 38.0 ps (30.5 ps at FF)
   ====================  =====================================

.. table:: Table 3. Top size, run 6

   ==========================  ===========================
   Figure                      Value
   ==========================  ===========================
   die                         275.292 x 275.940 um
   west strip, east strip      30.240 um, 4.320 um
   channels                    8.1 um
   top's own cells, placed     26,452 (taps included)
   SLVT share, placed          5.9%
   ==========================  ===========================

.. image:: pictures/dem_top.png
   :width: 500

The picture shows M7 crossing the tiles, and most of the west tiles'
selection wires running east in the channels below each row rather than in
the band; both are legal, and the band stays open for them.

Weak points: about 15,000 repair buffers in the top, mostly for slew on
long channel routes and hold on the scan hops; the west tiles' four binary
selection outputs are weak drivers and take 10 to 12 buffers each to the
east strip.

Run 7 rebuilt the top on the tile of run 7 (commit 60a09cb) and ran its
first whole sign-off. It failed two checks and passed the other 27.

.. table:: Table 4. Top sign-off, runs 7 and 8

   ==========  ==========================================  ==========================
   Check       Run 7 (commit 60a09cb)                      Run 8 (commit ce15712)
   ==========  ==========================================  ==========================
   ir          2.16% VDD, 2.33% VSS at ``u_sram_0``         pass, 1.69% VDD, 1.33% VSS
               (limit 1.9%)
   exceptions  the scan hop bound out of dac_clk matched   pass
               no path
   others      27 passed                                   29 passed
   ==========  ==========================================  ==========================

The bump array had been centred with floor(die / pitch) columns, 5 x 5,
which left 37.6 um of the die's edges without bumps. The west strip, with
the SRAMs and the top's logic, dropped 10 to 15 mV against 2 to 5 mV over
the tiles. The array now takes ceil(die / pitch) bumps a side, 6 x 6 (18 of
each net, 48 feed points of each on M9), with a column over the west
strip. The scan hop bounds named a launch and a capture clock for each
direction; the hop out of dac_clk starts on a crossing register, whose own
bound took those paths first. One bound through the lockup latch outputs
now serves both directions. Both changes are in commit ce15712.

Run 8 rebuilt both levels on a new machine from a clean build folder
(commit ce15712) with ``make views-tile``, ``make handoff`` and
``make bumps-top`` at the pinned four threads, and ran the whole sign-off
of each with ``--record``, the tile first. The generated bump file came
out equal to the committed one.

.. code-block:: text

   PASS  slack        84 of 84 items passed
         setup/func/SS   +0.05249 ns, fb_data[112] to u_in_regs.fb_data_q[112]
         hold/func/FF    +0.009323 ns, u_xing.rdata_q[16] to u_xing.rdata_q[9]/SI
         hold/shift/FF   +0.008454 ns, u_xing.err_q to u_ahb.hreadyout_q
   PASS  clocks       44 of 44 items passed
         port_skew/func/SS/dac_clk  16.2 ps (at most 41.65), 957 port registers
         slew/func/TT               44.6 ps (at most 60)
   PASS  ir           drop/VDD 1.689% (at most 1.9), 11.8 mV at u_sram_2.u_ram
                      drop/VSS 1.333%, 9.33 mV at u_sram_1.u_ram
   PASS  power        76.57 mW on test=workload, func, TT
   PASS  mutants      all 29 of 30, control 15 of 20
   PASS  coverage     lines 99.1%, branches 98.0%
   PASS  levels       build/signoff/dem_tile/report.json says PASS
   PASS  goals        words 1000/kcycle, feedback 32, latency 8, spread 0
   SIGNOFF PASS dem_top: 29 passed; not applicable: frozen, antenna,
   rebuilt, faults, record

.. table:: Table 5. Top stages, run 8

   ============  ========  ========  =============  ==========================
   Stage         WNS (ps)  TNS (ps)  Hold SS / FF   Note
   ============  ========  ========  =============  ==========================
   clock tree    +7.2      0         +18.0 / +10.0
   global route  +49.6     0         +28.4 / +10.1  4 tracks over on 2 edges
   final         +44.5     0         +27.9 / +8.0   no router violation
   ECO           +44.5     0         +27.9 / +9.4
   ============  ========  ========  =============  ==========================

.. table:: Table 6. Top size and clocks, run 8

   ==========================  ===========================================
   Figure                      Value
   ==========================  ===========================================
   die                         274.752 x 275.940 um
   west strip, east strip      29.700 um, 4.320 um
   top's own cells, placed     26,242 (taps included), 6.9% SLVT
   cell area, routed           4,935.3 um2 (79.9% with macros and tiles)
   wire length                 391,294 um
   dac_clk at the registers    378.4 to 421.3 ps at SS over both levels
                               (skew 42.9 ps; 34.9 ps at FF), check-skew
   ==========================  ===========================================

The picture above was drawn from the routed top of run 8 with
``make runs-pictures``. The weak points named for run 6 remain.

Repair census of run 8
======================

The census (``make repair-census``) was run on run 8's stage DEFs and
synthesized netlist. It names the step behind every cell that the layout
added, from the cell's prefix and the stage where it first appears, and
traces each added buffer back to its first original driver and on to the
original loads. The layout flow was not run again for it.

The record's figures are corrected by the census. The 26,242 placed cells
leave the 4,578 taps and end caps out (30,820 with them). The repair
buffers number 17,446 in the routed top, the figure of the flow's own cell
type report, and 17,597 after the ECO, not about 15,000.

.. table:: Table 7. Cells of the top by stage, run 8, macros left out

   ============  ========  ======  ======  =====  ==========
   Stage         Original  Added   Logic   Taps   Fill/decap
   ============  ========  ======  ======  =====  ==========
   floorplan     17,225    87      17,312  4,578  0
   global place  17,154    8,552   25,706  4,578  0
   placed        17,154    9,088   26,242  4,578  0
   clock tree    17,107    11,981  29,088  4,578  0
   global route  17,082    18,101  35,183  4,578  0
   final (ECO)   17,082    18,252  35,334  4,578  61,582
   ============  ========  ======  ======  =====  ==========

Synthesis wrote 17,231 cells; the flow removed 149 of them and added
18,252, which gives the 35,334 logic cells of the final top.

.. table:: Table 8. Added cells of the final top by net group, run 8

   =========================  =====  ==========  =====  =====  ======
   Group                      Ports  Slew/load   Setup  Hold   Total
   =========================  =====  ==========  =====  =====  ======
   selection, west tiles      0      2,281       291    0      2,572
   selection, east tiles      0      25          0      737    762
   scan hops, tiles           86     1,144       140    2      1,372
   scan hops, top chains      0      175         9      3,503  3,687
   capture and tag broadcast  0      1,453       70     0      1,523
   residual fan-out           0      1,254       122    0      1,376
   test controls              2      779         0      0      781
   AHB, TAP and SRAM          46     1,228       55     203    1,532
   data ports                 874    127         3      713    1,717
   other                      0      1,963       323    76     2,362
   =========================  =====  ==========  =====  =====  ======

The table leaves out 511 clock tree cells, the 28 scan lockups and port
buffers of the top's chains and 29 tie cells (24 of them on the broadcast
and 5 in the AHB, TAP and SRAM group).

Hold on the top's scan hops is the largest single cause. Of the 6,284
flop-to-flop hops, 3,741 join two different leaves of the dac_clk tree,
and 2,491 of these carry 3,395 hold buffers; hops within one leaf carry
2. The chains are stitched after global placement in serpentine order,
before the tree exists. Stitching them again after the tree, leaf by
leaf and from later to earlier leaves, would remove most of these.

The selection wires of the west tiles take about 7 slew and load buffers
each on their way east. 1,440 of the slew and load buffers of this group
sit in the row channels of the east half and 333 in the east strip. The
east tiles' selection needs no slew repair but 737 hold buffers, because
it reaches ``u_out_regs`` over a short wire. Repeaters planned into the
channels for the west tiles, and a stronger driver on the tile's
``sel_data`` ports, would take the place of the repair.

The broadcast of ``cap_tag``, ``res_tag``, ``res_valid`` and ``res_data``
from ``u_sched`` and ``u_residual`` to all eight tiles takes up to 17
buffers a bit. A planned fan-out tree of one branch per tile row would
serve these nets.
