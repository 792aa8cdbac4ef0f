Release 1.4
===========

Release 1.4 is the layout and sign-off of commit 7d55b9f from a clean checkout in an empty build folder. Since release 1.3 no RTL file, constraint or flow script under flow/ has changed. The bench compares whole banks in two ``field_end`` cases, the seed mutant's proof gained the task ``seed_handover``, a SPEF enters a stage's stamp without its date, and ``make check-density`` and ``make clock-net-lengths`` are new. Every layout stage wrote the same database as in release 1.3, so the layout and its figures are those of release 1.3, now signed off on the commit that holds the current tests. Commits after 7d55b9f change documents and run records only.

.. image:: images/release-1.3.png
   :width: 600

The picture is ``make pictures`` on this build; it equals the release 1.3 picture byte for byte (md5 b20428c9), as does the clock picture (``images/release-1.3-clock.png``, md5 39ef6762).

Run
---

A clone of commit 7d55b9f with ``build`` linked to an empty cache folder ran ``make signoff SIGNOFF_FLAGS=--record`` from 13:21, at the flow's pinned eight threads, with only ``PATH``, ``HOME``, ``TERM``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set. Every stage from synthesis to the GDS ran in that folder:

==============================  ==========
stage                           time
==============================  ==========
synthesis                       41 s
floorplan to placement          145 s
clock trees                     1,817 s
tree-stage clock report         91 s
global route and repairs        277 s
detailed route                  1,757 s
extraction and timing           185 s
ECO round 1                     2,400 s
electrical passes 1 and 2       282 s, 37 s
clock leaf pass                 491 s
sign-off command, -j 8          about 17 minutes
==============================  ==========

Each database, the netlist and the DEF equal those of the release 1.3 build (md5):

==================  ==========
file                md5
==================  ==========
``synth.v``         9ff3c5ea
``placed.odb``      8f243de7
``cts.odb``         abe3adcf
``final.odb``       149c90a8
``eco_1.odb``       9f91cb81
``eco_fix.odb``     88f79e22
``eco_clock.odb``   bfc96a92
``eco_clock.def``   239c4413
``eco_clock.v``     9a34e2f5
==================  ==========

The GDS differs only as a file, since KLayout writes the time into it; DRC and LVS passed on it (below).

Sign-off
--------

``signoff run signoff/gumi_wpc.toml -j 8 --record --out build/signoff/full``, version 1.6d::

    PASS  slack        66 of 66 items passed, 383 s
    PASS  clocks       33 of 33 items passed, 586 s
    PASS  lvs          11 of 11 items passed, 608 s
    PASS  mutants      2 of 2 items passed, 808 s
    PASS  drc          3 of 3 items passed, 1012 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gumi_wpc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The 17 recorded figures equal release 1.3's, so ``runs/signoff.csv`` did not change: setup slack +0.251 ns, hold +0.089 ns, cell area 398,757 um2, wire length 2.877 m, power 117.56 mW, 33,722 timed endpoints. The bench passed with the whole-bank ``field_end`` (18 of 18 items), and the mutants check left the same six survivors that ``make check-mutant-proofs`` proves.

Own checks
----------

``make own-checks`` then ran in the same make, and every target passed; the make ended without an error after 174 minutes. On the signed-off database:

- the clock report passes every domain, mode and corner, ``clk_rd_occ`` 3.43 ns and 0.46 ns at ss in func and capture, and the bank capture check passes in all eight banks (offsets -0.05 to +0.03 ns at ss); the damaged input fails it
- the floorplan and scan check passes 58 of 58 items, and the scan shift simulation shifts every chain through and rejects a broken chain
- the macro input check reads 0.112 ns at ss, 0.067 ns at tt and 0.049 ns at ff against 0.12 ns
- the gate-level pulse checks pass at ss and ff (narrowest ``clk_rd_occ`` pulse 5.487 ns high at ss) and fail on both damaged controllers
- the hand-off views pass their check (53 of 53 items), their timing agrees with the command within 10 ps in every mode and corner, and the timing views agree with flat timing within 10 ps
- the density deck passes (least clear area 0.782 on met1), and fails on met2 drawn over the die
- ``make tests`` passes, the mutant proofs with ``seed_handover`` included

Release bars
------------

``signoff run signoff/gumi_wpc.toml --release -j 8 --out build/signoff/release`` in the same checkout, with the figures just recorded, ran every check again beside the own checks and passed in 18 minutes (``report.json``: verdict PASS, release true, nothing left unrun)::

    PASS  drc          3 of 3 items passed, 1046 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gumi_wpc: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

What was not checked
--------------------

- The figures are release 1.3's, and so are its open items (README, Open items). The clock report reads ``clk_rd_occ`` at 3.43 ns insertion and 0.46 ns skew at ss, as before.
- The GDS was not compared with release 1.3's shape by shape; DRC and LVS ran on it.
