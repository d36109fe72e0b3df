=====================================
r05 Code coverage of the RTL
=====================================

1. What was run
===============

Sign-off's coverage check was run on both levels on commit ``4e96b11``
(``signoff run signoff/<level>.toml --only coverage -j 2``). It builds the
top-level bench with line and branch points and runs all twelve bench runs.
The partition is measured where it stands, through the same bench. Each run
took about 400 s on a loaded machine. No exclusion is configured.

2. Results
==========

Both levels pass the bars of 90% of lines and 90% of branches, as listed in
the following table.

=============  =========  ============  ======
level          lines      branches      result
=============  =========  ============  ======
mdet_part      100.0%     99.5%         PASS
shrike_mdet    100.0%     99.6%         PASS
=============  =========  ============  ======

The check counts 63 points (partition) and 67 points (top) in constant
functions or in code that parameters switch off, and leaves them out.

3. Points not reached
=====================

Two branch arms are not reached at either level:

* ``rtl/lane/kbest_det.sv`` line 245, the ``in_valid`` arm of the bank select
  of the third layer's diagonal. No bench run presents a vector in the cycle
  that selects that diagonal. Whether the one-lane schedule allows that cycle
  at all was not analysed, so this may be a gap of the bench.
* ``rtl/lane/rot_unit.sv`` line 143, the ``as_mask`` arm of ``compress``,
  which only the constant functions of the unit take.

4. Continuous integration
=========================

The check joins the front-end checks of ``make ci`` (``FRONT_CHECKS``) on both
levels from commit ``a73625a`` on. The simulator's own build did not give
coverage points (its verilate step warns that the counts are not built and
writes a file without points), so coverage rests on the sign-off command's
build alone.
