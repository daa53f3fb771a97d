# Mazama-PDV

Mazama-PDV is the pattern-data verifier of a mask writer's data-path ASIC. It takes a copy of one write channel's shot stream, renders every shot into 32 x 32 coverage tiles of 1,024 nm pixels in eight SRAM banks, compares each finished tile with a reference map held in two more SRAMs, checks each field's shot count and CRC sum against its trailer, and reports one result record per tile and per field. It is an ASAP7 hard macro of about 62,000 placed cells and ten SRAM macros, built for 1.0 GHz at SS (0.63 V, 100 C) with 5% OCV. The ASIC carries two copies, one per write channel.

![Routed design](doc/images/pdv_routed.png)

Run route-24 (revision 4, see below), 206.44 x 139.05 um die, drawn from the final database by `make picture` (`scripts/routed_picture.py`). The supply grid is left out, and the signal and clock routing is drawn in light grey beneath the cells. Standard cells are coloured by unit. Repair, hold and scan buffers are named outside the unit hierarchy, so each one is given the unit of the cells on its nets. The shot intake, checksum and engines fill the west half, with part of the reference path in its south-west corner and the control between the engines and the first column of coverage macros. The two columns of coverage macros sit in the middle with the bank pipelines between them, and the compare, the two reference macros, the rest of the reference path and the APB slave follow toward the east edge.

| Colour | Cells |
|---|---|
| orange | intake (`u_intake`) |
| pink | checksum (`u_checksum`) |
| light blue | engines (`gen_engine[0]` to `[3]`) |
| green | scatter-combine (`u_scatter_combine`) |
| yellow | bank pipelines (`gen_bank[0]` to `[3]`) |
| red | compare (`u_compare`) |
| dark blue | reference path (`u_ref_path`) |
| grey | control (`u_control`) |
| dark grey | APB slave (`u_apb_slave`) |
| brown | top level, the scan-enable buffers, which reach every unit |
| black | clock tree: clock buffers and clock gates |
| navy outline | SRAM macros: coverage buffers 0 and 1 of banks 0 to 3, and reference buffers 0 and 1 |
| light grey | signal and clock routing |

**Revision 4 of the block (ID 0x50445604) is not signed off: on its latest layout, run route-24, `make check-clocks` misses the specification's 40 ps skew budget between the gated subtrees and the free clock (64.7 ps at SS, listed in `signoff/pending`), and `make signoff` has not run on a clean checkout of revision 4.** Route-24 is route-23's layout with the ECO stage's clock pass (`make eco-clock-pass` at `2ff4874`), which moved seven late clock branches onto nearer clock nets. The two port registers of the result queue that failed route-23's sign-off run now lie 36.3 ps from the port mean at SS, against the 50 ps bar. Route-24's sign-off run on `signoff/pdv_rev4.toml` gave SIGNOFF PASS, with 28 checks passed and none open. That is the result of the command's run, not the block's status, since sign-off also needs every own check to pass in one `make signoff` from a clean checkout. The run passed these checks:

- timing at every corner in `func` and `shift`, with setup +1.7 ps at SS;
- the bench, coverage and mutants on revision 4's RTL;
- every bench run on the synthesized and routed netlists (`gatesim`), with the bench as it stood at `2ff4874` (see Open for the reference hold added to run `compare` since);
- equivalence of the routed netlist with revision 4's copy;
- power, IR drop, DRC and LVS.

Revision 4 holds a tile end's beat at the port until the result queue has room for its record and those ahead of it, so that the 96-cycle latency rule holds with the result queue full (Interface, Stream order and flow control). Run `trailer_latency` passes on its RTL and on route-24's synthesized and routed netlists, and `make trailer-latency` gives 83 to 91 cycles in every latency stream on its RTL, where revision 3 gives up to 114.

The own checks on route-24's final database pass but `make check-clocks` (see Open).

