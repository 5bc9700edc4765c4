Integration notes
=================

YAMBIO-EVM is delivered as a hard block, ``yambio_evm``, of 2,960 x 1,980 um in
IHP SG13G2, for flat placement in the signal-analyzer die. These notes give
what the chip level receives with each revision of the block and what it must
provide around it.

Revisions and views
-------------------

The block is delivered in four revisions. Each has its own set of views,
built from that revision's final DEF and GDS, which are the layout that its
sign-off reads.

.. list-table::
   :header-rows: 1

   * - revision
     - content
     - layout read
     - target
   * - ``base``
     - the RTL with the back-ends' pass 1 on the equalized bins, the
       references measured alone until the factor is measured and two starts
       for a symbol of up to ten used blocks, and the twiddle macros on the
       free-running clock, with spare cells for metal-only changes and the
       reset release trees built against coupling (run ``layout_14``);
       release 1.2 (commit
       abe4a59, run ``release_5``) holds the RTL before the back-end and
       twiddle changes, release 1.1
       (commit 59ecd00, run ``release_4``) that RTL without spare cells, and
       release 1.0 (run ``release_3``) the RTL before the area recovery
     - ``build/yambio_evm/final``
     - ``make handoff-base``
   * - ``eco-a``
     - base with ECO A (capture arbitration)
     - ``build/eco_a/final``
     - ``make handoff-eco-a``
   * - ``eco-b``
     - base with ECO A and ECO B (sticky FFT overflow flags)
     - ``build/eco_b/final``
     - ``make handoff-eco-b``
   * - ``eco-c``
     - base with ECO A, ECO B and ECO C (writer first below 24 free
       samples), made in metal and via layers alone on spare cells, so its
       base layers are those of ``eco-b``
     - ``build/eco_c/final``
     - ``make handoff-eco-c``

``make handoff`` builds all four into ``build/handoff/<revision>/``. A target
stops if its revision's layout is missing, and does not build it. The views
are build output and are not kept in the repository. Every set is checked
(see Checks) before ``views.txt`` is written. That file names the revision,
the SHA-256 of the DEF and GDS that the set was built from, and the size and
SHA-256 of each view, so a set without it is incomplete.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
   * - layout
     - ``yambio_evm.gds``
     - the revision's GDS, top cell ``yambio_evm``, with filler cells and no
       metal fill
   * - abstract
     - ``yambio_evm.lef``
     - pins, supply straps and obstructions (see Placement and pins)
   * - netlist
     - ``yambio_evm.v``
     - every cell except the fill cells, without supply connections, for
       timing and simulation
   * - netlist with supplies
     - ``yambio_evm_pg.v``
     - every cell, fill included, with ``VDD`` and ``VSS``, for LVS
   * - timing
     - ``yambio_evm_slow.lib``, ``yambio_evm_typ.lib``, ``yambio_evm_fast.lib``
     - one cell each, mode ``func``
   * - parasitics
     - ``yambio_evm_slow.spef``, ``yambio_evm_typ.spef``,
       ``yambio_evm_fast.spef``
     - every net of ``yambio_evm.v`` that has a load
   * - constraints
     - ``yambio_evm.sdc``, ``yambio_evm_shift.sdc``
     - modes ``func`` and ``shift``, each standing alone

.. list-table::
   :header-rows: 1

   * - corner
     - conditions
     - Liberty library
     - SPEF capacitance unit
   * - slow
     - 1.08 V, 125 C
     - ``yambio_evm_slow_1p08V_125C``
     - 1.12 pF
   * - typical
     - 1.20 V, 25 C
     - ``yambio_evm_typ_1p20V_25C``
     - 1 pF
   * - fast
     - 1.32 V, -40 C (SRAMs by their -55 C views)
     - ``yambio_evm_fast_1p32V_m40C``
     - 0.88 pF

Timing views
~~~~~~~~~~~~

Each timing view is written in a session that holds only its own corner,
because with several corners loaded the fast view takes the slow corner's
clock-to-output. The views are written from the stand-alone ``func``
constraints without their ``set_driving_cell`` lines, so that no input arc
contains the delay of a driving buffer. ``scan_en`` and ``test_mode`` are 0 in
them and have no arcs, so scan shift is timed on the netlist with the
parasitics and ``yambio_evm_shift.sdc``. The clock trees are inside the block,
and each clock pin carries their insertion delay as its minimum and maximum
clock-tree path. The bounds on the crossings between ``clk`` and ``pclk`` lie
inside the block and are not part of the views.

