=====================================
bench1: first functional sign-off run
=====================================

``signoff run signoff/cqi_engine.toml --only lock,design,bench,coverage,mutants`` on commit
9d4fe46 passed all five checks (SIGNOFF PARTIAL, since the other checks were not asked for).

::

    figures: bench_pass_cycles=52804 ...
    PASS  coverage     3 of 3 items passed, 85 s
    PASS  mutants      2 of 2 items passed, 310 s

Lines are 99.6% covered and branches 99.1%. Of 30 mutants over all modules 26 were caught,
and of 20 in control logic 18. The survivors are below.

========= ==================================================================================
Mutant    Place and change
========= ==================================================================================
5         rtl/square_normalize.sv:88, a bit of the guard mask of the squared magnitude
12        rtl/clock_gate.sv:17, a unit clock gate forced open
14        rtl/factor_store.sv:144, bit 0 of r_0 inverted while an output is held
18        rtl/gram_round.sv:56, the tie test of an imaginary Gram rounder stuck
95, 107   rtl/gram_former.sv:219, the completion flag of an off-diagonal entry
========= ==================================================================================

The bench compares 4-bit CQI values, so a change in the last bit of an intermediate value
rarely moves a report word. These survivors call for cases whose sums sit exactly on a
threshold. Mutant 12 only keeps a clock running and changes no output.

The workload takes 52,804 cycles from the first beat to the last report word, 71 cycles
under the limit.
