route-15: the clock nets routed with room on M6 and after the signal nets
=========================================================================

Route-15 is ``make signoff NUM_CORES=14 SIGNOFF_ARGS=--record`` in a clone of commit 0011047, with route-14's
``build/`` copied in. Route-14 had run every stage of commit 163a219 from an empty build, and 0011047 changes
only the global routing stage's scripts, so the stage stamps kept synthesis, floorplan, placement and the tree
(same inputs in content) and route-15 ran global routing, detailed routing, the ECO, GDS, sign-off and the
project's checks. It is the run behind release 1.4.

A first start of the same command at commit 46bff4d, with the clock reroute alone, was stopped during its
global routing once the sessions below had shown what the routing reserve on M5 and M6 does.

Cause
-----

Record route-14 found the westward trunk arms, two bank group 0 feeds and a region net routed out of the
trunk's band at up to twice their half-perimeter, with the detours already in the global router's guides.
One-off global routing sessions on route-14's tree database (``4_cts.odb``, pin access, then
``global_route`` with the flow's layers and arguments and no repair; not kept in the repository) traced it
further. Routed with every signal net removed, the same nets ran at their half-perimeter (guides of the bank
group 0 arm, its tap, the ``tx_control`` arm and ``clock_region_bank0_40_net``: 60.4, 58.1, 73.0 and 81.5 um,
against 84.4, 102.6, 109.4 and 128.8 um with the signal nets). The detours therefore come from the signal
nets' demand, although the final route has no overflow.

The staging macros' obstructions cover M1 to M4, so over the macros M6 is the only horizontal layer, and
the trunk band runs across them at mid-height. The reading taken here, from the figures below rather than
from the router's internals, is that the platform's 25% reserve on every layer leaves M6 there little room
for the signal nets that cross the macros, that FastRoute detours nets while its first iterations overflow,
and that it keeps those detours after the overflow is gone. Which signal nets take M6 over the macros was
not traced. The incremental router took again only nets whose pins had moved: a disconnect and reconnect of
each clock net's first pin rerouted no net, a move of every clock driver by one site (54 nm) rerouted 3,640
of the 6,427 clock nets. The hook moves them by one gcell, so that every pin changes gcell; the count of
nets that its incremental routes took is not printed (they run without ``-verbose``), so that every clock
net was routed again is inferred from the move, not read.

Two changes followed:

- ``flow/clock_reroute.tcl`` (commit 46bff4d), sourced first in the hook after global routing, moves every
  clock driver by one gcell (0.594 um) and back inside two incremental routes, so that every clock net is
  routed again once the signal nets have settled. The placement ends as it was.
- ``flow/global_route.tcl`` (commit 0011047) sets a 10% reserve on M5 and M6, where no standard-cell pin is
  reached, in place of the platform's 25%.

The sessions read these clock arrivals at SS in ``func`` on global-route parasitics (pin access written once,
2 threads a session; estimates at global route, not sign-off figures):

.. list-table::
   :header-rows: 1

   * - session
     - gate clock pins, ``rx`` / ``bank1`` / ``bank0`` / ``tx_control`` (ps)
     - latest register sink (ps)
     - global-route wire (um)
   * - flow as at commit f7a1c80
     - 153.3 / 159.2 / 166.2 / 175.2
     - 470.6
     - 1,064,591
   * - clock reroute alone (a session with its own pin access, whose flow-as-is twin read the first row's
       arrivals exactly)
     - 154.0 / 159.3 / 173.1 / 158.4
     - 481.2
     - not printed
   * - 10% reserve on M5 and M6
     - 153.4 / 158.7 / 165.1 / 158.8
     - 426.2
     - 1,016,321
   * - 10% reserve and the clock reroute
     - 153.3 / 158.9 / 153.9 / 160.3
     - 408.3
     - 1,016,321 before the reroute

The reroute alone brought the ``tx_control`` gate in line, but the bank group 0 gate and the latest sink came
later. Only with the reserve lowered as well did the gates close up and the latest sink come earlier.

Stages
------

Global routing took 53 minutes, 10 of them in the clock reroute. It read 1,016,571 um of wire with no overflow
(22.1% of the capacity used; route-14: 1,063,339 um, 25.1%)::

    clock reroute: 6427 clock nets, 6426 drivers moved by 0.594 um and back

