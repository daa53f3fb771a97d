Specification
=============

Mazama-PDV checks a mask writer's shot stream before exposure. The data-path ASIC contains two copies of the block, one for each write channel, and the data-path splitter sends each copy the shots and reference maps of its channel. The block renders every shot into a coverage tile of 32 x 32 pixels of 1,024 nm and compares each finished tile with its reference tile. It also checks the shot count and CRC sum of each field against the field trailer, and returns one result record per tile and one per field. Ports, records, registers and reset behaviour are specified in Interface and are not repeated here.

The block is an ASAP7 hard macro of about 50,000 cells and ten SRAM macros. It is implemented flat as level ``pdv`` with top module ``pdv``, because no unit is large enough or repeated often enough to be worth hardening on its own. Setup is closed at 1.0 GHz at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF (0.77 V, 0 C).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Source
   * - ``clk``
     - 1.000 ns
     - 5.000 ns
     - core clock, north edge
   * - ``pclk``
     - 10.000 ns
     - 5.000 ns
     - APB clock, east edge, asynchronous to ``clk``

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks in both modes. The ``func`` mode sets ``scan_en`` to 0 by case analysis. In ``shift`` mode ``scan_en`` is 1 and the tester drives ``clk`` and ``pclk`` at 200 MHz.

The only paths between ``clk`` and ``pclk`` are the APB request and acknowledge with their held address and data, and the reset and ready synchronizers. They are bounded with ``set_max_delay -ignore_clock_latency`` of one core period and ``set_false_path -hold``. The synchronized request or acknowledge takes at least two cycles of the receiving clock, which is longer than this bound, so the held data has settled when it is sampled.

Resets
------

Every flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one. ``rst_n`` enters the ``clk`` domain through a synchronizer of two scan flops, and ``presetn`` enters the ``pclk`` domain in the same way. The ``pclk`` domain also synchronizes ``rst_n`` and the core-ready level for the APB slave. A reset therefore takes effect, and ends, only while its clock runs. What each reset does on its own is specified in Interface, Resets.

After a core reset ends, a clearing pass writes zero to all eight coverage macros in 64 cycles. The core is ready once the pass is done. With the two synchronizer cycles, the core is not ready for at least 66 core cycles after any core reset.

APB slave
---------

The registers live in the core domain. The APB slave passes each access to the core over a four-phase request and acknowledge handshake, holds the address and data stable, and keeps ``apb_pready`` low while it waits. Every outcome is decided in the core domain. The core half performs a request only while the core is ready and otherwise acknowledges it with an error. The not-ready period of at least 66 core cycles is longer than the round trip of the handshake, so a short core reset cannot pass unseen by a request in flight.

The slave completes an access after one wait state with ``apb_pslverr`` high while its synchronized core-ready level is low. After it captures the core's response it keeps ``apb_pready`` low for two more ``pclk`` cycles, and completes with an error if the synchronized ``rst_n`` or core-ready level fell in that time. The two cycles cover the slave's own synchronizer, so a core reset that cleared the read data or wiped a performed write is reported as an error.

After an APB reset the slave raises no new request until the acknowledge of the abandoned one has fallen. An access in flight is therefore performed at most once.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Cells (plan)
     - Cells (synthesis)
   * - intake
     - skid buffer, record decode, flag checks, tile tracking, beat issue
     - 3,000
     - 5,188
   * - checksum
     - four CRC-32 of 64 bits per cycle, sum and count, trailer check
     - 5,000
     - 4,487
   * - coverage engine (x4)
     - overlaps, ``ax_i`` x dose x ``ay_j``, shift, bank mapping
     - 4 x 4,000
     - 4 x 5,129
   * - scatter-combine
     - 4 x 4 crossbar by pixel parity, lane merge per bank
     - 10,000
     - 6,870
   * - bank pipeline (x4)
     - read, forward, saturating add, write, read and clear
     - 4 x 1,500
     - 4 x 1,801
   * - reference path
     - 128-bit pipeline eastward, word assembly, ping-pong write
     - 1,500
     - 2,273
   * - compare
     - 16 absolute differences, threshold, fail count, worst difference and its pixel
     - 6,000
     - 6,288
   * - control
     - tile sequencing, result queue, core half of the APB handshake, registers (FIRST_FAIL in revision 2), interrupt, clock-gate enables
     - 2,500
     - 2,489
   * - top level
     - APB slave, reset synchronizers, root clock gates
     -
     - 272

The plan totals about 50,000 cells. The first synthesis of the full design (run place-2 in the run records) gave 55,587 standard cells and the ten macros, 11% over the plan, mostly in the intake, whose decode and greedy issue logic for four records a cycle is larger than planned, and in the engines. The engine count is the parameter ``ENGINES`` (3 or 4), and it is set to 4 because both the peak and the sustained rate need four engines (see Throughput).

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - input register
     - 1
   * - decode and issue
     - 1
   * - coverage engine
     - 4
   * - scatter and merge
     - 2
   * - bank read
     - 1
   * - read data register
     - 1
   * - forward, add and write
     - 1

Only the intake can stall. Beyond the issue stage the pipeline has a fixed latency and no stall. Contributions can be applied in any order, because every contribution is non-negative and saturation is a final clamp.

Addressing
~~~~~~~~~~

