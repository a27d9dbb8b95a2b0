release-1.3.1: change G7 as a metal-only ECO (not yet released)
================================================================

Release 1.3.1 is not recorded yet: the top's ECO configuration has not reached SIGNOFF
PASS, and v1.3.1 is not tagged. This record gives what ran, on a clean clone at 650dddb
(the edit's final form) with an empty build folder: ``make orf_part-gds elko_orf-gds
eco-g7`` built release 1.3 and applied the edit.

.. code-block:: text

   SIGNOFF PASS orf_part_g7: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS orf_part_g7: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL elko_orf_g7 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - step
     - command
     - verdict
   * - the edit
     - ``make eco-g7``
     - 0 cells added, removed, moved or resized; 24 nets routed again, router and antenna
       clean; stage setup +39.7 ps at SS, hold +14.3 ps at FF; spares used in groups g06,
       g09, g20, g32 and g40 (OAI21 x3, NAND2, INVx4 x5, INVx2, BUFx4)
   * - partition ECO sign-off with the record
     - ``signoff run signoff/orf_part_g7.toml --record``
     - SIGNOFF PASS, setup +47.3 ps, hold +14.2 ps, frozen and equiv passed, goals
       ``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at 0
   * - partition ECO sign-off under the release bars
     - ``signoff run signoff/orf_part_g7.toml --release`` with an ``--out`` of its own
     - SIGNOFF PASS, 30 checks
   * - top ECO sign-off with the record
     - ``signoff run signoff/elko_orf_g7.toml --record``
     - SIGNOFF FAIL on ``frozen`` alone: the command will not compare the top's frozen
       start with a layout that is the same file, or a copy of it (``signoff/pending``,
       row ``elko_orf_g7:frozen``, reason 'tool:'); setup +24.0 ps, hold +11.3 ps, and
       every other check passed. Not run again, and not run with ``--release``.
   * - own checks on the ECO'd netlists
     - ``make CHECKS_DIR=build/checks_g7 PART_STAGE=g7 TOP_STAGE=final
       NETLIST_STAGE_orf_part=g7 NETLIST_STAGE_elko_orf=final
       POWER_CYCLE_ARGS=+sram_reset_check netlist-sims flat-timing flat-mixed``,
       ``make eco-g7-equiv``, ``make PART_STAGE=g7 SPARE_OPTIONS=--allow-used
       orf_part-spares``
     - scan shift 36 of 36, control outputs from X 8 of 8, power cycle 12 of 12 with no
       SRAM clock edge under reset, flat timing 12 of 12 (setup +19.0 ps, the release 1.3
       top's own paths; every G7 and reset path at +25.9 ps or more), mixed corners 8 of
       8, equivalence with the patched RTL proved, spares 10 of 10
   * - CI, in a clean clone with an empty ``HOME``
     - ``bash .ci/run`` at 650dddb
     - 13 of 13 steps in 18 minutes

The first form of the edit tapped the reset tree and missed setup by 18.1 ps in the flat
run (*Elko-ORF design review*, finding E6); the final form is described in ``eco/g7``.
A separate ``CHECKS_DIR`` keeps the flat runs of the G7 stage apart from those of the
final stage, whose logs make would otherwise take as current.
