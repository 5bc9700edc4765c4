Integration notes
=================

YAMBIO-EVM is delivered as a hard block, ``yambio_evm``, for flat placement in
the signal-analyzer die. These notes list what the chip level must provide and
what it receives.

Views
-----

``make handoff`` builds the views of each revision (base, base with ECO A, and
base with ECO A and B) into ``build/handoff/<revision>/``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``yambio_evm.gds``
   * - abstract
     - ``yambio_evm.lef``
   * - timing, slow and fast corners
     - ``yambio_evm_slow.lib``, ``yambio_evm_fast.lib``
   * - netlist
     - ``yambio_evm.v``
   * - parasitics, slow and fast corners
     - ``yambio_evm_slow.spef``, ``yambio_evm_fast.spef``
   * - constraints, by mode
     - ``yambio_evm.sdc``, ``yambio_evm_shift.sdc``

Each timing view is written in a session of its own corner, from constraints
without the driving cells of the slow library, so that the fast view carries
the fast clock-to-output.

Placement and power
-------------------

Samples and descriptors enter on the west edge and results leave on the east
edge. APB, both clocks, both resets and the scan ports are on the north edge.
The block's supply pins are its TopMetal1 vertical straps (VDD and VSS). The
chip joins them from its own TopMetal2 east-west straps, which the block
assumes at a 150 um pitch. The block draws nothing on TopMetal2.

The block contains the 160 x 160 um keep-out of the die's process monitor,
with its lower-left corner at 57% of the block's width and 20% of its height.
It holds no cells and no routing on Metal1 to Metal4. The chip may route across
it on Metal5 and above only where the block's own Metal5 straps leave room.

Clocks, resets and test
-----------------------

``clk`` (115 MHz) and ``pclk`` (50 MHz) are asynchronous, and each needs its
own tree root at the north edge. Both resets are asynchronous, active low, and
must be asserted for at least 120 ns. They are released inside the block
through reset synchronizers, which ``test_mode`` bypasses. ``scan_en`` and
``test_mode`` must be 0 in function. The eight scan chains are balanced by
location, seven on ``clk`` and one on ``pclk``.

Port budgets
------------

The chip must deliver inputs and take outputs within these times, counted
from the mean clock arrival at the block's port registers:

.. list-table::
   :header-rows: 1

   * - interface
     - outside budget, in and out
   * - samples (``smp_*``)
     - 3.5 ns
   * - descriptors (``dsc_*``)
     - 4.3 ns
   * - results (``res_*``)
     - 3.9 ns
   * - APB (``apb_*``)
     - 9 ns of the 20 ns ``pclk`` period
   * - scan, mode ``shift``
     - 40% of the 40 ns shift period

Every port is held to a drive of sg13g2_buf_4 and a load of 10 fF.