Route-24 is not a release: it was built in steps (see Open). `signoff run --release` on route-24 passed the release bars as well (29 checks, the figures of `runs/signoff.csv` among them). The figures below are route-24's.

**Release 1.5, commit `a1ac941` (run route-21), is revision 3 of the block and is not signed off: one `make signoff` on a clean checkout gave SIGNOFF FAIL on `signoff/pdv_rev3.toml`, only because two rows of `signoff/pending` named the items of `gatesim` wrongly, and with the rows corrected `gatesim` is OPEN, its only failures the latency miss of `trailer_latency` behind a full result queue.** Every other check of its sign-off run passed, and so did every own check on its final database but `make check-clocks` (65.6 ps at SS against 40 ps). Revision 3 keeps the search for a tile's first shot across CTRL `enable` writes, accepts field trailers while a tile is being compared, and reads 0x50445603 from ID (Interface, Registers). Revision 4 and release 1.5 are new runs of the flow from synthesis, in the frozen outline with the same pins (`flow/pins.tcl` places them from the port names and the die alone) and clocks. No release has been made of revision 4. The hand-off note describes its latest layout, route-24, which is not signed off, and release 1.5 remains the last release.

Releases 1.3 and 1.4 miss the 96-cycle latency rule behind runs of field trailers (141 cycles behind eleven trailers between tile ends taken 80 cycles apart, `make trailer-latency`), and are not signed off on it: their sign-off benches held no stream that reaches the case, and their `SIGNOFF PASS` and release bars stand for the other checks only. Release 1.4, commit `66baa9d` (run route-20), is revision 2, which added FIRST_FAIL as ECO 1 on release 1.3's routed database. Release 1.3, commit `512df4b` (run route-19), is revision 1 (ID 0x50445601). Release 1.2 is commit `7ac4818`, run route-15, and is not signed off: its sign-off run gave SIGNOFF OPEN on the standard-cell power goal (21.50 mW against at most 20.65 mW). Release 1.1 is commit `b5fabe6` (run route-13) and release 1.0 commit `2d4c44d` (run route-11). Each stays buildable from its commit, and all share the outline, pins and clocks.

The lock check is not applicable in a checkout outside the project's home, and it passes in this repository (`make test`). The lock now also holds the testbench `tb/pdv_tb.sv`, its cases `tests/cases/` and `design.json`, which are kept exactly as locked.

## Targets and results

