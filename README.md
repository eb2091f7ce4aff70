# Huanuco-IRT

Huanuco-IRT is the iceberg-order replenishment tracker of a
market-surveillance accelerator. It takes add, execute, cancel and replace
events from a feed decoder at one event every two cycles, keeps 1,024
order records and 512 level records in eight SRAM macros, detects refills,
infers each order's hidden quantity, ranks the 48 largest reserves and
returns alerts to the decoder. It is a hard macro in the ASAP7 kit at
1.0 GHz (SS, 0.63 V, 100 C), placed four times in the accelerator.

![Run 25: outline, the eight macros (blue), placed cells (grey) and the M9 straps (VDD red, VSS green)](runs/run25_layout.png)

## Status

The design is not signed off. Release 1.9 (release commit `2bb8822`,
run 25) reads SIGNOFF PASS for the block and for the alert reason
change order in one `make signoff` with `--release`, but one of the
project's own scripts, the rule report, fails: the clock trunk rule
reads 18 trunk pieces below M5. The requirements count the design
signed off only when sign-off passes at every level and every own
script passes. The listed misses, both in `signoff/pending`, are the
clock trunk rule (18 pieces below M5) and the DRC window coverage (136
of the die's 276 windows checked over six draws, 49.3%, against the 90%
aimed at).

Release 1.9 holds the current RTL, commit `7f42a28`, with the ageing
mend of the interface manual's section 6: the update stage writes the
slice saturated into a level record that it reads at an age of half the
time field's range or more, and the scrub drops its write only for an
event write of that record's slice at its read edge. Releases up to 1.7
hold the RTL before the mend, whose scrub can be kept from an exhaustion
by events on its record.

- Block (`signoff/huanuco_irt.toml`): SIGNOFF PASS with `--release` in
  run 25's `make signoff` (30 passed, the locked limits
  compared).
- Alert reason change order (`signoff/huanuco_irt_eco1.toml`): SIGNOFF
  PASS with `--release` in the same `make signoff` (31 passed),
  with 8 cells added, 0 start cells moved and 25 nets rerouted against
  the goals of 16, 0 and 26.
- Own checks: all pass but the rule report, for the block and for the
  change order. Of the three manufacturability rules, cell padding and
  the reserved M7 tracks are met, and the clock trunk rule is not: 18
  trunk pieces below M5 on run 25's final database, against 123 on
  release 1.8's (open item below).

Figures below come from run 25, one `make signoff` of `2bb8822` in a
clean clone with an empty build folder, into which no commit entered
while it ran (record `runs/run25_release.rst`). The run ends with make's
status 2, since the rule report fails for the block and for the change
order; `runs/signoff.csv` was renewed after it from the same databases.

