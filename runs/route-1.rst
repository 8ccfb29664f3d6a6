route-1: first pass to GDS and the first full sign-off run
==========================================================

The placed database of run place-1 went through the trunk scripts of commit fee481d (the planned trunk, leaf
trees below the gates, and leaves raised to the 99.5th percentile of arrivals), global routing without repair,
detailed routing, fill, the final report and GDS, with the settings of commit bd6df11. The tree database was
identical to that of the trunk run before it (same sha1), so that run became this pass. Sign-off then ran in
full, both modes, on the GDS and the final database.

.. image:: route-1.png

Flops are colored by the regional gate that clocks them, as in run place-1.

Routing
-------

Global routing had no overflow at 23.4% use of M2 to M7 and 1.00 m of wire. Detailed routing took 41 minutes on
seven threads and ended with no violation. Two thirds of the clock wiring lay on M2 to M4 (16.8, 25.1 and
9.4 mm) and the rest on M5 and M6 (14.5 and 12.6 mm), while the tree had been built against an estimate on M5
and M6. Insertion at SS came out at 754 ps against 643 ps estimated after the tree.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-layout``
     - passes: 1,969 of 5,906 M7 tracks free of metal, no signal above M7, SLVT 10.7% of cells (9,563 of
       89,585), die 378.0 x 151.2 um at 2.5:1, 61.6% of the core used
   * - ``make clock-report``
     - gate spread 11.3 ps (limit 20) at every corner; insertion 754 ps at SS (limit 350), 620 ps through the
       divider (limit 420) and skew 181 ps (limit 80). These figures are low, because 29 nets had no
       parasitics (below)
   * - ``make scan-shift``, ``make idle-power``
     - did not build: Verilator rejects a net and an instance of the same name

Sign-off
--------

``signoff run signoff/alnus_agg.toml -D flow=flowx`` took 27 minutes and failed. Placement, macros, grid,
routing, LVS by tracing, corners, the SDC, constraint coverage and exceptions passed in substance; they failed
only because ``signoff/pending`` still held rows for them. The real misses:

.. list-table::
   :header-rows: 1

   * - class
     - check
     - figure
   * - setup
     - ``slack``
     - -60 ps at SS, 39 endpoints, all clock gate enables
   * - hold
     - ``slack``
     - -99, -130 and -153 ps at SS, TT and FF; 2,716 endpoints at FF, most of them scan inputs; -41 ps at FF on
       ``axil_bresp`` in ``scan_shift``
   * - electrical
     - ``electrical``
     - 352 pins over the 320 ps slew limit at SS, the worst 559 ps; long clock nets on M3 and scan wires
   * - clocks
     - ``clocks``
     - clock pin slew 168 ps at TT against 60 (6 pins); port registers up to 56 ps from the mean against 47
       (9 of 3,184)
   * - decks
     - ``drc``
     - 14 markers of V7.M7.EN.1 at the north edge, on the supply stacks to M8
   * - function
     - ``gatesim``, ``equiv``, ``rtl``, ``structure``, ``crossings``
     - not judged: the netlist had the trunk's delay nets named like their buffers, which Yosys rejects
   * - power, IR
     - ``power``, ``ir``
     - not judged, for the same reason
   * - parasitics
     - ``parasitics``
     - the same 29 nets had no parasitics in the SPEF

The repair at global routing was left out in this pass, on the view that its estimate overstated the clock nets.
The extracted worst hold slack at FF (-153.1 ps) matched that estimate (-152.6 ps), so the estimate was right and
the repair is back in the flow. The naming fault is fixed in the trunk restore, and a check after the tree
renames any net that shares an instance's name.
