Register and logic audit
========================

The figures below are those of the release 1.0 build, run ``release_3``,
the clean rebuild of commit 95d319b (commit 03834a5 has the same RTL). Its
placed and routed layouts are those of run ``layout_7``. The registers were
counted in the synthesized netlist of that build, 11,202 flops in 85,268
cells, and the areas come from ``flow/scripts/area_breakdown.py`` run on the
build's placed and routed DEF with the same LEFs and netlist as ``make
area-breakdown``. The placed total is 1,484,863 um2 and the routed total
1,554,946 um2, both equal to the ``layout_7`` figures in the utilization
record, so the build is the one measured there.

The specification's 46% leaves 1,363,213 um2 for standard cells, so about
121,650 um2 of placed cells must go. Scan flops (712,081 um2) and the
synthesized logic (659,638 um2) are 92% of the placed cells.

Registers by unit
-----------------

Each register bit of the netlist was given one purpose by its name and the
RTL that drives it:

* pipeline stage: moves with the data every cycle or every group of cycles
* state: control, counters, flags and accumulated sums
* storage: data kept for a later unit or for software (descriptor, queues,
  configuration, counter copies)
* operand or result hold: a value loaded once and held over several cycles
  for a later step

.. list-table:: scan flops by unit and purpose (netlist of ``release_3``)
   :header-rows: 1

   * - unit
     - pipeline
     - state
     - storage
     - hold
     - total
   * - ``u_backend_a`` own
     - 764
     - 190
     - 0
     - 261
     - 1,215
   * - ``u_backend_a.u_solver``
     - 0
     - 187
     - 0
     - 487
     - 674
   * - ``u_backend_a.u_apply``
     - 264
     - 0
     - 0
     - 0
     - 264
   * - ``u_backend_a.u_equalize``
     - 204
     - 0
     - 0
     - 0
     - 204
   * - ``u_backend_a.u_correlate``
     - 194
     - 0
     - 0
     - 0
     - 194
   * - ``u_backend_a.u_slicer``
     - 62
     - 0
     - 0
     - 0
     - 62
   * - ``u_backend_a`` total
     - 1,488
     - 377
     - 0
     - 748
     - 2,613
   * - ``u_backend_b`` total (own 1,207)
     - 1,488
     - 369
     - 0
     - 748
     - 2,605
   * - ``u_reduction`` own
     - 354
     - 745
     - 165
     - 596
     - 1,860
   * - ``u_reduction.u_multiplier``
     - 353
     - 0
     - 0
     - 0
     - 353
   * - ``u_reduction.u_divider``
     - 91
     - 0
     - 0
     - 0
     - 91
   * - ``u_reduction.u_equalizer_multiplier``
     - 72
     - 0
     - 0
     - 0
     - 72
   * - ``u_reduction`` total
     - 870
     - 745
     - 165
     - 596
     - 2,376
   * - ``u_descriptor``
     - 66
     - 9
     - 728
     - 56
     - 859
   * - ``u_fft_a`` own
     - 415
     - 1
     - 0
     - 0
     - 416
   * - ``u_fft_a.u_butterfly``
     - 333
     - 0
     - 0
     - 0
     - 333
   * - ``u_fft_a.u_control``
     - 0
     - 81
     - 0
     - 0
     - 81
   * - ``u_fft_a`` total, ``u_fft_b`` the same
     - 748
     - 82
     - 0
     - 0
     - 830
   * - ``u_regs`` (ten synchronizers included)
     - 0
     - 134
     - 434
     - 34
     - 602
   * - ``u_capture`` (FIFO and both readers included)
     - 250
     - 176
     - 52
     - 0
     - 478
   * - top and reset synchronizers
     - 0
     - 9
     - 0
     - 0
     - 9
   * - total
     - 5,658
     - 1,983
     - 1,379
     - 2,182
     - 11,202

Back-end B has 8 bits fewer than A because ``slot_count`` and
``slot_symbols`` of B are absent from the netlist. The reduction reads the
symbol count of A alone.

Widths held and widths used
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The larger groups, with the bits that the next use reads. Back-end figures
are for one back-end, FFT figures for one path.

