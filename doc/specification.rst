Alnus-AGG specification
=======================

Alnus-AGG is the all-to-all aggregation engine of a 2x400G AI-cluster NIC. The NIC places one engine per port.
On transmit, the engine coalesces 64-byte chunks from the node's eight local ranks into one message per remote
node and sends each message with a header line. On receive, it splits arriving messages back into per-rank
lines. It is built in ASAP7 for 1.0625 GHz (941 ps) at the SS corner (0.63 V, 100 C) and is implemented and
signed off flat as one level, ``alnus_agg``, with 14 SRAM macros and a planned clock trunk with four regional
gates. What the ports and registers show is given in the Alnus-AGG interface document, which this
specification does not repeat.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - contents
   * - transmit classifier
     - ``alnus_tx_classifier``
     - transmit control
     - node decode to a one-hot select, rank and close flag, node range check
   * - aggregation control
     - ``alnus_agg_control``, ``alnus_agg_context``
     - transmit control
     - ``CONTEXTS`` contexts with two halves each, fill counts, slot state, ages, close decision, flush queues
   * - staging buffer
     - ``alnus_staging_buffer``, ``alnus_bank_group``
     - bank group 0 and 1
     - 8 x ``fakeram_256x128`` in two bank groups, a write queue for each group, the group port arbiter
   * - message builder
     - ``alnus_msg_builder``
     - transmit control
     - flush select, header store of 2 x ``fakeregfile_64x64``, header assembly, output pipeline
   * - receive splitter
     - ``alnus_rx_splitter``
     - receive
     - 128-line ring of 4 x ``fakeram7_64x256`` in two banks, header parse, rank steering
   * - register file
     - ``alnus_regfile``
     - clk_ctl and ungated core
     - AXI4-Lite slave, control registers, status bits, counters, age timebase
   * - port buffers
     - ``alnus_stream_buffer``
     - ungated core
     - the registered boundary of each stream port
   * - clocks and resets
     - ``alnus_reset_control``, ``alnus_gate_control``
     - ungated core
     - combined reset and divider hold, control reset, regional gate enables

Kit cells are used only inside wrappers: ``alnus_sram_256x128``, ``alnus_sram_64x256``, ``alnus_rf_64x64``,
``alnus_clock_gate`` (ICG with test enable), ``alnus_clock_mux``, ``alnus_clock_divider`` and
``alnus_reset_sync``.

Sizing
------

``CONTEXTS`` sets the size. It is 32, and the design is correct for every value from 24 to 48. A half holds
``HALF_LINES = floor(256 / CONTEXTS)`` lines (10 at 24 contexts, 8 at 32, 5 at 48), so a half of each context
fits one 256-line bank group. A header slot stores its offset and its length in 4 bits each, which holds
``HALF_LINES`` up to 15.

Transmit path
-------------

Pipeline
~~~~~~~~

Cycle 0 is the cycle in which a line is valid at ``frag_in``.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - line valid at the port, captured by the ``frag_in`` buffer
   * - 1
     - classify: one-hot node select, rank, close flag (``tlast`` and ``phase_last``), node range check
   * - 2
     - context update: hold decision, half open and close, fill count, slot update, line address
   * - 3
     - stage register: staging write queue entry, header store masked write, closed half into its flush queue
   * - 4
     - flush select, header store read address
   * - 5
     - header store read data, header assembly
   * - 6
     - header line in the output pipeline
   * - 7
     - header line valid at ``msg_out``

The latency to ``msg_out`` is seven cycles against the limit of nine. The header store's clock-to-output is
218 ps in its typical-only view, 240 ps with the 10% derate that such a view takes, which leaves about 600 ps
of cycle 5 for the slot masking and widening.

Context update
~~~~~~~~~~~~~~

