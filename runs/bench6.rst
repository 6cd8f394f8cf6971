==================================================================
bench6: the revision 2 bench on release 1.1's RTL and on its own
==================================================================

Revision 2 refuses a start whose SIGMA2 is 0 and reads 32'h4351_4902 from ID. The bench of the
patched copy (eco/revision2.patch) checks ID in every run, as each run's power-up reads every
register, and the ``ranks`` run now starts the new case bad_sigma0 with SIGMA2 written to 0,
expects SETUP_ERR and no report, and then runs it as generated, with SIGMA2 = 1, against the
model's report. The model refuses SIGMA2 = 0 in its setup check, and tests/test_model.py gains a
test of that rule. Regenerating the cases left every other case byte-identical.

Commands
========

The patched copy, then the bench on it, and the trial of the same bench on release 1.1's RTL
(eco/trial_rev1.json names the RTL of rtl/ with the bench and cases of the copy)::

    make eco1-source
    signoff run signoff/cqi_engine_eco1.toml --only lock,design,bench -j 3
    signoff run signoff/cqi_engine_eco1.toml -D design_file=eco/trial_rev1.json --only design,bench -j 3

Results
=======

The table gives the outcome of each configuration.

============================ ============================================ =========================
Design                       Bench                                        Coverage and mutants
============================ ============================================ =========================
Revision 2 (patched copy)    16 of 16, every run BENCH PASS, 52,804       lines 99.6%, branches
                             cycles                                       99.1%; 28 of 30, 18 of 20
Release 1.1 RTL, new bench   0 of 12 runs pass                            not run
============================ ============================================ =========================

On release 1.1's RTL every run stops at its first error, the ID read at power-up::

    BENCH FAIL [workload] t=49.337 ns: register 0x00 reads 0x43514901, expected 0x43514902 under mask 0xffffffff

With ``+verilator+error+limit+100000`` added to the ``ranks`` command, the run goes on and prints
15 misses. Besides the ID read they are all on bad_sigma0, which release 1.1 accepts::

    BENCH FAIL [ranks] t=9258.046 ns: bad_sigma0: ch_tready high
    BENCH FAIL [ranks] t=9425.337 ns: bad_sigma0 SETUP_ERR: STATUS 0x00000001 after 21 polls
    BENCH FAIL [ranks] t=9425.337 ns: bad_sigma0 reg_irq low with SETUP_ERR enabled
    BENCH FAIL [ranks] bad_sigma0 word 1: 0x00030c8c, expected 0x00030d7a

The later misses of that run (report words, a sticky status, the watchdog at 40,000 ns) follow
from the pass that release 1.1 ran with SIGMA2 = 0. The ``workload`` run with the same option
fails on the ID read alone. The other ten runs were seen to stop on the ID read only; a scratch
build of the same sources with every miss printed showed no miss in them beyond ID reads.

The survivors of the mutant check on the patched RTL are numbers 13, 18, 95 and 107. Number 13 is
the mutant that release 1.1 drew as 12: mutants.csv gives both the same change (clock_gate.sv
line 17, u_cg_factor.force_open stuck at 1). Mutant 2 inverts the AND of the setup check in pass_ctrl, which
now holds the SIGMA2 term, and is caught by ``control_reset``. No mutant on the SIGMA2 term alone
was drawn.
