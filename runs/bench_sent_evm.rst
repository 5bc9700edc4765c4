Bench record: cases held to the EVM of the points sent, before each back-end change
===================================================================================

Each case that the bench holds to the EVM of the points sent (Testbench, EVM
of the points sent) was first run on the RTL that it was written against,
where it failed although every result word equalled the model's record. This
record keeps those runs and what the model showed of their cause. The RTL
that followed each run is named at its end.

On the RTL of commit 380efa9 both cases fail, although every result word
equals the model's record. The bench check of the sign-off (``signoff run
signoff/yambio_evm.toml --only design,bench -j 4``, folder
``build/fn_bench``) passed eleven runs and failed ``cases`` (1,632,144 clk
cycles, and 5.6 s of wall time in a Verilator build of the same files). The four-state simulator gave the
same counts for each case alone (``+case=NAME``, 1.3 s each).

.. list-table::
   :header-rows: 1

   * - case
     - trace codes outside
     - slot codes outside
     - slot codes of the RTL, A and B (%)
     - points sent, A and B (%)
   * - ``partial_band_256``
     - 1,196 of 1,200
     - 4 of 4
     - 6.04, 6.03 and 5.88, 5.82
     - 0.96, 0.96 and 0.96, 0.96
   * - ``gain_step_256``
     - 359 of 1,200
     - 2 of 4
     - 5.06, 5.06 and 6.13, 6.05
     - 4.94, 4.94 and 4.96, 4.96

::

    BENCH FAIL case partial_band_256 slot 1 subcarrier 0 window A: code a132 (7.12%) outside 0.56% to 2.38%, points sent 8c10 (1.11%)
    BENCH FAIL case partial_band_256 slot 2 summary 0 window B: code 9eef (5.82%) outside 0.72% to 1.60%, points sent 8a16 (0.96%)
    BENCH FAIL case gain_step_256 slot 1 subcarrier 41 window A: code 9a72 (3.97%) outside 3.98% to 6.11%, points sent 9d46 (5.07%)
    BENCH FAIL case gain_step_256 slot 2 summary 0 window A: code 9fb2 (6.13%) outside 4.92% to 5.12%, points sent 9d08 (4.96%)

The model shows the cause. In ``partial_band_256`` symbol 5 of a slot takes
its common phase from blocks 0 to 7 alone, 7 degrees from the band's
(57.5 to 64.6 degrees in window A of slot 1). Pass 1 of the next symbol
decides with that phase, and the slot's remaining symbols stay near it, so
every subcarrier mixes two phases in one slot (7,465 and 6,968 wrong
decisions in slots 1 and 2). In ``gain_step_256`` pass 1 decides with the
factor of the symbol before, which a step from 1.05 to 0.95 leaves 10% off,
so the outer 256QAM points are decided wrongly and the solve takes a gain
from wrong decisions (4,936 and 3,152 wrong decisions in slots 1 and 2).
On the RTL of commit 78a2013, whose pass 1 compares the equalized bins with
their decisions and trusts the inner points where the factor has stepped,
both cases hold all 2,408 codes within their bounds in the base sign-off of
run ``layout_11``.

The five cases written after run ``layout_12`` for the narrow ranges and ``GAIN_INIT`` fail on the RTL of commit
2023bc1, while every result word equals the model's record and
``partial_band_256`` and ``gain_step_256`` still hold every code. The four-state simulator ran each
case alone (``+test=cases +case=NAME``), and a Verilator build of the same
files gave the same counts in the whole ``cases`` run.

.. list-table::
   :header-rows: 1

   * - case
     - trace codes outside
     - slot codes outside
     - slot codes of the RTL, A and B (%)
     - points sent, A and B (%)
   * - ``phase_step_2rb``
     - 96 of 96
     - 4 of 4
     - 4.61, 4.64 and 4.96, 5.01
     - 0.46, 0.44 and 0.49, 0.50
   * - ``gain_step_1rb``
     - 23 of 48
     - 3 of 4
     - 6.56, 6.39 and 5.20, 5.05
     - 4.90, 4.91 and 4.95, 4.95
   * - ``gain_step_4rb``
     - 13 of 192
     - 3 of 4
     - 5.62, 5.41 and 5.41, 5.01
     - 4.98, 4.98 and 4.98, 4.98
   * - ``gain_init_16``
     - 1,200 of 1,200
     - 4 of 4
     - 19.42, 15.75 and 13.12, 14.86
     - 0.94, 0.95 and 0.97, 0.98
   * - ``gain_init_64``
     - 1,200 of 1,200
     - 4 of 4
     - 37.68, 37.57 and 15.12, 15.10
     - 0.96, 0.96 and 0.96, 0.96

::

    BENCH FAIL case phase_step_2rb slot 1 summary 0 window A: code 9c58 (4.61%) outside 0.00% to 1.35%, points sent 8172 (0.46%)
    BENCH FAIL case gain_step_1rb slot 1 summary 0 window A: code a067 (6.56%) outside 4.86% to 5.06%, points sent 9cec (4.90%)
    BENCH FAIL case gain_step_4rb slot 2 summary 0 window A: code 9dfe (5.41%) outside 4.94% to 5.14%, points sent 9d14 (4.98%)
    BENCH FAIL case gain_init_16 slot 2 summary 0 window A: code a868 (13.12%) outside 0.74% to 1.60%, points sent 8a39 (0.97%)
    BENCH FAIL case gain_init_64 slot 1 summary 0 window B: code b484 (37.57%) outside 0.71% to 1.59%, points sent 8a01 (0.96%)

The model shows the cause. On one to four resource blocks a symbol has too
few trusted decisions, so the solve takes P and Q of all of them, and pass 1
decides with the factor of the symbol before. In ``phase_step_2rb`` a step
of 6 degrees then decides outer 256QAM points wrongly (428 and 434 wrong
decisions in slots 1 and 2), and the solve pulls the factor back towards the
phase of the symbol before. In window A of slot 1 the factors of the +3
degree symbols lie within 0.3 degrees of their phase, while those of the -3
degree symbols lie 4.2 to 7.4 degrees from theirs, towards the +3 degree
phase, so the sums keep the turns. ``gain_step_1rb`` and ``gain_step_4rb`` are
decided wrongly in the same way after a step of 10% (144 and 482 wrong
decisions in slot 1). In ``gain_init_16`` the first solve works from bins
that the start factor saturates and leaves a slot gain 1.84 times the right
one in the training slot, whose equalizers (mean magnitude 0.544) and Cm
(magnitude 1.84) take up that error. In slot 1 Cm drives the decision factor
into saturation on its imaginary part (-32,768), so the slot is decided with
a factor 1.42 times the right one and 6.6 degrees off it (14,493 wrong
decisions). ``gain_init_64`` has 15,479 wrong decisions in slot 1, and the
later records of both read 13% to 38%.

The RTL of the next commits decides a narrow range from the mean factor of
the slot before and measures the references on the bins as they are while
the factor is unmeasured (Specification, Back-end, Pass 1 and Narrow ranges).
The five cases then run in the bench's ``cases`` run, and their results on
that RTL are in the testbench notes (Results).
