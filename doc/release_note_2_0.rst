===========================
Carmel-DEM release note 2.0
===========================

Release 2.0 of Carmel-DEM is commit ``5f2a20e``. It is the next
base after release 1.2: the feedback observation registers are part of
the RTL, and both levels carry spare cells, so that a later fix can be
made in metal alone. It was signed off in run 20, recorded in the run log
as "Runs 18 to 20: release 2.0, folded RTL and spare cells": one ``make
signoff HANDOFF_RUN=run20`` from a clean checkout with an empty build
folder, then ``signoff run --release`` on the tile and on the top. Both
levels ended in SIGNOFF PASS, and every own check passed. An earlier
release run, run 19 at ``5330648``, had missed only the census of cells
that the top's layout adds (9,170 against 9,063); the top's clock leaves
were changed for it (section 4).
Releases 1.0 (``644c748``), 1.1 (``2d28259``) and 1.2 (``032ae2a``) are
rebuilt by the same command from a checkout of their commits.

1 RTL change
============

The one RTL change is release 1.2's: the feedback round trip and drop
cause registers (``FB_ROUND_TRIP``, ``FB_ROUND_MAX``, ``FB_DROP_CAUSE`` at
0x28 to 0x30, interface, section 5.3) and the scheduler outputs that feed
them, in ``rtl/dem_fb_monitor.sv``, ``rtl/dem_regs.sv``,
``rtl/dem_sched.sv`` and ``rtl/dem_top.sv``. The tile's RTL is unchanged.
The bench is the locked bench of release 1.2, with its twelve runs. The
registers and their timing through the AHB crossing behave as in release
1.2, so software written for release 1.2 runs unchanged.

2 Spare cells
=============

Each group holds fifteen cells on two rows: ``INVx2``, ``BUFx2``,
``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x2``, ``XNOR2x2``,
``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``SDFHx1``, two ``TIELOx1`` and one
``TIEHIx1``, all LVT. Inputs are tied low, outputs are open, and the gates
and ties are dont_touch. A spare flop sits on the leaf of its nearest
register, or on the root of dac_clk in the top's channels, and is on no
scan chain. The specification, section 13, derives the mix and the grid,
and the integration notes, section 12, give how a metal-only fix uses them.
The hand-off lists every spare (``<level>_spares.csv``).

The spares of each level are listed below, from the release run.

.. table:: Table 1. Spare cells

   ==========================  ==============  ==============
   Figure                      Tile            Top
   ==========================  ==============  ==============
   groups                      32              56
   cells                       480             840
   area                        53.2 um2        93.1 um2
   share of standard cells     1.40%           2.16%
   largest reach, any type     10.7 um         19.1 um
   spare flops                 32              56
   ==========================  ==============  ==============

3 Figures
=========

The table compares release 1.2 (run 17) with release 2.0 (run 20), each
from its sign-off run and own checks.

.. table:: Table 2. Release 1.2 and release 2.0

   ===============================  =============  =============
   Figure                           Release 1.2    Release 2.0
   ===============================  =============  =============
   sign-off, tile / top             PASS / PASS    PASS / PASS
   setup at SS, top, every mode     +32.0 ps       +66.2 ps
   but shift
   hold at FF, top, every mode      +2.1 ps        +2.0 ps
   setup at SS / hold at FF, tile   +30.5 / +12.7  +30.6 / +12.9
   flat setup / hold                +20.8 / +3.0   +26.1 / +3.1
   dac_clk skew, flat, SS           97.4 ps        39.4 ps
   cell area, top                   4,326.6 um2    4,309.4 um2
   cell area, tile                  3,768 um2      3,792.2 um2
   power at TT, workload            76.76 mW       77.07 mW
   power of one tile                4.60 mW        4.62 mW
   static IR drop, tile + top       1.95%          1.99%
   cells added by the top's layout  9,063          8,095
   scan chains, top                 241 to 245     242 to 244
   mutants, all / control, top      96.7 / 90%     96.7 / 90%
   ===============================  =============  =============

The goals of release 2.0 are met: cell area 4,309.4 against 4,503.1 um2,
power 77.07 against 77.8 mW, and 8,095 cells added by the top's layout
against the bound of 9,063.

4 Flow changes
==============

Four changes of the flow came from the trials of run 18, because the
first trial broke the top's power goal (79.17 mW against 77.8), and one
from run 19's census.

* A spare flop with a register within 20 um joins that register's leaf
  after the tree is built and adds no branch. Built into the tree, the
  spares of a tile took 14 clock buffers and 0.21 mW.
* The tile's tree is built from BUFx4f, BUFx6f, BUFx8 and BUFx12f, as the
  top's, instead of BUFx12f alone: 1.06 mW against 1.15 to 1.23 mW.
* The top's leaves are BUFx6f, and a leaf that an SRAM clock pin loads
  beyond 40 ps of estimated slew takes a BUFx12f. Left to the tree builder,
  349 of 560 tree cells were BUFx12f and the tree drew 4.25 mW, against
  3.44 mW.
* The top's signal pins are placed at the committed pin order after the
  pin placer, which moved 769 pins by a few um with the new placement.
* The sinks of one top clock leaf may span 80 um. With the tree builder's
  own span, run 19's leaves held 10.7 sinks at 32 ps of slew, the tree
  took 949 cells in the census and the hold repair 1,401, 919 of them on
  the top's scan hops. At 80 um run 20's census counted 600 and 680, 268
  on the scan hops, and the top drew 0.70 mW less.

5 Weak points
=============

* The power goal is met by 0.73 mW. The trials of the same flow spread by
  about 0.2 mW at the top and 0.2 mW a tile, and the tree builder's result
  changes much with small changes of its input.
* Hold at FF is +2.0 ps at the top, on a scan step between two store
  entries of the scheduler, and +3.1 ps flat.
* The top's spare share is 2.16%, a little above the planned 1 to 2%,
  because the top's standard cells shrank with the smaller tree.
* The spares have not been used by an ECO yet, and the ECO method's new
  steps for metal-only fixes (specification, section 14) are untried.
* A spare flop on a gated leaf of the tile is clocked only while that gate
  is open. The 19 spare flops of the top's channels are built into the
  tree, and in run 20 nine leaf buffers clocked nothing but 14 of them.
* The weak points of earlier releases stay: the SRAM has a typical view
  only, and its power is its Liberty power plus the stated 3 mW.
