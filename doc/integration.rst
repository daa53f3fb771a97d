Integration notes
=================

Mazama-PDV is delivered as one hard macro, level ``pdv``, which the data-path ASIC places twice, one instance for each write channel. Each instance takes the shot and reference streams of its channel from the data-path splitter on its west edge, and has its result stream, interrupt and APB4 slave on its east edge. Ports, records, registers and resets are specified in Interface.

Views
-----

``make views`` builds every hand-off view from the routed database and writes it to ``build/views/``. The views are not kept in the repository and are rebuilt from a checkout.

Each Liberty view is written in a session that has loaded only its own corner's libraries, since with several corners loaded the timing model takes the slow corner's clock-to-output at the fast corner too and hides hold misses in the parent. The views are written from the ``func`` constraints without their ``set_driving_cell`` on the inputs, because the timing model would count the clock port's driving cell into every arc. The parent applies its own drive at these pins. ASAP7 has one set of extraction rules, so the SPEF of each corner is the same file under three names.

.. list-table::
   :header-rows: 1

   * - View
     - Corners or modes
     - Contents
   * - GDS
     -
     - layout of the block, with the SRAM macros as empty cells because the kit has no layout for them
   * - LEF
     -
     - abstract with pins, obstructions and the supply pins on M9
   * - Liberty
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C)
     - timing model of the routed block, clock insertion delays included
   * - netlist
     -
     - final Verilog netlist with scan chains
   * - SDC
     - ``func``, ``shift``
     - the block's constraints, one file per mode
   * - SPEF
     -
     - parasitics of the routed block, from the single ASAP7 extraction set

The macros inside have Liberty only at the typical corner and are timed with a 10% derate, so timing at the macros in these views is an estimate.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - west
     - ``shot_data``, ``shot_valid``, ``shot_ready``, ``ref_data``, ``ref_valid``, ``ref_ready``
     - 388
     - M4
   * - east
     - ``res_data``, ``res_valid``, ``res_ready``, ``irq``, ``pclk``, ``presetn``, all ``apb_*``
     - 157
     - M4
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35
     - M5

The reference pins are at the south end of the west edge, with the shot pins north of them. ``clk`` enters at the middle of the north edge.

Power
-----

The supply pins ``VDD`` and ``VSS`` are straps on M9. M8 and M9 carry only power inside the block, and its signals use M2 to M7. The straps on M7, M8 and M9 repeat every 10.8 um, one ``VDD`` and one ``VSS`` strap in each period, 0.544 um wide on M7 and 1.6 um wide on M8 and M9. The parent's bumps or straps can land on any of the M9 straps.

The static IR drop inside the block is held to at most 2% of the supply per rail, from its M9 pins down to the cells and macros. Drops of the levels add along the supply path, so the chip's limit is divided between the levels. The parent must budget this block's own drop, and keep the drop of its own grid to the block's pins within what remains. The block's measured drop is given in the README with the run that made it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in ``func``
     - Period in ``shift``
   * - ``clk``
     - north
     - 1.000 ns
     - 5.000 ns
   * - ``pclk``
     - east
     - 10.000 ns
     - 5.000 ns

``clk`` and ``pclk`` have no phase relation. The insertion delay of each clock is taken from the routed run. It is carried in the Liberty views and given in the README with that run. In run route-5, the mean clock arrival at the registers, midway between early and late, was:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 316 ps
     - 231 ps
     - 183 ps
   * - ``pclk``
     - 128 ps
     - 95 ps
     - 76 ps

The parent balances its own registers that talk to this block's ports against these figures. The port registers of ``clk`` lie within 32 ps of the mean at SS.

Asynchronous inputs
-------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Inside the block
     - Parent
   * - ``rst_n``
     - two-flop synchronizers in the ``clk`` and ``pclk`` domains
     - may switch at any time, must stay low across at least two rising edges of a running ``clk``
   * - ``presetn``
     - two-flop synchronizer in the ``pclk`` domain
     - may switch at any time, must stay low across at least two rising edges of a running ``pclk``
   * - ``scan_en``
     - not synchronized, set by case analysis in each mode
     - must be low in functional operation and change only while ``clk`` and ``pclk`` are stopped

No other input is synchronized. The stream ports must be driven and sampled on the same ``clk`` as the block, and the APB signals on ``pclk``, within the budgets of Port timing. The parent needs no synchronizer of its own on any port.

Reset sequencing
----------------

At power-up both resets are held low while both clocks run, and they may be released in either order. The core is ready about 66 ``clk`` cycles after ``rst_n`` rises, when its clearing pass is done, and STATUS ``ready`` then reads 1. Every APB access before that completes with an error. Software then writes THRESHOLD and IRQ_ENABLE, the parent presents both streams from the start of a field, and CTRL ``enable`` is set last.

A core reset alone discards everything in flight and clears CTRL ``enable``. The parent must restart both streams at the start of a field before it sets ``enable`` again, because reference beats carry no tile boundary. An APB access that meets the reset completes with an error.

An APB reset alone resets only the APB slave. The core keeps running, and the streams need no restart. An access in flight is abandoned without a response and has been performed at most once, so software that needs to know reads the register back.

Streams
-------

Reference tiles must arrive in the order of the tile ends, 128 beats a tile, with no marker between tiles. The block stores two tiles ahead and holds ``ref_ready`` low for a third. A tile end is accepted only once its reference tile is complete, so a reference stream that falls behind stalls the shot stream.

The 96-cycle latency bound holds for tile ends taken at the port at least 80 cycles apart (see Interface, Performance). A stream in steady state meets this rule, because each tile needs 128 reference beats. A closer tile end waits for the compare pass of the one ahead.

Scan
----

``scan_en`` high selects scan shift on 16 chains. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``pclk``, both driven by the tester at 200 MHz. All clock gates pass the clock while ``scan_en`` is high. Each scan flop shifts the inverse of its scan input, so a chain of odd length returns the inverse of the bit shifted in. ``scan_out`` is low while ``scan_en`` is low. Chain lengths are fixed by scan insertion and are given in the README with the run that made the netlist.

Port timing
-----------

Every input is modelled as driven by ``BUFx4_ASAP7_75t_L`` and every output as loaded with 10 fF. The parent owns the outside delay of each port. The block owns the rest of the period less 30 ps of setup uncertainty, counted from the mean clock arrival at its port registers. Each ready signal takes the delay of its stream, because it crosses the same distance.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Outside delay
     - Block share
   * - ``shot_data``, ``shot_valid``
     - in
     - ``clk``
     - 450 ps
     - 520 ps
   * - ``shot_ready``
     - out
     - ``clk``
     - 450 ps
     - 520 ps
   * - ``ref_data``, ``ref_valid``
     - in
     - ``clk``
     - 500 ps
     - 470 ps
   * - ``ref_ready``
     - out
     - ``clk``
     - 500 ps
     - 470 ps
   * - ``res_ready``
     - in
     - ``clk``
     - 400 ps
     - 570 ps
   * - ``res_data``, ``res_valid``, ``irq``
     - out
     - ``clk``
     - 400 ps
     - 570 ps
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - in
     - ``pclk``
     - 4.0 ns
     - 5.97 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``pclk``
     - 4.0 ns
     - 5.97 ns
   * - ``scan_in``, ``scan_out`` in ``shift``
     - in, out
     - ``clk``, ``pclk``
     - 2.0 ns
     - 2.97 ns
