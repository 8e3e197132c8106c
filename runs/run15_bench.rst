=====================================================================
Run 15: release 1.1 signed off again with the clear accounting trials
=====================================================================

What changed
============

Commit 3fac1ae adds to the bench's registers run 18 trials that account for every event across
a count clear (six a count), states the rule they check in the specification (Count clears) and
the interface description, and adds four hand-made mutants of the clear in
``tests/cases/clear_mutants`` with ``scripts/check_clear_mutants.sh`` (``make clear-mutants``).
The RTL, the flow and the layout are unchanged; only ``eco/error_clear_tests.patch`` changed in
release 1.1's sources.

How it was run
==============

A clone of 3fac1ae with ``build/`` a copy of run 14's build folder (its ``signoff/`` folder
removed), then ``make signoff THREADS=8 SIGNOFF_ARGS=--record``. The content stamps reran only
the copy of release 1.1's sources; synthesis and every layout stage were kept, so the final
database is run 14's, which is run 13's byte for byte in DEF and netlist. 28.5 minutes in all.

Result
======

::

    SIGNOFF PASS tmu: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed: four-state (44 samples), SLVT 19.93% of 67,581 cells, floorplan,
scan shift of all 16 chains (6,984 flops), and the frozen table against the ECO stage's reports.
The record wrote the same 14 figures that run 13 had written, so ``runs/signoff.csv`` is
unchanged. bench, gatesim (synthesized and final netlists, every run from three random starts
and all ones), coverage (100% of 476 lines and 189 branches) and mutants (30 of 30, 20 of 20)
passed with the new bench. Timing and layout figures are run 13's: setup +10.6 ps at SS, hold
+6.2 ps at FF, 409,695 um of signal wire, 104.9 mW, IR drop 1.71%.

The registers run printed::

    count clears: 45 trials, old count read up to 37.5 ns and cleared count first read up to 47.5 ns after the acknowledge (bounds 23 and 66 ns)
    count clear accounting: 18 trials, conclusive for ERR_OP 6, ERR_TAG 5, ERR_REPEAT 4

Hand-made mutants
=================

``make clear-mutants`` on this commit's patched copy (this project's machine, 3 min 47 s):

.. list-table::
   :header-rows: 1

   * - mutant
     - previous bench (1df4d74)
     - this bench
   * - drop_op_event: a clear sets ERR_OP to 0, dropping its own cycle's event
     - survived
     - caught: ERR_OP read 107 after its clear, expected 108
   * - drop_tag_event: the same for ERR_TAG
     - survived
     - caught: ERR_TAG read 121, expected 122
   * - drop_repeat_event: the same for ERR_REPEAT
     - survived
     - caught: ERR_REPEAT read 90, expected 91
   * - clear_late: the clear acts one cycle late, two cycles after the capture
     - survived
     - caught: ERR_OP read 107, expected 108

The copy without a mutant passed with both benches. The previous bench's copy was made by
applying ``eco/error_clear.patch`` and 1df4d74's ``eco/error_clear_tests.patch`` to ``rtl/``,
``model/`` and ``tb/``.
