Top, mutants after the bench was strengthened
============================================

The bench gained checks aimed at the 22 survivors of runs/top_mutants_1.rst, written from the
specification (tb/ commits from fbd3cbb to e8b569b): an APB access across the release of ``presetn``, the
decode of ``paddr[11:9]``, matrix entries spread 45 apart so that high tag bits are used, survivor beats
interleaved at every engine, slot reuse with the generation checked at every use, a stream of lost reads
each timed out within the deadline's tolerance, a read that lives past the 32,768th cycle, and every
slot drained after a fill. Each new check was seen to fail on a hand-made copy of the RTL with the
mutant's change.

The sign-off command's coverage and mutant checks were then run alone on a clean clone at e8b569b
(``signoff run signoff/ecr_top.toml --only coverage,mutants``), in 31 minutes::

    PASS  coverage     3 of 3 items passed, 119 s
    OPEN  mutants      0 of 2 items passed, 1852 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

==================== ============= ==================
Run                  all (of 30)   control (of 20)
==================== ============= ==================
top_mutants_1        17            11
top_mutants_2        23            13
==================== ============= ==================

Of the 14 survivors, our reading is that eight cannot change what the ports show, so they are
equivalent in effect (6, 25, 91, 95, 96, 99, 109, and 5, whose case is unreachable). Four only delay or
repeat work that has no bound in the specification (2, 23, 94) or act in test mode only (29). Two (11 and
93) show only when MBIST finds a fault, which needs a fault planted in a macro model during the bench's
MBIST run; that is the next test to write. These judgements are reasoning, not proofs, so the survivors
stay listed.

While writing these checks the bench found two faults of the frozen RTL, which were fixed at d92cb9c
with the bench's reuse run as the reason: with all 256 slots taken the splitter gave one slot to two
descriptors, and an abandoned read stayed in its slot's count of original reads. The check was run again
on a clean clone at 11f1241, with the fixes and the reuse run at 256 slots, in 29 minutes. It drew the
same mutants and gave the same result, 23 of 30 and 13 of 20, with the same 14 survivors.
