# Mazama-PDV

Mazama-PDV is the pattern-data verifier of a mask writer's data-path ASIC. It takes a copy of one write channel's shot stream, renders every shot into 32 x 32 coverage tiles of 1,024 nm pixels in eight SRAM banks, compares each finished tile with a reference map held in two more SRAMs, checks each field's shot count and CRC sum against its trailer, and reports one result record per tile and per field. It is an ASAP7 hard macro of about 55,000 cells and ten SRAM macros, built for 1.0 GHz at SS (0.63 V, 100 C) with 5% OCV. The ASIC carries two copies, one per write channel.

![Placed design](doc/images/pdv_placement.png)

Run place-2 (commit `bcc25c1`), 206 x 139 um die, drawn by `scripts/layout_picture.py` from the placed database. West to east: shot intake (orange), checksum (pink), four coverage engines (light blue), scatter-combine (green), coverage buffer 0 (four macros), bank pipelines (yellow), coverage buffer 1, compare (red), reference path (dark blue cells), the two reference macros and control with APB (grey).

**The design is not signed off.** It has been placed, not yet routed, so no `signoff` run has judged timing, layout, power or the decks.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 2.5 shots per cycle | 2.977 | bench, `+test=workload`, commit `b853992` |
| Peak throughput | 4 shots per cycle | 4.000 | bench, `+test=peak`, commit `b853992` |
| Result latency, `res_ready` high | at most 96 cycles | 89 (worst over all runs), 82 in the workload | bench, all runs, commit `b853992` |
| Core clock, setup at SS | 1.0 GHz | WNS 0 ps after placement, ideal clocks | place-2, commit `bcc25c1` |
| Hold at SS and FF | no violation | not run | |
| Size | about 50,000 cells | 55,597 with the ten macros at synthesis, 54,328 standard cells placed | place-2 |
| Outline | 1.5:1, long side east-west | 202.12 x 134.73 um core | place-2 |
| Starting utilization | 47% | 46.99% after the scan-flop swap | place-2 |
| SLVT share | at most 32% of cells | 0% after placement | place-2 |
| Static IR drop | at most 2% per rail | not run | |
| Idle power | at most 15% of full load | not run | |
| Coverage of lines and branches | 90% | passed | `signoff --only coverage`, commit `b853992` |
| Mutants | 26 of 30, 14 of 20 in control | passed, with 6 survivors being answered | `signoff --only mutants`, commit `b853992` |
| Scan | 16 chains, 15 on `clk`, 1 on `pclk` | 15 chains of 490 or 491 flops and one of 110, shift check passes | place-2, `make scan-check` |

The locked limits give a planned size of 100,000 cells, twice the requirements' estimate of 50,000. The design is counted against 50,000 here, and is 11% over it with all four coverage engines.

## What is closed and what is open

Closed: the specification and interface (doc/), the reference model, the RTL of every unit at full size, the self-checking testbench with ten runs, coverage and mutants in CI, the constraints of both modes, the flow through placement with the project's own synthesis, floorplan, macro, pin, power grid and scan scripts, the floorplan target check, the four-state reset check and the scan shift check, each shown failing on a bad input (`make check-floorplan-bad`, `make xcheck-bad`, `make scan-check-bad`).

Open: clock tree, routing and finishing, the hand-off views, the first whole `signoff` run and its pending list, the idle-power and IR-drop figures, six mutant survivors, and one case of the design review (S2) that the testbench does not yet reach directly. The runs are recorded in `runs/README.rst`, the review findings in `doc/design_review.rst`.

## Use

The test command, which CI runs from a clean checkout:

    .ci/run

It calls `make ci`: the testbench, coverage and mutants under `signoff run signoff/pdv.toml --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan target check with its bad-input demonstration.

Other targets: `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make xcheck` (four-state reset check on the RTL), `make xcheck-netlist NETLIST=...`, `make scan-check`, `make cases` (regenerates `tests/cases/` from `tests/gen_cases.py`), `make signoff` (the whole sign-off run). Build products go to `build/`.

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
