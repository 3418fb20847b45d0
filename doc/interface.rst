====================
Carmel-DEM interface
====================

1 Conventions
=============

Carmel-DEM takes one 112-bit sample word per dac_clk cycle, without
back-pressure, and returns one 656-bit selection word per cycle to the
analog core. Feedback from the observation ADC arrives at most once in 32
cycles. Software reaches the registers and the correlation sums over a
32-bit AHB-Lite slave, and memory BIST over an IEEE 1149.1 TAP. ``hclk``
may run at any frequency up to 400 MHz, at any phase to ``dac_clk``.

Cycle n of a clock is the cycle that ends at its rising edge n. A port value
"in cycle n" is present during that cycle and is sampled at edge n. D is the
snapshot queue depth (``dem_pkg::QUEUE_DEPTH``), which is 24 in this design.
Every rule below holds for any D from 8 to 24. Phase p is
handled by tile p.


2 Ports
=======

2.1 dem_top
-----------

The ports of ``dem_top`` are listed below in the order of the module header.
Widths are in bits.

=======================  =====  ====  =========  ==================================================================
Port                     Width  Dir   Clock      Description
=======================  =====  ====  =========  ==================================================================
``dac_clk``              1      in               DAC clock, 1.2 GHz
``dac_rst_n``            1      in    async      reset of the dac_clk logic, active low, synchronized inside
``hclk``                 1      in               AHB clock, 400 MHz
``hresetn``              1      in    hclk       reset of the AHB slave, active low, synchronous
``tck``                  1      in               TAP clock, 50 MHz
``trst_n``               1      in    async      reset of the TAP, active low
``sample_valid``         1      in    dac_clk    ``sample_data`` holds a word to convert
``sample_data``          112    in    dac_clk    phase p code in bits 14p+13..14p, unsigned offset binary
``fb_valid``             1      in    dac_clk    feedback present
``fb_tag``               6      in    dac_clk    {generation, index} of the captured sample, as sent on ``sel_capture_tag``
``fb_data``              128    in    dac_clk    phase p observation in bits 16p+15..16p, two's complement
``sel_data``             656    out   dac_clk    phase p selection in bits 82p+81..82p
``sel_capture``          1      out   dac_clk    the selection word in this cycle is captured
``sel_capture_tag``      6      out   dac_clk    {generation, index} of the capture
``ahb_hsel``             1      in    hclk       AHB-Lite slave select
``ahb_haddr``            16     in    hclk       byte address
``ahb_htrans``           2      in    hclk       transfer type, bit 1 set for NONSEQ and SEQ
``ahb_hwrite``           1      in    hclk       write
``ahb_hsize``            3      in    hclk       transfer size, must be 3'b010
``ahb_hwdata``           32     in    hclk       write data
``ahb_hready``           1      in    hclk       previous transfer complete
``ahb_hrdata``           32     out   hclk       read data
``ahb_hreadyout``        1      out   hclk       transfer complete
``ahb_hresp``            1      out   hclk       0 OKAY, 1 ERROR
``jtag_tms``             1      in    tck        test mode select
``jtag_tdi``             1      in    tck        test data in
``jtag_tdo``             1      out   tck        test data out, changes on the falling edge
``test_mode``            1      in    static     0 in function, 1 in scan test
``scan_en``              1      in    shift      scan enable
``scan_in``              178    in    shift      bits 19t+18..19t to tile t, bits 177..152 to the top's chains
``scan_out``             178    out   shift      bits 19t+18..19t from tile t, bits 177..152 from the top's chains
=======================  =====  ====  =========  ==================================================================

In the RTL ``scan_out`` of the top's own chains is tied to 0 and their
``scan_in`` is unused. The chains are stitched in layout.

2.2 dem_tile
------------

The ports of ``dem_tile`` are listed below in the order of the module
header. Every port is in the dac_clk domain except the scan ports.