All figures are from run route-24 (revision 4; commit `2ff4874` for the ECO stage's clock pass, the sign-off run and the own checks). The RTL figures are from the bench on revision 4's RTL in the sign-off run, and the gate-level runs (`gatesim`) pass every bench run of the bench at `2ff4874` on the synthesized and the routed netlist. Power figures are standard-cell power at TT over the streaming window of the workload unless they say otherwise. The sign-off power adds each macro's estimate of the sign-off limits and is the figure at which IR drop is computed (Specification, Power). The figures of releases 1.3 to 1.5 are in the records of route-19 to route-21, and route-23's in its record (`runs/README.rst`).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 2.5 shots per cycle | 2.977 on the RTL; run `workload` passes on both netlists | route-24, bench `+test=workload`, `gatesim` |
| Peak throughput | 4 shots per cycle | 4.000 on the RTL; run `peak` passes on both netlists | route-24, bench `+test=peak`, `gatesim` |
| Result latency, `res_ready` high | at most 96 cycles | met in every run of revision 4's bench, `trailer_latency` included, on the RTL and on the synthesized and routed netlists; 83 to 91 cycles in the latency streams on the RTL (`make trailer-latency`). Releases 1.3 to 1.5 miss it (up to 141 and 114 cycles) | route-24 sign-off, `bench` and `gatesim`; `make trailer-latency` at `2a7d92c` |
| Setup at 1.0 GHz, SS, 5% OCV, 30 ps | no violation | +1.7 ps (TT +163.0, FF +242.9), into `gen_engine[3]`'s registers behind the leaf gate that the clock pass moved 33 ps earlier; the port path from `shot_data[62]` to `shot_ready` +8.8 ps | route-24 sign-off, `6_eco.rpt` |
| Setup in `shift` at 200 MHz, SS | no violation | +106.6 ps (route-23: +170.8 ps) | route-24 sign-off |
| Hold at SS, TT and FF, 8 ps | no violation | +27.4, +13.2, +6.4 ps, after the ECO stage's repair to 5 ps with extracted parasitics (1,047 buffers in four rounds of the first pass, 14 in one round of the clock pass) | route-24 sign-off, `6_eco.rpt` |
| Standard-cell power | at most 20.57 mW (20.65 mW in the sign-off measure), 10% below route-13 | 20.21 mW, 11.6% below route-13's 22.86 mW (flops 7.65, clock tree 4.87, logic 5.48, other buffers 1.75, hold buffers 0.32, clock gates 0.14 mW); 20.29 mW in the sign-off measure | route-24, `make power-breakdown` and sign-off |
| Standard-cell leakage at SS | at most 0.378 mW, half of route-13 | 0.164 mW (route-13: 0.756 mW) | route-24, `make power-breakdown` |
| Clock network power | at most route-13's 6.90 mW (sign-off measure) | 5.01 mW in the sign-off measure (clock tree buffers and clock gates: 5.01 mW, `make power-breakdown`) | route-24 |
| Size | about 50,000 cells | 58,611 standard cells at synthesis, 62,425 placed after the tree, repair and ECO stage (4,122 of them hold buffers) | route-24 sign-off, `make cell-origin` |
| Outline | 1.5:1, long side east-west, frozen | 202.122 x 134.730 um core, 206.442 x 139.050 um die (28,706 um2, goal at most 28,706) | route-24 sign-off |
| Starting utilization | 47% | 48.17% after the scan-flop swap, within 47 +- 1.5% (50.1% routed) | route-23's floorplan, `make check-floorplan` on route-24; `6_pdv_final.rpt` |
| Vt mix | SLVT at most 32% of cells | SLVT 0.03% (20 cells, 2.7 um2), LVT 5.1% (3,176 cells, 505.7 um2), RVT 94.9% (59,229 cells, 8,005.9 um2) | route-24, `make check-vt` |
| Static IR drop | at most 2% per rail | VDD 1.32%, VSS 1.21%, at the sign-off power (88.1 mW), from the M9 pins | route-24 sign-off |
| Idle power | at most 15% of full load | 5.5% (1.10 mW idle, 20.21 mW streaming; windows 2,987.5 to 4,987.5 ns and 357.5 to 2,703.5 ns) | route-24, `make idle-power` |
| Skew between gated subtrees | 40 ps (specification budget) | missed: 64.7 ps at SS (front to free), 54.7 ps at FF, every path between the subtrees met (route-23: 91.5 ps, route-21: 65.6 ps); listed in `signoff/pending` | route-24, `make check-clocks` |
| Port-flop skew | within 50 ps of the mean | 36.3 ps at SS, 30.7 ps at TT, 26.2 ps at FF (route-23: 54.5 ps at SS) | route-24, sign-off and `make check-clocks` |
| Clock-pin slew | at most 60 ps at TT | 37.3 ps | route-24 sign-off |
| DRC, LVS | no error beyond a stock ASAP7 block's | none (0 DRC violations beyond the stock markers, LVS clean) | route-24 sign-off |
| Coverage of lines and branches | 90% | 100% of 739 lines and 394 branches on revision 4's bench | route-24 sign-off |
| Mutants | at least 85%, 70% in control | 93.3% (28 of 30), 90% in control (18 of 20) | route-24 sign-off |
| Scan | 16 chains, 15 on `clk`, 1 on `pclk` | 15 chains of 504 or 505 flops and one of 110 (7,683 flops), shift check passes on the final netlist | route-24, `make scan-check-final` |
| `scan_en` settling in `shift` | within the 5 ns tester period | arrives at all 7,785 scan and test enables by 3,045 ps after the clock edge at SS (2 ns budget included), 758.4 ps of setup slack | route-24, `make scan-enable-timing` |
| Control outputs known after reset (four-state) | no X | none, RTL of revision 4 and final netlist | route-24, `make xcheck-final`; `make xcheck` |

The locked limits give a planned size of 100,000 cells, twice the requirements' estimate of 50,000. The design is counted against 50,000 here, and is 16% over it at synthesis with all four coverage engines.

## RTL freeze

Revision 1's RTL is frozen as of commit `b853992`, the last commit that changed `rtl/`, and the freeze holds: no file under `rtl/` has changed since. Revisions 2 to 4 leave `rtl/` as it is. Their changes are `eco/rtl.patch`, `rev3/rtl.patch` and `rev4/rtl.patch`, applied to a copy, and the routed netlists of release 1.5 and of route-24 are proved equal to the copies of revisions 3 and 4 (Specification, Revisions).

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model, the RTL of every unit at full size, the self-checking testbench with ten runs (locked), coverage and mutants in CI, the constraints of both modes with `scan_en` timed in `shift`, the flow to GDS with the project's own synthesis, frozen outline, floorplan, macro, pin, power grid, scan, `scan_en` tree, clock tree, routing and finishing scripts, the ECO stage on the routed database with hold repair on extracted parasitics and the leakage recovery to RVT, stages that rerun on the content of their inputs, `make signoff` from a clean checkout with SIGNOFF PASS and the release bars passed (route-11, release 1.0; route-13, release 1.1; route-19, release 1.3) and of release 1.2 with one goal open (route-15), the standard-cell power goal of releases 1.2 and 1.3 with the leaf clock buffers sized at global route, the hand-off views written and read back (`make views-read`: LEF and the `func` and `shift` timing models in a parent session, the GDS with KLayout, the SDC of both modes on the netlist view, line for line against the source constraints read on the block's parasitics), the power breakdown by class, flavour and unit (`make power-breakdown`), the hand-off note (`doc/handoff.rst`), and the project's own checks on the final database, each shown failing on a bad input. On route-21, route-23 and route-24 every own check passes but the clock check, and `signoff/pending` lists every item that fails.

