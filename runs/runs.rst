Runs
====

Each row is a run that decided something; its record beside this file gives the tool lines, the picture and the figures before and after. Timing is the flow's own report (``flow/report_timing.tcl`` or the stage summary) unless the row names the sign-off command. Setup is read at ss_100C_1v60 and hold at ff_n40C_1v95, in func mode, which gives the same figures as capture.

===================  =======  ==============  =========  ==========  =========  ========  ======  ==============
run                  commit   stage reached   WNS (ns)   TNS (ns)    hold (ns)  overflow  DRC     cell area (um2)
===================  =======  ==============  =========  ==========  =========  ========  ======  ==============
synth-subphases      3f91ae0  synthesis       n/a        n/a         n/a        n/a       n/a     265,356
placement, 0.6       e38b4f7  placement       -0.130     -0.618      +0.067     1,996     n/a     n/r
placement, 0.5       01fe39a  placement       +0.562     0           -0.039     n/a       n/a     368,595
first-pass           0983d5c  clock trees     +0.092     0           -0.367     n/a       n/a     399,229
first-pass           0983d5c  global route    -1.001     -15.324     -0.235     0         n/a     421,751
first-pass           0983d5c  routed, GDS     -0.159     -0.159      -0.032     0         0       378,776
first-pass, ECO      acebe61  routed, GDS     -0.690     -2.11       +0.020     0         0       381,100
clock-trees          e756646  clock trees     +0.077     0           +0.052     n/a       n/a     383,149
clock-trees          e756646  global route    -0.978     -33.801     0.000      0         n/a     402,917
clock-trees          e756646  routed          -1.399     -44.26      -0.208     0         n/r     n/r
clock-trees, ECO     0269409  routed, GDS     -0.504     -0.577      -0.152     0         0       361,751
eco-rounds, round 1  95b46bb  ECO routing     n/a        n/a         n/a        n/a       4,143   n/r
closure              c49acc5  placement       -0.269     -0.289      n/a        n/a       n/a     395,227
closure              c49acc5  clock trees     +0.015     0           +0.016     n/a       n/a     414,516
closure              c49acc5  global route    -0.078     -0.078      -0.160     0         n/a     425,523
closure              c49acc5  routed          -0.287     -0.287      -0.395     0         0       425,688
closure, ECO round   5a47faf  ECO routing     n/a        n/a         n/a        n/a       413     n/r
pulse-checks         35c2d5d  routed          n/a        n/a         n/a        n/a       n/a     n/a
handoff-timing       aa3c2b5  routed, views   -0.287     -0.287      -0.395     n/a       n/a     n/r
closure, round 2     c4d6187  ECO routing     n/a        n/a         n/a        n/a       4,850   n/r
release 1.0, ECO 1   5a47faf  ECO, extracted  +0.197     0           -0.017     0         0       n/r
release 1.0, ECO 2   edc0751  routed, GDS     +0.230     0           +0.083     0         0       383,689
release 1.0, fix     6fd18f9  routed, GDS     +0.347     0           +0.083     0         0       383,773
repeaters            55b33a9  routed, GDS     +0.347     0           +0.083     0         0       383,840
clock-insertion      1ccd324  clock trees     +0.078     0           +0.011     n/a       n/a     n/r
clock-insertion      1ccd324  global route    +0.052     0           +0.051     0         n/a     n/r
release 1.1          1ccd324  routed, GDS     +0.347     0           +0.083     0         0       383,840
clock-routing        320f50d  clock trees     +0.055     0           +0.055     n/a       n/a     n/r
clock-routing        320f50d  global route    -0.043     -0.043      +0.031     0         n/a     n/r
clock-routing        b1709a7  routed          +0.040     0           +0.006     0         0       n/r
clock-routing        8e61d3e  routed          -0.003     -0.003      -0.018     0         0       n/r
release 1.2 attempt  bdbe89b  clock trees     +0.055     0           +0.055     n/a       n/a     n/r
release 1.2 attempt  bdbe89b  global route    -0.041     -0.041      -0.042     0         n/a     n/r
release 1.2 attempt  bdbe89b  ECO round 1     n/a        n/a         n/a        n/a       346     n/r
density 0.4          56b88cd  placement       -0.134     -0.406      -0.075     n/a       n/a     n/r
density 0.35         785625e  placement       +0.036     0           -0.034     n/a       n/a     n/r
density 0.35         785625e  clock trees     +0.059     0           +0.060     n/a       n/a     n/r
density 0.35         785625e  global route    -0.170     -0.854      +0.047     0         n/a     n/r
density 0.35         785625e  routed          +0.324     0           +0.009     0         0       n/r
density 0.35         3651d36  ECO round 1     +0.534     0           +0.081     0         0       n/r
clock-spacing, 1     a1d33a5  routed          +0.220     0           +0.012     0         0       n/r
clock-spacing, 2     e4b57c8  clock trees     +0.053     0           +0.059     n/a       n/a     n/r
clock-spacing, 2     e4b57c8  global route    failed     failed      failed     n/a       n/a     n/r
clock-spacing, 3     13c3a50  global route    -0.069     -0.174      +0.025     0         n/a     n/r
clock-spacing, 3     13c3a50  routed          +0.386     0           +0.014     0         0       n/r
release 1.2          13c3a50  clock trees     +0.053     0           +0.059     n/a       n/a     n/r
release 1.2          13c3a50  global route    -0.069     -0.174      +0.025     0         n/a     n/r
release 1.2          13c3a50  routed          +0.386     0           +0.014     0         0       n/r
release 1.2          13c3a50  ECO round 1     +0.177     0           +0.089     0         0       n/r
release 1.2          13c3a50  routed, GDS     +0.180     0           +0.090     0         0       393,609
release 1.3          f196f57  clock trees     +0.064     0           +0.051     n/a       n/a     n/r
release 1.3          f196f57  global route    -0.138     -0.317      +0.002     0         n/a     n/r
release 1.3          f196f57  routed          -0.155     -0.330      -0.013     0         0       n/r
release 1.3          f196f57  ECO round 1     +0.247     0           +0.086     0         0       n/r
release 1.3          289c3f4  electrical      +0.250     0           +0.086     0         0       n/r
release 1.3          32cd5bb  routed, GDS     +0.251     0           +0.089     0         0       398,757
release 1.3 repeat   235e9f6  routed, GDS     +0.251     0           +0.089     0         0       398,757
release 1.4          7d55b9f  routed, GDS     +0.251     0           +0.089     0         0       398,757
===================  =======  ==============  =========  ==========  =========  ========  ======  ==============

