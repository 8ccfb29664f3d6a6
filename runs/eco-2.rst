eco-2: the ECO with detailed routing on route-13's routed database
==================================================================

Trial eco-2 ran ``make eco-route NUM_CORES=6`` and ``make eco-route-final NUM_CORES=8`` on a copy of route-13's
``build/`` (routed database after the threshold swaps, ``5_route.odb``), in a fresh clone of commit 205a3df,
whose flow scripts are route-13's, beside route-13's sign-off run. Then ``signoff run signoff/alnus_agg.toml -j
8 --out build/signoff_eco2`` ran on its final database. It is not part of ``make signoff``, and release 1.3 is
route-13's database, not this one.

The shift sessions (one corner each, the sequential libraries without the condition on the ICG clock arcs)
read sign-off's ``scan_shift`` figures::

    eco route: scan_shift as routed, setup at the slow corner 1836.7 ps (total 0.0 ps), hold at the slow corner -44.9 ps (total -501.3 ps), 15 pins over the slew limit
    eco route: scan_shift as routed, hold at the fast corner -44.0 ps (total -757.0 ps), 0 pins over the slew limit
    eco route: 122 shift-mode hold misses within 5.0 ps written

The edit session, on the functional constraints and its own extraction of the routed layout::

    eco route: func as routed, setup at the slow corner -48.6 ps (total -289.4 ps), hold at the slow corner 19.4 ps (total 0.0 ps), hold at the fast corner -13.1 ps (total -160.0 ps), 15 pins over the slew limit
    eco route: after slew repair, setup at the slow corner -48.6 ps (total -289.4 ps), ..., 0 pins over the slew limit
    eco route: after setup repair, setup at the slow corner 4.7 ps (total 0.0 ps), ...
    eco route: 124 delay cells for 122 shift-mode hold misses
    eco route: after hold repair, setup at the slow corner 4.7 ps (total 0.0 ps), hold at the slow corner 21.8 ps (total 0.0 ps), hold at the fast corner 5.0 ps (total 0.0 ps), 0 pins over the slew limit
    eco route: 190 cells added, 31 moved or resized, 0 removed, 414 pins on another net; 16003 nets to route again

The slew repair inserted 38 buffers in 51 nets and resized 10 cells. The setup repair inserted one buffer and
resized 51 cells (25 larger, 26 to another threshold flavour). Eleven shift-mode misses at macro write-data
pins were left, since the step places delay cells only in front of register pins. The whole block was then
routed again from the global routes that the database keeps: 78 minutes on 6 threads, peak 18.4 GB, 0
violations.

Sign-off on the ECO's database
------------------------------

Against route-13, sign-off on the ECO's database read:

.. list-table::
   :header-rows: 1

   * - figure
     - route-13
     - eco-2
   * - setup at SS, ``func``
     - -48.6 ps, 16 endpoints
     - -46.8 ps, 18 endpoints (0.39 ns in all)
   * - hold at FF, ``func``
     - -13.1 ps, 27 endpoints
     - -7.6 ps, 1 endpoint (``u_agg_control.stage_data[445]/SI``)
   * - hold in ``scan_shift``, SS / FF
     - -44.9 / -44.0 ps
     - met at SS and TT / -7.6 ps, the same endpoint
   * - pins over the slew limit, SS
     - 15, worst 358.2 ps
     - 2, worst 325.2 ps
   * - ``routing``
     - pass
     - fail: one Corner_Spacing marker on M4 between ``net25962`` and ``net7735`` at (84.321, 32.676) um

The setup repair's +4.7 ps did not hold once routed, as in eco-1: the same gate-copy enables miss again. The
router's own count was 0, so the M4 marker was found only by sign-off's routing check. ``lvs``, ``equiv``,
``rtl``, ``drc``, ``ir``, ``gatesim``, ``mutants``, ``clocks`` and ``goals`` passed. The run ended::

    SIGNOFF FAIL alnus_agg (not signed off): 24 passed; failed: routing, record; open: slack, electrical;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` failed because the clone's ``runs/signoff.csv`` was still route-10's: its one miss is the count of
excepted endpoints (3,523 against route-10's 3,493), which route-13 reads as well. The ECO's database is better
than route-13's on hold and slew, but it is not made by ``make signoff``, it fails ``routing``, and setup stays
open, so release 1.3 stays on route-13's database. Not checked: the project's own checks did not run on the
ECO's database, and the M4 marker was not looked at in the layout.
