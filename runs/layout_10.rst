Layout 10: spare cells, reset trees against coupling, and the metal-only ECO C
=============================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
b751149 with an empty build folder and an empty HOME. It took the base and
ECOs A, B and C to GDS, signed off each with ``--record``, and ran the own
checks, the reset, coupling and synchronizer reports and the hand-off views.
The RTL of the base and of the ECO A and ECO B patches is that of run
``layout_9``. The base now carries 45 clusters of spare cells, its reset
release trees are built against coupling, ECO B's synchronizer stages are
placed together, the final step checks antennas with OpenROAD's rules, and
ECO C is made in metal alone on the routed database of ECO B. All four
revisions gave SIGNOFF PASS, and the run wrote ``signoff.csv`` for each.

.. image:: layout_10.png
   :width: 480
   :alt: routed layout of the base revision, layout 10

Sign-off
--------

::

    PASS  rtl          7 of 7 items passed, 1681 s
    PASS  slack        39 of 39 items passed, 294 s
    PASS  antenna      1 of 1 items passed, 121 s
    PASS  drc          3 of 3 items passed, 1360 s
    PASS  lvs          13 of 13 items passed, 1345 s
    PASS  mutants      2 of 2 items passed, 2483 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS yambio_evm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       5 of 5 items passed, 472 s
    SIGNOFF PASS yambio_evm_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record

::

    PASS  frozen       5 of 5 items passed, 335 s
    PASS  rtl          7 of 7 items passed, 1909 s
    PASS  mutants      2 of 2 items passed, 2763 s
    SIGNOFF PASS yambio_evm_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record

::

    PASS  frozen       6 of 6 items passed, 336 s
    PASS  antenna      1 of 1 items passed, 387 s
    PASS  equiv        6 of 6 items passed, 472 s
    PASS  rtl          7 of 7 items passed, 2240 s
    PASS  mutants      2 of 2 items passed, 5593 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS yambio_evm_eco_c: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-offs ran one after the other at eight jobs. ECO C's sign-off was
also started by hand beside the base's, at four jobs, with ``--record`` and
its own output folder (``build/signoff_early``), to have its verdict
earlier. That run gave SIGNOFF PASS after about 1 hour 33 minutes,
and the ECO C figures here are its own. The make target's own ECO C sign-off, which followed ECO B's, also gave
SIGNOFF PASS (``rtl`` 1,278 s, ``mutants`` 2,894 s) with the same figures,
and ``runs/signoff.csv`` is the same after it. The base, ECO A, ECO B and
ECO C sign-offs took 50, 52, 55 and 50 minutes. The whole run took 3 hours
25 minutes and exited with status 0, with every sign-off status 0.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``layout_9`` base
     - base
     - ECO A
     - ECO B
     - ECO C
   * - registers / cells in synthesis (size check)
     - 8,512 / 81,816
     - 8,512 / 81,816
     - 8,514 / 81,833
     - 8,526 / 81,860
     - 8,526 / 81,659
   * - standard-cell area routed, um2
     - 1,346,472
     - 1,354,310
     - 1,354,865
     - 1,356,148
     - 1,356,148
   * - utilization routed (cells and macros over the core)
     - 45.7%
     - 45.85%
     - 45.86%
     - 45.88%
     - 45.88%
   * - worst setup slack, slow corner
     - +0.813 ns
     - +0.575 ns
     - +0.575 ns
     - +0.575 ns
     - +0.575 ns
   * - worst hold slack, fast corner
     - +0.081 ns
     - +0.019 ns
     - +0.037 ns
     - +0.037 ns
     - +0.037 ns
   * - power, workload run
     - 54.90 mW
     - 55.72 mW
     - 55.74 mW
     - 55.79 mW
     - 55.79 mW
   * - static IR drop, worst rail
     - 0.045%
     - 0.238% (2.85 mV)
     - 0.238%
     - 0.238%
     - 0.238%
   * - coverage, lines / branches
     - 99.27% / 98.03%
     - 99.27% / 98.03%
     - 99.27% / 98.04%
     - 99.28% / 98.05%
     - 99.28% / 98.05%
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
     - 27 of 30 / 19 of 20
     - 27 of 30 / 19 of 20
   * - ECO: cells added / removed / moved or resized; nets rerouted
     - 
     - 
     - 109 / 57 / 0; 306
     - 66 / 10 / 0; 221
     - 0 / 0 / 0; 10

Global route left 46 tracks over the adjusted capacity on 44 gcell edges
before repair, all with free tracks, against 10 on 10 in ``layout_9``. The
base's cell area grew by 7,838 um2, the area of the spare cells. Within it
the reset release trees take 358 cells of 7,495 um2 (5,541 um2 in the final
DEF of ``layout_9``) and the clock tree 2,477 cells of 32,333 um2, and the
repairs of the other logic came out smaller. The setup slack fell from
+0.813 to +0.575 ns. The worst
static drop rose from 0.045% to 0.238%, still far below 3%.

Spare cells
-----------

