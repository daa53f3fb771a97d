Hand-off note
=============

Mazama-PDV is handed over as one hard macro, level ``pdv``, for the two write channels of the data-path ASIC. This note gives the receiving team what it needs to place, clock, connect and test the block, and what the block does not yet meet. Every figure comes from run route-13, which is ``make signoff`` on a clean checkout of commit ``b5fabe6``, unless another run is named. The Specification, Interface and Integration notes hold the full rules.

Outline and pins
----------------

The block is 206.442 x 139.050 um (28,706 um2), with a core of 202.122 x 134.730 um inside a 2.16 um margin. The outline was frozen with the RTL and is placed by the flow whatever synthesis gives. Signal pins are on M4 (west and east edges) and M5 (north edge), and the supply pins ``VDD`` and ``VSS`` are 19 straps each on M9, every 10.8 um. The block routes signals on M2 to M7 and uses M8 and M9 for power only.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - shot and reference streams
     - 388
   * - east
     - result stream, ``irq``, APB4 slave, ``pclk``, ``presetn``
     - 157
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 35

Views
-----

``make views`` writes the GDS, the abstract LEF, Liberty timing models at SS, TT and FF, the final netlist with its scan chains, one SPEF and the SDC of ``func`` and ``shift`` into ``build/views/``, and ``make views-read`` loads the LEF and the three models in a one-instance parent as chip integration will, reads the GDS with KLayout and reads each mode's SDC on the netlist (run route-13, see Integration notes, Views). The kit has no layout for the SRAM macros, so the GDS holds them as empty cells, and the parent merges the memories' own layouts in their place. The timing models are nominal. They carry neither the 5% OCV derate nor the 10% derate of the SRAM macros, whose own views are typical only, so the parent applies both. The models must be timed with propagated clocks, because they carry the block's clock insertion in every arc.

Clocks
------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz in ``func``, both at 200 MHz from the tester in ``shift``. They have no phase relation. The mean clock arrival at the registers, midway between early and late, is:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``clk``
     - 308 ps
     - 178 ps
   * - ``pclk``
     - 129 ps
     - 77 ps

The port registers of ``clk`` lie within 43 ps of that mean at SS and 47 ps at FF. The parent balances its own registers that meet the block's ports against these figures.

Scan
----

Sixteen chains shift on ``scan_en`` high, 15 on ``clk`` (490 or 491 flops) and one on ``pclk`` (110 flops), at the tester's 200 MHz. Each scan flop shifts the inverse of its scan input. All clock gates pass the clock while ``scan_en`` is high, and ``scan_out`` is low while it is low. ``scan_en`` reaches its 7,570 scan enables and clock gate test enables 4,356 ps after the tester's clock edge at SS at the latest, with its 2 ns input budget, so the tester must hold ``scan_en`` steady for one tester period (5 ns) after each change before the next shift or capture edge. ``make scan-check-final`` shifts a pattern through every chain of the final netlist.

Power and Vt
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - standard-cell power at TT, streaming window of the workload
     - 22.86 mW
     - route-13, ``make idle-power``
   * - the same over the idle stretch (both reference buffers full, next word waiting)
     - 1.10 mW, 4.8% of streaming, against at most 15%
     - route-13, ``make idle-power``
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.33% and 1.34% of the supply, against at most 2%, worst at the coverage macros of banks 3 and 1 (buffer 0, x = 103.8 um)
     - route-13, sign-off run
   * - SLVT
     - 259 cells (0.4%), 29.0 um2
     - route-13, ``make check-vt``
   * - LVT
     - 59,256 cells (99.6%), 8,283.8 um2
     - route-13, ``make check-vt``
   * - RVT
     - none, the flow loads LVT and SLVT only
     - route-13, ``make check-vt``

Status
------

``make signoff`` on a clean checkout of commit ``b5fabe6`` (run route-13) gave SIGNOFF PASS: setup +21.4 ps at SS in ``func`` and +410.0 ps in ``shift``, hold +20.3, +11.7 and +5.3 ps at SS, TT and FF, clock-pin slew 39.1 ps at TT, IR drop 1.34%, DRC and LVS clean, and the routed netlist proved equal to the RTL and passing every bench run (sustained 2.977 shots per cycle, peak 4.000, worst latency 89 cycles, the same as the RTL). The project's own checks pass on the final database (scan shift on all 16 chains, four-state reset, idle power, Vt mix, ``scan_en`` timing, the views read back), except one. The skew between gated subtrees is 53.4 ps against the 40 ps budget of the Specification. Every path between the subtrees meets setup and hold, and the item stands in the pending list with its cause. Hold at FF is repaired on the routed database to 5 ps, which is all the block keeps for the parent's own timing. The README gives the verdict of the latest run and the list of open items.

Known weaknesses
----------------

Four mutants of the RTL survive the mutant runs, and no test at the ports can catch them (run mutants-2). A write-mask bit stuck at 1 and the scatter-combine's bank 2 mask register never loading both make a bank write back lanes that no shot reached with their own value. The memory clock inverted shifts results by one cycle within the latency bound. The memory gate's hold counter stuck keeps the memory clock running through idle stretches, which costs power only.

An APB write that completes without error is kept, unless a core reset starts within the last three ``pclk`` cycles and five ``clk`` cycles before its completion (Interface, APB access at a core reset). No synchronizer can report such a reset in time, so software that must know reads the register back after a core reset.

The scan_en tree is a chain of placement buffers about 1.8 ns deep at SS. It meets the 5 ns shift period with margin, but a faster tester clock would need a balanced tree.
