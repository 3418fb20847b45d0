========================
Carmel-DEM specification
========================

1 Design
========

Carmel-DEM is the dynamic-element-matching (DEM) scrambler and mismatch
estimator of a 14-bit, 9.6 GS/s direct-RF DAC, built in ASAP7. It runs at
1.2 GHz, one eighth of the sample rate, and handles the eight sample phases
side by side in one tile each.

A tile splits its 14-bit code into 63 MSB unary cells, 15 mid unary cells
and four binary LSBs. A tree randomizer reselects the unary cells every
cycle, and the tile drives an 82-bit selection word to the analog core. For
a captured sample the tile keeps the 78 unary selection bits until the
observation ADC returns that sample. The residual of the returned sample is
then added into one accumulator per cell where the cell was selected, and
subtracted where it was not. Over many captures the sums estimate the
mismatch of each cell.

The top distributes the samples, schedules the captures, forms the
residuals and folds the tiles' partial sums into four 256 x 32 SRAMs, which
software reads over AHB-Lite. Memory BIST is started and read through an
IEEE 1149.1 TAP.

The design has two levels. The tile (``dem_tile``) is hardened once and
placed eight times from the same layout. The top (``dem_top``) holds the
eight tiles (``u_tile_0`` to ``u_tile_7``), four ``fakeram7_256x32`` macros
and its own logic. Tile t serves phase t, which is bits 14t+13..14t of the
sample word, and sits in row t/2, in the west column for even t and in the
east column for odd t.

The ports and registers, and the outcome wherever requests meet, are given
in the Carmel-DEM interface document. This document is the authority for
the function and the implementation.

The RTL is frozen at commit ``7907593``. A later change to it needs a reason
from a report, a review finding or a failing test, named in its commit
message and in the run record that follows it. Release 2.0 adds the
feedback observation registers (sections 6.3 and 6.6) to the top's RTL,
where release 1.2 had added them to the routed top by an ECO
(section 14.7). Release 2.1 changes how the AHB slave holds the access
fields of the crossing (section 6.6). The tile's RTL is unchanged.

The shared parameters are held in the package ``dem_pkg``. Every unit is
written for any queue depth D from 8 to 24, and the rules of this document
hold for any D in that range. The values below were set at the first
synthesis (section 12).

======================  =======  ===========================================
Parameter               Value    Meaning
======================  =======  ===========================================
``QUEUE_DEPTH``         24       D, snapshot entries and outstanding tags
``TILE_SCAN_CHAINS``    19       scan chains of one tile
``TOP_SCAN_CHAINS``     26       scan chains of the top's own logic
``TOP_SCAN_PORTS``      178      8 x 19 + 26, width of the top's scan ports
``ACC_BITS``            24       accumulator width
======================  =======  ===========================================


2 Clocks and modes
==================

2.1 Clocks
----------

The three clocks are mutually asynchronous. They are listed below.

===========  =========  ==========  ==================================================
Clock        Period     Frequency   Logic
===========  =========  ==========  ==================================================
``dac_clk``  0.833 ns   1.2 GHz     tiles, top data path, engines, SRAMs, MBIST, registers
``hclk``     2.5 ns     400 MHz     AHB slave (``u_ahb``)
``tck``      20 ns      50 MHz      TAP (``u_tap``)
===========  =========  ==========  ==================================================

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF. Uncertainty
is 25 ps for setup and 8 ps for hold on every clock, and cells and nets are
derated by 5% early and late.

The register file (``u_regs``) lives in the dac_clk domain, so the only wide
crossing is the AHB request path. Every crossing is listed below.

=========================================  ================  ==================================================
Signals                                    Direction         Scheme
=========================================  ================  ==================================================
``xreq``                                   hclk to dac_clk   two-flop synchronizer (``dem_sync2``)
``xaddr``, ``xwrite``, ``xwdata``          hclk to dac_clk   qualified by the synchronized request, loaded as it rises (6.6)
``xack``                                   dac_clk to hclk   two-flop synchronizer, reset value 1
``xrdata``, ``xerr``                       dac_clk to hclk   qualified by the synchronized acknowledge, held until the request falls
BIST run bit                               tck to dac_clk    two-flop synchronizer in ``u_mbist``
BIST done and fail bits                    dac_clk to tck    two-flop synchronizers in ``u_tap``, each bit changes once a run
``dac_rst_n``                              port to dac_clk   reset synchronizer (section 3.1)
=========================================  ================  ==================================================

2.2 Modes
---------

Sign-off uses four modes. The test ports ``test_mode`` and ``scan_en`` are
held by case analysis in each mode, as the following table shows (periods in
ns).

===========  ========  =====  =====  ===========  =========  ==========================================
Mode         dac_clk   hclk   tck    test_mode    scan_en    Purpose
===========  ========  =====  =====  ===========  =========  ==========================================
``func``     0.833     2.5    20     0            0          normal operation
``shift``    5.0       5.0    20     1            1          scan shift, one tester clock drives both
``capture``  0.833     2.5    20     1            0          at-speed capture, each domain alone
``bist``     0.833     2.5    20     0            0          BIST owns the SRAM ports
===========  ========  =====  =====  ===========  =========  ==========================================

In ``shift`` both clocks come from the same tester clock and are timed
together, so paths between them are real and are checked for hold. In
``bist`` the BIST select register in ``u_mbist`` is held at 1 by case
analysis, so the SRAMs are timed from the BIST side.

tck is defined with its functional period in every mode, shift and capture
included. The TAP is not scanned and holds the test configuration, so its
registers must stay timed in the scan modes. The tester holds tck still
during shift and capture.


3 Resets
========

3.1 Reset structure
-------------------

No flop outside the TAP has an asynchronous reset, because no ASAP7 scan
flop has one. A reset is therefore asserted and released on a clock edge,
and its clock must run while it is asserted. The access fields of the hclk
half of the AHB crossing take no reset value and keep their value through
``hresetn``, and ``dac_rst_n`` clears only the pending-access flag of the
dac_clk half (section 6.6).

