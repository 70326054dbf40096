# Melrose-CPU

Melrose-CPU is the side-channel-hardened RV32IM core of a contact and NFC
secure element, implemented in IHP SG13G2 for 122.04 MHz. Fetch reads bundles
of four instructions, issue picks independent ones in random order and injects
dummy operations on random data, and any pipeline stage can be held for one
cycle. It is delivered in two revisions in one outline of 2080 x 1300 um:
`melrose_base`, and `melrose_final` with the scalar AES-32 and SHA-256
instructions.

This is the release line of release 1.2.1. Release 1.2.1 is release 1.2
with ECO 2, which mends four RTL defects of release 1.2 as a late change on
its closing databases:

- a `wfi` ended by an enabled interrupt returned to the `wfi`, where the
  interrupt must be taken on the next instruction;
- a counter read missed the two older instructions still in the memory and
  writeback stages, and a counter write was followed by their increments;
- a key RAM load in test mode returned the last key word read in
  functional mode, where it must return 0;
- a start request written in the first `pclk` cycles after `rst_n` falls
  was lost.

Release 1.2.1 is the signed-off state of both revisions. One `make
signoff` from a clean checkout of this line's commit `11605f3` (run r24,
`runs/r24_release_1.2.1_signoff.rst`) ended with `MAKE SIGNOFF PASSED`:
it rebuilt release 1.1's and 1.2's closing databases, applied ECO 2 and
gave `SIGNOFF PASS` on both revisions with the locked limits (31 passed).

Release 1.2 (commit `cd978a1`, run r20) carries these four defects, and
release 1.1 (commit `c61c585`, run r18) also the boot seed defect (review
row DR-39 against DR-8). Release notes: `doc/release.rst`.

| ECO 2 cells, base (r22; r24 draws the same picture) | ECO 2 cells, final (r22; r24 draws the same picture) |
|---|---|
| ![base, wfi gates](runs/img/r22_base_eco2_wfi.png) | ![final, wfi gates](runs/img/r22_final_eco2_wfi.png) |
| ![base, key capture gates](runs/img/r22_base_eco2_key.png) | ![final, key capture gates](runs/img/r22_final_eco2_key.png) |

## Targets and results