Closed with release 1.4: revision 2 as ECO 1 on release 1.3's database (patches in `eco/` applied to a copy, synthesis of the copy, the scripted stage `make eco1-stage`, its own sign-off configuration `signoff/pdv_eco1.toml` with a `[frozen]` table and bounds, and the bench run `+test=first_fail`).

Closed with release 1.5: revision 3 as a new run of the flow on a patched copy (`rev3/`, `signoff/pdv_rev3.toml`), with the first-shot search kept across CTRL `enable` writes, field trailers accepted while a tile is compared and the result queue putting records back in stream order, the bench's CTRL `enable` segments in run `flags` and the latency streams in run `trailer_latency` (both fail on revision 2), `make trailer-latency` on all three revisions, the four-state check on revision 3's RTL, and `check_setup` on the `shift` constraints in the stage check.

Added after release 1.5: the four streams of run `trailer_latency` that fill the result queue's record slots (`7888c0f`, 114 cycles at worst on the RTL), the third attempt at the latency rule as measured queue sizes (`make queue-attempts`, `rev3/attempts`), the reading of the late clock leaves behind the clock check's miss, and the ECO stage's clock step (runs eco-clock-1 to eco-clock-4). Then revision 4 (`rev4/`, `signoff/pdv_rev4.toml`): the port admission that mends the latency miss, with the queue sizes of revision 3, its streams in run `trailer_latency` (four of them fail on revision 3), run `flags` expecting the tile end's beat to wait at the port, a segment of run `backpressure` that kills the intake's mutant survivor, `make trailer-latency` on all four revisions, and its layout, route-23, whose sign-off run passed every check but the port skew of `clk` at SS. The ECO stage's hold rounds now go on in a new session when a round's routing stops or leaves violations, and route the whole block there (`3c47623`): the router keeps its view of the block from one route to the next in a session, so every retry in the session of a stopped route kept that route's violations (route-23's first stages, leaf-7, eco-clock-1 and eco-clock-4). The stage allows five hold rounds (`17a6edd`). The flow builds revision 4, and release 1.5 stays buildable from its commit with its figures.

Added after route-24: run `compare` of revision 4's bench holds the last beat of the first reference tile back until 200 cycles after the first tile end is taken, and every run checks that no tile record leaves before its reference tile is complete. With the reference path's word write taken on `last_valid | beat[0]` in place of `last_valid & beat[0]` (`rtl/pdv_ref_path.v`, line 81), run `compare` fails: the tile end is taken once the tile's last reference beat but one has passed, and the compare pass reads the buffer while its last word is still being written. Every other run passes with that fault. `make ref-path-fault` shows it, and CI runs it.

Closed with route-24: the port skew of `clk` at SS that failed route-23's sign-off run (36.3 ps against 50 ps), and a sign-off run of revision 4 that gave SIGNOFF PASS on `signoff/pdv_rev4.toml`; revision 4 itself is not signed off (see Open). The ECO stage's clock step is now a second pass of the stage in a session of its own (`2ff4874`), after the first pass's hold repair, setup swaps and leakage recovery. It moves every leaf gate or split buffer whose registers arrive more than 15 ps after the mean onto a nearer clock net, and repairs hold, setup and leakage once more. In route-24 it took the result queue's two late port registers from 54.5 to 36.3 ps off the port mean at SS, and the subtree skew from 91.5 to 64.7 ps.

Open:

- Sign-off and a release of revision 4. Revision 4 is not signed off: `make check-clocks` misses the 40 ps budget on route-24 (next item), and `make signoff` on a clean checkout, which runs the flow and both passes of the ECO stage in one go, has not been run at `2ff4874` or later. Route-24 was built in steps. Its flow and the ECO stage's first pass are route-23's: the flow from synthesis at `6100b9e`, and the first pass resumed by hand at `17a6edd` from a database that an earlier stage had written. The clock pass then ran alone on that pass's database (`make eco-clock-pass`). Route-24's sign-off run gave SIGNOFF PASS, as the result of that run only (`runs/README.rst`, route-23 and route-24).
- The skew between the gated subtrees and the free clock: 64.7 ps at SS and 54.7 ps at FF on route-24 (route-23: 91.5 and 71.9 ps; route-21: 65.6 and 56.1 ps) against the 40 ps budget (release 1.3: 34.1 ps), though every path between the subtrees meets setup and hold. The latest registers are still the result queue's record slots. The clock pass moved their leaf gates `u_control/_8429_` and `_8431_` 29 ps earlier, against the 70 ps they lacked, and two more of their gates (`_8428_` and `_8433_`) found no clock net within its 30 um reach. Before the pass, all four took their clock from buffers fed over long wires, such as the buffer behind `_8429_` and `_8431_`, fed from a leaf 96 um away. The clock tree stage built those branches on placement estimates.
- The 96-cycle latency rule on releases 1.3 to 1.5: release 1.5's tile records leave up to 114 cycles after the beat when the result queue is full behind a tile record that is still being compared (run `trailer_latency` on the RTL; route-21's routed netlist was run without the record-slot streams and gave 105), and releases 1.3 and 1.4 miss it behind runs of field trailers, 141 cycles at worst (`make trailer-latency`). Revision 4 meets it on its RTL and on route-24's netlists. The rows stand in `signoff/pending`, so no configuration can pass `signoff run --release`, which allows nothing open.
- Coverage and mutants of revision 3 (and of revision 2) are not judged, because both checks need every bench run to pass and `trailer_latency` fails. Revision 1's and revision 4's pass in CI (`make rev1-test`, `make rev4-test`), and revision 4's in route-24's sign-off run.
- The ECO stage's run time: every hold round after the first takes about 25 min of routing however few its nets, since the router passes over the whole block in each iteration. Route-23's resumed first pass took 2 h 20 min to its GDS and route-24's clock pass 70 min.
- Setup at SS is +1.7 ps, on a path into `gen_engine[3]`'s registers. Their leaf gate was 16.1 ps late, and the clock pass moved it 33 ps earlier, since the tap nearest in arrival within reach was 23 ps before the goal. The pass's setup swaps take only LVT cells to SLVT, and that path's cells are RVT after the first pass's leakage recovery, so the pass could not mend it.
- The port paths' slack depends on which register the constraints take for the mean clock arrival. The path from `shot_data[62]` to `shot_ready` reads +8.8 ps in route-24's sign-off run and +10.3 ps in the ECO stage's own timing. Read with the constraints before the parasitics, as `make check-clocks` reads them, it gives -0.6 ps (a probe on route-24's final database). The ECO stage times port paths against the register of the flow's constraints, not against the one that sign-off takes on the final database.
- Hold at FF is +6.4 ps, close to the ECO stage's 5 ps target, so the block keeps only that much for the parent's timing. Hold inside a block can read a few ps worse in a parent's flat timing.
- Fractional-drive cells (`*xp*`) stay out of the flow, as the platform's list of cells not to use has it. The paths allow them on 12,964 cells of route-15 and the router placed them with no violation in 21 minutes, but the new wires took setup at SS to -4.9 ps, and the gain (0.68 mW on route-15) was not needed once the leaf buffers were sized (run downsize-1, `make downsize-probe` and `make downsize-route`).
- Unchecked in the views: a parent router's access to the M9 straps. The kit has no layout for the SRAM macros, so the GDS holds them as empty cells, which the parent must replace with the memories' layouts.
- Run `compare` with the reference hold, and the check that no tile record leaves before its reference tile is complete, have run on revision 4's RTL only (`make rev4-test`, bench, coverage and mutants passed with the figures above; `make ref-path-fault`). They have not run on route-24's synthesized and routed netlists, whose build is not on this machine; `make signoff` runs them there.
- The reference path's word-write fault above still passes the benches of revisions 1 to 3. Revision 1's bench is locked and is kept as it is, and the benches of revisions 2 and 3 are those of their releases.
- Four mutant survivors of revision 1's bench that no test at the ports can catch (run mutants-2): a write-mask bit stuck at 1 and the scatter-combine's bank 2 mask register never loading both make a bank write back lanes that no shot reached with their own value (the register has no reset and the mutant runs start from all ones, so it holds 1111, and from a start with a zero bit all ten runs fail at the first tile); the memory clock inverted returns each record one cycle sooner, within the 96-cycle bound; the memory gate's hold counter stuck keeps the memory clock running through idle, which costs power only.

