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
free / gated register mean, r13                   2.879 / 2.648   3.188 / 3.030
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
databases up to its detailed route (trial ed, 4 threads): the cells within
12 um of the pin, ``clk_sram_leaf_8`` under it among them, stand where the
routed database has them, and the pin's net keeps its wire. The padded pin
is ``code_b3``'s, whose clock net lost its wire, while ``code_b2`` is of
the same master and orientation. The router finds access to the macros'
pins once for each kind, and ``code_b2``'s routed clock wire is taken to
leave no access for the kind. The repair rounds now route every SRAM clock
net again where one of them is routed again (commit ``b9537b9``). With
that, the same round on the same databases (trial ed2, 4 threads) routed
to 0 violations (73, 3, 3, 0). The round without the change was not run
again at 4 threads, so the fault itself was seen at 6 threads only.

The run went on with the base revision alone, and the final revision has
no closing database on this commit.

The base revision
-----------------

The base's DRC marker round found the sign-off DRC clean on the
last-violation round's database, which is the closing database (variant
``eco_drc``). ``signoff run --release`` from the project checkout, lock
compared, on that database took 12 minutes::

  PASS  slack        42 of 42 items passed, 258 s
  PASS  power        4 of 4 items passed, 562 s
  PASS  lvs          11 of 11 items passed, 617 s
  PASS  drc          3 of 3 items passed, 646 s
  PASS  ir           2 of 2 items passed, 704 s
  FAIL  record       19 of 21 items passed, 0 s
          fail cell_area_um2: 8.1158e+05, recorded as 8.8992e+05 (within 1.78e+04)
          fail power_mw: 60.389, recorded as 78.543 (within 1.57)
  figures: ... cell_area_um2=8.1158e+05 ... power_mw=60.389 period_ns=8.194 setup_slack_ns=0.14086 hold_slack_ns=0.027589 ...
  SIGNOFF FAIL melrose_base (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The sign-off run of ``make signoff`` on the same database, with
``--record``, ended at 19:07::

  PASS  drc          3 of 3 items passed, 3212 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS melrose_base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

With ``runs/signoff.csv`` holding r15's figures for the base, the
``--release`` run from the project checkout on the same database::

  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS melrose_base: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every check of the layout passes. ``record`` compares the figures with
``runs/signoff.csv``, which holds release 1.0's, and the two that fail are
the ones that this release sets out to move: cell area 8.8 % down and
power 23 % down. The sign-off run of ``make signoff`` wrote r15's figures there, and
``runs/signoff.csv`` now holds them for the base.

The own checks of the base passed in the run: four-state reset, layout
(utilization 51.2 % against 52 % +- 2, with no pending row), scan shift
through the 8 chains, and the stricter antenna deck. The clock report of
the closing database at slow reads a ``clk`` register spread of 0.355 ns
(r13: 0.643 ns) and the SRAM branch 0.657 ns ahead of the register mean
(0.613 to 0.712 ns), under the plan's 0.7 to 0.9 ns. The repair round had
set the branch to 0.791 ns on the extraction before its rerouting, which
moved it by 0.13 ns (r13: 0.05 ns). The worst clock-pin slew at slow is
0.154 ns, and no pin is over 1.0 ns.

Cell area and power by class, ``scripts/area_accounting.py`` on r15's
base build with the ``--release`` run's per-instance power::

  class                                                  cells        um2  points      mW
  scan flops and other sequential cells                   5216     331585   20.94   20.64
  synthesized logic                                      24192     279996   17.68    3.26
  port buffers and timing-driven placement                9289      95018    6.00    3.55
  clock tree, builder buffers                              937      22101    1.40   15.52
  clock tree, skew pads                                    897      13020    0.82    2.29
  tie cells                                               1347       9776    0.62    0.00
  slew, capacitance and fanout repair at placement        1134       9747    0.62    0.02
  clock gate copies                                        295       9099    0.57    1.07
  antenna diodes, SRAM nets                               1485       8083    0.51    0.00
  clock tree, gated leaf buffers                           458       6648    0.42    0.95
  repair after global route (design and setup)             289       5278    0.33    0.12
  clock gates                                              163       5028    0.32    0.33
  synthesized logic, buffers                               903       4975    0.31    0.14
  clock tree, builder dummy loads                          267       3509    0.22    0.91
  clock tree, SRAM branch                                   81       2105    0.13    1.28
  repair after the tree (design and setup)                 180       1880    0.12    0.16
  hold repair after the tree                                99       1617    0.10    0.06
  antenna diodes, router                                   192       1045    0.07    0.00
  post-route repair                                         32        463    0.03    0.09
  clock tree, sink and fanout buffers                       19        448    0.03    0.19
  last-violation round                                      10        154    0.01    0.00
  standard cells, fill and decap aside                   47485     811576   51.25   50.58
  of which above the smallest size of the function        7686      65346    4.13
  core area free of macros 1583699 um2

Against release 1.0 (r13), the builder's buffers went from 90,130 to
22,101 um2 and from 26.4 to 15.5 mW, the pads from 6.3 to 2.3 mW, the
hold cells from 577 to 99, and the delay buffers ahead of the
free-register root are gone. The standard cells draw 50.6 mW against
68.7 mW.

The floorplan of the base's closing database against release 1.0's,
built from ``2d101ed`` through placement and scan stitching
(``compare_revisions.py --labels 2d101ed r15``, as ``make
compare-release`` runs it)::

  2d101ed: /var/cache/melrose/run_r13/build/release_2d101ed/build/melrose_base/results/ihp-sg13g2/melrose_base/base/3_place.odb
  r15: /var/cache/melrose/run_r15/build/melrose_base/results/ihp-sg13g2/melrose_base/eco_drc/6_final.odb
  item                       2d101ed                                                r15                                                    result
  die                        (0, 0) to (2080, 1300)                                 (0, 0) to (2080, 1300)                                 same
  core                       (10.08, 7.56) to (2069.76, 1288.98)                    (10.08, 7.56) to (2069.76, 1288.98)                    same
  pins                       389                                                    389                                                    same
  macros                     14                                                     14                                                     same
    u_mem.u_code_a0.u_macro  RM_IHPSG13_1P_512x32_c2_bm_bist (149.28, 7.56) MX      RM_IHPSG13_1P_512x32_c2_bm_bist (149.28, 7.56) MX      same
    u_mem.u_code_a1.u_macro  RM_IHPSG13_1P_512x32_c2_bm_bist (604.32, 7.56) MX      RM_IHPSG13_1P_512x32_c2_bm_bist (604.32, 7.56) MX      same
    u_mem.u_code_a2.u_macro  RM_IHPSG13_1P_512x32_c2_bm_bist (1059.36, 7.56) MX     RM_IHPSG13_1P_512x32_c2_bm_bist (1059.36, 7.56) MX     same
    u_mem.u_code_a3.u_macro  RM_IHPSG13_1P_512x32_c2_bm_bist (1514.4, 7.56) MX      RM_IHPSG13_1P_512x32_c2_bm_bist (1514.4, 7.56) MX      same
    u_mem.u_code_b0.u_macro  RM_IHPSG13_1P_512x32_c2_bm_bist (149.28, 302.4) R0     RM_IHPSG13_1P_512x32_c2_bm_bist (149.28, 302.4) R0     same
    u_mem.u_code_b1.u_macro  RM_IHPSG13_1P_512x32_c2_bm_bist (604.32, 302.4) R0     RM_IHPSG13_1P_512x32_c2_bm_bist (604.32, 302.4) R0     same
    u_mem.u_code_b2.u_macro  RM_IHPSG13_1P_512x32_c2_bm_bist (1059.36, 302.4) R0    RM_IHPSG13_1P_512x32_c2_bm_bist (1059.36, 302.4) R0    same
    u_mem.u_code_b3.u_macro  RM_IHPSG13_1P_512x32_c2_bm_bist (1514.4, 302.4) R0     RM_IHPSG13_1P_512x32_c2_bm_bist (1514.4, 302.4) R0     same
    u_mem.u_data0.u_macro    RM_IHPSG13_1P_512x32_c2_bm_bist (149.28, 1005.48) R0   RM_IHPSG13_1P_512x32_c2_bm_bist (149.28, 1005.48) R0   same
    u_mem.u_data1.u_macro    RM_IHPSG13_1P_512x32_c2_bm_bist (604.32, 1005.48) R0   RM_IHPSG13_1P_512x32_c2_bm_bist (604.32, 1005.48) R0   same
    u_mem.u_data2.u_macro    RM_IHPSG13_1P_512x32_c2_bm_bist (1059.36, 1005.48) R0  RM_IHPSG13_1P_512x32_c2_bm_bist (1059.36, 1005.48) R0  same
    u_mem.u_data3.u_macro    RM_IHPSG13_1P_512x32_c2_bm_bist (1514.4, 1005.48) R0   RM_IHPSG13_1P_512x32_c2_bm_bist (1514.4, 1005.48) R0   same
    u_mem.u_key0.u_macro     RM_IHPSG13_1P_256x32_c2_bm_bist (149.28, 498.96) MX    RM_IHPSG13_1P_256x32_c2_bm_bist (149.28, 498.96) MX    same
    u_mem.u_key1.u_macro     RM_IHPSG13_1P_256x32_c2_bm_bist (1514.4, 498.96) MX    RM_IHPSG13_1P_256x32_c2_bm_bist (1514.4, 498.96) MX    same
  scan chains                8                                                      8                                                      same
    chain 0                  721 registers                                          721 registers                                          closed
    chain 1                  722 registers                                          722 registers                                          closed
    chain 2                  722 registers                                          722 registers                                          closed
    chain 3                  722 registers                                          722 registers                                          closed
    chain 4                  722 registers                                          722 registers                                          closed
    chain 5                  722 registers                                          722 registers                                          closed
    chain 6                  722 registers                                          722 registers                                          closed
    chain 7                  153 registers                                          153 registers                                          closed
  REVISION COMPARISON PASSED

The final revision's routed database compares the same way with release
1.0's final (outline, 389 pins, 14 macros, 8 chains).

Views of the base
-----------------

``make handoff-melrose_base`` in the run wrote the base's views from its
closing database, with the GDS dates and the SPEF ``*DATE`` set to the
commit's time (15:05:18). A second build of the same views from another
clean checkout of ``94359d2`` on the same database (``make
handoff-melrose_base HANDOFF_DIR=...``, 2 threads) gave a manifest equal to
the first in every file line, GDS and SPEF included::

  # melrose_base from /var/cache/melrose/run_r15/build/melrose_base/results/ihp-sg13g2/melrose_base/eco_drc/6_final.odb, commit 94359d2
  # file size sha256
  melrose.gds 65166208 8bde474fb09d81987e120e72ecff00f7c057b0d114301030a961d5233920a4e6
  melrose.lef 125181 e30928641e418f5657296bc4dba3fecb01241c3f5c2a02055bdda6778a8e53c7
  melrose.v 5833968 1a1252a46ace23a43c7b0cf1225721c6f65fc8da942eb531b2ccfff8ee80754d
  melrose_lvs.v 7259386 47a20ba60366c9caf9a78ec646d67d6964e270590363af21e745f23014d78042
  melrose_slow.lib 262935 78b98801beb8a069478c32de4dd51cb9682e1a774a60a36ccfbd9a362d18e1da
  melrose_slow.spef 55333107 f0232c774469f3692f0101b33023a0df40c15f9db645cf51271072789b4aa0b8
  melrose_func_slow.sdc 172624 9449febe5d1444e77b36fb12a04384e9e63d89c251110a2d9034cc748e07901c
  melrose_shift_slow.sdc 173293 2f19117f9de63cddfabdf7bb23982ccbf6f3faa8fb9f820799c1d7d3c3da754b
  melrose_typ.lib 262949 b79423c766b78e3615bd7b717fef98814dbeb475bb9a71e1460ddf1d939d2a5c
  melrose_typ.spef 55333104 2ef95389e9f6205c6cdca2bc1cc6993c2af7226566ab062fe3c6fdc991f8c718
  melrose_func_typ.sdc 165858 9782084ab621771e07411b9f25c59e072660ce0d236c60fe6c0854fdc2f47af3
  melrose_shift_typ.sdc 166499 34a269344ea27a3abc0e97eb57e5bc118103acc31faeb4a9b705e1e2ed582d92
  melrose_fast.lib 262968 2f59adf7d1148ff0b7faeb216db02d841e9c3a501b52e1079e45064a47d4ca46
  melrose_fast.spef 55333107 79293c555df36f07ce6cfa38883e759fd36cbcdcfe7028a0cf750bc0bbb346c6
  melrose_func_fast.sdc 161926 c8ce8499041ffde5e22d6cfce8ba9ff333a4abcc0a234fec4a42c65207d0876c
  melrose_shift_fast.sdc 162543 7a40ba8afa108288b500f5699ca4d03a9e3b7e78ba21d7fcd92827ada5f88eaa

