First routed layout
===================

``layout_1`` took the WORD_WIDTH 14 netlist through the whole flow in a
scratch folder, on the 2,960 x 1,980 um floorplan with the sums column moved
inside the core and the tracks on the cells' grid. The tree was built as in
the clock tree record, with timing repaired after it and after global route
at 0.1 ns of setup and hold margin. There was no step after routing yet.

Every stage of the router's own flow ran in seconds: 23 s from the netlist to
placement, 18 s for the tree and its repair, 9 s for global route and 15 s
for detailed route, which ended with no violation. Global route left 30
tracks over the adjusted capacity on 23 gcell edges, all with free tracks,
at the south-west corner of ``u_backend_b.u_sums1`` and beside the FFT A
twiddle macro:

.. code-block:: text

   [INFO GRT-9010] 23 gcell edges exceed the adjusted capacity by 30 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1353.6, 1656.0) (1382.4, 1684.8) um: 92% of what detailed routing can fill; 0.0% of the die is above 100%.

Sign-off (slack, electrical and clocks) found setup met and hold missed into
one capture bank:

.. code-block:: text

   FAIL  slack        35 of 39 items passed, 115 s
     fail hold/func/typ_1p20V_25C: -0.00099 ns (at least 0), u_capture.head_data[12]$_DFFE_PP_/Q to u_capture.u_bank3.u_macro/A_DIN[12]; 1 of 19717 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.017822 ns (at least 0), u_capture.head_data[1]$_DFFE_PP_/Q to u_capture.u_bank3.u_macro/A_DIN[1]; 2 of 19717 endpoints miss, by 0.02572 ns in all

On the path the bank's clock pin is 32 ps later than its data flop, and the
macro asks 0.314 ns of hold at the fast corner. The flow had repaired this
input to 0.1 ns on global-route estimates, and nothing timed it again once
the wires were drawn. Its own extraction of the routed database read
-0.013 ns at the fast corner and -0.047 ns at the slow one.

A step after routing was therefore added: extraction, hold repair with
0.05 ns in hand, placement of the new cells, and routing of the touched nets
only. On this database it inserted 104 hold buffers and routed 240 nets again
with no violation left:

.. list-table::
   :header-rows: 1

   * - reading of the flow's own extraction
     - before the ECO
     - after the ECO
   * - hold, slow corner (ns)
     - -0.047
     - +0.213
   * - hold, fast corner (ns)
     - -0.013
     - +0.092
   * - setup, slow corner (ns)
     - +0.883
     - +0.883

That database was not streamed or signed off; the ECO was signed off from
``layout_2`` on. IR drop, DRC and LVS were not run on this layout. The flow's
own drop report read 39.7 mV on VDD.

.. image:: layout_1.png
