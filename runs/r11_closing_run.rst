r11: closing run with the register-tree step
============================================

``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` ran as one command from a
clean checkout of commit ``74901d1``, on the RTL of r10, with the changes
that r10 decided (``runs/r10_first_full_closing_run.rst``):

- the crossing entry names ``u_ctrl.apb_pready``;
- a clock buffer over Liberty's fanout of 8 has its loads split after the
  tree (4 groups on the final revision's two first-level ``pclk`` buffers);
- the repair takes the tree builder's delay stages out ahead of the
  free-register root on the sign-off extraction;
- both repair rounds aim at a setup margin of 0.05 ns;
- the last-violation round repairs setup on the extraction of the repair's
  result and gives a slow input port a driver beside its pin.

Two earlier starts of the same command were stopped in placement, on
``fec08cc`` (before the crossing entry was corrected) and ``616425c``
(before the margin), once r10's sign-off and trials showed what they would
miss.

.. image:: img/r11_base_routed.png
   :width: 600

Flow figures
------------

Slow corner for setup, fast for hold, ns. The repair rounds' figures are
the flow's timing on the sign-off command's extraction.

================================================  ==============  ==============
figure                                            base            final
================================================  ==============  ==============
placed WNS (3_detailed_place.rpt)                 -0.13           +0.02
WNS after the tree's repair                       -0.899          -0.620
clock buffer groups split for fanout              0               4
global route extra iterations                     13              16
global-route repair, end WNS / failing endpoints  -0.122 / 38     -0.002 / 1
global-route layer use, Metal2 to Metal5 (%)      57/56/24/28     62/60/29/35
detailed route violations at the end              0               0
routed WNS, flow extraction (6_finish.rpt)        +0.03           +0.06
free / gated register mean before the step        2.879 / 2.648   3.188 / 3.030
delay stages taken out                            2               1
repair: setup before / after                      -0.034 /        -0.032 /
                                                  +0.055          +0.053
repair: hold at fast before / after               +0.023 /        +0.005 /
                                                  +0.030          +0.031
SRAM clock offset on extraction after the trim    0.810           0.858
================================================  ==============  ==============

The base's placement, tree and routing are those of r10 to the cell (the
flow changes start after the tree on the base), so the register-tree step
and the margin are the only differences up to the repair.

The last-violation round
------------------------

On the base the round read +0.014 ns on the extraction of the repair's
result, repaired setup to +0.078 ns, gave ``test_mode`` a driver beside its
pin and moved 25 far-end loads. Its sign-off run passed every check it had
reached (slack, electrical, clocks, crossings, bench, coverage, mutants,
gate-level simulation, equivalence, LVS, IR, power, routing, antenna) but
structure::

  FAIL  structure    5 of 7 items passed, 39 s
          fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": eco_port_drive_1.A
          fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": test_mode

The round had moved the port onto a new net and left its loads on the old
one, which kept the name ``test_mode``; the netlist writer names a port's
net after the port, so the buffer's output became the port and its input
was left open. The database itself was connected as intended, which is why
the database-based checks passed. The round now leaves the port on its net
and moves the loads behind the buffer (``acde49d``); a netlist written
from r11's base with that change shows ``test_mode`` driving only the
buffer.

The command was stopped there, with the base's DRC still running and the
final revision's repair writing its database; one closing command on the
same commit could not be repeated in the time left.

Continuation r11b
-----------------

The closing steps were run again from a clean checkout of ``acde49d`` on
r11's build (``build`` linked to it), as ``make eco-fix-REV`` followed by
``make -k -j6 signoff-REV handoff-REV clock-report-REV`` and the own checks,
and ``make check-handoff-REV``; for the final revision the repair stage was
run first, from its routed database, with the commands of ``make eco-REV``
(its prerequisite ``gds-REV`` was left out, since the fresh checkout's file
dates would have restarted ORFS at synthesis). This is not one command
from a clean checkout, and is recorded as such.

Results of r11b
~~~~~~~~~~~~~~~

================================================  ==============  ==============
figure                                            base            final
================================================  ==============  ==============
last-violation round: setup before / after        +0.014 /        -0.062 /
                                                  +0.078          +0.085
far-end loads moved; slow ports given a driver    26; test_mode   17; test_mode
sign-off setup WNS, slow                          +0.080          +0.085
sign-off hold WNS, fast                           +0.030          +0.025
slew, capacitance, fanout pins over               0               0
clk register spread, slow (budget 0.30)           0.644           0.866
SRAM clock offset, slow (0.7 to 0.9)              0.805           0.845
placed cells (sign-off)                           48,862          53,282
cell area, layout check; utilization (pending)    880,572 um2;    936,521 um2;
                                                  55.6 %          59.1 %
power over the workload, typical                  78.5 mW         85.5 mW
                                                  (clock 40.6)    (clock 46.4)
static IR drop, worst rail                        0.20 %          0.19 %
DRC                                               0 (43 min)      1 (35 min)
sign-off verdict                                  PASS            FAIL: drc
================================================  ==============  ==============

The base's sign-off run::

  PASS  drc          3 of 3 items passed, 2596 s
  figures: ... setup_slack_ns=0.0797 hold_slack_ns=0.03047 ...
  SIGNOFF PASS melrose_base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` had no locked copy to compare in the clean checkout; ``signoff
