Alnus-AGG release 1.2
=====================

Release 1.2 delivers Alnus-AGG, the all-to-all aggregation engine of the 2x400G NIC, as a hard macro
``alnus_agg`` in ASAP7 for 1.0625 GHz at SS, with 32 node contexts, 14 SRAM macros, four 512-bit AXI4-Stream
ports, an AXI4-Lite register file on the divided clock and full scan in 16 chains. It replaces release 1.1
(commit 2de3ff3), which held the same database: 1.2 is the first release whose every figure comes from one
uninterrupted ``make signoff`` in a clean checkout.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - release commit
     - 6f6fca8, which added the run record route-10
   * - flow run behind every figure
     - route-10, ``make signoff NUM_CORES=10 SIGNOFF_ARGS=--record`` in a fresh clone of commit 95ef417 with an
       empty ``build/``, from synthesis to the project's checks in one run; the later commits of the release
       change documents and records only. Its final database is byte for byte route-9's.
   * - sign-off verdict
     - ``SIGNOFF FAIL alnus_agg (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults``, the last line of ``signoff run signoff/alnus_agg.toml --release`` on route-10's
       database; the release bars admit no open item

Contents
--------

The repository contains the design and everything that rebuilds it from its own checkout and the installed
tools:

- the RTL of ``alnus_agg``, frozen as the specification's section RTL freeze states, its reference model and
  its self-checking testbench with the sustained workload, latency, reset, order and register runs;
- the constraints of the modes ``func`` and ``scan_shift``;
- the synthesis, scan, floorplan, pin, power grid, placement, clock trunk, clock tree, shift hold, routing,
  ECO and finishing scripts, run by ``make`` through OpenROAD-flow-scripts;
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

Release 1.2 is not signed off. It is released from the best routed database with the open items below, as
the requirements allow for targets that three well-founded attempts have missed. Route-10 ran every stage in
one go from an empty build: synthesis, floorplan, placement, the tree and the shift hold stage, routing, the
ECO on the routed database, GDS, sign-off and the project's checks. Its full sign-off run passed 25 checks,
among them IR drop, port skew and clock pin slew, the outline goal, the decks, LVS by tracing and the RTL
comparison. Route-10 rebuilt route-9's final database byte for byte, so the figures named route-9 in the
documents are route-10's as well.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - item
     - figure (route-10)
     - cause and attempts
   * - slack
     - setup -38.9 ps at SS in ``func`` (17 endpoints); hold -1.4 ps at FF in ``func`` (2 endpoints); hold
       -11.7 ps at SS and -17.3 ps at FF in ``scan_shift`` (18 and 24 endpoints)
     - The setup paths end at the enables of fine gate copies that the classifier's ``line_rank[2]`` launches
       through about ten logic levels: the close decision of each context, the OR over the 32 contexts that
       gives the stall ``hold``, and the classifier's ready, from which the fragment input buffer's gates and
       the classifier's own gate take their enables (record route-10). Gate copies per cluster (tree-2, route-8) and the ECO's threshold swaps
       (route-8, route-9) were tried; sizing on the routed database reached -16.9 ps on route-5 but needs a full
       detailed-routing pass. The shift-mode hold paths run from the AXI4-Lite inputs and ``scan_in[1]`` into
       the register file, whose shift clock still arrives after the mean that the input delays refer to; a
       shorter shift delay chain took them from -84.0 ps (route-8). The flow's shift hold stage never saw
       them: with the kit's Liberty, OpenSTA passes no clock through a gate whose test enable is held at 1,
       so the register file's registers are unclocked in the flow's ``scan_shift`` sessions (record
       route-10).
   * - electrical
     - 26 pins over 320 ps at SS, worst 346.8 ps
     - Scan-enable nets of the message output buffer's registers and the gate copies' scan-enable buffers,
       driven by BUFx24 repeaters, where the wire sets the slew. Scan-enable buffers for the copies (route-7,
       route-8), a tighter slew repair after global routing (route-8, route-9) and SLVT drivers in the ECO
       (route-9) were tried; the count rose from 7 in route-8.
   * - clock-report
     - insertion 414.1 ps at SS against 350; skew 95.5 ps at SS against 80; the divider path (371.0 ps against
       420) and the gate spread (12.7 ps) pass
     - Five structures were tried: the tree builder alone (route-3), the planned trunk with the builder below
       the gates (route-4), the flow's own tree below the gates (route-5), fine-gate copies per cluster
       (route-8) and feed lines without extra repeaters with the divider on the root net (route-9, best so
       far). The tree below the regional gates takes about 230 ps at SS against the 165 ps of the budget.

Known weak points
-----------------

- Insertion delay and skew miss their limits at SS (items clock-report, DR-10 and DR-11 of the design
  review). The NIC balances against the block's mean arrival, which the integration notes give.
- The post-tree hold repair adds 15,841 buffers on the placement estimate, with its buffer cap raised to 35%.
  12,385 of the 17,596 hold cells in the final database drive a scan-in pin, and 6,488 of those pins keep 40 ps
  or more of hold slack at FF in ``scan_shift`` at sign-off, more than the one HB4xp67 in front of them gives
  (record route-10): the 10 ps margin and the size of the cell's step account for most of the count.
- Shift-mode hold into the register file stays open. The scan shift test runs without cell delays, so it
  shows the chains correct in function only.
- The flow's ``scan_shift`` sessions (the shift hold stage after the tree) read the kit's Liberty, in which a
  clock gate whose test enable is held at 1 passes no clock, so registers behind clock gates are untimed
  there; sign-off reads the libraries without that condition.
- The workload's standard-cell power rose from 30.38 mW (route-8) to 54.54 mW (route-9, route-10); the cause
  was not traced, and route-8's database is no longer at hand.
- The macros have typical-only abstract views. Their timing is derated by 10%, and their power, which feeds
  the IR drop and the power figures, is an estimate.
- The ECO on the routed database swaps threshold flavours only. Sizing would reach further (-16.9 ps on
  route-5's database) but needs a full detailed-routing pass.
- The ECO's slew step reads the slew violator report line by line and stops on a line it cannot read or on a
  count other than the timer's; CI runs that reader on a good report and four damaged ones.
- The ``func`` timing models have no arcs for the ports on ``clk_ctl``, because the model writer ties arcs only
  to clocks defined on ports. The NIC times the AXI4-Lite port and ``ctl_phase`` against their budgets.
- A copy placed MY cannot have both its M5 pins and its reserved M7 tracks on the NIC's track grids (integration
  notes, section Orientation).
