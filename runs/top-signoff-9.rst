top-signoff-9: the top of release 1.3
=====================================

``signoff run signoff/elko_orf.toml --record`` on a clean clone at 92ead6e, after the
partition's part-signoff-12: SIGNOFF PASS with 30 checks, setup +24.0 ps at SS, hold
+11.3 ps at FF, faults 12 of 12, workload power 93.486 mW without the allowances, 38,483
timed endpoints. Two earlier runs on the same clone failed ``faults`` only, as
release-1.3 says. The commands and the rest of the release's runs are in release-1.3.
