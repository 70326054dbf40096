r06: frozen RTL, clean routes and a whole sign-off
==================================================

Both revisions of the RTL of commit ``f2e267f``, which is the RTL freeze,
ran from synthesis to GDS with 6 threads. The base was built from commit
``79a8417``. The final revision's global route first overflowed by 68
GCells with the same settings, and was taken up again from the tree with
55 % held back on Metal2 and 30 % on Metal3 (commit ``8527559``). The
post-route repair stage then ran on a copy of each routed database with 4
or 5 threads, and the sign-off command ran whole on each revision before
that stage, and on the base after it.

.. image:: img/r06_base_routed.png
   :width: 600

What changed since r05:

- The clock gate copies are made in the tree step, grouped by the gaps
  between registers and kept within 200 um: 303 copies on the base, 260 on
  the final revision.
- The reseed's zero check runs a cycle ahead in the random expander.
- The Metal5 straps are centred between the rails, and the key RAMs start
  one row higher.

Figures
-------

Slow corner for setup, fast for hold, in ns. Placed figures are the flow's,
with ideal clocks. The CTS and routed figures are the project's clock report
(``make clock-report-REV``) with the sign-off SDC, on placement estimates
and on the flow's extraction respectively. The sign-off figures are the
command's, with its own extraction at max RC.

========================================  =================  ==================
figure                                    base               final
========================================  =================  ==================
synthesised cells (sign-off synth_cells)  43,178             45,485
logic cells, buffers and ties aside       30,924             32,717
placed instances (sign-off, routed)       44,230             46,760
placed setup WNS / TNS                    -0.180 / -4.2      -0.316 / -11.1
setup WNS after CTS                       -0.658             -0.832
global-route overflow                     0                  0 (68 at 0.6/0.35)
detailed-route passes to zero violations  7                  7
routed setup WNS / TNS, flow extraction   -2.049 / -886      -4.005 / -1926
routed hold WNS, slow / fast              +0.133 / -0.028    +0.103 / -0.118
clk skew at the registers, slow           0.508              0.695
SRAM clock ahead of the mean, slow        0.567 (0.32-0.69)  0.650 (0.23-0.77)
sign-off setup / hold WNS                 -2.722 / -0.015    -4.997 / -0.087
after repair: setup WNS / TNS, flow       -0.905 / -142      stage failed
after repair: hold WNS, slow / fast       +0.180 / +0.031    stage failed
after repair: sign-off setup / hold WNS   -1.443 / +0.027    not run
standard-cell area, routed (fill aside)   822,408 um2        850,001 um2
utilization by the plan's formula         54.7 %             56.5 %
========================================  =================  ==================

Both placed worst slacks are within the 5 % target of -0.41 ns. The worst
placed paths, from the flow's ``3_place_setup_slow.rpt``::

  base   u_mem.u_code_a2.u_macro              -> u_mem.code_sub_capture[65]   -0.180
  base   u_mem.u_code_a2.u_macro              -> u_mem.code_sub_capture[69]   -0.162
  final  u_execute.forward_a_memory           -> u_fetch.macro_address[6]     -0.316
  final  u_execute.forward_a_memory           -> u_fetch.macro_address[10]    -0.316

The detailed route of the base ran in 31 minutes::

  22426  4855  4559  66  2  2  0   (antenna repair)  925  92  69  0  224  5  0

Sign-off
--------

On the base before repair the command found no fault in placement, routing
(zero shorts), antenna, DRC (zero), LVS, grid, IR drop (0.16 %, 1.9 mV),
power (74.3 mW over the workload), structure, crossings, equivalence, RTL
match, gate-level simulation, coverage (99.94 % of lines, 99.82 % of
branches) or mutants (26 of 30, and 17 of 20 in control logic). Those
checks failed only on their stale pending rows. What remained:

