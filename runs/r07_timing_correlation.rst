r07: setup correlation from placement to sign-off
=================================================

The 20 worst setup endpoints of the r07 sign-off, before the
repair stage, are followed back through the flow's saved databases of both revisions. At
each stage the same endpoint's worst path was timed in one OpenROAD session
with the functional SDC (``scan_en`` and ``test_mode`` held at 0, clocks
propagated from the tree on), the slow Liberty, on-chip variation and the
stage's own parasitics:

==========  ==========================  ==========================================
stage       database                    parasitics
==========  ==========================  ==========================================
place       ``3_place.odb``             ``estimate_parasitics -placement``
cts         ``4_cts.odb``               ``estimate_parasitics -placement``
grt         ``5_1_grt.odb``             ``estimate_parasitics -global_routing``
route       ``6_final.odb``             the flow's ``6_final.spef``
signoff     ``6_final.odb``             sign-off's ``slow_1p08V_125C.spef``
==========  ==========================  ==========================================

The sign-off command's ``final.odb`` is byte for byte the flow's
``6_final.odb`` (``cmp``, both revisions). The estimates use the platform's
``setRC.tcl``. Paths are matched by endpoint, because repair renames and
replaces buffers between stages. For
each path the net with the largest total capacitance is kept, and the
sign-off stage's worst net is also followed through the earlier stages where it
exists. The signoff stage reproduces the sign-off command's own slack
(``timing/func/slow_1p08V_125C/sta.tsv``) within 0.05 ps on all 20
endpoints of both revisions, and picks the same 20 endpoints.

The per-layer calibration reads the routed base database and the sign-off
SPEF. It fits each signal net's extracted capacitance (coupling included,
as the timer counts it) and summed resistance to its routed length per layer
and its via count, by least squares over 33,714 signal nets and 1,728 clock
nets.

Everything here was produced by::

  scripts/timing_correlation.py /var/cache/melrose/build/r07 OUT \
      --tables runs/r07_timing_correlation_tables.rst --settings runs/r07_wire_rc.tcl

which drives ``scripts/timing_correlation.tcl`` (one OpenROAD session for
each stage and revision, 2 at a time, 1 thread each) and
``scripts/rc_calibration.py``. The full tables, included at the end, are in
``r07_timing_correlation_tables.rst`` and the fitted settings in
``r07_wire_rc.tcl``, both generated.

Results
-------

Worst and mean slack of the 20 paths, in ns:

==========  ==================  ==================
stage       base                final
==========  ==================  ==================
place       +0.296 / +0.679     +1.149 / +2.326
cts         +0.453 / +0.785     -0.428 / +1.182
grt         -1.032 / -0.668     -0.825 / -0.015
route       -3.544 / -3.253     -2.549 / -1.869
signoff     -4.502 / -4.152     -3.208 / -2.501
==========  ==================  ==================

Three of the final revision's endpoints are clock-gate copies
(``u_cell_clone_1``) made at the start of the tree step
(``flow/cts_pre.tcl``), so its placement row holds 17 paths. The mean
change between stages, in ns (data is the arrival less the launch clock):

==================  ======================  ======================
step                base: slack / data      final: slack / data
==================  ======================  ======================
place to cts        +0.106 / -0.138         -0.885 / +0.083
cts to grt          -1.453 / +1.570         -1.197 / +1.026
grt to route        -2.585 / +2.546         -1.853 / +1.574
route to signoff    -0.899 / +0.908         -0.633 / +0.553
==================  ======================  ======================

The worst nets explain most of it. On the base, 19 of the 20 paths run
through ``net18018``, which ``place18025`` (``sg13g2_buf_2``) drives into
the multiplier. On the final revision, the seven worst paths run from
``s_hwdata[10]`` to the code RAMs' ``A_DIN[10]`` through ``net1374``
(``sg13g2_buf_1``, two loads):

