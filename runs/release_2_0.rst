==========================================================
Runs 18 to 20: release 2.0, folded RTL and spare cells
==========================================================

Release 2.0 takes release 1.2's feedback observation registers into the
RTL and adds spare cells to both levels (specification, section 13). Run 18
is the set of trial builds of 2026-12-23, each from a commit of the
working tree in a checkout of its own, judged by sign-off in whole or in
part. Run 19 is the first release run, at ``5330648``: both levels passed
sign-off, but the census of cells that the top's layout adds missed its
bound. Trial 9 changed the top's clock leaves for the census, and run 20,
at ``5f2a20e``, is the release run of release 2.0.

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
   9      run 19 with a top leaf span of at most       4.619       -           census 8,095 against 9,063;
          80 um (after run 19)                                                 commit 5f2a20e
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

Run 19: the first release run
=============================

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

Run 19's slack is in the run log's table, and its clock, power and area
figures are kept in Table 4 beside run 20's. Continuous
integration (13 steps) passed afterwards in a clean clone with an empty
HOME on commit ``c9e09b9``, which adds only the records of run 19.

The census after run 19
=======================

Run 19's census counted 9,170 cells added by the top's layout against the
bound of 9,063: 949 in the clock tree, against 525 in trial 5, and 1,401
hold buffers, 919 of them on the scan hops of the top's own chains. The
tree's log and the tree itself were read. The top's leaves held 10.7 sinks
on average, at an estimated slew of 32 ps, short of the 33 ps that the
tree builder aims a leaf at, so the largest span of a leaf's sinks, and not
the slew, bounded the leaves. The tree had 892 cells over up to 19 levels.
Neighbouring scan flops on different leaves see the spread of the leaves'
arrivals, and that spread, by reasoning and not by a measurement of each
hop, is what the hold buffers of the scan hops paid for.

Each probe below reran the flow's tree step alone on run 19's placement
with one setting of the tree builder changed, and counted the cells of the
top after that step (spares included), the tree's cells and the hold
buffers that the step inserted. The probes' scripts and builds were not
kept and are not committed.

.. table:: Table 2. The top's tree step on run 19's placement

   ======================================  ==========  ==========  ============
   Setting                                 Top cells   Tree cells  Hold buffers
   ======================================  ==========  ==========  ============
   as run 19 (590 leaves)                  27,140      943         901
   leaf slew at most 40 ps                 26,924      889         705
   leaf slew at most 45 ps                 27,150      927         751
   at most 30 sinks a leaf                 27,100      860         860
   leaf span at most 60 um                 26,484      734         441
   leaf span at most 80 um (432 leaves)    26,314      594         450
   leaf span at most 100 um                26,538      586         590
   leaf span at most 120 um                26,321      721         332
   span 80 um and slew at most 40 ps       26,962      915         713
   ======================================  ==========  ==========  ============

