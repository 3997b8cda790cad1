Integration notes
=================

The engine is delivered as one hardened block, ``spgemm_engine``, built from
eight instances of the hardened tile ``spgemm_tile``. This chapter lists what
the core integration team receives and what it must provide.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Source
   * - GDS, LEF
     - ``make signoff`` writes them from the routed databases of both levels
   * - Liberty
     - One file per corner, each written in a session with that corner alone
   * - Netlists
     - The final netlist of each level, with the tile as a cell of the engine
   * - SPEF
     - Extracted per level and corner, the tile's read under each instance
       path
   * - SDC
     - ``constraints/spgemm_engine_func.sdc`` and
       ``constraints/spgemm_engine_shift.sdc``

Clocks
------

``clk`` and ``s_axil_aclk`` must come from one source. ``s_axil_aclk`` is
``clk`` divided by 2, with its rising edges on every other rising edge of
``clk`` at the pins, and there is no synchronizer between the two domains.
In scan shift both pins carry the same 100 MHz waveform. The engine's port
registers are balanced to the neighbors' insertion delay of 595 ps at SS,
and every sink lies within 595 ps of the ``clk`` pin.

Resets
------

Both resets are synchronous and active low. A pulse of ``rst_n`` of any
length is stretched inside the engine, so the producer and the consumer may
see ``s_axis_fiber_tready`` and ``m_axis_result_tvalid`` low for up to 16
cycles after ``rst_n`` rises. After a reset, the producer starts every load
again with ``tuser[1]`` set on its first beat.

Producer rule
-------------

The first beat of a load to a tile that already holds two loads waits in the
engine's input register, with ``tready`` low, until the tile frees a fiber
set. That blocks every other tile's beats behind it. A producer avoids it by
opening a tile's load n + 2 only after beat 0 of that tile's result packet n
has left, or after reading the tile's free-set bit in ``STATUS``.

Power
-----

The engine draws its supply from the core's bump array on the M9 straps.
The static drop of the engine's own grid is budgeted at 2.25% of the supply
and that of each tile at 0.75%, measured from the points where the engine's
M7 straps land on the tile's M6 straps.
