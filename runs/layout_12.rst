Layout 12: the new pass 1 and the twiddle mend on all four revisions
====================================================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
7e453a4 with an empty build folder and an empty HOME. Its RTL and layout
scripts are those of run ``layout_11`` but for the spare cells, whose grid
now spreads evenly over the core and which add a cluster of a region at any
of its cells left beyond its reach (``runs/layout_11.rst``). The make target
took the base and ECOs A, B and C to GDS, signed off the base with
``--record``, and ran the own checks, the reset, synchronizer and coupling
reports and the hand-off views of all four. The sign-offs of ECOs A, B and C
were started by hand with the same command, ``--record`` and their own
output folders (``build/signoff_par``), at six jobs each and two at a time
(ECO A beside the base, then ECO B and ECO C), and the make target was
stopped once the base's sign-off had ended, before it would run them again.
All four gave SIGNOFF PASS, and ``runs/signoff.csv`` holds their figures.

.. image:: layout_12.png
   :width: 480
   :alt: routed layout of the base revision, layout 12

Sign-off
--------

::

    PASS  crossings    8 of 8 items passed, 212 s
    PASS  electrical   19 of 19 items passed, 333 s
    PASS  slack        39 of 39 items passed, 341 s
    PASS  lvs          13 of 13 items passed, 1298 s
    PASS  drc          3 of 3 items passed, 1412 s
    PASS  rtl          7 of 7 items passed, 1444 s
    PASS  mutants      2 of 2 items passed, 2281 s
    PASS  gatesim      24 of 24 items passed, 2370 s
    SIGNOFF PASS yambio_evm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    PASS  frozen       5 of 5 items passed, 926 s
    PASS  rtl          7 of 7 items passed, 2042 s
    PASS  mutants      2 of 2 items passed, 3060 s
    SIGNOFF PASS yambio_evm_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       5 of 5 items passed, 918 s
    PASS  rtl          7 of 7 items passed, 2083 s
    PASS  mutants      2 of 2 items passed, 3194 s
    SIGNOFF PASS yambio_evm_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record

    PASS  frozen       6 of 6 items passed, 715 s
    PASS  rtl          7 of 7 items passed, 1334 s
    PASS  mutants      2 of 2 items passed, 3081 s
    SIGNOFF PASS yambio_evm_eco_c: 30 passed; not applicable: rebuilt, levels, faults, record

The base's sign-off took about 40 minutes, ECO A's 51, ECO B's 64 and ECO
C's 52, on a machine that ran two of them at once.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``layout_10`` base
     - base
     - ECO A
     - ECO B
     - ECO C
   * - registers / cells in synthesis
     - 8,512 / 81,816
     - 8,502 / 86,141
     - 8,504 / 86,158
     - 8,516 / 86,188
     - 8,516 / 86,577
   * - standard-cell area routed, um2
     - 1,354,310
     - 1,398,988
     - 1,399,303
     - 1,400,681
     - 1,400,681
   * - utilization routed
     - 45.85%
     - 46.62%
     - 46.63%
     - 46.65%
     - 46.65%
   * - worst setup slack, slow corner
     - +0.575 ns
     - +0.458 ns
     - +0.112 ns
     - +0.112 ns
     - +0.144 ns
   * - worst hold slack, fast corner
     - +0.019 ns
     - +0.064 ns
     - +0.064 ns
     - +0.064 ns
     - +0.064 ns
   * - power, workload run
     - 55.72 mW
     - 55.78 mW
     - 55.80 mW
     - 55.85 mW
     - 55.85 mW
   * - static IR drop, worst rail
     - 0.238%
     - 0.039% (0.47 mV)
     - 0.039%
     - 0.039%
     - 0.039%
   * - coverage, lines / branches
     - 99.27% / 98.03%
     - 99.44% / 98.54%
     - 99.44% / 98.54%
     - 99.45% / 98.55%
     - 99.45% / 98.55%
   * - mutants caught, all / control
     - 27 of 30 / 18 of 20
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - ECO: cells added / removed / moved; nets rerouted
     - 
     - 
     - 34 / 11 / 0; 120
     - 72 / 12 / 0; 248
     - 0 / 0 / 0; 10
   * - bench path and reduction cycles
     - 3,757 / 2,343
     - 3,765 / 2,343
     - 3,765 / 2,343
     - 3,765 / 2,343
     - 3,765 / 2,343

The new pass 1 adds 8 cycles to the window path. Synthesis gives 4,325
more cells, and the routed utilization of every revision is above the 46%
target, while the placement is 45.8% (the floorplan check of CI at commit
7ec1df1, which has the same placement). The final stage on the routed
database counted no capacitance or slew violation (``FLW-0944``) and routed
769 nets again for its timing repair. ECO A's and ECO B's worst setup slack
is +0.112 ns against the base's +0.458 ns; that path was not read. Global route left 261 tracks over the adjusted capacity on 152
gcell edges, all with free tracks, and the detailed router ended with no
violation and four wire loops, which it does not count.

Spare cells and ECO C
---------------------

The base holds 51 clusters of 765 cells, 8,883 um2: arbiter 2, capture 5,
APB registers 8, FFT control 3 each and grid 30. The floorplan check
passes with APB cells within 199.5 um of a cluster (limit 250) and the
block within 406.3 um (limit 500). ECO C took its three gates from cluster
``spare_arbiter_1``, 22.7, 43.8 and 45.7 um from the logic that they feed,
changed 10 nets, and left 3,142 of 3,142 clock nets and 369 of 369 reset
nets as they were. Masks changed: Metal1 to Metal5 and Via1 to Via4.

Own checks and reports
----------------------

The make target's own checks, reports and hand-off views gave 218 PASS
lines and four FAIL lines, one coupling report for each revision::

    [WARNING RSZ-9971] Switching neighbours could flip 4 net(s) ahead of set or reset pins: u_rst_clk_reset_3_8 may move by 0.71 of the supply.
    FAIL coupling base: neighbours could flip a net ahead of a set or reset pin

The coupling estimate stays open (README, Open items). ``make
reset-report``:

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
     - 2,150
     - 338
     - 12
     - 4.626
     - 0.761
     - 5.288
     - 1.662
   * - ``u_rst_clk``, fast
     - 2,150
     - 338
     - 12
     - 2.015
     - 0.355
     - 7.085
     - 0.677
   * - ``u_rst_pclk``, slow
     - 160
     - 27
     - 6
     - 2.490
     - 0.262
     - 17.666
     - 1.481

The synchronizer report traced 12 synchronizers in the base and ECO A and
14 in ECOs B and C, with stages at most 16.8 um apart and a worst setup
slack of 7.643 ns. Each revision's hand-off has 12 of 12 views.

Not run: the release bars (this run is not a release), the kit's extra DRC
rules and density checks (as in every sign-off of this block), and the
four-state simulator on this RTL.
