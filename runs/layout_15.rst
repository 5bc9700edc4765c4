Layout 15: checks against the start of two rounds and reset branches split by their routes
==========================================================================================

Against run ``layout_14`` the back-ends keep the start of two rounds with
its factor, P, Q and D. A first round whose trusted correction decides
farther than that start gives way to a solve of the start's own sums, and a
slot's first narrow symbol of up to four blocks with fewer than 16 trusted
decisions also tries its start at 7/8 and 9/8 of its gain (Specification,
Back-end, Narrow symbols; design review row F24). The layout changes in
three places. The final stage measures every reset branch along its global
route guides and puts repeaters along any branch routed beyond the tree's
reach of 400 um, then repeats its hold repair on the routed extraction. A
spare flop leaves a held clock leaf for a neighbouring leaf only where that
leaf's driver is no farther from it than its own. The ECO stage names a
buffer that it adds on a bus bit without the bit's brackets.

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
6c7e230 with an empty build folder and an empty HOME. It built the four
layouts, signed off the base and ECO A, and ran the own checks, the reports
and the hand-off views. Its ECO B failed the sign-off's ``parasitics`` check
(below), so commit d0136db renamed the ECO stage's bus-bit buffers. The ECO
layouts were built again at d0136db in a second clone, from a copy of the
first build folder, where the base was reused by its content stamps. ECO A
came out with the same DEF (MD5 9268d916...), and ECO B and C were signed
off there by hand with ``--record``, with their own checks, the reports and
the hand-off views run again. Between d0136db and the commit of this record
only documents changed. The sign-off of ECO A that ran beside the first
base sign-off was killed by the kernel for memory when four sign-offs ran at
once, and the one that counts is the make target's own, which ran after the
base's.

.. image:: layout_15.png
   :width: 480
   :alt: routed layout of the base revision, layout 15

Sign-off
--------

::

    PASS  mutants      2 of 2 items passed, 4182 s
    PASS  gatesim      24 of 24 items passed, 6414 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS yambio_evm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

::

    PASS  frozen       5 of 5 items passed, 946 s
    PASS  mutants      2 of 2 items passed, 4463 s
    PASS  gatesim      24 of 24 items passed, 6157 s
    SIGNOFF PASS yambio_evm_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record

::

    PASS  frozen       5 of 5 items passed, 834 s
    PASS  gatesim      24 of 24 items passed, 7124 s
    PASS  mutants      2 of 2 items passed, 7429 s
    SIGNOFF PASS yambio_evm_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-off of ECO C had not finished when this record was written, and the README gives its column as not finished.

The base's sign-off took 107 minutes, most of it in the gate-level runs of
the ``cases`` run, on a machine that ran three or four sign-offs at once.

The first ECO B failed::

    FAIL  parasitics   0 of 3 items passed, 2378 s
        fail slow_1p08V_125C: 2 of 105387 loaded nets have no or partial parasitics
          (unrouted or open?): _054740_, net9922

Both nets join ``eco_b_apb_prdata[8]_buffer``, a buffer that the ECO stage
named after the bus bit that it drives, and the power check's error named
the cause: ``instance eco_b_apb_prdata\[8\]_buffer:X not found``. The
brackets made the name an escaped one, which the extraction did not match
to the layout. The buffer is now ``eco_b_apb_prdata_8__buffer``.

The first base sign-off, on the layouts of commit 728da92, failed the
clock slew of five spare flops::

    FAIL  clocks       14 of 16 items passed, 805 s
        fail slew/func/typ_1p20V_25C: 472.25 ps (at most 150), spare_capture_3_flop/CLK; 5 of 9465 pins over

The clock tree's leaf script had moved five spare flops of four clusters,
the farthest 316 um from it, onto one leaf driven by a buf_1, the nearest
neighbour of their held leaves. With the rule above each such flop takes a
copy of its held leaf's driver instead, and the longest leaf that holds a
spare flop is driven by a buf_16.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``layout_14`` base
     - base
     - ECO A
     - ECO B
     - ECO C
   * - registers / cells in synthesis
     - 9,098 / 91,240
     - 9,410 / 92,795
     - 9,412 / 92,812
     - 9,424 / 92,840
     - not finished
   * - standard-cell area routed, um2
     - 1,493,843
     - 1,520,970
     - 1,521,267
     - 1,522,240
     - not finished
   * - utilization routed
     - 48.27%
     - 48.74%
     - 48.75%
     - 48.76%
     - not finished
   * - worst setup slack, slow corner
     - +0.097 ns
     - +0.485 ns
     - +0.485 ns
     - +0.485 ns
     - not finished
   * - worst hold slack
     - +0.090 ns
     - +0.083 ns
     - +0.083 ns
     - +0.083 ns
     - not finished
   * - power, workload run
     - 56.49 mW
     - 56.69 mW
     - 56.70 mW
     - 56.75 mW
     - not finished
   * - static IR drop, worst rail
     - 0.116%
     - 0.452%
     - 0.452%
     - 0.452%
     - not finished
   * - coverage, lines / branches
     - 99.35% / 98.12%
     - 99.38% / 98.08%
     - 99.38% / 98.09%
     - 99.38% / 98.10%
     - not finished
   * - mutants caught, all / control
     - 26 of 30 / 18 of 20
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
     - not finished
   * - bench path and reduction cycles
     - 3,765 / 2,343
     - 3,765 / 2,343
     - 3,765 / 2,343
     - 3,765 / 2,343
     - not finished