Each context keeps in flops, for each of its two halves, a state (free, filling or closed), the fill count, eight
rank presence bits and a generation bit, and for the context the rank of the last line written, the start of
the current run of that rank and the age stamp of the filling half. Half ``g`` of context ``c`` lies in bank
group ``g`` at staging address ``c * HALF_LINES + line``, and its slots are row ``c`` of header store ``g``.

The classifier registers a one-hot node select, and each context updates its own flops from its select bit, so
no multiplexer of all contexts sits in the close loop and a fragment that follows at once to the same node sees
the new count. For a line of rank ``r`` selected to context ``c``:

#. If a half is filling and rank ``r`` has a slot in it while the last line was from another rank, the half
   closes (slot conflict).
#. If no half is filling, a free half opens. If both are free, the half in the group other than that of the
   half most recently opened by any context is taken, so that the two groups share the load whatever the node
   numbers. If neither is free, the line is held.
#. The line is written at the fill count, the rank's slot is opened or extended, and the count increments.
#. The half closes when the count reaches ``HALF_LINES`` or the line carries the close flag.

A held line stays in the classify register and stalls the input, and the hold is decided here from the
context's own flops, never from the classifier's view, which is one cycle old. The line is also held when its
group's write queue has no room, counting the line in the stage register. Only the stage register takes the
selected context's line index, slot offset and generation through a one-hot AND-OR multiplexer, and the staging
address ``node * HALF_LINES + line`` is formed in cycle 3 from it.

An age scanner visits one context per cycle. It closes a filling half whose age stamp is ``AGE_LIMIT`` or more
ticks old, where the ungated timebase ticks every 16 cycles. When the visited half takes a line in the same cycle,
it closes after that line. The timebase and the stamps are 9 bits wide, and the scanner marks a half overdue when
it finds it 256 ticks old. An overdue half reads older than any limit, so its age saturates instead of wrapping.
A filling half that is not yet overdue keeps the transmit control gate open, also while ``AGE_LIMIT`` is 0, so
that the scanner marks it before the stamp difference can wrap. A line close and an age close of different contexts may enter one flush queue in the
same cycle, so each flush queue takes two entries a cycle.

A half is free again once the message builder has taken its header. Its line count, presence bits and
generation go with the builder, and the context may fill the half again at once. Writes of the new generation
wait in the write queue until the flush's read pointer has passed their line.

Flush queues and selection
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank group has a flush queue of closed halves in closing order, at most one entry per context. The head of
a queue is eligible unless the other half of its context closed earlier and is still queued, so the messages of
one node leave in closing order. A queue cannot deadlock the other, since two heads that wait for each other
would each have closed before the other. The builder selects among the eligible heads the one in the group
whose write queue holds fewer lines, and the older one on a tie. Age across the two queues is an 8-bit close
number stamped on every entry. Two heads closed in the same cycle count as equal and group 0 wins. The number
orders two heads correctly while they are fewer than 128 closes apart, and beyond that only the order between
different nodes can differ, which the interface leaves free.

A half is eligible without waiting for its payload to leave the write queue, so a header never waits behind a
backlog of other halves' lines. The flush reads of the payload wait instead for each line to be written.

Staging buffer
~~~~~~~~~~~~~~

Each group has four ``fakeram_256x128`` macros side by side in bits, one 512-bit line per address, and a write
queue of ``QUEUE_LINES`` lines with their address, context and generation. The macros are single-port, so each
cycle the group performs one flush read or one write. The flush read goes first when it can: its line must have
been written (no entry of the flushing half's context and generation with that line is still queued; a half is
selected at least one cycle after its last line left the stage register) and the output pipeline must have room. Otherwise the queue head is written, unless it belongs
to the new generation of the half being flushed at or beyond the read pointer. Each group's macro outputs are
registered in its channel before they reach the builder.

``QUEUE_LINES`` is ``HALF_LINES``. It was set from the transmit staging cycle model, which runs this
arbitration cycle by cycle and was run on the sustained workload before the RTL was written. At the depth chosen
the lowest figure over three seeds was 91.5 lines per 100 cycles at 24 contexts, 92.3 at 32 and 96.3 at 48,
against 85 required. Shallower queues missed (82.3 at 32 contexts with four lines). All ranks to one node and the
even nodes in rotation kept ``msg_out`` busy in every cycle.

