Integration notes
=================

Mazama-PDV is delivered as one hard macro, level ``pdv``, which the data-path ASIC places twice, one instance for each write channel. Each instance takes the shot and reference streams of its channel from the data-path splitter on its west edge, and has its result stream, interrupt and APB4 slave on its east edge. Ports, records, registers and resets are specified in Interface. Release 1.6 is revision 4 of the block (ID 0x50445604), which holds a tile end at the port until the result queue has room for its record and those ahead of it (Interface, Stream order and flow control). Release 1.5 is revision 3 (ID 0x50445603), which keeps the first-shot search across CTRL ``enable`` writes and accepts field trailers while a tile is being compared (Interface, Registers). Release 1.4 is revision 2 (ID 0x50445602), which added the read-only register FIRST_FAIL at 0x024, and releases 1.0 to 1.3 are revision 1 (ID 0x50445601, an error at 0x024). All four have the same outline, pins and clocks, and software tells them apart by ID.

Views
-----

``make views`` writes the hand-off views of the routed block into ``build/views/``. They are written from the final database of the work folder as it stands, and the flow runs first only when there is no final database. The views are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Corner or mode
     - Written by
   * - layout
     - ``pdv.gds``
     -
     - the flow's final GDS, copied. The SRAM macros are empty cells, because the kit has no layout for them.
   * - abstract
     - ``pdv.lef``
     -
     - ``write_abstract_lef -bloat_occupied_layers``, with the signal pins on M4 and M5, ``VDD`` and ``VSS`` on M9, and each layer that the block uses obstructed over its whole outline
   * - timing model
     - ``pdv_ss.lib``, ``pdv_tt.lib``, ``pdv_ff.lib``
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), all in ``func``
     - ``write_timing_model`` with the routed parasitics, in one OpenROAD session for each corner
   * - timing model
     - ``pdv_shift_ss.lib``, ``pdv_shift_ff.lib``
     - SS and FF, both in ``shift``
     - as the ``func`` models, from the ``shift`` constraints
   * - netlist
     - ``pdv.v``
     -
     - ``write_verilog`` without the physical-only cells, scan chains included
   * - constraints
     - ``pdv_func.sdc``, ``pdv_shift.sdc``
     - ``func``, ``shift``
     - ``write_sdc`` after the mode's constraints are read, ``scan_en`` held low in ``func`` and timed in ``shift``. The port delays refer to the clock pin of the register nearest the mean clock arrival.
   * - parasitics
     - ``pdv_ss.spef``, ``pdv_tt.spef``, ``pdv_ff.spef``
     - one extraction for all three
     - the flow's SPEF from OpenRCX, copied under three names

Each timing model is written in a session that has loaded only its own corner's libraries, since with several corners loaded the timing model takes the slow corner's clock-to-output at the fast corner too and hides hold misses in the parent. The models are written from their mode's constraints without the ``set_driving_cell``, because the timing model would count the clock port's driving cell into every arc. The parent applies its own drive at these pins. Each library is named after its file (``pdv_shift_ss`` in ``pdv_shift_ss.lib``).

An input that reaches a register has a setup and a hold constraint to its clock, and an output has one clock-to-output table over its load. ``clk`` and ``pclk`` carry a minimum and a maximum clock tree path, which are the earliest and the latest clock arrival at the registers. The block's insertion delay is part of every arc, so the parent must time the models with propagated clocks. With ideal clocks the STA takes the clock tree path out of the arcs, as it does for a block before the parent's tree is built. ``VDD`` and ``VSS`` are supply pins at the corner's voltage. The tool writes them as signal inputs, and ``make views`` rewrites them.

.. list-table::
   :header-rows: 1

   * - Clock tree path, rising edge
     - SS
     - TT
     - FF
   * - ``clk``, minimum and maximum
     - 216.9, 310.2 ps
     - 157.0, 227.8 ps
     - 123.7, 182.8 ps
   * - ``pclk``, minimum and maximum
     - 96.5, 128.3 ps
     - 72.3, 95.1 ps
     - 58.8, 76.3 ps

These figures are from the ``func`` views of run route-19, which ``make signoff`` writes and reads back (``make views-read``). Run views-1 first read the views of route-6 and is recorded with its findings.