| Target                        | Limit                  | Measured                          | Run, commit         |
|-------------------------------|------------------------|-----------------------------------|---------------------|
| Sustained event rate          | 500 per 1,000 cycles   | 500                               | 25, `2bb8822`       |
| Latency, accepted to alert    | at most 11 cycles      | 8                                 | 25, `2bb8822`       |
| Setup, every mode and corner  | slack >= 0             | +5.7 ps (shift, SS); func SS +7.2 ps | 25, `2bb8822`    |
| Hold, every mode and corner   | slack >= 0             | +5.6 ps (func, FF); shift FF +5.6 ps | 25, `2bb8822`    |
| Clock-pin slew at TT          | at most 60 ps          | 27.6 ps                           | 25, `2bb8822`       |
| Port register skew            | within 50 ps of mean   | 40.95 ps at SS (clk_core), 30.04 ps (clk_ctrl, limit 100) | 25, `2bb8822` |
| Slew at cell pins             | Liberty's 320 ps       | pass, worst 286 ps                | 25, `2bb8822`       |
| Static IR drop                | at most 2.5% a rail    | 1.59% VDD, 1.13% VSS (estimate)   | 25, `2bb8822`       |
| Power on the workload at TT   | none                   | 63.4 mW (estimate)                | 25, `2bb8822`       |
| Routing, LVS                  | clean                  | pass                              | 25, `2bb8822`       |
| DRC                           | clean                  | pass (sign-off's draw)            | 25, `2bb8822`       |
| Final netlist against RTL     | equal                  | pass                              | 25, `2bb8822`       |
| Outline                       | 24,748.0 to 24,749.4 um2, 2:1 | 24,749 um2, 2.000          | 25, `2bb8822`       |
| Coverage, lines and branches  | 90%                    | 100%: 454 of 454, 197 of 197      | 25, `2bb8822`       |
| Mutants caught                | 85% and 70%            | 100%: 30 of 30, 20 of 20 (control) | 25, `2bb8822`      |
| Change order: nets rerouted   | at most 26             | 25                                | 25, `2bb8822`       |
| Change order: cells added     | at most 16             | 8                                 | 25, `2bb8822`       |
| Change order: start cells moved | 0                    | 0                                 | 25, `2bb8822`       |
| Rule: cell padding            | every listed cell      | pass                              | 25, `2bb8822`       |
| Rule: reserved M7 tracks      | one in four free       | pass                              | 25, `2bb8822`       |
| Rule: clock trunk on M5 to M7 | only pin vias below M5 | 18 pieces (open)                  | 25, `2bb8822`       |

Figures that involve the memories rest on their typical-only timing
views and their budgeted power, and are estimates. The specification's
`cells = 100000` is a ceiling at twice the planned 50,000 instances;
`make ci` holds the synthesized netlist to a tighter bar of 75,000.
Sign-off reads 55,414 placed cells on run 25 at 59.7% of the core,
7,065.6 um2 of cell area and 433,293 um of wire.

## Open items

The first two open items stand in `signoff/pending`.

- The clock trunk rule of the own rule report, which admits below M5
  only a pin's via stack: the vias, and lower metal on a via no longer
  than the layer's minimum-area pad (0.041 um on M1, 0.047 um on M2 and
  M3, 0.105 um on M4). The report merges each trunk net's touching
  wires, patches and via landings on a layer into one piece before it
  compares them with the pad. Run 25's final database holds 18 pieces
  on that reading, against 123 on release 1.8's. The trunk stage writes
  a via stack on one of the access points of every trunk pin that has a
  clear one after up to three passes of cell moves, with an M6 bridge
  to another M5 track of the net that it looks for up to 704 nm from
  the pin where none clears within 64 nm. On run 25 it leaves 12 pins
  with every position blocked: 5 by another trunk net's M5 wire, 2 by
  another trunk net's M6 wire, 1 by a rail, and 4 held with a router
  group that also serves one of those pins. Trial D
  (`runs/trunk12_last_pieces.rst`) read 0 pieces from run 21's global
  route by laying the router's jogs between neighbouring M5 tracks on
  one track and moving an M5 run that blocks every stack of a pin a
  track aside, but those two fixes are not in the flow. The attempts
  and their best figures are in `runs/trunk12_trial.rst`,
  `runs/trunk12_signoff.rst`, `runs/trunk12_last_pieces.rst` and
  `runs/run25_release.rst`. Until this rule is met on a clean run the
  design is not signed off by the requirements' measure, whatever
  sign-off reads.
- DRC window coverage: sign-off's deck checks 56 of the die's 276
  windows a draw. Sign-off's draw on run 25's GDS passes, and so do
  five further draws (`--seed` 721 to 725) on the same layout; together
  they checked 136 distinct windows (49.3%). The draws favour windows
  with standard cells, and those
  over the memories and along the east and west edges come up rarely or
  never, so the 90% aimed at is not reached.
- The block was analyzed alone. The four copies at the top and their
  shared bump map were not.
- Func FF hold on run 25 is +5.6 ps, a thin margin for the hold that a
  flat top reads inside the block.

## Releases

Each release commit holds the hand-off views of its run and changes no
stage input against the run's commit; from release 1.9 on, the release
commit is the commit that the run signs off. The run records give the runs,
their stage times and every sign-off line.

| Release | Commit    | Run | RTL       | Block, `--release`             | Change order, `--release`     | Record                     |
|---------|-----------|-----|-----------|--------------------------------|-------------------------------|----------------------------|
| 1.0     | `0871315` | 13  | `47a561e` | SIGNOFF FAIL, 27 passed; drc, clocks | none                    | `runs/run13_release.rst`   |
| 1.1     | `640ccaf` | 14  | `47a561e` | SIGNOFF PASS, 29 passed        | none                          | `runs/run14_release.rst`   |
| 1.2     | `4e9250f` | 15  | `47a561e` | SIGNOFF PASS, 29 passed        | none                          | `runs/run15_release.rst`   |
| 1.3     | `e7acaab` | 18  | `47a561e` | SIGNOFF PASS, 29 passed        | none                          | `runs/run18_release.rst`   |
| 1.4     | `a8a7834` | 18  | `47a561e` | as 1.3                         | SIGNOFF FAIL, 29 passed; goals | `runs/eco1_release.rst`    |
| 1.5     | `a28697f` | 19  | `47a561e` | SIGNOFF PASS, 29 passed        | SIGNOFF FAIL, 29 passed; goals | `runs/run19_release.rst`   |
| 1.6     | `a998d21` | 21  | `47a561e` | SIGNOFF PASS, 30 passed        | SIGNOFF PASS, 31 passed       | `runs/run21_release.rst`   |
| 1.7     | `0b28be3` | 22  | `47a561e` | SIGNOFF PASS, 30 passed        | SIGNOFF PASS, 31 passed       | `runs/run22_release.rst`   |
| 1.8     | `6c025b4` | 24  | `7f42a28` | SIGNOFF PASS, 30 passed        | SIGNOFF PASS, 31 passed       | `runs/run24_release.rst`   |
| 1.9     | `2bb8822` | 25  | `7f42a28` | SIGNOFF PASS, 30 passed        | SIGNOFF PASS, 31 passed       | `runs/run25_release.rst`   |

