Melrose-CPU release notes
=========================

Release 1.3
-----------

Release 1.3 is a new implementation of both revisions in release 1.2's
floorplan, with a balanced ``clk`` tree and spare cells (plan, Clock tree
structure and Spare cells). It is signed off by run r28
(``runs/r28_main_signoff.rst``): one ``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout of the main line's commit
``84ad2b3``, with the lock beside it and an empty build folder, ended
with ``MAKE SIGNOFF PASSED``::

  SIGNOFF PASS melrose_base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS melrose_final: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  HAND-OFF CHECK PASSED      (both)
  REVISION COMPARISON PASSED
  MAKE SIGNOFF PASSED

Figures, base then final (sign-off; layout check; clock reports):

- setup at slow +0.045 and +0.165 ns; hold at fast +0.015 and +0.031 ns;
- utilization 52.4 % (829,669 um2) and 54.6 % (864,315 um2), against 52
  and 56 % +- 2;
- power over the workload 58.760 and 59.811 mW; static IR drop at most
  0.130 % and 0.129 % per rail;
- ``clk`` register spread at slow 0.196 and 0.247 ns (5,162 and 5,217
  registers), SRAM clock offset 0.760 and 0.781 ns;
- 99 spare groups on each revision, every standard cell within 155.9 and
  151.4 um of one;