Cell areas after synthesis are the standard cells alone; from placement on they are the design area less the 1,901,004 um2 of the macros, so taps, scan flops and clock and repair buffers are included and fill is not. The overflow of the 0.6 placement comes from a trial global route of its clock tree database (five rerouting iterations). Clock tree and global-route rows are the flow's timing with its own constraints (``constraints/flow.sdc``, scan_en and test_mode free), estimated from placement and global routes. The routed rows are the sign-off command's func timing with its own extraction (TNS is its total of the missing endpoints), hold the worst of every corner, DRC its deck's count, and area its cell area without taps and fill. n/a: not measured at that stage; n/r: measured but not recorded.

The eco-rounds row and the closure round 2 row (only the changed nets routed) stopped in detailed routing; their DRC figures are the router's counts when they were stopped. The release 1.0 rows are the flow's own timing of each round on its extraction (the first) and the sign-off command's (the second), hold the worst of every corner.

The closure rows are the rebuild from a clean checkout; its routed row is the flow's own timing on its extraction with the mode constraints (``flow/eco_timing.tcl``), which equals the command's within 1 ps on the clock-tree run's database, and its DRC figure is the router's. The ECO round row was stopped in its routing after the antenna repair; its DRC figure is the router's count then.

The repeaters row (``electrical-repeaters.rst``) is the last electrical stage of commit 55b33a9 on the release run's second-round database, timed by the sign-off command, the first database to get SIGNOFF PASS.

The clock-insertion rows are the flow of commit 1ccd324 with ``runs/clock-insertion.patch`` applied (an inverting clk_rd tree), from the release run's placed database; the patch was not in the flow then (the clock-routing rows take it in). At global route ``clk_rd_occ`` reads 3.68 ns insertion and 0.99 ns skew at ss.

The release 1.1 row is one ``make signoff`` from a clean checkout of commit 1ccd324, timed by the sign-off command (SIGNOFF PASS).

The clock-routing rows are the flow that routes the clock nets ahead of the signal nets and balances the trees on their extraction (``clock-routing.rst``). ``clk_rd_occ`` reads 3.07 ns insertion and 0.39 ns skew at ss at the tree stage on the clock nets' extraction, 3.39 and 0.40 ns on the global router's estimate, and 3.38 and 0.38 ns on the routed database's extraction (3.38 and 0.39 ns for the committed flow, commit 8e61d3e). The routed rows are timed by ``flow/eco_timing.tcl`` on that extraction, before any ECO round.

The release 1.2 attempt rows are one ``make signoff`` from a clean checkout of commit bdbe89b, stopped at the ECO rounds (``release-1.2.rst``); its databases through routing equal those of the clock-routing run of commit 8e61d3e byte for byte. Its ECO round 1 row is that round on the equal database, stopped in its 31st routing iteration; the DRC figure is the router's count then.

