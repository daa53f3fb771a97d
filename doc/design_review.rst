Design review
=============

The plan in the specification was reviewed before design work began by reviewers who had only the requirements and the plan, and who tried to break it with concrete cases worked step by step. Every finding was fixed in the plan. Rows R1 to R11 come from that review and rows S1 to S5 from a second review of the fixed plan. Bench runs are runs of the testbench ``tb/pdv_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tile N is long and tile N+1 is empty, so both tile ends arrive in one beat. Tile end N+1 is accepted before compare N starts, the buffer select returns to buffer A, and tile N+2 accumulates into A while compare N still reads and clears it.
     - high
     - A tile end is outstanding until its compare pass has issued its last read and clear, and a tile end is accepted only when none is outstanding.
     - ``+test=sequencing``
   * - R2
     - With ``res_ready`` low and one queue entry free, the beat (shot, shot, tile end, trailer) lets the field record take that entry, and the tile record reaches a full queue about 82 cycles later from a pipeline that cannot stall. With ``res_ready`` high the field record leaves about 75 cycles ahead of the field's last tile record.
     - high
     - Result credits count queued and in-flight records. Tile ends and trailers are accepted only with a free credit, and a trailer only when no tile end is outstanding.
     - ``+test=backpressure``
   * - R3
     - Three 600 nm shots of row 0 at x = 6,800, 7,900 and 8,900 nm give bank 0 words 0, 1, 1 and bank 1 words 0, 0, 1. Issued in two cycles after the word count, one contribution is lost, because every pair conflicts and the beat needs three.
     - high
     - Each beat is split greedily in record order over one to four cycles. The sustained rate is measured on the model's workload, and the latency budget carries the worst case (91 of 96 cycles in revisions 1 and 2, 92 in revision 3, Specification, Latency).
     - ``+test=conflicts``, ``+test=workload``
   * - R4
     - ``rst_n`` is held low for 100 cycles with both streams idle. The empty gated units close their root gates 16 cycles in, so the clearing pass writes nothing and the first tile accumulates onto power-up contents.
     - high
     - Every root gate is enabled while the synchronized core reset or the clearing pass is active.
     - ``+test=core_reset``
   * - R5
     - The coverage macros were on the bank subtree while the compare drives and captures them. For the last tile before the idle stretch the bank gate closed after about 15 of 64 compare reads, and the rest of the tile was never read or cleared.
     - high
     - Two root gates. The memory gate feeds every macro and stays open while a compare pass runs. The compare pass's read address and enable and the clearing pass's write address and enable start on the free clock, and every path between subtrees has a 40 ps skew budget.
     - ``+test=workload``, paths between subtrees in the placed timing report (run place-2) and the routed sign-off runs (route-1, route-5), where the skew reached 51.5 and 53.8 ps against the 40 ps budget with every path met, listed as open
   * - R6
     - A core reset after 70 of a tile's 128 reference beats makes the block pair beats 70 to 127 of that tile with beats 0 to 69 of the next, and every later tile fails.
     - high
     - CTRL ``enable`` resets to 0 and both input ports stay not ready until it is set. The parent restarts both streams at a field start before setting it.
     - ``+test=core_reset``
   * - R7
     - ``rst_n`` is low for 10 core cycles during an APB write. The ``pclk`` side can miss the pulse, the cleared core half still sees the request and performs the write, and the access ends with an error or OKAY depending on phase.
     - medium
     - Outcomes are decided in the core domain, which performs a request only while ready. The not-ready period of at least 66 core cycles outlasts the handshake, and the slave answers at once with an error while core-ready is low.
     - ``+test=apb``
   * - R8
     - A stripe of 4n + 1 records must fill three slots of its last beat before the idle stretch. A shot, tile end, trailer or reserved record used as filler changes the checksum, adds a record, is flagged or waits for a reference tile that never comes.
     - medium
     - A type-0 record with zero width or zero height is a null record and has no effect.
     - ``+test=flags`` (null records in every slot position, with a checksum match)
   * - R9
     - The west band from 0 to 60 um (7,920 um2) held about 34,000 of the 50,000 cells, a starting density of 63% against 18% elsewhere, which scan and repair raise to 76 to 87%.
     - high
     - Band edges follow each unit's synthesized area for an even starting density. The west band is 85 um wide at the present estimate.
     - ``scripts/check_floorplan``, in CI
   * - R10
     - Swapping about 7,000 flops from DFFHQNx1 (0.2916 um2) to SDFHx1 (0.3645 um2) adds about 510 um2, so a core sized for 47% before the swap starts at 49 to 50%.
     - medium
     - Starting utilization counts the cell area after the scan swap, which gives a core of about 202 x 135 um.
     - ``scripts/check_floorplan``, in CI
   * - R11
     - The coverage write port ends the one-cycle loop, which has about 805 ps at SS. An early macro clock tap of about 86 ps at SS, set for 50 ps of hold at FF, leaves about 720 ps.
     - medium
     - Only ``rclk`` may be tapped early. The write clocks stay with the bank flops, write-side hold is fixed with buffers in the channel, and the loop budget is about 765 ps of logic and wire.
     - bypass loop and macro paths in the placed timing report (run place-2), hold at every macro input at FF in the routed sign-off run (route-1)
   * - S1
     - ``res_ready`` is low, so a tile end waits in the skid buffer for a credit while the front end is empty. Both root gates close after 16 cycles, and when the credit frees, the record is released into stopped engines.
     - high
     - The skid buffer releases a record only once both gated clocks run, and the memory gate stays open while the front end holds a record or a compare is pending.
     - ``+test=backpressure``
   * - S2
     - A core reset begins after the core has performed an APB access and before the slave completes it. The slave returns the cleared read data, or OKAY for a write that the reset has wiped.
     - medium
     - After capturing the core's response the slave keeps ``apb_pready`` low two more ``pclk`` cycles, and completes with an error if the synchronized ``rst_n`` or core-ready fell.
     - ``+test=apb`` (108 core resets swept across an APB write and a read)
   * - S3
     - Two tile ends are taken at the port a few beats apart. The second waits at the intake for the first compare pass, which the 87-cycle budget does not count, so its record leaves long after 96 cycles.
     - medium
     - Latency is counted from the port handshake of the beat carrying the tile end, and the bound holds for tile ends at least 80 cycles apart, as stated in Interface, Performance.
     - ``+test=sequencing``
   * - S4
     - Through the idle stretch both reference buffers are full and the next reference word waits with ``ref_valid`` high. Counted as a word in the units, it keeps the memory gate open for the whole stretch, and the idle-power limit is missed.
     - high
     - Reference words stalled because both reference buffers are full, and ``ref_valid`` then, do not enable the memory gate.
     - ``+test=workload``, whose idle stretch holds a prefetched reference state, for function, and the idle-power ratio on the routed netlist (4.9%, runs route-1 and route-5)
   * - S5
     - Every shot of a tile carries the index of another tile. Each shot is checked only against the first, so none is flagged and the tile passes.
     - high
     - The index of each tile end is compared with the index of the tile's first shot, and a difference sets ``index_mismatch`` in the tile record.
     - ``+test=flags``