Some ports carry no arc. ``apb_paddr[1:0]``, ``apb_pprot``, ``apb_pstrb[3:2]`` and ``apb_pwdata[31:16]`` are connected to nothing inside the block. In the ``func`` models ``scan_en`` and ``scan_out`` have no arc, because ``scan_en`` is held low in ``func``, while ``scan_in`` keeps the setup and hold constraints of the first flop of its chain. ``rst_n`` and ``presetn`` have only the setup constraints of their bound of one core period, and they have no budget in Port timing.

The ``shift`` models are for the scan ports, and the parent times the functional ports with the ``func`` models. In ``shift``, ``scan_en`` is timed rather than held, so a ``shift`` model differs from the ``func`` model of its corner at ``scan_en`` and ``scan_out`` only:

.. list-table::
   :header-rows: 1

   * - Port
     - Arcs in the ``shift`` models
   * - ``scan_in[14:0]``, ``scan_in[15]``
     - setup and hold to ``clk`` and to ``pclk`` respectively, the same as in ``func``
   * - ``scan_out[14:0]``, ``scan_out[15]``
     - clock-to-output from ``clk`` and from ``pclk`` respectively, and a combinational arc from ``scan_en`` through the ``scan_out`` gate
   * - ``scan_en``
     - setup and hold to ``clk`` and to ``pclk``
   * - ``clk``, ``pclk``
     - the same minimum and maximum clock tree path as in the ``func`` model

The following parts of the views are estimates:

- The timing models are nominal. ``write_timing_model`` sets the constraints' derates aside while it builds a model, so neither the 5% derate for on-chip variation nor the 10% derate of the SRAM macros is in the arcs. At SS the derates raise the setup constraint of ``res_ready`` from 150.6 to 184.1 ps (run views-1). The block's port paths are checked with the derates against the budgets of Port timing by the block's own sign-off, and the parent applies its own derates to the models.
- The SRAM macros have Liberty views only at the typical corner, and are timed with them at SS and FF as well. Their own delays carry a 10% derate in the block's constraints, and none in the timing models.
- An output's clock-to-output is the late arrival only. Hold at the parent's registers behind the block's outputs is checked with that late arrival, which is optimistic.
- ASAP7 has a single set of extraction rules, so the parasitics are nominal, the same at every corner, and the three SPEF files are identical.

``make views-read`` reads the views back as the parent does. The LEF and the timing models are read in one OpenROAD session for each corner. The session reads the kit's technology and standard-cell LEF, the block's LEF, the corner's standard-cell Liberty and the block's model, links a top level with one instance of ``pdv`` whose ports all reach top-level ports, and places the block inside a die. The clocks are propagated, the parent's port registers are clocked midway between the minimum and the maximum clock tree path of the model, each input is driven at its outside delay after them, and each output is loaded with 10 fF. The corner check fails if a view cannot be read, if the two views do not carry the same ports with the same directions, if a pin group is missing or lies off its edge, if an edge holds another number of pins than Pins gives, if a supply pin is not on M9 alone, if a connected port bit of Port timing has no arc, if a port group uses more than its block share, or if input hold needs an outside delay above 0 ps. Each ``shift`` model is read the same way in a session of its own at SS and FF. The clocks have the tester period of 5 ns, and ``scan_in``, ``scan_out`` and ``scan_en`` have the 2 ns outside delay of the scan ports. The ``shift`` check fails if a ``scan_in`` bit has no setup or hold arc to the clock of its chain, if a ``scan_out`` bit has no clock-to-output arc from that clock or no arc from ``scan_en``, if ``scan_en`` has no setup or hold arc to ``clk``, if a clock carries no clock tree path, if a path uses more than its share, or if input hold needs an outside delay above 0 ps. The path from ``scan_en`` to ``scan_out`` passes both outside delays, so the block's share of it is 970 ps. KLayout reads the GDS, which must hold the single top cell ``pdv`` with a bounding box from the origin equal to the SIZE of the LEF, a cell with geometry for every master of the netlist view, each master placed in the top cell as often as the netlist instantiates it, and routing shapes on every metal layer that the LEF obstructs and on the via layers between them. Fill, tap and decap cells are not in the netlist and are counted apart. The kit has no layout for the SRAM macros (``fakeram7_64x256`` and ``fakeregfile_64x64``), and the flow streams them as empty cells, which the check allows for those masters only and names in its output. The parent must merge the memories' own layouts in their place. Each mode's SDC is read in an OpenROAD session of its own, on the netlist view linked with the SS Liberty of the standard cells and the macros, after the mode's source constraints have been read on the same netlist for reference. The source is read with the block's SPEF and the built tree, so that its port budgets take the same reference pins as when the views were written. Both sets are written out again by the same writer and compared line for line. The SDC check fails on any warning or error of the reader, on a clock that is missing or has another period than in the source constraints, on another case value of ``scan_en``, on a port that loses an input or output delay, on a port delay with another value or reference pin, and on any other written line that the two sets do not share. On route-15 the ``func`` set gave 1,722 lines and the ``shift`` set 1,756, with no difference. ``make views-read-bad`` shows the checks failing on a LEF without ``shot_valid``, on an SS model without the setup arc of ``res_ready``, on an SS ``shift`` model without the setup arc of ``scan_in[0]``, on a GDS whose top cell is renamed, on a GDS 1 um wider than the LEF, on the empty SRAM cells when they are not allowed, on a ``func`` SDC in which ``shot_valid`` is misspelt once, and on a ``func`` SDC in which the maximum input delay of ``shot_valid`` is 5 ps over the source.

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