=================  =====  ====  ========================================================================
Port               Width  Dir   Description
=================  =====  ====  ========================================================================
``dac_clk``        1      in    clock
``rst_n``          1      in    synchronous reset, active low, registered once inside (``rst_q``)
``test_mode``      1      in    scan test mode
``scan_en``        1      in    scan enable, test enable of the clock gates
``scan_in``        19     in    scan chain inputs (unused in the RTL)
``scan_out``       19     out   scan chain outputs (0 in the RTL, stitched in layout)
``sample_valid``   1      in    ``sample_code`` holds a word
``sample_code``    14     in    code of this phase
``cap_valid``      1      in    capture this sample, only set with ``sample_valid``
``cap_tag``        5      in    snapshot entry to write
``res_valid``      1      in    residual present
``res_tag``        5      in    snapshot entry to correlate with
``res_data``       16     in    residual of this phase, two's complement
``dem_enable``     1      in    0 selects thermometer order
``phase_id``       3      in    phase number, tied at the top, seeds the LFSRs
``sel_data``       82     out   selection word, registered
``psum_req``       1      in    drain request
``psum_index``     7      in    accumulator to drain
``psum_data``      24     out   drained partial sum, registered
=================  =====  ====  ========================================================================

A word at the tile pins in cycle k leaves on ``sel_data`` in cycle k + 6,
with its capture marker. A residual at the pins in cycle k updates the
accumulators at edge k + 2. A drain request in cycle k returns the old
accumulator value on ``psum_data`` in cycle k + 2, where it holds until the
next drain result. The tile's internals are given in the Carmel-DEM
specification, section 5.


3 Samples and selection
=======================

A word at the port in cycle n leaves on ``sel_data`` in cycle n + 8, for
every phase. The selection of phase p holds the MSB cells in bits 62..0,
the mid cells in bits 77..63 and the code's four LSBs in bits 81..78. For a
code c the number of selected MSB cells is c[13:8], the number of selected
mid cells is c[7:4], and bits 81..78 equal c[3:0].

With ``CONTROL.dem_enable`` set, the unary cells are chosen by the randomizer
of the specification, section 5.3, and the selection matches the reference
model bit for bit. With it cleared, the cells are selected in thermometer
order from the lowest index (MSB cells 0 to c[13:8] - 1 and mid bits 63 to
63 + c[7:4] - 1).

A word with ``sample_valid`` low repeats the last valid code of its phase,
with a fresh random selection. After a dac_clk reset the last valid code is
8192 (midscale).


4 Captures and feedback
=======================

4.1 Captures
------------

The top marks one selection word as captured every capture period, and the
observation ADC samples the DAC output in that cycle. The rules below hold
at the ports, with P_eff = max(``CAPTURE_PERIOD``, 32).

* Two ``sel_capture`` cycles are at least P_eff cycles apart.
* A capture is only ever on a word whose ``sample_valid`` was 1.
* A due capture waits while all D tags are busy, while
  ``CONTROL.capture_enable`` is 0, or while the word is invalid, and is
  issued on the first word that allows it.
* The index of ``sel_capture_tag`` (bits 4..0) is the lowest free index in
  0..D-1. Bit 5 is the generation of that index, which flips at each issue
  and starts at 0 after reset, so the first capture of an index carries 1.
* After the dac_clk reset is released at edge 4 (specification, section
  3.1), words at the port before cycle 4 + D x 32 + 16 (788 at D = 24) are
  never captured. The first capture after the reset is due at once,
  whatever ``CAPTURE_PERIOD`` holds.

A tag is busy from its capture until the tiles have read its snapshot entry
for its residual, or until it retires.

4.2 Feedback
------------

Let ``sel_capture`` leave in cycle c0 and ``fb_valid`` with the same tag
arrive in cycle c0 + R. A feedback is accepted when all of the following
hold, and dropped otherwise:

* the index i = ``fb_tag[4:0]`` is below D,
* tag i is outstanding (captured, not retired and not yet answered),
* ``fb_tag[5]`` equals the current generation of index i,
* R <= D x 32 (768 at D = 24), and
* at least 32 cycles have passed since the previous accepted ``fb_valid``,
  if one was accepted since the dac_clk reset.

A feedback with R = D x 32 + 1 or later is dropped, because its tag has
retired, unless its index has been captured again since with the same
generation bit (section 5.3). Accepted feedback increments ``FB_ACCEPTED``, and dropped feedback
increments ``FB_DROPPED``. Only an accepted feedback restarts the 32-cycle
spacing. ``fb_data`` is read in the cycle of ``fb_valid`` only.

4.3 Residuals and sums
----------------------

For each accepted feedback every tile receives the residual of its phase,
computed with the formula of the specification, section 4, from the stored
sample code and the ``GAIN`` value held in cycle f + 1, for a feedback at
the port in cycle f, the same for all eight phases. Each tile's accumulator
k then adds the residual if cell k was selected in the captured word, and
subtracts it otherwise. A feedback at the port in cycle f reaches the
accumulators at edge f + 16.

