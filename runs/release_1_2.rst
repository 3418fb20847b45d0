=========================================================
Runs 16 and 17: release 1.2, functional ECO of the top
=========================================================

Release 1.2 adds the feedback round trip and drop cause registers of the
interface (section 5.3) to the routed top of release 1.1 as a functional
ECO (specification, section 13). Run 16 is the set of trial builds of the
ECO stage on 2026-12-22, each signed off in part or in whole with
``signoff/dem_top_eco.toml``. Release 1.1 was first rebuilt in the working
tree by ``make handoff``, and sign-off of its top (``--only
slack,electrical,frozen``) gave run 15's figures again: setup +98.1 ps at
SS, hold +1.8 ps at FF. The tile's sign-off passed with run 15's figures.

The change
==========

The patch (``eco/rtl.patch``) adds ``dem_fb_monitor`` to the register file
and two outputs to the scheduler. The frozen synthesis script gives 17,779
cells for the patched copy against 17,816 for release 1.1: the difference
is negative, because unchanged logic is restructured too. The cones taken
by register name (``flow/dem_top_eco/eco_cones.py``) are given below.

.. table:: Table 1. Cones of the ECO's synthesis

   ==========================================  =====
   Cells                                       Count
   ==========================================  =====
   new registers                               47
   new clock gates                             3
   gates of the cones                          677
   cells added from the cones                  727
   release registers with a new next state     33
   ==========================================  =====

The bound on added cells, 1,454, is twice the 727 cone cells and was
committed before the first ECO layout run.

Edit and repair
===============

