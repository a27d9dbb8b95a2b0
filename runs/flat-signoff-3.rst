flat-signoff-3: mixed corners judge every path
==============================================

The flat runs were repeated on the layouts of part-signoff-4 and top-signoff-2 after
the port delays in the flat sessions were made to count from the top's own port
registers (4e686f6). Until then the constraints' reference averaged every register in
the session, and in a mixed session most of those are the partitions' at the other
corner. With the top at FF and the partitions at SS the reference was a partition
register at 313.5 ps, where the top's port registers average 249.9 ps:

.. code-block:: text

   reference FF-SS: clk port delays count from u_lsu.head[46]$_SDFFE_PP0P_/CLK at 249.9 ps,
   the mean of the top's 2955 port registers is 249.9 ps

The whole design is now judged in the mixed sessions too. ``make flat-mixed`` passed 8
of 8 and ``make flat-timing`` 12 of 12.

.. list-table::
   :header-rows: 1

   * - session
     - setup (ps)
     - hold before (ps)
     - hold now (ps)
   * - func, top FF, partitions SS
     - +27.2
     - -45.1 on 526 endpoints, information only
     - +9.9
   * - func, top SS, partitions FF
     - +15.5
     - -13.7 on 21 endpoints, information only
     - +8.9
   * - shift, top FF, partitions SS
     - +282.2
     - -45.1 on 527 endpoints, information only
     - +9.9
   * - shift, top SS, partitions FF
     - +150.5
     - -13.7 on 21 endpoints, information only
     - +8.9

The paths that failed before were port paths of the top, for example ``u_lsu.head[291]``
to ``lsu_data[291]`` (now +33.8 ps) and ``lr_data[332]`` into ``u_lr.in_data[332]`` (now
+50.1 ps). In the single-corner sessions the reference moved by 2.6 ps at SS, which
moved setup by +1.4 ps at SS and +4.7 ps at FF and left hold as it was. A scratch copy
that kept the old reference failed two sessions, as it should.
