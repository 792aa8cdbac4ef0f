First full pass: clock trees, routing, GDS and sign-off
=======================================================

The placed design of the placement record (density 0.5) was taken through every remaining stage once and judged by the full sign-off command in func, shift and capture at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95::

    make route                               # cts, route_global, route: build/gumi_wpc/final.odb
    signoff run signoff/gumi_wpc.toml -D stage=final -j 8 --record --out build/signoff/full
    make eco gds                             # extraction, repair round, routing: eco.odb, eco.gds
    make signoff SIGNOFF_FLAGS=--record      # the command on eco.odb, then every own check
    make pictures                            # placed.png and eco.png in build/gumi_wpc/reports

The picture shows the ECO database, with the grid and the met1 rails hidden.

.. image:: images/routed.png
   :width: 600

Clock trees
-----------

The trees were built by the tool below the two controllers, with sink clusters of 20 flops within 60 um and no non-default rules, and not as the specification designs them (a spine along the band under the lower macro row and taps up the side channels). The result misses the specification's budgets in clk_rd_occ in every mode at ss, and in all three domains in shift at ss. ``scripts/clock_report.sh`` on the routed database (placement parasitics, derates taken out) gives, in ns:

=======  ======  =================  =================  =================
mode     corner  clk_rd_occ         clk_wr_occ         clk_reg domain
=======  ======  =================  =================  =================
func     ss      5.90 / 1.47        2.94 / 0.10        2.06 / 0.11
func     ff      2.06 / 0.54        1.03 / 0.05        0.69 / 0.05
shift    ss      6.34 / 1.47        4.09 / 0.10        4.02 / 0.11
shift    ff      2.22 / 0.54        1.41 / 0.05        1.35 / 0.05
capture  ss      5.90 / 1.47        2.94 / 0.10        4.02 / 0.11
capture  ff      2.06 / 0.54        1.03 / 0.05        1.35 / 0.05
=======  ======  =================  =================  =================

Each entry is insertion / skew, on the routed database before the ECO round (``build/gumi_wpc/final.odb``). The limits are 3.5 ns and 0.6 ns. In clk_rd_occ the register tree has eight buffer levels below the controller at about 0.4 ns each at ss, and on the first tree the latest sinks were the updaters of the upper west bank. Two variants with sink clusters of 40 within 100 um and of 30 within 150 um, built from the same placement, gave the same 5.73 ns at func ss on their clock tree databases, so cluster size is not the cause; the tree needs the planned spine and fewer, longer-reaching levels. The bank capture check (design review R1) fails at ss and tt by up to 0.42 ns early in the upper east bank, for the same reason.

Routing
-------

Global routing ended with no overflow (21.6% of the met1 to met4 resources in use, after adjustments of 0.45, 0.35, 0.15 and 0.15). Detailed routing converged to 0 violations in nine iterations and 24 minutes on 8 threads; two rounds of antenna repair followed. Signal wiring is 2.58 m, all on met1 to met4.

First sign-off
--------------

The first run of the command on the routed database (``-D stage=final``) passed 25 checks and failed four::

    FAIL  structure    16 unread inputs not listed: reg_wdata[16] to reg_wdata[31]
    FAIL  electrical   slew at ss: 662 pins over 1 ns, worst 3.41 ns (a weak driver with two antenna diodes)
    FAIL  slack        setup/func/ss: -0.159 ns, bridge_addr[2] to u_code_table.g_entry[7].u_clock_gate (1 endpoint)
                       hold/func/ff: -0.032 ns, scan_in[3] to bridge_rdata[15]/SCD (3 endpoints)
    FAIL  clocks       clock pin slew at tt: 311.5 ps against 150 ps, 54 of 4,703 pins
    PASS  drc, lvs, routing, antenna, grid, ir (0.33%), power (117.7 mW), gatesim, equiv, rtl, crossings, bench

The electrical check also found 14 scan ports without a port buffer, because the scan ports were stitched after the flow placed the port buffers. The unread inputs are the upper half of the write bus, which no register reads; they are now listed with that reason.

