Clock trees as the specification plans them
===========================================

The first full pass used the tool's tree builder below the controllers, which gave clk_rd_occ eight buffer levels, 5.90 ns of insertion and 1.47 ns of skew at ss, and failed the bank capture check of design review R1 (``first-pass.rst``). The flow now builds the trees itself, in ``flow/clock_tree.tcl``, called from ``flow/cts.tcl`` in place of ``clock_tree_synthesis``.

The tree
--------

- Trunks. Each clock port drives a ``clkbuf_16`` at its pin. ``clk_rd`` climbs from the middle of the south edge to the clk_rd controller at the foot of the centre column (about 630 um), and ``scan_clk`` comes down the centre column from the north pin to the same point, with a repeater there for the branch that runs on to the clk_wr controller at the south edge.
- Below each controller, every sink sits at the same depth. Sinks are split by recursive bisection at the median of the wider side of their box (the method of means and medians) into leaves of at most 24 sinks and at most 200 um of width plus height; leaves into mids of at most 4, mids into taps of at most 4 and taps into roots of at most 3 (``clock_tree_levels`` in ``flow/config.tcl``). A buffer stands at the centre of its children, except that the roots stand at the controller and the taps and mids halfway between their parent and their children. The root nets so run along the band between the south band and the lower macro row (the spine), and the taps' nets climb the side channels to the macros.
- Each macro's ``clk1`` fills a leaf with its 32 capture flops (the first registers after ``dout1``), split by the same bisection, under a mid of its own, so that they share the macro's clock path down to the leaf level (R1).
- A clock gate stands in for a leaf buffer. A gate whose registers and output pin lie more than 120 um apart (width plus height) drives them through a ``clkbuf_16`` at their centre and stands one level higher, at the depth of a mid.
- Skew balance. With the constraints read and parasitics estimated from placement, each branch whose latest sink is more than 0.35 ns ahead of the domain's latest gets one ``clkbuf_8`` ahead of it, at the roots, then the taps, then the mids.

The tree stage takes about a minute and a half; the trees have no non-default rules and route on met3 and met4.

How the settings were found
---------------------------