After every N accepted feedbacks (N = ``DRAIN_COUNT`` clamped to 16..128)
all four engines drain their two tiles into their SRAMs. SRAM r holds phase
2r at words 0 to 77 and phase 2r + 1 at words 128 to 205, word
{phase bit, cell}, where cell 0..62 is an MSB cell and 63..77 a mid cell.
A drain adds each partial sum to its word with 32-bit saturation, or writes
it when the restart flag is set. ``DRAINS`` counts completed drains.

A drain starts at edge S, at which it takes and clears the restart flag:
S = f + 2 for the N-th accepted feedback, S = B + 1 when it waited for
``bist_sel`` to fall at edge B, or the edge at which ``DRAINS`` counts the
drain it waited for. Engine r clears cell c of tile 2r at edge S + 4 + 2c or
S + 5 + 2c, and of tile 2r + 1 at S + 160 + 2c or S + 161 + 2c, two edges
later for every window read it served before. ``DRAINS`` counts the drain at
S + 321 or S + 322, two edges later for every window read that the busiest
engine served.


5 Registers
===========

5.1 Register map
----------------

The registers are 32 bits wide and are reached with 32-bit word accesses
only. They live in the dac_clk domain, so a dac_clk reset returns them to
the values listed. Bits not listed read as 0 and ignore writes.

=============  ==================  ======  ============  ==========================================================
Address        Name                Access  After reset   Contents
=============  ==================  ======  ============  ==========================================================
0x0000         ``ID``              RO      0x4445_4D31   constant ("DEM1")
0x0004         ``CONTROL``         RW      0x0000_0007   bit 0 dem_enable, bit 1 capture_enable, bit 2 restart
0x0008         ``CAPTURE_PERIOD``  RW      0x0000_0020   bits 15:0 P, values below 32 act as 32 and read back as written
0x000C         ``DRAIN_COUNT``     RW      0x0000_0010   bits 7:0 N, clamped to 16..128 when used, read back as written
0x0010         ``GAIN``            RW      0x0000_8000   bits 15:0 gain, 2 integer and 14 fraction bits
0x0014         ``STATUS``          RO      0x0000_0002   bit 0 drain busy, bit 1 restart flag, bit 2 ``bist_sel``,
                                                         bits 12:8 number of busy tags
0x0018         ``FB_ACCEPTED``     RO      0             accepted feedbacks, wraps at 2^32
0x001C         ``FB_DROPPED``      RO      0             dropped feedbacks, wraps at 2^32
0x0020         ``CAPTURES``        RO      0             ``sel_capture`` cycles, wraps at 2^32
0x0024         ``DRAINS``          RO      0             completed drains, wraps at 2^32
0x0028         ``FB_ROUND_TRIP``   RO      0xFFFF_FFF8   R of the last accepted feedback (section 5.3)
0x002C         ``FB_ROUND_MAX``    RW      0xFFFF_FFF8   largest R accepted since reset or the last write (section 5.3)
0x0030         ``FB_DROP_CAUSE``   RW      0             bits 3:0 drop flags, write 1 to clear, bits 11:8 causes of the
                                                         last dropped feedback (section 5.3)
0x1000-0x1FFF  SRAM window         RO                    haddr[11:10] SRAM r, haddr[9:2] word {phase bit, cell[6:0]}
=============  ==================  ======  ============  ==========================================================

``STATUS`` bits 12:8 count a tag from edge c0 - 6, where c0 is its
``sel_capture`` cycle, to edge f + 16 after its accepted feedback at the
port in cycle f, or to edge c0 + D x 32 + 2 when it retires. ``CAPTURES``
counts a capture at edge c0 - 1.

``CONTROL.restart`` reads back the restart flag. Writing 1 sets the flag and
writing 0 has no effect. The flag is set by the dac_clk reset, so
``CONTROL`` reads 0x0000_0007 and ``STATUS`` reads 0x0000_0002 (bit 1)
until the first drain starts. The flag is also set when ``bist_sel`` falls,
and is cleared when a drain starts.

A window word with a cell index of 78 to 127 reads as 0 without an SRAM
access. The window returns the contents of the SRAM, which are undefined
after power-up until the first drain.

