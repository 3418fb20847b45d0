===========================
Carmel-DEM release note 1.0
===========================

Release 1.0 of Carmel-DEM is commit ``644c748``. It was signed off in run
13, recorded in the run log as "Run 13: release 1.0, clean sign-off": one ``make signoff HANDOFF_RUN=run13`` from a
clean checkout with an empty build folder, then ``signoff run --release``
on each level. Figures in this note come from run 13 unless another run is
named.

Contents
========

* The RTL of the tile ``dem_tile`` and the top ``dem_top``, frozen at
  commit ``7907593``: segmentation and LFSR-driven scrambling of 78 unary
  cells a phase, mismatch correlation in the tiles, capture scheduling,
  residuals and the fold of the tiles' partial sums into four 256 x 32
  SRAMs, an AHB-Lite slave, memory BIST (March C-) under an IEEE 1149.1
  TAP, and 178 scan chains.
* The layout flow of both levels, from the RTL to routed GDS, with its
  constraints for layout and for the func, shift, capture and bist modes,
  the floorplans with their fixed outlines, the power grids and bump plan,
  the clock trees and the ECO stages.
* The hand-off that ``make signoff`` writes for each level into
  ``build/handoff``: routed GDS, LEF abstract, Liberty at SS, TT and FF,
  netlists with and without supply pins, SPEF, the SDC of each mode, the
  scan chain file, the pin order and a manifest naming the run and commit.
  The hand-off is rebuilt from the sources and is not committed.
* The committed pin order of both levels (``doc/pins``), which
  ``make check-pins`` compares with each routed level.
* The specification, the interface document, the integration notes, the
  design review and the run records.
* The bench, the own checks of the layout (``make own-checks``) and
  continuous integration (``make ci``).

Results
=======

* ``make signoff``: SIGNOFF PASS on ``dem_tile`` (27 checks) and on
  ``dem_top`` (29 checks), with the locked limits and the die-area goals,
  and all 14 own checks passed, among them the final-netlist simulation
  that runs memory BIST through the TAP to a pass on all four SRAMs.
* ``signoff run --release`` on the layouts of run 13: SIGNOFF PASS on
  ``dem_tile`` (28 checks) and on ``dem_top`` (30 checks), with the record
  check equal to run 13's figures and nothing open.
* Timing at 1.2 GHz: tile setup +30.5 ps at SS and hold +12.7 ps at FF;
  top setup +52.1 ps at SS and hold +8.5 ps at FF in every mode; both
  levels flat, setup +25.0 ps and hold +9.2 ps.
* Static IR drop 0.28% (tile) and 1.66% (top), 1.94% together against the
  2.4% at peak power. Power in the workload at TT: 4.60 mW a tile,
  77.29 mW for the block with each SRAM at 3 mW.
* Die areas 6,657.6 um2 (tile) and 75,815 um2 (top), against goals of
  6,660 and 76,000 um2. The design has 223,132 cells, 7.5% of them SLVT.
* Latency 8 cycles from sample to selection in every phase.

Known weak points
=================

* Hold at FF is thin: +8.5 ps at the top (a scan shift path inside the
  engine) and +12.7 ps in the tile, though met in every mode by sign-off.
* The top's flow adds 14,492 cells to its own logic. The hold buffers in
  front of the ``sample_*`` and ``fb_*`` input registers (2,447 cells in
  the data ports' group) grew in run 13 and their cause was not traced.
  The broadcast of capture and residual tags to all eight tiles and the
  residual fan-out take about 1,600 and 1,400 cells.
* The tile's port budgets were derived for the planned 290 um die and are
  pessimistic for the built 274.8 um one.
* The SRAM ``fakeram7_256x32`` has a typical view only, so every timing
  arc through it, the SRAM power of 3 mW and the top's power and drop are
  estimates. The platform's SRAM simulation model fails March C-;
  simulations must use the project's model.
* ``tck`` is defined in shift and capture too, as an added clock entry of
  the top's sign-off configuration beyond the locked func and bist.
* Ten mutants survive within the sign-off's bars (tile 17, 23, 26, 94; top
  6, 96, 100, 103, 108, 109). By reading the RTL none of them changes an
  output; no proof of them was completed.
* What the sign-off does not judge on this kit: there is no LVS deck (the
  GDS is traced to the cells' pins), DRC runs on a drawn share of the
  windows, there are no antenna rules, and equivalence is compared with
  the test controls at 0. The run record lists each of these.

Rebuilding
==========

``make signoff HANDOFF_RUN=NAME`` rebuilds both levels, signs them off and
runs the own checks. The README lists the other targets, and the tools'
own README in ``tools/`` lists the tools, their versions and the step that
each one runs.
