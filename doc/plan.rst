YAMBIO-EVM specification
========================

YAMBIO-EVM measures the error vector magnitude (EVM) of LTE (up to 5 MHz) and
NR (up to 10 MHz at 30 kHz subcarrier spacing) OFDM signals for a handheld
production-test set. Every OFDM symbol, already corrected for timing and
frequency upstream, is demodulated at two FFT windows placed inside the cyclic
prefix. Window A sits at the early offset and window B at the late offset.
Each window has its own FFT path and back-end, with its own common-phase
tracking and zero-forcing equalizer, and the slot-end reduction reports both
windows' EVM, per subcarrier and per slot, and which window is worse.

The block is the level ``yambio_evm``, closed flat in IHP SG13G2 at 115 MHz
with 14 SRAM macros. It is then changed by three functional ECOs, ECO A
(capture arbitration), ECO B (sticky FFT overflow flags) and ECO C (writer
priority for bursts of eight samples), each applied as a script on the routed
database. ECO C changes only metal and via layers.

The ports and registers, with the outcome wherever requests meet on one
resource, are specified in the interface specification (``doc/interface.rst``).
This document gives the function, the arithmetic, the budgets and the physical
plan.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - ``clk``
     - 115 MHz (8.70 ns), all processing
   * - ``pclk``
     - 50 MHz (20 ns), APB registers, asynchronous to ``clk``
   * - ``rst_n``
     - clears the ``clk`` domain, asserted asynchronously, released through a
       reset synchronizer
   * - ``presetn``
     - clears the ``pclk`` domain, asserted asynchronously, released through a
       reset synchronizer
   * - mode ``func``
     - functional operation at the clock rates above
   * - mode ``shift``
     - scan shift with both clocks at 25 MHz (40 ns), ``scan_en`` = 1,
       ``test_mode`` = 1

Each reset must be asserted for at least 120 ns, which is 6 ``pclk`` and 13
``clk`` cycles. That covers the two-flop synchronizers of both domains, the
release synchronizer, and one full handshake in either direction.

What each reset alone does:

* ``rst_n`` clears the ``clk`` domain: capture ring pointers, FFT paths,
  back-ends, descriptor store, reduction, counters and the output register.
  The twiddle tables keep their contents, and the flops at their pins have
  no reset, so a twiddle write that the reset meets is whole or absent.
  A result record in progress is cut short and ``res_valid`` falls at once,
  so the consumer must be cleared with it. ``smp_ready`` and ``dsc_ready``
  stay low while ``rst_n`` is asserted and until the synchronized enable is
  seen high again after release. The register bank keeps its contents.
  ``STATUS`` shows the ``clk`` domain in reset, and an APB access that needs
  the ``clk`` domain (a twiddle write) ends with ``apb_pslverr``. A twiddle
  write that was pending when ``rst_n`` arrived takes place at the latest at
  the first ``clk`` edge after the assertion, and never later.
* ``presetn`` clears the register bank, so ``CTRL.enable`` falls. The ``clk``
  domain sees the enable fall through its synchronizer, stops, finishes a
  result record in progress with the aborted flag set in its summary, and
  keeps its ready outputs low. A twiddle write that was in flight between the
  domains is withdrawn at the ``clk`` end as well, so no write of stale data
  follows.

Both ends of every handshake are cleared by either reset. The other domain's
reset arrives through a synchronizer (``clk_alive`` into ``pclk``,
``preset_alive`` into ``clk``).

Number formats
--------------

``WORD_WIDTH`` (W) is the FFT data width, 14 to 16, set at 14 (see RTL
freeze). All
arithmetic is on two's complement integers. ``a >> n`` is an arithmetic shift
right (floor division by 2^n), ``sat(x, n)`` clamps x to the n-bit signed
range, and ``bitlen(x)`` is the number of bits of a positive integer (bitlen(1)
= 1). A complex value is a pair (re, im). A 32-bit complex word holds re in
bits [15:0] and im in bits [31:16], sign-extended from W bits.

Input samples carry I in ``smp_data[31:16]`` and Q in ``smp_data[15:0]``. The
FFT takes ``x = (I >> (16 - W), Q >> (16 - W))``.

Constellations use the unit 4096, so that every modulation has a mean power of
4096^2 = 2^24 per point. The level step A per axis is:

.. list-table::
   :header-rows: 1

   * - code
     - modulation
     - levels per axis (L)
     - A
   * - 0
     - unused
     - \-
     - \-
   * - 1
     - QPSK
     - 2
     - 2896
   * - 2
     - 16QAM
     - 4
     - 1295
   * - 3
     - 64QAM
     - 8
     - 632
   * - 4
     - 256QAM
     - 16
     - 314
   * - 5
     - reference
     - 2 (given)
     - 2896
   * - 6 to 15
     - unused
     - \-
     - \-

A point has axis values (2i + 1 - L) x A for i = 0 to L - 1. A reference point
is (+-2896, +-2896) with the signs given by the descriptor.

Data flow
---------

Capture
~~~~~~~

Samples enter through a two-entry input slice whose occupancy drives
``smp_ready``. The writer stores the slice's head sample into the capture ring
of 1,024 samples, one a cycle at most, when ``capture_arbiter`` grants it. The
ring lies in four single-port 256x32 banks interleaved on address bits [1:0]
(bank = address[1:0], word = address[9:2]). Ring pointers are 11 bits, so that
a full ring and an empty one differ.

A sample with ``smp_tag[0]`` set is the first sample of a symbol, and
``smp_tag[1]`` on that sample marks a long cyclic prefix. When such a sample
is written, its ring address and prefix type enter the symbol-start FIFO
(four entries) with a process bit. While that FIFO is full, a tagged sample is
not written, and the slice fills.

Each window has a reader. For a symbol starting at ring address s with prefix
length cp (``CP_LENGTH``, normal or long) the reader of a window with offset o
(``CONFIG``, early offset for window A, late offset for window B, per prefix
type) reads sample n = 0 to 511 of the useful symbol from

    s + o + ((n + d) mod 512), where d = cp - o.

A window that starts d samples before the end of the prefix is the symbol
turned round by d samples. Reading in this rotated order gives the FFT the
unrotated symbol, so the bins carry no phase ramp and the window's samples,
and so its EVM, are unchanged. The reader starts when its FFT path is idle and
the ring holds the last sample of the window (address s + o + 511). It issues
one read a cycle when granted, and the samples reach the FFT path in order
through two register stages, marked valid and last. The first stage holds
only the word of the bank that the reader read, which is the bank below its
current read address. The reader's position in the window is its read address
minus its tail, and its rotation d follows from the window's prefix type.
Both rest on ``CONFIG`` and ``CP_LENGTH``, which are captured at the start
and hold while the engine is enabled (see the register interface).

Each reader keeps a tail, the address s + o of the window that it is reading
or will read next. The ring's fill is the write pointer minus the oldest of the
two tails and the start address s of the oldest queued symbol start, or 0 when
nothing is pending. Counting the queued start from s rather than s + o covers
two starts closer together than the difference of the offsets. The writer may store a sample only
while the fill is below 1,024, so a sample that a reader still needs is never
overwritten. Free space is 1,024 minus the fill, and the arbiter also receives
the slice occupancy, so that ECO A counts free space with the samples already
accepted. The free space is formed in one stage, with the oldest of the tails
and the queued start chosen by comparing their distances behind the write
pointer, which is exact across the wrap of the 11-bit pointers, and is
registered twice, so that it trails the pointers by two cycles. The writer
counts its own writes that the free space has not yet seen. A cycle in which the slice holds a sample and the ring is full is a
capture-full event.

Symbol pairing
~~~~~~~~~~~~~~

After the engine is enabled, or after ``rst_n``, the engine is out of step
with the frame controller. Descriptors are accepted and dropped until one
marked first in slot is complete, which arms the engine. The next symbol start
tagged long cyclic prefix that is written while armed is paired with that
descriptor, and every later symbol start is paired with the next descriptor in
order. Symbol starts before that are dropped: they enter the FIFO with the
process bit clear, and the readers pass over them. A long prefix marks a slot
start in both formats, and the descriptor must be complete before the first
sample of that symbol is written.

Descriptors
~~~~~~~~~~~

A descriptor is one symbol, a sequence of 32-bit words ending with
``dsc_last``:

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - 0
     - header: [3:0] symbol number in the slot, [4] first in slot, [5] last in
       slot, [6] DC skip
   * - 1 to 4
     - modulation codes, 4 bits per resource block: resource block r in word
       1 + r / 8, bits [4 (r mod 8) + 3 : 4 (r mod 8)]
   * - 5 on
     - one word for each reference resource block (code 5) in increasing
       order: bits [2i + 1] and [2i] are the signs of I and Q of subcarrier i
       (0 to 11), 1 meaning negative

Resource blocks at or above ``CONFIG.rb_count`` are ignored. Reference words
beyond the number of reference resource blocks are ignored, and a reference
resource block without a word uses all signs positive. Words after the 30th
are accepted and ignored. The descriptor store holds one descriptor in flops,
as one 24-bit cell for each resource block and a flag for each reference
resource block whose word has arrived. A flagged cell holds the signs of its
word, and its code is 5. Every other cell holds its block's code in bits
[3:0]. The header clears the codes and the flags, and the signs are read only
from a flagged cell, so a reference block without a word reads all signs
positive whatever its cell held before. Each back-end's resource block number is
registered ahead of the read multiplexers, so code and signs appear one
cycle after the number, as registered outputs would, because the store does
not change between a symbol's first read and its release. The input slice
holds two words. Its second entry fills only while the store is full, and
the word ahead of it is then the next header, of which bits [6:4] and
``dsc_last`` are kept.
It accepts a descriptor once both back-ends have finished the symbol before,
which leaves about 2,800 cycles for it to arrive. A back-end that reaches
pass 1 without a complete descriptor for its symbol stalls, and that is a
descriptor-late event.

A symbol opens a new slot if its descriptor is marked first in slot or if the
symbol before it was marked last in slot. A slot closes with a symbol marked
last in slot. A slot still open when a symbol opens a new one is dropped
without a record. At most 15 symbols are counted in a slot.

FFT path
~~~~~~~~

Each path is a 512-point radix-2 decimation-in-time transform, in place, in
two two-port 256x32 banks. The working address a (9 bits) lies in bank
parity(a) at word a[8:1], so both operands of a butterfly, whose addresses
differ in one bit, are always in different banks. Input sample n goes to
address bitrev9(n), so the output bin k lies at address k.

Every butterfly, with a and b the operands and w the twiddle (Q2.14, so that
16384 is 1.0), computes with t = b w:

    t.re = b.re w.re - b.im w.im
    t.im = b.re w.im + b.im w.re
    a' = sat((a 2^14 + t + 2^14) >> 15, W), for each component
    b' = sat((a 2^14 - t + 2^14) >> 15, W), for each component

so each stage halves the result with rounding. A clamped component is a saturation
event for the path. The nine stages together give DFT(x) / 512.

The first stage has the twiddle 16384 and is merged with the load: samples 0
to 255 are written to their bit-reversed addresses, and for sample n = 256 to
511 the partner n - 256 is read back and both outputs are written to
addresses bitrev9(n - 256) and bitrev9(n). Stage s = 1 to 8 pairs addresses j
and j + 2^s within each group of 2^(s+1) and uses the twiddle index
k = (j mod 2^s) 2^(8-s). The recursion from read address to write-back takes
at most eight cycles, and each stage waits for the pipeline to drain before
the next starts.