The floorplan check of CI counts 2 clusters at the arbiter, 4 over the
capture buffer, 6 among the APB registers (3 with ``pclk`` flops), 3 at each
FFT controller and 27 on the grid, 675 cells of 7,838 um2 with their ties,
0.14% of the core. Every cell of the arbiter lies within 33 um of a cluster,
of the APB registers within 218 um, of the FFT controllers within 102 and
212 um, and of the whole block within 466 um. The leaf check on the clock
tree's database finds the 45 spare flops on ungated leaves of their own
clock (42 ``clk``, 3 ``pclk``), none on a held leaf, and at least 3 free
slots on each of the 16 held leaves.

Reset release trees
-------------------

The release net of each reset synchronizer now runs a few microns from its
last stage to the test-mode multiplexer. ``make reset-report``:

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
     - 1,978
     - 329
     - 13
     - 4.414
     - 0.645
     - 5.497
     - 1.748
   * - ``u_rst_clk``, fast
     - 1,978
     - 329
     - 13
     - 1.972
     - 0.317
     - 7.132
     - 0.723
   * - ``u_rst_pclk``, slow
     - 159
     - 25
     - 4
     - 2.209
     - 0.049
     - 18.014
     - 1.340

The ``clk`` tree has 38 repeaters on branches longer than 400 um; its worst
slew at placement is 0.492 ns. ``make coupling-report`` asked each final
database for hold 20 ps above its worst hold slack; the repair changed 24,
144, 139 and 139 cells and named no net ahead of a set or reset pin in any
revision::

    PASS coupling base: no net ahead of a set or reset pin named
    PASS coupling eco_a: no net ahead of a set or reset pin named
    PASS coupling eco_b: no net ahead of a set or reset pin named
    PASS coupling eco_c: no net ahead of a set or reset pin named

The estimates made after placement and after the clock tree still name two
nets, the worst the leaf net ``u_rst_clk_reset_1_183`` at 0.66 of the
supply. The final timing step found one SRAM address pin
(``u_backend_a.u_sums0.u_macro/A_ADDR[2]``) over the antenna ratio by
OpenROAD's check and put a diode beside it; the sign-off's antenna check
passes on all four revisions.

ECO A and ECO B
---------------

ECO A adds 109 cells and removes 57, ECO B adds 66 and removes 10, and
neither moves or resizes an existing cell. ECO B's new synchronizers have
their stages side by side on one leaf, 16.8 um apart from centre to centre
(the width of the scan flop), where ``layout_9`` had 22.7 and 20.6 um. The
synchronizer report traced 12, 12, 14 and 14 synchronizers, every one with
its stages at most 16.8 um apart, and a worst setup slack of 7.714 ns.

ECO C
-----

The stage found ECO A's comparison in front of ``writer_first`` and took the
NAND gate ``spare_arbiter_1_nand2_0`` and the NOR gates
``spare_arbiter_1_nor2_1`` and ``spare_arbiter_1_nor2_0``, 140, 153 and
155 um from the comparison that they feed. ECO A had placed that comparison
away from the base arbiter, whose cells lie within 33 um of the cluster. The
change touched 10 nets, 3 of them new, and routed them with the other 93,626
nets held as fixed wiring. OpenROAD's antenna check found no fault, so no
spare diode was taken. The splice::

    clock nets: 3065 of 3065 as in the start, 0 changed by the router and not taken
    reset nets: 358 of 358 as in the start, 0 changed by the router and not taken
    signal nets held: 90366 of 90366 left as they were by the router
    changed nets: 10 spliced (3 new), 0 of them clock or reset nets
    masks changed: Metal1 (10 nets), Via1 (10 nets), Metal2 (10 nets), Via2 (10 nets), Metal3 (10 nets), Via3 (6 nets), Metal4 (6 nets), Via4 (4 nets), Metal5 (4 nets)

Nine masks change, Metal1 to Metal5 and Via1 to Via4: the spare inputs
leave their tie nets on Metal1, and the new nets climb to Metal5 to cross the
middle channel. Contact, the base layers, TopVia1 and TopMetal1 stay. The
changed path into ``writer_first`` has +4.707 ns of setup slack at the slow
corner and +0.493 ns of hold at the fast one. The sign-off's frozen check
keeps base layers, clock tree, ports, pins, pin order and outline against
ECO B, and its equivalence check proves the layout against the
resynthesized patched RTL.

.. image:: eco_c.png
   :width: 480
   :alt: routed layout of ECO C, layout 10

Own checks and reports
----------------------

The log holds 222 PASS lines and no FAIL from the own checks and
reports: all eight scan chains of each revision shift through, the control
outputs are known after both resets on the RTL and on the netlist, the ECOs
keep the die, the 14 macros, the 100,056 wires and vias of the grid and the
3,063 buffers and gates of the clock tree, and the hand-off built and
checked 12 of 12 views of each revision.

Not run or not met
------------------

``make release`` was not run on this commit. The bench runs ``near_full``
and ``overflow`` gained cases in commit 6b4ee42, after this run, so the
figures of ECO B's and ECO C's function checks here are those of the earlier
runs. ``check_wiring`` finds one ring of Metal1 wire on signal net
``_025872_`` of the base, carried into every revision; it is not an open,
and the sign-off's routing check passes.