The model also showed that a closing line held because its group's queue is full, behind a flush already under
way, reaches ``msg_out`` 10 cycles after it was first valid. That port is then busy with the message ahead, so the
limit of 9 cycles, which applies to an idle port, is not broken. With ``msg_out`` idle and no message selected the
header leaves after 7 cycles.

Message builder
~~~~~~~~~~~~~~~

The builder issues one token per cycle into a fixed three-cycle output pipeline: a header (select in cycle
``t``, header store read at the next edge, assembly, the header register) or a payload read (group port in cycle
``t``, macro data, channel register). Both reach the ``msg_out`` buffer three cycles after issue, so lines leave
in issue order. The ``msg_out`` buffer holds four lines, and a token is issued only while the buffer's occupancy
and the tokens in flight are fewer than four, so no line is lost when ``msg_out_tready`` falls. The next
message is selected in the cycle after the current message's last payload read is issued, so messages follow
each other without a gap.

At assembly each slot byte (offset in bits 3:0, length in bits 7:4) is widened to 16 bits. A slot whose rank
has no presence bit is sent as zero, because the store still holds the slot of an earlier use of the row.

Receive path
------------

The ``msg_in`` buffer feeds a ring of 128 lines. Line ``w`` of the ring lies in bank ``w[0]`` at row ``w[6:1]``,
and each bank is two ``fakeram7_64x256`` macros side by side in bits. Every line is written, the header line
too, with its ``tlast`` bit in a flop array beside the ring. Reads trail writes. A write and a read of one bank
in one cycle meet only after a ``rank_out`` stall has made the distance between the pointers even. The write then
goes first and the read waits one cycle, which makes the distance odd again.

A read line passes the read data register and the steering stage. A header line loads the current header
(slots, source node, line count) and is not sent on. Payload line ``i`` is steered by eight comparisons of ``i``
with the slots and a priority encoder. The ``rank_out`` buffer holds four lines, and reads are issued only with
room for them. ``msg_in_tready`` falls when the ring, counted with the lines in flight, is full.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - setup / hold uncertainty
     - used for
   * - ``clk_core``
     - port, middle of the south edge
     - 941 ps
     - 28 / 8 ps
     - everything but the AXI4-Lite logic and the control registers
   * - ``clk_ctl``
     - divide by 2 of ``clk_core``, created on ``u_clock_divider/u_name_buffer``
     - 1,882 ps
     - 56 / 8 ps
     - AXI4-Lite and the control registers
   * - ``clk_scan``
     - port, west edge
     - 10 ns
     - 100 / 8 ps
     - scan shift only

The clock structure is ``clk_core`` through the root multiplexer ``u_clock_mux_root`` (``scan_mode`` selects
``clk_scan``) to the trunk hub, then four regional gates and an ungated branch. The divider ``u_clock_divider``
is clocked from the root net, ahead of the hub buffer, and its output passes ``u_clock_mux_ctl``, which selects
the hub clock in scan shift.
``clk_core`` and ``clk_ctl`` are synchronous, and paths between them are timed as they stand. A path from a
``clk_core`` register to a ``clk_ctl`` register has 941 ps.

In a zero-delay simulation the divider's register puts every ``clk_ctl`` edge after the updates of the
``clk_core`` edge that it shares, so a ``clk_ctl`` register would see values that silicon takes only at the next
edge. The register file therefore reads the counters and ``STATUS`` through copies that load only at the
``clk_core`` edges between ``clk_ctl`` edges, and ``phase_reset`` is held for two cycles, so that simulation and
silicon give the same read value and the same ``ctl_phase``.