The density rows are the placement's target density lowered from 0.5 to 0.35 (``density-relief.rst``). The 0.4 row is commit 56b88cd with the target changed to 0.4 in its working tree only, read at placement. The 0.35 rows are one ``make signoff`` from a clean checkout of commit 785625e, continued at commit 3651d36 in the same build folder from the first ECO round, whose first run routed to no violation and then stopped on the placement check after filler placement. Placement rows are the placement stage's func timing on its estimate; the routed row is ``flow/eco_timing.tcl`` on the routed database's extraction, hold the worst of the three corners, DRC the router's count. ``clk_rd_occ`` reads 3.18 ns insertion and 0.40 ns skew at ss at the tree stage and 3.54 and 0.51 ns on the routed database's extraction, against 3.5 and 0.6 ns. The ECO round 1 row is that round's second run, timed by ``flow/eco_timing.tcl`` on its extraction (51 slew and 3 capacitance pins over at ss), with the router's count; the clock figures there are unchanged.

The clock-spacing rows are the spacing rule for the clock nets above the leaves and the clock nets routed by object (``clock-spacing.rst``). Row 1 is the density relief run's tree-stage database with its clock nets routed again under the rule, then routed by the flow, from commit a1d33a5's working tree with the rule added as commit e4b57c8 adds it but the clock nets still named to the router, timed by ``flow/eco_timing.tcl`` on its extraction: ``clk_rd_occ`` 3.45 ns and 0.47 ns at ss (3.54 and 0.51 ns without the rule). Rows 2 are one ``make signoff`` from a clean checkout of commit e4b57c8: the tree stage (``clk_rd_occ`` 3.07 and 0.27 ns at ss on the clock nets' extraction), then the global router stopped on a clock net carrying the rule (GRT-0183). Rows 3 are the routing scripts of commit 13c3a50, which set the rule for detailed routing only, on that run's tree-stage database: ``clk_rd_occ`` 3.35 and 0.39 ns at ss on the routed database's extraction, every domain, mode and corner passing.

The release 1.2 rows are one ``make signoff`` from a clean checkout of commit 13c3a50 (``release-1.2.rst``); its routed database equals that of the clock-spacing row 3. The routed and ECO round rows are ``flow/eco_timing.tcl`` on each database's extraction; the last row is the sign-off command's timing of the database after the two electrical passes (SIGNOFF PASS), hold the worst of every mode and corner. ``clk_rd_occ`` reads 3.07 and 0.27 ns at ss at the tree stage, 3.35 and 0.39 ns routed, and 3.35 and 0.38 ns on the signed-off database, every domain, mode and corner passing.

The release 1.3 rows are the layout of a clean checkout of commit f196f57 and the sign-off of commits 289c3f4 and 32cd5bb on the same build folder (``release-1.3.rst``). The tree and global-route rows are the flow's timing on its own constraints; the routed, ECO round and electrical rows are ``flow/eco_timing.tcl`` on each database's extraction, hold the worst of the three corners. The sign-off command failed the electrical row's database on clock pin slew at tt (172 ps on 17 pins); the last row is the command's timing of the database after the clock leaf pass (SIGNOFF PASS), hold the worst of every mode and corner. ``clk_rd_occ`` reads 3.13 and 0.32 ns at ss at the tree stage, 3.43 and 0.40 ns on the electrical row's extraction, and 3.43 and 0.46 ns on the signed-off database, every domain, mode and corner passing.

The release 1.3 repeat row is ``make gds`` of commit 235e9f6 on a copy of the release 1.3 build folder, after the change to the stage stamps: it ran the 15 stages that read a SPEF again and wrote every database, netlist, DEF, GDS and SPEF byte for byte as the release did (``release-1.3.rst``, Later runs on the release build).

The release 1.4 row is one ``make signoff`` from a clean checkout of commit 7d55b9f (``release-1.4.rst``), timed by the sign-off command (SIGNOFF PASS). Every database it wrote equals release 1.3's.

The pulse-checks row is a gate-level simulation of the two clock controllers, with SDF at ss and ff, on the rebuild's routed database before ECO. It measures no timing, overflow, DRC or area.

The handoff-timing row is the sign-off command's timing of the rebuild's routed database before its ECO round, the database of the closure routed row, on which the timing views were built and compared with the command and with flat timing.

Records: ``synth-subphases.rst``, ``placement.rst``, ``first-pass.rst``, ``clock-trees.rst``, ``eco-rounds.rst``, ``closure.rst``, ``pulse-checks.rst``, ``handoff-timing.rst``, ``release-1.0.rst``, ``electrical-repeaters.rst``, ``clock-insertion.rst``, ``release-1.1.rst``, ``clock-routing.rst``, ``release-1.2.rst``, ``density-relief.rst``, ``clock-spacing.rst``, ``release-1.3.rst``, ``release-1.4.rst``.
