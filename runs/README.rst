Layout runs
===========

Each run took the WORD_WIDTH 14 netlist from placement to a routed GDS on the
2,960 x 1,980 um floorplan, and was judged by ``signoff run
signoff/yambio_evm.toml --only slack,electrical,clocks``. ``layout_1`` ran in
a scratch folder, the others in the main build. WNS and TNS are sign-off's
worst setup slack and its total negative setup slack, and hold its worst hold
slack, over both modes and all three corners. Overflow is what global route
left over the adjusted capacity, as tracks on gcell edges; every such edge
still had free tracks. DRC is the detailed router's count at the end. Area is
the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - ``layout_1``
     - GDS
     - +0.804
     - 0
     - -0.018 (2 ends)
     - 30 on 23
     - 0
     - 1,401,158
     - `First routed layout <layout_1.rst>`_
   * - ``layout_2``
     - GDS
     - +0.834
     - 0
     - +0.024
     - 32 on 28
     - 0
     - 1,391,427
     - `Global route capacity <global_route.rst>`_
   * - ``layout_3``
     - GDS
     - +0.321
     - 0
     - +0.074
     - 5 on 5
     - 0
     - 1,393,117
     - `Global route capacity <global_route.rst>`_
   * - ``layout_4``
     - GDS
     - +0.312
     - 0
     - +0.082
     - 5 on 5
     - 0
     - 1,393,789
     - `Routed timing read as sign-off reads it <layout_4.rst>`_
   * - ``signoff_base``
     - sign-off of ``layout_4``
     - +0.312
     - 0
     - +0.082
     - 5 on 5
     - 0
     - 1,393,789
     - `Sign-off of the base revision <signoff_base.rst>`_
   * - ``layout_5``
     - GDS, equalizer and clock gating, judged by the full check set
     - +0.939
     - 0
     - +0.093
     - 246 on 140
     - 0
     - 1,623,580
     - `Equalizer and clock gating on the fixed outline <layout_5.rst>`_
   * - ``eco_a``
     - ECO A on ``layout_5``
     - +0.939
     - 0
     - +0.093
     - \-
     - 0
     - 1,623,880
     - `ECO A on the closed base <eco_a.rst>`_
   * - ``eco_b``
     - ECO B on ``eco_a``
     - +0.939
     - 0
     - +0.093
     - \-
     - 0
     - 1,625,300
     - `ECO B on ECO A <eco_b.rst>`_
   * - ``layout_6``
     - GDS of all three revisions with the enable interlock
     - +0.819
     - 0
     - +0.091
     - 32 on 28
     - 0
     - 1,633,611
     - `The enable interlock <layout_6.rst>`_
   * - ``release_1``
     - clean rebuild of all three revisions and their sign-off
     - not finished
     - not finished
     - not finished
     - 246 on 140
     - 0
     - as above
     - `Release run 1 <release_1.rst>`_
   * - ``release_2``
     - clean rebuild of commit 326150c under the release bars
     - +0.819
     - 0
     - +0.091
     - 32 on 28
     - 0
     - 1,633,611
     - `Release run 2 <release_2.rst>`_
   * - ``layout_7``
     - GDS of all three revisions: less added area, reset release trees
     - +0.466
     - 0
     - +0.084
     - 210 on 139
     - 0
     - 1,554,946
     - `Layout 7 <layout_7.rst>`_, `Utilization <utilization.rst>`_
   * - ``release_3``
     - release 1.0: clean rebuild of commit 95d319b, SIGNOFF PASS on all three
     - +0.466
     - 0
     - +0.084
     - 210 on 139
     - 0
     - 1,554,946
     - `Release 1.0 <release_3.rst>`_
   * - ``layout_8``
     - GDS of all three revisions after the area recovery of the RTL; all
       sign-off checks pass but ``rtl`` (listed)
     - +0.500
     - 0
     - +0.071
     - 211 on 116
     - 0
     - 1,353,744
     - `Layout 8 <layout_8.rst>`_, `Utilization <utilization.rst>`_,
       `Register and logic audit <area_audit.rst>`_
   * - ``layout_9``
     - GDS of all three revisions with the descriptor store's cells declared
       from bit 0; SIGNOFF PASS on all three, recorded
     - +0.813
     - 0
     - +0.081
     - 10 on 10
     - 0
     - 1,346,472
     - `Layout 9 <layout_9.rst>`_
   * - ``release_4``
     - release 1.1: clean rebuild of commit 59ecd00 under the release bars,
       SIGNOFF PASS on all three
     - +0.813
     - 0
     - +0.081
     - 10 on 10
     - 0
     - 1,346,472
     - `Release 1.1 <release_4.rst>`_
   * - ``layout_10``
     - GDS of four revisions: the base with spare cells and reset trees
       built against coupling, ECO A, ECO B and the metal-only ECO C;
       recorded
     - +0.575
     - 0
     - +0.019
     - 46 on 44
     - 0
     - 1,354,310
     - `Layout 10 <layout_10.rst>`_
   * - ``release_5``
     - release 1.2: clean rebuild of commit abe4a59 under the release bars,
       SIGNOFF PASS on all four
     - +0.575
     - 0
     - +0.019
     - 46 on 44
     - 0
     - 1,354,310
     - `Release 1.2 <release_5.rst>`_
   * - ``layout_11``
     - GDS of four revisions with the new pass 1 and the twiddle mend;
       recorded, SIGNOFF PASS on all four, floorplan check failed
     - +0.162
     - 0
     - +0.094
     - 677 on 376
     - 0
     - 1,402,312
     - `Layout 11 <layout_11.rst>`_
   * - ``layout_12``
     - GDS of four revisions with the spare grid spread over the core;
       recorded, SIGNOFF PASS on all four
     - +0.458
     - 0
     - +0.064
     - 261 on 152
     - 0
     - 1,398,988
     - `Layout 12 <layout_12.rst>`_
   * - ``layout_13``
     - GDS of four revisions with the measured references, the two starts
       of a narrow range and the reset trees off the macros; recorded,
       SIGNOFF PASS on all four after the bench's runs were folded to
       twelve
     - +0.262
     - 0
     - +0.067
     - 901 on 471
     - 0
     - 1,478,594
     - `Layout 13 <layout_13.rst>`_
   * - ``layout_14``
     - GDS of four revisions with narrow and middle symbols on any range
       and the gate on the first round's trusted sums; recorded, SIGNOFF
       PASS on all four, the coupling probe failing on all four
     - +0.097
     - 0
     - +0.090
     - 327
     - 0
     - 1,493,843
     - `Layout 14 <layout_14.rst>`_
   * - ``layout_15``
     - GDS of four revisions with the checks against the start of two
       rounds and reset branches split by their routes; recorded, see the
       run record for the sign-off of each revision
     - +0.485
     - 0
     - +0.083
     - 285
     - 0
     - 1,520,970
     - `Layout 15 <layout_15.rst>`_
   * - ``layout_16``
     - GDS of four revisions with the start search by fit; base recorded,
       SIGNOFF FAIL on the rtl check, ECOs rebuilt after two fixes of the
       ECO stage and checked with ``--only``
     - +0.212
     - 0
     - +0.077
     - 17
     - 0
     - 1,796,341
     - `Layout 16 <layout_16.rst>`_

The clock tree's settings were chosen from trials on one placement, before
any routing (`Clock tree settings <clock_tree.rst>`_). The cases that the
bench holds to the EVM of the points sent were first run on the RTL before
each back-end change (`Bench record: cases held to the EVM of the points sent
<bench_sent_evm.rst>`_).

Beyond timing, sign-off's placement, macros, grid, routing, antenna,
parasitics and corners checks passed on ``layout_3``. On ``layout_4`` the
placement, macros, grid, routing, antenna, equiv, structure, drc (with the
extra rules, 51 minutes) and lvs checks passed, with no router marker, open,
short or DRC marker. The SRAMs are black boxes in drc and lvs, and metal
density was not checked.
