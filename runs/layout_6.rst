Layout 6: the enable interlock
==============================

Review case E4 changed the register bank: a rising enable is held off while
the reduction completes a record (specification, Result records). The change
adds one input to the register bank and two gates. ``make final``, ``make
eco-a`` and ``make eco-b`` rebuilt the three revisions from the RTL of commit
447802e in the main build, on the same outline, in 2 and 4 minutes at 8
threads. The layout scripts and settings did not change.

.. image:: layout_6.png
   :width: 480
   :alt: routed layout of the base revision, layout 6

Figures
-------

The figures come from ``signoff run`` with ``--only
bench,size,placement,routing,slack,constrained,exceptions,power --record`` on
each revision, which wrote ``runs/signoff.csv`` at commit 11b6fcd. A run of
the base with every layout, logic and timing check (lock, size, equiv, rtl,
structure, crossings, placement, macros, grid, routing, antenna, drc, lvs,
corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions) passed all 21 on the same database. ``make function`` passed
lock, design, bench, coverage and mutants on the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - ``layout_5``
     - ``layout_6``
   * - cells in synthesis (size check)
     - 85,065
     - 85,254
   * - standard-cell area, um2
     - 1,623,580
     - 1,633,611
   * - utilization placed (floorplan check)
     - 49.5%
     - 49.6%
   * - global route overflow, tracks on gcell edges
     - 246 on 140
     - 32 on 28
   * - worst setup or recovery slack, slow corner
     - +0.939 ns
     - +0.819 ns
   * - worst hold slack, fast corner
     - +0.093 ns
     - +0.091 ns
   * - router DRC markers
     - 0
     - 0
   * - power, workload run
     - 65.29 mW (clock 8.7)
     - 65.27 mW (clock 8.9)

The worst setup-type path is now a recovery check. The ``clk`` reset's
release flop drives the asynchronous clears of the back-end B registers
through about 50 repair buffers across the die:

::

    u_rst_clk.release_q/CLK                 2.279
    scan mux and about 50 buffers            9.233 arrival
    u_backend_b.red_data0[5]/RESET_B        recovery check, slack +0.964
                                            (report of the slack check)

The report lists this path first, at +0.964 ns, while the slack check's
figure is +0.819 ns. The difference between the two was not traced, and the
report was not searched for the worst path between registers.

ECOs
----

.. list-table::
   :header-rows: 1

   * - figure
     - ECO A
     - ECO B
   * - cells added
     - 152 (2 scan flops)
     - 74 (12 scan flops)
   * - cells removed
     - 103
     - 12
   * - existing cells resized and moved
     - 0 and 0, limit 500 moved
     - 0 and 0, limit 500 moved
   * - nets routed
     - 319
     - 163
   * - hold slack after the ECO (sign-off, fast)
     - +0.070 ns
     - +0.068 ns

ECO A now replaces more cells than on ``layout_5`` (31 added, 12 removed).
The patch finds 240 register inputs changed between the routed base and the
patched netlist, among them the capture slice's ``head_data``, ``second_data``
and ``head_tag``, whose load enables share gates with the arbiter's grants in
the routed database, so those shared gates are replaced as well. No existing
cell moves. ECO B adds the same 56 cells as before and 18 buffers. Its
synchronizer stages are placed as in ``eco_b`` but farther apart: the second
stages (``u_sync_overflow_a.q``, ``u_sync_overflow_b.q``) lie 262 and 265 um
from their logic, against 166 and 205 um before, which shortens the
resolution time by the wire's delay.

Not run here: the gatesim, ir, goals, record and faults checks and the ECOs'
logic and layout checks beyond those above. They run in the release run
(``release_2.rst``).
