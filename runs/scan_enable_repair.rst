Scan enable in the flow
=======================

The flow times with ``scan_en`` free, so that shift paths get hold repair. ``repair_design`` then built
a chain of 22 BUFx16 along ``scan_en``, which has about 3,200 loads in a partition::

    scan_en (in) 443.0 -> load_slew676/Y 1649.2 ... slack -625.0

The detailed placement stage now removes those buffers, sets a fanout limit of 24 for the flow only,
and runs ``repair_design`` and ``repair_timing -setup`` before the final legalisation.

.. list-table::
   :header-rows: 1

   * - partition, depth 16
     - flow WNS
     - flow TNS
     - func WNS
   * - before
     - -625.0 ps
     - -261,723 ps
     - -257.7 ps
   * - after
     - +2.2 ps
     - 0
     - +2.2 ps

Before setup repair the worst func paths started at ``cfg_ecc_enable`` (400 ps budget) and ran through
the replay and victim logic (-257.7 ps), then from ``probe_ready`` (-170.1 ps). After repair the worst
200 endpoints are ``probe_ready`` into the skid buffer (+2.2 ps) and the tag macro read through the
eight-way compare (+4.1 ps).

Stitching by odb in the same session as repair broke the timer (``ORD-2018``), so global placement and
stitching run in one session and repair in the next.
