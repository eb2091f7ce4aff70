# Huanuco-IRT

Huanuco-IRT is the iceberg-order replenishment tracker of a
market-surveillance accelerator. It takes add, execute, cancel and replace
events from a feed decoder at one event every two cycles, keeps 1,024
order records and 512 level records in eight SRAM macros, detects refills,
infers each order's hidden quantity, ranks the 48 largest reserves and
returns alerts to the decoder. It is a hard macro in the ASAP7 kit at
1.0 GHz (SS, 0.63 V, 100 C), placed four times in the accelerator.

![Routed layout of run 09](runs/run09_layout.png)

## Status

The RTL is frozen at commit `47a561e`. The block is **not signed off**.
Run 12 was built from an empty build folder with `make backend` from the
flow of commit `f588c3f` (its change order stage from `2a8db3d`), and
`make signoff-run` on it gave SIGNOFF FAIL: the grid's pad and patch
faults of run 11 are gone (`scripts/grid_pads`, none on the floorplan and
on the final database, and sign-off's DRC breaks no judged rule), and run
11's constant output slew is fixed, but
run 12 misses hold by 10.3 ps on five scan input paths, has one short on
M6 over level file 2 and two pins over the slew limit. The committed
views are run 11's. Run 11 (flow of `b16fc85`) remains the best routed
database: 24 checks pass there, and it fails only `drc` (grid faults now
fixed at their cause) and one slew pin. Figures below come from run 11
unless the row names run 12, and run 12's record is
`runs/run12_closure.rst`.

| Target                        | Limit                  | Measured                          | Run, commit         |
|-------------------------------|------------------------|-----------------------------------|---------------------|
| Sustained event rate          | 500 per 1,000 cycles   | 500                               | 11, `b16fc85`       |
| Latency, accepted to alert    | at most 11 cycles      | 8                                 | 11, `b16fc85`       |
| Setup, every mode and corner  | slack >= 0             | +8.3 ps                           | 11, `b16fc85`       |
| Hold, every mode and corner   | slack >= 0             | +3.8 ps                           | 11, `b16fc85`       |
| Clock-pin slew at TT          | at most 60 ps          | 56.3 ps, pass                     | 11, `b16fc85`       |
| Port register skew            | within 50 ps of mean   | pass                              | 11, `b16fc85`       |
| Slew at cell pins             | Liberty's 320 ps       | 342.9 ps on two pins (open)       | 12, `f588c3f`       |
| Static IR drop                | at most 2.5% a rail    | 1.71% worst rail (estimate)       | 11, `b16fc85`       |
| Power on the workload at TT   | none                   | 63.1 mW (estimate)                | 11, `b16fc85`       |
| Routing, LVS                  | clean                  | pass                              | 11, `b16fc85`       |
| DRC                           | clean                  | pass, no judged rule broken       | 12, `f588c3f`       |
| Final netlist against RTL     | equal                  | pass                              | 11, `b16fc85`       |
| Outline                       | 24,748.0 to 24,749.4 um2, 2:1 | 24,749 um2, 2.000          | 11, `b16fc85`       |
| Coverage, lines and branches  | 90%                    | 100%                              | 11, `b16fc85`       |
| Mutants caught                | 85% and 70%            | 30 of 30, 20 of 20                | 11, `b16fc85`       |
| Manufacturability rules       | all three              | clock trunk fails, 614 pieces     | 12, `f588c3f`       |

Figures that involve the memories rest on their typical-only timing
views and their budgeted power, and are estimates. The specification's
`cells = 100000` is a ceiling at twice the planned 50,000 instances;
`make ci` holds the synthesized netlist to a tighter bar of 75,000.

## Open items

Each open item stands in `signoff/pending`.

- Run 12 misses hold by up to 10.3 ps on five paths from `scan_in` to
  the first flop of a chain, which the change order does not see because
  its constraints leave the test pins free.
- Run 12 has one short of VDD to a signal net on M6 over level file 2,
  among 16 router markers that the change order left there.
- Two pins of run 12 (`u_level_store/_1505_`) read 342.9 ps of slew at SS.
- The clock trunk rule of the own rule report fails: 557 pieces of trunk
  wire off M5 to M7 on run 11 and 614 on run 12. The record of run 11 blamed
  strap-wide rail stack pads, which the databases do not show
  (`runs/run12_closure.rst`).
- The committed views are run 11's, and release 1.0 is not made.
- The block was analyzed alone. The four copies at the top and their
  shared bump map were not.

## Hand-off views

`make views BUILD=build/NAME` writes every view of a finished run into
`build/NAME/views/`: the GDS, an abstract LEF, the final netlist with
and without supply pins, SPEF, Liberty timing models at SS, TT and FF,
the SDC of each mode and the rule report of the same database. `make
signoff` builds them first. The abstract LEF and the three Liberty files
are committed in `views/` (generated by `flow/views.tcl`, from run 11),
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
`signoff run --early` on the placed database. It took 874 s on a clean checkout of commit `b16fc85`.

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
