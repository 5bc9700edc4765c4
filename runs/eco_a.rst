ECO A on the closed base
========================

ECO A (specification, ECOs designed in, ECO A) was applied by ``make eco-a``
to the routed base of run ``layout_5``. The patched copy of the RTL was
synthesized with the base's script, and the ECO stage
(``flow/scripts/eco_patch.tcl``) found the change between the base netlist and
the patched one by simulation and structure, replaced the contents of the
kept ``capture_arbiter``, and routed the touched nets incrementally. Macros,
the supply grid and the clock tree were left as they were. The stage takes
about two minutes, and a second run gave the same DEF.

.. image:: eco_a.png
   :width: 480
   :alt: layout after ECO A

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells added
     - 31, of which 2 scan flops (``writer_first``, ``b_turn``)
   * - cells removed
     - 12 (the base arbiter's gates)
   * - cells resized
     - 0
   * - existing cells moved
     - 0, against the limit of 500
   * - fill cells taken out for the new cells
     - 404
   * - nets routed
     - 64
   * - clock leaves joined
     - ``clknet_leaf_36_clk`` (now 7 sinks), ``clknet_leaf_38_clk`` (now 6)
   * - scan
     - each flop ahead of a neighbouring scan flop of its chain, 3.8 and
       6.5 um away; no chain changes its ends
   * - router's timing after the ECO
     - setup +0.869 ns (slow), hold +0.093 ns (fast), as at the start; new
       paths +3.218 and +0.185 ns

The sign-off's [frozen] table compares the final DEF with the base's (ports,
pins, outline, clock tree, the arbiter's cells excepted), and its figures
agree with the stage's count: cells_added 31, cells_removed 12,
cells_resized 0, cells_moved 0. ``make eco-a-owncheck`` compares the die, the
14 macros, every supply wire and via and every clock-tree cell of the two
DEFs, and shifts all eight scan chains of the patched netlist. It was seen to
fail on a DEF with one macro moved by 0.42 um, one strap shortened, one clock
buffer moved and one clock sink removed.

The sign-off's ``files.synth`` is the base netlist with the same patch
applied, not the patched RTL's own synthesis. With the resynthesized netlist,
the equivalence check left 40 registers in the back-end's correlator
undecided after 1,461 s and failed, because synthesis restructures about 11%
of the nets elsewhere. The ``rtl`` check still proves the final netlist
against the patched RTL.

The sign-off of ECO A in the clean rebuild is given in ``release_1.rst``.
Before it, a run of ``signoff run signoff/yambio_evm_eco_a.toml --only
frozen,goals,equiv,rtl,structure,placement,routing,antenna,slack,electrical,clocks,crossings``
passed every check but ``goals``, which had no bench figure in that run, and
a run with ``--record --only bench,size,placement,routing,slack,constrained,exceptions,power``
passed and recorded the figures (setup +0.939 ns, hold +0.093 ns, power
65.3 mW, ``bench_path_cycles`` 3,723).

Weakness: the stage takes a leaf with a free sink near the new flop, but does
not check that the leaf is one of those that ``flow/scripts/clock_leaves.tcl``
held for the arbiter. ``writer_first`` joined a leaf that clocks no register
of the arbiter's fan-in.
