Mersing-SpGEMM specification
============================

Mersing-SpGEMM multiplies a sparse matrix A by a sparse matrix B one 16 x 16
output tile at a time, by inner products of compressed fibers. The engine
``spgemm_engine`` contains eight identical tiles ``spgemm_tile`` in two rows
of four, and a band of top logic between the rows. A load gives one tile up
to 16 A rows and 16 B columns. The tile intersects every A fiber with every
B fiber, multiplies the matched values in BF16, accumulates in FP32 and
returns the 256 results as one output tile. Tiles run independently. Fiber
memories and result memories are double-buffered, so that loading,
computing and draining of consecutive loads overlap. The ports, the stream
framing and the registers are defined in :doc:`interface`.

.. list-table::
   :header-rows: 1

   * - Rate
     - Figure
   * - Input stream
     - 256 bits a cycle at 1.0 GHz (32 GB/s)
   * - One tile, each cycle
     - W coordinates per fiber and W products, or one skipped segment per
       fiber
   * - Output stream
     - 128 bits a cycle (four FP32 results)
   * - AXI4-Lite
     - 32 bits at 500 MHz

W is the intersection width, the parameter ``INTERSECTION_WIDTH`` of
``spgemm_tile``. It may be 3 or 4, and is set once from the first synthesis
to the value whose tile comes nearest 26,000 cells. It is never overridden
at instantiation.

.. list-table::
   :header-rows: 1

   * - W
     - Tile cells after synthesis
   * - 4
     - 40,463
   * - 3
     - 35,897

The figures come from the flow's synthesis of the first complete tile RTL
(run ``synth-w4`` and ``synth-w3`` in runs/). W is therefore 3. Both
figures lie far above the planned 26,000 cells. The multiply-accumulate unit
alone takes about 12,000 cells, six pipelined FP32 adders most of them, and
the compute core about 11,000, so the planned tile size is corrected to
about 36,000 cells. The design is neither padded nor cut to meet an
estimate.

Arithmetic
----------

The result of every entry is defined by the data alone. The timing of
windows, skips and stalls never changes a bit of it.

Operands
~~~~~~~~

A BF16 value has a sign bit, an 8-bit exponent and a 7-bit fraction. An
exponent of 0 stands for a zero of that sign, whatever the fraction, so
subnormal inputs are flushed to zero. An exponent of 255 stands for an
infinity when the fraction is 0 and for a NaN otherwise. FP32 values inside
the engine follow the same rules with a 23-bit fraction. Every NaN that the
engine produces is the canonical quiet NaN 0x7FC0_0000.

Products
~~~~~~~~

The product of two BF16 values a and b is an FP32 value, decided in this
order:

#. A NaN operand, or an infinity times a zero, gives NaN.
#. An infinity operand gives an infinity with the sign of a XOR b.
#. A zero operand gives a zero with the sign of a XOR b.
#. Otherwise the 8-bit significands 1.f are multiplied exactly into a 16-bit
   significand in [1, 4), and the biased exponent is ea + eb - 127, plus 1
   when the significand is 2 or more, which is then normalised. A biased
   exponent of 255 or more gives an infinity with the product's sign
   (overflow). A biased exponent of 0 or less gives a zero with the
   product's sign (underflow, flushed). Otherwise the product is exact in
   FP32.

For example, 0x7F00 x 0x4080 = 2^129 is +Inf, and 0x1C80 x 0x1C80 = 2^-140
is +0.0.

Additions
~~~~~~~~~

The sum of two FP32 values x and y is decided in this order:

#. A NaN operand, or infinities of opposite signs, gives NaN.
#. An infinity operand gives that infinity.
#. Two zeros give -0.0 when both are -0.0 and +0.0 otherwise.
#. A zero operand gives the other operand.
#. Otherwise the exact sum is formed. An exact sum of zero gives +0.0. The
   sum is rounded to a 24-bit significand, to nearest with ties to even,
   with an unbounded exponent. A rounded magnitude of 2^128 or more gives an
   infinity with the sum's sign. A rounded magnitude below 2^-126 gives
   +0.0 (flushed).

Order of additions
~~~~~~~~~~~~~~~~~~

For one pair of an A fiber and a B fiber, the matches are the coordinates
that appear in both, taken in rising order and numbered m = 0, 1, 2 and so
on. Match m lies in group m div W at lane m mod W, and its product is p(m).
A lane with no match holds +0.0.

With W = 4, the sum of a group is (p0 + p1) + (p2 + p3). With W = 3 it is
(p0 + p1) + p2.