The runs are recorded in `runs/README.rst`, the review findings in `doc/design_review.rst`.

## How a stage decides to rerun

Each flow target (`synth`, `floorplan`, `place`, `cts`, `route`, `final`) computes a key for its stage with `flow/stage_key.py` before ORFS is called. The key is a SHA-256 hash over the key of the previous stage and the content of the stage's own inputs: the RTL and the functional constraints for synthesis, the hook scripts named in `flow/config.mk` with every script or constraint file they source, the settings of `flow/config.mk` that the stage is the first to read, the `DONT_USE_CELLS` list and any setting given on the make command line. Synthesis also takes the Yosys and OpenROAD versions and a hash of the ORFS scripts and the ASAP7 platform, and the final stage takes the KLayout version. A stage whose key equals the one stamped in `build/flow/stamps` after its last good run, and whose results exist, is skipped, so a file date alone never reruns anything. Otherwise the results, logs and reports of the stage and of every later stage are removed and the stage runs, and its key is stamped only once it has finished. A work folder without stamps is therefore rebuilt from synthesis, and a stage that stopped with unchanged inputs continues from its last saved step. The thread count (`NUM_CORES`) is not part of any key. A setting added to `flow/config.mk` must be given its first stage in the table of `flow/stage_key.py`, or every flow target stops. The ECO stage (`make eco`) runs whenever it is asked for. `make stage-key-bad` shows on a copy of the sources that each change moves exactly the keys it must.

