eco-1: an ECO with detailed routing on the routed database, and the shift hold stage with the gates seen
========================================================================================================

Trial eco-1 ran ``flow/eco_route.tcl`` on a copy of the routed database after the threshold swaps
(``5_route.odb``) of route-9, which route-10 repeats byte for byte, in a checkout of commit 95ef417 with the
script and ``flow/icg_liberty.tcl`` added, on 4 threads beside route-10. It is not part of ``make signoff``.
Its steps are the targets ``make eco-route`` and ``make eco-route-final`` (the ECO's database in place of
``5_route.odb``, then the final report and GDS), and then ``signoff run signoff/alnus_agg.toml -j 4 --out
build/signoff_eco1``. Trial sh-1 ran the flow's shift hold stage on route-9's tree database with the same
Liberty fix.

Shift-mode hold, as sign-off reads it
-------------------------------------

The flow's sessions in ``scan_shift`` read the kit's Liberty, in which the clock arcs of the ICG cells carry
the condition ``(ENA) + (!ENA * SE)``. With the test enable held at 1, OpenSTA then passes no clock through the
gates, and every register behind one is unclocked: on the routed database such a session read +8.8 ps of
shift hold at FF and found no path from ``scan_in[1]``, whose path into the register file misses by 17.3 ps at
sign-off. ``flow/icg_liberty.tcl`` reads run-time copies of the sequential libraries with that condition taken
off the ten ICG clock arcs (the same lines that sign-off's own copies leave out; the copies differ from
sign-off's in white space only). With it, one corner loaded a session, the shift sessions read::

    eco route: scan_shift as routed, hold at the fast corner -17.3 ps (total -320.2 ps), 26 pins over the slew limit
    eco route: 46 shift-mode hold misses within 5.0 ps written
    eco route: scan_shift as routed, setup at the slow corner 1841.7 ps (total 0.0 ps), hold at the slow corner -11.7 ps (total -84.4 ps), 26 pins over the slew limit
    eco route: 21 shift-mode hold misses within 5.0 ps written

which are sign-off's figures (-17.3 ps at FF, -11.7 ps at SS).

The edits
---------

The edit session read the functional constraints and the parasitics extracted from the routed layout::

    eco route: func as routed, setup at the slow corner -38.9 ps (total -365.5 ps), ..., hold at the fast corner -1.4 ps (total -2.1 ps), 26 pins over the slew limit
    eco route: after slew repair, setup at the slow corner -38.9 ps (total -365.5 ps), ..., 26 pins over the slew limit
    eco route: after setup repair, setup at the slow corner 5.1 ps (total 0.0 ps), ...
    eco route: 44 delay cells for 46 shift-mode hold misses
    eco route: after hold repair, setup at the slow corner 5.1 ps (total 0.0 ps), hold at the slow corner 8.7 ps (total 0.0 ps), hold at the fast corner 5.2 ps (total 0.0 ps), 26 pins over the slew limit
    eco route: 61 cells added, 5 moved or resized, 0 removed, 267 pins on another net; 5488 nets to route again

The slew repair found 22 slew violations and added 12 buffers on 19 nets and resized 5 cells. The setup
repair reached +5.1 ps with six pin swaps and nothing else. Two shift-mode misses sit at macro pins and were
left. The functional hold repair added 5 buffers. The nets of the changed cells, of the pins that changed nets,
and of every cell within 2 um of a new or moved cell lost their wires.

Routing
-------

A detailed route of only those nets stopped twice, about three minutes into its first pass, with
``[ERROR DRT-1231] Pin u_staging_buffer.u_group1.entry_data\[3721\]$_DFFE_PP_/D does not have access point``
and the same on ``u_group0.entry_data[916]``, registers with no new cell near them, whose nets were untouched.
The second attempt had the 2 um halo, and it stopped the same way. The third took the wires off every signal
net and routed the whole block again from the global routes that the database keeps: 61.5 minutes on 4
threads, peak 17.9 GB, 0 violations.

Sign-off on the ECO's database
------------------------------

Every class but ``slack`` and ``electrical`` passed, among them ``lvs``, ``equiv``, ``rtl``, ``drc``, ``routing``
and ``ir``:

.. list-table::
   :header-rows: 1

   * - class
     - route-10
     - eco-1
   * - setup at SS, ``func``
     - -38.9 ps, 17 endpoints (0.37 ns in all)
     - -38.8 ps, 18 endpoints (0.41 ns in all), now from ``line_rank[6]`` to the same gate copy
   * - hold at FF, ``func``
     - -1.4 ps, 2 endpoints
     - met
   * - hold in ``scan_shift``
     - -11.7 ps at SS, -16.2 ps at TT, -17.3 ps at FF
     - met at every corner
   * - slew over 320 ps
     - 26 pins at SS, worst 346.8 ps
     - 11 pins at SS (17 at TT, 25 at FF), worst 347.0 ps at ``scan_enable_buffer_219/A``

The run ended::

    SIGNOFF FAIL alnus_agg (not signed off): 25 passed; failed: record; open: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` failed because the worst hold slack, now +3.5 ps, is not the -17.3 ps that ``runs/signoff.csv`` holds
from route-10; the trial was not recorded with ``--record``, since it is not the release's run.

What it shows: the routed-database ECO with a whole detailed route closes hold in both modes, which route-10
leaves open, and keeps every other class clean. The setup figure of the edit session (+5.1 ps) did not hold:
the pin swaps were judged on the extracted parasitics of nets whose pins they had moved, and after routing the
same gate copy misses by the same 38.8 ps from another bit of ``line_rank``. The slew repair on the extracted
parasitics halved the pins over the limit at SS but not the worst one. Setup at the gate-copy enables needs a
change of the logic in front of them (record route-10, section "What the run's databases showed").

The shift hold stage with the gates seen (trial sh-1)
-----------------------------------------------------

``flow/shift_hold.tcl`` runs after the tree on the placement estimate, with both corners in one session. With
the Liberty fix in its ``scan_shift`` sessions (route-9's tree database, 1 thread), it read a worst shift
hold slack of -42.1 ps (-5,847 ps in all) and its repair found 3,666 endpoints below the margin, where with the
stock Liberty in route-9 it had read -25.0 ps (-276.8 ps in all) and found 25 endpoints. Its repair
added 2,837 hold buffers, and its own check then stopped it: functional setup at the slow corner went from
-63.9 ps (total -2,310.9 ps) to -64.0 ps (total -2,329.8 ps), past the 5 ps of total that the check allows.
Sign-off after routing finds 24 shift-mode misses, so most of the 3,666 are the estimate's. The change is not
in the flow: shift hold belongs on the routed database, where eco-1 met it with 44 delay cells.

Checks of the scripts
---------------------

``flow/icg_liberty.tcl`` stops when a sequential library has no ICG clock arc condition to take off; it was
seen to stop on a copy from which the conditions had already been taken. The edit session stops when a cell
was removed: its first try stopped so, with 123,813 cells counted as removed, since the fillers had been taken
out after the cells were listed (the list is now made after ``remove_fillers``). The detail session's checks
that every net is wired and that the router left no violation passed in the third try and were not seen to fail
on a bad input; neither was the ``make eco-route`` target run as a whole, since the trial ran its sessions one
by one (the shift sessions once more with the stock Liberty before the fix, and the edit and detail sessions
three times).