Pixels are interleaved over four coverage banks by parity. Pixel (``px``, ``py``) of a tile lies in bank ``{py[0], px[0]}``. With ``u = px[4:1]`` and ``v = py[4:1]`` it lies in word ``{v, u[3:2]}`` and lane ``u[1:0]`` of that bank. A word thus holds four pixels of one row and one parity, and word ``i`` of the four banks together holds the 8 x 2 pixels that the compare pass reads in cycle ``i`` (see Interface, Reference tiles). The 2 x 2 footprint of a shot touches each bank at most once.

Issue
~~~~~

The intake splits each beat so that no bank receives two different words in one cycle. It takes the records in order and starts a new issue cycle at the first record that reaches a bank on another word than a record already in the current cycle. When a shot reaches a bank is defined in Interface, Performance. A beat takes one to four cycles, and the port holds two more beats meanwhile, one in the skid buffer and one in the input register. A tile end or a field trailer ends its issue cycle, so records after it in the same beat are issued in a later cycle, and at most one tile end or trailer is taken in a cycle.

Conflicts are not transitive, so the cycle count of a beat is not the number of distinct words in its busiest bank. Three shots of row 0, 600 nm wide, at x = 6,800, 7,900 and 8,900 nm cover columns 6 to 7, 7 to 8 and 8 to 9. Bank 0 sees words 0, 1, 1 and bank 1 sees words 0, 0, 1, yet every pair of shots conflicts in one bank, and the beat takes three cycles.

Merge and bank pipeline
~~~~~~~~~~~~~~~~~~~~~~~

The scatter-combine network steers the sixteen contributions of an issue cycle to the four banks by pixel parity and adds the contributions that fall on one lane. Each bank then receives one word address and four lane sums. A lane sum is at most 4 x 4,024 = 16,096 and fits in 14 bits.

Each bank pipeline reads the word, registers the macro output and adds the four lane sums with saturation at 65,535 in the write stage. An update of the same word in the next cycle takes its old value from the write stage's result register (distance 1). This is the one-cycle bypass loop. An update two cycles later takes it from the previous result (distance 2), because its read meets the first update's write in the same cycle and the macro model returns undefined data then. The design forwards in every such case.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Wrapper
     - Organisation
     - Size (um)
   * - coverage
     - ``fakeregfile_64x64`` (1R1W, bit mask)
     - 8
     - ``pdv_sram_cov``
     - two buffers of four banks, 64 words of four 16-bit pixels
     - 8.36 x 28.00
   * - reference
     - ``fakeram7_64x256`` (single port)
     - 2
     - ``pdv_sram_ref``
     - two tile buffers, 64 words of 16 pixels in compare read order
     - 33.25 x 46.80

The macros are reached only through their wrappers. The behavioural models behind the wrappers are written for the project, because the kit's model of ``fakeregfile_64x64`` does not have the macro's ports and the one of ``fakeram7_64x256`` is an empty stub. Both macros have Liberty only at the typical corner, so they are timed at every corner with a 10% derate on the kit's figures. This gives a clock to output of 0.240 ns and a setup and hold of 0.055 ns. Every figure in this specification that rests on these values is an estimate.

Tile sequencing
---------------

Coverage buffers and reference buffers both ping-pong. A tile accumulates in one coverage buffer while the other is compared and cleared. The compare pass reads word ``i`` of the four banks (16 pixels) and reference word ``i`` in the same cycle for 64 cycles, and writes zero to each coverage word one cycle after reading it. A reference buffer is read only once it is complete and written only after its compare pass has read it. The reference path assembles each 256-bit word from two beats, which carry the two rows of the word.

A tile end is accepted at the intake only when no earlier tile end is outstanding, its reference tile is complete and a result credit of each kind is free. A tile end is outstanding from its acceptance until its compare pass has issued its last read and clear, so the buffer that the following tile will use has always been cleared. A field trailer needs only free credits. Credits count records from the acceptance of their tile end or trailer until they leave at the port, so the pipeline never stalls for ``res_ready``.

The port register takes a beat only while the free credits cover every tile end and trailer held in the skid buffer, in the port register and in the beat on its way in, with four order credits and three record credits to spare for the beat that ``shot_ready`` lets in next. A tile end or trailer held at the intake thus never waits for a credit, and one of the next beat waits only behind two other tile ends of that beat, for which the beat can ask a fourth record credit. The records of the skid buffer's head beat are counted as they will be taken. In each other beat held, the first trailer is counted as closing a field with shots, and in the beat on its way in also every trailer behind a record of kind 0. The decision is registered in ``shot_ready``, and the beat on its way in is decoded from the port, since it is taken in the same cycle.

The result queue has 12 order slots and four record slots. Every tile end and trailer takes the next order slot when it is accepted, and a tile end or the trailer of a field with shots also takes the next record slot, so there are 12 credits of the first kind and four of the second. An order slot holds whether its record is ready and whether it lies in a record slot. The record of an empty field is all zero but for its kind and two mismatch bits, which the order slot holds itself. The intake knows a field has shots from the counted records it has taken since the previous trailer, those ahead of the trailer in its own beat included. Both slot numbers travel with a trailer through the checksum pipeline and with a tile end to its compare pass. The trailer's expected sum and count are written into its record slot one cycle after its acceptance, and the queue compares them with the field's totals when these arrive five cycles after the trailer, and writes the field record over them. A tile record is written at the end of its compare pass. Records are queued in order-slot order, so a field record that is ready before the tile record ahead of it waits. The registers count a record, and FIRST_FAIL captures it, when it is queued, so FIELD_COUNT as FIRST_FAIL reads it is the number of field records ahead of the tile record in the stream. The queued record moves to the output register in the same cycle when that register is free or its record leaves.

