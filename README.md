# Melrose-CPU

Melrose-CPU is the side-channel-hardened RV32IM core of a contact and NFC
secure element, implemented in IHP SG13G2 for 122.04 MHz. Fetch reads bundles
of four instructions, issue picks independent ones in random order and injects
dummy operations on random data, and any pipeline stage can be held for one
cycle. It is delivered in two revisions in one outline of 2048 x 1280 um:
`melrose_base`, and `melrose_final` with the scalar AES-32 and SHA-256
instructions. The design is not signed off.

![base revision routed, run r06](runs/img/r06_base_routed.png)

## Targets and results

The RTL is frozen at commit `f2e267f`, and the bench figures are from it.
Layout figures come from run r06 (`runs/r06_clean_route_and_whole_signoff.rst`),
built from commits `79a8417` (base) and `8527559` (final) on that RTL. "Repaired"
is the database after the post-route repair stage.

| target | specification | base | final | run |
|---|---|---|---|---|
| setup at slow (1.08 V, 125 C), 8.194 ns | WNS >= 0 | -0.18 ns placed; -1.44 ns in sign-off, repaired | -0.32 ns placed; -5.00 ns in sign-off, before repair | r06 |
| hold at slow and fast | WNS >= 0 | passes in sign-off, repaired | -0.087 ns at fast in sign-off, before repair | r06 |
| throughput, independent code, countermeasures off | 1000 permille | 1000 | 1000 | bench `workload` |
| taken branch to first issue of target | <= 5 cycles | 5 | 5 | bench `latency` |
| load to dependent issue | <= 4 cycles | 3 | 3 | bench `latency` |
| size, placed instances (plan) | about 30,000 / 32,500 | 44,230 placed, 30,924 logic cells | 46,760 placed, 32,717 logic cells | r06 |
| utilization in one outline | 52 % / 56 % | 54.7 % | 56.5 % | r06 |
| static IR drop per rail | <= 3 % | 0.16 % | 0.13 % | r06 |
| DRC, LVS | clean | clean | clean | r06 |
| port budgets (AHB 3.7, entropy 3.3, irq/alarm 2.9, APB 15, scan 10 ns) | met | sdc and constrained pass | sdc and constrained pass | r06 |

## Status

Closed:

- The specification (`doc/plan.rst`, `doc/interface.rst`), the review table
  (`doc/design_review.rst`, DR-1 to DR-18), integration and verification notes.
- Full-size RTL of both revisions, frozen at `f2e267f`. Later RTL changes need
  a reason from a report, a review or a failing test. All twelve bench runs
  pass on both revisions; mutants 26 of 30 and 17 of 20 in control logic
  (bars 26 and 14); coverage 99.94 % of lines and 99.82 % of branches.
- Floorplan, pins, power grid, scan (8 chains), clock tree with the early SRAM
  branch, and detailed route to zero violations on both revisions (r06). CI
  runs the bench, mutants and coverage, the base through global placement
  with its checks, and the early sign-off of both levels.
- Placed setup within the 5 % target (-0.41 ns) on both revisions (r06).
- The sign-off command ran whole on both routed revisions (r06). Placement,
  routing, antenna, DRC, LVS, grid, IR drop, power, structure, crossings,
  equivalence, RTL match and gate-level simulation pass on the base.
- Own checks (`make own-checks`): scan shift through every chain, the
  four-state reset check, the floorplan comparison of both revisions, and the
  layout check. The design is flat, so no flat-timing script applies.

Open (each stands in `signoff/pending` with its figure):

- Setup timing: -1.44 ns in sign-off on the repaired base, worst on the code
  RAM redirect path. The flow's nominal extraction reads about 0.5 ns better
  than the sign-off command's max RC at slow.
- Electrical: 26 slew and 24 capacitance pins over their limits on the
  repaired base.
- SRAM clock advance: 0.567 ns (base) and 0.650 ns (final) ahead of the
  register mean at slow after routing, against the plan's 0.7 to 0.9 ns, and
  the 14 SRAM clock pins spread over up to 0.54 ns.
- Clock-pin slew at typical: 7 register clock pins over 150 ps (447 ps), fixed
  in the flow since and not yet rebuilt.
- Utilization: the base fills 54.7 % against 52 %. The final drop adds about
  3.4 % of cell area, not 8 %, so 52 % and 56 % cannot both hold in one
  outline; 2080 x 1300 um would give 51.9 % and 53.6 %. The sign-off
  configuration holds the current outline as a goal on die area
  (2,621,440 um2), to be moved with the outline.
- The repair stage stops on the final revision: after antenna repair the
  detailed router refuses the global routes as congested (DRT-0352), so `make
  signoff` stops there too. The final revision's sign-off figures are from
  the database before repair (setup -5.00 ns, hold -0.087 ns, 389 slew and
  203 capacitance pins over).
- `runs/signoff.csv` is not yet written (`--record`).
- Surviving mutants without a test yet: see `doc/verification.rst`.

## Tools

The project needs the sign-off command `signoff`, which is the project's
sign-off (only `SIGNOFF PASS` is signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys (with read_slang), Verilator,
Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

- Test command, as CI runs it: `make ci`.
- Flow stages of a revision (`melrose_base` or `melrose_final`): `make
  synth-REV`, `floorplan-`, `place-`, `cts-`, `grt-`, `route-`, `gds-`, then
  `eco-REV`, the post-route repair, which writes the flow variant `eco`.
  `views-REV` writes the hand-off views (GDS, LEF, Liberty at three corners,
  netlist, SPEF, SDC) from it. Results land under `build/REV/`.
- `make signoff` builds both revisions to GDS, repairs them, runs the
  sign-off command on each, and then the own checks.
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
| `scripts/` | the own checks: floorplan and layout, scan shift, four-state reset, floorplan comparison |
| `signoff/` | sign-off configuration per revision, locked limits, pending items |
| `designs/` | design files of both revisions |
| `doc/` | plan, interface, design review, integration and verification notes |
| `runs/` | run table and run records |
