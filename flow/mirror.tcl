# ---------------------------------------------------------------
# mirror.tcl  Cell mirroring on a saved placement
# ---------------------------------------------------------------
# Mirroring runs in a session of its own that starts from the saved
# detailed placement, before anything else is loaded. Run at the end of
# the placement or clock tree session, its result varied from run to run
# on the same input (23,796 to 23,799 cells mirrored after placement),
# while from the saved database it repeats exactly.
read_db $::env(MIRROR_IN)
optimize_mirroring
check_placement -verbose
write_db $::env(MIRROR_OUT)
