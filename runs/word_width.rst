Word width trial
================

The first synthesis of the full RTL counted 80,409 cells at ``WORD_WIDTH`` 16,
two and a half times the planned 32,000. The width was then tried at 15 and
14 with the same RTL, constraints and synthesis script (``make
synth-widths``), at the slow corner with the technology LEF for wire
estimates. Cells and area include the 14 macros' instances and area.

.. list-table::
   :header-rows: 1

   * - ``WORD_WIDTH``
     - cells
     - area (um2)
     - standard-cell area (um2)
   * - 16
     - 80,409
     - 2,421,506
     - 1,137,098
   * - 15
     - 78,984
     - 2,403,965
     - 1,119,557
   * - 14
     - 77,572
     - 2,386,134
     - 1,101,726

Width 14 comes nearest the planned count and is taken. It saves 2,837 cells
(3.5%) and about 35,000 um2 against 16. Most of the logic does not scale with
the FFT word: the back-ends' sums, the solver, the reduction's 32x32
multiplier and the descriptor store keep their widths.

The narrower FFT raises the measurement floor. The reference model gives, for
the same cases at each width (slot EVM of window A):

.. list-table::
   :header-rows: 1

   * - case
     - 16
     - 15
     - 14
   * - ``windows_r1``, noise-free
     - 0.22%
     - 0.45%
     - 0.88%
   * - ``single_c5``, noise-free
     - 0.24%
     - 0.49%
     - 1.00%
   * - ``nr_workload``, about 1% EVM at the input
     - 1.00%
     - 1.10%
     - 1.44%

At 14 bits a signal of 1% EVM therefore reads about 1.44%, against the
3GPP limits of 3.5% (256QAM) and 8% (64QAM). This cost is listed as a known
weakness of the chosen width. Going back to 16 costs the 2,837 cells above and
changes no interface.

The cell count is far above the planned 32,000 at every width. The two window
back-ends are half of the standard-cell area (about 286,000 um2 each), then
the reduction (188,000), each FFT path (105,000) and the descriptor store
(75,000). The locked size limit of 64,000 cells allows 96,000 in synthesis,
which every width meets.
