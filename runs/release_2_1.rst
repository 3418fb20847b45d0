==================================================
Runs 21 and 22: release 2.1, AHB access fields
==================================================

Release 2.1 changes one module, the hclk half of the AHB crossing
(``rtl/dem_ahb_slave.sv``), and builds the top again from its sources. The
tile is the same layout as release 2.0's. Run 21, at ``9e828c4``, is the
first release run: both levels passed sign-off and every own check passed
but the census of cells that the top's layout adds, which missed its bound
by 34 cells. Trial 10 raised the skew limit of the top's clock tree, and
run 22, at ``75ea13f``, is the release run of release 2.1.

Cause and fix
=============

``hresetn`` cleared ``xaddr_q``, ``xwrite_q`` and ``xwdata_q`` at the edge
at which it dropped the request, while ``u_xing`` could still take the
fields for up to three dac_clk edges. Wherever the request's wire is slower
than a field bit's, a band of clock phases made ``u_xing`` take a mix of
held and cleared bits, and the register file performed it. A write of
``DRAIN_COUNT`` could so become a write of ``CONTROL`` that clears
``dem_enable``. No RTL simulation without wire delays shows it, since the
capture edge then comes at most 2,499 ps after the rise and the clear at
2,500 ps.

Commit ``9e828c4`` loads the fields only at the edge at which the request
rises, and ``hresetn`` leaves them as they are. The address phase is held
in ``haddr_q`` and ``hwrite_q`` until then, which adds 17 flops. Only
removing the clear would have left the next address phase, in the first
hclk cycle after a one-cycle ``hresetn``, free to reload ``xaddr_q`` 1 ps
plus the field delay after the last edge at which ``u_xing`` could take
the old request, with the request's wire at its 833 ps bound. The next rise
of the request comes at least three hclk cycles after the fall. The other
qualified crossing, the read data and error of the dac_clk half, changes
only at the edge at which the acknowledge rises and holds until the
request falls, so it was left as it is.

``make check-xing`` runs a bench of both halves of the crossing and a
register file model, with a transport delay on every crossing wire, over
100 hclk phases 25 ps apart. Its runs and the three slaves are compared
below (``make check-xing`` and ``make check-xing-negative``). A run counts
the phases whose write was performed as sent, not at all, or as another
access, and the assertion counts the phases at which the fields at
``u_xing`` changed between the rise of the request there and the take or
the synchronizer's low.

.. table:: Table 1. Crossing bench, phases performed as sent / other, and assertion misses

   =====================================  ==============  ==============  ==============
   Run                                    Release 2.0     Address phase   Release 2.1
                                                          loads fields
   =====================================  ==============  ==============  ==============
   A1 request 150 ps, fields 20-100 ps    85 / 15, 15     100 / 0, 0      100 / 0, 0
   A2 request 400 ps, fields below        76 / 24, 24     100 / 0, 0      100 / 0, 0
   A3 request 830 ps, fields below        33 / 67, 67     100 / 0, 0      100 / 0, 0
   C1 request 800 ps, late start          2 / 73, 98      75 / 0, 0       75 / 0, 0
   C2 request 1000 ps, late start         0 / 75, 100     71 / 4, 8       75 / 0, 0
   D1, D2 no ``hresetn``                  100 / 0, 0      100 / 0, 0      100 / 0, 0
   =====================================  ==============  ==============  ==============

In runs C1 and C2 the write is abandoned behind a held access, and the
other 25 phases performed no write, which the interface allows. The bench
is in CI, and the own checks run it on the current slave and on both bad
slaves, each made from a patch in ``tests/cases``.

Run 21: the first release run
=============================

Run 21 was one ``make signoff HANDOFF_RUN=run21 NUM_CORES=8`` from a clean
checkout of ``9e828c4`` beside the lock, with an empty build folder, on
2026-12-23 from 22:50 to 23:54. The hand-off took 8 minutes, the tile's
sign-off 10, the top's 27 and the own checks 19. The command's summary
lines were as follows.

