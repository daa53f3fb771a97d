# Mazama-PDV

Mazama-PDV is the pattern-data verifier of a mask writer's data-path ASIC. It takes a copy of one write channel's shot stream, renders every shot into 32 x 32 coverage tiles of 1,024 nm pixels in eight SRAM banks, compares each finished tile with a reference map held in two more SRAMs, checks each field's shot count and CRC sum against its trailer, and reports one result record per tile and per field. It is an ASAP7 hard macro of about 55,000 cells and ten SRAM macros, built for 1.0 GHz at SS (0.63 V, 100 C) with 5% OCV. The ASIC carries two copies, one per write channel.

![Routed design](doc/images/pdv_routed.png)

Run route-5, 206 x 139 um die, from the flow's final image of the routed block (`make picture`). The shot intake, checksum and engines fill the west half, the two columns of coverage macros with the bank pipelines between them sit in the middle, then the compare, the two reference macros (the large block) and the control at the east edge. The M8 and M9 power straps cross the whole block.

**The design is not signed off.** The last whole run, route-5 (`make signoff` on a clean checkout of commit `d720e6a`), failed sign-off on one setup endpoint at SS, 0.6 ps short, and on `record` only because its pending row had nothing left under it (the run wrote `runs/signoff.csv`; the row is now removed). The project's own clock check misses the 40 ps skew budget between subtrees (53.8 ps). The setup miss and the skew stand in `signoff/pending`.

## Targets and results

All figures are from run route-5 (flow of commit `d720e6a`, RTL of `b853992`, clean checkout, `make signoff`) unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 2.5 shots per cycle | 2.977 | route-5 sign-off, bench `+test=workload` |
| Peak throughput | 4 shots per cycle | 4.000 | route-5 sign-off, bench `+test=peak` |
| Result latency, `res_ready` high | at most 96 cycles | 89 (worst over all runs), 82 in the workload | route-5 sign-off, bench |
| Setup at 1.0 GHz, SS, 5% OCV, 30 ps | no violation | **-0.6 ps on one endpoint, missed** (+2.5 ps in route-4) | route-5 sign-off |
| Hold at SS, TT and FF, 8 ps | no violation | +25.1, +16.2, +7.4 ps | route-5 sign-off |
| Size | about 50,000 cells | 55,587 standard cells at synthesis, 70,164 placed after the tree and repair | route-5 sign-off |
| Outline | 1.5:1, long side east-west | 202.12 x 134.73 um core, 206.44 x 139.05 um die | route-5 sign-off |
| Starting utilization | 47% | 46.99% after the scan-flop swap (52.3% routed) | place-2, route-5 |
| SLVT share | at most 32% of cells | 0.4% (268 cells) | route-5, `make check-vt` |
| Static IR drop | at most 2% per rail | 1.34% | route-5 sign-off |
| Idle power, standard cells at TT | at most 15% of full load | 4.9% (1.21 mW idle, 24.58 mW streaming) | route-5, `make idle-power` |
| Skew between gated subtrees | 40 ps (specification budget) | 53.8 ps, **missed**, paths still meet setup and hold | route-5, `make check-clocks` |
| Port-flop skew | within 50 ps of the mean | 31.3 ps | route-5 sign-off |
| Clock-pin slew | at most 60 ps at TT | 47.1 ps | route-5 sign-off |
| DRC, LVS | no error beyond a stock ASAP7 block's | none | route-5 sign-off |
| Coverage of lines and branches | 90% | 100%, 100% | route-5 sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 93%, 90% | route-5 sign-off |
| Scan | 16 chains, 15 on `clk`, 1 on `pclk` | 15 chains of 490 or 491 flops and one of 110, shift check passes on the final netlist | route-5, `make scan-check-final` |
| Control outputs known after reset (four-state) | no X | none in 1,308 `clk` and 128 `pclk` samples, RTL and final netlist | route-5, `make xcheck-final` |

Route-3's figures (setup +31.4 ps) came from a work folder whose synthesis and floorplan were older than its commit, and a clean checkout of the same files (route-4) gave +2.5 ps. Only runs from a clean checkout are counted now; see `runs/README.rst`.

The locked limits give a planned size of 100,000 cells, twice the requirements' estimate of 50,000. The design is counted against 50,000 here, and is 11% over it at synthesis with all four coverage engines.

## RTL freeze

The RTL is frozen as of commit `b853992`, the last commit that changed `rtl/`. Coverage of lines and branches is 100% over the ten runs, and the whole sign-off runs route-1, route-4 and route-5 proved the routed netlist equal to this RTL. From here on, a change to `rtl/` names in its commit the report, review finding or failing test that calls for it.

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model, the RTL of every unit at full size, the self-checking testbench with ten runs, coverage and mutants in CI, the constraints of both modes, the flow to GDS with the project's own synthesis, floorplan, macro, pin, power grid, scan, clock tree, routing and finishing scripts, `make signoff` from a clean checkout to GDS, the sign-off command and every own check (routes 4 and 5), and the project's own checks, each shown failing on a bad input: floorplan and scan targets (`make check-floorplan-bad`), four-state reset (`make xcheck-bad`), scan shift (`make scan-check-bad`), idle power, Vt mix and clocks (`make idle-power-bad`, `check-vt-bad`, `check-clocks-bad`).

Open, with their figures in `signoff/pending`: one setup endpoint at SS 0.6 ps short (to be fixed by a scripted ECO stage on the routed database, not yet written), and the skew between gated subtrees (53.8 ps against 40 ps; the late leaves of the mem subtree are the remaining cause). Also open: the hand-off views (`make views` writes them, one corner a session and without the input driving cell, but no parent has read them yet), the flow reruns stages on file dates rather than content, so a work folder must be cleaned after a change to an earlier stage's inputs, and four mutant survivors that no port-visible test can reach: a write-mask bit stuck at 1 (the bank rewrites unchanged lanes with their own value), the memory clock inverted (results arrive one cycle earlier, within the latency bound), the scatter-combine's bank 2 mask register never loading (visible only from a zero start, which the mutant runs do not use) and the memory gate's hold counter stuck (power only). The runs are recorded in `runs/README.rst`, the review findings in `doc/design_review.rst`.

## Use

The test command, which CI runs from a clean checkout:

    .ci/run

It calls `make ci`: the testbench, coverage and mutants under `signoff run signoff/pdv.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan target check with its bad-input demonstration.

Other targets: `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make xcheck` (four-state reset check on the RTL), `make xcheck-netlist NETLIST=...`, `make scan-check`, `make cases` (regenerates `tests/cases/` from `tests/gen_cases.py`), `make signoff` (the flow to GDS, the whole sign-off run with `--record`, then every own check), `make views` (hand-off views in `build/views/`). Build products go to `build/`.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is its sign-off, and OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, Yosys, Verilator 5, Icarus Verilog 13 and Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file, top module `pdv` |
| `sim/` | behavioural models of the SRAM macros and the clock-gate cell, written for the project |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model |
| `tests/` | the case generator and its cases, the four-state and scan shift benches |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | flow settings and the project's hook scripts |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and their records |
