Layout 9: the recovered RTL with the cells declared from bit 0
==============================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
e9b40cc with an empty build folder and an empty HOME. It took the base, ECO A
and ECO B to GDS, signed off each with ``--record``, and ran the own checks,
the reset and synchronizer reports and the hand-off views. The RTL differs
from that of run ``layout_8`` only in the declaration of the descriptor
store's cells, ``logic [19:0] cell_high [25]`` in place of ``[23:4]``
(commit 44a17ac); the flow and both ECO patches are those of ``layout_8``.
All three revisions gave SIGNOFF PASS, and the run wrote ``signoff.csv`` for
each.

.. image:: layout_9.png
   :width: 480
   :alt: routed layout of the base revision, layout 9

Sign-off
--------

::

    PASS  rtl          7 of 7 items passed, 1341 s
    PASS  slack        39 of 39 items passed, 393 s
    PASS  drc          3 of 3 items passed, 2347 s
    PASS  lvs          13 of 13 items passed, 1878 s
    PASS  mutants      2 of 2 items passed, 5796 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS yambio_evm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    SIGNOFF PASS yambio_evm_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record

::

    PASS  frozen       5 of 5 items passed, 470 s
    PASS  rtl          7 of 7 items passed, 2245 s
    PASS  mutants      2 of 2 items passed, 3175 s
    SIGNOFF PASS yambio_evm_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record

The base and ECO A signed off side by side at four jobs each, and ECO B
after them at eight. The run took 2 hours 41 minutes and exited with
status 0.

The ``rtl`` check that failed in ``layout_8`` on the bit numbering of
``cell_high`` now passes on all three revisions, so its row has left
``signoff/pending``. Its register item reads ``7268 of 8516 registers' next
states proved equal to the RTL`` on the base, and the check notes that it is
not a full proof: 1,248 of 29,150 compare points (among them
``u_backend_a.tag[2][0]`` and the back-ends' multiplier products) rest on
64 random runs of 20,000 cycles, which gave no difference. The sign-off's
``equiv`` check, which compares the final netlist with the synthesized one,
proved all 8,516 registers.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``layout_8`` base
     - ``layout_9`` base
     - ECO A
     - ECO B
   * - registers / cells in synthesis (size check)
     - 8,512 / 81,816
     - 8,512 / 81,816
     - 8,514 / 81,833
     - 8,526 / 81,860
   * - standard-cell area routed, um2
     - 1,353,744
     - 1,346,472
     - 1,347,127
     - 1,348,348
   * - utilization routed
     - 45.8%
     - 45.7%
     - 45.7%
     - 45.7%
   * - worst setup slack, slow corner (slack check)
     - +0.500 ns
     - +0.813 ns
     - +0.813 ns
     - +0.813 ns
   * - worst hold slack, fast corner (slack check)
     - +0.071 ns
     - +0.081 ns
     - +0.052 ns
     - +0.052 ns
   * - global route overflow before repair
     - 211 on 116 edges
     - 10 on 10 edges (all with free tracks)
     - 
     - 
   * - power, workload run
     - 54.9 mW
     - 54.90 mW
     - 54.93 mW
     - 54.98 mW
   * - static IR drop, worst rail
     - 0.094% (1.13 mV)
     - 0.045% (0.536 mV)
     - 0.045%
     - 0.045%
   * - window path / reduction cycles (bench)
     - 3,757 / 2,343
     - 3,757 / 2,343
     - 3,757 / 2,343
     - 3,757 / 2,343
   * - coverage, lines / branches
     - 99.27% / 98.03%
     - 99.27% / 98.03%
     - 99.27% / 98.04%
     - 99.28% / 98.05%
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
     - 27 of 30 / 19 of 20
   * - ECO: cells added / removed / existing moved or resized; nets rerouted
     - 
     - 
     - 96 / 33 / 0; 268
     - 60 / 10 / 0; 177

The mutant survivors are those listed in ``tb/README.rst``: 6, 12 and 26
of the draw over all modules, and 91 and 101 of the control draw, of which
ECO B's bench catches 101.

The synthesized netlist has the same cell and register counts as that of
``layout_8``, but the changed declaration gives synthesis another order of
the same logic, and placement, tree and routing came out differently:
7,272 um2 less cell area, and 0.313 ns more setup slack. The worst setup
path at the slow corner now runs from ``u_backend_b.symbol_first`` into the
data input of sums macro ``u_backend_b.u_sums1`` (+0.813 ns); that of
``layout_8``, the sums macro reads into the back-ends' read registers, is no
longer the worst. The worst hold slack at the fast corner is +0.081 ns on the
base (FFT path A's write enable into its bank 0 macro) and +0.052 ns on
ECO A (capture reader B's address into capture bank 0). The static drop
halved; the worst point moved with the placement.

ECO A now adds 96 cells and removes 33 (127 and 53 in ``layout_8``) and
ECO B adds 60 and removes 10 (78 and 10 before); neither moves or resizes an existing cell, against
the limit of 500. The routed utilization figure is the sign-off's (cells
and macros over the core area); the floorplan check, which reads the placed
design, is CI's and was not part of this run (44.8% placed at commit
44a17ac).

Own checks and reports
----------------------

The log of the run holds 165 PASS lines and no FAIL: all eight scan chains
of each revision shift through, the control outputs are known after both
resets on the RTL and on the netlist, the held leaves have at most 5 sinks,
and both ECOs keep the die, the 14 macros, the 100,056 wires and vias of the
grid and the 3,039 buffers and gates of the clock tree, with 2 and 12 new
registers on their leaves. The reset release trees at the slow corner
(``make reset-report``):

.. list-table::
   :header-rows: 1

   * - network
     - sinks
     - buffers
     - levels
     - arrival (ns)
     - spread (ns)
     - recovery slack (ns)
     - removal slack (ns)
   * - ``u_rst_clk``
     - 1,936
     - 279
     - 5
     - 4.193
     - 0.267
     - 5.520
     - 2.010
   * - ``u_rst_pclk``
     - 156
     - 25
     - 4
     - 2.085
     - 0.046
     - 18.020
     - 1.308

The synchronizer report traced 12, 12 and 14 synchronizers, with a worst
setup slack of 7.671 ns. All twelve base synchronizers have their stages
side by side, at most 16.8 um apart on one leaf. ECO B's two new ones share
a leaf each, but their stages lie 22.7 um (``u_sync_overflow_a``) and
20.6 um (``u_sync_overflow_b``) apart. The hand-off built and checked 12 of
12 views of each revision.

Weakness seen in the logs
-------------------------

The router's repair estimates coupling from switching neighbours onto the
nets ahead of reset pins, and warns where the reset release trees, which are
held against repair, are exposed. After placement and after the clock tree
it counts 10 nets of the ``clk`` reset tree, from ``u_rst_clk.release_q``,
that a neighbour could move by up to 0.79 of the supply; after global route
and on the final layout, one net of the tree's third level,
``u_rst_clk_reset_3_3``, by 0.65 and 0.64 (the log excerpt is in
``tools/README.rst``). Those nets get no buffer, stronger driver or spacing.
No limit of the specification and no sign-off check covers crosstalk, no
noise analysis was run, and the logs of earlier builds on this machine hold
the same warning, so this is listed as open, not as a failure.
