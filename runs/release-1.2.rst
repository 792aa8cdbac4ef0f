Release 1.2 attempt: stopped in the first ECO round
===================================================

No release was made. One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit bdbe89b and was stopped when it reached the ECO rounds, because the first ECO round, run ahead on a database equal to it byte for byte, had not finished its detailed routing after four hours. The sign-off command, the own checks and ``--release`` did not run. This record gives what did run, and the cause of the slow round.

Clean run
---------

A clone of commit bdbe89b with ``build`` linked to an empty cache folder ran ``make signoff SIGNOFF_FLAGS=--record`` at the flow's pinned eight threads, with the ECO run below beside it. Every stage from synthesis to detailed routing ran in that folder; the make was stopped at the start of ``extract_final``.

==========================  ==========
stage                       time
==========================  ==========
synthesis                   42 s
floorplan to placement      113 s
placement timing, 3 modes   18 s
clock trees                 3,090 s
tree-stage extraction,      240 s
clock report and timing
global route and repairs    282 s
detailed route              3,632 s
==========================  ==========

Its databases equal those of the committed flow's run in ``runs/clock-routing.rst`` byte for byte (md5 of the first 8 digits; both columns are the same)::

    synth.v                    40e4d4fc
    placed.odb                 61c8977e
    cts.odb                    85a4c599
    route_global_initial.odb   dd79b5b7
    route_global.odb           0009e76e
    final.odb                  ee5e3aad
    final.def                  e6080435
    final.v                    5a7c77dc

So the clock figures of that record are the clean run's too. The tree stage's own clock report (``clocks_cts``, the clock nets' extraction) passed in every mode and corner, for example in func mode::

    PASS clock_report: func ss_100C_1v60 clk_rd_occ insertion 3.07 ns (limit 3.5) skew 0.39 ns (limit 0.6), 4558 sinks
    PASS clock_report: func ss_100C_1v60 clk_wr_occ insertion 1.82 ns (limit 3.5) skew 0.16 ns (limit 0.6), 107 sinks
    PASS clock_report: func ss_100C_1v60 clk_reg_core insertion 1.52 ns (limit 3.5) skew 0.17 ns (limit 0.6), 86 sinks
    PASS clock_report: func tt_025C_1v80 clk_rd_occ insertion 1.67 ns (limit 3.5) skew 0.19 ns (limit 0.6), 4558 sinks
    PASS clock_report: func ff_n40C_1v95 clk_rd_occ insertion 1.13 ns (limit 3.5) skew 0.13 ns (limit 0.6), 4558 sinks

The flow's timing on its own constraints was setup +0.055 ns at ss and hold +0.055 ns at ff after the tree stage, and setup -0.041 ns and hold -0.042 ns after the global-route repairs, as in the clock-routing record.

First ECO round
---------------

The ECO target (``make -o route eco``, the same commit) ran from 05:02 on the build folder of the clock-routing record, whose ``final.odb`` equals the clean run's. Its extraction took 41 s, and its func timing before the round read as in the clock-routing record (setup -0.003 ns at ss, hold -0.018 ns at ff, 152 slew pins at ss). The round's repairs were small::

    [INFO RSZ-0034] Found 174 slew violations.
    [INFO RSZ-0039] Resized 159 instances.
    [INFO RSZ-0038] Inserted 6 buffers in 44 nets.
    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 12 hold buffers.
    eco: 178 cells moved or changed, 0 untouched neighbours abut them
    eco: 618 nets changed

It then took every wire out and routed all nets again on their guides. The router's violations at the end of each iteration, from the 0th:

::

    49455 38512 35710 16711 11687 9199 8299 6626 4850 4155 3088 2333 1933 1776 1700
    1538 1433 3508 1235 871 797 735 653 649 627 1054 545 443 404 346 346

The round was stopped at 09:10, in the 31st iteration with 346 violations, so it wrote no database. The routing stage had routed the same nets on nearly the same guides to no violation in 16 iterations and about 40 minutes (39577, 29002, 27920, 8707, 3118, 1708, ... 0).

The guides are not the difference: of the nets in both databases, 42,751 have the same guides after the round's incremental global route as in ``route_global.odb``; 628 have less guide area and 257 more, the nets that the round changed. The difference is where the violations sit. A copy of the round, stopped after three iterations with its violation report (35,710 violations in 10,002 entries), put 9,625 of the entries (96%) in x 1300 to 1850 um, y 320 to 700 um, and 8,600 in x 1450 to 1800 um, y 420 to 580 um: the dense logic east of the controller, where the clock nets cross. Only 1,752 entries involve a net that the round changed. From the 18th iteration on, each iteration used about one core of the eight (cpu 12 min in 11 min), since the router's work was left in a few regions there. The standard cells fill 43.7% of the area of that box on the placed database (37.7% of the wider box), against 9.1% in the south-west quarter of the south band (x 200 to 700 um, y 100 to 400 um) and 1.7% in the south-east quarter (x 2100 to 2600 um).

Time to a release
-----------------

From these runs, one ``make signoff`` takes about 2 hours 20 minutes to the start of the first ECO round's routing on a machine shared with one other run (the tree stage 52 minutes, routing 61 minutes), and then more than four hours for that round's routing alone, before the second round, the electrical stage, the sign-off command (17 minutes in release 1.1) and the own checks (about 18 minutes). The clean release therefore needs the ECO round's routing to converge as the routing stage's does, which points at the congestion east of the controller (density relief there, or a corridor kept for the clock) rather than at the router's settings.

What failed or was not checked
------------------------------

- No ECO round finished on this flow, so ``make signoff`` did not reach the sign-off command, the own checks or the GDS, and ``--release`` was not run. The figures of release 1.1 stay those of the README's targets table.
- The clock report on make signoff's extraction after the ECO rounds, and the clock net lengths before and after each round, were not measured: the round wrote ``clock_nets_final.txt`` (the routed lengths before it) and stopped before writing its own.
- The density figures are cell area over box area, counted from cell origins on the placed database; no congestion map of the round was found in its report folder, and none was drawn.
- The density relief east of the controller was not tried.
