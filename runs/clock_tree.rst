Clock tree settings
===================

The tree was first built with the stock settings that the kit's notes give
for IHP, 8 sinks a cluster and a buffer distance (``CTS_BUF_DISTANCE``) of
160 um. The ``clk`` tree came out 36 levels deep, with 2.1 to 2.9 ns of
latency and 805 ps of skew:

.. code-block:: text

   [INFO CTS-0102]  Path depth 28 - 36
   [INFO CTS-0901]  Latency 2102.4 - 2907.0 ps, skew 804.6 ps, largest slew at a register 83.7 ps, wire 214981 um
   [WARNING CTS-0945] -distance_between_buffers is not kept: rows lie too far apart, or the tree would be too large.

The router's tree builder spends skew on data paths unless a skew limit is
given, and it buffers long clock wires on its own. The trials below were
built on the same placement (WORD_WIDTH 14, the 2,960 x 1,980 um floorplan)
and timed at the slow corner on placement estimates, before any repair.

.. list-table::
   :header-rows: 1

   * - sinks a cluster, distance, skew limit
     - depth
     - latency (ps)
     - skew (ps)
     - ``clk`` buffers
     - setup slack (ns)
   * - 8, 160 um, none
     - 28 to 36
     - 2,102 to 2,907
     - 805
     - 2,326
     - not read
   * - 8, 160 um, 0.3 ns
     - 26 to 35
     - 2,414 to 2,630
     - 216
     - 2,475
     - -0.384
   * - 8, 200 um, 0.15 ns
     - 28 to 34
     - 2,335 to 2,429
     - 95
     - 2,121
     - -0.159
   * - 8, 400 um, 0.15 ns
     - 15 to 16
     - 2,299 to 2,401
     - 102
     - 1,726
     - -0.146
   * - 8, none, 0.15 ns
     - 11 to 12
     - 1,903 to 2,038
     - 135
     - 1,701
     - +0.254
   * - 8, none, 0.1 ns
     - 10 to 11
     - 1,890 to 1,998
     - 108
     - 1,689
     - +0.311

Every given distance made the tree deeper and later, so none is set, and the
skew limit is 0.1 ns (``CTS_ARGS = -sink_clustering_size 8 -max_skew 0.1``).
On the layout of ``layout_4`` the root inverter at the pin feeds a trunk that
runs down the west side of the central gap to the middle channel at
(1351, 1126) um, where it splits into the middle channel, and from there into
both lane channels. The ``pclk`` tree comes down from its pin to the register
bank in six levels.

Held leaves
-----------

After the tree, ``clock_leaves.tcl`` splits every leaf that clocks a register
feeding ``capture_arbiter`` (up to four gates back), an FFT saturation
register or a register that ``STATUS`` reads, down to 6 sinks. The first
version copied the leaf buffer on its parent net and stopped on a parent that
already drove 8 cells:

.. code-block:: text

   [ERROR FLW-0933] clknet_7_10__f_clk drives over 8 clock cells once clknet_leaf_50_clk is split

A full parent is now split first, up the tree, so no level passes 8. On the
main build it split 15 leaves with 18 buffers, and the leaf check of the
final database reads:

.. code-block:: text

   clock network: 1838 nets, 1403 leaves
   PASS leaf slots arbiter: 3 registers on 3 leaves, at most 4 sinks of 6
   PASS leaf slots saturation: 6 registers on 4 leaves, at most 4 sinks of 6
   PASS leaf slots status: 5 registers on 5 leaves, at most 4 sinks of 6
   PASS leaf slots other: 1391 leaves, at most 8 sinks of 8

Sign-off's clock figures on ``layout_4`` are a mean ``clk`` latency of
1.418 ns at the slow corner, 131 ps of skew, 47 ps of port skew and 61.5 ps of
clock-pin slew, and its ``clocks`` check passes.

The picture shows the routed clock nets of ``layout_4`` over the cells.

.. image:: clock_tree.png

Not checked: the trials were judged on one placement and one draw each, and
the tree with the distance setting was not carried to routing.
