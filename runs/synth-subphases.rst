Synthesis: choice of SUBPHASES
==============================

The specification sets the interpolation sub-phases at trial synthesis, from 2 to 8, to come nearest the planned 38,000 cells. The first synthesis of the complete RTL ran at the planned value of 4, and the same RTL (commit 4511d74) was then synthesized at 6, 7 and 8 with ``flow/synth.tcl`` (flat, delay-mapped ABC script, ss_100C_1v60 Liberty), each in a build folder of its own::

    BUILD_DIR=build/sweep/sN SUBPHASES=N yosys -c flow/synth.tcl

==========  ======  =====  ================  ======================
SUBPHASES   cells   flops  cell area (um2)   distance from 38,000
==========  ======  =====  ================  ======================
4           31,624  4,257  223,974           -6,376
6           35,238  4,540  244,995           -2,762
7           38,511  4,703  266,399           +511
8           38,536  4,808  267,643           +536
==========  ======  =====  ================  ======================

SUBPHASES = 7 comes nearest and is the design's value from commit 3f91ae0.

An earlier synthesis at 4 (before the sequencer's weighted sum was rebuilt around one shared adder) gave 38,317 cells; the sequencer alone then held about 11,800 cells, against its plan of 5,000. That count did not decide anything and is kept only as the first figure.

The locator comparison with the reference model (``tests/locator/run.sh``) passes at 3, 7 and 8, and the bench cases were generated again at 7.

Not checked here: timing at each value. Placed timing is judged at 7 only.