.. list-table::
   :header-rows: 1

   * - group
     - held
     - read by the next use
   * - back-end ``y_re``, ``y_im``, stages 3 to 10
     - 224
     - 28 at stage 3 (apply) and 28 at stage 10 (pass 1 correlation); stages
       4 to 9 (168) only align the bin with the decision
   * - back-end ``tag``, stages 2 to 13
     - 168
     - code and reference sign (6) at stage 9 only, word bit 0 at stages 4
       and 5, the whole word (9) at stages 9, 10 and 13
   * - back-end ``red_data0``, ``red_data1``
     - 128
     - 128 (pass 2 sums, equalizer pair word, the reduction)
   * - back-end ``mem_wdata0``, ``mem_wdata1``
     - 128
     - 128, written to the sums macros the cycle after
   * - back-end ``x_power_cross``, ``x_power_write``
     - 52
     - two delayed copies of the slicer's 26-bit ``x_power``, which the
       slicer builds from 8 bits of order and levels
   * - ``u_apply.u_multiplier.bias_q``
     - 34
     - a one-hot rounding bias that ``shift_1`` (5 bits) already carries;
       bits 31 to 33 are constant
   * - ``u_correlate`` partial products
     - 128
     - 128 in pass 2 (Za Za, 16 x 16), 112 in pass 1 (14 x 14)
   * - ``u_solver.magnitude_re``, ``magnitude_im``
     - 76
     - 38, since the next state reads only their OR for the bit length
   * - ``u_solver`` divisors of the three dividers
     - 48
     - 16, the three load the same root in the same cycle
   * - ``u_solver.u_root.pending``
     - 32
     - 2 a cycle, of ``radicand``, which is held unchanged meanwhile
   * - ``u_solver.scaled_re``, ``scaled_im``
     - 32
     - read once, in the state that loads ``abs_re``, ``abs_im``
   * - reduction ``zx_re``, ``zx_im``, ``xx``, ``zz``
     - 127
     - 127, a second copy of the window's ``red_data`` word, held four
       cycles
   * - reduction ``xx_delay`` 1 to 3
     - 96
     - 32 each, at stages 1, 2 and 3 (window sum, normalization, weight)
   * - reduction ``zr``, ``zi`` 1 to 4
     - 128
     - 32 at stage 4 only (equalizer products)
   * - reduction ``square_re`` and ``denominator``
     - 127
     - ``square_re`` is read once, to form ``denominator`` the cycle after
   * - ``u_multiplier.outer``
     - 64
     - a copy of ``high_high`` and ``low_low`` that waits for ``middle``
   * - reduction ``queue`` and ``res_data``
     - 165
     - 33 a word, up to five words reserved
   * - reduction ``energy``, ``sum_xx``, ``total_*``
     - 460
     - 460 (accumulators of both windows)
   * - descriptor ``ref_store``
     - 600
     - 24 a reference block, up to 25 blocks
   * - descriptor ``ref_a``, ``ref_b``
     - 48
     - 2 each, selected by ``sc_1`` in the back-end
   * - FFT ``write_data0``, ``write_data1``
     - 64
     - 56 distinct; the 8 others repeat sign bits at ``WORD_WIDTH`` 14
   * - FFT ``sample_re``, ``sample_im`` 1 to 4
     - 112
     - 28 at stage 1 (direct write) and 28 at stage 4 (bypass)
   * - ``u_butterfly`` partial products
     - 184
     - 184
   * - ``u_regs.tw_data``, ``tw_addr`` (clk)
     - 70
     - a copy of ``tw_hold_data``, ``tw_hold_addr`` (pclk), which stay
       held through the handshake
   * - ``u_regs.copy_hold`` (clk) and the four ``*_copy`` (pclk)
     - 122
     - 61 distinct
   * - ``u_capture.bank_data``
     - 112
     - 28 a reader, one bank each

The netlist also holds 29 flops with a constant input, kept by the register
policy of the synthesis script: among them ``bias_q`` (3 a back-end), the
low bits of ``sc_total``, ``sc_half`` and the reduction's ``count``
(rb_count times 12 or 6), two bits of ``product_b`` and one of ``x_power``
per back-end, and the reset synchronizers' first stages, which are constant
by design.

Logic area by unit
------------------

The project script names a unit by the first part of the instance name. A
copy of it, changed only to keep a second part that begins with ``u_``, gave
the sub-units; the logic of macro pins (``u_sums0``, ``u_bank0``,
``u_twiddle``) is added to the unit that holds the macro. Both runs add up
to the same totals. A logic cell is counted at its synthesized size in the
unit of the first register, macro or port it drives.

