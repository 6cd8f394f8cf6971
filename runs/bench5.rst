===============================================================
bench5: proofs that survivors 12, 18, 95 and 107 change no port
===============================================================

Bench4 left the four default-seed survivors of the mutant check with proofs of parts. This
record adds the missing parts, for 95 and 107 in section 1, for 18 in section 2 and for 12 in
section 3, and the runs of the proof script that check them. The sign-off mutant check still
reports all four, because its own equivalence proof gives up after about a minute on a design
of this size.

1. Survivors 95 and 107
=======================

1.1 Model
---------

``tests/formal/gram_factor_miter.sv`` joins the Gram former miter of bench4 section 6 and the
factor loop miter of section 7 as ``cqi_engine`` joins the units. It holds the channel ring,
the Gram former and its ``off_done`` variant, and two copies of ``factor_unit`` and
``factor_store``. The reference Gram former feeds the first factor copy and the variant the
second, and each factor copy returns its own ``g_ready``. The factor side is reset by
``rst | flush`` as in the engine. Every other input comes from the rest of the block and is
shared and free. The Gram and factor clocks are one clock in the model, because the engine
gates both with the same enable and force. The ring macros read free data, and the factor
macros use the model of section 7. The arithmetic units of the factor loop are cut and tied
as in ``factor_miter``, by the proof ``factor_latency``.

Every helper assertion of the two miters is an obligation of the joined run, and the
properties of ``off_done_check`` are assumed as in ``off_done_miter``. The outputs that reach
the rest of the block (``ring_full``, ``ring_wr_busy``, ``s_valid``, ``s_l_re``, ``s_l_im``,
``s_r`` and ``s_tag``) must be equal in both copies in every cycle, valid or not.

``gram_factor_gram`` and ``gram_factor_loop`` prove the same model in two halves. The Gram
half drops every factor-side constraint and assumes ``g_ready`` equal up to the previous cycle
only. The factor half assumes every Gram-side assertion up to the current cycle. Together
they give the joined result by induction over the cycles, which is an argument, so the joined
run is the result and the halves are a shorter cross-check.

``tests/formal/gram_factor_ports.py`` checks the cut. It reads ``cqi_engine`` with the ring,
the Gram former, the factor unit, the factor store and the clock gate as black boxes, lists
every net between those units and the rest of the block, and fails when an output among them
is not compared by an assertion in every cycle after the first, when a net between the units
is wired differently in the miter, when an input from the rest of the block is not one shared
free input of the miter (``unit_clear`` must be the same OR of the same inputs), or when the
two unit clocks do not come from clock gates with the same inputs. It failed on three altered
inputs, each as expected::

    f_l_re[15:0] driven to scan_out                 u_factor.f_l_re NOT COMPARED
    u_factor.rst tied to rst instead of unit_clear  not one free input
    the s_tag assertion removed from the miter      u_fstore.s_tag NOT COMPARED

1.2 Results
-----------

Run proofs1 (``PROOF_ONLY`` naming the tasks of survivors 12, 95 and 107 that do not change
in this record, six jobs) gave the lines below.

::

    PROOF PASS mapper_idle (3 s, as expected)
    PROOF FAIL mapper_idle_wrong (4 s, as expected)
    PROOF PASS off_done_check (7 s, as expected)
    PROOF FAIL off_done_check_wrong (16 s, as expected)
    PROOF PASS off_done_miter (566 s, as expected)
    PROOF FAIL off_done_miter_wrong (69 s, as expected)
    PROOF PASS factor_latency (15 s, as expected)
    PROOF FAIL factor_latency_wrong (15 s, as expected)
    PROOF PASS factor_miter (310 s, as expected)
    PROOF FAIL factor_miter_wrong (42 s, as expected)
    PROOF PASS gram_factor_miter (1642 s, as expected)
    PROOF FAIL gram_factor_miter_wrong (75 s, as expected)
    PROOF PASS gram_factor_gram (644 s, as expected)
    PROOF FAIL gram_factor_gram_wrong (64 s, as expected)
    PROOF PASS gram_factor_loop (93 s, as expected)
    PROOF FAIL gram_factor_loop_wrong (27 s, as expected)
    PORTS PASS gram_factor

The joined run ends in ``successful proof by k-induction`` at depth 3. Its first trial took
1854 s, over the script's default limit of 1800 s, so the task has a limit of 3600 s of its
own. The wrong twins are listed below.

======================== ================================================ ===================
Task                     Wrong property                                   Result
======================== ================================================ ===================
gram_factor_miter_wrong  stale words never enter the factor input         FAIL step 14
                         registers
gram_factor_gram_wrong   the off-diagonal banks are equal in every cycle  FAIL step 13
gram_factor_loop_wrong   as gram_factor_miter_wrong, Gram side assumed    FAIL step 14
======================== ================================================ ===================

In the trace of ``gram_factor_miter_wrong`` the variant's extra write comes at Gram steps 6
and 8, and the assertion fails when the idle factor loop loads the stale words. The proof
therefore sees the mutant's effect inside the subsystem, and shows that it ends there.

