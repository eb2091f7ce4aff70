# Huanuco-IRT

Huanuco-IRT is the iceberg-order replenishment tracker of a
market-surveillance accelerator. It takes add, execute, cancel and replace
events from a feed decoder at one event every two cycles, keeps 1,024
order records and 512 level records in eight SRAM macros, detects refills,
infers each order's hidden quantity, ranks the 48 largest reserves and
returns alerts to the decoder. It is a hard macro in the ASAP7 kit at
1.0 GHz (SS, 0.63 V, 100 C), placed four times in the accelerator.

![Run 23: outline, the eight macros (blue), placed cells (grey) and the M9 straps (VDD red, VSS green)](runs/run23_layout.png)

## Status

The RTL is at commit `7f42a28`, which mends the ageing of exhausted
slices (interface manual, section 6): the update stage writes the slice
saturated into a level record that it reads at an age of half the time
field's range or more, and the scrub drops its write only for an event
write of that record's slice at its read edge. Release 1.7 (release
commit `0b28be3`, run 22) is the last signed-off release, and it holds
the RTL before the mend, whose scrub can be kept from an exhaustion by
events on its record, so that a same-size add matches it after the time
field wraps.

Run 23 (`runs/run23_signoff.rst`) is one `make signoff` of the mended
design, with the eco stage of `ce9df16`. Its block read SIGNOFF FAIL on
`clocks` and `rebuilt`, with 27 checks passed:

- `rebuilt` compared release 1.7's timing models with run 23's, and
  `4abce53` commits run 23's.
- `clocks` failed on the port register skew of one flop, the head of
  scan chain 14 (`u_rank/new_entry[5]`), clocked 72.7 ps after the
  clk_core mean at SS against the limit of 50 ps. The functional
  constraints budget the scan ports, so sign-off counts chain heads and
  tails as port registers, while the eco stage's port register set
  left the scan ports out and mended only registers clocked early.
  `6de6cce` mends both; trial 23f, its eco stage run on run 23's full
  route, passed sign-off's clocks check (43.5 ps) with slack, routing
  and equivalence, and no whole run of it is made yet.

The alert reason change order on run 23's block routed 30 nets again
against its goal of 26. No release is made from run 23. Of the three
manufacturability rules, cell padding and the reserved M7 tracks are
met, and the clock trunk rule is not: the own rule report finds 123
trunk pieces below M5 on run 23's final database (87 on run 22's).

Figures below come from run 23 and flow `ce9df16` unless the row says
otherwise. The flow at `6de6cce` differs from run 23's in the eco
stage's ports step alone.

