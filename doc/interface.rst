YAMBIO-EVM interface
====================

This is what the block shows at its ports and registers. The arithmetic behind
the results is in the specification (``doc/plan.rst``).

Ports
-----

Every data and handshake port is registered inside the block within 100 um of
its pin. A valid/ready transfer takes place in a cycle where both are high.
A source must hold its data and valid until the transfer, and the block holds
its own outputs the same way.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - \-
     - north
     - processing clock, 115 MHz
   * - ``pclk``
     - in
     - 1
     - \-
     - north
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - ``clk`` domain reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - north
     - ``pclk`` domain reset, active low
   * - ``smp_data``
     - in
     - 32
     - ``clk``
     - west
     - sample, I in [31:16] and Q in [15:0], two's complement
   * - ``smp_tag``
     - in
     - 2
     - ``clk``
     - west
     - [0] first sample of a symbol, [1] long cyclic prefix (read on a sample
       with [0] set)
   * - ``smp_valid``, ``smp_ready``
     - in, out
     - 1
     - ``clk``
     - west
     - sample handshake
   * - ``dsc_data``
     - in
     - 32
     - ``clk``
     - west
     - descriptor word
   * - ``dsc_last``
     - in
     - 1
     - ``clk``
     - west
     - last word of a descriptor
   * - ``dsc_valid``, ``dsc_ready``
     - in, out
     - 1
     - ``clk``
     - west
     - descriptor handshake
   * - ``res_data``
     - out
     - 32
     - ``clk``
     - east
     - result record word
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - east
     - last word of a record
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - ``clk``
     - east
     - result handshake
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - north
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - north
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - ``pclk``
     - north
     - APB3 data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - north
     - APB3 response
   * - ``scan_en``
     - in
     - 1
     - \-
     - north
     - scan shift enable, opens every clock gate; 0 in function
   * - ``test_mode``
     - in
     - 1
     - \-
     - north
     - bypasses the reset synchronizers; 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - \-
     - north
     - scan chains 0 to 6 on ``clk``, chain 7 on ``pclk``

Port budgets in mode ``func`` apply to each signal of an interface in both
directions: samples 3.5 ns, descriptors 4.3 ns, results 3.9 ns and APB 9 ns,
each counted from the mean clock arrival at the block's registers. Scan ports
have 40% of the 40 ns shift period.

Samples
~~~~~~~

``smp_ready`` is high while the engine is enabled, the ``clk`` domain is out of
reset and the two-entry input slice has room. It is low while the engine is
disabled. A source may offer a sample every cycle. When the ring holds 1,024
samples that a window still needs, the slice fills and ``smp_ready`` falls
until a reader frees space, so no accepted sample is lost or overwritten. A
symbol start is the transfer of a sample with ``smp_tag[0]`` set.

Descriptors
~~~~~~~~~~~

``dsc_ready`` is high while the engine is enabled and the store can take a
word. The store holds one descriptor. It takes the next descriptor once both
back-ends have finished the symbol that the one before belongs to, and while
the engine is out of step (see the specification, Symbol pairing) it takes and
drops descriptors that are not marked first in slot. Words after ``dsc_last``
belong to the next descriptor.

Results
~~~~~~~

A record is a header, one trace word per subcarrier and two summary words,
with ``res_last`` on the second summary word. ``res_valid`` stays high with
the same word until it is taken, and the consumer may hold ``res_ready`` low
for any time. While a record waits, the reduction waits, and the next slot's
passes wait for the reduction, so no slot is corrupted.

APB
~~~

