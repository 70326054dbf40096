r15: make signoff on the new tree at density 0.55
=================================================

``make signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` from a clean checkout
of commit ``94359d2`` (the tree of ``188bf74``, both revisions placed at a
density of 0.55), started at 15:05 as the candidate release run of 1.1.
CI (``.ci/run`` on a fresh clone of the same commit, an empty HOME,
``NUM_CORES=2`` beside the run) passed 5 of 5 in 33.7 minutes.

Flow figures
------------

Slow corner for setup, fast for hold, ns. The repair rounds' figures are the
flow's timing on the sign-off command's extraction.

================================================  ==============  ==============
figure                                            base            final
================================================  ==============  ==============
skew pads after the tree                          897             2,028
setup after the tree (placement estimates)        -0.396          -0.545
global route: setup after repair, hold            +0.003, +0.031  -0.002, +0.030
global route overflow                             0               0
detailed route (minutes, violations at the end)   53, 0           45, 0
cell area routed, utilization                     810,915 um2,    871,262 um2,
                                                  51.2 %          55.0 %
free / gated register mean on extraction          2.407 / 2.394   2.543 / 2.537
  (r13)                                           (2.879 / 2.648) (3.188 / 3.030)
repair round: setup, hold before                  +0.138, -0.004  +0.098, +0.007
repair round: setup, hold after                   +0.138, +0.031  stopped, below
last-violation round: setup, hold after           +0.141, +0.028  -
================================================  ==============  ==============

The register tree came out balanced on extraction, so the repair round
took no delay stage out on either revision, and the mean insertion at slow
fell by about 0.4 ns on the base against r13.

The final revision's repair round
---------------------------------

The final revision's repair round stopped in its detailed route::

  [ERROR DRT-1231] Pin u_mem.u_code_b2.u_macro/A_CLK does not have access point
  Error: eco.tcl, 194 DRT-1231

The round had padded the SRAM branch on extraction (pins spread 0.147 ns,
offset 0.787 ns, then one stage behind the branch root for an offset of
0.857 ns). The same round ran again in a session of its own on the same
databases up to its detailed route (trial ed): the cells within 12 um of
the pin, ``clk_sram_leaf_8`` under it among them, stand where the routed
database has them, and the pin's net is driven by that leaf buffer
as before, so the legalization of the round did not move a cell onto the
pin. The cause is not found. The run went on with the base revision
alone, and the final revision has no closing database on this commit.

@@BASE@@
