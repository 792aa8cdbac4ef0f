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