1.3 What the proofs show
------------------------

With the Gram former replaced by its ``off_done`` variant, the ring, Gram former, factor unit
and factor store drive every net to the rest of ``cqi_engine`` exactly as the RTL does, in
every cycle, for every sequence of the inputs that the rest of the block gives them. The rest
of the block is the same logic in the RTL and in the mutant and reads the subsystem only
through those nets, as the ports check shows, so the block's ports are the same in every
cycle. This last step is the usual induction over the cycles of two equal machines with
equal inputs, and was not run as a proof of its own.

2. Survivor 18
==============

The clamp proof on the full lanes (``clamp_off_diagonal``) needs a bound on sums of products,
which a bit-level engine does not find. The bound was split into parts, each checked by the
tool that suits it.

2.1 Parts
---------

The parts are listed below, from the bit-level operand products to the clamp.

================== ====================================================== ===================
Task               What it shows                                          Tool
================== ====================================================== ===================
clamp_rows         Each 12 x 12 block of Baugh-Wooley rows sums to        Verilator, all
                   x * y - K (K = 2^12 - 2^23), and the extra row is      2^24 operand pairs
                   the sign extension of ``extra``
clamp_compress     Each ``gram_compress`` tree (24, 25 and 8 rows) keeps  ABC ``dprove``,
                   the row sum modulo 2^27, level by level, and the tree  level by level
                   equals its chain of levels
