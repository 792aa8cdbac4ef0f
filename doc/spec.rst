Gumi-WPC specification
======================

Gumi-WPC is the write precompensation and nonlinearity measurement engine of a disk drive SoC. During drive calibration it writes a known pattern, with a precompensation code and an overshoot code on every bit, reads the pattern back, locates every zero crossing to 1/64 of a bit cell, matches each crossing to the transition that was written, and histograms the shift and the peak amplitude of every transition by data context. A sequencer repeats write and read passes and steps the codes of each of the 32 contexts by successive approximation toward their targets.

The block is one flat level, ``gumi_wpc``, in sky130hd at 90 MHz, with eight SRAM macros. Because it is one level, timing is flat by construction and no timing across a hierarchy arises. The ports, registers and the outcome of every collision are specified in the interface document (Gumi-WPC interface). This document gives the function, the pipeline and the implementation plan.

Function
--------

Pattern
~~~~~~~

A pass writes one field, four NRZ bits in every ``clk_wr`` cycle, with ``wr_nrz[0]`` first in time:

=============  ===========================  ======================================
part           length                       bits
=============  ===========================  ======================================
preamble       ``PREAMBLE_WORDS`` words     1, 1, 0, 0 repeated
sync mark      4 words                      16'hF2D3, most significant bit first
data           ``DATA_WORDS`` words         PRBS-15, from ``PRBS_SEED``
=============  ===========================  ======================================

