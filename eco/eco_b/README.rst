ECO B
=====

ECO B adds a sticky FFT overflow flag for each path in ``STATUS`` bits 8 and
9, cleared by writing 1 (see the specification, ECOs designed in, ECO B).
``eco_b.patch`` applies to a copy of ``rtl/`` and ``tb/`` that already holds
the patch of ECO A, and the frozen ``rtl/`` and ``tb/`` stay as they are.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/fft_path.sv``
     - the output ``sat_hold``, with the flops ``sat_delay_1``,
       ``sat_delay_2`` and ``sat_hold`` on the path's gated clock
   * - ``rtl/apb_regs.sv``
     - the inputs ``sat_hold_a`` and ``sat_hold_b``, the synchronizers
       ``u_sync_overflow_a`` and ``u_sync_overflow_b``, the flags
       ``overflow[1:0]`` and ``STATUS`` bits 9:8
   * - ``rtl/yambio_evm.sv``
     - the wiring of both holds to the register bank
   * - ``tb/yambio_evm_tb.sv``
     - the run ``overflow`` in the run list, and the include of its file at
       the end of the module
   * - ``tb/eco_b_runs.svh``
     - the run ``overflow`` (new file)

``make eco-b-src`` copies ``rtl/`` and ``tb/`` to ``build/eco_b/src``, applies
the patches of ECO A and ECO B with ``patch -p1`` and writes the copy's
``design.json`` with ``eco/patched_design.py``. ``make eco-b-function`` runs
the lock, design, bench, coverage and mutant checks of
``signoff/yambio_evm_eco_b.toml`` on that copy. The layout of the ECO starts
from the same copy.

The bench takes twelve runs: nine base runs, ``bursts`` and ``late_b`` of ECO
A, and ``overflow``. The run ``alloc`` gives way to ``overflow`` and joins
``windows`` and ``fullscale`` in the extra bench of the sign-off
configuration. Its case ``alloc_r2`` is also driven by ``backpressure``,
``reset_clk``, ``reset_apb`` and ``late_b``.

Run ``overflow``
----------------

The bench judges the block at its ports and cannot see a saturation, so the
run finds the edges at which the flags rise from ``STATUS`` reads of a
replayed case. The replay is ``fullscale_r7`` cut to its first processed
symbol and its first clipped symbol (1,716 samples), whose FFT saturates
both paths about 5,200 cycles after the start. Every replay starts from a
release of ``rst_n`` at the same clk edge of a 200-cycle pattern, in which
both clocks return to the same phase (87 ``pclk`` cycles), with
``CTRL.enable`` at 1. Each event of the ``clk`` domain therefore falls on the
same ``clk`` and ``pclk`` edges in every replay, and a replay can place a
write or a reset at any edge relative to a flag's rise. Two replays with
``STATUS`` read at every other ``pclk`` edge, one of each parity, give the
first setup edge at which a read shows each flag. The set edge is the one
before it.

.. list-table::
   :header-rows: 1

   * - part
     - drives
     - checks
   * - whole cases
     - ``overrange_r20`` and then ``fullscale_r7``, with ``STATUS`` read about
       every six ``pclk`` cycles
     - every record word. No flag in ``overrange_r20``, whose sums saturate
       but not its FFTs. Both flags in ``fullscale_r7`` while samples still
       stream in and before its record, then ``STATUS`` 0x305
   * - writes
     - writes of ones to ``FIRST_SC``, ``TWIDDLE_ADDR``, ``SLOT_COUNT`` and an
       unmapped address, reads with ones on ``apb_pwdata``, then writes to
       ``STATUS`` of ``~0x300``, 0x100 and 0x200
     - flags unchanged by the other writes, the reads and the write of
       zeros. Each write of 1 clears its own flag alone, seen by the read
       that follows
   * - clears against a rise
     - replays at two phases of the clocks. A write of 1 to one flag that
       completes from three edges before to three edges after its set edge,
       a read at once and a read after the set edge
     - a write that completes before the set edge: the next read 0 and the
       later one 1. A write that completes at the set edge: the next read 1.
       The other path's flag 0 where its rise comes later
   * - lone saturations
     - one replay that reads both flags at every other edge and clears each
       flag it finds set. Then 23 replays that clear both flags between the
       last two rises of each path and read them after the last
     - the last rise of each path comes from one clamped butterfly about 290
       cycles after the one before. Each replay moves the ``clk`` edges by
       8.7 ns against ``pclk``, so the 23 place it within 0.9 ns of every
       point of a ``pclk`` cycle, and both flags must be set in each
   * - disable
     - ``CTRL.enable`` cleared in the middle of the first run of saturations,
       then a clear
     - both flags 0 at once and 1 us later
   * - ``rst_n`` alone
     - 19 replays with ``rst_n`` asserted for 14 ``clk`` cycles at a ``clk``
       edge from 150 ns before to 10 ns after the first read that shows flag
       A, then a read in the first ``pclk`` cycle after the release. The
       last point writes 1 to both flags in that cycle instead
     - each flag 1 where the assertion is 30 ns or less before its first
       showing read, and 0 where it is 90 ns or more before it. Between the
       two either value passes. After the write both flags 0
   * - ``presetn`` alone, both resets
     - 19 replays with ``presetn`` asserted for 120 ns at the same points,
       the last with a write of 1 in the first cycle after the release, and
       four with both resets together
     - both flags 0 in the first access after the release, which waits for
       the bank
   * - clear in ``rst_n``
     - ``rst_n`` held once flag A is set, a write of 1 to both flags in the
       reset, then a read in the first cycle after the release
     - the write without ``apb_pslverr``, then ``STATUS`` bit 1 set with both
       flags 0, and both flags 0 after the release
   * - whole case again
     - ``fullscale_r7`` after all resets
     - every record word, both flags set, and clear after a write of 1
   * - clear with the paths idle
     - ``fullscale_r7`` stopped after its first clipped symbol (3,908
       samples) for 12,000 cycles with ``CTRL.enable`` at 1, a write of 1 to
       both flags, 40 reads with 50 ``pclk`` cycles between them, then the
       rest of the case
     - both flags and ``STATUS`` bit 0 set before the write, both flags 0 and
       bit 0 set in every read after it, every record word, and both flags
       set again by the second clipped symbol