``dac_rst_n`` enters a two-flop synchronizer of plain flops
(``dem_reset_sync`` in ``u_reset``). A low input loads 0 into both flops at
the next edge, and a high input shifts in 1. In test mode the synchronizer
is bypassed and its output equals the port. The synchronized reset then
passes one register stage per destination (one copy per tile row and one
for the top's logic) and a fourth register, which is ``rst_q`` inside each
tile and a matching register for the top's dac_clk logic. Every dac_clk flop
in tiles and top therefore enters and leaves reset at the same edge.

If ``dac_rst_n`` is first sampled high at rising edge 0, the internal reset
is released and every dac_clk flop takes its first functional value at
edge 4. If it is first sampled low at edge a, flops take their reset values
from edge a + 3 on. A pulse must last at least three dac_clk cycles.

``hresetn`` is used directly as the synchronous reset of the hclk logic. It
is a timed hclk input and must be released synchronously to hclk, as
AHB-Lite requires. ``trst_n`` is the asynchronous reset of the TAP, whose
flops have asynchronous resets as IEEE 1149.1 requires.

3.2 Reset of one domain alone
-----------------------------

Each reset can be asserted while the other domains run. The table below
gives what each one does.

===============  ==============================================================  =============================================================
Reset            Clears                                                          Seen from outside
===============  ==============================================================  =============================================================
``dac_rst_n``    tiles, LFSRs (reloaded from their seeds), snapshot queues,      ``sel_data`` is all zero, ``sel_capture`` is 0, samples and
                 accumulators, engines, capture scheduler, residual unit,        feedback are ignored, every AHB access that the crossing
                 registers (back to their reset values), MBIST. Sets the         takes during the reset gets ERROR. The SRAM words are kept.
                 restart flag.                                                   No capture is issued for D x 32 + 16 cycles after the
                                                                                 release.
``hresetn``      AHB slave and its half of the crossing, but the access fields   the AHB port records no access, dac_clk logic runs on with its
                                                                                 configuration, an access in flight is abandoned
``trst_n``       TAP, instruction register, BIST run bit                         a running BIST is aborted and the SRAMs return to the function
===============  ==============================================================  =============================================================

The quiet period after a dac_clk reset exists because the tags and their
generation bits restart from zero. Feedback of a capture made before the
reset can return up to D x 32 cycles after its ``sel_capture``, and it must
then find no outstanding tag to match. The extra 16 cycles cover the
pipeline between the capture decision and ``sel_capture``. At D = 24 the
round trip tolerated is 768 cycles and the quiet period is 784 cycles.

3.3 First cycle after a reset
-----------------------------

The first cycle after each reset is a normal cycle. The rules are as
follows.

* dac_clk: the sample word sampled at edge 4 is the first one processed, and
  its selection leaves in the cycle that ends at edge 12. An AHB access that
  reaches the crossing after edge 4 is performed normally.
* hclk: an access whose address phase is in the first hclk cycle with
  ``hresetn`` high is recorded and completed.
* tck: after ``trst_n`` rises the TAP is in Test-Logic-Reset with BYPASS
  selected, and the next TMS sequence is followed from the first tck edge.


4 Number formats and the residual
=================================

The formats below are exact. The reference model and the RTL implement them
bit for bit.

=====================  =====================  ===================================================
Quantity               Format                 Meaning
=====================  =====================  ===================================================
sample code c          14-bit unsigned        offset binary, 0 to 16383, midscale 8192
signed code s          14-bit two's compl.    s = c - 8192 = {~c[13], c[12:0]}
observation obs        16-bit two's compl.    0 at the DAC's midscale
``GAIN``               16-bit unsigned        2 integer and 14 fraction bits (16384 is 1.0)
residual r             16-bit two's compl.    sent to the tiles as ``res_data``
accumulator            24-bit two's compl.    wraps around, no saturation
SRAM word              32-bit two's compl.    saturating sum of partial sums
=====================  =====================  ===================================================

The analog weights of the selection are 256 for an MSB cell, 16 for a mid
cell and 8, 4, 2 and 1 for the LSBs, so the output level is c.

The residual of phase p is::

    r_p = sat16( obs_p - ((GAIN * s_p) >>> 14) )

GAIN is zero-extended and the product is the exact 31-bit signed value. The
shift is arithmetic (it rounds toward minus infinity), the subtraction is
exact in 18 bits, and sat16 clamps to -32768..32767. The reset value of
GAIN is 2.0 (0x8000), because for an ideal converter one code LSB is two
observation LSBs. Two examples: at midscale (c = 8192, obs = 0) r = 0, and
at full scale (c = 16383, obs = 16382) r = 0 with the reset gain.

An accumulator receives at most 128 residuals between drains at the largest
drain count, plus the feedbacks that arrive during one drain (at most 10),
and 138 x 32768 is below 2^23, so it cannot wrap in normal operation, with
captures disabled during a BIST run. A drain writes
sat32(word + sext32(psum)) into the SRAM word, or sext32(psum) when the
restart flag applies (section 6.5).


5 Tile
======

5.1 Pipeline
------------

A sample takes six dac_clk cycles from the tile's pins to its selection
register. A word at the tile pins in cycle k (captured at the edge that ends
cycle k) is in T1 during cycle k + 1 and in T6, on ``sel_data``, during
cycle k + 6. The stages are listed below.

=======  ========================  =======================================================================
Stage    Unit                      Work
=======  ========================  =======================================================================
T1       input register            ``sample_valid``, ``sample_code``, ``cap_valid``, ``cap_tag``, ``dem_enable`` (en_q)
T2       encoder                   MSB count 0..63, mid count 0..15, LSBs, held code
T3       randomizer                MSB tree levels 1 and 2, mid tree levels 1 and 2
T4       randomizer                MSB tree levels 3 and 4, mid tree levels 3 and 4 (mid leaves)
T5       randomizer                MSB tree levels 5 and 6 (MSB leaves), mid bits carried
T6       selection register        ``sel_data[81:0]``, snapshot write when the carried capture marker is set
=======  ========================  =======================================================================

The capture marker (``cap_valid``, ``cap_tag``) travels with its sample
through T1 to T5. The top sets ``cap_valid`` only together with
``sample_valid``. All pipeline registers reset to zero.

The selection word is laid out as follows: bits 62..0 are MSB cells 62..0,
bit 63 + j is mid cell j for j = 0..14, and bits 81..78 are code bits 3..0
(bit 78 is code[0]). Cell k, for k = 0..77, means selection bit k, and
accumulator k belongs to cell k.

5.2 Encoder
-----------

When T1 holds a valid word, the encoder takes its code and stores it in the
held code register. Otherwise it uses the held code, whose reset value is
8192 (midscale). An invalid cycle therefore repeats the last valid code with
a fresh random selection, and the analog output stays defined. The encoder
outputs msb_count = code[13:8], mid_count = code[7:4] and the LSBs code[3:0].

5.3 Randomizer
--------------

The MSB tree spreads msb_count over cells 0..62 in six split levels
(63, then 32 and 31, then 16, 16, 16 and 15, down to leaves). The mid tree
spreads mid_count over cells 63..77 in four levels (15, then 8 and 7, then
4, 4, 4 and 3, then seven nodes of 2 and one leaf). A node of capacity C has
a left child of capacity Cl = ceil(C/2) over the lower cell indices and a
right child of Cr = floor(C/2). A node of capacity 1 is a leaf, and its cell
is selected when its count is 1.

A node with count n (0 <= n <= C) gives its left child nl and its right
child n - nl, by one of three rules.

* DEM disabled (en_q = 0 in the stage's current cycle): thermometer order,
  nl = min(n, Cl).
* Equal children (Cl = Cr), with one random bit b:
  nl = (n >> 1) + (n[0] & b).
* Unequal children (Cl = Cr + 1), with six random bits r (0..63):
  q = (n * Cl) / C and rem = (n * Cl) % C in integer arithmetic,
  t = (rem * 64 + (C >> 1)) / C, and nl = q + (r < t ? 1 : 0).

The third rule gives E[nl] = n * Cl / C to within 1/128, so every cell is
selected with a probability close to n / C. A plain halving rule would
select the lone cell of a node of capacity 3 whenever n = 2, which leaves
that cell unscrambled. The pairs (q, t) are small constant tables, one per
odd capacity.

Note that en_q is one register read by T3, T4 and T5 in the same cycle, so
a change of ``dem_enable`` reaches the three stages of different samples at
once.

Each cycle the LFSR bank (section 5.4) presents a 116-bit vector R, and all
three stages use the R of the current cycle. One sample therefore takes its
bits from three consecutive cycles. Bits are taken from R[0] upward in the
following order:

1. by stage, T3 first, then T4, then T5,
2. within a stage, the MSB tree before the mid tree,
3. within a tree, by level, shallower levels first,
4. within a level, from left to right (lower cell indices first).

An equal node takes one bit, an unequal node takes six (r = R[b+5:b], with
R[b] the LSB), and a leaf takes none. The bits used by each stage are
counted below.

=======  =======================================  ========================================  ======
Stage    MSB tree (capacities: bits)              Mid tree (capacities: bits)               Bits
=======  =======================================  ========================================  ======
T3       63: 6, then 32: 1 and 31: 6              15: 6, then 8: 1 and 7: 6                 26
T4       3 x 16: 1 and 15: 6, then 7 x 8: 1       3 x 4: 1 and 3: 6, then 7 x 2: 1          38
         and 7: 6
T5       15 x 4: 1 and 3: 6, then 31 x 2: 1       none                                      52
=======  =======================================  ========================================  ======

With DEM disabled the LFSRs still advance and their bits are unused.

5.4 LFSR bank
-------------

The bank holds four Fibonacci LFSRs m = 0..3 of 39 bits s[38:0] with the
maximal-length polynomial x^39 + x^35 + 1. One step computes
new = s[38] ^ s[34] and shifts, s = {s[37:0], new}. Each cycle every LFSR
takes 29 steps, which is 116 bits for the bank.

The 29 bits of one cycle are computed from the state held during that cycle:
out_m[j] = s[38 - j] ^ s[34 - j] for j = 0..28, and R[29m + j] = out_m[j].
At the end of the cycle the state becomes s_new[i] = out_m[28 - i] for
i < 29 and s_new[i] = s[i - 29] for i >= 29.

The seed of LFSR m in the tile with ``phase_id`` p is
{p[2:0], m[1:0], 34'h1_2345_6789}, so the phases are decorrelated. The LFSRs
hold their seeds while ``rst_q`` is active and step in every cycle after it.
The vector R used by the registers loaded at the first functional edge is
therefore computed from the seeds.

5.5 Snapshot queue
------------------

The queue holds D entries of 78 bits (the unary part of the selection). At
the edge that loads T6, entry ``cap_tag`` is written with sel[77:0] if the
carried ``cap_valid`` is set. The entry named by ``res_tag`` is read for a
residual. Each entry is clock gated through ``dem_clock_gate``. Entries
reset to zero like every other flop.

5.6 Correlation bank and drains
-------------------------------

The bank holds 78 accumulators of 24 bits. A residual and a drain follow the
timing below, where cycle k is the cycle in which the request is at the
tile pins.

==========  ================================================  ================================================
Edge        Residual (``res_valid``)                          Drain (``psum_req``)
==========  ================================================  ================================================
end of k    input register                                    input register
k + 1       snapshot entry ``res_tag`` read into a register,  ``psum_data`` loads acc[``psum_index``], which
            residual copied into replicated registers         is cleared
k + 2       acc[i] += sel[i] ? res : -res for every i         ``psum_data`` valid in cycle k + 2, held until
                                                              the next drain result
==========  ================================================  ================================================

The residual is replicated so that no net drives 78 x 24 loads. When a
residual update and a drain clear fall on the same accumulator at the same
edge, the accumulator loads 0 plus or minus the residual and the drain
returns the old value, so nothing is lost. A drain of index 78 to 127
returns 0. The bank is clock gated (enabled on an update or a drain). The
randomizer is not gated, because it changes every cycle.


6 Top
=====

6.1 Input and output registers
------------------------------

Every dac_clk port of the top is registered at the port, with no logic
between pin and flop. The input registers (``u_in_regs``) sit at the west
edge, and the output registers of ``sel_data``, ``sel_capture`` and
``sel_capture_tag`` (``u_out_regs``) sit in the east strip. A sample word at
the port in cycle n reaches the tile pins in cycle n + 1 and leaves as
``sel_data`` in cycle n + 8, for every phase. The top delays its own copy of
the capture marker so that ``sel_capture`` leaves with the selection of the
captured sample.

6.2 Capture scheduler
---------------------

The scheduler (``u_sched``) issues a capture when one is due, on a word
whose ``sample_valid`` is 1 at the input register, while a tag is free,
capture is enabled and the quiet period is over. A capture is due once
max(P, 32) cycles have passed since the previous one, where P is the
``CAPTURE_PERIOD`` register. If any condition fails the capture waits. It is
never placed on an invalid word, because the code store would then hold a
code that was never converted.

A capture takes the lowest free index i in 0..D-1 and flips its generation
bit g[i], which resets to 0. The tiles receive ``cap_tag`` = i (5 bits), and
``sel_capture_tag`` is {g[i], i}. The 112-bit sample word is stored in the
code store entry i.

A tag is busy from its capture until one of two events:

* its residual has been sent to the tiles and the tiles have read the
  snapshot entry (two edges after ``res_valid`` at the tile pins), or
* it retires.

A tag retires when its feedback has not arrived D x 32 cycles after its
``sel_capture`` left. The timer counts from ``sel_capture`` at the port to
``fb_valid`` at the port, so the full round trip seen by the ADC is
allowed. An index is never reissued before every tile has read its entry.

At a round trip of exactly D x 32 cycles with all tags in use, a tag stays
busy for D x 32 cycles plus the pipeline around it (about 20 cycles), so
captures then space slightly more than 32 cycles apart. No feedback is lost
or paired wrongly.

6.3 Feedback acceptance
-----------------------

A feedback with ``fb_tag`` = {g, i} is accepted when i < D, tag i is
outstanding (captured, not retired, no feedback accepted yet), g equals its
current generation, and at least 32 cycles have passed since the previous
accepted feedback. Any other feedback is dropped and counted. Only accepted
feedback restarts the 32-cycle spacing.

With each decision the scheduler gives four cause bits, one for each of
the conditions above that failed, and the round trip R of tag i. Both come
from the cycle of the decision, which is also the cycle of the
``FB_ACCEPTED`` and ``FB_DROPPED`` increments. The scheduler already holds
every state that they read (the outstanding and generation bits and the
retire timer of each tag, and the spacing counter), so no tracking is
added. The retire timer is loaded with D x 32 + 7 when the tag is issued,
seven cycles before its ``sel_capture`` leaves, and counts down, so
R = D x 32 - timer. R is carried in 11 bits, two's complement. The bits and
the range of R are given in the Carmel-DEM interface document, section 5.3.

6.4 Residual unit
-----------------

The residual unit (``u_residual``) has one pipelined 16 x 14 multiplier
shared by the eight phases. For an accepted feedback it reads the code store
entry, computes r_0 to r_7 (section 4) one phase per cycle, and then drives
``res_valid`` for one cycle with ``res_tag`` = i and each tile's
``res_data`` to all eight tiles together. Its latency is the same for every
feedback and is below 32 cycles, so two residuals never overlap.

6.5 Accumulate engines and SRAMs
--------------------------------

Engine r (``u_engine_r``) drains tile 2r and then tile 2r + 1, cells 0 to 77,
into SRAM r at address {phase bit, cell[6:0]}, where the phase bit is 0 for
tile 2r. A word takes two cycles (read, then write), so a drain of 156 words
takes 312 cycles, and pipelining is allowed. Words with a cell index of 78
to 127 are never written.

All four engines start a drain together when N accepted feedbacks have been
counted since the previous drain start, where N is ``DRAIN_COUNT`` clamped
to 16..128. A drain does not start while another runs or while the BIST owns
the SRAMs. The count then goes on, and the drain starts as soon as it is
allowed.

The restart flag makes the next drain write sext32(psum) instead of adding.
It is set by a dac_clk reset, by writing 1 to ``CONTROL.restart`` and when
``bist_sel`` falls at the end of a BIST run, and it is cleared when a drain
starts. The sums thus start from known values without a clearing pass, and
the SRAM contents survive a dac_clk reset only until the next drain.

An AHB read of the SRAM window is served by engine r between two drain
words, never between the read and the write of one word. It returns the
word as left by every drain word written before the SRAM read. Addresses
with a cell index of 78 to 127 read as zero without an SRAM access.

The platform's simulation model of ``fakeram7_256x32`` ORs each write into
the old word. The project has its own model, in which a write replaces the
word and read data is registered at the clock edge. It is used in the
testbench and as the macro's model in sign-off.

6.6 Register file and AHB slave
-------------------------------

The AHB slave (``u_ahb``, hclk) records an access and holds
``ahb_hreadyout`` low until the crossing returns its result. Only one access
crosses at a time. The bus outputs are registered and are cleared by
``hresetn`` on a clock edge (section 3.1), so ``ahb_hreadyout`` = 1,
``ahb_hresp`` = 0 and ``ahb_hrdata`` = 0 hold from the first hclk edge at
which ``hresetn`` is sampled low. The request ``xreq`` rises at the
earliest at the edge that ends the first data-phase cycle, where the write
data is taken.

The dac_clk half of the crossing (``u_xing``) starts the access on the
register file (``u_regs``) through a one-cycle ``acc_valid``, and the
register file answers with one ``acc_done`` for each ``acc_valid``. The
request and acknowledge follow a four-phase handshake.

* The hclk half raises the request only while it sees the acknowledge low.
  It loads address, direction and write data into the access fields at the
  edge at which the request rises, and at no other edge, and ``hresetn``
  leaves them as they are. The fields therefore stay stable while the
  request is high and until the dac_clk half can no longer take it, since
  the next rise waits for the acknowledge to be seen low.
* The dac_clk half sets the acknowledge when the result is back and the
  request is still high, and holds the read data until the request falls.
  If the request falls first, the result is discarded and no acknowledge is
  given.
* ``dac_rst_n`` clears only the pending-access flag of the dac_clk half, and
  no handshake flop. Only a low request clears the acknowledge. While the
  dac_clk logic is in reset, the dac_clk half answers a new request at once
  with an error.
* The acknowledge synchronizer of the hclk half resets to 1, so after
  ``hresetn`` the slave waits until it sees the acknowledge low before it
  raises a new request.

The dac_clk half reaches a known state within three dac_clk cycles of a low
request, which ``hresetn`` guarantees.

The feedback observation registers (``FB_ROUND_TRIP``, ``FB_ROUND_MAX`` and
``FB_DROP_CAUSE``) sit in a monitor of the register file
(``u_regs.u_fb_monitor``). It registers the scheduler's decision, cause
bits and R in two stages after the decision, so acceptance, latency and
throughput do not depend on it. Its registers are listed below.

=======  =======================================  =====  ==========================
Stage    Registers                                Flops  Clock
=======  =======================================  =====  ==========================
capture  accept and drop strobes                  2      dac_clk
capture  cause bits and R of the feedback         15     gated by accept or drop
hold     last R and largest R                     22     gated by the accept strobe
                                                         or a ``FB_ROUND_MAX`` write
hold     drop flags and causes of the last drop   8      gated by the drop strobe
                                                         or a ``FB_DROP_CAUSE`` write
=======  =======================================  =====  ==========================

The three clock gates take ``scan_en`` as test enable and open during
reset, as the code store's gates do. The read multiplexer and the error
decode of the register file take the three addresses, and a write to
``FB_ROUND_TRIP`` gets the error response.

6.7 Memory BIST
---------------

``u_mbist`` runs March C- with solid backgrounds on the four SRAMs in
parallel at the full dac_clk rate:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), over the
256 words. That is 10 operations a word, or about 2,600 dac_clk cycles for a
run. Each SRAM wrapper (``dem_sram``) gives its port to the BIST while
``bist_sel`` is 1.

A run starts when the synchronized run bit rises. ``bist_sel`` is 1 from the
start until the run bit falls. The done bit sets at the end of the run and
stays until the run bit falls. Each fail bit is sticky for its SRAM and is
cleared at the start. A dac_clk reset aborts a run (``bist_sel`` and done
return to 0). An SRAM passes when done is 1 and its fail bit is 0.

6.8 TAP
-------

``u_tap`` is an IEEE 1149.1 TAP controller with a 4-bit instruction
register, reset by ``trst_n`` and clocked by ``tck``. It holds BYPASS, a
BIST control register and a BIST status register. It has no boundary
register, because the block has no pads. The TAP is not scanned, since it
holds the test configuration. Its instructions and data registers are given
in the Carmel-DEM interface document.


7 Scan
======

The design uses full scan with clock gating. Every flop outside the TAP is
swapped to a scan flop in layout, and the clock gates take ``scan_en`` as
test enable. The reset synchronizer is bypassed by ``test_mode``. In the RTL
``scan_out`` is tied to 0, and chains are stitched after the first global
placement, in placement order. Once the top's clock tree is built, the
inner flops of each run of a top chain between its lockup latches are put
in order leaf by leaf of the tree. Each chain keeps its flops and its ends.
A shift step inside one leaf meets hold without repair, while a step
between leaves can need hold buffers where the capture leaf is clocked
later. A step therefore goes onto a leaf clocked no later than the one it
leaves, unless the nearest such leaf is more than 40 um further away than
the nearest leaf of all. Ordering strictly by arrival left 54 steps onto
later leaves in a trial build but lengthened the wiring by 150,000 um and
overflowed global routing, while 40 um of allowance left about 750 such
steps and the wire length of the plain leaf order.

A chain holds at most 256 flops, and all chains of both levels are balanced
within 4 flops of each other, because a tile chain is a chain of the top.
Both chain counts were set together from the register counts of the first
synthesis at D = 24, before the tile was hardened, since the tile's count is
frozen in its views. The chains are listed below.

=====================  ======  ============  ===============
Level                  Chains  Flops         Flops a chain
=====================  ======  ============  ===============
tile (each of eight)   19      4,590         241 or 242
top's own logic        26      6,284         241 or 242
=====================  ======  ============  ===============

Every chain of the design therefore holds 241 or 242 flops. The feedback
observation registers of release 2.0 (section 6.6) add 47 flops to the
top's logic, and the address phase registers of the AHB slave in release
2.1 (section 6.6) add 17 more, so the top's logic holds 6,348 and its
chains hold 244 or 245 flops, still within 4 of the tile's. Spare flops (section 13) are on
no chain. The top's scan
ports are 8 x 19 + 26 = 178 bits wide. Tile chain k of tile t uses port bit
t x 19 + k, and the top passes it straight from ``scan_in`` to the tile and
from the tile to ``scan_out``. The top's own chains use bits 152 to 177,
and start and end on dac_clk flops.

A lockup latch (``DLLx1``, transparent while its launching clock is low)
sits at every change of clock group in either direction and at the end of
every tile chain, where the chain leaves the tile's clock tree. Each tile
chain ends in its latch followed by a buffer at the ``scan_out`` pin. The
top's own chains hold two such latches, one at each change between dac_clk
and hclk. In shift mode the top's dac_clk flops are clocked late to
match the tiles, well after the flops of the short hclk tree, so a chain
step from hclk to dac_clk would fail hold without a latch.


8 Floorplan
===========

8.1 Tile
--------

The plan estimated the tile at about 27,000 cells, and D was set at the
first synthesis within 8 to 24 so that the tile came nearest that figure.
Synthesis at 0.833 ns and the slow corner gave the counts below. Even the
largest depth stays well below the estimate, so D = 24 is the value
nearest it.

==========  =======  =========  ================
D           Cells    Registers  Cell area (um2)
==========  =======  =========  ================
16          18,798   3,966      2,792.1
24          20,184   4,590      3,047.4
==========  =======  =========  ================

The outline was derived from the synthesized netlist of D = 24, counted with
the scan flops and lockup latches that the layout adds, at 54% utilization
in a core of aspect 1:2. At RTL freeze it is fixed at the values below,
which the floorplan settings hold as figures, and the floorplan check
refuses any other outline. The long side runs east to west. Sizes are rounded
up to whole sites (0.054 um) and rows (0.27 um), and a margin of 1.08 um
(four rows) between core and die leaves room for the pins and their
buffers. The steps are given below.

================================  ===================  =======================================
Quantity                          Value                Derivation
================================  ===================  =======================================
cells as synthesized              3,047.4 um2          20,184 cells
scan flop growth                  334.6 um2            4,590 flops swapped to scan flops
lockup latches                    4.2 um2              19 latches
scan netlist                      3,386.2 um2          sum of the above
core area                         6,270.7 um2          3,386.2 / 0.54
core                              111.996 x 56.160 um  2,074 sites by 208 rows
die                               114.156 x 58.320 um  core and 2 x 1.08 um
================================  ===================  =======================================

The utilization of the tile at each stage is listed below. It grows after
the floorplan with the clock tree, the repair buffers and the port buffers.

==============  ===========
Stage           Utilization
==============  ===========
floorplan       53.8%
placed          55.4%
final           60.2%
==============  ===========

The tile routes on M1 to M6 and has no placement regions. The middle third
of its height, from y = 19.456 um to y = 38.848 um, is rounded inwards to
whole M6 tracks (303 tracks at a pitch of 0.064 um). No tile wire is placed
on M6 there, and the band is left to the top.

The tile pins follow the data flow, as the table below shows.

=========  ====================================================  =========  =====  ===========================
Side       Ports                                                 Pins       Layer  Placement
=========  ====================================================  =========  =====  ===========================
west       ``sample_*``, ``cap_*``, ``res_*``, ``dem_enable``,   47         M4     within the band height
           ``phase_id``
east       ``sel_data``                                          82         M4     within the band height
north      ``psum_req``, ``psum_index``, ``psum_data``           32         M5     spread along the edge
south      ``dac_clk``, ``rst_n``, ``test_mode``, ``scan_en``,   42         M5     spread along the edge
           ``scan_in``, ``scan_out``
=========  ====================================================  =========  =====  ===========================

The west and east pins keep 0.5 um from each end of the band. The east pins
take 82 of the 404 M4 tracks of the band height. The pins are on M4 so that
the tile puts no wire on M6 in the band. The south scan pins are placed
again after the chains are stitched, next to the chain ends.

8.2 Top
-------

The top places the tiles in two columns of four between a west strip for
its own logic and an east strip for the output registers. Row r holds tile
2r in the west column and tile 2r + 1 in the east column. Channels are
8.1 um wide (30 rows), and every tile and SRAM has a halo of 1.08 um. The
vertical channel between the columns is for routing only. The horizontal
channels, between the rows and below and above the array, carry soft
blockages, so that global placement keeps logic out of them while clock and
repair buffers may still be placed there.

SRAM r stands at the west edge of the core, centred on row r and mirrored
so that its pins face east, with engine r between it and the tile. The top's
own logic fills the rest of the west strip without placement regions. With
every dac_clk port register a top flop, the top's tree can hold them near
their mean arrival, and the tiles' clock pins need not be.

The die was derived from the tile view and the synthesized area of each
strip, counted with the scan flops that replace the plain ones. Each strip
is sized for 50% utilization, and widths are rounded up to ten sites
(0.54 um). At RTL freeze the die, the core and both strip widths are fixed
at the values below. The floorplan reports the derivation against them,
and the floorplan check refuses any other outline. The derivation is given
below.

=============  ==========  ===========================================================
Dimension      Value (um)  Derivation
=============  ==========  ===========================================================
core height    273.780     4 tile rows of 58.320 and 5 channels of 8.10
west strip     29.700      16,568 cells of 3,110.6 um2 at 50%, and 4 SRAMs of
                           8.36 x 42.0 with halos (464.6 um2 each), over the core
                           height; at least one SRAM with halos and an engine
                           column of 8.64
tile columns   238.572     2 x 114.156, one channel of 8.10 and a halo of 1.08 at
                           each side
east strip     4.320       663 output flops of 241.7 um2 need 1.77 at 50%, so the
                           strip takes its least width
core width     272.592     29.700 + 238.572 + 4.320
die            274.752     core width and a margin of 1.08 at each side
               x 275.940   core height and a margin of 1.08 at each side
=============  ==========  ===========================================================

The routes between the top and the tiles are as follows.

==================================  ================================================================
Route                               Path
==================================  ================================================================
west tile selection                 east pins, M6 across the band of the east tile, east strip registers
east tile samples and residuals     west strip, M6 across the band of the west tile, vertical channel, west pins
partial sums and drain requests     north pins, channel above the row, west to the engine
clock, reset and scan               channel below the row, south pins
==================================  ================================================================

Over an east tile the band carries the 82 selection bits of its west
neighbour, 27% of its 303 M6 tracks. Over a west tile it carries the 47
input bits of its east neighbour, 16% of its tracks.

A west tile's selection bit is one wire from the tile's port buffer to its
receiving gate in the east strip, with no repeater. The tile sizes the
buffer for the load budget of section 11.2. The top keeps repair off these
328 nets, limits them to M5 and M6 so that they can cross a tile only in
its band, and places the receiving gates in the east strip level with the
band. A route that crosses in the band holds at least 70% of its length
there, since it runs 114.2 um over the east tile against at most 9.2 um of
channel, 5.4 um into the strip and 33.2 um to its row's output register.
The layout check of the band asks that of every such connection.

The top pins are placed on the edges below.

=======  ==================================================================================
Side     Ports
=======  ==================================================================================
west     ``sample_*``, ``fb_*``, ``dac_clk``, ``dac_rst_n``, in the gaps between the SRAMs
east     ``sel_data``, each row's 164 bits facing that row, ``sel_capture`` and
         ``sel_capture_tag`` above the array (663 pins, about 0.4 um apart)
south    ``ahb_*``, ``jtag_*``, ``hclk``, ``hresetn``, ``tck``, ``trst_n``, ``test_mode``,
         ``scan_en`` under the west strip, and the scan ports of tiles 0 to 3 and of the
         top's own chains
north    scan ports of tiles 4 to 7
=======  ==================================================================================

The top routes on M1 to M7. M8 and M9 carry power only.


9 Power
=======

Bumps at a pitch of 50 um cover the die in a checkerboard of VDD and VSS,
centred in the die. The array covers the whole die, so that no point of
the die lies more than half a pitch outside it: on the die of 274.752 x
275.940 um that is 6 x 6 bumps, 18 of VDD and 18 of VSS, with VDD where the
column and row indices add up to an even number, and one column over the
west strip. Each bump feeds every M9 strap of its net under its 16 um pad,
which gives 48 VDD and 48 VSS feed points on M9. Sign-off feeds
the supplies at these points, which are written from the power grid of the
floorplan. A tile covers about 2.7 bump cells of 2,500 um2.

The grids of both levels are listed below (widths and pitches in um). The
top's M7 straps land on the tiles' M6 supply pins, and the strip's M5
straps cross the SRAMs' M4 supply pins. The top keeps its own M6 straps out
of the tiles' bands.

=====  =========================  ======  =====  ==========================
Layer  Level                      Width   Pitch  Use
=====  =========================  ======  =====  ==========================
M1     both                       0.018   0.54   rails
M2     both                       0.018   0.54   rails
M5     tile                       0.312   1.8    straps
M6     tile                       0.288   5.4    straps outside the band,
                                                 supply pins
M5     top                        0.12    2.16   straps in the strips
M6     top                        0.288   4.32   straps outside the bands
M7     top                        0.544   8.64   straps over the whole die
M8     top                        1.6     6.0    straps over the whole die
M9     top                        1.6     6.0    straps, bump feed points
=====  =========================  ======  =====  ==========================

The cells inside the tile's band have no M6 strap above them and draw their
current over M5 alone, from the M6 straps at the band's edges. The M5 pitch
was set by the tile's static drop in the workload, as the table below
shows against the tile's share of 0.5%.

============  ===========
M5 pitch      Static drop
============  ===========
5.4 um        1.02%
2.7 um        0.48%
1.8 um        0.38%
============  ===========

Once the ``sel_data`` port buffers were sized for their load budget of
27 fF (section 11.2), they drew their current in the band at the tile's
east edge, and the drop at a 1.8 um pitch rose to 0.59% (commit
``2f1e9a4``). The M5 straps were then widened from 0.12 um to 0.312 um at
the same pitch.

Peak load is a full-scale multitone with captures at the maximum rate. Its
power is taken from the activity of the workload run, and each SRAM is taken
at its Liberty power plus 3 mW. An SRAM in its 351 um2 is a local hot spot of the grid.

The limit on static IR drop is 3% per rail at 1.25 times peak power. Static
drop is linear in current, so the limit is 3 / 1.25 = 2.4% at peak power.
The drops of the two levels add, so the tile is allowed 0.5% and the top
1.9%, both at peak power. The tile's share is small because its grid is
dense and its straps are short.


10 Clock tree
=============

The dac_clk tree starts at the west edge, drives the strip's registers and
the SRAMs, and reaches each tile's clock pin from the channel below its row.
The SRAM clock pins are taken off the clock net while the tree is built and
then hang on the register tree, to avoid a macro tree of their own that
would clock them well before the registers around them. Each joins the
nearest leaf that the dac_clk port reaches through buffers and inverters
alone, never a leaf behind a clock gate.

Both trees are built from ``BUFx4f``, ``BUFx6f``, ``BUFx8`` and
``BUFx12f``. The top's leaves are ``BUFx6f``, and a leaf whose slowest sink
sees more than 40 ps of estimated slew once the SRAM pins and the spare
flops have joined it takes a ``BUFx12f``. Left to the tree builder, the
top's leaves were mostly ``BUFx12f``, which cost 0.8 mW at TT for no
timing gain (release 2.0, run 18).

The sinks of one top leaf may span 80 um. With the tree builder's own
span, the leaves of release 2.0's run 19 held 10.7 sinks on average at a
slew of 32 ps, short of the 33 ps that the builder aims at, so the span
and not the slew bounded them; the tree took 892 cells over up to 19
levels, and the top's scan hops took 919 hold buffers. With the span of
80 um the same placement gave 432 leaves and 558 tree cells, and the top's
scan hops took 268 hold buffers (release 2.0, trial 9 and run 20).

The top's tree is built with a skew limit of 62 ps. The tree builder keeps
back 54 to 58 ps of its limit for what cells, legalizing and routing add,
and at a limit of 30 ps that reserve took up the whole limit. On the first
placement of release 2.1 (run 21) the tree then arrived at a mean of 483 ps
at SS and took 755 cells, and the census counted 1,198 hold cells; at
62 ps it arrived at 421 ps with 710 cells and 838 hold cells (release 2.1,
trial 10). The flat skew of dac_clk was 50.7 ps in run 22, within the
limit below.

The tile's own insertion delay comes from its timing view, and the top's
tree delivers the tile pins that much earlier, so tile flops and top flops
are clocked together. The tile as built (run 8) has the insertion delays
below: the mean clock arrival at all its registers from the layout's final
report at SS and FF, and at its 219 port registers from the sign-off
clocks check at every corner, where those registers spread by 4.8 to 7.0
ps.

======  ===============  ==================
Corner  All registers    Port registers
======  ===============  ==================
SS      215.9 ps         214.5 ps
TT      not reported     157.9 ps
FF      126.8 ps         126.2 ps
======  ===============  ==================

The skew limit is 100 ps per domain across both levels, measured flat. It
is shared as below.

============================================================  ======
Part                                                          Budget
============================================================  ======
tile's own tree, between the sinks of one tile                40 ps
top's tree, top flops and tile pins less tile insertion       40 ps
tile timing view against flat extraction, and between tiles   20 ps
total                                                         100 ps
============================================================  ======

The hclk and tck trees lie in the top's south and west strip and hold a few
hundred flops each.

The top's port registers are clocked off the mean on purpose. A port
budget's minimum delay of 0 counts from a reference register near the mean
arrival (section 11.1). In a hold check the timer takes that register's
early clock arrival against the input register's late one, with no common
path credited. With the 5% derates on an insertion delay of about 400 ps at
SS and 250 ps at FF, that is 40 and 25 ps, and with the 8 ps uncertainty and
the cell's hold time every sample and feedback bit needed 40 to 55 ps of
padding when its register sat at the mean. The 248 input registers
(``u_in_regs``) are therefore built 20 ps ahead of the tree at SS, and the
663 output registers (``u_out_regs``) 15 ps behind it, which serves both the
output budgets' minimum delay and the short selection wires of the east
tiles. The tree builder scales these offsets with the corner (about 12 and
9 ps at FF). A port register may lie 41.65 ps (5% of the period) from the
mean, so the offsets and the tree's own spread of about 10 ps stay within
the limit.


11 Timing budgets
=================

11.1 Ports of the top
---------------------

Port budgets count from the mean clock arrival at the port registers. The
top's budgets are listed below.

=============================  ===========  ============  =========================
Ports                          Input delay  Output delay  Modes
=============================  ===========  ============  =========================
``sample_*``                   375 ps                     every mode
``fb_*``                       455 ps                     every mode
``sel_*``                                   330 ps        every mode
``ahb_*``, ``hresetn``         1250 ps      1250 ps       every mode
``jtag_*``                     8000 ps      8000 ps       every mode
``scan_in``, ``scan_out``      1000 ps      1000 ps       shift
``scan_in``, ``scan_out``      20 ps        20 ps         func, capture, bist
=============================  ===========  ============  =========================

``dac_rst_n`` and ``trst_n`` are asynchronous. ``jtag_tdo`` changes on the
falling edge of tck. Outside shift the scan ports carry no function, and
their budgets are kept small because a tile chain ends on a lockup latch
that launches half a period late.

Layout asks 30 ps more hold than these budgets at the scan outputs of the
top's own chains (``scan_out[152]`` to ``scan_out[177]``). Timing both
levels flat takes the outside register of those ports among the tiles'
registers, which the tree clocks about 50 ps after the ends of the top's
chains at FF.

11.2 Ports of the tile
----------------------

Every functional input of the tile is driven by a top register across the
die, and every output goes to a top register in the east strip or an
engine. A top path and the tile path it continues therefore share one
period of 833 ps, less 25 ps of uncertainty. Both parts are counted from
the mean clock arrival at the port registers.

The top's part is estimated at SS from the following figures:

* clock to output of a top register, 60 ps,
* setup of a top register, 30 ps,
* repeated wire on M6 and M7, 1 ps per um of the longest route,
* skew between the top register and the tile, 100 ps.

The sum is rounded up to leave the top room for its repair, and the rest of
the period is left to the tile. The routes are the longest of the two
columns. The west pins of an east tile lie past the band of the west tile,
the east pins of a west tile lie past the band of the east tile, and the
north and south pins of an east tile are reached through the channels from
the west strip. The budgets are listed below.

================================================================  ===================  ======  ========  ==========  ==========
Tile ports                                                        Top end              Route   Top part  Budget      Tile part
================================================================  ===================  ======  ========  ==========  ==========
``sample_*``, ``cap_*``, ``res_*``, ``dem_enable``, ``phase_id``  west strip           150 um  310 ps    500 ps in   308 ps
``rst_n``                                                         stage 3, west strip  270 um  430 ps    550 ps in   258 ps
``psum_req``, ``psum_index``                                      engine, west strip   270 um  430 ps    550 ps in   258 ps
``sel_data``                                                      east strip           150 um  280 ps    450 ps out  358 ps
``psum_data``                                                     engine, west strip   270 um  400 ps    550 ps out  258 ps
``scan_in``, ``scan_out``                                         top scan ports                         1250 ps     shift
``scan_in``, ``scan_out``                                         top scan ports                         250 ps      other modes
================================================================  ===================  ======  ========  ==========  ==========

The tile part covers one buffer and the input or output register, which is
ample because each tile port meets a register directly.

Every output of the tile carries a load of 4 fF, except ``sel_data``. A
west tile's selection crosses the east tile with no repeater, about 150 um
of M6 at 0.176 fF/um and one gate pin, so ``sel_data`` carries 27 fF, and
its edge at the port is held to 80 ps under that load. The far end then
stays well inside the slew limit of 250 ps. The scan budgets
pass on the top's own (1000 ps in shift, 20 ps in the other modes) with
230 ps for the top's scan wiring, rounded up. Outside shift that leaves
about 70 ps at the slow corner behind the lockup latch at the chain's end.
``test_mode`` and ``scan_en`` are held by case analysis in each mode.


11.3 Latency
------------

Sample in to selection out takes 8 cycles, equal for all phases, against a
limit of 9. The cycles are counted below.

===================================  ======
Stage                                Cycles
===================================  ======
top input register                   1
tile T1 to T6                        6
top output register                  1
total                                8
===================================  ======

The spare cycle is kept for closure. A stage added then is added to every
phase, so the phases stay equal.


12 Sizes
========

The planned sizes were 27,000 cells for the tile and 15,000 for the top's
own logic, with at most 35% SLVT cells at each level. The ``cells`` limit of
each level (54,000 and 30,000) is a ceiling at twice the estimate, because
synthesis settings alone move the count by half. The values set at the first
synthesis and at the floorplans are listed below against the plan.

==================  ================  ===================  ============================================
Value               Planned           As built             Set from
==================  ================  ===================  ============================================
D                   16                24                   tile cell count nearest 27,000 (8 to 24)
tile cells          27,000            20,184               synthesis at D = 24
top cells           15,000            17,231               both strips at the floorplan
tile scan chains    18                19                   flop counts of both levels (section 7)
top scan chains     16                26                   flop counts of both levels (section 7)
tile outline (um)   122.04 x 61.02    114.156 x 58.320     synthesized area at 54% (section 8.1)
die (um)            290 x 290         274.752 x 275.940    tile view and strip areas (section 8.2)
==================  ================  ===================  ============================================

12.1 Cells added by the top's layout
------------------------------------

The goals below bound what the top's layout adds. The census counts the
cells added to the synthesized netlist (taps, fill and decap aside), with
the spare cells as a step of their own outside the bound. Release 1.1 set
the first column and missed its census and power goals after three
attempts. Release 2.0 takes release 1.2's figures as the base, since its
synthesized netlist now holds the 728 cells of the ECO's cones. Release 2.1
keeps release 2.0's goals.

.. table:: Goals of the top's layout

   ======================  ===========  ============  ==============================================
   Goal                    Release 1.1  Release 2.0   Release 2.0 derived from
   ======================  ===========  ============  ==============================================
   cells added             7,250        9,063         release 1.2's census, spares apart
   cell area (um2)         4,410        4,503.1       4,410 and the planned spares (section 13.2)
   power at TT (mW)        75.5         77.8          release 1.2's 76.76, the 0.80 spread of
                                                      release 1.1's final trials, 0.03 for each
                                                      of the eight tiles laid out again
   ======================  ===========  ============  ==============================================

The rules of the layout that keep it there are listed below.

==============================================  ====================================================
Rule                                            Reason
==============================================  ====================================================
hold margin 2 ps in the flow, 3 ps in the       the 8 ps hold uncertainty is specified already, and
ECO stage                                       the ECO stage times extracted wires
hold repair pads an end only to the margin      the router's default padding against crosstalk is
                                                asked for by no limit
HB delay cells for hold repair only             one delay cell stands in for two to four buffers
no slew and load repair on global routes        no limit was broken there before it
no buffers kept from timing-driven              they were placed while the cells were still piled
global placement                                up, and most were taken out again
input registers 20 ps early, output             section 10
registers 15 ps late
scan steps onto earlier leaves                  section 7
4 ps more hold on ``sample_*`` and ``fb_*``     sign-off's timer takes another reference register
in the ECO stage                                for the budgets, about 4 ps later at FF
ECO buffers nets over 80% of the slew           slew and load are not repaired on global routes,
limit or over a load limit                      and sign-off read some slews 12% higher
==============================================  ====================================================


13 Spare cells
==============

From release 2.0 on, both levels carry groups of unused cells, so that a
later fix can be made by changing metal and vias only (section 14.4). Every
group holds the same fifteen cells, placed after global placement and tied
so that they hold constant values. The figures of this section are
planned, except where a measurement or run is named. The measured reach,
area and power of release 2.0 are given in its release note.

13.1 Mix
--------

The types follow the logic that each level holds and the fixes it may
need: an inversion or a buffer, a changed condition in the control logic,
an exclusive-or in the LFSRs, comparators and sums, a changed select, and
a register. The kit has no multiplexer cell, so an ``AO22x1`` with the
group's inverter on its select serves as a 2:1 select. The flop is
``SDFHx1``, the scan flop of the design's own registers, so a fix register
matches the others and can join a chain. Note that it has only the inverted
output ``QN``. Each group is laid out on two neighbouring rows, with the
cells of each row abutted in the order of the table below (height 0.27 um).

===========  ===  ==========  ============  =====================================
Cell         Row  Width (um)  Tied inputs   Typical use
===========  ===  ==========  ============  =====================================
``INVx2``    1    0.216       1             inversion, select of ``AO22x1``
``BUFx2``    1    0.270       1             buffer, delay on a hold path
``NAND2x1``  1    0.324       2             condition
``NOR2x1``   1    0.324       2             condition
``AND2x2``   1    0.324       2             condition, buffer with one input at 1
``OR2x2``    1    0.324       2             condition
``XOR2x2``   1    0.594       2             LFSR tap, compare, sum
``TIELOx1``  1    0.162                     holds the 12 inputs of row 1
``XNOR2x2``  2    0.594       2             compare, sum
``AOI21x1``  2    0.432       3             and-or condition
``OAI21x1``  2    0.432       3             or-and condition, NOR2 with B at 1
``AO22x1``   2    0.486       4             2:1 select
``SDFHx1``   2    1.350       3             register (``D``, ``SI``, ``SE`` tied)
``TIELOx1``  2    0.162                     holds the 15 inputs of row 2
``TIEHIx1``  2    0.162                     open, for a constant 1
===========  ===  ==========  ============  =====================================

Row 1 is 2.538 um long and row 2 is 3.618 um, so a group holds 15 cells on
6.156 um of row, or 1.662 um2.

Every spare is LVT (``_ASAP7_75t_L``). A fix usually lands on a dac_clk
path with little slack at SS, and the flops and clock buffers of the design
are LVT first for the same reason. The spares are few, so their leakage is
small: about 18 nW a group at TT from the Liberty views (averaged over the
input states), 0.6 uW a tile and 1.0 uW at the top, or about 6 uW for the
block. The SLVT share of each level counts the spares among its cells, and
they add no SLVT cell.

Each type is taken at x1 or x2, the smallest drive that is not fractional,
which the flow also uses, since the flow bars the ``x1p`` and ``xp``
cells. Where the kit has no x1 cell (``AND2``, ``OR2``, ``BUF``) the x2 is
taken. ``XOR2x2`` and ``XNOR2x2`` are narrower than their x1 cells in this
kit (0.594 um against 0.648 um), so the x2 is taken there as well. The
inverter is ``INVx2``, one site wider than ``INVx1``, because it often
drives the select of an ``AO22x1`` and a fix wire besides.

13.2 Amount and reach
---------------------

Every standard cell of a level must lie within 20 um, centre to centre, of
a spare of each type. A fix then adds at most two wires of about 20 um,
about 8 fF on M2 to M4, which a gate of the design drives without a
repeater. The spares should take about 1 to 2% of the level's standard
cell area. In the figures below, the farthest distance of a cell from a
group is the distance to the group's centre, plus up to 1.8 um for the
place of a type inside the group.

The reach bounds the load of a fix, not its delay. A spare put into a path
adds the delays below at SS. They were measured on the tile's built layout
(Carmel-DEM design review, section 7) by inserting spares into paths 3 to
11.3 um away, with placement estimates for the wires. The other types were
not measured. A metal-only ECO cannot size, so a fix on an endpoint with
less setup slack than the cost of its spares is made as a functional ECO
(section 14.4).

===========  ===================  ============
Cell         Use                  Cost at SS
===========  ===================  ============
``INVx2``    inversion            25 to 37 ps
``XOR2x2``   exclusive-or         34 ps
``AO22x1``   2:1 select           36 ps
===========  ===================  ============

The tile's logic fills its whole core, so its groups sit on a regular
grid. The reach alone would allow a coarser grid, so the grid was chosen by
the area share, with pitches near square on the core of 111.996 x
56.160 um. The grids considered are compared below, against about
3,780 um2 of standard cells (the final utilization of 60.2% of the
6,270.7 um2 core in release 1.1).

=======  ======  ===============  ==========================  ======
Grid     Groups  Pitch (um)       Farthest cell (um)          Share
=======  ======  ===============  ==========================  ======
5 x 2    10      22.40 x 28.08    18.0 + 1.8 = 19.8           0.44%
6 x 3    18      18.67 x 18.72    13.2 + 1.8 = 15.0           0.79%
8 x 4    32      14.00 x 14.04    9.9 + 1.8 = 11.7            1.41%
10 x 5   50      11.20 x 11.23    7.9 + 1.8 = 9.7             2.20%
=======  ======  ===============  ==========================  ======

The tile takes the grid of 8 columns by 4 rows: 32 groups, 480 cells and
53.2 um2, about 1.4% of its standard cells. This adds 0.85 points to its
utilization, which is planned at about 61.1% final.

The top places groups only where its own cells stand. The west strip holds
the top's logic east of the SRAMs and their halos, which end at
x = 10.5 um, and its cells lie from x = 1.2 to 30.7 um. The east strip
holds the output registers. The five horizontal channels are soft-blocked
for logic, but the clock, scan and repair buffers of the tiles'
connections stand in them: release 1.2's top had 2,093 cells there, spread
over the whole array width from x = 30 to 270 um. A buffer under the middle
of a west tile is about 85 um from the west strip, so the channels need
groups of their own. The vertical channel between the columns holds no top
cell and no spare, and stays for routing. The regions of the top are
listed below with the distance that one group fewer would give.

=====================  ====================  ==========  ==========  ==================================  ===========
Region                 Size (um)             Groups      Pitch (um)  Farthest cell (um)                  One fewer
=====================  ====================  ==========  ==========  ==================================  ===========
west strip             29.7 x 273.78         13          21.06       14.9 across, 10.5 along:            20.5
                                                                     18.2 + 1.8 = 20.0
east strip             4.32 x 273.78         8           34.2        2.2 across, 17.1 along:             21.5
                                                                     17.2 + 1.8 = 19.0
horizontal channels    5 of 8.1 x 238.6      7 each, 35  34.1        4.0 across, 17.0 along:             22.1
                                                                     17.5 + 1.8 = 19.3
vertical channel       8.1 x 273.78          none
=====================  ====================  ==========  ==========  ==================================  ===========

Each strip has one column of groups in its middle, at x = 15.9 um in the
west strip and x = 271.5 um in the east strip, and each channel has one
row of groups along its centre line over the array width. The top holds 56 groups, 840 cells and 93.1 um2, about
2.1% of its standard cells of about 4,400 um2. Its count is set by the
reach in the long channels and at the edges of the west strip, not by the
area. The top's sign-off goal on cell area is raised by exactly the planned
spare area, from 4,410 to 4,410 + 93.1 = 4,503.1 um2.

13.3 Connections
----------------

Every input of a spare is tied low through a tie cell, so a fix needs no
new cell. In each group the first ``TIELOx1`` holds the 12 inputs of the
gates of row 1 (one each on ``INVx2`` and ``BUFx2``, two each on the five
two-input gates). The second holds the 12 inputs of the gates of row 2
(2 on ``XNOR2x2``, 3 on ``AOI21x1``, 3 on ``OAI21x1`` and 4 on ``AO22x1``)
and ``D``, ``SI`` and ``SE`` of the flop, 15 in all. The ``TIEHIx1`` is
left open for a fix that needs a constant 1, such as an ``OAI21x1`` used as
a NOR2 or an ``AND2x2`` used as a buffer. Every output of a spare is left
open, and with its inputs low every spare gate holds a constant output.

A fix frees one input without touching the others. The router lays each
tie net as a trunk from pin to pin, and most tie pins lie mid-trunk (702 of
the 800 in the tile), so the wire at one pin often carries the tie on to
the pins beyond it. Only the via of the freed pin (its pin access) is
removed, the trunk stays, and the pin is connected to the fix net. Every
remaining pin of the tie net must still reach its tie cell afterwards. A
tie net whose loads have all been freed is left with its tie cell alone.

The gates, tie cells and tie nets are ``dont_touch``, so repair, sizing,
buffering and fill neither use, resize nor remove them. The database
refuses to disconnect a pin of a ``dont_touch`` cell, so an ECO lifts it
for the edit (section 14.4).

The spare flops are clocked at build time from the dac_clk tree. When the
groups are placed, each flop's ``CLK`` joins the clock net of the nearest
register of the design within 20 um whose clock comes from dac_clk, gated
or not, traced through clock gates and buffers to the dac_clk port. Where
no such register is near, as in the channels, it joins the root net of
dac_clk. A flop that has such a neighbour leaves the clock net while the
tree is built and joins its neighbour's leaf once the tree stands, so its
arrival is that of its neighbour and it adds no branch to the tree. The
flops of the channels stay on the root net, and the tree builder balances
them on branches of their own. At the top, a channel flop whose nearest
register is an output register asks the output registers' 15 ps of late
latency, and one nearest an input register the input registers' 20 ps
lead (section 10). In the first trial of release 2.0 (run 18) every spare
flop was built into the tree, and the spares of a tile took 14 clock
buffers and 0.21 mW, while the east strip's spares were given leaves of
their own, ahead of the output registers.

A spare flop on a gated leaf is clocked only while that gate is open, so
it serves a fix of the logic around it. A fix that needs a free-running
clock reconnects the flop's ``CLK`` to a free-running leaf nearby, which
changes metal only.

``D`` is tied low so that the flop holds a known state and no input
floats, ``SE`` low so that the flop takes ``D`` in capture as well, and
``SI`` low since the flop is on no chain. The flops are not
``dont_touch`` in the flow, because a ``dont_touch`` sink stops the tree
builder (section 14.3 gives how an ECO protects them). They stay out of
the scan chains, so the chains keep at most 256 flops within 4 of each
other (section 7).

A spare flop on a free-running leaf draws the power of its clock pin at
1.2 GHz, about 1 uW at TT: about 0.63 fJ a cycle inside the cell in its
held state, from the Liberty view, or 0.75 uW, and 0.3 uW for the 0.49 fF
pin at 0.7 V. A spare flop on a gated leaf draws it only while its gate is
open. The flops therefore take at most about 0.03 mW a tile and 0.06 mW at
the top, 0.30 mW for the block, and a clock buffer that the tree adds for
them comes on top of that. They are counted in the workload power of
sign-off, since the flops are in the netlist and clocked.

13.4 Placement
--------------

The groups are placed after global placement and the stitching of the scan
chains, before detailed placement. The script finds the strips, channels
and rows by query. It takes the tiles by their master and the channels
from the tile rows, uses the rows that reach the group's place, and treats
taps, end caps, macros and the spares already placed as obstacles. Each
group goes onto the two neighbouring free rows whose common edge is nearest
its grid point, within 10 um of it, with each row's cells centred on the
point and moved at most 5 um east to a free span. A group that finds no
room stops the flow with an error. The spares are placed ``LOCKED``, so
that detailed placement moves the other cells around them.

The spares are named ``spare_<group>_<type>``, where the type is the cell
name in lower case without its drive (``inv``, ``buf``, ``nand2``,
``sdfh``, ``tielo``, ``tielo_2``, ``tiehi`` and so on). The tie nets are
``spare_<group>_tie_0`` for row 1 and ``spare_<group>_tie_1`` for row 2.
The groups are named as follows.

=====  ====================  ============================================
Level  Groups                Order
=====  ====================  ============================================
tile   ``g00`` to ``g37``    grid row (0 to 3 from the south), then column
                             (0 to 7 from the west)
top    ``w00`` to ``w12``    west strip, from the south
top    ``e00`` to ``e07``    east strip, from the south
top    ``c00`` to ``c46``    channel (0 to 4 from the south), then group
                             (0 to 6 from the west)
=====  ====================  ============================================

The flow writes a list of the spares of each level (instance, cell, group,
and x and y of the lower left corner in um, in the level's own
coordinates), which goes into the hand-off as ``<level>_spares.csv``.

13.5 Checks
-----------

The floorplan check and the repair census count the spares as a step of
their own, so that the cells that repair adds are still read apart. The
layout check of the flow exempts the spares of the list by name, because
their flops are on no chain and a tied input can be reported as an
unconstrained endpoint. It fails on any other unconstrained pin or
unchained flop. The spare check reads each level's final layout and list
and measures the reach of every type from every standard cell (at most
20 um), the share of the level's standard cell area against section 13.2,
and the ties (every spare input on its group's tie net, the tie-high cell
and every output open, every spare flop clocked from the dac_clk port
through buffers, inverters and clock gates). It fails on any miss, and
when a list or a layout is missing. It runs for both levels
(``check-spares-tile`` and ``check-spares-top``) among the own checks of
``make signoff``. Sign-off needs no entry for the spares.


14 ECO method
=============

A change to a routed level is made either by a new run of the level from
its changed sources or as an ECO on its routed database. In an ECO, the
RTL, scripts and configurations of the level stay as they are, so that the
build still makes that database. An RTL or bench change is kept as a patch
in ``eco/``, which the build applies to a copy of the sources, and the ECO
is signed off with its own configuration: the level's locked limits, a
``[frozen]`` table that compares it with the database it starts from, and
its own goals. Release 2.1 changed the AHB slave by a new run of the top,
because no ECO script yet meets the rules of section 14.5.

An ECO is either functional or metal-only. A functional ECO places new
cells in free sites and routes them (sections 14.1 to 14.3). A metal-only
ECO adds no cell and connects spare cells (section 14.4). Release 1.2 was
made as a functional ECO of the top of release 1.1 (section 14.7). No
metal-only ECO has been made.

14.1 Cones
----------

The patch is applied to a copy of the sources and synthesized with the
frozen synthesis script. The changed cones are taken by register name: the
new registers, and the registers named in the ECO's list whose next state
the patch changes. Each cone is copied from the new netlist back to the
nearest register, port or macro pin that both netlists share. Equivalence
with the new netlist is proved by sign-off.

14.2 Edit
---------

The routed database is then edited by script, in the order below. Every
existing cell keeps its place throughout.

1. Fill and decap are taken out, and the cones are built. Gates are named
   ``eco_<number>``, registers and clock gates keep the names of the RTL,
   and flops become scan flops (``SDFH``) of the same drive and Vt. The
   registers of the list take their new next state, and the cells of their
   old one are swept back to the first net that still has other loads.
2. Each new clock gate is an ``ICGx4`` in place of the synthesized
   ``ICGx1`` and drives its registers itself. In release 1.2, a buffer
   behind the gate, as the code store's gates have, put these registers
   130 ps after the earliest of the domain at SS, over the 100 ps of skew.
3. The scan enables of the new flops and the test enables of the new gates
   hang on one new ``BUFx12f`` (``eco_scan_en_buf``), whose input is the
   scan enable leaf with the fewest pins among the five nearest to the new
   flops. No existing leaf takes more than that one pin.
4. Every new cell starts at the mean place of the cells it connects to, and
   is legalized with every existing cell locked.
5. The new clock gates and ungated flops each go onto a dac_clk leaf of
   their own, the one with a sink nearest to them. A leaf is not used when
   it clocks a port register (within ten gates of a ``sample_*``, ``fb_*``
   or ``sel_*`` port) or a register of the code store, or a register with
   less than 10 ps of hold, since the port budgets count from the port
   registers' arrivals and the store holds the top's thinnest hold. A
   spare flop is accepted on the leaf that it already has, whatever that
   leaf clocks, since its clock pin is already a balanced sink there and
   the fix adds no clock load. Only a fix that needs a free-running clock
   moves a gated spare flop's ``CLK`` to a free-running leaf (section
   13.3), and that leaf counts as touched.
6. Each new flop joins a chain between two neighbouring dac_clk flops where
   it adds the least wire, on a chain that stays at most 4 flops over the
   shortest. The chain file of the hand-off is written again from the
   edited chains.
7. Nets whose pins changed lose their wires and are routed again by
   incremental global and detailed routing, on the level's layers (signals
   on M2 to M7 at the top), with the clock and band nets held and the
   congestion read as section 14.5 requires.