Shots are checked against the index of the first shot of their tile. The index of each tile end is compared with the same first-shot index, and a difference sets ``index_mismatch`` in the tile record. Without this check a tile whose every shot carries the same wrong index would pass.

Latency
-------

Latency is counted from the cycle in which the beat carrying the tile end is taken at the port to the handshake of its result record, with ``res_ready`` high. The worst case is built up as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - two beats ahead, in the skid buffer and the input register, issued in up to four cycles each
     - 8
   * - records ahead of the tile end in its own beat
     - 3
   * - coverage engine
     - 4
   * - scatter and merge
     - 2
   * - bank read, read data register and write of the last contribution
     - 3
   * - compare pass
     - 64
   * - compare tail (read data, difference, reduction)
     - 5
   * - result record, its slot of the result queue and the output register
     - 3
   * - total
     - 92

This leaves 4 of the 96 cycles allowed. The total assumes that the reference tile is complete and that no earlier tile end is outstanding when the tile end reaches the intake. The result queue has a free credit for every tile end and trailer ahead of it, because the port takes the beat only then (Tile sequencing). A field trailer takes one issue cycle, as does every shot cycle, so trailers ahead of the tile end are covered by the first two rows.

A tile end stays outstanding until its compare pass has made its last read, which is at most 8 + 3 + 4 + 2 + 3 + 64 = 84 cycles after its beat was taken at the port. A tile end taken 80 cycles after the previous one can therefore find that pass running for up to four more cycles. It waits for at most five cycles after its beat, which is less than the eleven issue cycles of the records ahead of it in the first two rows, so the total above still applies. A tile end taken sooner waits at the intake for the previous pass, and its bound counts from the end of that wait (see Interface, Performance). A stream in steady state stays well clear of this case, because each tile needs 128 reference beats.

In revision 3 the port took beats whenever the skid buffer had room. When the queue was full of field records behind a tile record still being compared, a tile end taken behind more trailers waited for those trailers to be accepted, one a cycle after that tile's record left, and its record left up to 114 cycles after its beat (run ``+test=trailer_latency``). Queues sized so that they never fill meet the rule but do not fit the frozen outline (``make queue-attempts``: 74.3% starting utilization with 96 order and 96 record slots, 49.3% with 96 order and four record slots, against 47 +- 1.5%). Revision 4 holds such a tile end at the port instead, so that its count starts once the queue has room, with the queue sizes of revision 3. In every stream of that run its tile records leave 83 to 91 cycles after their beats, and a tile end offered 14 cycles after the one ahead behind 19 trailers is taken after that tile's record has left and gives 86 cycles. The port holds ``shot_ready`` low for up to about 90 cycles once a tile end and one more tile end or trailer of a field with shots are counted, as at each field end. The sustained workload and the peak stream are unchanged (2.977 and 4.000 shots per cycle), and so is the worst latency of the runs without trailers (90 cycles).

Throughput
----------

The peak rate is four shots per cycle, one beat per cycle, while every beat fits in one issue cycle. On the sustained workload, whose tiles are covered in raster order by abutting shots 300 to 1,000 nm wide and 400 to 1,000 nm high, one engine sustains 0.625 shots per cycle, so four engines give 2.5 shots per cycle. This corresponds to an average of 1.6 issue cycles per beat. Three engines would give 1.875 shots per cycle and no peak of four.

A reference tile takes 128 beats at one beat per cycle. At 2.5 shots per cycle a tile of fewer than 320 shots is therefore bound by the reference stream rather than by the engines. The sustained workload has tiles of several thousand shots, and its throughput is measured as defined in Interface, Performance.

Clocking and idle power
-----------------------

``clk`` enters at the middle of the north edge. Two root clock gates (``ICGx`` cells inside the wrapper ``pdv_clock_gate``) are placed next to the root. Leaf gates are inferred by synthesis from register enables. The test enable of every gate is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Feeds
   * - front-end gate
     - issue stage, four coverage engines, checksum
   * - memory gate
     - scatter-combine, four bank pipelines, compare, reference path, all ten macros
   * - free clock
     - shot and reference skid buffers, tile sequencing, result queue, registers, core half of the APB handshake, reset synchronizer of the core

The macros are clocked from the memory gate's subtree. The read address and enable of the compare pass and the write address and enable of the clearing pass start on the free clock, so those macro paths fall under the 40 ps budget between subtrees, as does every other path between either gated subtree and the free clock.

Both gates are enabled while the synchronized core reset or the clearing pass is active, and while a record is in the skid buffer or in the front end. A gated clock starts one cycle after its enable rises, so the skid buffer releases a record only once both gated clocks run. The memory gate is also enabled while any contribution or reference word is in its units, and while a compare pass is pending or running. A compare is pending from the acceptance of its tile end until its pass starts. The registered ``shot_valid`` reopens both gates, and the registered ``ref_valid`` reopens the memory gate.

Reference words that are stalled because both reference buffers are full do not enable the memory gate, and neither does ``ref_valid`` while both are full. Otherwise a prefetched reference tile would hold the gate open through an idle stretch. A stalled word counts again once a compare pass frees a buffer, and the pass itself holds the gate open until then.

