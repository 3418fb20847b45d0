==========================================================
Runs 18 and 19: release 2.0, folded RTL and spare cells
==========================================================

Release 2.0 takes release 1.2's feedback observation registers into the
RTL and adds spare cells to both levels (specification, section 13). Run 18
is the set of trial builds of 2026-12-23, each from a commit of the
working tree in a checkout of its own, judged by sign-off in whole or in
part. Run 19 is the release run.

The fold
========

Commit ``2888a75`` copies the locked bench of release 1.2, applies
``eco/rtl.patch`` to ``rtl/`` and adds the bench runs ``fb_observe`` and
``zero_sums`` to the design, and takes ``eco/``, the ECO top's
configuration and CI's ECO step out. CI passed on it in a clean clone
(10 steps). The top's bench, coverage and mutants passed there: 96.7% of
all mutants and 90% of control mutants caught, survivors 6, 96 and 100,
the tile's survivors 17, 23, 26 and 94. Every survivor is now settled
beside the locked bench (``make check-survivors``, 234 s): directed
benches kill tile 17 and top 6 and 100, and a sequential proof of the
correlation bank shows tile 23, 26 and 94 and top 96 equivalent and finds
the killed mutants 91 and 30 different.

Trials
======

The trials decided how the spare flops are clocked and how the trees are
built, because the first trial broke the top's power goal. The top's power
is given without the tiles where the run was made with ``--only power``,
and the total adds eight times the tile's figure.

.. table:: Table 1. Trials of release 2.0

   =====  ===========================================  ==========  ==========  ================================
   Trial  Change                                       Tile (mW)   Top (mW)    Result
   =====  ===========================================  ==========  ==========  ================================
   1      spare flops on the dac_clk root net before   4.811       79.166      whole sign-off: every check but
          the tree is built                                                    the power goal and the record
                                                                               passed on both levels
   2      spare flop on the clock net of its nearest   4.798       40.675      east spares on the output
          register within 20 um, east latency                      + tiles     registers' leaves
   3      spare flops with a register near leave the   4.718       40.860      top 633 clock buffers
          tree build and join its leaf after it                    + tiles
   4      tile tree from BUFx4f, x6f, x8 and x12f      4.619       -           tile clock tree 1.06 mW
                                                                               against 1.15 to 1.23
   5      trial 3 and 4 together, the top's pins at    4.619       40.862      77.81 mW, 0.01 over the goal;
          the committed order                                      + tiles     349 of 560 top tree cells BUFx12f
   6      trial 5 without BUFx12f in the top's tree    4.619       40.727      latency 482 ps against 431, skew
          (six threads)                                            + tiles     59 ps, not taken
   7      trial 5 with BUFx6f leaves at the top        4.619       39.995      clock slew 65.4 ps at TT on 7
                                                                   + tiles     pins (limit 60), on SRAM leaves
   8      trial 7, a BUFx12f on each leaf above 40 ps  4.619       40.045      77.00 mW; clocks and slack pass;
          of estimated slew                                        + tiles     commit 5330648
   =====  ===========================================  ==========  ==========  ================================

Trial 1 was ``7d84c8f`` with the goals of ``4f7e15e``, trial 2
``aef18c5``, trials 3 and 4 ``c6425c1``, trial 5 ``113f9ff`` and trial 8
``5330648``. A side trial put each tile spare flop on the nearest clock
gate's net before the tree was built: 4.657 mW, within the tile's spread.
The tile's clock tree drew 1.04 mW in release 1.2, 1.09 to 1.23 mW in the
trials with BUFx12f alone whatever the spare flops' clock, and 1.06 mW with
the four sizes, so the spread came from the tree builder and not from the
spare flops. At the top the spare flops of the channels, which have no
register near, took 57 tree cells and 0.42 mW in trial 2. The cause of the
top's part was found in the tree: 349 of its 560 cells were BUFx12f, against
138 of 544 in release 1.2.

The trials' top was synthesized against the tile view of trial 2, because
the top's synthesis did not depend on the tile's view. Run 19, built from a
clean checkout, synthesized the top against the final tile view and gave a
different top. Commit ``3108f6d`` adds the tile's view to the inputs of the
top's synthesis.

Run 19: the release run
=======================

``make signoff HANDOFF_RUN=run19 NUM_CORES=8`` ran on 2026-12-23 in a clean
checkout of ``5330648`` beside the lock, with an empty build folder. The
hand-off took 7 minutes (both levels from synthesis to GDS and views), the
tile's sign-off 10, the top's 28 and the own checks 20. Both levels ended
in SIGNOFF PASS, and every own check passed but the census.

::

   SIGNOFF PASS dem_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS dem_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   repair census: FAIL 9170 cells added by the layout flow, 840 spares apart, over the bound of 9063
   OWN CHECKS FAIL: repair-census

