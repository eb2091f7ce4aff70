# Huanuco-IRT

Huanuco-IRT is the iceberg-order replenishment tracker of a
market-surveillance accelerator. It takes add, execute, cancel and replace
events from a feed decoder at one event every two cycles, keeps 1,024
order records and 512 level records in eight SRAM macros, detects refills,
infers each order's hidden quantity, ranks the 48 largest reserves and
returns alerts to the decoder. It is a hard macro in the ASAP7 kit at
1.0 GHz (SS, 0.63 V, 100 C), placed four times in the accelerator.

![Run 13: outline, the eight macros (blue), placed cells (grey) and the M9 straps (VDD red, VSS green)](runs/run13_layout.png)

## Status

The RTL is frozen at commit `47a561e`. Release 1.0 is made from run 13,
and the block is **not signed off**: sign-off of run 13 fails on two
listed items, port register skew (50.34 ps against 50 ps) and one M8
spacing below level files 2 and 3, and the own rule report fails its
clock trunk rule. Everything else that sign-off judges passes there: setup and hold
in both modes at every corner, slew, routing with no open or short, LVS,
IR drop, power, the grid, the function and gate-level checks.

Run 13 was built from a clean clone with an empty build folder on 8
threads: the flow of `9e64f23` up to detailed routing, the change order
and what follows from `0fa4126`, then `make signoff`. Its record is
`runs/run13_release.rst`. Figures below come from run 13 and flow
`0fa4126` unless the row says otherwise.

| Target                        | Limit                  | Measured                          | Run, commit         |
|-------------------------------|------------------------|-----------------------------------|---------------------|
| Sustained event rate          | 500 per 1,000 cycles   | 500                               | 13, `0fa4126`       |
| Latency, accepted to alert    | at most 11 cycles      | 8                                 | 13, `0fa4126`       |
| Setup, every mode and corner  | slack >= 0             | +5.7 ps (func, SS)                | 13, `0fa4126`       |
| Hold, every mode and corner   | slack >= 0             | +0.7 ps (func and shift, FF)      | 13, `0fa4126`       |
| Clock-pin slew at TT          | at most 60 ps          | pass                              | 13, `0fa4126`       |
| Port register skew            | within 50 ps of mean   | 50.34 ps at SS, 9 of 702 (open)   | 13, `0fa4126`       |
| Slew at cell pins             | Liberty's 320 ps       | pass, worst 284.7 ps              | 13, `0fa4126`       |
| Static IR drop                | at most 2.5% a rail    | 1.57% VDD, 1.25% VSS (estimate)   | 13, `0fa4126`       |
| Power on the workload at TT   | none                   | 63.2 mW (estimate)                | 13, `0fa4126`       |
| Routing, LVS                  | clean                  | pass                              | 13, `0fa4126`       |
| DRC                           | clean                  | one M8.S.5 (open)                 | 13, `0fa4126`       |
| Final netlist against RTL     | equal                  | pass                              | 13, `0fa4126`       |
| Outline                       | 24,748.0 to 24,749.4 um2, 2:1 | 24,749 um2, 2.000          | 13, `0fa4126`       |
| Coverage, lines and branches  | 90%                    | 100%                              | 13, `0fa4126`       |
| Mutants caught                | 85% and 70%            | pass                              | 13, `0fa4126`       |
| Rule: cell padding            | every listed cell      | pass, 12,593 cells                | 13, `0fa4126`       |
| Rule: reserved M7 tracks      | one in four free       | pass, 869 tracks                  | 13, `0fa4126`       |
| Rule: clock trunk on M5 to M7 | no piece below M5      | 588 pieces (open)                 | 13, `0fa4126`       |

Figures that involve the memories rest on their typical-only timing
views and their budgeted power, and are estimates. The specification's
`cells = 100000` is a ceiling at twice the planned 50,000 instances;
`make ci` holds the synthesized netlist to a tighter bar of 75,000.

## Open items

Each open item stands in `signoff/pending`.

- Port register skew: nine port registers of `clk_core` are clocked
  slightly more than 50 ps before the mean at SS, the worst by 50.34 ps.
  The change order delays the clock leaves of early port registers, and
  its own routing left these just over.
- DRC: one M8.S.5 spacing at (144.07, 74.12) um. Placing the level files
  96 nm lower, so that their supply pads sit on M6 tracks (which removed
  run 12's router markers and short), brought their halos over an M8 rail
  row that the grid then draws as a memory tie. The grid script was not
  yet changed for it.
- The clock trunk rule of the own rule report: 588 pieces of trunk wire
  below M5 (run 12: 614, run 11: 557). Its causes and three attempts are
  in the records of runs 11, 12 and 13; routing the trunk first in the
  route stage is the next job.
- The block was analyzed alone. The four copies at the top and their
  shared bump map were not.

## Release 1.0

Release 1.0 is commit `0871315`. It commits the abstract and the three
timing models that run 13 built, and changes no input of any stage.
`make signoff SIGNOFF_FLAGS=--record` on that commit with run 13's build
folder rebuilt no stage, found the committed views equal to the rebuilt
ones, and read SIGNOFF OPEN (26 checks passed; `drc` and `clocks` open,
as listed). `signoff run signoff/huanuco_irt.toml --release` on it read
SIGNOFF FAIL (27 passed; `drc` and `clocks` failed), since a release
allows no open item. The own checks pass but for the clock trunk rule.
The items still open are the three above.

## Hand-off views

`make views BUILD=build/NAME` writes every view of a finished run into
`build/NAME/views/`: the GDS, an abstract LEF, the final netlist with
and without supply pins, SPEF, Liberty timing models at SS, TT and FF,
the SDC of each mode and the rule report of the same database. `make
signoff` builds them first. The abstract LEF and the three Liberty files
are committed in `views/` (generated by `flow/views.tcl`, from run 13),
and sign-off checks that they equal the rebuilt ones.
`doc/integration.rst` is the datasheet for placing the block.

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

It runs the sign-off's function checks on the RTL (design, bench, coverage and mutants; the goals need a whole run), the four-state reset check, the flow
through placement with its own checks (unconstrained endpoints, unmatched
constraints, illegal placement, open supplies), the floorplan and scan
targets, the bump feed points against the grid, the Vt mix, the scan
flush through every chain, the failure cases of the own checks, and
`signoff run --early` on the placed database. `.ci/run` passed on a clean
clone of the release commit `0871315` in 1,063 s, with an empty HOME.

`make backend` continues from the placed database through the clock
tree, global and detailed routing, the change order on the routed
database (stage `10_eco`: clock leaves, port register leaves, then slew
and hold in each of sign-off's four scenarios, one session each), filler
and GDS. On run 13 this took about 100 minutes on 8 threads (detailed route
55 minutes, change order 25). The route and change order stages stop on
any router marker. `make signoff` then builds the views and runs the full
sign-off and the own checks on the result: the scan flush on the final
netlist, the four-state reset check, the rule report, the grid pad
check, the Vt mix, utilization, insertion and spread at the port
registers, the drop map from the sign-off's voltages, the abstract
failure cases and the layout picture. Neither is part of CI. Each stage of the flow has a target of
its own (`synth`, `floorplan`, `pdn`, `scan`, `gplace`, `place`, `cts`,
`route`, `eco`, `finish`, `gds`), and a stage is rebuilt only when the
content of its inputs changes.
