Layout 11: the new pass 1 and the twiddle mend, signed off but failing the floorplan check
==========================================================================================

The base RTL changed in two ways: pass 1 of the back-ends now takes its
common factor from the equalized bins and from trusted decisions (commits
1063448 and 1c0c491), and the twiddle macros run on the free-running clock
with every pin driven by flops without asynchronous reset (de7ce96). Both
were laid out together for all four revisions with ``make signoff
SIGNOFF_FLAGS=--record`` on fresh clones with an empty build folder and an
empty HOME. The first try stopped early and led to three fixes. The second
try, on commit 78a2013, gave SIGNOFF PASS on the base and on ECOs A, B and C,
but the floorplan check of CI then failed on its placement, so the layout
was made again as ``layout_12`` (``runs/layout_12.rst``).

First try, commit de7ce96
-------------------------

ECO B stopped in its placement check::

    [WARNING DPL-9532] 2 of them are fixed and lie under a placement blockage, first u_regs.u_sync_overflow_a.meta$_DFF_PP0_.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The search that places the two stages of a synchronizer side by side
treated cells as obstacles but not placement blockages, and on the new base
the nearest span beside ``u_sync_overflow_a`` lay under the keep-out beside a
macro. It now counts placement blockages as well (commit cf17163). The
base's sign-off, left running, failed two checks before it was stopped::

    FAIL  crossings    7 of 8 items passed, 142 s
        fail qualified/u_regs.tw_hold_data: u_regs.tw_addr[0] takes u_regs.tw_hold_addr with no select, enable or clock gate that follows from a listed synchroniser out of pclk ...
    FAIL  electrical   17 of 19 items passed, 176 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_backend_b.red_data1[49]$_DFF_PP0_/Q 323.6 fF (at most 300)

The word and address flops of the twiddle write had lost their load enable
with the mend. They now load while the synchronized request is high, which
``rst_n`` only ever sets, so a load that the reset meets takes the value
already held. The final stage on the routed database judged timing alone;
it now counts capacitance and slew violations and runs the electrical
repair where there are any (both in commit 78a2013).

Second try, commit 78a2013
--------------------------

The layout stages ran from the make target. The base's and ECO A's
sign-offs ran beside each other, ECO A's from the make target; ECO B's and
ECO C's were started by hand with the same command, ``--record`` and their
own output folders (``build/signoff_par``), at six and seven jobs, and the
make target was stopped after ECO A's sign-off so that it would not run them
again.

::

    SIGNOFF PASS yambio_evm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS yambio_evm_eco_a: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS yambio_evm_eco_b: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS yambio_evm_eco_c: 30 passed; not applicable: rebuilt, levels, faults, record

The final stage counted no capacitance or slew violation on the base
(``FLW-0944``) and routed 618 nets again for its timing repair. The own
checks of the make target gave 218 PASS lines and four FAIL lines, one for
the coupling report of each revision::

    [WARNING RSZ-9971] Switching neighbours could flip 2 net(s) ahead of set or reset pins: u_rst_clk_reset_3_5 may move by 0.66 of the supply.
    FAIL coupling base: neighbours could flip a net ahead of a set or reset pin

``u_rst_clk_reset_3_5`` is a net of the ``clk`` reset tree with four
branches of 135 to 372 um in straight lines from one ``sg13g2_buf_16``,
1,725 um of routed wire in all, each branch within the tree's reach of
400 um. A trial that split the longest branches of a net until their
straight lengths added up to at most 600 um placed 352 repeaters in the
tree (against 28) and left another net at 0.69 of the supply, so it was not
kept.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - ECO A
     - ECO B
     - ECO C
   * - cells in synthesis
     - 86,141
     - 86,158
     - 86,188
     - 86,577 (the patched RTL)
   * - standard-cell area routed, um2
     - 1,402,312
     - 1,402,613
     - 1,403,700
     - 1,403,700
   * - utilization routed
     - 46.68%
     - 46.68%
     - 46.70%
     - 46.70%
   * - worst setup and hold slack
     - +0.162, +0.094 ns
     - +0.162, +0.094 ns
     - +0.162, +0.094 ns
     - +0.162, +0.094 ns
   * - power, workload run
     - 55.66 mW
     - 55.67 mW
     - 55.72 mW
     - 55.72 mW
   * - ECO cells added, removed; nets rerouted
     - \-
     - 33, 12; 105
     - 58, 12; 212
     - 0, 0; 10

CI on commit b815c63, which has the same RTL and layout scripts, then
failed the floorplan check on the same placement::

    FAIL spare clusters: ... grid 24 (at least 25), 630 cells of 7316 um2 with ties, 0.13% of the core, too few in grid
    FAIL spare reach apb: 653 cells, nearest cluster at most 369.1 um away and within 116.8 um for 90%, limit 250 um, 6 cells beyond it
    FAIL spare reach block: 92990 cells, nearest cluster at most 578.5 um away and within 325.4 um for 90%, limit 500 um, 2 cells beyond it

The spare grid started half a pitch into the core, and its last row, at
1,546 um, left the top band of the core, where the port buffers stand, up
to 578 um from a cluster. Region clusters took 4 of its 28 points. Six APB
registers near the reduction (``record_done_q``, ``late_event_a_q``,
``late_event_b_q`` and three read-data flops) lay beyond 250 um of every
cluster. Commit 7e453a4 spreads the grid evenly over the core and adds a
cluster of its region at any region cell left beyond its reach less 60 um,
and ``layout_12`` was made from it.

Routed utilization rose from 45.85% (``layout_10``) to 46.68%, above the
46% target, because synthesis gives 4,325 more cells (86,141 against 81,816)
for the new pass 1 and its solve.
