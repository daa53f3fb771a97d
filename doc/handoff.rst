Hand-off note
=============

Mazama-PDV is handed over as one hard macro, level ``pdv``, for the two write channels of the data-path ASIC. This note gives the receiving team what it needs to place, clock, connect and test the block, and what the block does not yet meet. The layout to integrate is revision 4 of the block on run route-24. Revision 4 is not signed off: ``make check-clocks`` misses the 40 ps skew budget between the gated subtrees and the free clock on route-24 (64.7 ps at SS), and ``make signoff`` has not run on a clean checkout of revision 4 (Status). Revision 4 holds a tile end at the port until the result queue has room for its record and those ahead of it, so that it meets the 96-cycle latency rule with the result queue full (see Revisions below). It is a layout in the frozen outline, with the pins and clocks of releases 1.0 to 1.5, and not a release. The last release, release 1.5 (commit ``a1ac941``, run route-21), is revision 3 and is not signed off, because it misses the latency rule when its result queue is full of field records. The figures here come from route-24. The Specification, Interface and Integration notes hold the full rules.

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

``make views`` writes the GDS, the abstract LEF, Liberty timing models of ``func`` at SS, TT and FF and of ``shift`` at SS and FF, the final netlist with its scan chains, one SPEF and the SDC of ``func`` and ``shift`` into ``build/views/``, and ``make views-read`` loads the LEF and each model in a one-instance parent as chip integration will, reads the GDS with KLayout and reads each mode's SDC on the netlist (run route-24, see Integration notes, Views). The ``shift`` models time the scan ports, and the ``func`` models every other port. The kit has no layout for the SRAM macros, so the GDS holds them as empty cells, and the parent merges the memories' own layouts in their place. The timing models are nominal. They carry neither the 5% OCV derate nor the 10% derate of the SRAM macros, whose own views are typical only, so the parent applies both. The models must be timed with propagated clocks, because they carry the block's clock insertion in every arc.

Clocks
------

``clk`` runs at 1.0 GHz and ``pclk`` at 100 MHz in ``func``, both at 200 MHz from the tester in ``shift``. They have no phase relation. The mean clock arrival at the registers, midway between early and late, is:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - FF
   * - ``clk``
     - 311 ps
     - 178 ps
   * - ``pclk``
     - 127 ps
     - 74 ps

The port registers of ``clk`` lie within 36.3 ps of that mean at SS and 26.2 ps at FF (``make check-clocks``). The parent balances its own registers that meet the block's ports against these figures.

Scan
----

Sixteen chains shift on ``scan_en`` high, 15 on ``clk`` (504 or 505 flops) and one on ``pclk`` (110 flops), at the tester's 200 MHz. Each scan flop shifts the inverse of its scan input. All clock gates pass the clock while ``scan_en`` is high, and ``scan_out`` is low while it is low. ``scan_en`` reaches its 7,785 scan enables and clock gate test enables through a planned tree, 3,045 ps after the tester's clock edge at SS at the latest, with its 2 ns input budget, so the tester must hold ``scan_en`` steady for one tester period (5 ns) after each change before the next shift or capture edge. ``make scan-check-final`` shifts a pattern through every chain of the final netlist.

Power and Vt
------------

