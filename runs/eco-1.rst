eco-1: the ECO stage with nothing to fix
========================================

The new ECO stage (93fd999) ran on copies of the final databases of part-signoff-4 and
top-signoff-2, the partition first. Neither level had anything to fix, so the stage
said so and wrote its outputs from the database as it was. Its DEF, netlist, SPEF and
GDS compared equal to the final stage's, and ``scripts/check_flow.py LEVEL eco``
passed 7 of 7 at both levels.

.. code-block:: text

   eco: nothing to fix: setup +30.6 ps, hold +8.9 ps, 0 slew/cap violations, 0 fanout violations
   eco: router violations in the final check: 0

.. list-table::
   :header-rows: 1

   * - level
     - setup SS / FF / TT (ps)
     - hold SS / FF / TT (ps)
     - run time with the GDS
   * - ``orf_part``
     - +30.6 / +314.6 / +246.5
     - +23.2 / +8.9 / +16.9
     - 27 s
   * - ``elko_orf``
     - +15.2 / +190.5 / +129.6
     - +30.9 / +9.9 / +18.2
     - 47 s

Edits on scratch copies showed the stage at work: four worst-path cells of the
partition moved to a slower flavour (-7.4 ps) ended at +10.1 ps after one more resize
and 11 rerouted nets; two resized gates and a hold buffer changed three cells and 14
nets and nothing else; at the top a flavour change and a hold buffer routed 9 nets
clean. Ten wide buffers dropped on one path (-204 ps) stayed at -276.7 ps and the report
ended ``eco: not closed``. With the lock taken out of a scratch copy of the script, the
stage stopped with ``eco: 18 locked cells moved``, as it should. These figures are the
flow's own timing, not sign-off's.
