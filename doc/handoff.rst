Hand-off note
=============

Mazama-PDV is handed over as one hard macro, level ``pdv``, for the two write channels of the data-path ASIC. This note gives the receiving team what it needs to place, clock, connect and test the block, and what the block does not yet meet. The release to integrate is release 1.4 (commit ``66baa9d``, run route-20), revision 2 of the block, with SIGNOFF PASS on both of its configurations and the release bars passed. Revision 2 adds the register FIRST_FAIL (see Revision 2 below) and was made by an ECO on release 1.3's routed database, so it keeps release 1.3's outline, pins, clocks and placement. Release 1.3 (commit ``512df4b``, run route-19) remains the release of revision 1. The figures here come from route-19, the release run of release 1.3, where revision 2 does not change them, and the section Revision 2 gives those that it changes. The Specification, Interface and Integration notes hold the full rules.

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

``make views`` writes the GDS, the abstract LEF, Liberty timing models of ``func`` at SS, TT and FF and of ``shift`` at SS and FF, the final netlist with its scan chains, one SPEF and the SDC of ``func`` and ``shift`` into ``build/views/``, and ``make views-read`` loads the LEF and each model in a one-instance parent as chip integration will, reads the GDS with KLayout and reads each mode's SDC on the netlist (run route-19, see Integration notes, Views). The ``shift`` models time the scan ports, and the ``func`` models every other port. The kit has no layout for the SRAM macros, so the GDS holds them as empty cells, and the parent merges the memories' own layouts in their place. The timing models are nominal. They carry neither the 5% OCV derate nor the 10% derate of the SRAM macros, whose own views are typical only, so the parent applies both. The models must be timed with propagated clocks, because they carry the block's clock insertion in every arc.

Clocks
------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz in ``func``, both at 200 MHz from the tester in ``shift``. They have no phase relation. The mean clock arrival at the registers, midway between early and late, is:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``clk``
     - 303 ps
     - 174 ps
   * - ``pclk``
     - 129 ps
     - 75 ps

The port registers of ``clk`` lie within 24 ps of that mean at SS and 16 ps at FF. The parent balances its own registers that meet the block's ports against these figures.

Scan
----

Sixteen chains shift on ``scan_en`` high, 15 on ``clk`` (490 or 491 flops) and one on ``pclk`` (110 flops), at the tester's 200 MHz. Each scan flop shifts the inverse of its scan input. All clock gates pass the clock while ``scan_en`` is high, and ``scan_out`` is low while it is low. ``scan_en`` reaches its 7,570 scan enables and clock gate test enables through a planned tree of 372 buffers in 8 levels, 3,032 ps after the tester's clock edge at SS at the latest, with its 2 ns input budget, so the tester must hold ``scan_en`` steady for one tester period (5 ns) after each change before the next shift or capture edge. ``make scan-check-final`` shifts a pattern through every chain of the final netlist.

Power and Vt
------------

