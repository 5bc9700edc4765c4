Release run 1: a first clean rebuild of the three revisions
===========================================================

``make signoff`` ran on a fresh clone of commit 38fa065, with an empty build
folder and an empty HOME, and took 1 hour 46 minutes. It rebuilt the base,
ECO A and ECO B to GDS, ran the project's own checks of each revision, built
the hand-off views of all three, and started the three sign-offs side by
side. The runs took the layouts of ``layout_5``, ``eco_a`` and ``eco_b``
again, and gave the same DEFs. Later commits up to the release change only
documents, run records and ``runs/signoff.csv``, which the clone took before
its record checks ran.

Base
----

``signoff run signoff/yambio_evm.toml``: SIGNOFF PASS, 30 checks passed,
frozen, rebuilt, levels and faults not applicable.

::

    PASS  gatesim      24 of 24 items passed, 5842 s
    PASS  mutants      2 of 2 items passed, 5936 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_path_cycles=3723 bench_reduction_cycles=2345 synth_cells=85065
      power_mw=65.286 setup_slack_ns=0.93895 hold_slack_ns=0.093165
    SIGNOFF PASS yambio_evm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Mutants caught 26 of 30 over all modules and 19 of 20 in control logic.
Coverage reached 98.99% of lines and 97.99% of branches. The static drop was
0.042% on VDD and 0.054% on VSS.

Own checks and views
--------------------

Every own check and every view check printed PASS (219 lines, no FAIL): scan
shift through all eight chains of each revision, known control outputs after
reset on RTL and netlist, the leaf slots (at most 6 sinks on the held
leaves), the ECOs' frozen macros, grid and clock tree against the base DEF,
and 12 of 12 hand-off views of each revision with their checks.

ECO sign-offs
-------------

The three sign-offs side by side took more than the machine's 47 GB. The
kernel stopped the sign-off of ECO B (after placement, 552 s) and then that
of ECO A (after sdc, 954 s) for lack of memory, so ``make signoff`` ended
with an error although every check that had run passed. ``make signoff`` now
runs the base and ECO A side by side and ECO B after them, which this run did
not try. The two ECO sign-offs were run again, one after the other started,
in the same clone and build folder:

* ECO A (``build/signoff/yambio_evm_eco_a_2``): 27 checks passed and 0
  failed by the end of the session, with the rest still running, so ECO A
  is not signed off in this record.
* ECO B (``build/signoff/yambio_evm_eco_b_2``): 13 checks passed and 0
  failed by the end of the session, with the rest still running, so ECO B
  is not signed off in this record.

Before the release, each ECO passed frozen, equiv, rtl, structure,
crossings, placement, routing, antenna, slack, electrical and clocks, and a
run with the bench passed its goals (``eco_a.rst``, ``eco_b.rst``).

Not run
-------

``make release`` (the sign-off's release bars) was not run on any of the
three configurations within the session.