ECO round
---------

``flow/eco.tcl`` repairs these misses on the routed database, as a stage of its own. Parasitics come from OpenRCX in a separate session (``flow/extract.tcl``), because extraction changes the wires in memory. The round adds buffers at the scan ports, buffers long clock leaf wires, repairs slew and capacitance with a 10% margin, repairs setup with a 0.3 ns margin and hold with 0.1 ns, legalizes only new and resized cells, and routes every signal again on the kept guides. Routing only the changed nets stopped twice on pins of untouched flops left without an access point (DRT-1231), so every wire is now routed again.

The round resized 250 cells and added 10 repair, 109 hold and 16 port buffers. 1,133 nets changed, and the design routed again to 0 violations after three antenna rounds. Sign-off on the result (``signoff run signoff/gumi_wpc.toml --record``, in ``make signoff``) passed 26 checks and failed three:

===========================  ==========================  ==========================
figure                       routed (final.odb)          after the ECO (eco.odb)
===========================  ==========================  ==========================
setup WNS, func ss           -0.159 ns, 1 endpoint       -0.690 ns, 9 endpoints
hold WNS, all corners        -0.032 ns, 3 endpoints      +0.020 ns
slew over the limit, ss      662 pins, worst 3.41 ns     157 pins, worst 2.06 ns
capacitance over, ss         5 pins                      4 pins
clock pin slew, tt           311.5 ps, 54 pins           318.2 ps, 52 pins
ports without a buffer       14                          0
structure                    16 unread inputs            pass (listed)
DRC, LVS, routing, antenna   pass                        pass
IR drop, typical             0.33%                       0.33%
power, workload              117.7 mW                    117.7 mW
===========================  ==========================  ==========================

The hold misses and the port buffers are mended. The setup miss grew, at the clock gate enable of ``u_rd_regs.g_target[8]``: after the reroute its nor2_2 driver sees 120 fF and 2.06 ns of slew at ss. The reroute also needed 35 antenna diodes, which were added after the repair and were not repaired for. The round's nominal extraction read that path 0.43 ns better than sign-off's slow corner. ``test_occ_sel``, which the flow left without a port buffer because it is held by case analysis, carries seven diodes and a 1.5 ns slew. A second round was tried on the ECO database and stopped: it buffered every port whose first load was not a buffer, which also took 23 of the sample bus inputs and rd_valid, whose first loads are hold delay cells, resized 478 cells, and its detailed routing stood at 9,437 violations after seven iterations, against 667 after two in the first round. It was not kept. The next round must recognize delay cells as port buffers and route only the changed nets, with the other cells locked.

Mutants
-------

The mutants check passes (29 of 30 drawn, 15 of 20 in control logic). A bench case with two crossings in one cell catches the survivor at ``wpc_locator.sv`` line 220. Six survive; each was read against the RTL, and none was proved equivalent:

- ``wpc_locator.sv`` 344 (lane 1 takes its first crossing as its last): differs only in a cell with one crossing, where both give the same position and polarity.
- ``wpc_sequencer.sv`` 516 (bit 3 of the context counter's hold value): the context index is read only on even cycles of the sum phase, where the value is correct.
- ``wpc_locator.sv`` 333 (``fraction_valid`` never reset) and ``wpc_sequencer.sv`` 193 (``ending`` never reset): every reset spans two ``clk_rd`` edges that clear them, and nothing reads ``ending`` while idle.
- ``wpc_aligner.sv`` 75 (the held end sample loaded every cycle): the locator's outputs repeat the last valid word in every invalid cycle.
- ``wpc_sequencer.sv`` 379 (lane sweep wraps in every phase): the lane is back at 0 before the next collect phase and is not used in between.

What was not checked
--------------------

The SRAM macros are black boxes to DRC and LVS, and DRC density was not run. Timing of every path through a macro is an estimate from its typical view. The scan shift simulation is zero-delay. The clock report uses placement parasitics. Shift hold through the chains is timed by the sign-off command, not simulated.