In the last part no symbol is in flight, so both FFT paths are idle and their
unit gates are closed while the flags are cleared and read. A hold stage
left high behind a closed gate, or a flag that took its clear only while its
path's clock runs, would show the flag again after the clear. The part
``disable`` clears the flags with the engine off, and the part ``writes``
after the whole case with the engine on, but neither sees a saturation after
the clear without a reset or an enable in between.

The bounds for ``rst_n`` follow from the specification. A read shows a flag
90 ns or less after the saturation, so an assertion 90 ns or more before the
first showing read comes before the saturation. A read never shows it 65 ns
or less after the saturation, so an assertion 30 ns or less before that read
comes 35 ns or more after the saturation, later than the 30 ns that the
specification gives for a flag to be kept.

Results
-------

Measured by ``make eco-b-function`` at the working copy of 2026-12-25, on
``build/eco_b/src`` (``WORD_WIDTH`` 14) with the Verilator build of the
sign-off's bench options, four runs at a time. The extra bench was run
afterwards with the same build, one run at a time.

.. list-table::
   :header-rows: 1

   * - run
     - clk cycles
     - wall time (s)
   * - ``overflow``
     - 849,610
     - 3.8
   * - twelve runs of the bench
     - 4,663,115
     - 22.0
   * - ``windows``, ``fullscale``, ``alloc`` (extra bench)
     - 378,504
     - 2.9

The run printed that flag A first reads 1 at the replay's ``pclk`` edge 2,254
after the release and flag B at 2,268 (2,269 at the other phase). All four
writes that completed at a set edge left the flag set, and no lone saturation
was missed at any of the 23 phases. Of the 19 ``rst_n`` points, 8 lost flag A,
4 kept it and 7 lay between the bounds. The clear with the paths idle came
after 3,908 samples, and all 40 reads after it showed both flags 0.
``overflow`` also passes in the four-state simulator with the same cycle
count, and from random two-state starts of the block (seeds 7 and 11). The
other runs were not repeated there for this revision.

``make eco-b-function`` passed the lock, design, bench (all twelve runs),
coverage and mutant checks. All fifteen runs reached 99.3% of the lines and
98.1% of the branches, and the twelve alone the same. The mutant check's
items read::

    all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The survivors are 6, 12 and 26 of the ``all`` draw and 91 in control logic,
all outside ECO B. No mutant of either draw lies in the logic of ECO B, so
the mutant check does not measure ``overflow``. The changes by hand below do.

A copy of the bench that prints the FFT paths' ``sat_event`` and the flags,
which the sign-off's bench may not do, measured 49.1 to 68.4 ns from a lone
saturation to the edge that sets its flag over the 23 phases, so a read shows
it 69.1 to 88.4 ns after the saturation. That measurement was made on an
earlier revision of the copy and was not repeated.

Each change below was made by hand in a copy of the patched RTL and failed
``overflow``. Only the last one was run on this revision of the run, in a
Verilator build outside the repository.

.. list-table::
   :header-rows: 1

   * - change
     - first failing check
   * - hold of two ``clk`` cycles (``sat_delay_2`` left out)
     - lone saturations missed at phases 3, 6 and 10
   * - hold of one ``clk`` cycle
     - lone saturations missed at phases 4, 6 and 11
   * - hold stages without the enable
     - flag B 1 after the clear that follows the disable
   * - clear wins over the synchronized level
     - the writes at the set edges of flags A and B
   * - flags cleared while the ``clk`` domain is in reset
     - ``rst_n`` points that must keep flag A
   * - flags A and B swapped
     - ``STATUS`` after ``fullscale_r7`` and the calibration
   * - a read of ``STATUS`` with ones on ``apb_pwdata`` clears
     - the reads after the writes to other registers
   * - a write to any register clears
     - ``STATUS`` after the writes to other registers
   * - a clear taken only while the path's unit gate is open
     - the clears bit by bit after ``fullscale_r7`` (``STATUS`` 0x305 where
       0x205 is expected). The part with the paths idle, run alone, fails
       at each of its 40 reads
