Layout 8: the area recovery on all three revisions
==================================================

The RTL of the area recovery (commit 50a409a, utilization attempt 4) was
taken to GDS in the three revisions and signed off with ``--record``. The
base was built from an empty build folder and an empty HOME in a clone of
commit 2445ee0. ECO A and ECO B were built again in that folder at commit
d0f5de7, whose changes since 2445ee0 are in the ECO stage alone, and the
sign-offs ran there at d0f5de7. The placed design is that of attempt 4
(1,311,702 um2 of cells, 45.1% placed).

.. image:: layout_8.png
   :width: 480
   :alt: routed layout of the base revision, layout 8

Runs that stopped on the way
----------------------------

Three faults of the flow showed on the way, each fixed in its own commit:

* the clock tree stage stopped in the new synchronizer step, which read the
  held leaves' sink limit out of the scope where the leaf script had set it
  (commit d1c029f);
* ECO B's layout stage stopped with ``no leaf of gate u_cg_fft_a.u_cell has
  room for u_fft_a.sat_hold``: the clock tree had put the three saturation
  registers of FFT path A on one leaf of 6 sinks, which took two of the three
  new flops. Held leaves are now split to 5 sinks (commit 2445ee0);
* ECO A's sign-off failed ``electrical`` on one pin,
  ``u_capture.u_bank3.u_macro/A_WEN`` at 1.427 ns against 0.595 ns at the slow
  corner. The patch had moved three old loads, 900 um away, onto the old net
  of an inv_1 that drives the pin, and the ECO repair kept that net closed
  because only new cells' nets were open. The nets that a patch rewires are
  now open to buffering while their old cells stay held (commits 4b5e95e and
  d0f5de7); the ECO stage then reported 0 slew violations.

A stopped run's sign-off folder also collided with the next run's, which the
sign-off refused (``holds files that signoff did not write``); the sign-offs
were run again on a cleared folder. ECO B's sign-off ran on its own at six
jobs beside those of the base and ECO A, to save time.

Sign-off
--------

Every check passed on all three revisions except ``rtl``. ECO B's control
draw caught 19 of 20 mutants, those of the base and ECO A 18 of 20::

    yambio_evm:      SIGNOFF FAIL (not signed off): 28 passed; failed: rtl
    yambio_evm_eco_a: SIGNOFF FAIL (not signed off): 29 passed; failed: rtl
    fail registers: 403 of 8531 registers' next states differ from the RTL:
      u_backend_a.tag[2][0], u_backend_a.tag[2][1], u_backend_b.tag[2][0],
      u_backend_b.tag[2][1], u_descriptor.cell_high[0][10] and 398 more
    note: 100 registers of the final netlist have no partner:
      u_descriptor.cell_high[0][20], u_descriptor.cell_high[0][21], ...

::

    yambio_evm_eco_b: SIGNOFF FAIL (not signed off): 29 passed; failed: rtl
    fail registers: 403 of 8430 registers' next states differ from the RTL:
      (the same points)

The descriptor store declares its cells' upper part as ``logic [23:4]
cell_high [25]``. The netlist names those bits 4 to 23, and the sign-off's
register comparison names them 0 to 19 (its RTL reading maps the array as a
memory).
So 25 x 4 netlist bits (20 to 23) find no partner, the other 16 bits of each
cell are paired with the wrong RTL bits, of which 399 of the 400 pairs
differ, and the two grid bits of stage tag 2 in both back-ends, which take
the signs from those cells, differ with them: 403 in all. The equivalence check of
the same sign-off proves the final netlist equal to the RTL, and the bench,
the gate-level runs and the project's own equivalence proof of the placed
netlist (CI at commit 957dded) pass. A scratch
build with the same RTL but the cells declared ``[19:0]``, taken through
layout to the final netlist at four threads, passed ``rtl`` (7 of 7 items)
and ``equiv``, with the bench at 16 of 16 and the same five mutant
survivors. The item stands in ``signoff/pending`` with a reason that begins
with ``tool:``, and the declaration from bit 0 follows in the RTL; the
rebuild and sign-off of that commit were not run here.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``layout_7`` base
     - ``layout_8`` base
     - ECO A
     - ECO B
   * - registers / cells in synthesis (size check)
     - 11,202 / 85,254
     - 8,512 / 81,816
     - 81,833
     - 81,860
   * - standard-cell area routed, um2
     - 1,554,946
     - 1,353,744
     - 1,354,618
     - 1,356,269
   * - utilization placed / routed
     - 48.1% / 49.3%
     - 45.1% / 45.8%
     - 45.9% routed
     - 45.9% routed
   * - worst setup slack, slow corner (slack check)
     - +0.466 ns
     - +0.500 ns
     - +0.500 ns
     - +0.500 ns
   * - worst hold slack, fast corner (slack check)
     - +0.084 ns
     - +0.071 ns
     - +0.071 ns
     - +0.071 ns
   * - global route overflow before repair
     - 210 on 139 edges
     - 211 on 116 edges (all with free tracks)
     - 
     - 
   * - power, workload run
     - 61.5 mW
     - 54.9 mW
     - 54.9 mW
     - 54.9 mW
   * - static IR drop
     - 0.053%
     - 0.094% (1.13 mV)
     - 0.094%
     - 0.094%
   * - window path / reduction cycles (bench)
     - 3,723 / 2,345
     - 3,757 / 2,343
     - 3,757 / 2,343
     - 3,757 / 2,343
   * - coverage, lines / branches
     - 99.09% / 98.11%
     - 99.27% / 98.03%
     - 99.27% / 98.04%
     - 99.28% / 98.05%
   * - mutants caught, all / control
     - 26 of 30 / 19 of 20
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
     - 27 of 30 / 19 of 20
   * - ECO: cells added / removed / existing moved or resized
     - 
     - 
     - 127 / 53 / 0
     - 78 / 10 / 0

The routed utilization of the base, 45.8%, is also below the
specification's 46%. Power fell by 6.6 mW with the removed registers. ECO A
now adds 127 cells for 53 (67 for 31 in ``layout_7``), because the arbiter's
logic meets more of the recovered capture logic, and reroutes 240 nets; ECO
B adds 78 for 10 and reroutes 155. Neither moves or resizes an existing cell,
against the limit of 500.

Worst paths
-----------

The slack check's +0.500 ns at the slow corner is set by the sums macros'
reads into the back-ends' read registers (6.76 ns of the macro's access
time). The butterfly's operand fan-out, the worst path of ``layout_7``, now
reaches the multiplier through five capacitance buffers at placement
(+1.333 ns there). The reset release trees of ``clk`` and ``pclk`` have 279
and 25 buffers in 5 and 4 levels, with recovery slack of +6.078 and
+17.972 ns at the slow corner (``make reset-report``).

Synchronizers
-------------

All twelve synchronizers of the base have their stages side by side (16.8 um
between centres, one cell width) on one clock leaf, with 7.68 ns or more of
setup slack (``make sync-report``). The placement script moved 10 second
stages against their first stages, and the clock tree step moved five stages
onto the leaf of the other stage. ECO B's new synchronizers share a leaf, but
their stages lie 13.0 um (``u_sync_overflow_a``, in adjacent rows) and 28.5 um
(``u_sync_overflow_b``) apart, farther than the 4.8 and 9.2 um of
``layout_7``; their slack is +19.0 ns.

Own checks
----------

The own checks of all three revisions (scan shift through every chain, reset
simulation in four states, leaf slots, clock slew), the reset and
synchronizer reports and the hand-off views gave 130 PASS lines and no FAIL.
The leaf-slot check reads at most 5 sinks on every held leaf.
