Gumi-WPC design review
======================

The plan was reviewed before any design work, from the requirements and the plan alone, by three reviews side by side: ordinary operation, limits, errors and mode changes, and budgets. A second review of the plan followed (entries S1 to S5). Each row gives the failing case, its severity, the fix taken into the specification, and the test or run that covers it. "Open" marks a case whose check runs and still fails; the run records give its figures.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Item
     - Failing case
     - Fix
     - Covered by
   * - R1
     - The macro drives ``dout1`` invalid about 1 ns after each rising ``clk1`` edge, and its Liberty view states only a falling-edge arc. A capture flop clocked 0.3 ns late on another branch samples precharge data, and static timing still shows half a cycle of hold margin.
     - Each bank's capture flops share the macro's clock leaf; an own check bounds their clock arrival against ``clk1`` at every corner.
     - The behavioural macro model drives read data to X 1 ns after the rising edge, so the bench fails on a late capture in simulation. The arrival check (``scripts/check_bank_clock.tcl``, bound of 0.10 ns either way) runs on the routed database. It failed on the first full pass (up to 0.42 ns early in the upper east bank at ss), when the tool built the tree. With the flow's own tree, in which each macro's ``clk1`` and its capture flops fill leaves of their own under one mid, it passes in every bank at every corner on the routed database of the flow of commit e756646: between 0.044 ns before and 0.056 ns after ``clk1`` at ss (``runs/clock-trees.rst``). Release 1.3 run: the bank check passes in all eight banks at every corner on the extracted parasitics of the signed-off database, offsets -0.05 to +0.03 ns at ss.
   * - R2
     - Two rules for clearing the banks: with four passes, clearing before each read pass erases three quarters of the data.
     - One rule: the banks are cleared once per iteration, before its first read pass.
     - Bench run ``passes`` (three passes per iteration, counts equal the sum of all passes). Release 1.3 run: the sign-off bench passes, all 12 runs.
   * - R3
     - Toggle crossings between ``clk_rd`` and ``clk_wr`` break when one side resets: after an odd pass count ``rst_rd_n`` alone makes the writer start a field, and ``rst_wr_n`` alone fakes or loses the end of a pass.
     - Four-phase level handshakes, held in-reset flags, the writer aborts when the request falls and starts again only after seeing it low, and the sequencer ends the pass with an error on a ``clk_wr`` reset.
     - Bench runs ``reset_rd`` and ``reset_wr`` at odd and even pass counts. Release 1.3 run: the sign-off bench passes, all 12 runs.
   * - R4
     - ``rst_rd_n`` alone during a write pass, or a host write to the code table, changes the table while the writer reads it, so the quasi-static declaration is false.
     - The table has no reset, the sequencer loads it each iteration and only between passes, host writes to it are refused while a calibration runs, and the writer aborts when the request falls.
     - Bench runs ``reset_rd`` (reset during a write pass) and ``regs`` (table write during a pass refused). Release 1.3 run: the sign-off bench passes, all 12 runs.
   * - R5
     - ``rst_reg_n`` alone clears the held address and data of a request already in the ``clk_rd`` synchronizer, so zero is written to address zero; ``rst_rd_n`` clears read data that ``clk_reg`` is about to capture.
     - Registers that hold a crossing's data have no reset; only request and acknowledge flops are reset.
     - Bench runs ``reset_reg`` and ``reset_rd`` with an access in flight. Release 1.3 run: the sign-off bench passes, all 12 runs.
   * - R6
     - With the controller's gate open through shift, ``scan_en`` falls in the fast clock's high phase and a truncated pulse reaches every ``clk_rd`` register before the capture pair.
     - The fast clock is gated ahead of the mux, closed in shift and open only for the capture window, with SCE tied low.
     - The controller pulse check (own Icarus script), with ``scan_en`` falling in the fast clock's high phase; it is also run on a broken controller and fails there. Release 1.3 run: the gate-level pulse check on the routed netlist with SDF passes at ss and ff, narrowest clk_rd_occ pulse 5.487 ns high against a 0.717 ns minimum at ss, and fails on both damaged controllers.
   * - R7
     - The SoC holds ``rst_rd_n`` and stops ``clk_rd``; a register access then waits for an acknowledge that never comes and stalls the bus.
     - An access to a ``clk_rd`` register while that domain is in reset is refused at once.
     - Bench run ``reset_rd`` (accesses during and on the first cycle after the reset). Release 1.3 run: the sign-off bench passes, all 12 runs.
   * - R8
     - Clock insertion over 3.5 ns at ss: the controller is two cells of about 1.0 ns, the tree reaches about 2 mm round the macros, and a south controller gives ``scan_clk`` a 1.7 mm trunk in shift.
     - Clock pins at the middle of the south edge, the ``clk_rd`` controller at the foot of the centre column, a fast gate and a NAND-built mux, a designed spine with planned levels, and a budget by segment and mode.
     - Insertion and skew script for each domain, mode and corner (``scripts/clock_report.sh``). The first full pass missed it (5.90 ns and 1.47 ns skew in ``clk_rd_occ`` at ss in func) with the tool's tree. The flow's own tree (trunks from the pins, roots at the controller along the band, taps and mids climbing the channels, every sink at one depth) read 3.41 ns and 0.54 ns at ss with placement parasitics on the routed database of the flow of commit e756646, but 4.25 ns and 1.36 ns on that database's extracted parasitics, which the script now reads at every corner. Release 1.3 run: every domain passes in every mode and corner on the extracted parasitics of the signed-off database, ``clk_rd_occ`` 3.43 ns insertion and 0.46 ns skew at ss in func and capture (``runs/release-1.3.rst``).
   * - R9
     - Two macro pairs, a 300 um centre column and the edge channels need 2,826 um against an outline of 2,827 to 2,840 um, so the arrangement fits by chance.
     - The centre column is at least 200 um and takes the remaining width, so the arrangement needs 2.73 mm.
     - The floorplan check in CI (channel widths, centre column). Release 1.3 run: the floorplan check passes on the ECO database, 58 of 58 items.
   * - R10
     - Macro pin sides misread: the read address is split over three edges and the 256x32's ``clk0`` is on the bottom; the first orientations faced the upper row's port 0 into a 40 um strip.
     - Orientations derived from the LEF pin sides; read data and ``clk1`` face the middle channel.
     - The floorplan check in CI (macro orientation, channel widths); placement and global-route congestion. Release 1.3 run: the floorplan check passes on the ECO database, 58 of 58 items.
   * - R11
     - The position unit is 1/64 cell only at ``SUBPHASES = 4``; other values break the bins.
     - Position = (16k + fraction) x 4 / SUBPHASES rounded to 1/64 cell, for every value from 2 to 8.
     - Reference model against the locator at the design's value (bench) and at other values (own locator comparison). Release 1.3 run: the sign-off bench passes at SUBPHASES = 7.
   * - R12
     - The register-to-register budget of 10.2 ns ignored skew and derates on the divergent clock path.
     - About 9.5 ns is budgeted for clock to Q, logic, wire and setup.
     - Placed timing at ss in the run records. Release 1.3 run: setup is met at ss with +0.251 ns in func and capture.
   * - S1
     - A START request held high while ``rst_rd_n`` pulses between two ``clk_reg`` edges: ``clk_rd`` leaves reset, finds the request still high and runs START, while ``clk_reg`` either refuses the access (a calibration runs although the write was reported dropped) or misses the reset and runs START twice.
     - After its own reset the ``clk_rd`` end of the bridge accepts nothing until it has seen the request low. The in-reset flag is held until ``clk_reg`` acknowledges it, and an access that it interrupts is refused.
     - Bench run ``reset_rd`` (a pulse shorter than a ``clk_reg`` period with an access in flight). Release 1.3 run: the sign-off bench passes, all 12 runs.
   * - S2
     - ``rst_rd_n`` during a calibration leaves ``stat_busy`` high for good; and busy and done crossing through separate synchronizers can make busy fall one cycle before done, so done is latched as zero.
     - The end of a calibration crosses as one four-phase handshake with done and error held; a ``clk_rd`` reset seen while busy ends the calibration with an error in ``clk_reg``.
     - Bench runs ``reset_rd`` and ``regs`` (busy never falls without done or error). Release 1.3 run: the sign-off bench passes, all 12 runs.
   * - S3
     - The tracker removes the mean shift: with two contexts whose targets are +8 and 0 and shifts of 0 and -1, both measure below target at every step and both end at code 15, 1/64 cell apart instead of 9.
     - The tracker is fed each matched shift minus its context's target, so the reference settles where the mean error is zero.
     - Bench run ``calibrate`` against the reference model, with targets +8 and 0. Release 1.3 run: the sign-off bench passes, all 12 runs.
   * - S4
     - A crossing pushed past its cell's boundary by a late shift is lost, or taken by the next lane as its own with a shift of -38 in the wrong context.
     - Each lane reports the first and last crossing of its cell, and each expected transition takes the nearest crossing of its own polarity in its own or an adjacent cell, corrected by 64.
     - Reference-model cases with shifts up to half a cell (bench runs ``workload`` and ``gaps``). Release 1.3 run: the sign-off bench passes, all 12 runs.
   * - S5
     - In R0 and MX the west 512x32's ``clk0`` faces the west edge channel; the upper one is 1.9 to 2.3 mm from the controller, which makes 3.58 to 3.80 ns of insertion against 3.5 ns.
     - The west macros are mirrored left to right, so ``clk0`` faces the pair's inner channel (about 1.6 mm).
     - The floorplan check (orientation) and the pin distances printed at floorplan: the worst macro clock pin is now 1.84 mm from the controller, against 2.24 mm in the plan's orientations and the 1.6 mm assumed. Release 1.3 run: the floorplan check passes on the ECO database, 58 of 58 items, and the latest ``clk_rd_occ`` register is reached 3.43 ns after the pin at ss on the extracted parasitics (clock report).

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Item
     - Failing case
     - Fix
     - Covered by
   * - R13
     - busy, done and error crossing bit by bit let the host read the previous run's done after START, or busy low with error low on an abort.
     - busy rises when START is accepted and falls only on the synchronized end, with done and error latched in the same cycle.
     - Bench run ``regs`` (STATUS polled right after START and during an abort). Release 1.3 run: the sign-off bench passes, all 12 runs.
   * - R14
     - Timed from the pin, the input registers see the clock 1.5 to 3.4 ns after the pin, against 0.5 ns minimum input delay, so every ``rd_`` input misses hold.
     - Delay is added on those inputs; setup has about 6 ns to give.
     - Hold at every corner in sign-off: on the first full pass every ``rd_`` input meets hold at ss, tt and ff, with delay added by the flow's hold repair. Release 1.3 run: hold is met in every mode and corner, worst +0.089 ns at ff.
   * - R15
     - Lane 3 of word n needs samples of word n+1.
     - A window stage holds the last sample of word n-1, word n and the first two samples of word n+1.
     - Reference model against the bench. Release 1.3 run: the sign-off bench passes, all 12 runs.
   * - R16
     - A reset of ``clk_reg`` alone had no stated effect.
     - A running calibration finishes and STATUS is rebuilt from the synchronized levels.
     - Bench run ``reset_reg``. Release 1.3 run: the sign-off bench passes, all 12 runs.
   * - R17
     - Only a typical SRAM view exists; the real read at ss is likely near 1 ns.
     - The read budget is an estimate and the capture flops sit within 100 um of ``dout1``.
     - Timing reports mark SRAM figures as estimates. The floorplan check holds every capture flop within 100 um of its ``dout1`` pin and every macro input's driver within 40 um; global placement puts both in front of their pins (worst 23.4 and 24.9 um on the routed database of the rebuild). ``scripts/check_macro_inputs.tcl`` holds the macro inputs to the specification's 0.12 ns at every corner on extracted parasitics (``runs/closure.rst``). Release 1.3 run: the floorplan check passes on the ECO database (worst input driver 30.0 um from its pin), and the macro input check reads 0.112 ns at ss (``u_bank_0.u_peak_sram.u_macro/addr1[1]``), 0.067 ns at tt and 0.049 ns at ff against 0.12 ns.

