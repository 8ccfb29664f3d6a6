route-4: hold repair at global routing
=======================================

The tree database of run route-3 went through global routing again with the scripts of commit 85e7554
(``make step`` on a copy of its flow folder, eight threads): after the slew and capacitance repair, the hook
after global routing runs ``repair_timing -hold`` on global-route parasitics with the kit's delay cells freed,
then legalisation and an incremental global route. Detailed routing, fill and GDS followed (``make step`` again,
eight threads), then ``signoff run signoff/alnus_agg.toml -D flow=flowE --record`` in full and the own checks
on the routed database.

.. image:: route-4.png

Flops are colored by the regional gate that clocks them, as in run place-1.

Global routing
--------------

The repair found 3,074 endpoints with hold misses (worst -54.9 ps) and inserted 1,037 hold buffers in about
25 minutes; legalisation moved cells by 1% of the wire length, and the incremental route ended normally. On
global-route parasitics the worst hold slack became +7.0 ps, and setup stayed at -34.0 ps. The whole global
routing step took 38 minutes.

Detailed routing
----------------

Detailed routing ended with no violation after 31 minutes: 0.82 m of wire and 927,502 vias.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-report``
     - insertion 499.6 ps at SS (limit 350), 423.7 ps through the divider (limit 420), skew 137.0 ps (limit 80),
       gate spread 12.7 ps (limit 20, passes); at FF insertion 355.1 ps and skew 110.4 ps
   * - ``make check-layout``
     - passes: 1,969 of 5,906 M7 tracks free, no signal above M7, SLVT 9.4% (7,667 of 81,526 cells), 2.5:1,
       59.8% of the core used

Sign-off
--------

The run ended SIGNOFF OPEN: every check that failed stands in ``signoff/pending`` (rtl, ir, slack, clocks,
electrical); the other 23 passed. ``make scan-shift`` on this netlist passes (16 chains, no wrong bit);
``make idle-power`` was not run on it. Against route-3:

.. list-table::
   :header-rows: 1

   * - class
     - route-3
     - route-4
   * - setup at SS
     - -36.8 ps, 15 endpoints
     - -28.8 ps, 16 endpoints (0.14 ns in all), ``queue_head`` to a staging macro's write data
   * - hold in ``func``, SS / TT / FF
     - -36.4 / -52.3 / -66.2 ps, 1,403 endpoints at FF
     - passes at SS and TT; -7.5 ps at FF, 24 endpoints (0.06 ns in all)
   * - hold in ``scan_shift`` at FF
     - -103.0 ps, 1,863 endpoints
     - -82.8 ps from ``u_regfile.node_id`` to ``u_msg_builder.header_source``, 167 endpoints; output hold of
       ``axil_rdata`` -56.4 ps. The flow repairs with the functional constraints only, where these paths
       between the ``clk_ctl`` and ``clk_core`` registers are not timed as in shift
   * - slew at SS
     - 396 pins, the worst 457 ps
     - 422 pins, the worst 461 ps on the root multiplexer's select (``scan_mode``); 465 ps at FF on gate copy
       scan enables
   * - clocks
     - port skew 62.4 ps, clock pin slew 68.4 ps
     - port registers up to 66.3 ps from the mean (191 of 3,184), clock pin slew 68.5 ps at TT (67 pins)
   * - IR
     - 7.51%
     - 7.51% VDD, 7.34% VSS (same grid)
   * - ``rtl``
     - 55 registers and 16 macro inputs differ
     - the same
