r07: the 2080 x 1300 um outline and two repair rounds on sign-off parasitics
============================================================================

Both revisions of commit ``c8a4f9b``'s RTL, which keeps the code RAM
redirect off the stage clock-gate enables, ran from synthesis to GDS in the
new outline with 6 threads, and through the post-route repair stage timed on
the sign-off command's extraction, all from commit ``3861b69``. A second
repair round on the first round's extraction (4 threads) made the base
worse and was dropped. The sign-off command ran whole on both repaired
revisions, once from the run's commit and once from the commit that
records the run, with its bench and pending rows.

.. image:: img/r07_base_routed.png
   :width: 600

What changed since r06
----------------------

- RTL: the fetch address and read state, the window's pending bits and the
  read stage's valid bit run on the ungated clock, and CSR legality is
  registered a stage ahead, so the late redirect no longer reaches a gate
  enable. The r06 sign-off named the redirect path and the gate enables as
  the worst setup paths. The bench passes on both revisions.
- Outline 2080 x 1300 um, in which the base's routed cell area of r06 fills
  51.9 %.
- The SRAM branch aims at 0.85 ns and its repeaters stand 400 um apart.
- Registers hung on trunk nets of the tree get a leaf buffer of their own.
- An antenna diode beside every SRAM input and every gate that an SRAM
  output drives (998 and 537 on the base), before global route.
- The repair stage reads the sign-off command's parasitics, drops the
  congestion mark of its guides before detailed route and gets 2000 passes.

Three attempts stopped early and were taken up again from the last good
stage:

- The tree step stopped twice with ``[ERROR EST-0104] inconsistent
  parasitics state`` when ``insert_buffer`` followed the SRAM branch's
  database edits. The trunk sinks' buffers are now made in the database.
- The global route stage stopped on ``can't read
  "::env(TIEHI_CELL_AND_PORT)"`` in the new diode hook. It finds tie cells
  by name now.
- The second repair round stopped in ``repair_design`` with ``[ERROR
  RSZ-0074] Failed to build tree from global routes ... found route to 6
  pins, expected 7``: the first round's antenna diodes are missing from the
  guides. It was then run with changed nets timed on the placement
  estimate. One attempt buffered 95 ports, since it took hold delay cells
  and tie cells for logic, and was stopped before routing.

Figures
-------

Slow corner for setup, fast for hold, in ns. Placed, tree and global-route
figures are the flow's with its own estimates, routed figures the flow's
nominal extraction, and the sign-off figures the command's at max RC.

==============================================  ==================  ==================
figure                                          base                final
==============================================  ==================  ==================
synthesised cells (sign-off synth_cells)        41,965              44,558
logic cells, buffers and ties aside             30,249              32,084
placed instances after repair (sign-off)        44,540              47,967
placed setup WNS / TNS                          -0.27 / -9.7        -0.46 / -14.3
setup WNS after the tree                        -0.500              -0.531
SRAM clock ahead of the mean after the tree     0.745 (0.68-0.81)   0.848 (0.78-0.92)
global route: WNS before / after repair         -3.220 / -0.981     -3.588 / -0.594
global-route overflow                           0                   0
detailed route                                  39 min, 5 rounds    30 min, 3 rounds
routed setup WNS / TNS, flow                    -3.54 / -1223       -2.52 / -562
setup WNS, sign-off parasitics, before repair   -4.502              -3.221
round 1: estimate after repair                  -0.954              -1.143
round 1: sign-off setup / hold WNS              -1.711 / +0.034     -2.191 / +0.027
round 1: slew / capacitance pins over           13 / 9              2 / 7
round 1: SRAM clock ahead of the mean, flow     0.637 (0.40-0.80)   0.823 (0.68-0.95)
round 2 (dropped): estimate after repair        -0.172              -0.058
round 2 (dropped): sign-off setup WNS           -3.519              not run
round 2 (dropped): slew / capacitance pins      34 / 14             not run
standard-cell area, repaired (fill aside)       805,423 um2         852,603 um2
utilization by the plan's formula               50.9 %              53.8 %
==============================================  ==================  ==================