The twiddle of index k (0 to 255) is W_k = (round(16384 cos(2 pi k / 512)),
round(-16384 sin(2 pi k / 512))) with round(x) = floor(x + 0.5). Each path's
64x64 macro holds W_m in bits [31:0] and W_(m+64) in bits [63:32] of word m
(m = 0 to 63). An index k of 128 or more uses W_(k-128) times -j, that is
(im, -re). Software writes the table through ``TWIDDLE_ADDR`` and
``TWIDDLE_DATA`` while the engine is disabled. The twiddle macro is read in
the cycle of the data reads, and its word is registered once, with the
operands. The table is the only memory read after ``rst_n`` without being
written again, so the twiddle macro runs on the free-running ``clk``, outside
the path's unit gate, and every flop at its pins has no asynchronous reset:
the register bank's write enable, word address and data, and the path's read
enable and read address. The register bank's word address and data follow
the held pair in every cycle, and only the write enable depends on flops that
``rst_n`` clears, so an ``rst_n`` at any moment leaves a write whole or
absent.

In the load the sample takes the place of operand b and the twiddle register
holds (16384, 0), so the sample passes through the multiplier and gives
exactly 2^14 b. Each multiplier is split into two partial products, by the low
and the high byte of the 16-bit twiddle component, and each partial product
is held in W + 8 bits, since its top bit always equals the bit below. The product sum keeps t from bit 14 up, with a
flag set when bits 13 to 0 are not all zero. Because a 2^14 + 2^14 is zero
below bit 14, the flag never carries into a + t and takes exactly one from
a - t, so results and saturation events are those of the full sum. Write data
goes to the banks from the output adders without a register, because the
banks' data setup time is negative. The write address and enable stay
registered. The pipeline carries only the bank 0 word address. The bank 1
write address is registered from it and from the exclusive OR of the two
read addresses, held once per issue (zero in the load, one address bit in a
stage), which the line carries unchanged because consecutive stages are
separated by the drain. The write into the banks follows the read by six
cycles. In the load, samples 0 to 255 go from the sample line to the bank's data
input as they arrive, unchanged, and samples 256 to 511 take the place of
operand b.
The twiddle register takes the macro output through one AND-OR select of
its half, as the timing plan allows for a 64-word macro, in the cycle after
the twiddle read.

The bins stay in the banks until the back-end has finished pass 2, and the
back-end reads bin k at address k.

Back-end
~~~~~~~~

The subcarrier range is ``FIRST_SC`` (a bin index) and ``CONFIG.rb_count``
resource blocks of 12 subcarriers, at most 25, so N = 12 ``rb_count`` is at
most 300. Subcarrier j (0 to N - 1) lies in resource block j / 12 and in bin

    b(j) = (FIRST_SC + j + e) mod 512, with e = 1 if DC skip and j >= N / 2,
    else 0.

A subcarrier is used if its resource block's code is 1 to 5. The range holds
while the engine is enabled.

Each back-end keeps a factor (u, g, s): a unit phasor u in Q2.14, a gain
mantissa g of 15 bits and a shift s (0 to 31). From it follow the slicing
factor F = ((u.re g) >> 14, (u.im g) >> 14) with shift s, and, with the slot
gain (gs, ss), the accumulation factor Fa = ((u.re gs) >> 14, (u.im gs) >> 14)
with shift ss. After enable or ``rst_n`` the factor is u = (16384, 0),
g = ``GAIN_INIT.mantissa``, s = ``GAIN_INIT.shift``, and the slot gain equals
(g, s). The factor is unmeasured until a solve takes its sums from reference
subcarriers (see Pass 1), which sets it whatever ``GAIN_INIT`` holds, so
``GAIN_INIT`` serves only to decide data that comes ahead of the first
reference. Applying a factor (f, s) to a bin Y gives

    apply(Y, f, s).re = sat(rnd(Y.re f.re - Y.im f.im, s), 16)
    apply(Y, f, s).im = sat(rnd(Y.re f.im + Y.im f.re, s), 16)
    rnd(v, 0) = v, rnd(v, s) = (v + 2^(s-1)) >> s for s >= 1

The slicer decides each axis value z of a point for a code with L levels and
step A::

    c = min(L / 2 - 1, floor(|z| / (2 A)))
    x = (2 c + 1) A, negated if z < 0

For a reference subcarrier X is the reference point.

**Pass 1** reads the subcarriers of the used resource blocks, once for a
wide symbol and twice for a narrow or a middle one (see Narrow symbols), and
skips the blocks of code 0. For each used subcarrier it forms
Yd = apply(Y, Fd, sd) with the current decision factor and its shift (see
Equalizer),
equalizes it to Ye = apply(Yd, E(j), 12) with the subcarrier's equalizer,
takes X as the slicer's decision on Ye (or the reference), and accumulates

    P.re += Ye.re X.re + Ye.im X.im
    P.im += Ye.im X.re - Ye.re X.im
    Q    += X.re^2 + X.im^2
    W    += (Ye.re - X.re)^2 + (Ye.im - X.im)^2

and the terms of P and Q of the trusted decisions alone in Pt and Qt, with
their count Nt. W, the squared distance of the bins from their decisions,
gives the fit of the pass (see Narrow symbols). A reference or QPSK decision is always trusted. A 16QAM, 64QAM or
256QAM decision is trusted when ``|Ye.re|`` and ``|Ye.im|`` are both below T, half
the largest level of the order: T = 1942 for 16QAM, 2212 for 64QAM and 2355
for 256QAM. P and Pt are 38 bits signed, Q and Qt 34 bits unsigned and W 42
bits unsigned (each of its terms is below 2^33), which holds 300 subcarriers
at full scale. The sums clear at the start of each pass.

While the factor is unmeasured, a reference subcarrier is measured on the bin
as it is: Yd = apply(Y, (16384, 0), 14) = Y. Its terms go to Pt, Qt and Nt
alone, and the terms of the data subcarriers, decided with Fd, go to P and Q
alone. A reference subcarrier needs no decision, so its terms measure the
factor exactly for any ``GAIN_INIT``, without the saturation or the zeros that
a factor far from the right one would give Ye.

The solve then takes, in this order of precedence:

.. list-table::
   :header-rows: 1

   * - condition
     - sums
     - composed with
   * - unmeasured and Nt >= 1
     - Pt, Qt; once it loads, the factor is measured, the slot gain is set
       as by a slot's first symbol and the mean sums clear (see Narrow
       symbols)
     - the unit factor u' = (16384, 0), g' = 16384, s' = 14
   * - unmeasured and Nt = 0
     - P, Q
     - the factor before
   * - first of the two rounds of a narrow or middle symbol, the trusted decisions find
       the factor off by 2^-4 or more, and the symbol opens a slot (Nt >= 1)
       or Qt is at least 2^21
     - Pt, Qt
     - the factor before
   * - Nt >= 16 and the trusted decisions find the factor off by 2^-5 or more
     - Pt, Qt
     - the factor before
   * - otherwise
     - P, Q
     - the factor before

The trusted decisions find the factor off by 2^-n or more when
``|Pt.re - Qt|`` or ``|Pt.im|`` is at least Qt >> n.

P and Q compare the bins after the decision factor, Cm and E(j) with their
decisions, so the solve measures only what is left of the common gain and
phase. Because E(j) has already removed the shape of the channel, a symbol
that uses part of the band gets the same factor as one that uses all of it.
The trusted points lie in the inner half of the constellation on both axes,
where a wrong factor moves them less than a decision step. In 256QAM their
decisions stay right, without noise, while the decision factor is between 14%
too small and 20% too large, or within about 8 degrees of the symbol's phase.
An equalizer held over the whole slot decides the outer 256QAM points right
within 6.7% and 3.8 degrees of the slot's mean. For a wide symbol a step of
common gain or phase between two symbols that such an equalizer decides (up
to 14% and 7.6 degrees) therefore still gives the symbol after the step its
right factor from the trusted decisions, and without a step every decision
is right and P and Q, which average over all of them, give the finer factor.

**Narrow symbols.** A symbol that uses up to ten resource blocks is narrow,
whatever ``rb_count`` is, except a symbol that opens a slot on a range of
more than ten blocks, whose pass 2 writes every subcarrier of the range and
leaves no time for the two rounds (see Throughput). A symbol of up to 16
used blocks that is not narrow is a middle one, except where it opens a slot
on a range of more than 16 blocks, for the same reason. Every other symbol
is wide. In 256QAM about a quarter of the points are trusted, so
such a symbol often has fewer than 16 trusted decisions, and a few inner
points give a noisy common phase. A step from the symbol before may also be
larger than the outer points' margin, so that most decisions taken with the
factor of the symbol before are wrong, and on a dozen points those wrong
decisions can fit a wrong factor better than the right one.

The factor that pass 1 first decides with is the start. The factor of the
symbol before is the right start where the common phase drifts, the mean
factor of the slot before where the slot's mean moves little, and neither
where a step of level or phase lies between them and the symbol. A narrow
symbol whose factor is measured therefore tries a short list of starts on
one block, keeps the one whose own decisions fit best, and runs pass 1
twice from it. A narrow symbol whose factor is unmeasured runs the two
rounds from the factor before, as a middle symbol does.

.. list-table::
   :header-rows: 1

   * - start
     - factor (u, g, s)
   * - before
     - the factor before, as it is loaded
   * - held
     - the held start of the mean registers (see below)
   * - turned +5, turned -5
     - the factor before with u turned by 5 degrees either way
   * - scaled 9/8, scaled 7/8
     - the factor before with its gain scaled by 9/8 or 7/8
   * - corners
     - turned +5 and turned -5, each scaled by 9/8 and by 7/8

A turned start keeps g and s, and a corner is turned first, then scaled::

    turned:      u' = ((u.re c - u.im t) >> 14, (u.re t + u.im c) >> 14)
                 c = 16,322, t = 1,428 (turned +5) or -1,428 (turned -5)
    scaled 9/8:  g' = g + (g >> 3), then g' >> 1 and s' = max(s - 1, 0)
                 where g' >= 2^15
    scaled 7/8:  g' = g - (g >> 3), then g' << 1 and s' = min(s + 1, 31)
                 where g' < 2^14

c and t are the cosine and sine of 5 degrees in Q2.14, rounded, and u' is
not normalized again. A 9/8 start at s = 0 and a 7/8 start at s = 31 keep
their shift where the mantissa is halved or doubled.

The starts are taken in groups, in an order that depends on whether the
symbol opens a slot:

.. list-table::
   :header-rows: 1

   * - group
     - inside a slot
     - at a symbol that opens a slot
   * - 1
     - before
     - before
   * - 2
     - held
     - scaled 9/8 and 7/8
   * - 3
     - turned +5 and -5
     - turned +5 and -5
   * - 4
     - scaled 9/8 and 7/8
     - corners
   * - 5
     - corners
     - held

A group is taken while the path of a narrow symbol (see Throughput), with K
the number of starts in it and in the groups before it, stays at most 4,000
cycles. The first group that does not fit ends the list, and no later group
is tried. A held group without a held start counts no start. Steps of level
occur between slots, so a slot's first symbol tries the scaled starts early
and the mean of the slot that it follows last.

The factor before is loaded already, and each later start is loaded while
the ranking pass of the start ahead of it runs: its F and Fa are formed as
that pass begins, and its Fd once F is ready and the pass's last
subcarrier has left the equalizer stage (at once for a pass without a
subcarrier). The formation is complete before the next pass's first
subcarrier reaches the apply stage, so that every decision of a pass uses
the Fd of its own start. Pass 1 then runs from each start over the ranking block, the first
used block, in subcarrier order, of the highest modulation order among the
symbol's used blocks (256QAM, 64QAM, 16QAM, QPSK, reference, highest first),
so that R = 1 where B, the number of used blocks, is at least 1. QPSK and
reference blocks give every start within 45 degrees the same X, so such a
block ahead of the 256QAM ones would hide the difference between the
starts. One block is enough, because the fit of a start inside the outer
points' margin lies several binary orders of magnitude below the fits of
the starts outside it.
The ranking pass gives the start's fit. The first start
is the best so far, and a later start replaces it only where its fit is
below 3/4 of the best's, so an exact tie keeps the earlier start. Loading a
start leaves the slot gain as it is.