APB3 with ``apb_pready`` and ``apb_pslverr``. Every access completes in its
first access cycle except a twiddle data write that starts a macro write,
which inserts wait states until the ``clk`` domain has taken it (5 or 6 wait
states at the rated clocks), and an access that meets the register bank in
reset, which waits until the bank has left reset. An access to an address that
is not in the map reads 0, writes nothing and ends with ``apb_pslverr``.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x00000000
     - [0] enable
   * - 0x004
     - ``CONFIG``
     - RW
     - 0x00000000
     - [5:0] early offset, normal prefix; [11:6] late offset, normal prefix;
       [17:12] early offset, long prefix; [23:18] late offset, long prefix;
       [28:24] resource blocks (values above 25 act as 25)
   * - 0x008
     - ``FIRST_SC``
     - RW
     - 0x00000000
     - [8:0] bin of subcarrier 0
   * - 0x00C
     - ``CP_LENGTH``
     - RW
     - 0x00002C24
     - [5:0] normal prefix length (36); [13:8] long prefix length (44)
   * - 0x010
     - ``GAIN_INIT``
     - RW
     - 0x000E4000
     - [14:0] gain mantissa; [20:16] shift. The reset value is a gain of 1.0
   * - 0x014
     - ``TWIDDLE_ADDR``
     - RW
     - 0x00000000
     - [5:0] twiddle word; [8] half pointer (read only). A write sets the word
       and clears the half pointer
   * - 0x018
     - ``TWIDDLE_DATA``
     - WO
     - \-
     - [31:0] half a twiddle word; reads 0
   * - 0x01C
     - ``STATUS``
     - RO, [9:8] W1C with ECO B
     - \-
     - [0] busy; [1] ``clk`` domain in reset; [2] in step with the frame
       controller, set when a long-prefix symbol start is paired with the
       arming descriptor (see the specification, Symbol pairing), cleared
       when the engine stops and by ``rst_n``; [3] twiddle write pending, 1
       from a second ``TWIDDLE_DATA`` write until its acknowledge has
       returned, up to two ``pclk`` cycles after the access ends; [9:8]
       reserved, read 0. With ECO B: [8] FFT overflow of path A; [9] FFT
       overflow of path B
   * - 0x020
     - ``SLOT_COUNT``
     - RO
     - 0
     - [15:0] records completed
   * - 0x024
     - ``LATE_COUNT``
     - RO
     - 0
     - [15:0] descriptor-late events
   * - 0x028
     - ``FULL_COUNT``
     - RO
     - 0
     - [15:0] capture-full episodes. A run of consecutive capture-full
       cycles counts once
   * - 0x02C
     - ``PATH_CYCLES``
     - RO
     - 0
     - [12:0] largest number of cycles that a window path took for one symbol,
       from its first load sample to the release of its bins. It saturates at
       8,191

Writes to read-only registers are ignored without an error. Writable fields
read back as written, and unused bits read 0.

``CTRL.enable`` reaches the ``clk`` domain through a two-flop synchronizer.
The engine starts when the synchronized enable is high and the reduction is
not completing a record, which after a disable in mid-record can take until
that record's last word is taken. At the start the ``clk`` domain clears its
processing state and captures ``CONFIG``, ``FIRST_SC``, ``CP_LENGTH`` and
``GAIN_INIT``, which it never reads across the crossing again while enabled.
Writes to them while ``STATUS.busy`` reads 1 take effect at the next enable.
They must not be written from the write that sets ``CTRL.enable`` until
``STATUS.busy`` reads 1, because the engine can start, and capture them, at
any cycle in that time. Configuration must satisfy 0 <= early <= late <=
prefix length for each prefix type.

A write in that time takes effect either at this start or at the next one.
The capture takes the fields straight across the crossing in one ``clk``
cycle, without a handshake, so in silicon each captured bit can take its value
from before or after the write, and the engine can run its whole enable period
on a configuration that mixes the old and new values of the written register.
The records then carry the results of that configuration. Their format and
number and the handshakes are those of any configuration, and where the mixed
value breaks 0 <= early <= late <= prefix length the contents of a record are
not specified, but its framing is. The next enable after a disable captures
the written values. RTL simulation has no metastability, so a testbench sees
the whole write land either before or after the capture and cannot show a
mixed value.

``STATUS.busy`` is the synchronized copy of the ``clk`` domain's engine
enable, which rises at the start and falls with the synchronized enable.
``STATUS`` bit 1 is high from the assertion of ``rst_n`` until the ``clk``
domain has left reset, as seen through a synchronizer. A read whose setup
phase ends four or more ``pclk`` edges after the assertion shows it.

With ECO B, ``STATUS`` bits 8 and 9 are sticky overflow flags of FFT paths A
and B. A flag is set when its path clamps a butterfly component while the
engine is enabled (a saturation, see the specification, ECO B) and stays set
until a write to ``STATUS`` with that bit at 1 clears it. Writing 0 leaves a
flag as it is, a read never clears it, and a write to ``STATUS`` changes
nothing else and completes without ``apb_pslverr``. ``presetn`` clears both
flags to 0, and ``rst_n`` leaves them. The timing of a flag is given in the
table below.

The counters are kept in the ``clk`` domain and copied to the ``pclk`` domain
by a handshake with held data whenever they change, so a read can lag an event
by about 10 ``pclk`` cycles. They saturate at their width and clear when the
engine starts and on ``rst_n``. ``presetn`` clears the ``pclk`` copy, which
takes the ``clk`` side's counts again within 10 ``pclk`` cycles of the
release.

Twiddle table
~~~~~~~~~~~~~