8. Fill goes back into the free sites after repair (section 14.3), and GDS,
   DEF, SPEF, the netlist and the views are written.

14.3 Repair rounds
------------------

Three repair rounds follow the edit on extracted wires: two in the flow's
constraints, which leave ``scan_en`` and ``test_mode`` free and so cover
the paths of func, capture and bist, and one in the shift mode's. A new
gate that breaks 80% of the slew limit or a load limit is made stronger (up
to drive 4), an existing net gets a buffer, and a new net of more than 32
loads gives half of them to a buffer. Setup is repaired by sizing new
cells, aiming 20 ps past the 5 ps margin, and with buffers only for what
sizing leaves. Hold is repaired to 3 ps, with 4 ps more on the sample and
feedback inputs, as in the flow's ECO stage. Existing cells are locked in
place, the clock tree is kept from repair, and an existing cell that
repair gives another width gets its own cell back.

The spare gates, tie cells and tie nets come from the flow as
``dont_touch``. The spare flops do not, because the tree builder needs
them free (section 13.3), so the ECO session sets ``dont_touch`` on them
before any repair, once the tree exists. No round then uses or changes a
spare.

14.4 Metal-only ECO
-------------------

A metal-only ECO builds its change from the spare cells of section 13. No
cell is added or moved, and only the metal and via layers change. The
steps are as follows.

