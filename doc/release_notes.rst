Alnus-AGG release 1.4
=====================

Release 1.4 delivers Alnus-AGG, the all-to-all aggregation engine of the 2x400G NIC, as a hard macro
``alnus_agg`` in ASAP7 for 1.0625 GHz at SS, with 32 node contexts, 14 SRAM macros, four 512-bit AXI4-Stream
ports, an AXI4-Lite register file on the divided clock and full scan in 16 chains. It replaces release 1.3
(commit 6948176). Its RTL and constraints are release 1.3's. Its global routing routes every clock net again
once the signal nets have settled and keeps a 10% routing reserve on M5 and M6, so that the trunk arms and
the feeds below the regional gates are routed at about their length.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - release commit
     - 608d179, which added the run record route-15
   * - flow run behind every figure
     - route-15, ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` in a clone of commit 0011047. The stages
       from synthesis to the tree are route-14's, an empty-build run of commit 163a219 whose inputs to those
       stages are the same in content, kept by the stage stamps; global routing to the project's checks ran in
       route-15. The later commits of the release change documents and records only.
   * - sign-off verdict
     - ``SIGNOFF FAIL alnus_agg (not signed off): 24 passed; failed: clocks; open: slack, electrical``, the last
       line of route-15's sign-off run. The release run (``--release``) on route-15's database ended ``SIGNOFF
       FAIL alnus_agg (not signed off): 25 passed; failed: slack, clocks, electrical``, and its record check
       passed (24 of 24 items against route-15's record).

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

Release 1.4 is not signed off. It is released from the routed database of route-15 with the items below
open. Route-15's sign-off run passed 24 checks, among them IR drop, the outline goal, the decks, LVS by
tracing and the RTL comparison. The ``clocks`` check fails on two items that pass on release 1.3's layout.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - item
     - figure (route-15)
     - cause and attempts
   * - slack
     - setup -0.95 ps at SS in ``func`` (1 endpoint); hold -13.1 ps at FF in ``func`` (27 endpoints); hold
       -41.4 ps at SS, -39.6 ps at TT and -41.1 ps at FF in ``scan_shift`` (13, 13 and 50 endpoints)
     - The setup path ends at the enable of a fine gate copy of the fragment input buffer. Gate copies per
       cluster (tree-2, route-8) and the ECO's threshold swaps (route-8, route-9, route-13, route-15) were
       tried. The functional hold misses end in the message output buffer's body registers, on the ungated
       branch, and start in the staging buffer on a gated branch; they need buffers on the routed database,
       which the threshold-only ECO cannot add. The shift-mode hold paths run from the AXI4-Lite inputs and
       ``scan_in[2]`` into the register file, whose shift clock arrives after the mean that the input delays
       refer to. The flow's shift hold stage never sees them, because its sessions read the kit's Liberty, in
       which a gate whose test enable is held at 1 passes no clock (record route-10).
   * - electrical
     - 1 pin over 320 ps at SS, 330.3 ps
     - A staging buffer data net whose driver the ECO already moved to SLVT. Scan-enable buffers for the copies
       (route-7, route-8), a tighter slew repair after global routing (route-8, route-9) and SLVT drivers in the
       ECO (route-9, route-13, route-15) were tried. The threshold-only ECO cannot buffer a net.
   * - clocks
     - port skew 52.3 ps at SS in ``func`` against 47.05 (109 of 3,184 port registers); clock pin slew
       60.088 ps against 60 at TT on 2 pins
     - Both follow the routed clock wiring of route-15, on the tree of release 1.3, and were not traced yet.
   * - clock-report
     - insertion 458.2 ps at SS against 350; skew 146.1 ps at SS against 80; the gate spread (10.9 ps) and the
       divider path (401.8 ps against 420) pass
     - Five tree structures were tried (route-3, route-4, route-5, route-8, route-9), and route-15 changed the
       routing of the tree. The latest sinks lie below the bank group 0 gate, whose leaves spread from 340.0
       to 458.2 ps at SS, against at most 406.4 ps in the other branches (record route-15).

Known weak points
-----------------

- Insertion delay and skew miss their limits at SS (items clock-report, DR-10 and DR-11 of the design
  review). The NIC balances against the block's mean arrival, which the integration notes give.
- The post-tree hold repair adds about 15,000 buffers on the placement estimate, with its buffer cap raised
  to 35%, and the hold repair after global routing about 2,400 more (database counts of route-15; the repairs' own
  messages give other numbers). Most of them drive scan-in pins (record route-10).
- Shift-mode hold into the register file stays open. The scan shift test runs without cell delays, so it
  shows the chains correct in function only.
- The flow's ``scan_shift`` sessions (the shift hold stage after the tree) read the kit's Liberty, in which a
  clock gate whose test enable is held at 1 passes no clock, so registers behind clock gates are untimed
  there; sign-off and the hand-off models read the libraries without that condition.
- The workload's standard-cell power rose from 30.38 mW (route-8) to 54.54 mW (route-9, route-10); the cause
  was not traced, and route-8's database is no longer at hand. Route-15 reads 54.62 mW and an idle ratio of
  11.34% (``make idle-power``).
- The macros have typical-only abstract views. Their timing is derated by 10%, and their power, which feeds
  the IR drop and the power figures, is an estimate.
- The ECO on the routed database swaps threshold flavours only. The ECO with detailed routing (``make
  eco-route``, trials eco-1 and eco-2) is outside ``make signoff``.
- The ECO's slew step reads the slew violator report line by line and stops on a line it cannot read or on a
  count other than the timer's; CI runs that reader on a good report and four damaged ones.
- The ``func`` timing models have no arcs for the ports on ``clk_ctl``, because the model writer ties arcs only
  to clocks defined on ports. The NIC times the AXI4-Lite port and ``ctl_phase`` against their budgets.
- A copy placed MY cannot have both its M5 pins and its reserved M7 tracks on the NIC's track grids (integration
  notes, section Orientation).
