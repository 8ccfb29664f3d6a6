route-2: make signoff from a clean checkout
============================================

``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 1e4baa7: the whole flow from
synthesis to GDS (leaf drivers below the trunk gates, slew and capacitance repair at global routing, 19 cuts in
each M7 to M8 supply stack), then ``signoff run signoff/alnus_agg.toml`` in full, both modes, and every own check.
``make signoff`` failed: the sign-off run and ``make clock-report`` failed, every other own check passed.
Synthesis to GDS took 68 minutes (tree stage 23, detailed routing 16 on twelve threads), the sign-off run 27.

.. image:: route-2.png

Flops are colored by the regional gate that clocks them, as in run place-1. The transmit control registers
(orange) lie in two groups, north-west and south of the centre.

Routing
-------

Global routing had no overflow at 22.9% use and 0.99 m of wire; repair on its parasitics added 183 buffers on
107 nets. Detailed routing ended with no violation: 0.81 m of wire and 914,932 vias.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make clock-report``
     - gate spread 11.0 to 12.8 ps (limit 20) at every corner and mode; insertion 554.8 ps at SS (limit 350,
       754 in run route-1), 420.0 ps through the divider at SS (limit 420, a fail at the limit), skew 195.8 ps at
       SS (limit 80). The latest sink is ``u_frag_in_buffer.body_count[0]``, the earliest
       ``u_staging_buffer.u_group1.entry_data[3983]``
   * - ``make check-layout``
     - passes: 1,969 of 5,906 M7 tracks free, no signal above M7, SLVT 9.8% of cells (7,930 of 80,897), die
       378.0 x 151.2 um at 2.5:1, 59.7% of the core used
   * - ``make check-floorplan``
     - passes
   * - ``make scan-shift``
     - passes: 16 chains on the routed netlist, no wrong bit
   * - ``make four-state``
     - passes
   * - ``make idle-power-bad``, ``clock-report-bad``, ``check-layout-bad``, ``scan-shift-bad``
     - each failed, as it must, on this run's databases: idle ratio 100% with the workload given as idle; skew
       195.8 ps against a limit of 5 ps; one reserved M7 track carrying a drawn wire; 2 of 16 chains wrong with
       two scan inputs crossed
   * - ``make idle-power``
     - passes: idle ratio 10.38% against 15%, at TT on the routed SPEF (standard cells 5.94 mW idle, 4.64 of it
       clock, against 57.23 mW in the workload; all four regional gates closed in the idle window). The macros'
       1.80 and 47.64 mW rest on the abstract SRAM views, are estimates and are not in the ratio

Sign-off
--------

The run failed. Figures from ``report.json``; timing at SS, TT and FF from the extracted SPEF.

.. list-table::
   :header-rows: 1

   * - class
     - check
     - figure
   * - setup
     - ``slack``
     - -32.9 ps at SS in ``func``, 83 of 47,105 endpoints, from the core reset synchronizer to
       ``u_rx_splitter.ring_last[66]``; TT and FF and all of ``scan_shift`` pass
   * - hold
     - ``slack``
     - -94.4, -104.8 and -121.2 ps at SS, TT and FF in ``func`` (3,159 endpoints at FF, 102.9 ns in all);
       ``scan_shift`` the same at FF, and ``axil_rdata[9]`` misses its output hold by 30.7 ps at FF
   * - electrical
     - ``electrical``
     - 569 pins over the 320 ps slew limit at SS, the worst 492 ps, on the scan enable pins of the gate copies
       in ``u_frag_in_buffer``: the repair at global routing ran with the scan enable held at 0
   * - clocks
     - ``clocks``
     - port registers of ``clk_core`` up to 129.3 ps from the mean against 47 (223 of 3,184); clock pin slew
       62.2 ps at TT against 60 (46 pins)
   * - IR
     - ``ir``
     - 7.58% on VDD and 7.40% on VSS against 3%, at the two 64x64 register files of ``u_msg_builder``;
       average drop 1.7%. Macro power is the specification's estimate
   * - function
     - ``rtl``
     - 55 of 21,253 registers' next states differ from the RTL and 16 macro inputs (staging buffer ``ce_in``,
       ``we_in``); 30 RTL registers and 26 synthesized ones (besides the 16 lockup latches) found no partner
   * - function
     - ``structure``
     - the 16 lockup latches, two constant response bits and 31 unread register file inputs were not listed as
       allowed; all are so by the specification and are listed since
   * - routing, decks
     - ``routing``, ``drc``, ``lvs``
     - pass: no router violation, no deck marker (V7.M7.EN.1 gone), LVS by tracing

Passed: design, bench, coverage, mutants, size, placement, macros, grid, routing, lvs, corners, sdc,
constrained, exceptions and goals. Gatesim, equiv, crossings, power, drc, parasitics and record passed in
substance and failed only because ``signoff/pending`` still held rows for them. Not applicable: lock, frozen,
antenna (the kit has no antenna rules), rebuilt, levels and faults. Power at TT over the workload: 148.8 mW,
92.6 of it the macros' estimate.

The hold misses follow from the clock tree: one level-3 buffer of the transmit control tree drove leaf buffers
from the south to the north edge, some 180 um of wire. That wire delay changes little between corners, while
cell delay does, so branches balanced at SS stood up to 190 ps apart at FF (a one-corner timing run at FF on the
tree database: launch at 275 ps through cells, capture at 462 ps behind a 150 ps wire). Run route-3 takes it up.
