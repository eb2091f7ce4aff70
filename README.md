# Huanuco-IRT

Huanuco-IRT is the iceberg-order replenishment tracker of a
market-surveillance accelerator. It takes add, execute, cancel and replace
events from a feed decoder at one event every two cycles, keeps 1,024
order records and 512 level records in eight SRAM macros, detects refills,
infers each order's hidden quantity, ranks the 48 largest reserves and
returns alerts to the decoder. It is a hard macro in the ASAP7 kit at
1.0 GHz (SS, 0.63 V, 100 C), placed four times in the accelerator.

![Run 15: outline, the eight macros (blue), placed cells (grey) and the M9 straps (VDD red, VSS green)](runs/run15_layout.png)

## Status

The RTL is frozen at commit `47a561e`. Release 1.2, made from run 15, is
the current release. Sign-off of run 15 on the release commit reads
**SIGNOFF PASS**, from `signoff run` (28 checks passed) and from `signoff
run --release` (29 passed), so the block is signed off. Not all three
manufacturability rules are met: cell padding and the reserved M7
tracks pass, and the clock trunk rule fails. From `8722333` on, the own
rule report reads that rule as the requirements word it, admitting
below M5 only the via stacks at the trunk's pins; under that reading
run 15's final database holds 1,546 pieces of trunk wire below M5 (159
under the old 0.5 um allowance). The further DRC draws on run 15's GDS
found no rule broken, but they checked 196 of the die's 276 windows,
short of the 90% aimed at.

Release 1.3 is not made. Run 16 (`make signoff` from a clean clone of
`f1f7e83`, empty build folder, 8 threads) stopped in its full route on
the router's connectivity check (DRT-0206), after a trunk route with
windows round each pin's access point; the flow has the windows round
the whole pin shape again from `9b27d68`. Run 17, the clean run of
`f1fdae3`, was stopped at its trunk stage to give the machine to a trial
build of the same flow. The trial build, run 16's stages up to the global route and the
current flow from there, read SIGNOFF FAIL with 28 checks passed, its
one failure being the committed views of release 1.2 (`rebuilt`): setup
+6.42 ps at SS, hold +8.07 ps at FF, port register skew 27.23 ps, clock
pin slew 21.2 ps at TT. The record is `runs/run16_trunk.rst`.

Run 15 was built from a clean clone of `157021c` with an empty build
folder on 8 threads by `make signoff`. Its record is
`runs/run15_release.rst`. Figures below come from run 15 and flow
`157021c` (release commit `4e9250f`) unless the row says otherwise.

| Target                        | Limit                  | Measured                          | Run, commit         |
|-------------------------------|------------------------|-----------------------------------|---------------------|
| Sustained event rate          | 500 per 1,000 cycles   | 500                               | 15, `157021c`       |
| Latency, accepted to alert    | at most 11 cycles      | 8                                 | 15, `157021c`       |
| Setup, every mode and corner  | slack >= 0             | +14.3 ps (func, SS)               | 15, `157021c`       |
| Hold, every mode and corner   | slack >= 0             | +3.4 ps (func and shift, FF)      | 15, `157021c`       |
| Clock-pin slew at TT          | at most 60 ps          | 30.9 ps                           | 15, `157021c`       |
| Port register skew            | within 50 ps of mean   | 27.87 ps at SS, 0 of 702 over     | 15, `157021c`       |
| Slew at cell pins             | Liberty's 320 ps       | pass, worst 273.6 ps              | 15, `157021c`       |
| Static IR drop                | at most 2.5% a rail    | 1.57% VDD, 1.21% VSS (estimate)   | 15, `157021c`       |
| Power on the workload at TT   | none                   | 63.1 mW (estimate)                | 15, `157021c`       |
| Routing, LVS                  | clean                  | pass                              | 15, `157021c`       |
| DRC                           | clean                  | pass; 25 further draws pass (196 windows) | 15, `157021c`       |
| Final netlist against RTL     | equal                  | pass                              | 15, `157021c`       |
| Outline                       | 24,748.0 to 24,749.4 um2, 2:1 | 24,749 um2, 2.000          | 15, `157021c`       |
| Coverage, lines and branches  | 90%                    | 100%: 455 of 455, 196 of 196      | 15, `157021c`       |
| Mutants caught                | 85% and 70%            | 100%: 30 of 30, 20 of 20 (control) | 15, `157021c`       |
| Rule: cell padding            | every listed cell      | pass, 12,593 cells                | 15, `157021c`       |
| Rule: reserved M7 tracks      | one in four free       | pass, 869 tracks                  | 15, `157021c`       |
| Rule: clock trunk on M5 to M7 | only pin vias below M5 | 1,546 pieces (open); 159 under the old allowance | 15, `157021c`; report of `8722333` |

Figures that involve the memories rest on their typical-only timing
views and their budgeted power, and are estimates. The specification's
`cells = 100000` is a ceiling at twice the planned 50,000 instances;
`make ci` holds the synthesized netlist to a tighter bar of 75,000.
Run 15 has 54,244 cells at 58.9% of the core (finish stage's report),
and sign-off reads 6,999.9 um2 of cell area and 427,924 um of wire.

## Open items

Each open item stands in `signoff/pending`.

- The clock trunk rule of the own rule report. The report admits below
  M5 only a pin's via stack: the vias, and lower metal on a via no
  longer than the layer's minimum-area pad (0.041 um on M1, 0.047 um on
  M2 and M3, 0.105 um on M4), with the router's patches read. Run 15's
  final database holds 1,546 pieces under that reading, 1,298 of them
  within 0.3 um of a trunk pin, mostly links between the vias of a pin's
  stack where the tracks of M2 to M5 do not line up. Windows round each
  pin's access point cut the trunk stage's pieces from 1,399 to 469 but
  left router markers that the full route could not mend (run 16,
  DRT-0206), so the windows are round the whole pin shape again. The
  tree stage now leaves no trunk net with a register or gate on it
  (seven nets, 15 sinks moved on runs 16 and 17), and the change
  order's edits that touched the trunk on run 15 are made at the tree
  stage. On the trial build 1,424 pieces remain, 1,297 of them at the pins, and the change order touched no trunk net. Every attempt is in the records of runs 15 and 16.
