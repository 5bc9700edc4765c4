Routed timing read as sign-off reads it
=======================================

In ``layout_3`` the ECO after routing read setup 0.25 ns better than sign-off
did. Timed by the router with sign-off's own slow-corner SPEF, the layout
gave sign-off's slack to the picosecond (+0.320 ns), so the timer agreed and
the parasitics did not. Two differences were found:

* The platform's wire settings give each via 2 ohm, which the extraction then
  used. The technology LEF gives 22 ohm on contacts and 20 on Via1 to Via4.
* Sign-off times the slow corner with the nominal extraction's capacitance
  times 1.12 and the fast corner with it times 0.88. The flow read the
  nominal value at both.

On the worst path the wires after ``u_fft_a.u_twiddle.u_macro/A_DOUT[60]``
carried 78, 75 and 93 fF in the flow's extraction and 85, 83 and 105 fF in
sign-off's. The ECO now sets the cut layers back to the LEF's values and
reads a copy of its extraction for each corner, with the capacitance unit
scaled. Read again on the final database of ``layout_3``:

.. list-table::
   :header-rows: 1

   * - reading of ``layout_3``
     - setup, slow (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - flow's extraction as it was
     - +0.568
     - +0.181
     - +0.088
   * - LEF via resistance
     - +0.550
     - +0.181
     - +0.089
   * - LEF via resistance, capacitance by corner
     - +0.320
     - +0.194
     - +0.073
   * - sign-off
     - +0.321
     - +0.187
     - +0.074

``layout_4`` reran the final stage alone on the routed database of
``layout_3``. Read this way, the routed database already missed hold at the
fast corner, where the old reading had seen +0.004 ns:

.. code-block:: text

   routed slow: setup 0.319 (total 0.000), hold 0.082 (total 0.000)
   routed fast: setup 3.219 (total 0.000), hold -0.009 (total -0.009)
   [INFO RSZ-0032] Inserted 200 hold buffers.
   [INFO FLW-0940] eco: 467 nets to route again
   eco slow: setup 0.311 (total 0.000), hold 0.218 (total 0.000)
   eco fast: setup 3.219 (total 0.000), hold 0.086 (total 0.000)

Detailed routing of the touched nets began with 38 violations and ended with
none, and the whole stage took 34 s. Sign-off then read:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ns)
     - hold (ns)
     - ECO's last reading, setup and hold (ns)
   * - slow, 1.08 V, 125 C
     - +0.312
     - +0.215
     - +0.311, +0.218
   * - typical, 1.20 V, 25 C
     - +2.716
     - +0.146
     - not read
   * - fast, 1.32 V, -40 C
     - +3.224
     - +0.082
     - +3.219, +0.086

Slack, electrical and clocks pass in both modes. The layout holds 89,820
standard cells in 1,393,789 um2 (46% utilization with the macros), of which
1,794 are clock buffers and 1,292 hold cells. Of the 822 macro inputs that
logic drives, 527 have one or more hold cells on their wire. The plan
expected about 800 hold cells at the macro pin edges.

Still open: the worst setup path is the twiddle read above, at 3.6% of the
period, and its two weak drivers were not resized because the repair stops at
its margin. The typical corner is not loaded in the flow and is held only by
the 0.05 ns hold margin. Sign-off's drc, lvs, routing, antenna, equiv and
structure checks pass on this layout. Power, IR drop, gate-level simulation
and metal density were not run, and the flow's own drop report, with its own
feed points, read 38 mV (3.2%) on VDD against the 3% limit.

.. image:: layout_4.png