Power is given for the standard cells at TT over the streaming window of the workload, computed on the final netlist (``make power-breakdown``). The sign-off power of the whole block, 88.1 mW, adds the macros with the estimates of the sign-off limits, and the IR drop is computed at it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - standard-cell power at TT, streaming window of the workload
     - 20.21 mW (flops 7.65, clock tree 4.87, logic 5.48, other buffers 1.75, hold buffers 0.32, clock gates 0.14 mW)
     - route-24, ``make power-breakdown``
   * - the same over the idle stretch (both reference buffers full, next word waiting)
     - 1.10 mW, 5.5% of streaming, against at most 15%
     - route-24, ``make idle-power``
   * - standard-cell leakage at TT and at SS
     - 0.014 mW and 0.164 mW
     - route-24, ``make power-breakdown``
   * - macro power and leakage at TT (the kit's Liberty, no estimate)
     - 49.71 mW and 1.29 mW
     - route-24, ``make power-breakdown``
   * - static IR drop, ``VDD`` and ``VSS``
     - 1.32% and 1.21% of the supply, against at most 2%
     - route-24, sign-off run
   * - RVT
     - 59,229 cells (94.9%), 8,005.9 um2 (94.0%)
     - route-24, ``make check-vt``
   * - LVT
     - 3,176 cells (5.1%), 505.7 um2 (5.9%): the clock tree, the clock gates, and the cells on paths without slack for RVT
     - route-24, ``make check-vt``
   * - SLVT
     - 20 cells (0.03%), 2.7 um2
     - route-24, ``make check-vt``

Revisions
---------

Revision 4 (ID 0x50445604) holds a tile end at the port until the result queue has room for its record and those ahead of it, which mends release 1.5's latency miss, on its RTL and on its routed netlist. It is a new run of the flow from synthesis on revision 3's RTL with ``rev4/rtl.patch`` (run route-23), whose ECO stage's clock pass moved seven late clock branches onto nearer clock nets (run route-24). Against release 1.5 it has 62,425 cells (8,514.4 um2) against 61,040 (8,392.9 um2), the same 7,683 scan flops and chains, and ``shift`` setup of +106.6 ps against +110.2 ps. Release 1.5 is revision 3, a new run of the flow on revision 2's RTL with ``rev3/rtl.patch``, in the same outline and with the same pins (``flow/pins.tcl`` places them from the port names and the die alone). Its sign-off configuration is ``signoff/pdv_rev3.toml``, and ``make signoff`` at its commit builds and checks it alone. Against release 1.3 it has 61,040 cells (8,392.9 um2) against 58,742, 7,683 scan flops against 7,472, chains of 504 or 505 flops against 490 or 491, and ``shift`` setup of +110.2 ps against +271.5 ps. Release 1.4 was made from release 1.3 as follows, and its figures are those of route-20.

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

Revision 4 is not signed off on route-24: the clock check below fails, and ``make signoff`` has not run on a clean checkout (last paragraph). Route-24's sign-off run on ``signoff/pdv_rev4.toml`` gave SIGNOFF PASS, with 28 checks passed and none open, as the result of that run only. Setup is +1.7 ps at SS in ``func`` and +106.6 ps in ``shift``, hold +27.4, +13.2 and +6.4 ps at SS, TT and FF, clock-pin slew 37.3 ps at TT, the port-flop skew of ``clk`` 36.3 ps at SS, IR drop 1.32%, and DRC and LVS clean. The routed netlist is proved equal to revision 4's RTL, and it passes every bench run of the bench at ``2ff4874``, ``trailer_latency`` included (sustained 2.977 shots per cycle, peak 4.000). Coverage is 100% of lines and branches and the mutant score 28 of 30. Standard-cell power is 20.29 mW in the sign-off measure against the goal of at most 20.65 mW, and the clock network draws 5.01 mW. The own checks pass on the final database but the clock check: scan shift on all 16 chains, four-state reset, idle power, power breakdown, Vt mix, ``scan_en`` timing and the views read back. The skew between the gated subtrees and the free clock is 64.7 ps at SS against the 40 ps budget, with every path between them met, and stands in ``signoff/pending``. The leakage recovery spends setup slack down to 10 ps at SS, and hold at FF is repaired on the routed database to 5 ps (6.4 ps reached).

Route-24 is not a release. Its flow and the ECO stage's first pass are route-23's, whose first pass was resumed by hand from a database that an earlier stage had written, and its clock pass ran alone on that pass's database (``make eco-clock-pass``). ``signoff run --release`` passed on route-24, but ``make signoff`` on a clean checkout, which runs all of them in one go, has not been run on revision 4. The README gives the list of open items.

Known weaknesses
----------------

The skew between the gated subtrees and the free clock is 64.7 ps at SS and 54.7 ps at FF against the 40 ps budget, from the result queue's record slots, whose registers still arrive up to 44 ps after the mean at SS. Every path between the subtrees meets setup and hold in the block, but a parent's flat timing that reads the clock a few ps differently has less room on those paths than the budget assumes.

Setup at SS is +1.7 ps, on a path into the registers of engine 3 behind a leaf gate that the ECO stage's clock pass moved 33 ps earlier, and the paths from ``shot_data`` to ``shot_ready`` keep +8.8 ps. Their slack depends on the register that the constraints take for the mean clock arrival: read with the constraints before the parasitics, the same database gives -0.6 ps on that port path.

Release 1.5 (revision 3) meets the 96-cycle latency rule behind runs of up to 27 field trailers (94 cycles at worst), but not when its result queue is already full as the port takes a tile end behind more trailers: up to 114 cycles (run ``trailer_latency`` on its RTL). Revision 4 mends this at the port.

Revision 4's mutant run in route-24's sign-off caught 28 of 30 mutants and 18 of 20 in control. Its four survivors, two in each draw, are of the four kinds below, which were found with revision 1's bench (run mutants-2).

Four mutants of the RTL survive the mutant runs, and no test at the ports can catch them (run mutants-2). A write-mask bit stuck at 1 and the scatter-combine's bank 2 mask register never loading both make a bank write back lanes that no shot reached with their own value. The memory clock inverted shifts results by one cycle within the latency bound. The memory gate's hold counter stuck keeps the memory clock running through idle stretches, which costs power only.

An APB write that completes without error is kept, unless a core reset starts within the last three ``pclk`` cycles and five ``clk`` cycles before its completion (Interface, APB access at a core reset). No synchronizer can report such a reset in time, so software that must know reads the register back after a core reset.

Standard-cell power is 11.6% below release 1.1. Most paths at SS end near the 10 ps margin that the leakage recovery keeps, so a parent's flat timing that reads the block's paths a few ps slower than the block alone leaves less room than in release 1.1 (+21.4 ps).
