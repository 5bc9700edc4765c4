ECO A
=====

ECO A changes the capture arbitration (see the specification, ECOs designed
in, ECO A). The readers take turns on a bank and go before the writer, which
goes first only while the free space less the slice occupancy is below 16
samples. The frozen ``rtl/`` and ``tb/`` stay as they are, and ``eco_a.patch``
holds the change for a copy of them:

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/capture_arbiter.sv``
     - new contents behind the same ports, with the flops ``writer_first``
       and ``b_turn``
   * - ``tb/yambio_evm_tb.sv``
     - a run name that the base does not know goes to the ECO A runs, whose
       file is included at the end of the module
   * - ``tb/eco_a_runs.svh``
     - the runs ``bursts`` and ``late_b`` (new file)

``make eco-a-src`` copies ``rtl/`` and ``tb/`` to ``build/eco_a/src``, applies
the patch with ``patch -p1`` and writes the copy's ``design.json`` with
``eco/patched_design.py``. ``make eco-a-function`` runs the lock, design,
bench, coverage and mutant checks of ``signoff/yambio_evm_eco_a.toml`` on
that copy. The layout of the ECO starts from the same copy.

Runs
----

The bench takes twelve runs. The copy's ``design.json`` lists ten base runs
and the two runs below, and the sign-off configuration runs ``windows`` and
``fullscale`` as an extra bench. Those two drive the capture at the same full
rate as ``workload`` and ``alloc``. Note that the sign-off's bench check
judges only the twelve, while the coverage and mutant checks run all
fourteen.

.. list-table::
   :header-rows: 1

   * - run
     - drives
     - checks
     - covers
   * - ``bursts``
     - ``nr_workload`` in bursts of four back-to-back samples, at 15.36 Msps
       on average until the first record is out, then with one to four idle
       cycles between bursts. Descriptors as fast as ``dsc_ready`` allows,
       ``res_ready`` always 1
     - every record word, all samples accepted, descriptor late and aborted
       0, capture full 0 in record 0 and set in a later record,
       ``smp_ready`` falling only in the cycle after a transfer, and at the
       NR rate low for at most two cycles and low at least once,
       ``PATH_CYCLES`` above 2,560 and at most 4,000
     - design review R6: a burst that meets a reader on the writer's bank,
       with room in the ring and with the writer first
   * - ``late_b``
     - ``alloc_r2`` (windows at 4 and 36, long prefix 4 and 44) at one
       sample a cycle within a symbol, one idle cycle before each symbol
       start and a pause of 3,600 cycles after the next symbol's first eight
       samples. After window A's last sample of the first slot's last symbol
       the samples stop for 8,000 cycles
     - every record word, all samples accepted, descriptor late, capture
       full and aborted 0, no result word during the stop, window B's last
       sample not taken before its end
     - design review R9: window B finishing a slot long after window A, with
       both readers and the writer meeting on one bank at each symbol

In ``late_b`` both paths are idle when a symbol's windows fill, so reader B
starts 32 (or 40) cycles after reader A, a multiple of 4, and lands on reader
A's bank. Window B ends on the symbol's last sample in this case, and the idle
cycle after it puts the writer on the same bank when reader B starts. These
offsets follow from the reader's two-cycle start after the window's last
write, so a change of that latency moves the meeting but not the checks.

Results
-------

Measured with the RTL, testbench and cases as they stood at the time of
writing, built with Verilator 5.046 (``--binary --timing``), the SRAM macro
models and the clock gate cell model of the PDK, at 8.70 ns. All fourteen
runs pass on the patched copy.

.. list-table::
   :header-rows: 1

   * - run
     - clk cycles
     - wall time (s)
     - figures
   * - ``workload``
     - 161,680
     - 1.6
     - ``path_cycles`` 3,723, as on the base RTL
   * - ``bursts``
     - 175,334
     - 1.3
     - 2,296 bursts at the NR rate, ``smp_ready`` low in 150 cycles, at most
       2 in a row, no capture full in record 0. Then 3,639 bursts with short
       gaps, capture full in the later records. ``PATH_CYCLES`` 3,716
   * - ``late_b``
     - 135,980
     - 0.8
     - no result word during the 8,000-cycle stop

The results do not depend on the order of accesses, so the reference model
needs no change for ECO A and the expected files of the base serve both
revisions. The same fourteen runs on the base RTL gave the same result words,
all 17,017 of them, and all passed except ``bursts``, which stops on its
check that ``smp_ready`` fell at the NR rate, because the base writer never
waits.

Each check of the two runs was seen to fail on a damaged copy of the patched
RTL. A writer that waits whenever a reader requests, on any bank, held
``smp_ready`` low for more than two cycles in ``bursts``. A reduction started
and clocked by window A alone gave 243 result words during the stop in
``late_b``. A ``smp_ready`` that also falls while reader A reads fell without
a transfer in ``bursts``.

``make eco-a-function`` on the same sources passed the lock, design, bench
(twelve runs) and coverage checks, with 99.0% of the lines and 98.0% of the
branches reached. The mutant check failed with 25 of 30 mutants caught, where
26 are needed, and 18 of 20 in control logic. The one mutant drawn in the
arbiter (``writer_first`` stuck at 1) was caught by ``bursts``. The five
survivors of the first draw lie outside the ECO, in a clock gate's test
enable, the equalizer's clamp, ``engine_change``, a sums macro's enable and
the square root's ``busy``.