lock`` passes in the project. On the base, the scan shift through all 8
chains, the four-state reset check, the layout check (utilization open,
pending), the stricter antenna deck and the views' read-back
(``HAND-OFF CHECK PASSED``) passed, and the clock report found no clock pin
over 1.0 ns in either mode at three corners.

On the final revision the repair's +0.053 ns became -0.062 ns once routed,
more than the 0.05 ns margin; the last-violation round took it to +0.085
ns on its own view, and sign-off read +0.085 ns. Its sign-off run::

  FAIL  drc          3 of 4 items passed, 2099 s
          fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1749.60, 876.29) in melrose
  SIGNOFF FAIL melrose_final (not signed off): 27 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, faults, record

The router reported 0 violations on that database; the marker is one the
router's checker did not flag. Its own checks (scan shift, four-state
reset, layout with utilization pending, stricter antenna deck) and the
views' read-back passed. The revision comparison of the two closing
databases passed (outline, 389 pins, 14 macros, 8 closed chains).

The register-tree step brought the free and gated register means together
(base 2.662 against 2.648 ns), but the full spread stays at 0.64 to 0.87 ns:
within each group the leaf nets still spread by about 0.4 ns after
routing, and the gate copies with no tree below them remain the earliest.

DRC marker round r11c
---------------------

The one marker on the final revision is closed by a scripted round on its
closing database (``make drc-fix-melrose_final``, commit ``a8d6354``,
variant ``eco_drc``): ``scripts/drc_nets.py`` reads the markers of the
sign-off DRC run and lists the 119 signal nets whose pins span the marker
(2 um margin); the round removes their wires and routes them again with the
repair stage's closing steps (no cell changes; detailed route 503, 46, 24,
0 violations). Its timing on the sign-off extraction read setup +0.085 ns
and hold +0.025 ns before the reroute. The whole sign-off run on the result
(``make signoff-melrose_final VARIANT=eco_drc SIGNOFF_ARGS=--record`` from a
clean checkout of ``a8d6354``)::

  PASS  drc          3 of 3 items passed, 2243 s
  figures: ... setup_slack_ns=0.084778 hold_slack_ns=0.024948 ...
  SIGNOFF PASS melrose_final: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Both revisions are therefore at ``SIGNOFF PASS``: the base on variant
``eco_fix`` (r11b), the final on variant ``eco_drc`` (r11c). Neither comes
from one ``make signoff`` on one commit, and the DRC marker round is not
part of ``make signoff``.

.. image:: img/r11c_final_routed.png
   :width: 600

The final revision's own checks (scan shift, four-state reset, layout with
utilization pending, stricter antenna deck), clock report and views were
run again on the ``eco_drc`` database and passed, with the views read back
(``HAND-OFF CHECK PASSED``). ``signoff run --release`` on both closing
databases from the checkout of ``a8d6354``::

  SIGNOFF PASS melrose_base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS melrose_final: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

DRC took 12.5 and 13 minutes there, against 37 to 56 minutes in the runs
above, which shared the machine with the flow.
