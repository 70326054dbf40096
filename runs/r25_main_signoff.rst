r25: make signoff on the main line's sources
============================================

``make signoff SIGNOFF_ARGS=--record`` (6 threads a revision, the
Makefile's default) on the main line, in a checkout with the lock beside
it and an empty build folder. It is the first run of the merged sources
(release 1.2's RTL with ECO 1's and ECO 2's mends, release 1.3's ``clk``
tree and spare cells) beyond global routing. It started at 16:26 on
``0a8ba50``, and stages were restarted from the one that a commit
changed, in the same build folder:

- ``0a8ba50``: ``make signoff`` on ``990d691`` stopped in the repair
  round of both revisions' closing (``eco.tcl``, line 33, ``[ERROR
  EST-0104] inconsistent parasitics state``). The round's parasitics are
  loaded by ``load_parasitics`` (``flow/eco_open.tcl``), which now clears
  the estimator's record of edited nets before the resizer runs. The
  run started on this commit from synthesis.
- ``64de860``: the base revision's global route ended with one overflow
  (below). The base restarted from global route; its placement and clock
  tree, which do not read the change, are those of the run's start.
- ``80654a3``: the sign-off extraction of the base revision's routed
  database reads one net open (below). The last-violation round now routes
  such nets again. It came in before either revision's last-violation
  round started.

The final revision's closing ran inside that ``make signoff``; the base
revision's, from global route on, ran as ``make closing-melrose_base
SIGNOFF_ARGS=--record`` beside it. No ``make signoff`` has run from a
clean checkout of ``80654a3``, and no run has reached the sign-off of a
closing database on these sources.

Global route
------------

Final revision: no overflow; setup after the repair at global route
+0.005 ns on the flow's estimates (459 endpoints repaired from -0.970 ns).

Base revision at ``0a8ba50``: ``GRT-0116`` with one overflow, the same at 6
and 7 threads (log excerpt)::

  Metal5          418901        134355           32.07%             1 /  0 /  1
  [ERROR GRT-0116] Global routing finished with congestion.

  violation type: Horizontal congestion
        comment: capacity:20 usage:21 overflow:1
        bbox = (626.4000, 266.4000) - (633.6000, 273.6000) on Layer -

The congestion reports every 5 iterations show 1,019 overflowing edges at
iteration 5 and, from iteration 10 on, all of them in the GCell column
x = 626.4 to 633.6 um of the fetch channel. That column holds the
TopMetal1 VSS strap at x = 632.3 um, whose via stack reaches every rail;
its Metal5 pads (2.75 x 0.62 um, one each 7.56 um) take horizontal Metal5
tracks. The router dropped the wire rule of one top tree net
(``GRT-0273``) and ran 30 more iterations, still one over. Metal5 carries
no pin, so the 5 % held back on it is margin for the detailed router
alone; with none held back on the base (``64de860``), global route ended
with no overflow, and the repair at global route left -0.041 ns on three
endpoints of the flow's estimates.

Detailed route: no violation on either revision.

Sign-off extraction of the routed base
--------------------------------------

The extraction before the repair round (``signoff run --only
parasitics``) failed on the base revision::

  fail slow_1p08V_125C: 1 of 46564 loaded nets have no or partial parasitics (unrouted or open?): spare_x11_y02_tielo_0_net

The net ties the inputs of spare group x11_y02 low. Its wire is one
piece of Metal2 with nine pin vias (decoded from the database), but the
extracted network has two parts, the tie cell with three loads and five
loads, split where a Metal2 segment of a separate path ends in the middle
of another. The repair rounds reroute only the nets of changed cells, so
``scripts/open_nets.py`` now lists the nets that the last-violation
round's extraction reads open, and ``flow/eco_fix.tcl`` routes them again.
The final revision's extraction found none.

Repair round
------------

Both revisions passed the step that had stopped (log excerpts, final
then base)::

  Tap balance on extraction round 0: stage 0.100 ns, 39 taps padded, 52 stages in all
  Parasitics: placement estimate, global route estimate, sign-off extraction at slow fast
  before slow: setup WNS -0.913 TNS -0.9, hold WNS 0.001 TNS 0.000
  repair_design -slew_margin 20 -cap_margin 20
  repaired slow: setup WNS 0.179 TNS 0.0, hold WNS 0.202 TNS 0.000
  repaired fast: setup WNS 2.873 TNS 0.0, hold WNS 0.040 TNS 0.000
  Cells added 146, resized or moved 9, reconnected 133, removed 0

  Tap balance on extraction round 0: stage 0.100 ns, 35 taps padded, 51 stages in all
  before slow: setup WNS -0.112 TNS -0.1, hold WNS 0.157 TNS 0.000
  repaired slow: setup WNS 0.055 TNS 0.0, hold WNS 0.157 TNS 0.000
  repaired fast: setup WNS 2.889 TNS 0.0, hold WNS 0.032 TNS 0.000

These are the round's own views (extraction, with the changed nets on
global route), not sign-off figures.

Routed databases before the repair rounds (``make image-REV
IMAGE_STAGE=6_final``, scaled to 640 pixels wide with ImageMagick's
``convert``): ``runs/img/r25_base_routed.png``,
``runs/img/r25_final_routed.png``.

Where the run stands
--------------------

Both revisions stopped at the start of the last-violation round, so
no closing database was written and neither the sign-off command's full
run, the hand-off views nor the own checks ran. ``make signoff`` ended
with ``MAKE SIGNOFF FAILED`` (the final revision's closing, and the
revision comparison with no base database); the base revision's
``make closing-melrose_base`` failed at the same step.

The sign-off extraction of each repair round's result reads 54 nets open
(final: 54 of 49,724; base: 54 of 46,717, the spare tie net among them).
``scripts/open_nets.py`` stops the round, since the report names five nets
and counts the rest (log excerpt, final)::

  fail slow_1p08V_125C: 54 of 49724 loaded nets have no or partial parasitics (unrouted or open?): clk_top_port_1_out, clk_top_port_2_out, clk_top_root_out, clk_top_0_wire_1_out, clk_top_00_out and 49 more
  OPEN NETS FAILED: item slow_1p08V_125C: 54 nets counted, 5 named: ...

The other 53 are nets of the top ``clk`` tree (wire rule ``CLK_TOP``) and
of the stages ahead of its taps. They are open in the database, not only
in the extraction: ``clk_top_port_1_out`` had a wire of 219.3 um in the
routed database before the repair round, with its 199.2 um Metal5 trunk
from x = 1658.4 to 1857.6 um at y = 832.86 um, and has 20.2 um after it,
the Metal5 path reduced to one point. The net joins two buffers of the
tree, neither of which the round changed, and the round's detailed route
ended with no violation. Why the round's routing loses these trunks was
not established in this run; r26 (``r26_main_signoff.rst``) traces it to
detailed route on nets with a non-default rule that are already routed.

Not run on these sources: the last-violation and DRC marker rounds, the
sign-off of a closing database (timing, power, layout, DRC, LVS, gate
simulation, equivalence), hand-off views, clock reports, own checks and
the revision comparison. ``runs/signoff.csv`` was not renewed.
