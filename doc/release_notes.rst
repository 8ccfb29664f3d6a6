Alnus-AGG release 1.1
=====================

Release 1.1 delivers Alnus-AGG, the all-to-all aggregation engine of the 2x400G NIC, as a hard macro
``alnus_agg`` in ASAP7 for 1.0625 GHz at SS, with 32 node contexts, 14 SRAM macros, four 512-bit AXI4-Stream
ports, an AXI4-Lite register file on the divided clock and full scan in 16 chains. It replaces release 1.0
(commit eff1366, from route-8's database).

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - release commit
     - 2de3ff3, which added the run record route-9
   * - flow run behind every figure
     - route-9, ``make signoff`` in a clean checkout with the flow scripts of commit 3893688, which later
       commits leave unchanged
   * - sign-off verdict
     - ``SIGNOFF FAIL alnus_agg (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults``, the last line of ``signoff run signoff/alnus_agg.toml --release`` on
       route-9's database; the release bars admit no open item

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

Release 1.1 is not signed off. It is released from the best routed database, route-9, with the open items
below, as the requirements allow for targets that three well-founded attempts have missed. Route-9 ran
synthesis to placement at commit b8cd82d in a clean checkout, stopped on the hold repair's buffer cap after the
tree, and ran every stage from the tree on at commit 3893688 in the same checkout: the tree, the shift hold
stage, routing, the ECO on the routed database, GDS, sign-off and the project's checks. Its full sign-off run
passed 25 checks, among them IR drop, port skew and clock pin slew, the outline goal, the decks, LVS by
tracing and the RTL comparison.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - item
     - figure (route-9)
     - cause and attempts
   * - slack
     - setup -38.9 ps at SS in ``func`` (17 endpoints); hold -1.4 ps at FF in ``func`` (2 endpoints); hold
       -11.7 ps at SS and -17.3 ps at FF in ``scan_shift`` (18 and 24 endpoints)
     - The setup paths end at the enables of fine gate copies that the classifier's ``line_rank[2]`` launches
       through about ten logic levels. Gate copies per cluster (tree-2, route-8) and the ECO's threshold swaps
       (route-8, route-9) were tried; sizing on the routed database reached -16.9 ps on route-5 but needs a full
       detailed-routing pass. The shift-mode hold paths run from the AXI4-Lite inputs and ``scan_in[1]`` into
       the register file, whose shift clock still arrives after the mean that the input delays refer to; a
       shorter shift delay chain took them from -84.0 ps (route-8).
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
- The post-tree hold repair adds about 15,800 buffers on the placement estimate, with its buffer cap raised to
  35%, partly against a hold miss of ``clk_ctl`` that only the two-corner session reads. Sign-off after routing
  leaves 1.4 ps of hold misses in ``func``; how many of the buffers it would not need was not measured.
- Shift-mode hold into the register file stays open. The scan shift test runs without cell delays, so it
  shows the chains correct in function only.
- The macros have typical-only abstract views. Their timing is derated by 10%, and their power, which feeds
  the IR drop and the power figures, is an estimate.
- The ECO on the routed database swaps threshold flavours only. Sizing would reach further (-16.9 ps on
  route-5's database) but needs a full detailed-routing pass.
- The ECO's slew step reads the slew violator report line by line and stops on a line it cannot read; that
  guard was not run on a damaged report.
- The ``func`` timing models have no arcs for the ports on ``clk_ctl``, because the model writer ties arcs only
  to clocks defined on ports. The NIC times the AXI4-Lite port and ``ctl_phase`` against their budgets.
- A copy placed MY cannot have both its M5 pins and its reserved M7 tracks on the NIC's track grids (integration
  notes, section Orientation).
