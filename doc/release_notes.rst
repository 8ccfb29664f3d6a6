Alnus-AGG release 1.3
=====================

Release 1.3 delivers Alnus-AGG, the all-to-all aggregation engine of the 2x400G NIC, as a hard macro
``alnus_agg`` in ASAP7 for 1.0625 GHz at SS, with 32 node contexts, 14 SRAM macros, four 512-bit AXI4-Stream
ports, an AXI4-Lite register file on the divided clock and full scan in 16 chains. It replaces release 1.2
(commit 6f6fca8). Its RTL closes a half by age at its true age, saturating instead of reading modulo 256 ticks,
so that halves close in their window at ``AGE_LIMIT`` 254 and 255 and after a limit is written on a half open
for longer (specification, sections "Context update" and "RTL freeze"). Its ``scan_shift`` timing models carry
arcs for the ports whose registers sit behind clock gates.

.. list-table::
   :header-rows: 1

   * - field
     - value
   * - release commit
     - 6948176, which added the run record route-13
   * - flow run behind every figure
     - route-13, ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` in a fresh clone of commit e91e211, whose
       flow, constraints and RTL are those of commit eb41a0e. The stages from synthesis to the tree are
       route-12's, run on the same commit from an empty build and kept by the stage stamps; global routing to
       the project's checks ran in route-13. The later commits of the release change documents and records only.
       Route-14 ran the same command in a fresh clone of commit 163a219 with an empty build, and its sign-off
       wrote the same record byte for byte (record route-14).
   * - sign-off verdict
     - ``SIGNOFF OPEN alnus_agg (not signed off): 25 passed; open: slack, electrical``, the last line of
       route-13's sign-off run. The release run (``--release``) on route-14's database ended ``SIGNOFF FAIL
       alnus_agg (not signed off): 26 passed; failed: slack, electrical``, and its record check passed (24 of
       24 items against route-13's record).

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

Release 1.3 is not signed off. It is released from the routed database of route-13 with the open items below,
as the requirements allow for targets that three well-founded attempts have missed. Route-13's sign-off run
passed 25 checks, among them IR drop, port skew and clock pin slew, the outline goal, the decks, LVS by tracing
and the RTL comparison. Against release 1.2 (route-10, of the RTL before the age change), setup, hold and the
clock report are worse and the count of pins over the slew limit is lower (record route-13).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - item
     - figure (route-13)
     - cause and attempts
   * - slack
     - setup -48.6 ps at SS in ``func`` (16 endpoints); hold -13.1 ps at FF in ``func`` (27 endpoints); hold
       -44.9 ps at SS, -43.0 ps at TT and -44.0 ps at FF in ``scan_shift`` (13, 13 and 50 endpoints)
     - The setup paths end at the enables of fine gate copies that the classifier's ``line_rank[4]`` launches
       through the close decision of each context, the OR over the 32 contexts that gives the stall ``hold``,
       and the classifier's ready, from which the fragment input buffer's gates take their enables. Gate
       copies per cluster (tree-2, route-8) and the ECO's threshold swaps (route-8, route-9, route-13) were
       tried; sizing on the routed database reached -16.9 ps on route-5 but needs a full detailed-routing
       pass. The functional hold misses end in the message output buffer's body registers, on the ungated
       branch, and start on the gated branches, whose routed arrivals spread 26.9 ps at the gates. The
       shift-mode hold paths run from the AXI4-Lite inputs and ``scan_in[1]`` into the register file, whose
       shift clock arrives after the mean that the input delays refer to. The flow's shift hold stage never
       sees them, because its sessions read the kit's Liberty, in which a gate whose test enable is held at 1
       passes no clock (record route-10).
   * - electrical
     - 15 pins over 320 ps at SS, worst 358.2 ps
     - One net of 17 loads that a BUFx2 repeater drives into the staging buffer's entry data, and four nets
       that HB4xp67 hold cells drive. Scan-enable buffers for the copies (route-7, route-8), a tighter slew
       repair after global routing (route-8, route-9) and SLVT drivers in the ECO (route-9, route-13) were
       tried. The threshold-only ECO cannot buffer a net.
   * - clock-report
     - insertion 495.5 ps at SS against 350; skew 178.7 ps at SS against 80; gate spread 26.9 ps at SS
       against 20; the divider path (413.1 ps against 420) passes
     - Five structures were tried: the tree builder alone (route-3), the planned trunk with the builder below
       the gates (route-4), the flow's own tree below the gates (route-5), fine-gate copies per cluster
       (route-8) and feed lines without extra repeaters with the divider on the root net (route-9, best so
       far at 414.1, 95.5 and 12.7 ps). Route-13's tree read like route-9's on the placement estimate
       (latest leaf 425.7 ps, gates within 8.3 ps) and departed from it once routed. On the latest sink
       the wires add 96.8 ps against that estimate, because the arms that leave the hub to the west and
       several feed and region nets are routed round the trunk's band and round macros (record route-14).
       Why the router takes these detours was not found.

Known weak points
-----------------

- Insertion delay, skew and the gate spread miss their limits at SS (items clock-report, DR-10 and DR-11 of the
  design review). The NIC balances against the block's mean arrival, which the integration notes give.
- The post-tree hold repair adds about 15,000 buffers on the placement estimate, with its buffer cap raised
  to 35%, and the hold repair after global routing about 2,300 more (database counts; the repairs' own
  messages give other numbers). Most of them drive scan-in pins (record route-10).
- Shift-mode hold into the register file stays open. The scan shift test runs without cell delays, so it
  shows the chains correct in function only.
- The flow's ``scan_shift`` sessions (the shift hold stage after the tree) read the kit's Liberty, in which a
  clock gate whose test enable is held at 1 passes no clock, so registers behind clock gates are untimed
  there; sign-off and the hand-off models read the libraries without that condition.
- The workload's standard-cell power rose from 30.38 mW (route-8) to 54.54 mW (route-9, route-10); the cause
  was not traced, and route-8's database is no longer at hand. Route-13 reads 55.26 mW,
  and an idle ratio of 11.25% against 9.88% in route-10 (``make idle-power``).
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
