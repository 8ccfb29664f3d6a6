Alnus-AGG interface
===================

Alnus-AGG is one all-to-all aggregation engine of a 2x400G NIC. Its transmit side takes 64-byte lines from the
node's eight local ranks on ``frag_in``, coalesces them per remote node and sends one message per closed half on
``msg_out``. Its receive side takes messages on ``msg_in`` and sends each payload line to its rank on
``rank_out``. An AXI4-Lite slave on ``clk_ctl`` holds the control registers and counters. This document gives
everything that is seen at the ports and registers. The design behind it is in the Alnus-AGG specification.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``CONTEXTS``
     - 32 (accepted 24 to 48)
     - number of remote nodes served; node ``n`` uses context ``n``
   * - ``HALF_LINES``
     - ``floor(256 / CONTEXTS)``, 8 at 32 contexts
     - payload lines of one message at most

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - 1.0625 GHz (941 ps) from the NIC PLL. Every stream port is synchronous to its rising edge.
   * - ``rst_core_n``
     - in
     - asynchronous, active low, for the core domain (everything but the register file's AXI4-Lite logic)
   * - ``rst_ctl_n``
     - in
     - asynchronous, active low, for the control domain (AXI4-Lite and the control registers)
   * - ``ctl_phase``
     - out
     - ``clk_ctl`` register output that toggles at every rising edge of ``clk_ctl`` except the first after a combined reset, which leaves it low
   * - ``clk_scan``
     - in
     - 100 MHz shift clock, used only with ``scan_mode`` high

``clk_ctl`` is ``clk_core`` divided by two on the block (1,882 ps). The AXI4-Lite port is synchronous to the
rising edge of ``clk_ctl``, which is a rising edge of ``clk_core``. A change of ``ctl_phase`` is launched by a
rising edge of ``clk_ctl`` and reaches the NIC before the next rising edge of ``clk_core``, so a NIC register on
``clk_core`` that samples it sees the new value exactly one ``clk_core`` cycle after the ``clk_ctl`` edge that
launched it. The NIC may drive AXI4-Lite inputs from ``clk_core`` registers that it enables on the ``clk_core``
edges that follow a ``ctl_phase`` change by one cycle. The permitted delay outside the block from
``ctl_phase`` to that NIC register is 380 ps at most.

Both resets are synchronized inside the block, for assertion as well as release, so every output changes only
on its own clock, also when a reset starts. A reset is taken at the clock edge at which its synchronized version
first reads asserted, two or three edges of ``clk_core`` after the pin falls, and it ends at the edge at which
that version first reads released, two or three edges of ``clk_core`` after the pin rises. The control reset
passes one more ``clk_ctl`` register, so it is taken and ends up to two ``clk_ctl`` cycles later.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
     - what keeps running
   * - ``rst_core_n`` alone
     - 4 ``clk_core`` cycles
     - every line, half, message and ring entry in flight, the counters and the ``STATUS`` bits
     - ``clk_ctl``, ``ctl_phase``, the AXI4-Lite port and the control registers
   * - ``rst_ctl_n`` alone
     - 8 ``clk_core`` cycles
     - the AXI4-Lite state and the control registers (``NODE_ID``, ``AGE_LIMIT``), which return to their reset values
     - ``clk_ctl``, ``ctl_phase`` and all traffic; the core domain uses the reset values from the edge at which the control reset is taken
   * - both together
     - 24 ``clk_core`` cycles
     - everything above, and the phase of ``clk_ctl``
     - nothing; ``clk_ctl`` is held low from 8 ``clk_core`` cycles after both resets are taken until one of them ends

Resets that overlap for less than 24 ``clk_core`` cycles, each at least its own minimum, clear what each clears
alone. ``clk_ctl`` may then also be held and its phase reset, which ``ctl_phase`` shows as after a combined reset.

A port never accepts or offers a transfer while the logic behind it is in reset. From the edge at which a reset
is taken until the edge at which it ends, ``frag_in_tready``, ``msg_in_tready``, ``msg_out_tvalid`` and
``rank_out_tvalid`` (core reset), and ``axil_awready``, ``axil_wready``, ``axil_bvalid``, ``axil_arready`` and
``axil_rvalid`` (control reset) are low. A transfer completed at the edge at which the reset is taken was
accepted before the reset and is then discarded with the rest of the state. At the first edge after the reset
ends, the input ports are ready again (``frag_in_tready`` and ``msg_in_tready`` are high, and a transfer
offered there is accepted), and the AXI4-Lite port accepts a request.

A core reset in the middle of a message at ``msg_out`` or of a slot at ``rank_out`` cuts it short: ``tvalid``
falls with no ``tlast``, and the sink must treat the partial message as lost. After a combined reset, the first
rising edge of ``clk_ctl`` is the second ``clk_core`` edge after the edge at which the reset ends.

Transmit ports
--------------

``frag_in`` (south edge, input delay 380 ps)

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``frag_in_tdata``
     - 512
     - one 64-byte line
   * - ``frag_in_tvalid``, ``frag_in_tready``
     - 1, 1
     - AXI4-Stream handshake
   * - ``frag_in_tlast``
     - 1
     - last line of a fragment
   * - ``frag_in_tuser[5:0]``
     - 6
     - destination node
   * - ``frag_in_tuser[8:6]``
     - 3
     - local rank that sent the line
   * - ``frag_in_tuser[9]``
     - 1
     - ``phase_last``: read only on a line with ``tlast``; the rank has no more chunks in this phase

A fragment is a run of lines from one rank to one node, ending with ``tlast``. Lines of different fragments may
interleave. Each line is placed by its own ``tuser``. A line whose node is ``CONTEXTS`` or more is accepted and
dropped, sets ``STATUS.tx_node_error`` and counts in ``ERROR_COUNT``.

``msg_out`` (north edge, output delay 470 ps)

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``msg_out_tdata``
     - 512
     - header line, then the payload lines
   * - ``msg_out_tvalid``, ``msg_out_tready``
     - 1, 1
     - AXI4-Stream handshake; ``tvalid`` may fall inside a message
   * - ``msg_out_tlast``
     - 1
     - last payload line of the message
   * - ``msg_out_tuser``
     - 6
     - destination node, on every line of the message

Receive ports
-------------

``msg_in`` (north edge, input delay 470 ps)

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``msg_in_tdata``
     - 512
     - header line, then the payload lines
   * - ``msg_in_tvalid``, ``msg_in_tready``
     - 1, 1
     - AXI4-Stream handshake
   * - ``msg_in_tlast``
     - 1
     - last line of the message
   * - ``msg_in_tuser``
     - 6
     - source node as the depacketizer saw it, on the header line; compared with the header's source field

``rank_out`` (south edge, output delay 380 ps)

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``rank_out_tdata``
     - 512
     - one payload line
   * - ``rank_out_tvalid``, ``rank_out_tready``
     - 1, 1
     - AXI4-Stream handshake
   * - ``rank_out_tlast``
     - 1
     - last line of the rank's slot in its message
   * - ``rank_out_tuser[7:0]``
     - 8
     - line offset within the rank's slot, from 0
   * - ``rank_out_tuser[10:8]``
     - 3
     - local rank that receives the line
   * - ``rank_out_tuser[16:11]``
     - 6
     - source node of the message

Header line
-----------

Every message starts with one header line. Bits not listed are zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``16*r+7 : 16*r``, ``r`` = 0 to 7
     - offset of rank ``r``'s slot, in lines from the first payload line
   * - ``16*r+15 : 16*r+8``
     - length of rank ``r``'s slot in lines; offset and length are both 0 for a rank with no lines
   * - ``133:128``
     - destination node
   * - ``141:136``
     - source node, the ``NODE_ID`` register
   * - ``151:144``
     - number of payload lines, 1 to ``HALF_LINES``

Message content
---------------

For each node the block keeps one context with two halves of ``HALF_LINES`` lines. Lines to a node fill its open
half in arrival order. The lines of one rank in one message are always consecutive, so each rank has at most one
slot. A half closes, and becomes one message, on the first of these events:

#. Full: its ``HALF_LINES``-th line is written.
#. Phase end: a line with ``tlast`` and ``phase_last`` is written into it.
#. Slot conflict: a line from a rank that already has a slot in the half arrives while the half's last line is
   from another rank. The half closes without that line, which goes into the next half.
#. Age: ``AGE_LIMIT`` is not zero and the half's first line was written at least ``16 * (AGE_LIMIT - 1)`` and at
   most ``16 * AGE_LIMIT + CONTEXTS + 8`` ``clk_core`` cycles before. The age close takes no line.

A fragment that does not fit continues in the node's next half at offset 0. The messages of one node leave
``msg_out`` in the order in which their halves closed. Messages of different nodes may leave in any order. The
first three rules depend only on the order of lines to one node, so without age closes the sequence of messages
of every node, with every header and payload line, follows from the input alone.

Lines of one source node and rank that arrive on ``rank_out`` are the chunks of that rank, and the DMA engine
appends them in arrival order. A fragment that was split over two messages arrives as two slots, each with its
offsets counted from 0.

Receive processing
------------------

The first line after a core reset and the line after each ``msg_in_tlast`` is a header line. Payload line ``i``
of a message (``i`` from 0) goes to the rank ``r`` whose slot holds it (offset ``<= i < offset + length``), with
``rank_out_tuser`` = {source node from the header, ``r``, ``i - offset``} and ``rank_out_tlast`` on the slot's
last line. Where slots overlap, the lowest rank wins. Lines leave ``rank_out`` in the order they arrived at
``msg_in``.

Faults in a message are counted and never stop the port:

.. list-table::
   :header-rows: 1

   * - fault
     - outcome
   * - payload line that no slot holds
     - dropped; ``STATUS.rx_slot_error``, ``ERROR_COUNT``
   * - ``msg_in_tuser`` differs from the header's source node
     - ``STATUS.rx_source_error``; the header's value is used
   * - ``tlast`` on a line other than the one that the header's count gives
     - ``STATUS.rx_length_error``; ``tlast`` ends the message
   * - header line with ``tlast``
     - a message with no payload; ``STATUS.rx_length_error`` unless the count is 0

Throughput
----------

Each direction can move one line per cycle, header lines included. ``frag_in_tready`` falls when a line must
wait for a free half of its node, or for room in a staging write queue. ``msg_in_tready`` falls when the
128-line receive ring is full. In the sustained workload (eight ranks, back-to-back fragments to uniformly drawn
nodes, lengths uniform from 1 to ``HALF_LINES``, both sinks always ready) each direction carries at least 85 lines
per 100 cycles. From the cycle in which the last line of a closing fragment is valid at ``frag_in`` to the cycle
in which its header line is valid at ``msg_out`` takes at most 9 cycles when ``msg_out`` carries no other message
in between and no other message has been selected. For a slot-conflict close the count starts at the line that
causes it.

Register file
-------------

AXI4-Lite, 32-bit data, 12-bit byte address, on ``clk_ctl``. Registers sit on 4-byte boundaries and address bits
1:0 are ignored. ``axil_wstrb`` selects the bytes written. ``axil_awready`` and ``axil_wready`` are registered
levels. Each is high while its channel holds no request and no write response is waiting, so a write address and
data offered together are accepted in the same cycle, and a channel offered alone is accepted and held until the
other arrives. A write takes effect at the ``clk_ctl`` edge that accepts the later of its address and data, and
``bvalid`` rises at that edge. A read is accepted when no read data is waiting. ``rvalid`` rises at the edge that
accepts the read. Access to an address without a register returns ``SLVERR`` (2'b10), reads 0 and writes nothing.
All other accesses return ``OKAY``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``IDENT``
     - RO
     - --
     - [7:0] ``CONTEXTS``, [15:8] ``HALF_LINES``, [31:16] 0x0001
   * - 0x004
     - ``NODE_ID``
     - RW
     - 0
     - [5:0] this node's number, sent as the source node of every header
   * - 0x008
     - ``AGE_LIMIT``
     - RW
     - 0
     - [7:0] age limit in units of 16 ``clk_core`` cycles; 0 turns age closing off
   * - 0x00C
     - ``STATUS``
     - RW1C
     - 0
     - [0] ``tx_node_error``, [1] ``rx_slot_error``, [2] ``rx_source_error``, [3] ``rx_length_error``
   * - 0x010
     - ``TX_LINES_IN``
     - RO
     - 0
     - lines accepted at ``frag_in``
   * - 0x014
     - ``TX_MESSAGES``
     - RO
     - 0
     - messages completed at ``msg_out`` (transfers with ``tlast``)
   * - 0x018
     - ``TX_LINES_OUT``
     - RO
     - 0
     - lines sent at ``msg_out``, headers included
   * - 0x01C
     - ``TX_HOLD_CYCLES``
     - RO
     - 0
     - ``clk_core`` cycles in which a line waited for a free half or for queue room
   * - 0x020
     - ``RX_MESSAGES``
     - RO
     - 0
     - messages completed at ``msg_in`` (transfers with ``tlast``)
   * - 0x024
     - ``RX_LINES_IN``
     - RO
     - 0
     - lines accepted at ``msg_in``, headers included
   * - 0x028
     - ``RX_LINES_OUT``
     - RO
     - 0
     - lines sent at ``rank_out``
   * - 0x02C
     - ``ERROR_COUNT``
     - RO
     - 0
     - lines dropped for ``tx_node_error`` or ``rx_slot_error``
   * - 0x030
     - ``AGE_CLOSES``
     - RO
     - 0
     - halves closed by age, also where the age close falls in the cycle of a line close

Bits outside the listed fields read 0, and writes to them are ignored. Writes to RO registers are ignored and
return ``OKAY``. The counters are 32 bits wide, wrap at 2^32, run on ``clk_core`` and are cleared by the core
reset. ``STATUS`` bits are set on ``clk_core`` and cleared by writing 1.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI4-Lite read and write of one register accepted in the same ``clk_ctl`` cycle
     - the read returns the value from before the write
   * - counter read in a cycle in which the counter increments
     - the read returns the value at the ``clk_ctl`` edge that loads the read data; an increment at that same edge is not included
   * - ``STATUS`` bit set by an event in the cycle in which a write of 1 clears it
     - the bit stays set
   * - write to ``NODE_ID`` or ``AGE_LIMIT`` while traffic runs
     - headers assembled from the next ``clk_core`` cycle on use the new ``NODE_ID``; the new ``AGE_LIMIT`` applies to every open half from the next age check on, and a half already older than the new limit, also one opened while ``AGE_LIMIT`` was 0, closes at its next age check, within ``CONTEXTS + 8`` ``clk_core`` cycles of the write
   * - staging write and flush read of one bank group in one cycle
     - the read goes first and the write waits in its queue, unless the read waits for that very line; never visible at the ports
   * - header store write and read of one row
     - cannot happen in one cycle: a row is read when its half is selected, and is written again only after the half reopens
   * - receive ring write and read of one bank in one cycle
     - the write goes first and the read waits one cycle; never visible at the ports except as one cycle of ``rank_out_tvalid`` low
   * - transfer at the edge at which a reset is taken
     - accepted, then discarded with the domain's state
   * - transfer at the first edge after a reset ends
     - accepted and processed
