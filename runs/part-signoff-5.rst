part-signoff-5: the partition after the S5 change
=================================================

The arbiter change for review case S5 (commit 2f8190d) reran the partition from
synthesis. A clone at that commit was built from an empty build folder to GDS, and the
whole sign-off of the partition ran on it. It ended SIGNOFF PASS with 29 checks passed
and 5 that had nothing to judge, and the record check passed against the figures of
part-signoff-4.

Setup and hold both lost margin, although the change is in the dispatch and none of the
worst paths goes through it. The worst setup path runs in lane 1's FMA from the F1
partial-product rows to the F2 magnitude register, as before, and the next four are the
same kind in lanes 0 and 2:

.. code-block:: text

   Startpoint: g_lane[1].u_fma.f1_tree_rows[2][2]$_DFFE_PP_
   Endpoint: g_lane[1].u_fma.f2_magnitude[15]$_DFFE_PP_
                                           0.0276   slack (MET)

Synthesis gave 39,566 cells against 39,581, and placement moved with them. The routed
repair stops at 5 ps of setup and 5 ps of hold, so what it leaves above that follows the
placement. Raising its margins to 40 and 12 ps (5b16910) and rerunning route and final
on the same placement gave, in sign-off's slack and electrical checks alone:

.. list-table::
   :header-rows: 1

   * - figure
     - part-signoff-4 (ff72da4)
     - this run (2f8190d)
     - margins 40 and 12 ps (5b16910)
   * - setup at SS (ps)
     - +38.0
     - +27.6
     - +61.9
   * - hold at FF (ps)
     - +8.4
     - +7.9
     - +14.1
   * - cells after synthesis
     - 39,581
     - 39,566
     - 39,566
   * - cell area (um2)
     - 6,355
     - 6,383
     - 6,535 (route stage)
   * - power (mW)
     - 45.05
     - 45.08
     - not run
   * - IR drop (%)
     - 0.41 / 0.46
     - 0.45 (worst)
     - not run

The last column was not a whole run; the whole sign-off of that layout is
part-signoff-6. The mutation check passed its bars at 28 of 30 and 19 of 20 here, and
the surviving arbiter mutant (no early write-back in bank 1) got a bench case that
needs such a write-back, in 501fe6f.