There are four partial sums s0 to s3, each starting at +0.0. Group g is added
into partial sum s(g mod 4) as s + group. When the pair's groups are all
added, the result is (s0 + s1) + (s2 + s3). A pair with no match therefore
gives +0.0.

A partial sum is never -0.0. It starts at +0.0, two zeros add up to -0.0
only when both are -0.0, and a flushed sum is +0.0. So adding a group that
holds no product leaves every partial sum unchanged, and the hardware may
add such empty groups. For the same reason no result is -0.0. A product
that underflows keeps its sign, and a group of four such products can be
-0.0, but it leaves a partial sum at +0.0.

Output tile
~~~~~~~~~~~

Entry C[i][j] of a load is the result of the pair (A fiber i, B fiber j)
for i below ``TILE_ROWS`` and j below ``TILE_COLS`` of that load, and +0.0
elsewhere. A fiber that was truncated under an error rule contributes only
the pairs that it kept.

Tile
----

Ports
~~~~~

Every tile port is on the tile's north edge, which faces the band, and is
registered at the tile boundary, inputs and outputs alike. The one
constraint set and port budget therefore serve all eight placements.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Description
   * - ``clk``
     - 1
     - in
     - Clock.
   * - ``rst_n``
     - 1
     - in
     - Registered reset from the top. It passes one more register stage in
       the tile. Transfers may come from the first edge after the one that
       samples ``rst_n`` high.
   * - ``scan_en``
     - 1
     - in
     - Shift enable and clock gate test enable.
   * - ``scan_in``, ``scan_out``
     - 4
     - in, out
     - Four scan chains.
   * - ``fib_valid``
     - 1
     - in
     - A transfer for this tile.
   * - ``fib_data``
     - 256
     - in
     - The beat's eight pairs, as on the stream.
   * - ``fib_pair_valid``
     - 8
     - in
     - Bit k: pair k present (its four ``tkeep`` bits were all high).
   * - ``fib_keep_error``
     - 1
     - in
     - A pair of this beat had differing ``tkeep`` bits. Marks the load.
   * - ``fib_last``
     - 1
     - in
     - Last beat of a fiber.
   * - ``fib_operand``
     - 1
     - in
     - 0 for A, 1 for B.
   * - ``fib_first``
     - 1
     - in
     - First beat of a load. The load's dimensions come with it.
   * - ``fib_end``
     - 1
     - in
     - This beat completes the load.
   * - ``fib_close``
     - 1
     - in
     - Closes the open load early, with the ``CUT`` rule. The transfer
       carries no beat.
   * - ``fib_rows``, ``fib_cols``
     - 5
     - in
     - ``TILE_ROWS`` and ``TILE_COLS`` of the load, with ``fib_first``.
   * - ``fib_k_dim``
     - 17
     - in
     - ``K_DIM`` of the load, with ``fib_first``.
   * - ``ld_credit``
     - 1
     - out
     - One-cycle pulse each time the tile frees a fiber set.
   * - ``res_ready``
     - 1
     - out
     - A full result bank waits to be pulled.
   * - ``res_request``
     - 1
     - in
     - Requests the next 32-bit word of the pull.
   * - ``res_valid``, ``res_data``, ``res_last``, ``res_error``
     - 1, 32, 1, 1
     - out
     - The word, sampled at the fifth ``clk`` edge after the edge that
       samples its request, with the last flag on word 255 and the load's
       error mark.
   * - ``sts_computing``
     - 1
     - out
     - A load is computing, shown one cycle late.
   * - ``sts_loading``
     - 1
     - out
     - A load is open. High from the third edge after the edge that samples
       a load's first transfer to the third after the edge that samples its
       last transfer or close.
   * - ``sts_result_held``
     - 1
     - out
     - A result bank is full or being pulled. High from the edge that first
       samples ``res_ready`` high through the edge that samples ``res_last``,
       unless another bank is full.
   * - ``sts_products``
     - 3
     - out
     - Products retired in the cycle, 0 to W, shown one cycle late.
   * - ``sts_short``, ``sts_order``, ``sts_capacity``
     - 1 each
     - out
     - One-cycle pulses, one cycle after the fill unit applies that error
       rule.