The slew repair after it reported 716 buffers in 404 nets (route-14: 1,074 in 637), and the hold repair took
hold from -83.6 to -4.5 ps on the global-route estimate, with setup at -51.0 ps. The database after global
routing holds 2,425 more HB cells than the tree database (17,510 against 15,085, a count of the database's
instances; the repair's own message reads 1,043). Detailed routing took 33 minutes with 0 violations (peak 19.8 GB). The ECO on the
routed database read::

    eco: routed, setup at the slow corner -66.3 ps (total -1507.3 ps), hold at the fast corner -13.1 ps (total -101.2 ps)
    eco: after threshold swaps, setup at the slow corner -15.2 ps (total -30.4 ps), hold at the fast corner -13.1 ps (total -101.2 ps)
    eco: 2 drivers swapped for slew, 1 pins over the limit left: _88442_/A
    eco: 115 swaps applied, every net keeps its wires

The final report and GDS took 6 minutes.

Sign-off
--------

::

    SIGNOFF FAIL alnus_agg (not signed off): 24 passed; failed: clocks; open: slack, electrical; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``--record`` rewrote ``runs/signoff.csv``. The items that did not pass, as sign-off printed them:

- ``slack``: setup -0.95 ps at SS in ``func`` on one endpoint (``u_agg_control.last_open_group`` to the
  enable of ``u_frag_in_buffer.g_body_gate[0].u_body_gate.u_icg_copy_3``); hold -13.1 ps at FF in ``func``
  (27 endpoints, 0.10 ns in all, ``u_staging_buffer.u_group1.channel_data[70]`` to
  ``u_msg_out_buffer.body_data[1108]``); hold in ``scan_shift`` -41.4 ps at SS, -39.6 ps at TT and -41.1 ps at
  FF (13, 13 and 50 endpoints, ``scan_in[2]`` and ``axil_awaddr`` into ``u_regfile.address_index_held``).
- ``electrical``: 1 pin over 320 ps at SS in both modes, ``_88442_/A`` at 330.3 ps.
- ``clocks``, which passed in route-13 and route-14::

      fail port_skew/func/SS/clk_core: 0.052324 ns (at most 0.04705), u_frag_in_buffer.out_data[171]$_DFF_P_/CLK at 0.3753, mean 0.3229; 109 of 3184 port registers over
      fail slew/func/TT: 60.088 ps (at most 60), u_rank_out_buffer.body_data[922]$_DFF_P_/CLK; 2 of 22459 pins over

The tree stage is route-14's, so these follow the routed clock wiring. They were not traced in this run.

The release run, ``signoff run signoff/alnus_agg.toml --release -j 10`` with its own output folder, ran on
route-15's database beside CI and ended::

    SIGNOFF FAIL alnus_agg (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults

Its ``record`` check passed (24 of 24 items against ``runs/signoff.csv``).

Every other class passed, among them ``lvs``, ``equiv``, ``rtl``, ``drc``, ``routing``, ``ir``, ``bench``,
``gatesim``, ``mutants`` and ``goals``.

Clock report
------------

``make clock-report`` met the gate spread at every corner and failed on insertion and skew:

.. list-table::
   :header-rows: 1

   * - figure at SS in ``func``
     - limit
     - route-10 (release 1.2)
     - route-14 (release 1.3)
     - route-15
   * - gate spread
     - 20 ps
     - 12.7 ps
     - 26.9 ps
     - 10.9 ps (``tx_control`` 145.3, ``bank0`` 153.0, ``bank1`` 142.2, ``rx`` 142.9)
   * - insertion to every ``clk_core`` sink
     - 350 ps
     - 414.1 ps
     - 495.5 ps
     - 458.2 ps (377.3 at TT, 337.0 at FF)
   * - skew with macro clock pins
     - 80 ps
     - 95.5 ps
     - 178.7 ps
     - 146.1 ps (131.2 at TT, 128.5 at FF)
   * - insertion through the divider
     - 420 ps
     - 371.0 ps
     - 413.1 ps
     - 401.8 ps

``make clock-table`` on the final database shows where the rest lies. The gates' clock pins now arrive within
10.9 ps, but the bank group 0 leaves spread from 340.0 to 458.2 ps at SS, against at most 406.4 ps in every
other branch. The tree stage's own estimate had already spread the leaves from 356.4 to 425.7 ps (record
route-14), so the rest of the insertion and skew misses are in the tree below the bank group 0 gate, not in
the routing of the trunk.

Against the earlier releases
----------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - route-10 (release 1.2)
     - route-14 (release 1.3)
     - route-15
   * - setup at SS, ``func``, sign-off
     - -38.9 ps, 17 endpoints
     - -48.6 ps, 16 endpoints
     - -0.95 ps, 1 endpoint
   * - hold at FF, ``func``, sign-off
     - -1.4 ps, 2 endpoints
     - -13.1 ps, 27 endpoints
     - -13.1 ps, 27 endpoints
   * - hold in ``scan_shift``, SS / TT / FF, sign-off
     - -11.7 / -16.2 / -17.3 ps
     - -44.9 / -43.0 / -44.0 ps
     - -41.4 / -39.6 / -41.1 ps
   * - pins over the slew limit, sign-off
     - 26
     - 15
     - 1
   * - port skew and clock pin slew, sign-off ``clocks``
     - pass
     - pass
     - fail (52.3 ps against 47.05, 60.088 ps against 60)

Setup, the gate spread and the slew count are now better than release 1.2's. Insertion, skew, hold in both
modes and the ``clocks`` items are not. The next steps are the tree below the bank group 0 gate and hold
buffers on the routed database.

Project checks
--------------

Besides ``clock-report``, every project check passed: ``check-layout`` (SLVT 9,572 of 88,503 cells, 10.8%;
61.4% utilization after routing; 1,969 of 5,906 M7 tracks free; no signal above M7), ``check-floorplan``,
``scan-shift`` (16 chains, no wrong bit), ``four-state`` (400 cycles, no unknown control output),
``idle-power`` (11.34% at TT, 6.19 of 54.62 mW), ``handoff``, ``check-views`` (1,046 and 1,053 clocked ports
with arcs in each ``func`` model, 1,096 and 1,109 in each ``scan_shift`` model) and ``risk-paths`` (close
loop 326.7 ps, gate enables 397.7 ps setup at SS and 161.8 ps hold at FF). ``make signoff`` therefore ended
with an error, from the sign-off run and the clock report.

Not checked: the sessions in section Cause are one-off and not in the repository; the stopped first start
was not compared with route-15; the ``clocks`` misses were not traced.