| Target                        | Limit                  | Measured                          | Run, commit         |
|-------------------------------|------------------------|-----------------------------------|---------------------|
| Sustained event rate          | 500 per 1,000 cycles   | 500                               | 23, `ce9df16`       |
| Latency, accepted to alert    | at most 11 cycles      | 8                                 | 23, `ce9df16`       |
| Setup, every mode and corner  | slack >= 0             | +13.8 ps (func, SS); shift SS +19.6 ps | 23, `ce9df16`  |
| Hold, every mode and corner   | slack >= 0             | +8.1 ps (func, FF); shift FF +8.1 ps | 23, `ce9df16`    |
| Clock-pin slew at TT          | at most 60 ps          | 28.5 ps                           | 23, `ce9df16`       |
| Port register skew            | within 50 ps of mean   | 72.69 ps at SS, 1 of 703 over (open) | 23, `ce9df16`    |
| Slew at cell pins             | Liberty's 320 ps       | pass, worst 288 ps                | 23, `ce9df16`       |
| Static IR drop                | at most 2.5% a rail    | 1.59% VDD, 1.13% VSS (estimate)   | 23, `ce9df16`       |
| Power on the workload at TT   | none                   | 63.4 mW (estimate)                | 23, `ce9df16`       |
| Routing, LVS                  | clean                  | pass                              | 23, `ce9df16`       |
| DRC                           | clean                  | pass (sign-off's draw)            | 23, `ce9df16`       |
| Final netlist against RTL     | equal                  | pass                              | 23, `ce9df16`       |
| Outline                       | 24,748.0 to 24,749.4 um2, 2:1 | 24,749 um2, 2.000          | 23, `ce9df16`       |
| Coverage, lines and branches  | 90%                    | 100%: 454 of 454, 197 of 197      | `def0644`           |
| Mutants caught                | 85% and 70%            | 100%: 30 of 30, 20 of 20 (control) | `def0644`          |
| Change order: nets rerouted   | at most 26             | 30 (open)                         | 23, `ce9df16`       |
| Change order: cells added     | at most 16             | 8                                 | 23, `ce9df16`       |
| Change order: start cells moved | 0                    | 0                                 | 23, `ce9df16`       |
| Rule: cell padding            | every listed cell      | pass                              | 23, `ce9df16`       |
| Rule: reserved M7 tracks      | one in four free       | pass                              | 23, `ce9df16`       |
| Rule: clock trunk on M5 to M7 | only pin vias below M5 | 123 pieces (open)                 | 23, `ce9df16`       |

Figures that involve the memories rest on their typical-only timing
views and their budgeted power, and are estimates. The specification's
`cells = 100000` is a ceiling at twice the planned 50,000 instances;
`make ci` holds the synthesized netlist to a tighter bar of 75,000.
Sign-off reads 55,405 placed cells on run 23 at 59.7% of the core,
7,064.8 um2 of cell area and 433,065 um of wire.

## Open items

The first three open items stand in `signoff/pending`.

- Port register skew: on run 23 the head of scan chain 14 is clocked
  72.7 ps after the clk_core mean at SS (61.4 ps at TT, 55.2 ps at FF),
  against the limit of 50 ps. From `6de6cce` the eco stage takes the
  scan ports into its port register set, as sign-off does, and moves a
  register clocked late onto a leaf near the mean; trial 23f, its eco
  stage on run 23's full route, passed sign-off's clocks, slack, routing
  and equivalence checks (43.5 ps), but no whole run of it is made.
  The own `port_skew` check, which reports insertion and spread for the
  event, alert and AXI registers, has no group for the scan registers.
- The clock trunk rule of the own rule report, which admits below M5
  only a pin's via stack: the vias, and lower metal on a via no longer
  than the layer's minimum-area pad (0.041 um on M1, 0.047 um on M2 and
  M3, 0.105 um on M4). The report merges each trunk net's touching
  wires, patches and via landings on a layer into one piece before it
  compares them with the pad. Run 23's final database holds 123 pieces
  on that reading (run 22's 87, run 21's 1,516): the trunk stage writes
  a via stack on one of the access points of every trunk pin that has a
  clear one after up to three passes of cell moves. Trial D
  (`runs/trunk12_last_pieces.rst`) read 0 pieces from run 21's global
  route by laying the router's jogs between neighbouring M5 tracks on
  one track and moving an M5 run that blocks every stack of a pin a
  track aside, but its change order failed sign-off's routing check on
  M2 end-of-line markers at a moved new register, and its flow is not in
  the repository. The attempts and their best figures are in
  `runs/trunk12_trial.rst`, `runs/trunk12_signoff.rst` and
  `runs/trunk12_last_pieces.rst`. Until this rule is met on a clean run
  the job is not done by the requirements' measure, whatever sign-off
  reads.
- DRC window coverage: sign-off's deck checks 56 of the die's 276
  windows a draw. Sign-off's draw on run 23's GDS passes. The five
  further draws (`--seed` 721 to 725) were run on run 22's GDS, not on
  run 23's: with sign-off's draw they checked 136 distinct windows
  (49.3%), and with the six draws on trial B's GDS, the same layout, 153
  (55.4%). The draws favour windows with standard cells, and those over
  the memories and along the east and west edges come up rarely or
  never, so the 90% aimed at is not reached.