Runs 20 and 23 made no release (`runs/run20_release.rst`,
`runs/run23_signoff.rst`). The run table is `runs/README.rst`.

## Alert reason change order

The alert reason change order sets alert reason bit 3 in the alert of
an add that is a refill by a same-size add (bit 0 stays set for either
kind of refill), as a metal and placement change on the block's routed
database. The RTL, model, bench and manual change as one patch
(`eco/alert_refill_add.patch`, applied to a copy in `build/eco1_src`),
and `make eco1 BUILD=build/NAME` runs the change order's stages on that
build's final database, in `build/NAME/eco1`: synthesis of the patched
copy with the base settings, the cone comparison and copy into the
database, placement of the new cells on sites clear of held wires
(at most 30 um from the placer's site), routing of the changed nets
only with every other net held, filler, extraction and timing, and the
stream-out. `make signoff` runs it after the block, with its own
configuration `signoff/huanuco_irt_eco1.toml` and its own checks. Its
goals are at most 16 cells added, no start cell moved and at most 26
nets rerouted. No other change order or metal patch is kept in the
tree, and release 1.9's layout needs this one.

## Hand-off views

`make views BUILD=build/NAME` writes every view of a finished run into
`build/NAME/views/`: the GDS, an abstract LEF, the final netlist with
and without supply pins, SPEF, Liberty timing models at SS, TT and FF,
the SDC of each mode and the rule report of the same database. `make
signoff` builds them first. The abstract LEF and the three Liberty files
are committed in `views/` (generated by `flow/views.tcl`: the abstract
from run 19, equal to run 25's, the models from run 25), and sign-off
checks that they equal the rebuilt ones. The change order's abstract and
models (run 25) are in `views/eco1/`, built by `make eco1-views`.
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
| `eco/`          | Change order 1: RTL and bench patch, stages, design file  |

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
`signoff run --early` on the placed database. `.ci/run` passed on a
clean clone of `2bb8822` in 777 s with an empty HOME, beside run 25
and two DRC draws; the commits after it change documents and records
only.

`make backend` continues from the placed database through the clock
tree (with the free branch balanced against the gated ones on a global
route of its own), global and detailed routing, the change order on the
routed database (stage `10_eco`: clock leaves, with trunk nets held as
routed, port register leaves, then slew and hold in each of sign-off's
four scenarios, one session each, and the port register skew on its
routed result), filler and GDS.
The route stage routes the clock trunk alone first (stage `8_trunk`),
writes the via stacks at its pins, and routes the other nets in a new
session, with the trunk nets held as FIXED wiring (step `8_trunk_hold`).
On run 25 the stages took 15 minutes to the global route, 8 for the
trunk route, 23 for the stacks, 52 for the detailed route and 21 for the
eco stage on 8 threads, beside other jobs, so these are not the flow's
own times. The route and change order stages stop on
any router marker. `make signoff` then builds the views and runs the full
sign-off and the own checks on the result: the scan flush on the final
netlist, the four-state reset check, the rule report, the grid pad
check, the Vt mix, utilization, insertion and spread at the port
registers, the drop map from the sign-off's voltages, the abstract
failure cases, the comparison of every trunk net's wires between the
trunk stage and the final database, and the layout picture. Neither is part of CI. Each stage of the flow has a target of
its own (`synth`, `floorplan`, `pdn`, `scan`, `gplace`, `place`, `cts`,
`grt`, `trunk`, `route`, `eco`, `finish`, `gds`), and a stage is rebuilt only when the
content of its inputs changes. The trunk stage runs the cell moves and
the via stacks after the trunk route, in a folder of its own
(`trunk_stacks`), with the stack check and its two failure cases.
