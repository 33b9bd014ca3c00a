top-cts-1: the top's first clock trees and global routes
========================================================

The top flow from placement through the clock tree and a global route, with
the partition's views written from its clock-tree database (part-route-1's
chain, 283 ps mean insertion at SS). Several attempts, each started from the
same placement, decided the top's tree and routing settings.

Clock tree
----------

The partition's views carry its mean insertion delay as clock tree paths on
its clock pins, and the tree builder balances against them by default
(``-insertion_delay`` is no longer a flag; ``-no_insertion_delay`` turns it
off). Scratch trees on the placed top, timed at SS with the top's SDC read
again after the tree:

.. list-table::
   :header-rows: 1

   * - Tree
     - Register latency min / mean / max (ps)
     - Setup WNS (ps)
     - Worst hold (ps)
     - Hold TNS (ns)
   * - Without insertion delay
     - 223 / 440 / 577
     - -76.0
     - -206.3
     - -113.9
   * - With insertion delay
     - 292 / 564 / 646
     - +207.1
     - -81.3
     - -157.6

Without the insertion delay the partitions' registers are clocked about 250
ps after the top's, and their input pins' hold (164 ps in the view) fails by
206 ps. With it the tree adds delay buffers ahead of the top's registers, and
what fails is hold at the input ports: their minimum input delay is 0 at the
mean arrival (the specification's port limit), and port registers clocked
after the mean need delay on each input bit.

The first flow run with the tree then stopped in hold repair with the
platform's buffers::

    [INFO RSZ-0046] Found 4523 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 7429 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Its setup repair had also chased ``scan_en`` (-1,587 ps to a partition's
pin), which fans out to every scan flop and is timed at the functional
period only because the flow leaves it free. The flow now false-paths it
(neither sign-off mode times it), and hold repair may use the kit's delay
cells (``HB1xp67`` to ``HB4xp67``), which the platform's ``*xp*`` pattern
bars. The same placement then met setup with no repair and hold with 2,520
delay cells.

Global route
------------

The flow's global route with the tree spent over 20 minutes taking the
tree's non-default rule off clock nets one at a time, restarting its passes
after each (GRT-0273). Scratch routes of the same database with three
congestion passes, without the rule:

.. list-table::
   :header-rows: 1

   * - Adjustment on M5 to M7
     - M2
     - M4
     - M6
     - Total overflow
   * - 0.25
     - 368
     - 433
     - 2,079
     - 3,148
   * - 0.10
     - 72
     - 114
     - 1,153
     - 1,349

All the overflow is in the spine, most at its west end and over the two
column stages near x = 60 and x = 190 um. The tree is now built with
``-apply_ndr none`` and the top keeps 90% of M5 to M7, where few pins are
reached. M6 carries the spine's horizontal runs (capture bus, broadcasts,
merge chain) and is what remains crowded.
