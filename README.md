# Huanuco-IRT

Huanuco-IRT is the iceberg-order replenishment tracker of a
market-surveillance accelerator. It takes add, execute, cancel and replace
events from a feed decoder at one event every two cycles, keeps 1,024
order records and 512 level records in eight SRAM macros, detects refills,
infers each order's hidden quantity, ranks the 48 largest reserves and
returns alerts to the decoder. It is a hard macro in the ASAP7 kit at
1.0 GHz (SS, 0.63 V, 100 C), placed four times in the accelerator.

![Run 14: outline, the eight macros (blue), placed cells (grey) and the M9 straps (VDD red, VSS green)](runs/run14_layout.png)

## Status

The RTL is frozen at commit `47a561e`. Release 1.1 is made from run 14.
Sign-off of run 14 on the release commit reads **SIGNOFF PASS**, from
`signoff run` (28 checks passed) and from `signoff run --release` (29
passed), so the block is signed off. Two items stay open outside that
verdict, both in `signoff/pending`: the own rule report's clock trunk
rule (632 pieces), and one M9 feature shorter than 40 nm (M9.L.1) that a
further DRC draw found at the top VSS tie row, with three such places in
the database, which sign-off's own draw does not cover.

Run 14 was built from a clean clone of `8ec1cc5` with an empty build
folder on 8 threads by `make signoff`. Its record is
`runs/run14_release.rst`. Figures below come from run 14 and flow
`8ec1cc5`. The flow at the head of the repository differs from run 14's
in the grid stage only (`94717dc`, the M9.L.1 item below), which no full
run has used yet.

| Target                        | Limit                  | Measured                          | Run, commit         |
|-------------------------------|------------------------|-----------------------------------|---------------------|
| Sustained event rate          | 500 per 1,000 cycles   | 500                               | 14, `8ec1cc5`       |
| Latency, accepted to alert    | at most 11 cycles      | 8                                 | 14, `8ec1cc5`       |
| Setup, every mode and corner  | slack >= 0             | +16.0 ps (func, SS)               | 14, `8ec1cc5`       |
| Hold, every mode and corner   | slack >= 0             | +3.0 ps (func and shift, FF)      | 14, `8ec1cc5`       |
| Clock-pin slew at TT          | at most 60 ps          | 23.9 ps                           | 14, `8ec1cc5`       |
| Port register skew            | within 50 ps of mean   | 25.17 ps at SS, 0 of 702 over     | 14, `8ec1cc5`       |
| Slew at cell pins             | Liberty's 320 ps       | pass, worst 287.4 ps              | 14, `8ec1cc5`       |
| Static IR drop                | at most 2.5% a rail    | 1.57% VDD, 1.22% VSS (estimate)   | 14, `8ec1cc5`       |
| Power on the workload at TT   | none                   | 63.2 mW (estimate)                | 14, `8ec1cc5`       |
| Routing, LVS                  | clean                  | pass                              | 14, `8ec1cc5`       |
| DRC                           | clean                  | pass; a further draw: M9.L.1 (open) | 14, `8ec1cc5`       |
| Final netlist against RTL     | equal                  | pass                              | 14, `8ec1cc5`       |
| Outline                       | 24,748.0 to 24,749.4 um2, 2:1 | 24,749 um2, 2.000          | 14, `8ec1cc5`       |
| Coverage, lines and branches  | 90%                    | 100%: 455 of 455, 196 of 196      | 14, `8ec1cc5`       |
| Mutants caught                | 85% and 70%            | 100%: 30 of 30, 20 of 20 (control) | 14, `8ec1cc5`       |
| Rule: cell padding            | every listed cell      | pass, 12,593 cells                | 14, `8ec1cc5`       |
| Rule: reserved M7 tracks      | one in four free       | pass, 869 tracks                  | 14, `8ec1cc5`       |
| Rule: clock trunk on M5 to M7 | no piece below M5      | 632 pieces (open)                 | 14, `8ec1cc5`       |