Regional gates
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - enable register input
   * - ``u_cg_tx_control``
     - classifier, aggregation control, message builder, header store
     - ``frag_in_tvalid`` at the pin, a line in the ``frag_in`` buffer or the transmit pipeline, a closed half or
       message, an open half while ``AGE_LIMIT`` is not zero, or an open half that is not yet overdue
   * - ``u_cg_bank0``, ``u_cg_bank1``
     - the group's macros, its write queue, port arbiter and channel registers
     - a line in the classify or stage register, a queued write, or a flush of the group
   * - ``u_cg_rx``
     - receive splitter and its macros
     - ``msg_in_tvalid`` at the pin, or a line in the ``msg_in`` buffer, the ring or the read pipeline

Each enable register sits on the ungated branch in ``alnus_gate_control`` and is set one cycle ahead of the
edges it opens. A gate whose enable register sat behind the gate would never open again. Every enable is forced
on while the core reset is asserted, so the synchronous resets act. Below a regional gate, Yosys ``clockgate``
adds at most one fine-grained gate on each register group with an enable.

The four stream buffers sit on the ungated branch. The registers of one buffer, handshake and data, sit behind
fine-grained gates of the same depth, so their clock arrivals lie within sign-off's port-skew window. The gate
of an input buffer's handshake registers opens on ``tvalid`` at the pin, so the first line after an idle period
is captured.

Trunk
~~~~~

The trunk runs from the ``clk_core`` pin through ``u_clock_mux_root`` to a hub near the centre of the core and on
balanced arms to the four regional gates, with vertical runs on M5 and horizontal runs on M6 at legal widths with
double spacing. It stays off M7, because every free M7 track has a reserved neighbour. Below each regional gate,
the ungated buffer and the ``clk_ctl`` multiplexer the tree is built by the flow's own script in three levels.
Every group of at most 28 registers within 20 um gets a leaf driver, every ten leaf drivers within 25 um a
cluster driver, and the cluster drivers within 100 um a region buffer, unless there are only one or two of them.
Feed lines of repeaters every 60 um run from the gate to the region buffers, and up to four region buffers within
40 um share one line. A line's repeaters lie along the straight line from the gate to the line's end, because
every branch root sits in the trunk's band, and lines that first ran along the band crowded the only horizontal
clock layer over the staging macros (M6). No other repeater is put on a feed line. A leaf buffer for more than
20 registers is a BUFx5, one for 20 or fewer a BUFx4. A fine-grained
gate whose registers form one leaf group is their leaf driver. A larger one drives leaf buffers and is copied
once for each cluster of them, in the place of the cluster buffer, so that its enable reaches a few copies
rather than one per leaf group. Delay buffers then raise the early leaves into a 48 ps window below the latest. The ``clk_ctl`` multiplexer stands beside the divider at the hub,
and its shift input passes four buffers from the hub that stand in for the divider's delay from the root net,
so that the ``clk_ctl`` registers shift with the ``clk_core`` registers. The divider is clocked from the root
net, ahead of the balanced sinks, because 420 ps through it cannot be met from a leaf, and its clock pin is left out of the skew figure for
that reason.

.. list-table::
   :header-rows: 1

   * - quantity
     - limit
     - budget
   * - insertion delay to every ``clk_core`` sink
     - 350 ps
     - 150 ps pin to regional gate, 35 ps through it, 165 ps below it
   * - insertion delay through the divider
     - 420 ps
     - divider from the root net, about 60 ps from the pin, 120 ps through the divider and multiplexer, 200 ps
       from the multiplexer to the ``clk_ctl`` sinks
   * - skew across the domain, macros included
     - 80 ps
     -
   * - spread of trunk arrivals at the four gates
     - 20 ps
     - balanced arms from the hub

Resets
------

``rst_core_n`` passes ``u_reset_sync_core``, two ``clk_core`` flops that synchronize assertion and release, and
its output is the synchronous core reset. ``rst_ctl_n`` passes ``u_reset_sync_ctl``, two ``clk_core`` flops,
and then one ``clk_ctl`` register in ``u_reset_control``, whose output is the synchronous control reset. No
flop of the design has an asynchronous reset, because no ASAP7 scan flop has one. Each handshake output is the
AND of its buffer's state and the inverse of its domain's synchronized reset, so it changes only on its clock,
also when a reset starts.