- slack: setup -2.72 ns, from ``u_issue.slot_word[11]``, whose output
  carried 351 fF with 2.2 ns of slew after routing, into the decode stage;
  hold -0.015 ns at fast on three SRAM capture registers.
- electrical: 398 slew and 263 capacitance pins over their limits at slow.
- clocks: 7 register clock pins over 150 ps at typical, worst 447 ps on
  ``u_mem.code_sub_capture[5]``, each hung straight on a level-6 net of the
  tree that also fed six or seven leaf buffers.

The final revision before repair gave the same picture: DRC (zero), LVS,
routing, antenna, IR drop (0.13 %), power (73.9 mW) and the logic checks
pass, and slack (setup -5.00 ns from ``u_hold.hold[3]`` to a code RAM
``A_WEN``, hold -0.087 ns at fast), electrical (389 slew and 203 capacitance
pins) and clocks (2 register clock pins at up to 259 ps) remain.

After the repair stage the sign-off of the base gave:

- slack: setup -1.443 ns, on the code RAM redirect path
  (``u_execute.stage_instruction[21]`` to ``u_code_a1`` ``A_ADDR[8]``), 1,555
  endpoints failing; every hold check passed.
- electrical: 26 slew and 24 capacitance pins still over at slow, worst
  395 fF on ``u_mem.code_sub_capture[115]``.
- clocks: 6 register clock pins over 150 ps at typical, worst 432 ps.
- DRC, LVS and every other check passed.

The flow reads setup about 0.5 ns better than the sign-off command
(-0.905 against -1.443 ns), because its extraction is nominal while the
command's slow corner uses max RC.

Fixes that followed:

- Sinks hung on trunk nets get a leaf buffer of their own after the tree
  (``flow/cts_post.tcl``, 14 groups on the base tree).
- The SRAM clocks came out 0.567 ns (base) and 0.650 ns (final) ahead of
  the register mean after routing, under the plan's 0.7 to 0.9 ns, and
  their pins spread over 0.37 and 0.54 ns. The branch is balanced on
  placement estimates with a target of 0.7 ns, which routing undercuts. Not
  yet fixed.
- The base fills 54.7 % against 52 %, the final revision 56.5 % against
  56 %. The gate copies, hold and repair cells and the expander change grew
  the base by 33,800 um2 over r05. An outline of 2080 x 1300 um (1.6:1)
  would bring the base to
  51.9 % and the final revision to 53.6 %; the outline stays at 2048 x 1280
  um until the next run decides it.

Own checks
----------

On the routed databases of this run: scan shift through all 8 chains passes
on the repaired base and on the final revision, the four-state reset check
passes on both revisions, the floorplans of both revisions compare equal
(outline, pins, macros and orientations), and the layout check passes on the
final revision and fails on the base only for utilization (54.9 % on the
repaired base against 52 % +- 2).

DR-10 and DR-11
---------------

Global route of the key RAM corners (DR-10) left no overflow on either
revision. The code RAM redirect path and the SRAM input hold (DR-11), from
the clock report on the repaired base:

==========================================  ==========
code RAM address and enables, setup, slow   -0.905 ns
SRAM inputs, hold at slow                   +0.472 ns
SRAM inputs, hold at fast                   +0.297 ns
==========================================  ==========

Repair stage on the final revision
----------------------------------

The repair itself took the final revision from -4.005 to -0.613 ns of setup
and to positive hold at both corners (flow extraction), but the stage did
not finish. Its incremental global route first stopped on overflow
(GRT-0116), which it now accepts. In the second attempt detailed route
reached zero violations::

  12106  1384  1073  68  2  2  0

but antenna repair then inserted 62 diodes through its own incremental
global route, which marked the guides as congested, and the next detailed
route refused them::

  [ERROR DRT-0352] Input route guides are congested.

So ``make eco-melrose_final`` and with it ``make signoff`` stop on the final
revision. The sign-off figures of the final revision above are from the
database before repair.

Not run: the sign-off command on a repaired final revision, and the views.
