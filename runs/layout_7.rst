Layout 7: less added area, reset release trees, paired synchronizers
====================================================================

The three revisions were rebuilt in the main build from commit d5e94ef with
the placement changes of the run record "Utilization: area breakdown and
five attempts" (attempts 1 and 3), the reset release trees, and the ECO
stage that pairs a new synchronizer's stages. The RTL did not change, and
neither did the ECO patches. ``make final`` took 3 minutes and ``make eco-a
eco-b`` 4, at 8 threads.

.. image:: layout_7.png
   :width: 480
   :alt: routed layout of the base revision, layout 7

Figures
-------

The recording runs (``--only bench,size,placement,routing,slack,constrained,
exceptions,power,electrical,antenna`` and ``frozen`` for the ECOs,
``--record``) passed every check that they ran on all three revisions and
wrote ``runs/signoff.csv`` at commit d5e94ef.

.. list-table::
   :header-rows: 1

   * - figure
     - ``layout_6``
     - ``layout_7`` base
     - ECO A
     - ECO B
   * - cells in synthesis (size check)
     - 85,254
     - 85,254
     - 85,273
     - 85,317
   * - standard-cell area routed, um2
     - 1,633,611
     - 1,554,946
     - 1,555,360
     - 1,556,610
   * - utilization placed / routed (floorplan check)
     - 49.6% / 50.7%
     - 48.1% / 49.3%
     - 
     - 
   * - worst setup-type slack, slow corner (slack check)
     - +0.819 ns
     - +0.466 ns
     - +0.466 ns
     - +0.466 ns
   * - worst hold slack (slack check)
     - +0.091 ns
     - +0.084 ns
     - +0.031 ns
     - +0.031 ns
   * - global route overflow before repair
     - 32 tracks on 28 edges
     - 210 on 139 (all with free tracks)
     - 
     - 
   * - power, workload run
     - 65.3 mW
     - 61.5 mW
     - 61.5 mW
     - 61.6 mW
   * - ECO: cells added / removed / existing moved
     - 
     - 
     - 67 / 31 / 0
     - 70 / 12 / 0

Power fell by 3.8 mW with the smaller scan flops and the reset trees. ECO A
now adds 67 cells for 31 (153 for 103 in ``layout_6``). The ECOs' hold slack
of +0.031 ns lies at the fast corner (+0.201 ns slow). The ECO stage reports
one capacitance miss of -0.00 pF at ``u_backend_b.red_data1[59]``, a cell of
the base that the ECOs do not touch, before and after its repair; the
sign-off's electrical check passes all three revisions.

Worst setup paths
-----------------

The slack check's figure is the least slack over every path group of its
report. In ``layout_6`` the report of mode ``func`` at the slow corner lists
the group ``asynchronous`` first, and the run record quoted its first line,
the recovery of the ``clk`` reset into ``u_backend_b.red_data0[5]`` at
+0.964 ns. The check's +0.819 ns is a path of group ``clk`` further down the
same report (the clean clone of run ``release_2``, line 713), between
registers:

::

    u_backend_b.equalizer_re[1]/CLK            2.260  (behind two clock gates)
    five rebuffer cells on the operand         2.699 .. 4.292
    32 gates of the equalizer's multiplier     9.458 arrival
    u_backend_b.u_equalize.im_re[30]/D         slack +0.819

So the worst path of ``layout_6`` was the equalizer's product in back-end B,
where one operand bit fans out over the multiplier's partial products.

In ``layout_7`` the check's +0.466 ns is the first path of group ``clk`` in
the same report, again between registers, and no other group comes near it:

::

    u_fft_a.operand_b[21]/Q                    2.268
    rebuffer, max_cap and fanout buffers       2.535 .. 4.333  (7 cells)
    25 gates of the butterfly's multiplier     9.395 arrival
    u_fft_a.u_butterfly.im_im_low[21]/D        required 9.861, slack +0.466

The operand bit of the butterfly's multiplier fans out to a row of the
partial-product array, and the repairs after placement drive it through
seven buffers, 2.07 ns, before the first gate. Attempt 1 took away the trial
buffers of timing-driven placement, which had served such fan-outs, and the
repairs that followed built these chains. The recovery checks are now
+5.649 ns at worst (``u_backend_a.red_data1[21]``), set by the reset tree.

Reset release nets
------------------

``make reset-report`` on the routed base, extracted wires without the
sign-off's corner scaling of wire capacitance:

.. list-table::
   :header-rows: 1

   * - network
     - buffers
     - levels
     - worst arrival slow / fast, ns
     - spread slow / fast, ns
     - recovery slow / fast, ns
     - removal slow / fast, ns
   * - ``u_rst_clk`` (2,450 clears), ``layout_6``
     - 597
     - 42
     - 
     - 
     - +1.061 / +5.428
     - 
   * - ``u_rst_clk``, ``layout_7``
     - 353
     - 5
     - 3.880 / 1.753
     - 0.432 / 0.284
     - +5.956 / +7.329
     - +1.419 / +0.557
   * - ``u_rst_pclk`` (156 clears), ``layout_6``
     - 31
     - 5
     - 
     - 
     - 
     - 
   * - ``u_rst_pclk``, ``layout_7``
     - 25
     - 4
     - 2.318 / 0.993
     - 0.023 / 0.010
     - +17.896 / +18.973
     - +1.479 / +0.582

The ``layout_6`` rows come from the same report on the main build's routed
base before the rebuild, whose database no longer exists; only the figures
shown were read from it. Each network is built from the test-mode
multiplexer behind its synchronizer: 288 buf_4, 45 buf_8 and 20 buf_16 for
``clk`` at placement (slightly different after the script's slew upsizing in
the flow: 293, 42 and 18), 24 buf_4 and one buf_16 for ``pclk``.

Synchronizers
-------------

``make sync-report`` times the path between the stages of every synchronizer
of the three revisions at the slow corner. The stages lie 3.8 to 23.3 um
apart in all three. ECO B's new pairs share a clock leaf and lie 4.8 um
(``u_sync_overflow_a``) and 9.2 um (``u_sync_overflow_b``) apart, with
+19.02 ns of setup slack on ``pclk``. In ``layout_6`` they were 22.7 and
19.2 um apart on one leaf each; the 260 um that the README gave was the
distance from each second stage to its logic (ECO log line FLW-0960), not
between the stages. Five synchronizers of the base have their stages on two
leaves (``apart`` in the report); their slack is 7.7 ns or more.

What was not run
----------------

The main build ran the recording runs above, ``make reset-report``, ``make
sync-report``, ``make check-floorplan`` and ``make area-breakdown``. The full
sign-offs, the own checks and the hand-off views run in the clean rebuild of
release 1.0 (run record ``release_3``).