Findings from the routed block
------------------------------

A reading of the routed block, its flow and its records after run route-5 gave six more findings, C1 to C6. Each was fixed in the flow or the documents, and the run that covers it is named.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Every clock gate enable is checked against the gate's own clock pin, which the tree clocks 71 to 127 ps before the gate's registers. Before the tree all clock pins are ideal, so placement and its repair see the enables as loose as any D pin, and the worst enable lost 123 ps from placement to the routed block and missed setup by 0.6 ps (route-5, route-6).
     - high
     - Leaf gates' clock pins carry -85 ps of latency from the floorplan until the tree step. An ECO stage on the routed database swaps cells on any path under 5 ps of setup slack to SLVT, with hold checked at both corners after every swap.
     - the setup figures of route-11, the enable list of ``make timing-correlation``, eco-1
   * - C2
     - Hold buffers made 14,064 of the 18,122 cells that the flow added, 9,917 of them on scan hops, because chains stitched by location before the tree cross from leaf to leaf on 4,439 of their hops.
     - medium
     - Chains are reordered leaf by leaf after the tree, with their ends in place, and hold endpoints that the resizer leaves short get buffers of their own. Hold is repaired to 5 ps before routing, and again on the routed database with extracted parasitics by the ECO stage, in place of a 20 ps margin before routing.
     - ``make cell-origin`` on route-6, route-11 and route-13, cts-6, hold-1 to hold-4
   * - C3
     - The mem subtree's leaf gates and the ungated leaves below the macro clock taps come 30 to 55 ps after the other registers, and paths between subtrees exceed the 40 ps skew budget (53.8 ps in route-5).
     - medium
     - After the macro clock pins hang on the tree, each branch more than 15 ps late moves up one stage, or its loaded buffer is upsized.
     - ``make check-clocks`` on route-11, cts-6
   * - C4
     - ``scan_en`` is held by case analysis in both modes, so its tree to every scan enable and clock gate test enable was never timed. Timed in ``shift``, the tree is 1.8 ns deep at SS, and ``scan_en`` to ``scan_out`` missed by 150 ps.
     - medium
     - ``shift`` times ``scan_en`` from both clocks with the 2 ns port budget. The ``scan_out`` gates take it from the top of the tree, and the tester's settling time is stated in Integration notes, Scan.
     - ``make scan-enable-timing`` and the ``shift`` timing of route-11
   * - C5
     - Flow stages rerun on file dates, so a work folder kept a synthesis older than its constraints (route-3), and the core was sized again from every synthesis, which would move the outline under the parent.
     - medium
     - Each stage reruns on a key over the content of its inputs (``flow/stage_key.py``), and the core is fixed at the outline frozen with the RTL.
     - ``make stage-key-bad`` in CI, route-6 reproducing route-5 exactly, the ``die_area_um2`` goal of route-11
   * - C6
     - The README picture was covered by the M8 and M9 straps, and the Specification promised RVT cells that the flow never loads.
     - low
     - The picture is drawn without the supply grid and coloured by unit, and the Specification states LVT and SLVT only.
     - ``make picture`` on route-11, ``make check-vt``

