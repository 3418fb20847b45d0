=======================================================
Runs 14 and 15: release 1.1, added cells at their cause
=======================================================

Release 1.0 (run 13) added 14,492 cells to the top's synthesized netlist,
45% of its logic cells. Run 14 is the set of trial builds that found the
causes and cut them, and run 15 is the clean sign-off of release 1.1.
The trial builds ran the top's flow and both ECO stages on the tile of run
13, which every build of this release reproduced byte for byte.

Run 14: causes and trials
=========================

A rebuild of release 1.0 in the working tree (trial a) gave run 13's layout
again, with the same census: 14,492 added cells, 4,641.6 um2 of cell area
and 77.29 mW.

Causes
------

The census and the logs of trial a showed five causes, each read from the
paths and repairs that it served.

* Hold padding beyond the margin. On global routes 331 ends missed the
  10 ps margin by 4.9 ps in all, yet hold repair inserted 1,855 buffers:
  after the ninth pass every end met the margin, and the router's hold
  repair went on padding ends against crosstalk, which no limit of the
  specification asks for. The platform's dont-use list also bars every
  ``*xp*`` cell, the HB delay cells among them, so all padding was made of
  plain buffers.
* Slew and load repair on global routes. Before it ran, no net broke a
  slew, load or fanout limit (the worst slew had 124 ps in hand), but the
  router's repair found 3,582 nets "into or over blocks that need sharper
  edges" and inserted 3,252 buffers on them.
* The data ports' hold. The port budgets count from a reference register
  near the mean clock arrival. The reference register of trial a sat behind
  a clock gate of the scheduler's store, and in a hold check the timer takes
  its early arrival (228.7 ps at FF) against the input register's late one
  (269.9 ps), with no common path credited: 41 ps before the uncertainty
  and the hold time. Each sample and feedback bit then needed a delay cell
  and three to five buffers.
