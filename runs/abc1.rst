=====================================================
abc1: ABC's status 134 while mapping the top module
=====================================================

Every synthesis run logs one warning while ``abc_new`` maps the top module, after each wrapped
arithmetic operator has been mapped without one::

    21.74.4. Executing ABC9.
    Warning: ABC: execution of command ""/usr/local/bin/yosys-abc" -s -f /tmp/yosys-abc-VVme9f/abc.script 2>&1" failed: return code 134.

The run repeated synthesis in a scratch folder with release2's settings, keeping ABC's working
folder and output for each call. Canonicalization gave RTLIL byte-identical to release2's, and
synthesis gave the same 72,822 cells and 17,539.56 um2 in the top module, with the same warning
on the same call (one of 93).

1. Cause
========

ABC ran the whole mapping script, reported the mapped network and wrote its output. It stopped
on the next command, ``&verify``, which Yosys appends after the write::

    + &ps -l
    input : i/o = 13799/ 26750  and = 167417  lev = 39 (3.13)  mem = 5.87 MB  box = 61  bb = 0
    + &write -n /tmp/yosys-abc-wd636z/output.aig
    + &verify
    yosys-abc: /.in/yosys/abc/src/aig/gia/giaTim.c:799: void abc::Gia_ManDupCollapse_rec(...): Assertion `Gia_ObjIsAnd(pObj)' failed.
    Command terminated by signal 6

Status 134 is 128 plus SIGABRT. Peak memory was 145 MB and ABC's time 164 s, so no limit was
involved. ``&verify`` expands each of the 61 boxes (the wrapped operators) from the box logic
in the input file, and aborts on the input alone (``read_box``, ``&read``, ``&verify``), before
any mapping command. In that file 37 of the 61 boxes have logic that reads inputs beyond the
box's own input count, and instances of one operator type get different functions, so the
expansion meets an input with no driver. Where Yosys's ``write_xaiger2`` writes the box logic
out of line was not traced.

2. Effect on the netlist
========================

When ABC returns an error but has written its output, Yosys warns and reads that output. No
pass after ``abc_new`` maps logic, and release2's netlist holds no Yosys internal gates. Its top
module is therefore ABC's complete mapping, and sign-off's equiv and rtl checks are the proofs of
it, as for every other module.

A rerun from the design saved just before ``abc_new``, with the Yosys scratchpad variable
``abc9.verify`` set to 0, ended with status 0 and wrote a byte-identical netlist, as the table
below shows.

================================ ===================== =====================
Figure                           As in the flow        ``abc9.verify`` 0
================================ ===================== =====================
ABC status on the top module     134, warning          0
Top-module cells                 72,822                72,822
Top-module area (um2)            17,539.56             17,539.56
Netlist                          reference             byte-identical
Time, peak memory                11:08, 0.92 GB        11:14, 0.92 GB
================================ ===================== =====================

The setting is not taken into flow/synth.tcl. It removes only a self-check that cannot run on
this design, and changing the synthesis script would rebuild every stage of a release for an
identical netlist.

3. Not checked
==============

* The fault in the box logic that Yosys writes was located by its symptom only.
* ABC also prints "Tim_ManGetCiArrival(): Input arrival times of the box are not up to date!"
  17,240 times during the five ``&if -g -K 6`` steps of the top module, so its delay view across
  the operator boxes in those steps may be wrong. Its effect on the netlist's timing was not
  measured.
* No equivalence check was run on the scratch netlists. They are byte-identical to the netlist
  that release2's sign-off checked.
