.. ----------------------------------------------------------------------------
.. ci_function_memory.rst : memory of the function steps in CI
.. ----------------------------------------------------------------------------

========================================
CI Function Steps (memory of the proofs)
========================================

1 Failure
=========

The CI run on a clean checkout at commit 90acc23 failed in two steps,
function-comb_top and function-comb_rp, after 2,873 s. The partition's step
ended with the coverage check failed, while its bench, mutants and design
checks passed::

    SIGNOFF FAIL comb_rp (not signed off): 4 passed; failed: coverage; ...

The same steps, repeated alone on a fresh clone with an empty home folder,
passed. CI prints only the end of each log, so the failing item itself was
not seen.

2 Cause
=======

The mutant check of the top starts two proofs on the flattened top at the
start of the check, one for equivalence and one for differences that no
output uses, beside the bench runs. Each proof grew past 25 GB. On a fresh
clone the memory in use reached 48.0 GB of 47 GB eleven minutes into the
step, the machine stopped answering for six minutes, and the kernel then
killed one proof. An earlier fresh-clone run at commit 9cb3cf0 had failed
the same way, when a bench run repeated by the mutant check failed during
the stall (``run test=reset_lane of comb_tb passed once and then did not``).
A proof that is killed or that runs past its time counts each survivor as a
survivor, so the check's result did not depend on the proofs, but the stall
did break bench runs and the steps after them.

3 Fix
=====

Every process of the two function steps is held to 16 GB of address space
(``ulimit -v`` in the Makefile). A proof on the flattened top then stops at
once with an allocation failure, no stall follows, and its survivors count
as survivors, which is the stricter reading. The partition's own proofs stay
well under the limit and still run.

The top's step on a fresh clone before and after is compared in the next
table.

==========================  =======================  ======================
Figure                      before (no limit)        after (16 GB a process)
==========================  =======================  ======================
wall time of the step       19 min 08 s              9 min 45 s
largest process             25.8 GB                  15.3 GB
memory in use, worst        48.0 GB, 6 min stall     under 25 GB
proofs                      one killed, one timed    both stopped at the
                            out at 15 min            limit
mutant check                pass, 6 survivors        pass, the same 6
==========================  =======================  ======================

4 Not checked
=============

The whole sign-off runs (``make signoff``) are not held to the limit,
because their layout checks need more than 16 GB. Their mutant checks can
still meet the stall, and were seen to pass with one proof killed.