The three feedback observation registers at 0x0028 to 0x0030 are part of
the design from release 1.2 on. Releases 1.0 and 1.1 answer these
addresses with the ERROR response, as any address outside the map.

5.2 Errors
----------

An access gets the ERROR response in the cases below. An erroneous write
changes nothing.

=====================================================  ========================
Case                                                   Answered by
=====================================================  ========================
``ahb_hsize`` other than 3'b010                        hclk half, no crossing
``ahb_haddr[1:0]`` other than 0                        hclk half, no crossing
write to ``ID``, ``STATUS``, a counter or the window   register file
write to ``FB_ROUND_TRIP``                             register file
address outside the map                                register file
window read while ``bist_sel`` is 1                    register file
access taken during a dac_clk reset (section 6)        dac_clk half of crossing
=====================================================  ========================

The hclk half gives the two-cycle ERROR response in the first two
data-phase cycles, with no wait state.

5.3 Feedback observation
------------------------

Three registers show the round trip R of section 4.2 and why feedback was
dropped. ``FB_ROUND_TRIP`` and ``FB_ROUND_MAX`` hold R as an 11-bit two's
complement number, sign-extended to 32 bits, so a 32-bit signed read gives
R. An accepted feedback has R from -7 to D x 32 (768 at D = 24). R can be
negative because a tag is outstanding from the cycle after its capture is
decided, seven cycles before ``sel_capture`` leaves. The value -8
(0xFFFF_FFF8) means that no feedback has been accepted since the field was
last reset or cleared.

``FB_ROUND_TRIP`` takes the R of every accepted feedback. ``FB_ROUND_MAX``
takes it when it is larger than the value held. A write of any value to
``FB_ROUND_MAX`` sets it to -8, or to the R of a feedback accepted at the
same edge. A dropped feedback changes neither.

Every dropped feedback sets one or more bits of ``FB_DROP_CAUSE`` as listed
below, and bits 11:8 take the causes of that feedback alone. Writing 1 to
a bit of 3:0 clears it, writing 0 leaves it, and bits 11:8 ignore writes.
A drop sets its flags at the edge of a clear too, so a flag that is cleared
by the same write that meets its drop reads 1 afterwards.

=====  ==============  ==========================================================
Bit    Cause           Rule of section 4.2 that failed
=====  ==============  ==========================================================
0      ``INDEX``       index i = ``fb_tag[4:0]`` is not below D
1      ``STALE``       i is below D and tag i is not outstanding: never captured
                       since reset, already answered, or retired
2      ``GENERATION``  tag i is outstanding and ``fb_tag[5]`` is not its generation
3      ``SPACING``     fewer than 32 cycles since the previous accepted feedback
=====  ==============  ==========================================================

Bits 0 to 2 exclude each other, and bit 3 comes with any of them or alone.
A late feedback (R above D x 32) cannot be told apart from the others in
the hardware, since its tag has retired. It sets ``STALE``, or
``GENERATION`` when index i has been captured an odd number of times since,
and has no flag of its own. When index i has been captured an even number
of times since (two or more), the newest capture is outstanding with the
same generation bit, so the late feedback is accepted as the answer to it:
it is counted in ``FB_ACCEPTED``, sets no flag, and ``FB_ROUND_TRIP`` shows
the R of that newest capture, not the true delay. The one-bit generation
of section 4.2 cannot tell these apart. A feedback at an edge where the
dac_clk logic is in reset is ignored and sets nothing.

A feedback at the port in cycle f is counted in ``FB_ACCEPTED`` or
``FB_DROPPED`` at edge f + 1, and changes the three registers at edge
f + 2. A read returns the value that the register held after one dac_clk
edge between the end of its address phase and its completion on hclk. The
crossing launches the read at a dac_clk edge that varies with the phase of
the two clocks, so a read that meets one or more changes (drops closer
than 32 cycles can change bits 11:8 at every edge) may return any of the
values held in that window. A write takes effect at the edge that ends its
dac_clk cycle. The dac_clk reset returns the three registers to the values
of the map, while ``hresetn`` and ``trst_n`` leave them unchanged.


6 AHB-Lite behaviour
====================