Each gate closes 16 cycles after the last of its enable conditions ends.

The tree is built of LVT BUFx12 from the root to the leaves, each leaf driving up to 20 registers within 40 um, and the leaves are sized down at global route (below). In run route-21, 704 of the 711 leaves came down: 520 to BUFx4f, 53 to BUFx5, 89 to BUFx6f, 34 to BUFx8 and 8 to BUFx10. The free registers follow delay chains that the tree builder makes to match the gated subtrees, and every chain stage but the last, which drives only the next stage, is a BUFx4. The tree has no dummy loads. The chains are first sized on placement parasitics and sized again at global route, where the free registers aim 20 ps before the mean of the gated ones, because extraction takes 17 to 22 ps less latency from the free registers than from the gated ones (runs route-13 and rvt-1). Leaves more than 15 ps before the median get one more stage, and branches more than 15 ps after it move up one stage. At global route, a leaf whose registers see more than 55 ps of clock slew at SS is split when its registers spread over more than 60 um, and otherwise its buffer moves to the centre of its registers when it lies more than 10 um from it and becomes a BUFx24.

In route-21 the three leaf gates of the result queue's record slots take their clock from a buffer that a leaf buffer 80 um away drives. Placement parasitics rate that wire low, and once routed their 156 registers arrive 52 to 54 ps after the mean of the ``clk`` registers at SS, which takes the skew between the free clock and the gated subtrees to 65.6 ps against the 40 ps budget. This miss is listed in the README.

Leaf sizes are chosen at global route, before the free chains are sized again there and before detailed placement, so that the smaller cells are legalized and the detailed router routes the leaves with every other net. Each BUFx12 leaf takes the smallest of BUFx10, BUFx8, BUFx6f, BUFx5 and BUFx4f that keeps every clock pin below it within 40.5 ps of slew at SS on the global route estimate. The limit stands for 44 ps on the extracted wires, the selection of run leaf-1: on route-15's global route and routed databases, leaf by leaf and size by size, the extracted slew was 0.87 to 0.94 of the estimate on average and at most 5.1 ps above it, and 40.5 ps is the largest limit with no chosen leaf over 44 ps once extracted (``make leaf-correlation``, ``runs/leaf_correlation_route15.txt``). The parasitics are estimated again after the swaps, since a swap leaves the nets around the leaf without their estimate, and the free chains are then balanced on the latencies of the new leaves.

The writer idles between stripes for long stretches, and leaf gating alone cannot meet the idle limit. Standard-cell power over the idle stretch of the sustained run must be at most 15% of standard-cell power over its streaming phase. Both are computed at the typical corner (0.70 V, 25 C) on the final netlist with the activity of that run.

Power
-----

Two power figures are quoted, and each document says which one it gives. The sign-off power is the whole block over the streaming window of the sustained run at TT, with each macro's Liberty power raised by the macro estimate of the sign-off limits. The IR-drop analysis runs at this figure (90.7 mW in run route-13). The standard-cell power is the same window without the macros, computed on the final netlist with the activity of its own simulation (``make power-breakdown``, which uses the activity of the idle-power check). It was 22.86 mW in route-13. The idle-power limit and the power targets below are set on the standard-cell figure. The sign-off run gives its own standard-cell power as its power figure less its macro power, which reads about 0.1 mW higher (22.95 mW in route-13) because it simulates the workload itself.

In route-13 the flops took 7.76 mW of the 22.86 mW, the clock tree buffers 6.53 mW, logic 6.00 mW, other buffers 1.85 mW, hold buffers 0.35 mW, the tree builder's dummy loads 0.24 mW and the clock gates 0.13 mW. Standard-cell leakage was 0.08 mW at TT and 0.76 mW at SS, where an LVT cell leaks about 12 times as much as at TT, so leakage matters at the hot corner only. An RVT cell leaks about a sixth of its LVT twin and has smaller input capacitances, so a swap to RVT lowers switching power as well.

.. list-table::
   :header-rows: 1

   * - Target (releases 1.2 and 1.3)
     - Limit
     - Derivation
   * - standard-cell power at TT, streaming window
     - at most 20.57 mW (20.65 mW in the sign-off measure)
     - 10% below route-13's 22.86 mW (22.95 mW)
   * - standard-cell leakage at SS
     - at most 0.378 mW
     - half of route-13's 0.756 mW
   * - clock network power in the sign-off measure
     - at most 6.90 mW
     - route-13, so that no change to the tree costs power
   * - sign-off in both modes at every corner, SLVT share, idle power, IR drop, die area, throughput and latency, port-flop skew
     - as in release 1.1
     - unchanged

The two sign-off measures are goals of the sign-off configuration. The leakage target is read from ``make power-breakdown`` on the final database, since the sign-off run gives leakage at TT only.

Each class of cell has its own threshold-voltage flavour:

