part-signoff-12: the partition of release 1.3
=============================================

``signoff run signoff/orf_part.toml --record`` on a clean clone at 63783c8, whose
partition inputs equal those of release 1.3 (92ead6e): SIGNOFF PASS with 29 checks, setup
+48.1 ps at SS, hold +14.2 ps at FF, workload power 20.689 mW (39.889 mW with the
8 x 2.4 mW that the specification's limits add to its bank SRAMs for IR), 46,820 timed
endpoints, cell area 6,502 um2. The top counts each partition for IR at the 39.889 mW.
The commands and the rest of the release's runs are in release-1.3.