=====================  ==============================  ==============================
stage                  ``net18018`` (base)             ``net1374`` (final)
=====================  ==============================  ==============================
place, estimate        191 fF, 1104 um Steiner         97 fF, 560 um Steiner
grt, guides            269 fF, 2290 um, 48 % Metal5    235 fF, 2167 um, 65 % Metal5
route, flow SPEF       420 fF, 2072 um, 51 % Metal5    453 fF, 2080 um, 65 % Metal5
signoff                471 fF                          507 fF
HPWL                   1086 um                         560 um
=====================  ==============================  ==============================

Cause of each step
------------------

- Placement to tree. The clocks become real. On the base the launch
  registers are clocked 0.16 ns after the capture registers, and the
  reconvergence credit and the tree step's repair make up for it. On the
  final revision the code RAMs are clocked 1.0 ns ahead of the registers'
  mean arrival (capture 1.55 to 1.63 ns against 2.62 ns at the input
  delay's reference pin), which takes 1.0 ns off every RAM input path. The
  placement figure can't see this skew.
- Tree to global route. The data paths get 1.0 to 1.6 ns slower. The guides
  are two to four times the placement's Steiner length on the worst nets
  (``net18018`` 1104 to 2290 um, ``net1374`` 560 to 2167 um), and most of
  their length lies on Metal4 and Metal5. The layer values then give
  these nets only 0.11 to 0.12 fF/um, against the 0.173 fF/um of the
  placement estimate, so their capacitance rises by 40 to 140 % and not by
  the length ratio. The clock latencies drop by 0.23 to 0.38 ns, which
  leaves 0.02 ns (final) to 0.13 ns (base) of skew in the data's favour.
- Global to detailed route. This is the largest step (1.9 to 2.6 ns), and
  it is the wire model. The routed nets are 4 to 10 % shorter than their
  guides and keep the same layers, yet their capacitance rises by 55 to
  95 %. The extraction gives Metal5 0.23 fF/um at nominal (vias spread
  in), and ``setRC.tcl`` gives it 0.086. The power grid's Metal5 straps
  beside the signal wires may be the reason; this was not checked.
  Layer assignment matters because the long nets go to Metal5. Weak
  drivers then turn the missing capacitance into slew. On the base path,
  ``_58343_`` (``sg13g2_xnor2_1``) sees a 1.56 ns input slew from
  ``place18025`` and spends 4.0 ns.
- Detailed route to sign-off. The sign-off SPEF is the flow's
  ``6_final.spef`` with ``*C_UNIT 1.12 PF`` in place of ``1 PF``. Apart
  from the date, every other line is the same (``diff``, both revisions),
  so the step is the slow corner's 12 % on capacitance alone (resistance
  is not scaled). It costs 0.6 to 0.9 ns on these slew-bound paths.
- Antenna diodes and repair buffers play a small part. ``net18018`` carries
  four of the diodes placed before global route (pin load 21.7 to 26.0 fF),
  against 280 fF of wire growth from placement to sign-off. The paths gain
  or lose less than half a buffer on average at each step. The worst path
  to each multiplier endpoint moves between stages, so the placement
  stage's worst net (``net17206``) is no longer on it from global route
  on.

Detours are not general. Over the whole base design, signal nets route at
1.27 times their HPWL (1.35 from 500 um on). Still, of the 2,802 signal nets
with an HPWL of 200 um or more, 336 route at more than twice it and 149 at
more than three times. In the final revision, ``net1374`` routes at 3.7
times its HPWL.

The tool lines of the base's worst path (``report_checks -fields {cap slew}``:
cap in pF, then slew, delay and time in ns)::

  cts
     0.0621    0.8597    0.9129    6.5216 ^ _58343_/Y (sg13g2_xnor2_1)
                                   0.9697   slack (MET)
  grt
     0.2950    0.9301    0.8273    5.0070 ^ place18025/X (sg13g2_buf_2)
     0.1544    1.9922    2.0318    7.0388 ^ _58343_/Y (sg13g2_xnor2_1)
                                  -0.8086   slack (VIOLATED)
  route
     0.4464    1.4013    1.1200    5.6605 ^ place18025/X (sg13g2_buf_2)
     0.2903    3.7266    3.5924    9.2529 ^ _58343_/Y (sg13g2_xnor2_1)
                                  -3.5438   slack (VIOLATED)
  signoff
     0.4968    1.5581    1.2187    5.9421 ^ place18025/X (sg13g2_buf_2)
     0.3243    4.1614    4.0012    9.9432 ^ _58343_/Y (sg13g2_xnor2_1)
                                  -4.5018   slack (VIOLATED)