Figures that involve the memories rest on their typical-only timing
views and their budgeted power, and are estimates. The specification's
`cells = 100000` is a ceiling at twice the planned 50,000 instances;
`make ci` holds the synthesized netlist to a tighter bar of 75,000.
Run 14 has 54,314 cells at 58.9% of the core (finish stage's report),
and sign-off reads 7,005.4 um2 of cell area and 430,684 um of wire.

## Open items

Each open item stands in `signoff/pending`.

- The clock trunk rule of the own rule report: 632 pieces of trunk wire
  below M5 (run 13: 588). On run 13's route they lie in pins' gcells
  (217), beside the rail stacks, where the trunk rule's double M6
  spacing meets the stacks' pads (169), and elsewhere (167). Routing the
  trunk first was tried again and stopped, since the other nets then
  routed about 24 times slower; a trunk rule with single M6 spacing gave
  325 pieces on run 13's global route with no router marker and is the
  next change to the flow. The four attempts are in run 14's record.
- DRC: a further draw of sign-off's deck (`--seed 2`) breaks M9.L.1 at
  (57.36, 109.10) um. The M8 to M9 cut pads of the topmost VSS tie pass
  the top end of their M9 strap by 31 nm; the database holds three such
  places (run 13's too). Sign-off's own draw and three other seeds pass.
  From `94717dc` the grid stage no longer draws those three rail stacks
  and fails on any via pad past a strap end; on run 14's floorplan no
  such pad is left, and the floorplan drop estimate stays at 1.48% and
  1.07%. That grid has not yet been through a full run, so the item
  stays open.
- The block was analyzed alone. The four copies at the top and their
  shared bump map were not.

## Release 1.1

Release 1.1 is commit `640ccaf`. It commits the three timing models that
run 14 built (the abstract is unchanged from 1.0) and changes no input
of any stage.
`make signoff SIGNOFF_FLAGS=--record` on that commit with run 14's build
folder rebuilt no stage, found the committed views equal to the rebuilt
ones and read SIGNOFF PASS (28 checks passed); `signoff run
signoff/huanuco_irt.toml --release` on it read SIGNOFF PASS (29 passed).
Sign-off's DRC draws 56 of the die's 276 windows; four further draws on
run 14's GDS (`--seed 1` to `4`) covered about 134 distinct windows with
the default one, and seed 2 broke M9.L.1 once (open item above). The own
checks pass but for the clock trunk rule. The record is
`runs/run14_release.rst`.

| Release | Commit    | Run | `signoff run`                         | `signoff run --release`           |
|---------|-----------|-----|---------------------------------------|-----------------------------------|
| 1.0     | `0871315` | 13  | SIGNOFF OPEN, 26 passed; drc, clocks open | SIGNOFF FAIL, 27 passed; drc, clocks |
| 1.1     | `640ccaf` | 14  | SIGNOFF PASS, 28 passed               | SIGNOFF PASS, 29 passed           |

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
are committed in `views/` (generated by `flow/views.tcl`, from run 14),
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
clone of the release commit `640ccaf` in 1,004 s, and on one of `94717dc`
(the grid change after it) in 918 s, each with an empty HOME.

`make backend` continues from the placed database through the clock
tree (with the free branch balanced against the gated ones on a global
route of its own), global and detailed routing, the change order on the
routed database (stage `10_eco`: clock leaves, port register leaves,
then slew and hold in each of sign-off's four scenarios, one session
each, and the port register skew on its routed result), filler and GDS.
On run 14 the whole run took 104 minutes to GDS on 8 threads (detailed
route 55 minutes, change order 27). The route and change order stages stop on
any router marker. `make signoff` then builds the views and runs the full
sign-off and the own checks on the result: the scan flush on the final
netlist, the four-state reset check, the rule report, the grid pad
check, the Vt mix, utilization, insertion and spread at the port
registers, the drop map from the sign-off's voltages, the abstract
failure cases and the layout picture. Neither is part of CI. Each stage of the flow has a target of
its own (`synth`, `floorplan`, `pdn`, `scan`, `gplace`, `place`, `cts`,
`route`, `eco`, `finish`, `gds`), and a stage is rebuilt only when the
content of its inputs changes.
