Release 1.1
===========

This record covers one ``make signoff`` from a clean checkout (the picture is of its database, which is that of the repeaters run), which the README's targets table is taken from. The sign-off command's verdict is SIGNOFF PASS. The own clock report still fails on ``clk_rd_occ`` insertion and skew, which stands in ``signoff/pending``.

.. image:: images/electrical-repeaters.png
   :width: 600

Run
---

A clone of commit 1ccd324 with ``build`` linked to an empty cache folder ran ``make signoff SIGNOFF_FLAGS=--record`` once, at the flow's pinned eight threads, with other work beside it for part of the time. It went from synthesis through placement, the clock trees, routing, extraction, two ECO rounds and the last electrical stage to the GDS, ran the sign-off command in every mode and corner, and then every own check (``make own-checks``). Every stage ran, none was taken from an earlier build.

Stage times:

==========================  ==========
stage                       time
==========================  ==========
synthesis                   41 s
floorplan to placement      156 s
clock trees                 101 s
global route                395 s
detailed route              1,622 s
extraction and timing       173 s
ECO round 1                 84 min
ECO round 2                 96 min
last electrical stage       24 min
GDS                         10 s
sign-off command, -j 8      17 minutes
own checks                  about 18 minutes
==========================  ==========

The databases equal those of the earlier runs byte for byte: ``final.odb`` (md5 36d1cf57), ``eco_1.odb`` (41bddfeb) and ``eco_2.odb`` (dc4bd006) those of the release 1.0 run, and ``eco_fix.odb`` (70a32519) that of the repeaters run (``runs/electrical-repeaters.rst``), which ran the same electrical stage by hand on the release 1.0 run's second-round database.

ECO rounds
----------

``build/gumi_wpc/reports/eco_rounds.txt`` and the last electrical stage:

=======  ======  ======  ==================  ==========================  ==============
stage    nets    cells   setup WNS/TNS, ss   hold ss / tt / ff           slew/cap, ss
=======  ======  ======  ==================  ==========================  ==============
final                    -0.287 / -0.287     -0.395 / -0.314 / -0.218    291 / 1
eco_1    898     300     +0.197 / 0          +0.102 / -0.017 / -0.008    48 / 2
eco_2    165     45      +0.230 / 0          +0.238 / +0.127 / +0.083    47 / 1
eco_fix  24      10      +0.347 / 0          +0.242 / +0.129 / +0.083    0 / 0
=======  ======  ======  ==================  ==========================  ==============

Both rounds made progress. The last electrical stage sized up four slow drivers and put three buf_8 repeaters on each of the two long nets, then routed only the 24 nets on those cells.

Sign-off
--------

``signoff run signoff/gumi_wpc.toml -j 8 --record --out build/signoff/full`` (``runs/signoff.csv``)::

    PASS  electrical   28 of 28 items passed, 305 s
    PASS  slack        66 of 66 items passed, 305 s
    PASS  drc          3 of 3 items passed, 1002 s
    SIGNOFF PASS gumi_wpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable because ``--record`` writes the figures without comparing them. Slack in ns:

=======  ==========  ==========  ==========
mode     corner      setup WNS   worst hold
=======  ==========  ==========  ==========
func     ss          +0.347      +0.242
func     tt          +4.439      +0.129
func     ff          +4.518      +0.083
shift    ss          +16.458     +0.242
shift    tt          +20.689     +0.129
shift    ff          +22.070     +0.083
capture  ss          +0.347      +0.242
capture  tt          +4.439      +0.129
capture  ff          +4.518      +0.083
=======  ==========  ==========  ==========

Other figures of the run: 39,033 cells after synthesis, cell area 383,840 um2, 2.52 m of wire, no pin over its slew, capacitance or fanout limit at any corner (worst slew 0.108 ns at a macro address pin at ss), 0 DRC violations, LVS clean with the macros as black boxes, power 114.0 mW on the workload at tt, 33,792 timed endpoints.

Own checks
----------

``make own-checks`` after the command, in the same ``make signoff``:

=============================================  ======  ==========================================================================
check                                          result  figure
=============================================  ======  ==========================================================================
reference model, pulse, SRAM model, locator,   pass    the RTL checks of ``make tests``, each with its failing input
four-state reset, mutant proofs
scan shift on the final netlist                pass    every chain shifts, a cut chain fails
clock report, extracted, every corner          fail    ``clk_rd_occ`` 4.37 ns and 1.24 ns skew at ss, 2.40 and 0.66 ns at tt
bank capture check                             pass    every bank at every corner
floorplan check                                pass    58 of 58 items
macro input transitions                        pass    408 pins, worst 0.118 ns at ss (0.12 ns)
gate-level pulse checks, ss and ff             pass    both controllers at ss and ff
hand-off views and their stand-alone checks    pass    53 of 53 view items; timing within 10 ps of the command; model arcs within 10 ps
=============================================  ======  ==========================================================================

Each check's failing input failed as it must (``-bad`` targets).

What failed or was not checked
------------------------------

- ``make signoff`` exited with an error, because ``make own-checks`` does when an own check fails.
- The own clock report fails: ``clk_rd_occ`` reads 4.37 ns insertion and 1.24 ns skew at ss (2.40 and 0.66 ns at tt) against 3.5 and 0.6 ns. Its attempts and cause are in ``runs/closure.rst`` and ``runs/clock-insertion.rst``.
- The SRAMs have a typical timing view only, so every path through them is an estimate. DRC and LVS treat them as black boxes, and DRC density was not run.
- The release bars (``--release``) were run on the repeaters run's database, which equals this run's, and passed there. They were not run again here.
