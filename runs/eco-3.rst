eco-3: the ECO with detailed routing on route-16's database
===========================================================

Trial eco-3 ran ``make eco-route NUM_CORES=6`` and ``make eco-route-final`` in route-16's checkout (commit
b57b8a1) on route-16's routed database, after route-16's release run, then ``signoff run --only
slack,clocks,electrical,routing -j 14`` with its own output folder. It is outside ``make signoff``, as the
README says, and its figures are not release figures.

The ECO read, on the extracted parasitics::

    eco route: func as routed, setup at the slow corner -6.7 ps (total -10.1 ps), hold at the slow corner 18.6 ps (total 0.0 ps), hold at the fast corner -11.9 ps (total -323.7 ps), 0 pins over the slew limit
    eco route: after setup repair, setup at the slow corner 5.3 ps (total 0.0 ps), ...
    eco route: 154 delay cells for 341 shift-mode hold misses
    eco route: after hold repair, setup at the slow corner 5.3 ps (total 0.0 ps), hold at the slow corner 18.6 ps (total 0.0 ps), hold at the fast corner 5.0 ps (total 0.0 ps), 0 pins over the slew limit
    eco route: 403 cells added, 3 moved or resized, 0 removed, 579 pins on another net; 18840 nets to route again
    eco route: 0 router violations

199 of the shift-mode misses end at write data pins of the receive ring macros, which the ECO leaves ("not a
register pin"). The whole detailed route took about 45 minutes on 6 threads beside CI.

Sign-off of the ECO's database:

.. list-table::
   :header-rows: 1

   * - figure
     - route-16
     - eco-3
   * - setup, ``func``, SS
     - -6.7 ps (2 endpoints)
     - -59.3 ps (1 endpoint, ``u_staging_buffer.u_group0.queue_head[1]`` to ``slice_data[429]``)
   * - hold, ``func``, FF
     - -11.9 ps (89 endpoints)
     - -0.4 ps (1 endpoint, ``u_msg_in_buffer.out_data[301]`` into a receive ring macro's write data)
   * - hold, ``scan_shift``, SS / TT / FF
     - -38.7 / -39.2 / -39.5 ps
     - pass / pass / -0.4 ps (the same endpoint)
   * - signal slew over 320 ps, SS / TT / FF
     - 0 pins
     - 31 / 10 / 8 pins (worst 460.2 ps at the D pin of ``slice_data[429]``); 2 capacitance pins over

The ECO mends hold but the whole detailed route of its database leaves new slew misses, and the worst one slows
the setup path through it. ``clocks`` printed no verdict in this ``--only`` run; it was not judged. The ECO's
slew repair runs before the route and sees the old wires, so the misses it leaves need a slew repair on the
new extraction, which the trial did not run.