Transfers on ``fib_`` arrive at most one a cycle. The distributor sends the
beats of one operand at most one every two cycles, and a first beat only
when the tile has a free fiber set. A pull is 256 requests, at most one a
cycle, of words 16i + j holding C[i][j]. The collector starts a pull only
while ``res_ready`` is high and no pull of that tile is running.
``res_ready`` sampled with ``res_last`` already shows whether the next bank
is ready.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Macro
     - Count
     - Use
   * - ``spgemm_fiber_bank``
     - fakeram_256x128
     - 4
     - A0, A1, B0, B1: 256 words of four pairs, 1,024 pairs each
   * - ``spgemm_fence_memory``
     - fakeram7_64x21
     - 4
     - One per fiber bank: one word per segment
   * - ``spgemm_result_bank``
     - fakeram7_256x32
     - 2
     - A 16 x 16 FP32 output tile each, one filling and one draining

A fiber bank word holds four pairs, pair k in bits 32k + 31 to 32k in the
stream's format. Word 0 of a beat is ``tdata[127:0]`` and word 1 is
``tdata[255:128]``. Pair p of a fiber that starts at segment s lies in word
4s + p div 4 at lane p mod 4. A fence word holds the segment's largest
coordinate in bits 15 to 0, the number of pairs in the segment minus one in
bits 19 to 16, and in bit 20 whether the segment is the fiber's last.

Every macro is single-ported, and its read data are invalid in a cycle after
one with ``ce_in`` low. The wrappers are the only way to a macro. A register
beside the macro's pins drives every macro input, and every macro output
goes straight into a register. A read presented to the wrapper's input
register in cycle t returns data to the logic in cycle t + 3. The design
never uses a word that the current load did not write.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Job
   * - Fill unit (one per operand)
     - Writes each beat as two words into the loading bank, writes a fence
       per segment, keeps the fiber descriptors and applies the ``SHORT``,
       ``ORDER`` and ``CAPACITY`` rules.
   * - Fiber streamers (A, B)
     - Read one 128-bit word a cycle ahead into a prefetch buffer of at least
       four words and present a window of W pairs.
   * - Comparator array
     - Compares the two windows (W x W), counts how far each fiber advances
       and selects each matched pair.
   * - Skip-ahead unit
     - Reads the segment fences ahead and jumps a fiber past a segment whose
       largest coordinate lies below the other fiber's head.
   * - Pair sequencer
     - Walks the pairs of a load row by row, starts the fibers of each pair
       and marks the pair's end.
   * - Multiply-accumulate
     - Packs matches into groups of W, multiplies them in W BF16 lanes, adds
       each group in a fixed tree, adds the group into one of four partial
       sums and reduces them when the pair ends.
   * - Output writer
     - Writes one result per pair into the filling result bank and drains
       the full bank on request.

The advance decision, from the two window registers back to themselves,
takes exactly one cycle: compare, count and select. Nothing else sits in
that loop. With windows a and b of W pairs, fiber A advances by the number of
its window's coordinates that are at most b's last, and fiber B by the number
of its window's coordinates that are at most a's last. Positions past a
fiber's end compare as larger than any coordinate. Every coordinate that
lies in both consumed parts is a match. A pair ends when either fiber is
exhausted. Because skipped segments and consumed coordinates never hold a
match that is still to come, neither skips nor stalls change the set of
matches or their order.

Fiber sets
~~~~~~~~~~

A tile has two fiber sets (banks A0, B0 or A1, B1, their fence memories and
descriptors) and two result banks. A load fills one set. It may start
computing when it is complete, when the previous load has finished
computing, and when a result bank is free. The tile frees the fiber set, and
pulses ``ld_credit``, when every result of the load has been written. A
result bank is free again when the collector has pulled its 256th word.

Reset tree
----------

``rst_n`` is registered at the top and stretched, so that a pulse of any
length holds the tiles in reset for at least four cycles and releases the
distributor, collector and register file at least eight cycles after the
tiles. Each tile adds one register stage. The tile clears its port registers
in reset, so that no stale credit or result flag reaches the top logic when
it leaves reset.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Use
   * - ``clk``
     - ``clk``
     - 1.0 ns
     - 10 ns
     - Every tile and most of the top
   * - ``s_axil_aclk``
     - ``s_axil_aclk``
     - 2.0 ns
     - 10 ns
     - AXI4-Lite interface only

The neighbor divides ``s_axil_aclk`` from ``clk`` and aligns its rising
edges with every other rising edge of ``clk`` at the pins. The constraints
declare it as a clock generated from ``clk`` at the port, divided by 2 in
``func`` and by 1 in ``shift``, where the tester drives both pins with the
same 100 MHz waveform. Every path between the two clocks is therefore timed.
A request from the AXI4-Lite interface to the register file and its
acknowledgement are levels in a four-phase handshake, so each side acts on a
level that the other holds for at least one cycle of the slower clock. The
one exception is ``rst_n``. From the edge after R0 until the register file
leaves reset, no request is performed and the interface takes no
acknowledgement. An acknowledgement that the interface has not taken by R0
is withdrawn, and the request is performed again after the reset.

