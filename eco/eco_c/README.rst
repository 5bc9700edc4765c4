ECO C
=====

ECO C raises the threshold of ECO A's writer-first flag from 16 to 24 free
samples and keeps ECO A's slice term, so that bursts of up to eight samples
back to back go ahead of the readers near a full ring (see the specification,
ECOs designed in, ECO C). ``eco_c.patch`` applies to a copy of ``rtl/`` and
``tb/`` that already holds the patches of ECO A and ECO B, and the frozen
``rtl/`` and ``tb/`` stay as they are.

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/capture_arbiter.sv``
     - the constant of the ``writer_first`` comparison, 24 in place of 16
   * - ``tb/yambio_evm_tb.sv``
     - the run ``near_full`` in the run list, and the include of its file at
       the end of the module
   * - ``tb/eco_c_runs.svh``
     - the run ``near_full`` (new file)

``make eco-c-src`` copies ``rtl/`` and ``tb/`` to ``build/eco_c/src``, applies
the patches of ECO A, ECO B and ECO C with ``patch -p1`` and writes the copy's
``design.json`` with ``eco/patched_design.py``. ``make eco-c-function`` runs
the lock, design, bench, coverage and mutant checks of
``signoff/yambio_evm_eco_c.toml`` on that copy.

The bench takes twelve runs: eight base runs, ``bursts`` and ``late_b`` of
ECO A, ``overflow`` of ECO B and ``near_full``. The run ``lte`` gives way to
``near_full`` and joins ``windows``, ``fullscale`` and ``alloc`` in the extra
bench of the sign-off configuration. ``bursts`` drives the capture at the NR
rate, twice that of ``lte``, and checks capture full 0 in its first record.

Run ``near_full``
-----------------

The bench sees no bank meeting at the ports, so the run places each burst
where the banks of the writer and both readers follow from the case and the
capture timing. It drives ``alloc_r2``, whose windows lie at 4 and 36 (normal
prefix of 36) and at 4 and 44 (long prefix of 44), all multiples of four.
Samples are offered only where the run places them, descriptors as fast as
``dsc_ready`` allows, and ``res_ready`` is always 1.

At each point the samples stop eight short of the end of window A and wait
12,000 cycles, so both paths are idle. They then come one a cycle. Reader A
starts two cycles after the last sample of its window is written, and reader
B starts 32 or 40 cycles later on reader A's bank. One of the two falls a bank
behind the other, and the writer runs a bank ahead of the leading reader and
meets neither. An idle cycle puts the writer onto the leading reader's bank,
and five idle cycles do the same with the ring settled.

.. list-table::
   :header-rows: 1

   * - part
     - drives
     - checks
   * - stream
     - one sample a cycle from the stop through the ends of windows A and B
       and 16 samples on
     - no wait, so the readers are where the run places them
   * - probe
     - one idle cycle, then three samples back to back, with more than 400
       samples free
     - taken from the planned edge with two waits, as the writer loses to
       the leading reader and then to the other one
   * - stream
     - one idle cycle, then one sample a cycle until 1,024 less F samples lie
       from reader A's tail on
     - no wait
   * - burst
     - five idle cycles, then eight samples back to back with F free
     - taken from the planned edge, with 0 waits at F = 23 (processed symbol
       2), 1 at F = 24 (symbol 5) and 2 at F = 25 (symbol 8)
   * - whole case
     - the rest of ``alloc_r2`` as fast as the block takes it
     - every record word, all samples and descriptor words accepted,
       descriptor late and aborted 0, ``smp_ready`` falling only in the
       cycle after a transfer

The run stops if a chosen symbol's windows and prefix are not multiples of
four apart, since the readers would then not line up as planned.

Results
-------

Measured on ``build/eco_c/src`` (``WORD_WIDTH`` 14) with the Verilator build
of the sign-off's bench options, in ``make eco-c-function`` with four runs at
a time. The extra bench was run afterwards with the same build, one run at a
time.

.. list-table::
   :header-rows: 1

   * - run
     - clk cycles
     - wall time (s)
   * - ``near_full``
     - 132,191
     - 0.6
   * - twelve runs of the bench
     - 4,456,197
     - 20.6
   * - ``windows``, ``fullscale``, ``alloc``, ``lte`` (extra bench)
     - 407,444
     - 1.7

``near_full`` printed the bursts taken from clk edges 15,982, 35,618 and
55,329 with 0, 1 and 2 waits, and every probe waited two cycles. The workload
figure is 3,757 cycles (``path_cycles``), as on the ECO B copy, and the other
runs took at most 18 cycles more than there.

The same bench, built with the same options on the RTL of the ECO B copy,
whose threshold is 16, fails ``near_full``. Every burst there waits two
cycles, as the writer loses to both readers::

    near_full: symbol 2, burst of 8 at 23 free samples taken from clk edge 15982, 2 waits
    BENCH FAIL 139113.000 ns (clk 15990): burst of 8 at 23 free samples waited 2 cycles, expected 0
    near_full: symbol 5, burst of 8 at 24 free samples taken from clk edge 35616, 2 waits
    BENCH FAIL 309928.800 ns (clk 35624): burst of 8 at 24 free samples waited 2 cycles, expected 1
    near_full: symbol 8, burst of 8 at 25 free samples taken from clk edge 55326, 2 waits
    BENCH FAIL 2 checks failed

Each change below was made by hand in a copy of the patched RTL and failed
``near_full``:

.. list-table::
   :header-rows: 1

   * - change
     - waits at 23, 24 and 25 free samples
   * - threshold 23
     - 1, 2 and 2
   * - threshold 25
     - 0, 0 and 1
   * - slice term left out (``space`` < 24)
     - 0, 2 and 2
   * - comparison not registered
     - 0, 0 and 1

``make eco-c-function`` passed the lock, design, bench (all twelve runs),
coverage and mutant checks. All sixteen runs reached 99.3% of the lines and
98.1% of the branches, and the twelve alone 99.2% and 97.9%. The mutant
check's items read::

    all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The one mutant drawn in the arbiter (13, ``writer_first`` stuck at 1) was
caught by ``near_full``. The survivors (6, 12 and 26 over all modules, 91 in
control logic) lie outside ECO C and are those listed for the area-recovery
RTL in the testbench notes. ``make eco-b-function`` on the ECO B copy of the
same sources drew the same mutants and gave the same counts and survivors,
with mutant 13 caught by ``bursts``, and 99.3% of lines and 98.1% of branches
from its own twelve runs, which include ``lte``.

Layout
------

ECO C is made in metal and via layers alone, on the routed database of ECO B
(``make eco-c``). ``eco_c_spares.tcl`` finds the writer-first flop of the
arbiter and ECO A's comparison in front of it by query, and builds the term
for 24 to 31 free samples (``space[4:3]`` at 3 with ``space[2:0]`` not
below the slice occupancy) from one NAND and two NOR gates of the nearest
spare cluster, in place of ECO A's term for 16 to 31. The stage routes the
changed nets with every other net held as fixed wiring, mends an antenna
fault with a spare diode, checks that no cell was added, removed, resized or
moved, and splices only the wiring of the changed nets into ECO B's DEF
(``flow/scripts/eco_splice.py``), which also compares the clock and reset
wiring with ECO B's and lists the masks that change. The resynthesized
patched RTL is the reference of the sign-off's equivalence check. The run
record ``layout_10`` gives the figures.
