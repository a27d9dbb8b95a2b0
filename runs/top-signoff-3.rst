top-signoff-3: the top after the S5 change
==========================================

The top was rebuilt from synthesis on the partition of part-signoff-5, in the same
clone at commit 2f8190d, and the whole sign-off ran on it after the partition's run.
It ended SIGNOFF PASS with 30 checks passed and 4 that had nothing to judge, and the
record check passed against the figures of top-signoff-2.

Setup came out at +25.5 ps and hold at FF at +8.6 ps, against +20.0 and +8.7 before.
Both worst paths end in the load-return input register ``u_lr.in_data``: setup from
``lr_valid``, which enables all 512 bits, and hold from the ``lr_data`` pins, whose
minimum input delay is 0. The routed repair stops at 5 ps above zero, so what the top
keeps beyond that follows its placement.

With the partition's new margins (part-signoff-5, 5b16910) the top's flow read +14.5 ps
of setup at SS, the same ``lr_valid`` paths. Two runs of the top's route and final
stages on that placement, judged by sign-off's slack, electrical and routing checks
alone, set the top's margins:

.. list-table::
   :header-rows: 1

   * - run
     - setup margin, hold margin (ps)
     - setup at SS (ps)
     - hold at FF (ps)
     - cell area (um2)
   * - top-signoff-2 (69c7161)
     - 5, 5
     - +20.0
     - +8.7
     - 3,509
   * - this run (2f8190d)
     - 5, 5
     - +25.5
     - +8.6
     - 3,558
   * - on the partition of 5b16910
     - 25, 5
     - +45.0
     - +8.4
     - 3,632 (route stage)
   * - the same
     - 25, 12 (16148b9)
     - +43.8
     - +11.6
     - 3,719 (route stage)

The last row takes 3.6% more cell area than the same placement routed with margins of
5 ps (3,589 um2), most of it hold buffers, and the electrical checks pass. Its whole sign-off is top-signoff-4.
Synthesis gave 17,401 cells in this run, against 17,638 in top-signoff-2, because the
top is synthesized against the partition's new timing views.
