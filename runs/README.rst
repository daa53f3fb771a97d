Runs
====

Every flow run that decided something is listed here, failed ones too. Timing is at the SS corner with 5% derates and 30 ps setup uncertainty. Placement runs use ideal clocks and placement parasitics. A record of each run follows the table.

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

The worst path is the skid buffer's load select, about 12 gate levels from ``tile_open`` and the group split, fanning out to about 270 data flops. It also crosses from the gated front subtree to the free clock, so clock skew after the tree will eat into it. Band densities after placement are 0.40 (west), 0.46 (banks), 0.27 (compare) and 0.31 (east), because no fence holds cells in their band. The SLVT share is 0% because synthesis maps to LVT only. Not run: clock tree, routing, hold.