``signoff run --release`` then ran on each level in the same checkout, one
at a time and with nothing else on the machine, at eight jobs.

::

   SIGNOFF PASS dem_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dem_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``runs/signoff.csv`` holds the figures that run 19's ``--record`` wrote.
Continuous integration (13 steps) passed afterwards in a clean clone with
an empty HOME on commit ``c9e09b9``, which adds only these records.

Timing by mode at SS (setup) and FF (hold) is given below against release
1.2 (run 17), in ps of slack from each level's sign-off run. Flat timing of
both levels together comes from ``check-flat-timing``.

.. table:: Table 2. Slack by mode, release 2.0 and release 1.2

   =======  =============  =============  ===============  ===========  =================
   Mode     Tile setup SS  Tile hold FF   Top setup SS     Top hold FF  Flat setup / hold
   =======  =============  =============  ===============  ===========  =================
   func     +30.6 (+30.5)  +12.9 (+12.7)  +90.9 (+32.0)    +0.8 (+2.1)  +26.1 / +2.6
   shift    +1136.7        +12.9 (+12.7)  +448.2 (+413.6)  +0.8 (+2.1)  +436.7 / +2.6
   capture  +30.6 (+30.5)  +12.9 (+12.7)  +90.9 (+32.0)    +0.8 (+2.1)  +26.1 / +2.6
   bist     -              -              +90.9 (+32.0)    +0.8 (+2.2)  +26.1 / +2.6
   =======  =============  =============  ===============  ===========  =================

Release 1.2's flat figures were setup +20.8 and hold +3.0 ps. The top's
hold at FF is +0.8 ps, on a scan step of the top's chains, within the
flow's hold margin of 2 ps but above 0.

.. table:: Table 3. Clock, power and area, release 2.0 and release 1.2

   ======================================  ===============  ===============
   Figure                                  Release 2.0      Release 1.2
   ======================================  ===============  ===============
   dac_clk skew through the hierarchy, SS  55.3 ps          97.4 ps
   dac_clk skew through the hierarchy, FF  36.0 ps          -
   port register skew, top / tile          27.4 / 5.5 ps    27.0 / 9.7 ps
   clock slew, top / tile                  34.9 / 32.9 ps   54.5 / 26.9 ps
   power at TT, workload, whole top        77.77 mW         76.76 mW
   power of one tile                       4.62 mW          4.60 mW
   cell area of the top                    4,430.6 um2      4,326.6 um2
   cell area of the tile                   3,792.2 um2      3,768 um2
   utilization of the tile, final          60.3%            60.2%
   static IR drop, tile + top              2.02%            1.95%
   cells added by the top's layout         9,170            9,063
   ======================================  ===============  ===============

The top's power splits as below (``make power-split`` on run 19's sign-off).
The top's own cells take 15.38 mW against 14.55 mW in release 1.2, most of
the difference in the clock tree.

.. table:: Table 4. Power of the top at TT on the workload, run 19

   ============  ======  =======
   Group         Cells   mW
   ============  ======  =======
   clock tree    968     4.245
   registers     6,363   7.173
   repair cells  8,200   2.660
   spare cells   840     0.076
   other logic   11,274  1.221
   tiles         8       36.954
   SRAMs         4       25.437
   total                 77.767
   ============  ======  =======

Spare cells
===========

The figures below come from ``check-spares-tile`` and ``check-spares-top``
on the final layouts of run 19.

.. table:: Table 5. Spare cells of release 2.0

   ==========================  ==============  ==============
   Figure                      Tile            Top
   ==========================  ==============  ==============
   groups                      32              56
   cells                       480             840
   area                        53.2 um2        93.1 um2
   share of standard cells     1.40%           2.10%
   largest reach, any type     10.7 um         19.1 um
   type with the largest       AND2x2, BUFx2,  XNOR2x2
   reach                       INVx2, XOR2x2
   spare flops                 32              56
   on a neighbour's leaf       32              37
   on a branch of their own    0               19 (channels)
   ==========================  ==============  ==============

Every spare input is on its group's tie-low net, every output but the
tie-low cells' is open, and every spare flop is clocked from dac_clk. No
spare is on a chain, and the chains hold 241 to 242 flops in the tile and
242 to 244 at the top.

Pictures
========

The pictures show the routed tile and top of run 19 with a white cross on
each group of spare cells (``make runs-pictures``).

.. image:: pictures/dem_tile.png
   :width: 480

.. image:: pictures/dem_top.png
   :width: 360

Not checked
===========

* No metal-only ECO was run on the spares, so the ECO method's new steps
  (design review, Table 5, R1 to R4 and R7) are untried.
* The census was not attempted again after the leaf change of trial 7.
* What the sign-off does not judge on this kit: there is no LVS deck, DRC
  runs on a drawn share of the windows (36 of 72 in the tile), there are no
  antenna rules, and equivalence is compared with the test controls at 0.
