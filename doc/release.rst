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
happened. ``signoff run --release`` was started on both closing databases (base ``eco_fix``, final ``eco_drc``); its verdicts are not in this commit.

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
models in a trial top against the flat timing of the block). The sizes and
SHA-256 checksums are those of the manifest beside the views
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

Final revision (manifest line: ``melrose_final from
build/melrose_final/results/ihp-sg13g2/melrose_final/eco_fix/6_final.odb,
commit acde49d``):

=======================  ==========  ================================================================
file                     bytes       sha256
=======================  ==========  ================================================================
melrose.gds              70401012    c4ef8208fb45ea0708e2053e93a7f8dd862b25b055e2f39b8208b373a4d5e60b
melrose.lef              123370      bf10f09e97f188af3b2c23e3b6df60a6929c72827f75b20dcdfc654caf9296b4
melrose.v                6653633     9b931db50bd632b2bd803570ca7f5768b3694fdefbfa4479f74abeee1225e04e
melrose_lvs.v            8252961     0a573dc42b9d59ea187b7a94734a9e58793e05c393266499a63d1bbf85f66055
melrose_slow.lib         262985      d6239d3d4af7857edf5834d8ad74a4f7dfaf2988c5e6c451d60a849cd142c379
melrose_slow.spef        61837378    62e2e7e5d8072eabb47f7e39c2561814499a93df54158d1a2cec3955a8f193ce
melrose_func_slow.sdc    169190      7773301752fc3d489afb5a572bc30386e795a2daa39bd3ade7fb3eb28b3b9ebd
melrose_shift_slow.sdc   169853      d9feb39df7faf15e69f809eee597776d26fd10f99c1be38b336d0ff62185dd91
melrose_typ.lib          262985      3e7c36cb90e2fd522225c9e1c9b0feed95bde1ffb77b5e9b6ad39e4bf962e9ed
melrose_typ.spef         61837375    68fc918d27d0e915637ce54366a9de87df43ea407fb71e7fb20d2f70de7b99e0
melrose_func_typ.sdc     164722      d1db1d313c3f99d8049e49df0f415a5ae2ac3584fe87aaaa59b552a2bd8d7ab6
melrose_shift_typ.sdc    165381      25d44bf02b19add4bf0c7497db46ef3e51c977a9ec5e9cf36de6cbb15a478bf8
melrose_fast.lib         262987      7ad4d98896b38633523f066b44c580c2ef963c4842b4f332a6af614620e2669f
melrose_fast.spef        61837378    f877b165664f8e216797e31d5b145b774f63ab7e08fe15d567afb8944805bfcd
melrose_func_fast.sdc    161058      62d6a415b92b1accad887bf2db69494bc73339bcc5a77f06c075b15ac6067002
melrose_shift_fast.sdc   161683      178efc6c8ba16a5cd2066d9ea3f4984957bffd82f6c908eb50fad549f84715bb
=======================  ==========  ================================================================


Open items
----------

- One command: the closing state comes from r11 (``74901d1``, through the
  repair), r11b (``acde49d``, the closing steps) and, for the final
  revision, r11c (``a8d6354``, the DRC marker round), not from one
  ``make signoff`` on one commit.
- The final revision's views above are of r11b's database (variant
  ``eco_fix``), which has the DRC marker; the views of r11c's database were not built in this commit.
- Utilization: 56.2 % on the base (r11b) against 52 % +- 2 and 59.2 % on
  the final (r10) against 56 % +- 2; both are listed in
  ``signoff/pending``.
- The ``clk`` register spread is 0.644 ns on the base against the plan's
  budget of 0.30 ns (clock report of r11b, slow corner).

Not run
-------

``signoff run --release`` on either revision; one ``make signoff`` from a
clean checkout that reaches the closing state of both revisions; the lock
comparison inside the clean checkouts (no locked copy
there; ``signoff lock`` passes in the project).
