Electrical stage with repeaters
===============================

The last electrical stage of the release run left five pins over the 1 ns slew limit at ss, all on ``net1169``. Its driver, the repair buffer ``load_slew1169`` (buf_8 at x 1783 um), and its load, ``_53976_/A`` (nand2_1 at x 1502 um), stand 280 um apart in the band below the bank 2 256x32 macro, but the route ran to 1,915 um (met2 980, met1 569, met3 336, met4 29), south to y 136 um and back, and carried 0.33 pF of wire at ss. The stage had put a buf_8 beside the load, and the incremental route of that net came back on the same 1,915 um path, so the new buffer's input still saw the whole wire (1.29 ns, against 0.75 ns at the driver).

The stage (``flow/eco_electrical.tcl``, commit 55b33a9) now cuts the line from the driver to the loads' centre into one piece for every 0.15 pF of routed wire capacitance at ss and puts a buf_8 at the end of each piece, the last one at the loads, as before. Where the driver itself is slow it is still sized up within its family.

.. image:: images/electrical-repeaters.png
   :width: 600

Run
---

The stage ran on the second ECO round's database of the release run (``eco_2.odb``, md5 dc4bd006, which the clean clone of that run also made), in a scratch build folder, with ``make eco_fix INPUT=eco_2``: extraction at the three corners and the flow's func timing followed. The script that ran differed from the committed one only in a comment and the wording of one log line. The GDS and the sign-off command followed by hand (``signoff run signoff/gumi_wpc.toml -j 8``, pending list of commit 1ccd324), then ``make own-checks``.

Six nets were over their limits at ss, the same six as in the release run::

    eco_electrical: net2902, wire2903 sky130_fd_sc_hd__clkbuf_1 -> sky130_fd_sc_hd__buf_8
    eco_electrical: test_occ_sel_port_net551, test_occ_sel_port_buffer551 sky130_fd_sc_hd__buf_4 -> sky130_fd_sc_hd__buf_8
    eco_electrical: _29545_, _66402_ sky130_fd_sc_hd__o221ai_1 -> sky130_fd_sc_hd__o221ai_4
    eco_electrical: _19156_, _54774_ sky130_fd_sc_hd__o311ai_1 -> sky130_fd_sc_hd__o311ai_4

``net1169`` (0.33 pF) and ``net2301`` (0.36 pF) each got three buf_8 cells. Two of the buffers on ``net2301`` fell inside the bank 2 256x32 macro and were legalized beside it (largest move 95.7 um). 24 nets were routed again. The router went from 1,684 violations after its first iteration to 0 after 13, one net needed an antenna diode and one more route, and the stage took 21 minutes. ``net1169`` is now four nets of 428, 129, 169 and 6 um, 732 um in all, where it was one of 1,915 um.

=====================  ==========================  ==========================
figure                 release run                 this run
=====================  ==========================  ==========================
slew pins over, ss     5                           0
cap. pins over, ss     0                           0
setup WNS, func, ss    +0.347 ns                   +0.347 ns
worst hold, ss/tt/ff   +0.240 / +0.127 / +0.083    +0.242 / +0.129 / +0.083
=====================  ==========================  ==========================

Sign-off
--------

::

    PASS  electrical   28 of 28 items passed, 287 s
    pass slew/func/ss_100C_1v60: 0 pins over; worst u_bank_1.u_shift_sram.u_macro/addr0[0] 0.1081 ns (at most 1)
    SIGNOFF PASS gumi_wpc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars (``signoff run signoff/gumi_wpc.toml --release -j 2``), which allow no open item, gave the same verdict, ``SIGNOFF PASS gumi_wpc: 30 passed``, in 35 minutes.

Setup is +0.347 ns (func and capture at ss) and hold +0.083 ns (ff) at worst, over every mode and corner. The figures of the line: 39,033 cells after synthesis, cell area 383,840 um2, 2.52 m of wire, power 114 mW, 33,792 timed endpoints.

Own checks
----------

``make own-checks`` on this database passed every check except the clock report (the scan shift and floorplan checks were run again after the scan chain and synthesis reports were copied into the scratch folder from the release run's, since it had started with the databases alone), which reads the same tree as the release run: ``clk_rd_occ`` 4.37 ns insertion and 1.24 ns skew at ss, 2.40 and 0.66 ns at tt, in func and capture (4.32 ns in shift). The bank capture check passes in every bank at every corner (offsets -0.04 to +0.02 ns at ss).

What this run does not show
---------------------------

The database was made by hand from a database of the release run, so this run is not the clean ``make signoff`` that the README's figures need. The repeaters are placed on a straight line and the router is trusted to follow it. A net whose straight line crosses a macro gets buffers that legalization moves, as two on ``net2301`` were here. Only the slew at the pins shows that the result holds.
