top-eco1-1: the top's ECO and its sign-off on part-eco1-6
=========================================================

top-eco1-1 is ``make top-eco1``, ``make signoff-top-eco1
SIGNOFF_ECO1_THREADS=6`` and ``make signoff-own-eco1`` on the AMD EPYC
machine (15 cores, 47 GB), 2026-12-31 04:52 to 06:25 UTC, with part-eco1-6's
partition (``runs/part_eco1_6.rst``), whose own sign-off had failed
electrical on one pin. The run tried the top's side of ECO 1 before the
partition closes; it is not a release.

The stage
---------

``make part-eco1-views`` wrote the ECO partition's views, one corner a
session, and compared the LEF written from its database with release 2.0's:
pins, size and properties the same, and each obstruction within release
2.0's (up to 0.072 um inside). ``make top-eco1`` ran the flow's final report
on a copy of the released top database, which it wrote back unchanged (sha256
f4c12ae5... for both), streamed the GDS with the ECO partition merged into
all six copies, and rebuilt the chain report: core chain 2 of the partition
is 1,444 to 1,455 flops, and top chains 1 to 7 each gain 11 flops with their
inversion parity flipped.

Sign-off
--------

``signoff run signoff/abarb_top_eco1.toml -j 6``: **SIGNOFF FAIL**, 28
checks passed, frozen open, levels failed (the partition's report says
FAIL), record not written (the run had no ``--record``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack at SS, through the partitions' views
     - +26.8 ps
   * - Hold slack
     - +3.0 ps
   * - Single unit, records in 2,000 cycles
     - 1,000
   * - Power
     - 293.6 mW
   * - Mutants caught
     - 26 of 30, 18 of 20 in control logic

Macros pass with release 2.0's LEF, which the top's layout was made with. A
trial run on part-eco1-5's views had failed it on the obstructions of the
ECO's own LEF. The frozen check stops with "frozen.start is the final layout
itself"; it stands as a ``tool:`` row in ``signoff/pending``, and ``make
top-eco1-unchanged`` stands in for it. The top's mutant survivors are 1
(bit 6 of the revisit's unit), 4 (a counter's clear in its clock gate's
enable), 7 (a kept ``expected`` bit, as the partition's 20), 28 (line B's
blocked flag, as release 2.0's), 92 (the revisit's issue constant) and 102
(a drain head bit); no test for 1, 4, 92 or 102 has been written.

The project's own checks
------------------------

``make signoff-own-eco1`` ran every step with none failed:
``top-eco1-unchanged``, the checks and their bad cases on both ECO
databases, flat timing (setup +6.2 ps at SS and hold +3.0 ps at FF in the
functional mode, no violator), scan shift through the partition's 5 chains
(5,598 flops) and the top's 9 chains (46,480 flops) with their bad cases,
the top's ECO cases (moved pin, lowered obstructions, moved port, stale
report, routed database as reference, released GDS), the hand-off views and
the abstract check of the partition's views with its three bad cases.

What is open
------------

- All of it again on part-eco1-7, with ``--record`` for the release.
