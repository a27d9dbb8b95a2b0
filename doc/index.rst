Elko-ORF
========

Elko-ORF is the operand register file, bypass buffers and FP32 lanes of one GPU shader
core, built in ASAP7 for 1.1 GHz as four identical partitions under a top level.

.. toctree::
   :maxdepth: 1

   interface
   microarchitecture
   plan
   fma
   workload
   models
   flow
   verification
   netlist_sims
   flat_timing
   design_review
   integration
   handoff
