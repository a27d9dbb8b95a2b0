Runs
====

Every layout run that reached a stage worth recording is listed here, newest last.
Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and
27 ps of setup uncertainty, with ideal clocks before the clock tree. A dash means that
the stage did not measure the figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - part-place-1
     - ``orf_part``
     - 679ffdf
     - placement and repair
     - +20.2
     - 0
     - \-
     - \-
     - \-
     - 6,277
     - :doc:`part-place-1`
   * - top-place-1
     - ``elko_orf``
     - 2753e2b
     - placement and repair
     - -129.1
     - -4,560
     - \-
     - \-
     - \-
     - 3,209
     - :doc:`top-place-1`
   * - part-place-2
     - ``orf_part``
     - 869ef8a
     - placement and repair
     - +29.4
     - 0
     - +37.2
     - \-
     - \-
     - 6,309
     - :doc:`top-place-2`
   * - top-place-2
     - ``elko_orf``
     - 869ef8a
     - placement and repair
     - +8.9
     - 0
     - +21.1
     - \-
     - \-
     - 3,191
     - :doc:`top-place-2`
   * - top-place-3
     - ``elko_orf``
     - e7fc017
     - placement and repair
     - +77.9
     - 0
     - \-
     - \-
     - \-
     - 3,165
     - :doc:`top-place-3`
   * - part-route-1
     - ``orf_part``
     - 3438c4c
     - final database, GDS, whole sign-off
     - +33.4
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 6,413
     - :doc:`part-route-1`
   * - part-signoff-1
     - ``orf_part``
     - 2ba984b
     - whole sign-off, SIGNOFF PASS
     - +33.4
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 6,343
     - :doc:`part-signoff-1`
   * - top-route-1
     - ``elko_orf``
     - 5bb8409 and the flow of the next commit
     - final database, GDS, whole sign-off
     - +13.8
     - 0
     - +8.0 (FF)
     - 0
     - 0 (router), 14 (sign-off's checker)
     - 3,538
     - :doc:`top-route-1`
   * - part-signoff-2
     - ``orf_part``
     - 31da693
     - whole sign-off on the GDS without time stamps, SIGNOFF PASS (28 passed)
     - +33.4
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 6,343
     - :doc:`top-signoff-1`
   * - top-signoff-1
     - ``elko_orf``
     - 31da693
     - whole sign-off, SIGNOFF FAIL (routing, ir, electrical; levels passed on rerun)
     - +14.6
     - 0
     - +8.1 (FF)
     - 0
     - 14 (checker)
     - 3,459
     - :doc:`top-signoff-1`
   * - part-signoff-3
     - ``orf_part``
     - 8e0ad3f
     - rebuilt with 0.288 um pins, whole sign-off, SIGNOFF PASS (28 passed)
     - +38.0
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 6,355
     - :doc:`part-signoff-3`
   * - part-signoff-4
     - ``orf_part``
     - ff72da4
     - the same GDS after the assertion change, whole sign-off with ``--record``, SIGNOFF PASS (27 passed)
     - +38.0
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 6,355
     - :doc:`part-signoff-3`
   * - top-signoff-2
     - ``elko_orf``
     - 69c7161
     - rebuilt on the new partition, grid and constraints, whole sign-off
     - +20.0
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 3,509
     - :doc:`top-signoff-2`
   * - part-signoff-5
     - ``orf_part``
     - 2f8190d
     - rebuilt with the S5 change, whole sign-off, SIGNOFF PASS (29 passed)
     - +27.6
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 6,383
     - :doc:`part-signoff-5`
   * - partition margins 40 and 12
     - ``orf_part``
     - 5b16910
     - route and final on the placement of part-signoff-5; slack and electrical only
     - +61.9
     - 0
     - +14.1 (FF)
     - \-
     - \-
     - 6,535
     - :doc:`part-signoff-5`
   * - part-signoff-6
     - ``orf_part``
     - 5b16910
     - routed with the repair's margins, whole sign-off with ``--record``, SIGNOFF PASS (29 passed)
     - +61.9
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 6,465
     - :doc:`part-signoff-6`
   * - top-signoff-3
     - ``elko_orf``
     - 2f8190d
     - rebuilt on part-signoff-5, whole sign-off, SIGNOFF PASS (30 passed)
     - +25.5
     - 0
     - +8.6 (FF)
     - 0
     - 0
     - 3,558
     - :doc:`top-signoff-3`
   * - top margins 25 and 12
     - ``elko_orf``
     - 16148b9
     - route and final on the partition of 5b16910; slack, electrical and routing only
     - +43.8
     - 0
     - +11.6 (FF)
     - \-
     - \-
     - 3,719
     - :doc:`top-signoff-3`
   * - top-signoff-4
     - ``elko_orf``
     - 16148b9
     - on part-signoff-6 with the top's margins, whole sign-off with ``--record``, SIGNOFF PASS (30 passed)
     - +43.8
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - 3,643
     - :doc:`top-signoff-4`

   * - part-signoff-7
     - ``orf_part``
     - 50b9ea3
     - eight-beat load-store queues, whole sign-off, SIGNOFF FAIL (faults: placed utilization 67.0%; record)
     - +58.7
     - 0
     - +14.2 (FF)
     - 0
     - 0
     - 7,159
     - :doc:`part-signoff-7`
   * - part-signoff-8
     - ``orf_part``
     - a7ad333
     - six-beat queues, whole sign-off with ``--record``, SIGNOFF PASS (29 passed)
     - +65.4
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 6,912
     - :doc:`part-signoff-8`
   * - top-signoff-5
     - ``elko_orf``
     - 583c8fb
     - on part-signoff-8, routed repair at 40 ps, whole sign-off with ``--record``, SIGNOFF PASS (30 passed)
     - +27.9
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 3,659
     - :doc:`top-signoff-5`
   * - part-signoff-9
     - ``orf_part``
     - db80890
     - clean build, whole sign-off with ``--record``, SIGNOFF PASS (29 passed); figures unchanged
     - +65.4
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 6,912
     - :doc:`part-signoff-9`
   * - top-signoff-6
     - ``elko_orf``
     - db80890
     - on part-signoff-9, partition power 45.8 mW for IR, whole sign-off with ``--record``, SIGNOFF PASS (30 passed)
     - +27.9
     - 0
     - +11.9 (FF)
     - 0
     - 0
     - 3,659
     - :doc:`top-signoff-6`
   * - top-scan-1
     - ``elko_orf``
     - ffb1cfc with the balanced scan chains
     - final database; sign-off's slack and electrical checks only
     - +15.5
     - 0
     - +11.7 (FF)
     - \-
     - 0
     - 3,628
     - :doc:`top-scan-1`
   * - part-signoff-10
     - ``orf_part``
     - 7069d21
     - clock gates on the SRAMs and the register groups, whole sign-off with ``--record``, SIGNOFF PASS (29 passed)
     - +52.5
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 6,507
     - :doc:`part-signoff-10`
   * - top-signoff-7
     - ``elko_orf``
     - 7069d21
     - on part-signoff-10, gated SRAMs and queues, balanced scan chains, whole sign-off with ``--record``, SIGNOFF PASS (30 passed)
     - +28.7
     - 0
     - +11.6 (FF)
     - 0
     - 0
     - 3,914
     - :doc:`top-signoff-7`
   * - part-signoff-11
     - ``orf_part``
     - 6d1e200
     - release 1.2.1, the layout of part-signoff-10 byte for byte, whole sign-off with ``--record``, SIGNOFF PASS (29 passed)
     - +52.5
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 6,507
     - :doc:`part-signoff-11`
   * - top-signoff-8
     - ``elko_orf``
     - 6d1e200
     - on part-signoff-11, hold repaired at the mixed corners in the final stage, clamp names restored, whole sign-off with ``--record``, SIGNOFF PASS (30 passed)
     - +26.0
     - 0
     - +11.8 (FF)
     - 0
     - 0
     - 3,962
     - :doc:`top-signoff-8`

Runs of the project's own checks and stages outside the layout table:

- flat-signoff-2, flat timing on the layouts of part-signoff-3 and top-signoff-2 with
  each mixed session's own mean as the port reference. It has no record of its own; its
  figures stand in *Flat timing and the SLVT share* and the plan as they were printed.
- :doc:`flat-signoff-3`, flat timing on the layouts of part-signoff-4 and
  top-signoff-2 with the port delays counted from the top's port registers: 12 of 12
  and 8 of 8 (4e686f6).
- :doc:`release-1.0`, release 1.0 at 71260d6 from a clean checkout: both levels
  SIGNOFF PASS under ``--release``, the project's own checks, the hand-off, the ECO
  stage and CI.
- :doc:`release-1.1`, release 1.1 at 0d53a49 from a clean checkout: both levels
  SIGNOFF PASS under ``--release`` with the recorded figures, the project's own checks,
  the hand-off, the ECO stage and CI.
- :doc:`eco-1`, the ECO stage on copies of the same layouts: nothing to fix at either
  level (93fd999).
- :doc:`l2-attempts`, three attempts at review case L2 on the RTL and on scratch
  branches: the remainder stays an open miss at 8 edges (50b9ea3).
- :doc:`l6-attempts`, three attempts at review case L6 on scratch branches: overtaking
  at dispatch closes the reviewed case but has not landed (fb22868).
- :doc:`power-1`, power and area of release 1.1 by group, module and cell kind, from its
  layouts and sign-off power runs: SRAMs 54.5% of the partition's 45.75 mW at 17% access,
  flip-flops 23.3%, 99% of them with a load enable that is active in 26% of the cycles
  (0d53a49).
- :doc:`power-2`, power, clock gates and area of release 1.2: the partition at 20.95 mW
  with 92.6% of its flip-flops gated and its SRAMs clocked in 17% of the cycles, the
  block at 94.5 mW without the SRAMs' allowances (7069d21).
- :doc:`release-1.2`, release 1.2 at 29a0d29 from a clean checkout: both levels SIGNOFF
  PASS with the record and under ``--release``, the project's own checks with the
  mixed-corner hold listed as open, the hand-off, the ECO stage and CI.
- :doc:`mixed-corners-1`, three places in the top's flow for the mixed corners, on
  scratch clones of 03ae097: from the tree on and from global routing on both cost the
  top's setup; in the final stage on extracted wires, with ``scan_en`` free, flat and
  mixed runs pass (mixed hold +14.2 and +12.3 ps) with the top's sign-off setup at
  +26.0 ps.
- :doc:`release-1.2.1`, release 1.2.1 at 6d1e200 from a clean checkout: both levels
  SIGNOFF PASS with the record and under ``--release``, the project's own checks with
  the mixed-corner runs passing and nothing pending but the two latency misses, the
  hand-off, the ECO stage and CI.
- :doc:`release-1.3`, release 1.3 at 92ead6e from a clean checkout: spare cells at both
  levels; both levels SIGNOFF PASS with the record (part-signoff-12, top-signoff-9) and
  under ``--release``, the project's own checks, the hand-off and the ECO stage; flat
  timing at +19.0 ps misses the +20 ps margin on the top's own paths.
- :doc:`release-1.3.1`, release 1.3.1 (change G7 as a metal-only ECO) from a clean clone
  at 1b5885f, own checks at c1e433f, tagged v1.3.1: the partition's ECO configuration
  SIGNOFF PASS with the record and under ``--release``; the top's SIGNOFF OPEN on
  ``frozen`` alone (a 'tool:' row), with the project's comparison of the top's GDS
  standing in; own checks on the ECO'd netlists passing, flat setup +19.0 ps pending.
- :doc:`flat-attempts`, three attempts at the flat setup margin of release 1.3 on scratch
  clones of 1b5885f (SRAM pins padded first, hold repair kept off long paths, hold
  buffers taken out by an ECO): none closes it without losing hold, and +19.0 ps stays
  pending.
- :doc:`port-faults`, five faults of release 1.3.1 at the ports (the register port across
  a reset of ``clk`` alone, ``pwr_ack`` in OFF, uniform reads split by a register-port
  write, load-store traffic across a rail loss, a freed bypass entry that kept answering
  reads): each test failed on the released RTL and passes on the mended one.
- :doc:`release-1.4`, release 1.4 from a clean clone, tagged v1.4: both levels laid out
  again from the mended RTL with change G7, both SIGNOFF PASS with the record and under
  ``--release``, flat timing within its margins, the project's own checks, the hand-off,
  the ECO stage and CI.
- :doc:`store-beats`, a store's first beat and every beat behind a store one edge late
  in release 1.4: the power run's new case fails on release 1.4 and passes on the mended
  RTL, which offers an address beat at once unless the next state is OFF.
- :doc:`release-1.5`, release 1.5 from a clean clone: the top laid out again from the
  mended RTL with three changes to its routing and final stages, both levels SIGNOFF PASS
  with the record and under ``--release``, flat timing within its margins, the project's
  own checks, the hand-off, the ECO stage and CI.