Both modes are timed at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 30 ps of setup and 10 ps of hold uncertainty and 5% on-chip
variation on cells and nets. The SRAM macros have typical views only and get
a 10% derate. In ``func``, ``scan_en`` is held at 0 by case analysis, and in
``shift`` at 1.

Timing plan
-----------

The cycle leaves about 770 ps of logic between two scan flops at SS. That is
1,000 ps less 30 ps of uncertainty, about 100 ps of clock to output of a
scan flop, about 35 ps of setup and about 50 ps of derates, or about 18 gate
levels. After an SRAM read, the macro's clock to output of about 240 ps with
its derate leaves about 650 ps. The advance loop, each stage of an FP32
addition (two or three stages an addition) and each stage of a BF16 multiply
(one or two) are sized to those figures.

An SRAM needs about 55 ps of hold on its inputs with its derate, plus 10 ps of
uncertainty. A register beside the pins gives 45 to 54 ps of clock to output
at FF, so the flow adds a hold delay cell on each SRAM input, about 750 in a
tile. The platform bars the HB delay cells, and BUFx2 chains of about five
cells a pin crowded the pin faces of the fiber banks until detailed routing
found no path, so hold repair after the clock tree may use the HB cells.

A fiber beat passes four registers on its way to a fiber memory: the input
register at the west end of the band, one register near the middle of the
band, the tile's port register and the wrapper's input register beside the
bank. No stage spans more than about 300 um of the band.

Port budgets count from the mean clock arrival at the registers, at the
engine and at the tile alike, because the registers on both sides of every
boundary are balanced to the same insertion delay. The tile's first budget
comes from estimates: inputs arrive at most 450 ps after that clock, and
outputs are stable at most 250 ps after it (an output delay of 750 ps). It is
revised once from the first flat run with extracted parasitics, and the port
budget record keeps, per port, the budget and the worst flat arrival over the
eight placements before and after the revision. This is the bottom-up
budgeting of "Shrunk-2-D: A Physical Design Methodology to Build
Commercial-Quality Monolithic 3-D ICs" (Section III).

The engine's flow holds each tile input to that budget on both edges, on
the routed engine's extracted wires (the route stage's ECO): at SS the input
arrives at most its budget, less 10 ps, after the tile's clock pin plus the
tile's mean sink latency at SS, and at FF not before the tile's clock pin
plus its mean sink latency at FF, plus 5 ps. Both means come with the
tile's views. The 10 ps and 5 ps cover the wire inside the tile from its pin
to the first cell, which flat timing counts (7.1 ps on ``fib_k_dim`` in
``flat-5``). Each limit is a path delay set from the pin's own check in the
tile's Liberty, so that the check's library time and the clock uncertainty,
which a path delay keeps, fall out of it: ``fib_k_dim`` has a setup time of
-94.3 ps there, and a plain maximum delay of the budget had let it arrive
64 ps late.

In ``func`` the setup of the scan ports is not timed. ``scan_en`` is held
at 0 by case analysis there, so every scan flop takes its D input, and a
value on ``scan_in`` can reach no register's state, nor can a register reach
``scan_out`` other than as the chain's own output. The shift mode times those
paths at 100 MHz, and their hold stays checked in both modes.

The engine's neighbors clock their registers at 595 ps at SS. The engine's
port registers are balanced about 50 ps before that latency, and the
project's flat timing script also times every port against a clock with the
neighbors' latency, so that an engine tree faster than its neighbors cannot
hide a miss at a port. The route stage's ECO holds each output in ``func``
at the neighbors' registers at FF: no earlier than 595 ps scaled to FF by
the ratio of the ports' reference latencies at FF and SS (0.637), plus
5 ps, after the clock pin. The same limit holds at SS, where the delay that
the repair adds grows by about half, against the neighbors' 595 ps.

Performance
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Input rate
     - One beat a cycle while consecutive beats go to different memories
     - 1,000 beats per 1,000 cycles; at least 950 required
   * - Workload pair
     - 64 matching pairs at W = 3 a cycle
     - 22 cycles
   * - Workload load
     - 256 pairs of 22 cycles
     - 5,632 cycles, 16,384 products
   * - Input of a load
     - 32 fibers of 8 beats
     - 256 beats
   * - Products
     - At least 80% of 8 W products a cycle
     - at least 19.2 per cycle at W = 3