``wr_gate`` is high for exactly the words of the field. The PRBS generator is a 15-bit register ``r`` loaded with the seed (a seed of zero is replaced by 15'h7FFF). Each data bit is ``new = r[14] ^ r[13]``, after which ``r = {r[13:0], new}``. Every 16-bit window of the data therefore satisfies ``w[15] = w[0] ^ w[1]`` (``w[0]`` oldest). The sync mark breaks that rule, so it never appears in the data, and it does not appear in the preamble or across the preamble and the mark at any of the four bit phases.

Contexts and codes
~~~~~~~~~~~~~~~~~~

Bit ``n`` carries a transition when ``b[n] != b[n-1]``. Its context is the 5-bit index

``ctx = {b[n], b[n-3], b[n-2], b[n+1], b[n+2]}``

where ``b[n]`` is the polarity (1 for a rising transition). Bits before the start of the field are 0. Bits after the end of the data are the PRBS bits that would follow, so the writer and the aligner form the same context for every measured transition.

The code table holds 32 entries of a 4-bit precompensation code and a 3-bit overshoot code. For bit ``i`` of a cycle, ``wr_precomp[4i+3:4i]`` and ``wr_overshoot[3i+2:3i]`` carry the entry of that bit's context when the bit carries a transition, and 0 when it does not. The codes are defined as delays: a larger precompensation code moves the written transition later, and a larger overshoot code raises the amplitude after it. What one code step does to the signal is the channel's property, not the block's.

Sampling and cells
~~~~~~~~~~~~~~~~~~

The front end delivers four 6-bit two's complement samples in every ``clk_rd`` cycle that ``rd_valid`` is high, sample 0 (the oldest) in ``rd_sample[5:0]``. Samples are numbered ``s[k]`` in arrival order over valid words only, so word ``m`` holds ``s[4m]`` to ``s[4m+3]``. Sample ``s[k+1]`` lies in the middle of bit ``k``, so the transition written at the start of bit ``k`` is expected half way between ``s[k]`` and ``s[k+1]``. That interval is the bit cell ``k``, owned by lane ``k mod 4``. Positions inside a cell are counted in 1/64 of a cell from ``s[k]`` (0) to ``s[k+1]`` (64), and the nominal position of a transition is 32.

The slicer takes bit ``k`` as 1 when ``s[k+1] >= 0``.

Crossing location
~~~~~~~~~~~~~~~~~

Each lane interpolates its cell at ``SUBPHASES`` (``S``, 2 to 8) equal steps with four taps, from ``s[k-1]``, ``s[k]``, ``s[k+1]`` and ``s[k+2]``. The value at step ``p`` (0 to ``S``) is

``v[p] = c0(p) * s[k-1] + c1(p) * s[k] + c2(p) * s[k+1] + c3(p) * s[k+2]``

in units of 1/64 of a sample step. The coefficients are the cubic Catmull-Rom weights at ``t = p/S``, scaled by 64 and rounded, computed in integers so that every tool gets the same values:

====  ================================================
tap   coefficient
====  ================================================
c0    ``rnd(32 * (-p^3 + 2*p^2*S - p*S^2), S^3)``
c1    ``rnd(32 * (3*p^3 - 5*p^2*S + 2*S^3), S^3)``
c2    ``rnd(32 * (-3*p^3 + 4*p^2*S + p*S^2), S^3)``
c3    ``rnd(32 * (p^3 - p^2*S), S^3)``
====  ================================================

with ``rnd(a, b) = floor((2a + b) / (2b))`` for ``b > 0``. Step 0 gives ``64 * s[k]`` and step ``S`` gives ``64 * s[k+1]``, so only the ``S - 1`` inner steps need multipliers, and those are constant.

A value is negative when it is below zero; zero counts as positive. A crossing lies in step interval ``p`` (0 to ``S-1``) when ``v[p]`` and ``v[p+1]`` differ in sign. It is rising when ``v[p]`` is negative. With ``a = |v[p]|`` and ``d = |v[p]| + |v[p+1]|`` (never zero at a crossing), the fraction is

``f = min(15, floor(16 * a / d))``

and the position is

``pos = min(63, floor((8 * (16*p + f) + S) / (2*S)))``

which is ``(16p + f) * 4 / S`` rounded to the nearest 1/64 of a cell. At ``S = 4`` the position is exactly ``16p + f``.

Each lane reports two crossings for its cell: the first (lowest ``p``) and, when the cell has two or more, the last (highest ``p``), each with its position and polarity. A cell with one crossing reports it as the first only.

Alignment and matching
~~~~~~~~~~~~~~~~~~~~~~

Sync search starts when a read pass is armed. It looks for the 16 sliced bits of the mark, most significant first, at every bit position. When the mark ends at bit ``m``, data bit ``i`` is bit ``m + 1 + i``, and the aligner regenerates the data bits ``e[i]`` with the same PRBS from ``PRBS_SEED``. The three bits before data bit 0 are the last three bits of the mark.

A read pass measures the transitions of data bits 0 to ``4 * DATA_WORDS - 3``, so that both look-ahead bits of every measured context lie in the data. For each measured bit with an expected transition (``e[i] != e[i-1]``), of polarity ``e[i]``, in cell ``k``, the candidates are:

===================  ===================================================  ==================
cell                 crossing                                             relative position
===================  ===================================================  ==================
``k - 1``            its last crossing (the first when it has only one)   ``pos - 64``
``k``                its first crossing and its last crossing             ``pos``
``k + 1``            its first crossing                                   ``pos + 64``
===================  ===================================================  ==================

A candidate counts only when its polarity equals the expected one. The match is the candidate whose relative position lies nearest to ``32 + ref``, where ``ref`` is the phase reference; of two at the same distance the earlier wins. A transition with no candidate is missed and counted in ``MISSED``. Because successive transitions alternate in polarity, a crossing that crosses a cell boundary is claimed by its own transition and not by the neighbour's.

For a matched transition:

- ``shift = relpos - 32 - ref``, a signed count of 1/64 cell;
- shift bin ``= clamp(floor((shift + 32) / 4), 0, 15)``, 16 bins of 1/16 cell, the end bins saturating;
- peak amplitude ``= |s[k+1]|``, the sample in the middle of the first bit after the transition (0 to 32);
- peak bin ``= min(7, floor(peak / 4))``;
- error ``= shift - TARGET[ctx]``, for the phase tracker.

The shift bank of lane ``k mod 4`` counts word ``{ctx, shift bin}`` and its peak bank counts word ``{ctx, peak bin}``.

Sync loss: in the data, every measured bit's sliced value is compared with ``e[i]``. Over each run of 16 collected words, counted from the first, when the number of mismatches reaches ``LOSS_THRESHOLD`` (0 disables the test) the sync is lost, collection stops at once and the pass ends with an error. A mismatch counts in the word that holds its bit, and the word whose mismatches reach ``LOSS_THRESHOLD`` is not collected.

Phase tracking
~~~~~~~~~~~~~~

The tracker sums the errors of the matched transitions of all four lanes in a word, ``E``. A 16-bit signed accumulator with 8 fractional bits takes ``acc = sat16(acc + E * 2^(8 - k))``, where ``k = min(LOOP_GAIN, 8)``, and the reference is ``ref = floor(acc / 256)``, -128 to 127. The accumulator is cleared when a read pass is armed, and it takes the error of every word that the pass collects, the last one included. The tracker is fed the error and not the shift, so the reference settles where the mean error against the targets is zero rather than where the mean shift is zero; a common offset of all targets then has no effect, and the codes converge to the differences between the targets.

A shift computed in cycle ``n`` moves the reference used in cycle ``n + 3``. ``LOOP_LATENCY`` reports this figure as measured: the number of ``clk_rd`` cycles from the alignment of the first matched transition of a pass to the first cycle in which stage 8 uses an accumulator that includes it.

Histograms
~~~~~~~~~~

Each lane has a shift bank (512 words of 32 bits, ``{ctx, bin}``) and a peak bank (256 words, ``{ctx, peak bin}``). An update adds one to a word by read-modify-write; a count stops at 2^32 - 1. One update per bank per cycle is accepted without stall, including back-to-back updates of one word.

Calibration
~~~~~~~~~~~

A START runs four iterations. Iteration ``m`` (0 to 3) trials precompensation bit ``3 - m`` and, for ``m < 3``, overshoot bit ``2 - m``:

1. Load: every table entry gets its decided bits with the trial bits set (iteration 0 starts from zero, so every entry becomes 4'b1000 and 3'b100).
2. Clear: every word of all eight banks is written with zero, once per iteration, before its first read pass.
3. Passes: ``PASSES`` times, a write pass followed by a read pass.
4. Sum and step: for each context, the four lanes' counts are added bin by bin, and

   ``W = sum over bins (C[bin] * (4*bin - 30 - TARGET[ctx]))``

   ``P = sum over peak bins (C[pbin] * (4*pbin + 2 - OVERSHOOT_TARGET))``

   The precompensation trial bit stays set when ``W <= 0`` (the mean shift is not later than the target) and is cleared otherwise. The overshoot trial bit stays set when ``P < 0`` (the mean peak amplitude is below the target) and is cleared otherwise. A context that was not seen gives ``W = P = 0``, so its precompensation bit stays and its overshoot bit is cleared.

After iteration 3 the table holds the result, ``done`` is reported and the engine is idle.

A MEASURE runs one iteration without load, sum or step: it clears the banks and runs the passes with the codes that the host wrote, and leaves the histograms for the host to read. READ_ONLY, given with START or MEASURE, leaves out the write passes, so that a read pass is armed as soon as the previous step ends.

A calibration ends with an error, and the table keeps whatever it held, when a sync search times out (``SYNC_TIMEOUT`` ``clk_rd`` cycles from arming, 0 for no limit), the sync is lost, ``clk_wr`` is reset during a write pass, the host writes ABORT, or ``clk_rd`` is reset (seen by the register block).

Pipeline
--------

Read path
~~~~~~~~~

Stages count ``clk_rd`` edges from the input register. Stage 0 registers every word with its valid flag. Stage 1 loads the window of word ``m`` in the cycle after word ``m+1`` reaches stage 0, so gaps in ``rd_valid`` do not break the sample window. Stages 2 to 7 carry a valid flag and advance in every cycle.

=====  ===========================================================================
stage  work
=====  ===========================================================================
0      ``rd_sample`` and ``rd_valid`` registered at the pins
1      window of ``s[4m-1]`` to ``s[4m+5]``: the last sample of word ``m-1``, word ``m`` and the first two samples of word ``m+1``
2, 3   ``v[p]`` of every inner step of every lane: tap products, then their sum
4      sign changes; first and last crossing of every lane and the values that bracket each
5, 6   fractions, two quotient bits a stage
7      positions; the end sample of every lane forwarded
8      slicing, sync search, expected transitions, candidate choice, shift, error; held crossings of word ``m-1`` and ``m+1`` give the neighbours of word ``m``
9      shift and peak bins, the sum ``E``
10     accumulator and reference, used by stage 8 in the next cycle
=====  ===========================================================================

Stage 8 works on word ``m`` once word ``m+1`` leaves stage 7, so that lane 3 sees its next cell. A read pass therefore needs two words behind the last one it collects. Once the word that holds the middle sample of the last data bit has reached stage 0, and ``rd_valid`` is low, stage 8 has stage 0 take flush words of zero samples in place of the words that would follow, at most two, so the pass ends without them. They reach stage 0 one a cycle, from the cycle after that word was there or the second cycle after stage 8 found the mark, whichever is later; in a short field the mark can be found after the field has arrived, and the flush then acts as a gap of a cycle or more before the next word. The samples that a flush word stands in for are outside every measured context.

Histogram update
~~~~~~~~~~~~~~~~

Each bank has its own updater. Every SRAM pin is driven by a flop and ``dout1`` is captured by a flop. An update whose address register is loaded at edge A:

======  ========================================================================
edge    action
======  ========================================================================
A       address register loaded (``addr1``, ``csb1`` driven from it)
A+1     port 1 samples the address; ``dout1`` is valid after the falling edge
A+2     ``dout1`` captured (a half-cycle path); hits against the updates one, two and three older registered
A+3     write register = (newest hit ? that update's new value : captured word) + 1, saturating
A+4     port 0 samples the write (``addr0``, ``din0``, ``csb0`` from the write-stage flops)
======  ========================================================================

The update one older holds its new value in the write register, and those two and three older in two delayed copies of it. At a distance of three the write and the read meet on one edge, where the macro's read data is undefined, so the forwarded value is used there too. At four the read follows the write by one edge and returns the new value. The only single-cycle loop is the write register, the forwarding mux and the 32-bit increment.

The macro drives ``dout1`` invalid shortly after the next rising edge of ``clk1``, a hold that its Liberty view does not state. Each bank's capture flops therefore share the macro's clock leaf, and their clock arrival is bounded against ``clk1`` at every corner by a check of the project's own.

Clear and sum use the same pins when no pass collects: the sequencer writes zero through the write stage and reads through the address register. A read issued in cycle ``n`` returns its data in cycle ``n + 3`` with a valid flag.

Clocks and modes
----------------

============  ==========  ======================================================
clock         period      source
============  ==========  ======================================================
clk_rd        11.11 ns    recovered read clock, forwarded with the samples
clk_wr        11.11 ns    write synthesizer, asynchronous to clk_rd
clk_reg       50 ns       SoC control, asynchronous to both
scan_clk      50 ns       tester, shift and capture
clk_rd_occ    11.11 ns    controller output of clk_rd; every clk_rd register and SRAM
clk_wr_occ    11.11 ns    controller output of clk_wr; the writer
============  ==========  ======================================================

==========  ===========  =========  ======================================================
mode        test_mode    scan_en    clocks at the registers
==========  ===========  =========  ======================================================
func        0            0          clk_rd_occ from clk_rd, clk_wr_occ from clk_wr, clk_reg
shift       1            1          every domain from scan_clk
capture     1            0          two pulses of clk_rd_occ or clk_wr_occ at 11.11 ns (``test_occ_sel`` 0 or 1); clk_reg domain from scan_clk
==========  ===========  =========  ======================================================

Each fast clock passes through a controller, ``wpc_occ``. A latch-based gate on the fast clock comes first, open in func and, in test, only for the capture window, with SCE tied low. A NAND-built clock mux after it selects ``scan_clk`` when ``test_mode`` and ``scan_en`` are both high. In shift the gate is closed, so the mux switches only while its fast input is low, and the tester holds ``scan_clk`` low while ``scan_en`` changes. In capture the fall of ``scan_en`` is synchronized to the fast clock and a short shift register opens the gate for exactly two cycles, so both pulses are whole. Only the controller that ``test_occ_sel`` names opens. The controller's flops run on the ungated fast clock, are held in reset while ``test_mode`` is low and are not scanned. The clk_reg domain has a clock mux of its own that selects ``scan_clk`` when ``test_mode`` is high.

Functional clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells with ``scan_en`` on SCE, behind ``wpc_clock_gate``.

Scan
~~~~

Eight chains, each inside one clock domain, with lengths balanced within a domain and none ending on a synchronizer's first stage. ``scan_out`` is gated by ``scan_en``, so it is constant outside shift. The scan ports stand in the RTL, with ``scan_out`` tied low until the chains are stitched.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

Each reset is asserted asynchronously and released through ``wpc_reset_sync`` in its own domain. In test mode the synchronizer is bypassed, so the reset port reaches the registers directly.

=================  ===============  ==========================================================  =====================================
from               to               what                                                        scheme
=================  ===============  ==========================================================  =====================================
clk_reg            clk_rd           register access to a clk_rd address                          four-phase request and acknowledge, request synchronized; address, write data and write flag held
clk_rd             clk_reg          acknowledge, read data, refused flag                        acknowledge synchronized, data held
clk_rd             clk_reg          end of calibration                                          four-phase request and acknowledge; done and error held
clk_rd             clk_reg          calibration running                                          two-flop synchronizer
clk_rd             clk_wr           write-pass request and pass parameters                      four-phase request and acknowledge; preamble length, data length and seed held
clk_wr             clk_rd           write-pass acknowledge                                      two-flop synchronizer
clk_rd             clk_wr           code table                                                  quasi-static, qualified by wr_gate
clk_rd             clk_reg          clk_rd in reset                                             held flag, two-flop synchronizer, acknowledged
clk_wr             clk_rd, clk_reg  clk_wr in reset                                             held flag, two-flop synchronizers, acknowledged
=================  ===============  ==========================================================  =====================================

The clk_rd end of the bridge decides an access in the cycle in which it sees the synchronized request high. On the next edge it captures ``bridge_rdata``, ``bridge_refused`` and ``bridge_started``, raises ``bridge_ack`` and registers what the access does. The register write, the command to the sequencer and the code table write are carried out from those flops one clk_rd edge later. The address and write data are still held then, because clk_reg changes them only after ``bridge_ack`` has fallen again. A BANK_DATA read that is not refused is issued to the sequencer on that later edge and acknowledged when its word returns.

A held in-reset flag is set asynchronously by its domain's reset input and cleared by its own clock only after the reset has been released and every receiver has acknowledged it. A receiver acknowledges by returning its synchronized copy of the flag. So a reset pulse shorter than a receiver's clock period is never missed, and the receiver sees the flag for at least two of its own cycles after the reset ends. The clk_reg domain needs no flag: its request flops fall with its reset, which the other ends see as an ordinary request low.

The registers that hold a crossing's data (bridge address, write data and read data, pass parameters, end-of-calibration result) have no reset, so a reset of one end cannot change a word that the other end is about to capture. Only the request and acknowledge flops are reset.

The code table has no reset. It changes only by a host write while no calibration runs, or by the sequencer between passes, with ``wr_gate`` low, so the writer never reads it while it changes. Its write port (enable, index and data) is registered beside the table, and the sequencer registers its own writes before that port. A sequencer write therefore reaches its entry on the third clk_rd edge after the cycle that decides it, and a host write on the second edge after the bridge's decision. No entry is read within 32 cycles of its write, and a pass starts at least 520 cycles after the last write.

Reset rules
~~~~~~~~~~~

The SoC asserts a domain's reset before it stops that domain's clock.

- No port accepts a transfer while its own domain is in reset: ``reg_ack`` stays low under ``rst_reg_n``, ``rd_valid`` is ignored under ``rst_rd_n`` and ``wr_gate`` is low under ``rst_wr_n``.
- ``rst_rd_n`` alone ends a running calibration with an error, which the register block raises from the clk_rd in-reset flag. The write-pass request falls with it and the writer aborts within three ``clk_wr`` cycles. Accesses to clk_rd addresses are refused while the flag is high.
- ``rst_wr_n`` alone during a write pass makes the sequencer end the calibration with an error. After its own reset the writer starts a pass only after it has seen the request low.
- ``rst_reg_n`` alone leaves a running calibration to finish. STATUS is rebuilt after the reset: busy from the synchronized running level, and done or error from an end of calibration that is still waiting for its acknowledge.
- After its own reset, the clk_rd end of the bridge accepts a request only once it has seen the request low, as the writer does.

Units
-----

=================  ===========  ================================================================
module             clock        function
=================  ===========  ================================================================
gumi_wpc           all          top: controllers, reset synchronizers, units, scan ports
wpc_locator        clk_rd       stages 0 to 7 for the four lanes
wpc_aligner        clk_rd       stage 8 and 9: slicer, sync, regeneration, matching, bins
wpc_phase_track    clk_rd       stage 10: accumulator and reference
wpc_hist_bank      clk_rd       one lane's two banks, each with a ``wpc_hist_updater``
wpc_sequencer      clk_rd       iterations, passes, clear, sum and step, bank reads for the host
wpc_code_table     clk_rd       32 entries of 7 bits, written by the host and the sequencer
wpc_rd_regs        clk_rd       clk_rd end of the bridge, configuration and target registers
wpc_regs           clk_reg      register port, STATUS, IDENT, interrupt enables, bridge request
wpc_writer         clk_wr       pattern, contexts, code lookup, output registers at the pins
wpc_occ            fast clock   clock controller
wrappers                        ``wpc_sram_512x32``, ``wpc_sram_256x32``, ``wpc_clock_gate``, ``wpc_clock_mux``, ``wpc_sync``, ``wpc_reset_sync``
=================  ===========  ================================================================

Kit cells and macros appear only inside the wrappers and the controller.

Floorplan and clocking
----------------------

The outline is a rectangle of 1.6:1 with the long side south. The core area is the synthesized standard-cell area plus 1.901 mm2 of macros, divided by 0.46.

The eight macros fill the north half as four lane pairs. Lanes 0 and 1 are west, lanes 2 and 3 east, each pair mirrored about a centre column that holds the sequencer and the register block under the north pins. Lanes 0 and 2 form the lower row and lanes 1 and 3 the upper row. In a pair the 512x32 is outer and the 256x32 lies beside the centre column, with an inner channel of at least 60 um between them and a 40 um channel at the core edge.

Orientations follow the macros' pin sides. The lower row faces ``dout1`` and ``clk1`` up and the upper row faces them down, so the read data and port 1 clocks of all eight banks face one middle channel of about 120 um, which holds the capture flops and the sequencer's read buses. The write sides face the south band (lower row) and a north channel of about 100 um (upper row). The west macros are mirrored left to right, so that the 512x32's ``clk0`` faces the inner channel of its pair and not the edge channel; the east macros are not. The south band holds the input registers and locators under the ``rd_`` pins west of the centre, the aligner and tracker, and the writer under the ``wr_`` pins east of it.

``clk_rd`` enters at the middle of the south edge and climbs a buffered trunk to its controller at the foot of the centre column, the centroid of its sinks. ``scan_clk`` comes down the centre column from the north to the same point. The tree is a spine along the band between the south band and the lower macro row, with taps up each side channel to the macros. The ``clk_wr`` controller sits at the middle of the south edge beside the writer.

Clock trees as built
~~~~~~~~~~~~~~~~~~~~

Each clock port drives a ``sky130_fd_sc_hd__clkbuf_16`` at its pin. The clk_rd buffer feeds the clk_rd controller's gate on the trunk, and the controller's own registers take the clock from a repeater beside them. ``scan_clk`` gets a repeater at the foot of the centre column for the clk_wr controller's branch. Below each controller the tree is built by ``flow/clock_tree.tcl`` from the sinks up, by recursive bisection at the median:

==========  ===============================  ======================================================
tree        levels (largest fanout)          buffers (leaves, mids, taps, roots)
==========  ===============================  ======================================================
clk_rd_occ  24, 4, 4, 3                      285, 76, 33, 11 for 3,727 sinks and 72 clock gates
clk_wr_occ  24, 4                            15, 4 for 107 registers
clk_reg     24, 4                            19, 5 for 86 registers
==========  ===============================  ======================================================

A leaf holds at most 24 sinks within a span (width plus height) of 200 um, which keeps the clock pin slew at tt under 150 ps. A clock gate counts as a leaf buffer when its registers lie within 80 um, and otherwise drives them through a buffer and stands at the depth of a mid, so that every register of a domain sits at one depth. Each macro's ``clk1`` and its 32 capture flops share leaves of their own under one mid (design review R1).

The leaves and roots are clkbuf_16. The taps and mids of clk_rd_occ are ``sky130_fd_sc_hd__clkinv_16``, whose intrinsic delay at ss is about 0.15 ns against 0.25 ns for a clkbuf_16, and whose delay grows by about 0.68 ns per pF against 1.05 ns. The two inverting levels keep every sink on the rising edge. A tap or mid that drives clock gates inverts only where the levels above it leave the gate's clock rising, so the taps of the buffered gates stay clkbuf_16. The roots stand at the controller, each tap a quarter of the way from its root to the centre of its children and each mid half way, so that the roots, the weakest drivers of the path, drive short nets and the inverting taps drive the long wires.

The clock nets are routed before any signal net. After the tree is built and balanced on the placement estimate, every clock net is routed alone (global and detailed routing on met3 and met4, ``flow/route_clock.tcl``), extracted at ss and ff, and the trees are balanced again on that extraction. The placement estimate overstates long nets more than short ones, so a tree balanced on it alone loses its skew once routed. Each later pass adds a delay cell ahead of a branch whose latest sink leads the domain's latest by more than the margin (level 2 by 0.3 ns, level 1 by 0.25 and 0.2 ns, leaves by 0.2 and 0.15 ns), and takes the cell out again where it carries its branch past the domain's latest sink. Every clock route ends with a count of the inverters above each flop, clock gate and macro clock pin, and the tree stage stops on an odd count.

The clock nets above the leaves (trunks, controller outputs, roots, taps and mids) are routed under a spacing rule of 0.7 um on met3 and met4, which keeps the neighbouring track free on either side, and the default rule on met1 and met2 where they reach their pins (``clock_spacing`` in ``flow/config.tcl``). The detailed router applies it each time it routes them; global routing and antenna repair run without it, since the global router stopped on a clock net carrying it. Without the rule the signal wires routed beside the clock nets gave the nets above the leaves 43% more capacitance on the routed extraction than at the tree stage; with it, 32% on the same tree (``runs/clock-spacing.rst``). Every clock net is handed to the router of the tree stage as a database object, so the clock gates' output nets, whose names hold escaped brackets, have wires at the tree stage too.

The global router takes the clock wires as used tracks and routes the signal nets round them, and the cells that drive clock nets keep their places through the later repairs. The routing stage then takes the clock wires out and routes every net on its guides, so the clock nets follow the global routes of the tree stage, and the ECO rounds route every net again on the guides kept for the nets they did not change. Kept clock wires would leave cells placed beside them by the repairs without pin access.

The last pass of the ECO stage keeps every register clock pin within the slew bound at tt. A leaf whose worst register pin reads over 140 ps on the extraction at tt is split at the widest gap between its registers along the axis on which they spread most, and the group on the far side from the leaf buffer gets a copy of that buffer on the same input. The copy stands a quarter of the way from the leaf buffer to the group, so the long wire is shared between the copy's input and output and no register gains a stage (``flow/eco_clock.tcl``). On release 1.3 it split ten leaves, nine of them code table entries whose bit 6 the placer put 350 to 400 um east of the entry's other registers (``runs/release-1.3.rst``).

Clock budget at ss
~~~~~~~~~~~~~~~~~~

The latest clk_rd_occ path runs from the pin through the pin buffer, the controller's gate and its two NAND gates, then a root, a tap, a mid and a leaf. The table gives the share of 3.5 ns that each stage may take at ss and the longest net above the leaves that keeps it within that share. The figures come from the Liberty tables at ss, with met3 at 0.2 fF/um and the loads of the level below (design review, clock tree change, C4).

=====================  ==========  =====================================================
stage                  share (ns)  longest net
=====================  ==========  =====================================================
pin to controller      1.49        trunk of about 0.8 mm, one repeater
root (clkbuf_16)       0.53        about 280 um, with three clkinv_16 taps (122 fF)
tap (clkinv_16)        0.53        about 1.6 mm, with four clkinv_16 mids
mid (clkinv_16)        0.53        about 1.7 mm, with four clkbuf_16 leaves
leaf (clkbuf_16)       0.43        24 sinks within 200 um
=====================  ==========  =====================================================

The root binds. Three clkinv_16 inputs load it as much as 600 um of wire, which is why the taps stand close to the roots. On the signed-off database of release 1.3 the latest ``clk_rd_occ`` sink arrives 3.43 ns after the pin at ss on extracted parasitics, with 0.46 ns of skew (3.13 and 0.32 ns at the tree stage, ``runs/release-1.3.rst``), and the longest nets above the leaves are the mids and taps that reach round a 256x32 macro (1.4 mm). The controller's output ``nand2_4`` drives the eleven roots, some through clkbuf_4 delay cells, at 0.30 to 0.41 ns and at most 0.41 ns of slew.

Sizes and margins
-----------------

========================================  ==================================================================
item                                      figure
========================================  ==================================================================
macros                                    4 x 683.1 x 416.54 um and 4 x 479.78 x 397.5 um, 1.901 mm2
core width needed by the macros            2 x 1,223 um pairs + 200 um column + 2 x 40 um = 2.73 mm
register to register at ss                11.11 ns less 0.33 ns uncertainty, up to 0.6 ns skew and 5% derates: about 9.5 ns
phase loop                                3 cycles, 4 allowed
throughput                                4 bits a cycle at 90 MHz, 360 Mb/s
insertion delay and skew                  3.5 ns from the pin through the controller, 0.6 ns within a domain, every mode and corner
IR drop                                   3% per rail at the typical corner (54 mV)
SRAM delay derate                         10% early and late, against 5% on the cells
capture flop to ``dout1``                 within 100 um
macro input transition                    0.12 ns at every corner, from a buffer within 40 um of the pin
========================================  ==================================================================

The SRAM views give input timing for transitions up to 0.04 ns, which no kit cell delivers through a macro pin, so every address, data, mask and select pin is driven by a ``sky130_fd_sc_hd__buf_4`` placed in front of it. Its load is the pin's 6.9 fF and at most 40 um of wire, about 8 fF, or 15 fF in all. At ss, with 1.0 ns at its input (the block's transition limit), the buffer's Liberty tables give 0.108 ns rising and 0.083 ns falling into 15 fF, so the pins are held to 0.12 ns. Setup and hold at these pins still rest on the views' tables extrapolated from 0.04 ns to about 0.1 ns, and are estimates. The capture flop of each ``dout1`` bit is placed in front of its pin, so that the macro drives a short wire (design review R17).

The SRAM derate comes from the kit's older macro of the same kind, ``sram_1rw1r_32_256_8_sky130``, whose ``SS_1p8V_25C`` and ``FF_1p8V_25C`` views give clock-to-read-data delays of 1.10 and 0.90 times its ``TT_1p8V_25C`` view (0.494 and 0.404 ns against 0.449 ns). The ratio covers process only, at 1.8 V and 25 C, and neither the slow corner's voltage and temperature nor the fast corner's, so every figure of a path through an SRAM is an estimate.

The cell count, the core outline and the measured figures are recorded with the run that made them, in the run records.
