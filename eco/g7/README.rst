SRAM enables closed under reset
===============================

This ECO gates each bank's SRAM enable with the partition's reset, so no bank SRAM is
clocked or selected while ``rst_n`` is low (case G7 of *Elko-ORF design review*). In
``orf_part`` one two-input AND per bank (``sram_enable[b] = bank_enable[b] && rst_n``)
drives the enable of both SRAM wrappers of the bank, which feeds the clock gate's enable
and the SRAM's ``ce_in``. Four spare gates therefore cover the eight SRAMs. Release 1.3.1
made the change as a metal-only ECO on release 1.3's routed partition. ``rtl/`` now
carries the change, so the patches no longer apply to it.

The files here run at tag v1.3.1 (commit a3f4458). There ``flow/eco.mk`` held the rules
of ``eco.mk``, ``signoff/`` held ``orf_part_g7.toml`` and ``elko_orf_g7.toml``,
``scripts/`` held ``check_top_frozen.py``, and ``mutants`` stood at
``tests/eco/g7_mutants``.

``edit.tcl`` makes the AND of each bank from spares of one group: where the enable comes
from an OR2, a spare OAI21 takes the OR2's inputs and ``rst_n`` and a spare INVx4 drives
the loads, and the OR2 is left unloaded; otherwise a spare NAND2 and INVx4 follow the
driver. ``rst_n`` reaches the four gates on spares of their own behind the partition's
input buffer: a BUFx4 for the gates within 50 um of it, and for a farther gate an INVx4
beside the input net with an INVx2 beside the gate. ``orf_part.tcl`` holds the ECO
stage's settings: metal only, the wires held round the edit, and the stage's goals of
+20 ps setup and +8 ps hold.

.. list-table::
   :header-rows: 1

   * - patch
     - contents
   * - ``rtl.patch``
     - the four AND gates and the check on every bank SRAM
   * - ``assertion.patch``
     - the check alone, for release 1.3's RTL

The check is a concurrent assertion at the end of ``orf_part.sv``. At every edge with
``rst_n`` low, the gate's enable must be 0 unless its test enable is 1, and ``ce_in``
must be 0. Unlike the partition's other checks it is not disabled by the reset, only at
time zero.

Either patch applies with ``patch -p1`` in a folder that holds a copy of the tag's
``rtl/``, and the testbench runs on such a copy when ``RTL_FILES`` lists its files.
``mutants`` does this in the build folder (``build/eco/g7_mutants``). The check alone
must fail run ``power``, the whole patch must pass every run, and each hand mutant of the
new gating must fail run ``power``: the AND made an OR, the enable stuck at 1, the reset
inverted, and the gating left off the chip enable or off the gate alone.
