Utilization: area breakdown and three attempts
==============================================

The specification asks for 46% utilization (Requirements, Floorplan) on the
outline fixed at RTL freeze, 2,960 x 1,980 um, with the 14 macros and
``WORD_WIDTH`` 14. Utilization is macro and standard-cell area, fill and
decap excluded, over the core area of 5,755,698 um2, measured after
placement. With 1,284,408 um2 of macros, 46% leaves 1,363,213 um2 for the
standard cells. The floorplan check now holds the figure to 46% and reports
it as open while ``signoff/pending`` lists ``utilization``.

The tables come from ``flow/scripts/area_breakdown.py`` (``make
area-breakdown``), which sorts every counted cell of a layout into one class
and stops if the classes do not add up to the layout's cell area. A cell of
the synthesized logic belongs to the unit of the first register, macro or
output port that it drives, and is counted at its synthesized size; the
difference that sizing made is a class of its own.

Measured first: layout 6
------------------------

The routed base of run ``layout_6`` (the clean clone of commit 326150c in run
``release_2``): 1,633,611 um2 of cells, 50.7% routed, and 1,568,874 um2 and
49.6% placed.

.. list-table:: routed base, ``layout_6``
   :header-rows: 1

   * - class
     - cells
     - um2
     - share
   * - scan flops (sg13g2_sdfrbp_1)
     - 11,202
     - 772,982
     - 47.3%
   * - synthesized logic
     - 68,232
     - 654,728
     - 40.1%
   * - repair: rebuffer
     - 9,598
     - 69,236
     - 4.2%
   * - clock tree
     - 2,114
     - 40,724
     - 2.5%
   * - tie cells
     - 4,073
     - 29,560
     - 1.8%
   * - clock gates
     - 766
     - 23,627
     - 1.4%
   * - repair: fanout
     - 2,490
     - 18,794
     - 1.2%
   * - hold repair
     - 1,476
     - 16,598
     - 1.0%
   * - repair: slew, capacitance, ports, antenna; sizing
     - 
     - 7,364
     - 0.5%

By unit, the scan flops of back-end A and B take 11.0% each and those of the
reduction 10.0%; the synthesized logic of back-end A and B takes 11.7% each,
that of the reduction 7.9%, and each FFT path 3.1%. The logs of the stages
name where the added cells came from:

* Timing-driven global placement removed 2,307 of the netlist's buffers and
  kept the buffers of its trial repairs: 7,427 ``rebuffer`` cells, 58,625 um2
  (placement log, GPL-0107 and GPL-1013).
* The floorplan's setup repair ran on a design without wires, where the reset
  and enable nets read up to 56 ns late, and added 2,866 ``rebuffer`` cells
  that placement kept.
* Every scan flop was an sg13g2_sdfrbp_1 (68.9 um2), whose inverted output no
  net uses; sg13g2_sdfrbpq_1 has the same scan and reset pins and takes 63.5
  um2.
* Of the 4,073 tie cells, 2,884 drive one pin each, almost all of them test
  inputs of the SRAMs (``A_BIST_*``, ``B_BIST_*``), one cell a pin. The other
  8,592 tied pins are the clears of registers without a reset, eight to a
  cell.
* The ``clk`` reset release net had 774 buffers about 40 levels deep (see run
  ``layout_7``).

What the function needs: the 11,202 registers and their logic, which are
87% of the cell area at 46%.

Attempt 1: cells that the flow adds (commit a2d7a58)
----------------------------------------------------

Aimed at the first four causes above: ``GPL_KEEP_OVERFLOW = 0`` (the trial
repairs of timing-driven placement are undone), ``REMOVE_ABC_BUFFERS = 1``
(no setup repair on the floorplan), scan flops swapped to sg13g2_sdfrbpq_1,
and tie cells shared by the pins of one macro, up to eight, after placement.
Judged at placement.

