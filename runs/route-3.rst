route-3: repeaters on long clock wires
=======================================

The placed database of run route-2 went through the tree, routing and GDS steps again (``make step`` on a copy
of its flow folder, seven threads) with the scripts of commit 801995d: repeaters every 50 um at most on the clock
nets below the trunk that were longer than 60 um, and the scan enable tree repaired with the rest at global
routing. The supply grid is still that of commit 1e4baa7. Then ``signoff run signoff/alnus_agg.toml -D flow=flowB
--record`` in full and the own checks on the routed database.

.. image:: route-3.png

Flops are colored by the regional gate that clocks them, as in run place-1.

Why
---

A one-corner timing run at FF on the tree database of run route-2 showed the worst hold path launched at
275 ps through a branch of cells and captured at 462 ps behind ``clkbuf_leaf_77_clk_tx_control``, whose input
net ran from (108, 77) um to leaf buffers at the south edge and at (143, 122) um: about 180 um of wire and
150 ps of wire delay, which hardly changes between corners, while the tree was balanced at SS only. 54 clock nets
were longer than 60 um. On that tree database, repeaters alone took the FF hold slack from -54.8 to -28.6 ps
(placement parasitics, clock wires estimated on M3 and M4).

Tree and routing
----------------

97 repeaters went onto 33 nets. The leaves' window at SS stayed at 420 to 468 ps, and balancing took 1,905 delay
buffers instead of 2,229. After the repair that follows the tree, hold was -57.7 ps with -1.59 ns in all
(route-2: -54.8 ps, -6.38 ns) and setup +0.180 ps, both on estimates with several corners loaded. Global
routing had no overflow at 23.0% use and 0.99 m of wire; its repair took 198 buffers on 120 nets, and the worst
slacks on its parasitics were -34.0 ps setup and -54.9 ps hold (route-2: -51.8 and -122.7). Detailed routing
ended with no violation after 30 minutes: 0.82 m of wire and 907,964 vias.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-report``
     - insertion 494.0 ps at SS (route-2: 554.8), 421.6 ps through the divider (limit 420), skew 132.8 ps
       (route-2: 195.8), gate spread 10.5 ps; at FF insertion 350.0 ps (a fail at the limit), skew 106.3 ps
   * - ``make check-layout``
     - passes: 1,969 of 5,906 M7 tracks free, no signal above M7, SLVT 9.7% (7,667 of 78,996 cells), 2.5:1,
       59.4% of the core used
   * - ``make scan-shift``
     - passes: 16 chains, no wrong bit
   * - ``make idle-power``
     - passes: idle ratio 10.37% against 15% at TT on the routed SPEF (standard cells 5.70 mW idle, 4.40 of it
       clock, against 54.99 mW in the workload); the macros' 1.80 and 47.64 mW are estimates from the abstract
       SRAM views and are not in the ratio

Sign-off
--------

The run ended SIGNOFF OPEN: every check that failed stands in ``signoff/pending`` (rtl, ir, slack, clocks,
electrical). Against route-2:

.. list-table::
   :header-rows: 1

   * - class
     - route-2
     - route-3
   * - setup at SS
     - -32.9 ps, 83 endpoints
     - -36.8 ps, 15 endpoints (0.14 ns in all), ``queue_head`` to a staging macro's write data
   * - hold in ``func``, SS / TT / FF
     - -94.4 / -104.8 / -121.2 ps, 3,159 endpoints at FF
     - -36.4 / -52.3 / -66.2 ps, 1,403 endpoints at FF (20.2 ns in all)
   * - hold in ``scan_shift`` at FF
     - -121.2 ps
     - -103.0 ps from ``u_regfile.node_id`` to ``u_msg_builder.header_source``, 1,863 endpoints; output hold
       of ``axil_rdata`` -55.3 ps
   * - slew at SS
     - 569 pins, the worst 492 ps on gate copy scan enables
     - 396 pins, the worst 457 ps on the root multiplexer's select (``scan_mode``, held by case analysis in
       both modes and so left out of the repair); 446 ps on gate copy scan enables at FF
   * - IR
     - 7.58%
     - 7.51% (same grid)
   * - ``rtl``
     - 55 registers and 16 macro inputs differ
     - the same
   * - ``structure``
     - four unlisted kinds
     - passes, with the allowed items of the specification listed
   * - clocks
     - port skew 129.3 ps, clock pin slew 62.2 ps
     - port registers up to 62.4 ps from the mean (193 of 3,184), clock pin slew 68.4 ps at TT (63 pins)

Lock, size, structure, placement, design, bench, coverage, mutants, crossings, grid, equiv, parasitics,
corners, lvs, power, macros, routing, gatesim and drc passed.

Supply grid trial, not kept
---------------------------

The drop of run route-2 sits at the two 8.4 um wide register files, which the core grid's M5 straps (one of
each net every 5.4 um) reach with one or two straps for 2 mW each, and on M7, whose minimum-width straps
(12.5 ohm/um) stand one of each net every 84 tracks. An own static analysis on the placed database of route-2
(``analyze_power_grid`` with sign-off's layer resistances, vectorless cell power of 72 mW at TT and the
specification's macro power; an estimate, not sign-off's figure) put the worst drop at 29.0 mV with that grid,
17.5 mV with M7 straps every 24 tracks, and 9.3 mV with M5 straps every 1.08 um and M6 straps every 2.16 um
over the macros as well. Commit 801995d put both into the grid, and ``make signoff`` from a clean clone of it
was stopped in placement: global placement could not reach its congestion target (weighted congestion 1.48)
and the repair after it had buffered 3,091 nets (6,765 buffers, +5.5% area) and had not ended after 25 minutes,
where route-2 buffered 14 nets. The grid went back to that of commit 1e4baa7; a denser grid needs the routing
capacity over the macros and on M7 weighed first.

Shorter repeater steps, stopped
-------------------------------

The same steps with repeaters on every clock net over 40 um, one every 40 um, and with ``scan_mode`` freed for
the repair at global routing, put 155 repeaters on 46 nets. The leaves' window at SS rose to 457 to 505 ps and
balancing took 4,230 delay buffers. Hold after the repair that follows the tree came out at -29.0 ps (-0.23 ns in
all) against -57.7 ps, but on global-route parasitics the worst slacks were -46.2 ps setup and -75.2 ps hold,
against -34.0 and -54.9 in this run. The run was stopped at global routing and the scripts kept as in this run.
