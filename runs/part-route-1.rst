part-route-1: first routed partition
====================================

The partition went from the placed, scan-stitched database through the clock tree,
timing repair at SS and FF, global and detailed routing to M6, filler, the final
database and a merged GDS. The back end (``flow/backend.mk``) takes about eight minutes
from RTL to GDS on four threads. The router left no violation, both supply nets are
connected, and the sign-off timed setup and hold as met at SS, TT and FF in both modes.

The first detailed route stopped before it began, because no pin of the eight
``fakeram_256x64`` could be reached::

   [ERROR DRT-0073] No access point for g_bank\[0\].g_sram\[0\].u_sram.u_ram/rd_out[0]
   (fakeram_256x64). 1112 pins have none ... 1112 pins of blocks lie on no track of
   their layer

The SRAM columns are stacked on the 0.27 um row grid, but the SRAM pins lie on a 48 nm
grid from the macro's origin, so they fell between the M4 tracks. Letting the router
spread wires off the tracks did not help. The floorplan now moves each SRAM down onto
the M4 tracks once the columns are placed (by at most 47 nm, inside the halo), and the
router then finished clean in its fifth pass.

Three smaller faults came up on the way:

- With the SRAM clock pins hung straight on the nearest leaf net of the register tree,
  the SRAMs were clocked at 240 ps against 212 ps for the latest flop at SS, because a
  fakeram clock pin loads 25 fF, as much as fifty flop clock pins. Each SRAM now gets a
  buffer of its own, driven from the net above the nearest leaf buffer, and its clock
  lies inside the registers' latency range.
- The first sign-off check of the routed layout failed ``electrical`` with
  ``port_buffers: 204 ports meet logic with no buffer or pad between: iss_dest[0] ...``.
  Placement had buffered only the ports on long nets. The clock tree stage now starts
  with ``buffer_ports`` (280 inputs, 169 outputs), at no visible cost in slack.
- The first whole sign-off failed ``parasitics`` on 8 nets around the scan outputs and
  stopped ``power`` and ``ir`` with ``net scan_out\[0\]_scan_buffer not found``. The
  scan stitching names the buffer at each scan output after the port bit
  (``scan_out[0]_scan_buffer``), and the timer reads the unescaped brackets as a bus
  index, so the SPEF does not match. The clock tree stage renames such instances
  without brackets (``scan_out_0_scan_buffer``). The routing check had found no open
  on those nets.

.. list-table:: Slack at each stage (ps), from the flow's own reports
   :header-rows: 1

   * - stage
     - SS setup WNS
     - SS hold WNS
     - FF setup WNS
     - FF hold WNS
     - cell area (um2)
   * - repair (ideal clocks)
     - +29.4
     - \-
     - \-
     - \-
     - 6,309
   * - tree, before repair
     - +9.8
     - +1.1
     - +297.4
     - -3.0 (TNS -13.0)
     - 6,376
   * - clock tree and repair
     - +24.5
     - +15.4
     - +280.8
     - +10.0
     - 6,393
   * - global route
     - -11.5 (TNS -16.6)
     - +10.0
     - +279.3
     - +6.7
     - 6,393
   * - global route, repaired
     - +21.2
     - +25.2
     - +306.1
     - +9.1
     - 6,413
   * - detailed route, extracted
     - +28.9
     - +25.1
     - +319.6
     - +7.8
     - 6,413
   * - sign-off (func and shift)
     - +33.4
     - +24.8
     - +319.6
     - +7.5
     - 6,343

The sign-off's figures follow its own extraction and count cells without taps, hence
the small differences. At TT it reads +256.2 ps of setup and +15.7 ps of hold. The tree
has 111 buffers (``BUFx12``, ``BUFx16f`` at the root) and 7,241 um of wire. The
sign-off reads a mean insertion delay of 193.7 ps at SS, 148.0 ps at TT and 122.3 ps at
FF, 12.1 ps of clock skew, 41.2 ps of clock slew at the registers at TT (limit 60) and
7.1 ps between the port registers and the mean (limit 30). Repair added 360 hold buffers
after the tree and 102 after global routing, mostly on scan shift paths and the SRAM
inputs.

Global routing ended with 414,085 um of estimated wire and no overflow of the real
tracks. Two gcell edges on M5, next to the pins of the east SRAM column, stayed one
track over the adjusted capacity each. A try with less M5 reserved (0.15 in place of
0.2) still left one, so the setting was kept. Detailed routing left 318,644 um of wire
and 486,813 vias, and 171,259 filler cells fill the rows. The worst setup paths are
still inside the FMA lanes, from the F1 partial-product rows to the F2 magnitude
register, and the worst hold paths at FF are shift paths in the load-return queue.

Sign-off
--------

The first whole run, on the layout with the bracketed buffer names, failed
``gatesim``, ``equiv``, ``rtl``, ``power``, ``ir``, ``parasitics`` and ``record`` and
passed the other 21 checks. The second, on the renamed layout, also passed
``parasitics``, ``power`` and ``ir`` (24 checks passed). The workload draws 44.9 mW on
the final netlist, 24.9 mW of it in the SRAMs, and the static drop at that power is
0.37% on ``VDD`` and 0.54% on ``VSS`` (3.8 mV), against the partition's limit of 0.6%. Both runs read the layout's DRC on 40
of its 198 windows, as the sign-off does for a die of this size.

.. list-table:: Checks still failing in the second whole run
   :header-rows: 1

   * - check
     - result
     - cause
   * - equiv, rtl
     - ``4 of 169 outputs differ ... scan_out[0]``, ``6581 of 6581 registers' next
       states differ``
     - scan is added after synthesis and the configuration has no ``[[inserted]]``
       entry yet. With one, both passed (6 of 6 and 7 of 7) in a trial run.
   * - gatesim
     - 24 of 24 runs fail from the random starts ``seed2`` and ``seed3``:
       ``cfg_ack not 0 while cfg_rst_n is low`` at 4 ns, and once the lockstep
       assertion of ``elko_orf``
     - the same on the synthesized netlist as on the final one, so not the layout's.
       Both come from the top's RTL starting in a random state.
   * - record
     - ``runs/signoff.csv has no row for orf_part``
     - a run with ``--record`` is still to be made and committed.