.. list-table:: placed, ``layout_7`` (release 3 build)
   :header-rows: 1

   * - unit
     - logic cells
     - logic, um2
     - scan flops, um2
   * - ``u_backend_a`` own
     - 2,400
     - 22,744
     - 77,339
   * - ``u_backend_a.u_apply``
     - 4,548
     - 44,166
     - 16,812
   * - ``u_backend_a.u_correlate``
     - 4,417
     - 42,582
     - 12,351
   * - ``u_backend_a.u_equalize``
     - 4,273
     - 41,582
     - 12,955
   * - ``u_backend_a.u_solver``
     - 3,724
     - 35,506
     - 42,811
   * - ``u_backend_a.u_slicer``
     - 615
     - 5,590
     - 3,939
   * - ``u_backend_a`` total
     - 19,977
     - 192,170
     - 166,206
   * - ``u_backend_b`` total
     - 20,075
     - 193,010
     - 165,704
   * - ``u_reduction`` own
     - 7,101
     - 65,053
     - 118,134
   * - ``u_reduction.u_multiplier``
     - 5,028
     - 48,296
     - 22,457
   * - ``u_reduction.u_equalizer_multiplier``
     - 858
     - 8,439
     - 4,572
   * - ``u_reduction.u_divider``
     - 898
     - 8,346
     - 5,797
   * - ``u_reduction`` total
     - 13,885
     - 130,134
     - 150,960
   * - ``u_descriptor``
     - 1,397
     - 14,399
     - 54,559
   * - ``u_fft_a`` own
     - 894
     - 8,198
     - 26,434
   * - ``u_fft_a.u_butterfly``
     - 4,090
     - 39,942
     - 21,147
   * - ``u_fft_a.u_control``
     - 254
     - 2,272
     - 5,144
   * - ``u_fft_a`` total
     - 5,238
     - 50,413
     - 52,725
   * - ``u_fft_b`` total (butterfly 41,125)
     - 5,407
     - 51,725
     - 52,734
   * - ``u_regs``
     - 1,037
     - 8,785
     - 38,255
   * - ``u_capture``
     - 1,450
     - 13,610
     - 30,368
   * - top, clock gate cells and reset synchronizers
     - 614
     - 5,391
     - 572
   * - total
     - 69,080
     - 659,638
     - 712,081

Back-end B's sub-units are within 1,200 um2 of A's. The three complex
multipliers of a back-end take 128,330 um2 of logic in A, two thirds of it.

Cycles against budget
---------------------

.. list-table::
   :header-rows: 1

   * - path
     - cycles used
     - budget
     - margin
   * - window path, one symbol (bench ``FIGURE path_cycles``)
     - 3,723
     - 4,000 required, 4,103 available
     - 277
   * - slot-end reduction, once a slot (bench ``FIGURE reduction_cycles``)
     - 2,345
     - 4,103
     - 1,758
   * - reduction against the next slot's pass 1
     - about 2,355 to the release
     - 2,688
     - about 330

The reduction budget was derived as follows. The reduction runs once a slot,
after both back-ends have finished the slot's last symbol, and the
testbench fails a record that spans more than ``SYMBOL_CYCLES`` (4,103, the
548 samples of a symbol at 15.36 Msps in 115 MHz cycles) from its header to
its last word. That is the limit of the plan's table (2,530 cycles
allocated). The tighter bound comes from the back-end: a back-end in
``SUMS_WAIT`` starts pass 1 only once ``slot_pending`` has cleared on
``sums_release``, and the plan puts the next slot's first pass 1 at 2,688
cycles after its load began, which is when the later back-end finished. The
release waits for window B's Cm, which the RTL forms two four-cycle groups
after the summary is built, so it follows the record's last word by about
ten cycles when the consumer is ready. A reduction that releases later than
2,688 cycles makes the first symbol of each slot wait, and the path figure
then grows by the excess, so any change that lengthens the reduction by
more than about 330 cycles also spends the path's 277 cycles.

The path margin is what a change in the back-end may spend. A solve takes
about 52 cycles by a count of the solver's states (not simulated), against
the plan's 80.

Arithmetic used in different cycles
-----------------------------------

.. list-table::
   :header-rows: 1

   * - arithmetic
     - instances
     - use
   * - complex multiply 14 x 16 (``u_apply``) and the FFT butterfly's
       14 x 16 complex multiply
     - one each per window path
     - the butterfly runs only during load and FFT, the apply only in passes
       1 and 2 and the Fd formation. The FFT control starts a load only when
       idle, which it becomes at the bins' release, so the two never overlap
       except the Fd formation that follows a reduction release
   * - factor solver (18 x 18 multiplier, square root, three dividers)
     - one per back-end
     - about 52 cycles a symbol in each back-end, idle for the other 3,670.
       In the workload run both paths finish a symbol within a few cycles of
       each other (plan, Throughput)
   * - serial dividers in the solver
     - three per solver
     - all three start together on the same root and divisor, 16 cycles
   * - back-end complex multipliers (apply, equalize, correlate)
     - three per back-end, 12 multipliers
     - all busy each cycle of pass 1, 4, 2 and 4 of every 5 cycles in pass
       2, idle during the 2,688 cycles of load and FFT
   * - reduction 32 x 32 multiplier
     - one
     - every cycle of the reduction, about 4% of a 14-symbol slot, while the
       back-ends' multipliers wait for the next slot's FFT
   * - reduction 16 x 12 equalizer multiplier
     - one
     - two of every four cycles
   * - reduction leading-zero counts (two of 64 bits, two of 32)
     - four
     - all four registered in phase 0 of a group; the numerator and
       denominator counts could take phases 0 and 3