- DRC window coverage: sign-off's deck checks 56 of the die's 276
  windows a draw. Sign-off's own draw and 25 further draws
  (`--seed`) on run 15's GDS pass, and together they checked 196
  distinct windows (71.0%), short of the 90% aimed at: the draws
  favour windows with standard cells, and those over the memories and
  along the east and west edges came up rarely or never. Two of the
  three places of run 14's M9.L.1 lie in windows that the draws
  checked; the grid stage now fails on any via pad past a strap end,
  and run 15's grid has none.
- Release 1.3: run 16 stopped in its full route (DRT-0206), and the
  clean run of the current flow (run 17) was stopped at its trunk stage,
  so no run of the current flow has passed sign-off from an empty build
  folder.
- The block was analyzed alone. The four copies at the top and their
  shared bump map were not.

## Release 1.2

Release 1.2 is commit `4e9250f`. It commits the three timing models that
run 15 built (the abstract is unchanged from 1.1) and changes no input
of any stage. `make signoff SIGNOFF_FLAGS=--record` on that commit with
run 15's build folder rebuilt no stage, found the committed views equal
to the rebuilt ones and read SIGNOFF PASS (28 checks passed); `signoff
run signoff/huanuco_irt.toml --release` on it read SIGNOFF PASS (29
passed). The block is signed off. Of the three manufacturability rules
two are met and the clock trunk rule is not (159 pieces). The own
checks pass but for that rule. The record is `runs/run15_release.rst`.

| Release | Commit    | Run | `signoff run`                         | `signoff run --release`           |
|---------|-----------|-----|---------------------------------------|-----------------------------------|
| 1.0     | `0871315` | 13  | SIGNOFF OPEN, 26 passed; drc, clocks open | SIGNOFF FAIL, 27 passed; drc, clocks |
| 1.1     | `640ccaf` | 14  | SIGNOFF PASS, 28 passed               | SIGNOFF PASS, 29 passed           |
| 1.2     | `4e9250f` | 15  | SIGNOFF PASS, 28 passed               | SIGNOFF PASS, 29 passed           |

## Release 1.1

Release 1.1 is commit `640ccaf`, made from run 14 (record
`runs/run14_release.rst`). It read SIGNOFF PASS from `signoff run` (28
checks passed) and from `--release` (29 passed). Its open items were the
clock trunk rule (632 pieces) and one M9.L.1 that a further DRC draw
found at the top VSS tie row, which the grid of run 15 removes.

## Release 1.0

Release 1.0 is commit `0871315`. It commits the abstract and the three
timing models that run 13 built, and changes no input of any stage.
`make signoff SIGNOFF_FLAGS=--record` on that commit with run 13's build
folder rebuilt no stage, found the committed views equal to the rebuilt
ones, and read SIGNOFF OPEN (26 checks passed; `drc` and `clocks` open,
as listed). `signoff run signoff/huanuco_irt.toml --release` on it read
SIGNOFF FAIL (27 passed; `drc` and `clocks` failed), since a release
allows no open item. The own checks passed but for the clock trunk rule.
Its three open items were port register skew (50.34 ps) and one M8.S.5
spacing, both closed in 1.1, and the clock trunk rule.

## Hand-off views

`make views BUILD=build/NAME` writes every view of a finished run into
`build/NAME/views/`: the GDS, an abstract LEF, the final netlist with
and without supply pins, SPEF, Liberty timing models at SS, TT and FF,
the SDC of each mode and the rule report of the same database. `make
signoff` builds them first. The abstract LEF and the three Liberty files
are committed in `views/` (generated by `flow/views.tcl`, from run 15),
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
clone of the release commit `4e9250f` in 1,152 s with an empty HOME
(run beside other jobs at a lower priority).

`make backend` continues from the placed database through the clock
tree (with the free branch balanced against the gated ones on a global
route of its own), global and detailed routing, the change order on the
routed database (stage `10_eco`: clock leaves, port register leaves,
then slew and hold in each of sign-off's four scenarios, one session
each, and the port register skew on its routed result), filler and GDS.
The route stage routes the clock trunk alone first (stage `8_trunk`) and
the other nets in a new session. On run 15 the whole run took 97 minutes
to GDS on 8 threads (trunk 9 minutes, detailed route 49, change order
20). The route and change order stages stop on
any router marker. `make signoff` then builds the views and runs the full
sign-off and the own checks on the result: the scan flush on the final
netlist, the four-state reset check, the rule report, the grid pad
check, the Vt mix, utilization, insertion and spread at the port
registers, the drop map from the sign-off's voltages, the abstract
failure cases and the layout picture. Neither is part of CI. Each stage of the flow has a target of
its own (`synth`, `floorplan`, `pdn`, `scan`, `gplace`, `place`, `cts`,
`route` with its steps `8_grt`, `8_trunk` and `9_route`, `eco`, `finish`, `gds`), and a stage is rebuilt only when the
content of its inputs changes.
