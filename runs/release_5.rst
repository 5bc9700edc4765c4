Release run 5: release 1.2
==========================

``make release`` ran on a fresh clone of commit abe4a59 with an empty build
folder and an empty HOME. It rebuilt the base and ECOs A, B and C to GDS,
ran the four sign-offs one after the other at eight jobs under the
sign-off's release bars, and built the own checks, the reset, coupling and
synchronizer reports and the hand-off views beside the base's sign-off. The
release bars fail any open item, and the ``record`` check compares each
revision's figures with ``runs/signoff.csv``, which run ``layout_10`` wrote
from a clean rebuild of commit b751149. Commit abe4a59 differs from b751149
in documents, the recorded figures, the mutant proofs with their make
target, and the bench runs ``near_full`` and ``overflow`` of the ECO B and
ECO C patches. No RTL, constraint or layout script changed. The run started at 00:30 UTC and ended at 03:57 UTC,
after 3 hours 27 minutes, with no make error and status 0 from each
sign-off. All four revisions gave SIGNOFF PASS::

    yambio_evm:       SIGNOFF PASS yambio_evm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    yambio_evm_eco_a: SIGNOFF PASS yambio_evm_eco_a: 31 passed; not applicable: rebuilt, levels, faults
    yambio_evm_eco_b: SIGNOFF PASS yambio_evm_eco_b: 31 passed; not applicable: rebuilt, levels, faults
    yambio_evm_eco_c: SIGNOFF PASS yambio_evm_eco_c: 31 passed; not applicable: rebuilt, levels, faults

.. image:: release_5.png
   :width: 480
   :alt: ECO C routed layout of the release run

The pending list of that commit is empty, so every check ran under the
release bars with nothing listed.

Sign-offs
---------

The base took about 48 minutes, ECO A 45, ECO B 53 and ECO C 51. Excerpts::

    PASS  lvs          13 of 13 items passed, 980 s
    PASS  drc          3 of 3 items passed, 1153 s
    PASS  ir           2 of 2 items passed, 1641 s
    PASS  routing      6 of 6 items passed, 1690 s
    PASS  mutants      2 of 2 items passed, 2513 s
    PASS  gatesim      24 of 24 items passed, 2888 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_path_cycles=3757 bench_reduction_cycles=2343 synth_cells=81816
      cell_area_um2=1.3543e+06 power_mw=55.715 setup_slack_ns=0.575 hold_slack_ns=0.01877
    SIGNOFF PASS yambio_evm: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       5 of 5 items passed, 344 s
    PASS  rtl          7 of 7 items passed, 1178 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS yambio_evm_eco_a: 31 passed; not applicable: rebuilt, levels, faults

    PASS  frozen       5 of 5 items passed, 393 s
    PASS  mutants      2 of 2 items passed, 2866 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS yambio_evm_eco_b: 31 passed; not applicable: rebuilt, levels, faults

    PASS  antenna      1 of 1 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  frozen       6 of 6 items passed, 356 s
    PASS  rtl          7 of 7 items passed, 1664 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_path_cycles=3757 bench_reduction_cycles=2343 synth_cells=81659
      cell_area_um2=1.3561e+06 power_mw=55.79 setup_slack_ns=0.57508 hold_slack_ns=0.036945
    SIGNOFF PASS yambio_evm_eco_c: 31 passed; not applicable: rebuilt, levels, faults

Every recorded figure of the four revisions came out equal to those of run
``layout_10``, so the clean rebuild gave the same layouts.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO A
     - ECO B
     - ECO C
   * - registers / cells in synthesis
     - 8,512 / 81,816
     - 8,514 / 81,833
     - 8,526 / 81,860
     - 8,526 / 81,659
   * - standard-cell area routed, um2
     - 1,354,310
     - 1,354,865
     - 1,356,148
     - 1,356,148
   * - utilization routed (cells and macros over the core)
     - 45.85%
     - 45.85%
     - 45.88%
     - 45.88%
   * - worst setup slack, slow corner
     - +0.575 ns
     - +0.575 ns
     - +0.575 ns
     - +0.575 ns
   * - worst hold slack, fast corner
     - +0.019 ns
     - +0.037 ns
     - +0.037 ns
     - +0.037 ns
   * - power, workload run
     - 55.72 mW
     - 55.74 mW
     - 55.79 mW
     - 55.79 mW
   * - static IR drop, worst rail
     - 0.238% (2.85 mV)
     - 0.238%
     - 0.238%
     - 0.238%
   * - wire length, vias
     - 5,079,120 um, 679,689
     - 5,088,815 um, 680,594
     - 5,101,343 um, 681,481
     - 5,101,960 um, 681,517
   * - coverage, lines / branches
     - 99.27% / 98.03%
     - 99.27% / 98.04%
     - 99.28% / 98.05%
     - 99.18% / 97.94%
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - ECO: cells added / removed / resized / moved; nets rerouted
     - 
     - 109 / 57 / 0 / 0; 306
     - 66 / 10 / 0 / 0; 221
     - 0 / 0 / 0 / 0; 10

