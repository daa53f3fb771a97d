Runs
====

Every flow run that decided something is listed here, failed ones too. Timing is at the SS corner with 5% derates and 30 ps setup uncertainty, and hold at FF with 8 ps. Placement runs use ideal clocks and placement parasitics. Routed runs give the figures of the whole ``signoff`` run, with parasitics that it extracts itself. A record of each run follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - place-1
     - before ``bcc25c1``
     - detailed placement
     - -4,012
     - -9,501
     - not timed
     - not routed
     - not routed
     - 7,725
   * - place-2
     - ``bcc25c1``
     - detailed placement
     - 0
     - 0
     - not timed
     - not routed
     - not routed
     - 7,735
   * - route-1
     - before ``3085496``
     - GDS, whole sign-off run
     - +2.6
     - 0
     - +0.014 (FF)
     - 0
     - 0
     - 8,719
   * - route-3
     - the commit that records it
     - GDS, whole sign-off run
     - +31.4
     - 0
     - +8.0 (FF)
     - 0
     - 0
     - 9,053

place-1: scan outputs timed as functional outputs
-------------------------------------------------

The first placement of the full design ended with 16 failing endpoints, all of them ``scan_out``.

::

   scan_out[15] (output)                -3000.0 1011.9 -4011.9 (VIOLATED)
   scan_out[14] (output)                  570.0 1012.4 -442.4 (VIOLATED)
   u_compare/quad_max[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  945.1  875.5   69.7 (MET)

The flow leaves ``scan_en`` free, so that shift paths get hold repair, and the functional constraints then gave ``scan_out`` the 400 ps output budget of a functional port at 1 GHz, and chain 15 a budget against the wrong clock. In sign-off ``func`` mode ``scan_en`` is held at 0 and ``scan_out`` is constant, so these paths do not exist there. The flow constraints now give ``scan_en`` and ``scan_out`` 40% of the period when ``scan_en`` is free, the share they have in ``shift``, with a false path from ``scan_en`` to ``scan_out`` (its reason is written beside it). The worst functional endpoint, in the compare, had 69.7 ps of slack.

place-2: placed timing met
--------------------------

With the scan ports constrained as above, the design placed with no failing endpoint at SS. Synthesis gave 55,597 cells with the ten macros and 7,472 flops, all swapped for scan flops. The core is 202.12 x 134.73 um at 46.99% starting utilization after the swap.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
   * - worst, ``u_control/tile_open`` to ``u_intake/entry0[28]``
     - +50.3
   * - bank bypass loop, result register to itself
     - +418.5
   * - bank bypass loop into the coverage macro write port
     - +371.5
   * - into the coverage macros
     - +155.1
   * - out of the coverage macros
     - +603.6
   * - reference macros, in and out
     - +485.9, +355.5
   * - between gated subtrees and the free clock, worst (checksum to intake)
     - +76.4

.. image:: ../doc/images/pdv_placement.png

The picture is drawn by ``scripts/layout_picture.py`` from the placed database, one colour a unit: intake orange, checksum pink, engines light blue, scatter-combine green, bank pipelines yellow, compare red, reference path dark blue, control grey, macros navy.

The worst path is the skid buffer's load select, about 12 gate levels from ``tile_open`` and the group split, fanning out to about 270 data flops. It also crosses from the gated front subtree to the free clock, so clock skew after the tree will eat into it. Band densities after placement are 0.40 (west), 0.46 (banks), 0.27 (compare) and 0.31 (east), because no fence holds cells in their band. The SLVT share is 0% because synthesis maps to LVT only. Not run: clock tree, routing, hold.

route-1: first pass to GDS and the first whole sign-off run
-----------------------------------------------------------

The placed design of place-2 went through the project's clock tree script, timing repair at both corners, global and detailed routing on M2 to M7, fill and the final report. The root clock gates were placed beside the clock root and the ten macro clock pins were hung on the memory subtree after the tree, as the specification asks. The stages took 4.7 minutes (tree), 6.0 (global route), 18.8 (detailed route) and 5.7 (final report) on 8 threads. Global route ended with no overflow (M2 36.6% used, M3 25.4%), and detailed route with no violation.

The whole ``signoff`` run took about 20 minutes with 6 cores. Every check passed except three, and ``record``, which needs a recorded run.

::

   ir           drop/VDD fail 2.3003 % (at most 2), 16.1 mV at gen_bank[3].u_bank/u_buffer0.u_macro (103.756, 119.76)
   electrical   slew/func/SS fail 67 pins over; worst gen_bank[0].u_bank/add_sum[11]$_DFFE_PP_/SE 0.3711 ns (at most 0.32)
   electrical   port_buffers fail 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func``, SS / TT / FF
     - +2.6 / +179.3 / +245.1 ps
   * - hold slack, ``func``, SS / TT / FF
     - +25.3 / +9.0 / +0.014 ps
   * - setup slack, ``shift``, SS
     - +411.3 ps
   * - ``clk`` insertion at SS, min / mean / max
     - 267.6 / 304.7 / 335.1 ps, skew 67.5 ps
   * - port-flop skew (sign-off figure)
     - 28.1 ps
   * - placed cells, cell area, utilization
     - 65,384, 8,719 um2, 50.8%
   * - SLVT share
     - 0.4% (271 cells)
   * - power on the workload's streaming window
     - 91.0 mW, of which 67.8 mW in macros
   * - IR drop on VDD
     - 2.30%
   * - DRC and LVS
     - no violation
   * - idle-power ratio (own check, standard cells at TT)
     - 0.049 (1.12 mW idle, 23.13 mW full load)
   * - scan shift through all 16 chains of the final netlist (own check)
     - pass, 7,472 flops
   * - four-state reset check on the final netlist (own check)
     - pass

The drop peaks at the coverage macro of bank 3 in buffer 0. Its cause has not been analyzed yet. The grid is built at the floorplan stage, so a change to it needs a new run from the floorplan. The slew misses are scan-enable pins of bank pipeline flops on the ``scan_en`` net. The scan outputs had no port buffer because the ports were buffered while ``scan_out`` was still tied low. The stitching now puts a buffer at each scan output, and the flow constraints drop the setup check from ``scan_en``, which only changes while the clocks are stopped. Neither change has been through sign-off yet.

The project's clock check found 51.5 ps of skew between the front and free subtrees of ``clk`` (hold paths at SS) against the specification's 40 ps budget. Those paths all meet setup (25.1 ps worst) and hold. This stands in the pending list.

route-3: grid, scan ports and clock slew fixed
---------------------------------------------

Route-3 ran from the floorplan with the M8 and M9 straps at 10.8 um instead of 21.6 um, a buffer at every ``scan_in`` and ``scan_out`` port, a hold margin of 20 ps with a larger buffer share for hold repair after the tree, and leaf clock buffers over 55 ps of slew at SS upsized after global route. An intermediate run (route-2a) with a 22 ps hold margin stopped when hold repair reached its buffer limit (RSZ-0060) at 12,063 buffers, because chain inputs wired straight to the ``scan_in`` ports could not be delayed. Route-2 then passed IR drop, slew and port buffers but missed the clock-pin slew limit at TT (60.9 ps on 3 pins against 60), which the upsizing fixed.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-1
     - route-3
   * - setup slack at SS
     - +2.6 ps
     - +31.4 ps
   * - hold slack at FF
     - +0.014 ps
     - +8.0 ps
   * - IR drop on VDD
     - 2.30%
     - 1.33%
   * - scan-enable slew misses
     - 67 pins
     - none
   * - scan outputs without a port buffer
     - 16
     - none
   * - clock-pin slew at TT
     - 50.0 ps
     - 40.6 ps
   * - placed cells, cell area, utilization
     - 65,384, 8,719 um2, 50.8%
     - 69,778, 9,053 um2, 52.0%

The whole sign-off run failed only on the three pending rows that no longer had anything under them, which are now removed, and on ``record``. The project's clock check still finds 51.1 ps between the front and memory subtrees and 49.7 ps between front and free at SS, against the 40 ps budget, with every such path meeting setup and hold. The spread inside each subtree is 45 to 64 ps at SS, and the front subtree comes out about 14 ps earlier after extraction than the tree-stage estimate said. Not run on route-3: the idle-power, scan shift and four-state checks, which passed on route-1.
