Melrose-CPU release notes
=========================

Release 1.0 is not declared. The closing run r11
(``runs/r11_closing_run.rst``) built both revisions with ``make signoff``
from a clean checkout of commit ``74901d1`` through the repair, and was
stopped when the base's last-violation round had broken the netlist's port
``test_mode``. The round was mended (``acde49d``), and the closing steps
(last-violation round, sign-off, views, clock reports, own checks and the
views' read-back) ran again as r11b from a clean checkout of ``acde49d`` on
r11's databases. The base revision reached ``SIGNOFF PASS`` there. The
final revision failed on one DRC marker, which a scripted round
(``make drc-fix-melrose_final``, r11c, commit ``a8d6354``) removed; its
sign-off run then gave ``SIGNOFF PASS``. The release needs both revisions
at ``SIGNOFF PASS`` from one ``make signoff`` on one commit, which has not
happened, so release 1.0 is not declared. ``signoff run --release`` on the
two closing databases (base ``eco_fix``, final ``eco_drc``, from the
checkout of ``a8d6354``) gave::

  SIGNOFF PASS melrose_base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS melrose_final: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Revisions
---------

=============  =================================================  ======================================
revision       state in r11b                                      sign-off verdict
=============  =================================================  ======================================
melrose_base   routed, repaired, last-violation round, views      SIGNOFF PASS (28 passed), setup
               built and read back, own checks pass               +0.080 ns, hold +0.030 ns
melrose_final  routed, repaired, last-violation round, views      FAIL (27 passed; drc: one M2.b
               built and read back, own checks pass               marker); after the DRC marker
                                                                  round (r11c): SIGNOFF PASS
=============  =================================================  ======================================

Views
-----

``make handoff`` wrote these views from each revision's closing database
(variant ``eco_fix``) in r11b, and ``make check-handoff`` read them back
against it (LEF and GDS outline and pins, netlists' cells, the Liberty
models in a trial top against the flat timing of the block). The final revision's views were written again from the
DRC marker round's database (r11c). The sizes and SHA-256 checksums are
those of the manifest beside the views
(``build/REV/handoff/MANIFEST``). Views are built, never committed.

Base revision (manifest line: ``melrose_base from
build/melrose_base/results/ihp-sg13g2/melrose_base/eco_fix/6_final.odb,
commit acde49d``):

=======================  ==========  ================================================================
file                     bytes       sha256
=======================  ==========  ================================================================
melrose.gds              65992170    a84b9fcef640e448c8215eb09f67f5e7dc632d7a1dba2d18373d6eb3a5c341d0
melrose.lef              125136      d6b111306a032842fe33a238d6483e4e72ff84492b9dcaf1a1a1f0582c07d9ab
melrose.v                6221667     544c7a1804ad15f34913c44ea8f6730ecb4b94fb6ed91b7066b2730edf167567
melrose_lvs.v            7688395     98e17636ab04bb89e2711cfe1578c539281d6612d8bf64a955443255ca5cb00f
melrose_slow.lib         262948      16667222aba8a27f83aad5318b5145c4609a667f225720f988caabab08760ba7
melrose_slow.spef        56758769    ebb400a981c7ef1541c57fe8984beb5eba9e3da948ae39dcb5f2da4f1491d231
melrose_func_slow.sdc    162922      f93f66bb1363520754637200c5e144fb83eb279864ba75b315a7dca3b3814c60
melrose_shift_slow.sdc   163575      27b2f5bce53bf5fddc210e4b3afeecbdfce229448782a101fed3584843852753
melrose_typ.lib          262966      6a5abd4e07039b8227e8a535af1d60c76afbdba852e7acf713d1fdf96c6dba60
melrose_typ.spef         56758766    bace1e1e659cf3c3b8e63f2981ebd0e144099b477781b983f74d5ff06ac1cbaf
melrose_func_typ.sdc     162424      51001b459e1ddcc1e2dd044c61ee931e16cf0ba8eb5863c891ef4a47e58e554d
melrose_shift_typ.sdc    163059      9dac27c1df6bfe059b6e4d6b39e45f1b112fed7d97ef7a6d3f686695f75c2fb6
melrose_fast.lib         262983      b8b49176f44d110bd0f7257600b51ad1a685372f399bb96c500e39e759cac3f1
melrose_fast.spef        56758769    dfed2963ec88c05eb7d950413ee187d2c5b9ab42fbd259963b703927bf763dfd
melrose_func_fast.sdc    165590      6fe8c22e5c8440c8711625f0018275dd7d1e7e7bbd3882018e0e5d6968fc8af8
melrose_shift_fast.sdc   166241      1cdbdd995b5d22fe459b033c7e6ecbed128f53bb74586e4bd7772cc340dc966f
=======================  ==========  ================================================================

Final revision, from the DRC marker round's database (manifest line:
``melrose_final from build/melrose_final/results/ihp-sg13g2/melrose_final/eco_drc/6_final.odb,
commit a8d6354-dirty``; the checkout differed from ``a8d6354`` only in
``runs/signoff.csv``, which the sign-off run's ``--record`` had written),
read back with ``HAND-OFF CHECK PASSED``:

=======================  ==========  ================================================================
file                     bytes       sha256
=======================  ==========  ================================================================
melrose.gds              70396690    3ef4b2697b26e27824ce88702d49555f383e4b572ecebd0156ea18fbfc55d790
melrose.lef              123370      13e840b06b2b6fa7b5f05bc983f4e15503bc5d0973034483c7e74580b3c40d11
melrose.v                6653633     9b931db50bd632b2bd803570ca7f5768b3694fdefbfa4479f74abeee1225e04e
melrose_lvs.v            8252961     0a573dc42b9d59ea187b7a94734a9e58793e05c393266499a63d1bbf85f66055
melrose_slow.lib         262985      26d29b9a26a262826bb8e1deeb28874066233bfa345d1433cda2cf392449bcbc
melrose_slow.spef        61833253    cb2f6abc5089b88031a127339f47224b940f0db491e3d23e1f0545b66ddd59c2
melrose_func_slow.sdc    163790      eb847686fa95ed83c62eb0b26498ea732d0e6f9948e895dafad7104527b33253
melrose_shift_slow.sdc   164435      a1a387d053aa5365f31bb264d334e9ad187c65a9bd8f48db54e0625f06f48211
melrose_typ.lib          262985      d18a3f81f19d9d6f05c9061c811e5119318c8db390ea0ce74287876b4250de54
melrose_typ.spef         61833250    0ae87e276d584bbda8e7565be85d33ebb5c6a84a114428a030156e415f7edad8
melrose_func_typ.sdc     164722      d1db1d313c3f99d8049e49df0f415a5ae2ac3584fe87aaaa59b552a2bd8d7ab6
melrose_shift_typ.sdc    165381      25d44bf02b19add4bf0c7497db46ef3e51c977a9ec5e9cf36de6cbb15a478bf8
melrose_fast.lib         262987      81fc6b1b31111abad0b095f8f79fd422ea5264cab0f7da37290349ef0b844d9c
melrose_fast.spef        61833253    b8ba6931ca30a01ddaf5b154f1f92be19b7ae645444840b953c0a00f0e5960da
melrose_func_fast.sdc    161058      62d6a415b92b1accad887bf2db69494bc73339bcc5a77f06c075b15ac6067002
melrose_shift_fast.sdc   161683      178efc6c8ba16a5cd2066d9ea3f4984957bffd82f6c908eb50fad549f84715bb
=======================  ==========  ================================================================

Open items
----------

- One command: the closing state comes from r11 (``74901d1``, through the
  repair), r11b (``acde49d``, the closing steps) and, for the final
  revision, r11c (``a8d6354``, the DRC marker round), not from one
  ``make signoff`` on one commit.
- Utilization: 56.2 % on the base (r11b) against 52 % +- 2 and 59.2 % on
  the final (r10) against 56 % +- 2; both are listed in
  ``signoff/pending``.
- The ``clk`` register spread is 0.644 ns on the base against the plan's
  budget of 0.30 ns (clock report of r11b, slow corner).

Not run
-------

One ``make signoff`` from a
clean checkout that reaches the closing state of both revisions; the lock
comparison inside the clean checkouts (no locked copy
there; ``signoff lock`` passes in the project).
