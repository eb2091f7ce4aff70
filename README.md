# Huanuco-IRT

Huanuco-IRT is the iceberg-order replenishment tracker of a
market-surveillance accelerator. It takes add, execute, cancel and replace
events from a feed decoder at one event every two cycles, keeps 1,024
order records and 512 level records in eight SRAM macros, detects refills,
infers each order's hidden quantity, ranks the 48 largest reserves and
returns alerts to the decoder. It is a hard macro in the ASAP7 kit at
1.0 GHz (SS, 0.63 V, 100 C), placed four times in the accelerator.

![Routed layout](runs/run09_layout.png)

## Status

The RTL is frozen at commit `47a561e`, and the block has been taken
through the whole flow to GDS and the full sign-off run. The block is
**not signed off**. The sign-off run of run 09 passed 25 checks and
failed three (ir, clocks and electrical), whose items now stand in
`signoff/pending`. Every figure below comes from run 09, built with
`make backend` and `make signoff` from the flow of commit `d367947`,
unless its row names another source.

| Target                        | Limit                  | Measured                         | Source                        |
|-------------------------------|------------------------|----------------------------------|-------------------------------|
| Sustained event rate          | 500 per 1,000 cycles   | 500                              | bench `+test=workload`        |
| Latency, accepted to alert    | at most 11 cycles      | 8                                | every bench run               |
| Setup, every mode and corner  | slack >= 0             | +13.8 ps, worst                  | sign-off `slack`              |
| Hold, every mode and corner   | slack >= 0             | +6.3 ps, worst                   | sign-off `slack`              |
| Clock-pin slew at TT          | at most 60 ps          | 71.7 ps, 13 of 6,998 pins        | sign-off `clocks` (open)      |
| Port register skew            | within 50 ps of mean   | 53.4 ps, 1 of 702 registers      | sign-off `clocks` (open)      |
| Slew at cell pins             | Liberty's 320 ps       | 383 ps at SS, 92 scan enable pins | sign-off `electrical` (open) |
| Static IR drop                | at most 2.5% a rail    | 6.30% VDD, 6.38% VSS (estimate)  | sign-off `ir` (open)          |
| Power on the workload at TT   | none                   | 63.0 mW (estimate)               | sign-off `power`              |
| DRC, LVS, routing             | clean                  | pass (DRC on 56 of 276 windows)  | sign-off                      |
| Final netlist against RTL     | equal                  | pass                             | sign-off `rtl`, `equiv`       |
| Outline                       | 2:1 at 52%             | 222.48 x 111.24 um, 52.0%        | frozen netlist                |
| Cells                         | about 50,000           | 53,914 placed, 43,371 synthesized | run 09                       |
| Utilization after routing     | none                   | 58.7%, worst 20 um bin 0.685     | `scripts/utilization`         |
| SLVT share                    | at most 35%            | 19.6%                            | `scripts/vt_mix`              |
| Scan chains                   | 16, at most 500        | 16 of 437 or 438, flushed        | `tests/scan`                  |
| Coverage, lines and branches  | 90%                    | 100%                             | sign-off `coverage`           |
| Mutants caught                | 85% and 70%            | 28 of 30, 20 of 20               | sign-off `mutants`            |
| Manufacturability rules       | all three              | padding and M7 tracks pass, clock trunk fails | `scripts/rule_report` |

Figures that involve the memories rest on their typical-only timing
views and their budgeted power, and are estimates. The runs are recorded
in `runs/`. The specification's `cells = 100000` is a ceiling at twice the planned
50,000 instances, since synthesis settings alone move the count by half;
`make ci` holds the synthesized netlist to a tighter bar of its own,
75,000 cells.

## Open items

Each open item stands in `signoff/pending` with its figure, and run 09's
record (`runs/run09_signoff.rst`) gives its cause.

- Static IR drop is 6.30% on VDD and 6.38% on VSS, worst at the level
  files, against 2.5%. Each level file has one strap of each net over it,
  and its current runs 20 to 35 um along that strap.
- Clock-pin slew at the typical corner reaches 71.7 ps on 13 pins behind
  the rank's clock gates, and one scan chain head in the rank is clocked
  53.4 ps after the mean of the port registers.
- The scan enable tree reaches 383 ps of slew at SS on 92 pins, which the
  change order's repair at the fast corner does not see.
- The own rule report finds 464 short pieces of clock trunk wire on M2 to
  M4 near buffer pins.
- Logic does not sit in the regions of the floorplan plan. Region
  constraints with groups made global placement diverge, so the flow
  leaves them out (`runs/run03_grid_and_regions.rst`).
- Two mutants survive, an inverted level file write clock and a reset
  synchronizer output stuck at 1 in the scrub logic. Neither is visible
  at the ports, and no test catches them yet.
- The block was analyzed alone. The four copies at the top and their
  shared bump map were not.

## Layout of the repository

| Folder          | Content                                                   |
|-----------------|-----------------------------------------------------------|
| `rtl/`          | SystemVerilog RTL, one module per file                    |
| `models/`       | Simulation models of the two memory macros                |
| `tb/`           | Self-checking top-level testbench and reference model     |
| `constraints/`  | SDC for the functional and scan shift modes               |
| `flow/`         | Synthesis settings and the OpenROAD stages                |
| `scripts/`      | Own checks and report scripts                             |
| `tests/`        | Four-state reset check, scan flush, failure cases         |
| `signoff/`      | Sign-off configuration, limits, feed points, open items   |
| `doc/`          | Implementation plan, interface manual, design review      |
| `runs/`         | Run table, run records, layout pictures, sign-off record  |

## Tools

The project needs the installed OpenROAD, OpenROAD-flow-scripts
(`$FLOW_HOME`) with its ASAP7 platform, Yosys, Verilator, Icarus Verilog,
KLayout and the `signoff` command, which is the project's sign-off. Only
SIGNOFF PASS from `signoff run signoff/huanuco_irt.toml` signs the block
off.

## Use

The test command, which CI runs, is

    make ci

It runs the sign-off's function checks on the RTL (design, bench,
coverage, mutants and goals), the four-state reset check, the flow
through placement with its own checks (unconstrained endpoints, unmatched
constraints, illegal placement, open supplies), the floorplan and scan
targets, the bump feed points against the grid, the Vt mix, the scan
flush through every chain, the failure cases of the own checks, and
`signoff run --early` on the placed database. It took 13 minutes on 8
threads on a clean checkout of commit `d367947`.

`make backend` continues from the placed database through the clock
tree, global and detailed routing, the hold change order on the routed
database (stage `10_eco`), filler and GDS. On run 09 this took 92
minutes on 8 threads, with 12 GB at most. `make signoff` then runs the full sign-off and the own
checks on the result: the scan flush on the final netlist, the four-state
reset check, the rule report, the Vt mix, utilization, insertion and
spread at the port registers, and the drop map from the sign-off's
voltages. Neither is part of CI. Each stage of the flow has a target of
its own (`synth`, `floorplan`, `pdn`, `scan`, `gplace`, `place`, `cts`,
`route`, `eco`, `finish`, `gds`), and a stage is rebuilt only when the
content of its inputs changes.
