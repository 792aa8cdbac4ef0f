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