Findings from release 1.1
-------------------------

A reading of release 1.1 (run route-13) and its power gave six more findings, P1 to P6, which release 1.2 answers, a reading of the views of release 1.2 gave P7, and its power miss gave P8 and P9, which release 1.3 answers together with P10, found on the way.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The project quoted one power figure with the macro estimates added and another without, and had no breakdown of where the standard-cell power goes.
     - low
     - ``make power-breakdown`` reports power and leakage at TT by cell class, flavour and unit, and leakage at SS, on the final database, and the Specification (Power) says which figure each document quotes.
     - power-1 on route-13, route-15
   * - P2
     - The clock tree took 6.5 mW of 22.9 mW in BUFx12 cells at every level, with 491 dummy loads, and the free registers came out 13 ps after the gated ones once routed.
     - medium
     - The tree has no dummy loads and its delay-chain stages are BUFx4. The chains are sized again at global route with a 20 ps lead for the latency that extraction takes from the gated branches, which brought the subtree skew to 35.0 ps. A leaf buffer beside its registers moves to their centre at global route. A smaller size for each leaf where its slew allows gave 20.22 mW on route-15's wires (leaf-1), and its routing as an ECO step left 12 violations (leaf-2, leaf-3), so the leaves are now sized at global route (P8).
     - cts-e0 to cts-e9, rvt-1, leaf-1 to leaf-3, ``make check-clocks`` and the clock figures of route-15
   * - P3
     - Every cell was LVT, and the standard cells leaked 0.76 mW at SS.
     - medium
     - The flow loads RVT. Hold buffers are RVT, and the ECO stage moves every cell with setup slack to spare to RVT on the routed database, with hold checked at both corners after every batch.
     - eco-power-1 on route-13, ``6_eco_power.rpt`` and ``make check-vt`` on route-15
   * - P4
     - Release 1.1 had no power target.
     - low
     - The Specification (Power) sets standard-cell power 10% below route-13 and leakage at SS at half of it, and the sign-off configuration carries the power goals.
     - the goals of route-15
   * - P5
     - The views had no timing model of ``shift``, so the parent could not time the scan ports.
     - medium
     - Liberty views of ``shift`` at SS and FF, each written with only its corner loaded and read back in the one-instance parent.
     - ``make views-read`` and ``views-read-bad`` on route-15
   * - P6
     - ``scan_en`` reached its scan enables through a chain of placement buffers 1.8 ns deep at SS.
     - low
     - ``scan_en`` is built as a planned buffer tree from its port after the chains are stitched.
     - ``make scan-enable-timing`` on route-15
   * - P7
     - The views read-back compared the SDC views with the source constraints by clocks, case value and the ports that carry delays, and not by the delay values or any other constraint.
     - low
     - The source constraints are read on the block's SPEF with the built tree, and both sets are written again and compared line for line, values and reference pins included.
     - ``make views-read`` on route-15's views, ``views-read-bad`` (an input delay 5 ps over the source)
   * - P8
     - The leaf clock buffers were all BUFx12, though most leaves need less drive, and a smaller size chosen on the routed database could not be routed again without violations (leaf-2, leaf-3).
     - medium
     - Each BUFx12 leaf takes the smallest of BUFx10, BUFx8, BUFx6f, BUFx5 and BUFx4f within 40.5 ps of clock pin slew at SS on the global route estimate, before detailed placement, so that the detailed router routes it with every other net. The limit comes from the extracted slew against the estimate, leaf by leaf, on route-15's databases, and stands for 44 ps once extracted. In route-19, 695 of 705 leaves came down (505 to BUFx4f), the clock tree buffers drew 4.77 mW against 6.23 mW in route-15, standard-cell power was 19.94 mW (20.03 mW in the sign-off measure, goal at most 20.65 mW) and the worst clock pin slew 33.2 ps at TT.
     - ``make leaf-correlation`` and ``leaf-correlation-bad`` on route-15's databases; route-19 (``make signoff``, SIGNOFF PASS, ``make power-breakdown``, ``make check-clocks``)
   * - P9
     - With smaller leaves the registers are clocked a few ps sooner, and on route-15's wires the worst setup path between the subtrees (front to mem) read 9.7 ps, under the leakage recovery's 10 ps margin (leaf-1).
     - low
     - The leaves are sized before the free chains are sized again at global route, with the parasitics estimated again after the swaps, and the leakage recovery runs on the routed database with the new leaves, so that its margin holds on the clocks as routed. In leaf-5 the free registers came 18.7 and 11.4 ps before the gated mean at global route (route-15: 18.1 and 6.8 ps). In route-19, after the recovery, the worst setup path from front to mem has 20.8 ps of slack at SS, above the 10 ps margin, and the worst subtree skew is 34.1 ps at SS and 22.1 ps at FF.
     - leaf-4 (the estimate missing after the swaps), leaf-5 before the ECO stage, ``make check-clocks`` on route-19
   * - P10
     - The ECO stage's detailed routing can stop on a pin without access (DRT-1231) on a net it did not touch, and leave shorts on M2 at new hold buffers that routing the named nets again does not clear (leaf-5: 42 violations, twice).
     - medium
     - The cause (leaf-9, ``make route-violations``): the new buffers stand on sites over which nets that the round did not touch already ran wires, on the M2 tracks that the new pins need, and the router kept those wires. A round now also routes again every net whose M1 or M2 wires cross a new cell's outline widened by one site (728 nets in route-19), and its 393 buffers then routed with 0 violations. Should a round's routing still fail, the stage goes on in a new session, which routes the whole block again (G4), and stops if that fails too. Leaf-7's whole-block route came back with the same 42 violations because it ran in the session of the failed route (G4).
     - leaf-7 and leaf-8 (both stopped), leaf-9 and route-19, the ECO stage's report ``6_eco.rpt``; ``make route-violations-bad``

