# Mazama-PDV

Mazama-PDV is the pattern-data verifier of a mask writer's data-path ASIC. It takes a copy of one write channel's shot stream, renders every shot into 32 x 32 coverage tiles of 1,024 nm pixels in eight SRAM banks, compares each finished tile with a reference map held in two more SRAMs, checks each field's shot count and CRC sum against its trailer, and reports one result record per tile and per field. It is an ASAP7 hard macro of about 55,000 cells and ten SRAM macros, built for 1.0 GHz at SS (0.63 V, 100 C) with 5% OCV. The ASIC carries two copies, one per write channel.

![Routed design](doc/images/pdv_routed.png)

Run route-19 (`make signoff` on a clean checkout of the commit of release 1.3, see below), 206.44 x 139.05 um die, drawn from the final database by `make picture` (`scripts/routed_picture.py`). The supply grid is left out, and the signal and clock routing is drawn in light grey beneath the cells. Standard cells are coloured by unit. Repair, hold and scan buffers are named outside the unit hierarchy, so each one is given the unit of the cells on its nets. The shot intake, checksum and engines fill the west half, and the two columns of coverage macros sit in the middle with the bank pipelines between them. The compare, the two reference macros and the control follow toward the east edge.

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

**The release to integrate is release 1.4, commit `66baa9d` (run route-20), revision 2 of the block, with SIGNOFF PASS on both of its configurations; `signoff run --release` passed on both.** Revision 2 adds the read-only register FIRST_FAIL at 0x024 and reads 0x50445602 from ID (Interface, Registers). It was made as ECO 1 on release 1.3's routed database, so release 1.4 has release 1.3's outline, pins, clocks and placement, with 148 cells added and none removed or moved. Route-20 is one `make signoff` on a clean checkout of that commit with an empty build folder: release 1.3's flow and sign-off (`signoff/pdv.toml`), which gave route-19's figures again, then ECO 1 and its sign-off (`signoff/pdv_eco1.toml`), and every own check on both final databases. Integration should take release 1.4. Release 1.3, commit `512df4b` (run route-19), is revision 1 with SIGNOFF PASS and the release bars passed, and stays the release for a parent that must read ID 0x50445601.

The figures of the first table below, the picture and the integration notes are those of release 1.3 (route-19), which revision 2 leaves as they are except for the figures of the second table.

Release 1.3 meets the power goal that release 1.2 missed. Each leaf clock buffer is sized at global route, before detailed placement, from BUFx12 down to BUFx4f within a clock pin slew limit derived from route-15's databases (`make leaf-correlation`), so that the detailed router routes the smaller leaves with every other net; 695 of 705 leaves came down, 505 of them to BUFx4f. The ECO stage's hold rounds now also route again the nets whose wires cross the sites of their new buffers; kept in place, those wires had left 42 routing violations at the new buffers (runs leaf-5 to leaf-9). Standard-cell power at TT is 19.94 mW (20.03 mW in the sign-off measure), 12.8% below route-13, against the target of 10%, and the clock network draws 4.90 mW against 6.36 mW in release 1.2.

Release 1.2 is commit `7ac4818`, run route-15, and is not signed off: its sign-off run gave SIGNOFF OPEN on the standard-cell power goal (21.50 mW against at most 20.65 mW). Release 1.1 is commit `b5fabe6` (run route-13) and release 1.0 commit `2d4c44d` (run route-11), both with SIGNOFF PASS. Each stays buildable from its commit, and releases 1.1, 1.2 and 1.3 share the outline, pins and clocks.

The lock check is not applicable in a checkout outside the project's home, and it passes in this repository (`make test`). The lock now also holds the testbench `tb/pdv_tb.sv`, its cases `tests/cases/` and `design.json`, which are kept exactly as locked.

## Targets and results

