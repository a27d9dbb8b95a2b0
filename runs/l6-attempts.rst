l6-attempts: three attempts at review case L6
=============================================

Review case L6 is an operation without bank reads whose own count is already 7 edges
(three uniform sources in one SRAM and a register-port take). It is written into the
instruction queue at the edge at which an older FMA with bank sources leaves P3, so it
is held to the bound under the bench's looser reading of condition 2. It is complete
after its one P3 cycle, but dispatch is in order and the older operation is still in P4,
so it reaches its inputs 8 edges after its port register. The review's case (W, Y and Z
of warp 0 behind NOPs that keep the even uniform SRAM busy, with a register-port read in
flight) was built as a scratch bench run with 40 offsets between the register-port
access and the operations. On commit fb22868 it gives Z 8 edges at 13 offsets and 7 at
4. A count shows that the older operation Y is then always outside the bound itself, or
a miss.

Three attempts were made on scratch branches. None has landed, and L6 stays listed in
``signoff/pending``.

1. The register-port take held off an operation that it would leave at 7 edges (three
   uniforms in one SRAM, or two and a bank source), for up to 7 waits instead of 4. Z
   still took 8 edges at the same 13 offsets: the take lands later, still on Z's third
   read. To keep R5 the wait must be bounded, so a stream of such operations forces the
   take onto one of them. ``cfg_ack`` also came one ``cfg_clk`` cycle later in run
   ``uniform``. The partition and top unit tests and the 12 bench runs passed.
2. Issuing an operation without bank reads one edge later. By hand count Z still
   dispatches at the same edge, behind Y, and with nothing ahead the hold adds an edge
   of its own. It was not built.
3. Overtaking at dispatch, in the partition only. A queue entry records whether it
   found the queue busy on arrival, and when both collector slots are ready a younger
   operation that did not may dispatch before an older FMA or MOV that did, once per
   older operation; loads and stores keep their order, and a starting operation takes
   whichever slot is free or being dispatched. Z then takes 7 edges at the 13 offsets
   (6 at the other 4), an operation right behind Z keeps its 7 or 5 edges, and Y, which
   is outside the bound, goes from 8 to 9. The 12 bench runs passed in both simulators
   with unchanged figures, random traffic of ten more seeds passed with 19 to 36
   overtakes each, and the partition's worst setup slack after placement and repair was
   +36.4 ps against +40.2 ps on the unchanged RTL, both in the FMA lanes.

The third attempt closes the reviewed case but has not landed. It gives up dispatch in
order, which the microarchitecture, the interface, the pipeline model and the review
would all have to take up, and its priority follows the bench's looser reading of
condition 2. By hand count it also leaves a case open: an older operation that is
outside the bound for another reason (a read lost to a forced write-back at its start,
or a full buffer after waiting for a slot) without having found the queue busy still
holds a 7-edge operation behind it. Neither the pipeline model, netlist simulation nor
sign-off was run on it.