.. list-table::
   :header-rows: 1

   * - Cells
     - Flavour
     - Reason
   * - clock tree buffers, clock gates
     - LVT
     - The tree stays on one flavour, so that its branches track each other across corners. A slower flavour would add insertion delay and skew for little leakage, because the tree is about 1,000 cells.
   * - hold buffers
     - RVT
     - A slower buffer mends the same hold with fewer cells and leaks less. The resizer chooses ``BUFx2_ASAP7_75t_R`` by itself once RVT is loaded.
   * - flops
     - LVT from synthesis, RVT after the ECO stage where both their data paths have slack
     - The timing repair closes the block on LVT flops, whose clock to output is shorter. A flop's clock pin capacitance is lower in RVT, which also lowers the power of the clock tree.
   * - logic and other buffers
     - LVT from synthesis, SLVT on critical paths, RVT after the ECO stage where the slack allows
     - Synthesis and repair stay as in release 1.1, and the swap to RVT is made on the routed database, where the slack is exact.

The leakage recovery runs on the routed database with the parasitics extracted from its wires, after the hold repair and the setup swap to SLVT of the ECO stage. A swap between flavours keeps each cell's outline and pins, so no net is routed again. Cells are swapped in batches ranked by their worst setup slack at SS, with ``scan_en`` free so that the scan hops are timed too. After each batch the swaps on every path that broke a rule are undone: an endpoint that falls under the flow's 10 ps setup margin or under its slack before, one under 5 ps of hold at SS or FF or under its slack before, and a pin over its slew or capacitance limit. The clock tree, the clock gates and the dummy loads keep their flavour. The stage writes its own report (``6_eco_power.rpt``). Recovery before routing was not used, since the timing at global route differs from the routed block by up to 20 ps on the clock alone, and a swap made there would need the same margin.

In run route-15 (release 1.2) the standard cells drew 21.41 mW and leaked 0.201 mW at SS, so the leakage target was met and the power target missed by 0.84 mW, with the clock tree buffers at 6.23 mW. Whole-tree swaps to smaller leaf buffers and an RVT tree took the clock pin slew or the subtree skew past route-13, and a size chosen for each leaf on the routed database could not be routed again without violations (runs leaf-1 to leaf-3). The leaves are therefore sized at global route (Clocking). In run route-19 (release 1.3) the standard cells draw 19.94 mW (20.03 mW in the sign-off measure) and leak 0.181 mW at SS, and the clock network draws 4.90 mW in the sign-off measure, so every power target is met. The clock tree buffers draw 4.77 mW, and the flops, logic and other buffers are within 0.03 mW of route-15. Idle power is 0.84 mW, 4.2% of streaming. In run route-21 (release 1.5, revision 3) the standard cells draw 19.91 mW and leak 0.183 mW at SS, and idle power is 1.11 mW, 5.6% of streaming.

The platform's list of cells not to use keeps out every fractional-drive cell (``*xp*``), and the flow keeps them out. On route-15's final database the paths allow them on 12,964 cells with setup and hold held, and the router places them with no violation. Setup at SS then fell to -4.9 ps on the new wires, for 0.68 mW less power, so a downsizing on the routed database needs a setup repair after extraction before it can be used. Release 1.3 meets its power target without them.

DFT
---

Every flop is a scan flop. Synthesis maps to plain flops, and SDFH scan flops are swapped in afterwards. ``scan_en`` reaches its scan enables through a buffer tree planned from its port once the chains are stitched, in leaves of at most 32 scan enables within 40 um. The flops are stitched into 16 chains, chains 0 to 14 on ``clk`` and chain 15 on ``pclk``. No chain mixes clocks, and no chain ends on the first stage of a synchronizer. An SDFH flop has only an inverted output, so every flop of a chain inverts the bit it shifts. ``scan_out`` is gated with ``scan_en`` and stays low in ``func``. Until scan insertion the RTL ties ``scan_out`` low. Chain lengths are given in Integration notes, Scan.

Floorplan
---------

Starting utilization is the cell area after the scan-flop swap plus the macro area, over the core area, and it is set to 47%. The macros take 8 x 8.36 x 28.00 = 1,873 um2 for the coverage buffers and 2 x 33.25 x 46.80 = 3,112 um2 for the reference buffers, 4,985 um2 in all.

The outline was frozen with the RTL, from the synthesis of the frozen RTL. That synthesis gives 7,265.4 um2 of standard cells, and swapping its 7,472 flops from DFFHQNx1 (0.2916 um2) to SDFHx1 (0.3645 um2) adds 544.7 um2. With the macros that is 12,794.9 um2, which at 47% and 1.5:1 gives a core of 3,743 sites by 499 rows, 202.122 x 134.730 um (27,232 um2). A margin of 2.16 um on every side, a whole number of rows, sites and M4 and M5 tracks, makes the die 206.442 x 139.050 um (28,706 um2), with the long side east-west. The flow places this core whatever the synthesis gives and reports the starting utilization of each synthesis against it, so a change in synthesis shows as a change of that figure and never of the outline under the parent.

Data flows from west to east, and the core is cut into bands in that order. The band edges are set from each unit's synthesized area so that every band starts at about the same density. At the present estimate 7,800 um2 of cells over 22,300 um2 of free core area gives about 35% in every band.

.. list-table::
   :header-rows: 1

   * - x (um, approx.)
     - Content
     - Free area (um2)
   * - 0 to 85
     - shot and reference input registers at the pins, intake, checksum, four engines, combine of each bank at that bank's height
     - 11,480
   * - 85 to 93
     - coverage buffer 0, four macros stacked, FN
     - 140
   * - 93 to 121
     - four bank pipelines, bank k between the two macros of bank k
     - 3,780
   * - 121 to 129
     - coverage buffer 1, four macros stacked, N
     - 140
   * - 129 to 155
     - compare
     - 3,510
   * - 155 to 189
     - two reference macros stacked, N
     - 1,480
   * - 189 to 202
     - control, APB slave, CDC, result queue, output registers at the east pins
     - 1,760

