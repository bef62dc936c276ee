ECO 1 testbench: DROP_TAG against the reference model, and three mutant draws
=============================================================================

eco/tb.patch extends the locked testbench for the DROP_TAG register of release 1.1 without a new
run: the unsolicited and dropped_saturation runs check DROP_TAG against the reference model,
whose own VALID is compared with DROPPED in every core cycle, and every read of DROPPED is
followed by a read of DROP_TAG. Rows T-6 to T-12 of doc/design_review.rst give each hazard. The
runs below were made with ``signoff run signoff/shimmy_ilv_eco1.toml --only ...`` on the
patched copy, each with its own ``--out`` under a separate build folder; their names are those
folders.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - What ran
     - Result
   * - eco_bench
     - lock, design, bench on the patched copy (first testbench patch)
     - pass, 12 of 12 runs
   * - eco10_bench
     - bench with only the testbench patch, on the 1.0 RTL that has no DROP_TAG
     - fails as it must: ``DROP_TAG reads 00000000 with DROPPED 1 (cycle 350)`` in
       unsolicited, ``... with DROPPED 65000`` in dropped_saturation
   * - ecobad_bench
     - bench with the RTL patch and tests/cases/bad_drop_tag_clear_cycle.patch (the clear
       left out of the tag's capture)
     - fails as it must: ``clear met by drops at offset 0: DROP_TAG reads tag 1aa, expected
       one of 160``; the same case now runs in ``make check-cases-eco``
   * - eco_mutants
     - mutants and coverage, default draw
     - lines 401 of 401, branches 187 of 187, mutants 30 of 30, control 20 of 20
   * - eco_mutants_seed2
     - mutants, ``--seed 2``
     - 26 of 30 and 19 of 20: survivors in the new logic (lane 2's captured slot bit 1 stuck
       at 0) and in 1.0's logic (read data bit 16 of the register port, the register reset
       synchronizer's test-mode bypass, lane 0's arbiter match 16, lane 0's ``advance`` into
       ``slot_issued``, the sequencer's STOP wait)
   * - eco_bench_t11c
     - bench on the final testbench patch: every lane's tag read back with slots 0x55 and 0x2A,
       ``reg_rdata`` held while ``reg_ack`` is high, an arbiter history for lane 0, a stale
       return to each of the 512 slots, the STOP and BIST closures of the request port timed
     - pass, 12 of 12 runs, 80,635 cycles (73 us) in 3.1 s of simulation
   * - eco_mutants_t11b
     - mutants, default draw, final testbench patch
     - 30 of 30 and 20 of 20
   * - eco_mutants_t11b_seed2
     - mutants, ``--seed 2``, final testbench patch
     - 29 of 30 and 20 of 20; the test-mode bypass of the register reset synchronizer survives
   * - eco_mutants_t11_seed3, eco_mutants_t11b_seed3
     - mutants, ``--seed 3``, before and after the tests for its survivors
     - 5 survivors, then 30 of 30 and 18 of 20; channel 5's ``mem_rsp_ready`` one cycle early
       after the region's reset, and bank 6's queue read flag left set by reset or flush,
       survive

The three survivors that stay are listed with their reasons in rows T-11 and T-12: the bypass
acts only with ``test_mode`` high, which the specification leaves free outside shift; the
interface bounds ``mem_rsp_ready`` after reset on channels 0 to 3 only, and a return taken a
cycle early is dropped and counted as any unowed one; and no input was found that reaches a
difference in the queue's read flag, which rests on a reading of the RTL since sign-off's proof
did not finish. The whole sign-off run e03 ran the bench, coverage, mutants (default draw) and
the gate-level runs on the ECO's netlists with the testbench patch of commit 1f26938, before the
tests for the second and third draws: all passed. The final patch runs in the whole sign-off of
release 1.1 (the clean-clone run s13). Its last commit after the draws only rewords a comment.
