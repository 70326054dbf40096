r10: both revisions routed on the reset-port RTL
================================================

``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` ran as one command from a
clean checkout of commit ``0db95eb``. It was the first run of the RTL with
the reset-port changes (DR-31 to DR-33), and the first in which
``make signoff`` runs the last-violation round (variant ``eco_fix``) itself.
The final revision placed at a density of 0.55 (r10t), the base at 0.60.
Both revisions reached GDS, the repair and the last-violation round, and the
command ended with ``MAKE SIGNOFF FAILED``. Its findings decided the flow
and configuration changes that r11 runs on.

Figures
-------

Slow corner for setup, fast for hold, ns. The repair's view is the flow's
timing on the sign-off command's extraction; the last line is the sign-off
command's own (``--only slack,clocks,electrical`` on the closing database).

================================================  ==============  ==============
figure                                            base            final
================================================  ==============  ==============
placed WNS (3_detailed_place.rpt)                 -0.13           +0.02
skew pads after the tree                          981             1,376
WNS after the tree's repair                       -0.899          -0.620
global route extra iterations                     13              16
global-route repair, end WNS / failing endpoints  -0.122 / 38     -0.063 / 3
global-route layer use, Metal2 to Metal5 (%)      57/56/24/28     62/60/29/35
detailed route                                    24 min, 0       27 min, 0
routed WNS, flow extraction                       +0.03           +0.09
repair on sign-off parasitics: before / after     -0.172 /        -0.062 /
                                                  -0.003          +0.056
last-violation round: its view of setup           -0.043          +0.013
far-end loads moved behind a repeater             34              22
clk register spread after routing (budget 0.30)   0.721           0.882
SRAM clock offset after routing                   0.859           0.777
utilization (layout check, pending)               55.7 %          59.2 %
sign-off setup WNS                                -0.046, 7 ends  pass
sign-off electrical                               20 slew pins    2 fanout pins
sign-off crossings                                fail            fail
================================================  ==============  ==============

Gate-level simulation, equivalence, LVS, IR drop, power, bench, coverage and
mutants passed on both revisions, so the reset-port RTL holds through
synthesis and layout.

What failed, and why
--------------------

- Crossings, both revisions: the registered ``apb_pready`` (DR-31) is
  cleared by the APB reset and set at the first ``pclk`` edge after it,
  exactly as the APB side's running indication ``u_reset.apb_active``.
  Synthesis keeps one register for both, named ``u_ctrl.apb_pready``, so
  the synchroniser into the ``clk`` domain is fed from a register that the
  configuration did not name. The entry now names it (``616425c``); the
  check passes on r10's database with it.
- Electrical, final: the tree builder joined each of the two first-level
  ``pclk`` buffers straight to 16 fifth-level ones, over Liberty's fanout
  of 8. The flow now splits such loads under new buffers after the tree.
- Electrical, base: all 20 pins are on the ``test_mode`` net, driven at the
  port by the SDC's ``sg13g2_buf_2``, after the router gave it 14 diodes:
  1.28 ns at the port and up to 1.36 ns at the loads and at the
  repeaters that the last-violation round had put halfway along. The round
  now gives a slow input port a ``sg13g2_buf_8`` beside its pin.
- Setup, base: seven endpoints, the worst ``u_issue.pending[14]`` to
  ``u_fetch.bundle_word[19]``, from a free register to one behind a clock
  gate. The repair's own view read -0.003 ns and the sign-off extraction of
  its result -0.043 ns: the nets that it changed were timed on their global
  route.

Register tree
-------------

The tree builder hangs the free registers on a tree of their own
(``clk_regs``, 2,896 sinks on the base) and puts delay stages ahead of its
root (six on the base, eight on the final) to meet the clock gates and
macros, on placement estimates. On the base of r09, read on the flow's
extraction, the free registers averaged 2.81 ns and the gated ones 2.40 to
2.74 ns; the earliest, 127 registers behind the issue and fetch gate copies,
sat 0.45 ns before the mean. On r10's base on the sign-off extraction the
free registers averaged 2.879 ns and the gated ones 2.648 ns. The worst
paths at global route (-0.60 ns) and in sign-off ran from free to gated
registers, with 0.67 ns of clock against them.

A study on the sign-off extraction of r09's base (the 20,000 or so paths
within 1.0 ns of setup and 0.3 ns of hold) moved the free registers'
arrivals earlier by a fixed amount: setup gained up to 0.026 ns, and hold
stayed positive up to 0.10 ns and lost 11 endpoints at 0.15 ns and 70 at
0.20 ns, which the hold repair takes. On r10's base the same study gave
setup +0.09 ns for a 0.10 ns move, with hold at +0.023 ns.

Trials on r10's routed base
---------------------------

Both trials ran the changed stage scripts on copies of r10's databases at 3
threads; nothing of r10 itself was changed.

- r10x, the repair with the register-tree step: two delay stages taken
  out (free registers 2.879 to 2.662 ns, gated 2.648 ns); setup before the
  repair -0.172 to -0.034 ns, hold at fast -0.018 to +0.023 ns; after the
  repair +0.008 ns (-0.003 without the step); routed to 0 violations.
  Sign-off of the result (``--only slack,clocks,electrical``): setup
  +0.011 ns, hold +0.030 ns, clocks pass, and 31 far-end slew pins, which
  the last-violation round is there to take. The
  resizer stopped on EST-0104 when the stages were taken out behind its
  estimates, so the step runs as the database is opened, on the sign-off
  parasitics alone.
- r10y, the last-violation round with setup repair and the port driver on
  r10's repaired base: setup -0.043 to +0.013 ns in its view,
  ``test_mode`` given a driver, 30 far-end loads moved, routed to 0
  violations. Sign-off of the result: electrical passes (19 of 19), setup
  -0.016 ns on 2 endpoints. The repair therefore aims at a margin of
  0.05 ns in both rounds (``74901d1``).

Not run
-------

The hand-off views of r10 were written and read back, but r10 is not a
closing run; its DRC result, power and IR figures are not recorded here.
