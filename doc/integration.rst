Alnus-AGG integration
=====================

Alnus-AGG is hardened once and placed twice in the NIC, one copy per port, as the hard macro ``alnus_agg``. This
document gives the NIC's physical and logic designers what they need to place, connect, clock, reset and time
the macro. Ports and registers are defined in the Alnus-AGG interface document, and the design behind them in
the Alnus-AGG specification.

The block is not signed off. The views described here are built from the routed database of release 1.5, run
route-16, which ran every stage from an empty build. The open items are listed in the release notes. Every figure that a run produced stands in the table of section
Figures, marked with its run.

Views
-----

``make handoff`` writes the views from the routed database into the ``handoff`` folder of the flow's work
folder, and ``make check-views`` reads them back. The check compares the LEF pins with the RTL ports, their
directions and edges, the Liberty pins of every model with the LEF pins, the M7 obstructions with the reserved
tracks, and the scan chain table with the netlist. In every model it requires a setup or hold arc on each
clocked input and a clock-to-output arc on each clocked output, where a port is clocked in a mode when its
constraints give it a delay on a clock defined on a port. ``make check-views-bad`` runs it on a damaged copy and
must fail.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - ``alnus_agg.gds``
     - layout
   * - ``alnus_agg.lef``
     - abstract: signal pins, VDD and VSS on M8 and M9, obstructions on M1 to M7
   * - ``alnus_agg_func_SS.lib``, ``_TT``, ``_FF``
     - timing models of mode ``func``
   * - ``alnus_agg_scan_shift_SS.lib``, ``_TT``, ``_FF``
     - timing models of mode ``scan_shift``
   * - ``alnus_agg.v``
     - gate-level netlist without supply pins and without tap, fill and decap cells
   * - ``alnus_agg_pg.v``
     - gate-level netlist with supply pins and every cell
   * - ``alnus_agg_SS.spef``, ``_TT``, ``_FF``
     - extracted parasitics
   * - ``func.sdc``, ``scan_shift.sdc``
     - the block's constraints of each mode
   * - ``alnus_agg_scan_chains.csv``, ``alnus_agg_scan_cells.csv``
     - scan chain table and the cells of each chain in shift order
   * - ``views.txt``
     - listing of the views with their sizes, the arcs of each model and the notes below

Each timing model is written by OpenROAD's ``write_timing_model`` in a session that has only its own corner
loaded, from the constraints of its mode without the boundary driving cell, which the writer would otherwise
add to every arc. The models carry no derate, so the NIC applies its own. The writer ties every arc to a clock
that is defined on a port. ``clk_ctl`` is generated inside the block, so the ``func`` models have no arc for the
ports timed on it (the AXI4-Lite port and ``ctl_phase``). The NIC closes those ports against the budgets of
section Outside delays. The models are written from the kit's sequential libraries without the condition on
the clock arcs of the ICG cells, so that in ``scan_shift``, where ``scan_en`` holds every clock gate open, the
registers behind the gates are clocked as sign-off clocks them. The ``scan_shift`` models time ``scan_in``,
``scan_out`` and every other port with a delay against ``clk_scan``. The kit has one set of extraction rules,
so the three SPEF files are one extraction.

Outline and pins
----------------

The macro is a rectangle with its long edges north and south (size in section Figures). Every signal pin sits
on the die boundary of its edge, 0.192 um deep. Pins are on M5 on the north and south edges (M7 where M5 runs
short) and on M4 on the west edge. The east edge has no pin.

.. list-table::
   :header-rows: 1

   * - edge
     - interface
     - ports
     - neighbour in the NIC
   * - south
     - fragments in, AXI4-Stream
     - ``frag_in_*``
     - transport engine
   * - south
     - per-rank lines out, AXI4-Stream
     - ``rank_out_*``
     - DMA engine
   * - south, middle
     - core clock
     - ``clk_core``
     - NIC clock tree
   * - north
     - messages out, AXI4-Stream
     - ``msg_out_*``
     - packetizer
   * - north
     - messages in, AXI4-Stream
     - ``msg_in_*``
     - depacketizer
   * - west
     - register access, AXI4-Lite
     - ``axil_*``, ``ctl_phase``
     - NIC control plane
   * - west
     - scan and resets
     - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``, ``clk_scan``, ``rst_core_n``, ``rst_ctl_n``
     - NIC test and reset control