All figures are from run route-19 unless the row names another run. The RTL figures are from the bench on the RTL in the same run, and the netlist figures from the same bench on the routed netlist in the sign-off run (`gatesim`). Power figures are standard-cell power at TT over the streaming window of the workload unless they say otherwise. The sign-off power adds each macro's estimate of the sign-off limits and is the figure at which IR drop is computed (Specification, Power).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 2.5 shots per cycle | 2.977 on the RTL, 2.977 on the routed netlist | route-19, bench `+test=workload` |
| Peak throughput | 4 shots per cycle | 4.000 on the RTL, 4.000 on the routed netlist | route-19, bench `+test=peak` |
| Result latency, `res_ready` high | at most 96 cycles | 89 worst over all runs, 82 in the workload, the same on the RTL and the routed netlist | route-19, bench |
| Setup at 1.0 GHz, SS, 5% OCV, 30 ps | no violation | +10.1 ps (TT +161.0, FF +235.1), the leakage recovery's 10 ps margin | route-19 sign-off |
| Setup in `shift` at 200 MHz, SS | no violation | +271.5 ps | route-19 sign-off |
| Hold at SS, TT and FF, 8 ps | no violation | +24.8, +13.5, +5.1 ps, after the ECO stage's repair to 5 ps with extracted parasitics (393 buffers) | route-19 sign-off |
| Standard-cell power, release 1.2 and 1.3 | at most 20.57 mW (20.65 mW in the sign-off measure), 10% below route-13 | 19.94 mW, 12.8% below route-13's 22.86 mW (20.03 mW in the sign-off measure) | route-19, `make power-breakdown` and sign-off |
| Standard-cell leakage at SS, release 1.2 and 1.3 | at most 0.378 mW, half of route-13 | 0.181 mW (route-13: 0.756 mW) | route-19, `make power-breakdown` |
| Clock network power | at most route-13's 6.90 mW (sign-off measure) | 4.90 mW | route-19 sign-off |
| Size | about 50,000 cells | 55,587 standard cells at synthesis, 58,742 placed after the tree, repair and ECO stage (3,133 of them hold buffers) | route-19 sign-off, `make cell-origin` |
| Outline | 1.5:1, long side east-west, frozen | 202.122 x 134.730 um core, 206.442 x 139.050 um die (28,706 um2, goal at most 28,706) | route-19 sign-off |
| Starting utilization | 47% | 47.0% after the scan-flop swap (48.7% routed) | route-19, `make check-floorplan` and sign-off |
| Vt mix | SLVT at most 32% of cells | SLVT none, LVT 9.4% (5,506 cells, 848.1 um2), RVT 90.6% (53,236 cells, 7,305.6 um2) | route-19, `make check-vt` |
| Static IR drop | at most 2% per rail | VDD 1.33% (9.28 mV at the macro of bank 3, buffer 0, at 103.8, 119.8 um), VSS 1.33% (9.32 mV at the macro of bank 1, buffer 0, at 103.8, 52.8 um), at the sign-off power (87.8 mW), from the M9 pins | route-19 sign-off |
| Idle power | at most 15% of full load | 4.2% (0.84 mW idle, 19.94 mW streaming; windows 2,991.5 to 4,991.5 ns and 357.5 to 2,703.5 ns) | route-19, `make idle-power` |
| Skew between gated subtrees | 40 ps (specification budget) | 34.1 ps at SS (free to front), 22.1 ps at FF | route-19, `make check-clocks` |
| Port-flop skew | within 50 ps of the mean | 23.8 ps at SS, 16.4 ps at FF (28.6 ps in the sign-off run's own measure, which counts every register in `shift`) | route-19, `make check-clocks` and sign-off |
| Clock-pin slew | at most 60 ps at TT | 33.2 ps | route-19 sign-off |
| DRC, LVS | no error beyond a stock ASAP7 block's | none | route-19 sign-off |
| Coverage of lines and branches | 90% | 100%, 100% | route-19 sign-off |
| Mutants | at least 85%, 70% in control | 93%, 90% | route-19 sign-off |
| Scan | 16 chains, 15 on `clk`, 1 on `pclk` | 15 chains of 490 or 491 flops and one of 110, shift check passes on the final netlist | route-19, `make scan-check-final` |
| `scan_en` settling in `shift` | within the 5 ns tester period | arrives at all 7,570 scan and test enables by 3,032 ps after the clock edge at SS (2 ns budget included), 763.6 ps of setup slack | route-19, `make scan-enable-timing` |
| Control outputs known after reset (four-state) | no X | none, RTL and final netlist | route-19, `make xcheck-final` |

The locked limits give a planned size of 100,000 cells, twice the requirements' estimate of 50,000. The design is counted against 50,000 here, and is 11% over it at synthesis with all four coverage engines.

Release 1.4 (revision 2), where its figures differ from release 1.3's. Every other target of the first table holds on release 1.4 with the same figure, in the sign-off run of `signoff/pdv_eco1.toml` and in `make eco1-own-checks` of route-20.

| Target | Specification | Measured on release 1.4 | Run |
|---|---|---|---|
| FIRST_FAIL and ID (revision 2) | Interface, Registers and Where requests meet | bench run `+test=first_fail` passes on the patched RTL and on the routed netlist; routed netlist proved equal to the patched RTL | route-20, sign-off of `pdv_eco1.toml` (`bench`, `gatesim`, `equiv`, `rtl`) |
| ECO bounds | cells moved and removed 0, cells added at most 260, nets routed again at most 900 | 0, 0, 148, 438 | route-20, `frozen` and `goals` |
| Frozen kinds | ports, pins, pin order, outline, placement and clock tree of release 1.3 | kept, with the 18 new registers as new clock sinks | route-20, `frozen` |
| Setup in `shift` at 200 MHz, SS | no violation | +160.4 ps (release 1.3: +271.5 ps), on the new path from the APB address register to FIRST_FAIL | route-20 sign-off |
| Setup in `func` at SS, hold at FF | no violation, and no margin lost | +10.1 ps and +5.1 ps, as release 1.3; the changed endpoints +101.3 ps and +46.4 ps | route-20 sign-off and `6_eco1.rpt` |
| Standard-cell power | at most 20.65 mW in the sign-off measure | 20.06 mW (19.98 mW own measure), clock network 4.91 mW | route-20 sign-off, `make power-breakdown` |
| Idle power | at most 15% of full load | 4.4% (0.88 mW idle, 19.98 mW streaming) | route-20, `make idle-power` |
| Skew between gated subtrees, port-flop skew | 40 ps, 50 ps | 34.6 ps at SS, 22.3 ps at FF; 23.8 ps at SS, 17.3 ps at FF | route-20, `make check-clocks` |
| Clock-pin slew | at most 60 ps at TT | 34.7 ps | route-20 sign-off |
| Size | about 50,000 cells | 55,663 at synthesis of the patched copy, 58,890 placed | route-20 sign-off |
| Vt mix | SLVT at most 32% of cells | SLVT none, LVT 9.6% (5,627 cells), RVT 90.4% (53,263 cells) | route-20, `make check-vt` |
| Scan | 16 chains | chains 13 and 14 of 501 and 499 flops, the others as release 1.3; shift check passes | route-20, `make scan-check-final` |
| `scan_en` settling in `shift` | within the 5 ns tester period | 7,588 enables by 3,080 ps, 763.6 ps of setup slack | route-20, `make scan-enable-timing` |
| Mutants, coverage (revision 2 RTL and bench) | at least 85%, 70% in control; 90% | 93%, 90%; 100% of lines and branches | route-20 sign-off |

## RTL freeze

The RTL is frozen as of commit `b853992`, the last commit that changed `rtl/`, and the freeze holds: no file under `rtl/` has changed since. Coverage of lines and branches is 100% over the ten runs, and every whole sign-off run from route-1 to route-19 proved the routed netlist equal to this RTL. A change to `rtl/` must name in its commit the report, review finding or failing test that calls for it. Revision 2 leaves `rtl/` as it is: its change to `pdv_regs.v` and `pdv_control.v` is `eco/rtl.patch`, and the routed netlist of release 1.4 is proved equal to the patched copy (Specification, Revisions).

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model, the RTL of every unit at full size, the self-checking testbench with ten runs (locked), coverage and mutants in CI, the constraints of both modes with `scan_en` timed in `shift`, the flow to GDS with the project's own synthesis, frozen outline, floorplan, macro, pin, power grid, scan, `scan_en` tree, clock tree, routing and finishing scripts, the ECO stage on the routed database with hold repair on extracted parasitics and the leakage recovery to RVT, stages that rerun on the content of their inputs, `make signoff` from a clean checkout with SIGNOFF PASS and the release bars passed (route-11, release 1.0; route-13, release 1.1; route-19, release 1.3) and of release 1.2 with one goal open (route-15), the standard-cell power goal of releases 1.2 and 1.3 with the leaf clock buffers sized at global route, the hand-off views written and read back (`make views-read`: LEF and the `func` and `shift` timing models in a parent session, the GDS with KLayout, the SDC of both modes on the netlist view, line for line against the source constraints read on the block's parasitics), the power breakdown by class, flavour and unit (`make power-breakdown`), the hand-off note (`doc/handoff.rst`), and the project's own checks on the final database, each shown failing on a bad input. Every own check passes on route-19, the clock check included. `signoff/pending` is empty.