1. The change is written in the spare types of section 13.1, taken by
   register name as in section 14.1, and each of its cells is mapped onto
   a free spare of its type within 20 um of the cells that it connects to.
   A fix on an endpoint whose setup slack at SS is less than the cost of
   its spares (section 13.2) goes to a functional ECO instead.
2. ``dont_touch`` is cleared on each spare that the fix uses and on its
   tie nets. Each input that the fix uses is freed as section 13.3 gives,
   by removing only the via of its pin, and is connected to the fix net.
   Every remaining pin of the tie net is then checked to reach its tie
   cell, and ``dont_touch`` is set again. An input that the fix leaves
   unused stays tied low, or is moved to the group's ``TIEHIx1`` where it
   needs a 1.
3. Each used output is connected to its loads, and a load pin that changes
   its driver loses its via to the old net in the same way.
4. A spare flop used as a fix register keeps its clock and its leaf
   (section 14.2, step 5), unless the fix needs a free-running clock that
   its gated leaf does not give. Its ``SI`` and ``SE`` stay tied unless it
   joins a chain by the rule of section 14.2, step 6, in which case both
   are freed and the chain file is written again.
5. The changed nets are routed again as in section 14.2, step 7, with the
   rules of section 14.5, which keep a tile fix off M6 in the band. The
   tie nets keep their trunks. The repair rounds cannot size or buffer,
   so a path that fails takes another spare (a ``BUFx2`` as a repeater or
   a hold delay) by the same steps, or the fix becomes a functional
   ECO.
