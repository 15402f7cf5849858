# repair of the shorts after the ECO stage. Its router left four: three on M6
# where a dealer net, crossing an engine, jogged onto one of the engine's VSS
# straps beside the top's via stacks onto it, and one on M4 against a via
# patch of the power grid. Rerouting the two nets on the same guides put the
# shorts back at the same places, so their guides are made anew with no
# capacity on the shorted layer within the halo of each marker (um). With a
# halo of 4 um the collector's net lost M4 over 8 um of the spine, and the
# router's fourth round ran 52 minutes on one thread; with 2 um both nets get
# the guides of a scratch trial whose router ended at 0 violations
set short_rounds 2
set short_halo 2.0