Values registered in more than one unit
---------------------------------------

.. list-table::
   :header-rows: 1

   * - value
     - registered in
     - bits
   * - decided point power ``x_power``
     - slicer, then back-end ``x_power_cross`` and ``x_power_write``
     - 78 a back-end, 52 of them copies
   * - sums read data
     - back-end ``red_data0``, ``red_data1``, then reduction ``zx_re``,
       ``zx_im``, ``xx``, ``zz``, then ``xx_delay`` 1 to 3
     - 256, 127 and 96
   * - reference signs
     - descriptor ``ref_store``, then ``ref_a``, ``ref_b``, then back-end
       ``tag.ref_sign`` stages 2 to 9
     - 600, 48 and 16 a back-end
   * - modulation codes
     - descriptor ``codes``, then ``code_a``, ``code_b``, then back-end
       ``tag.code`` stages 2 to 9
     - 100, 8 and 32 a back-end
   * - bin
     - FFT ``operand_a``, then back-end ``y_re``, ``y_im`` stage 3
     - 28 and 28
   * - subcarrier count, rb_count times 12 and 6
     - back-end ``sc_total``, ``sc_half`` (each), reduction ``count``
     - 45 in all, from one configuration register
   * - divisor (the root)
     - three solver dividers
     - 48 a back-end
   * - twiddle write data
     - ``tw_low``, ``tw_hold_data`` (pclk), ``tw_data`` (clk)
     - 32, 64 and 64
   * - event counters and ``path_cycles``
     - counters, ``copy_hold`` (clk), ``*_copy`` (pclk)
     - 61, 61 and 61
   * - configuration
     - APB registers (pclk) and ``cfg_*`` (clk, loaded at the enable)
     - 70 and 70
   * - window Cm
     - reduction ``mean_a``, ``mean_b``, then the back-end equalizer
       register at Fd formation
     - 64, held in the back-end only while Fd forms

Candidates
----------

Savings are placed area. A scan flop is an sg13g2_sdfrbpq_1 of 63.504 um2.
From the netlist, a 2:1 select is about one sg13g2_a22oi_1 (10.85 um2) with
a share of an inverter, and enabled groups of eight bits share one
sg13g2_slgcp_1 clock gate (30.8 um2). Logic of removed arithmetic was
estimated from separate syntheses of the RTL modules with the same library,
clock and register policy, outside the design: ``complex_multiplier`` as in
``u_apply`` 37,024 um2 of logic, ``serial_divider`` 2,422 um2,
``integer_sqrt`` 2,785 um2, a 64-bit 2:1 select into flops 1,257 um2, a
64-bit leading-zero count 1,076 um2. None of the changes was made or
resynthesized.