A tile may spend about four cycles between the pairs of the workload before
its rate falls under 80%, so the streamers fetch the next pair's fibers while
the current pair runs.

Floorplan
---------

The floorplan scripts derive every size below from the synthesized areas.

The tile is a rectangle at 52% starting utilization, counting standard cells
and macros over the core. Every port is on its north edge. A0 and A1 stand at
the west side and B1 and B0 at the east side, and each pair faces across a
channel that holds its streamer and its fence memories, with the macro pins,
which are all on one edge, turned into the channel. The comparator array,
the multiply-accumulate unit and the pair sequencer lie in the centre, and
the fill units, the output writer and the two result banks along the north
edge beside the ports.

The engine is a 2:1 rectangle. Its width is four tile widths, three channels
of at most 12 um and two edge gaps, and its height two tile heights, the band
and two edge gaps. The tile pitch is a whole number of M7 strap periods
(5.4 um), the largest that leaves a channel of at most 12 um, so that the
engine's straps cross every tile at the same local points. With a tile
161.082 um wide this is 172.8 um, a channel of 11.718 um. Tiles 0 to 3 form the lower row from west to east,
unmirrored. Tiles 4 to 7 form the upper row, mirrored about X, so that every
tile's port edge faces the band. Tiles lie on the row grid, so that every
rail lines up. The channels hold only routing and repeaters. The fiber input
is on the west edge in the band, the result output on the east edge in the
band, and the AXI4-Lite port, the clocks, the resets and the scan ports on
the south edge, with ``clk`` near its centre.

The distributor's band register (the ``fib_*`` registers and their clock
gate) drives the fiber inputs of all eight tiles, so it stands in a fence
24 um wide at the centre of the band. Placed freely, it sat at the band's
west end beside its own inputs, and ``fib_data`` crossed about 600 um of band
to tiles 3 and 7 and arrived 114.5 ps after its budget (``flat-3``). From the
centre the farthest tile pin lies about 340 um away.

The input register, the registered ``s_axis_fiber_tready`` and the state
that decides it (the load flags, cadence, credits and fiber counts) stand in
a second fence, 20 um wide, 8 um from the band's west end. Drawn towards the
band register, they sat about 300 um east of the fiber ports
(``final-engine-13``), and the path from ``s_axis_fiber_tdest`` to
``tready`` spent 162 ps of its 433 ps in wire and buffers. It missed setup
by 2.7 ps, and by 81.3 ps against the neighbors' registers (``flat-6``).
The 8 um between the ports and the fence hold the ports' buffers and the
input paths' hold buffers. With the fence 2 um from the edge
(``final-engine-14``), the ECO left hold at -71.9 ps on the fiber inputs.

The input paths need about 95 ps of hold delay at the slow corner, since
their ports are timed from the reference register's early clock arrival and
the input registers capture on their own late arrival, with derates of 0.95
and 1.05 on about 500 ps of tree each (global routing of
``final-engine-14``'s tree, with the input registers one step late then:
-93.9 ps on ``s_axis_fiber_tdata[60]``).

Global routing weighs each layer's resistance on the clock nets and the most
critical signal nets. Without that, the branch from the band's middle to the
input clock gate at the west end ran 146 um on M4, and the gate's registers
were clocked 58 ps after the reference register, where the tree's estimate
on M7 put them 24 ps after (``final-engine-14``). Global routing of that
tree with the layers' resistance weighed read setup -6.2 ps and hold
-94.6 ps, against -25.8 ps and -123.7 ps without.

Tile signals use M1 to M6, engine signals M1 to M7, and M8 and M9 carry only
power.

Clock tree
----------

The ``clk`` pin lies at the centre of the south edge. A trunk rises through
the centre channel to the middle of the band and splits as an H-tree to the
four columns. Each column tap feeds the tile below and the tile above at the
middle of its band edge. The branches are equal by construction, so every
tile's clock pin sees the same latency although the tiles lie at different
distances from the pin.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget at SS
   * - Engine pin to each tile's clock pin
     - 315 ps, the eight within 15 ps of each other
   * - Tile clock pin to every flop and SRAM clock pin in the tile
     - 280 ps, with 50 ps of skew inside the tile
   * - Engine pin to any sink
     - at most 595 ps
   * - Skew over all sinks of both levels, ``s_axil_aclk`` included
     - at most 100 ps