An access is recorded in its address phase when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are all 1. IDLE and BUSY transfers get
a zero-wait OKAY. In the data phase the slave holds ``ahb_hreadyout`` low
until the result returns from the dac_clk domain, then completes with OKAY
(with ``ahb_hrdata`` valid for a read) or with the two-cycle ERROR response.
The next address phase
may overlap the wait states, as AHB-Lite allows.

The number of wait states is not fixed. It depends on the phase of the two
clocks, on the two synchronizers of the handshake and, for a window read,
on the drain word in progress. With both clocks running and no reset, every
access completes.

``hresetn`` is a synchronous reset and the bus outputs are registered.
From the first hclk edge at which ``hresetn`` is sampled low, and for as
long as it stays low, the slave drives ``ahb_hreadyout`` = 1,
``ahb_hresp`` = 0 and ``ahb_hrdata`` = 0, and records nothing.

The request crossing carries one access at a time. The dac_clk half
discards a result whose request has fallen, and holds the acknowledge and
read data until the request falls. Neither the acknowledge nor the read
data is cleared by ``dac_rst_n``.

The hclk half raises the request at the edge that ends the first data-phase
cycle, or later, at the first edge at which it sees the previous
acknowledge low, which also holds after its own reset. The dac_clk half
takes it at the third dac_clk edge after it rises. If the dac_clk flops take
their reset values at that edge or the next (from edge a + 3 to edge 3 of
the release), the access gets ERROR and has no effect. Otherwise it is
performed at the next edge, so an access recorded late in a reset can
complete with OKAY after it. A window read still waiting for its SRAM word
when the flops take their reset values gets ERROR as well. A register write
acts at that next edge, and a change of ``dem_enable`` reaches the
randomizer one edge later. These rules give the outcomes of section 8.


7 TAP
=====

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Capture-IR
loads 4'b0001. BYPASS is selected after ``trst_n`` and in
Test-Logic-Reset. ``jtag_tdo`` changes on the falling edge of ``tck`` and is
0 when no register is shifting. The instructions are listed below.

===========  ===============  ======  ==============================================================
IR           Instruction      DR      Data register
===========  ===============  ======  ==============================================================
4'b1000      ``BIST_CTRL``    1 bit   bit 0 run. Capture-DR loads the current run bit, Update-DR
                                      sets it to the shifted bit.
4'b1001      ``BIST_STATUS``  6 bits  bit 0 done, bits 4:1 fail[3:0], bit 5 run as currently set.
                                      Capture only, Update-DR changes nothing.
any other    ``BYPASS``       1 bit   captures 0
===========  ===============  ======  ==============================================================

The run bit is cleared by ``trst_n`` and in Test-Logic-Reset, which aborts a
BIST run. Done and fail reach the TAP through two-flop synchronizers on tck.
``bist_sel`` follows a change of the run bit within four dac_clk cycles, and
done rises 2,564 dac_clk cycles after ``bist_sel``.

A BIST run goes as follows:

1. Shift ``BIST_CTRL`` into the IR and a 1 into its DR. The run starts when
   the synchronized run bit rises, and ``bist_sel`` then gives the four
   SRAM ports to the BIST.
2. Wait for the run, about 2,600 dac_clk cycles (specification, section 6.7).
3. Shift ``BIST_STATUS`` into the IR and read its DR. Every SRAM passes when
   done is 1 and fail[3:0] is 0.
4. Shift ``BIST_CTRL`` and a 0, which ends the run, clears done and returns
   the SRAMs to the function. The restart flag is set at that moment.

A run bit that is still set when a dac_clk reset ends does not start a new
run. It must be cleared and set again.