The placed worst path of the final revision (-0.457 ns), over the 5 %
target of -0.41 ns, now runs from ``u_execute.forward_a_memory`` into the
issue window's pending bits, which moved to the ungated clock. The tree
step's repair took it to -0.531 ns, 0.30 ns better than in r06.

Detailed route of the base, violations by pass, with an antenna repair
between the groups::

  20803 5078 4666 78 0 | 1353 148 90 0 | 662 79 44 0 | 154 27 24 0 | 220 15 6 0

Repair rounds
-------------

The first round started at -4.50 ns (base) and -3.22 ns (final) on the
sign-off command's parasitics, exactly the command's own figures for those
databases. Its estimate after repair read -0.95 and -1.14 ns, and sign-off
then found -1.71 and -2.19 ns. The worst path of the final revision ends at
a register-file clock-gate copy::

  u_hold.hold[5] -> u_regfile.g_entry[18].g_byte[1].u_gate.u_cell_clone_2/GATE
    _58314_/Y (sg13g2_nor2_1)    144 fF  1.46 ns
    fanout24811/X (sg13g2_buf_1) 283 fF  1.70 ns
  slack -2.191

The repair had worked on the worst endpoint only and stopped after 21
passes on a path it could not mend (``RSZ-0062``), and the nets it had
changed were timed on their global route, which read them lighter than the
extraction. The worst path of the base shows the same pattern, a
``sg13g2_buf_1`` driving 300 fF with 1.9 ns of slew on the way from
``u_execute.forward_b_memory`` into the multiplier.

The second round started from the first round's databases on their
sign-off parasitics, worked on every failing endpoint and buffered four bare
scan ports and ``test_mode``. Timed on placement estimates, it read -0.17
ns (base) and -0.06 ns (final) after repair, but the routed base came out at
-2.87 ns in the flow and -3.52 ns in sign-off, with 34 slew and 14
capacitance pins over (worst 553 fF on a new buffer). The nets that it
changed routed far longer than their estimates. The round was dropped and
the stage is again the first round, with the port-buffer step added and not
yet rebuilt. The sign-off run of the second round was stopped after its
timing checks, and the final revision's second round before its last
antenna pass.

A trial of the first round on every failing endpoint, timed on the global
route as before and with the port-buffer step, then ran on both revisions
from commits ``d567341`` (base, 4 threads, with
``MELROSE_SETUP_TNS_PERCENT=100``) and ``e6d075b`` (final, 8 threads), as
the variant ``eco_tns``. Its repair read -0.76 and -0.42 ns, and the
sign-off command (``--only slack,electrical,clocks``) found:

==========================================  ==================  ==================
figure (round 1 / trial)                    base                final
==========================================  ==================  ==================
setup WNS, sign-off                         -1.711 / -1.098     -2.191 / -1.217
setup TNS, sign-off                         -1116 / -175        -804 / -158
failing endpoints                           1,833 / 768         1,645 / 507
hold WNS at fast                            +0.034 / +0.025     +0.027 / +0.027
slew / capacitance pins over, slow          13 / 9, 5 / 8       2 / 7, 2 / 7
scan ports without a port buffer            4 / 0               3 / 0
clock check                                 pass / pass         open / open
==========================================  ==================  ==================

The worst paths of the trial are in the multiplier on the base
(``u_execute.u_mul.g_level[2].g_group[1].y[36]`` to ``u_mul.result[31]``)
and still the pipeline hold into a register-file clock-gate enable on the
final revision. The repair stage now works on every endpoint. The trial's
databases were not taken as the result, because the rest of the sign-off
did not run on them.

Sign-off
--------

