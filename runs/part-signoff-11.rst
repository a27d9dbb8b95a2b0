part-signoff-11: the partition of release 1.2.1, recorded
==========================================================

The partition was built from an empty build folder in a clean clone at commit 6d1e200
for release 1.2.1, and the whole sign-off ran there with ``--record`` (``make signoff
SIGNOFF_FLAGS=--record``). Release 1.2.1 changes the top's final stage and the project's
own checks only, and the partition's final DEF came out byte for byte that of
part-signoff-10. The sign-off ended SIGNOFF PASS with 29 checks in 23 minutes, and
``record`` wrote the same 17 figures to runs/signoff.csv, which left the file as it was.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 408 s
   PASS  mutants      2 of 2 items passed, 889 s
   PASS  power        3 of 3 items passed, 993 s
   PASS  ir           2 of 2 items passed, 1073 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 3 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS orf_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Setup +52.5 ps at SS and hold +14.1 ps at FF, workload power 20.95 mW (36.15 mW with the
SRAMs' allowances), 34,504 cells after synthesis and 42,312 at the final database, 64.9%
utilization there, as in part-signoff-10, whose record gives the rest.