.. list-table:: placed base, before and after attempt 1
   :header-rows: 1

   * - class
     - ``layout_6``, um2
     - attempt 1, um2
   * - scan flops
     - 772,822
     - 712,157
   * - synthesized logic
     - 655,838
     - 659,698
   * - repair: rebuffer, fanout, slew, capacitance
     - 85,480
     - 72,383
   * - tie cells
     - 29,560
     - 12,541
   * - clock gates
     - 23,627
     - 23,627
   * - ports, hold, reset buffers, sizing
     - 1,547
     - 3,852
   * - total
     - 1,568,874
     - 1,484,259
   * - utilization placed
     - 49.6%
     - 48.1%
   * - placed setup, slow corner
     - +0.899 ns
     - +0.915 ns

The scan flops gave 60,700 um2 and the shared ties 17,000 um2. The trial
buffers went, but the repairs after legalization then added 9,818 buffers
for fanout and slew on the nets whose netlist buffers placement had removed,
so the repair cells fell by 13,100 um2 only. The fanout limit of eight in the
Liberty sets most of them. Attempt 1 stands.

Attempt 2: the synthesis mapping (not kept)
-------------------------------------------

Aimed at the synthesized logic, the second-largest class. Two builds of the
same RTL and constraints, each synthesized at seven threads and judged by the
synthesis area and then by placement with the flow of attempt 1:

.. list-table::
   :header-rows: 1

   * - synthesis
     - area with macros, um2
     - estimated worst slack
     - placed cells, um2
     - placed setup
   * - as committed
     - 2,552,937
     - -1.315 ns
     - 1,484,259
     - +0.915 ns
   * - goal area
     - 2,549,349
     - -1.498 ns
     - not placed
     - 
   * - effort high
     - 2,538,516
     - -1.843 ns
     - 1,481,236
     - +1.010 ns

Effort high saved 3,000 um2 at placement (0.05 points of utilization), less
than the two percent by which the synthesis says a result can move with the
order in which it meets the gates. The mapping is not what holds the area,
and the build stays as committed.

Attempt 3: the reset release trees (commit d5e94ef)
---------------------------------------------------

Aimed at the repair buffers on the two reset release nets, which also set the
worst setup-type path of ``layout_6``. A script of the flow builds both nets
as trees at the end of placement (run ``layout_7``).

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 1
     - attempt 3
   * - buffers on the ``clk`` reset network, placed
     - 546
     - 353
   * - buffers on the ``pclk`` reset network, placed
     - 28
     - 25
   * - cells placed, um2
     - 1,484,259
     - 1,484,863
   * - utilization placed
     - 48.1%
     - 48.1%
   * - placed setup, slow corner
     - +0.915 ns
     - +0.779 ns

The trees use fewer buffers but larger ones, so the area stays. The gain is
in timing (run ``layout_7``).

Where it stands
---------------

.. list-table:: placed and routed base, ``layout_7``
   :header-rows: 1

   * - class
     - placed, um2
     - routed, um2
   * - scan flops (sg13g2_sdfrbpq_1)
     - 712,081
     - 711,943
   * - synthesized logic
     - 659,638
     - 659,638
   * - repair: slew, rebuffer, fanout, capacitance
     - 68,001
     - 79,497
   * - clock gates
     - 23,627
     - 23,627
   * - tie cells
     - 12,541
     - 12,541
   * - reset release trees
     - 6,454
     - 6,454
   * - clock tree
     - 
     - 42,372
   * - hold repair
     - 140
     - 18,128
   * - ports, antenna, sizing
     - 2,382
     - 746
   * - total
     - 1,484,863
     - 1,554,946
   * - utilization
     - 48.1%
     - 49.3%

The best figure is 48.1% placed, 121,650 um2 of cells above 46%. The scan
flops and the synthesized logic are 92% of the placed cells, and all that the
flow adds before the clock tree (repair buffers, ties, reset trees, port
buffers) is 6.0%. 46% on this outline therefore needs RTL with fewer registers or
less logic (about 1,900 scan flops, or 18% of the logic), which the three
attempts did not touch: ``utilization`` stays on the pending list with this
figure.