Banks are numbered 0 to 3 from south to north in both coverage columns. A column of four coverage macros is 112 um high and the two reference macros are 93.6 um high, against a core height of 135 um. All macro pins lie on the west edge of the macro on M4. Buffer 0 is mirrored (FN) so that its pins face the bank pipelines to the east. Buffer 1 and the reference macros stay in N, so that their pins face west toward the bank pipelines and the compare. Every macro pin edge keeps a channel of at least 5 um for hold buffers.

The reference stream runs eastward along the south side of the core with a register stage about every 70 um. Over the 155 um from the west pins to the reference macros this is two stages after the input register.

The west edge carries the shot and reference streams, with the reference pins at its south end next to the reference pipeline. The east edge carries the result stream, ``irq``, ``pclk``, ``presetn`` and the APB signals. The north edge carries ``clk`` at its middle, ``rst_n``, ``scan_en`` and the scan ports. Pin counts and layers are listed in Integration notes, Pins. Every port is registered within 20 um of its pin.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1, M2
     - standard-cell rails
   * - M5, M6, M7
     - straps
   * - M8, M9
     - straps, supply pins ``VDD`` and ``VSS`` on M9

The macros have their supply pins on M4 and are connected from the straps above them. Signal routing uses M2 to M7, and M1 only inside cells. M8 and M9 carry power only.

Static IR drop must stay within 2% of the supply on each rail. For the analysis every ``fakeregfile_64x64`` is taken at 1.5 mW and every ``fakeram7_64x256`` at 3 mW at full load, 18 mW for the ten macros. Both figures are estimates. How this limit is divided with the parent is described in Integration notes, Power.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Derivation at SS (ps)
     - Logic and wire
   * - bypass loop (result register, forward mux, 16-bit add, saturation, result register and macro write data)
     - 1,000 less 30 uncertainty, about 90 scan-flop clock to output, 55 macro setup and about 20 clock OCV leaves 805
     - about 765 ps after the 5% data derate (estimate)
   * - register to register
     - 1,000 less 30, 90, about 25 flop setup and 20 leaves 835
     - about 800 ps after the derate
   * - macro read data to read data register
     - 1,000 less 30, 240 macro clock to output, 25 and 20 leaves 685
     - about 650 ps after the derate (estimate)

The bypass loop must close in its budget including the wire to the write port across the channel. Port budgets follow from the outside delays. An input has the period less its outside delay and 30 ps of uncertainty for the pin buffer, the wire and the register setup, and an output has the same for the clock to output and the wire to its pin. The budgets count from the mean clock arrival at the port registers, and every port register has its clock within 50 ps of that mean. Each budget is listed in Integration notes, Port timing.

The flow loads LVT, SLVT and RVT. Synthesis maps every flop and logic cell to LVT, the timing repair takes SLVT on critical paths (at most 32% of cells), and the ECO stage moves cells with setup slack to spare to RVT (see Power).

The flow repairs setup to 10 ps of slack before routing, and the margin follows from what routing took in run route-6 (``make timing-correlation``). From global route to the routed block, register-to-register setup at SS lost 10.1 ps and clock gate enables lost 15.2 ps, while input-to-register hold at FF lost 8.3 ps and macro inputs 3.1 ps. The 10 ps setup margin covers the register paths. Leaf clock gates are modelled 85 ps early until the tree, the median of their clock pins' lead over their registers, so their enables are repaired as tight as the tree makes them, and the ECO stage on the routed database takes any path left under 5 ps to SLVT with hold checked at both corners. Its leakage recovery then spends setup slack down to the same 10 ps margin, so most paths end near it. Hold is repaired to 5 ps before routing, and then again on the routed database with the parasitics extracted from its wires: the ECO stage gives buffers to every endpoint under 5 ps at SS or FF, routes their nets again, refills the rows and extracts again, until none is left. The 5 ps that the block keeps at FF leave room for the parent's timing, where a block's internal hold can read a few ps worse than alone. A 20 ps margin before routing, which covered the 13 to 15 ps that extraction took from scan hops, placed about 6,600 more hold buffers than the 5 ps margin does (runs route-11 and hold-1), and a 10 ps margin about 900 more than 5 ps with fewer left for the ECO stage (run hold-2).

Risks
-----

.. list-table::
   :header-rows: 1

   * - Risk
     - Response
   * - Sixteen contribution buses and two 256-bit compare read paths converge on ten macros, so the centre is bound by wire.
     - The combine narrows the sixteen buses to four word buses at each bank's height before the first macro column. The reference bus runs along the south side.
   * - The one-cycle bypass loop crosses the crowded centre into the macro write port.
     - Each bank pipeline sits between its own two macros, so the loop crosses only its channel.
   * - Root gating stretches the insertion delay on paths into the macros.
     - The macros are clocked from the memory gate's subtree. The compare pass's read address and enable and the clearing pass's write address and enable start on the free clock, and every path between a gated subtree and the free clock has a 40 ps skew budget.
   * - The macros need 55 ps of hold at their inputs.
     - Hold buffers are placed in the 5 um channels at the macro pin edges.
   * - An early macro clock tap takes setup from the bypass loop.
     - Only the coverage read clocks (``rclk``) may be tapped earlier than the neighbouring flops, which helps the read path and read-side hold. The write clocks stay with the bank flops, because the write port ends the bypass loop.