Transmit pins lie over the transmit control column and receive pins over the receive region, so ``frag_in``
lies below ``msg_out`` and ``rank_out`` below ``msg_in``.

Orientation
-----------

The NIC may place the macro R0 or MY. Both keep the stream interfaces on the north and south edges. In MY the
west interface faces east. MX, R180 and the rotations put a stream interface on the wrong edge and must not be
used.

The block's tracks follow the kit's offsets from its own lower left corner (M5 at 0.012 um plus multiples of
0.048 um, M7 at 0.016 um plus multiples of 0.064 um, M9 at 0.116 um plus multiples of 0.080 um). In R0 with its
origin at a multiple of 2.88 um from the NIC's track origin, every block track lies on a NIC track of its layer.
Mirrored, the pattern is taken from the east edge, and the die width is a multiple of 0.048 um but not of
0.064 um. An MY copy must therefore be placed with its x origin 0.016 um past a multiple of 0.064 um, so that
the reserved M7 tracks lie on the NIC's M7 tracks, and its M5 pins then sit 8 nm off the NIC's M5 tracks and are
reached off the track grid. Where both copies can stand R0, this cost does not arise.

Clocks
------

``clk_core`` enters at the middle of the south edge and passes the root multiplexer to a trunk that is
balanced to four regional gates. The NIC balances its own clock tree against the block's mean ``clk_core``
arrival at its registers, because the port budgets of the block's constraints are set against a register at
that mean arrival. The mean, the longest insertion delay and the skew are in section Figures. The timing
models give the block's shortest and longest clock paths as ``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk_core``.

``clk_ctl`` is ``clk_core`` divided by two inside the block. Its rising edges are rising edges of ``clk_core``.
The NIC sees its phase only through ``ctl_phase``. ``clk_scan`` enters on the west edge and is used only with
``scan_mode`` high, when it replaces both functional clocks.

AXI4-Lite alignment
~~~~~~~~~~~~~~~~~~~

``ctl_phase`` toggles at every rising edge of ``clk_ctl`` except the first after a combined reset, which leaves it
low. It reaches the NIC within 380 ps of the edge, so a NIC register on ``clk_core`` that samples it sees a new
value one ``clk_core`` cycle later. The edge after the one at which that sampled copy changes is again a
``clk_ctl`` edge. The NIC runs its AXI4-Lite master on ``clk_core`` with its registers enabled only at those
edges, and times the paths to and from the block as two-cycle paths of ``clk_core`` (setup multiplier 2, hold
multiplier 1). ``ctl_phase`` keeps its phase through a reset of either domain alone. After a combined reset the
first rising edge of ``clk_ctl`` is the second ``clk_core`` edge after the reset ends. Where ``ctl_phase`` was
already low, the NIC sees no change at that edge, which is harmless because the control reset is still in force
there.

Resets
------

``rst_core_n`` and ``rst_ctl_n`` are asynchronous and active low, and the block synchronizes both assertion and
release on ``clk_core``. ``clk_core`` must run while either is asserted. A reset is taken two or three
``clk_core`` edges after its pin falls and ends two or three edges after it rises. The control reset passes one
more ``clk_ctl`` register and is taken and ends up to two ``clk_ctl`` cycles later.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_core_n`` alone
     - 4 ``clk_core`` cycles
   * - ``rst_ctl_n`` alone
     - 8 ``clk_core`` cycles
   * - both together
     - 24 ``clk_core`` cycles

At power-up the NIC asserts both resets with ``clk_core`` running, holds them for at least 24 cycles and
releases them in either order. No port accepts or offers a transfer from the edge at which a reset is taken to
the edge at which it ends. At the first edge after the end, ``frag_in_tready`` and ``msg_in_tready`` are high and
the AXI4-Lite port accepts a request. What each reset clears and what keeps running is given in the interface
document, section Clocks and resets.

