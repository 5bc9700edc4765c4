Release run 4: release 1.1
==========================

``make release`` ran on a fresh clone of commit 59ecd00 with an empty build
folder and an empty HOME. It rebuilt the base, ECO A and ECO B to GDS, ran
the sign-offs of the base and ECO A side by side at four jobs each under the
sign-off's release bars, while the own checks, the reset and synchronizer
reports and the hand-off views were built, and then ECO B's sign-off at
eight jobs. The release bars fail any open item, and the ``record`` check
compares each revision's figures with ``runs/signoff.csv``, which run
``layout_9`` wrote from a clean rebuild of commit e9b40cc; commit 59ecd00
differs from e9b40cc only in documents, the recorded figures and the
emptied pending list. The run
started at 13:12 UTC and ended at 15:41 UTC with no make error and status 0 from each sign-off, after
2 hours 29 minutes; all three revisions gave SIGNOFF PASS::

    yambio_evm:       SIGNOFF PASS yambio_evm: 30 passed; not applicable: frozen, rebuilt, levels, faults
    yambio_evm_eco_a: SIGNOFF PASS yambio_evm_eco_a: 31 passed; not applicable: rebuilt, levels, faults
    yambio_evm_eco_b: SIGNOFF PASS yambio_evm_eco_b: 31 passed; not applicable: rebuilt, levels, faults

.. image:: release_4.png
   :width: 480
   :alt: ECO B routed layout of the release run

The pending list of that commit is empty, so every check ran under the
release bars with nothing listed.

Base
----

The base gave SIGNOFF PASS with 30 checks passed, ``record`` among them::

    PASS  slack        39 of 39 items passed, 477 s
    PASS  lvs          13 of 13 items passed, 1193 s
    PASS  drc          3 of 3 items passed, 1984 s
    PASS  rtl          7 of 7 items passed, 2242 s
    PASS  ir           2 of 2 items passed, 2732 s
    PASS  routing      6 of 6 items passed, 2851 s
    PASS  gatesim      24 of 24 items passed, 5094 s
    PASS  mutants      2 of 2 items passed, 5281 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_path_cycles=3757 bench_reduction_cycles=2343 synth_cells=81816
      cell_area_um2=1.3465e+06 power_mw=54.904 setup_slack_ns=0.81329
      hold_slack_ns=0.081336
    SIGNOFF PASS yambio_evm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure came out equal to what run ``layout_9`` wrote to
``signoff.csv``, so the clean rebuild gave the same layout. The routed
utilization was 45.7% (1,346,472 um2 of cells and 1,284,408 um2 of macros
over 5,755,698 um2), with no router violation and no DRC marker. The static
drop was 0.045% (0.536 mV). Coverage was 99.27% of lines and 98.03% of
branches, and the mutants caught 27 of 30 and 18 of 20 in control logic.
The ``rtl`` check proved 7,268 of 8,516 registers' next states and all
outputs, clocks, resets and macro inputs equal to the RTL; by its own note
the other 1,248 registers' compare points rest on 64 random runs of 20,000
cycles, which found no difference.

ECO A
-----

ECO A gave SIGNOFF PASS with 31 checks passed, ``frozen`` among them::

    PASS  slack        39 of 39 items passed, 416 s
    PASS  frozen       5 of 5 items passed, 423 s
    PASS  rtl          7 of 7 items passed, 2084 s
    PASS  gatesim      24 of 24 items passed, 5021 s
    PASS  mutants      2 of 2 items passed, 5285 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS yambio_evm_eco_a: 31 passed; not applicable: rebuilt, levels, faults

It added 96 cells, removed 33 and moved or resized none, against the limit
of 500 cells moved, and rerouted 268 nets. Setup slack was +0.813 ns, hold
slack +0.052 ns at the fast corner, power 54.93 mW and cell area
1,347,127 um2 (45.7% routed).

ECO B
-----

ECO B gave SIGNOFF PASS with 31 checks passed::

    PASS  slack        39 of 39 items passed, 259 s
    PASS  frozen       5 of 5 items passed, 412 s
    PASS  rtl          7 of 7 items passed, 1170 s
    PASS  routing      6 of 6 items passed, 1672 s
    PASS  mutants      2 of 2 items passed, 3046 s
    PASS  gatesim      24 of 24 items passed, 3280 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_path_cycles=3757 bench_reduction_cycles=2343 synth_cells=81860
      cell_area_um2=1.3483e+06 power_mw=54.977 setup_slack_ns=0.81263
      hold_slack_ns=0.051914
    SIGNOFF PASS yambio_evm_eco_b: 31 passed; not applicable: rebuilt, levels, faults

On the routed database of ECO A it added 60 cells, removed 10 and moved or
resized none, against the limit of 500 cells moved, and rerouted 177 nets.
Setup slack was +0.813 ns, hold slack +0.052 ns at the fast corner, power
54.98 mW and cell area 1,348,348 um2 (45.7% routed), with no router
violation and no DRC marker.

Mutants
-------

Each sign-off drew 30 mutants over all modules and 20 in control logic. The
base and ECO A caught 27 and 18, ECO B 27 and 19. The survivors are those
listed in ``tb/README.rst``: 6, 12 and 26 of the draw over all modules, and
91 and 101 of the control draw, of which ECO B's bench catches 101. The
bench is locked for the area recovery, so none got a new test.

Own checks and views
--------------------

All own checks passed, 165 PASS lines and no FAIL in the log of the run,
the same lines as in run ``layout_9``. All eight scan chains of each
revision shifted through, the control outputs were known after both resets
on the RTL and on the netlist, the held leaves had at most 5 sinks, and both
ECOs kept the die, the 14 macros, the 100,056 wires and vias of the grid and
the 3,039 buffers and gates of the clock tree, with 2 and 12 new registers on
their leaves. The reset release trees at the slow corner:

.. list-table::
   :header-rows: 1

   * - network
     - sinks
     - buffers
     - levels
     - arrival (ns)
     - spread (ns)
     - recovery slack (ns)
   * - ``u_rst_clk``
     - 1,936
     - 279
     - 5
     - 4.193
     - 0.267
     - 5.520
   * - ``u_rst_pclk``
     - 156
     - 25
     - 4
     - 2.085
     - 0.046
     - 18.020

The synchronizer report traced 12, 12 and 14 synchronizers in the three
revisions, with a worst setup slack of 7.671 ns. The twelve of the base have
their stages at most 16.8 um apart on one leaf; ECO B's two new ones lie
22.7 and 20.6 um apart on a shared leaf each. The hand-off built and checked
12 of 12 views of each revision.

Not run
-------

The floorplan check, the early sign-off and the equivalence proof of the
placed netlist are CI's and were not part of this run. A run of
``.ci/run`` on a clean clone of commit 59ecd00 with an empty HOME passed:
the floorplan check read 44.8% placed, and the equivalence proof reported
the placed netlist equivalent to the RTL. No noise
or crosstalk analysis was run: the router's repair warns of coupling onto
one net of the ``clk`` reset release tree on the final layout
(``layout_9.rst``), and no sign-off check covers it.