## Use

The test command, which CI runs from a clean checkout:

    .ci/run

It calls `make ci`, which writes revision 4's copy (`make rev4-source`) and then runs `make test` beside the flow through placement of revision 4: the testbench, coverage and mutants of revision 1 on the locked sources (`signoff run signoff/pdv.toml --only lock,design,bench,coverage,mutants`) and of revision 4 on its copy (the same on `signoff/pdv_rev4.toml`). It then runs `signoff run --early` on the placed database, the floorplan and scan target check with its bad-input demonstration, `make stage-key-bad` and `make ref-path-fault`. The goals need a whole run and are judged in `make signoff`. Revision 4's bench, coverage and mutants pass in `make rev4-test`. On a clean clone of `c8f6dfc` with an empty HOME, `.ci/run` passed in 19.3 min (1,155 s), `make ref-path-fault` included; the commit after it changes this sentence only.

The ECO stage works on the routed database with the parasitics extracted from its wires at both corners. It gives hold buffers to every endpoint under 5 ps, with only the new cells placed, and routes again their nets and every net whose M1 or M2 wires cross a new cell's outline widened by one site, and extracts and times again until none is left. Should that routing stop on a pin without an access point, or leave violations, the round goes on in a new session from the database written before the route, where every signal net loses its wires and the whole block is routed again on its guides. It then swaps cells to SLVT on any path under 5 ps of setup slack, with hold checked after each swap, and last moves every cell with setup slack to spare to RVT in batches, undoing the swaps on any path that falls under 10 ps of setup, under 5 ps of hold at either corner or over a slew or capacitance limit (report `6_eco_power.rpt`). Before routing, hold is repaired to 5 ps only. A second pass, the clock pass (`flow/eco_clock.tcl`, on with `PDV_ECO_CLOCK_STEP=1`, the setting in `flow/eco.mk`), follows in a session of its own on the first pass's database. Every leaf clock gate or split leaf buffer whose registers arrive more than 15 ps after the mean of the `clk` registers takes its clock from a net of its subtree within 30 um whose arrival comes closest to making up the lateness. The changed nets are routed again, and the hold repair, the setup swaps and the leakage recovery run once more. Release 1.5 and route-23 are the first pass alone. `make eco-clock-pass` runs the clock pass alone on a stage whose first pass has run.

