# Faults of release 3.3's last order error, each leaving out one part of its behaviour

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
