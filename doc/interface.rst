Interface
=========

The engine ``spgemm_engine`` has one fiber input stream, one result output
stream, one register port and the scan ports. This chapter defines what is
seen at those ports, fully enough to verify the engine from them. The numbers
here are binding for the RTL, the reference model and the testbench.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Main clock, 1.0 GHz (100 MHz in scan shift).
   * - ``rst_n``
     - in
     - Active-low reset, synchronous to ``clk``.
   * - ``s_axil_aclk``
     - in
     - Register port clock, 500 MHz. It is ``clk`` divided by 2 by the
       neighbor, and its rising edges coincide with every other rising edge
       of ``clk``. In scan shift it carries the same waveform as ``clk``.
   * - ``s_axil_aresetn``
     - in
     - Active-low reset of the register port, synchronous to
       ``s_axil_aclk``.

Both clocks come from one source, so every path between them is timed and
there is no asynchronous crossing.

``rst_n`` alone
   Let R0 be the first ``clk`` edge at which ``rst_n`` is sampled low and R1
   the first edge after it at which ``rst_n`` is sampled high. Any pulse
   counts, one cycle included. The engine stretches the reset internally.
   The tiles are reset at every edge from R0 + 3 to R1 + 5. The distributor,
   the collector and the register file are reset at every edge from R0 + 2
   to R1 + 15, so they leave reset ten cycles after the tiles. All loads,
   fiber sets, results and counters are cleared, every register returns to
   its reset value, and
   every tile returns two free fiber sets to the distributor. A beat accepted
   at or after R0 is dropped. A result packet that was leaving is cut (see
   `Result stream`_). ``s_axis_fiber_tready``, ``s_axil_awready``,
   ``s_axil_wready`` and ``s_axil_arready`` are low from R0 + 2 until the
   distributor and the register file have left reset, and
   ``m_axis_result_tvalid`` is low over the same span. ``tready`` rises at
   R1 + 16, and the AXI4-Lite ready signals at the first ``s_axil_aclk``
   edge after R1 + 16 unless ``s_axil_aresetn`` holds them low or their
   channel holds a transaction whose response has not been accepted. An
   AXI4-Lite transaction accepted before the ready signals fall whose
   response is not presented by R0 (its valid raised at R0 or earlier) is
   completed after the reset against the reset register file, with a normal
   response. Because every
   register write is idempotent, a write that was already performed before
   R0 may be performed a second time, with the same outcome.

``s_axil_aresetn`` alone
   Resets only the AXI4-Lite interface logic in the ``s_axil_aclk`` domain.
   The register file and the datapath keep running. Every AXI4-Lite
   transaction in flight is dropped without a response, because the bus
   master on the same reset is reset with it. A write that had already been
   handed to the register file may take effect. The ready signals are low
   while ``s_axil_aresetn`` is sampled low and rise at the earliest in the
   second ``s_axil_aclk`` cycle after it is sampled high.

Fiber input stream
------------------

AXI4-Stream slave, clocked by ``clk``, on the west edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``s_axis_fiber_tvalid``
     - 1
     - Beat valid.
   * - ``s_axis_fiber_tready``
     - 1
     - Beat accepted at the edge where valid and ready are both high.
   * - ``s_axis_fiber_tdata``
     - 256
     - Eight (coordinate, value) pairs. Pair k lies in bits 32k + 31 to 32k,
       the coordinate in the upper 16 bits and the BF16 value in the lower 16.
   * - ``s_axis_fiber_tkeep``
     - 32
     - Byte enables. The four bits of one pair are equal.
   * - ``s_axis_fiber_tlast``
     - 1
     - Last beat of a fiber.
   * - ``s_axis_fiber_tdest``
     - 3
     - Tile number, 0 to 7.
   * - ``s_axis_fiber_tuser``
     - 2
     - Bit 0 selects the operand (0 for A, 1 for B). Bit 1 marks the first
       beat of a load.

Framing
~~~~~~~

A load gives one tile ``TILE_ROWS`` A fibers (rows 0 upwards) and
``TILE_COLS`` B fibers (columns 0 upwards), each operand's fibers in order.
The load's first beat has ``tuser[1]`` high. The dimensions and ``K_DIM`` in
force at the handshake of that first beat apply to the whole load. A and B
beats of one load may interleave, and beats of loads to different tiles may
interleave freely. A load is complete when all its A fibers and all its B
fibers have ended.

Every fiber starts in a new beat. Every beat of a fiber but its last carries
eight pairs, and the last carries zero to eight pairs, contiguous from pair 0.
An empty fiber is one beat with ``tkeep`` all low and ``tlast`` high.
Coordinates rise strictly within a fiber and are below ``K_DIM``. A tile's
fiber memories hold 64 segments of 16 pairs per operand, and every fiber
starts on a segment boundary, so a load fits when the sum of
ceil(length / 16) over an operand's fibers is at most 64.

Errors
~~~~~~

