ECO rounds against the sign-off constraints
===========================================

The ECO stage of the clock-tree run rerouted every signal net after its repairs, and it repaired against ``constraints/flow.sdc``, which the sign-off command never reads. Its round took setup from -1.399 to -0.504 ns and left a hold miss of -0.150 ns at ss on ``scan_in[5]`` that the flow read as met (+0.314 ns). This record covers the rewritten round (``flow/eco.tcl``), the cause of that difference, and a first run of the new round on the routed database of the clock-tree run (``build/gumi_wpc/final.odb``).

The round
---------

``make eco`` extracts the routed database at ss, tt and ff (``flow/extract.tcl``, the kit's maximum, nominal and minimum rules, one corner a session) and times it in func mode (``flow/eco_timing.tcl``). Each round is then a stage of its own (``eco_1``, ``eco_2`` and so on, at most ``ECO_ROUNDS``) with its own database, extraction and timing:

- The round reads the previous database, the SPEF of each corner and ``constraints/func.sdc``, repairs slew and capacitance (``repair_design``), setup with a 0.1 ns margin and hold with 0.08 ns.
- Cells that kept their master stay LOCKED through ``detailed_placement``; new and resized cells get one site of padding on each side, and tie cells stay movable with their own padding.
- Only nets whose cells moved, changed or appeared, or whose pin count changed, lose their wires; the router then runs on the new guides.
- ``flow/eco_progress.tcl`` compares the round's figures with those of its input and writes a row to ``build/gumi_wpc/reports/eco_rounds.txt``. A round makes progress when worst setup at ss, worst hold over the three corners or the count of slew and capacitance misses at ss improves and none gets worse (5 ps of noise allowed). The rounds stop at the first round without progress, and ``eco.odb``, ``eco.def``, ``eco.v`` and ``eco_<corner>.spef`` link to the last round that made progress.

Why the flow read hold +0.314 ns
--------------------------------

The path is ``scan_in[5]`` through its port buffer to the SCD pin of ``u_bank_3.peak_write_data[25]``, a flop of the clk_rd_occ tree. Two faults of the flow's own timing hide it. Both were shown on the ECO database of the clock-tree run, with the same SPEF as the command's (the two files differ only in their date line):

=======================================  ===================================  ================================================
item                                     flow (``flow.sdc``, ss and ff)       sign-off command (``func.sdc``, ss)
=======================================  ===================================  ================================================
input delay of ``scan_in[5]``            ``-clock scan_clk``, reference       ``-clock clk_rd_occ``, reference
                                         ``bridge_addr[7]/CLK``               ``u_bank_0.u_peak_updater.third_word[15]/CLK``
capture clock at the flop                clk_rd_occ only                      clk_rd_occ, 3.894 ns
driver, derates, parasitics              same                                 same
hold slack                               path unconstrained                   -0.150 ns
=======================================  ===================================  ================================================

- ``flow.sdc`` gives the scan ports input delays only against ``scan_clk``. In the flow's session scan_clk reaches no flop of the clk_rd or clk_wr trees, because the controllers' outputs carry the generated clocks clk_rd_occ and clk_wr_occ, and a clock defined on a pin stops the others there. ``scan_clk`` is also physically exclusive with clk_rd_occ, so the path from ``scan_in[5]`` has no check at all (``report_checks -unconstrained`` shows the arrival of 1.999 ns and "Path is unconstrained"). The mean scan_clk arrival in that session is 1.731 ns, equal to the command's figure in shift, where scan_clk reaches only the clk_reg domain's tree.
- With ``func.sdc`` but the SDC read before the SPEF, as the old ECO and extraction sessions did, the same path reads -0.293 ns. ``at_mean_arrival`` picks the reference register while the SDC is read, from clock arrivals that then have no wire parasitics, and it picked ``phase_reference[0]`` instead of ``third_word[15]``. The input then arrives 0.143 ns earlier. Read with the SPEF first, the session gives -0.1503 ns and the command's reference register, equal to the command's report.

The mode files are right on this path. In shift the check is real: the tester's data is budgeted from the register nearest the mean clk_rd_occ arrival at ss (3.184 ns), and the bank 3 flop is clocked 0.71 ns later. In func and capture scan_en is held at 0, so the SCD hold check there is pessimistic but harmless, and it is mended by the same repair. ``flow.sdc`` should list the scan clocks as the mode files do, with ``set scan_clocks [list clk_rd_occ clk_wr_occ scan_clk]``. That file feeds every stage from scan insertion on, so the change is not made here.

The ECO and timing sessions now read the SPEF before the SDC and again after it, as the command does, and time one corner a session: with several corners loaded, the controllers' generated clocks take latencies from more than one corner.

Flow against sign-off
---------------------

On the routed database ``build/gumi_wpc/final.odb`` (before any ECO), the flow's timing (``flow/eco_timing.tcl`` on the flow's own extraction, in func from ``make eco`` and in shift and capture by hand) against the command's run on the same file (``signoff run signoff/gumi_wpc.toml -D stage=final --only timing``, the run of the clock-tree record). Setup WNS / worst hold slack, in ns:

=======  ======  ==================  ==================
mode     corner  flow                command
=======  ======  ==================  ==================
func     ss      -1.399 / -0.208     -1.399 / -0.208
func     tt      3.840 / -0.183      3.840 / -0.183
func     ff      4.138 / -0.130      4.138 / -0.130
shift    ss      16.985 / -0.208     16.985 / -0.208
shift    tt      20.992 / -0.183     20.992 / -0.183
shift    ff      22.444 / -0.130     22.444 / -0.130
capture  ss      -1.399 / -0.208     -1.399 / -0.208
capture  tt      3.840 / -0.183      3.840 / -0.183
capture  ff      4.138 / -0.130      4.138 / -0.130
=======  ======  ==================  ==================

The two agree within 1 ps in every mode and corner. The flow also counts 691 slew misses at ss, as the command did on this database. The comparison on a new ECO database was not made, because the first round did not finish (below).

First round
-----------

The first round (``make eco ECO_ROUNDS=2``, flow of commit 95b46bb) ran on ``final.odb`` and its own extraction. Its repairs and legalization ran as follows::

    [INFO RSZ-0034] Found 387 slew violations.
    [INFO RSZ-0039] Resized 342 instances.
    [INFO RSZ-0038] Inserted 17 buffers in 148 nets.
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 43 hold buffers.
    eco: 402 new or resized cells padded
    eco: 403 cells moved or changed, 0 untouched neighbours abut them
    eco: 1153 nets changed

Legalization moved new and resized cells 35.4 um at most. Detailed routing did not converge:

- The first attempt stopped on ``[ERROR DRT-1231] Pin targets\[3\]$_DFF_PN0_/RESET_B does not have access point``, the pin that stopped an earlier second round (``logs/eco_repair.log``). No cell within 5 um of that flop moved or changed, and no net there was in the changed set, so the padding cannot cure it. Its net (``rd_rst_n_tree_0_45``) lost its wire and the router ran again.
- The second attempt fell from 12,961 violations after its first iteration to 4,125 by its fifth, and stayed there to its 24th: 3,600 shorts and 515 spacing faults on met1, between 2,455 pairs of nets.
- The third attempt, with the wires of all 2,194 nets in those violations removed, went from 17,217 to 4,143 and was stopped there for time.

The faults sit inside untouched cells at the pins of changed nets. The first one is inside ``_49458_`` (o21ai_4), between its A2 pin on net ``_14499_``, whose clkbuf_2 driver the repair resized, and its B1 pin on the unchanged net ``_14501_``. Removing the wires of both nets of every fault did not lower the count, which points at the router's access to pins of cells that it did not touch rather than at the old wires. One such attempt was tried and not kept: before routing, the access points kept in the database were cleared on every pin of the 5,135 cells on changed nets (``clearPrefAccessPoints``). The router still computed access for 3,509 pins, as before, and stopped on the same DRT-1231. Making the router find access again for those cells, or else going back to rerouting every signal on the kept guides (which converged in about nine iterations on this database), is the next step.

No round database was written, so ``eco_rounds.txt`` has no row yet and ``build/gumi_wpc/eco.*`` are still the clock-tree run's. The round's input figures (``final_func_*``, one corner a session):

====================================  ================================
figure                                final.odb
====================================  ================================
setup WNS / TNS at ss                 -1.399 / -44.260 ns
worst hold at ss / tt / ff            -0.208 / -0.183 / -0.130 ns
slew / capacitance misses at ss       691 / 8
nets changed by round 1               1,153
round 1 run time                      stopped after 30 min in routing
====================================  ================================

What failed or was not checked
------------------------------

- ``make eco`` fails in round 1 at detailed routing, so ``make gds`` and ``make signoff`` fail too until the pin access fault is mended.
- The round repairs on ``func.sdc`` alone. In the command's runs the worst hold paths of shift and capture are those of func, but shift-only paths are not repaired for.
- The repair session loads the three corners together, so its own hold view mixes the controllers' clock latencies. The figures that decide progress are read one corner a session.
- The slew and capacitance repair at ss was run but not measured after routing, and the command was not run on a new ECO database.
- ``flow/eco_progress.tcl`` was tried only on figures typed in by hand, once with progress and once without.
- The change to ``flow.sdc`` is proposed above and not made.