The ECO stage (``make eco-layout``) edits the routed top of release 1.1 in
one session and then runs three repair rounds, each in a session of its
own, as the specification's section 13.2 lists them. In the final trial
the edit swept 322 cells of the old read multiplexer, stitched the 47 new
flops into chains of 241 to 245 flops, and put the three gates and two
ungated flops on five leaves free of port and store registers and with 10
ps of hold. The first repair round sized the cones and added 190 cells (37
slew buffers, 4 fanout buffers, 112 delay cells of the hold guard and the
hold repair's own), the second 8 and the shift round none.

Four trials decided the method. Each is listed with what sign-off or the
own checks read on it.

.. table:: Table 2. Trials of the ECO stage

   =====  ===============================================  =================================
   Trial  Change                                           Result
   =====  ===============================================  =================================
   1      first complete stage; repair by sizing, then     23 checks passed; fanout 50, 42
          buffers only for what sizing leaves               and 41 over the limit of 40; hold
                                                           at FF +1.5 ps
   2      ECO nets of over 32 loads split; leaves with     slack, electrical, clocks, frozen
          under 10 ps of hold left out                     passed; hold at FF +1.2 ps
   3      hold guard on register ends under 5 ps, new or   hold at FF +2.1 ps; own check
          0.2 ps worse than in the release                 check-skew 129.6 ps (limit 100)
   4      ICGx4 gates without the buffer behind them       skew 97.4 ps; slack, electrical,
                                                           clocks, frozen passed
   =====  ===============================================  =================================

Before trial 1, setup repair with buffers added 656 buffers in one step for
a miss of 401 ps on the read multiplexer, and 548 when it followed two
rounds of sizing (-6.8 ps left). Sizing a few cells at a time reached +5.1
ps with none, so the repair rounds size first.

In trial 2 the worst hold at FF was a scan step of the code store into
``u_engine_2.rdata_q[16]``, a path the ECO does not touch: +2.2 ps in the
release and +1.1 ps after the ECO, in a session of the project's own on
sign-off's parasitics. Its data wire lost 0.3 ps of coupling, and the
capture leaf came 0.6 ps later. The flow's extraction read it 2.5 ps
thicker, so the hold guard pads every register end under 5 ps that the
ECO made worse.

Figures
=======

The frozen figures of trial 4 are given below.

.. table:: Table 3. Frozen figures, trial 4

   ==============  =====
   Figure          Value
   ==============  =====
   cells_added     926
   cells_removed   322
   cells_resized   0
   cells_moved     0
   nets_rerouted   2,794
   ==============  =====

The worst slack by mode, release 1.1 (sign-off of the rebuilt top, equal
to run 15) against trial 4, is given below. Setup at SS is the read
multiplexer's path from ``u_xing.addr_q`` to ``u_regs.acc_rdata``; hold at
FF is the SRAM write data path into ``u_sram_3``.

.. table:: Table 4. Worst slack by mode, release 1.1 / ECO trial 4 (ps)

   =======  ===============  ===============  =============  ===========
   Mode     Setup, SS        Setup, FF        Hold, SS       Hold, FF
   =======  ===============  ===============  =============  ===========
   func     +98.1 / +32.0    +221.7 / +220.3  +16.6 / +16.1  +1.8 / +2.1
   capture  +98.1 / +32.0    +221.7 / +220.3  +16.6 / +16.1  +1.8 / +2.1
   bist     +98.1 / +32.0    +221.7 / +220.3  +16.6 / +16.1  +1.8 / +2.2
   shift    +425.6 / +413.6  +638.9 / +633.4  +16.6 / +16.1  +1.8 / +2.1
   =======  ===============  ===============  =============  ===========

.. image:: pictures/dem_top_eco.png
   :width: 360

The picture (``make eco-picture``, ``flow/dem_top_eco/picture_eco.tcl``)
shows the ECO top of trial 4 with its 926 added cells marked. They lie in
the west strip beside the register file and the scheduler.

Sign-off of trial 4
===================

Trial 4 (commit ``67fa9fb``) was then signed off whole, after a sign-off
of the tile in the same tree, with ``--record``. The verdict and its main
lines are given below.

.. code-block:: text

   SIGNOFF PASS dem_top_eco: 30 passed; not applicable: antenna, rebuilt,
   faults, record

   PASS  frozen    11 of 11 items passed
   PASS  bench     17 of 17 items passed
   PASS  equiv     6 of 6 items passed
   PASS  slack     84 of 84 items passed
   PASS  clocks    44 of 44 items passed; slew 54.514 ps (at most 60) at
                   u_regs.u_fb_monitor.round_trip_last[2]/CLK
   PASS  ir        drop/VDD 1.671 % (at most 1.9)
   PASS  power     76.76 mW on the run test=workload, mode func, corner TT
   PASS  mutants   all 96.667 % (29 of 30), control 90 % (18 of 20, 3
                   others proved equivalent)
   PASS  goals     cells_moved 0, cells_added 926 (at most 1454),
                   cell_area_um2 4326.6 (at most 4410)

The own checks on the ECO top (``make own-checks-eco``) passed but the
census, which counts 9,063 added cells against release 1.1's bound of
7,250; 728 of them are the ECO's cones. Flat skew of dac_clk at SS is
97.4 ps (release 1.1: 55.4 ps), because the gated new registers come after
their gates.

.. table:: Table 5. Power and area of the top, release 1.1 (run 15) and the ECO (trial 4)

   ==========================  ===========  ===========
   Figure                      Release 1.1  ECO
   ==========================  ===========  ===========
   cell area (um2)             4,254.8      4,326.6
   power at TT, workload (mW)  76.61        76.76
   clock tree (mW)             3.33         3.35
   registers (mW)              7.08         7.10
   repair cells (mW)           2.76         2.85
   other logic (mW)            1.23         1.25
   top's own cells (mW)        14.40        14.55
   ==========================  ===========  ===========

Release 1.1's split is run 15's (runs 14 and 15, Table 8); the ECO's is
``make power-split`` on the ECO's sign-off run, which counts the ECO's
cones (0.057 mW) among the repair cells. The tiles' 36.78 mW and the SRAMs' 25.44 mW are the same in both.

What was not run
================

* The arrival shift of the release's sinks on the five touched leaves is
  not reported; only the hold and skew that result are.
* The global route congestion report of the ECO stage was not read, and no
  count of free sites was made before placing; every cell was placed
  within 6.4 um of its start.
* Clock and band nets are not held as special wires while the touched nets
  are routed, and ``nets_rerouted`` is not compared with the list of
  touched nets.
* No proof was run for ECO survivor 6 (bit 9 of the reset value of entry
  23 of tile 0's snapshot queue). By reading of the RTL it changes no
  output, since the entry is read only for an accepted feedback of tag 23,
  whose capture writes it first.
* The release runs of 1.2 (a clean ``make signoff`` and ``--release``) are
  run 17, below.

Run 17: sign-off of release 1.2
===============================

Run 17 is one ``make signoff HANDOFF_RUN=run17 NUM_CORES=8`` from a clean
clone of commit ``032ae2a`` with an empty build folder, then ``signoff run
--release`` on the tile and on the ECO top with nothing else on the
machine. The clone for ``make signoff`` stood outside the folder beside
which the lock lies, so its lock checks were not applicable; the
``--release`` runs were made from a clone of the same commit beside the
lock, on the same build folder, and their lock checks ran.

.. table:: Table 6. Steps of make signoff, run 17 (UTC, 2026-12-22 and 23)

   ===========================  ========  ========
   Step                         Start     End
   ===========================  ========  ========
   hand-off of release 1.1      22:39:33  22:46:49
   sign-off dem_tile            22:46:49  22:56:53
   sign-off dem_top             22:56:53  23:22:40
   own checks                   23:22:40  23:35:57
   ECO layout, views, hand-off  23:35:57  23:39:32
   sign-off dem_top_eco         23:39:32  00:04:51
   own checks of the ECO top    00:04:51  00:17:16
   ===========================  ========  ========

The verdicts of ``make signoff`` are given below. Release 1.1's top keeps
its listed power goal, and both own check runs miss only the census.

.. code-block:: text

   SIGNOFF PASS dem_tile: 26 passed; not applicable: lock, frozen, macros,
   antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dem_top (not signed off): 27 passed; open: goals; not
   applicable: lock, frozen, antenna, rebuilt, faults, record
   OWN CHECKS FAIL: repair-census          (8,228 against 7,250)
   SIGNOFF PASS dem_top_eco: 29 passed; not applicable: lock, antenna,
   rebuilt, faults, record
   OWN CHECKS FAIL: repair-census          (9,063 against 7,250)

The ECO top of run 17 equals trial 4 of run 16: the stage added the same
926 cells, and every sign-off figure of the ECO top but the bench's
simulation time is the same, so the tables above hold for run 17 too.
Flat timing of the ECO top with the tiles gives setup +20.8 ps at SS and
hold +3.0 ps at FF in every mode (release 1.1: +25.0 and +3.1 ps), and its
dac_clk skew is 97.4 ps at SS.

The ``--release`` runs, from the clone beside the lock, passed on both
levels. Their verdicts are given below.

.. code-block:: text

   SIGNOFF PASS dem_tile: 28 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults
   SIGNOFF PASS dem_top_eco: 31 passed; not applicable: antenna, rebuilt,
   faults

   dem_top_eco  PASS  lock     2 of 2 items passed
                PASS  frozen   11 of 11 items passed
                PASS  mutants  3 of 3 items passed; survivors 6, 96, 100
                PASS  goals    8 of 8 items passed
                PASS  record   19 of 19 items passed

The record checks compared both runs' figures with ``runs/signoff.csv`` as
committed at ``032ae2a``, which run 16's sign-off of trial 4 and the tile's
sign-off in the working tree had written, and found them equal.