A beat that breaks a rule never stops the engine. Each rule below gives the
outcome and the flag in ``ERROR`` that it sets. Except for a dropped beat,
the load is also marked, so that its result packet sets the tile's bit in
``RESULT_ERROR``. A truncated fiber keeps its pairs up to the first fault and
ends there, and the rest of its beats, up to its ``tlast``, are consumed and
discarded.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Flag
   * - A beat with ``tuser[1]`` low for a tile that has no open load
     - Dropped and counted in ``DROPPED_BEATS``. Only beats of that tile are
       affected.
     - ``FRAMING``
   * - A beat with ``tuser[1]`` low for an operand whose fibers are all
       received while the load waits for the other operand
     - Dropped and counted.
     - ``FRAMING``
   * - A beat with ``tuser[1]`` high for a tile that has an open load
     - The open load is closed first. Its missing fibers are empty, and a
       fiber that was partly received ends at its last kept pair. The beat
       then opens a new load. It leaves the input register at the second
       edge after its handshake, or later while its tile has no free fiber
       set.
     - ``CUT``
   * - A pair whose four ``tkeep`` bits differ
     - The pair is taken as absent.
     - ``KEEP``
   * - Valid pairs that are not contiguous from pair 0, or a beat with fewer
       than eight pairs and ``tlast`` low
     - Pairs after the first absent one are discarded. A beat that is not the
       fiber's last and has fewer than eight pairs truncates the fiber after
       its pairs.
     - ``SHORT``
   * - A coordinate not above the fiber's previous one, or not below
       ``K_DIM``
     - The fiber is truncated before that pair.
     - ``ORDER``
   * - A pair that would fall beyond segment 63
     - The fiber is truncated before that pair.
     - ``CAPACITY``

Where a beat breaks several rules, ``KEEP`` is judged at each of its pairs,
and the other rules only at its first pair that is not kept. That pair is
judged under ``SHORT`` if it is absent, and under ``ORDER``, ``CAPACITY`` or
both if it is present. The discarded beats of a truncated fiber set
``KEEP`` where a pair's ``tkeep`` bits differ, and no other flag. A dropped
beat sets no flag but ``FRAMING``.

After ``rst_n``, every tile has no open load, so beats are dropped per tile
until a beat with ``tuser[1]`` high arrives for that tile.

Flow control and latency
~~~~~~~~~~~~~~~~~~~~~~~~

Each tile has four fiber memories, one per operand and fiber set, and writes
the beats of one operand at one beat every two cycles. In this section a
memory means one operand of one tile. ``s_axis_fiber_tready`` is a register. It is
high only when the input register will be empty at the next edge, or its
beat will leave at that edge, so no beat is ever accepted behind a waiting
one. Consequently:

* beats that go to different memories (another tile, or the other operand)
  are accepted every cycle;
* a beat that follows one to the same memory waits exactly one cycle, with
  ``tready`` low in that cycle;
* the first beat of a load to a tile that has no free fiber set waits, with
  ``tready`` low, until the tile frees one.

A tile holds at most two loads in its fiber sets and computes one of them at
a time, while a result bank is free. It frees a fiber set when it has computed every result of the load in it.
With the result stream stalled, a tile takes four loads, two computed into
its result banks and two in its fiber sets, and the first beat of a fifth
waits. A producer avoids the wait in the last case by opening load n + 2 of
a tile only after the first beat of that tile's result packet n has left, or
after reading the tile's free-set bit in ``STATUS``.

A beat's first 128-bit word is written into the tile's fiber memory at the
4th ``clk`` edge after its handshake, and its second word at the 5th, or at
the 5th and 6th after a cadence wait or for a beat that cuts an open load, at
every tile. Only the first beat of a
load that waits for a free fiber set is later. The RTL asserts this bound at
each pipeline stage.

Result stream
-------------

AXI4-Stream master, clocked by ``clk``, on the east edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``m_axis_result_tvalid``
     - 1
     - Beat valid. Once high, it stays high with the beat unchanged until
       the handshake.
   * - ``m_axis_result_tready``
     - 1
     - Consumer ready.
   * - ``m_axis_result_tdata``
     - 128
     - Four FP32 results, the lowest column in bits 31 to 0.
   * - ``m_axis_result_tlast``
     - 1
     - Beat 63 of a packet.
   * - ``m_axis_result_tid``
     - 3
     - Tile number.
   * - ``m_axis_result_tuser``
     - 1
     - Beat 0 of a packet.

An output tile leaves as one packet of 64 beats. Beat 4i + m holds
C[i][4m] to C[i][4m + 3]. Entries in a row at or above ``TILE_ROWS`` or a
column at or above ``TILE_COLS`` of the load are +0.0. Packets of different
tiles may interleave beat by beat, and each tile's packets leave in the order
of its loads. A packet cut short by ``rst_n`` has no ``tlast``, and the
consumer recognises it by the next beat 0 on the same ``tid``.

Registers
---------