Outside delays
--------------

The NIC must meet these delays outside the block, measured from the clock edge at the block's mean register
arrival. Every minimum is 0 ps. The block was timed with a ``BUFx4_ASAP7_75t_L`` driving every input and 10 fF
on every output, 20 fF on the north edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - clock
     - input delay, at most
     - output delay, at most
   * - south
     - ``frag_in_*``, ``rank_out_*``
     - ``clk_core``
     - 380 ps
     - 380 ps
   * - north
     - ``msg_out_*``, ``msg_in_*``
     - ``clk_core``
     - 470 ps
     - 470 ps
   * - west
     - ``axil_*``, ``ctl_phase``
     - ``clk_ctl``
     - 940 ps
     - 940 ps
   * - west
     - ``ctl_phase``, also
     - ``clk_core``
     -
     - 380 ps
   * - west
     - ``scan_in[*]``, ``scan_out[*]`` in ``scan_shift``
     - ``clk_scan``
     - 940 ps
     - 940 ps
   * - west
     - ``rst_core_n``, ``rst_ctl_n``
     - asynchronous
     -
     -

Supplies and IR drop
--------------------

VDD and VSS are pins on the block's M8 (horizontal) and M9 (vertical) straps, 1.6 um wide, with VSS and VDD
straps alternating every 10.8 um on each layer. Every strap is a pin, so the NIC's grid may connect anywhere on
it, and the block has no other metal on M8 or M9. Static IR drop is held to 3% per rail within the block, with
the supplies taken as ideal at these pins. The drop of the NIC's grid up to the pins adds to the block's, so the
limit is shared between the two levels. The block's analysis takes every macro as active at 4 mW per 256x128
macro and 2 mW per 64x256 or 64x64 macro, 44 mW for the 14 macros. The measured drop and the workload power are
in section Figures.

Reserved M7 tracks
------------------

Every third M7 track of the block's grid, counted from the first (0.016 um from the west edge), is kept free of
block metal across the whole height of the block for the NIC's routes. Supply via stacks to M8 stay off them, and
no block signal runs above M7. In the LEF the M7 obstruction stops 0.048 um from the centre of every reserved
track, so a minimum-width wire on the track keeps the minimum spacing of 0.032 um to it, and the obstruction
carries ``DESIGNRULEWIDTH 0.032`` so that a router applies the minimum-width spacing to it. The NIC routes on these tracks at minimum width only, because a wider
or double-spaced wire would reach the block's own tracks beside them. M1 to M6 are obstructed whole.

