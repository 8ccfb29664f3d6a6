Runs
====

Each row is one run of the flow that decided something. ``runs/signoff.csv`` is generated: the sign-off command
writes it with ``--record`` (last from run route-16), and it is not edited
by hand. Setup figures are at SS with 5% derates and the
uncertainty in, hold at FF. Placed figures use ideal clocks and estimated wires. Area is the standard-cell area
with macros, in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - size-1
     - 6301e51
     - synthesis at 24, 32 and 48 contexts
     - --
     - --
     - --
     - --
     - --
     - 27,290 at 32
     - size-1
   * - place-1
     - 6301e51
     - detailed placement, 32 contexts
     - -3
     - -3
     - -3 (ideal clocks)
     - not run
     - not run
     - 30,012
     - place-1
   * - cts-stock-1
     - 3ccc7fa
     - clock tree, stopped in hold repair
     - -378
     - -281,447
     - -731
     - not run
     - not run
     - --
     - cts-stock-1
   * - power-1
     - 3ccc7fa
     - idle power on the placed database
     - --
     - --
     - --
     - --
     - --
     - --
     - power-1
   * - cts-trunk-1
     - a532c26 (scripts in change)
     - clock tree, stopped in hold repair
     - -41
     - -45,121
     - -316
     - not run
     - not run
     - --
     - cts-trunk-1
   * - route-1
     - bd6df11
     - GDS and a full sign-off run, both modes
     - -60
     - -943
     - -153
     - 0
     - 0 (router); 14 (deck)
     - 15,684 (cells only, sign-off)
     - route-1
   * - route-2
     - 1e4baa7
     - ``make signoff`` from a clean checkout: GDS, full sign-off, own checks
     - -33
     - -1,527
     - -121
     - 0
     - 0 (router); 0 (deck)
     - 14,655 (cells only, sign-off)
     - route-2
   * - route-3
     - a5b5ecc (scripts of the tree and routing)
     - tree to GDS on the placement of route-2, full sign-off, own checks
     - -37
     - -142
     - -66
     - 0
     - 0 (router); 0 (deck)
     - 14,453 (cells only, sign-off)
     - route-3
   * - route-4
     - 85e7554 (hook after global routing)
     - global routing with hold repair on the tree of route-3, GDS, full sign-off, own checks
     - -29
     - -141
     - -8
     - 0
     - 0 (router); 0 (deck)
     - 14,711 (cells only, sign-off)
     - route-4
   * - tree-1
     - d442b26 (tree scripts)
     - tree step only, four trials on placed databases (placement estimate)
     - --
     - --
     - --
     - --
     - --
     - --
     - tree-1
   * - route-5
     - 6c646cd (netlist), d442b26 (tree and routing)
     - tree to GDS on a trial placement of the registered staging head, full sign-off, own checks
     - -99
     - -3,787
     - -47 (``scan_shift`` at SS); -4 in ``func`` at FF
     - 0
     - 0 (router); 0 (deck)
     - 16,114 (cells only, sign-off)
     - route-5
   * - route-6
     - 72f0c91 (new supply grid)
     - ``make signoff`` from a clean clone, stopped in the repair after placement (7,464 buffers at 62,000 of 66,284 nets)
     - --
     - --
     - --
     - --
     - --
     - --
     - route-5
   * - route-7
     - 8678e87
     - ``make signoff`` from a clean clone to GDS, full sign-off, own checks
     - -102
     - -6,019
     - -66 (``scan_shift`` at SS); -12 in ``func`` at FF
     - 0
     - 0 (router); 0 (deck)
     - 16,114 (cells only, sign-off)
     - route-7
   * - tree-2
     - f325ea1 (tree scripts)
     - tree step only on route-7's placement, two structures of fine-gate copies (placement estimate)
     - --
     - --
     - --
     - --
     - --
     - --
     - tree-2
   * - route-8
     - 091d98d
     - ``make signoff`` keeping route-7's synthesis to placement: tree, shift hold, routing, ECO, GDS, full sign-off, own checks
     - -38
     - -371
     - -93 (``scan_shift`` at SS); -10 in ``func`` at FF
     - 0
     - 0 (router); 0 (deck)
     - 16,114 (cells only, sign-off)
     - route-8
   * - route-9
     - 3893688
     - ``make signoff`` from a clean checkout (synthesis to placement at b8cd82d, same content): tree, shift hold, routing, ECO, GDS, full sign-off, own checks
     - -39
     - -366
     - -17 (``scan_shift`` at FF); -1 in ``func`` at FF
     - 0
     - 0 (router); 0 (deck)
     - 15,530 (cells only, sign-off)
     - route-9
   * - route-10
     - 95ef417
     - ``make signoff`` in one run from an empty build (fresh clone): synthesis to GDS, full sign-off, own checks; final database byte for byte route-9's
     - -39
     - -366
     - -17 (``scan_shift`` at FF); -1 in ``func`` at FF
     - 0
     - 0 (router); 0 (deck)
     - 15,530 (cells only, sign-off)
     - route-10
   * - eco-1
     - 95ef417 with ``flow/eco_route.tcl`` (trial)
     - ECO with a whole detailed route on route-10's routed database (after its threshold swaps), final report, GDS, full sign-off
     - -39
     - -409
     - met in both modes at every corner
     - --
     - 0 (router)
     - --
     - eco-1
   * - route-11
     - 7a708c0 (age-close RTL)
     - ``make signoff`` from an empty build, stopped in the tree's repair: global placement converged and spread every unit over the die
     - -411 (after the tree, in repair)
     - -308,007
     - --
     - --
     - --
     - --
     - route-11
   * - route-12
     - eb41a0e (global placement to 20% overflow)
     - ``make signoff`` from an empty build, not finished: in the hold repair after global routing when the work was landed
     - +2 (after the tree, placement estimate)
     - --
     - -35 (global route, in repair)
     - --
     - --
     - --
     - route-12
   * - route-13
     - e91e211 (the flow and RTL of eb41a0e)
     - ``make signoff`` on route-12's stages through the tree, kept by their stamps: global routing to GDS, full sign-off, own checks
     - -49
     - -289
     - -44 (``scan_shift`` at SS); -13 in ``func`` at FF
     - 0
     - 0 (router); 0 (deck)
     - 15,652 (cells only, sign-off)
     - route-13
   * - eco-2
     - 205a3df (trial)
     - ``make eco-route`` and ``make eco-route-final`` on route-13's routed database (after its threshold swaps), full sign-off
     - -47
     - -386
     - -8 (``func`` and ``scan_shift`` at FF, 1 endpoint)
     - --
     - 0 (router); 1 (sign-off ``routing``, M4 corner spacing)
     - --
     - eco-2
   * - route-14
     - 163a219 (the flow and RTL of eb41a0e)
     - ``make signoff`` from an empty build: every stage, full sign-off, own checks; route-13's figures
     - -49
     - -289
     - -44 (``scan_shift`` at SS); -13 in ``func`` at FF
     - 0
     - 0 (router); 0 (deck)
     - 15,652 (cells only, sign-off)
     - route-14
   * - route-15
     - 0011047 (route-14's stages up to the tree)
     - ``make signoff``: global routing with the clock nets routed again and a 10% reserve on M5 and M6, then every later stage, full sign-off, own checks
     - -1
     - -1
     - -41 (``scan_shift`` at SS); -13 in ``func`` at FF
     - 0
     - 0 (router); 0 (deck)
     - 15,593 (cells only, sign-off)
     - route-15
   * - sh-1
     - 95ef417 with ``flow/icg_liberty.tcl`` in the shift hold stage (trial)
     - the shift hold stage alone on route-9's tree database, stopped by its own functional setup check
     - -64 (placement estimate, before the stage)
     - -2,330 (after its repair)
     - -42 (``scan_shift``, placement estimate, before its 2,837 buffers)
     - --
     - --
     - --
     - eco-1
   * - tree-3
     - 7db1d2d, route-14's stages up to placement
     - the tree and the shift hold stage (stopped by its check on the setup total), then global routing on the
       tree's database
     - -39 (global-route estimate)
     - --
     - +8 (global-route estimate)
     - 0
     - --
     - --
     - tree-3
   * - route-16
     - b57b8a1, empty build
     - ``make signoff``: every stage, with the feed lines placed along the straight line to their ends, full
       sign-off, own checks
     - -7
     - -10
     - -40 (``scan_shift`` at FF); -12 in ``func`` at FF
     - 0
     - 0 (router); 0 (deck)
     - 15,369 (cells only, sign-off)
     - route-16
   * - eco-3
     - b57b8a1, on route-16's routed database (trial)
     - ``make eco-route``, ``make eco-route-final``, sign-off of slack, electrical and routing only
     - -59
     - -59
     - -0.4 (``func`` and ``scan_shift`` at FF)
     - --
     - 0 (router)
     - --
     - eco-3