Revision 4 is built by the flow itself. `make rev4-source` copies `rtl/`, `tb/`, `model/`, `design.json`, `tests/cases/` and `tests/gen_cases.py` to `build/rev4/src`, applies `eco/*.patch` (revision 2), `rev3/*.patch` (revision 3) and then `rev4/*.patch` there, and replaces the copy only when its content changes. `flow/config.mk` synthesizes that copy. `make rev3-source` writes revision 3's copy in the same way to `build/rev3/src`. `make ref-path-fault` runs `+test=compare` of revision 4's bench on a copy of its RTL with the reference path's word-write fault, and fails unless the run fails on the check that no tile record leaves before its reference tile is complete. `make trailer-latency` runs revision 4's latency streams on the RTL of all four revisions and fails while any of them misses the 96-cycle rule: revisions 1 to 3 miss it, and revision 4 meets it in every stream (see Open). `make queue-attempts` applies the queue sizes of `rev3/attempts` to revision 3's RTL, runs `trailer_latency` on each and synthesizes each into the frozen outline, and fails while any misses the rule or the 47 +- 1.5% window, which both do.

`make signoff` runs the flow to GDS, the ECO stage, the whole sign-off run of `signoff/pdv_rev4.toml` with `--record` and every own check on its final database. The own checks are: `check-floorplan`, `scan-check-final`, `xcheck-final`, `idle-power`, `power-breakdown`, `check-vt`, `check-clocks`, `cell-origin`, `scan-enable-timing` and `views-read`, which writes the hand-off views first.