Power is given for the standard cells at TT over the streaming window of the workload, computed on the final netlist (``make power-breakdown``). The sign-off power of the whole block, 87.8 mW, adds the macros with the estimates of the sign-off limits, and the IR drop is computed at it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - standard-cell power at TT, streaming window of the workload
     - 19.94 mW (flops 7.45, clock tree 4.77, logic 5.48, other buffers 1.83, hold buffers 0.28, clock gates 0.13 mW)
     - route-19, ``make power-breakdown``
   * - the same over the idle stretch (both reference buffers full, next word waiting)
     - 0.84 mW, 4.2% of streaming, against at most 15%
     - route-19, ``make idle-power``
   * - standard-cell leakage at TT and at SS
     - 0.016 mW and 0.181 mW
     - route-19, ``make power-breakdown``
   * - macro power and leakage at TT (the kit's Liberty, no estimate)
     - 49.71 mW and 1.29 mW
     - route-19, ``make power-breakdown``
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.33% and 1.33% of the supply, against at most 2%, worst at the coverage macros of banks 3 and 1 (buffer 0, x = 103.8 um)
     - route-19, sign-off run
   * - RVT
     - 53,236 cells (90.6%), 7,305.6 um2 (89.6%)
     - route-19, ``make check-vt``
   * - LVT
     - 5,506 cells (9.4%), 848.1 um2 (10.4%): the clock tree, the clock gates, and the cells on paths without slack for RVT
     - route-19, ``make check-vt``
   * - SLVT
     - none
     - route-19, ``make check-vt``

Revision 2
----------

Release 1.4 is release 1.3's routed database with ECO 1 (``make eco1``): 18 FIRST_FAIL registers as scan flops on leaves of the free clock of ``u_regs``, 111 gates of ``eco/first_fail_logic.v`` and 19 buffers of the resizer, 148 cells in all. No cell of release 1.3 was removed or moved, and the clock tree kept its buffers and places (``frozen``). The sign-off configuration of revision 2 is ``signoff/pdv_eco1.toml``, and its views are written and read back as release 1.3's are (``make eco1-own-checks``, into ``build/eco1/views/``). The figures that change, from route-20:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (route-19)
     - Release 1.4 (route-20)
   * - cells, cell area
     - 58,742, 8,153.7 um2
     - 58,890, 8,174.5 um2
   * - standard-cell power at TT, own measure and sign-off measure
     - 19.94 mW, 20.03 mW
     - 19.98 mW, 20.06 mW
   * - idle power
     - 0.84 mW, 4.2%
     - 0.88 mW, 4.4%
   * - clock network power, clock pin slew at TT
     - 4.90 mW, 33.2 ps
     - 4.91 mW, 34.7 ps
   * - subtree skew at SS / FF, port-flop skew at SS / FF
     - 34.1 / 22.1 ps, 23.8 / 16.4 ps
     - 34.6 / 22.3 ps, 23.8 / 17.3 ps
   * - setup at SS in ``func`` and in ``shift``, hold at FF
     - +10.1 ps, +271.5 ps, +5.1 ps
     - +10.1 ps, +160.4 ps, +5.1 ps
   * - scan chains 13 and 14
     - 491 and 491 flops
     - 501 and 499 flops
   * - ``scan_en``, latest scan enable at SS
     - 7,570 enables, 3,032 ps
     - 7,588 enables, 3,080 ps

``shift`` setup at SS falls to +160.4 ps on the new path from the APB address register through the address decode to FIRST_FAIL, a path that ``func`` bounds by its 1 ns crossing limit. The LEF is release 1.3's except one obstruction: release 1.3's covers the SLVT implant layers, from three SLVT fill cells that its fill had placed and that ECO 1's fill did not place again. The timing models differ from release 1.3's by the few ps of the new clock loads and wires.

Status
------

In route-20, ``make signoff`` gave SIGNOFF PASS on release 1.3's configuration and on revision 2's, and ``signoff run --release`` passed on both in the same checkout. For release 1.3 (route-19, which route-20 repeated) setup is +10.1 ps at SS in ``func`` and +271.5 ps in ``shift``, hold +24.8, +13.5 and +5.1 ps at SS, TT and FF, clock-pin slew 33.2 ps at TT, IR drop 1.33%, DRC and LVS clean, and the routed netlist proved equal to the RTL and passing every bench run (sustained 2.977 shots per cycle, peak 4.000, worst latency 89 cycles, the same as the RTL). Standard-cell power is 20.03 mW in the sign-off measure against the goal of at most 20.65 mW, and the clock network draws 4.90 mW. The project's own checks all pass on the final database (scan shift on all 16 chains, four-state reset, idle power, power breakdown, Vt mix, clock skew between subtrees and at the port registers, ``scan_en`` timing, the views read back). The leakage recovery spends setup slack down to 10 ps at SS, and hold at FF is repaired on the routed database to 5 ps, which is all the block keeps for the parent's own timing. The README gives the verdict of the latest run and the list of open items.

Known weaknesses
----------------

A run of empty fields straight ahead of a tile end delays that tile's record past the 96-cycle rule, in both revisions: 27 empty fields packed four trailers to a beat gave 135 cycles (``make trailer-latency``, which fails). Field records leave one every five cycles, and the port accepts the tile end while trailers are still queued.

Four mutants of the RTL survive the mutant runs, and no test at the ports can catch them (run mutants-2). A write-mask bit stuck at 1 and the scatter-combine's bank 2 mask register never loading both make a bank write back lanes that no shot reached with their own value. The memory clock inverted shifts results by one cycle within the latency bound. The memory gate's hold counter stuck keeps the memory clock running through idle stretches, which costs power only.

An APB write that completes without error is kept, unless a core reset starts within the last three ``pclk`` cycles and five ``clk`` cycles before its completion (Interface, APB access at a core reset). No synchronizer can report such a reset in time, so software that must know reads the register back after a core reset.

Standard-cell power is 12.8% below release 1.1. Most paths at SS end near the 10 ps margin that the leakage recovery keeps, so a parent's flat timing that reads the block's paths a few ps slower than the block alone leaves less room than in release 1.1 (+21.4 ps).