8 Where requests meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource. "Free" means that either order is correct, and the
bench must accept both.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - AHB window read and a drain write of the same SRAM word
     - The engine serves the read between two drain words. The read
       returns the word either before or after that drain word (free), never
       a value between the read and write of one word.
   * - AHB window read while ``bist_sel`` is 1
     - ERROR, the SRAM is not accessed.
   * - Drain due while ``bist_sel`` is 1
     - The drain waits and the feedback count goes on. It starts when
       ``bist_sel`` falls, and since the flag is set then, it writes every
       word instead of adding. Captures must be disabled
       (``CONTROL.capture_enable`` = 0) for a BIST run, since the held drain
       writes accumulators that wrap after 256 full-scale residuals.
   * - BIST started while a drain runs
     - The drain runs to its end. Its remaining cells are read out and
       cleared in the tiles, the writes that come while ``bist_sel`` is 1
       are lost, and it is counted in ``DRAINS``. A drain that starts at or before the edge at which
       ``bist_sel`` rises is cut short, and one due after it waits. The
       March test overwrites the SRAMs. Sums are defined again from the
       first drain after ``bist_sel`` falls.
   * - Feedback against the retire timer of its tag
     - Accepted at R = D x 32, dropped and counted at R = D x 32 + 1,
       which sets ``STALE`` (section 5.3). If the index has been captured
       again since, the feedback meets the newer capture (section 5.3).
   * - Capture due while all tags are busy
     - The capture waits and is issued on the first valid word after a tag
       frees. The tag freed in a cycle may or may not be taken by a capture
       in the same cycle (free), and the lowest free index is always taken.
   * - Two feedbacks less than 32 cycles apart
     - The second is dropped and counted, whatever its tag, and sets
       ``SPACING``.
   * - Drop and a write that clears its flag at the same edge
     - The flag is set after the edge (section 5.3).
   * - Accepted feedback and a write to ``FB_ROUND_MAX`` at the same edge
     - ``FB_ROUND_MAX`` holds that feedback's R.
   * - Residual update and drain of the same accumulator at the same edge
     - The residual lands in the cleared accumulator, and the drain returns
       the old value. The residual is in the next drain.
   * - ``GAIN`` written while a residual is computed
     - The residual uses the value held at the start of its computation for
       all eight phases. Whether that is the old or the new value depends
       on the crossing (free).
   * - ``CONTROL.restart`` written, or a BIST ending, at the edge S at
       which a drain starts (section 4.3)
     - The flag stays set, so that drain and the next one both write.
   * - ``DRAIN_COUNT`` written below the current count
     - A drain starts as soon as it is allowed.
   * - ``CONTROL.dem_enable`` changed with samples in flight
     - The change reaches the randomizer at the edge that section 6 gives.
       Up to three samples in the randomizer see a mix of the two modes. The
       popcounts stay correct.
   * - Counter read while it increments
     - The value before or after the increment (free).
   * - Register write against ``dac_rst_n``
     - OKAY with the write performed, or ERROR with no effect, as section 6
       gives. A write performed before the reset is cleared by it, and one
       performed after it holds.
   * - ``dac_rst_n`` asserted during an AHB read, at any phase
     - OKAY with the true value, or ERROR, as section 6 gives. A read never
       completes with OKAY and other data.
   * - ``hresetn`` asserted during a pending access
     - The access ends without a response. A write in flight is either
       performed as sent or not at all (free), and a read has no effect. The first access
       after the release completes with its own result, never with the
       acknowledge of the old one.
   * - Access in the first hclk cycle after ``hresetn`` rises
     - Recorded and completed normally, after the slave has seen the
       acknowledge low.
   * - AHB access after the dac_clk reset is released
     - An access whose address phase ends at or after edge 4 of the release
       is performed normally.
   * - Sample and feedback in the first cycle after the dac_clk reset
     - The word sampled at edge 4 is the first processed and leaves in
       cycle 12. A feedback at edge 4 or later is judged by section 4.2, and
       finds no outstanding tag.
   * - ``trst_n`` during a BIST run
     - The run is aborted, ``bist_sel`` and done fall within four dac_clk
       cycles, the SRAMs return to the function and the restart flag is
       set. The fail bits keep their values until the next start.
   * - TAP access in the first tck cycle after ``trst_n`` rises
     - Followed normally from Test-Logic-Reset, with BYPASS selected.
   * - ``dac_rst_n`` during a BIST run
     - The run is aborted, ``bist_sel``, done and fail return to 0, and a
       new run needs the run bit cleared and set again.


9 Outputs during and after a dac_clk reset
==========================================

While the internal dac_clk reset is active, ``sel_data`` is all zero,
``sel_capture`` is 0, and samples and feedback are ignored. It takes effect
at edge a + 3 when ``dac_rst_n`` is first sampled low at edge a, so
``sel_data`` is zero from cycle a + 4. Words whose selection has not left by
then are lost.

After the release at edge 4, ``sel_data`` stays zero through cycle 9. In
cycles 10 and 11 it carries selections of the held midscale code (32 MSB
cells, no mid cell, LSBs 0). From cycle 12 on it carries the words sampled
from edge 4 on. The LFSRs restart from their seeds, so the selections after
a reset repeat those after any other reset.
