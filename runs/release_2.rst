Release run 2: the three revisions with the enable interlock
=============================================================

``make release`` (the clean rebuild of ``make signoff`` with the sign-off's
release bars) ran on a fresh clone of commit 326150c with an empty build
folder and an empty HOME. It rebuilt the base, ECO A and ECO B to GDS, ran
the own checks and built the hand-off views of all three, and started the
sign-offs of the base and ECO A side by side at four jobs each. A first try
with ``--record`` added stopped at once, because the sign-off refuses to
record in a release, so the figures were recorded beforehand in runs of
their own (``layout_6.rst``).

Base
----

The base's sign-off under the release bars went on after the rest of the
run was stopped (below) and gave SIGNOFF PASS, with 30 checks passed and
frozen, rebuilt, levels and faults not applicable::

    PASS  electrical   19 of 19 items passed, 844 s
    PASS  slack        39 of 39 items passed, 845 s
    PASS  power        4 of 4 items passed, 1171 s
    PASS  lvs          13 of 13 items passed, 1255 s
    PASS  rtl          7 of 7 items passed, 1567 s
    PASS  drc          3 of 3 items passed, 1926 s
    PASS  routing      6 of 6 items passed, 2064 s
    PASS  ir           2 of 2 items passed, 2462 s
    PASS  gatesim      24 of 24 items passed, 6180 s
    PASS  mutants      2 of 2 items passed, 6362 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_path_cycles=3723 bench_reduction_cycles=2345 synth_cells=85254
      power_mw=65.265 setup_slack_ns=0.81931 hold_slack_ns=0.091391
    SIGNOFF PASS yambio_evm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Mutants caught 26 of 30 over all modules and 19 of 20 in control logic, with
the same five survivors as before (``tb/README.rst``). Coverage reached
98.99% of lines and 97.99% of branches. The static drop was 0.055%. The
pending list of commit 326150c was empty, so no item was open.

ECO A and ECO B
---------------

The clean rebuild showed two defects of the ECO stage on the rebuilt base.
Neither had shown on ``layout_5``.

* ECO A's electrical check failed under the release bars::

      fail slew/func/slow_1p08V_125C: 2 pins over; worst
        u_capture.u_bank2.u_macro/A_REN 0.6316 ns (at most 0.5952),
        u_capture.u_bank1.u_macro/A_WEN 0.5953 ns (at most 0.5952)

  The patch reads the bank enables for the new arbiter logic. The repair
  put a buffer for that branch 140 um from the held ``inv_1`` that drives
  ``A_REN``, so the old net gained 140 um of wire. Three attempts followed.
  A 20% slew margin in the repair on placement estimates changed nothing.
  A repair on the routed patch with that margin, run when a pin is over,
  fixed ``A_WEN`` and left ``A_REN`` at 0.65 ns. Letting that repair also
  size the old driver moved three start cells and took other enables to
  0.90 ns, so it was taken back. The fix that stands puts each repair
  buffer that hangs on a start net beside the net's old driver (20 buffers
  in ECO A, 6 in ECO B), and keeps the routed repair. Both ECOs now end
  with no slew or load violation in the router's check, and no start cell
  moves.
* ``make eco-a-owncheck`` and ``make eco-b-owncheck`` failed::

      chain 3: 0 successors after 1561 flops
      FAIL scan: chains not traced

  The last flop of chain 3, ``u_capture.u_reader_b.rd_addr[5]``, reached
  ``scan_out[3]`` through two inverters that also fed the arbiter's logic.
  The patch is found with scan held off and ``scan_out`` skipped, so it moved
  the first inverter's input to ``u_reader_a.rd_addr[5]``, which its new
  logic needed. The stage now notes the source flop and inversion of every
  scan input and scan output before the patch and puts a changed link back
  through a new buffer or inverter (one in ECO A). All eight chains of both
  ECOs shift through again.

The ECO sign-offs of this run were stopped once the first defect was seen.
With both fixes, recording runs of ECO A and ECO B passed bench, size,
placement, routing, slack, constrained, exceptions, power, electrical,
antenna and frozen, and ``make eco-a-owncheck`` and ``make eco-b-owncheck``
passed in the main build. A clean clone of commit a072699 rebuilt the three
revisions to the same DEFs as the main build and was fast-forwarded to
commit 17d1dd7, which changes only ``runs/signoff.csv``. The sign-offs of
ECO A and ECO B under the release bars were started there at three jobs
each, beside the base's. Both failed ``structure`` at once::

      fail drivers: 1 nets with drivers that can fight not listed under
        [[allow]] what = "drivers": scan_out[3]

  The put-back link had moved the port to a new net, while the old net kept
  the port's name and its old driver. The port now keeps its net, and the
  old driver and loads move to the new one. ``structure`` then passed on
  both ECOs, and the two sign-offs were stopped.

The sign-offs of ECO A and ECO B under the release bars were started again
at six jobs each on a clean clone of commit 857a8c3 (fixed stage, empty
pending list), which rebuilt the three revisions to the same DEFs as the
main build. In that clone ``make eco-a-owncheck eco-b-owncheck handoff``
passed with 131 PASS lines and no FAIL: the frozen die, macros, grid and
clock tree of both ECOs, all eight chains of each shifting through, and 12
of 12 views of each revision. ECO A gave SIGNOFF PASS under the release bars::

    PASS  gatesim      24 of 24 items passed, 4596 s
    PASS  mutants      2 of 2 items passed, 4728 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=85273 power_mw=65.285 setup_slack_ns=0.81931
      hold_slack_ns=0.071478
    SIGNOFF PASS yambio_evm_eco_a: 31 passed; not applicable: rebuilt, levels, faults

It moved no existing cell (153 added, 103 removed), with mutants 26 of 30 and
19 of 20, coverage 99.0% of lines and 98.0% of branches, and a static drop
of 0.055%. ECO B gave SIGNOFF PASS under the release bars as well::

    PASS  gatesim      24 of 24 items passed, 5228 s
    PASS  mutants      2 of 2 items passed, 5282 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: synth_cells=85317 power_mw=65.338 setup_slack_ns=0.81931
      hold_slack_ns=0.068901
    SIGNOFF PASS yambio_evm_eco_b: 31 passed; not applicable: rebuilt, levels, faults

It moved 0 existing cells (73 added, 12 removed), with a static drop of
0.055%.

Own checks and views
--------------------

In the run of commit 326150c, the base's own checks passed (scan shift of all
eight chains, known control outputs after reset on the RTL and the netlist,
the leaf slots), as did the ECOs' frozen macros, grid and clock tree. The
hand-off views of all three revisions were built and checked (12 of 12 views
each, with the SDC of each mode standing alone). The ECOs' scan checks failed
as above.
