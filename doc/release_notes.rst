Alnus-AGG release 1.5
=====================

Release 1.5 delivers Alnus-AGG, the all-to-all aggregation engine of the 2x400G NIC, as a hard macro
``alnus_agg`` in ASAP7 for 1.0625 GHz at SS, with 32 node contexts, 14 SRAM macros, four 512-bit AXI4-Stream
ports, an AXI4-Lite register file on the divided clock and full scan in 16 chains. It replaces release 1.4
(commit 608d179). Its RTL and constraints are release 1.4's. Its clock tree places the repeaters of each feed
line below the regional gates along the straight line to the line's end, so that the lines no longer run side
by side in the trunk's band across the staging macros, and leaf groups above 20 registers get a stronger leaf
buffer.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - release commit
     - 1ee6aae, which added the run record route-16
   * - flow run behind every figure
     - route-16, ``make signoff NUM_CORES=11 SIGNOFF_ARGS=--record`` in a fresh clone of commit b57b8a1 with an
       empty ``build/``, every stage from synthesis to the project's checks. The later commits of the release
       change documents, records and the list of open items only.
   * - sign-off verdict
     - ``SIGNOFF FAIL alnus_agg (not signed off): 24 passed; failed: clocks, electrical; open: slack``, the last
       line of route-16's sign-off run, where ``clocks`` and ``electrical`` failed only on pending rows with
       nothing left under them; the rows were removed. The release run
       (``--release``) on route-16's database ended ``SIGNOFF FAIL alnus_agg (not signed off): 27 passed;
       failed: slack``, and its record check passed (24 of 24 items against route-16's record).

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

Release 1.5 is not signed off. It is released from the routed database of route-16 with the items below
open. The release run on route-16's database passed every other check, among them ``clocks`` (port skew and clock pin slew),
``electrical``, IR drop, the outline goal, the decks, LVS by tracing and the RTL comparison.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - item
     - figure (route-16)
     - cause and attempts
   * - slack
     - setup -6.7 ps at SS in ``func`` (2 endpoints); hold -11.9 ps at FF in ``func`` (89 endpoints); hold
       -38.7 ps at SS, -39.2 ps at TT and -39.5 ps at FF in ``scan_shift`` (12, 12 and 112 endpoints)
     - The setup paths end at the enables of a fine gate copy of the fragment input buffer and start at the
       classifier's ``line_rank``. Gate copies per cluster (tree-2, route-8) and the ECO's threshold swaps
       (route-8, route-9, route-13, route-15, route-16) were tried. The worst functional hold miss runs from the
       message input buffer into the write data of a receive ring macro; such misses need buffers on the
       routed database, which the threshold-only ECO cannot add. The shift-mode hold paths run from the
       AXI4-Lite inputs and ``scan_in[1]`` into the register file, whose shift clock arrives after the mean that
       the input delays refer to. The flow's shift hold stage never sees them, because its sessions read the
       kit's Liberty, in which a gate whose test enable is held at 1 passes no clock (record route-10); a
       repair that saw them cost 89 ps of functional setup on the tree's estimate (record tree-3).
   * - clock-report
     - insertion 389.9 ps at SS against 350; skew 85.7 ps at SS against 80; TT and FF pass, as do the gate
       spread (2.9 ps) and the divider path (381.6 ps against 420)
     - Five tree structures were tried (route-3, route-4, route-5, route-8, route-9), route-15 changed the
       routing of the tree and route-16 the placement of its feed lines. The latest sink lies in bank group 0,
       246 ps below its gate, where the plan budgets 35 ps through the gate and 165 ps below it (record
       route-16).

Known weak points
-----------------

- Insertion delay and skew miss their limits at SS (items clock-report, DR-10 and DR-11 of the design
  review). The NIC balances against the block's mean arrival, which the integration notes give.
- The post-tree hold repair adds thousands of buffers on the placement estimate, with its buffer cap raised
  to 35%, and the hold repair after global routing 1,392 more in route-16 (its own message). Most of the
  post-tree ones drive scan-in pins (record route-10).
- Shift-mode hold into the register file stays open. The scan shift test runs without cell delays, so it
  shows the chains correct in function only.
- The flow's ``scan_shift`` sessions (the shift hold stage after the tree) read the kit's Liberty, in which a
  clock gate whose test enable is held at 1 passes no clock, so registers behind clock gates are untimed
  there; sign-off and the hand-off models read the libraries without that condition.
- The workload's standard-cell power rose from 30.38 mW (route-8) to 54.54 mW (route-9, route-10); the cause
  was not traced, and route-8's database is no longer at hand. Route-16 reads 52.68 mW and an idle ratio of
  10.95% (``make idle-power``).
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