AXI4-Lite slave, clocked by ``s_axil_aclk``, on the south edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - 1
     - in, out
   * - ``s_axil_awaddr``
     - 12
     - in
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - 1
     - in, out
   * - ``s_axil_wdata``
     - 32
     - in
   * - ``s_axil_wstrb``
     - 4
     - in
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - 1
     - out, in
   * - ``s_axil_bresp``
     - 2
     - out
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - 1
     - in, out
   * - ``s_axil_araddr``
     - 12
     - in
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - 1
     - out, in
   * - ``s_axil_rdata``
     - 32
     - out
   * - ``s_axil_rresp``
     - 2
     - out

The port serves one write and one read at a time. The write address and
data may arrive in either order or together. The registers lie in the
``clk`` domain, and each access is handed to them and answered within four
``s_axil_aclk`` cycles of its last address or data handshake, outside a
reset. A read may pass a write whose address or data has
not arrived yet. Address bits 1 and 0 are ignored. A write combines the old
value and the write data byte by byte under ``wstrb``. A write with
``wstrb`` all low to a writable register changes nothing and is answered
OKAY.

Responses are OKAY (0) or SLVERR (2). A read of an unmapped address returns
0 with SLVERR. A write to an unmapped address or a read-only register changes
nothing and is answered SLVERR. A dimension write whose combined value lies
outside the register's range changes nothing and is answered SLVERR.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5350_4701
     - Identification word.
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x0000_0308
     - Bits 7 to 0: number of tiles (8). Bits 11 to 8: intersection width
       (3).
   * - 0x010
     - ``TILE_ROWS``
     - RW
     - 16
     - Bits 4 to 0: A fibers per load, 1 to 16.
   * - 0x014
     - ``TILE_COLS``
     - RW
     - 16
     - Bits 4 to 0: B fibers per load, 1 to 16.
   * - 0x018
     - ``K_DIM``
     - RW
     - 0x1_0000
     - Bits 16 to 0: bound on coordinates, 1 to 65,536.
   * - 0x020
     - ``STATUS``
     - RO
     - 0x0000_FF00
     - Bits 7 to 0: tile computing. Bits 15 to 8: tile has a free fiber set.
       Bits 23 to 16: tile has an open load. Bits 31 to 24: tile holds a
       result that has not fully left.
   * - 0x024
     - ``ERROR``
     - W1C
     - 0
     - Bit 0 ``FRAMING``, bit 1 ``KEEP``, bit 2 ``SHORT``, bit 3 ``ORDER``,
       bit 4 ``CAPACITY``, bit 5 ``CUT``. Sticky.
   * - 0x028
     - ``RESULT_ERROR``
     - W1C
     - 0
     - Bit t: tile t has sent beat 0 of a result packet whose load was
       marked. Sticky.
   * - 0x030
     - ``LOADS``
     - RW
     - 0
     - Loads opened, counted when a first beat leaves the input register
       for its tile.
   * - 0x034
     - ``PACKETS``
     - RW
     - 0
     - Result packets completed (beat 63 accepted).
   * - 0x038
     - ``PRODUCTS``
     - RW
     - 0
     - Products retired by all tiles.
   * - 0x03C
     - ``BUSY_CYCLES``
     - RW
     - 0
     - ``clk`` cycles in which at least one tile is computing.
   * - 0x040
     - ``DROPPED_BEATS``
     - RW
     - 0
     - Beats dropped under the ``FRAMING`` rule.

The five counters are 32 bits wide and wrap. A counter or flag shows its
event at most one ``clk`` cycle after the beat leaves the input register or
after the output handshake, and ``SHORT``, ``ORDER`` and ``CAPACITY`` five
cycles after. ``STATUS`` follows the tiles at most two cycles late, and
``PRODUCTS`` and ``BUSY_CYCLES`` three. A tile's open-load bit falls five
cycles after its load's last beat leaves the input register.

Accesses that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A bus write clears a bit of ``ERROR`` or ``RESULT_ERROR`` in the same
       cycle as the hardware sets it
     - The bit is set. The event is never lost.
   * - A bus write to a counter in the same cycle as an event
     - The counter takes the written value plus that cycle's increment.
   * - A dimension or ``K_DIM`` write while loads are in flight
     - Loads already opened keep the values they sampled. A load whose first
       beat is accepted before the write's W handshake uses the old value,
       one accepted after the write's B response uses the new one, and one in
       between may use either.
   * - A complete write and a read waiting together
     - The write is performed first.
   * - A beat and a freed fiber set for the same tile in one cycle
     - Both take effect. A first beat waiting for a free set leaves the
       input register at the edge after the set's credit reaches the
       distributor.
   * - Several tiles with results ready
     - The collector pulls from up to four tiles at once, chosen in
       round-robin order, and their beats interleave in round-robin order.
       The order between tiles is free. Each tile's own packets leave in
       the order of its loads. At most four packets are in progress on the
       stream at once.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``scan_en``
     - 1
     - Shift enable. Also the test enable of every clock gate.
   * - ``scan_in``
     - 36
     - Chain inputs. Chain 4t + c runs through tile t's chain c, and chains
       32 to 35 are the top's own.
   * - ``scan_out``
     - 36
     - Chain outputs.

In functional mode ``scan_en`` is held low.