``u_reset_control`` also holds the divider. While both synchronized resets are asserted for eight ``clk_core``
cycles in a row, it holds the divider low, so ``clk_ctl`` stops only after the control domain has taken its
reset. When either reset ends, the divider starts again at once, and the control reset request is kept asserted
for six more ``clk_core`` cycles, so the control registers see reset edges of the restarted ``clk_ctl`` even
when both resets end together. ``ctl_phase`` is reset only by that same combined condition, so it keeps its
phase through a reset of either domain alone. The minimum reset lengths in the interface document come from
these chains: four ``clk_core`` cycles for the core reset (two synchronizer stages and one edge in reset), eight
for the control reset (the same plus two ``clk_ctl`` edges), and 24 together (eight cycles to the hold, the
restart and the extended control reset).

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - case analysis
     - clocks
   * - ``func``
     - ``constraints/func.sdc``
     - ``scan_mode`` = 0, ``scan_en`` = 0
     - ``clk_core``, ``clk_ctl``
   * - ``scan_shift``
     - ``constraints/scan_shift.sdc``
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - ``clk_scan`` on every register

Power
-----

With traffic stopped and clocks running, standard-cell power must be at most 15% of its figure in the sustained
workload, at one corner and with the same parasitics. The regional gates close once their region is drained,
so the idle figure is the ungated branch, the trunk and leakage. The macros are taken at 4 mW for each 256x128
and 2 mW for each 64x256 or 64x64 macro for IR analysis, all active.

Test
----

Every register but the reset synchronizers, the divider and the control reset register is a scan flop. Sixteen
chains of 1,398 or 1,399 flops each (22,371 in all at 32 contexts, run route-5) shift on ``clk_scan`` at 100 MHz, stitched by location after placement.
ASAP7 ``SDFHx*`` has only QN, so a chain inverts at every flop and the shift test accounts for the parity. Each
chain changes domain once, between its ``clk_ctl`` and its ``clk_core`` flops, and only through a ``DLLx1``
lockup latch on the launching clock. Every
clock gate's test enable is ``scan_en``.

Floorplan
---------

The outline is a rectangle of 2.5:1 with long edges north and south, sized for 54% utilization (cells, taps and
macros over the core). The macros take 17,930 um2 (11,236 for the staging buffer, 6,224 for the receive ring,
468 for the header store). From west to east the regions are the register file, bank group 0, the transmit
control column (classifier at its south end, aggregation control in the middle, message builder and header
store at its north end), bank group 1 and the receive region. Transmit data rises from the south edge to the
north edge and receive data falls from north to south, so the two paths never cross. Each bank group is two
facing pairs of macros (MY beside R0) with their pins toward a channel that holds the group's queue, data
registers and regional gate. Macros stay R0 or MY, because their pins are on M4 along one vertical edge.

Pins are on M5 on the north and south edges and on M4 on the west edge. Every third M7 track is blocked across
the block for the NIC's routes, and signals route on M1 to M7. The power grid has M1 and M2 rails, an M5 and M6
mesh, and M8 and M9 straps that carry the block's power pins. Static IR drop is at most 3% per rail, with the
macros at 4 mW (256x128) and 2 mW (64x256 and 64x64).

Supply grid and static IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The supply grid has M1 and M2 rails on every row, an M5 and M6 mesh, M7 straps that carry the via stacks
between M6 and M8, and M8 and M9 straps (1.6 um) that carry the block's supply pins. Each net has an M5 strap
every 5.4 um and an M8 and M9 strap every 21.6 um. The M6 straps sit in pairs under the M8 straps, one centred
under each M8 strap of its own net, so current passes from M8 to M6 through the via stack at the crossing. M7
straps are at minimum width on tracks whose index is 1 modulo 3, one of each net every 84 tracks. Each 64x64
register file of the header store has its own grid: M5 straps every 1.08 um onto its M4 supply bars, and M7
straps every 24 tracks from the M8 straps down to M6.

