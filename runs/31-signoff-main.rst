Run 31: sign-off of main with the mutant test
=============================================

One ``make signoff`` from a clean clone of commit 99cebd6, which adds
``make test-commit-mutant`` and tb/pending to release 3.0 (f185888), with its
own build folder, 8 threads and the locked limits beside the checkout. The
layout came out the same (final DEF sha256 2e98f755...), the sign-off
command with ``--release`` accepted the project's own row in tb/pending, and
every own script passed (make exit 0).

::

   PASS  mutants      2 of 2 items passed, 1211 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS granite_eme: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are run 30's: setup +0.112 ns, hold +0.118 ns, 199.99 mW.
