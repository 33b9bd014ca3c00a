top-eco1-2: the top's ECO and its sign-off on part-eco1-7 (release 2.1)
=======================================================================

top-eco1-2 is ``make top-eco1``, ``make signoff-own-eco1`` and ``make
signoff-top-eco1 SIGNOFF_ECO1_THREADS=8 SIGNOFF_FLAGS=--record`` on the AMD
EPYC machine (15 cores, 47 GB), 2026-12-31 07:17 to about 08:20 UTC, with
part-eco1-7's partition (``runs/part_eco1_7.rst``, SIGNOFF PASS).

The stage
---------

``make part-eco1-views`` found the LEF written from the ECO's database
within release 2.0's (the same pins, size and properties, each obstruction
up to 0.072 um inside). ``make top-eco1`` wrote the released top database
back unchanged (sha256 f4c12ae5... for both), streamed the GDS with the ECO
partition in all six copies (``gds_block`` passes) and rebuilt the chain
report (9 chains, 46,480 flops).

Sign-off
--------

``signoff run signoff/abarb_top_eco1.toml -j 8 --record``: **SIGNOFF OPEN**,
29 checks passed, levels among them (the partition's report passes), frozen
open on its ``tool:`` row in ``signoff/pending`` (it stops on a final
database equal to its start); the figures were written to
``runs/signoff.csv``.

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

The project's own checks
------------------------

``make signoff-own-eco1`` ran every step with none failed:
``top-eco1-unchanged`` (the stand-in for frozen), the checks and their bad
cases on both ECO databases, flat timing (functional mode: setup +14.6 ps
and hold +9.5 ps at SS, hold +3.0 ps at FF, no violator), scan shift through
the partition's 5 chains (5,598 flops) and the top's 9 chains (46,480
flops) with their bad cases, the top's ECO cases, the hand-off views and the
abstract check with its three bad cases.

What is open
------------

- Frozen at the top, a ``tool:`` row, with ``make top-eco1-unchanged`` in
  its place.
- ``make signoff`` has not been run from a clean checkout on this release,
  so the byte-for-byte rebuild of ECO 1's databases is not shown.
- The top's mutant survivors of top-eco1-1 have no tests yet.
