Layout 14: narrow and middle symbols on any range, on all four revisions
=========================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
d1fca40 with an empty build folder and an empty HOME. Against run
``layout_13`` the RTL takes the first round's trusted sums inside a slot
only with Qt of at least 2^21, clears the held mean sums where a slot's
first symbol finds a step, chooses one or two rounds of pass 1 by the
blocks that a symbol uses, skips the unused blocks in the passes, and runs
two rounds from the factor before for 11 to 16 blocks (Specification,
Back-end, Pass 1 and Narrow symbols). The layout scripts are unchanged.
While the make target built the ECO layouts, commit 589ceb8 added the bench
case ``data_first_gain`` and changed nothing that the layout reads. The
target was stopped, the clone was brought to 589ceb8, and the same command
ran again: its content stamps kept the base and ECO layouts, and it ran the
base's sign-off, the own checks, the reports and the hand-off views of all
four. The sign-offs of ECOs A, B and C ran beside it by hand with the same
command and ``--record``, two at a time at six and seven jobs, and the make
target was stopped when it started ECO A's sign-off a second time.

.. image:: layout_14.png
   :width: 480
   :alt: routed layout of the base revision, layout 14

Sign-off
--------

::

    PASS  macros       19 of 19 items passed, 1775 s
    PASS  gatesim      24 of 24 items passed, 2489 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS yambio_evm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

::

    PASS  frozen       5 of 5 items passed, 645 s
    PASS  gatesim      24 of 24 items passed, 2772 s
    PASS  mutants      2 of 2 items passed, 3102 s
    SIGNOFF PASS yambio_evm_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       5 of 5 items passed, 589 s
    PASS  gatesim      24 of 24 items passed, 2936 s
    PASS  mutants      2 of 2 items passed, 3141 s
    SIGNOFF PASS yambio_evm_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       6 of 6 items passed, 722 s
    PASS  gatesim      24 of 24 items passed, 2951 s
    PASS  mutants      2 of 2 items passed, 3169 s
    SIGNOFF PASS yambio_evm_eco_c: 30 passed; not applicable: rebuilt, levels, faults, record

The base's sign-off took about 42 minutes and each ECO's 52 to 53, on a
machine that ran two of them at once.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``layout_13`` base
     - base
     - ECO A
     - ECO B
     - ECO C
   * - registers / cells in synthesis
     - 9,050 / 90,410
     - 9,098 / 91,240
     - 9,100 / 91,257
     - 9,112 / 91,284
     - 9,112 / 91,271
   * - standard-cell area routed, um2
     - 1,478,594
     - 1,493,843
     - 1,494,175
     - 1,495,113
     - 1,495,113
   * - utilization routed
     - 48.00%
     - 48.27%
     - 48.28%
     - 48.29%
     - 48.29%
   * - worst setup slack, slow corner
     - +0.262 ns
     - +0.097 ns
     - +0.097 ns
     - +0.097 ns
     - +0.097 ns
   * - worst hold slack
     - +0.067 ns
     - +0.090 ns
     - +0.090 ns
     - +0.090 ns
     - +0.090 ns
   * - power, workload run
     - 56.32 mW
     - 56.49 mW
     - 56.51 mW
     - 56.56 mW
     - 56.56 mW
   * - static IR drop, worst rail
     - 0.038%
     - 0.116%
     - 0.116%
     - 0.116%
     - 0.116%
   * - coverage, lines / branches
     - 99.34% / 98.10%
     - 99.35% / 98.12%
     - 99.35% / 98.13%
     - 99.36% / 98.14%
     - 99.36% / 98.14%
   * - mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - ECO: cells added / removed / moved
     - 
     - 
     - 113 / 86 / 0
     - 39 / 7 / 0
     - 0 / 0 / 0
   * - bench path and reduction cycles
     - 3,765 / 2,343
     - 3,765 / 2,343
     - 3,765 / 2,343
     - 3,765 / 2,343
     - 3,765 / 2,343

Synthesis gives 91,240 cells in the sign-off's count, 830 more than
``layout_13``, for the block skip of the issue, the choice of rounds and
the middle symbols. The placed utilization is 47.3% (1,438,484 um2 of cells,
``make check-floorplan`` on the base of this run), and the routed one
48.27%. Both lie above the 46% target, and ``signoff/pending`` lists
``utilization``. Global route left 327 tracks over the adjusted capacity,
264 of them on Metal2, with its tightest area at (2001.6, 676.8) to (2030.4,
705.6) um, 104% of what detailed routing can fill, in the channel west of
``u_backend_b.u_sums1``. The detailed router ended with no violation. The final stage
found no capacitance or slew violation and routed 651 nets again after its
hold repair.

ECOs
----

ECO A's stage added 101 cells for its patch, two of them scan flops, and
moved both new arbiter flops' clears from nets over the fanout limit to
``u_rst_clk_reset_repeat_11``, 332 and 255 um from their places. Against its
start it added 113 cells and removed 86. ECO B's added 39 and removed 7, and
moved ten clears to a nearer net of their tree. ECO C took three gates of
cluster ``spare_capture_3``, 41.8 to 57.2 um from the logic that they feed,
and routed 10 nets anew with 104,318 held as fixed wiring. No ECO or metal
script was retired: all three run on the new base as they are.

Own checks and reports
----------------------

The make target's own checks, reports and hand-off views gave 218 PASS lines
and 4 FAIL lines, the coupling probe on each revision::

    probe: worst hold slack 0.091 ns, repair asked for 0.111 ns
    probe: 1309 cells added or resized by the repair
    [WARNING RSZ-9971] Switching neighbours could flip 2 net(s) ahead of set or reset pins:
      u_rst_clk_reset_repeat_28 may move by 0.67 of the supply.
    FAIL coupling base: neighbours could flip a net ahead of a set or reset pin

``u_rst_clk_reset_repeat_28`` runs from the repeater at (2204.6, 616.1) um,
just below ``u_backend_b.u_sums1`` (642.7 to 834.0 um in y, from 2155.1 um
in x), to the next repeater at (2165.8, 839.2) um, just above it. The two lie
262 um apart round the macro's west edge, within the reach of 400 um by
which the reset trees place their repeaters, but the router took the branch
over 935.8 um, since the channel west of the macro is the tightest area of
global route (above). The probe names only the worst of the two nets. The
reset tree script has placed repeaters by a reach of 400 um since commit 6a05332, while
the specification and the script's comment gave 300 um, now corrected to
400. A scratch layout of the base with a reach of 300 um put 128 repeaters
into the ``clk`` tree rather than 81 and left the same branch flagged, as
``u_rst_clk_reset_repeat_39`` (0.67 of the supply, 920.8 um routed for the
same two sides of the macro). No fix was made in this run: a repeater placed
by the routed length in the final stage, or a tree that feeds the clears
north of the macro from its north side, would need all four layouts and
sign-offs again.

Not run
-------

The four-state simulator and the random two-state starts were not run on
this RTL. CI (``.ci/run`` on a clean clone with an empty HOME) passed on
commit 5f2dc52, which adds this record, in 12 min 23 s, and on commit
73ee662, whose RTL is that of the record, in 11 min 34 s: the model's tests
(137 passed, 7 expected failures), the function checks with the same
mutant survivors, the proofs, the clock gate and twiddle checks, and the
flow up to the clock tree with the equivalence proof (EQUIVALENT) and the
floorplan check, which reports the utilization as open.