ECO C's coverage is lower than in ``layout_10`` (99.28% and 98.05%). Under
the release bars the sign-off counts only the twelve runs of the bench
itself, and not the extra bench that runs the base's ``windows``,
``fullscale``, ``alloc`` and ``lte`` on the patched copy. ECO C's twelve runs
put ``near_full`` in place of ``lte``, so the branch of ``window_backend``
that skips the LTE DC subcarrier is not reached, which costs two lines and
one branch. The bars are 90%.

ECO C
-----

The stage took the same three spares as in ``layout_10``, and its splice
held every other wire::

    spare taken: spare_arbiter_1_nand2_0 sg13g2_nand2_1, 139.5 um from its logic
    spare taken: spare_arbiter_1_nor2_1 sg13g2_nor2_1, 153.0 um from its logic
    spare taken: spare_arbiter_1_nor2_0 sg13g2_nor2_1, 154.9 um from its logic
    changed path max slow: slack 4.707 ns to u_capture.u_arbiter/writer_first$_DFF_PN0_/D
    changed path min fast: slack 0.493 ns to u_capture.u_arbiter/writer_first$_DFF_PN0_/D
    clock nets: 3065 of 3065 as in the start, 0 changed by the router and not taken
    reset nets: 358 of 358 as in the start, 0 changed by the router and not taken
    signal nets held: 90366 of 90366 left as they were by the router
    changed nets: 10 spliced (3 new), 0 of them clock or reset nets
    masks changed: Metal1 (10 nets), Via1 (10 nets), Metal2 (10 nets), Via2 (10 nets), Metal3 (10 nets), Via3 (6 nets), Metal4 (6 nets), Via4 (4 nets), Metal5 (4 nets)

Nine masks change, Metal1 to Metal5 and Via1 to Via4. The sign-off's frozen
check found no change to the base layers, clock tree, ports, pins, pin order
or outline against ECO B.

Own checks and reports
----------------------

The log holds 222 PASS lines and no FAIL from the own checks, the reports
and the hand-off, the same count as in ``layout_10``. All eight scan chains
of each revision shifted through, the control outputs were known after both
resets on the RTL and on the netlist, the ECOs kept the die, the 14 macros,
the 100,056 wires and vias of the grid and the 3,063 buffers and gates of the
clock tree, and the hand-off built and checked 12 of 12 views of each
revision::

    PASS sync eco_c: 14 synchronizers traced and timed, stages at most 16.8 um apart, worst setup slack 7.714 ns
    PASS coupling base: no net ahead of a set or reset pin named
    PASS coupling eco_a: no net ahead of a set or reset pin named
    PASS coupling eco_b: no net ahead of a set or reset pin named
    PASS coupling eco_c: no net ahead of a set or reset pin named

The ``clk`` reset release tree had 1,978 sinks, 329 buffers in 13 levels and
+5.497 ns of recovery slack at the slow corner, as in ``layout_10``.

Not run
-------

The floorplan check, the early sign-off, the equivalence proof of the placed
netlist, the mutant proofs and the unit clock gate test are CI's and were
not part of this run. A run of ``.ci/run`` on a clean clone of commit cd48114
(this commit with the unit clock gate test and the proof of mutant 12 added)
with an empty HOME passed in 8 minutes 44 seconds, reading 45.2% placed. The
kit's extra DRC rules are left out, as a release does for a block over
10,000 cells, and density is left to the chip (``doc/integration.rst``). No
noise or crosstalk analysis was run. The open items of the README stand.