* Scan steps between clock leaves. After the tree was built, runs of the
  top's chains were put in leaf order, but 1,951 of their 3,949 steps
  between leaves landed on a leaf clocked later than the one they left,
  and with the 10 ps margin most of them took hold buffers (1,173 on the
  scheduler's store alone).
* Early buffers of timing-driven placement. Its repair at an overflow of
  0.3 added 14.8% of area while the cells were still piled up, and later
  steps took 2,260 of these buffers out again. The scan enable, with about
  6,300 loads, took 588 cells as chains of small buffers.

Trials
------

Each trial changed the flow as listed and was judged by the census, the
cell area and the ECO stage's timing. Trial c stopped in global routing.

.. table:: Table 1. Trial builds of run 14

   =====  =========================================================  ========  ===========
   Trial  Change against the trial before                            Added     Area (um2)
   =====  =========================================================  ========  ===========
   a      release 1.0 rebuilt                                        14,492    4,641.6
   b      HB cells for hold, input registers 20 ps early, no slew    12,313    4,497.0
          and load repair on global routes
   c      hold padded to the margin only, no early placement         -         -
          buffers, scan steps strictly by leaf arrival
   d      as c, scan steps in 10 ps bands of arrival                 8,783     -
   e      output registers 15 ps late, 4 ps bands                    8,688     4,254.2
   f      as e, placement keeps buffers below overflow 0.2           9,924     -
   g      as e, a step onto a later leaf costs 40 um of wire         8,520     4,239.1
   h      as g, no setup repair before the clock tree                9,919     4,437.7
   i      as g, hold margin 4 ps, ECO hold margin 3 ps               8,010     4,207.9
   j      as i, planned repeater trees for the 14 nets to all tiles  8,076     4,218.3
   k      as i, planned scan enable tree                             7,627     4,222.1
   l      as k, setup margin 0                                       8,082     4,271.5
   m      as k, hold margin 2 ps                                     7,031     4,176.6
   n      as m, ECO: 4 ps more hold on the data inputs, slew and     7,055     -
          load repaired on extracted wires
   o      as n, upper levels of the scan enable tree left to repair  7,737     4,322.6
   p      as o, BUFx6f leaves of the scan enable, clock tree cells   7,899     4,230.2
          from BUFx4f to BUFx12f
   q      as p, ECO flags slew over 200 ps, resizes kept drivers     7,899     -
   r      as q, scan enable left to repair (release 1.1)             8,228     4,254.8
   =====  =========================================================  ========  ===========

Trial c overflowed global routing (GRT-0116, 148% of the routable tracks
near the scheduler's store): ordering strictly by arrival left only 54
steps onto later leaves but raised the wire length after the tree from
335,000 to 488,000 um. Trials f and h were worse than e and g and were
dropped, as were l and the planned repeater trees of j: the 14 nets that
reach every tile carry only part of the broadcast group, whose other cells
serve the tiles' own sample codes.

The census moves by several hundred cells between trials that differ only
in one setting, because every change of placement reshapes the clock tree
and the repairs after it. The same inputs give the same layout byte for
byte.

Sign-off of the trials
----------------------

``signoff run --only slack,electrical,clocks`` passed on trial e, with
setup +81.7 ps and hold +1.3 ps. On trial m it found two faults of the
trials' own making:

* Hold at FF -0.4 ps on ``sample_data[95]``. Sign-off's timer takes another
  register near the mean as the budgets' reference than the layout's timer,
  which arrives about 4 ps later at FF, and the ECO stage had left 3.3 ps
  there. The ECO stage now asks 4 ps more hold on the sample and feedback
  inputs.
* 60 pins over the 250 ps slew limit at SS, up to 626 ps, on long scan
  steps driven by a flop's QN and on two nets of the scan enable tree that
  were kept from repair. With slew and load repair skipped on global
  routes, nothing had buffered them. The ECO stage now buffers every net
  over 90% of a slew limit or over a load limit on the extracted wires,
  and only the lowest level of the scan enable tree is kept from repair.

With those two changes (trial n), slack passed (setup +54.2 ps, hold +1.5
ps) and the slew faults fell to the two scan enable nets and six pins at
most 6 ps over the limit.

The planned scan enable tree did not hold. On trial p sign-off found one
leaf at 252 ps, where the ECO stage's extraction read under 225 ps, and
resizing that leaf's driver (trial q) loaded the level above, so that 22
pins reached 284 ps. A variant with leaves of 16 loads and no net kept from
repair broke the limit on 105 pins, up to 784 ps, on scan steps that the
ECO stage had buffered, and missed hold by 1.6 ps. The scan enable was
therefore left to repair, as in release 1.0 (trial r, commit ``1c86ea4``).
On trial r sign-off's slack and electrical checks passed, with setup
+98.1 ps and hold +1.8 ps.

.. table:: Table 2. Sign-off runs of the trials (``--only``)

   =====  =============================  =========  ========  ====================================
   Trial  Checks                         Setup      Hold      Result
   =====  =============================  =========  ========  ====================================
   e      slack, electrical, clocks      +81.7 ps   +1.3 ps   passed
   m      slack, electrical, clocks,     -          -0.4 ps   hold at FF on ``sample_data[95]``,
          power                                               60 pins over the slew limit
   n      slack, electrical              +54.2 ps   +1.5 ps   8 scan enable pins over the limit
   p      slack, electrical, clocks,     -          +1.5 ps   one pin at 252 ps
          power
   q      slack, electrical              +84.2 ps   +1.6 ps   22 pins up to 284 ps
   r      slack, electrical, power       +98.1 ps   +1.8 ps   passed
   =====  =============================  =========  ========  ====================================

Power
-----

Sign-off's power of the top at TT on the workload counts the tiles at their
own run's 4.597 mW each and the SRAMs at their Liberty power and 3 mW each,
and neither moves with the top's layout. The top's own cells were measured
with ``signoff run --only power`` on trials m, o, p and r and split by cell
group (``make power-split`` needs a whole run, so the groups below were
summed from the run's instance table by the same naming rules).

.. table:: Table 3. Power of the top's own cells, TT, workload (mW)

   ==================  ======  ======  ======  ======  ======
   Group               Run 13  m       o       p       r
   ==================  ======  ======  ======  ======  ======
   clock tree          3.209   3.925   4.147   3.421   3.329
   registers           6.860   7.114   7.117   7.091   7.084
   repair cells        3.961   2.591   2.696   2.690   2.760
   other logic         1.048   1.221   1.234   1.240   1.227
   top's own cells     15.078  14.851  15.194  14.442  14.400
   block, with tiles   77.29   77.06   77.41   76.65   76.61
   and SRAMs
   ==================  ======  ======  ======  ======  ======

The repair cells fell by 1.2 mW, but the tree that builds the skewed port
registers took 0.1 to 0.9 mW more, and most of the top's own power is the
registers' clock pins, which the layout does not change. The power goal of
75.5 mW is therefore open, with the census bound (section "Open items").

Proofs of the sign-off
----------------------

The top's mutant check of release 1.0 was killed twice during constant
folding (exit status -9), in run 13's release run and in a clean
``make signoff`` of commit ``1764301``. The kernel log of that machine held
13 out-of-memory kills of Yosys on 21 December. The check builds two models
of the whole top at once, one for the survivors' proofs and one for the
search for unused differences, and flattens the eight tiles into each.
Alone at one job, the proof model took 870.7 s and 22.0 GB and the search
model 813 s and 21.0 GB, and at two jobs or more both are built together,
so the machine's 47 GB ran out. The rounding tables of the split trees
(208 instances of ``dem_split_subtree``) made up about 97% of the design's
operator width, and each table lookup became a full shifter before any
constant was folded. No job count cures this: at one job the proof model
ended 29 s inside its 15-minute limit and each proof then stopped at its
20-second limit, and ``patience`` lengthens the first but not the second.

Since commit ``52f7260`` the top's configuration keeps ``dem_split_subtree``
out of its mutant draw (``[[mutants.keep]]``); the tile's own sign-off still
draws its mutants over it. Both models then took about 1.4 GB, and a run at
eight jobs passed both bars, with the search showing that three mutants
change no output. The survivors of the top are now 5, 27, 96 and 100.

Five compare points of ``u_sched.busy_count`` rest on random cycles in the
``rtl`` check. They are the next state of a registered count of the 24
``busy_q`` bits, which the RTL adds in a chain and the netlist in a tree of
19 full adders. Every register pairs by name, and no solver call came near
its time limit: the points stay undecided at the check's conflict budgets,
which no key of the configuration sets. Outside the sign-off, ABC proved the
extracted cone equal to the RTL's expression in 2.3 s with 70,443
conflicts, and a copy with one gate changed failed. That proof is not one of
the project's checks.

Stand-alone hand-off constraints
--------------------------------

The hand-off now writes, for each mode and corner of each level, an SDC
that needs nothing outside the hand-off folder. OpenROAD, the timer of
sign-off, reads the project's mode SDC on the handed-off netlist and
parasitics, and each budget that the port budget helper gives against a
reference register becomes a figure against the clock edge, the late
arrival of the reference for ``-max`` and the early one for ``-min``.
``make check-handoff-sdc`` times every port with both SDCs and fails on a
difference over 0.5 ps. On the layouts of trial a, every port of the tile
(9 modes and corners) and of the top (12) agreed within 0.001 ps. The
router applies a reference register otherwise (outputs with the early
arrival and a pessimism credit), and stand-alone files written with the
router's reading left the top's outputs 5 to 52 ps short in OpenROAD.

Run 15: release 1.1, clean sign-off
===================================

``make signoff HANDOFF_RUN=run15`` ran from a clean clone of commit
``2d28259`` with an empty build folder, beside the project so that the lock
check could compare the limits, at four threads for the layout and eight
jobs for each sign-off. It rebuilt both levels from their sources to GDS,
wrote the hand-off of both levels, signed off each level with
``--record`` and ran the own checks. A continuous integration run of
commit ``38bca87`` ran beside it during the build and the tile's sign-off.
The tile came out byte for byte as in run 13, and the top's routed DEF is
the same byte for byte as that of trial r.

.. table:: Table 4. Steps of run 15

   ===============================================  ============  ========
   Step                                             Start (UTC)   Minutes
   ===============================================  ============  ========
   both levels to GDS, two ECOs on the top, views,  03:52:09      14.3
   hand-off files
   sign-off of dem_tile                             04:06:25      19.3
   sign-off of dem_top                              04:25:43      49.8
   own checks                                       05:15:29      25.3
   ===============================================  ============  ========

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS dem_tile: 27 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dem_top (not signed off): 28 passed; open: goals; not
   applicable: frozen, antenna, rebuilt, faults, record

   dem_top   PASS  slack   setup/func/SS 0.098134 ns; hold/func/FF, shift,
                           capture and bist 0.001798 ns,
                           u_sched.g_store[21].entry_q[29] to
                           u_sched.g_store[11].entry_q[28]
             PASS  clocks  44 of 44 items passed
             PASS  ir      drop/VDD 1.6697 % (at most 1.9)
             PASS  power   76.61 mW on the run test=workload, mode func,
                           corner TT
             OPEN  goals   6 of 7 items passed; fail power_mw: 76.612 (at
                           most 75.5) [open]
             PASS  mutants 93.3 % of all (28 of 30), 90 % of control (18 of
                           20, 3 others proved equivalent)

The worst setup and hold of the top in each mode are listed below; the tile
gave run 13's figures in every mode.

.. table:: Table 5. Worst slack of the top by mode, run 15 (ps)

   =======  ==========  ==========  ========  ========
   Mode     Setup, SS   Setup, FF   Hold, SS  Hold, FF
   =======  ==========  ==========  ========  ========
   func     +98.1       +221.7      +16.6     +1.8
   capture  +98.1       +221.7      +16.6     +1.8
   bist     +98.1       +221.7      +16.6     +1.8
   shift    +425.6      +638.9      +16.6     +1.8
   =======  ==========  ==========  ========  ========

Added cells, area and power
---------------------------

The census of the final top, run 13 against run 15, by net group and by
the step of the flow that added the cells, is given below
(``make repair-census``).

.. table:: Table 6. Added cells by net group

   =========================  ======  ======
   Group                      Run 13  Run 15
   =========================  ======  ======
   selection, west tiles      11      0
   selection, east tiles      350     0
   scan hops, tiles           1,266   998
   scan hops, top chains      2,118   717
   capture and tag broadcast  1,601   1,107
   residual fan-out           1,418   920
   test controls              774     624
   clock tree                 426     574
   AHB, TAP and SRAM          1,609   730
   data ports                 2,447   1,220
   other                      2,472   1,338
   total                      14,492  8,228
   =========================  ======  ======

.. table:: Table 7. Added cells by step

   =============================  ======  ======
   Step                           Run 13  Run 15
   =============================  ======  ======
   port buffers                   1,011   1,258
   slew and load, placement       5,227   3,197
   slew and load, global route    2,906   0
   slew and load, ECO             -       0
   setup repair                   1,055   2,243
   hold repair                    3,810   900
   clock tree                     404     550
   clock delay chain              22      24
   scan lockups and port buffers  28      28
   tie fan-out                    29      28
   =============================  ======  ======

The top has 25,780 logic cells (31,956 in run 13) on 4,254.8 um2 of cell
area (4,641.6). Its power at TT on the workload splits as below
(``make power-split``, with the tiles at their own run's 4.597 mW).

.. table:: Table 8. Power of the block by cell group (mW)

   ==============  ======  ======
   Group           Run 13  Run 15
   ==============  ======  ======
   clock tree      3.209   3.330
   registers       6.860   7.084
   repair cells    3.961   2.760
   other logic     1.048   1.227
   tiles           36.776  36.776
   SRAMs           25.436  25.436
   total           77.289  76.612
   ==============  ======  ======

The port buffers grew because timing-driven placement no longer takes a
port's buffer out while it builds buffers of its own, and the setup
repair after the clock tree varies with the placement (section "Trials").

Own checks
----------

All own checks ran and all but the repair census passed; ``make signoff``
ended with exit status 2 for that reason, and the census stands in
``signoff/pending``.

.. table:: Table 9. Own checks, run 15

   ======================  ======  ===============================================
   Check                   Result  Figure
   ======================  ======  ===============================================
   check-scan-tile         pass    19 chains of 241 to 242 flops shift on the
                                   routed netlist
   check-scan-top          pass    178 chains of 241 to 243 flops, tiles included
   check-reset             pass    four-state reset simulation
   check-flat-timing       pass    hold at FF +3.1 ps, setup at SS +25.0 ps,
                                   every mode
   check-skew              pass    55.4 ps (dac_clk at SS, both levels flat)
   check-utilization-tile  pass    53.7% at the floorplan
   check-utilization-top   pass    78.9% final, macros included
   check-slvt              pass    7.1% of 216,956 cells
   check-chains            pass    241 to 242 (tile), 241 to 243 (top)
   check-ir-drop           pass    1.94% together, 2.43% at 1.25 times the power
   check-latency           pass    8 cycles, spread 0
   check-mbist             pass    BIST through the TAP to a pass on all four
                                   SRAMs, on the final netlists
   check-band              pass    82.3% least share in the band, 88.2% median
   check-pins              pass    205 tile pins and 1,370 top pins as committed
   repair-census           fail    8,228 added cells, over the bound of 7,250
                                   (open, ``signoff/pending``)
   check-handoff-sdc       pass    every port of 9 (tile) and 12 (top) modes and
                                   corners within 0.001 ps
   ======================  ======  ===============================================

The top's hold at FF in flat timing fell from +9.2 ps (run 13) to +3.1 ps,
as the ECO stage now keeps 3 ps on extracted wires in place of the 10 ps
margin of the flow.

Hand-off
--------

``make signoff`` wrote the hand-off of both levels into ``build/handoff``
from the layouts that it signed off, each folder with a manifest naming
run 15 and commit ``2d28259``, and with the stand-alone SDC of every mode
and corner beside the mode SDCs. The pin order files of both levels equal
the committed ones in ``doc/pins`` apart from the run named in their first
line. The hand-off is not committed; ``make signoff HANDOFF_RUN=NAME``
writes it again from the sources.

Release runs
------------

``signoff run --release`` ran once on each level in the same clone, on the
layouts of run 15, the tile first, with the figures of ``runs/signoff.csv``
that run 15 had just recorded, at eight jobs and with nothing else on the
machine. The tile's run (05:48 to 06:07 UTC) ended in SIGNOFF PASS with 28
checks, the record check included. The top's run started at 06:07 UTC and
ended in SIGNOFF FAIL with 29 checks passed and one failed, the power goal
(76.61 mW against 75.5), which the release bars do not accept as open. Its
record check (19 of 19) and its mutant check, with every survivor proof
run to its end, passed.

Skipped, not applicable or not judged
-------------------------------------

The sign-off lists what it did not apply or judge, with its reason. In run
15 and the release runs:

* ``frozen``, ``rebuilt`` and ``faults``: the configuration freezes
  nothing, lists no rebuilt view and no fault.
* ``antenna``: ASAP7 has no antenna rules.
* ``macros`` and ``levels`` at the tile: the tile holds no macro.
* ``record`` in run 15: ``--record`` wrote the figures and compared none.
* ``lvs``: ASAP7 has no LVS deck, so the sign-off traced the GDS's metal
  and vias to the cells' pins and extracted no device. The SRAMs are black
  boxes taken as their LEF pins, and the tiles were traced to their pins
  at the top.
* ``drc``: the deck ran on a drawn share of the windows (36 of the tile's
  72), and the markers in rules that stock blocks break too are not
  judged.
* ``equiv`` and ``rtl``: compared with ``scan_en`` and ``test_mode`` at 0,
  so the scan outputs are not compared (the own scan shift checks cover
  them). Five compare points of ``u_sched.busy_count`` rest on random
  cycles in the top's ``rtl`` check (section "Proofs of the sign-off").
* ``slack``, ``power`` and ``ir``: paths through the SRAM, its power and
  the drop rest on its typical view and the stated 3 mW, and are
  estimates.
* Mutants: the top's draw keeps ``dem_split_subtree`` out. Survivors are
  tile 17, 23, 26 and 94 and top 5, 27, 96 and 100; top 27 was not read in
  this release.

Pictures
--------

.. image:: pictures/dem_top.png
   :width: 360

The routed top of run 15 (``make runs-pictures``, from the layout of trial
r, which run 15 equals byte for byte). The tile's picture
(``pictures/dem_tile.png``) is that of run 13, whose layout run 15 equals.
