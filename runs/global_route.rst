Global route capacity
=====================

Global routing holds back a share of each layer's tracks for detailed
routing. ``layout_2`` ran with 0.5 on Metal1, 0.65 on Metal2, 0.5 on Metal3
and 0.15 on Metal4 and Metal5, and ended 32 tracks over the adjusted capacity
on 28 gcell edges:

.. code-block:: text

   [INFO GRT-9010] 28 gcell edges exceed the adjusted capacity by 32 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (604.8, 979.2) (633.6, 1008.0) um: 96% of what detailed routing can fill; 0.0% of the die is above 100%.

The congestion report puts the overflowing edges in three places: the
south-west corner of ``u_backend_b.u_sums1`` (x 2100 to 2160 um, y 580 to
830 um), where the back-end B logic enters the lane B channel under the
macro's pin edge; the mouth of the north-south channel at the corner of
``u_capture.u_bank2`` (x 425 to 440 um, y 749 to 756 um); and the middle
channel beside the FFT column (x 590 um, y 958 to 1001 um), which is also the
tightest area. Detailed routing was clean either way, so the edges were read
as short of held-back capacity, not of tracks.

Global route takes 9 s, so four sets of values were tried on one tree:

.. list-table::
   :header-rows: 1

   * - Metal1 to Metal5
     - overflow (tracks on edges)
     - tightest area
     - wire (um)
   * - 0.5, 0.65, 0.5, 0.15, 0.15
     - 30 on 23
     - 92%
     - 6,362,252
   * - 0.5, 0.6, 0.45, 0.15, 0.15
     - 8 on 7
     - 95%
     - 6,346,010
   * - 0.5, 0.55, 0.4, 0.15, 0.15
     - 9 on 8
     - 94%
     - 6,335,937
   * - 0.5, 0.6, 0.45, 0.1, 0.1
     - 6 on 5
     - 97%
     - 6,338,190

The last set is taken. On that tree detailed routing finished in 21 s with no
violation. ``layout_3`` ran it on the main build:

.. list-table::
   :header-rows: 1

   * - figure
     - ``layout_2``
     - ``layout_3``
   * - overflow (tracks on edges)
     - 32 on 28
     - 5 on 5
   * - tightest area
     - 96%
     - 99%
   * - global route wire (um)
     - 6,304,306
     - 6,276,803
   * - router violations at the end
     - 0
     - 0
   * - sign-off setup slack (ns)
     - +0.834
     - +0.321
   * - sign-off hold slack (ns)
     - +0.024
     - +0.074

The last 5 tracks lie at the south-west corner of ``u_backend_b.u_sums1``
again, and were left. Setup fell by half a nanosecond on another path: the
FFT A twiddle macro's read data (``A_DOUT[60]``) reaches ``twiddle_3[28]``
through a ``sg13g2_buf_1`` and a ``sg13g2_a22oi_1`` that each drive over
80 fF, with 1.1 ns of slew at the gate. The flow's extraction read that path
0.25 ns better than sign-off, and the ``layout_4`` record takes that up.
Hold rose because the ECO after routing repaired 117 ends in this run, where
in ``layout_2`` it found nothing below zero.

Not checked: the values were tried on one tree and one draw, and the channel
beside the FFT column is left at 99% of what detailed routing can fill.

.. image:: layout_3.png