clamp_lane         A target of L steps sums to its start value (8 K,      smtbmc yices,
                   plus ``sigma2`` on a diagonal's real side) plus the    k-induction 8
                   row totals of its steps, modulo 2^27, with the
                   compressor outputs cut to free values of the same
                   row sum
clamp_bound        For integers, 2 abs(Im(conj(p) q)) <= abs(p)^2 +       z3, 10 lemmas
                   abs(q)^2 a row; over four rows abs(Im) is at most the
                   larger diagonal with ``sigma2`` >= 0; the 27-bit and
                   26-bit sums are exact; ~q = -q - 1; 27'h400_8000 = 8 K
clamp_off_bound    In the Gram former, with the lane sums cut to free     abc pdr
                   values, each off-diagonal sum of lane 1 is paired
                   with its two diagonals (its steps 4 + 4t to 7 + 4t,
                   no column load between the reads), and under the
                   bound on paired sums the clamp never acts on a write
                   within the rank
================== ====================================================== ===================

The column registers change only on ``rd_valid`` and the ring is read once a TH, so no
assumption on the ring's contents is needed.

2.2 Results
-----------

Run proofs2 (``PROOF_ONLY`` naming the clamp tasks and the scripts, four jobs) gave the lines
below, and exited with status 1 for the undecided task.

::

    PROOF PASS clamp_off_bound (40 s, as expected)
    PROOF FAIL clamp_off_bound_wrong (63 s, as expected)
    PROOF FAIL clamp_off_rank_wrong (65 s, as expected)
    PROOF FAIL clamp_off_pairing_wrong (245 s, as expected)
    PROOF PASS clamp_lane (319 s, as expected)
    PROOF FAIL clamp_lane_wrong (9 s, as expected)
    PROOF PASS clamp_diagonal (4 s, as expected)
    PROOF FAIL clamp_diagonal_wrong (3 s, as expected)
    PROOF UNDECIDED clamp_off_diagonal (1800 s, expected pass)
    PROOF PASS clamp_bound (0 s, 10 of 10 unsat, as expected)
    PROOF FAIL clamp_bound_wrong (0 s, 3 of 3 sat, as expected)
    PROOF PASS clamp_compress_24 (12 s, as expected)
    PROOF PASS clamp_compress_25 (16 s, as expected)
    PROOF PASS clamp_compress_8 (2 s, as expected)
    PROOF FAIL clamp_compress_24_wrong (3 s, as expected)
    PROOF FAIL clamp_compress_25_wrong (3 s, as expected)
    PROOF FAIL clamp_compress_8_wrong (0 s, as expected)
    PROOF PASS clamp_rows (166 s, as expected)
    PROOF FAIL clamp_rows_wrong (0 s, as expected)

The wrong twins are listed below.

======================== ================================================ ===================
Task                     Wrong property                                   Result
======================== ================================================ ===================
clamp_off_bound_wrong    the bound one above the larger diagonal          FAIL step 19
clamp_off_rank_wrong     the row just above the rank included             FAIL step 19
clamp_off_pairing_wrong  a column load counted one cycle early            FAIL step 26
clamp_lane_wrong         rows taken one cycle late                        FAIL step 4
clamp_compress_*_wrong   a carry counted at its own weight                SAT in each tree
clamp_rows_wrong         K + 1                                            fails at x = y = 0
clamp_bound_wrong        tightened bounds and a start value of 7 K        3 of 3 sat
======================== ================================================ ===================

The trace of ``clamp_off_bound_wrong`` shows the bound is tight: a paired sum of 2^25 against
a larger diagonal of 2^25 - 1, at a shift of 8, makes the clamp act. The full-lane task
``clamp_off_diagonal`` stays in the script, undecided, as before.

2.3 What the proofs show
------------------------

Joined, the parts show that the positive clamp of lane 1's imaginary rounder never acts on a
write within the rank, so the mutant, which changes the rounder's result only where that clamp
acts, writes the same bank words as the RTL. The Gram former's outputs and the block's ports
are then the same. The joins were worked by reading, not by a tool: that the lane's operands
and windows in ``clamp_lane`` are those that ``clamp_check`` asserts in the Gram former, that
substituting the row-block and compressor results into the lane sum and cancelling 8 K gives
the integer sums of ``clamp_bound``, and that each row block depends only on its own operand
pair. The exhaustive sweep drives the four blocks with related operands, so it would not see
a dependence between blocks.

3. Survivor 12
==============

Bench4 section 8 stated the quiet condition behind the closed mapper gate over the whole of
``cqi_engine`` (``quiet_gate_closed`` in ``tests/formal/quiet_engine.sv``), backed by helper
assertions, and ABC's PDR left it undecided. The model is unchanged: the register port cut to
free outputs, ``scan_en`` and ``test_mode`` tied low, the clock gates as enables, free macro
read data and a reset in the first cycle.

3.1 Helpers in groups
---------------------

Helpers were added for the ingress (seven, on the frame position, the final frame, the skid
buffer and the stop) and for the quantizer (eleven, on its items in issue order from the
operand stage to the result stage, its slots and records, and the last item), and
``entry_next`` was corrected to allow for an ingress that is done. There are now 83 helpers
besides the main property, against 65 in bench4. With it they are split into five groups of 43, 23,
2, 15 and 1 (the last is ``quant_items``), with ``quiet_gate_closed`` in group 1.
A task with ``QUIET_GROUP`` set proves the helpers of its group by k-induction and assumes
that every helper of every group held in the cycle before. The register behind that
assumption powers up free, so it says nothing about the first cycle. By induction over the
cycles the five tasks together give every helper in every cycle. With ``QUIET_GROUP`` unset
all helpers are proved in one task, which is the ``quiet_gate`` task of bench4, kept as it
was.

3.2 Results
-----------

Run proofs3 (``PROOF_ONLY`` naming the quiet tasks, eight jobs) gave the lines below.

::

    PROOF PASS quiet_group1 (38 s, as expected)
    PROOF PASS quiet_group2 (58 s, as expected)
    PROOF PASS quiet_group3 (348 s, as expected)
    PROOF PASS quiet_group4 (35 s, as expected)
    PROOF PASS quiet_group5 (51 s, as expected)
    PROOF FAIL quiet_group_wrong (38 s, as expected)
    PROOF UNDECIDED quiet_gate (1800 s, expected pass)
    PROOF FAIL quiet_gate_wrong (39 s, as expected)

The run exited with status 1 for ``quiet_gate``, the single PDR task, which was undecided
again. Each group task ends in ``successful proof by k-induction`` at depth 2.

``quiet_group_wrong`` is group 1 with the flush left out of the gate enable, under the same
assumption. Like ``quiet_gate_wrong``, whose failure bench4 traced to the flush cycle of an
abort taken in SETUP, it fails at step 5, so the group assumption leaves a failing trace of
that depth reachable.

3.3 What the proofs show
------------------------

In functional mode the mapper and MI store are quiet in every cycle where the RTL closes the
mapper gate, and ``mapper_idle`` shows that an edge taken while they are quiet changes no
register, macro word or output of either unit. The mutant gives them exactly those edges, so
by induction over the edges it changes no port of the block. That join is an argument, and
was not run as one proof.

4. Not checked
==============

* The sign-off mutant check still reports 12, 18, 95 and 107 as survivors at the default seed
  (28 of 30 and 18 of 20). Its own proof gives up after about a minute.
* Every join between tasks is an argument: the two halves of ``gram_factor_miter``, the
  ``off_done_check`` and ``factor_latency`` lemmas used as assumptions, the parts of section 2,
  the five quiet groups, and the last step from the compared nets to the ports.
* Every model starts with a reset in the first cycle. The sign-off check's start from zeros
  without a reset is not covered.
* The quiet proofs cover the functional mode only. After a scan shift without a reset the
  state is arbitrary and the helpers need not hold.
* Apart from the failing twins, which reach step 5 (quiet), 13 to 19 (Gram and clamp) and 14
  (composed), no cover shows that the assumed models reach a complete pass.
* The macro models of the proofs (factor macro, MI macro, free ring data) were written for
  them and compared with the kit's models by reading only.
* ``clamp_off_diagonal`` (full lanes) and ``quiet_gate`` (all helpers in one PDR task) stay
  undecided at 1800 s and stay in the script, which therefore exits 1.
* No twin aims at the ``tree_levels`` assertion of ``clamp_compress`` or at the operand
  assertions of ``clamp_check`` and ``clamp_lane``.