``clk`` and ``pclk`` have no phase relation. The insertion delay of each clock is taken from the routed run. It is carried in the Liberty views and given in the README with that run. In run route-19, the mean clock arrival at the registers, midway between early and late, was:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 303 ps
     - 220 ps
     - 174 ps
   * - ``pclk``
     - 129 ps
     - 95 ps
     - 75 ps

The parent balances its own registers that talk to this block's ports against these figures. The port registers of ``clk`` lie within 24 ps of the mean at SS and 16 ps at FF.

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
     - not synchronized. It is held at 0 by case analysis in ``func``. In ``shift`` it is timed from ``clk`` with the 2 ns budget of the scan ports, and its paths to ``pclk`` registers are bounded by the tester period
     - must be low in functional operation, and in ``shift`` must change within the budget given in Scan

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

In revision 4 the bound also holds behind field trailers. The port takes a beat only while the result queue has room for every tile end and trailer that the block holds and for the next beat's (Interface, Stream order and flow control), so a tile end's count starts once room is assured. Once a tile record and one more tile end or trailer of a field with shots are counted, the port holds ``shot_ready`` low, whatever the next beat holds, until a record leaves, about 90 cycles after that tile end was taken. A field's trailer right behind its last tile end does this at every field end.

In revision 3 (release 1.5) the port took such a tile end at once, and its record could leave up to 114 cycles after its beat.

Revisions 1 and 2 (releases 1.3 and 1.4) miss the bound behind a run of field trailers, since they accept a trailer only once every tile end ahead of it has finished its compare pass and then one every five cycles. Eleven trailers between two tile ends taken 80 cycles apart delay the second tile's record to 141 cycles after its beat (``make trailer-latency``).

Scan
----

``scan_en`` high selects scan shift on 16 chains. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``pclk``, both driven by the tester at 200 MHz. All clock gates pass the clock while ``scan_en`` is high. Each scan flop shifts the inverse of its scan input, so a chain of odd length returns the inverse of the bit shifted in. ``scan_out`` is low while ``scan_en`` is low. Chain lengths are fixed by scan insertion and are given in the README with the run that made the netlist. In revision 3 (release 1.5) chains 0 to 14 hold 504 or 505 flops and chain 15 holds 110. The longest chain, 505 flops, shifts in 2.525 us at 200 MHz. Revision 2 had chains 13 and 14 of 501 and 499 flops and the others of 490 or 491, and revision 1 chains of 490 or 491.

``scan_en`` is held at 0 by case analysis in ``func``. In ``shift`` it is timed from ``clk`` with the 2 ns budget of the scan ports, and its paths to ``pclk`` registers are bounded by the tester period, so its tree must settle at every scan enable and every clock gate's test enable within the tester period, after the last shift edge and after the capture edge. ``scan_en`` is a buffer tree planned from its port. In run route-21 it arrived at its 7,785 pins between 767 and 3,035 ps after the tester's clock edge at SS, budget included, with 753.2 ps of setup slack (``make scan-enable-timing``). The tester must therefore change ``scan_en`` no later than 2 ns after a clock edge and give it one full tester period to settle before the next edge. The ``scan_out`` gates take ``scan_en`` from the top of its tree, so ``scan_out`` follows it within the same budget.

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