Verification
------------

The reference model ``model/pdv_model.py`` computes every result record from a shot stream and a reference stream, counts issue cycles per beat under the rule above, and generates the sustained workload. The self-checking testbench ``tb/pdv_tb.sv`` checks every result record, handshake and register access against this specification and Interface.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``+test=workload``
     - sustained raster workload with an idle stretch in which a reference tile is prefetched, throughput figure, activity for power
   * - ``+test=peak``
     - beats that each fit in one issue cycle, peak figure
   * - ``+test=conflicts``
     - beats split over two to four issue cycles, including the non-transitive case above
   * - ``+test=flags``
     - reserved records, footprints past row or column 31, wrong tile indices including a tile whose every shot carries the same wrong index. In revision 3 also CTRL ``enable`` cleared and set while beats are held in the skid buffer and the input register, with a tile end waiting for its reference or for a result credit (in revision 4 its beat waits at the port with the result queue full), and at random moments in a stream of full beats, with FLAG_COUNT, TILE_FAIL_COUNT, STATUS and FIRST_FAIL read after each segment
   * - ``+test=checksum``
     - CRC sum and count, null records in every slot position, missing and duplicated shots
   * - ``+test=compare``
     - thresholds, differences equal to the threshold, ties for the worst difference. In revision 4 also the last beat of the first reference tile held back until 200 cycles after the first tile end is taken at the port, longer than a compare pass, so that the tile end must wait at the intake for its reference tile
   * - ``+test=backpressure``
     - ``res_ready`` low for long stretches while tiles and trailers continue, records held in the skid buffer past the gate close delay. In revision 4 also a beat offered with ``res_ready`` low behind an issued beat [shot, trailer, null, trailer], which the port must take within four cycles, because the empty field leaves three record slots free
   * - ``+test=sequencing``
     - empty and one-shot tiles after a long tile, two tile ends in one beat, tile ends closer than 80 cycles
   * - ``+test=core_reset``
     - long reset with idle streams, reset in mid-traffic and in the idle stretch, restart at a field start
   * - ``+test=apb``
     - register access, strobes and errors, accesses at short and long core resets and at an APB reset, an access in the first cycle after each reset ends
   * - ``+test=first_fail`` (revision 2)
     - capture on the first failing tile of a field, each failure reason alone, hold across later failing tiles and fields, field indices 0x5A, 0xA5 and past 256, writes that clear and that do not, a clearing write and a read swept across the cycle of a capture, core reset in mid-traffic and APB reset, ID and the error at 0x028

   * - ``+test=trailer_latency`` (revisions 2 to 4)
     - tile ends behind runs of field trailers, each tile end held to the 96-cycle rule: eleven trailers between tile ends offered 80 and 84 cycles apart, 27 empty fields four to a beat, four empty fields in one beat, and from revision 3 on the result queue filled behind a tile record before the next tile end is offered, its order slots with empty fields at three moments, its record slots with fields with shots at three, and both in one stream. Revision 4 adds two more streams of that kind, A's field and two fields with shots, and A's field, two fields and eight empty fields, and a tile end offered 14 cycles after A behind 19 trailers, which is held to the bound of a closer tile end when the port takes it less than 80 cycles after A. Beats are checked to be taken no earlier than offered

Revision 1's bench (``tb/pdv_tb.sv``, ``design.json``) runs the first ten. The benches of revisions 2 to 4 are patches (``eco/tb.patch``, ``rev3/tb.patch``, ``rev4/tb.patch``) and run all twelve. Revision 4's bench also checks in every run that no tile record leaves before the last beat of its reference tile has been taken (Interface, Stream order and flow control: a tile end is accepted only once its reference tile is complete). ``make ref-path-fault`` runs ``+test=compare`` on a copy of revision 4's RTL with the reference path's word write taken on ``last_valid | beat[0]`` in place of ``last_valid & beat[0]``, and fails unless the run fails on that check. ``make trailer-latency`` runs revision 4's streams on all four revisions. They fail on revisions 1 and 2 behind runs of trailers and on revision 3 in the streams that fill its result queue, and revision 4 meets the rule in every one (see the README).

The bench prints ``FIGURE sustained_shots_per_cycle``, ``FIGURE peak_shots_per_cycle`` and ``FIGURE result_latency_cycles`` (the worst tile with ``res_ready`` high). Scripts of the project cover a scan shift simulation through every chain, a four-state reset simulation in which no control output is unknown after reset, the idle-power ratio, the SLVT share, and the floorplan targets on the placed design.

Measured
--------

The measured throughput and latency figures are given in the README with the run that made them.

RTL freeze
----------

The RTL of revision 1 is frozen at the state in which all ten testbench runs cover every line and branch and the first routed netlist was proved equal to it, commit ``b853992``. The freeze holds, and no file under ``rtl/`` has changed since. The changes of revisions 2 and 3 are patches applied to a copy (below), each named with the failing test or request that calls for it in its commit.

Revisions
---------

Revision 1 is the frozen RTL, built by the flow into releases 1.0 to 1.3. Revision 2 adds the FIRST_FAIL register at 0x024 and reads 0x50445602 from ID (see Interface, Registers). It is released as 1.4 and made as an engineering change order (ECO 1) on release 1.3's routed database, so that the layout of revision 1 is kept:

- ``eco/rtl.patch`` changes ``pdv_regs.v`` (the register, its capture and clear, the read at 0x024, the error limit and the ID) and ``pdv_control.v`` (the tile record's column, row and failure reasons passed to the registers). The testbench, its cases, the model and ``design.json`` of revision 2 are patches in ``eco/`` as well. ``make eco1-source`` applies them to a copy under ``build/eco1/src``, and ``rtl/``, ``tb/``, ``tests/cases/``, ``model/``, ``constraints/`` and ``design.json`` stay those of revision 1.
- The copy is synthesized with the flow's synthesis script, and that netlist is the reference for the equivalence check of the ECO's layout.
- The ECO stage (``make eco1``, ``flow/eco1.tcl``) adds to release 1.3's final database the 18 FIRST_FAIL registers as scan flops and the gates of ``eco/first_fail_logic.v``. These gates decode the clearing write and the capture, and add the register's bits and the new ID to the D inputs of the APB bridge's held response registers, which load only in the cycle in which the bridge performs an access. No cell of release 1.3 is removed or moved. The synthesized cone of those response registers is the whole read multiplexer of the register file, several hundred cells, against about 110 gates written for the change.
- Release 1.3 holds no spare cells, so the change could not be made in the metal layers alone. A metal-only change would have needed, near the control band, 18 spare scan flops already on leaves of the registers' free clock and in chains 13 and 14, and spare gates for the 111 that the change maps to: 28 inverters, 21 AND2, 17 OAI22, 16 AO21, 8 AND3, 4 AND4 and 17 others (AND5, OR2, OR3, OR5, NAND2, NAND3, NOR2, NOR3, AO221, AO31, AO32, OA21, OA31), in sizes that drive the 80 um from the compare unit, for which the ECO's resizer added 19 buffers. Spare cells of that kind take about the 20.7 um2 of cell area that ECO 1 added, and their leakage, in every release.
- The new registers have no enable of their own in the layout. Each takes its next state from a multiplexer in its D logic and is clocked from a leaf of the free-running clock that already clocks the registers of ``u_regs``, at most three new registers a leaf, so that no leaf buffer is resized and the clock tree keeps its cells and places. Synthesis of the patched copy gives them no clock gate either.
- The registers are stitched into scan chains 13 and 14, ten and eight flops, so that each chain keeps the parity of its inversion (see Interface, Scan).

Revision 3 (release 1.5) is revision 2 with two mends, and reads 0x50445603 from ID. It is laid out by a new run of the flow from synthesis, in the frozen outline and with the same pin plan, floorplan scripts and constraints, since the mends change the intake, the checksum and the result queue throughout and no change on release 1.4's routed database could hold them:

- ``rev3/rtl.patch``, applied after ``eco/rtl.patch``, changes ``pdv_intake.v`` (the first-shot state no longer cleared when ``enable`` rises, trailers accepted on result credits alone, the slot numbers and whether a field has shots), ``pdv_checksum.v`` (a trailer every cycle, its expected sum and count sent to the result queue, slot tags down the pipeline), ``pdv_result_queue.v`` (order and record slots, see Tile sequencing), ``pdv_control.v`` (slot numbers with each tile, counters and FIRST_FAIL fed from the queued record), ``pdv_regs.v`` (ID) and ``pdv.v``. The testbench and cases of revision 3 are ``rev3/tb.patch`` and ``rev3/cases.patch`` on top of revision 2's.
- ``make rev3-source`` writes the patched copy to ``build/rev3/src``, and the flow synthesizes it. ``rtl/``, ``tb/``, ``tests/cases/``, ``model/`` and ``design.json`` stay those of revision 1, whose landing checks still run on them (``signoff/pdv.toml``). The sign-off configuration of revision 3 is ``signoff/pdv_rev3.toml``.
- Synthesis of revision 3 gives 7,683 flops, 193 more than revision 2, and a starting utilization of 47.9% in the frozen outline. A result queue of 12 whole records gave 8,291 flops and 49.2%, outside the floorplan target, so the records of empty fields are kept as two bits in their order slots.
- ECO 1's stage (``flow/eco1.tcl``, ``eco/first_fail_*``, the stage targets of ``eco/eco1.mk``) works on release 1.3's database, which the flow no longer builds. It stays in the tree and runs at commit ``66baa9d``.

Revision 4 is revision 3 with the port admission of Tile sequencing, and reads 0x50445604 from ID. ``rev4/rtl.patch``, applied after revision 3's patches, changes ``pdv_intake.v`` (the credits counted for the beats held and the next one, and ``shot_ready`` held low without them) and ``pdv_regs.v`` (ID). The queue sizes, the record formats and every other unit are those of revision 3. The testbench and cases of revision 4 are ``rev4/tb.patch`` and ``rev4/cases.patch`` on top of revision 3's. ``make rev4-source`` writes the copy to ``build/rev4/src``, which the flow synthesizes, and its sign-off configuration is ``signoff/pdv_rev4.toml``. It is laid out by a new run of the flow from synthesis, in the frozen outline and with the pin plan, floorplan scripts and constraints of revision 3 (run route-23), and its latest layout, which is not signed off, is route-23's with the ECO stage's clock pass (run route-24).
