Sign-off of the base revision
=============================

The whole sign-off ran on the routed layout of ``layout_4`` (the netlist at
``WORD_WIDTH`` 14, floorplan 2,960 x 1,980 um), built from commit 16d2256,
with ``signoff run signoff/yambio_evm.toml -j 8``. It was run twice on the
same GDS (SHA-256 ca1622ee...): the first run passed every check but
``record``, because ``runs/signoff.csv`` did not exist yet, and the second
ran with ``--record`` to write it.

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed  (26 of 30, 18 of 20 in control)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
         note: not a full proof: 1022 of 32033 compare points rest on 20000 random cycles
   PASS  crossings    8 of 8 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
         note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
         note: density was not checked
   PASS  lvs          13 of 13 items passed
   figures: bench_path_cycles=3567 synth_cells=77558 cell_area_um2=1.3938e+06
            power_mw=104.12 setup_slack_ns=0.31195 hold_slack_ns=0.082474

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - +0.312 ns (slow corner, FFT A twiddle read)
   * - hold slack, worst
     - +0.082 ns (fast corner)
   * - clock latency, skew, port skew
     - 1.418 ns, 131 ps, 47 ps
   * - clock-pin slew at the typical corner
     - 61.5 ps
   * - static drop
     - 0.24% (2.9 mV), fed at 507 points a rail
   * - power on the workload run
     - 104.1 mW, of which 15.9 mW clock
   * - utilization after routing
     - 46.5%
   * - wire length
     - 4.75 m

The rtl check's random cycles cover the partial products of the back-ends'
multipliers, which synthesis restructured. The extra DRC rules passed in the
separate run ``layout_4_phys`` on the same GDS. The density rules were not
checked, and the ECO revisions were not built.

Not judged by the sign-off and checked by ``make owncheck`` on the same
database: the eight scan chains shift through (1,311 or 1,312 flops on clk,
292 on pclk), no control output is unknown after both resets on the RTL and
the netlist, no constraint limits the clock-path slew, and the leaves held
for the ECO flops have at most 4 sinks (limit 6) with every other leaf at
most 8. The design is flat, so flat timing across a hierarchy does not apply.

A clean checkout of commit 21a4267 rebuilt every stage with ``make signoff``
(synthesis to GDS, the sign-off and the own checks): SIGNOFF PASS with 30
checks passed, ``record`` among them within 2% of ``runs/signoff.csv``, and
every own check passed. The same clean checkout passed ``.ci/run`` in about
14 minutes.
