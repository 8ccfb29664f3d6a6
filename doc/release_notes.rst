Alnus-AGG release 1.0 (draft)
=============================

Release 1.0 delivers Alnus-AGG, the all-to-all aggregation engine of the 2x400G NIC, as a hard macro
``alnus_agg`` in ASAP7 for 1.0625 GHz at SS, with 32 node contexts, 14 SRAM macros, four 512-bit AXI4-Stream
ports, an AXI4-Lite register file on the divided clock and full scan in 16 chains.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - release commit
     - **TO BE ENTERED AT RELEASE**
   * - sign-off verdict of that commit
     - **TO BE ENTERED AT RELEASE**, the last line of ``signoff run signoff/alnus_agg.toml --release``

Contents
--------

The repository contains the design and everything that rebuilds it from its own checkout and the installed
tools:

- the RTL of ``alnus_agg``, frozen as the specification's section RTL freeze states, its reference model and
  its self-checking testbench with the sustained workload, latency, reset, order and register runs;
- the constraints of the modes ``func`` and ``scan_shift``;
- the synthesis, scan, floorplan, pin, power grid, placement, clock trunk, clock tree, routing and finishing
  scripts, run by ``make`` through OpenROAD-flow-scripts;
- the sign-off configuration and the list of open items, and the project's own checks of the clock tree, the
  routed layout, the floorplan, scan shift, the four-state reset run and the idle power ratio, each with an
  input on which it must fail;
- ``make handoff``, which writes the hand-off views (GDS, LEF abstract, Liberty timing models of both modes at
  SS, TT and FF, gate-level netlists with and without supply pins, SPEF at each corner, the constraints and the
  scan chain table), and ``make check-views``, which reads them back;
- the specification, the interface document, the cycle model, the design review, the verification plan with
  its results, the integration notes and the run records.

Generated files (netlists, databases, GDS, SPEF, Liberty and logs) are not in the repository. They are rebuilt
by ``make signoff`` and ``make handoff``.

Sign-off status
---------------

The block is not signed off. The latest full sign-off run, route-4, ended SIGNOFF OPEN with 23 checks passed,
and the hand-off views of the integration notes were built from its routed database with ``make handoff`` and
passed ``make check-views``. Run route-4 restarted from the clock tree database of route-3, so no single
``make signoff`` from a clean checkout has produced it. The last such run, route-2, failed in the sign-off run
and the clock report.

Every miss stands in the list of open items with its figure. As of run route-4:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - item
     - figure
     - cause
   * - slack
     - setup -28.8 ps at SS in ``func`` (16 endpoints); hold -7.5 ps at FF in ``func`` (24 endpoints); hold
       -82.8 ps at FF in ``scan_shift`` (167 endpoints); output hold of ``axil_rdata`` -56.4 ps at FF
     - The setup paths run from a staging write queue head to a staging macro's write data. The shift-mode
       hold paths from ``u_regfile.node_id`` to ``u_msg_builder.header_source`` are timed only in
       ``scan_shift``, and the flow repairs hold with the functional constraints alone.
   * - electrical
     - 422 pins over the 320 ps slew limit at SS, the worst 461 ps; 465 ps at FF
     - The worst pin is the root multiplexer's select (``scan_mode``), which case analysis holds constant and so
       keeps out of the repair. At FF the worst are the scan enables of the fine-grained gate copies.
   * - clocks
     - ``clk_core`` port registers up to 66.3 ps from the mean against 47 (191 of 3,184); clock pin slew 68.5 ps
       at TT against 60 (67 pins)
     - The stream buffer registers sit behind gates of equal depth, yet their arrivals spread beyond the
       window. The cause is not recorded yet.
   * - ir
     - static drop 7.51% on VDD and 7.34% on VSS against 3% (an estimate, macro power from the specification)
     - The drop peaks at the 64x64 register files of the message builder, which are fed by minimum-width M7
       straps every 84 tracks. A denser grid was tried and taken back because it cost routing capacity.
   * - rtl
     - 55 of 21,253 registers' next states and 16 staging macro inputs differ from the RTL; 30 RTL registers
       have no partner in the netlist; the proof of ``u_rx_splitter.fetch_last`` is undecided
     - The cause in synthesis is not traced yet.
   * - clock-report
     - insertion 499.6 ps at SS against 350; 423.7 ps through the divider at SS against 420; skew 137.0 ps
       against 80
     - The trunk, a regional gate and a leaf tree exceed the 350 ps budget at SS. Spread at the four regional
       gates is met (12.7 ps).

Known weak points
-----------------

- The netlist is not yet proved equal to the RTL (item rtl). The testbench passes on the synthesized and the
  final netlist, but the unmatched registers are not explained.
- Insertion delay and skew miss their limits at SS and FF, as design review rows DR-10 and DR-11 record.
  The NIC balances against the block's mean arrival, which the integration notes give.
- Shift-mode hold is not repaired by the flow. The scan shift test runs without cell delays, so it shows the
  chains correct in function while their hold at FF still misses by 82.8 ps.
- The macros have typical-only abstract views. Their timing is derated by 10%, and their power, which feeds
  the IR drop and the power figures, is an estimate.
- The idle power ratio (10.37% against 15%) was measured on run route-3 and was not run on route-4.
- The ``func`` timing models have no arcs for the ports on ``clk_ctl``, because the model writer ties arcs only
  to clocks defined on ports. The NIC times the AXI4-Lite port and ``ctl_phase`` against their budgets.
- A copy placed MY cannot have both its M5 pins and its reserved M7 tracks on the NIC's track grids (integration
  notes, section Orientation).
- The specification gives 21,265 scan flops in chains of 1,328 or 1,329; the routed database of route-4 holds
  21,259, with one chain of 1,327.