- The block was analyzed alone. The four copies at the top and their
  shared bump map were not.

## Run 23: the ageing mend

Run 23 was `make signoff BUILD=$PWD/build/run23 THREADS=8
SIGNOFF_FLAGS="-j 6"` on a clean clone of `7f42a28` with an empty build
folder. Its eco stage stopped on the trunk check: the clock step had
given a trunk net over 54 ps at TT a twin, and the router laid three
trunk nets again without via stacks (155 pieces against 124). From
`ce9df16` the clock step holds trunk nets as routed and stops on one over
sign-off's 60 ps; `make signoff` was run again in the same folder on
`ce9df16` and rebuilt only the eco stage and the stages after it, whose
inputs alone had changed. The block's GDS was written 225 minutes after
the first start.

- Block: func SS setup +13.8 ps, FF hold +8.1 ps, 123 trunk pieces, 0
  router markers. Sign-off: SIGNOFF FAIL on `clocks` (the scan chain
  head above) and `rebuilt` (release 1.7's models), 27 passed; own
  checks pass but for the rule report.
- `4abce53` commits the block's three timing models from run 23; the
  abstract equals the committed one. On it, `signoff run --release`
  (own `--out`, beside the locked limits) read the same `clocks`
  failure, with `lock`, `rebuilt` and `record` passing.
- Change order: 8 cells added, 3 removed, no start cell moved. One new
  register moved 6.426 um from the placer's site; two found no site
  clear of held M2 within 10 um, so the five held nets within spacing of
  them were cleared and routed again: 30 nets with other wiring against
  the goal of 26, 0 router markers, 123 pieces before and after, func SS
  setup +13.8 ps, FF hold +8.1 ps. Its sign-off failed `clocks` (the
  same chain head), `rebuilt` (release 1.7's models) and `goals`
  (`nets_rerouted` 30, at most 26), with 27 checks passed; its own
  checks pass but for the rule report. `ec3e9ad` commits its three
  timing models from run 23. The run ended 316 minutes after the first
  start.
- Trial 23f: `6de6cce` takes the scan ports into the eco stage's port
  register set (799 registers, as sign-off counts them) and moves a port
  register clocked late onto a leaf of the same branch near the mean.
  Its eco stage, run in a copy of run 23's folder from the full route,
  moved the chain head to `clknet_leaf_3_clk_regs` (46.4 um away), and
  `signoff run --only clocks,slack,routing,equiv` on its final database
  passed all four: port register skew 43.5 ps at SS, func SS setup
  +13.8 ps, FF hold +3.8 ps. The whole sign-off
  and the change order were not run on it.

## Release 1.7: run 22

Release 1.7 is commit `0b28be3`. It commits the timing models of the
block and of the alert reason change order that run 22 built; both
abstracts equalled the committed ones. It changes no input of any
stage: its only difference from run 22's commit `7c12108` is the six
Liberty files in `views/` and `views/eco1/`.

Run 22 was `make signoff BUILD=$PWD/build/run22 THREADS=8` on a clean
clone of `7c12108` with an empty build folder, started before any other
job: 159 minutes to the block's GDS and 251 to the end of both sign-off
runs and own checks. Trial D's trunk stage (4 threads) and later stages
(6 threads) ran beside it, each in a folder of its own, so its stage
times are not the flow's own.

- Against run 21 and trial B: every database through the global route
  is the same file as run 21's, and the trunk stage, full route, hold
  repair and final databases are the same files as trial B's; the GDS
  differs from trial B's only in the 199 time stamps of its library and
  structure headers.
- Block: 87 trunk pieces, 0 router markers; func SS setup +7.2 ps
  against run 21's +11.2 ps, traced to one path (the memory read clock's
  branch buffer `wire6856`, moved 0.054 um by the stacks, and a data net
  laid differently by the full route). Sign-off: SIGNOFF FAIL on
  `rebuilt` alone (models differ from release 1.6's), 28 passed; own
  checks pass but for the rule report (87 pieces).
- Change order: 8 cells added, 3 removed, no start cell moved; three new
  registers moved from the placer's sites because held M2 wires lay
  within spacing (3.996, 8.586 and 1.674 um); 26 nets with other wiring;
  0 router markers; func SS setup +7.9 ps, FF hold +7.6 ps. Sign-off:
  SIGNOFF FAIL on `rebuilt` alone, 29 passed, goals 9 of 9; own checks
  pass but for the rule report.

On the release commit, `make signoff SIGNOFF_FLAGS=--record
BUILD=$PWD/build/run22` (with outputs of its own) rebuilt no stage and
read SIGNOFF PASS for both configurations, and
`signoff run --release` on each, with its own `--out`, read SIGNOFF PASS (30 checks passed, the locked
limits compared) for the block and SIGNOFF PASS (31 passed) for the
change order.

| Release | Commit    | Run | Configuration           | `signoff run`               | `signoff run --release`     |
|---------|-----------|-----|-------------------------|-----------------------------|-----------------------------|
| 1.7     | `0b28be3` | 22  | `huanuco_irt.toml`      | SIGNOFF PASS, 28 passed     | SIGNOFF PASS, 30 passed     |
| 1.7     | `0b28be3` | 22  | `huanuco_irt_eco1.toml` | SIGNOFF PASS, 29 passed     | SIGNOFF PASS, 31 passed     |

## Release 1.6: run 21

Release 1.6 is commit `a998d21`. It commits the timing models of the
alert reason change order that run 21 built; the block's abstract and
models, and the change order's abstract, equalled the committed ones.
It changes no input of any stage: its only difference from run 21's
commit `9e7e776` is the three files in `views/eco1/`.

Run 21 was `make signoff BUILD=$PWD/build/run21 THREADS=8` on a clean
clone of `9e7e776` with an empty build folder, started before any
other job: 116 minutes to the block's GDS and 191 to the end of both
sign-off runs and own checks. Beside it ran the trunk trial's two
confirming routes (3 threads each) and then its trunk stage and full
route (8 threads), each in a folder of its own, so its stage times are
not the flow's own.

- Against run 20: the placement database differs only in two level
  store buffers that `optimize_mirroring` mirrored the other way round,
  which the tree stage's detailed placement puts back in their rows'
  orientation; every database from the clock tree to the final one is
  the same file as run 20's, and the GDS differs only in the 199 time
  stamps of its library and structure headers.
- Block: SIGNOFF PASS, 29 checks passed, committed views equal to the
  rebuilt ones; own checks pass but for the rule report (1,516 pieces).
- Change order: 8 cells added, 3 removed, no start cell moved; the two
  new registers of the refill-by-add flag moved from the placer's sites
  because a held net's M2 wire lay within spacing, the add flag's
  register 7.29 um and the result register 1.674 um; 0 covered nets;
  26 nets with other wiring (13 of the new cone, 1 removed input, 3
  clock leaves, 6 scan nets, 3 nets of removed cells); 0 router
  markers. Func SS setup +11.7 ps against the block's +11.2 ps, FF hold
  +7.6 ps on both. Sign-off: SIGNOFF FAIL on `rebuilt` alone (models
  differ from release 1.5's at `event_data[71]`, SS setup constraint
  175.9 against 159.3 ps), 29 passed, goals 9 of 9; own checks pass but
  for the rule report.

On the release commit, `make signoff SIGNOFF_FLAGS=--record
BUILD=$PWD/build/run21` (with outputs of its own) rebuilt no stage and
read SIGNOFF PASS for both configurations, and `signoff run --release`
on each, with its own `--out`, read SIGNOFF PASS (30 checks passed, the locked limits compared) for the block and
SIGNOFF PASS (31 passed) for the change order.

| Release | Commit    | Run | Configuration           | `signoff run`               | `signoff run --release`     |
|---------|-----------|-----|-------------------------|-----------------------------|-----------------------------|
| 1.6     | `a998d21` | 21  | `huanuco_irt.toml`      | SIGNOFF PASS, 28 passed     | SIGNOFF PASS, 30 passed     |
| 1.6     | `a998d21` | 21  | `huanuco_irt_eco1.toml` | SIGNOFF PASS, 29 passed     | SIGNOFF PASS, 31 passed     |

## Run 20

Run 20 was a clean `make signoff` of `7f43a9d`. Its block signed off
(SIGNOFF PASS, 29 passed) and is the block of runs 19 and 21; its change
order ran the code before the fix `d53f54e` and failed sign-off's
routing on one M2 corner spacing, so no release came from it
(`runs/run20_release.rst`).

## Release 1.5: run 19

Release 1.5 is commit `a28697f`. It commits the timing models of the
block and the abstract and timing models of the alert reason change
order that run 19 built (the block's abstract is unchanged), and
changes no input of any stage. Run 19 was `make signoff
BUILD=$PWD/build/run19` on a clean clone of `1e4bf41` with an empty
build folder and 8 threads: 101 minutes to the block's GDS (full route
50 minutes with the trunk held), then the change order. The block's
first sign-off read SIGNOFF FAIL only on the committed views (release
1.3's). The change order of that run failed sign-off on 7 M2 shorts and
3 end-of-line spacings between held nets and the new registers, which
the router had not marked; the stage now clears the nets whose lower
metal crosses a placed cell (`71eda73`), and the change order was made
again on run 19's folder (19 minutes, one route attempt, 0 markers,
33 nets rerouted, 8 cells added, 3 removed, none moved).

`make signoff SIGNOFF_FLAGS=--record BUILD=$PWD/build/run19` on the
release commit rebuilt no stage and read SIGNOFF PASS (28 checks passed) for the block and
SIGNOFF OPEN (28 passed, the goal `nets_rerouted` open) for the change order; `signoff run --release` on each
configuration read SIGNOFF PASS (29 passed) for the block and SIGNOFF FAIL (29 passed, `goals` failed) for the change order, since a release allows no open item.

| Release | Commit    | Run | Configuration           | `signoff run`               | `signoff run --release`     |
|---------|-----------|-----|-------------------------|-----------------------------|-----------------------------|
| 1.5     | `a28697f` | 19  | `huanuco_irt.toml`      | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed |
| 1.5     | `a28697f` | 19  | `huanuco_irt_eco1.toml` | SIGNOFF OPEN, 28 passed; goals open | SIGNOFF FAIL, 29 passed; goals |

## Release 1.4: alert reason bit 3 as a change order

Release 1.4 sets alert reason bit 3 in the alert of an add that is a
refill by a same-size add (bit 0 stays set for either kind of refill),
made late as a change order on release 1.3's routed database. The
frozen RTL, bench and flow stay as they are, so `make` rebuilds release
1.3's database. The RTL, model, bench and manual change as one patch
(`eco/alert_refill_add.patch`, applied to a copy in `build/eco1_src`),
and `make eco1 BUILD=build/NAME` runs the change order's stages on that
build's final database, in `build/NAME/eco1`: synthesis of the patched copy with the base
settings, the cone comparison and copy into the database, locked
placement and routing of the changed nets only, filler, extraction and
timing, and the stream-out. `make signoff` runs it after the block, with
its own configuration `signoff/huanuco_irt_eco1.toml` and its own
checks. The record is `runs/eco1_release.rst`.

On run 18 the change order added 8 cells (5 gates and 3 scan
registers), removed 3 (the old input logic of the queue's bit 3),
resized and moved none, and routed 23 nets again. With the 3 nets of
the removed cells and 8 neighbouring nets that the router moved as
well, sign-off counts 34 nets rerouted against the goal of 26 (twice
the 13 nets of the copied cones), an open item. No trunk wire
moved. It took 30 minutes on 4 threads (routing 25), against 92 for
the whole run on 8. Setup reads +11.2 ps and hold +8.0 ps, as on release
1.3, and every other bar holds at every corner. Release 1.4 is commit
`a8a7834`, which commits the change order's abstract and three timing
models in `views/eco1/` and changes no input of any stage. Its sign-off
with `--record` on run 18's build folder read SIGNOFF OPEN (28 checks
passed, the goal `nets_rerouted` open), and `--release` read SIGNOFF
FAIL (29 passed, `goals` failed), since a release allows no open item.
It was made on run 18's build folder, not from one `make signoff` of a
clean checkout.

| Release | Commit    | Configuration              | `signoff run`               | `signoff run --release`     |
|---------|-----------|----------------------------|-----------------------------|-----------------------------|
| 1.4     | `a8a7834` | `huanuco_irt_eco1.toml`    | SIGNOFF OPEN, 28 passed; goals open | SIGNOFF FAIL, 29 passed; goals |

## Release 1.3

Release 1.3 is commit `e7acaab`. It commits the three timing models
that run 18 built (the abstract is unchanged from 1.1) and changes no
input of any stage. `make signoff SIGNOFF_FLAGS=--record` on that commit
with run 18's build folder rebuilt no stage, found the committed views
equal to the rebuilt ones and read SIGNOFF PASS (28 checks passed); `signoff run
signoff/huanuco_irt.toml --release` on it read SIGNOFF PASS (29 passed). Of the
three manufacturability rules two are met and the clock trunk rule is
not (1,469 pieces). The own checks pass but for that rule.

| Release | Commit    | Run | `signoff run`                         | `signoff run --release`           |
|---------|-----------|-----|---------------------------------------|-----------------------------------|
| 1.0     | `0871315` | 13  | SIGNOFF OPEN, 26 passed; drc, clocks open | SIGNOFF FAIL, 27 passed; drc, clocks |
| 1.1     | `640ccaf` | 14  | SIGNOFF PASS, 28 passed               | SIGNOFF PASS, 29 passed           |
| 1.2     | `4e9250f` | 15  | SIGNOFF PASS, 28 passed               | SIGNOFF PASS, 29 passed           |
| 1.3     | `e7acaab` | 18  | SIGNOFF PASS, 28 passed               | SIGNOFF PASS, 29 passed           |

## Release 1.2

Release 1.2 is commit `4e9250f`. It commits the three timing models that
run 15 built (the abstract is unchanged from 1.1) and changes no input
of any stage. `make signoff SIGNOFF_FLAGS=--record` on that commit with
run 15's build folder rebuilt no stage, found the committed views equal
to the rebuilt ones and read SIGNOFF PASS (28 checks passed); `signoff
run signoff/huanuco_irt.toml --release` on it read SIGNOFF PASS (29
passed). Of the three manufacturability rules two are met and the
clock trunk rule is not (159 pieces under the old reading, 1,546 as
worded), so the job was not done by the requirements' measure. The
own checks pass but for that rule. The record is
`runs/run15_release.rst`.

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
are committed in `views/` (generated by `flow/views.tcl`: the abstract
from run 19, equal to run 23's, the models from run 23), and sign-off
checks that they equal the rebuilt ones. The change order's abstract and
models (run 23) are
in `views/eco1/`, built by `make eco1-views`. `doc/integration.rst` is the datasheet for placing
the block.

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
clean clone of `6dd806a` in 910 s with an empty HOME, beside other
jobs; the commits after it change documents and records only.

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
On run 23 the stages took 25 minutes to the global route, 14 for the
trunk route, 44 for the stacks, 67 for the detailed route and 37 for the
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