6. Sign-off's frozen check compares every cell, its master and its place
   with the start, and the goals are no cell added, moved or resized. Fill
   stays in place.

A fix in the tile changes the one tile layout that the top places eight
times, so it serves every phase alike, and the tile's abstract and timing
views must keep their pins.

14.5 Checks of every ECO run
----------------------------

The reviews of release 1.2's ECO plan and of release 2.0's ECO method
(Carmel-DEM design review, sections 6 and 7) found faults that no run has
covered yet. Every later ECO run, functional or metal-only, must meet the
rules below, and they stay open until an ECO run does.

===========================================  ==========================================================
Rule                                         How it is met
===========================================  ==========================================================
arrival shift of the clock sinks on the      the arrival of every sink of every touched dac_clk leaf is
touched leaves                               reported at SS and FF before and after the edit, one table
                                             for each leaf. A sink must not move by more than the room
                                             that the start leaves under the skew limit of 100 ps (flat,
                                             at SS), and a port register must stay within 41.65 ps of
                                             the mean (section 10)
global route congestion                      the congestion report of the ECO's incremental global
                                             route is read before detailed routing and compared with
                                             the start's report, since a routed start may keep some
                                             overflow of its own. The run stops on any overflowing
                                             edge that the start does not have, and on any overflow on
                                             a gcell that a touched net crosses
