Layout 16: the start search by fit in all four revisions, and two faults of the ECO stage
==========================================================================================

Against run ``layout_15`` the back-ends take the decision factor with its
own shift, load a kept start back where its solve loads nothing, and search
their starts by the fit of their own decisions (design review rows F25, F26
and F28 to F34, the RTL of commit b3b8661). The floorplan, constraints and
layout scripts are those of run ``layout_15``.

The four layouts were built in a fresh clone of commit b280fdc with an empty
build folder: ``make final power-sources`` gave the base in 11 minutes, and
``make eco-a eco-b eco-c`` gave ECO A and stopped at ECO B (below). The ECO
stage's fix of commit e3fe24f, applied to that clone, built ECOs B and C on
the same ECO A, whose DEF came out byte-identical when rebuilt. The base and
ECO A were signed off side by side with ``--record`` at six jobs each, on a
machine that also ran model studies, helpers' benches and a CI run. The
sign-off of that ECO A failed (below) and was stopped after three hours, so
the ECO stage was mended again (commit 79ebe22), and ECOs A, B and C were
built once more and checked with ``--only``. No full sign-off of ECO A, B or
C ran on this layout. No ECO or metal script was retired.

The ranking on one block and the training slot's group mean (rows F33, F35
and F36) came after this layout and are in none.

.. image:: layout_16.png
   :width: 480
   :alt: routed layout of the base revision, layout 16

Base
----

::

    OPEN  size         1 of 2 items passed, 40 s
        fail cells: 1.074e+05 cells (at most 96000), buffers and ties aside
    PASS  equiv        6 of 6 items passed, 641 s
    PASS  slack        39 of 39 items passed, 917 s
    PASS  drc          3 of 3 items passed, 6293 s
    PASS  ir           2 of 2 items passed, 8798 s
    PASS  routing      6 of 6 items passed, 13174 s
    FAIL  rtl          4 of 6 items passed, 13346 s
    PASS  gatesim      24 of 24 items passed, 13615 s
    PASS  mutants      2 of 2 items passed, 14308 s
    SIGNOFF FAIL yambio_evm (not signed off): 27 passed; failed: rtl; open: size

.. list-table::
   :header-rows: 1

   * - figure
     - ``layout_15`` base
     - base
   * - registers / logic cells in synthesis
     - 9,410 / 92,795
     - 10,718 / 107,397
   * - standard-cell area routed, um2
     - 1,520,970
     - 1,796,341
   * - utilization routed
     - 48.74%
     - 53.53%
   * - worst setup slack, slow corner
     - +0.485 ns
     - +0.212 ns
   * - worst hold slack
     - +0.083 ns
     - +0.077 ns
   * - power, workload run
     - 56.69 mW
     - 58.58 mW
   * - static IR drop, worst rail
     - 0.452%
     - 0.069%
   * - mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 18 of 20
   * - bench path, reduction, narrow path (cycles)
     - 3,765, 2,343, not measured
     - 3,765, 2,343, 3,723

Global route left 17 tracks of overflow on 15 gcell edges, all with free
tracks, and the detailed router ended with no violation.

The sign-off's ``rtl`` check fails on the base::

    FAIL  rtl          4 of 6 items passed, 13346 s
        fail registers: 6 of 10722 registers' next states differ from the RTL: u_backend_a.load_u_im[13],
          u_backend_a.load_u_im[14], u_backend_a.load_u_re[15], u_backend_b.load_u_im[15],
          u_backend_a.load_u_im[15] and 1 more
        error macros: 2 of 3540 macro inputs are undecided, with differences elsewhere:
          u_fft_b.u_bank0.u_macro/B_MEN, u_fft_a.u_bank0.u_macro/B_MEN
        note: 84 registers of the RTL have no partner: u_backend_b.saved_w[3], ...

``load_u_re`` and ``load_u_im`` hold the factor of the start waiting to be
loaded, formed from the turned phasors, whose product registers the check
leaves undecided, and the 84 registers without a partner are the 42 bits
of the holding set's W in each back-end, which the netlist does not hold
under their names. The check
rests on random cycles and induction over the matched registers. The
sign-off's ``equiv`` check of the routed netlist against the synthesized one
passes, and the project's equivalence proof of the placed netlist against
the RTL passed in the CI flow on the same RTL (commit 7a7e6b0). Whether the
differences are real or come from the unmatched registers was not found, and
the check stands as a miss in ``signoff/pending``.

ECO A and the ECO stage
-----------------------

ECO B's layout stage first stopped at its patch check::

    patch check: 1 sinks differ on fresh patterns, such as ['u_fft_a.sat_delay_1$_DFF_PP0_:next_state']

The patch joined an input of ECO B's AND gate for ``engine_on`` to the net of
a NOR gate that the base's repair had placed nearest, which equals
``engine_on`` on the patch check's first 24,576 patterns and differs once in
the fresh ones. The patch now prefers a start net that carries the same
register or port through buffers and inverters (commit e3fe24f).

The sign-off of ECO A then failed three checks::

    FAIL  structure    6 of 7 items passed, 110 s
        fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": _121432_.A1
    FAIL  equiv        5 of 6 items passed, 8944 s
        fail macros: 1 of 3540 macro inputs differ from the synthesised netlist: u_capture.u_bank1.u_macro/A_MEN
    FAIL  rtl          4 of 6 items passed, 10410 s

ECO A replaces the capture arbiter whole, and the base's repair had placed a
fanout buffer inside it that also drove ``_121432_``, a cell of bank 1's
enable logic outside the arbiter. The patch moved the buffer's other loads
to the new driver and left that pin on the buffer's output net, which lost
its driver. The patch check reads such a net as 0, and at that pin 0 gives
the same enable, so the check passed. The patch now moves every pin behind
a removed repair buffer to the net that it drives anew, and refuses a patch
that leaves a loaded net without a driver at any step (commit 79ebe22). Its
ECO A adds 29 cells and removes 13, where it added 181 and removed 141.

The ECOs rebuilt with both fixes, checked with ``--only
lock,design,structure,frozen,equiv,parasitics,slack,electrical``:

.. list-table::
   :header-rows: 1

   * - revision
     - cells added, removed, moved
     - worst setup slack
     - worst hold slack
     - checks
   * - ECO A
     - 31, 13, 0
     - +0.212 ns
     - +0.077 ns
     - 8 passed
   * - ECO B
     - 73, 12, 0 (against ECO A)
     - +0.212 ns
     - +0.078 ns
     - 8 passed
   * - ECO C
     - metal only, 3 spare gates taken
     - see below
     - see below
     - 8 passed

ECO C's check ran the same items, equiv in 1,325 s, and its slack passed
39 of 39. The bench, gate-level runs, mutants, DRC, LVS, IR drop, power and
the other checks of the sign-off were not run on the rebuilt ECOs.

Own checks and reports
----------------------

The reset, synchronizer and coupling reports and the hand-off views of all
four revisions pass (``make reset-report sync-report coupling-report
handoff``), on ECO B and C built with the first fix of the ECO stage and on
the ECO A before the second. The own checks of the base and ECO A pass
(``make owncheck eco-a-owncheck``), and those of ECOs B and C passed on the
same layouts in a second build folder. The rebuilt ECO A passed ``make
eco-a-owncheck``, and the own checks of the rebuilt ECOs B and C were not
run.