Closed with release 1.4: revision 2 as ECO 1 on release 1.3's database (patches in `eco/` applied to a copy, synthesis of the copy, the scripted stage `make eco1-stage`, its own sign-off configuration `signoff/pdv_eco1.toml` with a `[frozen]` table and bounds, the eleventh bench run `+test=first_fail`, and the own checks on its database), and `make signoff` running both configurations.

Open:

- A run of empty fields straight ahead of a tile end takes that tile's record past the 96-cycle latency rule, in both revisions: 135 cycles behind 27 empty fields packed four trailers to a beat (`make trailer-latency`, which fails on release 1.3's RTL and on revision 2). Field records leave one every five cycles and the port accepts the tile end while trailers are still queued. The run is outside `design.json`, so the sign-off bench does not run it. The integration notes state the limit.
- Release 1.4: `shift` setup at SS is +160.4 ps against release 1.3's +271.5 ps, on the new path from the APB address register to FIRST_FAIL. The LEF differs from release 1.3's by the obstruction on the SLVT implant layers, which came from three SLVT fill cells that ECO 1's fill did not place again. Wire length grew by 6,903 um (2.0%) for 438 nets routed again, and how much of it the new nets take was not read.

- The ECO stage's routing: in run leaf-7 the whole block, routed again from its guides with every wire taken off, came back with the same 42 violations that routing the nets over the new cells later cleared (leaf-9), and why is not explained. The stage still falls back to that whole-block route should a round's routing stop, and stops if it fails too. `make route-violations` reads the cells at each violation of such a stop.
- Setup at SS is +10.1 ps, the margin that the leakage recovery keeps, where route-13 had +21.4 ps. Hold at FF is +5.1 ps, close to the ECO stage's 5 ps target, so the block keeps only that much for the parent's timing. Hold inside a block can read a few ps worse in a parent's flat timing.
- Fractional-drive cells (`*xp*`) stay out of the flow, as the platform's list of cells not to use has it. The paths allow them on 12,964 cells of route-15 and the router placed them with no violation in 21 minutes, but the new wires took setup at SS to -4.9 ps, and the gain (0.68 mW on route-15) was not needed once the leaf buffers were sized (run downsize-1, `make downsize-probe` and `make downsize-route`).
- Unchecked in the views: a parent router's access to the M9 straps. The kit has no layout for the SRAM macros, so the GDS holds them as empty cells, which the parent must replace with the memories' layouts.
- Four mutant survivors that no test at the ports can catch (run mutants-2): a write-mask bit stuck at 1 and the scatter-combine's bank 2 mask register never loading both make a bank write back lanes that no shot reached with their own value (the register has no reset and the mutant runs start from all ones, so it holds 1111, and from a start with a zero bit all ten runs fail at the first tile); the memory clock inverted returns each record one cycle sooner, within the 96-cycle bound; the memory gate's hold counter stuck keeps the memory clock running through idle, which costs power only.