.. code-block:: text

   SIGNOFF PASS dem_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS dem_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   repair census: FAIL 9097 cells added by the layout flow, 840 spares apart, over the bound of 9063
   OWN CHECKS FAIL: repair-census

``signoff run --release`` followed on each level in the same checkout,
the top's beside a trial build of the top.

.. code-block:: text

   SIGNOFF PASS dem_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dem_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 9.5 minutes and the top's 27. The tile was built again
from the same inputs and gave the same figures as run 20. The figures that
run 21's ``--record`` wrote were replaced by run 22's in
``runs/signoff.csv``.

Timing by mode at SS (setup) and FF (hold) is given below for run 21, with
run 20 in brackets, in ps of slack from the top's sign-off run. Flat timing
of both levels together comes from ``check-flat-timing``.

.. table:: Table 2. Slack of the top by mode, run 21 and run 20

   =======  ===============  ===========  =============================
   Mode     Top setup SS     Top hold FF  Flat setup / hold
   =======  ===============  ===========  =============================
   func     +49.6 (+66.2)    +1.9 (+2.0)  +21.4 / +3.2 (+26.1 / +3.1)
   shift    +404.0 (+443.7)  +1.9 (+2.0)  +389.6 / +3.2 (+428.8 / +3.1)
   capture  +49.6 (+66.2)    +1.9 (+2.0)  +21.4 / +3.2 (+26.1 / +3.1)
   bist     +49.6 (+66.2)    +2.4 (+2.0)  +21.4 / +3.3 (+26.1 / +3.1)
   =======  ===============  ===========  =============================

The top's worst setup path is the budget of ``fb_data[113]`` into
``u_in_regs``, and its worst hold at FF a write data bit of engine 3 into
SRAM 3.

.. table:: Table 3. Clock, power and area, runs 21 and 20

   ======================================  ===============  ===============
   Figure                                  Run 21           Run 20
   ======================================  ===============  ===============
   dac_clk skew through the hierarchy, SS  44.4 ps          39.4 ps
   dac_clk skew through the hierarchy, FF  32.6 ps          31.1 ps
   port register skew, top / tile          19.3 / 5.5 ps    25.1 / 5.5 ps
   clock slew, top / tile                  38.2 / 32.9 ps   39.1 / 32.9 ps
   power at TT, workload, whole top        77.22 mW         77.07 mW
   cell area of the top                    4,422.2 um2      4,309.4 um2
   static IR drop, tile + top              1.92%            1.99%
   scan chains of the top                  244 to 245       242 to 244
   cells added by the top's layout         9,097            8,095
   ======================================  ===============  ===============

The top's power splits as below (``make power-split`` on run 21's
sign-off).

.. table:: Table 4. Power of the top at TT on the workload, run 21

   ============  ======  =======
   Group         Cells   mW
   ============  ======  =======
   clock tree    755     3.769
   registers     6,380   7.124
   repair cells  8,340   2.664
   spare cells   840     0.080
   other logic   11,174  1.198
   tiles         8       36.954
   SRAMs         4       25.435
   total                 77.223
   ============  ======  =======

The census
==========

Commit ``5f2a20e`` was built again the same day with ``make handoff`` at
eight threads after run 21's hand-off, and gave release 2.0's top cell for cell
(8,095 cells added). The two tops differ only in the AHB slave, and their
census by step is compared below.

.. table:: Table 5. Cells added by the top's layout, run 21 and release 2.0 rebuilt

   ==========================  ========  ===========
   Step                        Run 21    Release 2.0
   ==========================  ========  ===========
   port buffers                1,239     1,254
   slew and load, placement    3,273     3,285
   setup repair                2,576     2,200
   hold repair                 1,198     680
   clock tree and delay        755       619
   scan lockups, ties          56        57
   total                       9,097     8,095
   ==========================  ========  ===========

