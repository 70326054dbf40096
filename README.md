# Melrose-CPU

Melrose-CPU is the side-channel-hardened RV32IM core of a contact and NFC
secure element, implemented in IHP SG13G2 for 122.04 MHz. Fetch reads bundles
of four instructions, issue picks independent ones in random order and injects
dummy operations on random data, and any pipeline stage can be held for one
cycle. It is delivered in two revisions in one outline of 2080 x 1300 um:
`melrose_base`, and `melrose_final` with the scalar AES-32 and SHA-256
instructions.

Release 1.3 is the signed-off state of both revisions: one `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of the main line's commit
`84ad2b3`, with the lock beside it and an empty build folder (run r28,
`runs/r28_main_signoff.rst`), ended with `MAKE SIGNOFF PASSED`:
`SIGNOFF PASS` on `melrose_base` and `melrose_final` with the locked
limits, own checks, hand-off read-back and revision comparison passed.
Release 1.3 is a new implementation of both revisions in release 1.2's
floorplan, with a balanced `clk` tree and spare cells (plan, Clock tree
structure and Spare cells), and release 1.2.1's function: its sources are
release 1.2's with ECO 1's and ECO 2's mends (`fc96a07`, `aa50974`), and
its testbench is the locked one. `ID` keeps release 1.2's values (see
Open). Release notes: `doc/release.rst`.

Earlier releases:

- Release 1.2.1 is release 1.2 with ECO 2, a late change on release 1.2's
  closing databases of both revisions. It mends four RTL defects of
  releases up to 1.2 that show at the ports: a `wfi` ended by an enabled
  interrupt returns to the `wfi`, a counter read misses the two
  instructions still in the pipeline and a write is followed by their
  increments, a key word read before a change of `test_mode` is returned
  by key RAM loads in test mode, and a start request written in the first
  `pclk` cycles after `rst_n` falls is lost. It is made on the release
  line, whose commits the main line holds as the second parent of its
  merges of `release-1.2-eco2`. There `make signoff` rebuilds release
  1.1's and 1.2's closing databases from their scripts, applies ECO 2 and
  judges it at each revision's own level with the locked limits: one run
  from a clean checkout of the release line's `11605f3` (r24,
  `runs/r24_release_1.2.1_signoff.rst`) ended with `MAKE SIGNOFF PASSED`
  and `SIGNOFF PASS` on both revisions, with r22's figures (`834043b`).
- Release 1.2 (design inputs of commit `cd978a1`, run r20) is release 1.1
  with ECO 1, the fix of the boot seed defect (review row DR-39 against
  DR-8), made as a late change on release 1.1's closing databases.
- Release 1.1 (commit `c61c585`, run r18) carries the boot seed defect.

| release 1.3, base (r28) | release 1.3, final (r28) |
|---|---|
| ![base revision, r28](runs/img/r28_base_closing.png) | ![final revision, r28](runs/img/r28_final_closing.png) |

| release 1.3 trial, base (r21, clock tree stage) | release 1.3 trial, final (r21) |
|---|---|
| ![base, top tree, taps and spare groups](runs/img/r21_base_clock_tree.png) | ![final, top tree, taps and spare groups](runs/img/r21_final_clock_tree.png) |
| ![base, spare group x07_y03](runs/img/r21_base_spare_group.png) | ![final, spare group x07_y03](runs/img/r21_final_spare_group.png) |

| base, r18 | final, r18 |
|---|---|
| ![base revision, r18](runs/img/r18_base_routed.png) | ![final revision, r18](runs/img/r18_final_routed.png) |

| ECO 2 cells, base (r22) | ECO 2 cells, final (r22) |
|---|---|
| ![base, wfi gates](runs/img/r22_base_eco2_wfi.png) | ![final, wfi gates](runs/img/r22_final_eco2_wfi.png) |
| ![base, key capture gates](runs/img/r22_base_eco2_key.png) | ![final, key capture gates](runs/img/r22_final_eco2_key.png) |

| ECO 1 cells, base (r19) | ECO 1 cells, final (r19) |
|---|---|
| ![base, ID gates](runs/img/r19_base_eco1_id.png) | ![final, ID gates](runs/img/r19_final_eco1_id.png) |

## Targets and results

Release 1.3's figures come from r28: `make signoff SIGNOFF_ARGS=--record`
on a clean checkout of `84ad2b3` with the lock beside it. Release 1.2.1's
come from r22 (`make signoff NUM_CORES=6 SIGNOFF_ARGS=--release` on a
clean checkout of `834043b`); r24, the same command on a clean checkout
of `11605f3`, gave the same figures to the digits shown. Release 1.2's
are in `doc/release.rst`.

| target | specification | base 1.3 (r28) | final 1.3 (r28) | base 1.2.1 (r22) | final 1.2.1 (r22) |
|---|---|---|---|---|---|
| setup at slow (1.08 V, 125 C), 8.194 ns | WNS >= 0 | +0.045 ns | +0.165 ns | +0.149 ns | +0.121 ns |
| hold at fast (1.32 V, -40 C) | WNS >= 0 | +0.015 ns | +0.031 ns | +0.028 ns | +0.031 ns |
| transition, capacitance, fanout | within SDC and Liberty | none over | none over | none over | none over |
| clock checks (pin slew, port skew) | pass | pass | pass | pass | pass |
| throughput, independent code, countermeasures off | 1000 permille | 1000 | 1000 | 1000 | 1000 |
| taken branch to first issue of target | <= 5 cycles | 5 | 5 | 5 | 5 |
| load to dependent issue | <= 4 cycles | 3 | 3 | 3 | 3 |
| utilization in one outline (every standard cell but fill and decap) | 52 % +- 2 / 56 % +- 2 | 52.4 % (829,669 um2) | 54.6 % (864,315 um2) | 51.4 % (813,325 um2) | 55.2 % (873,688 um2) |
| SRAM clocks ahead of the register mean, slow (plan) | 0.7 to 0.9 ns | 0.760 ns | 0.781 ns | 0.832 ns | 0.814 ns |
| clk register spread, slow (plan budget) | <= 0.30 ns | 0.196 ns | 0.247 ns | 0.355 ns, open | 0.626 ns, open |
| static IR drop per rail | <= 1 % for the block | 0.118 % / 0.130 % | 0.097 % / 0.129 % | 0.155 % | 0.218 % |
| power over the workload, typical | reported | 58.760 mW | 59.811 mW | 60.364 mW | 64.848 mW |
| DRC, LVS, antenna | clean | clean | clean | clean | clean |
| mutants, all modules / control logic | bars 26 / 14 of 30 / 20 | 29 / 18 | 29 / 18 | 29 / 18 | 29 / 18 |
| line / branch coverage | reported | 99.94 % / 99.84 % | 99.95 % / 99.85 % | 99.94 % / 99.84 % | 99.94 % / 99.85 % |
| `ID` | 1.2.1: unchanged from 1.2 | 0x4D43_0102 (1.2's, open) | 0x4D43_0103 (1.2's, open) | 0x4D43_0102 | 0x4D43_0103 |
| verdict of the sign-off command, lock compared | SIGNOFF PASS | PASS (29 passed) | PASS (29 passed) | PASS (31 passed, `--release`) | PASS (31 passed, `--release`) |

Utilization and cell area are the layout check's. The two rows marked plan
are budgets of the plan (sections Clocks and Budgets), which the sign-off
command does not judge; release 1.3's come from the clock reports of r28.
Power is the sign-off power check's over the workload. Release 1.3 was
judged with `--record`, not `--release` (see Open). Run records:
`runs/r28_main_signoff.rst`, `runs/r22_release_1.2.1.rst`.

## Status

Release 1.3's figures come from run r28, one `make signoff` from a clean
checkout of `84ad2b3`; the commits after it change documents and run
records only. Release 1.2.1's come from the release line's commits
`834043b` (r22) and `11605f3` (r24), release 1.2's from `cd978a1` (r20),
release 1.1's from `c61c585` (r18).

Closed:

- Release 1.3 (r28, `runs/r28_main_signoff.rst`): `make signoff
  SIGNOFF_ARGS=--record` from a clean checkout of `84ad2b3`, with the
  lock beside it and an empty build folder, ended with `MAKE SIGNOFF
  PASSED` after 320 minutes: `SIGNOFF PASS` on both revisions
  (29 passed each), own checks, hand-off read-back (`HAND-OFF CHECK
  PASSED`, both) and revision comparison. Its peak memory was 32.45
  GiB, within the 44 GiB that `make signoff` checks for
  (`runs/r28_mem_sample.sh`).
- Release 1.3's sources: ECO 1's and ECO 2's RTL and model patches are
  applied once to `rtl/` and `model/` (`fc96a07`, `aa50974`), and the
  testbench equals the locked one, which runs the tests of both ECOs:
  `signoff lock` passes, and on release 1.2's RTL the same bench fails
  `traps` and `resets` on both revisions (`runs/r22_tests_on_1.2.txt`).
- Sign-off of release 1.2.1 (r24, release line `11605f3`): one `make
  signoff NUM_CORES=6 SIGNOFF_ARGS=--release` from a clean checkout, with
  the lock beside it, ended with `MAKE SIGNOFF PASSED` in 207 minutes:
  `SIGNOFF PASS` on both revisions (31 passed), own checks, hand-off
  read-back and the three revision comparisons, with r22's figures. Its
  hand-off manifest is in `doc/release.rst` (Views of release 1.2.1).
- Release 1.2 (r20) and release 1.1 (r18): `make signoff` from a clean
  checkout of `cd978a1` and of `c61c585` ended with `MAKE SIGNOFF
  PASSED`, and `signoff run --release` passed on their closing databases
  with the lock compared (records `runs/r20_release_1.2.rst`,
  `runs/r18_release_run.rst`).
- ECO 1's test patch fails on release 1.1's RTL in the cases of the defect
  (`runs/r19_eco1_tests_on_1.1.txt`) and passes on the patched RTL.
- Hand-off GDS and SPEF carry the time of the last commit that changed
  their design inputs, so that a build from any commit with the same
  inputs reproduces the manifest.
- CI: `.ci/run` on a fresh clone of `84ad2b3` with an empty build folder
  and HOME passed 5 of 5 in 19.3 minutes (`NUM_CORES=6`, beside r28).

Open:

- `make signoff` needs 44 GiB of available memory: the closing stage runs
  both revisions' sign-off runs, hand-off views and own checks side by
  side (r28's peak: 32.45 GiB). On a machine with less, it stops at
  `mem-check`. No target runs the two revisions' closing stages one
  after the other.
- `ID` keeps release 1.2's values, so software cannot tell releases 1.3
  and 1.2.1 from 1.2. Release 1.2.1's views were written in r22 and r24,
  but only r24's manifest was kept, so no second build has been compared
  with it.
- Release 1.3 has not been judged with `signoff run --release`.
- Hold at fast on the base revision's closing database is +0.015 ns in
  r28: it passes, with little room for skew that an integration adds.
- The repair round's own view reads setup better than the extraction of
  its routed result (base of r28: +0.055 against -0.059 ns),
  since the nets that it changes are timed on their global route; the
  last-violation rounds take what it leaves (one round on each revision in r28).
- The repair round's own trim of the SRAM branch is measured before it
  routes the SRAM clock nets again, so the last-violation round has to
  correct it. A step at the branch root moves the offset by 0.16 to
  0.25 ns, against a range 0.2 ns wide.
- Release 1.3's trials (r21): setup after the repair at global route was
  -0.347 ns (base) and -0.209 ns (final), where release 1.2 had +0.003 and
  -0.002 ns. Release 1.2's tree on the same placed base gave -0.110 ns, so
  the new tree costs about 0.24 ns there, for a reason not yet established.
  In 7 (base) and 10 (final) of the regions with gated and free registers
  their means differ by more than 0.05 ns (at most 0.080 ns). The SRAM
  branch root ladder has one step of 0.103 ns, over the plan's 0.1 ns.
- Why detailed route loses wires of nets on a non-default rule that are
  already routed is not established; the post-route rounds route those
  nets again from their guides (`904d3d8`).
- `make image-REV` writes no picture where the folder `build/flow` does
  not exist, and still ends with status 0.
- The four-state reset check runs on the RTL only. On a netlist it reports
  X on the subordinate's response registers and one scan output, which
  have no reset by design.
- The release line's `signoff/pending` keeps its `tool:` row:
  `signoff run --early` on a synthesized netlist, whose scan chains are
  not stitched, still fails `exceptions` on the scan input and scan output
  false paths, which `signoff help early` says it leaves unjudged for
  unstitched chains (signoff 1.6d; runs r23 and r28,
  `runs/r23_early_tool_retry.txt`, `runs/r28_early_tool_retry.txt`). The
  main line runs `--early` only on placed databases, with stitched chains,
  and its `signoff/pending` is empty.
- Release 1.2.1 (r18's trees): the `clk` register spread is 0.355 ns
  (base) and 0.627 ns (final) against the plan's budget of 0.30 ns, the
  final revision carries 2,028 skew pads (29,437 um2, 6.1 mW) against 897
  on the base, and hold at fast is +0.028 and +0.031 ns. Release 1.3's
  tree replaces these (r28: spread 0.196 and 0.247 ns).
- The candidates that the area accounting left untaken (transition margin,
  shared tie cells, downsizing off the critical paths) are listed with
  their figures in `runs/r14_area_recovery.rst`.
- The flow's stock final report prints a static IR drop of 10 to 20 %
  against the sign-off's 0.15 to 0.22 %, from OpenSTA's propagated default
  activity (`runs/r13_ir_activity_probe.tcl`, examined in r13).

Release 1.3's flow, as it stands (`flow/`, `Makefile`; the reasons are in
the comments beside each setting):

- Global placement stops at an overflow of 0.19 (`GLOBAL_PLACEMENT_ARGS`
  in `flow/common.mk`).
- The `clk` tree has clock regions, a tap balance and spare cell groups
  (plan, Clock tree structure and Spare cells; review rows R13-1 to R13-5):
  99 spare groups with every standard cell within 151 um of one (r21).
  The top tree's nets carry the wire rule `CLK_TOP` through routing.
- The post-route rounds (repair round on the sign-off extraction, then
  last-violation rounds) time the nets that they change on the flow's wire
  model `flow/wire_rc.tcl`, remove the wires of the `CLK_TOP` nets before
  each detailed route, and route again the nets that the extraction reads
  open. The last-violation round repairs the net of each new input port
  driver, and the sign-off command's `parasitics`, `electrical` and
  `slack` checks judge its routed result; another round runs where one
  fails, up to 3. The sign-off run's own DRC of the closing database
  decides whether the nets at its markers are routed again.
- The ECO levels are not built on this line. The generic ECO targets were
  tried with a scratch ECO whose patch takes the RTL back to release 1.1:
  `eco-source`, `eco-synth-melrose_base` and `eco-cone-melrose_base` found
  exactly ECO 1's five registers, with r19's bounds mirrored (272 cells
  added, 282 removed, 771 nets). `eco-nets-REV` has not run on this line.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off (only `SIGNOFF PASS` is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys (with read_slang), Verilator,
Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.
`make signoff` needs 25 GB of free disk under the build folder and 44 GiB
of available memory, and checks both before it starts; it runs both
revisions side by side at `NUM_CORES` (6) threads each.

## Use

- Test command, as CI runs it: `make ci`.
- Flow stages of a revision (`melrose_base` or `melrose_final`): `make
  synth-REV`, `floorplan-`, `place-`, `cts-`, `grt-`, `route-`, `gds-`, then
  `eco-REV`, the post-route repair on the sign-off command's extraction
  (variant `eco`), and `eco-fix-REV`, the last-violation rounds on the
  extraction of that result (variant `eco_fix`): after each round the
  sign-off command's `parasitics`, `electrical` and `slack` checks judge
  its routed result, and another round runs where one fails, up to
  `ECO_FIX_ROUNDS` (3). `make closing-REV` runs these, copies `eco_fix`
  as the closing database (variant `eco_drc`) and runs the sign-off
  command, views, clock reports and own checks on it; where the sign-off
  DRC has markers, `drc-fix-REV` routes the nets at them again and all of
  these run again. `drc-round-REV` runs the sign-off DRC alone and the
  same fix, for a level whose sign-off runs apart.
  `handoff-REV` (or `make handoff` for both) writes the hand-off views (GDS,
  LEF, Liberty, SPEF and the SDC of each mode at three corners, netlists with
  and without supplies, and a manifest) from it into `build/REV/handoff/`, and
  `check-handoff-REV` reads them back. `make compare-revisions` compares the
  two revisions' outline, pins, macros and scan chains. Results land under
  `build/REV/`.
- `make signoff` checks that 25 GB are free under the build folder and
  that 44 GiB of memory are available (`disk-check`, `mem-check`), builds
  both revisions side by side from synthesis through the closing
  rounds, then runs the sign-off command on each closing database, writes
  and reads back the hand-off views, reports the clock trees and runs the
  own checks, and compares the revisions. It ends with `MAKE SIGNOFF
  PASSED` or `MAKE SIGNOFF FAILED`. At 6 threads a revision r28 took
  320 minutes from a clean checkout.
  `make integration-tables RUN=NAME` then writes the generated tables of
  `doc/integration.rst`.
- `make compare-release` (`RELEASE_REF`, default `2d101ed`) builds that
  release through placement and scan stitching under the build folder and
  compares its outline, pins, macros and scan chain count with this
  build's closing databases.
- `python3 scripts/area_accounting.py --results
  build/REV/results/ihp-sg13g2/REV --power
  build/signoff/REV/power/instances.tsv` counts a build's cell area and
  power by class and by the step that inserted each cell.
  `python3 scripts/area_compare.py --labels A B A.txt B.txt` sets two of
  its outputs side by side, as in the tables of `doc/release.rst`.
- A later ECO (plan, Late changes) is named by `ECO=NAME`: `make
  eco-source` copies `rtl tb tests model` into `build/NAME/source` and
  applies `eco/NAME/*.patch`, `eco-synth-REV` synthesizes the copy into
  `build/NAME/REV`, `eco-cone-REV` writes the ECO's bounds
  (`scripts/eco_cone.py`), and `eco-nets-REV` lists the cells and nets
  that the ECO's flow variant `NAME` changed against the closing database
  (`scripts/eco_nets.py`). ECO 1's and ECO 2's patches, stages and make
  files (`eco/`, `flow/eco1.tcl`, `flow/eco2.tcl`, `flow/eco2.targets`,
  `flow/eco_image.tcl`, `mk/eco1.mk`, `mk/eco2.mk`, `scripts/eco_find.py`)
  are kept outside this line's build and CI. They run at the release line's
  commit `834043b`, whose `make signoff` builds releases 1.1, 1.2 and
  1.2.1.
- Earlier releases rebuild from their own commits, in a checkout with no
  lock beside it, because the lock now holds the merged testbench, which
  no earlier release's testbench equals. The sign-off's lock check is then
  not applicable. For release 1.2: `git worktree add
  ../releases/melrose-1.2 cd978a1`, then `make signoff` there (`c61c585`
  for release 1.1, `2d101ed` for release 1.0). Release 1.0's GDS and SPEF
  views carry the time they were written, so those two checksums differ
  from its manifest on a rebuild.
- Bench programs: `python3 model/gen_cases.py` regenerates `tests/cases/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/base/` and `rtl/final/` hold the revision's crypto unit |
| `tb/` | self-checking top-level testbench, and the benches of the own scan and reset checks |
| `model/` | instruction-level reference model, assembler, bench program generator |
| `tests/cases/` | generated bench programs and expected manager traffic |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration and the floorplan, pin, macro, grid, scan, clock, routing, repair and report hooks |
| `scripts/` | the own checks (floorplan and layout, scan shift, four-state reset, revision comparison, hand-off read-back), timing correlation and wire calibration |
| `signoff/` | sign-off configuration per revision, shared setup, locked limits, pending items |
| `designs/` | design files of both revisions |
| `eco/` | ECO 1's and ECO 2's RTL and model patches, merged into `rtl/` and `model/`, kept for the release line |
| `doc/` | plan, interface, design review, integration and verification notes |
| `runs/` | run table and run records |
