# Faults of release 2.2 that its bench must catch, each planted in the patched copy

[[fault]]
patch = "tests/cases/config_keep/mask_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/config_keep/sync_bypassed.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/config_keep/sync_one_flop.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/config_keep/revision_zero.patch"
fails = "bench"