Findings from ECO 1
-------------------

Revision 2 (release 1.4) was made as ECO 1 on release 1.3's database. Its rows E1 to E6 cover the points where the change meets the existing design, and E7 a miss of revision 1 that the new testbench run found.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A failing tile record is queued in the cycle of the write that clears STATUS ``tile_fail``. If the write cleared FIRST_FAIL after the capture, the register would read 0 while STATUS still shows a failing tile.
     - medium
     - The capture is enabled while ``valid`` is 0 or a clearing write is in the same cycle, and it takes precedence over the clear, as the event does for STATUS.
     - ``+test=first_fail`` sweep of 21 trials across the capture's cycle, which fails unless the same-cycle case occurs and STATUS and FIRST_FAIL agree in every trial; ``equiv`` of the ECO's layout against the patched RTL
   * - E2
     - A read of FIRST_FAIL in the cycle of a capture could return a mix of the old and new value.
     - low
     - The bridge samples the whole register in one cycle into its held response, so a read returns either 0 or the capture.
     - ``+test=first_fail`` sweep (11 trials read 0, 10 read the capture, no other value)
   * - E3
     - The response registers' next state changes at 0x020 and 0x024, so the change reaches into the bridge of release 1.3, whose synthesized cone is the whole read multiplexer.
     - medium
     - The ECO adds gates at the response registers' D inputs and keeps the old cone, so no cell of release 1.3 is removed. The response registers load only when the bridge performs an access, and the gates are qualified by that cycle too.
     - ``equiv`` and ``rtl`` of the sign-off run (eco1-3), ``frozen`` (cells removed 0, moved 0)
   * - E4
     - New registers on a new clock branch would add skew between the subtrees, and flops far from their leaf break the clock pin slew limit (eco1-1: 131 ps of slew at slow, 32 ps later than the leaf).
     - medium
     - The 18 registers start at the mean of ``u_regs`` and join the nearest leaf of the free clock that clocks ``u_regs``, three a leaf at most, and the stage stops if a new clock pin lies over 10 ps outside its leaf's arrivals or slews, checked on placement parasitics before routing.
     - the stage's clock check (eco1-1 stopped by it), ``make check-clocks`` on eco1-3 (subtree skew 34.6 ps at SS, 22.3 ps at FF), ``clocks`` of the sign-off run (slew 34.7 ps at TT)
   * - E5
     - The new flops must shift in the chains and meet hold in ``shift``, and their scan hops are new short paths.
     - medium
     - The flops are stitched into chains 13 and 14 (10 and 8 flops, so each chain keeps its inversion), with ``SE`` on the scan enable net of the flop they precede, and the stage's hold rounds run with ``scan_en`` free. No hop came under the 5 ps target.
     - ``make scan-check`` on the ECO's netlist (chains of 501 and 499 flops), ``make scan-enable-timing``, the stage's hold report (0 endpoints under 5 ps)
   * - E6
     - The ``[frozen]`` check would fail on the new clock sinks, and an exception list written as a blanket could hide a moved or removed cell.
     - low
     - The exceptions name only the 18 new registers, in ``clock_tree``. Placement, ports, pins, pin order and outline are kept with no exception, and the goals bound cells moved and removed at 0.
     - ``frozen`` of the sign-off run (eco1-2 without exceptions: 18 changes, all new sinks)
   * - E7
     - A run of empty fields, four trailers to a beat, straight ahead of a tile end delays that tile's record past 96 cycles, because field records leave one every five cycles and the port accepts the tile end behind them. Revision 1 misses the rule in the same way.
     - medium
     - Not fixed in revisions 1 and 2, whose RTL is frozen. Their worst case found is 141 cycles, behind eleven trailers between tile ends 80 cycles apart. Revision 3 mends it (F2).
     - ``make trailer-latency`` (fails on revisions 1 and 2)

