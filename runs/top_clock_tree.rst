Top clock tree on the placed partition's views
==============================================

To start the top's back end before the partition was routed, the top's clock tree was built on the
timing views of the placed partition (``PARTITION_VIEWS=placed``). The views of a placed partition
have ideal clocks inside, so its arcs count no insertion delay, while the top's tree puts about
300 ps on every register. Before repair::

    cts: before repair, setup -546.4 ps, hold -420.3 ps
    [INFO RSZ-0032] Inserted 3339 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst setup path ends at ``u_bank3/req_valid``, the bank port that crosses the die from the south
edge to the north-east partition. The run shows that the top cannot be balanced against views without
the partition's own clock tree in them. The top's tree must be built on the views of the routed
partition, and it must clock the partitions' clock pins ahead of its own registers by the partitions'
insertion delay. That run has not been made.