Static drop is at most 3% of 0.7 V (21 mV) per rail at TT, counted from the M9 pins, at the load that sign-off
takes: standard cells at the sustained workload, and each macro at its Liberty power at the workload plus
4 mW (256x128) or 2 mW (64x256, 64x64), which is 7.7 mW for a register file. The drop is shared out as below.
The estimates are from ``make ir-estimate IR_LOAD=signoff IR_REBUILD=1`` on the placed database of run route-2,
with standard cells at one power density, and rest on the abstract SRAM views. With the grid of route-4 the
same estimate gave 52.7 mV, 27 mV of it on the M7 straps between M8 and M6.

.. list-table::
   :header-rows: 1

   * - part of the path
     - budget (mV)
     - estimate, worst macro (mV)
     - estimate, worst cell (mV)
   * - M9 straps and V8
     - 0.5
     - 0.3
     - 0.2
   * - M8 straps and V7
     - 7.0
     - 6.1
     - 3.1
   * - M7 straps and V6
     - 8.5
     - 7.7
     - 6.4
   * - M6 mesh and V5
     - 1.0
     - 0.6
     - 0.7
   * - M5 to the macro's M4 bars, or down to the M1 and M2 rails
     - 4.0
     - 3.4
     - 1.0
   * - total
     - 21.0
     - 18.1 (VDD, ``u_header_store1``)
     - 11.5

The estimated worst drop on VSS is 10.7 mV, and the average drop is 4.0 mV on VDD and 3.5 mV on VSS. On the
routed layout of run route-16, sign-off read a worst drop of 18.0 mV (2.57%) on VDD, at ``u_header_store1``,
and 16.3 mV (2.33%) on VSS. These figures also rest on the abstract SRAM views and are estimates.

Timing budget
-------------

After 28 ps of uncertainty and 5% derates, a register-to-register path under one regional gate has about 870 ps
at SS. A path between regions also loses the skew between them and the derate on their unshared clock, and is
budgeted at 760 ps. A macro read leaves about 470 ps after its derated 240 ps clock-to-output and setup when it
crosses regions, so macro outputs are registered in their channel. An input on the south edge leaves
941 - 380 - 28 = 533 ps before derate and one on the north edge 443 ps, so the first and last register of every
port sits at its pin. A regional gate enable has one cycle less the difference between its register's clock and
the early clock at the gate.

Timing closure
--------------

The flow repairs timing in four stages, each on the parasitics that it has at that point.

.. list-table::
   :header-rows: 1

   * - stage
     - constraints
     - parasitics
     - repair
   * - after the tree
     - ``func``
     - placement estimate
     - setup and hold, with up to 35% of the cells added as buffers, since the two-corner session reads a
       hold miss on the ``clk_ctl`` capture of ``ctl_phase`` that the repair cannot close
   * - shift hold, after the tree
     - ``scan_shift``
     - placement estimate
     - hold only, with the nets of functional setup paths under 100 ps of slack held do-not-touch
   * - global route
     - ``func``
     - global routes
     - slew and capacitance at 68% of the limit, then hold
   * - routed database
     - ``func``
     - own extraction
     - setup by threshold-flavour swaps in place, so that no net is routed again, then the SLVT flavour for
       the drivers of pins over the slew limit, taken back if hold at FF worsens

