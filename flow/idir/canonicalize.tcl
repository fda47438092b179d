# The partitions enter as hardened blocks, and a block's netlist view takes no
# parameters, so the elaborated default is dropped from each instance.
setparam -unset REQUEST_QUEUE_DEPTH t:idir_bank
