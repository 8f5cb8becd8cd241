Tracker retiming and the workload rate
======================================

The tracker's decide stage was retimed for the clock (commits 2720e11, 11f518a and e3270be): the free
landing set and the arbiter's pick became registered choices. The workload run of the testbench
(``tb/run.sh +test=workload``, four engines decoding four-erasure stripes of two segments at full
ingress) then read far more cycles a segment, and a gate-level run of the sign-off command found the late
run failing from one random start (seed 3).

Causes
------

The arbiter's pick was made a cycle before the engine's sets requested again. An engine's sets request
once its pacing counter reaches zero, 8 cycles after a grant, so each engine got a survivor read every 9
cycles at best, and the 12 reads of a segment set took about 108 cycles against a 96-cycle decode. Of the
gaps under 20 cycles between reads to one engine, 1,529 of 1,605 were 8 cycles before the retiming and
1,220 of 1,270 were 9 cycles after it.

The free-set choice skipped the set that it had offered in the cycle before. With one suitable set free,
that set was offered only every other cycle, and in between the decide stage could be handed a set of an
engine whose job register was held. A claim there waits behind that job for as long as it takes. A new
tracker unit test (``claim_open_set``) showed two degraded reads ending without a record this way.

The late run's failure at seed 3 came from a pick that left out the engine granted in the same cycle
(e3270be), which was taken back in 534e320. With the fixes below the late run passes from random starts
at seeds 1 to 24, and errors, multiseg, reuse, workload and stress at seeds 1 to 4. In that run the
degraded table stayed full for about 4,000 cycles, and slots waiting for an entry are served lowest slot
first within each group of 16, so a long full table can still end reads at the abandon deadline. That
weakness stays listed.

Fixes
-----

* bb9ecd5: the chosen free set is offered in every cycle and withdrawn only while the claim in the decide
  register holds it.
* e6e3c53: the landing-set table flags sets whose pacing ends in the next cycle, and the arbiter counts
  them when it registers its pick, so reads to an engine leave 8 cycles apart again.

Each path stays a register. Synthesis of the tracker alone (slow libraries, 714 ps, port delays left
out) read -153 ps before repair at 8e55abd and -176 ps after e6e3c53; the paths that the fixes touch read
between -13 ps and +70 ps, and the worst paths (bypass selects into the set view) are unchanged.

================== =============== =====================================================
Commit             segment_cycles  Note
================== =============== =====================================================
66c2942            111             before the retiming
e3270be            142             retimed; fails the late run at seed 3
534e320            156             e3270be's pick taken back
bb9ecd5            152
e6e3c53            106             108 to 111 from random starts
================== =============== =====================================================

Not run: the Murphi models after these changes (neither changes a protocol rule).