.. list-table::
   :header-rows: 1

   * - candidate
     - flops saved
     - estimated um2
     - risk
     - architecture change
   * - apply (Y times F, plus the rounding bias) on the butterfly's
       multipliers of the same path, both paths
     - 440
     - 96,000 (27,900 flops, 2 x 34,000 logic)
     - timing: cross-unit wires on the per-cycle apply path. schedule: the
       Fd formation after a release must wait for the symbol start (about 7
       cycles once a slot). bit-exact by construction (exact product)
     - yes
   * - one factor solver for both back-ends, per-window factor state kept in
       each
     - 524
     - 63,000 (33,300 flops, 30,000 logic)
     - schedule: a window waits up to one solve, about 52 cycles, when both
       request together. timing: the solver holds the synthesis's worst
       path of the synthesis estimate and would sit between the back-ends
     - yes
   * - reference signs kept in spare words of each window's sums 1 macro
       (words 300 to 511 are unused)
     - 600 to 648
     - 38,100 or more
     - schedule: sums 1 port shared with pass 2 and the reduction.
       verification of the descriptor timing rules
     - yes
   * - one serial divider in the solver used three times, quotients written
       back into ``abs_re``, ``abs_im``, both back-ends
     - 216
     - 21,000
     - schedule: 32 cycles more a solve (path up to about 3,755, solve 84
       against the plan's 80). bit-exact
     - no
   * - sums write data straight from the saturation logic (no
       ``mem_wdata``)
     - 256
     - 16,300
     - timing: SRAM setup after two adders and saturation. schedule: port
       slots move by one cycle
     - no
   * - reduction re-reads Sxx and Szx in free port slots instead of
       ``xx_delay`` and ``zr``, ``zi``
     - up to 224
     - 12,000 to 14,200
     - schedule: the four-cycle port plan of each window
     - within the reduction
   * - back-end word address from counters at stages 9, 10 and 13 (tag word
       reduced to bit 0 after stage 1)
     - 154
     - 8,900
     - low, bit-exact
     - no
   * - reduction multiplier one stage shorter (``middle`` and ``outer`` into
       the final add)
     - 97
     - 6,100
     - timing: a three-input 64-bit add. schedule: the product phases move
       by one cycle
     - no
   * - ``x_power`` built at stage 13 from 8 bits of levels carried two
       stages
     - 72
     - 4,600
     - low, bit-exact; pass 1 adds Q at stage 13
     - no
   * - twiddle write from the pclk hold registers (no ``tw_data``,
       ``tw_addr``)
     - 70
     - 4,400
     - CDC: a held-data crossing into the macro, needs its own constraint and
       the sign-off synchronizer report
     - no
   * - ``bias_q`` decoded from ``shift_1`` (both back-ends; part of the
       first candidate)
     - 68
     - 4,300
     - timing: the decoder ahead of the 34-bit add
     - no
   * - reduction output queue of two words instead of four
     - 66
     - 4,200
     - schedule: to be confirmed by the bench's reduction figure with a ready
       consumer
     - no
   * - ``square_re`` and ``denominator`` in one register
     - 63
     - 3,400
     - low, bit-exact, same phases
     - no
   * - reduction takes Sxx and Szz from the back-end's ``red_data1``, loaded
       only on sums 1 reads (no ``xx``, ``zz``)
     - 63
     - 3,500
     - low, bit-exact
     - no
   * - capture registers the granted bank only (``bank_data``)
     - 56
     - 3,600
     - timing: SRAM output through a 4:1 select
     - no
   * - descriptor returns the two sign bits (``ref_a``, ``ref_b``, ``sc_1``)
     - 52
     - 3,300
     - low, a port width between the descriptor store and the back-end
     - no
   * - ``sc_total``, ``sc_half`` and ``count`` from the clk configuration,
       which is constant while the engine runs
     - 45
     - 2,500
     - low
     - no
   * - constant flops left after the above
     - about 10
     - 600
     - none
     - no

The candidates that need no architecture change add up to about
100,000 um2, below the 121,650 um2 needed, and the two largest of them
carry timing or schedule risk. 46% on this outline therefore needs at least
one of the architecture changes. The apply on the butterflies with the
serial divider and the word counters gives about 126,000 um2. The shared
solver with every candidate that needs no architecture change gives about
153,000 um2, the divider saving halved because one solver is left. Each
figure is an estimate. The repair, clock gate and tie cells that fall with
the flops are not counted, and the logic figures come from syntheses
outside the design.

What was run and what was not
-----------------------------

The release build has no ``place/yambio_evm.def``. The placed DEF was
written from the build's ``3_place.odb`` with the project's export script
(four threads) into a work folder outside the repository, and the
area script was run on it and on ``final/6_final.def``, with the release
netlist. The module estimates of the candidates came from synthesis runs of
single RTL modules at four threads in the same folder. The registers were
counted from the flop instances of the netlist and sorted by a script
outside the repository, and all 11,202 were placed in a unit and a purpose.
The widths read by each next use were taken from the RTL by reading, not by
a tool.

Not done: no candidate was coded, simulated, synthesized in the design or
placed, so the cycle effects (solve length, port plans, queue depth) are
counts from the RTL and the plan, and the bench figures 3,723 and 2,345 were
taken from the release record, not rerun. The logic saved by sharing the
solver was not separated from the per-window state by synthesis. The
utilization check and sign-off were not run.

What followed
-------------

The changes made from this audit are attempt 4 of the utilization record.
They went further than the estimates above without sharing a unit between the windows:
the solver's three divisions on one divider and its shared working register,
the sums write data taken from the adders, the read-flop reuse in the
reduction and the FFT's load through the multiplier together removed 2,690
registers, against the 1,900 that the estimate asked for.
