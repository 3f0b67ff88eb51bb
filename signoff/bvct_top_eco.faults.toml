# Faults of the patched top's RTL, common to both grades

# The top's faults are planted in rtl/ and carried into the patched copy by make eco-src, except the prefetch
# fault, whose lines the mend of group 127 changes, so it is planted in the copy itself.

# Line initialization faults, each leaving out one of its gatings
[[fault]]
patch = "tests/faults/line_table_select_cleared.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/line_swap_dropped.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/line_prefetch_reloaded_patched.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/line_tables_overwritten.patch"
build = "make eco-src"
fails = "bench"

# Clip flag faults, each leaving out one part of the flags' behaviour
[[fault]]
patch = "tests/faults/clip_clear_dropped.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_clear_unwritten.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_ceiling_unset.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_lines_swapped.patch"
build = "make eco-src"
fails = "bench"

[[fault]]
patch = "tests/faults/clip_clear_wins.patch"
build = "make eco-src"
fails = "bench"

# Release 3.3's last order error, each fault leaving out one part of its behaviour
[[fault]]
patch = "tests/faults/last_error_position_from_head.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/last_error_load_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/last_error_load_every_word.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/last_error_ceiling_unloaded.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/last_error_cleared_by_counter_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/last_error_clear_edge_unloaded.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/last_error_read_unselected.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/last_error_cleared_by_reinit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/last_error_cleared_by_line_init.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/last_error_flags_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/last_error_slot_bits_swapped.patch"
fails = "bench"

# Faults of the first word after a swap taken at the wrap, each leaving out one part of its mend

[[fault]]
patch = "tests/faults/wrap_first_hits_old_group.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/wrap_slot3_first_keeps_old_group.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/wrap_broadcast_ignores_old_mark.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/wrap_old_sweep_misses_group.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/wrap_first_always_old.patch"
fails = "bench"