In scan shift the functional inputs keep their hold checks against the mean ``clk_scan`` arrival, while the
register file's registers saw ``clk_scan`` about 80 ps after that mean at SS in run route-8, behind a shift
delay chain of five buffers. With four, and the divider on the root net, the misses left on these paths fell
from 84.0 to 17.3 ps at FF (run route-9). In run route-16 they read -38.7 ps at SS and -39.5 ps at FF. The
functional repairs never see these paths. Hold delay on the AXI4-Lite inputs would also lengthen their functional
read paths, so the shift hold stage reads functional setup at SS before and after its repair and fails if the
worst slack falls by more than 1 ps or the total by more than a tenth of its starting figure (at least
5 ps). Without the protected nets, its repair on the tree database of run route-7 took functional setup from
-36.8 to -88.3 ps and the stage failed. With them, 59 hold buffers took shift hold from -54.5 to +9.9 ps with
functional setup unchanged. On the tree of run tree-3 (route-16's tree), 58 hold buffers left the worst
functional setup at -25.3 ps and the total went from -331.9 to -361.2 ps.

The stage on the routed database exists because setup falls by about 60 ps from the placement estimate to the
extracted routes at the enables of the fine-grained gate copies (run route-5). A swap between the LVT, RVT and SLVT
flavours of a cell keeps its outline and pins, so the routes stay valid. The stage checks that every change is
such a swap, with no cell added, removed or moved. On run route-5's routed database it took setup at SS from
-99.5 to -37.7 ps with 143 swaps. Sizing as well reached -16.9 ps, but its 252 changed nets then needed a full
detailed-routing pass of over 23 GB, so it is not used.

RTL freeze
----------

The RTL, the macro models and ``design.json`` are frozen at commit 7b46680. The first pass to GDS and sign-off
(run route-1) called for no change to them: its misses lie in the clock tree, hold and slew repair, a supply
via rule and a naming fault in the flow. Sign-off's coverage check reaches 99.5% of lines and branches and runs
in CI. From here on an RTL change needs a reason from a report, a review finding or a failing test, and its
commit names that reason.

Changes after the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``alnus_bank_group`` registers the queue head's line and address, one 128-bit data copy and one 8-bit
       address copy per macro, loaded a cycle ahead as the head moves on or a line enters an empty queue; the
       macro write stays in the same cycle
     - setup miss of run route-4 at SS (-28.8 ps, 16 endpoints): the one-hot queue head drove up to 32 loads
       through the head select and then about 100 um of wire into the macros' write data
   * - synthesis keeps don't-care values in every optimization, extracts no FSM and maps register arrays
       without widening them (flow script, no RTL change)
     - sign-off's RTL comparison of route-4 failed: ``opt_dff`` made the unreset constant bits of
       ``flush_end`` constants and equal registers were merged, and the receive splitter's slot lengths were
       regrouped into wider words under other names
   * - aggregation control keeps the age of an open half saturating: 9-bit timebase and stamps, an overdue flag
       per context set by the scanner at 256 ticks, and the transmit control gate held open while a filling half
       is not overdue
     - bench run ``regs`` failed at 32 and 48 contexts: under ``AGE_LIMIT`` 255 (and 254 at 48 contexts) 8 to 10
       of 16 halves closed thousands of cycles late or never, and a half opened while ``AGE_LIMIT`` was 0 closed
       1,208 cycles after a limit of 100 was written, because the 8-bit age read modulo 256 ticks

The testbench passed unchanged after the first change, with the same throughput and latency figures.

Risk items
----------

Four parts of the design carry most of the risk: the one-cycle close loop of a context, the header latency at
an idle ``msg_out``, the regional gate enables against the early clock at the gates, and the sharing of the
thinned M7 between the trunk and the bank buses. The figures that hold them are below, from run route-16, the
run of release 1.5.

``make risk-paths`` times the close loop and the gate enables on a routed database (``RISK_ODB``) with the
parasitics that sign-off extracted for it (``RISK_SPEF_DIR``), in mode ``func``, one corner a session. The close
loop starts at the classifier's one-hot register ``line_select``. Its fill update ends at the enables of the
fine-grained gates over each context's fill counts, since the counts' D inputs do not depend on the select, and
its close decision ends at the half state flops ``closed`` and ``filling``. Each gate enable runs from its
register in ``alnus_gate_control`` to the gate's ``ENA`` pin. The target fails when a path is missing, when the
close loop does not reach every context, or when a gate enable starts anywhere but at its register. It reports
each slack as met or violated and leaves the verdict on slack to sign-off. ``make risk-paths-bad`` takes the
select from ``line_node``, from which no path leads to a context, and must fail.

.. list-table::
   :header-rows: 1

   * - risk
     - evidence
     - result
     - limit
     - run
   * - close decision and fill update in one cycle, node select included
     - setup at SS from ``line_select`` to the fill count gate enables (64 endpoints, all 32 contexts)
     - 421.6 ps slack
     - no violation
     - route-16, ``make risk-paths``
   * -
     - setup at SS from ``line_select`` to ``closed`` and ``filling`` (128 endpoints, all 32 contexts)
     - 311.5 ps slack, the worst of the loop (``line_select[17]`` to ``filling[1]`` of context 17)
     - no violation
     - route-16, ``make risk-paths``
   * - back-to-back fragments to one node see the new count
     - bench ``order``: the eight ranks in turn send full halves to node 7 with no gap, and two one-line
       ``phase_last`` fragments go to each node with no gap and one cycle apart, every message checked
       against the reference model
     - ``tx_one_node_pct`` 100.0, bench passed
     - at least 85
     - sign-off run of route-16
   * - header line at most 9 cycles after the last line of a closing fragment, ``msg_out`` idle
     - bench ``latency``: closing fragments at an idle ``msg_out``, also after a write queue backlog
     - ``header_latency_cycles`` 7
     - 9 cycles
     - sign-off run of route-16
   * -
     - transmit staging cycle model, load c, 24, 32 and 48 contexts
     - 7 cycles with ``msg_out`` idle, 10 when the message ahead still holds ``msg_out``
     - 9 cycles, idle port only
     - ``python3 model/cycle/staging_model.py --seed 1`` at commit 2e340a1
   * - regional gate enables meet the early clock at the gates
     - setup at SS, hold at SS and FF, four gates (table below)
     - 457.0 ps worst setup slack, 148.3 ps worst hold slack
     - no violation
     - route-16, ``make risk-paths``
   * - trunk and 512-bit bank buses on the thinned M7
     - reserved M7 tracks and routing on the final layout
     - 1,969 of 5,906 M7 tracks free, 0 router violations
     - every third track free
     - route-16, ``make check-layout`` and sign-off

The gate enable registers sit on the ungated branch, whose clock arrives late, while the gates take the early
trunk clock. At SS the launch clock reaches the enable registers 382 to 416 ps after the edge at the port, and the
capture clock reaches the gates 120 to 123 ps after it, so 260 to 297 ps of the cycle are gone before the
enable leaves its register (route-16).

.. list-table::
   :header-rows: 1

   * - gate
     - enable register
     - setup at SS
     - hold at SS
     - hold at FF
     - clock at register and gate, SS setup
   * - ``u_cg_tx_control``
     - ``enable_tx``
     - 457.0 ps
     - 330.7 ps
     - 194.6 ps
     - 382.2 ps, 122.7 ps
   * - ``u_cg_bank0``
     - ``enable_bank[0]``
     - 498.5 ps
     - 294.0 ps
     - 176.5 ps
     - 415.6 ps, 121.3 ps
   * - ``u_cg_bank1``
     - ``enable_bank[1]``
     - 467.8 ps
     - 319.2 ps
     - 193.9 ps
     - 416.3 ps, 119.7 ps
   * - ``u_cg_rx``
     - ``enable_rx``
     - 547.3 ps
     - 250.3 ps
     - 148.3 ps
     - 390.6 ps, 121.3 ps

The timed paths hold no macro, so no figure here rests on the abstract SRAM views. The paths were timed in mode
``func`` only, at SS and FF and not at TT, on the routed database of route-16 with sign-off's parasitics.
