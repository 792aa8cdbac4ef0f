Placement on the designed floorplan
===================================

The synthesized netlist (SUBPHASES = 7, 38,511 cells, 265,356 um2 of cells) was placed on the planned floorplan: core 2744.8 x 1713.6 um at 46.06% utilization, eight macros in four lane pairs, controllers fixed at the foot of the centre column (clk_rd) and at the middle of the south edge (clk_wr). Scan flops were swapped in before placement (3,497 sdfxtp, 1,142 sdfrtp, 56 sdfstp; the eight controller flops stay plain) and stitched by location into eight chains after global placement (six of 750 or 751 flops in clk_rd_occ, 107 in clk_wr_occ, 86 in clk_reg).

Timing is read at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with ideal clocks, 5% OCV, 0.33 ns setup uncertainty and placement parasitics, by ``flow/report_timing.tcl`` with each mode's constraints::

    make place

.. image:: images/placement.png
   :width: 600

Two placements decided the settings. The first (commit e38b4f7, target density 0.6) met the placed-timing target of -0.55 ns, but global routing of the same placement after clock tree synthesis did not converge. Its congestion report held 1,996 overflows in two places: the dense logic below the centre column (x 1,400 to 1,600 um, y 300 to 700 um, usage one or two tracks over capacity) and the gcells at macro pins, where capacity is zero. The router then dropped the clock non-default rules one net at a time, with 100 rerouting iterations after each. The second placement (commit 01fe39a) lowered the target density to 0.5 and built the clock trees without non-default rules. Global routing then ended with no overflow in 1.5 minutes.

=========================  ==================  ==================
figure                     density 0.6         density 0.5
                           (e38b4f7)           (01fe39a)
=========================  ==================  ==================
func setup WNS, ss         -0.130 ns           +0.562 ns
func setup TNS, ss         -0.618 ns           0
func hold WNS, ff          +0.067 ns           -0.039 ns
shift setup WNS, ss        +18.2 ns            +18.72 ns
shift hold WNS, ff         +0.048 ns           +0.048 ns
global route overflow      1,996 (trial run)   0
=========================  ==================  ==================

Capture mode gives the func figures, since the same registers are timed on the same edges. The worst func setup path at density 0.5 runs from the sequencer state to the code table registers (``seq_state[0]`` to ``codes[185]``, 0.562 ns of slack). The small hold misses at placement are on the sample bus inputs, which the flow repairs once the clock tree is built.

Not judged here: propagated clocks, routed parasitics and the sign-off command's own timing. The placed database also passes ``make ci-flow`` (every endpoint constrained in each mode, macros legal, supplies connected) and ``make check-floorplan`` (51 floorplan and scan targets).
