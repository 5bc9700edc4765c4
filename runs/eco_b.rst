ECO B on ECO A
==============

ECO B (specification, ECOs designed in, ECO B) was applied by ``make eco-b``
to the routed database of ECO A. The stage is the one of ECO A. Its first run
on the closed base stopped in the patch search, with six new flops whose next
state differed from the patched netlist's. The flops sit behind the FFT
paths' clock gates in the patched netlist, and the search had simulated them
as clocked every cycle, because a new flop's clock is only connected later.
The search now takes each new flop's clock source from the patched netlist,
and a test that put path A's flops on path B's gate failed as it should. The
stage also takes an optional list of start registers whose leaves the new
flops may join, which for ECO B are those that
``flow/scripts/clock_leaves.tcl`` holds.

.. image:: eco_b.png
   :width: 480
   :alt: layout after ECO B

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 74: 56 from the patch (12 scan flops) and 18 buffers of the design
       repair on the new nets
   * - cells removed
     - 12
   * - cells resized
     - 0
   * - existing cells moved
     - 0, against the limit of 500
   * - fill cells taken out for the new cells
     - 1,094
   * - nets routed
     - 166
   * - clock leaves joined
     - path A's three hold flops on the leaf of ``bins_sat`` (now 7 sinks),
       path B's on the leaves of ``sat_seen`` (6) and ``bins_sat`` (5); the
       six ``pclk`` flops on ``clknet_leaf_18_pclk`` (now 8, the fanout
       limit) and ``clknet_held_1`` (6)
   * - scan
     - the ``clk`` flops in chains 2, 4 and 5, the ``pclk`` flops in chain
       7, each ahead of a neighbouring scan flop; no chain ends on a
       synchronizer's first stage
   * - router's timing after the ECO
     - setup +0.869 ns (slow), hold +0.094 ns (fast); new paths +2.401 and
       +0.492 ns

The [frozen] table of ``signoff/yambio_evm_eco_b.toml`` excepts the twelve
new flops from the clock tree comparison. ``make eco-b-owncheck`` passes
(macros, grid and clock tree unchanged, all eight chains shift).

Before the clean rebuild, ``signoff run signoff/yambio_evm_eco_b.toml --only
frozen,goals,equiv,rtl,structure,crossings,placement,routing,antenna,slack,electrical,clocks``
passed every check but ``goals`` (no bench figure in that run), and a run
with ``bench,frozen,placement,goals`` passed all five goals. The sign-off of
ECO B in the clean rebuild is given in ``release_1.rst``.

Weaknesses seen in the run:

* New flops whose only neighbours are other new cells were placed far from
  their logic: ``u_fft_a.sat_delay_2`` 327 um and ``u_fft_b.sat_delay_2``
  381 um, because the patch took a driver net with spare fanout ahead of a
  nearer one. The design repair then added 18 buffers. Timing still meets.
* The second stage of each new synchronizer (``u_sync_overflow_a.q``,
  ``u_sync_overflow_b.q``) lies 166 and 205 um from its logic, so the wire
  between the two stages is longer than the base's synchronizers have, which
  shortens the resolution time by that wire's delay.
* The patch has 12 flops against the requirement's "about ten", because the
  saturation event is held for three ``clk`` cycles to outlast a ``pclk``
  period.
