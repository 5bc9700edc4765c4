Utilization: area breakdown and five attempts
=============================================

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

After attempt 3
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

Attempt 4: area recovery in the RTL (commit 50a409a)
----------------------------------------------------

Aimed at the scan flops and the logic, from the register and logic audit of
release 1.0 (run record "Register and logic audit"). The bench was locked, and
every result word of its cases came out unchanged. The specification's
sections on capture, descriptors, the FFT path, the back-end, the equalizer,
the slot-end reduction, throughput and the timing plan describe the new
schedule and storage. The changes by unit:

* back-ends: the solver's three divisions take turns on one divider, and one
  working register holds the solve's operands in turn (115 cycles against
  80); the correlator, apply and equalize sums are narrowed to the widths
  that their operands can reach; the sums write data comes from the adders
  with the odd subcarrier issued three cycles after the even; the decided
  power is held once; a shared word counter replaces the word in every stage
  tag (657 registers each);
* reduction: the multiplier's cross-term stage merges into its final sum,
  the power and the residual are taken as they leave the multiplier, the
  first operands come from the back-ends' read registers, and Tzx is held in
  41 bits (613);
* FFT paths: the load passes through the multiplier, the product sums keep
  t from bit 14 with a sticky flag for the rest, the twiddle is registered
  once, and write data goes to the banks from the output adders (225 each);
* descriptor store: one cell a resource block for its code or its reference
  signs, the block number registered ahead of the read multiplexers, and a
  narrow second slice entry (175); capture readers: only the bank word read is
  held, and position and rotation come from the read address (138).

Synthesis gives 8,512 registers and 2,408,719 um2 with the macros, against
11,202 and 2,552,937. The locked bench passes 16 of 16, with path cycles
3,757 (3,723 before, 4,000 allowed) and 2,343 reduction cycles (2,345). Judged
at placement, with the flow of ``layout_7`` and the synchronizer stages placed
side by side:

.. list-table:: placed base, ``layout_7`` and attempt 4
   :header-rows: 1

   * - class
     - ``layout_7``, um2
     - attempt 4, um2
   * - scan flops
     - 712,081
     - 541,098
   * - synthesized logic
     - 659,638
     - 656,475
   * - repair: slew, rebuffer, fanout, capacitance
     - 68,001
     - 76,930
   * - clock gates
     - 23,627
     - 18,075
   * - tie cells
     - 12,541
     - 10,132
   * - reset release trees
     - 6,454
     - 5,303
   * - ports, hold, sizing
     - 2,522
     - 3,689
   * - total
     - 1,484,863
     - 1,311,702
   * - utilization placed
     - 48.1%
     - 45.1%
   * - placed setup, slow corner
     - +0.779 ns
     - +1.022 ns

.. list-table:: placed scan flops and logic by unit, um2
   :header-rows: 1

   * - unit
     - flops, ``layout_7``
     - flops, attempt 4
     - logic, ``layout_7``
     - logic, attempt 4
   * - ``u_backend_a``
     - 166,206
     - 124,432
     - 192,170
     - 196,701
   * - ``u_backend_b``
     - 165,704
     - 123,934
     - 193,010
     - 196,269
   * - ``u_reduction``
     - 150,960
     - 112,014
     - 130,134
     - 131,595
   * - ``u_fft_a``
     - 52,725
     - 38,440
     - 50,413
     - 49,923
   * - ``u_fft_b``
     - 52,734
     - 38,425
     - 51,725
     - 50,830
   * - ``u_descriptor``
     - 54,559
     - 43,439
     - 14,399
     - 4,382
   * - ``u_capture``
     - 30,368
     - 21,595
     - 13,610
     - 13,222
   * - ``u_regs``
     - 38,255
     - 38,248
     - 8,785
     - 8,820

The saving is in the flops, 171,000 um2. The logic stays within 3,200 um2 of
its earlier area, because the arithmetic is the same, and the back-ends'
logic grew by 4,500 and 3,300 um2. The repair buffers grew by 8,900 um2 where
register outputs now drive more logic.

The worst setup path of ``layout_7``, the butterfly's operand fan-out, is
still there: ``u_fft_a.operand_b[18]`` reaches the first gate of the
multiplier through five capacitance buffers at 1.95 ns (2.07 ns through seven
before), and ends at ``im_re_low[21]`` with +1.333 ns. The worst placed path
is now a sums macro read into ``u_backend_b.red_data0[38]`` at +1.022 ns, of
which 6.76 ns is the macro's own access time. The paths from the back-ends'
read registers through the reduction's first stage into the sums data inputs
have +1.27 ns. The placement script moved 10 synchronizer stages against the
stage before; the other two already stood there.

Where it stands
---------------

The floorplan check read 45.1% placed at attempt 4 (commit 50a409a) against
the specification's 46%, and ``utilization`` has left the pending list. Routed, the base of run
``layout_8`` took 1,353,744 um2 of cells, 45.8% with the macros, and ECO A
45.9%. With the descriptor store's cells declared from bit 0 (commit
44a17ac), synthesis maps the same function somewhat differently, and CI's
floorplan check at that commit reads 44.8% placed (1,296,024 um2 of cells).
Run ``layout_9`` routed that RTL: the base takes 1,346,472 um2 of cells,
45.7% routed, and ECO A 45.7% (``layout_9.rst``).

Attempt 5: area recovery in the flow (not kept)
-----------------------------------------------

The new pass 1 of the back-ends (commit 1c0c491) and then the measured
references, the two starts and the mean sums (commit ef9432c) brought
synthesis to 86,141 and 90,424 cells. On the base of commit 7e453a4 the
flow adds about 150,000 um2 to the synthesized cells: the clock tree 37,000,
the fanout, slew, rebuffer and capacitance repairs 72,000 (the fanout limit
of eight in the Liberty forces most of it), hold repair 11,000, ties 11,000,
the reset release trees 8,000 and the spare cells 9,000. Three settings were
tried on that base, each measured from a full layout:

.. list-table::
   :header-rows: 1

   * - trial
     - routed cell area saved
     - worst setup slack
   * - the flow's power recovery setting
     - none: global route stops with STA-0103 (several scenes, one to be
       named) in its power report
     - \-
   * - ``repair_timing -recover_power 100 -setup_margin 0.1`` on the clock
       tree database
     - 4,074 um2, 0.07 points
     - +0.554 to +0.375 ns
   * - the router's option that spends slack in the tree's repair
     - 4,932 um2, 0.09 points
     - +0.554 to +0.474 ns

Together they would give about 0.16 points for slack that ECO A's path into
``u_capture.wr_req`` relies on, which the ECO stage's repair of new cells
alone cannot restore, so none was kept. On the base of run ``layout_13``
(commit ed435bd) the floorplan check reads 47.2% placed (1,429,791 um2 of
cells) and the routed base takes 1,478,594 um2, 48.00% with the macros
(``make area-breakdown``: the back-ends' logic 218,800 um2 each and their scan
flops 141,300 um2 each), and ``utilization`` stands on the pending list
again.