Scan chains
-----------

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` and shift on ``clk_scan`` at 100 MHz with ``scan_mode``
and ``scan_en`` high. Each chain starts with its ``clk_ctl`` flops, passes one lockup latch on ``clk_ctl`` and
ends with its ``clk_core`` flops. ASAP7 scan flops have only an inverted output, so every flop inverts and a
chain's parity is its length. The reset synchronizers, the divider and the control reset register are not in a
chain. ``alnus_agg_scan_chains.csv`` gives for each chain its ports, length, flops of each clock, lockup latch,
inversions and end flops, and ``alnus_agg_scan_cells.csv`` gives every cell in shift order, as traced in the
routed database.

Sign-off status
---------------

Sign-off times both modes at SS, TT and FF, with extracted parasitics and 5% OCV. In run route-16, every check
but one passed: the testbench on the RTL and on the synthesized and final netlists, coverage, mutants, the
final netlist against the synthesized one and against the RTL, netlist structure, clock-domain crossings,
placement, macros, the supply grid and static IR drop, routing, power, DRC, LVS by tracing, the corners, the
parasitics, port skew and clock pin slew, signal slew and capacitance, the constraints (budgets, coverage of
every path, exceptions), the project's goals, the block's size and the design check. This did not pass:

.. list-table::
   :header-rows: 1

   * - check
     - miss in run route-16
   * - setup and hold slack (open)
     - setup at SS in ``func`` (2 endpoints), hold at FF in ``func`` (89 endpoints), hold at SS, TT and FF in
       ``scan_shift`` (12, 12 and 112 endpoints)

The block's own checks add insertion delay and skew, which miss (section Figures), and the gate spread, the
divider path, the reserved tracks, outline, utilization, SLVT share, scan shift, the four-state reset run, the
idle power ratio and the views, which pass.

Figures
-------

Pin positions were read from the LEF of route-16.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - die
     - 378.000 x 151.200 um
     - route-16, ``make check-layout``
   * - ``clk_core`` pin
     - M5, 189.036 um from the west edge on the south edge
     - route-16, LEF
   * - ``frag_in`` pins
     - 525 on M5, south edge, 124.908 to 185.868 um
     - route-16, LEF
   * - ``rank_out`` pins
     - 532 on M5, south edge, 302.412 to 357.420 um
     - route-16, LEF
   * - ``msg_out`` pins
     - 521 on M5, north edge, 125.292 to 185.868 um
     - route-16, LEF
   * - ``msg_in`` pins
     - 521 on M5, north edge, 302.988 to 356.940 um
     - route-16, LEF
   * - scan and reset pins
     - 37 on M4, west edge, 61.836 to 68.748 um from the south edge
     - route-16, LEF
   * - ``ctl_phase`` and AXI4-Lite pins
     - 107 on M4, west edge, 68.940 to 89.292 um from the south edge
     - route-16, LEF
   * - supply straps
     - VDD 17 on M9 and 7 on M8, VSS 18 on M9 and 7 on M8
     - route-16, LEF
   * - reserved M7 tracks
     - 1,969 of 5,906, free across the block
     - route-16, ``make check-layout`` and ``make check-views``
   * - mean ``clk_core`` arrival at the registers, SS / TT / FF
     - 308.7 / 242.7 / 208.2 ps
     - route-16, sign-off ``clocks``
   * - mean ``clk_ctl`` arrival at the registers, SS / TT / FF
     - 349.6 / 270.4 / 228.4 ps
     - route-16, sign-off ``clocks``
   * - mean ``clk_core`` arrival from the pin without a driving cell, as in the models, SS / TT / FF
     - 301.0 / 237.4 / 204.3 ps
     - route-16, ``make handoff``
   * - longest ``clk_core`` insertion delay, SS / TT / FF
     - 389.9 / 306.1 / 262.4 ps (limit 350)
     - route-16, ``make clock-report``
   * - insertion delay through the divider, SS
     - 381.6 ps (limit 420)
     - route-16, ``make clock-report``
   * - ``clk_core`` skew with macro clock pins, SS / TT / FF
     - 85.7 / 68.1 / 59.4 ps (limit 80)
     - route-16, ``make clock-report``
   * - spread of the clock at the four regional gates, SS
     - 2.9 ps (limit 20)
     - route-16, ``make clock-report``
   * - worst setup slack, ``func`` at SS
     - -6.7 ps
     - route-16, sign-off
   * - worst hold slack, ``func`` at FF
     - -11.9 ps
     - route-16, sign-off
   * - worst hold slack, ``scan_shift`` at SS / TT / FF
     - -38.7 / -39.2 / -39.5 ps
     - route-16, sign-off
   * - workload power, TT
     - 144.2 mW, macros included (an estimate from the abstract SRAM views)
     - route-16, sign-off
   * - static IR drop
     - 2.57% VDD, 2.33% VSS (limit 3%, an estimate with the macro power of section Supplies and IR drop)
     - route-16, sign-off
   * - scan chains
     - 16 chains of 1,401 to 1,403 flops, 22,437 in all, one lockup latch each
     - route-16, ``make handoff`` and ``make check-views``
   * - clocked ports with a timing arc in the models, at SS, TT and FF
     - ``func``: all 1,046 inputs and 1,053 outputs on ``clk_core``; ``scan_shift``: all 1,096 inputs and 1,109
       outputs on ``clk_scan``
     - route-16, ``make check-views``
