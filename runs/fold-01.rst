fold-01: release 1.3's patches folded into the source
=====================================================

Release 1.3 (86151bd) kept its RTL, constraint, model, bench and model unit test changes as four patches that
``make eco-sources`` applied to a copy. Commit d66ef08 applies the same patches in place and regenerates
tests/cases/ with the model (``python3 -B model/vectors.py tests/cases``), which adds ``saturated.hex`` to every
case. Nothing else changed in that commit.

Comparison with release 1.3's patched copy
------------------------------------------

``make fold-check`` extracts 86151bd, builds its patched copy with its own ``make eco-sources``, extracts the
fold commit and compares every file that the patches name and every file under tests/cases/ on either side:

::

   FOLD 12 patched files and 80 case files compared, 0 not equal
   FOLD PASS d66ef08 equals release 86151bd's patched sources

The check was seen to fail on the unfolded commit (``--fold 86151bd``): 36 files differ, the twelve patched ones
and the 24 case files that the patched model writes anew.

The synthesized netlist of the folded RTL (commit 302646d, whose rtl/ equals d66ef08's) was proved equal to
release 1.3's patched RTL, read from the patched copy of 86151bd, by the equivalence run of
``tools/equivalence/run.sh`` with that copy's files as the reference: EQUIVALENT, exit 0, in 10 s.

Tests before any other change
-----------------------------

On d66ef08, before the ECO left the main line:

========================================  ================================================  =======
test                                      result                                            time
========================================  ================================================  =======
``make bench`` (Verilator, 7.1428 ns)     12 of 12 runs BENCH PASS, bit-exact to the model  3.2 s
``make bench_sim`` (four-state)           12 of 12 runs BENCH PASS                          44.3 s
``make unit-tests``                       every unit bench TEST PASS, model checks OK       about 6 min
``make model-check`` (in unit-tests)      38 tests, OK (one expected failure, listed)
========================================  ================================================  =======

The expected failure is the model's listed round-trip miss at an engine width of 14, as before.

After these, commit 8d5beb9 removed eco/, the ECO's make include, the two ECO configurations and the patch-table
options of the floorplan, scan, spare and picture scripts, which return to release 1.2's form.