Findings for revision 3
-----------------------

Revision 3 (release 1.5) mends two faults of revisions 1 and 2 that streams at the ports showed, and is laid out by a new run of the flow. Rows F1 to F5 cover the faults, the result queue that the mend needs and a stage check, and F6 a miss of the new layout.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Beats of a tile are held in the skid buffer and the input register while CTRL ``enable`` is cleared and set. The intake cleared its first-shot state in the cycle after ``enable`` rose when no beat moved, so the held beat was decoded as the start of a new tile: shots of the tile were flagged for their index, left out of its coverage, and ``index_mismatch`` was set or missed.
     - high
     - The first-shot state is cleared only by a core reset, and nothing else that is decoded at the input register depends on ``enable``. Interface, Flagged records states the rule.
     - the CTRL enable segments of ``+test=flags`` (fail on revision 2)
   * - F2
     - Trailers were accepted only once no tile end was outstanding and one every five cycles, so a tile end behind eleven trailers had its record leave 141 cycles after its beat.
     - high
     - Trailers are accepted whenever the result queue has room, one a cycle, and the queue puts records back in stream order (Specification, Tile sequencing).
     - ``+test=trailer_latency`` streams of eleven, 27 and four trailers
   * - F3
     - The queue holds 12 records, and at most four tile records or records of fields with shots. When it is full of field records behind a tile record still being compared and the port then takes a tile end behind more trailers, those trailers wait for records to leave, and for record slots, and the tile's record leaves up to 114 cycles after its beat.
     - medium
     - Not fixed in revision 3. A queue that never fills needs about 96 order and 96 record slots, which meet the rule but take the starting utilization to 74.3% (``make queue-attempts``). Revision 4 mends it at the port (G1).
     - ``+test=trailer_latency`` streams that fill the order slots, the record slots and both (fail on revision 3)
   * - F4
     - A queue of 12 whole records took synthesis to 8,291 flops and the starting utilization to 49.2%, outside the floorplan target of 47 +- 1.5% in the frozen outline.
     - medium
     - The record of an empty field is two mismatch bits, kept in its order slot, and only tile records and fields with shots take one of four record slots, where a trailer's expected sum and count also wait. Synthesis gives 7,683 flops and 47.9%.
     - ``make check-floorplan``
   * - F5
     - The stage check read the ``shift`` constraints without ``check_setup``, on the reason that OpenSTA passes no edge through a clock gate whose test enable is held high, which stopped being true when ``scan_en`` left the case analysis of ``shift``.
     - low
     - ``check_setup`` runs on ``shift`` as on ``func``.
     - the CI stage check
   * - F6
     - In route-21 the skew between the gated subtrees and the free clock reaches 65.6 ps at SS and 56.1 ps at FF, over the 40 ps budget (release 1.3: 34.1 ps). Every path between the subtrees meets setup and hold, with 12.6 ps of setup slack at worst.
     - medium
     - Not fixed. The late registers are the 156 of the result queue's record slots, behind three leaf gates fed over 80 um of wire. The ECO stage's clock step moves them 43 ps earlier, but with it ahead of the hold repair the hold round's routing stopped on a pin without an access point (eco-clock-1, eco-clock-2), and after the hold repair the fill that follows it placed nothing (eco-clock-3). With the rows read again before the fill it fills (eco-clock-4), but the hold pass after it stopped on a pin without an access point, so it is off. Revision 4's first layout (route-23) has 91.5 ps at SS and 71.9 ps at FF, its latest registers again the result queue's, and two of their port registers lie 54.5 ps from the port mean at SS against the 50 ps bar of sign-off. The clock step is now a pass of the ECO stage in a session of its own, after the first pass's repair, and moves split leaf buffers as well as leaf gates (G5). In route-24 it took the port registers to 36.3 ps and the subtree skew to 64.7 ps at SS and 54.7 ps at FF, still over the budget. The moved gates of the record slots came 29 ps earlier against the 70 ps they lacked, and two of their gates found no clock net within reach. The miss is listed in ``signoff/pending``.
     - ``make check-clocks`` (fails)

