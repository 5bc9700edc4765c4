Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second set of cases (C1 to C5) was
raised later against the same plan, and rows E1 to E5 came from the review
of the equalizer that fixed C1. Rows A1 to A16 came from the review of the
area recovery, which changed the schedule and storage of several units with
every result word kept. Rows S1 to S5 came from the review of the plan for
spare cells and the metal-only ECO C, and rows EC1 to EC6 from the review of
ECO C itself, which stand in a section of their own. Rows F1 to F9 came from
the review of the common factor taken from the equalized bins and trusted
decisions, which mended a symbol on part of the band and a step of gain
between symbols, both of which had locked the back-ends onto wrong
decisions. Rows F10 to F17 came from the review, in the model, of the change
that runs pass 1 twice from a held mean factor on a narrow range and takes
the first factor after enable from the references alone, and were brought up
to date, with rows F18 to F20, by the review of the two starts that a narrow
range now chooses between. Rows F21 and F22 came from the review, in the
model, of the gate on the first round's trusted sums and the clearing of the
held sums at a step between slots, which brought rows F10, F11 and F15 to F20
up to date. Row F23 came from the review of narrow symbols on any range, the
mend of F10, and row F24 from the review of the checks against the start of
two rounds, which brought rows F18 to F23 up to date. Rows F28 to F34 came
from the review of the start search by fit, before its RTL was written,
which brought rows F18 to F27 up to date. Rows F35 and F36 came from the
review of the ranking on one block with the loads inside the ranking passes
and of the training slot's group mean, before their RTL was written, which
brought rows F28, F30, F33 and F34 up to date. Each row gives the
failing case, the
change in the specification, and the bench run or layout run that covers it.
Bench runs are named as in the testbench's run table, and cases as in
``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Windows at 11 and 25 samples into a 36-sample prefix turn the symbol
       by 25 and 11 samples, a phase ramp of 17.6 and 7.7 degrees a bin. No
       scalar factor removes it, and the slicer fails from the first bins.
     - serious
     - Each reader takes its window in rotated order, sample n at
       s + o + ((n + d) mod 512), so the FFT sees the unrotated symbol.
     - bench ``windows`` (case ``windows_r1``), ``lte`` (windows at 0 and at
       the full prefix), against the model
   * - R2
     - Allocation from symbol 2, frequency hopping, or an enable in mid-slot
       make symbols add into sums that the slot never wrote (another slot's,
       or random after power-up), and unused subcarriers divide 0 by 0.
     - serious
     - The range is fixed for the whole enable, the first symbol of a slot
       writes every subcarrier (zero where unused), symbols are dropped until
       a first-in-slot descriptor, and the reduction marks Sxx = 0.
     - bench ``alloc`` (case ``alloc_r2``), ``sync``; gate simulation from
       random memories
   * - R3
     - A radix-2 divider needs about 9,600 cycles for 600 divisions, so the
       next slot's pass 2 waits 6,500 cycles and the ring overflows at the
       real rate.
     - serious
     - A divider on normalized 16-bit mantissas that accepts a division every
       four cycles; reduction budget 2,500 cycles against about 3,000.
     - bench ``workload`` (``bench_path_cycles`` over two slot boundaries),
       ``lte`` at the real rate with no capture-full
   * - R4
     - A symbol with no used resource block gives P = Q = 0, so the factor
       becomes 0 and the next symbol's decisions collapse.
     - serious
     - The factor is loaded only when Q and P are not zero.
     - bench ``alloc`` (empty symbol between data symbols)
   * - R5
     - ``rst_n`` alone during a twiddle write lets the stale request complete
       after release at a new address; ``presetn`` alone after an odd number
       of writes makes a phantom write of 0 to word 0.
     - serious
     - Both ends of every handshake are cleared by either reset, the other
       domain's reset arriving through a synchronizer; a pending request is
       withdrawn before the error is returned.
     - bench ``reset_both`` (each reset in each cycle of a twiddle transfer),
       and ``rst_n`` alone in its second part
   * - R6
     - A four-sample burst under ECO A meets a reader on its bank, a sample is
       lost, and a constant writer grant lets synthesis remove the stall
       path, so ECO A cannot stay inside the arbiter.
     - serious
     - A two-entry slice drives ``smp_ready`` and obeys a writer grant that
       depends on free space; ``capture_arbiter`` is a hierarchy boundary.
     - ECO A bench run ``bursts`` (bursts of four at the real rate and
       back to back, no sample lost); the ECO A run record gives the cells
       added and moved
   * - R7
     - At ``WORD_WIDTH`` 16 one full-scale ``|Z|^2`` reaches 2^31, so two symbols
       wrap a 32-bit Szz and a failing module reads as good.
     - serious
     - Szx is scaled by 1/4 and Szz by 1/16, so 14 full-scale symbols fit;
       accumulators saturate and set an overrange bit that the reduction
       reports.
     - case ``fullscale_r7`` (run ``windows``)
   * - R8
     - The capture column left a 23 um corridor for at least 118 signals past
       the inner banks, and the grant route was over 700 um.
     - serious
     - A north-south channel of at least 100 um between the capture column
       and the FFT column, with about 750 um of grant route in 7 ns.
     - global-route runs with the congestion of that channel
       (``runs/global_route.rst``); the grant path meets setup in the sign-off
       (``runs/signoff_base.rst``)
   * - R9
     - Under ECO A window A can finish a slot after window B, and a reduction
       started by B alone reads A's sums while A still writes them.
     - serious
     - The reduction starts when both back-ends have finished the slot's last
       symbol.
     - the base reduction waits for both back-ends (every bench run); ECO A
       bench run ``late_b`` (offsets 4 and 36 or 44, window B's samples held
       for 8,000 cycles)
   * - R10
     - Clock leaves built to the fanout limit of 8 leave no room for the ECO
       flops on a frozen tree.
     - serious
     - Leaves that drive ``capture_arbiter``, the saturation logic and
       ``STATUS`` hold at most 5 sinks (6 before the area recovery, when
       ECO B's three saturation flops of a path found two leaves).
     - leaf-slot check of ``make owncheck`` on the routed layout; the ECO
       layout runs (``runs/eco_a.rst``, ``runs/eco_b.rst``) join every new
       flop to an existing leaf within the fanout limit, and the frozen
       clock tree check of each ECO sign-off
   * - R11
     - A registered ``smp_ready`` that falls only at zero free space accepts a
       second sample after a word is freed and overwrites a needed sample.
     - serious
     - The writer stores from the slice only while the ring has room, and
       free space is counted with the slice for ECO A.
     - bench ``workload`` (ring full at every symbol, checked against the
       model)
   * - R12
     - ``rst_n`` alone drops ``res_valid`` in mid-record, against the rule
       that a started record is completed.
     - minor
     - The specification states that ``rst_n`` cuts the record short and
       clears the consumer too.
     - bench ``reset_both``, second part (reset in mid-record)
   * - R13
     - 100 ns is 11.5 ``clk`` periods, not 12.
     - minor
     - Minimum reset length 120 ns (6 ``pclk``, 13 ``clk`` cycles).
     - bench ``reset_both``, all three parts, at that length
   * - R14
     - The die was sized at 46% before scan, which adds about 0.09 mm2.
     - minor
     - Utilization is measured after placement with scan, and the outline is
       fixed at RTL freeze.
     - floorplan check in CI (45.8% placed)
   * - R15
     - The SRAMs' input hold at the slow corner (0.8 to 1.07 ns) exceeds a
       flop's clock to output, so every macro input misses hold.
     - minor
     - One delay cell per macro input is budgeted at the pin edges; hold is
       repaired at both corners.
     - hold at every corner in the sign-off, after the routed hold ECO
       (``runs/layout_4.rst``, ``runs/signoff_base.rst``)
   * - C1
     - The slicer decides before per-subcarrier equalization, so a subcarrier
       with a gain of 1.1 in a noise-free 256QAM slot slices levels 11 and 13
       wrongly and reports about 7.7% EVM where zero-forcing gives 0%.
     - serious
     - Each subcarrier is decided after its own zero-forcing equalizer from
       the slot before, kept in spare words of the sums macros and written
       by the reduction (specification, Equalizer). Rows E1 to E5 review
       that change.
     - case ``ripple_c1`` against the model
   * - C2
     - A factor that removes amplitude per symbol hides a slot in which seven
       symbols are 5% high and seven 5% low, which reads 0% EVM.
     - serious
     - The sums take Za, rotated by the symbol's phase alone and scaled by
       one gain for the slot; the full factor is used only for the decision.
     - bench ``cases`` (case ``amplitude_c2``, about 5% EVM)
   * - C3
     - Enabled in mid-slot with the next slot's first descriptor sent early,
       the engine paired that descriptor with the current slot's last
       symbol, and every later symbol took its neighbour's descriptor.
     - serious
     - The first descriptor pairs with the next symbol start tagged long
       prefix written after the descriptor is complete; earlier starts are
       dropped.
     - bench ``sync``
   * - C4
     - The rotation d = prefix length - offset needs the prefix length, which
       differs between LTE (40) and NR (44) for the long prefix.
     - serious
     - ``CP_LENGTH`` holds the normal and long prefix lengths, captured with
       the offsets.
     - bench ``lte`` and ``workload`` (LTE and NR prefixes)
   * - C5
     - Floored sums make D = Sxx Szz - ``|Szx|^2`` slightly negative for a
       perfect subcarrier used once, which an unsigned normalizer turns into
       a huge EVM.
     - serious
     - D is computed signed with one more bit and clamped at zero before the
       division.
     - bench ``cases`` (case ``single_c5``)
   * - E1
     - An equalizer estimated from the slicer's own decisions settles on a
       wrong value: a subcarrier 2 dB low in 256QAM decides the levels 1 to
       15 as 1, 3, 3, 5, 7, 9, 11, 11, estimates a gain of 1.01 from them and
       keeps 6 of 8 levels wrong, about 6.6% EVM for a clean signal. A
       +-2 dB band keeps 45% of its decisions wrong after 20 slots.
     - serious
     - The first slot after an enable or ``rst_n`` trains the equalizers from
       the reference subcarriers alone, whose points are known; later slots
       follow from decisions within the decision margin.
     - cases ``ripple_band_256``, ``ripple_band_64`` and ``enable_first``
       against the model
   * - E2
     - The mean of E(j) carries the ratio of the slot gain (first data
       symbol) to the slot's mean gain. With the first symbol 5% high every
       other slot reads 2.6% for 1.3%, and 5% low makes the loop collapse
       (1.3%, 15%, 59%).
     - serious
     - The reduction also computes each window's mean coefficient Cm, and
       decisions use the factor scaled by Cm, so E(j) corrects only the
       channel's shape.
     - case ``amplitude_c2`` over several slots against the model
   * - E3
     - A subcarrier with little energy in the slot before (one inner 256QAM
       point) gets an equalizer about 8% rms off, and an unused resource
       block resets its equalizers to unity.
     - moderate
     - A subcarrier with Sxx below half a point of mean power (2^23) keeps
       its earlier equalizer, which the reduction reads back before each
       write. One reference point passes the bound.
     - case ``channel_step`` (allocation and channel change between slots)
       against the model
   * - E4
     - An enable set again while an aborted record still waits for the
       consumer has no stated outcome: the record's N, the new slot's sums
       and the record number are open.
     - moderate
     - The rising enable is held off while the reduction is busy, so the
       engine starts only after the aborted record's last word is taken and
       the sums are released, and then starts as after any enable. Because
       the start, and with it the capture of the configuration, can now come
       long after the enable, the interface forbids configuration writes
       from the enable until ``STATUS.busy`` reads 1. The interface states
       the outcome of such a write: the old or the new value at this start,
       bit by bit in silicon, with the record's framing kept.
     - second part of run ``backpressure``, which a copy of the RTL without
       the interlock fails; its third part writes ``FIRST_SC`` after the
       enable, while busy, and while the start waits, and a copy of the RTL
       that reads the configuration again while enabled fails it
   * - E5
     - Q3.13 ends at -12 dB, and per-component saturation of C = 0.2 at 30
       degrees gives (4.0, -2.5) for (4.33, -2.5).
     - minor
     - E(j) and Cm are Q4.12, which reaches -18 dB; a deeper notch is
       stated as a limit.
     - specification, Equalizer
   * - A1
     - Pass 2 as first written cannot keep an odd subcarrier's sums word
       in the one read register of sums 0: a pair word read between its
       read and its write replaces it (reads at Re and Re + 3, pair word
       at Re + 4, odd write at Re + 6).
     - serious
     - The specification gives the port schedule: for the pair whose even
       bin is read at cycle t, pair word t + 1, even read t + 9, even
       write t + 12, odd read t + 13 and odd write t + 15, one access in
       each cycle of the period. Each update finds its own word in the
       read register, with no cycle to spare, and a write does not read.
     - every case with equalizers (``ripple_c1``, ``ripple_band_64``,
       ``ripple_band_256``, ``channel_step``) bit-exact on the bench
   * - A2
     - The reduction's read-parity rule, as written, allows a pair word
       read after a sums read in the same group, so the first stage would
       take the pair word as Szx, and the register that keeps the old pair
       word until its write is not named.
     - moderate
     - None in the RTL. In a group the port carries a pair word read in
       the first cycle, a sums read in the second and a pair word write in
       the fourth, and the old pair word is taken into the pair's write
       registers in the third cycle, before the sums read replaces it. The
       specification states this order.
     - run ``backpressure`` (a copy of the RTL without the parity rule
       fails it) and the cases with kept equalizers (``channel_step``)
   * - A3
     - The capture readers' first stage takes one word of four banks that
       stand on both lane channels, so it cannot be within 50 um of every
       bank's pins as the timing plan's rule asks.
     - moderate
     - The timing plan budgets this path on its own: one AND-OR level
       from the banks into the reader's first stage.
     - placed timing of attempt 4, +1.38 ns from ``u_bank2`` into
       ``u_reader_b``
   * - A4
     - The read registers to the reduction's first stage and on to the
       sums data inputs, and the descriptor's read multiplexers to the
       back-ends, have no budget, and both cross the middle channel.
     - moderate
     - The timing plan lists each unregistered path with its placed slack
       at the slow corner with derates and uncertainty.
     - placed timing of attempt 4 (+1.27 ns and +1.66 ns); sign-off
       timing of the routed base
   * - A5
     - With one cell for a code or reference signs, a reference block
       without a word after one with word 0xFFFFFF would read stale signs
       if the header cleared only bits [3:0].
     - moderate
     - None in the RTL, which reads signs only from a flagged cell and
       clears codes and flags with the header. The specification states
       both.
     - second pass of run ``alloc``, which sends ``alloc_r2`` behind a
       dropped descriptor that leaves the word 0xFFFFFF in blocks 18 and 19,
       used without a word in symbol 8 (a copy of the RTL that read a
       cell's signs without its flag fails it); case ``crowded_s5``
   * - A6
     - The bank 1 write address "formed from their difference" is wrong
       where the difference changes sign from one butterfly to the next.
     - moderate
     - Wording: the RTL registers the bank 1 address from the bank 0
       address and the exclusive OR of the two read addresses. The
       specification says so.
     - every case, whose bins pass all nine stages, bit-exact
   * - A7
     - The margin before the next slot's pass 1 waits, 206 cycles,
       assumes the load's full budget of 576 cycles.
     - minor
     - The specification uses the shortest load (about 520 cycles) and
       gives about 140 cycles.
     - workload run (paths a few cycles apart)
   * - A8
     - The load of samples 0 to 255 through the butterfly would halve
       them if they entered with a zero partner.
     - minor
     - None in the RTL, which writes them from the sample line unchanged.
       The specification says so.
     - every case, bit-exact
   * - A9
     - The equalizer write three groups after the read meets its group
       with no cycle to spare, and the group's schedule is not given.
     - minor
     - No change. The bench compares every equalizer through the cases.
     - cases with equalizers, bit-exact
   * - A10
     - Choosing the oldest of the tails by a plain compare fails across
       the wrap of the 11-bit pointers (tails 2040 and 5).
     - minor
     - None in the RTL, which compares the distances behind the write
       pointer. The specification says so.
     - runs ``workload``, ``windows`` (with ``fullscale_r7``) and ``alloc``, in which
       the ring fills while the pointers wrap (a copy of the RTL that took
       the oldest by a plain compare stops taking samples in each); case
       ``crowded_shift``
   * - A11
     - The reader's bank select (the bank below the read address) and its
       rotation rest on the read address and the configuration holding,
       which the specification did not state as rules.
     - minor
     - The specification states that ``CONFIG`` and ``CP_LENGTH`` hold
       while the engine is enabled, as the interface has them.
     - runs ``windows`` and ``lte``, which write ``CONFIG``,
       ``CP_LENGTH``, ``FIRST_SC`` and ``GAIN_INIT`` to other values once
       the engine runs (a copy of the RTL that loads the offsets and prefix
       lengths while enabled fails both); cases ``windows_r1`` and
       ``lte_slot`` for the bank select and rotation
   * - A12
     - The twiddle register's place and the route to it are not stated.
     - minor
     - The specification says that it takes the macro output through one
       AND-OR select.
     - placed timing of attempt 4 (+1.18 ns into ``twiddle_4``)
   * - A13
     - Only the 512x64's data setup was given, and the data hold now
       falls on adder outputs.
     - minor
     - The timing plan gives the two-port 256x32's data setup and the
       hold of both.
     - hold at both corners in the sign-off of the routed base
   * - A14
     - The split behind partial products of W + 8 bits is not stated.
     - minor
     - The specification states the split by the twiddle's low and high
       byte.
     - case ``fullscale_r7`` (run ``windows``), whose clipped symbols drive the butterflies to
       full scale (a copy of the RTL with partial products of W + 7 bits
       fails it in 13 words and passes every other run). No test in the
       repository compares the butterfly alone
   * - A15
     - Where the divisions read ``|p|`` once the shared register holds the
       radicand is not stated.
     - minor
     - The specification names the 16-bit registers that the divisions
       read, and Q as the gain's source.
     - every run, since each symbol's factor decides its points (a copy of
       the RTL whose first division reads the shared register fails
       ``workload``, ``lte``, ``windows``, ``alloc`` and ``fullscale``). No
       test in the repository compares the solver alone
   * - A16
     - Pass 1 went from 325 to 324 cycles without a reason.
     - minor
     - The pipeline of pass 1 now ends at stage 12; the table says so.
     - bench figure ``path_cycles`` (3,765 in run ``layout_12``)
   * - S1
     - A spare flop on a leaf kept for ECO flops takes one of its free
       slots, and once ECO B's synchronizer stages join such a leaf it goes
       past the fanout limit of 8.
     - moderate
     - The clock tree step moves every spare flop off a kept leaf, to a
       neighbouring leaf of the same parent with room or to a copy of its
       driver. Kept leaves hold at most five sinks.
     - leaf and kept-slot report of the leaf check on the clock tree's
       database (CI), and the leaf check after each ECO
   * - S2
     - A spare flop behind a unit clock gate (an FFT path is idle about
       1,415 of 4,103 cycles) would give a register made in metal an enable
       that its RTL lacks.
     - moderate
     - Spare flops take their clock from the clock port's net before the
       tree is built, so they lie on ungated leaves of their domain.
     - leaf, gate and domain of every spare flop in the leaf check (CI);
       ECO B run ``overflow`` clears both flags while the engine is
       disabled, and again with the engine on and both FFT paths idle
       between the two clipped symbols of ``fullscale_r7``. The flags read 0
       in 40 reads with 50 ``pclk`` cycles between them, and the second
       symbol sets them again
   * - S3
     - Spares at 1% of the core with their tie cells, and the ECO cells,
       would bring base + A + B to 46.0% routed before repair.
     - moderate
     - The spares are sized from the routed headroom, and the reset
       repeaters and clock leaves that they bring are counted with them.
     - utilization in the floorplan check (CI) and the routed utilization
       of each revision in its sign-off
   * - S4
     - A net routed anew onto a minimum-size spare input can break the
       antenna ratio, and no diode may be added in metal.
     - moderate
     - Every cluster has a spare diode. The metal-only stage connects the
       nearest free one to a net with a violation and routes it again.
     - antenna check of the ECO C stage and of its sign-off
   * - S5
     - The router moves neighbours and clock trunks to make way, which the
       frozen clock-tree item does not compare, and a hold miss would have
       no delay cell to cure it.
     - moderate
     - The changed nets are routed with every other net held as fixed
       wiring, and only their wiring is spliced into ECO B's DEF.
     - wiring comparison of clock and reset nets in the ECO C record, and
       hold at the fast corner in the ECO C sign-off

   * - F1
     - 256QAM on one or two resource blocks has about three trusted points a
       symbol. A factor from them alone carries a noisy common phase into Za,
       and at 3% of noise a slot read 4.5% against 1.9% of the points sent.
     - serious
     - Pass 1 keeps P and Q over every decision beside Pt and Qt over the
       trusted ones, and the solve takes the trusted pair only where at
       least 16 trusted decisions find the factor off by 2^-5 or more.
     - model test ``test_one_block_256_reads_its_noise``
   * - F2
     - A ``GAIN_INIT`` that leaves Ye at zero (mantissa 0, or 0x4000 with
       shift 31) never loads a factor, and every slot reads 0.00%. One that
       saturates Ye (0x4000 with shift 0) corrects too little at each
       reference symbol.
     - serious
     - The range of ``GAIN_INIT`` is withdrawn. The first solve after enable
       takes its sums from the references alone, measured on the bins as
       they are, so a slot that begins with references reads the same for
       any ``GAIN_INIT``. Data ahead of the first reference is F12.
     - model test ``test_gain_init_leaves_reference_slots_unchanged``
   * - F3
     - After enable, a slot that opens with 256QAM or 64QAM data before its
       first reference pulls in from a narrower range of ``GAIN_INIT`` than
       before. Those symbols are not counted in the training slot, and the
       first reference symbol corrects the factor.
     - minor
     - Superseded by F12, which found that these symbols still set the
       training slot's gain.
     - as F12
   * - F4
     - The ranges of a trusted decision (14% too small to 20% too large,
       8 degrees) hold without noise. With 1% of noise -12%, +16% and 7.6
       degrees decided right, -14% did not.
     - moderate
     - The specification says that the ranges hold without noise.
     - cases ``gain_step_256`` (steps of 10%) against the points sent
   * - F5
     - A symbol of outer 256QAM points alone has no trusted decision, and a
       step on it is decided as the old method did.
     - minor
     - None needed. It takes P and Q over every decision, as every symbol
       with fewer than 16 trusted decisions does.
     - model test ``test_flat_step_256_with_data_in_first_symbol``
   * - F6
     - The solve's length and the window path total were not given.
     - minor
     - The throughput table gives 130 cycles for the choice, the solve and
       the formation of Fd, 3,912 in all, and 3,990 for a narrow range of
       ten resource blocks.
     - bench figure ``path_cycles``, which the workload of 24 blocks gives.
       No named bench run measures a narrow range yet.
   * - F7
     - ``inverted_p25`` no longer drove the decision factor next to the
       clamp, so the change of ``Z_MIN`` in ``equalizer_apply`` it was built
       for would go unseen.
     - moderate
     - The case is rebuilt from new exact bins that reach Fd.re = -32,762
       under the new pass 1.
     - model test ``test_inverted_factor_meets_threshold_when_clamped``
   * - F8
     - At a level of 1/128 and ``WORD_WIDTH`` 14, trusted decisions alone
       read 8.8% against 7.9% of the points sent.
     - minor
     - As F1.
     - as F1
   * - F9
     - No drift of ``|u|`` or g over 210 symbols, P and Q within their widths at
       a saturated Ye, mixed orders, QPSK-only trusted points, DC and the
       training slot: no failing case found.
     - none
     - None needed.
     - existing cases
   * - F10
     - The choice between one pass and two follows ``rb_count``, not the blocks
       that a symbol uses, so the lock onto wrong decisions that the change
       mends on a narrow range remains on a symbol of few blocks in a wide
       range. On 24 blocks with references in symbol 0 and 256QAM on a random
       run of 1, 2, 4 or 8 blocks in the others, +3 and -3 degrees in random
       order and 0.5% of noise, 10, 10, 10 and 8 of 10 runs (model, seeds 1 to
       10) read a slot above 1.2 times the EVM of the points sent (1.7% to
       4.2% against 0.32% to 0.51%). Steps of +-5% instead gave 9, 6, 4 and 0
       of 10 runs, worst 1.55 times.
     - serious
     - A symbol that uses up to ten blocks is narrow on any range, except one
       that opens a slot on a range of more than ten blocks, whose pass 2
       writes every subcarrier of the range (two rounds alone would take
       4,006 cycles). Pass 1 skips the blocks of code 0, and pass 2 does
       except in a symbol that opens a slot, so a narrow symbol keeps the
       path of a ten-block range (3,990 cycles in the throughput table), and
       the factor of every symbol joins the mean sums. Now 1, 0, 0 and 0 of 10
       runs on 1, 2, 4 and 8 blocks read high (seeds 1 to 10), where 10, 10,
       10 and 7 did, and with the run of blocks fixed for a slot and four
       signals at ``WORD_WIDTH`` 14, 1 of 96 slot codes against 85. Open: a
       slot's first symbol of few blocks on a range of more than ten blocks
       still takes one pass 1.
     - model test ``test_few_blocks_of_wide_range_follow_steps`` on 1, 2 and 8
       blocks, and bench case ``few_blocks_24``
   * - F11
     - On 9 or 10 blocks the range was wide, and a 256QAM symbol has fewer
       than 16 trusted decisions about once in 300 (14 were seen on 108
       subcarriers). After a step of 6 degrees it took P and Q over wrong
       decisions, and 6 of 20 runs at 9 blocks and 2 of 20 at 10 read high.
     - serious
     - The narrow limit is ten blocks, the most that four passes 1 fit in
       the 4,000 cycles (3,990 in the throughput table). Steps of +-3 degrees
       and +-5% at 9 and 10 blocks, at 0.5% and 1% of noise, read their noise
       in all 160 runs (model, seeds 1 to 20). What remains is on 11 to 13
       blocks, which take the wide rule: at 1% of noise and +-3 degrees, 1 of
       20 runs at 11 blocks and 2 of 20 at 13 read high (worst 1.32 times,
       1.29% against 0.98% in slot 1 of seed 5), none at 12 or 16, and none
       at 0.5% of noise or with steps of level. Narrow ranges gives no rate
       for the reason of the limit. With F21 and F22, 2, 1 and 1 of 20 runs
       on 11, 12 and 13 blocks read high, none on 9, 10 or 16. A symbol of 11
       to 16 used blocks now runs two rounds from the factor before (a middle
       symbol, 3,880 cycles at 16 blocks), and none of the 20 runs on 11, 12,
       13 or 16 blocks reads high.
     - model test ``test_narrow_steps_read_their_noise`` at 9 and 10 blocks,
       ``test_thirteen_blocks_phase_steps_read_their_noise``, and bench case
       ``phase_step_11rb``
   * - F12
     - A first symbol of data after enable reached later slots through the
       slot gain and, on a narrow range, the mean sums, both taken from a
       factor decided with ``GAIN_INIT``. With references in symbols 1 and 7
       of the first slot and in symbol 0 of later slots, and 1% of noise, 24
       blocks at 8 times read 13.1% and 16.0% before recovering, and at 1,024
       times 15% to 55% in every later slot.
     - serious
     - The solve that measures the factor sets the slot gain as a slot's
       first symbol does and clears the current and the held mean sums. At
       ``GAIN_INIT`` 1/64, 8, 16 and 1,024 times on 1, 2, 4, 8, 9, 10 and 24
       blocks, every slot after the training slot now gives the same EVM as
       at the nominal ``GAIN_INIT``, within 1.02 times the points sent
       (model, seed 3), although the first symbol takes 22 to 572 wrong
       decisions.
     - model test ``test_data_ahead_of_references_at_any_gain_init`` on 1, 2,
       9 and 24 blocks
   * - F13
     - The held factor, the mean of the slot before, lags a drifting phase by
       7 to 21 symbols. At 0.25 degrees a symbol and 0.5% of noise, 1 and 2
       blocks read 1.9% to 6.1%, and at 0.5 degrees 1, 2 and 8 blocks read
       3.6% to 8.2%, all against 0.5%.
     - serious
     - A narrow range chooses its start. Pass 1 from the factor before and
       pass 1 from the held factor each sum D, and the held start is kept only
       if its D is smaller. Drifts of 0.25, 0.5, 1 and 2 degrees a symbol on
       1, 2, 8, 9 and 10 blocks now read within 1.02 times the points sent
       (model, seed 5). A drift with steps on top is F19.
     - model test ``test_narrow_drift_reads_its_noise`` at 0.25, 0.5 and 1
       degree a symbol on 1, 2 and 8 blocks
   * - F14
     - A step of 1 dB at a slot boundary on a narrow range was measured by the
       slot's reference symbol, but the held solve of the next symbol went
       back to the mean of the slot before, 12% off. That slot read 6.0% to
       7.4% against 0.45%, and a step of -1 dB locked 1 and 2 blocks for good.
       A step onto a slot that begins with data locked 1 and 2 blocks at
       -1 dB.
     - serious
     - As F13, with the first of the two rounds taking a single trusted
       decision 2^-4 off in every slot. Steps of +-0.5 and +-1 dB at a slot
       boundary on 1, 2, 8 and 10 blocks read within 1.02 times the points
       sent (model, seed 5). Over seeds 1 to 10, +-1 dB after a reference
       symbol read high in none of 60 runs on 1, 2 and 8 blocks, and onto
       data in none of 40 on 2 and 8 blocks. One block onto data is F20.
     - model tests ``test_narrow_level_step_after_references`` and
       ``test_narrow_level_step_onto_data`` at +-1 dB on 1, 2 and 8 blocks
   * - F15
     - On one block, with 1% of noise and +-3 degree steps, 13 of 1,200
       records after the training slot read above 1.2 times the points sent,
       all in slot 1, with pass 1 started from a held factor 3 degrees off.
     - moderate
     - Mended with F18 (see F21).
     - as F21
   * - F16
     - Four model tests failed on the changed model. In ``floored_d2`` the
       reference block of the first symbol loaded a factor, in
       ``inverted_p25`` Fd was (-24,097, 1) rather than (-32,762, 0),
       ``ripple_band_256`` had 2,990 wrong decisions in its training slot
       against 2,986, and the committed cases no longer matched the model.
     - moderate
     - ``floored_d2`` and ``inverted_p25`` were rebuilt for a first solve on
       the references, the training count was updated, and the cases were
       generated again before the RTL followed.
     - model tests ``test_floored_sums_leave_two``,
       ``test_inverted_factor_meets_threshold_when_clamped``,
       ``test_band_256_at_floor_from_third_slot`` and
       ``test_committed_cases_are_current``
   * - F17
     - Without failure on the model with the two starts: ``GAIN_INIT`` from
       1/512 to 1,024 times with a reference first symbol (records equal to
       the nominal ones), random +-3 degree and +-5% steps on 2, 4, 8 and 10
       blocks at 0.5% and 1% of noise (320 runs), +-5% steps on one block
       (40 runs), 16QAM and 64QAM with +-3 degrees on 1, 2 and 8 blocks (60
       runs), slots of 16 and 20 symbols with +-3 degrees or 0.25 degrees a
       symbol on 1, 2 and 8 blocks (78 runs), and +-3 degrees with no
       reference after the training slot on 2 and 8 blocks (20 runs). Windows
       A and B were compared in each. D holds 120 subcarriers at full scale in
       24 bits (71,328 a subcarrier at most, for a reference point against a
       saturated Ye) of its 25, Su and Sg keep their widths (245,760 and
       983,010 for 15 symbols), and both path tables add up (pass 2 is 2N +
       N / 2 + 20 cycles in each). A tie of D keeps the factor before, as the
       specification says. Not run on their own: a held solve that loads
       nothing (only a zero Su can cause it), an enable in mid-stream, and
       the RTL on any of these cases.
     - none
     - None needed.
     - model tests ``test_gain_init_leaves_reference_slots_unchanged`` and
       ``test_narrow_steps_read_their_noise``
   * - F18
     - The two starts make one block worse under steps of phase. On one block
       with +-3 degree steps and 1% of noise, 20 of 100 runs read a slot above
       1.2 times the points sent (model, seeds 1,000 to 1,099), against 2 of
       100 with the held factor alone and 100 of 100 before the held factor.
       Over 400 runs, 110 of 1,200 records read high, in slots 1, 2 and 3
       alike (36, 43 and 31), worst 6.1 times. At 0.5% of noise 1 of 20 runs
       does (seed 17 reads 2.67% against 0.50% in slot 3), and with no
       reference after the training slot 1 of 10 (1.22 times). Two blocks at
       1% of noise read high in 2 of 40 runs (seeds 1,000 to 1,039, worst 4.0
       times). Most of it comes from the first-of-two rule, which now takes a
       single trusted decision 2^-4 off in every slot, and one block has about
       three. The rest comes from D, which on twelve points does not rank the
       starts once some decisions are wrong, because a wrong decision lies as
       close to its point as a right one. In seed 17 symbol 38 started from a
       factor 7.4 degrees off (D of 2,930) rather than from the held one 3
       degrees off (3,672).
     - serious
     - Open. Each variant below was tried in a copy of the model and none
       mends this case without breaking another. The first-of-two rule in
       the first slot alone, as before, left 8 of 100 runs high but failed 17
       of 48 runs of +-1 dB at a slot boundary (F14). The rule with at least
       two trusted decisions left 13 of 100 high and failed 6 of 48. The rule
       at 2^-3 left 91 of 100 high. A sum of ``|Ye - X|^2`` in place of D
       left 18 of 100 high, and keeping the factor before only where its D is
       below half the held one's left 18 of 100 high and failed 4 of 16
       drifts. The specification should not change until a rule passes this
       case together with F13, F14 and F19.

       Mended by F21: 4 of the 100 runs at 1% of noise read high, and none
       of the 40 on two blocks. With F24 the same 4 of 100 read high.

       Mended by F28: the model test reads within its bound.
     - model test ``test_one_block_phase_steps_read_their_noise``
   * - F19
     - A drift of the common phase with random +-3 degree steps on top is
       not followed on a narrow range. At 0.25 degrees a symbol and 0.5% of
       noise, 9, 6 and 5 of 10 runs on 1, 2 and 8 blocks read high, and at
       0.5 and 1 degree 9 to 10 of 10 on each (worst 25.6 times). The model
       before the held factor failed this case as well (10 of 10 on one
       block, 7 of 10 on eight at 0.25 degrees), and a wide range of 24
       blocks read its noise in 5 of 5 runs at 0.25 degrees. The held start
       lags the drift and the start before is a step off, so neither lies
       within the outer points' margin.
     - moderate
     - Open. The two starts mend a drift or a step alone but not both
       together. With F21 and F22, seeds 1 to 10 read high in 9, 3 and 4 of
       10 runs on 1, 2 and 8 blocks at 0.25 degrees, and 9 to 10 of 10 at 0.5
       and 1 degree. With F24, 48 of 90 runs at 0.25 degrees on 1, 2 and 8
       blocks read high (seeds 1 to 30) against 42 before, and seed 2 at 0.5
       degrees reads high again on 8 blocks (1.72% against 0.54% in slot 2,
       window B), where the first-round check kept a start that decided
       closer than a first round that was itself 9 degrees off.

       Mended by F28: the test passes on 1 and 8 blocks, no longer a listed
       miss, and bench cases ``drift_steps_1rb``, ``drift_steps_2rb`` and
       ``drift_steps_8rb`` read every code within its bound.
     - model test ``test_narrow_drift_with_steps_reads_its_noise`` at 0.5
       degrees a symbol on 1, 2 and 8 blocks, a listed miss on 1 and 8
       blocks
   * - F20
     - A step of level between slots onto data can lock one block. With the
       training slot's reference symbol alone, +1 or -1 dB from slot 2 on one
       block read high in 4 of 20 runs (model, seeds 1 to 10), worst 4.40%
       against 0.55% in slot 2, and slot 3 recovered. With the level at 1.1,
       1.0, 0.9 and 1.0 in slots 2 to 5, window B of one block reads 12.9%
       and 11.5% in slots 3 and 4 against 0.5% (seed 5). Two, 8 and 10 blocks
       read their noise in both cases, where both earlier models failed the
       steps of 10% on 1, 2 and 8 blocks. Steps of 20% onto data lock 1, 2, 8
       and 24 blocks alike, which lies outside the 14% to 20% that the
       trusted decisions hold.
     - moderate
     - Mended by F24. Steps of 20% onto data need a reference symbol and
       are not a fault of the narrow range. With F21 and F22, +1 and -1 dB
       read high in 2 and 1 of 10 runs, and the steps of 10% of seed 5 still
       read 4.19% in slot 3 (window A) and 12.88% and 10.05% in slots 3 and 4
       (window B) against 0.5%. With the retry of F24 none of the 20 runs
       reads high, nor the steps of 10%.
     - model tests ``test_one_block_level_steps_onto_data`` (+1 dB, seed 7,
       and the steps of 10%) and
       ``test_one_block_level_step_onto_data_retries_its_start``, and bench
       case ``level_step_data_1rb``
   * - F21
     - On one block with +-3 degree steps and 1% of noise over 36 slots, 44 of
       280 slot codes read above 1.2 times the points sent (four signals,
       ``WORD_WIDTH`` 14), where the points sent read 0.9% to 1.0%. The first
       round took the trusted sums from a single inner point that the noise
       put 2^-4 off about half the time (6.5% of the magnitude of the
       smallest 256QAM point), moved the factor by noise, and the second round
       fitted the wrong outer decisions that this factor gave.
     - serious
     - Inside a slot the first round takes the trusted sums only with Qt of
       at least 2^21, which carries about 2% of noise at 1% EVM. A symbol that
       opens a slot still takes a single trusted decision, since a step of
       level shows there: with the gate in every symbol, the level steps of
       F14 onto data failed on one block (seed 5, +1 dB, a lone point with Qt
       of 983,000). Now 3 of 280 slot codes read high at ``WORD_WIDTH`` 14 and
       2 of 280 at 16 (signals 0 and 2) and 4 of the 100 runs of F18 read
       high. None of F13 (seed 5, drifts on 1, 2, 8, 9 and 10 blocks) reads
       high, nor any of F14's 40 runs of +-0.5 and +-1 dB (seeds 1 to 10)
       after a reference symbol on 1, 2, 8 and 10 blocks or onto data on 2, 8
       and 10 blocks. Gates of
       2^19, 2^20 and 2^22, a gate at the slot's first symbol too, and a
       first round that always takes the trusted sums above the gate were
       tried in a copy of the model: 2^19 left 19 of 280 high, and the others
       broke F14 or left more of F22. With F24 the same 2 of 280 read high
       at 16.

       Mended by F28: no slot of the test reads high, and bench cases
       ``phase_noise_1rb_a`` to ``_c`` read every code within its bound.
     - model tests ``test_one_block_phase_steps_read_their_noise``,
       ``test_narrow_level_step_onto_data``, and
       ``test_one_block_phase_steps_at_one_percent``, a listed miss for the 2
       of 280 slots that remain, and bench case ``phase_step_1rb``
   * - F22
     - One block with references only in the training slot, 256QAM in every
       other symbol with +-3 degree steps, 0.5% of noise and a step of +1 or
       -1 dB from slot 2 on: 50 of 192 slot codes read high (twelve enables
       for each of four signals, ``WORD_WIDTH`` 14), where the points sent
       read 0.45% to 0.51%. After the step the first symbol corrected its
       start, but the later symbols of the slot chose between the symbol
       before and the mean of the slot before, 12% off in gain, and a step of
       6 degrees from the symbol before together with that start put trusted
       points across their decision boundaries.
     - serious
     - Where the first round of a symbol that opens a slot takes the trusted
       sums, the held sums clear, and the slot's later symbols start from the
       mean of this slot's own symbols. With F21, 22 of 192 slot codes read
       high at ``WORD_WIDTH`` 14 and 19 at 16. Open: a step of 12% together
       with 3 degrees moves the outer trusted points (7 A) across a decision
       boundary, so the slot's first symbol can end a few percent off, and
       where its trusted sums do not find the step the slot before stays
       held. A third round at a slot's first symbol changed nothing (22 of
       192). With F24, 14 of 192 read high at 16 (19 before), and over
       seeds 0 to 39 at +1 and -1 dB 22 of 80 runs read high (59 codes)
       against 31 (79 codes) before. The retry of F24 ranks its scaled
       starts by D, and where the start is also 3 degrees off, a start of
       the right level decides no closer than one 12% off.

       Mended by F28: the test passes at +1 and -1 dB, no longer a listed
       miss, and bench cases ``turned_level_1rb_a`` to ``_c`` read every code
       within its bound.
     - model test ``test_one_block_level_step_onto_data_with_phase_steps``
       at +1 and -1 dB, a listed miss, and bench case ``level_step_1rb``
       (one draw, which reads within its bounds)
   * - F23
     - With narrow symbols on any range, 256QAM on one block of 24 at 3% of
       noise reads slot 1 at 1.21 times the floating-point EVM of the model's
       bins, against the bound of 1.2 (1.01 times before). The first round's
       trusted sums with Qt of 2^21 carry about 6% of noise at 3% EVM, so the
       first round moves some factors by noise, and the factors of slot 1
       spread by 1.9% in gain against 0.5%. At 2% and 1% of noise the same
       test reads within 1.06 times.
     - moderate
     - Mended by F24. A gate of 2^23 passed this test but left 10 of 280
       slot codes high in F21 and 63 of 192 in F22, and 2^22 left 12 of the
       100 runs of F18 high, so the gate stays at 2^21. The first-round
       check of F24 keeps the start where a lone point moves the factor by
       noise, and the test reads within its bound.
     - model test ``test_one_block_256_reads_its_noise``
   * - F24
     - Two cases of one cause remained after F21 to F23, both with a random
       flat channel of gain 0.7 to 1.3, counted against 1.25 times the root
       sum of squares of the EVM of the points sent and the measurement
       floor at the signal's level (``model/factor_study.py``, six signals).
       256QAM on one block of 24, moved from slot to slot, at 1.6% to 2.0%
       EVM and without steps read 10 of 252 slot codes high at
       ``WORD_WIDTH`` 14 and 20 of 252 at 16, worst 1.40 times the bound,
       and on two blocks 3 of 168. The first round took the trusted sums
       from a single inner point, which the noise puts 2^-4 off, and the
       second round fitted the wrong outer decisions that followed. A step
       of +1 or -1 dB onto data between slots on one block at 0.5% of noise
       read 17 and 16 of 576 slot codes high (worst 17.8 times), and on two
       blocks 4 of 256. The slot's first symbol had no point inside the
       trust bounds, or trusted points that the step decided wrongly, so
       both rounds solved P and Q over decisions made with a start 12% off,
       which fit that start.
     - serious
     - The pass that gives the first round its sums is kept as the start,
       with its factor, P, Q and D. Where the first round takes the trusted
       sums and its factor then decides farther than the start, the symbol's
       factor is solved from the start's own P and Q. A narrow symbol that
       opens a slot on four blocks or fewer with fewer than 16 trusted
       decisions also runs pass 1 from the start at 7/8 and 9/8 of its gain
       and keeps the one that decides closest, and a scaled start that wins
       clears the held sums. Neither adds a cycle to the ten-block path, and
       a four-block symbol that opens a slot takes at most 3,878 cycles. On
       one block of 24 at 1.6% to 2.0%, 0 of 252 slot codes read high at 14
       and 1 of 252 at 16 (1.01 times the bound), and none of 168 on two
       blocks. The steps of +-1 dB read none of 576 high at either width,
       nor any of 256 on two blocks. F20 and F23 are mended. Open: seed 7 of
       the model test on one block of 24 at 1.8% still reads one slot at
       1.27 times the points sent, against the test's 1.2. Over 40 draws of
       ``noise_block_24`` 21 read a code outside the bench's tighter bounds,
       from equalizers of a single reference point at 1.8% of noise, the
       same with the first round barred from the trusted sums inside a slot.
       F18, F21 and F22 remain as listed, and F19 reads high in 48 of 90
       runs against 42.

       Mended by F28 for seed 7. One block of 24 in the slot after the
       training slot remains open (F33).
     - model tests ``test_one_block_of_24_at_two_percent_reads_its_noise``
       (seed 7 a listed miss),
       ``test_one_block_level_step_onto_data_retries_its_start`` and
       ``test_scaled_gain_keeps_the_value``, and bench cases
       ``noise_block_24`` and ``level_step_data_1rb``
   * - F25
     - Fd was saturated at 16 bits. Every solve keeps g to 15 significant
       bits, so a component of F reaches 32,767 at any signal level, and F
       Cm passes it where g lies near 2^15, the common phase near an axis
       and ``|Cm|`` above 1. In 256QAM symbols 5% above and below the mean
       on four blocks at 0.5% of noise, a second round decided with a
       clipped Fd and moved g past 2^15, and the next pass decided with a
       factor about 5% above the one that it had measured, so that a trace
       code read 6.86% where the amplitude error and noise give 5.11%.
     - serious
     - Fd takes its own shift: F Cm is formed in full and kept one to four
       bits lower, with the shift as many less, where it would not fit 16
       bits, so that no decision is taken with a clipped Fd at a shift of 4
       or more. No cycle is added. Bench case ``level_steps_4rb_b`` read
       2 trace codes outside 0.8 to 1.25 times the points sent with the
       floor before and none now.
     - model tests ``test_decision_factor_keeps_its_top_bits``,
       ``test_decision_factor_fits_every_factor_and_cm`` and
       ``test_decision_factor_follows_f_cm_near_top_of_gain``, and bench
       cases ``level_steps_4rb_a`` and ``level_steps_4rb_b``
   * - F26
     - A narrow symbol that opens a slot with every block at code 0 retries
       its start, no scaled start decides closer since D stays zero, and
       the kept start's zero sums load nothing. The RTL then left the factor
       at the 9/8 start, 12.5% above the kept start, as the slot gain, the
       next symbol's factor before and an entry of the mean sums, so the
       records after it differed from the model's by up to about 2% of an
       EVM value.
     - minor
     - Where a solve of a kept start's own P and Q loads nothing, the start
       is loaded back as the factor, after the retry and after the
       first-round check alike, with no added cycle.
     - model tests ``test_empty_slot_opening_symbol_keeps_its_start`` and
       ``test_first_round_check_keeps_start_where_its_solve_loads_nothing``,
       and bench case ``blank_opening_6rb``
   * - F27
     - D cannot rank starts that lie more than about half the outer points'
       margin from the symbol's factor. A right decision's distance grows
       with the start's offset (3 degrees moves a 15A axis value by 247,
       against A = 314), while a wrong decision's stays near A/2 whatever
       the offset, so a start 3 degrees off whose decisions are all right
       sums about the same D as one 10 degrees or 12% off with many wrong.
       The same holds for the first-round check, which compares D, and the
       retry's scaled starts are never turned, so a step of level together
       with a turn has no start inside the margin. This is the common cause
       of rows F18, F19, F21 and F22. On one block of 24 (F24) the
       equalizer of a subcarrier that had a single reference point in the
       slot before is a few percent off, beyond the outer points' margin at
       2% of noise.
     - serious
     - Mended by F28, but for one block of 24 in the slot after the
       training slot (F33).
     - bench runs ``cases_drawn`` and ``cases_open``
   * - F28
     - The cases of F27's cause, drawn with a random flat channel of gain
       0.7 to 1.3 and counted against 0.8 to 1.25 times the EVM of the
       points sent with the floor: a step of +1 or -1 dB onto data with
       +-3 degree steps on one block, a drift of 0.5 degrees a symbol with
       steps on 1, 2 and 8 blocks, steps on one block at 1% of noise, and
       one block of 24 at 1.6% to 2.0%. Twelve such draws read 355 codes
       outside on the RTL of commit 1c3b88d.
     - serious
     - The start search by fit (Specification, Back-end, Narrow symbols):
       a narrow symbol ranks up to ten starts (the factor before, the held
       mean, the factor before turned by 5 degrees either way, scaled by 9/8
       and 7/8, and both) by the fit of their own decisions on at most two
       blocks, as many as its path allows within 4,000 cycles, and runs the
       two rounds from the best. The first-round check compares the same
       fit, the mean solves leave the path, and an equalizer computed from
       at most two reference points is averaged with the slot before. The
       nine draws of the first three cases read no code outside, against
       349 on the RTL of commit 80ce642. The ranking runs on one block
       (F35), and the fourth case is mended by the training slot's group
       mean (F33).
     - model tests of rows F18 to F24, bench run ``cases_drawn`` (nine
       cases), ``cases_open`` and ``narrow_stream``
   * - F29
     - With W, Q and P - Q taken to 15 significant bits, as the solve takes
       P and Q, ``W Q - |P - Q|^2`` cancels the start's own offset: on twelve
       points at 0.5% of noise with every decision right, a start 1/8 low
       read 0.73 to 0.99 of its exact fit, and one 1/4 low 0.16 to 0.96,
       wider than the 3/4 that a later start must beat, so a scaled start
       could win on rounding alone.
     - serious
     - W, Q and P - Q are taken to 24 significant bits, and the two terms
       are aligned to the larger exponent with the smaller one truncated,
       so that no operand grows past 51 bits. The fit code then lies within
       2^-9 of the exact fit on realistic passes.
     - model tests ``test_fit_code_of_realistic_passes_within_its_resolution``
       and ``test_fit_code_aligns_to_the_larger_exponent``, and
       ``make check-fit-unit``
   * - F30
     - Ranking on the first two used blocks is blind where those blocks
       carry QPSK or references, on which every start within 45 degrees
       decides alike, so the factor before wins however far off it lies
       for the 256QAM blocks after them.
     - moderate
     - The ranking block is the first used block of the symbol's highest
       modulation order.
     - model tests ``test_ranking_blocks_of_the_highest_order`` and
       ``test_ranking_passes_over_low_order_blocks_to_256qam``
   * - F31
     - A mean solve inside the next symbol's load and FFT can fall in the
       same cycles as the formation of Fd from the Cm of a release, and the
       solver holds one factor and one F.
     - serious
     - A mean solve writes only its mean register and flag, and leaves the
       factor, F, Fa, Fd and the slot gain as they are.
     - every bench run (records match the model's), and the proof
       ``factor_solver_gain``
   * - F32
     - The blend averages an equalizer computed from one or two reference
       points with the slot before, so a change of the channel on
       subcarriers that see only references is followed by half a step a
       slot.
     - moderate
     - Stated in the specification (Equalizer). A step of up to 6.7% is
       within the outer points' margin at once, up to 13.3% after one slot
       and up to 26.7% after two.
     - model test ``test_blend_halves_a_step_on_a_block_of_references``
   * - F33
     - One block of 24 at 1.6% to 2.0%, in the slot after the training
       slot: the equalizers of the block come from the single reference
       point that the training slot had there, with no earlier equalizer
       to blend with, and a few outer points are decided wrongly.
     - serious
     - In the training slot the equalizers of four subcarriers, two pair
       words of one block, that each rest on one reference point take
       their mean (Specification, Equalizer). Bench cases
       ``drawn_block_24_a`` to ``_c`` read 1, 3 and 1 trace codes outside
       their bounds on the RTL of commit b280fdc and none with the mean.
       A model draw of 40 signals of eight slots read 5 of them outside
       without it, 1 with the mean of a pair and none with the mean of
       four.
     - bench run ``cases_steps``, model test
       ``test_training_quad_of_lone_points_takes_its_mean``
   * - F34
     - The largest path of a narrow symbol by the specification's figures,
       nine blocks opening a slot on a range of ten, is 3,992 cycles, with 8
       to spare, and the cut of the start groups rests on those figures. At
       a slot's first symbol the held start comes last and is not reached
       for eight blocks or more on a range of ten, nor for nine on their own
       range.
     - moderate
     - The bench's ``narrow_stream`` run measures the nine-block path on a
       range of ten at a sample every cycle and fails above 4,000.
     - bench run ``narrow_stream``
   * - F35
     - A step of 1 dB between slots together with turns of 3 degrees each
       way at a slot's first symbol, on 2 to 8 used blocks of a range of
       ten: with five starts the budget reaches no corner, every start lies
       outside the outer points' margin, and their fits, all of wrong
       decisions, rank a start far off. In the model study
       (``factor_study.py range``, eight signals of six enables, 384 slot
       codes for each count of blocks), 61, 79 and 25 codes on 2, 5 and 8
       blocks read outside at ``WORD_WIDTH`` 14, and 55, 76 and 43 at 16.
     - serious
     - The starts are ranked on one block and each is loaded inside the
       ranking pass ahead of it, so that a start costs the 40 cycles of its
       fit. A slot's first symbol of up to nine blocks on a range of ten
       then reaches the corners. The same study reads no code outside on
       2, 5, 8 and 9 blocks at either width. Open: ten blocks of ten reach
       no corner (24 of 384 codes outside at each width), and a slot's
       first symbol on a range of more than ten blocks searches no start,
       since its pass 2 writes the whole range (130 of 192 codes outside on
       five blocks of 24 at ``WORD_WIDTH`` 16, four signals).
     - bench runs ``cases_drawn`` (``turned_range_a`` to ``_d``) and
       ``cases_open`` (``turned_range_wide_a`` and ``_b``), model tests
       ``test_loads_inside_the_ranking_passes_reach_the_corners`` and
       ``test_ranking_blocks_of_the_highest_order``
   * - F36
     - A mean of the training slot's pair of equalizers from one or two
       reference points spread case ``ripple_c1``'s shape of one
       subcarrier (0.83 dB, two references) over its pair, 5% off in the
       slot after training.
     - moderate
     - The mean covers only equalizers of one reference point (Sxx below
       2^24), whose own noise is of the same size. A shape that one
       subcarrier alone carries is spread over its group in the slot after
       a training slot of one reference, and measured again from that
       slot's decisions.
     - model tests ``test_ripple_subcarrier_trained_from_references`` and
       ``test_band_256_at_floor_after_training``

ECO C review
------------

ECO C was reviewed as written into the specification and the interface
specification, by working bursts at 20 to 29 free samples through the RTL of
the patched copy (``make eco-c-src``). The cases were then run in the
four-state simulator on that copy, with run ``near_full`` as it stands and
with copies of it outside the repository that trace the arbiter, change the
idle cycles before a burst, split a burst after two or four samples, lengthen
it to twelve or move the free space. The sign-off's bench uses Verilator, so
these runs are evidence for the review and not sign-off results.

``near_full`` passed on the ECO C copy with 0, 1 and 2 waits from clk edges
15,982, 35,618 and 55,329, and failed on the ECO B copy with two waits at each
point. All twelve runs of the bench and the four of the extra bench passed on
the ECO C copy, and ``workload`` gave ``path_cycles`` 3,757 on both copies.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EC1
     - The specification has ECO C change only metal and via layers, with
       spare cells of the base, so that no cell is added, removed or moved.
       The copy under review held no spare cells and no layout stage for
       ECO C, and a new constant in the comparison changes its logic, which
       needs cells.
     - major
     - The base carries spare cells (specification, Spare cells), and the
       metal-only stage builds the new comparison term from one NAND and
       two NOR gates of the arbiter's nearest cluster, with no cell added,
       removed, resized or moved.
     - the ECO C stage (cells against ECO B, wiring comparison) and the
       frozen check of its sign-off (base layers, clock tree, pins)
   * - EC2
     - The rule as written, writer first while the free space less the
       slice occupancy is below 24, fails within three cycles of a write,
       because the flag compares the free space of three cycles before. A
       burst at 24 free samples with one idle cycle after its second sample
       meets a reader at write 3 with 22 samples free and one in the slice,
       and the reader wins (24 is not below 24 + 0). At 26 free samples the
       same burst loses write 3 to both readers with 24 samples free and
       first one and then two in the slice.
     - moderate
     - The specification (ECOs designed in, ECO A) and the interface's row
       for the writer and one reader say that the free space is counted
       three cycles before, so the writer can lose with up to three samples
       fewer than the threshold. The RTL stays as it is. An exact flag would
       need the arbiter's own grants of the last three cycles, two flops and
       an adder more, beyond the one constant that ECO C changes.
     - ``near_full``, whose bursts split by one idle cycle after two
       samples must wait 0, 1 and 1 cycles at 23, 24 and 25 free samples.
       The cases at 26 to 28 free samples (2 waits each) were run only in a
       copy of ``near_full`` outside the repository.
   * - EC3
     - The interface's table of bursts gave an occupancy of 1 at every write
       after write 1, and a reader winning writes 2 to 4 at 25 free samples.
       After a repeated write 1 the slice holds two samples, so write 2 is
       judged with an occupancy of 2. At 25 free samples the flag is then set
       at write 2, clear at writes 3 and 4 and set again from write 5, as a
       trace of ``near_full`` outside the repository shows at clk edges
       55,332 to 55,335.
     - minor
     - The interface's table gives the occupancy of 2 at write 2 after a
       repeat and the writer's win there, and the specification's ECO C
       section states the rule. No RTL change, because a back-to-back burst
       meets no reader after write 1 unless a reader starts or stalls during
       it.
     - none. ``near_full`` counts only the waits, which the flag at write 2
       does not change.
   * - EC4
     - The interface's table holds only after three idle cycles. A source
       that leaves one idle cycle before a burst has write 1 judged on the
       free space before the two writes ahead of it. A burst that meets both
       readers then waits 1, 2 and 2 cycles at 23, 24 and 25 free samples in
       place of 0, 1 and 2, and goes first at every write only from 21 free
       samples down (0, 0 and 1 waits at 20, 21 and 22).
     - minor
     - The interface's subsection gives the outcome after one idle cycle.
       The specification's ECO C section already gives the rule.
     - ``near_full``, whose bursts after one idle cycle must wait 1, 2 and
       2 cycles at 23, 24 and 25 free samples. The cases at 20 to 22 free
       samples were run only in a copy outside the repository.
   * - EC5
     - ``near_full`` places every burst after five idle cycles with the
       meeting at write 1, so it cannot tell how late the flag follows the
       ring. A copy whose arbiter reads the free space one register stage
       earlier (two cycles late in place of three) passed all sixteen runs
       of the bench and extra bench, with the same 0, 1 and 2 waits. The
       rows of 25 to 28 free samples (flag from write F - 20 on) and the
       rule for writes in the three cycles before a burst are untested.
     - moderate
     - A better test in the bench. ``near_full`` adds a burst one idle cycle
       after the stream, which gives 1, 2 and 2 waits at 23, 24 and 25 free
       samples on the ECO C copy and 1, 1 and 2 on the earlier flag, and a
       burst split after two samples, which gives 0, 1 and 1 against 0, 0
       and 1. The RTL stays as it is.
     - ``near_full`` bursts after one idle cycle (1, 2 and 2 waits) and
       split after two samples (0, 1 and 1) at 23, 24 and 25 free samples.
       The copy with the earlier flag fails both at 24 free samples, with 1
       and 0 waits
   * - EC6
     - The ECO C section said that every result equals the base revision's,
       and the interface that every record word does. Summary 1 bits 3 to 5
       and the counters ``FULL_COUNT``, ``LATE_COUNT`` and ``PATH_CYCLES``
       follow the timing, which ECO C changes as ECO A did.
     - minor
     - Both documents name the fields that follow the timing, as the ECO A
       section does.
     - every run of the bench and extra bench on the ECO C copy, which
       compare every record word with summary 1 bits 3 to 5 masked

Several cases gave no finding. The writer requests only while the ring has
room with its unseen writes counted, whatever the order, so no burst lost or
overwrote a sample, and every variant passed the bench's checks of record
words and consumed samples. ``rst_n`` clears ``writer_first`` at once. A
disable sets the free space to 1,024, so the flag falls one cycle later, in
which neither the writer nor a reader requests. Where the writer wins against
both readers, the readers then meet each other and a reader waits at most two
cycles, as with ECO A. The flag compares the free space, which is exact across
the wrap of the 11-bit pointers (row A10). A burst of twelve at 25, 27 and 29
free samples whose write 1 met both readers waited two cycles, since the flag
was clear there, as the specification's table gives. A burst cannot start with
two samples in the slice, because ``smp_ready`` is then low.
