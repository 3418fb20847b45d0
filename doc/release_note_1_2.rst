===========================
Carmel-DEM release note 1.2
===========================

Release 1.2 of Carmel-DEM is commit ``032ae2a``. It adds three
observation registers of the feedback loop to the routed top of release
1.1 by a functional ECO. The tile and its views are those of release 1.1.
It was signed off in run 17, recorded in the run log as "Runs 16 and 17:
release 1.2, functional ECO of the top": one ``make signoff
HANDOFF_RUN=run17`` from a clean checkout with an empty build folder, then
``signoff run --release`` on the tile and on the ECO top. Its ECO top is
that of trial 4 of run 16, cell for cell, so the figures below hold for
both. Releases 1.0 (``644c748``) and 1.1 (``2d28259``) are rebuilt by the
same command from a checkout of their commits.

1 Change
========

Three registers follow the existing map of the register file (interface,
section 5.3). Their read timing through the AHB crossing and their reset
behaviour are given there.

.. table:: Table 1. New registers

   =======  =================  ====  ======================================
   Address  Register           Type  Contents
   =======  =================  ====  ======================================
   0x28     ``FB_ROUND_TRIP``  RO    R of the last accepted feedback
   0x2C     ``FB_ROUND_MAX``   RW    largest R accepted; a write sets -8
   0x30     ``FB_DROP_CAUSE``  RW1C  sticky flags INDEX, STALE, GENERATION,
                                     SPACING (bits 3:0); causes of the last
                                     drop (bits 11:8, read only)
   =======  =================  ====  ======================================

Acceptance, latency (8 cycles, equal across phases) and throughput are
unchanged: the bench's workload measures them as in release 1.1. A late
feedback whose index has been captured an even number of times since is
accepted as the answer to the newest capture, as the one-bit generation of
section 4.2 allows, and ``FB_ROUND_TRIP`` then shows that capture's R.

2 Method
========

The change is kept as patches in ``eco/``: the RTL, and the model and
bench. The build applies them to a copy, synthesizes it with the frozen
script and takes the changed cones by register name: 47 registers, 3 clock
gates and 677 gates, and a new next state for the 33 registers of
``acc_rdata`` and ``acc_err``. A scripted stage then edits the routed top of
release 1.1 with every release cell held in place: the old read
multiplexer (322 cells) is swept, the cones are placed in free sites, the
new flops join the scan chains, the gates and two ungated flops go onto
five dac_clk leaves, touched nets are routed again, and three repair
rounds size the new cells and pad hold. The specification, section 13,
gives every step.

3 Figures
=========

The table compares release 1.1 (run 15) with the ECO top (run 17), each
from its sign-off run.

.. table:: Table 2. Release 1.1 and the ECO top

   ===============================  ===========  =============
   Figure                           Release 1.1  ECO top
   ===============================  ===========  =============
   sign-off                         OPEN         PASS
   setup at SS, every mode but      +98.1 ps     +32.0 ps
   shift
   hold at FF, every mode           +1.8 ps      +2.1 ps
   cell area                        4,254.8 um2  4,326.6 um2
   power at TT, workload            76.61 mW     76.76 mW
   cells added, removed, moved      -            926, 322, 0
   (frozen)
   cells resized (frozen)           -            0
   nets rerouted (frozen)           -            2,794
   scan chains                      241 to 243   241 to 245
   clock skew of dac_clk, flat, SS  55.4 ps      97.4 ps
   mutants, all / control           93.3 / 90%   96.7 / 90%
   ===============================  ===========  =============

Release 1.1 was OPEN only on its own power goal of 75.5 mW, which the
ECO's configuration does not carry. The ECO keeps the cell area goal of
4,410 um2 and adds its own: no cell moved and at most 1,454 added.

4 Hand-off
==========

The hand-off of release 1.2 (``make eco-handoff``, ``build/handoff_1.2``)
holds the tile of release 1.1 and the ECO top, with the same files as
release 1.1. The top's pins, pin order and outline are unchanged, which
sign-off's frozen check and the own pin order check show. The chain file
lists the 47 new flops.

5 Weak points
=============

* Setup at SS fell from +98.1 to +32.0 ps, on the new read multiplexer
  from ``u_xing.addr_q`` to ``u_regs.acc_rdata``.
* The dac_clk skew at SS is 97.4 ps against the 100 ps limit: the 45 gated
  new registers come after their ICGx4 gates, and their clock slew is
  54.5 ps against 60.
* The census counts 9,063 cells added to release 1.1's synthesized
  netlist, 728 of them the ECO's cones, against release 1.1's bound of
  7,250.
* The arrival shift of the release's registers on the five touched leaves
  is not reported, only the hold and skew that result.
* ECO mutant survivor 6, the reset value of one snapshot queue entry of
  tile 0, survives. By reading of the RTL it changes no output, since the
  entry is read only after a capture has written it; no proof was run.
* The weak points of release 1.1 stay: the SRAM has a typical view only,
  and its power is its Liberty power plus the stated 3 mW.
