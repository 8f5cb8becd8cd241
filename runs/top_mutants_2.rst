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

MBIST with planted faults
-------------------------

The bench's MBIST run then gained three runs without a core reset in between: a stuck-at-1 bit planted
in engine 3's landing bank 1 (macro 13, word 37), one in matrix macro 1 (macro 17, word 200) with a
second start requested during that run, and a clean run. Each must give the exact status (macro and
address) within 8,192 + 2,000 cycles, and every status read must name one of the 21 macros and an address
inside it. The macro models read the planted macro number, word and bit from a package of their own
(``sim/macros/ecr_macro_faults_pkg.sv``), which the bench sets, and force that bit to 1 on every read
of the word. A first version bound a module of the bench into the models; the sign-off design check
failed it as a bench that reaches inside the design, and it was replaced before landing. The second run failed on the RTL: the ignored mid-run request had cleared the top macros'
failure records, and MBIST reported pass (``status 00000003, expected 00019111``). The MBIST controller
was fixed at 0bd5a27 with that run as the reason.

The coverage and mutant checks were run alone on a clean clone at 0bd5a27 (``top_mutants_4``, 28
minutes). The draw was the same 30 and 20 mutants::

    PASS  coverage     3 of 3 items passed, 135 s
    OPEN  mutants      1 of 2 items passed, 1652 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

==================== ============= ==================
Run                  all (of 30)   control (of 20)
==================== ============= ==================
top_mutants_1        17            11
top_mutants_2        23            13
top_mutants_4        24            14 (passes)
top_mutants_5        24            14 (passes)
==================== ============= ==================

``top_mutants_5`` is the same check at c50d4c6, after the faults were planted through the models'
package and the bench gained its cases for the models' counterexamples (27 minutes, same draw, same
survivors).

Survivor 11 (engine 3's failing-macro register set at a start) and survivor 93 (the accepted start no
longer clearing the failing address) are now caught. The control draw meets its 70%. The draw of all
logic stays two short of 85%. We read its six survivors as follows, which is reasoning, not proof:

* 6 cannot change the result, because ``desc_last > 11`` depends on bits 3 and 2 only.
* 29 changes only the macro wrapper's observation term, which reaches no port in the RTL, where the scan
  outputs are tied low.
* 5 is unreachable: an ABANDON event marks no erasure, and every event that adds an erasure releases
  the landing set in the same decision.
* 2 lets the next event of a slot come one cycle earlier, and 23 delays engine 3's job port. The
  specification bounds neither.
* 25 loses an ABANDON register write only if it meets a matrix write cut short by an APB reset, a
  window of a few core cycles, which no APB access can reach at the specification's clocks. Read the
  other way, the RTL itself could lose such a write with a much slower core clock. That was not
  simulated, and it stands as a weakness in the README.

After the APB change of 45eeb0d
-------------------------------

The CI dry run on a clean clone of 56cb278 (``top_mutants_7``, 29 minutes) caught 23 of 30, one fewer.
The new survivor is 7: the test-mode bypass of ``u_apb_reset`` stuck at 1, so that the APB slave leaves
reset as soon as ``presetn`` rises. With the response now registered, the resets run's access over the
release of ``presetn`` completed on edge 2 with the mutant, inside the 2 to 4 that the run allowed,
against edge 4 on the RTL. The slave leaves reset two or three cycles after the pin rises and its
response follows one edge later, so the run now expects edge 3 or 4 (de502b9). It fails with the mutant
planted by hand (``test_mode`` of ``u_apb_reset`` tied to 1 in a copy of the RTL) and passes on the RTL.
The score on de502b9 is in runs/runs.csv (``top_mutants_8``).