Revision 2 (release 1.4) was made as ECO 1 on release 1.3's routed database. Its scripts stay in the tree (`eco/eco1.mk`, `flow/eco1.tcl`, `eco/first_fail_logic.v`, `eco/first_fail_logic.tcl`, `eco/first_fail_cells.py`) and run at commit `66baa9d`, where the flow still builds release 1.3. At this commit `make eco1-source`, `eco1-test` and `eco1-synth` run, and the stage targets refuse with that message.

Other targets: `make rev4-source`, `make rev3-source`, `make rev1-test` and `make rev4-test` (the two halves of `make test`), `make rev3-test` (the same on revision 3's copy), `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco`, `make eco-clock-pass` (the ECO stage's clock pass on a finished first pass), `make views` (hand-off views in `build/views/`), `make picture` (the README picture), `make timing-correlation` (timing by path group from placement to the routed block), `make leaf-correlation` (each leaf clock buffer's clock pin slew at each size on the global route estimate and on the extracted wires, and the selection limit that follows; `ANALYSIS_RESULTS` names the stage databases, its output for route-15 is `runs/leaf_correlation_route15.txt`), `make route-violations` (the cells and pin shapes at each violation that an ECO round's routing left, read from the database and instance list that the stage writes when it stops), `make downsize-probe` and `make downsize-route` (how far the final database can move down in drive strength, fractional drives included, and the same routed again, with the power of each; analyses that give figures and no verdict), `make xcheck` (four-state reset check on the RTL), `make xcheck-netlist NETLIST=...`, `make scan-check`, `make cases` (regenerates `tests/cases/` from `tests/gen_cases.py`). Each own check is shown failing on a bad input by its `-bad` target: `check-floorplan-bad`, `xcheck-bad`, `scan-check-bad`, `idle-power-bad`, `check-vt-bad`, `check-clocks-bad`, `cell-origin-bad`, `timing-correlation-bad`, `leaf-correlation-bad`, `route-violations-bad`, `scan-enable-timing-bad`, `views-read-bad`, `power-breakdown-bad`, `eco-hold-bad`, `eco-power-bad` and `stage-key-bad`. Build products go to `build/`.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off, and OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys, KLayout, Verilator 5, Icarus Verilog 13 and Python 3. `make picture` and `make views-read` need KLayout's Python module, through `$PYTHON_EXE` or else `python3`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, top module `pdv` |
| `sim/` | behavioural models of the SRAM macros and the clock-gate cell, written for the project |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model |
| `tests/` | the case generator and its cases, the four-state and scan shift benches, the power and clock checks, the analyses of the routed block |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | flow settings, the project's hook scripts, the ECO stages, the stage keys and the hand-off views |
| `scripts/` | the project's own checks and the layout pictures |
| `signoff/` | the sign-off configurations (`pdv_rev4.toml` for revision 4, `pdv_rev3.toml` for revision 3 at the commit of release 1.5, `pdv.toml` for revision 1's landing checks, `pdv_eco1.toml` for revision 2 at its commit) and their shared settings, the locked limits and the pending list |
| `eco/` | revision 2: the patches to revision 1's RTL, testbench, cases, model and `design.json`, the ECO's gates and the make targets of ECO 1 |
| `rev3/` | revision 3: the patches on top of revision 2's, the make targets of its copy and landing checks, and the queue sizes tried for the latency rule |
| `rev4/` | revision 4: the patches on top of revision 3's, and the make targets of its copy, its landing checks and the latency streams |
| `doc/` | specification, interface, integration notes, hand-off note, design review |
| `runs/` | the table of runs, their records and `signoff.csv` |
