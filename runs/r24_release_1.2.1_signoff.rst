r24: release 1.2.1 signed off
=============================

``make signoff NUM_CORES=6 SIGNOFF_ARGS=--release`` from a clean checkout
of the release line's commit ``11605f3``, with the lock beside the
checkout and an empty build folder, ran from 07:17 to 10:44 (207 minutes)
and ended with ``MAKE SIGNOFF PASSED``. The commits from ``834043b`` (r22)
to ``11605f3`` change the record of the excepted endpoints (``2bfab4c``),
documents and run records only. One command rebuilt release 1.1's and
release 1.2's closing databases of both revisions, applied ECO 2 to both,
judged each ECO 2 database at its own level with ``--release`` and ran the
project's own checks.

Release 1.1's and 1.2's databases
---------------------------------

As in r22, the DRC marker rounds found all four rebuilt databases equal to
the released ones (GDS checksums of the releases' manifests)::

  eco_fix of melrose_base is the released database: no deck run
  eco_fix of melrose_final is the released database: no deck run
  eco1 of melrose_base is the released database: no deck run
  eco1 of melrose_final is the released database: no deck run

ECO 2
-----

``flow/eco2.tcl`` added 151 cells on the base and 152 on the final,
removed two, moved none, and the stage's own list counts 359 and 363 nets
routed again, as in r22. Sign-off (log excerpt)::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS melrose_final: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS melrose_base: 31 passed; not applicable: rebuilt, levels, faults

Own checks on both ECO 2 databases: ``X CHECK PASSED`` (patched RTL),
``FLOORPLAN CHECK PASSED``, ``LAYOUT CHECK PASSED``, ``SCAN SHIFT PASSED``,
the strict antenna deck (``antenna_strict: PASS``), ``HAND-OFF CHECK PASSED`` on both
and three times ``REVISION COMPARISON PASSED``, then::

  MAKE SIGNOFF PASSED

Figures
-------

The figures equal r22's to the digits that the run table and the README
give. Sign-off: setup slack at slow +0.149 ns (base,
``setup_slack_ns=0.14904``) and +0.121 ns (final, 0.12067), hold slack at
fast +0.028 and +0.031 ns (0.028336, 0.030659), power over the workload
60.364 and 64.848 mW, excepted endpoints 608 and 604. Layout check (base, then final)::

  ok    utilization 51.4% against 52% +- 2 (813325 um2 of cells, 1583699 um2 free of macros)
  ok    utilization 55.2% against 56% +- 2 (873688 um2 of cells, 1583699 um2 free of macros)

The clock reports read a ``clk`` register spread of
0.355 ns (base) and 0.626 ns (final) at slow and an SRAM clock offset of
0.832 and 0.814 ns. The layout pictures that ``make eco2-image-REV`` draws
from r24's databases are byte for byte equal to r22's
(``runs/img/r22_*_eco2_wfi.png`` and ``r22_*_eco2_key.png``), so no new
copies are committed.

Views
-----

The hand-off views of the ECO 2 databases, written and read back by the
run. Their GDS and SPEF are dated by ``340bba1``, the last commit of the
ECO 2 levels' design inputs. Base revision (the manifest's first line,
without the checkout's folder: ``melrose_base from
build/melrose_base/results/ihp-sg13g2/melrose_base/eco2_drc/6_final.odb,
design inputs of 340bba1, built at 11605f3``):