The fit of a pass is the 16-bit EVM code (see Slot-end reduction) of
``e^2 = (W Q - |P - Q|^2) / |P|^2``, the mean squared error of the pass's
own decisions after one complex factor. A distance summed over the decisions
cannot rank starts that lie more than about half the outer points' margin
from the symbol's factor. A right decision's distance grows with the
start's offset (3 degrees moves a 15A axis value by 247, against the 256QAM
step A = 314), while a wrong decision's stays near A / 2, so a start 3
degrees off with every decision right sums about the same as one 10 degrees
or 12% off with many wrong. The fit first removes the common factor that
best maps the decisions to the bins, so it does not grow with the start's
offset while the start's decisions are right, and every wrong decision
raises it.

``W Q - |P - Q|^2`` cancels the start's own offset (a start 1/8 off with every
decision right loses about 9 of its bits), so W, Q and P - Q are taken to
24 significant bits, and P to 15::

    fit(P, Q, W):
        if Q = 0 or P = (0, 0): return 0xFBFF
        (wm, we) = top24(W), (qm, qe) = top24(Q)
        n1 = wm qm, e1 = we + qe                (n1 < 2^48)
        a  = P.re - Q, b = P.im                 (39 bits signed)
        if a = b = 0:
            n2 = 0
        else:
            k  = bitlen(max(|a|, |b|)) - 24
            am = a >> k, bm = b >> k (or << -k if k < 0)
            n2 = am^2 + bm^2, e2 = 2 k           (n2 < 2^49)
        if n2 = 0:       N = n1, eN = e1
        elif e1 >= e2:   N = n1 - (n2 >> (e1 - e2)), eN = e1
        else:            N = (n1 >> (e2 - e1)) - n2, eN = e2
        if N <= 0: return 0x0000
        kp = bitlen(max(|P.re|, |P.im|)) - 15
        pm = P >> kp (or P << -kp if kp < 0), each component
        Dn = pm.re^2 + pm.im^2, eD = 2 kp        (Dn < 2^31)
        x  = bitlen(N) + eN - bitlen(Dn) - eD
        q  = floor(Nm 2^16 / Dm)                 (Nm, Dm: top 16 bits of N, Dn)
        if q >= 2^16: m11 = q >> 6, x' = x
        else:         m11 = q >> 5, x' = x - 1
        e = x' + 48
        if e <= 0: return 0x0000
        if e >= 63: return 0xFBFF
        return e 2^10 + m11 - 1024
    top24(v) = (v >> h, h) with h = bitlen(v) - 24 (v << -h if h < 0),
               and (0, 0) for v = 0

The last lines are ratio16 of N 2^eN over Dn 2^eD, which depends only on
their top 16 bits and bit lengths. A shift right by 64 or more of a
nonnegative term gives 0, and W = 0 gives the fit 0x0000. A fit a is below
3/4 of a fit b where 4 value(a) < 3 value(b), decided exactly on the codes.
With Ma = 1024 + (a & 1023) and Ea = a >> 10, and the same for b, the code
0 is below b exactly where b is not 0, and any other code a is below where
4 Ma 2^Ea < 3 Mb 2^Eb. A fit is above another where its code is greater.

The best start is loaded again, with its F and Fd, and pass 1 runs from it
over every used block. This pass is the start of the two rounds, and the
back-end keeps its factor, P, Q and fit as the kept start. The first round
solves its sums by the table above, and the second round's pass 1 decides
with the factor that the first round solved. A middle symbol has a few
dozen trusted decisions, enough for the first round to find a step of the
symbol before, so it runs the two rounds from the factor before, whose
first pass gives the kept start.

The first round takes even a single trusted decision in a symbol that opens
a slot, where a step of level between slots shows, and pulls a start that
is a step away within the outer points' margins. The second round refines
from right decisions.

Inside a slot the first round takes the trusted sums only where Qt is at
least 2^21, about 21 times A^2 for the 256QAM step, or the power of
one 16QAM or QPSK point. At 1% EVM the noise along each axis is about 0.092 A,
which is 6.5% of the magnitude of the smallest 256QAM point. A lone inner
point would therefore find a right start 2^-4 off in about half the symbols
where it is the only trusted decision, and the round would move the factor by noise far enough for the second round
to fit wrong outer decisions. With Qt of 2^21 the trusted sums carry about 2%
of noise at 1% EVM, well inside the outer points' margins. A start that is
off by a step inside the slot is then left to the start search and to the
second round.

**First-round check.** Where the first round takes the trusted sums by the
third row of the table and the fit of the second round's pass is above the
kept start's fit, the trusted decisions have moved the factor by noise. The
symbol's factor is then solved from the kept start's own P and Q, composed
with the kept start, in place of the second round's solve, and where that
solve loads nothing the kept start is loaded back as the factor, with its
F, Fa and Fd. Otherwise the second round solves its own sums. A correction
that finds a real step fits better and stands. At 2% EVM one lone inner
256QAM point is several percent off by noise alone, which the check
catches where the gate on Qt cannot.

A symbol with every block at code 0 (B = 0) reads no block in any pass.
Every fit is then 0xFBFF, the factor before stays the best, its sums are
zero and no solve loads, so the factor after the symbol is the factor
before. Where such a symbol opens a slot, its slot gain is that factor's
gain, and the factor joins the mean sums.

Each back-end keeps the mean sums of two slots, the current one and the one
held. After the last solve of each symbol, the factor
(u, g, s) is added to the current sums: Su += u, component by component, and
Sg += g at the shift sm of the first symbol added to them (g >> 1 where
s = sm + 1, g << 1 where s = sm - 1). A symbol whose shift differs from sm by
more than one, or a sixteenth symbol, is not added. When a symbol opens a
slot and the current sums hold at least one symbol, they become the held sums
and the current sums clear. At a symbol that opens a slot the held sums also
clear where the first round takes the trusted sums by the third row of the
table, or where a scaled start or a corner is the best start, because either
has found a step of level. Su is 20 bits signed and Sg 20 bits unsigned. An
enable or ``rst_n`` clears both sums, and so does the solve that measures
the factor, so that a factor found from a ``GAIN_INIT`` far off is never
held.

The mean of a set of sums is the solve below with P = (Su.re, -Su.im) and
Q = Sg, composed with u' = (16384, 0), g' = 16384 and s' = sm, so that
``u = Su / |Su|`` and ``g 2^-s = Sg 2^(14 - sm) / |Su|``, the mean phase and
gain. When a symbol's pass 2 ends, the back-end solves the mean of the held
sums and the mean of the current sums into two mean registers, each holding
(u, g, s) and a flag set where its solve loads, while the next symbol is
loaded and transformed. These mean solves leave the factor, F, Fa, Fd and
the slot gain as they are, so a formation of Fd from a Cm loaded at a
release in the same time, which reads F, is not disturbed by them. Both end
long before the next pass 1 can begin. The held start is:

* the mean of the held sums, inside a slot while the held sums hold a
  symbol, and at a symbol that opens a slot while the current sums hold
  none (such a symbol keeps the held sums);
* the mean of the current sums, at a symbol that opens a slot while the
  current sums hold a symbol (they become the held sums at that symbol),
  and inside a slot while the held sums hold none.

A held start is present only where its sums hold a symbol and its mean
register's flag is set.

Each back-end keeps these registers for the start search, with widths that
are an estimate until synthesis:

.. list-table::
   :header-rows: 1

   * - register
     - bits (estimate)
   * - W accumulator
     - 42
   * - holding set of a ranking pass's P, Q and W, for its fit
     - 152
   * - factor of the start waiting to be loaded
     - 52
   * - best start's factor and fit
     - 68
   * - kept start's fit
     - 16
   * - two mean registers, each (u, g, s) with its flag
     - 106
   * - two turned phasors of the factor before
     - 64

Pass 1 also has two squarers for Ye - X, and the fit has its own unit with a
multiplier and a ratio16 division.

