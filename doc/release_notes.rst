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

The block is not signed off, and release 1.0 has not been made: no ``make signoff`` from a clean checkout of the
current scripts has reached its end. The latest full sign-off run, route-5, ended SIGNOFF FAIL with 22 checks
passed: ``slack`` and ``ir`` are open, and the outline goal failed because that run's floorplan grew with the
netlist (held again at the frozen outline from commit 52d8073). Route-5 restarted from a trial placement, so no
single ``make signoff`` produced it. The hand-off views of the integration notes were built from the routed
database of route-4 and passed ``make check-views``.

Every miss stands in the list of open items with its figure. As of run route-5:

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - item
     - figure
     - cause
   * - slack
     - setup -99.5 ps at SS in ``func`` (142 endpoints); output setup of ``msg_in_tready`` -11.2 ps; hold
       -3.8 ps at FF in ``func`` (2 endpoints); hold -47.1 ps at SS and -44.3 ps at FF in ``scan_shift``
     - The setup paths end at the enables of fine gate copies, whose clock pins sit a level above the
       registers that launch the enables. The shift-mode hold paths run from ``scan_in`` ports into the
       register file's chain heads, which the functional hold repair does not see.
   * - ir
     - static drop 7.97% on VDD and 7.79% on VSS against 3% (an estimate, macro power from the specification)
     - The drop peaks at the 64x64 register files of the message builder on the grid of route-4. The grid of
       commit 72f0c91 is estimated at 2.6% and has not been routed yet.
   * - goals
     - die area 58,385 um2 against 57,154
     - The floorplan derived the outline from the grown netlist; the outline is held again from commit 52d8073.
   * - clock-report
     - insertion 433.6 ps at SS against 350; skew 91.1 ps at SS against 80
     - The tree below the gates, now built by the flow's script, still takes 220 to 230 ps against 165 at SS.
       Through the divider (417.2 ps) and the gate spread (12.5 ps) pass, and every figure passes at TT and FF.
   * - idle-power
     - 15.28% against 15%
     - Clock power is 10.2 of the 11.5 mW idle, on a tree with 5,513 balance buffers.

Known weak points
-----------------

- Insertion delay and skew miss their limits at SS (items clock-report, DR-10 and DR-11 of the design
  review). The NIC balances against the block's mean arrival, which the integration notes give.
- Shift-mode hold is not repaired by the flow. The scan shift test runs without cell delays, so it shows the
  chains correct in function while their hold still misses by 47.1 ps.
- The macros have typical-only abstract views. Their timing is derated by 10%, and their power, which feeds
  the IR drop and the power figures, is an estimate.
- The idle power ratio rose from 10.37% (route-3) to 15.28% (route-5) with the tree built by script.
- The ``func`` timing models have no arcs for the ports on ``clk_ctl``, because the model writer ties arcs only
  to clocks defined on ports. The NIC times the AXI4-Lite port and ``ctl_phase`` against their budgets.
- A copy placed MY cannot have both its M5 pins and its reserved M7 tracks on the NIC's track grids (integration
  notes, section Orientation).
- The supply grid of commit 72f0c91 rests on an estimate only. Its first clean run (route-6, larger derived
  outline) inserted 7,464 buffers in the repair after placement and was stopped; at the frozen outline the same
  step inserted 882 buffers, and the cause of the first is not explained.