Synthesis gives 92,795 cells in the sign-off's count, 1,555 more than
``layout_14``, for the kept start and its sums, the scaled starts and the
revert of the first round. The placed utilization is 47.9% (1,469,844 um2 of
cells, ``make check-floorplan`` on the base of this run), and the routed one
48.74%. Both lie above the 46% target, and ``signoff/pending`` lists
``utilization``. The spare grid has 55 clusters of 825 cells (9,580 um2), one
more than before. Global route left 285 tracks over the adjusted capacity,
with its tightest area at (1958.4, 1224.0) to (1987.2, 1252.8) um, 102% of
what detailed routing can fill. The detailed router ended with no violation.

Reset branches and the coupling probe
-------------------------------------

In ``layout_14`` the probe failed on all four revisions, on the repeater
legs ``u_rst_clk_reset_repeat_28`` and ``u_rst_clk_reset_repeat_30``, which
the router took 936 and 1,021 um round ``u_backend_b.u_sums1`` through the
tightest area of global route, although both were driven by buf_16. The
reset tree had judged each branch round the macro's west edge and spaced
its repeaters 287 um apart. The final stage now measures each branch along
its route and splits it. In the base it found 19 of 3,679 branches beyond
400 um (the longest 730.5 um) in its first round, added 19 repeaters and
routed 41 nets again, and then found none of 3,698. The make target's
probe then named no net on any revision::

    probe: worst hold slack 0.086 ns, repair asked for 0.106 ns
    probe: 1200 cells added or resized by the repair
    PASS coupling base: no net ahead of a set or reset pin named

The split runs only in the base's final stage. The ECO stages do not split,
and ECO C, which changes metal alone, cannot add repeaters. 400 um is the
tree's own reach, not a bound derived from the probe, and before the split
branches up to 794 um routed passed it.

ECOs
----

ECO A's stage added 29 cells for its patch, two of them scan flops, and
moved both new arbiter flops' clears from nets over the fanout limit to
``u_rst_clk_reset_repeat_3``, 308.6 and 230.3 um from their places.
Legalization moved ``b_turn`` 56.9 um, and against its start the sign-off
counts 32 cells added, 11 removed and none moved. ECO B's stage added 38
cells, 12 of them scan flops, and moved seven clears to a nearer net of
their tree. Legalization moved ``u_fft_a.sat_hold`` 91.8 um, and the
sign-off counts 46 cells added, 10 removed and none moved. ECO C took three gates of
cluster ``spare_capture_3``, 119.9 to 142.9 um from the logic that they
feed, against 41.8 to 57.2 um in ``layout_14``, and routed 10 nets anew with
105,380 held as fixed wiring. No ECO or metal script was retired: all three
run on the new base with the one change of the buffer names.

Own checks and reports
----------------------

The make target's own checks, reports and hand-off views gave 221 PASS
lines and no FAIL line, with the first ECO B and C. With the final ECO B
and C their own checks, the reset, synchronizer and coupling reports of all
four revisions and the hand-off views ran again in the second clone and
gave 141 PASS lines and no FAIL line. The parts of the CI flow ran on the
base of the second clone and passed: the floorplan check (utilization open,
as listed), the early sign-off of the constraints, the equivalence proof of
the placed netlist (EQUIVALENT) and the check of the clock tree's leaves,
and on the RTL the clock gate and twiddle checks and the mutant proofs.

Not run
-------

The four-state simulator and the random two-state starts were not run on
this RTL. CI (``.ci/run`` on a clean clone with an
empty HOME) passed on commit 5b508c3, which adds the ECO A and B results to
this record, in 18 min 38 s beside the sign-off of ECO C: the model's tests
(157 passed, 6 expected failures), the function checks with the same
mutant survivors, the proofs, the clock gate and twiddle checks, and the
flow up to the clock tree with the equivalence proof (EQUIVALENT) and the
floorplan check, which reports the utilization as open.