Parasitics
~~~~~~~~~~

The three SPEF files come from one extraction with the platform's RC rules,
as in the flow's own extraction. The slow and fast files differ from the
typical one only in the capacitance unit of their header, which takes the
capacitance 12% up and down as the sign-off does for its maximum and minimum
RC. Resistance is the same at every corner. Net names are those of
``yambio_evm.v``. Outputs that drive nothing (unused flop and SRAM outputs,
9,633 in the base of run ``layout_4``) have no wire and no entry.

Constraints
~~~~~~~~~~~

``yambio_evm.sdc`` and ``yambio_evm_shift.sdc`` are generated from the
project's constraints (``flow/constraints/``) on the routed layout, with all
three corners loaded, and source nothing. The project's files count each port
delay from the mean clock arrival at the block's registers, which the
sign-off works out in each session. The hand-off files give instead, as
``-reference_pin``, the register clock pin nearest that mean at all three
corners. Their header names these pins with the mean arrivals and each pin's
distance from them, which was under 1 ps in the base of run ``layout_4``. The files also
hold the drive and load of every port, the derates and the clock uncertainty.
Pin names are those of ``yambio_evm.v``, and the files constrain the block as
the top design.

Checks
~~~~~~

The build of a set fails unless all of these hold:

* Every view is present and not empty.
* Each Liberty file reads back alone in OpenSTA, with one cell whose pins
  match the ports of ``yambio_evm.v`` in name and direction.
* The clock-to-output of every output on ``clk`` falls from the slow to the
  typical to the fast view.
* The abstract's signal pins match the netlist's ports, all lie on the block's
  edge, and ``VDD`` and ``VSS`` are on TopMetal1.
* The GDS has one top cell, ``yambio_evm``, of the abstract's size, and holds
  nothing inside the keep-out but the block's Metal5, TopVia1 and TopMetal1
  shapes, and the abstract has no obstruction there on Metal1 to Metal4.
* In fresh OpenSTA sessions on ``yambio_evm.v``, each corner's SPEF annotates
  every driver that has a load, and the stand-alone ``func`` SDC reads without
  a message at each corner.
* For both modes, ``check_setup`` and the constraints as written back by the
  timer are the same as those of the project's SDC read as the sign-off
  reads it, apart from the reference pins.

Placement and pins
------------------

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - ports
   * - west
     - Metal3
     - 71
     - ``smp_*``, ``dsc_*``
   * - east
     - Metal3
     - 35
     - ``res_*``
   * - north
     - Metal2
     - 103
     - ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``

No pin is on the south edge. Each pin is 0.2 um wide and reaches 0.72 um into
the block, and its position is in the abstract. The abstract blocks Metal1 to
TopMetal1 over the whole block except inside the keep-out, so the chip routes
to the pins from outside and crosses the block only on TopMetal2.

Supplies
~~~~~~~~

The block's supply pins are its TopMetal1 vertical straps, 4 um wide and
running from y = 11 um to y = 1,970 um: 39 ``VDD`` straps centred at
x = 66.78 + 75.6 k um and 39 ``VSS`` straps centred at x = 28.98 + 75.6 k um
(k = 0 to 38). The block draws nothing on TopMetal2.

The chip's TopMetal2 straps run east-west at a 150 um pitch, on rows at
y = 75 + 150 k um (k = 0 to 12) in block coordinates, and feed the block
through TopVia2 wherever they cross its straps of the same net. The sign-off
fed both nets at every crossing of their straps with these rows, 507 points a
net (``signoff/yambio_evm_power.toml``, which ``flow/scripts/power_sources.py``
writes from the routed DEF), and found a static drop of 0.24% (2.9 mV, limit
3%) with the block drawing 104.1 mW on the workload run. A chip grid that
feeds either net at fewer points, for instance with ``VDD`` and ``VSS`` on
alternate rows, is outside that result and needs a drop analysis of its own.

Process monitor keep-out
~~~~~~~~~~~~~~~~~~~~~~~~

