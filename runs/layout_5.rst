Layout 5: equalizer and clock gating on the fixed outline
========================================================

The RTL gained the per-subcarrier equalizer (specification, Equalizer) and
clock gates inferred at register level (specification, Test and clock
gating). The outline stayed at 2,960 x 1,980 um. The run took the netlist of
commit 91cf9d7 (tools of 9dea791) from synthesis to GDS with ``make final``
in 2 minutes 48 seconds at 8 threads, and the same DEF came out of a first
run in a scratch folder. The sign-off run is ``signoff_closure``
(``signoff_closure.rst``).

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - registers
     - clock gates
   * - base before (``signoff_base``)
     - 77,558
     - 9,473
     - 30
   * - equalizer, gates on the register bank only
     - 95,152
     - 11,202
     - 30
   * - equalizer, gates inferred throughout (this run)
     - 85,065
     - 11,202
     - 766

Synthesis first inferred no gate in the ``clk`` domain. Nearly every load
enable there reads a register cleared through ``reset_sync``, and with
``rst_n`` bounded only by ``set_max_delay`` the enable was taken as untimed.
Synthesis now reads the constraints with the reset inputs timed in their own
clocks (``tools/README.rst``, Notes). 5,699 register bits sit behind 760
inferred gates of at most 8 bits, and the multiplexers that held them went
away, which more than paid for the equalizer's growth against the 96,000-cell
bar of the size check.

Placement and utilization
-------------------------

The project's floorplan check reads 49.5% placed (1,562,244 um2 of cells and
1,284,408 um2 of macros over 5,755,698 um2), and the final report 50.5%
routed, against 45.8% and 46.5% before. That is above the specification's
46%, because the outline is fixed and the logic grew by 12%. Global route
left 246 tracks of overflow on 140 gcell edges with no edge short of tracks
(5 on 5 before), and the detailed router finished clean, so no change of
outline was proposed.

Violations by class
-------------------

No class failed at sign-off, so no fix followed the run. The table gives what
the flow's own repair stages met on the way.

.. list-table::
   :header-rows: 1

   * - class
     - met in the flow
     - left at sign-off
   * - setup
     - none after placement (placed WNS positive)
     - +0.939 ns (slow), TNS 0
   * - hold
     - 13 endpoints at placement (11 buffers), 663 after the tree (855
       buffers), 269 after global route, all repaired
     - +0.093 ns (fast)
   * - slew, capacitance, fanout
     - repaired with the design repair of each stage
     - 0 pins over; worst slew 0.261 of 0.595 ns
   * - antenna
     - 421 after the first detailed route, 0 after repair
     - 0
   * - DRC
     - 42,937 in the router's first pass, 0 at its end
     - 0 (main rules)
   * - LVS
     - \-
     - clean
   * - grid and IR
     - \-
     - grid connected; static drop 0.042% on VDD

The worst setup path is still a twiddle read, now in path B:

::

    u_fft_b.u_twiddle.u_macro/A_CLK      1.911
    A_DOUT[56] (macro read)      5.460   7.370
    rebuffer, a22oi_1, inv_1     1.498   8.869 arrival
    u_fft_b.twiddle_3[24]/D              9.808 required   slack 0.939

The macro and its output flop hang on the same branch below the FFT path's
unit gate, the flop clocked 0.18 ns ahead of the macro. The 5.46 ns read and the half-select of
the table (W_k or -j W_k, one AO22 level) leave 0.94 ns. The worst path
before was the same read in path A, at +0.312 ns.

Power
-----

The sign-off's power check on the workload run, before (``signoff_base``,
layout 4) and after:

.. list-table::
   :header-rows: 1

   * - figure
     - before (mW)
     - after (mW)
   * - total
     - 104.1
     - 65.3
   * - clock network
     - 15.9
     - 8.7
   * - sequential
     - 46.5
     - 22.4
   * - combinational
     - 11.6
     - 9.0
   * - macros
     - 30.1
     - 25.2

Unit gates that close while their unit is idle, and the register-level gates,
halve the power of the flops. The activity comes from a simulation without
cell delays, so glitch power is left out in both.