Findings for revision 4
-----------------------

Revision 4 mends the latency miss of revision 3 (F3) at the port, with the queue sizes of revision 3, and is laid out by a new run of the flow.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The port took up to two beats behind a tile end or trailer that waited for room in the result queue, and a tile end's count started at its beat, so a tile end taken behind trailers without room waited for records that leave only after the tile record ahead (F3).
     - high
     - The port takes a beat only while the queue has room for every tile end and trailer held and for the most that the next beat can ask, four records of which three tile records or records of fields with shots (Interface, Stream order and flow control). The latency streams give 83 to 91 cycles.
     - ``+test=trailer_latency``, every stream (four of them fail on revision 3)
   * - G2
     - The first form of the admission summed the demand of the beat on its way in with that of the beats held, 16 levels from ``shot_data`` to ``shot_ready`` and 48.6 ps short at placement.
     - medium
     - The sums of the beats held are compared in advance for each possible demand of the beat on its way in, which only selects the result. The two forms are proved equal (Yosys ``equiv_induct``). The path is 14 levels and 28.5 ps short at placement with ideal clocks, and the repair after the clock tree takes it to +9.7 ps.
     - the flow's timing reports
   * - G3
     - The mutant run on revision 4 left a survivor in the intake (an empty field's trailer counted as closing a field with shots when the shot ahead of it was issued in an earlier cycle), which takes a record slot and shows only in when the port takes beats.
     - low
     - A segment of ``+test=backpressure`` offers a beat behind an issued beat [shot, trailer, null, trailer] with ``res_ready`` low, which must be taken within four cycles.
     - ``+test=backpressure`` (fails with the mutant)
   * - G4
     - Route-23's ECO stage stopped in hold round 1's routing on a scan input without an access point (DRT-1231) that no new cell touches, and the whole-block route after it kept 80 violations on 70 nets. A second stage that first routed that cell's nets again ended with the same 80 at the same places. The router keeps its view of the block from one call to the next in a session: the whole-block route began its first iteration with the 80 violations that the stopped route had reached.
     - high
     - A hold round writes the database before it routes, and a round whose routing stops or leaves violations goes on in a new session of the stage, which reads that database, takes the wires off every signal net and routes the whole block on the guides that the database keeps. Route-23's round 1 then routed with no violation left, and its later rounds routed clean in that session. A round's routing moves nets over its new cells, which took one macro input under the 5 ps hold target after round 3, so the stage allows up to five rounds.
     - route-23's ECO stage (``6_eco.rpt``)
   * - G5
     - Route-23's sign-off failed on two port registers of the result queue, 54.5 ps from the port mean at SS. The route stage had given them a split buffer of their own at their centre, fed from their leaf 78 um away, and the ECO stage's clock step, which took leaf gates only, was off.
     - high
     - The clock step is the ECO stage's second pass, in a session of its own after the first pass's hold repair, setup swaps and leakage recovery. It moves split buffers as well as leaf gates onto a nearer clock net of the same subtree, and repairs hold, setup and leakage again. A clock route that fails goes on in a new session as a hold round's does. Route-24's port registers lie 36.3 ps from the mean at SS. The pass moved one engine's leaf gate 33 ps earlier for 16 ps of lateness, which leaves +1.7 ps of setup at SS on a path into its registers; its setup swaps take only LVT cells, and that path's cells are RVT after the first pass's recovery.
     - route-24's sign-off run (``clocks``), ``make check-clocks``
   * - G6
     - With the reference path's word write taken on ``last_valid | beat[0]`` in place of ``last_valid & beat[0]``, a tile end is taken once its reference tile's last beat but one has passed, and the compare pass reads the buffer while its last word is still being written. No run held a reference tile's last beat back long enough to show it, and the benches of revisions 1 to 3 pass with that fault.
     - medium
     - Run ``compare`` of revision 4's bench holds the last beat of the first reference tile back until 200 cycles after the first tile end is taken, and every run of that bench checks that no tile record leaves before its reference tile is complete.
     - ``+test=compare`` (fails with the fault), ``make ref-path-fault``