clock and band nets held while the touched   in a scratch session read from the DEF, the clock nets and
nets are rerouted                            the 328 band nets are held as special wires, the touched
                                             nets are routed, and the routed changed nets are spliced
                                             back into the database. The router's ``nets_rerouted``
                                             must equal the list of touched nets
no tile wire on M6 in the band               the tile's DEF is written without its M6 obstruction over
                                             the band (section 8.1), so the scratch session of a tile
                                             ECO creates it again before routing. The ECO's tile is
                                             then scanned for M6 wires inside the band, and one fails
                                             the run
===========================================  ==========================================================

Release 1.2's scripts wrote the congestion report without reading it,
held no net while routing, and reported no arrival shift of the sinks on
the touched leaves. A leaf with no touched sink, as in a metal-only fix
that moves no clock pin, is reported as unchanged, and a report that cannot
be made fails the run.

14.6 Targets
------------

An ECO of the top is signed off with the top's locked limits and its own
configuration, whose ``[frozen]`` table compares it with the routed top it
starts from. Ports, pins, pin order, outline, placement and clock tree are
kept, and so are the layers V7, M8, V8 and M9, which hold only the power
grid. The exceptions are the swept cells, named one by one as the edit
lists them, and the new registers and clock gates as new sinks of the
tree. The goals are no cell moved, the start's cell area goal, and a bound
on added cells of twice the cells of the changed cones, set before the
first ECO layout run. Fill that goes back in the same gaps is not counted
as added. A metal-only ECO has the goals of section 14.4.

