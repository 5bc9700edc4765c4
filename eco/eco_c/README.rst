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
meets neither. Each idle cycle moves the writer one bank back against the
readers. One or five idle cycles therefore put it onto the leading reader's
bank, and four leave it a bank ahead.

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
     - idle cycles, then eight samples back to back with F free, as in the
       table of points
     - taken from the planned edge, with the waits of the table of points
   * - whole case
     - the rest of ``alloc_r2`` as fast as the block takes it
     - every record word, all samples and descriptor words accepted,
       descriptor late and aborted 0, ``smp_ready`` falling only in the
       cycle after a transfer

The writer-first flag that decides a write compares ``space`` and the slice
occupancy of the cycle before, and ``space`` trails the ring pointers by two
more cycles. An attempt in cycle t therefore counts the writes made up to
cycle t - 4. A lost attempt is repeated in the next cycle, with one more
sample in the slice. The bursts of the nine points meet both readers:

.. list-table::
   :header-rows: 1

   * - processed symbols
     - burst
     - first meeting judged on
     - waits at F = 23, 24 and 25
   * - 2, 5, 8
     - after five idle cycles
     - write 1, on F with occupancy 0. Its repeat on F with occupancy 1
     - 0, 1 and 2
   * - 11, 14, 17
     - after one idle cycle
     - write 1, on F + 2 with occupancy 0, as the last two writes of the
       stream are not yet counted. Its repeat on F + 1 with occupancy 1
     - 1, 2 and 2
   * - 20, 23, 26
     - after four idle cycles, split by one idle cycle after two samples
     - write 3, on F with occupancy 0, as the slice drained in the idle
       cycle. Its repeat on F - 1 with occupancy 1
     - 0, 1 and 1

The writer wins where the free space judged is below 24 plus the occupancy,
and both readers have passed after two lost attempts. A flag that follows the
ring one cycle less late counts the writes of one more cycle at each attempt.
It gives the same waits after five idle cycles, but 1, 1 and 2 after one idle
cycle and 0, 0 and 1 for the split burst.

The run stops if a chosen symbol's windows and prefix are not multiples of
four apart, since the readers would then not line up as planned.

Results
-------

Measured by ``make eco-c-function`` at the working copy of 2026-12-25, on
``build/eco_c/src`` (``WORD_WIDTH`` 14) with the Verilator build of the
sign-off's bench options, four runs at a time. The extra bench was run
afterwards with the same build, one run at a time.

.. list-table::
   :header-rows: 1

   * - run
     - clk cycles
     - wall time (s)
   * - ``near_full``
     - 186,027
     - 0.8
   * - twelve runs of the bench
     - 4,716,742
     - 22.8
   * - ``windows``, ``fullscale``, ``alloc``, ``lte`` (extra bench)
     - 510,938
     - 2.1

``near_full`` printed the nine bursts with the waits of the table of points,
and every probe waited two cycles::

    near_full: symbol 2, burst of 8 after 5 idle cycles at 23 free samples taken from clk edge 15982, 0 waits
    near_full: symbol 5, burst of 8 after 5 idle cycles at 24 free samples taken from clk edge 35618, 1 waits
    near_full: symbol 8, burst of 8 after 5 idle cycles at 25 free samples taken from clk edge 55329, 2 waits
    near_full: symbol 11, burst of 8 after one idle cycle at 23 free samples taken from clk edge 74963, 1 waits
    near_full: symbol 14, burst of 8 after one idle cycle at 24 free samples taken from clk edge 94674, 2 waits
    near_full: symbol 17, burst of 8 after one idle cycle at 25 free samples taken from clk edge 114391, 2 waits
    near_full: symbol 20, burst of 8 after 4 idle cycles, split after 2 at 23 free samples taken from clk edge 134108, 0 waits
    near_full: symbol 23, burst of 8 after 4 idle cycles, split after 2 at 24 free samples taken from clk edge 153823, 1 waits
    near_full: symbol 26, burst of 8 after 4 idle cycles, split after 2 at 25 free samples taken from clk edge 173535, 1 waits

The workload figure is 3,757 cycles (``path_cycles``), as on the ECO B copy,
and the other runs took at most 18 cycles more than there. In ECO C's
sign-off of run ``layout_14``, on the RTL with the narrow and middle symbols
of the back-ends, ``near_full`` took 185,516 cycles and the workload figure
was 3,765 cycles. The four-state simulator ran ``near_full`` with the same
cycle count as Verilator on the RTL of run ``layout_12``, and was not run on
this RTL.

The copies below were built with Verilator outside the repository and run
with the same bench. The RTL of the ECO B copy, whose threshold is 16, fails
six bursts, as the writer loses to both readers at every point. The copy
whose arbiter takes the free space from the first register stage, so that
the flag follows the ring two cycles late, passes the bursts after five idle
cycles and fails one burst of each new shape::

    near_full: symbol 14, burst of 8 after one idle cycle at 24 free samples taken from clk edge 94674, 1 waits
    BENCH FAIL 823724.700 ns (clk 94681): burst of 8 after one idle cycle at 24 free samples waited 1 cycles, expected 2
    near_full: symbol 23, burst of 8 after 4 idle cycles, split after 2 at 24 free samples taken from clk edge 153824, 0 waits
    BENCH FAIL 1338329.700 ns (clk 153831): burst of 8 after 4 idle cycles, split after 2 at 24 free samples waited 0 cycles, expected 1
    BENCH FAIL 2 checks failed

The waits at 23, 24 and 25 free samples on the ECO C copy and on copies of
it changed by hand, each of which fails ``near_full``:

.. list-table::
   :header-rows: 1

   * - change
     - after five idle cycles
     - after one idle cycle
     - split after two
   * - none (ECO C)
     - 0, 1 and 2
     - 1, 2 and 2
     - 0, 1 and 1
   * - threshold 16 (ECO B)
     - 2, 2 and 2
     - 2, 2 and 2
     - 2, 2 and 2
   * - free space from the first register stage
     - 0, 1 and 2
     - 1, 1 and 2
     - 0, 0 and 1
   * - threshold 23
     - 1, 2 and 2
     - 2, 2 and 2
     - 1, 1 and 2
   * - threshold 25
     - 0, 0 and 1
     - 1, 1 and 2
     - 0, 0 and 1
   * - slice term left out (``space`` < 24)
     - 0, 2 and 2
     - 2, 2 and 2
     - 0, 1 and 2
   * - comparison not registered
     - 0, 0 and 1
     - 0, 1 and 1
     - 0, 0 and 0

``make eco-c-function`` passed the lock, design, bench (all twelve runs),
coverage and mutant checks. All sixteen runs reached 99.3% of the lines and
98.1% of the branches, and the twelve alone 99.2% and 97.9%. The mutant
check's items read::

    all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

The one mutant drawn in the arbiter (13, ``writer_first`` stuck at 1) was
caught, with ``bursts`` as the failing run that the check recorded.
``near_full`` fails on it too, with 16 failed checks (every probe and seven
bursts without a wait). The survivors (6, 12 and 26 over all modules, 91 in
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
record ``layout_14`` gives the figures of the current base.