The runs are recorded in `runs/README.rst`, the review findings in `doc/design_review.rst`.

## How a stage decides to rerun

Each flow target (`synth`, `floorplan`, `place`, `cts`, `route`, `final`) computes a key for its stage with `flow/stage_key.py` before ORFS is called. The key is a SHA-256 hash over the key of the previous stage and the content of the stage's own inputs: the RTL and the functional constraints for synthesis, the hook scripts named in `flow/config.mk` with every script or constraint file they source, the settings of `flow/config.mk` that the stage is the first to read, the `DONT_USE_CELLS` list and any setting given on the make command line. Synthesis also takes the Yosys and OpenROAD versions and a hash of the ORFS scripts and the ASAP7 platform, and the final stage takes the KLayout version. A stage whose key equals the one stamped in `build/flow/stamps` after its last good run, and whose results exist, is skipped, so a file date alone never reruns anything. Otherwise the results, logs and reports of the stage and of every later stage are removed and the stage runs, and its key is stamped only once it has finished. A work folder without stamps is therefore rebuilt from synthesis, and a stage that stopped with unchanged inputs continues from its last saved step. The thread count (`NUM_CORES`) is not part of any key. A setting added to `flow/config.mk` must be given its first stage in the table of `flow/stage_key.py`, or every flow target stops. The ECO stage (`make eco`) runs whenever it is asked for. `make stage-key-bad` shows on a copy of the sources that each change moves exactly the keys it must.

## Use

The test command, which CI runs from a clean checkout:

    .ci/run

It calls `make ci`: the testbench, coverage and mutants of both revisions under `signoff run signoff/pdv.toml --only lock,design,bench,coverage,mutants` and the same on `signoff/pdv_eco1.toml` after `make eco1-source` has applied the patches of revision 2, beside the flow through placement, `signoff run --early` on the placed database, the floorplan and scan target check with its bad-input demonstration, and `make stage-key-bad`. The goals need a whole run and are judged in `make signoff`. With the landing checks of revision 2 beside placement, `.ci/run` took 953 s on a clean clone of `e944401` with an empty HOME, within its 20 minutes. The gate-level simulation, the layout checks and the own checks of revision 2 run only in `make signoff`.

