part-eco1-2: ECO 1 (the partition repairs) on the released partition
=====================================================================

part-eco1-2 is ``make part-eco1`` (``ECO1_PART_THREADS=6``) on release 2.0's
partition, rebuilt from synthesis in a clean clone on this session's machine
(AMD EPYC, 15 cores, 47 GB). The rebuilt ``6_final.odb`` has the checksum
that rebuild-intel-1 recorded (ea186f90...), so it is part-route-5's
database. The patches are ``eco/rtl_repairs.patch``,
``eco/model_repairs.patch`` and ``eco/tb_repairs.patch``.

Patch
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Patched synthesis against the released one
     - 20,981 cells against 20,614, 8,954.4 um2 against 8,907.1 um2
   * - Endpoints compared, changed before redrives
     - 12,469, 780 (758 on released registers)
   * - Released nets redriven, endpoints that follow from them
     - 30, 426
   * - Endpoints still changed, new registers, gates copied
     - 354 (332 on released registers), 11, 1,477
   * - Released cells swept
     - 901
   * - Core chain 2
     - 1,444 to 1,455 flops, the 11 new flops after
       ``u_seq_pipe.forward_state[23]``

Without redrives the patch copied 2,136 gates and reconnected 758 released
register pins, because the record multiplexer's select changes with the new
eligibility and every payload bit behind it was copied.

Tries
-----

Each try ran the stage up to the figures before routing
(``ECO_STOP_BEFORE_ROUTING``), except where it says so.

.. list-table::
   :header-rows: 1

   * - Try
     - Before routing (setup, hold SS / FF, after repair)
     - What stopped it, and the fix in the next try
   * - 1
     - -347.0 ps, +15.9 / +1.8 ps
     - ``ECO_REROUTE_PINS`` named the pin without the synthesis suffix
       (FLW-0726). The setup path ran from the ring node's frame register
       through a released net that the patch reused by its signature. Its
       cone holds a decode of a ring write that no random lane hits, so the
       two functions differ on a frame write. Nets with a constant-looking
       gate in their cone are no longer reused or redriven.
   * - 2
     - -40.2 ps before repair
     - S0's copied decrement of the sequence number behind the redriven
       select. Setup repair on new cells alone stopped with RSZ-3006 (a net
       with an untouchable load cannot be buffered), and sizing alone gave
       -51.7 ps.
   * - 3
     - +31.8 ps, +9.3 / +3.2 ps (72 cells added)
     - Setup repair may swap released cells for a twin of the same
       footprint. The full run then crashed in the incremental global
       route's ``updateDirtyRoutes`` (signal 11), with redriven nets first
       merged and destroyed and then, in a second run, taken over before any
       new cell connected. A second redrive of one signal left a buffer
       driving nothing once its loads were swept (FLW-0709).
   * - 4
     - as try 3
     - A global route over the released wires stopped with GRT-0116 at once.
       The stage now removes every signal and clock wire and routes the
       partition again from a full global route with the flow's layers and
       adjustments.

Routing
-------

Try 4 removed the wires of 24,103 nets and routed the partition again. The
global route finished without overflow. Detailed routing converged more
slowly than the flow's own route of part-route-5:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations, part-eco1-2
     - Violations, part-route-5 (flow)
   * - 0
     - 10,849
     - 8,160
   * - 1
     - 2,914
     - 1,104
   * - 3
     - 1,053
     - 58
   * - 5
     - 633
     - 26
   * - 10
     - 390
     - 4
   * - 12
     - 153
     - 3
   * - 16
     - 153
     - 7
   * - 17
     - 758
     - 2
   * - 18
     - 176
     - 2
   * - 20
     - not reached when the session ended
     - 0

The ECO's route stood at 153 violations for five passes and had not
converged by pass 18, so the stage did not reach its extraction rounds. Where
the violations lie (around the new cells or spread over the block) was not
read, since the router writes its report only when it ends. The machine also ran the release top's rerouting ECO (8 threads) and a CI
run beside it, so its passes took about eight minutes each against one to
two in the flow.

Function
--------

On the patched copy (``make eco1-src``):

* ``signoff run signoff/abarb_top_eco1.toml --only
  lock,design,bench,mutants,coverage``: every item passed (bench 16 of 16,
  coverage 3 of 3, mutants 2 of 2, 734 s). Bench figures: line rate 1,000,
  in-sequence latency 8, capture latency 3, single unit 1,000 records in
  2,000 cycles.
* ``make eco1-bench-before`` (the patched bench and model on release 2.0's
  RTL): ``overflow`` fails with the gap reports for 1,201 (counts 1 and 10)
  and ``same_unit`` with 993 records in 2,000 cycles, as they must.
* ``make model``: both Murphi models pass (244,438 and 2,513,695 states) and
  all twelve broken variants are caught, the four new ones among them.

Not run
-------

* The stage's extraction rounds, its final report and GDS, and
  ``signoff run signoff/abarb_part_eco1.toml``. The session ended first, so
  the ECO's frozen figures, its slack after routing and its ``[frozen]``
  exceptions (the 901 swept cells and the 11 new sinks) are not recorded.
* The top's ECO stage, ``abarb_top_eco1`` sign-off and the ECO versions of
  the project's own checks: release 2.0's top was still in its rerouting ECO
  in the clean rebuild beside this run.
* The protocol models' two new scenarios in ``tests/cases/murphi`` are not
  replayed by the bench.
