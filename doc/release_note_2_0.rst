===========================
Carmel-DEM release note 2.0
===========================

Release 2.0 of Carmel-DEM is commit ``5330648``. It is the next
base after release 1.2: the feedback observation registers are part of
the RTL, and both levels carry spare cells, so that a later fix can be
made in metal alone. It was signed off in run 19, recorded in the run log
as "Runs 18 and 19: release 2.0, folded RTL and spare cells": one ``make
signoff HANDOFF_RUN=run19`` from a clean checkout with an empty build
folder, then ``signoff run --release`` on the tile and on the top. Both
levels ended in SIGNOFF PASS, and every own check passed but the census of
cells that the top's layout adds, which missed its bound (section 5).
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
   share of standard cells     1.40%           2.10%
   largest reach, any type     10.7 um         19.1 um
   spare flops                 32              56
   ==========================  ==============  ==============

3 Figures
=========

The table compares release 1.2 (run 17) with release 2.0 (run 19), each
from its sign-off run and own checks.

.. table:: Table 2. Release 1.2 and release 2.0

   ===============================  =============  =============
   Figure                           Release 1.2    Release 2.0
   ===============================  =============  =============
   sign-off, tile / top             PASS / PASS    PASS / PASS
   setup at SS, top, every mode     +32.0 ps       +90.9 ps
   but shift
   hold at FF, top, every mode      +2.1 ps        +0.8 ps
   setup at SS / hold at FF, tile   +30.5 / +12.7  +30.6 / +12.9
   flat setup / hold                +20.8 / +3.0   +26.1 / +2.6
   dac_clk skew, flat, SS           97.4 ps        55.3 ps
   cell area, top                   4,326.6 um2    4,430.6 um2
   cell area, tile                  3,768 um2      3,792.2 um2
   power at TT, workload            76.76 mW       77.77 mW
   power of one tile                4.60 mW        4.62 mW
   static IR drop, tile + top       1.95%          2.02%
   cells added by the top's layout  9,063          9,170
   scan chains, top                 241 to 245     242 to 244
   mutants, all / control, top      96.7 / 90%     96.7 / 90%
   ===============================  =============  =============

The goals of release 2.0 are met but the census: cell area 4,430.6 against
4,503.1 um2 and power 77.77 against 77.8 mW. The census counts 9,170 added
cells against the bound of 9,063 and is listed in ``signoff/pending``.

4 Flow changes
==============

Three changes of the flow came from the trials of run 18, because the
first trial broke the top's power goal (79.17 mW against 77.8).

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

5 Weak points
=============

* The census misses its bound by 107 cells. The top's clock tree holds 949
  cells, against 525 in trial 5 of run 18, because its ``BUFx6f`` leaves
  take more leaf buffers. No attempt was made at the census after that
  change.
* The power goal is met by 0.03 mW. The trials of the same flow spread by
  about 0.2 mW at the top and 0.2 mW a tile.
* Hold at FF is +0.8 ps at the top, on a scan step of the top's chains,
  and +2.6 ps flat.
* The spares have not been used by an ECO yet, and the ECO method's new
  steps for metal-only fixes (specification, section 14) are untried.
* A spare flop on a gated leaf of the tile is clocked only while that gate
  is open, and 19 spare flops in the top's channels sit on branches of
  their own.
* The weak points of earlier releases stay: the SRAM has a typical view
  only, and its power is its Liberty power plus the stated 3 mW.