The ECO stage works on the routed database with the parasitics extracted from its wires at both corners. It gives hold buffers to every endpoint under 5 ps, with only the new cells placed, and routes again their nets and every net whose M1 or M2 wires cross a new cell's outline widened by one site, and extracts and times again until none is left. Should that routing stop on a pin without access or leave violations, every signal net loses its wires and the whole block is routed again on its guides. It then swaps cells to SLVT on any path under 5 ps of setup slack, with hold checked after each swap, and last moves every cell with setup slack to spare to RVT in batches, undoing the swaps on any path that falls under 10 ps of setup, under 5 ps of hold at either corner or over a slew or capacitance limit (report `6_eco_power.rpt`). Before routing, hold is repaired to 5 ps only.

Revision 2 is built by `make eco1`. `make eco1-source` copies `rtl/`, `tb/`, `model/`, `design.json`, `tests/cases/` and `tests/gen_cases.py` to `build/eco1/src` and applies `eco/*.patch` there, `make eco1-synth` synthesizes the copy with `flow/synth.tcl` (flow variant `eco1`), and `make eco1-stage` runs `flow/eco1.tcl` on release 1.3's final database. The stage adds the 18 FIRST_FAIL flops and the gates of `eco/first_fail_logic.v`, which Yosys maps (`eco/first_fail_logic.tcl`) and `eco/first_fail_cells.py` writes as Tcl lists. It places the flops at the registers of `u_regs` and each gate among its neighbours, with every cell of release 1.3 locked, and clocks each flop from the nearest leaf of `u_regs`, three a leaf at most, stopping if a new clock pin lies more than 10 ps outside its leaf's arrivals or slews on placement parasitics. It stitches the flops into chains 13 and 14, sizes and buffers the new cells with the rest marked dont_touch, routes the nets of the new cells and those over them, and repairs hold to 5 ps with buffers only at endpoints under the target. A round whose routing fails stops the stage with its database for `make route-violations`, without the whole-block route. `make eco1-own-checks` runs the own checks on its database into `build/eco1/`, and `make trailer-latency` runs the failing latency case on both revisions.

`make signoff` runs the flow to GDS, the ECO stage, the whole sign-off run of `signoff/pdv.toml` with `--record` and every own check on its final database, then ECO 1 (`make eco1-synth eco1-stage`), the whole sign-off run of `signoff/pdv_eco1.toml` with `--record` and the own checks on its database but the floorplan check, which reads release 1.3's placed database. The own checks are: `check-floorplan`, `scan-check-final`, `xcheck-final`, `idle-power`, `power-breakdown`, `check-vt`, `check-clocks`, `cell-origin`, `scan-enable-timing` and `views-read`, which writes the hand-off views first.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco`, `make views` (hand-off views in `build/views/`), `make picture` (the README picture), `make timing-correlation` (timing by path group from placement to the routed block), `make leaf-correlation` (each leaf clock buffer's clock pin slew at each size on the global route estimate and on the extracted wires, and the selection limit that follows; `ANALYSIS_RESULTS` names the stage databases, its output for route-15 is `runs/leaf_correlation_route15.txt`), `make route-violations` (the cells and pin shapes at each violation that an ECO round's routing left, read from the database and instance list that the stage writes when it stops), `make downsize-probe` and `make downsize-route` (how far the final database can move down in drive strength, fractional drives included, and the same routed again, with the power of each; analyses that give figures and no verdict), `make xcheck` (four-state reset check on the RTL), `make xcheck-netlist NETLIST=...`, `make scan-check`, `make cases` (regenerates `tests/cases/` from `tests/gen_cases.py`). Each own check is shown failing on a bad input by its `-bad` target: `check-floorplan-bad`, `xcheck-bad`, `scan-check-bad`, `idle-power-bad`, `check-vt-bad`, `check-clocks-bad`, `cell-origin-bad`, `timing-correlation-bad`, `leaf-correlation-bad`, `route-violations-bad`, `scan-enable-timing-bad`, `views-read-bad`, `power-breakdown-bad`, `eco-hold-bad`, `eco-power-bad` and `stage-key-bad`. Build products go to `build/`.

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
| `signoff/` | the sign-off configurations of both revisions (`pdv.toml`, `pdv_eco1.toml`) and their shared settings, the locked limits and the pending list |
| `eco/` | revision 2: the patches to release 1.3's RTL, testbench, cases, model and `design.json`, the ECO's gates and the make targets of ECO 1 |
| `doc/` | specification, interface, integration notes, hand-off note, design review |
| `runs/` | the table of runs, their records and `signoff.csv` |