- DRC (the kit's main and extra rules), LVS and antenna clean; mutants 29
  of 30 and 18 of 20; coverage 99.94 % and 99.95 % of lines.

``make signoff`` needs 25 GB of free disk under the build folder and 44
GiB of available memory, and checks both before it starts; r28 took
320 minutes at 6 threads a revision and peaked at 32.45 GiB.
Release 1.3 has not been judged with ``signoff run --release``.

Its sources carry release 1.2.1's function. ECO 1's RTL, model and test
patches are applied once to ``rtl/``, ``model/`` and ``tb/`` (``fc96a07``),
and ECO 2's RTL and model patches to ``rtl/`` and ``model/`` (``aa50974``).
The testbench equals the locked one, which runs the tests of both ECOs.
The ECO levels leave the main line (``18ff6a7``), and the ECOs' patches and
stages stay in the tree outside its build (section Release 1.2.1). ``ID``
keeps release 1.2's values, so software cannot tell release 1.3 from 1.2.

Views of release 1.3
~~~~~~~~~~~~~~~~~~~~

The views that r28 wrote from the closing databases and read back
(``HAND-OFF CHECK PASSED`` on both), from each revision's manifest (the
manifest line without the checkout's folder). Their GDS and SPEF are
dated by ``3835bcd``, the last commit of the design inputs. No second
build has been compared with them.

Base revision, ``melrose_base from build/melrose_base/results/ihp-sg13g2/melrose_base/eco_drc/6_final.odb, design inputs of 3835bcd, built at 84ad2b3``:

======================  ========  ================================================================
file                    bytes     sha256
======================  ========  ================================================================
melrose.gds             66881716  6bda47ff8d11f8ec26f7f16618177e900542727b82fb1390f5e318e98a9d7064
melrose.lef             124793    ffcc2421f2032055e43ae992538298391abeb3c385b505fac19f4d9d727bbcb8
melrose.v               5994865   e087fcc2cd405d662fe72121ed128382bed17fc4cae2e806f82dc84fde9ccb2b
melrose_lvs.v           7471493   f61344173fd1a3f4d5f83a911fec8fb510fd7d82ca03cde7d311e769d22bc8ac
melrose_slow.lib        262978    8f05e2dfa79c193eb7f578425e9d6645717a924185b660c8305eddf160608394
melrose_slow.spef       57050802  daf7130d60d91f5f0df125be40d09b8b4a707da33dd9584ae034872d95d683e0
melrose_func_slow.sdc   169114    157d219cc0014fbbf95255cc1181c98b674665393b2410e0231a9e2d1fae6541
melrose_shift_slow.sdc  169853    3773d80c2507e4768784772bc7d89892150419738b5029a81591f3ecd443bfbd
melrose_typ.lib         262985    d4490f2aa6e197eab03afe1cba54b7ec6de0e447d758138e3880ebd0dd4b140f
melrose_typ.spef        57050799  94181d51e150d5f926570ff04e730a5dc5896b292214e0973aca710b77833f6c
melrose_func_typ.sdc    162092    dcc7adb6a7b49f1616d097b5e08867593264a52e6521a3dc591494e41f4f4866
melrose_shift_typ.sdc   162715    8326d803b2ba3f2c1a96126c0dc4bcd81dc9b91528c641f331f81ac501715521
melrose_fast.lib        262987    a43219a116fc586647330b718b0ba45eb96a12f002d8759ef4ff3be7014031a1
melrose_fast.spef       57050802  33d451a34dc85d1df040ca804374fec6e2e279383d5c9a2d2b86f4ad4d07a047
melrose_func_fast.sdc   172892    359d191d6121fc0653146de5f11133948a47b02a96070c5cafa378dd835f6dd5
melrose_shift_fast.sdc  173551    33e49dc3f3b7c352b45d8013cb7e794c7207e3e28e6cb1db9a4e3acaa594fcb8
======================  ========  ================================================================

Final revision, ``melrose_final from build/melrose_final/results/ihp-sg13g2/melrose_final/eco_drc/6_final.odb, design inputs of 3835bcd, built at 84ad2b3``:

======================  ========  ================================================================
file                    bytes     sha256
======================  ========  ================================================================
melrose.gds             69129802  19fa11146ed087af46012b4794990765c8a3b0d44e9dce8199b98f634d29e1ed
melrose.lef             124546    3f0c33849b9cdfb2775731c30e8769635d5083c255148968582c756aab83c180
melrose.v               6315263   e829dd3b4d9dd11fca778bb4199674f09f80d1c34fd6b1212f8766995ee41956
melrose_lvs.v           7883031   b2857245775e513611edf14aa5a3c3e802f2263b11367725e2c3a6e3f92c6a37
melrose_slow.lib        262982    a8b3fe959ff8996aa352da2c3a3c36e8c2c1d37a8006ce11ab24af2f6b62945b
melrose_slow.spef       60011297  61f3805a3f0e20237cd22348959220d248cae948241c2aec575c49647628b80d
melrose_func_slow.sdc   173122    8d961045f081547498768d86b507887eff2886152f21c2722e978e4bc745624e
melrose_shift_slow.sdc  173809    c6fed60670e3452b426f5a9dd11a25ef6623c86ad1e7c53eff527fe87000fa33
melrose_typ.lib         262983    fd734ed3a5a44bf292512c26ff58e521da49745a3b87f5bd4f4744139cba79c2
melrose_typ.spef        60011294  d00d8ab6e9b0836b59a1da47bedf49d098daa5537b137ee89eba006f6ecc64ed
melrose_func_typ.sdc    167824    a02f88915b8742403e1dda8fe0077ab27be1a4f3509725c097dd11b53b97cf3f
melrose_shift_typ.sdc   168477    607ad297e882081508d27c130e5ac181e80883eefd61cad0d25e22919fc40125
melrose_fast.lib        262987    6a30ac972f74cfeea07e726a09d86272283af9f663245d79bef2c3d5bf9901c4
melrose_fast.spef       60011297  7e965f89fe1f5086f78562b7c35aff75bdb2c6fbb91117cd4e2119e5cde2a9c8
melrose_func_fast.sdc   163024    a0c76b276155ed0cabc99ef072d49386e02c24c64793e3ab542a3fdfdb478344
melrose_shift_fast.sdc  163661    27c8ffe5e866d1ddd9a70a95a9daa9cb987a3de14d28bcce667a542a5e4569b0
======================  ========  ================================================================


Release 1.2.1
-------------

Release 1.2.1 is release 1.2 with ECO 2, which mends four RTL defects of
release 1.2 as a late change on its closing databases of both revisions
(review rows DR-40 to DR-43; interface, Instruction set, CSRs, Resets and
test mode, and Settings crossing and the run bit):

- a ``wfi`` ended by an enabled interrupt completes, and the interrupt is
  taken on the next instruction (``mepc`` = pc + 4);
- a counter read counts every older instruction, and a write replaces the
  writer's own increment;
- a key RAM load in test mode returns 0;
- a start request written around the fall of ``rst_n`` is kept until a
  copy that carries it is acknowledged, and starts the core once.

ECO 2's RTL and model patches (``eco/eco2/``) are applied after ECO 1's to
a copy in the build folder, and its tests are in the locked testbench.
``flow/eco2.tcl`` adds 151 cells on the base and 152 on the final in free
sites at nets that ``scripts/eco_find.py`` finds by their function,
removes two, moves no start cell and puts the two new ``pclk`` scan flops
on the leaf, reset net and chain of the register that they replace. Each
revision's own level judges the ECO 2 database with the locked limits, a
``[frozen]`` table on release 1.2's database and the ECO's goals. ``ID``
keeps release 1.2's values (``0x4D43_0102`` and ``0x4D43_0103``).

Run r22 (``runs/r22_release_1.2.1.rst``), ``make signoff NUM_CORES=6
SIGNOFF_ARGS=--release`` on a clean checkout of the release line's commit
``834043b`` with the lock beside it, rebuilt release 1.1's and 1.2's
databases (their GDS equal the releases' manifests), applied ECO 2 and
ended after 320 minutes with ``MAKE SIGNOFF FAILED``: 30 checks passed on
each revision and ``record`` failed on the excepted endpoints alone (608
and 604, recorded as 606 and 602), which the two new scan flops raise.
Own checks, hand-off read-back and the revision comparisons passed. After
that figure was recorded (``2bfab4c``), ``signoff run --release`` on r22's
databases, with the lock compared::

  SIGNOFF PASS melrose_base: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS melrose_final: 31 passed; not applicable: rebuilt, levels, faults

That run read the patched copy of another checkout of the line, which
equals r22's copy file for file (``diff -r``).

Run r24 (``runs/r24_release_1.2.1_signoff.rst``), the same command on a
clean checkout of the release line's commit ``11605f3``, which carries that
record, ended after 207 minutes with ``MAKE SIGNOFF PASSED``: the rebuilt
release 1.1 and 1.2 databases equal the releases' manifests, ECO 2 added,
removed and moved the same cells, both revisions gave ``SIGNOFF PASS``
(31 passed) with the lock compared, and own checks, hand-off read-back and
the revision comparisons passed. Release 1.2.1 is signed off by r24.

Setup slack is +0.149 ns (base) and +0.121 ns (final), hold +0.028 and
+0.031 ns, utilization 51.4 % and 55.2 %, power over the workload 60.364
and 64.848 mW, and static IR drop 0.155 % and 0.218 %. The release line's
commits and ECO 2's scripts are kept on the main line, whose sources carry
the mends directly.

Views of release 1.2.1
~~~~~~~~~~~~~~~~~~~~~~

The views that r24 wrote from the ECO 2 databases and read back
(``HAND-OFF CHECK PASSED`` on both). Their GDS and SPEF are dated by
``340bba1``, the last commit of the ECO 2 levels' design inputs. r22 wrote
them too, but its manifest was not kept, so no second build has been
compared with these.

Base revision (r24's manifest line, without the checkout's folder:
``melrose_base from build/melrose_base/results/ihp-sg13g2/melrose_base/eco2_drc/6_final.odb, design inputs of 340bba1, built at 11605f3``):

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

Final revision (r24's manifest line, without the checkout's folder:
``melrose_final from build/melrose_final/results/ihp-sg13g2/melrose_final/eco2_drc/6_final.odb, design inputs of 340bba1, built at 11605f3``):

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

Release 1.2
-----------

Release 1.2 is the design state of commit ``cd978a1``: release 1.1 with
ECO 1, the boot seed check, made on release 1.1's closing databases of
both revisions (plan, Expander and Late changes; interface, Boot seed
check). Release 1.1 carries the defect: a generator offered four zero boot
words keeps its reset state, ``SEEDED`` still rises and the core starts
with that generator on a fixed sequence (review row DR-39 against DR-8).

- The RTL, test and model changes are patches, which make applies to a
  copy of the sources in the build folder. Release 1.1's RTL, bench,
  constraints and flow scripts are unchanged, and ``make`` still rebuilds
  its closing databases.
- The ECO stage adds 14 gates on the final revision and 15 on the base in
  front of the five registers whose next state changes, moves no start
  cell and leaves the clock tree as it is.
- Two ECO levels, one for each revision, judge the result, with the
  revisions' locked limits, a ``[frozen]`` table on release 1.1's closing
  database and the ECO's own goals.
- ``ID`` reads ``0x4D43_0102`` (base) and ``0x4D43_0103`` (final).

The patches, the stage script, the ECO levels and their make targets are
in commit ``cd978a1``. The main line has merged ECO 1 into its sources
instead (see Release 1.3).

Run r20 (``runs/r20_release_1.2.rst``), ``make signoff NUM_CORES=6
SIGNOFF_ARGS=--record`` from a clean checkout of ``cd978a1`` with the lock
beside it, rebuilt release 1.1's closing databases, applied ECO 1 to both
revisions and ended with ``MAKE SIGNOFF PASSED`` after 333 minutes::

  SIGNOFF PASS melrose_final: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS melrose_base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS melrose_final_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS melrose_base_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  HAND-OFF CHECK PASSED      (four times)
  REVISION COMPARISON PASSED (four times)
  MAKE SIGNOFF PASSED

``signoff run --release`` on the ECO databases (``eco1_drc``), with the
lock compared and r20's recorded figures in ``runs/signoff.csv``::

  SIGNOFF PASS melrose_final_eco1: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS melrose_base_eco1: 31 passed; not applicable: rebuilt, levels, faults

The rebuilt release 1.1 databases are r18's and the ECO databases r19's,
byte for byte (``runs/r19_eco1.rst`` has the ECO's development run).
Setup and hold slack are those of release 1.1 (+0.141 and +0.028 ns on the
base, +0.090 and +0.031 ns on the final), since no new cell lies on a
critical path. The base fills 51.3 % (811,685 um2) and the final 55.1 %
(872,053 um2). Power over the workload is 60.385 and 64.880 mW against
60.383 and 64.880 mW in release 1.1. The frozen check finds no change of
ports, pins, pin order, outline, clock tree or placement, and the ECO adds
15 cells and one diode on the base and 14 cells on the final, removes
none, and routes 50 nets again on each, within the bounds taken from the
resynthesis. The clock reports on the ECO databases read release 1.1's
``clk`` spread (0.355 and 0.627 ns) and SRAM branch offset (0.831 and
0.814 ns).

Views of release 1.2
~~~~~~~~~~~~~~~~~~~~

The views that the ECO levels' hand-off targets wrote from the ECO
databases and read back (``HAND-OFF CHECK PASSED`` on both). Their GDS and SPEF are dated by ``a2db1c3``, the last commit of
the ECO levels' design inputs. Run r19 wrote them first, from a checkout
after ``68d4044``; run r20 wrote them again from its clean checkout of
``cd978a1`` (manifest lines ``design inputs of a2db1c3, built at
cd978a1``), and both revisions' manifests are equal to r19's in all 16
lines, GDS and SPEF included.

Base revision (r19's manifest line: ``melrose_base from build/melrose_base/results/ihp-sg13g2/melrose_base/eco1_drc/6_final.odb, design inputs of a2db1c3, built at 68d4044-dirty``):

======================  ========  ================================================================
file                    bytes     sha256
======================  ========  ================================================================
melrose.gds             65189364  003a7146155cdee889038d2c0fc27535d1633a20e71d0f908bc672f8707558da
melrose.lef             125131    d051c1b4437ab51e49d426f1188394470e3c1a5095226d128409b934911aaa92
melrose.v               5835720   dadc74467abdb4fb4caebbe08bb221d505546422aae894a3df0e232561e6294b
melrose_lvs.v           7261498   11cfbbf1a5437246163d029293752c4f8080746715a2c3df5bdaad7e3bad1f15
melrose_slow.lib        262935    fd37e95f6f2656cae67466810d2b9c85226caa7d9ba363e44ca6f8493cbe5a58
melrose_slow.spef       55358056  b2d5c5abf4240b175364d26bf3c9a6c6dd99756ba8332d239223e182a1b04cca
melrose_func_slow.sdc   162258    ab05fb577b246ef0daaecb5e210a1f55c7920584544ae7c42465d2ddae1ec202
melrose_shift_slow.sdc  162887    5eebe9810358f16a2bbab4bcaa1f7c0eaf0047de10087c13b809a23b42bdcc60
melrose_typ.lib         262949    68b27bdb9b028dc2459960f5824ccf832784c8bf75111ce1fe3a200279300178
melrose_typ.spef        55358053  1cd203153f61a26be2b838c985f5ce0c7ceeca755a7a5d9acc03e0f9978f3313
melrose_func_typ.sdc    165858    9782084ab621771e07411b9f25c59e072660ce0d236c60fe6c0854fdc2f47af3
melrose_shift_typ.sdc   166499    34a269344ea27a3abc0e97eb57e5bc118103acc31faeb4a9b705e1e2ed582d92
melrose_fast.lib        262968    d67f018292b210cf552ea9fbf699186c960b91e0bf6afe85fc4c549c2146e180
melrose_fast.spef       55358056  492a38d4b50046f553bf9523e10950adb6a909811a4fdb377a6dbc7a17d6b1f4
melrose_func_fast.sdc   158824    696d60a431d9742bacdc9071eb34b8f6f539f97ffdea8c05486fbef319fe6070
melrose_shift_fast.sdc  159447    db2e309d0c5a741fb8ab6df8a514f1fef4ab4ee3df071c44b51b43b7a1c575e6
======================  ========  ================================================================

Final revision (r19's manifest line: ``melrose_final from build/melrose_final/results/ihp-sg13g2/melrose_final/eco1_drc/6_final.odb, design inputs of a2db1c3, built at 68d4044-dirty``):

======================  ========  ================================================================
file                    bytes     sha256
======================  ========  ================================================================
melrose.gds             69453862  118c4b0b23825f6f1f2e0d2b746fedae7074853b39673cacf22eb5aafcfb9818
melrose.lef             123181    fc5ece1279f6cd2a1cb609b1e4e4e05383652d0e03b143c5910ce9725691324c
melrose.v               6333829   4b630ed0b7297ea791087488d8620f0bfce00f35257fbddc5833d93006e264ce
melrose_lvs.v           7912097   6f11a4090f5165c6cadbdc4d4a9eb9c8a0bedd8e7d2c5210830ca6bbd11db50c
melrose_slow.lib        262948    8fb017e2eacfcd505f0045c677a70121117931261c481be06f8d3dcd883cf9aa
melrose_slow.spef       60221970  7cbb2b1fa940f291c7517576dff74c41ba6d7e7acb3b5692342fe66a3679d6e9
melrose_func_slow.sdc   158058    4d35eccc395f866786c25f711ff374e727b6986b998027ed26aaa508d88c4835
melrose_shift_slow.sdc  158673    2fe2ff16598edf68715d20ff08b631c4d5684b0d01ff2576b772b6dd5aea1760
melrose_typ.lib         262956    1fab795090dc6a0751838ad40ea36e6e1c657cc1a376d80f0c57e1dffe668afc
melrose_typ.spef        60221967  1a8bdb323f9487cbe2a8a8e735e76fc71eccc049628dade1243cdfbabb26d1a9
melrose_func_typ.sdc    163024    98404476ca6b53f3101585fea71a4028bb7b4257737e57725d8425e1961c2a70
melrose_shift_typ.sdc   163661    d5c00943ee1927369c414b51bde750b793a597b73fb65bdc6ef52c10baadb65c
melrose_fast.lib        262969    9c9a003e98162e4427dde6504627a3d83d88bd03940e25e3ebdd75a0ed44bd65
melrose_fast.spef       60221970  c7ce8f02091d4a9774e25c8c9064d065f7ccd15c47ebff041d650b9b29da2f89
melrose_func_fast.sdc   163356    e02b30a8749c1cc752ca44267a0d5ff2de7fb9f12b60f17dc0c2f9d03685562a
melrose_shift_fast.sdc  164005    f8f78ed4472700422e711a905fd5fd252b0b259e550e0e18d2ecab6dfb7ff7e3
======================  ========  ================================================================

Rebuilding release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 builds from its own commit, in a checkout with no lock beside
it: ``git worktree add ../releases/melrose-1.2 cd978a1``, then ``make
signoff`` in that folder. The lock now holds the merged testbench, which
differs from release 1.2's in ``tb/melrose_tb_drivers.svh``,
``tb/melrose_tb_entropy.sv`` and ``tb/melrose_tb_tests.svh``, so a
checkout of ``cd978a1`` with the lock beside it fails the lock check.
Without it, that check is not applicable and the others run as in r20.
``signoff lock`` in a clone of ``cd978a1`` gave both results (``LOCK FAIL``
on those three files with the lock beside it, and ``LOCK N/A`` without). The rebuild itself has not been
run again since r20.

View dates
~~~~~~~~~~

The GDS and SPEF views carry, in place of the time they were written, the
time of the last commit that changed the database's design inputs (RTL,
constraints, flow scripts and design file, and for an ECO level also its
patches and design file). For release 1.1's databases that commit is
``c61c585``, so a build of release 1.1's views from any later commit with
the same inputs reproduces the manifests of release 1.1 below. Release 1.1
itself dated the views by the build commit, so from its own checkout the
manifests reproduce from ``c61c585`` only. Run r20 built release 1.1's
views from ``cd978a1`` and both revisions' manifests equal release 1.1's
in all 16 lines.

Release 1.1
-----------

Release 1.1 is the design state of commit ``c61c585``. It takes cell area
out of both revisions in the frozen outline, so that utilization meets the
specification's targets. The RTL, the testbench, the constraints, the
floorplan, the pins and the macros are those of release 1.0. The changes
are in the flow:

- The clock tree is built from ``sg13g2_buf_8`` on the trunk and the
  register leaves, and every clock gate drives one ``sg13g2_buf_4`` leaf
  buffer (plan, Clock tree cells). Release 1.0's tree was
  ``sg13g2_buf_16`` throughout, with a three-buffer subtree under each
  clock gate.
- The delay stages ahead of the free-register root are trimmed after the
  tree on placement estimates, as they are on extraction in the repair
  round.
- Both revisions place at a density of 0.55 (1.0: 0.60 on the base).
- The layout check counts every standard cell but fill and decap, as the
  plan's formula does, and the sign-off command's cell area agrees with it.
- The GDS and SPEF views carry the build commit's time in place of the
  time they were written (``scripts/view_dates.py``).
- Where a repair round routes one SRAM clock net again, it routes all 14
  again (``b9537b9``): the router otherwise found no access point on a
  macro clock pin (DRT-1231, r15).
- The last-violation round sizes up a weak buffer or inverter that drives
  a far-end load over 80 % of the slew limit, before it places repeaters
  (``2bb8fd3``, r16 and trial t16).
- The last-violation round reads the SRAM branch's offset again on the
  extraction of the repaired database and puts in or takes out one stage
  at the branch root where it lies outside 0.7 to 0.9 ns (``c61c585``,
  trial t17 and r18).

Run r18 (``runs/r18_release_run.rst``), ``make signoff NUM_CORES=6
SIGNOFF_ARGS=--record`` as one command from a clean checkout of
``c61c585``, ended with ``MAKE SIGNOFF PASSED`` after 174 minutes: both
revisions at ``SIGNOFF PASS`` (28 passed), their own checks, the views'
read-back and the revision comparison passed. ``signoff run --release`` on
the two closing databases (variant ``eco_drc`` of r18), from the project
checkout so that the lock is compared, with r18's recorded figures in
``runs/signoff.csv``::

  SIGNOFF PASS melrose_base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS melrose_final: 30 passed; not applicable: frozen, rebuilt, levels, faults

The base revision fills 51.2 % (811,525 um2) and the final revision 55.1 %
(871,906 um2), against 52 % and 56 % +- 2. Power over the workload at
typical is 60.4 mW on the base and 64.9 mW on the final, against 78.5 and
85.5 mW in release 1.0. Setup slack at slow is +0.141 and +0.090 ns, hold
slack at fast +0.028 and +0.031 ns.

Commits after ``c61c585`` change documents and run records only, among
them ``runs/signoff.csv`` with r18's recorded figures, against which
``signoff run --release`` compares.

Area by class
~~~~~~~~~~~~~

Release 1.0 (r13) against release 1.1 (r18), from
``scripts/area_accounting.py`` with the sign-off command's per-instance
power over the workload at typical, set side by side by
``scripts/area_compare.py``. The cells are counted by the step that
inserted them. The largest change is in the tree builder's buffers, which
release 1.1 builds from ``sg13g2_buf_8`` and ``sg13g2_buf_4`` in place of
``sg13g2_buf_16``.

Base revision:

================================================  =========  =======  ======  =========  =======  ======
class                                             cells 1.0  um2 1.0  mW 1.0  cells r18  um2 r18  mW r18
================================================  =========  =======  ======  =========  =======  ======
scan flops and other sequential cells             5,216      331,522  20.72   5,216      331,585  20.64
synthesized logic                                 24,192     280,142  3.36    24,192     279,996  3.26
port buffers and timing-driven placement          9,078      92,823   3.47    9,289      95,018   3.55
clock tree, builder buffers                       1,987      90,130   26.38   937        22,101   15.52
clock tree, skew pads                             981        14,239   6.27    897        13,020   2.29
slew, capacitance and fanout repair at placement  1,185      10,589   0.04    1,134      9,747    0.02
tie cells                                         1,347      9,776    0.00    1,347      9,776    0.00
clock gate copies                                 274        8,451    1.27    295        9,099    1.07
antenna diodes, SRAM nets                         1,480      8,056    0.00    1,485      8,083    0.00
clock tree, builder delay buffers                 170        7,711    3.87    0          0        -
repair after global route (design and setup)      425        6,566    0.09    289        5,278    0.12
hold repair after the tree                        379        6,180    0.07    99         1,617    0.06
clock gates                                       163        5,028    0.34    163        5,028    0.33
synthesized logic, buffers                        903        5,011    0.14    903        4,975    0.14
clock tree, builder dummy loads                   334        3,896    0.90    267        3,509    0.91
hold repair after global route                    198        3,233    0.08    0          0        -
clock tree, SRAM branch                           83         2,134    1.34    81         2,105    1.28
repair after the tree (design and setup)          148        1,856    0.16    180        1,880    0.16
antenna diodes, router                            237        1,290    0.00    192        1,045    0.00
post-route repair                                 43         617      0.10    31         455      0.08
last-violation round                              28         408      0.00    7          111      0.00
clock tree, sink and fanout buffers               11         259      0.11    19         448      0.19
standard cells, fill and decap aside              48,862     889,918  68.73   47,481     811,525  50.57
of which above the smallest size of the function  8,423      130,096  -       7,683      65,324   -
clock tree, gated leaf buffers                    0          0        -       458        6,648    0.95
================================================  =========  =======  ======  =========  =======  ======

Final revision:

================================================  =========  =======  ======  =========  =======  ======
class                                             cells 1.0  um2 1.0  mW 1.0  cells r18  um2 r18  mW r18
================================================  =========  =======  ======  =========  =======  ======
scan flops and other sequential cells             5,271      335,161  20.95   5,271      335,143  20.88
synthesized logic                                 26,299     302,892  3.45    26,299     302,856  3.41
port buffers and timing-driven placement          10,673     108,960  4.36    10,675     108,853  4.32
clock tree, builder buffers                       2,139      97,025   29.71   915        21,582   15.14
clock tree, skew pads                             1,376      19,973   7.61    2,028      29,437   6.10
tie cells                                         1,347      9,776    0.00    1,347      9,776    0.00
slew, capacitance and fanout repair at placement  1,138      9,660    0.02    1,138      9,658    0.02
clock gate copies                                 273        8,421    1.26    273        8,421    1.03
antenna diodes, SRAM nets                         1,496      8,143    0.00    1,496      8,143    0.00
clock tree, builder delay buffers                 167        7,575    4.04    0          0        -
clock tree, builder dummy loads                   411        6,073    1.66    261        3,402    0.86
hold repair after the tree                        365        5,960    0.11    289        4,719    0.07
synthesized logic, buffers                        1,032      5,715    0.15    1,032      5,715    0.14
repair after global route (design and setup)      307        5,213    0.09    314        5,334    0.06
clock gates                                       163        5,028    0.34    163        5,028    0.33
hold repair after global route                    170        2,776    0.03    59         963      0.01
clock tree, SRAM branch                           109        2,511    1.47    86         2,146    1.33
repair after the tree (design and setup)          198        2,366    0.22    192        2,188    0.24
antenna diodes, router                            263        1,432    0.00    236        1,285    0.00
post-route repair                                 51         749      0.10    40         568      0.07
clock tree, sink and fanout buffers               13         394      0.14    13         307      0.12
last-violation round                              21         292      0.00    3          53       0.00
standard cells, fill and decap aside              53,282     946,095  75.71   52,566     871,906  55.07
of which above the smallest size of the function  9,884      144,423  -       9,484      76,869   -
clock tree, gated leaf buffers                    0          0        -       436        6,329    0.96
================================================  =========  =======  ======  =========  =======  ======

Floorplan against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r18's closing databases of both revisions against release 1.0's, built
from ``2d101ed`` through placement and scan stitching
(``scripts/compare_revisions.py --labels 2d101ed r18``): outline, core,
389 pins, 14 macros with master, position and orientation, and 8 scan
chains are the same on both revisions.

Views
~~~~~

The views that ``make handoff`` wrote from r18's closing databases, and
that ``make check-handoff`` read back (``HAND-OFF CHECK PASSED`` on both).
SHA-256 checksums are those of the manifest beside the views
(``build/REV/handoff/MANIFEST``), whose first line names the closing
database by its path in the build folder. The GDS and SPEF views carry the
commit's time (``scripts/view_dates.py``), so a rebuild from ``c61c585``
reproduces every checksum: a second build from another clean checkout of
that commit, on r18's closing databases, gave the same manifests line for
line. Views are built, never committed.

Base revision (manifest line: ``melrose_base from
build/melrose_base/results/ihp-sg13g2/melrose_base/eco_drc/6_final.odb,
commit c61c585``, with r18's build folder in place of ``build``):

======================  ========  ================================================================
file                    bytes     sha256
======================  ========  ================================================================
melrose.gds             65162914  ee4ef23067addccdb6749b74cf4997dbc457d0610147cc191686637e059665ff
melrose.lef             125181    e30928641e418f5657296bc4dba3fecb01241c3f5c2a02055bdda6778a8e53c7
melrose.v               5833501   6ca7352bbca116a45d1afda6235336549f86f07873d678240abb68c91865cd5c
melrose_lvs.v           7258799   d411fb305e5766772671f53f0158a94d312f81d2c8014ddac44032e061c514dc
melrose_slow.lib        262935    472b2fee299c3163f1c90456d3cf69a6ca29d627eb84d65565ac535d799507b9
melrose_slow.spef       55329853  299116fb4c34e0eca471b5ae4a3cb83baf94edabdd0a2eae2582aa882f7f4ec8
melrose_func_slow.sdc   158824    76cc110820de27f48dabe6d9e86a4752acac5741408c5f8ade7ee4d379342420
melrose_shift_slow.sdc  159447    ee98e1cf2ccf94d5fa1d84bd659dd07ae53ab836a7adeae658f440643a1423f0
melrose_typ.lib         262949    1fe996fe3578fa9143d8b82aed91b7c8710fee02220f178045e062fb5257cdd6
melrose_typ.spef        55329850  7e71c0c0ac15471cd4bf8d0031a6e56a6d9cd823e1b0283a44823b2d343aa32f
melrose_func_typ.sdc    165858    9782084ab621771e07411b9f25c59e072660ce0d236c60fe6c0854fdc2f47af3
melrose_shift_typ.sdc   166499    34a269344ea27a3abc0e97eb57e5bc118103acc31faeb4a9b705e1e2ed582d92
melrose_fast.lib        262968    c791563c76cf7048c81c3dd4d6425429d983c199913f78eced9c887c31c1fb82
melrose_fast.spef       55329853  bef9a796c4a2186b11b26642f1728cabe89236ce7675231b2056c591017383df
melrose_func_fast.sdc   158326    c2ee8490714d8a012300deb24b05039345dad9e559b58197ce19088f53cb9ff0
melrose_shift_fast.sdc  158931    c4952fa8e6c4a57d3962eb7653f527b1ec3ea9b0a428fcd7114aa8a5f1896c59
======================  ========  ================================================================

Final revision (manifest line: ``melrose_final from
build/melrose_final/results/ihp-sg13g2/melrose_final/eco_drc/6_final.odb,
commit c61c585``, with r18's build folder in place of ``build``):

======================  ========  ================================================================
file                    bytes     sha256
======================  ========  ================================================================
melrose.gds             69430552  4fdc7b479a441e7962939cbbc646fcf79b9c7a501a936a727ce14a04003a3770
melrose.lef             123181    fc5ece1279f6cd2a1cb609b1e4e4e05383652d0e03b143c5910ce9725691324c
melrose.v               6331796   af8dc78afa7cc7e2e98d3483c434f3467665b22ab21a2384ee9bc5f7c1f52b11
melrose_lvs.v           7909644   2d604475855d16171765b959b1b4bdea03e244b0184f60ef3e11dfb0c1024547
melrose_slow.lib        262948    061b2344cd66fb6b4aa76a561ef6835487cd5ac86ba782369888f9232f30a008
melrose_slow.spef       60196794  b3db7fd9b4db8a84eec4eea9a22eb178ad4ea82f2428f52a4372164a5080fbb5
melrose_func_slow.sdc   158224    0b2dcb0cb80e9554022c6bc971f5ad45c2312581315ece9df8cd8439e528e5e3
melrose_shift_slow.sdc  158845    49bab4bec922c6191bc21cd0e4db95307741e48cae019fc2d6c31eaa22ea74a9
melrose_typ.lib         262956    b4c0fd4e98782827c1998683b9c047adb71155963c9f382dcc0c9689dd263c03
melrose_typ.spef        60196791  56d155743fb20e42cdebbb5d2d7d4bc37da30283d4b8b486dc710fdd1c799e31
melrose_func_typ.sdc    158990    c4a93664f933f95b8f36070dbf2eec0d68b5e3512cd78ce80fb1e2d73a94f8a7
melrose_shift_typ.sdc   159619    9d1c3864147e94197f6a80abbb15786bbf42fd2b2abebf9f7ebbea934fd00355
melrose_fast.lib        262969    0d85fd4e84ee730300d1dbdead6bf483c7241f1f1158a9c52adfecc76b9dd88a
melrose_fast.spef       60196794  c436721de2162c1b2e1e9ecf0865a45305592500677595cbd22e8b7319fff544
melrose_func_fast.sdc   162858    2535348a29157f50d13a7949a02d596f0ddb10af3d30690807e81681935233ad
melrose_shift_fast.sdc  163489    46e42b31eb5f872a72c6ffc1f616d99a8c84544b462c23a870d41b50489acdf1
======================  ========  ================================================================

Not run for 1.1
~~~~~~~~~~~~~~~

- ``make compare-release`` on r18's build. The comparison above read the
  release 1.0 placement that ``make compare-release`` built in r13's build
  folder.
- A rebuild of release 1.0 from ``2d101ed`` since r13.
- The DRC marker rounds of trial t17, stopped to free the cores for r18.

Open after 1.1
~~~~~~~~~~~~~~

- The ``clk`` register spread at slow is 0.355 ns on the base and
  0.627 ns on the final, against the plan's budget of 0.30 ns.
- The area candidates that the accounting left untaken are listed in
  ``runs/r14_area_recovery.rst``.

Rebuilding release 1.0
~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 builds from its own commit with the tools named in the README,
in a checkout with no lock beside it, as release 1.2 does:
``git worktree add ../releases/melrose-1.0 2d101ed``, then ``make signoff``
in that folder. Its GDS and SPEF views carry the time they were written, so a
rebuild gives other checksums for ``melrose.gds`` and the three SPEF files
at the same sizes, while the other views match the manifests below byte
for byte. ``make compare-release`` in a later checkout builds 1.0's
placement from ``2d101ed`` by ``git archive`` and compares it with that
checkout's closing databases.

Release 1.0
-----------

Release 1.0 is the design state of commit ``2d101ed``. Run r13
(``runs/r13_release_run.rst``) ran ``make signoff NUM_CORES=6
SIGNOFF_ARGS=--record`` as one command from a clean checkout of that commit
and ended with ``MAKE SIGNOFF PASSED`` after 228 minutes: both revisions
at ``SIGNOFF PASS``, their own checks, the views' read-back and the
revision comparison passed. ``signoff run --release`` on the two closing
databases (variant ``eco_drc`` of r13), from the project checkout so that
the lock is compared::

  SIGNOFF PASS melrose_base: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS melrose_final: 30 passed; not applicable: frozen, rebuilt, levels, faults

Commits after ``2d101ed`` change documents, run records, the reasons' text
in ``signoff/pending`` and a probe script under ``runs/`` only.

Revisions
---------

=============  ===================================================  ======================================
revision       state                                                sign-off verdict
=============  ===================================================  ======================================
melrose_base   r13: routed, repaired, last-violation round, DRC     SIGNOFF PASS (28 passed), setup
               marker round (clean, database kept), views built     +0.080 ns, hold +0.030 ns
               and read back, own checks pass
melrose_final  r13: routed, repaired, last-violation round, DRC     SIGNOFF PASS (28 passed), setup
               marker round (one M2.b marker, 119 nets routed       +0.085 ns, hold +0.025 ns
               again), views built and read back, own checks pass
=============  ===================================================  ======================================

Views
-----

``make handoff`` wrote these views from each revision's closing database
(variant ``eco_drc``), and ``make check-handoff`` read them back against it
(``HAND-OFF CHECK PASSED`` on both: LEF and GDS outline and pins, netlists'
cells, netlist with SPEF and SDC against the sign-off's slack, the Liberty
models in a trial top against the flat timing of the block). The sizes and
SHA-256 checksums are those of the manifest beside the views
(``build/REV/handoff/MANIFEST``). Views are built, never committed.

Base revision (r13; manifest line: ``melrose_base from
build/melrose_base/results/ihp-sg13g2/melrose_base/eco_drc/6_final.odb,
commit 2d101ed``):

=======================  ==========  ================================================================
file                     bytes       sha256
=======================  ==========  ================================================================
melrose.gds              65996990    07ac171e76db91dd4e4e7ac95730ba62b3e598f82a0d45eb46a3d65d51a44b56
melrose.lef              125136      d6b111306a032842fe33a238d6483e4e72ff84492b9dcaf1a1a1f0582c07d9ab
melrose.v                6221667     65da281383d440ee3b3f59ff2ee1abd15c750311fbca30847e00a5e5052be7a6
melrose_lvs.v            7688395     08d29170dacbf8c718faaa875bbf09714e698eaeb05f1c8e790403c303c997de
melrose_slow.lib         262948      0fcfca7550a049ff9d8d1eaa9ffdf5c6ccf49319f0cf4ea5e52550c208459e4d
melrose_slow.spef        56761190    454eaf3d36bd3e73efe94b3d63122077fa016ae143e3860cffa5aa05fef546d6
melrose_func_slow.sdc    162922      dc38deb27e3f5a1582a53db6ea8842b1c88188678d95f292eaf23d0307fe9a85
melrose_shift_slow.sdc   163575      ef4625f45246c0952a48c5118cb8aa9e71d7ada81314afbf70a48c8881dda086
melrose_typ.lib          262966      912e2e109f986e232de6997c6ebf00e656adfa2b339387a0e4ca6d2b11f5b69b
melrose_typ.spef         56761187    2f8d4af23ca0d60c3ce5abd90ffdb0988c069c7526fd300d9152e79592a25abe
melrose_func_typ.sdc     163024      1052cf8dff8f4cad67c5dd3c1b56cfce1b14846000ede047a69694f9cff3a0a7
melrose_shift_typ.sdc    163661      7b6cb73dfdfbbb832c311fff9343d1e5e447a3fe0c1466cebd5551b8063ae85c
melrose_fast.lib         262983      2950616206bfca34bf6458804a7865fa8911e7eaafaa9d7d66226aaa8e8bd4f1
melrose_fast.spef        56761190    dc6d5269eae7eb76024624af98be1dec4df8f8feeacc78a0a43c535483708102
melrose_func_fast.sdc    165590      6fe8c22e5c8440c8711625f0018275dd7d1e7e7bbd3882018e0e5d6968fc8af8
melrose_shift_fast.sdc   166241      1cdbdd995b5d22fe459b033c7e6ecbed128f53bb74586e4bd7772cc340dc966f
=======================  ==========  ================================================================

Final revision (r13; manifest line: ``melrose_final from
build/melrose_final/results/ihp-sg13g2/melrose_final/eco_drc/6_final.odb,
commit 2d101ed-dirty``; the checkout differed from ``2d101ed`` only in
``runs/signoff.csv``, which the base's sign-off run with ``--record`` had
written before the final revision's views):

=======================  ==========  ================================================================
file                     bytes       sha256
=======================  ==========  ================================================================
melrose.gds              70396628    4710b06e6c86bc6a4a58f2b0c220e0d9cc7077ac4e4a16a0ae3c4e07bd6a2584
melrose.lef              123370      d8b9f7307f4df336ed1d6d8c18a84f14f9e670f23b4dfbf2b657c2f9b2db099b
melrose.v                6653634     de09e5f974e003d1caa42bc8dd20ef7a6904441d8fb82df6d060a8df792f0564
melrose_lvs.v            8252962     5a95ef6afaa94f0f4e02c600e4ec8a1944240c1dca9361351675d18ff7285c0d
melrose_slow.lib         262985      0fc5363993a0093564c837e4575f0ac81ddde103bc86eff829c0a99fac1339c9
melrose_slow.spef        61836702    a948988057522b7ed4bf1cbc678616bfec75665a430c542a97c60c3b4225c7d6
melrose_func_slow.sdc    163790      bf2208109f15834394646879b841a784a591953352758e7bc76fa761746e6fec
melrose_shift_slow.sdc   164435      d57c5254afc10d247b2110f27a0b389e21747080bca03247017d5a731a8e2e13
melrose_typ.lib          262985      678958b5eae65d6794d18bdc87463de5a4ccce3a6f444475a370e3eb99a60bf0
melrose_typ.spef         61836699    f465f9d153914ad76cb6687371de667a388b1e8cffc522e2dc503eed43036004
melrose_func_typ.sdc     164122      ceaed3b89b7e38abe85d28f5d5a69d9204fcd0845b3c95af1105b1031977f392
melrose_shift_typ.sdc    164779      6337606301dd5dc78b53fa29fad41f5f46b601ab25333b65e015d6473c19917c
melrose_fast.lib         262987      04d27ce3c030e8113b625fbf9a0f4c65654b35cb3df2d114696b777af408c575
melrose_fast.spef        61836702    dbe181bb8671a570b16534ff7f76ad51ca2eb82d3951d26cecc828e341dafd69
melrose_func_fast.sdc    173058      a5da28b4e51b657b49c46397e13114991e7346d1cee3870204fe71555a6d0815
melrose_shift_fast.sdc   173723      b048a900718f5c491c41671ef248fa3546f3c26683563c3484405027ba37c91f
=======================  ==========  ================================================================

Open items
----------

- Utilization: 55.6 % on the base against 52 % +- 2 and 59.1 % on the
  final against 56 % +- 2 (r13); both are listed in ``signoff/pending``.
- The ``clk`` register spread is 0.643 ns on the base and 0.866 ns on the
  final against the plan's budget of 0.30 ns (clock reports of r13, slow
  corner).

Not run
-------

The lock comparison inside the clean checkout (no locked copy there; the
``--release`` runs above compare it).
