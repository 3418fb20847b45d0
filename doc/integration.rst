=============================
Carmel-DEM integration notes
=============================

1 Block
=======

``dem_top`` is a hard block of 274.752 x 275.940 um in ASAP7 that sits between
the sample source and the DAC's analog core. It takes the eight phases of
the sample stream on its west edge and drives the unary and binary cell
selection of all eight phases from its east edge. It also needs the
observation ADC's samples back on its west edge, an AHB-Lite master and a
JTAG port. The block contains eight copies of the hard tile ``dem_tile``
and four ``fakeram7_256x32`` macros. The function is given in the Carmel-DEM
specification and the ports in the Carmel-DEM interface document.


2 Clocks
========

The block has three clocks, which are mutually asynchronous:

* ``dac_clk``, the DAC clock divided by eight (1.2 GHz at 9.6 GS/s). The
  divided clock itself must be supplied at the block boundary, and the
  sample source, the observation ADC interface and the analog core must
  launch and capture on it, because the port budgets count from its mean
  arrival at the port registers.
* ``hclk``, the AHB clock of 400 MHz.
* ``tck``, the JTAG clock of 50 MHz.

In scan shift the tester drives ``dac_clk`` and ``hclk`` from one clock of
200 MHz. In at-speed capture ``dac_clk`` and ``hclk`` run at their
functional rates. In both, the tester holds ``tck`` still. The TAP holds the
test configuration and is not scanned, so ``tck`` keeps its 20 ns period in
the timing of every mode.


3 Reset sequencing
==================

The three resets are independent, and any release order is allowed. A
power-up sequence that needs no further thought is as follows.

1. Assert ``dac_rst_n``, ``hresetn`` and ``trst_n`` with ``dac_clk`` and
   ``hclk`` running. ``dac_rst_n`` must stay low for at least three dac_clk
   cycles, and ``hresetn`` must be driven from hclk.
2. Release ``hresetn`` on an hclk edge and ``trst_n`` at any time.
3. Release ``dac_rst_n``. The logic leaves reset four dac_clk cycles after
   the first high sample, and AHB accesses until then get ERROR. Software
   can poll ``ID`` until it reads back with OKAY.
4. Configure ``GAIN``, ``CAPTURE_PERIOD`` and ``DRAIN_COUNT``. Captures begin
   after the quiet period given in the Carmel-DEM specification, section 3.2.

Because every flop outside the TAP has a synchronous reset, ``dac_clk`` and
``hclk`` must run while their resets are low. A dac_clk reset clears the
configuration registers but keeps the SRAM contents, which the next drain
rewrites. In test mode the dac_clk reset synchronizer is bypassed, and
``dac_rst_n`` must then be driven from the tester clock.


4 Pins
======

The samples, the feedback, ``dac_clk`` and ``dac_rst_n`` enter on the west
edge. The selection outputs leave on the east edge, facing the analog core.
The AHB, JTAG, ``hclk``, ``hresetn``, ``tck``, ``trst_n`` and the test
controls are on the south edge. The scan ports of tiles 0 to 3 and of the
top's own chains are on the south edge, and those of tiles 4 to 7 on the
north edge. The order of pins along each edge is written by the top's pin
script and is part of the block's LEF. The analog core should keep the phase order
of ``sel_data`` along the east edge to avoid crossing 656 wires.


5 Routing over the tiles
========================

The top routes on M1 to M7, and M8 and M9 carry its power grid. A tile
routes on M1 to M6 and leaves the middle third of its height free on M6
(y = 19.456 um to 38.848 um of the tile). The top uses this band, and only
this band, to cross a tile on M6:

* over each west tile, for the samples, capture markers and residuals of
  its east neighbour,
* over each east tile, for the 82 selection bits of its west neighbour on
  their way to the east strip.

Over the rest of a tile the top uses M7 only, for its power straps and for
vertical signal wires. A chip that places ``dem_top`` must keep its own
wires off the block, apart from the bump connections.


6 Hand-off views
================

The Makefile builds these views for each level. The tile's views are what
the top is built from, and the top's views are what the chip is built from.

=================  =========================================================================
View               Contents
=================  =========================================================================
GDS                routed layout, with the tiles merged into the top's
LEF                abstract with pins, M1 to M6 (tile) or M1 to M9 (top) obstructions, and
                   the tile's M6 band left open
Liberty            timing model at the slow and the fast corner, written from an SDC without
                   driving-cell lines
netlist            final Verilog netlist with the scan chains stitched
SPEF               extracted parasitics of the routed level
SDC                constraints by mode (func, shift, capture, and bist at the top)
=================  =========================================================================

The stitching step also writes the chain order of each level, which the
scan shift simulation and the tester's patterns use.


7 SRAM model
============

The macro is ``fakeram7_256x32`` from the ASAP7 platform, 8.36 x 42 um with
its pins on one edge. Its read data is registered at the rising clock edge
when ``ce_in`` is high and ``we_in`` is low, and a write leaves the read
data unchanged.

The platform's simulation model ORs each write into the old word, which
fails March C- and corrupts every drain. Simulations of the block must use
the project's model, ``tb/models/fakeram7_256x32.sv``, in which a write
replaces the word. Its contents start unknown in a four-state simulation.
The macro's timing and power views are abstract, so the SRAM power of 3 mW
and every figure that rests on the macro's timing are estimates.


8 What the integrator provides
==============================

The block relies on the following from its surroundings.

* The three clocks and resets of sections 2 and 3, with ``test_mode`` and
  ``scan_en`` held at 0 in normal operation.
* A sample word in every cycle, with ``sample_valid`` low in cycles without
  data.
* An analog core that samples ``sel_data`` in every cycle.
* An observation ADC that samples the DAC output belonging to each
  ``sel_capture``, and returns it with the same tag within D x 32 dac_clk
  cycles and at most once in 32 cycles.
  The delay of the analog core between ``sel_data`` and the DAC output is
  the integrator's to match.
* An AHB-Lite master with 32-bit word accesses, and a JTAG controller.
* Interface timing that meets the port budgets of the Carmel-DEM
  specification, section 11.1.
* Package bumps at a 50 um pitch in a VDD and VSS checkerboard centred on
  the block, 6 x 6 bumps (18 VDD, 18 VSS) with 16 um pads landing on the
  M9 straps.
* A scan tester for the 178 chains of 241 or 242 flops, whose order is
  listed with the netlist.