Checked without a fault: same-bin forwarding at distances one to four, saturation at 2^32 - 1, code steps at 0 and 15, a sample exactly at zero, the three-cycle phase loop, chains inside one domain, the 33-bit and 25-bit buses, the macro area of 1.901 mm2, the pin counts of 60 south and 102 north, the histogram loop of about 4.4 ns at ss, and IR drop with the grid fed at the strap ends.

Clock tree change
-----------------

The change to the ``clk_rd_occ`` tree (inverting taps and mids, short root nets, clock nets routed and balanced ahead of the signal nets, clock drivers held in place) was reviewed from the requirements, the plan and a description of the change, before it was taken into the committed flow. The figures of the findings are the review's own, from the Liberty tables and a met3 wire model; the covering runs give the measured ones.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Item
     - Failing case
     - Fix
     - Covered by
   * - C1
     - A tap that drives a clock gate and also inverting mids cannot keep every sink on the rising edge: up to 288 sinks below it, or the gate's registers, would take the falling edge.
     - Every sink's clock sense is counted from its tree's driver after each clock route, and the tree stage stops on any flop, clock gate or macro clock pin with an odd number of inverters above it.
     - Every clock route of the tree stage ends with the count (``flow/route_clock.tcl``): 4,630 sinks of ``clk_rd_occ``, 107 of ``clk_wr_occ`` and 86 of ``clk_reg``, none on the falling edge, on the tree of the clock-routing run. ``make check-clock-sense-bad`` puts an inverter ahead of one leaf and the count finds its 24 sinks (``runs/clock-routing.rst``).
   * - C2
     - The balance margins of the levels could add up: a root, a tap and a mid each just inside their margins leave sinks 0.72 ns early, and a delay cell too large for a 0.21 to 0.25 ns gap is taken out again.
     - None in the method: every pass measures a branch against the domain's latest sink, not against its parent, so margins do not add. The step size stands, so a branch can stay up to one delay cell early.
     - Clock report at the tree stage on the clock nets' extraction: ``clk_rd_occ`` skew 0.39 ns at ss, 0.19 ns at tt and 0.13 ns at ff (``runs/clock-routing.rst``).
   * - C3
     - The balance runs on the clock nets' extraction before the signal nets are routed; the signal wires then add coupling, and the far branches gain more than the near ones (0.09 to 0.53 ns of skew at ss by the review's wire model).
     - Measured: the tree stage's figure is compared with the figure on make signoff's extraction.
     - Open. On release 1.3 ``clk_rd_occ`` reads 3.13 ns insertion and 0.32 ns skew at ss at the tree stage and 3.43 and 0.46 ns on make signoff's extraction, so the insertion rises by 0.30 ns, against the 0.1 ns that the tree stage should hold, and still meets 3.5 ns with 0.07 ns to spare (``runs/release-1.3.rst``).
   * - C4
     - The latest path has 20 ps of margin on the placement estimate; a root net over about 280 um, or a tap net over 1.6 mm, misses 3.5 ns at ss.
     - The clock nets above the leaves are listed with their routed length and pin span after each stage.
     - ``scripts/clock_net_lengths.tcl`` on the tree stage of the clock-routing run: 21 nets above the leaves exceed 1.2 times their pin span, 15 of them are within 1.13 times a single-trunk tree over their pins (``runs/clock-routing.rst``). Insertion 3.07 ns at ss at the tree stage. Release 1.3 run: 13 nets with a span over 50 um exceed 1.2 times it, 5 of them 1.2 times their trunk tree (``make clock-net-lengths``, ``runs/release-1.3.rst``).
   * - C5
     - The controller's listed path shows one NAND stage.
     - None needed: the NAND-built mux has two NAND stages, and the listed 0.36 ns from the gate's output to the mux output covers both.
     - Timing path of the tree stage (``runs/clock-insertion.rst``).
   * - C6
     - A sink moved by legalization after the clock nets are routed leaves its clock wire.
     - The routing stage takes out the tree stage's clock wires and routes every net on its guides, and the ECO rounds route every net again, so no clock wire outlives a move of its cells. Kept clock wires had left new repair buffers beside them without pin access.
     - LVS in sign-off, which passes on release 1.3 (11 of 11 items). The clock-routing run's first routing attempt, with the clock wires kept, stopped on 8 and then 16 pins without access (``runs/clock-routing.rst``).
   * - C7
     - The plan's vertical stack (700 um south band, two macro rows, 120 um and 100 um channels) is 39.5 um taller than the 1,713.6 um core.
     - None needed for the tree: the south band takes the height that remains.
     - Floorplan check in CI.