======================  ========  ================================================================
file                    bytes     sha256
======================  ========  ================================================================
melrose.gds             65377618  9d8add62d58759543714bcb9deb466861d5f962bf90a45a04442102196094bc5
melrose.lef             125131    d051c1b4437ab51e49d426f1188394470e3c1a5095226d128409b934911aaa92
melrose.v               5856058   3c28359c97abb437bb3332c54fe8ab363a1a11dc5e296c5c9380ad2c067ddad1
melrose_lvs.v           7286366   d37af31b79ff8eb6e9498f3c946a525b8eaa91ec3f3103659af722246a633771
melrose_slow.lib        262935    3b742a37a3a0712264c802ce99d7f9b1a4d447bd8554917f2945f5ac08d6e370
melrose_slow.spef       55557188  2c4d232f2626e21fe908bad9c10af4da20abf9c4c49d7c086bc1cea6b0576ea1
melrose_func_slow.sdc   162590    dc6044b31c39e10e41ca6a4c06f8d2bfc81df983f0ab44cc147fd8e110628351
melrose_shift_slow.sdc  163231    cef45f82fb1020bc0746c314bb6feb561a0685a1a1c30f1638774e10d125a8ea
melrose_typ.lib         262949    0db7877d9866a926b22e49e5ca69deade733275069db2f1f903182fe806053bc
melrose_typ.spef        55557185  c817d65569af580c2845805f8decbf5d1659eeb6c509e9ce53ff81cb3397ec6f
melrose_func_typ.sdc    162258    5acd85f3ae015516b83e15fdf538a90dcebe29c583b8f6ef4b696a903efca149
melrose_shift_typ.sdc   162887    b11915406af6644049ff19b45a9bb0e166369f25c338cd76fd795e78aafb3817
melrose_fast.lib        262968    51834204d7af3f8d0deb69e24ff13b7df06f092b6b19c92ad8d799f5ac4a5979
melrose_fast.spef       55557188  30b0d89b712b806f254cf6553b6f1226199ed3904dd0ddc9b0ba172e569070c1
melrose_func_fast.sdc   158224    0a5522e94a26ed11f8507828723f92332355a8ffb8b489e91f27eef9338625ea
melrose_shift_fast.sdc  158845    a207838ab6d9a0f8c6bbb2f531df45acd1f44b715554e434875e318db727cc2b
======================  ========  ================================================================

Final revision (``melrose_final from
build/melrose_final/results/ihp-sg13g2/melrose_final/eco2_drc/6_final.odb,
design inputs of 340bba1, built at 11605f3``):

======================  ========  ================================================================
file                    bytes     sha256
======================  ========  ================================================================
melrose.gds             69653078  07c9c2f4190c4cbf53ca33aca8805774efaf7222209e1ab0779e434195bc6cc2
melrose.lef             123181    fc5ece1279f6cd2a1cb609b1e4e4e05383652d0e03b143c5910ce9725691324c
melrose.v               6354226   ecfa3748ba35906dd3df0ecb98e4ae5f7337c4c4b9bd99b6f96e40093f8c1b1c
melrose_lvs.v           7936994   47dca23990b81b16f0905852a29879a0b5f3ffaf719edfd6f6a587f205e42769
melrose_slow.lib        262948    fa87da51259098bc4c33b6a745c2660193b1769c3ee40e570348903b9c999953
melrose_slow.spef       60435978  d15cc356d8704a938d182e5180c436e11e643950b399398fdccdfddc68abc1fa
melrose_func_slow.sdc   157790    821c9fbe5a1463b8308df53523d37fd3396aa063b7d53e3ce05f9d51eddc7b8c
melrose_shift_slow.sdc  158415    318fac783810c9e1dded8bc97399ae31b5c9121822f30d4908cc5f96b24cb62a
melrose_typ.lib         262956    86250cf1d3217d53f3eb1fd430f09f5a525741f43a8f428878e42a042de17793
melrose_typ.spef        60435975  1c978c8b0c7a79f6516be325c871f586b9b1c0d5ec2f24916385c3c97990da4c
melrose_func_typ.sdc    158224    02dce41138a2efcd62beecaae3ced6580f569426314eb5c12c8628144b16f44b
melrose_shift_typ.sdc   158845    596abd4ff7a7cadf927bf8127936fea9e9cb094fe0c49dd2d86e7e99e9520a67
melrose_fast.lib        262969    e997f859459511cce72ac57ff565b400d48b701e9fa851fc943e07bd40da507c
melrose_fast.spef       60435978  0b6cea0672757ac75ee2c11aa008ab2d117b2c6177a64b0c1a894484f3d9bd6c
melrose_func_fast.sdc   160458    4a0830b33024be7f8a87d7f41f6f222b2096d3c267bbecedddc47ddf322bec0b
melrose_shift_fast.sdc  161081    b93c0340fe3aaa1cc103c7bb1d92fe355f87c06222533043050efc6ce46a149c
======================  ========  ================================================================

Not run or open
---------------

- r22 wrote the same views, but its manifest was not kept, so no second
  build has been compared with this manifest.
- ``ID`` keeps release 1.2's values, so software cannot tell release 1.2.1
  from 1.2.
