top-place-1: first placement of the top, eight partitions
=========================================================

``make top-place`` with the abstract of the partition from part-place-1, on
four threads in about 18 minutes. The die was 451.44 x 440.10 um, with plain
channels of 9.97 to 10.23 um and a 60 um spine.

Timing at SS, ideal clocks, paths inside the partitions left out (the
abstract has only their port arcs)::

    setup WNS +79.1 ps, TNS 0; hold WNS +14.9 ps
    worst path: u_merge.grant[7] -> AND-OR bus -> u_merge.merge_data[26], arrival 1,038 ps

Two decisions came from this run.

Partition count. The top placed 38,480 cells and 16,532 taps and endcaps, far
above the 15,000 estimated (the merge buffers alone are 9,472 flops), and a
partition 21,357 cells and 2,903 taps. With about 3,000 hold buffers a
partition, the placed count projects to about 274,000 instances at 8
partitions, 242,000 at 7 and 210,000 at 6. Six is the nearest to 183,000, so
``PARTITIONS`` is 6 (768 units).

Spine. A scratch global route on M2 to M7 with two congestion iterations left
about 740,000 overflow on M2, M4 and M6. About 4,800 nets crossed the die's
centre line against about 2,700 usable tracks. Synthesis had built the merge
AND-OR bus as a tree, so about 2,400 terms of single buffers ran the length of
the spine. The bus is now written as a chain of one stage a column, kept
through synthesis, so that a cut across the spine carries about one record.