**Solve.** The solve turns P and Q into a correction of the factor that it
is composed with, (u', g', s'): the factor before (the one that decided the
pass), the kept start in the first-round check, or the unit factor of the
table above or of a mean solve. The factor is loaded only if the Q and P
that it takes are not zero, and a mean solve writes its mean register and
flag in place of the factor::

    k  = bitlen(max(|P.re|, |P.im|)) - 15
    p  = P >> k (or P << -k if k < 0), each component
    r.re = (p.re u'.re + p.im u'.im) >> 14
    r.im = (p.im u'.re - p.re u'.im) >> 14
    m  = floor(sqrt(r.re^2 + r.im^2))
    u.re = sign(r.re) floor(|r.re| 2^14 / m)
    u.im = -sign(r.im) floor(|r.im| 2^14 / m)
    j  = bitlen(Q) - 15
    q  = Q >> j (or Q << -j if j < 0)
    d  = floor(q 2^14 / m)
    G  = d g'
    n  = bitlen(G) - 15
    g  = G >> n (or G << -n if n < 0)
    s  = clamp(s' + k - j + 14 - n, 0, 31)

``conj(P) / |P|`` and ``Q / |P|`` are the phase and gain that map Ye to X. r is p
turned by conj(u'), so ``u = u' conj(P) / |P|`` in Q2.14, normalized afresh at
every solve, and ``g 2^-s = g' 2^-s' Q / |P|`` with g kept to 15 significant
bits. F = u g 2^-s is then the factor before times the correction, which
maps a bin to constellation units. After enable or ``rst_n`` the factor
before the first solve is the initial one. The three
divisions (u.re, u.im and d) take turns on one divider, 18 cycles each, and
the four products of r and the product G take turns with the squares on one
multiplier. One 38-bit register holds in turn ``|p.re|`` and ``|p.im|``, the scaled
p, r and the radicand of the square root, so the solve takes 122 cycles, and
one more cycle ahead of it chooses the sums. The divisions read ``|r.re|``
and ``|r.im|`` from their own 16-bit registers,
loaded when r is formed, and q from Q, which holds through the solve because
it changes only at the start of a pass, in a pass 1 and ahead of a mean
solve. The slot gain (gs, ss) is set to the factor's (g, s) after each solve
of a pass 1 of the first symbol of a slot, and after each such solve that
loads a factor until one has loaded in the slot. The mean solves and the
loads of starts leave it as it is. The slot gain is therefore the gain of the slot's first symbol that
carried data: as its last pass 1 found it where that symbol opens the slot,
and as its first solve that loaded found it otherwise.

**Pass 2** reads each subcarrier again, takes X as the slicer's decision on
apply(apply(Y, Fd, sd), E(j), 12) with the new decision factor (or the
reference), forms the accumulated value Za = apply(Y, Fa, ss), and updates
the subcarrier's sums:

    Szx.re += (Za.re X.re + Za.im X.im) >> 2
    Szx.im += (Za.im X.re - Za.re X.im) >> 2
    Szz    += (Za.re^2 + Za.im^2) >> 4
    Sxx    += X.re^2 + X.im^2

Za is rotated by the symbol's common phase alone and scaled by one gain for
the whole slot, so a change of amplitude from symbol to symbol stays in the
measurement. The full factor is used only for the decision. While the
equalizer-valid flag is clear only reference subcarriers count as used here
(see Equalizer).

The first symbol of a slot writes the sums of every subcarrier of the range
without reading them: the terms above for a used subcarrier and zero for an
unused one. A later symbol reads, adds and writes the sums of its used
subcarriers only, at two cycles a subcarrier, because the 512x64 macros are
single-port. Szx.re and Szx.im saturate at the 32-bit signed range, Szz at
2^31 - 1 and Sxx at 2^32 - 1, and a saturation sets the subcarrier's overrange
bit. Fourteen symbols at full scale (``|Za|`` components up to 2^15, X up to
4,710) fit without saturation at ``WORD_WIDTH`` 16.

Each window's subcarrier j uses word j of its two 512x64 macros:

.. list-table::
   :header-rows: 1

   * - macro
     - bits [63:32]
     - bits [31:0]
   * - sums 0
     - Szx.im
     - Szx.re
   * - sums 1
     - overrange (bit 63), Szz (bits 62:32)
     - Sxx
   * - sums 0, words 300 to 449
     - E(2i + 1) (im [63:48], re [47:32])
     - E(2i) (im [31:16], re [15:0])

Words 300 to 449 of sums 0 hold the equalizers (see Equalizer). Passes 1 and
2 wait while the reduction of the slot before still holds the sums.

Equalizer
~~~~~~~~~

The common factor removes the mean gain and phase of a symbol, but not the
ripple and delay of the channel across the band. With it alone, a subcarrier
0.83 dB off the mean already moves the outer 256QAM points past their decision
boundaries. The slicer therefore decides on each subcarrier after its own
zero-forcing equalizer E(j), taken from the slot before. The sums keep
accumulating the unequalized Za, so the reported EVM is the zero-forcing
residual of the slot itself, as before, and only the decisions change.

An equalizer estimated from decisions that are already wrong settles on a
wrong value: a subcarrier 2 dB low in 256QAM decides the levels 1, 3, 5, ...,
15 as 1, 3, 3, 5, 7, 9, 11, 11 and estimates a gain of 1.01 from them.
The first slot after an enable or an ``rst_n`` therefore trains the
equalizers from the reference subcarriers alone, whose points are known.

E(j) and the window's mean coefficient Cm are complex in Q4.12 (4096 is 1.0),
16 bits a component. The reduction computes them from the slot's sums. For
each subcarrier::

    if Sxx >= 2^23 and not overrange and Szx != (0, 0):
        M  = Szx.re^2 + Szx.im^2          (the code's denominator)
        k  = bitlen(max(|Szx.re|, |Szx.im|)) - 15
        zr = Szx.re >> k, zi = Szx.im >> k (or << -k if k < 0)
        r  = floor(Sm 2^16 / Mm) >> 5     (Sm, Mm: top 16 bits of Sxx, M)
        t  = k + bitlen(Sxx) - bitlen(M) - 1
        E.re = sat(scale(zr r, t), 16)
        E.im = sat(scale(-zi r, t), 16)
        if Sxx < 2^25 and the equalizer-valid flag is set:
            E.re = (E.re + Eb.re + 1) >> 1
            E.im = (E.im + Eb.im + 1) >> 1
    elif the equalizer-valid flag is set:
        E = Eb
    else:
        E = (4096, 0)
    Eb = the subcarrier's equalizer of the slot before
    scale(v, t) = v << t for t >= 0, rnd(v, -t) for t < 0

and then, while the equalizer-valid flag is clear, for each group of four
subcarriers 4i to 4i + 3 whose equalizers all take the first case with Sxx
below 2^24::

    E(4i + n).re = (E(4i).re + E(4i + 1).re + E(4i + 2).re + E(4i + 3).re + 2) >> 2
    E(4i + n).im = (E(4i).im + E(4i + 1).im + E(4i + 2).im + E(4i + 3).im + 2) >> 2
                   for n = 0 to 3

The mean takes the saturated E of the first case, in each window, and
leaves Tzx, Txx and Cm as they are.

The first case is 2^10 Sxx conj(Szx) / M = 2^12 / C, the inverse of the
zero-forcing coefficient C = 4 Szx / Sxx (the 4 undoes the scaling of Szx), with
r carrying the 12 quotient bits that the divider gives. The top 16 bits are
taken as in ratio16. The bound 2^23 is half a point of mean power: one
reference point (16,773,632) passes it, while up to 42 inner 256QAM points
(197,192 each) or two inner 16QAM points (3,354,050 each) do not. A subcarrier
with less in the slot keeps its earlier equalizer, so an unused resource
block, a slot without data on it or a few inner points do not reset or
disturb it.

An equalizer computed from Sxx below 2^25, which is at most the power of two
reference points (one gives 16,773,632 and two give 33,547,264), is blended
with the subcarrier's equalizer of the slot before while the
equalizer-valid flag is set. Such an equalizer carries the noise of one or
two points, a few percent at 2% EVM and beyond the outer 256QAM points'
margin, and the blend averages that noise over the slots. The blend also
halves, slot by slot, a change of the channel on a subcarrier that sees only
references, so a step of more than about 13% there leaves the first data on
it outside the outer points' 6.7% margin.

The training slot has no equalizer to blend with. Where it carries a single
reference on a subcarrier (16,773,632 of power, below 2^24), the slot after
it would decide that subcarrier's outer points with the noise of one point,
and at 2% EVM the twelve equalizers of a block spread by about 3% and 2.6
degrees, as far as the outer points' margin. The four subcarriers of a group
lie within three subcarrier spacings, where the channel of a module under
test does not change, and their mean quarters that noise power in the slot
after training. The group is the two pair words of sums 0 that the
reduction writes one after the other, it lies inside one resource block,
and the mean takes no cycle of the reduction (Slot-end reduction). Two references on a subcarrier already halve the noise and keep
their own equalizer, and so does a shape that one subcarrier alone carries
with two references in the training slot. With one reference, such a
shape is spread over its group in the slot after training and measured
again from that slot's decisions.

The subcarriers whose equalizer is computed (the first case) also add up,
for each window, Tzx += Szx and Txx += Sxx, and at the end of the slot::

    if Txx = 0:
        Cm = (4096, 0)
    else:
        k  = bitlen(max(|Tzx.re|, |Tzx.im|)) - 15
        zr = Tzx.re >> k, zi = Tzx.im >> k (or << -k if k < 0)
        r  = floor(2^31 / Tm) >> 5        (Tm: top 16 bits of Txx)
        t  = k + 4 - bitlen(Txx)
        Cm.re = sat(scale(zr r, t), 16)
        Cm.im = sat(scale(zi r, t), 16)

which is 2^12 times the mean coefficient 4 Tzx / Txx. Tzx and Txx are 41 bits.
A Tzx that cancels to exactly (0, 0) with Txx above zero gives Cm = (0, 0),
and the next slot's decisions are then all zero. That needs the slot's
coefficients to sum to exactly zero over every subcarrier, which no channel
within the equalizer's range gives.

Decisions use the decision factor Fd with its own shift sd in place of F
and s. Fd is F Cm with the bits that the product needs above 16 dropped,
and sd is s lowered by as many::

    w.re = rnd(F.re Cm.re - F.im Cm.im, 12)
    w.im = rnd(F.re Cm.im + F.im Cm.re, 12)
    e    = the least of 0 to min(s, 4) for which w.re >> e and w.im >> e
           both lie in [-2^15, 2^15), else min(s, 4)
    Fd   = (sat(w.re >> e, 16), sat(w.im >> e, 16))
    sd   = s - e

Fd is formed after each solve but the mean solves, at each load of a
start, and again when Cm is loaded at the release (the passes wait for it),
and each pass
decides on
apply(apply(Y, Fd, sd), E(j), 12) with the Fd formed last. Until the first
formation after an enable or ``rst_n`` Fd is F and sd is s, as Cm = (4096, 0)
gives. The slot gain, Za and the sums use F and Y, and the
solve corrects F by what pass 1 measured on the equalized bins. Cm cancels
the mean of 1 / E(j), so that a slot gain taken from a first symbol above or
below the slot's mean (Za is scaled by one gain for the whole slot) does not
scale the next slot's decisions, and E(j) corrects only the shape of the
channel.

The equalizers of subcarriers 2i and 2i + 1 share word 300 + i of the
window's sums 0, bits [31:0] and [63:32], each with re in its low half. Pass 1
reads one such word every two subcarriers. Pass 2 reads it once for each pair
that has a used subcarrier, ahead of that pair's sums, and takes a pair in
five cycles of the port: the pair word, and a read and a write of each
subcarrier's sums. The odd subcarrier of a pair is issued three cycles after
the even one. For the pair whose even subcarrier is read from the FFT banks
at cycle t, the port carries the pair word read at t + 1, the even read at
t + 9, the even write at t + 12, the odd read at t + 13 and the odd write at
t + 15, one access in each cycle of the five-cycle period (cycles are those
in which the access is requested). A read's word is in the read registers
from the third cycle after its request until the next read's word replaces
it, and a write does not read, so the read registers keep their word through
a write. Each update therefore finds its own word there, with no cycle to
spare: the pair word of the next pair arrives the cycle after the even write
and the next even read's word the cycle after the odd write. The terms stay
in their registers until the write, so the updated word is formed in the
cycle of the write and goes to the macros from the saturating adders without
a register. The reduction reads
each pair's word before it writes it, in a cycle between its sums reads, so
that it can keep an earlier equalizer.

Each back-end has an equalizer-valid flag, cleared by ``rst_n`` and while the
engine is disabled, and set when the reduction releases the sums of a slot
that it completed without the aborted flag. Cm is loaded at the same release,
and is (4096, 0) while the flag is clear. While the flag is clear:

* the back-end decides with E = (4096, 0) for every subcarrier, as the
  earlier revision did;
* pass 2 adds only the terms of reference subcarriers (code 5) to the sums, so
  data subcarriers count as unused in them (the first symbol writes zero
  sums for them), and the trace of a subcarrier without a reference in the
  slot reads 0xFFFF;
* the slot's record has the unit-equalizer bit of summary 1 set, and its slot
  EVM is that of the reference subcarriers.

Because the flag only changes at a release, and passes 1 and 2 wait for the
release, a slot never mixes two sets of equalizers. The first slot after an
enable or an ``rst_n`` is the training slot, and from the second slot on
every subcarrier that carried a reference in the training slot is decided
with its own equalizer. A subcarrier without a reference in the training slot
starts from the unit equalizer and is equalized from its own decisions, which
converge only while its ripple is within the decision margin (about
+-0.6 dB or +-3.5 degrees at the outer 256QAM points, +-1.2 dB or
+-7 degrees in 64QAM).

From the second slot on the equalizers follow the slot before, estimated from
decisions. A change of the mean level or phase is removed at once by the
common factor and by Cm. A change of the channel's shape between slots is
decided with the old equalizers in the slot in which it happens, and
followed in the next slot while it stays within about +-0.5 dB of the mean
in 256QAM and +-1.0 dB in 64QAM. A somewhat larger change is followed over a
few slots with wrong decisions meanwhile (in 256QAM a step of 1.2 dB on half
the band over three). A larger change of shape, such as a different module
under test, needs a new training slot, which the engine starts at every
enable.

The equalizer range of Q4.12 reaches -18 dB below the mean. A deeper notch
saturates its equalizer, and the decisions on that subcarrier can be wrong.

Every solve keeps g to 15 significant bits, so a component of F reaches up
to 32,767 at any signal level, and ``|F|`` is at most about 32,770. Cm is
bounded only by its saturation at 16 bits, because a slot whose Za lie far
from its decided points can give any mean coefficient, so ``|Cm|`` reaches
46,341 (11.3). ``|w|`` is then at most about 370,800, below 2^19, and e = 4
always brings it within 16 bits. Where e is not limited by s, Fd is w 2^-e
to within one step, and apply(Y, Fd, sd) is Y F Cm 2^-(s + 12) with nothing
clipped. A product that fits 16 bits takes e = 0, and Fd is then
apply(F, Cm, 12), Cm = (0, 0) included. Only a factor at a shift
below 4 can still saturate Fd, and then F Cm 2^-s maps one LSB of a bin to
4,096 or more, so the equalized signal lies near one LSB and its decisions
are noise with any factor.

Slot-end reduction
~~~~~~~~~~~~~~~~~~

The reduction starts when both back-ends have finished the last symbol of a
slot, and releases the sums when it has written the last equalizer word and
formed both windows' Cm. It takes the
subcarriers j = 0 to N - 1 in order, window A then window B for each, and for
each computes::

    if Sxx = 0:        code = 0xFFFF (unused), no contribution
    elif overrange:    code = 0xFFFE, no contribution, overrange flag
    else:
        D = Sxx Szz - Szx.re^2 - Szx.im^2  (signed, 65 bits)
        D = max(D, 0)
        code = ratio16(D, Szx.re^2 + Szx.im^2)
        E += Sxx value(code) 2^24, floored, saturating at 2^64 - 1
        S += Sxx

where the code is the subcarrier's EVM squared after the slot's zero-forcing
equalizer C = Szx / Sxx. D is computed signed and clamped, because the floored
terms of Szz and Szx can make it slightly negative for a perfect subcarrier.
Each window's slot EVM squared is ratio16(E, S 2^24), or 0xFFFF if S is zero.
The worse window is B if its slot code is greater than A's, else A.

A 16-bit EVM code has an exponent e in bits [15:10] and a mantissa m in bits
[9:0], with value(code) = (1024 + m) 2^(e - 58) for e from 1 to 62, and 0 for
the code 0x0000. Codes from 0xFC00 are marks. The code is monotonic in the
value, so codes compare as unsigned numbers.

    ratio16(N, D):
        if N = 0: return 0x0000
        if D = 0: return 0xFBFF
        nN = bitlen(N), nD = bitlen(D)
        Nm = top 16 bits of N (N >> (nN - 16), or N << (16 - nN))
        Dm = top 16 bits of D
        q = floor(Nm 2^16 / Dm)
        if q >= 2^16: m11 = q >> 6, x = nN - nD
        else:         m11 = q >> 5, x = nN - nD - 1
        e = x + 48
        if e <= 0: return 0x0000
        if e >= 63: return 0xFBFF
        return e 2^10 + m11 - 1024

The term Sxx value(code) 2^24 is (Sxx (1024 + m)) << (e - 34), or >> (34 - e)
when e is below 34.

For each subcarrier it also computes the equalizer E(j) (see Equalizer), reads
the pair's word 300 + j / 2 of the window's sums 0 and writes the pair back,
in cycles between its sums reads of that window. The word read gives the
equalizer of the slot before, so the blend adds an adder and a shift to
each component and no cycle. At the end of the slot it
computes each window's Cm with one more division and two more equalizer
products.

The reduction has one shared pipelined 32x32 multiplier with a latency of
three cycles, which forms Sxx Szz, Szx.re^2, Szx.im^2 and Sxx (1024 + m) for
each subcarrier, a pipelined 16x12 multiplier for the equalizer products,
and one shared divider on the normalized 16-bit mantissas. The divider gives
the 12 top quotient bits in two halves, each on its own pipeline stage, so it
accepts a division every two cycles, and it takes two divisions for each
subcarrier (the code and r). M builds up in the denominator register as the
squares leave the multiplier, and D is taken from Sxx Szz as it leaves, so
neither product is held, and the weighted term is added to E as it leaves.
A word's equalizer pair is written three groups after its sums were read.

The word in the reduction's first stage is taken from the back-end's read
registers, which hold the last word read. In a group the port carries a pair word read in
the first cycle, a sums read in the second and a pair word write in the
fourth, and a pair word read back is taken into the pair's write registers in
the third cycle, the one cycle in which it is in the read register. In the
training slot the read back of a group of four's second pair word fetches
its first pair word instead, which no training-slot equalizer needs, and the
group's mean goes to the second word in the fourth cycle and to the first
word again in the third cycle of the window's next group, in which no access
of either window falls. A window's sums are read again only an even number of groups after its last
read, so each window's sums reads and equalizer reads fall in groups of one
parity and never in the group that uses its word. Tzx is held in 41 bits, because 300 terms of at most 2^31 stay
within (-2^40, 2^40), and Txx is normalized by its leading zeros when the
slot's entry takes it.

Result records
~~~~~~~~~~~~~~

A record is N + 3 words on ``res_data``, with ``res_last`` on the last:

.. list-table::
   :header-rows: 1

   * - word
     - content
   * - header
     - [31:24] 0xE5, [23:16] record number since enable (modulo 256),
       [15:9] 0, [8:0] N
   * - trace j (0 to N - 1)
     - [15:0] window A code, [31:16] window B code of subcarrier j
   * - summary 0
     - [15:0] window A slot code, [31:16] window B slot code
   * - summary 1
     - [0] worse window (1 = B), [1] FFT saturation in path A, [2] FFT
       saturation in path B, [3] descriptor late, [4] capture full,
       [5] aborted, [6] overrange, [7] unit equalizer, [11:8] symbols in
       the slot

The saturation flags cover the FFTs of the slot's symbols. Descriptor late and
capture full report events since the summary of the record before (or since
enable), and aborted says that the engine enable, as the ``clk`` domain sees
it, fell between the record's start and the forming of summary 1. A record
that has started is always completed, except when ``rst_n`` clears the ``clk``
domain.

The engine starts only while the reduction is idle. An enable that rises again
while an aborted record is still being completed, for example with
``res_ready`` held low, is held off until the record's last word has been
taken and the sums are released, and the engine then starts as after any
enable, with a training slot. Until then ``STATUS.busy`` reads 0 and both
ready outputs stay low, so no sample or descriptor of the new run can meet the
state of the old one.

Throughput
----------

Each window path must finish a symbol within 4,000 cycles, against the 4,103
cycles of a 548-sample symbol at 15.36 Msps.

.. list-table::
   :header-rows: 1

   * - window path, one symbol
     - cycles
   * - load with the first stage, including stalls from the writer and the
       other reader
     - 576
   * - eight stages of 256 butterflies, with 8 cycles of drain each
     - 2,112
   * - pass 1 over 300 subcarriers with the equalizer, and pipeline ending
       at stage 12
     - 324
   * - choice of sums, factor solve (three divisions on one divider) and
       formation of Fd
     - 130
   * - pass 2 at two cycles a subcarrier, one equalizer read a pair, and
       pipeline
     - 770
   * - total, against 4,000 required and 4,103 available
     - 3,912

Pass 1 skips the blocks of code 0, and so does pass 2 except in a symbol
that opens a slot. A narrow symbol of B used blocks with K starts, ranked
on R blocks, takes at most the cycles below. The RTL must meet every line.

.. list-table::
   :header-rows: 1

   * - window path, one narrow symbol
     - cycles
   * - load and FFT, with both mean solves
     - 2,688
   * - ranking passes (pass 1 on R blocks), with pipeline, each after the
       first ending with the fit of the pass before it
     - (12 R + 24) + (K - 1) max(12 R + 24, 40)
   * - fit of the last ranking pass
     - 40
   * - load of the best start and pass 1 over every used block
     - 24 + 12 B + 24
   * - first choice of sums, solve and formation of Fd
     - 130
   * - pass 1 of the second round
     - 12 B + 24
   * - fit of the second round's pass, for the first-round check
     - 40
   * - second choice of sums, solve and formation of Fd
     - 130
   * - pass 2 over B2 blocks (B2 = B, or ``rb_count`` where the symbol opens
       a slot)
     - 30 B2 + 20
   * - total, with R = min(B, 1)
     - 3,104 + 12 R + 24 B + 30 B2 + 40 K

The fit of each ranking pass but the last is formed during the next start's
pass, from the P, Q and W that the holding set keeps. One fit unit serves
every fit, so a ranking pass ends no earlier than the fit of the pass before
it (at most 40 cycles). The loads of the starts after the first run
inside the ranking passes and add no cycle. The kept
start's fit is formed during the first solve, and where the ranking block is
the only used block it equals the best start's ranking fit. The mean
solves run inside the next symbol's load and FFT, and the products of the
two turned phasors are formed when the symbol starts, so neither adds a
cycle to the path.
The first-round check solves in place of the second round's solve and the
kept start stays in registers, so the check adds only its fit. A solve of
the kept start's sums that loads nothing takes the start back in place of the
steps that it skips, and e and sd are found in the formation of Fd, so
neither adds a cycle either.

The path budget gives these numbers of starts, with the largest path in
cycles, where a held start is present:

.. list-table::
   :header-rows: 1

   * - B
     - inside a slot
     - opens a slot, ``rb_count`` = B
     - opens a slot, ``rb_count`` = 10
   * - 1
     - 10 (3,570)
     - 10 (3,570)
     - 10 (3,840)
   * - 2
     - 10 (3,624)
     - 10 (3,624)
     - 10 (3,864)
   * - 3
     - 10 (3,678)
     - 10 (3,678)
     - 10 (3,888)
   * - 4
     - 10 (3,732)
     - 10 (3,732)
     - 10 (3,912)
   * - 5
     - 10 (3,786)
     - 10 (3,786)
     - 10 (3,936)
   * - 6
     - 10 (3,840)
     - 10 (3,840)
     - 10 (3,960)
   * - 7
     - 10 (3,894)
     - 10 (3,894)
     - 10 (3,984)
   * - 8
     - 10 (3,948)
     - 10 (3,948)
     - 9 (3,968), without the held start
   * - 9
     - 6 (3,842)
     - 9 (3,962), without the held start
     - 9 (3,992), without the held start
   * - 10
     - 6 (3,896)
     - 5 (3,856)
     - 5 (3,856)

Without a held start a symbol inside a slot takes 9 starts for B = 0 to 9
(3,962 cycles at B = 9) and 5 for B = 10. A symbol with every block at code
0 (B = 0) ranks on no block and takes 10 starts, 3,504 cycles inside a slot
and 3,804 where it opens a slot on ``rb_count`` 10. A symbol of nine used
blocks that opens a slot reaches every corner, and one of ten reaches the
turned starts but no corner. The largest path, 3,992 cycles for B = 9
opening a slot on ``rb_count`` 10 with K = 9, leaves 8 cycles, so the bench
must hold a symbol of that kind, and the measured path of every kind must
stay within the total above.

A symbol that opens a slot writes every subcarrier of the range in pass 2,
770 cycles on 25 blocks. Two rounds from one start alone would then take
2,688 + 2 x 144 + 2 x 130 + 770 = 4,006 cycles, so such a symbol is a middle
one on a range of 11 to 16 blocks, and wide, with one pass 1 (3,912 cycles
at most), on a range of more than 16.
A middle symbol of 16 blocks takes 2,688 + 2 x 216 + 2 x 130 + 500 = 3,880
cycles, and 3,920 with the fit of its second pass (its start's fit is
formed during that pass). Where it opened a slot on 25 blocks it would take
more than 4,150, so such a symbol is wide on a range of more than 16 blocks.
Wide symbols take at most 3,912 cycles, as in the first table.

.. list-table::
   :header-rows: 1

   * - slot-end reduction
     - cycles
   * - 600 subcarrier words at four cycles each (four products on the
       shared multiplier, two divisions, two equalizer products, and on each
       window's sums 0 a sums read every eight cycles and an equalizer word
       read and write every sixteen)
     - 2,400
   * - multiplier, normalizer, divider and equalizer latency, up to the
       last equalizer write, Cm of both windows and the release of the sums
     - 82
   * - the two slot divisions and the summary
     - 40
   * - total, within a symbol time of 4,103
     - 2,522

The next slot's first symbol needs the equalizers at its pass 1, 2,688 cycles
after its load began (load and FFT). Its load begins when its path's back-end
has finished the slot's last pass 2, and the reduction starts when the later
of the two back-ends has done so, so the sums are released 2,482 cycles after
the later path finished. The shortest load with its first stage takes about
520 cycles rather than 576, so a path that finishes up to about 140 cycles
before the other never waits. In the workload run both paths finish within a
few cycles of each other. At the real rate window B's last sample arrives up
to the difference of the offsets later (at most the long prefix of 44
samples, 330 cycles). Path A's next window then also completes up to 330
cycles later than B's, so at the real rate path A reaches its pass 1 after
the release and does not wait either.

A stalled result consumer stalls the reduction, which keeps the sums, so the
next slot's passes wait, the FFT paths keep their bins, the readers wait, the
capture ring fills and ``smp_ready`` falls. The engine slows, but no slot is
corrupted and no sample is overwritten.

The bench's workload run offers a sample every cycle for three slots of 14
symbols and prints ``FIGURE path_cycles N``, where N is the largest interval in
``clk`` cycles between the acceptance of successive symbol starts after the
first slot. The goal ``bench_path_cycles`` is at most 4,000.

Test and clock gating
---------------------

Full scan has eight chains: ``scan_in[0]`` to ``scan_in[6]`` for the ``clk``
domain and ``scan_in[7]`` for the ``pclk`` domain, so no chain mixes clocks
and no lockup latch is needed. Flops are swapped to scan flops
(sg13g2_sdfrbpq_1, which has no inverted output and takes 63.5 um2 against
68.9 um2) after the floorplan and stitched by location after the first global
placement. No chain
ends on the first stage of a synchronizer. ``test_mode`` bypasses the reset
synchronizers. Every clock gate is an sg13g2_slgcp_1 with ``scan_en`` on its
test enable, so shift clocks every flop. Synthesis ties the test enable of the
gates that it infers low, and the scan swap moves it to ``scan_en``.

Clocks are gated at two levels. Each FFT path (but for its twiddle macro), back-end, the reduction and
the descriptor store sit behind a unit gate (``clock_gate``, a wrapper of
sg13g2_slgcp_1) in ``yambio_evm``, which is open while its unit works and
closed while the unit is idle, also with the engine enabled. Inside the units,
synthesis gates the register groups that share a load enable.

A unit gate's enable is built only from signals that change without the gated
clock: requests from ports, other units and the register bank, flops on the
free-running ``clk``, and the unit's own busy state, which only a request
from outside can start. ``engine_on`` below is the engine enable, which
rises when the synchronized enable is high and the reduction is idle and falls
with the synchronized enable. A change of it is its difference from the same
flag one cycle earlier.

.. list-table::
   :header-rows: 1

   * - unit
     - gate open in a cycle with
     - why no event is missed
   * - FFT path
     - ``ld_valid`` of its window, or the path not idle in this or the
       previous cycle
     - The path leaves idle only by loading a sample, which the capture reader
       offers with ``ld_valid``. A working path sees the enable fall, and an
       idle path already holds the state that the fall sets. The cycle after
       the path goes idle ends ``path_done`` and the bin read selects. The
       twiddle macro runs on the free-running clock, so a twiddle write needs
       no gate.
   * - back-end
     - ``bins_ready`` of its path in this or the previous cycle, the
       reduction busy, or a change of ``engine_on``
     - A back-end leaves idle only when its path offers bins, to start a
       symbol or to report a late descriptor, and returns to idle at the first
       edge after ``bins_ready`` falls. The reduction reads and writes the sums
       macros and clears ``slot_pending`` only while it is busy. An idle
       back-end keeps the slot bookkeeping and the factor, which the fall of
       the enable resets.
   * - descriptor store
     - a word accepted (``dsc_valid`` and ``dsc_ready``), a word in the slice
       while the store is not full, ``dsc_done`` or ``bin_rd`` of either
       back-end, or a change of ``engine_on``
     - Words enter only by an accepted transfer. A full store changes only at
       a back-end's ``dsc_done``. The code and reference read port follows
       the back-end's resource block index, which changes only with a bin
       read, so the port is up to date when the back-end samples it and is
       not read otherwise. ``dsc_ready`` follows the enable at the same edge
       as ``smp_ready``.
   * - reduction
     - ``slot_pending`` of both back-ends with ``engine_on``, the reduction
       busy, ``late_event`` of either back-end, ``full_event``, or a change
       of ``engine_on``
     - The reduction starts only with both slots pending, and ``busy`` lasts
       from the start to one cycle past ``record_done``. The summary's late and
       capture-full flags collect events while the reduction is idle. The
       record number is cleared and the flags are taken when ``engine_on`` rises.

Every state of the reduction but idle must hold ``busy``, or its gate closes
under it. The reduction's four-cycle phase counter runs only while its gate is
open, so the groups of a record can fall up to three cycles earlier or later
than with a free clock. This changes no result word.

Synthesis replaces the load enable of every group of at least 8 register bits
that share it by a clock gate, sg13g2_slgcp_1 as well, with at most 8 bits
behind each gate. A smaller group keeps its multiplexer, because a gate on
fewer bits saves less clock power than its own latch and clock pin cost. Eight
bits fill one leaf within the fanout limit, so no tree is built behind an
inferred gate. Synthesis gates only an enable that it can time against the
clock. Nearly every enable of the ``clk`` domain depends on registers that
are cleared through the reset bypass, so synthesis reads the constraints with
``rst_n``, ``presetn`` and ``test_mode`` timed as inputs of their clocks (the
layout and the sign-off keep the maximum delay and the case analysis). It
then gates 5,699 register bits behind 760 gates, 5,527 of the bits in the
``clk`` domain.

Both clocks enter at the north edge. The ``clk`` tree runs down the central gap
between the FFT and back-end columns into the lane channels. The fanout limit
of 8 in the Liberty limits leaves to 8 sinks, and leaves that drive
``capture_arbiter``, the FFT saturation logic and ``STATUS`` hold at most 5, so
that the ECO flops can join them. ECO B adds three flops beside a path's
saturation registers, and the area recovery left all three of those on one
leaf, so a leaf of 6 had room for two of them only. Their registers are kept off the inferred
gates, so each such leaf is driven by a tree buffer that can be split. The
arbiter's and the ``STATUS`` leaves run on the free clocks. The saturation
leaves are behind the FFT path's unit gate and are clocked only while the path
works or takes a twiddle write. ECO B's sticky flags, which an APB write clears
at any time, therefore join the ``STATUS`` leaves and take the saturation
events as data. A flop on a saturation leaf may only follow ``sat_event``
without a clear of its own.

Floorplan
---------

The outline was fixed at RTL freeze from the measured area. At
``WORD_WIDTH`` 14 the placed standard cells (scan flops, clock gates and repair
cells included) take about 1,351,000 um2 and the macros 1,284,408 um2. At 46%
the core needs 5.73 mm2, which at 1.5:1 is about 2,930 x 1,955 um, so the core
is 2,940 x 1,960 um and the die 2,960 x 1,980 um with a 10 um margin.
Utilization is macro and standard-cell area (fill excluded) over the core
area, measured after placement and after routing. The 46% of the
requirements allows 1,363,213 um2 of placed standard cells. The base places
1,438,484 um2, 47.3% (the floorplan check on the base of run ``layout_14``),
and routes at 48.27% (its sign-off), above the target. The excess is the
back-ends' logic for narrow and middle symbols (the references measured
alone, the two starts, the mean sums and the issue that skips unused
blocks): synthesis gives 91,240 cells against 86,141 before that logic (run
``layout_12``). The
scan flops take about half of the standard-cell area and the synthesized
logic most of the rest, and the flow's own area recovery gave no setting
worth its timing (run record Utilization: area breakdown and five attempts).

.. code-block:: text

    north: APB, clk, pclk, resets, scan                                        y=1980
    +--------------------------------------------------------------------------------+
    |              twiddle A (R0)                                                    |
    | cap 0 (R0) |  FFT A bank 0 (R0)          |       sums A0 (R0)                  |
    | [--------- lane A channel: butterfly A | clk trunk | back-end A ------------]  |
    | cap 1 (MX) |  FFT A bank 1 (MX)          |       sums A1 (MX)                  |
    W [ middle channel: writer, arbiter, readers, descriptor store | reduction ]    E
    | cap 2 (R0) |  FFT B bank 1 (R0)          |       sums B1 (R0)                  |
    | [--------- lane B channel: butterfly B | KEEP-OUT | back-end B ------------]  |
    | cap 3 (MX) |  FFT B bank 0 (MX)          |       sums B0 (MX)                  |
    |            |  twiddle B (MX)                                                   |
    +--------------------------------------------------------------------------------+
    x=0   x~427 x~560            x~1345   gap  x~2155                   x~2940   y=0

Lane A (north) and lane B (south) mirror each other about the middle channel.
In each lane both FFT banks face one channel, which holds the butterfly and
the FFT controller, and the two sums macros face the back-end's part of the
same channel. The four capture banks stand in the west column facing the west
ends of the lane channels. A north-south channel of at least 100 um between
the capture column and the FFT column carries the bank controls, the write
data and both readers' data past the inner banks. Every macro signal pin is on
its bottom edge on Metal2, so R0 macros face down and MX macros face up.
Macros keep R0 or MX, never a rotation, so that their Metal4 supply pins stay
vertical. Signals cross macros only east-west on Metal5.

The process monitor keep-out is 160 x 160 um with its lower-left corner at 57%
of the die width and 20% of its height, in lane B between FFT B and back-end B.
It holds a placement blockage and routing obstructions on Metal1 to Metal4,
with a 10 um halo. Samples and descriptors enter on the west edge, results
leave on the east edge, and APB, clocks, resets and scan are on the north
edge. Signals route on Metal1 to Metal5.

Power grid
----------

Metal1 follow-pin rails, Metal5 horizontal straps and TopMetal1 vertical
straps, which carry the block's supply pins. Over the macro field Metal5 is
shared with signals, so its straps there are only those that the SRAM supply
pins (VDD!, VDDARRAY!, VSS! on Metal4) need, and they take at most 15% of the
Metal5 tracks. TopMetal2 belongs to the chip and is not drawn. The static drop
limit is 3% of each rail at this level. Sign-off feeds the grid at the
crossings of the block's TopMetal1 straps with the chip's TopMetal2 straps,
taken as east-west at a 150 um pitch.

Timing plan
-----------

At the slow corner (1.08 V, 125 C) with 5% derates and 260 ps of setup
uncertainty, the 512x64 read (6.45 ns clock to output) leaves about 1 ns of
wire into its output flop, and the 256-word and 64-word reads (5.1 to 5.3 ns)
about 2.5 ns. Every macro output therefore goes straight into a flop within
50 um of its pins, with at most one mux level on the 256-word and 64-word
macros and none on the 512x64. Every address and enable input of a macro
comes from a flop or from the bank-select logic alone. The data inputs of the
sums macros and of the FFT banks come from the adders of the stage before,
because their data setup time is negative at the slow corner (-0.94 to
-0.40 ns on the 512x64, -0.92 to -0.38 ns on the two-port 256x32). Their data
hold of up to 1.03 ns is then met by delay cells on the adder outputs, as
before on the register outputs. Four paths are longer than the rule above
and have their own budget, checked at placement with 5% derates and the
uncertainty: the capture banks' output through one AND-OR level into a
reader's first stage, between the banks (+1.38 ns placed), the back-ends'
read registers across the middle channel through the reduction's first stage
into the sums data inputs (+1.27 ns), the descriptor store's read
multiplexers into the back-ends' stage tags (+1.66 ns), and the FFT output
adders into the bank data inputs (+1.89 ns). The grant path from a request flop through the
arbiter to a capture bank's enable has about 7 ns for about 750 um of wire.
Multiplier stages are sized so that no stage exceeds 7.5 ns at placement. The
descriptor input is registered at the west edge and taken to the centre in two
stages. Every data and handshake port is registered within 100 um of its pin.

The macros' input hold at the slow corner is 0.8 to 1.07 ns against a flop's
0.3 to 0.4 ns clock to output, so hold repair at both corners adds about one
delay cell to every address and data input of a macro (about 800 cells at the
pin edges). The bit-mask inputs are tied high, and the BIST inputs inactive.

Placed slow-corner timing with scan flops, clock gates, derates and
uncertainty must be within 5% of the period (no worse than -0.435 ns) before
routing.

The two reset release nets, from the test-mode multiplexer behind each reset
synchronizer to the asynchronous clears, are built as trees by a script of
the flow at the end of placement, ahead of any setup repair, like the clock
tree. The script clusters the clears by location into groups of at most
eight (four above the second level), puts a buffer at each group's centre
(or, where the centre falls on a macro or a placement blockage, just past
the edge from which the group is nearest round the macros) and repeats up
to the root, sizes each buffer by its load (buf_4, buf_8 or
buf_16), and marks the trees so that later repairs leave them. Left to the
repairs, the ``clk`` network grew into chains about 40 buffers deep whose
recovery check into back-end B was the worst setup-type path of the block.
``make reset-report`` gives the buffers, levels, worst arrival, spread and
recovery and removal slack of both networks at both corners on the final
layout.

A glitch on an asynchronous clear corrupts state, so the trees are also
built against coupling from switching neighbours. A long net with one
driver, such as a release net driven across the core by a scan flop, is what
neighbours can move, so four measures keep every net of the trees short and
spaced:

* The first stage of each reset synchronizer is placed beside its test-mode
  multiplexer, and the second beside the first, so that the release net is a
  few microns long.
* Every branch of a tree that runs more than 400 um from its driver gets
  buf_16 repeaters evenly along it, so that no driver holds a long wire
  alone. Isolated clears, such as those of the spare flops, would otherwise
  hang on long leaf nets. The length is judged round the macros at
  placement, but the router can take a branch round a crowded channel at
  several times that length. The final stage therefore measures every
  branch again along its global route guides and puts repeaters along any
  branch routed beyond 400 um, then routes the changed nets again, for up
  to three rounds.
* No tree buffer is placed on a macro. A group that straddles a macro has
  its centre on it, and a buffer legalized to one edge would leave the wires
  to loads beyond the other edge running round the macro without repeaters.
  The buffer goes just past the edge from which its loads are nearest round
  the macro, and the branches are measured from there.
* The nets of both trees take a non-default rule with twice the normal
  spacing on every routing layer. The clock tree keeps its own rule.

``make coupling-report`` reads the final database of each revision as the
final timing step reads it and asks the repair for hold just above the
worst hold slack, so that its coupling estimate is made, and fails if that
estimate names any net ahead of a set or reset pin or if the repair changed
no cell.

Pins of one macro that are tied to the same level share one tie cell, up to
the fanout limit of eight, in the order of the pins along the macro's edge.
Timing-driven placement weights nets by slack, and the buffers of its trial
repairs are not kept; the netlist's buffers are removed ahead of placement
and not repaired on the floorplan, which has no wires yet.

ECOs designed in
----------------

ECO A changes only ``capture_arbiter``, which is kept as a hierarchy boundary
through synthesis. Its base inputs already include the free space, the slice
occupancy and every requester's bank, and the writer already obeys a grant.
With ECO A the readers take turns on a bank, and the writer wins only when the
free space less the slice occupancy, as counted three cycles before, falls
below 16 samples (24 with ECO C). Its region keeps a local density of at most
60%.

ECO B adds a sticky FFT-overflow flag per path in ``STATUS``, cleared by an APB
write. The saturation events exist in the base, where they are reported per
slot, and the two ``STATUS`` bits are reserved and read 0.

ECO C raises the threshold of ECO A's comparison from 16 to 24 samples, so
that bursts of up to eight samples back to back go ahead of the readers near a
full ring. It is made on the routed database of ECO B with spare cells of the
base, so no cell is added, removed or moved.

The ECO stage finds the patch with ``scan_en`` held at 0, so a buffer or
inverter that also carries scan data may be rewired for the new logic. The
stage notes the source flop and inversion of every scan input and scan
output before the patch and puts a changed link back through a new buffer or
inverter. A repair buffer that carries a held net to new loads is placed
beside the net's old driver, so that a held driver, such as the ``inv_1`` on
a bank enable, gains no wire. New registers where the first one's output drives only the
second one's data input are the stages of a synchronizer: the two take one
clock leaf with room for both and abut, so that no wire takes time from the
resolution. ``make sync-report`` gives the distance and setup slack between
the stages of every synchronizer of the three revisions.

The patch puts a new register's clear on a net of its reset tree that it
picks before the register has a place. Once the place is known, the clear
moves to the nearest net of the same tree that drives clears and has room
under the fanout limit of eight, where that net is nearer. Left on a net
hundreds of microns away, the clear was reached by a chain of repair
buffers along the reset net, and the coupling probe named one of its nets.

Spare cells
~~~~~~~~~~~

The base carries spare cells, so that a change after its base layers are
frozen can be made in the metal and via layers alone. They stand in clusters
of one mix, each two rows high:

.. list-table::
   :header-rows: 1

   * - cell
     - in a cluster
     - area (um2)
   * - ``sg13g2_sdfrbpq_1``, the scan flop of the design
     - 1
     - 63.50
   * - ``sg13g2_antennanp``, antenna diode
     - 1
     - 5.44
   * - ``sg13g2_inv_1``
     - 2
     - 10.89
   * - ``sg13g2_nand2_1``
     - 2
     - 14.52
   * - ``sg13g2_nor2_1``
     - 2
     - 14.52
   * - ``sg13g2_a21oi_1``
     - 1
     - 9.07
   * - ``sg13g2_o21ai_1``
     - 1
     - 9.07
   * - ``sg13g2_a22oi_1``
     - 1
     - 10.89
   * - ``sg13g2_xnor2_1``
     - 1
     - 14.52
   * - ``sg13g2_tielo``, for the 23 inputs
     - 3
     - 21.77
   * - cluster
     - 15
     - 174.18

The mix follows the logic of the two ECO patches of run ``layout_9``. ECO
A's 67 logic cells are inverters (17), AOI and OAI gates (21), XNOR gates
(6), NAND gates (5) and 18 cells that each map onto two to four cells of the
mix (AND, OR, NAND and NOR gates with an inverted, third or fourth input).
ECO B's 25 logic cells are AOI, OAI, AND, NAND and NOR gates and one
inverter.
A cluster holds ten gates, so a change of a few gates, such as ECO C,
takes one cluster near its logic, and one of the size of ECO B's logic two
or three. Registers are the scarce part: ECO A's two flops would come from
two clusters, but ECO B's twelve would draw on clusters across half the
die, so a change with more than a few registers stays a change of all
layers. The diode protects a net that is routed anew onto a minimum-size
spare input, since no cell may be added in metal.

The clusters are placed after the first global placement by a script of
the flow, most where changes land, and on a coarse grid elsewhere:

.. list-table::
   :header-rows: 1

   * - region
     - cells followed
     - clusters
     - flop clock
     - farthest cell from a cluster
   * - arbiter
     - ``capture_arbiter`` and its grant logic
     - 2
     - ``clk``
     - 100 um
   * - capture
     - the capture buffer between the capture banks and the FFT column
     - 4
     - ``clk``
     - 450 um
   * - APB registers
     - ``apb_regs``
     - 6
     - 3 ``pclk``, 3 ``clk``
     - 250 um
   * - FFT control A, B
     - ``fft_control`` of each path
     - 3 each
     - ``clk``
     - 300 um
   * - grid
     - 7 columns and 5 rows spread evenly over the core, at most 440 um
       apart, where no region cluster lies within 150 um
     - 30
     - ``clk``
     - 500 um, for every cell of the block

Region clusters sit at centres found by k-means over the region's cells. A
region cell that lies farther than its reach less 60 um from every centre
and grid point then gets a cluster of its region of its own, on the farthest
such cell first and at most three in a region, so that the reach holds after
the placement that follows. The loads of the nets that ``capture_arbiter``
drives out of its boundary count as points of its region here, because a
repair buffer on such a net is put into the kept module and takes its name
wherever it stands among the loads, which can be far from the arbiter.
Each cluster goes to the nearest two-row span, within 150 um, that no macro
halo, the keep-out's blockage or another fixed cell takes, and is fixed
there. Gate inputs and the flop's data input are tied low, at most eight
pins to a tie cell, gate outputs and the diode are left open, and gates and
ties are kept from sizing and removal. A flop's clock pin is connected to
the clock port's net before the clock tree is built, so that the flop
becomes a sink of an ungated leaf of its domain, its reset pin to its
domain's reset release tree, and its scan pins to ``scan_en`` and to the
chains, which the stitch that follows builds through it. The clock tree
step moves a spare flop that lands on a leaf kept for ECO flops to a
neighbouring leaf of the same parent with room, or to a copy of its driver,
so that every kept leaf keeps its free slots.

The base holds 54 clusters, 810 cells of 9,406 um2 with their ties, 0.16% of
the core (the floorplan check on the base of run ``layout_14``; see Floorplan
for the utilization). A cluster stands within 405 um of every cell of the
block.

The floorplan check of CI counts the clusters by region, checks the mix,
the ties, the open outputs, that none lies in the keep-out or a macro halo,
and the distance of every cell of each region from its nearest cluster. The
leaf check on the clock tree's database reports each spare flop's leaf,
clock gate and domain and each kept leaf's free slots.

ECO A
~~~~~

ECO A replaces the contents of ``capture_arbiter`` and keeps its ports. The
arbiter grants each capture bank to one requester a cycle. In the base
revision the order on a bank is fixed: the writer, then reader A, then reader
B. With ECO A the readers go first and take turns, and the writer goes first
only while the writer-first flag is set.

.. list-table::
   :header-rows: 1

   * - writer-first flag
     - order on one bank
   * - clear
     - the reader whose turn it is, the other reader, the writer
   * - set
     - the writer, the reader whose turn it is, the other reader

A requester that is not granted stays on its bank and is arbitrated again in
the next cycle. Requesters on different banks are granted in the same cycle.
The arbiter gains two flops, both cleared by ``rst_n``:

.. list-table::
   :header-rows: 1

   * - flop
     - after ``rst_n``
     - next value
   * - ``writer_first``
     - 0
     - 1 if ``space`` < 16 + ``slice_count``, else 0 (24 in place of 16
       with ECO C)
   * - ``b_turn``
     - 0 (reader A's turn)
     - 1 if both readers request one bank and reader A is granted, 0 if
       both request one bank and reader B is granted, else unchanged

The reader that lost the last meeting of the two therefore wins the next one.
The turn holds while one reader requests alone, while the readers are on
different banks, and when the writer takes the bank from both. An enable does
not clear it, so only the winner of the first meeting after an enable depends
on the traffic before it.

``space`` is the free space of the ring as the base counts it (see Capture),
from a register stage that trails the ring pointers by two cycles, and
``slice_count`` is the slice occupancy. The flag is set when the free space
less the samples already accepted falls below 16, or 24 with ECO C. The
comparison is registered to keep it off the grant path (see Timing plan), so
the flag follows the ring three cycles late, in which at most three samples
are written. The writer can therefore lose a meeting while the free space
less the slice occupancy is up to three samples below the threshold. The
order never decides whether a sample is written. The writer still requests
only while the ring has room with its own unseen writes counted, so a late
flag cannot overwrite a sample that a reader needs.

A granted reader moves to the next bank and comes back to a bank only after
four reads, and a granted writer moves on in the same way. The longest waits
for any sequence of requests are:

.. list-table::
   :header-rows: 1

   * - requester
     - base revision
     - ECO A, flag clear
     - ECO A, flag set
   * - writer
     - 0
     - 2 cycles
     - 0
   * - reader A
     - 1 cycle
     - 1 cycle
     - 2 cycles
   * - reader B
     - 2 cycles
     - 1 cycle
     - 2 cycles

With the flag clear a write waits for at most one read from each reader on
its bank, after which both readers stay ahead of the writer. A run of
back-to-back writes, such as a burst of four samples, therefore ends at most
two cycles later than it would alone. Readers request only while they read a
window, so the writer never waits outside a window read, and no requester
waits without bound.

The slice cannot overflow. ``smp_ready`` is still registered from the slice's
next occupancy, and a sample is accepted only while it is high. When a burst
meets a reader on the writer's bank the slice fills, and ``smp_ready`` falls
in the cycle after a transfer and stays low for at most two cycles. The
source holds its sample as the interface requires, so the burst is stretched
and no sample is lost. While the ring has room and the symbol-start FIFO is
not full, ``smp_ready`` falls for no other reason.

The arbitration changes the order of accesses, never the samples that a
window reads, so every result equals the base revision's and the reference
model's. Only the timing differs, and with it summary 1 bits 3 to 5,
``FULL_COUNT``, ``LATE_COUNT`` and ``PATH_CYCLES``. Reader B no longer always
yields to reader A, so window A can finish a slot after window B. The
reduction starts only when both back-ends have finished the slot's last
symbol (see Slot-end reduction), so either order gives the same record. The readers now wait for the writer only while
the flag is set, which keeps the load within its budget (see Throughput).

The patch and its two testbench runs (``bursts`` for bursts of four samples,
``late_b`` for window B finishing a slot long after window A) are in
``eco/eco_a/``. ``make eco-a-src`` applies the patch to a copy of ``rtl/`` and
``tb/``, and ``make eco-a-function`` runs the function checks of
``signoff/yambio_evm_eco_a.toml`` on that copy.

ECO B
~~~~~

ECO B sets ``STATUS`` bit 8 when FFT path A clamps a butterfly component and
bit 9 when path B does (a saturation event, see FFT path). A flag stays set
until software writes 1 to it, and otherwise only ``presetn`` clears it.
Software clears both flags at the start of a measurement and reads them at
its end. The summary 1 saturation bits of each record stay as they are.

The flags are ``pclk`` flops, because ``STATUS`` is read and written in the
``pclk`` domain and the clock of an FFT path stops while the path is idle. A
clear therefore needs no crossing and takes effect at once. Each path holds
``sat_event`` for three ``clk`` cycles (26.1 ns), longer than a ``pclk``
cycle, and the held level enters the ``pclk`` domain through a ``sync_2ff``.
The flag takes the synchronized level in every ``pclk`` cycle, so a
saturation reaches it without an acknowledge to the path. The crossing is of
the synchroniser scheme, one signal into each first stage.

The hold stages sit in the FFT path behind its unit gate, on the saturation
leaves. They follow ``sat_event`` and the path's enable, as the other flops of
the path do, and no APB write reaches them. The enable is needed because the
unit gate closes two edges after the enable falls, and a level held behind
the closed gate would set the flag again after every clear.

.. list-table::
   :header-rows: 1

   * - flop
     - clock and reset
     - next value
   * - ``sat_delay_1`` (each FFT path)
     - FFT unit gate, ``rst_n``
     - ``engine_on`` and ``sat_event``
   * - ``sat_delay_2`` (each FFT path)
     - FFT unit gate, ``rst_n``
     - ``engine_on`` and ``sat_delay_1``
   * - ``sat_hold`` (each FFT path)
     - FFT unit gate, ``rst_n``
     - ``engine_on`` and (``sat_event`` or ``sat_delay_1`` or
       ``sat_delay_2``)
   * - ``u_sync_overflow_a``, ``u_sync_overflow_b`` (two flops each)
     - ``pclk``, ``presetn``
     - ``sat_hold`` of the path, through two stages
   * - ``overflow[1:0]``
     - ``pclk``, ``presetn``
     - 1 while the synchronized level is 1, else the flag, cleared where a
       write to ``STATUS`` has the bit at 1

The ECO adds twelve flops, six in each clock domain. Three ``clk`` cycles
exceed a ``pclk`` cycle by 6.1 ns, which covers the sampling window of the
first stage. A faster ``pclk`` or a slower ``clk`` than specified needs a
longer hold.

A saturation is counted from the ``clk`` edge at which ``sat_event`` rises.
The hold rises one ``clk`` cycle later, the first ``pclk`` edge that samples
it follows within 20 ns, and two more edges take it through the synchronizer
into the flag. A ``STATUS`` read therefore shows the flag if its setup phase
ends 90 ns or more after the saturation, and never if it ends 65 ns or less
after it. A write of 1 clears the flag at the ``pclk`` edge that completes
the write.

Where a clear and the synchronized level meet at one ``pclk`` edge, the set
wins, so no saturation after the write is lost. A saturation that has not
reached the flag when the write completes sets it afterwards. A saturation
less than 45 ns before the completing edge, or any later one, is therefore
seen after the clear, and one more than 75 ns before it is cleared. Between
the two either can happen, so software that reads a flag set after a clear
counts it as an overflow since the clear.

What each reset alone does to the flags:

* ``rst_n`` keeps both flags, and ``STATUS`` can be read and its flags
  cleared while the ``clk`` domain is in reset. The hold stages clear at
  once, so a saturation less than 30 ns before the assertion can be lost,
  and one 30 ns or more before it sets its flag.
* ``presetn`` clears both flags and their synchronizers. ``CTRL.enable``
  falls with it, and the paths stop within four ``clk`` cycles, well inside
  the 120 ns of the reset. The flags therefore read 0 after the release until
  the engine runs again and a path saturates.

A disable clears the hold stages when the path sees the enable fall, so a
saturation in the last three ``clk`` cycles before that can be lost. Its
symbol is dropped anyway.

For the layout ECO the hold stages of each path join that path's saturation
leaves, and the synchronizers and flags join the ``STATUS`` leaves. The six
``clk`` flops join the chains of their region (chains 0 to 6), and the six
``pclk`` flops join chain 7, which must not end on a first stage of
``u_sync_overflow_a`` or ``u_sync_overflow_b``.

The patch and its testbench run ``overflow`` are in ``eco/eco_b/``. ``make
eco-b-src`` applies the patches of ECO A and ECO B in turn to a copy of
``rtl/`` and ``tb/``, and ``make eco-b-function`` runs the function checks of
``signoff/yambio_evm_eco_b.toml`` on that copy.

ECO C
~~~~~

ECO C changes one constant of ``capture_arbiter``, the threshold of the
writer-first comparison, from 16 to 24. The slice term of ECO A stays:

.. list-table::
   :header-rows: 1

   * - flop
     - after ``rst_n``
     - next value
   * - ``writer_first``
     - 0
     - 1 if ``space`` < 24 + ``slice_count``, else 0

The order on a bank, the turn of the readers and the longest waits are those
of ECO A, and the order still never decides whether a sample is written. As
with ECO A, every result equals the base revision's except the fields that
follow the timing (summary 1 bits 3 to 5, ``FULL_COUNT``, ``LATE_COUNT`` and
``PATH_CYCLES``), so the reference model and the expected files need no
change.

The threshold is set for bursts of up to eight samples back to back. Write n
of a burst is the writer's request for its n-th sample. While every earlier
write of the burst has been granted, it is made in the cycle that begins at
the clock edge at which that sample is taken. The comparison that decides
write n reads ``space`` and ``slice_count`` of the cycle before, and ``space``
trails the pointers by two more cycles. A burst whose first sample is taken
with F free samples, the slice empty and no write in the three cycles before,
therefore has write n judged on F less the writes up to write n - 4, with a
slice occupancy of 0 at write 1 and 1 at every later write. The flag is then
set at these writes:

.. list-table::
   :header-rows: 1

   * - free samples F when the burst starts
     - writes of the burst with the flag set
   * - 23 or fewer
     - every write
   * - 24
     - write 2 on, since 24 < 24 + 1
   * - 25 to 28
     - write F - 20 on
   * - 29 or more
     - none of the first eight

With ECO A's threshold the same rows lie 8 samples lower. A write that a reader
wins is made again in the next cycle, after the burst's second sample has
entered the slice. The repeated write is judged with an occupancy of 1, and a
third attempt with 2, so a third attempt at 25 free samples finds the flag
set. Write 2 after a repeated write 1 is also judged with an occupancy of 2,
because the slice held two samples in the cycle before. At 25 free samples the
flag is then set at write 2, clear at writes 3 and 4 and set from write 5 on.
A write within the three cycles before the burst is not yet in ``space``, so
such a burst is judged on the free space before that write. The outcomes at
23, 24 and 25 free samples are given in the interface specification.

The readers wait for the writer only while the flag is set, which now covers
eight more writes each time the ring fills. On the ECO C copy the workload
run's path figure is 3,765 cycles (ECO C's sign-off of run ``layout_14``), as
on the ECO B copy, within the 4,000 of the window path budget (see
Throughput).

The patch and its testbench run ``near_full`` are in ``eco/eco_c/``. ``make
eco-c-src`` applies the patches of ECO A, ECO B and ECO C in turn to a copy of
``rtl/`` and ``tb/``, and ``make eco-c-function`` runs the function checks of
``signoff/yambio_evm_eco_c.toml`` on that copy.

RTL freeze
----------

The RTL is frozen at ``WORD_WIDTH`` 14. Synthesis at the slow corner gives
77,572 cells (9,473 registers) and 2,386,134 um2 with the macros, of which
1,284,408 um2 are the 14 macros. The width trial (16, 15 and 14 bits) is
recorded in the runs. Width 14 raises the measurement floor, from 0.22% EVM
at 16 bits to about 0.9% for a noise-free signal, which is a known cost of
the choice. The outline is 2,960 x 1,980 um with the keep-out's lower-left
corner at (1,687.2, 396.0) um. After freeze an RTL change needs a reason from
a report, a review or a failing test.

Three changes followed freeze. Review case C1 (case ``ripple_c1``) added the
per-subcarrier equalizer, the requirement of clock gating throughout added
gates at register level and unit gates that close while idle, and review case
E4 added the interlock that holds a rising enable off while the reduction
completes a record. Without the register-level gates the equalizer alone took
the design to 95,152 cells. Synthesis then gave 85,268 cells (11,202
registers, 766 clock gates).

A fourth change recovered area for the utilization target, with every result
word unchanged. It narrows the registers whose dropped bits cannot change a
result, takes the sums macros' and the FFT banks' write data from the adders,
runs the solver's three divisions on one divider, reads the reduction's first
operands from the back-ends' read registers, keeps a resource block's code
and reference signs in one cell of the descriptor store, and passes the FFT
load through the butterfly's multiplier. Synthesis now gives 81,830 cells
(8,512 registers, 586 clock gates) and 2,408,719 um2 with the macros.
