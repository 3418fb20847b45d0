===========================
Carmel-DEM release note 2.1
===========================

Release 2.1 of Carmel-DEM is commit ``75ea13f``. It mends the AHB
crossing against ``hresetn`` and builds the top again from its sources;
the tile is release 2.0's layout. It was signed off in run 22, recorded in
the run log as "Runs 21 and 22: release 2.1, AHB access fields": one
``make signoff HANDOFF_RUN=run22 NUM_CORES=8`` from a clean checkout with
an empty build folder, then ``signoff run --release`` on the tile and on the top.
Both levels ended in SIGNOFF PASS, and every own check passed. An earlier
release run, run 21 at ``9e828c4``, had missed only the census of cells
that the top's layout adds (9,097 against 9,063); the top's clock tree was
changed for it (section 3). Release 2.0 (``5f2a20e``) and the releases
before it are rebuilt by the same command from a checkout of their
commits.

1 RTL change
============

The hclk half of the crossing (``u_ahb``) loads the access fields
(``xaddr``, ``xwrite``, ``xwdata``) only at the edge at which it raises the
request, from the address phase held in two new registers (``haddr_q``,
``hwrite_q``, 17 flops) and from ``hwdata``. ``hresetn`` no longer clears
the fields. In release 2.0 it cleared them at the edge at which the request
fell, while the dac_clk half could still take them, so that with wire
delays a write abandoned by ``hresetn`` could be performed as a mix of held
and cleared bits, at another address. Now such a write is performed as
sent or not at all (interface, section 8), and the fields change at no
edge at which the dac_clk half can take them (specification, section 6.6).
The rest of the RTL, the tile's included, is unchanged, and software
written for release 2.0 runs unchanged.

A bench of the crossing with a delay on every crossing wire and the hclk
phase swept over 100 points (``make check-xing``) found 15 of 100 phases
wrong on release 2.0's slave with 150 ps on the request and 20 to 100 ps on
the fields, and none on release 2.1's. It runs in CI.

2 Document changes
==================

The interface document now gives the outcome of an AHB access against a
dac_clk reset by the edge at which the dac_clk half takes the request
(section 6), the rows of section 8 follow it, and the specification and
the integration notes no longer say that every access during the reset
gets ERROR. Captures must be disabled during memory BIST, since the drain
held by the BIST can wrap an accumulator. The interface also gives the
edges of residuals, drains, busy tags, register writes and BIST, the hclk
range and the ERROR response of the hclk half.

3 Flow change
=============

The top's clock tree is built with a skew limit of 62 ps instead of 30.
The tree builder keeps back 54 to 58 ps of the limit for what cells,
legalizing and routing add, and at 30 ps that reserve took up the whole
limit. On run 21's placement the tree then took 755 cells in the census
and arrived at a mean of 483 ps at SS, and hold repair took 1,198 cells.
At 62 ps the same placement took 710 tree cells at 421 ps and 838 hold
cells, and the census came to 8,683.

4 Figures
=========

The table compares release 2.0 (run 20) with release 2.1 (run 22), each
from its sign-off run and own checks.

.. table:: Table 1. Release 2.0 and release 2.1

   ===============================  =============  =============
   Figure                           Release 2.0    Release 2.1
   ===============================  =============  =============
   sign-off, tile / top             PASS / PASS    PASS / PASS
   setup at SS, top, every mode     +66.2 ps       +38.4 ps
   but shift
   hold at FF, top, every mode      +2.0 ps        +2.9 ps
   setup at SS / hold at FF, tile   +30.6 / +12.9  +30.6 / +12.9
   flat setup / hold                +26.1 / +3.1   +26.1 / +3.1
   dac_clk skew, flat, SS           39.4 ps        50.7 ps
   cell area, top                   4,309.4 um2    4,365.2 um2
   power at TT, workload            77.07 mW       76.87 mW
   static IR drop, tile + top       1.99%          1.91%
   cells added by the top's layout  8,095          8,683
   scan chains, top                 242 to 244     244 to 245
   spare share, top                 2.16%          2.13%
   mutants, all / control, top      96.7 / 90%     96.7 / 90%
   ===============================  =============  =============

The goals of release 2.1, those of release 2.0, are met: cell area
4,365.2 against 4,503.1 um2, power 76.87 against 77.8 mW, and 8,683 cells
added by the top's layout against the bound of 9,063.

5 Weak points
=============

* The census moves by hundreds of cells with small changes of the top's
  input. After the change of one module, global placement arranged the
  west strip otherwise and run 21 missed the bound; the skew limit was
  tried at one value on one placement.
* The power goal is met by 0.93 mW.
* Hold at FF is +2.9 ps at the top, on a scan step between two store
  entries of the scheduler, and +3.1 ps flat.
* An open timer reads -0.7 ps of hold at SS on ``fb_data[108]`` with the
  top's hand-off constraints, where sign-off reads 15 to 16 ps more on the
  ``fb_data`` inputs; the cause was not found.
* The top's spare share is 2.13%, a little above the planned 1 to 2%,
  and 10 leaf buffers clock nothing but 13 spare flops of the channels.
* The spares have not been used by an ECO yet, and the ECO method's rules
  for later runs (specification, section 14.5) are untried.
* The crossing bench resolves each synchronizer at the first edge, without
  metastability.
* The weak points of earlier releases stay: the SRAM has a typical view
  only, and its power is its Liberty power plus the stated 3 mW.
