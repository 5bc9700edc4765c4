Layout 13: measured references and two starts on a narrow range, on all four revisions
=======================================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
ed435bd with an empty build folder and an empty HOME. Against run
``layout_12`` the RTL measures the common factor on the references alone
until it is measured, and runs pass 1 of a range of up to ten resource
blocks twice from the closer of two starts (Specification, Back-end, Pass 1
and Narrow ranges). The reset release trees keep their buffers off the
macros and put a repeater on every branch beyond 300 um, the ECO stage moves
a new register's clear to the nearest net of its tree with room, and the
spare cells count the loads of the arbiter's outputs as points of its region
(commit 1437011). The make target took the base and ECOs A, B and C to GDS,
ran the own checks, the reset, synchronizer and coupling reports and the
hand-off views of all four, and signed off the base, while the sign-off of
ECO A ran beside it by hand with the same command and ``--record``. Both
failed the design check on the bench alone::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 13 runs (at most 12)

The five cases of the narrow ranges and ``GAIN_INIT`` had stood in a run of
their own. Commit a797b4b folds them into ``cases`` and changes nothing else
that the build reads, so the layouts of the make target were kept and the
four sign-offs ran again on that commit, with ``--record``, two at a time
(the base at eight jobs, the ECOs at six). The make target was stopped when
it started ECO A's sign-off a second time; its own checks, reports and
views had all run.

.. image:: layout_13.png
   :width: 480
   :alt: routed layout of the base revision, layout 13

Sign-off
--------

::

    PASS  ir           2 of 2 items passed, 2006 s
    PASS  mutants      2 of 2 items passed, 2263 s
    PASS  gatesim      24 of 24 items passed, 2324 s
    SIGNOFF PASS yambio_evm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       5 of 5 items passed, 596 s
    PASS  macros       19 of 19 items passed, 2474 s
    PASS  gatesim      24 of 24 items passed, 2676 s
    PASS  mutants      2 of 2 items passed, 2803 s
    SIGNOFF PASS yambio_evm_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       5 of 5 items passed, 273 s
    PASS  ir           2 of 2 items passed, 2327 s
    PASS  gatesim      24 of 24 items passed, 2679 s
    PASS  mutants      2 of 2 items passed, 2887 s
    SIGNOFF PASS yambio_evm_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       6 of 6 items passed, 722 s
    PASS  ir           2 of 2 items passed, 2517 s
    PASS  gatesim      24 of 24 items passed, 2843 s
    PASS  mutants      2 of 2 items passed, 3014 s
    SIGNOFF PASS yambio_evm_eco_c: 30 passed; not applicable: rebuilt, levels, faults, record

The base's sign-off took about 39 minutes, ECO A's 47, ECO B's 48 and
ECO C's 50, on a machine that ran two of them at once.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``layout_12`` base
     - base
     - ECO A
     - ECO B
     - ECO C
   * - registers / cells in synthesis
     - 8,502 / 86,141
     - 9,050 / 90,410
     - 9,052 / 90,427
     - 9,064 / 90,454
     - 9,064 / 90,306
   * - standard-cell area routed, um2
     - 1,398,988
     - 1,478,594
     - 1,478,979
     - 1,480,022
     - 1,480,022
   * - utilization routed
     - 46.62%
     - 48.00%
     - 48.01%
     - 48.03%
     - 48.03%
   * - worst setup slack, slow corner
     - +0.458 ns
     - +0.262 ns
     - +0.262 ns
     - +0.262 ns
     - +0.262 ns
   * - worst hold slack
     - +0.064 ns
     - +0.067 ns
     - +0.053 ns
     - +0.053 ns
     - +0.053 ns
   * - power, workload run
     - 55.78 mW
     - 56.32 mW
     - 56.34 mW
     - 56.40 mW
     - 56.40 mW
   * - static IR drop, worst rail
     - 0.039%
     - 0.038%
     - 0.038%
     - 0.038%
     - 0.038%
   * - coverage, lines / branches
     - 99.44% / 98.54%
     - 99.34% / 98.10%
     - 99.34% / 98.11%
     - 99.35% / 98.12%
     - 99.35% / 98.12%
   * - mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - ECO: cells added / removed / moved
     - 
     - 
     - 126 / 93 / 0
     - 55 / 12 / 0
     - 0 / 0 / 0
   * - bench path and reduction cycles
     - 3,765 / 2,343
     - 3,765 / 2,343
     - 3,765 / 2,343
     - 3,765 / 2,343
     - 3,765 / 2,343

The flow's synthesis gives 90,424 cells (the sign-off's own count is
90,410), 4,283 more than ``layout_12``, and the placed
utilization is 47.2% (1,429,791 um2 of cells). The routed base takes
1,478,594 um2 of cells (``make area-breakdown``): the logic of each
back-end 218,800 um2 and its scan flops 141,300 um2, the clock tree 37,700,
the reset release trees 10,200 and the hold repair 9,400. Both figures are
above the 46% target, and ``signoff/pending`` lists ``utilization``
(run record Utilization: area breakdown and five attempts). Global route
left 901 tracks over the adjusted capacity on 471 gcell edges, all with free
tracks, its tightest area at the east edge beside ``u_backend_b.u_sums1``
(121% of what detailed routing can fill), and the detailed router ended with
no violation and four wire loops on spare nets, which it does not count.

ECOs
----

ECO A's stage added 102 cells for its patch, two of them scan flops, and
moved both new arbiter flops' clears from ``u_rst_clk_reset_1_95``, over the
fanout limit, to ``u_rst_clk_reset_repeat_10``, 213 and 254 um from their
places; against its start it added 126 cells and removed 93. ECO B's added
55 and removed 12, and moved seven clears to a nearer net of their tree.
ECO C took three gates of cluster ``spare_capture_3``, 45.8 to 47.8 um from
the logic that they feed, and routed 10 nets anew with 102,515 held as fixed
wiring.

Own checks and reports
----------------------

The make target's own checks, reports and hand-off views gave 222 PASS lines
and no FAIL. The coupling probe named no net on any revision::

    probe: worst hold slack 0.070 ns, repair asked for 0.090 ns
    probe: 695 cells added or resized by the repair
    PASS coupling base: no net ahead of a set or reset pin named

``make reset-report``:

.. list-table::
   :header-rows: 1

   * - network, corner
     - sinks
     - buffers
     - levels
     - arrival (ns)
     - spread (ns)
     - recovery slack (ns)
     - removal slack (ns)
   * - ``u_rst_clk``, slow
     - 2,661
     - 452
     - 14
     - 4.183
     - 0.619
     - 5.498
     - 1.714
   * - ``u_rst_clk``, fast
     - 2,661
     - 452
     - 14
     - 1.853
     - 0.298
     - 7.178
     - 0.697
   * - ``u_rst_pclk``, slow
     - 161
     - 28
     - 6
     - 2.425
     - 0.160
     - 17.828
     - 1.412
   * - ``u_rst_pclk``, fast
     - 161
     - 28
     - 6
     - 1.044
     - 0.074
     - 18.938
     - 0.562

The synchronizer report traced 12 synchronizers in the base and ECO A and
14 in ECOs B and C, with stages at most 16.8 um apart and a worst setup
slack of 7.661 ns. Each revision's hand-off has 12 of 12 views. The
project's equivalence proof of the placed netlist (``make equiv`` on this
build) ended EQUIVALENT in 92 s.

Not run: the release bars (this run is not a release), the kit's extra DRC
rules and density checks (as in every sign-off of this block).
