# Faults of the top's RTL, common to both grades

# Line initialization faults, each leaving out one of its gatings
[[fault]]
patch = "tests/faults/line_table_select_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_swap_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_prefetch_reloaded.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_tables_overwritten.patch"
fails = "bench"

# Clip flag faults, each leaving out one part of the flags' behaviour
[[fault]]
patch = "tests/faults/clip_clear_dropped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_clear_unwritten.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_ceiling_unset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_lines_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_clear_wins.patch"
fails = "bench"
