Release run 3: release 1.0
==========================

``make signoff`` ran on a fresh clone of commit 95d319b with an empty build
folder and an empty HOME, on a machine that had been replaced since the run
before, so no earlier result was there to reuse. It rebuilt the base, ECO A
and ECO B to GDS, ran the sign-offs of the base and ECO A side by side at four
jobs each while the own checks, the reset and synchronizer reports and the
hand-off views were built, and then ECO B's sign-off at eight jobs. The run
started at 22:05 UTC and ended with exit status 0 at 01:31 UTC, after
3 hours 25 minutes. Commit 95d319b differs from commit 5734232, whose clone
was building when the machine before was stopped, only in documents.

The pending list of that commit holds one row, ``utilization`` (48.1% placed
and 49.3% routed against 46%, ``utilization.rst``). ``make signoff`` does not
run the floorplan check, which reads the row. CI at the same commit ran it
on the placed design::

    OPEN utilization: 48.1% (1484863 um2 of cells and 1284408 um2 of macros
      over 5755698 um2), target 42 to 46% (pending: ...)
    PASS: 0 of the checks failed, 1 open on the pending list

So the sign-off's release bars, under which an open item fails, were not
used, ``make release`` was not run, and the block is not signed off while
the row stands.

.. image:: release_3.png
   :width: 480
   :alt: ECO B routed layout of the release run

Base
----

The base gave SIGNOFF PASS with 30 checks passed::

    PASS  slack        39 of 39 items passed, 907 s
    PASS  drc          3 of 3 items passed, 2016 s
    PASS  lvs          13 of 13 items passed, 2467 s
    PASS  ir           2 of 2 items passed, 3204 s
    PASS  routing      6 of 6 items passed, 3783 s
    PASS  gatesim      24 of 24 items passed, 6872 s
    PASS  mutants      2 of 2 items passed, 7124 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_path_cycles=3723 bench_reduction_cycles=2345 synth_cells=85254
      cell_area_um2=1.5549e+06 power_mw=61.512 setup_slack_ns=0.46612
      hold_slack_ns=0.084053
    SIGNOFF PASS yambio_evm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those that the recording run of ``layout_7`` wrote to
``signoff.csv``, so the clean rebuild gave the same layout. The routed
utilization was 49.3% (1,554,946 um2 of cells and 1,284,408 um2 of macros),
with no router violation and no DRC marker. The static drop was 0.053%
(0.641 mV). Coverage was 99.09% of lines and 98.11% of branches.

ECO A
-----

ECO A gave SIGNOFF PASS with 31 checks passed, ``frozen`` among them::

    PASS  frozen       5 of 5 items passed, 1899 s
    PASS  slack        39 of 39 items passed, 1914 s
    PASS  gatesim      24 of 24 items passed, 7069 s
    PASS  mutants      2 of 2 items passed, 7422 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS yambio_evm_eco_a: 31 passed; not applicable: rebuilt, levels, faults

It added 67 cells, removed 31 and moved or resized none, against the limit
of 500 cells moved, and rerouted 245 nets. Setup slack was +0.466 ns, hold
slack +0.031 ns at the fast corner, power 61.53 mW and cell area
1,555,358 um2.

ECO B
-----

ECO B gave SIGNOFF PASS with 31 checks passed::

    PASS  slack        39 of 39 items passed, 301 s
    PASS  frozen       5 of 5 items passed, 560 s
    PASS  routing      6 of 6 items passed, 2134 s
    PASS  mutants      2 of 2 items passed, 4061 s
    PASS  gatesim      24 of 24 items passed, 4384 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_path_cycles=3723 bench_reduction_cycles=2345 synth_cells=85317
      cell_area_um2=1.5566e+06 power_mw=61.581 setup_slack_ns=0.46553
      hold_slack_ns=0.03143
    SIGNOFF PASS yambio_evm_eco_b: 31 passed; not applicable: rebuilt, levels, faults

On the routed database of ECO A it added 70 cells, removed 12 and moved or
resized none, against the limit of 500 cells moved, and rerouted 230 nets.
Cell area was 1,556,612 um2 (49.4% routed), with no router violation and no
DRC marker.

Mutants
-------

Each sign-off drew 30 mutants over all modules and 20 in control logic, and
caught 26 and 19. The survivors were the five of ``tb/README.rst``: mutants
5, 25, 26 and 91, which change no port, and the one that clamps the low end
of back-end B's equalized value at -32,760 (mutant 15 in the base's draw,
16 in ECO A's). That one is caught since commit bc8b717 by the case
``inverted_p25``, which came after this run: CI at that commit drew the same
mutants and caught 27 of 30 and 19 of 20. Release 1.0 itself holds the bench
without that case.

Own checks and views
--------------------

All own checks passed, 165 PASS lines and no FAIL in the log of the run. All
eight scan chains of each revision shifted through, the control outputs were
known after both resets on the RTL and on the netlist, the leaf slots were
free, and both ECOs kept the die, the 14 macros, the 100,056 wires and vias
of the grid and the 3,889 cells of the clock tree, with 2 and 12 new
registers on their leaves. The reset release trees at the slow corner:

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
     - 2,450
     - 353
     - 5
     - 3.880
     - 0.432
     - 5.956
   * - ``u_rst_pclk``
     - 156
     - 25
     - 4
     - 2.318
     - 0.023
     - 17.896

The synchronizer report traced 12, 12 and 14 synchronizers in the three
revisions, with stages at most 23.3 um apart and a worst setup slack of
7.711 ns. The hand-off built and checked 12 of 12 views of each revision.

Not run
-------

The floorplan check, the early sign-off and the equivalence proof of the
placed netlist are CI's and were not part of this run. The sign-off's release
bars were not used, since utilization is open.