The build runs the own checks on the ECO top as on the released one: scan
shift through every chain on its routed netlist, chain lengths, the
four-state reset and the latency on the patched RTL, memory BIST through
the TAP on its final netlist, flat timing of the tile and the ECO top in
every mode, skew, SLVT share, IR drop of both levels together, band, pins
against the committed order, the census and the stand-alone hand-off
constraints. The ECO's power and area are reported beside those of the
start. Pending rows are kept by configuration name, so those of
``dem_top`` do not cover the ECO's configuration.

14.7 Release 1.2
----------------

Release 1.2 was the functional ECO made by this method. It added the
feedback observation registers of sections 6.3 and 6.6 to the routed top
of release 1.1, and the tile and its views stayed those of release 1.1.
Its cones held 727 cells (47 flops, 3 clock gates and 677 gates), and
the 33 registers of ``acc_rdata`` and ``acc_err`` took a new next state,
since the read multiplexer and error decode take the three new addresses.
The edit swept 322 cells of the old read multiplexer. The three gates
drove 22 registers (round trip), 15 (capture) and 8 (causes), the gates
and the two ungated flops went onto five free dac_clk leaves, and the 47
flops joined the 26 top chains, which then held at most 245 flops, 4 over
the shortest. Its bound on added cells was 1,454, twice the 727 cells of
the cones. The cell difference of the two syntheses could not serve,
since it is negative (17,816 cells in release 1.1 and 17,779 in the
patched copy, which restructures unchanged logic too). Its cell area goal
was release 1.1's 4,410 um2. Its hand-off was the tile and the ECO top.
Release 1.2 is rebuilt from its own commit, ``032ae2a``. At the head of
main its patches are part of the RTL, and its configuration is gone.