Word m of each FFT path's twiddle macro holds W_m in bits [31:0] and W_(m+64)
in bits [63:32] (see the specification, FFT path). Each half holds re in bits
[15:0] and im in bits [31:16], 16-bit Q2.14. To load it, software writes
``TWIDDLE_ADDR`` and then pairs of ``TWIDDLE_DATA`` writes, bits [31:0] first.
The second write of a pair writes the 64-bit word into both paths' macros and
advances the word address by one, wrapping after 63, so 128 data writes after
one address write load the whole table.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - writer and one reader on one capture bank, base revision
     - the writer wins and the reader retries in the next cycle. Requesters
       on other banks proceed in the same cycle
   * - writer and one reader on one capture bank, ECO A
     - the reader wins and the writer retries, unless the writer-first flag
       is set (free space less the slice occupancy below 16, or 24 with ECO
       C, as counted three cycles before, see the specification, ECO A and
       ECO C), when the writer wins and the reader retries
   * - reader A and reader B on one capture bank, base revision
     - reader A wins and reader B retries
   * - reader A and reader B on one capture bank, ECO A
     - the reader that lost their last meeting wins, reader A at the first
       meeting after ``rst_n``, and the other retries
   * - writer, reader A and reader B on one capture bank, base revision
     - the writer wins, then reader A, then reader B, in successive cycles
   * - writer, reader A and reader B on one capture bank, ECO A, flag clear
     - the reader whose turn it is wins, then the other reader, then the
       writer, in successive cycles. The turn passes to the other reader
   * - writer, reader A and reader B on one capture bank, ECO A, flag set
     - the writer wins and both readers retry with the turn unchanged. The
       readers then meet as above
   * - sample offered while the writer waits for a reader, ECO A
     - the slice takes up to two samples and ``smp_ready`` then falls, for
       at most two cycles while the ring has room. No sample is lost
   * - writer with the ring full
     - the writer waits; the sample stays in the slice, and ``smp_ready``
       falls once the slice is full
   * - ``TWIDDLE_DATA`` second write while ``CTRL.enable`` is 1 or
       ``STATUS.busy`` is 1
     - ``apb_pslverr``, nothing is written, the half pointer returns to the
       first half and the word address is unchanged. A first write is always
       taken and sets the half pointer
   * - ``TWIDDLE_DATA`` second write while the ``clk`` domain is in reset
     - ``apb_pslverr``, nothing is written now or later, the half pointer
       returns to the first half and the word address is unchanged
   * - ``rst_n`` asserted while a twiddle write waits
     - the access ends with ``apb_pslverr``, the half pointer returns to the
       first half and the word address is unchanged. The write is whole or
       absent. It takes place at the latest at the first ``clk`` edge after
       the assertion, and never after the release. Software repeats the pair
       after an error. Where the ``clk``
       domain acknowledged the write more than one ``pclk`` cycle before the
       reset, the access completes without ``apb_pslverr``, the write took
       place and the word address advances. An acknowledge less than one
       ``pclk`` cycle before the reset can give either outcome
   * - ``presetn`` asserted while a twiddle write is in flight
     - the request is withdrawn at both ends. A request that had already
       entered the ``clk`` synchronizer still writes its own address and data
       within 3 ``clk`` edges of the assertion; nothing is written later
   * - a descriptor offered while both back-ends have not finished the symbol
       before
     - ``dsc_ready`` stays low until they have
   * - a back-end reaching pass 1 before its descriptor is complete
     - the back-end stalls; the event counts in ``LATE_COUNT`` and sets the
       descriptor-late flag of the next record
   * - pass 1 or pass 2 of a slot's first symbol while the reduction of the
       slot before still holds the sums
     - the pass waits for the release, after the last equalizer word is
       written; the other back-end's work and the FFT paths go on
   * - the first slot after an enable or after ``rst_n``
     - the training slot: sliced with the unit equalizer, its sums take the
       reference subcarriers only, and the record's summary 1 has the
       unit-equalizer bit set; later slots use the equalizers of the slot
       before
   * - ``CTRL.enable`` set again while the reduction still completes an
       aborted record
     - the enable is held off until the record's last word has been taken
       and the reduction has released the sums. Until then ``STATUS.busy``
       stays 0 and both ready outputs stay low. The engine then starts as
       after any enable, in the same ``clk`` cycle for both ready outputs,
       with the counters cleared, the configuration captured, record numbers
       from 0 and a training slot first. The copy of the aborted record's
       count can still be in flight at the start, so a counter read within
       about 10 ``pclk`` cycles of it can show the old value
   * - ``res_ready`` low while a record is produced
     - the reduction waits; the order of words is unchanged
   * - ``CTRL.enable`` cleared while a record is produced
     - the record is completed with the aborted flag in summary 1; no further
       record starts, and both ready outputs stay low
   * - ``CTRL.enable`` cleared in mid-slot
     - the slot is dropped without a record; after the next enable the engine
       waits for a first-in-slot descriptor
   * - any APB access while ``presetn`` is asserted or in the first cycle
       after it ends
     - ``apb_pready`` stays low until the register bank has left reset
       through its synchronizer (two ``pclk`` edges after the release), and
       the access then completes normally: a read returns the reset values
       and a write takes effect
   * - a saturation of an FFT path, then a ``STATUS`` read, ECO B
     - the read shows the path's flag if its setup phase ends 90 ns or more
       after the saturation, and never if it ends 65 ns or less after it
   * - a write of 1 to a ``STATUS`` flag, then a ``STATUS`` read, ECO B
     - the flag is 0 from the ``pclk`` edge that completes the write, so the
       next read returns 0 unless a saturation reached the flag since (see
       the next row)
   * - a saturation and a write of 1 to its ``STATUS`` flag, ECO B
     - the set wins. A write that completes at the ``pclk`` edge at which the
       saturation sets the flag leaves it set, and a saturation that has not
       reached the flag when the write completes sets it afterwards. A
       saturation less than 45 ns before the write completes is seen after
       it, and one more than 75 ns before it is cleared. Software that reads
       the flag set after the write counts an overflow since the clear
   * - a write of 1 to a ``STATUS`` flag while the ``clk`` domain is in
       reset, ECO B
     - the write completes without ``apb_pslverr`` and the flag reads 0 at
       once. It stays 0 until a saturation after the ``clk`` domain has left
       reset and the engine runs again
   * - ``rst_n`` alone, ECO B
     - both flags keep their values, and ``STATUS`` can be read and written
       throughout. A saturation less than 30 ns before the assertion can be
       lost, and one 30 ns or more before it sets its flag
   * - ``presetn`` alone, ECO B
     - both flags clear. ``CTRL.enable`` falls with the reset and the paths
       stop within it, so the flags read 0 after the release until the
       engine runs again and a path saturates
   * - a ``STATUS`` access in the first cycle after ``rst_n`` ends, ECO B
     - completes at once. A read returns the flags as kept through the reset,
       and a write of 1 clears them
   * - a ``STATUS`` access in the first cycle after ``presetn`` ends, ECO B
     - waits as every access does until the bank has left reset.
       A read then returns both flags at 0, and a write completes without
       ``apb_pslverr``
   * - a sample or descriptor offered in the first cycle after ``rst_n`` ends
     - not accepted until the synchronized enable is seen high (``smp_ready``
       and ``dsc_ready`` rise at the sixth ``clk`` edge after the release when
       ``CTRL.enable`` is 1, the seventh when the release falls in the reset
       synchronizer's recovery window)

Bursts near a full ring, ECO C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ECO C the writer-first flag is set when the free space less the slice
occupancy falls below 24 samples, and it follows the ring three cycles late
(see the specification, ECO A and ECO C). The table holds for a burst of eight
samples offered back to back while one or both readers read a window, with
the first sample taken when the slice is empty and no sample has been written
in the three cycles before. Write n is the writer's request for the n-th
sample of the burst, and a write that a reader wins is repeated in the next
cycle.

.. list-table::
   :header-rows: 1

   * - free samples when the burst starts
     - slice occupancy counted by the flag
     - winner of a bank meeting
     - ``smp_ready``
     - samples lost
   * - 23
     - 0 at write 1, 1 at the later writes
     - the writer, at every write
     - high throughout, so the eight transfers take eight cycles
     - none, and 15 samples stay free
   * - 24
     - 0 at write 1 and 1 at the later writes. Where a reader takes the bank
       of write 1, 1 at the repeated write 1 and 2 at write 2
     - a reader at write 1, since 24 is not below 24 + 0. The writer from
       write 2 on and at the repeated write 1, since 24 is below 24 + 1
     - low for one cycle, after the second transfer, when a reader takes
       the bank of write 1, and high otherwise
     - none, and 16 samples stay free
   * - 25
     - 0 at write 1 and 1 at the later writes. Where readers take the bank
       of write 1, 1 at the first repeat, and 2 at a second repeat and at
       write 2
     - a reader at write 1 and at the first repeat, and the writer at a
       second repeat. A reader at writes 2 to 4 and the writer from write 5
       on, except that the writer also wins write 2 after a repeated write 1
     - low for one cycle, after the second transfer, when one reader takes
       the bank of write 1, and for two cycles when the other reader follows
       it onto that bank
     - none, and 17 samples stay free

Only the order of accesses changes, so every record word is that of the base
revision apart from summary 1 bits 3 to 5, which follow the timing. Without
ECO C the readers win all of these meetings, and with both readers on the
writer's bank ``smp_ready`` is low for two cycles at each of the three free
spaces.

A write in the three cycles before the burst's first sample is not yet
counted, so the burst is judged on the free space before that write. After a
single idle cycle, write 1 misses two writes and its repeat one. A burst that
meets both readers at write 1 then waits 1, 2 and 2 cycles at 23, 24 and 25
free samples, and goes first at every write only from 21 free samples down.
