Gumi-WPC integration notes
==========================

These notes are for the team that places ``gumi_wpc`` in the SoC. The ports, registers and protocol are in the Gumi-WPC interface document, and the function in the Gumi-WPC specification.

Clocks and resets
-----------------

``clk_rd`` and ``clk_wr`` are 90 MHz clocks that enter at the middle of the south edge, next to their buses. Both buses are source-synchronous: ``rd_`` inputs are budgeted 0.5 ns to 4.0 ns after the ``clk_rd`` edge at its pin, and ``wr_`` outputs -0.3 ns to 4.0 ns after the ``clk_wr`` edge at its pin. The block's clock trees are inside these budgets, so the front end sees the figures at the pins.

``clk_reg`` (20 MHz) and ``scan_clk`` enter on the north edge with the register, status and test pins, whose budgets are 25 ns.

Each reset is asynchronous and active low, and is released inside the block through a synchronizer in its own domain. The SoC must assert a domain's reset before it stops that domain's clock, and may release the resets in any order. Software should wait for STATUS.rd_in_reset to read 0 before it accesses clk_rd registers after a clk_rd reset.

Test
----

========  ===========  =========  ==============  =================================================
mode      test_mode    scan_en    test_occ_sel    clocks
========  ===========  =========  ==============  =================================================
func      0            0          any             functional clocks
shift     1            1          any             every register from ``scan_clk``
capture   1            0          0 or 1          two pulses of clk_rd (0) or clk_wr (1); clk_reg domain from ``scan_clk``
========  ===========  =========  ==============  =================================================

The tester must keep this order so that the clock controllers never pass a shortened pulse:

- enter test by raising ``scan_en`` before ``test_mode``, and leave it by lowering ``test_mode`` before ``scan_en``;
- change ``scan_en`` only while ``scan_clk`` is low and no capture window is open;
- in capture, lower ``scan_en`` at any phase of the fast clock; the controller waits two fast cycles to synchronize it and then passes exactly two pulses; raise ``scan_en`` again after the second pulse.

If ``test_mode`` rises while ``scan_en`` is low, the selected controller issues one capture pair.

There are eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, each inside one clock domain. ``scan_out`` is low unless ``scan_en`` is high.

Physical
--------

The macros are four ``sky130_sram_2kbyte_1rw1r_32x512_8`` and four ``sky130_sram_1kbyte_1rw1r_32x256_8``. Signals use met1 to met4; met5 carries the supplies, and the SoC grid joins the block's met5 straps at their east and west ends. The outline, pin positions and figures are recorded with each run in the run records.

Only a typical timing view exists for the SRAM macros, so every timing figure that involves them is an estimate, derated by 10%.

Hand-off views
--------------

``make handoff`` writes the block's views from the routed ECO database into ``build/gumi_wpc/handoff`` and then checks them against each other. It reads the routed files as they stand and does not run the flow again. The database is the best routed one and is not signed off, so the misses in the sign-off pending list hold for these views as well.

==============  ===============================================  ====================================================================
view            files                                            made from
==============  ===============================================  ====================================================================
layout          ``gumi_wpc.gds``                                 the GDS that the flow streams from the ECO database
abstract        ``gumi_wpc.lef``                                 ``write_abstract_lef`` on the ECO database, with antenna areas added
netlist         ``gumi_wpc.v``, ``gumi_wpc_pg.v``                ``write_verilog`` on the ECO database, the second with VDD and VSS
timing          ``gumi_wpc_ss_100C_1v60.lib``,                   ``write_timing_model`` in func, one session for each corner,
                ``gumi_wpc_tt_025C_1v80.lib``,                   on that corner's parasitics
                ``gumi_wpc_ff_n40C_1v95.lib``
parasitics      ``gumi_wpc_ss_100C_1v60.spef``,                  the flow's extraction with the kit's maximum, nominal and
                ``gumi_wpc_tt_025C_1v80.spef``,                  minimum rules
                ``gumi_wpc_ff_n40C_1v95.spef``
constraints     ``gumi_wpc_func.sdc``, ``gumi_wpc_shift.sdc``,   each mode's constraints as OpenSTA writes them after reading them
                ``gumi_wpc_capture.sdc``                         on the routed database
==============  ===============================================  ====================================================================

The abstract is 2765.025 um by 1735.64 um, the die. Signal pins are on met2. Every layer from li1 to met5 is obstructed over the whole outline, met5 included because the supply straps cross it. VDD and VSS are met5 pins at the east and west ends of each strap, where the SoC grid joins them. The abstract writer gives no antenna areas, so each signal pin carries the gate and diffusion areas of the cell pins on its net. Without them the top's router would see no gate behind an input.

The timing views model func mode with the block's own derates (5% on cells and nets, 10% on the SRAMs). They are written from the func constraints without ``set_driving_cell``, since ``write_timing_model`` would add the driving cell's delay to every arc, clocks included. The tool relates arcs only to clocks on ports, so ``clk_rd_occ`` and ``clk_wr_occ`` are replaced there by ``clk_rd`` and ``clk_wr``, which the controllers pass unchanged in func. Each corner is written in a session of its own, because with several corners loaded the fast view gets the slow clock-to-output and hides hold misses at the top. VDD and VSS are not pins of the timing views. The upper half of ``reg_wdata`` is never read and has no arcs. Shift and capture are not modelled, so the top must time the block flat in those modes, from the netlist, the SPEF and the mode SDCs.

The SRAM macros have only a typical timing view, which serves every corner. Every arc that passes through an SRAM is therefore an estimate, in the slow view and the fast view alike.

The mode SDCs resolve the port budgets' reference pins on the routed clock trees. Their SRAM derates name the macros' run-time libraries (for example ``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib_ss_100C_1v60``), so a top that reads the macros under other library names must rename them.

``scripts/check_handoff.py`` (``make check-handoff``) fails unless every file above is present, the LEF, both netlists and each timing view have the same signal pins with the same directions, the supply ports of ``gumi_wpc_pg.v`` are the LEF's supply pins, the LEF size equals the die in the DEF, and each timing view has clock tree paths on ``clk_rd``, ``clk_wr`` and ``clk_reg``, with setup and hold arcs on their inputs and clock-to-output arcs on their outputs. ``make check-handoff-bad`` runs it on a damaged copy (a wider outline, a pin with the wrong direction, a pin missing from a timing view, the ``clk_wr`` arcs moved to another clock, and no netlist with supplies), which must fail on each of them.