The span of 80 um gave the fewest cells and the fewest tree cells but one,
and is the setting of commit ``5f2a20e`` (``TOP_LEAF_DIAMETER`` in the
top's configuration; specification, section 10). Trial 9 built the top of
that setting from run 19's synthesis and tile, with ``make handoff`` at
eight threads: 558 tree cells in 432 leaves, and a census of 8,095 cells,
600 of them in the clock tree and 680 hold buffers, 268 on the top's scan
hops. Its top sign-off was stopped with the machine after 23 checks had
passed, so it is not counted; its instances' power summed 0.7 mW below run
19's.

Run 20: the release run
=======================

``make signoff HANDOFF_RUN=run20 NUM_CORES=8`` ran on 2026-12-23 in a clean
checkout of ``5f2a20e`` beside the lock, with an empty build folder, from
08:13 to 09:07 UTC: the hand-off took 8 minutes, the tile's sign-off 9,
the top's 22 and the own checks 15. Both levels ended in SIGNOFF PASS and
every own check passed. The census gave trial 9's figure to the cell.

::

   SIGNOFF PASS dem_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS dem_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   repair census: PASS 8095 cells added by the layout flow, 840 spares apart, within the bound of 9063
   OWN CHECKS PASS

``signoff run --release`` then ran on each level in the same checkout, one
at a time and with nothing else on the machine, at eight jobs.

::

   SIGNOFF PASS dem_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dem_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's run took 8.5 minutes and the top's 23.

``runs/signoff.csv`` holds the figures that run 20's ``--record`` wrote.
Continuous integration (13 steps) passed in a clean clone with an empty
HOME on ``5f2a20e`` before the release run.

Timing by mode at SS (setup) and FF (hold) is given below for run 20, with
release 1.2 (run 17) in brackets, in ps of slack from each level's
sign-off run. Flat timing of both levels together comes from
``check-flat-timing``. The tile's figures and picture are those of run 19.

.. table:: Table 3. Slack by mode, release 2.0 (run 20) and release 1.2

   =======  =============  =============  ===============  ===========  =================
   Mode     Tile setup SS  Tile hold FF   Top setup SS     Top hold FF  Flat setup / hold
   =======  =============  =============  ===============  ===========  =================
   func     +30.6 (+30.5)  +12.9 (+12.7)  +66.2 (+32.0)    +2.0 (+2.1)  +26.1 / +3.1
   shift    +1136.7        +12.9 (+12.7)  +443.7 (+413.6)  +2.0 (+2.1)  +428.8 / +3.1
   capture  +30.6 (+30.5)  +12.9 (+12.7)  +66.2 (+32.0)    +2.0 (+2.1)  +26.1 / +3.1
   bist     -              -              +66.2 (+32.0)    +2.0 (+2.2)  +26.1 / +3.1
   =======  =============  =============  ===============  ===========  =================

Release 1.2's flat figures were setup +20.8 and hold +3.0 ps. The top's
worst setup path, from ``u_residual.seq_phase_q`` to
``u_residual.s0_triple_q``, has 24.7 ps less slack than in run 19 (+90.9).
The top's hold at FF is +2.0 ps, on a scan step between two store entries
of the scheduler (``u_sched.g_store``), against +0.8 ps in run 19.

.. table:: Table 4. Clock, power and area, runs 20 and 19 and release 1.2

   ======================================  ===============  ===============  ===============
   Figure                                  Run 20           Run 19           Release 1.2
   ======================================  ===============  ===============  ===============
   dac_clk skew through the hierarchy, SS  39.4 ps          55.3 ps          97.4 ps
   dac_clk skew through the hierarchy, FF  31.1 ps          36.0 ps          -
   port register skew, top / tile          25.1 / 5.5 ps    27.4 / 5.5 ps    27.0 / 9.7 ps
   clock slew, top / tile                  39.1 / 32.9 ps   34.9 / 32.9 ps   54.5 / 26.9 ps
   power at TT, workload, whole top        77.07 mW         77.77 mW         76.76 mW
   power of one tile                       4.62 mW          4.62 mW          4.60 mW
   cell area of the top                    4,309.4 um2      4,430.6 um2      4,326.6 um2
   cell area of the tile                   3,792.2 um2      3,792.2 um2      3,768 um2
   utilization of the tile, final          60.3%            60.3%            60.2%
   static IR drop, tile + top              1.99%            2.02%            1.95%
   cells added by the top's layout         8,095            9,170            9,063
   ======================================  ===============  ===============  ===============

The top's power splits as below (``make power-split`` on run 20's sign-off).
The top's own cells take 14.68 mW against 15.38 mW in run 19 and 14.55 mW
in release 1.2; the clock tree alone gave back 0.68 mW of run 19's figure.

.. table:: Table 5. Power of the top at TT on the workload, runs 20 and 19

   ============  ======  =======  ======  =======
   Group         Cells   mW       Cells   mW
                 run 20  run 20   run 19  run 19
   ============  ======  =======  ======  =======
   clock tree    619     3.568    968     4.245
   registers     6,363   7.149    6,363   7.173
   repair cells  7,474   2.668    8,200   2.660
   spare cells   840     0.076    840     0.076
   other logic   11,275  1.220    11,274  1.221
   tiles         8       36.954   8       36.954
   SRAMs         4       25.437   4       25.437
   total                 77.072           77.767
   ============  ======  =======  ======  =======

Spare cells
===========

The figures below come from ``check-spares-tile`` and ``check-spares-top``
on the final layouts of run 20, and the spare flops' clocks from the top's
tree step log.

.. table:: Table 6. Spare cells of release 2.0, run 20

   ==========================  ==============  ==============
   Figure                      Tile            Top
   ==========================  ==============  ==============
   groups                      32              56
   cells                       480             840
   area                        53.2 um2        93.1 um2
   share of standard cells     1.40%           2.16%
   largest reach, any type     10.7 um         19.1 um
   type with the largest       AND2x2, BUFx2,  XNOR2x2
   reach                       INVx2, XOR2x2
   spare flops                 32              56
   on a neighbour's leaf       32              37
   built into the tree         0               19 (channels)
   on a leaf of spares only    0               14, on 9 leaves
   ==========================  ==============  ==============

The last row was counted from run 20's routed netlist of the top: 9 leaf
buffers clock nothing but 14 channel spare flops, and the other 5 spare
flops built into the tree share a leaf with registers.

The top's share is 2.16% against run 19's 2.10%, because the top's
standard cells shrank by 121 um2 while the spares stayed. Every spare input
is on its group's tie-low net, every output but the tie-low cells' is
open, and every spare flop is clocked from dac_clk. No spare is on a chain,
and the chains hold 241 to 242 flops in the tile and 242 to 244 at the
top.

Pictures
========

The pictures show the routed tile and top of run 20 with a white cross on
each group of spare cells (``make runs-pictures``).

.. image:: pictures/dem_tile.png
   :width: 480

.. image:: pictures/dem_top.png
   :width: 360

Not checked
===========

* No metal-only ECO was run on the spares, so the ECO method's new steps
  (design review, Table 5, R1 to R4 and R7) are untried.
* The probes of Table 2 were single runs of the tree step; the tree
  builder's result changes much with small changes of its input, so their
  order may not hold on another placement.
* What the sign-off does not judge on this kit: there is no LVS deck, DRC
  runs on a drawn share of the windows (36 of 72 in the tile), there are no
  antenna rules, and equivalence is compared with the test controls at 0.