From commit ``3861b69`` the command found on both repaired revisions no
fault in placement, routing (zero router violations), antenna, DRC (zero),
LVS, grid, IR drop (0.18 % and 0.17 %), power (72.4 and 77.8 mW over the
workload), structure, crossings, equivalence, RTL match, gate-level
simulation, bench, coverage or mutants. The clock check passed on the base,
so its verdict was FAIL only on the pending row for clocks, which had
nothing left to hold there. What remained:

- slack: setup -1.711 ns on the base (1,833 endpoints) and -2.191 ns on the
  final revision (1,645 endpoints). Hold passed in both modes at every
  corner (+0.034 and +0.027 ns at fast).
- electrical: 13 slew and 9 capacitance pins over the limits on the base
  (worst ``fanout22823/X`` at 404 fF), 2 and 7 on the final revision (worst
  347 fF, two byte-mask pins of ``u_code_b1`` at 0.624 ns against 0.595).
  Scan ports meet a register with no buffer between: ``scan_in[0]``,
  ``scan_in[7]``, ``scan_out[5]`` and ``scan_out[7]`` on the base, all but
  ``scan_out[7]`` on the final revision.
- clocks, final revision only: 4 register clock pins over 150 ps at
  typical, worst 342 ps on ``u_mem.u_ahb_sub.s_hrdata[26]``, which hangs on
  a trunk net beside three leaf buffers. The fix of r06 handled trunk nets
  with four leaf buffers or more; the flow now takes two.

The command then ran whole again on the same databases from the commit
that records this run, with its bench (two more parts, see
``doc/verification.rst``) and its pending rows, and with ``--record``, which
wrote ``runs/signoff.csv``. Its verdicts: OPEN on the base (27 passed; open
slack and electrical) and OPEN on the final revision (26 passed; open
slack, clocks and electrical), with the figures above and mutants 26 of 30
and 18 of 20 in control logic on both. The lock comparison passed.

DR-10 and DR-11
---------------

Global route left no overflow on either revision, the key RAM corners
included (DR-10). The code RAM redirect path and the SRAM input hold
(DR-11), from the clock report on the repaired databases (flow extraction):

==========================================  ==========  ==========
figure                                      base        final
==========================================  ==========  ==========
code RAM address and enables, setup, slow   -0.631 ns   -0.603 ns
SRAM inputs, hold at slow                   +0.536 ns   +0.903 ns
SRAM inputs, hold at fast                   +0.177 ns   +0.398 ns
==========================================  ==========  ==========

Own checks
----------

``make own-checks`` on the repaired databases of this run:

- scan shift through all 8 chains passes on both revisions;
- the four-state reset check passes on both revisions;
- the layout check passes on the base (50.9 % against 52 % +- 2) and fails on
  the final revision only on utilization (53.8 % against 56 % +- 2);
- the stricter antenna deck finds 10 markers on the base, each at a ratio of
  200.3, under the 220 that may stand, where r06's base had two nets at up
  to 247.8 on gates inside a key RAM, and the check failed; on the
  final revision it finds 16, at 200.0;
- the floorplans of both revisions compare equal (outline, pins, macros and
  orientations).

The clock report (``make clock-report-REV``) now runs in both modes at slow,
typical and fast, one corner a session. Its typical figure for the worst
clock pin of the final revision (342 ps) is the sign-off command's.

Not run
-------

- The hand-off views were written (``make views-REV``) but not compared
  with anything.
- The repair on every endpoint with the port-buffer step ran on both
  revisions as a trial only, with three checks of the sign-off. It and the trunk-sink
  rule for two leaf buffers are in the flow, so ``make signoff`` on a clean
  checkout will differ from this run by them.
- The second repair round of the final revision was stopped before its
  last antenna pass, and its sign-off was not run.
- ``make signoff`` did not run as one command. Its steps ran one at a time:
  the flow and repair from ``3861b69``, then the views, the clock report,
  the sign-off command and the own checks from the recording commit.
