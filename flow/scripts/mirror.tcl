# Mirroring runs in a session of its own, on the database as saved. Late in a
# long session its result follows where the database's objects lie in memory,
# which the multi-threaded steps before it leave differently from run to run:
# from one legal placement, the top's tree stage mirrored 7,454 cells in three
# runs and 7,455 in a fourth run on a loaded machine. Read back from disk, the
# same placement gave 7,455 in every run.
read_db $::env(MIRROR_IN)
optimize_mirroring
check_placement -verbose
write_db $::env(MIRROR_OUT)