The die's process monitor sits in a 160 x 160 um keep-out inside the block,
from (1,687.2, 396.0) um to (1,847.2, 556.0) um in block coordinates. The
block has no cells and no routing there on Metal1 to Metal4, and keeps a
further 10 um round it clear of both. The abstract has no obstruction on
Metal1 to Metal4 inside the keep-out, and gives the block's own Metal5,
TopVia1 and TopMetal1 shapes there exactly (Metal5 signal wires and straps,
TopMetal1 supply straps). The monitor must keep to Metal1 to Metal4 inside the
keep-out. Its connections can rise to TopMetal2 only through the room those
shapes leave, because every layer up to TopMetal1 is blocked around it.

Metal fill and density
~~~~~~~~~~~~~~~~~~~~~~

The block's rows are filled with filler cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``, no decap cells, which break the kit's rule M1.b), and the
block has no metal fill of its own. Density is not checked at block level,
for two reasons. The kit's density rules are judged in windows (200 x 200 um,
stepped by 100 um, in the technology LEF) that straddle the block's edge, the
keep-out and the chip's TopMetal2 straps, so they can only be met on the
whole die. Fill in the block would also change the parasitics that the views
were written with. The block's own metal covered, on average over the block in
the base of run ``layout_4``, 24.5% of Metal1, 13.0% of Metal2, 15.4% of Metal3, 14.2% of
Metal4, 8.8% of Metal5 and 10.4% of TopMetal1, against a minimum density of
35% for Metal1 to Metal5 and 25% for TopMetal1 in the technology LEF.

The chip must therefore:

* Fill the whole die, the block included, on every layer that the kit's
  density rules cover, with the kit's fill rules for spacing to the block's
  shapes, and leave the keep-out as the monitor needs it.
* Run the kit's density checks on the filled die.
* Time the block with parasitics extracted after fill, or hold a margin for
  the coupling that fill adds, since the delivered SPEF has none.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode ``func``
     - mode ``shift``
   * - ``clk``
     - 8.70 ns (115 MHz)
     - 40 ns (25 MHz)
   * - ``pclk``
     - 20 ns (50 MHz)
     - 40 ns (25 MHz)

``clk`` and ``pclk`` are asynchronous to each other, and each needs its own
tree root at the north edge. The constraints hold a clock uncertainty of
0.26 ns for setup and 0.05 ns for hold, and 5% early and late derates. The
block's own trees gave a mean insertion delay at its registers of 1.425,
0.941 and 0.667 ns on ``clk`` and 0.804, 0.514 and 0.352 ns on ``pclk`` at the
slow, typical and fast corners in the base of run ``layout_4``. Each revision's SDC
header gives its own values, and the timing views include them.

Both resets are asynchronous and active low, ``rst_n`` for the ``clk`` domain
and ``presetn`` for the ``pclk`` domain. Each must be asserted for at least
120 ns (13 ``clk`` and 6 ``pclk`` cycles). They are released inside the block
through reset synchronizers, which ``test_mode`` bypasses, and each must reach
them within 8.70 ns of its port, a bound without clock latency and without a
hold check. ``res_valid`` falls at once when ``rst_n`` is asserted, so the
consumer of the results must be cleared with it.

``scan_en`` and ``test_mode`` must be 0 in function and 1 in shift. The eight
scan chains are balanced by location, ``scan_in[0]`` to ``scan_in[6]`` on
``clk`` and ``scan_in[7]`` on ``pclk``, each ending at the ``scan_out`` bit of
the same index.

Port budgets
------------

The chip must deliver inputs and take outputs within these times, counted
from the mean clock arrival at the block's port registers, in both directions
of each interface. The minimum delay is 0 at every data and scan port.

.. list-table::
   :header-rows: 1

   * - interface
     - mode ``func``
     - mode ``shift``
   * - samples (``smp_*``)
     - 3.5 ns
     - 16 ns
   * - descriptors (``dsc_*``)
     - 4.3 ns
     - 16 ns
   * - results (``res_*``)
     - 3.9 ns
     - 16 ns
   * - APB (``apb_*``)
     - 9 ns of the 20 ns ``pclk`` period
     - 16 ns
   * - scan (``scan_in``, ``scan_out``)
     - 3.48 ns on ``clk``, 8.0 ns on ``pclk``
     - 16 ns

Every port is held to a drive of sg13g2_buf_4 and a load of 10 fF.