The 17 new flops do not explain a thousand cells. Global placement of the
west strip came out in another arrangement: the scheduler's registers moved
from the south half to the north half, and the AHB slave, the register
file and engine 0 moved south, the slave next to its pins. On that
placement the tree builder made 503 leaves of 12 sinks (median) for dac_clk, against 432
of 14, and 670 tree cells against 558. The latest sinks of the tree are the
output registers of the east strip, which are asked 15 ps late, and in run
21 the trunk to them runs 60 um north and back along the channels, so
every dac_clk sink arrives about 45 ps later (mean 483 against 438 ps at
SS after the tree). With the later tree came 146 more hold cells on the
data inputs and 300 more on the top's scan hops, where 876 steps onto a
later leaf remained after the chains were ordered by leaf, against 756.

Trial 10
--------

The tree step's log of run 21 gave the cause that the flow could act on.
The builder keeps back part of the skew limit for what cells, legalizing
and routing add to the tree, 54 ps on run 21's placement and 58 ps on
release 2.0's, and with the flow's limit of 30 ps that reserve took up the
whole limit:

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: 54 ps are kept back for what cells, legalizing and
   routing may add to a tree with skew on purpose (they mostly add less), which takes up the
   limit of 30 ps. A limit of about 62 ps leaves room.

Trial 10 built run 21's top with the limit at 62 ps and nothing else
changed, from the same synthesis and placement, with ``make handoff`` at
eight threads. The builder then kept the skew of the pins' latencies alone
(the input registers early, the output registers late), and the tree
arrived 62 ps earlier. Its sign-off with ``--only
slack,clocks,power,electrical`` passed, and the census came within the
bound.

.. table:: Table 6. The top's tree at a skew limit of 30 and 62 ps, run 21's placement

   ========================================  ============  ============
   Figure                                    30 ps         62 ps
                                             (run 21)      (trial 10)
   ========================================  ============  ============
   dac_clk tree buffers / leaves             670 / 503     633 / 482
   mean arrival at the registers, SS         483.4 ps      421.3 ps
   register skew after the tree, SS          44.1 ps       50.9 ps
   tree and delay cells in the census        755           710
   hold cells in the census                  1,198         838
   on the data inputs / the top's scan hops  392 / 568     184 / 456
   setup cells in the census                 2,576         2,551
   cells added by the top's layout           9,097         8,683
   setup at SS / hold at FF, sign-off        +49.6 / +1.9  +38.4 / +2.9
   power at TT, whole top                    77.22 mW      76.87 mW
   ========================================  ============  ============

Commit ``75ea13f`` sets the limit to 62 ps (``TOP_MAX_SKEW`` in the top's
configuration; specification, section 10). The limit only bounds what the
builder spends on skew, and the flat skew of the domain stays within the
specification's 100 ps (run 22, below).

Run 22: the release run
=======================

Run 22 was one ``make signoff HANDOFF_RUN=run22 NUM_CORES=8`` from a clean
checkout of ``75ea13f`` beside the lock, with an empty build folder, on
2026-12-24 from 00:46 to 01:51, partly beside continuous integration of
``3c7097a``. The hand-off took 9 minutes, the tile's sign-off 11, the
top's 26 and the own checks 19. The top came out cell for cell as in
trial 10. The command's summary lines and those of ``signoff run
--release`` on each level were as follows.

.. code-block:: text

   SIGNOFF PASS dem_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dem_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   repair census: PASS 8683 cells added by the layout flow, 840 spares apart, within the bound of 9063
   OWN CHECKS PASS
   SIGNOFF PASS dem_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dem_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's ``--release`` run took 10 minutes, beside the own checks, and
the top's 27, beside continuous integration of ``75ea13f``.

The tile again gave release 2.0's figures. ``runs/signoff.csv`` holds the
figures that run 22's ``--record`` wrote. Continuous integration (15
steps) passed in a clean clone with an empty HOME on ``3c7097a`` and on
``75ea13f``.

.. table:: Table 7. Slack of the top by mode, run 22 and run 21

   =======  ===============  ===========  =============================
   Mode     Top setup SS     Top hold FF  Flat setup / hold
   =======  ===============  ===========  =============================
   func     +38.4 (+49.6)    +2.9 (+1.9)  +26.1 / +3.1 (+21.4 / +3.2)
   shift    +363.4 (+404.0)  +2.9 (+1.9)  +346.2 / +3.1 (+389.6 / +3.2)
   capture  +38.4 (+49.6)    +2.9 (+1.9)  +26.1 / +3.1 (+21.4 / +3.2)
   bist     +38.4 (+49.6)    +2.9 (+2.4)  +26.1 / +3.1 (+21.4 / +3.3)
   =======  ===============  ===========  =============================