The two limits of the last rows come from the requirements. The tile is
built first and its tree sets the other two. Its routed tree reaches its
latest sink 268 ps after the clock pin at SS, and its sinks span 39 ps in its
own sign-off and up to 44 ps in flat timing, where the engine's wires load its
pins (runs ``final-tile-6`` and ``flat-2``). The tile therefore keeps 270 ps
and 45 ps. The engine's trunk may then take the rest of the 595 ps, which is
595 - 270 = 325 ps. The plan's first split of 270 ps and 40 ps left the trunk
no room for its six stages across 340 um of band (307.6 ps in ``flat-2``).

The split was revised once more on the signed-off tile. ``final-tile-11``
reaches its latest sink 269.0 ps after its clock pin in its own sign-off
and 275.8 ps in flat timing (``flat-7``), where the trunk's last buffers
drive the tile's clock pin with a slower edge than the tile's own
sign-off assumes; its sinks span 49.5 ps in both. The tile keeps 280 ps and
50 ps, which leaves 4.2 ps above the flat figure for the edge at the pin.
The trunk then has 595 - 280 = 315 ps; the routed trunk of ``flat-7``
takes 233.0 to 241.5 ps. Inside the 100 ps window the tiles' sinks take at
most 50 + 15 = 65 ps, so the top's own registers may start up to 35 ps
before the earliest tile sink (``flat-7``: the top's earliest register at
466.7 ps, the tiles' earliest sink at 458.8 ps, all sinks within 71.5 ps).

The tile's latency is handed to the top as an offset at each tile clock
pin, as in the latency-aware clock tree of "CU3D: A Comprehensive
Timing-driven Design Flow for Face-to-Face-Bonded 3D ICs" (Section 3.5). SRAM
clock pins are balanced with the flops, not on a separate macro tree.

The top's registers are balanced to a fixed target at SS, and the trunk to
the tiles is left as built. The target follows from the routed figures of
``flat-2`` and ``final-tile-6``:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value at SS
   * - Trunk, engine pin to the tile clock pins (routed)
     - 294 to 308 ps
   * - Tile clock pin to its sinks
     - 229 to 268 ps
   * - Tile sinks
     - 523 to 576 ps
   * - Balancing step
     - 24 ps
   * - Sinks against their target after balancing and legalization
     - 24 ps below to 28 ps above
   * - Estimate against routed wires, per unit
     - within 10 ps
   * - Target of the top's registers
     - 524 ps
   * - Target of the output port registers
     - 548 ps

The port registers must stay under 595 ps, so their target is at most
595 - 28 - 10 = 557 ps, and the other registers' at most 533 ps. The earliest top register
must lie within 100 ps of the latest tile sink, so the target is at least
576 - 100 + 24 + 10 = 510 ps. The target of 524 ps lies between the two,
nearer the upper bound, which the fiber inputs of the tiles favour.
The output port registers (``s_axis_fiber_tready``, the result output
registers and the register port's interface) take one step more than the
others. Their mean then lies about 50 ps before the neighbours' 595 ps,
where the output hold against the neighbours missed by 27.9 ps with them
some 90 ps before it (``flat-2``). The fiber input registers take no extra
step, because each step of their own lateness becomes hold delay on every
input path: one step late, a keep input of ``final-engine-18`` carried four
delay cells (317 ps at SS) and missed setup by 11.4 ps in flat timing. The trunk is not
balanced because M7's resistance estimates its long wires about 70 ps early,
and balancing it to the target would clock the tiles late. For the same
reason hold is not repaired after the tree.

The clock gate of the fiber input registers stands at the band's west end
and is fed from the trunk's west column tap, 66 um away, through a buffer
beside the tap and a chain of delay buffers beside the gate, counted to its
registers' target on the estimate. Fed from the register tree, its clock
ran 340 um in three long hops, mostly wire, whose delay does not shrink
with the corner as the cells of the other branches do. Its 299 registers
stood 46 ps after the mean of the top's registers at SS, 58 ps at TT and
67 ps at FF (``final-engine-18``), against the port skew limit of 50 ps.

The estimate of 10 ps per unit held on ``final-engine-7``'s tree but not on
``final-engine-9``'s: on its extracted wires the fiber input registers stood
60 to 130 ps after the median of the top's registers, since the router laid
their clock nets, and the long nets from single BUFx2 delay buffers of the
balancing, on the lower layers. The route stage's ECO therefore times the
routed engine on extracted wires, takes out every balancing delay buffer
whose delay no sink below it needs (each sink kept at or after the median of
the top's register sinks, plus 10 ps, plus its own offset of one step for
the output port registers), and then repairs hold and setup, with hold held 15 ps
above zero. The clocks of the hardened tiles are not touched. Its repairs
keep the extracted wires of the nets that they leave alone and estimate
each net that they create or reconnect by a Steiner tree on placement.
Timed on wire load models instead, the new nets hid a setup miss of
32.6 ps behind the hold cells of a fiber input (``final-engine-15``); with
the estimate the engine met setup by 31.1 ps (``final-engine-16``). The
estimate follows the straight line between pins, so a net that the router
takes round a tile comes out longer than the repair assumed: six scan
output nets of ``final-engine-16`` ran 213 to 281 um on M2 and M3 where the
repair had placed repeaters for about 150 um.

The tree builder puts the clock gates and SRAMs on a macro tree of their own
and balances it against the register tree with chains of delay buffers. In
the tile this left the sinks 197 to 343 ps after the clock pin at SS. The
flow therefore takes the SRAM clock pins off the clock before the tree is
built and joins each to the nearest leaf of the free-running register tree
afterwards. It then removes the builder's delay buffers and delays each
branch by the least that all of its sinks lack against the target, in steps
of one BUFx2, which brings the sinks within about 40 ps of each other. In the
tile the target is the latest sink. At the engine it is the fixed target
above, on both clocks, with the clock wires estimated at M7's resistance.

The tile clock pins are taken off the clock before the tree is built and
hung on the H-tree above, which the flow builds after the tree from six
BUFx16f stages in series: one at the middle of the trunk, one at the centre of the
band, one at the middle and one at the end of each half, one at the middle
of each quarter and one tap per column. A trunk buffer whose place lies
inside an exclusive fence joins that fence's group: the centre buffer stands
in the band register's fence, and legalized outside it, 12 um east at the
fence edge, it spread the eight tile pins over 19.6 ps at SS (``flat-5``).
The clock gates of both levels are
swapped for ICGx4 before balancing, since the RTL's ICGx1 drove the longer
gated branches with up to 170 ps of slew.

The tree builder copies a clock gate whose registers lie in far-apart groups
and places each copy by its group, but the copies share the one enable net.
At the engine the distributor's input gate got a copy at the west edge, 236
um from the gate that forms its enable, since the enable combines
``s_axis_fiber_tvalid`` at the west edge with the registered ``tready``, then
in the middle of the band (``final-engine-10``). Each clock gate whose enable is formed more than 50 um
away therefore gets its own copy of that logic (the last gate with more than
one input and the inverters after it), placed beside it before timing repair
(``gate_enable.tcl``).

A clock gate whose registers stand in two groups more than 100 um apart, each
of at least 8 registers, is copied before the tree is built, and each copy is
placed at the centre of its own group. Without the copy the builder hung the
distributor's input registers in the middle of the band on a branch that ran
70 um west and back, and two of its stages took 67 and 91 ps on the routed
wires, which set the port skew of ``final-engine-10``. Since the band
register stands in its fence, the input registers form one group, and in
``final-engine-11`` no gate was copied.

The top's cells fill 7% of the engine's free area. They are placed at a
target density of 0.35, since at 0.60 the cells near the east edge packed to
70% in 10 um bins.

Each scan chain keeps the flops of one clock branch together, so that it
crosses between gated and free branches only where a group starts or ends.

Power
-----

The engine is fed from the core's bump array, modelled as one feed point for
each rail every 50 um in each direction on the M9 straps, 98 a rail. M8 and
M9 carry only power. M7 straps feed the band and land on the tiles' M6
straps, which are the tiles' supply pins. Inside a tile, M5 straps reach
down to the M1 and M2 rails and to each SRAM's M4 supply pins.

.. list-table::
   :header-rows: 1

   * - Layer
     - Tile
     - Engine
   * - M1, M2
     - rails of 18 nm on every row
     - rails of 18 nm on every row
   * - M5
     - 0.12 um every 3.6 um a rail, every 1.08 um over the fence
       memories and result banks, and a pair over the last 0.5 um of every
       row that ends beside a macro or at the core edge
     - 0.12 um every 5.4 um a rail
   * - M6
     - 0.288 um every 5.4 um a rail, the supply pins
     - 0.288 um every 5.4 um a rail
   * - M7
     -
     - 0.62 um every 5.4 um a rail, the VSS and VDD straps 0.68 um apart
   * - M8, M9
     -
     - 1.5 um every 5 um a rail

The 3% static drop of each rail is shared: 0.75% inside the tile and 2.25%
at the top. The boundary is the set of landings, where an M7 strap of the
top crosses an M6 strap of the same rail over a tile. Every tile sees the
M7 straps at the same local points, because the tile pitch is a whole number
of strap periods. In tile coordinates the VSS straps of M7 are centred at
4.291 + 5.4k um and the VDD straps at 5.591 + 5.4k um, which gives 29
landings on each of the 28 M6 straps of a rail, 812 a rail. The tile's own
drop analysis is fed only at those points, so the drop along M6 between
landings is counted inside the tile. The engine's analysis loads each tile
with the tile's full workload power, SRAM estimates included, and its total
must equal eight tiles plus the top logic. The SRAM power is the estimate of
the requirements: 6 mW for each 256x128, 2 mW for each 256x32 and 0.5 mW for
each 64x21 at full rate.

The grids follow from the current that each feed point and each landing
carries, at the workload (74.7 mW a tile, 604.5 mW in all, at 0.7 V):

- A feed point carries 864 mA / 98 = 8.8 mA. M8 and M9 have 0.40 ohm a
  square at sign-off. A mesh of straps at a fraction f of each layer has
  0.40 / f ohm a square in its own direction, and the drop around a point
  feed grows with that resistance and with the logarithm of the feed pitch
  over the feed's size. Straps of 1.8 um every 25 um (f = 0.14) read 6.0%,
  and every 10 um (f = 0.36) 4.0%. Straps of 1.5 um every 5 um (f = 0.60)
  are as dense as the kit allows, since straps of 1 um or more need 1 um of
  spacing.
- The solver draws each tile's current on every M6 pin at the tile's centre
  line, 3.8 mA on each of the 28 pins of a rail. Each rail's M7 straps
  therefore stand 0.65 um from that line, where a pair 5.4 um apart put
  5.2 mV of drop in the M6 pins.
- A tile draws 107 mA a rail, 0.13 mA a landing on average. The fence
  memories draw 4.7 mA each from 5.5 x 11.2 um, through two M6 straps of a
  rail. With landings every 10.8 um, the M6 between a landing and a fence
  memory carried 1.5 mA over up to 5 um at 1.32 ohm/um, which was most of
  the tile's 1.17%. Landings every 5.4 um halve that length.
- A row that ends at a macro's halo is fed from one side only, along 18 nm
  rails of about 28 ohm/um for M1 and M2 together. Clock buffers at such
  ends draw 30 to 35 uA. M5 straps every 3.6 um keep that span under
  3.6 um, and still left a clock root buffer at a row end 3 um from the
  nearest strap, with 3.9 of the tile's 5.5 mV in M2. A strap pair over
  the last 0.5 um of each such row (13 pairs, none within 0.5 um of a
  regular strap) feeds that end directly: rebuilt on ``final-tile-8``'s
  layout and solved with sign-off's resistances, sources and power, the
  tile's worst drop fell from 0.791% to 0.561% on VDD, and VSS stayed at
  0.514% (a fence memory's M4 pins).

Both grids were tried by building them again on the routed databases of
``final-tile-5`` and ``final-engine-7`` and solving with sign-off's
resistances, sources and power: the tile read 0.51% and 0.54%, the engine
1.74% and 1.83%, a sum of 2.25% and 2.37% against 3% a rail.
The M7 straps were then narrowed from 1.0 to 0.62 um, since the kit's
widest M7 is 0.64 um. On the routed ``final-engine-12`` the engine read
2.212% and 2.241%, and with the tile's 0.791% and 0.514% the sum was 3.003%
on VDD and 2.755% on VSS. With the tile's row-end straps the sign-offs of
``final-tile-10`` and ``final-engine-13`` read 0.561% and 0.514% in the
tile and 2.211% and 2.239% at the engine, a sum of 2.772% on VDD and 2.753%
on VSS.

Scan and clock gating
---------------------

Every flop is on a scan chain, and every clock gate is an ICG cell behind
``spgemm_clock_gate`` with its test enable on ``scan_en``. A tile has four
chains, and the top has four of its own, three on ``clk`` and one on
``s_axil_aclk``. No chain mixes clocks. Engine chain 4t + c runs through tile
t's chain c, and chains 32 to 35 are the top's. The scan ports stand in the
RTL from the start, with the inputs unused and the outputs tied low until the
flow stitches the chains by location.