Each line below is the tree stage and ``scripts/clock_report.sh`` on one placed database (the first pass's placement, flow of commit acebe61), placement parasitics, clk_rd_occ in func at ss, insertion / skew in ns against 3.5 / 0.6. They were read in scratch build folders and are not in ``build/``.

==================================================================  ===============  ==========================================
tree                                                                clk_rd_occ       what it showed
==================================================================  ===============  ==========================================
tool's tree (first pass, routed database)                           5.90 / 1.47      eight levels at about 0.4 ns each
own tree, fanouts 28/6/5/2, buffers at their children's centre      3.98 / 1.40      taps drove 0.48 pF at 0.72 ns slew; bank 2 and 3 capture checks failed, with a macro's flops split over leaves from different mids
fanouts 28/4/3/2, each macro's capture leaf whole                   3.64 / 1.00      every bank capture check passes
taps and mids halfway to their parent                               3.39 / 0.80      the latest branches' root nets shorter
early branches given weaker buffers (clkbuf_8, clkbuf_4)            3.79 latest      not kept: on light nets a weaker buffer adds little, on loaded ones it overshoots
clock gates hung on leaves like registers                           3.58 / 1.11      not kept: gated registers one gate deeper than the rest
clock gates as leaf buffers, early branches given a buffer more     3.32 / 0.52      meets both limits; 622 clock pins over 150 ps of slew at tt, worst 362 ps
leaves bounded to 200 um, wide gates buffered and raised a level    3.30 / 0.57      no clock pin over 150 ps at tt (worst 140 ps)
==================================================================  ===============  ==========================================

The last line is the committed setting (commit of this record). On that tree stage every row of the clock report (three domains, three modes, three corners) and every bank of the bank capture check pass.

First routed run of the tree
----------------------------

The flow of commit d2e2250 was taken through routing, and ``signoff run signoff/gumi_wpc.toml -D stage=final --only timing`` was run on its routed database before the ECO round. It found:

- 463 clock tree nets with no parasitics. Each new net had its buffer's name; Verilog has one name space for nets and instances, and the command's parasitics lost those nets. The nets are now named ``<buffer>_clock`` (commit of the fix), and the run was repeated from the tree stage.
- Clock pin slew 155.75 ps at tt on 8 pins (limit 150), behind clock gates whose registers lie about 100 um apart. The spread above which a gate gets a buffer was lowered from 120 to 80 um.
- Insertion, skew and the port skew of the ``clocks`` group passed in every mode and corner.
- Setup -1.656 ns at ss (10 endpoints, ``u_aligner.ctx[0]`` to ``u_aligner.stage8_target[3]``), hold -0.011 ns at ff (one endpoint), and 658 slew misses at ss, all before the ECO round.

This run's database was not kept; its ECO round was stopped when the naming fault was found.

Routed run of the committed tree, before its ECO round
------------------------------------------------------

The flow of commit e756646 (``make eco gds``) routed with 0 violations in 31 minutes. ``signoff run signoff/gumi_wpc.toml -D stage=final --only timing -j 4`` on its routed database, before the ECO round:

- parasitics: every loaded net annotated at all three corners.
- clocks: 30 of 33 items pass (a built tree, port skew at every corner). Clock pin slew at tt is 152.05 ps on 4 of 4,703 pins, the clk_rd controller's own flops (``u_occ_rd.capture_history[0]`` the worst), which the port buffer at the south pin drives over the 630 um trunk with no repeater. A repeater at the controller is the fix; it is not in this run.
- mean clock arrival at the registers in func at ss: clk_rd_occ 3.19 ns, clk_wr_occ 1.87 ns, clk_reg 1.36 ns; in shift 2.99, 2.47 and 1.73 ns.
- slack: setup -1.399 ns at ss (83 endpoints, ``seq_state[0]`` to ``codes[162]``), hold -0.208 ns at ss (``scan_in[5]`` to a scan data pin in bank 3), before any repair on extracted parasitics.
- electrical: 691 slew misses at ss, the worst 3.43 ns.

``scripts/clock_report.sh`` on the same routed database (placement parasitics, derates taken out, as in the first pass) gives insertion / skew in ns, against 3.5 and 0.6:

=======  ======  =================  =================  =================
mode     corner  clk_rd_occ         clk_wr_occ         clk_reg domain
=======  ======  =================  =================  =================
func     ss      3.41 / 0.54        2.01 / 0.27        1.67 / 0.37      
func     tt      1.88 / 0.33        1.09 / 0.15        0.92 / 0.20      
func     ff      1.24 / 0.22        0.71 / 0.09        0.61 / 0.13      
shift    ss      3.33 / 0.54        2.61 / 0.27        2.12 / 0.37      
shift    tt      1.85 / 0.33        1.45 / 0.15        1.16 / 0.20      
shift    ff      1.21 / 0.22        0.95 / 0.09        0.76 / 0.13      
capture  ss      3.41 / 0.54        2.01 / 0.27        2.12 / 0.37      
capture  tt      1.88 / 0.33        1.09 / 0.15        1.16 / 0.20      
capture  ff      1.24 / 0.22        0.71 / 0.09        0.76 / 0.13      
=======  ======  =================  =================  =================

Every row passes, against 5.90 / 1.47 ns for clk_rd_occ in func at ss on the first pass. The bank capture check (R1) passes in every bank at every corner: the capture flops arrive between 0.044 ns before and 0.056 ns after ``clk1`` at ss, against 0.10 ns either way.

ECO round and sign-off
----------------------

The ECO round (flow of commit 0269409; the round of e756646 had stopped at legalization, DPL-0033, on a locked tie cell's padding) repaired 393 slew and 6 capacitance misses (343 cells resized, 21 buffers), 4 setup endpoints and 40 hold endpoints on the corner extractions, changed 1,160 nets, and routed every signal net again to 0 violations; three rounds of antenna repair took the antenna faults from 28 nets to none. The commands::

    make eco gds
    make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12
    make pictures

The flow's own extraction of the ECO database reads setup -0.504 ns at ss and hold +0.314 ns (ss) and +0.081 ns (ff) with its own constraints. The sign-off command on the same database: 26 checks pass, among them DRC (0), LVS, routing, antennas, grid, IR drop (0.31%), power (111.0 mW on the workload, 69.9 mW of it in the macros), gate simulation, equivalence, crossings, coverage (99.6% of lines, 97.9% of branches) and mutants (29 of 30, 15 of 20). Slack, clocks and electrical do not pass:

- setup -0.504 ns at ss on two endpoints (``seq_state[2]`` to ``bridge_rdata[16]``), in func and capture;
- hold -0.150 ns (ss), -0.152 ns (tt) and -0.111 ns (ff) on one endpoint, ``scan_in[5]`` to the scan data pin of ``u_bank_3.peak_write_data[25]``, in every mode;
- clock pin slew 151.81 ps at tt on the clk_rd controller's 4 flops;
- 161 slew misses at ss (worst 2.10 ns behind the repair buffer ``wire1932``) and 4 capacitance misses, with ``dout1[23]`` of the bank 2 shift SRAM at 32.4 fF against 27.6 fF.

Each stands in ``signoff/pending``. The sign-off run read the pending list of the first pass, so its report shows the hold items as failures; the list now names them, and ``signoff run signoff/gumi_wpc.toml --only slack,clocks,electrical -j 6`` on the same database then reported all three groups open, with every miss listed. Against the first pass, setup improved from -0.690 to -0.504 ns, clock pin slew from 318 ps at 52 pins to 151.8 ps at 4, and the clock report and bank capture check moved from failing to passing; hold went from +0.020 to -0.152 ns.

.. image:: images/clock-trees-eco.png
   :width: 600

The picture shows the ECO database, with the grid and the met1 rails hidden.

The own checks after the command (``make own-checks``): the tests, the scan shift simulation of the ECO netlist, the clock report and bank capture check and their failing input pass. The floorplan and scan check failed on chains 0 and 6 of the ECO database: it followed a chain's end gate to ``scan_out`` through one buffer at most, and the port buffers that global placement now adds, with the ECO's repair buffers, put two there. It now follows up to four buffers (``scripts/check_floorplan.py``), and passes (51 of 51).
