Release 1.3
===========

Release 1.3 takes in four RTL mends (a read pass that ends with the last data bit's word, REFERENCE after a sync loss, the first STATUS read after ``rst_reg_n``, a START refused in flight by ``rst_rd_n``), the ECO stage's choice of database when a round makes no progress, and a new last pass of the ECO stage for the clock pin slew at tt. This record covers the layout run from a clean checkout, the sign-off that failed on it, the clock leaf pass that mended that, and the sign-off of the result, which the README's targets table is taken from.

.. image:: images/release-1.3.png
   :width: 600

The clock nets alone (``flow/picture_clock.tcl`` on the signed-off database; the clk_rd_occ nets above the leaves highlighted):

.. image:: images/release-1.3-clock.png
   :width: 600

Faults mended
-------------

Each fault has a test that failed on the RTL or flow of release 1.2 (commit 916bf92) and passes on this release. The failure lines are from the bench (``signoff run --only lock,design,bench``) on the release 1.2 RTL with this release's testbench.

===============================================  ==============================  ==========================================================
fault                                            test                            before the mend
===============================================  ==============================  ==========================================================
a read pass waits for two words after the field  bench ``field_end`` (15 cases,  every case: read pass still running 100 clk_rd cycles after
                                                 DATA_WORDS 2 to 40, all lanes)  the last data bit's word
REFERENCE after a sync loss leaves out the last  bench ``loss_reference`` (two   REFERENCE 22 for 25 and 25 for 34
collected word's error                           model cases)
first STATUS read after ``rst_reg_n`` reads 0    bench ``reset_reg``, 30 reset   30 of 30 first reads 0x00, busy expected
while a calibration runs                         widths from 3 ns to 1.7 us
a START refused in flight by ``rst_rd_n`` sets   bench ``reset_rd``, a sweep of  16 of 76 points with STATUS 0x0C and ``stat_busy`` or
error                                            reset instants over the access  ``stat_error`` rising
ECO stage keeps round 1 after no progress        ``make check-eco-rounds``,      a copy of the loop as it was keeps eco_1 for two
                                                 eight verdict sequences         sequences that made no progress
===============================================  ==============================  ==========================================================

On this release the twelve bench runs pass (18 of 18 items) and ``make tests`` passes. The reference model takes the same end of field: a read-back that stops after the last data bit's word ends its pass with flush words, where it raised an error before (``model/test_model.py``). The mends moved the sampled mutants: a new survivor, the write pass seed loaded in every cycle (sequencer line 350), is proved equivalent in functional mode by ``make check-mutant-proofs``; the other five survivors are those of release 1.2 at their new lines.

Runs
----

A clone of commit f196f57 (the RTL mends and the ECO stage's fix) with ``build`` linked to an empty cache folder ran ``make signoff SIGNOFF_FLAGS=--record`` from 06:15, at the flow's pinned eight threads. Every stage from synthesis to the GDS ran in that folder. The make was stopped at 08:18, as the sign-off command began, because the bench tests of the mends and the proof of a new surviving mutant had landed in the meantime (commit 289c3f4); no file that a layout stage reads differs between the two commits except ``design.json``, which gained the two new bench runs.

A clone of commit 289c3f4 then ran ``make signoff SIGNOFF_FLAGS=--record`` on the same build folder. Synthesis ran again for ``design.json`` and wrote the same netlist (md5 9ff3c5ea), so every later stage found its inputs unchanged, except the first electrical pass's extraction and the second pass, which ran again and wrote the same database (``extract_eco_fix``'s clean-up of ``eco_fix_*.spef`` also removes ``eco_fix_1_*.spef``). The sign-off command failed one check, the clock pin slew at tt (below); every own check passed, the clock report included (``clk_rd_occ`` 3.43 ns and 0.40 ns at ss).

The clock leaf pass (``flow/eco_clock.tcl``, commits c72f17c and 32cd5bb) was written for that failure and tried on a copy of the build's ECO database, in two versions (below). A clone of commit 32cd5bb then ran ``make signoff SIGNOFF_FLAGS=--record`` on the same build folder from 09:41: only the new pass, its extraction and timing, the GDS, the sign-off command and the own checks ran; its database equals the trial's byte for byte (md5 bfc96a92).

==============================  ==========
stage                           time
==============================  ==========
synthesis                       40 s
floorplan to placement          154 s
clock trees                     1,688 s
tree-stage clock report         75 s
global route and repairs        219 s
detailed route                  1,776 s
extraction and timing           181 s
ECO round 1                     2,428 s
electrical passes 1 and 2       262 s, 39 s
clock leaf pass                 640 s
sign-off command, -j 8          about 26 minutes
own checks                      about 26 minutes
==============================  ==========

Synthesis gives 39,315 cells (39,033 in release 1.2) and 4,743 flops; the flush count and its comparisons add most of the difference.

Timing through the stages
-------------------------

The flow's func timing (``flow/eco_timing.tcl`` on each database's extraction, setup at ss, hold at ss, tt and ff):

=============  ======  ======  ==================  ==========================  ==============
stage          nets    cells   setup WNS/TNS, ss   hold ss / tt / ff           slew/cap, ss
=============  ======  ======  ==================  ==========================  ==============
final                          -0.155 / -0.330     +0.154 / +0.018 / -0.013    134 / 0
eco_1          558     162     +0.247 / 0          +0.353 / +0.176 / +0.086    33 / 0
eco_fix_1      14                                                              
eco_fix        0               +0.250 / 0          +0.353 / +0.175 / +0.086    0 / 0
eco_clock      30              +0.251 / 0          +0.353 / +0.181 / +0.089    0 / 0
=============  ======  ======  ==================  ==========================  ==============

The routed database missed setup on the register bridge's read path (``bridge_addr`` to ``bridge_rdata``, 31 of the 100 worst endpoints, a ``set_max_delay`` of one clk_rd period), through a chain of small NOR and NAND gates with slews up to 0.98 ns; the ECO round's repairs took it to +0.247 ns. The round was judged progress, so the electrical passes started from it. The first electrical pass found 4 nets over at ss (a clkbuf_1 repair buffer and ``test_occ_sel``'s port buffer sized to buf_8, buf_8 repeaters on those two nets, one macro input and one reset tree net) and routed 14 nets again; the second found none.

Sign-off of the electrical passes' database
-------------------------------------------

The command on ``eco_fix`` (commit 289c3f4) gave SIGNOFF FAIL with every check passing except ``clocks``::

    FAIL  clocks       30 of 33 items passed, 434 s
            fail slew/func/tt_025C_1v80: 172.04 ps (at most 150), codes[69]$_DFF_P_/CLK; 17 of 4743 pins over

Its other figures: setup +0.250 ns, hold +0.086 ns, power 117.5 mW, cell area about 398,500 um2, wire 2.876 m (the summary line of the run; its report was replaced by the next run). The 17 pins are registers of the code table on five gated leaves (``ctree_rd_G_27``, ``G_29``, ``G_30``, ``G_33`` and ``G_52``), 151 to 172 ps at tt. Each of those leaves has one register, bit 6 of its code entry, 350 to 400 um east of the others (``codes[69]`` at x 2069 um, its leaf buffer at 1717 um and its six siblings at 1588 to 1736 um). The leaf ``ctree_rd_G_27_clock`` carries 0.14 pF of wire and 971 ohm, so its clkbuf_16 gives 165 ps even at its near pins.

Clock leaf pass
~~~~~~~~~~~~~~~

The pass splits every leaf with a register pin over 140 ps at tt at the widest gap of its registers along its longer axis, and drives the group apart from a copy of the leaf buffer on the same input (specification, Clock trees as built). On this database it split ten leaves: nine code table leaves whose far group is bit 6 of its entry (``codes[27]``, ``[48]``, ``[55]``, ``[69]``, ``[76]``, ``[90]``, ``[97]``, ``[104]`` and ``[111]``, with their antenna diodes), and ``ctree_rd_L0_175`` (6 of 24 loads). Three placements of the copy were tried on the same database:

==========================  ==================  ===============  ========  ============
copy placed                 worst pin, tt       clk_rd_occ, ss   hold, ff  result
==========================  ==================  ===============  ========  ============
beside the leaf buffer      153 ps (codes[76])  not measured     +0.089    over 150 ps
at the far group            139 ps              3.75 / 0.79 ns   +0.015    report fails
a quarter of the way        139 ps              3.43 / 0.46 ns   +0.089    all pass
==========================  ==================  ===============  ========  ============

Beside the leaf buffer the copy still drives the whole wire to a single register, whose own resistance keeps it slow. At the far group the whole wire hangs on the leaf's clkbuf_8 delay cell, whose slow edge then delays the copy and its registers by about 0.3 ns. A quarter of the way shares the wire between the copy's input and output. The pass routed 30 nets again in 640 s, to no violation.

Sign-off
--------

``signoff run signoff/gumi_wpc.toml -j 8 --record --out build/signoff/full``, version 1.6d, on the clock leaf pass's database (commit 32cd5bb)::

    PASS  electrical   28 of 28 items passed, 414 s
    PASS  slack        66 of 66 items passed, 416 s
    PASS  clocks       33 of 33 items passed, 636 s
    PASS  lvs          11 of 11 items passed, 839 s
    PASS  drc          3 of 3 items passed, 1526 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gumi_wpc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its figures: setup slack +0.251 ns (func and capture, ss), hold +0.089 ns (ff), clock latency 3.19 ns and skew 0.46 ns as the command measures them, clock pin slew 138.7 ps, cell area 398,757 um2, wire length 2.877 m, power 117.6 mW (macros 69.9 mW), IR drop 0.32%, no DRC or router violation, lines 99.6% and branches 98.0% covered, 29 of 30 mutants and 15 of 20 control mutants caught (96.7% and 75%). The make ended without an error: every target of ``make own-checks`` passed.

Release bars: ``signoff run signoff/gumi_wpc.toml --release -j 8 --out build/signoff/release`` in the same checkout, with the figures just recorded, ran every check again beside the own checks and passed (``report.json``: verdict PASS, release true, nothing left unrun)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gumi_wpc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It took 28 minutes, DRC the longest (1,674 s).

Clock report
------------

``scripts/clock_report.sh`` on the signed-off database and the extraction that the make wrote (``check-clocks``), insertion and skew in ns against 3.5 and 0.6 ns:

==========  ======  ============  ============  ============
mode        domain  ss            tt            ff
==========  ======  ============  ============  ============
func        rd      3.43 / 0.46   1.92 / 0.29   1.29 / 0.20
func        wr      1.91 / 0.14   1.04 / 0.08   0.70 / 0.06
func        reg     1.19 / 0.04   0.67 / 0.03   0.46 / 0.02
shift       rd      3.24 / 0.46   1.84 / 0.29   1.24 / 0.20
shift       wr      2.33 / 0.14   1.31 / 0.08   0.88 / 0.06
shift       reg     1.52 / 0.04   0.85 / 0.03   0.57 / 0.02
capture     rd      3.43 / 0.46   1.92 / 0.29   1.29 / 0.20
capture     wr      1.91 / 0.14   1.04 / 0.08   0.70 / 0.06
capture     reg     1.52 / 0.04   0.85 / 0.03   0.57 / 0.02
==========  ======  ============  ============  ============

rd is ``clk_rd_occ`` (4,557 sinks), wr ``clk_wr_occ`` (107) and reg the clk_reg and scan_clk domain (87). Every line passes, and the bank capture check passes at every corner. The tree stage's clock-net extraction read 3.13 / 0.32 ns for ``clk_rd_occ`` at ss, the electrical passes' database 3.43 / 0.40 ns, and the clock leaf pass took the skew to 0.46 ns; insertion is 0.07 ns inside the limit, against 0.15 ns in release 1.2. The tree stage and make signoff's extraction differ by 0.30 ns in insertion and 0.14 ns in skew, from the coupling that the tree stage cannot see (``clock-spacing.rst``).

Later runs on the release build
-------------------------------

These ran after the release on its build folder, or on a copy of it, and change no layout.

Repeat make. Commit 235e9f6 hashes a SPEF without its ``*DATE`` line and has each extraction remove only its own stage's files; before it, extracting ``eco_fix`` also removed ``eco_fix_1``'s parasitics, so every repeat make ran two stages again and the new date changed the inputs of every stage after them. On a copy of the build folder the first ``make gds`` after the change ran the 15 stages that read a SPEF (72 minutes at eight threads) and wrote the same ECO round, electrical pass and clock leaf pass databases, netlist, DEF, GDS and parasitics byte for byte (md5, the SPEF date aside). A second ``make gds`` found every stage unchanged in 12 s.

Bench with whole banks. ``field_end`` now compares all eight banks with its reference run in two of its cases (commit 44a7323). ``signoff run signoff/gumi_wpc.toml --only bench,gatesim,mutants,coverage -j 4`` with that bench on the release database passed all four checks in 13 minutes, with the same six survivors that the proofs cover::

    PASS  bench        18 of 18 items passed, 168 s
    PASS  coverage     3 of 3 items passed, 178 s
    PASS  gatesim      24 of 24 items passed, 568 s
    PASS  mutants      2 of 2 items passed, 775 s

The seed mutant's proof gained the task ``seed_handover`` (commit cc681d0), which ``make check-mutant-proofs`` runs.

Density. ``make check-density`` runs the kit's clear-area density deck on the release GDS, with the SRAM layouts merged in, and passes in 97 s. The area outside each metal's shapes, as a fraction of the die: li1 0.857, met1 0.782, met2 0.886, met3 0.941, met4 0.912 and met5 0.884, against at least 0.40 (0.24 on met5). With met2 drawn over the whole die (``make check-density-bad``) it fails on met2 at 0.000. Density by window and minimum density were not checked.

Clock net lengths
~~~~~~~~~~~~~~~~~

``make clock-net-lengths`` (``scripts/clock_net_lengths.tcl``) was run on the signed-off database. It lists the clock nets above the leaves whose routed length exceeds 1.2 times their pin span, each against a single-trunk rectilinear tree over its pins, which is never shorter than the net's minimum Steiner tree, so a ratio over 1.2 to the trunk tree is a detour of more than 1.2 over the Steiner tree too::

    net                          pins  routed_um  span_um  trunk_um  span_x  trunk_x
    ctree_rd_L1_35_clock            7     1028.2    697.9     775.7    1.47     1.33
    ctree_rd_L1_71_clock            9     1006.9    668.1     673.2    1.51     1.50
    ctree_rd_L2_8_clock             5     1050.5    870.2     988.5    1.21     1.06
    u_code_table.g_entry[3].entry_clk  3   178.8     99.4      99.4    1.80     1.80
    nets over 1.2 times their span: 20, of them over 1.2 times a single-trunk tree: 12

Thirteen of the 20 nets have a span over 50 um (nine tree nets, ``clk_rd_occ`` and three code table entry clocks of 3 pins), the same count of thirteen as on the clock spacing run. Five of them are longer than 1.2 times their trunk tree: the mids ``ctree_rd_L1_35`` and ``ctree_rd_L1_71`` (1.33 and 1.50) and the entry clocks of entries 3, 7 and 12 (1.80, 1.53 and 1.21). The other seven over their trunk tree are nets of 4 to 22 um (``clk_reg`` and delay cells), where pin access sets the length. The two mids stand in the middle channel under an upper 256x32 macro and drive leaves in the north channel above it, so their routes climb round the macro, which blocks met1 to met4: ``ctree_rd_L1_71`` drives from (1644, 1189) um leaves at y = 1640 to 1646 um over ``u_bank_3.u_peak_sram`` (x 1492 to 1972 um), and ``ctree_rd_L1_35`` from (1152, 1183) um leaves at y = 1618 to 1665 um over ``u_bank_1.u_peak_sram``; both route about 1,000 um, on met3 and met4 (L1_71, 545 and 442 um) or met3 and met2 (L1_35, 502 and 462 um). The entry clocks join a clock gate, its leaf buffer and the leaf pass's copy within 100 um and route at most 179 um. This was read from the wires of the signed-off database (instance places and wire length by layer), not measured against a route that avoids the macro.

What failed or was not checked
------------------------------

- The first sign-off of this layout failed the clock pin slew at tt (above); the clock leaf pass was added to the flow for it and tried on a copy of the database before the make ran it.
- The layout stages ran at commit f196f57 and the sign-off at commits 289c3f4 and 32cd5bb, on one build folder; the commits between change no input of those stages but ``design.json``, whose synthesis gave the same netlist.
- The clock leaf pass's version beside the leaf buffer was not put through the clock report; its clock figures are not known.
- ``clk_rd_occ`` insertion at ss is 3.43 ns against 3.5 ns, closer than in release 1.2 (3.35 ns); the tree-stage estimate is still 0.30 ns short of the extraction, and no balance allows for it.
- The bench runs of the mends ran at SUBPHASES = 7 only; ``field_end`` compared the bank words reachable by the last eight measured bits, not whole banks, until two of its cases took whole banks (Later runs).
- The proof of the new surviving mutant covers functional mode only, and its step across the clk_rd and clk_wr domains was argued, not checked (``tests/mutant_proofs``), until the task ``seed_handover`` checked both (Later runs).
- The placement that puts bit 6 of nine code entries 350 to 400 um from the rest of its entry was not changed; the clock leaf pass answers its effect on the clock pins.
- The SRAMs stay typical-only views and black boxes for DRC and LVS; DRC density was not run until ``make check-density`` (Later runs).