Release 1.2.1's figures come from r22 (`make signoff NUM_CORES=6
SIGNOFF_ARGS=--release` on a clean checkout of `834043b` with the lock
beside it, `runs/r22_release_1.2.1.rst`); r24, the same command on a clean
checkout of `11605f3`, gave the same figures to the digits shown. Release 1.2's come from r20 (`make signoff` on a clean checkout
of `cd978a1`, then `--release` on its ECO databases).

| target | specification | base 1.2 (r20) | final 1.2 (r20) | base 1.2.1 (r22) | final 1.2.1 (r22) |
|---|---|---|---|---|---|
| setup at slow (1.08 V, 125 C), 8.194 ns | WNS >= 0 | +0.141 ns | +0.090 ns | +0.149 ns | +0.121 ns |
| hold at fast (1.32 V, -40 C) | WNS >= 0 | +0.028 ns | +0.031 ns | +0.028 ns | +0.031 ns |
| transition, capacitance, fanout | within SDC and Liberty | none over | none over | none over | none over |
| clock checks (pin slew, port skew) | pass | pass | pass | pass | pass |
| throughput, independent code, countermeasures off | 1000 permille | 1000 | 1000 | 1000 | 1000 |
| taken branch to first issue of target | <= 5 cycles | 5 | 5 | 5 | 5 |
| load to dependent issue | <= 4 cycles | 3 | 3 | 3 | 3 |
| utilization in one outline (every standard cell but fill and decap) | 52 % +- 2 / 56 % +- 2 | 51.3 % (811,685 um2) | 55.1 % (872,053 um2) | 51.4 % (813,325 um2) | 55.2 % (873,688 um2) |
| SRAM clocks ahead of the register mean, slow (plan) | 0.7 to 0.9 ns | 0.831 ns | 0.814 ns | 0.832 ns | 0.814 ns |
| clk register spread, slow (plan budget) | <= 0.30 ns | 0.355 ns, open | 0.627 ns, open | 0.355 ns, open | 0.626 ns, open |
| static IR drop per rail | <= 1 % for the block | 0.15 % | 0.22 % | 0.155 % | 0.218 % |
| power over the workload, typical | not above 1.2 plus the new cells | 60.385 mW | 64.880 mW | 60.364 mW (at most 60.41) | 64.848 mW (at most 64.90) |
| DRC, LVS, antenna | clean | clean | clean | clean | clean |
| mutants, all modules / control logic | bars 26 / 14 of 30 / 20 | 29 / 18 | 29 / 18 | 29 / 18 | 29 / 18 |
| line / branch coverage | reported | 99.94 % / 99.84 % | 99.94 % / 99.85 % | 99.94 % / 99.84 % | 99.94 % / 99.85 % |
| cells added / removed / moved, nets routed again (ECO goals) | within the resynthesis bounds, moved 0 | 15 / 0 / 0, 50 | 14 / 0 / 0, 50 | 151 / 2 / 0, 360 (bounds 2565 / 2450 / 0, 6314) | 152 / 2 / 0, 364 (bounds 5232 / 4960 / 0, 12293) |
| `ID` | unchanged from 1.2 | 0x4D43_0102 | 0x4D43_0103 | 0x4D43_0102 | 0x4D43_0103 |
| release verdict (`signoff run --release`, lock compared) | SIGNOFF PASS | PASS (31 passed) | PASS (31 passed) | PASS (31 passed) | PASS (31 passed) |

Utilization and cell area are the layout check's. The two rows marked plan
are budgets of the plan (sections Clocks and Budgets), which the sign-off
command does not judge; ECO 2 moves no clock cell (frozen item
`clock_tree`) and the clock reports of r22 read the figures above. Power is
the sign-off power check's over the workload. Run records:
`runs/r20_release_1.2.rst`, `runs/r22_release_1.2.1.rst`.

## Status

Release 1.2.1's figures come from r22 (commit `834043b`) and r24 (commit
`11605f3`), whose sign-off figures are the same. The commits after
`834043b` change `runs/signoff.csv`, documents and run records only.

Closed:

- Sign-off of release 1.2.1 (r24): one `make signoff NUM_CORES=6
  SIGNOFF_ARGS=--release` from a clean checkout of `11605f3`, with the
  lock beside it, ended with `MAKE SIGNOFF PASSED` in 207 minutes:
  `SIGNOFF PASS` on both revisions (31 passed), own checks, hand-off
  read-back and the three revision comparisons. Its hand-off manifest is
  in `doc/release.rst` (Views of release 1.2.1).
- ECO 2 on both revisions (r22): the RTL and model patches, the stage
  (151 and 152 cells added, 2 removed, none moved, 360 and 364 nets routed
  again, within the resynthesis bounds), sign-off with the locked limits,
  the frozen table and the ECO goals, gate simulation, coverage and mutants
  at the bars, DRC and LVS clean, own checks, hand-off read-back and the
  comparisons with release 1.2.
- The tests of the four mends are in the locked testbench, fail on
  release 1.2's RTL (`runs/r22_tests_on_1.2.txt`) and pass on the patched
  RTL and in the gate simulation.
- The rebuilt release 1.1 and 1.2 databases have the GDS checksums of
  their releases' manifests on both revisions (r22 and r24).
- Release 1.2 (r20) and release 1.1 (r18) as before (`doc/release.rst`).

Open:

- `ID` keeps release 1.2's values, so software cannot tell 1.2.1 from 1.2.
- The hand-off views of release 1.2.1 were written and read back in r22
  and r24, but only r24's manifest was kept, so no second build has been
  compared with it.
- The `clk` register spread is 0.355 ns (base) and 0.626 ns (final)
  against the plan's budget of 0.30 ns. Sign-off's slack, port skew and
  clock-pin slew pass.
- Hold slack at fast is +0.028 and +0.031 ns: it passes, with little
  room for skew that an integration adds.
- The final revision carries release 1.1's 2,028 skew pads.
- `signoff/pending` keeps its `tool:` row. `signoff run --early` on a
  synthesized netlist, whose scan chains are not stitched, still fails
  `exceptions` on the scan input and scan output false paths
  (`constraints/melrose_func.sdc` lines 93 and 96), although
  `signoff help early` says that it leaves exception matching unjudged
  for unstitched chains (signoff 1.6d, run r23,
  `runs/r23_early_tool_retry.txt`). The early runs on placed databases,
  with stitched chains, stand in and pass. The row still names the level
  `melrose_*_eco1`, which this line no longer has.
- The four-state reset check runs on the patched RTL only. On a netlist
  it reports X on the subordinate's response registers and one scan
  output, which have no reset by design.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off (only `SIGNOFF PASS` is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys (with read_slang), Verilator,
Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

- Test command, as CI runs it: `make ci`.
- `make signoff` checks that 25 GB are free under the build folder, builds
  both revisions side by side from synthesis to release 1.1's closing
  database, applies ECO 1 (release 1.2) and ECO 2 (release 1.2.1), then
  runs the sign-off command on each revision's ECO 2 database, writes and
  reads back the hand-off views, reports the clock trees, runs the own
  checks and compares the revisions and each ECO 2 database with release
  1.2's. It ends with `MAKE SIGNOFF PASSED` or `MAKE SIGNOFF FAILED`, and
  took 320 minutes in r22 and 207 in r24 on 6 threads a revision. `SIGNOFF_ARGS`
  passes options to the sign-off runs (`--release`, `--record`).
- Flow stages of a revision (`melrose_base` or `melrose_final`): `make
  synth-REV`, `floorplan-`, `place-`, `cts-`, `grt-`, `route-`, `gds-`, then
  `eco-REV` (post-route repair, variant `eco`), `eco-fix-REV`
  (last-violation round, variant `eco_fix`) and `drc-round-REV` (variant
  `eco_drc`, release 1.1's closing database). The DRC marker round runs
  the sign-off deck and routes the nets at its markers again where it has
  any. A database whose GDS equals a released one (release 1.1's
  `eco_fix`, release 1.2's `eco1`, checksums in the `Makefile`) is copied
  without a deck run, since r20 ran the deck on those databases.
- ECO 1 (`mk/eco1.mk`): `make eco1-source` copies `rtl tb tests model` into
  `build/eco1/source` and applies `eco/eco1/*.patch`, `eco1-synth-REV`
  synthesizes it, `eco1-REV` runs `flow/eco1.tcl` on release 1.1's closing
  database (variant `eco1`), and `eco1-drc-REV` is its DRC marker round
  (variant `eco1_drc`, release 1.2's closing database). `make
  database-REV` runs the post-route rounds and ECO 1 in order.
- ECO 2 (`mk/eco2.mk`): `make eco2-source` applies `eco/eco1/*.patch` and
  `eco/eco2/*.patch` to a copy in `build/eco2/source`, `eco2-synth-REV`
  synthesizes it, `eco2-cone-REV` writes the ECO's bounds
  (`scripts/eco_cone.py`), `eco2-REV` finds the nets that the ECO changes by
  their function (`scripts/eco_find.py`, `flow/eco2.targets`), runs
  `flow/eco2.tcl` on release 1.2's closing database (variant `eco2`) and
  lists the cells and nets that it changed (`scripts/eco_nets.py`), and
  `eco2-drc-REV` is its DRC marker round (variant `eco2_drc`, release
  1.2.1's closing database). `eco2-image-REV` draws the ECO's cells, and
  `make compare-release-1.2` compares each ECO 2 database with release
  1.2's. `closing-REV` runs all of a revision's steps and its checks.
- `signoff-REV`, `handoff-REV`, `check-handoff-REV`, `clock-report-REV`
  and the own checks `scan-shift-`, `x-check-`, `layout-check-` and
  `antenna-strict-REV` read the database of `VARIANT` (default
  `eco2_drc`); `VARIANT=eco1_drc` reads release 1.2's.
- Bench programs: `tests/cases/` holds the locked cases.
  `python3 build/eco2/source/model/gen_cases.py`, the model with ECO 1's
  and ECO 2's patches, writes the same files into the copy's
  `tests/cases/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.1, one module per file; `rtl/base/` and `rtl/final/` hold the revision's crypto unit |
| `eco/` | ECO 1's and ECO 2's RTL and model patches, which make applies to copies in the build folder |
| `tb/` | self-checking top-level testbench (equal to the locked one), and the benches of the own scan and reset checks |
| `model/` | instruction-level reference model, assembler, bench program generator |
| `tests/cases/` | generated bench programs and expected manager traffic |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | ORFS configuration, the floorplan, pin, macro, grid, scan, clock, routing, repair and report hooks, and the ECO stages |
| `scripts/` | the own checks, the ECO bounds, net finder and change lists, and the hand-off read-back |
| `signoff/` | sign-off configuration per revision (judging ECO 2's database), shared setup, locked limits, pending items |
| `designs/` | design files of both revisions and of the ECO 2 copies |
| `doc/` | plan, interface, design review, integration and verification notes, release notes |
| `runs/` | run table and run records |