Wire R and C
------------

Effective values from the base revision's routed database and the sign-off
SPEF at the slow corner (C includes the 1.12 scale; divide by 1.12 for
nominal). R is in ohm/um and C in fF/um. The fit's wire C leaves out the
vias, and "C with vias" spreads the fitted 0.175 fF a via (0.095 vias per
um) over the wire, since the estimates add no via capacitance.

======  ===========  ==========  =====  ======  ===========  =================  =================
layer   signal use   clock use   R      C wire  C with vias  setRC.tcl R        setRC.tcl C
======  ===========  ==========  =====  ======  ===========  =================  =================
Metal2  18.1 %       30.4 %      0.436  0.152   0.169        2.535              0.169
Metal3  36.0 %       42.4 %      0.442  0.206   0.222        1.543              0.183
Metal4  16.5 %       14.8 %      0.434  0.180   0.196        0.631              0.166
Metal5  29.4 %       12.4 %      0.441  0.241   0.258        0.684              0.086
======  ===========  ==========  =====  ======  ===========  =================  =================

Each via (Via1 to Via4) fits 20.1 ohm, against 2.0 in ``setRC.tcl``. The
resistance fit is exact to 1 % RMS, because the extraction is a fixed 0.44
ohm/um on Metal2 to Metal5 plus 20 ohm a via. On ``net18018`` the vias make
1.6 of its 2.5 kohm. The capacitance fit scatters by 30 % RMS from net to
net with the neighbours. Nets with nine tenths of their length on one layer
give 0.171, 0.231, 0.197 and 0.267 fF/um (Metal2 to Metal5), close to the
"C with vias" column.

Use-weighted values, for ``set_wire_rc``:

======  =========  =============  ==============  =========  ==========  ===================
nets    length     R wire only    R with vias     C wire     C, total    setRC.tcl R / C
======  =========  =============  ==============  =========  ==========  ===================
signal  2,790 mm   0.439          2.350           0.202      0.214       2.073 / 0.173
clock   163 mm     0.440          2.603           0.196      0.200       2.486 / 0.145
======  =========  =============  ==============  =========  ==========  ===================

"With vias" and "total" divide the nets' summed extraction by their summed
length, so they carry the vias and are the values that a placement estimate,
which has no vias, needs. The final revision's database gives every C
within 2 % of these and every R within 5 % (signal C 0.214, R 2.454).
``r07_wire_rc.tcl`` holds them as OpenROAD settings: each layer's R and
"C with vias", 20 ohm vias, and the signal and clock values "with vias" and
"total" for ``set_wire_rc``. Metal1 keeps the platform's value, since no
signal wire is routed on it.

The saved databases were timed again with these values in place of the
platform's (``r07_wire_rc.tcl`` sourced after ``setRC.tcl``). The global
route estimate then reads 0.45 ns (base) and 0.08 ns (final) below sign-off
on average, against 3.48 and 2.49 ns above it with the platform's values.
The placement and tree estimates stay 3.0 to 4.4 ns above sign-off, because
they cannot see the detours and the Metal5 share of the long nets.

Not checked
-----------

- Only setup at the slow corner in functional mode. Hold, the fast corner
  and shift mode were not looked at.
- The fitted values were tried on the saved databases only. No flow stage,
  repair or tree was run with them, so their effect on repair is unknown.
- The global-route estimate's via count was not compared with the routed
  one. The 20 ohm via only pays off where the estimate counts vias as the
  router places them.
- The placement estimate's length is its wire capacitance divided by the
  signal value of ``set_wire_rc``, which holds only for nets timed with that
  value.
- The r07 record gives -3.221 ns for the final revision's sign-off setup
  before repair. The command's own report for that database reads -3.208.
  The 13 ps were not traced.

Generated tables
----------------

.. include:: r07_timing_correlation_tables.rst