The top's worst setup path in run 22 runs inside engine 2, from
``high_word_q`` to ``sum_word_q``, and its worst hold at FF is a scan step
between two store entries of the scheduler (``u_sched.g_store``).

.. table:: Table 8. Clock, power and area, runs 22, 21 and 20

   ======================================  ===============  ===============  ===============
   Figure                                  Run 22           Run 21           Run 20
   ======================================  ===============  ===============  ===============
   dac_clk skew through the hierarchy, SS  50.7 ps          44.4 ps          39.4 ps
   dac_clk skew through the hierarchy, FF  30.4 ps          32.6 ps          31.1 ps
   port register skew, top / tile          20.8 / 5.5 ps    19.3 / 5.5 ps    25.1 / 5.5 ps
   clock slew, top / tile                  38.1 / 32.9 ps   38.2 / 32.9 ps   39.1 / 32.9 ps
   power at TT, workload, whole top        76.87 mW         77.22 mW         77.07 mW
   cell area of the top                    4,365.2 um2      4,422.2 um2      4,309.4 um2
   static IR drop, tile + top              1.91%            1.92%            1.99%
   scan chains of the top                  244 to 245       244 to 245       242 to 244
   cells added by the top's layout         8,683            9,097            8,095
   ======================================  ===============  ===============  ===============

The top's power splits as below (``make power-split`` on the sign-off of
each run). The clock tree gave back 0.27 mW of run 21's figure.

.. table:: Table 9. Power of the top at TT on the workload, runs 22 and 21

   ============  ======  =======  ======  =======
   Group         Cells   mW       Cells   mW
                 run 22  run 22   run 21  run 21
   ============  ======  =======  ======  =======
   clock tree    710     3.498    755     3.769
   registers     6,380   7.114    6,380   7.124
   repair cells  7,971   2.618    8,340   2.664
   spare cells   840     0.080    840     0.080
   other logic   11,144  1.173    11,174  1.198
   tiles         8       36.954   8       36.954
   SRAMs         4       25.435   4       25.435
   total                 76.872           77.223
   ============  ======  =======  ======  =======

Spare cells
===========

The tile's spares are those of release 2.0. At the top, ``check-spares-top``
on run 22's final layout found 56 groups and 840 cells, 93.1 um2, 2.13%
of the top's standard cells, and every standard cell within 19.1 um of a
spare of each type. The tree step put 35 spare flops on their neighbours'
leaves and built 21 into the tree in the channels, and 10 leaf buffers of
run 22's routed netlist clock nothing but 13 of those, as in run 21.

Pictures
========

The picture shows the routed top of run 22 with a white cross on each
group of spare cells (``make runs-pictures``). The tile's picture is that
of run 20.

.. image:: pictures/dem_top.png
   :width: 360

Not checked
===========

* The crossing bench resolves each synchronizer at the first edge, with no
  metastability, and its assertion starts at the rise of the request at
  ``u_xing``, so a field bit slower than the request would trip it where
  the design tolerates one.
* ``check-handoff-sdc`` passed, since the project's and the stand-alone
  SDCs gave the same slack on every port, but its open timer read the
  worst hold of the top at SS as -0.7 ps, on ``fb_data[108]``, and 0.0 ps
  on ``fb_data[111]``, which sign-off reads at +15.6 ps. Run 21 read
  +18.0 ps there. The difference between the two timers was not traced.
* Trial 10 tried one skew limit, the one that the builder named, on one
  placement. Release 2.0's placement was not built at 62 ps, and the
  census of a later change may move again by hundreds of cells.
* No metal-only ECO was run, so the ECO method's rules (specification,
  section 14.5) are untried.
* What the sign-off does not judge on this kit: there is no LVS deck, DRC
  runs on a drawn share of the windows, there are no antenna rules, and
  equivalence is compared with the test controls at 0.
