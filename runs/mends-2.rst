.. ===========================================================================
.. mends-2.rst : map update writes into a read slot, tests
.. ===========================================================================

=========================================================
Run mends-2: map update writes into a read slot
=========================================================

The mend of review row M1 gave a slot its slot report when a DRS flag was
written into it after an occasion report had read it. The cause was
wider than DRS writes: the sequencer cleared a slot's reported flag only
for an effective DRS write, and the read-modify-writes of a map update
left it set. A burst edge or DCI field that an update wrote into the
current slot after that slot's last report read was therefore cleared
unseen when the slot ended before the next read (review row M6). With
occasions 48,000 cycles apart, a slot end falls between an update at
cycle 46,000 and its report read at 47,995 about once in 25.

This record gives the tests, run on the RTL before the mend (commit
fe63cc3) and after it (4390b23, with the bench reference of 93da13c).

Mend
====

The sequencer marks an update write in the scan cycle that chooses it,
against the slot that the write addresses, through the same compares
with the current slot and the ended slot that a DRS write takes. No
report read can start between that cycle and the write. The model marks
every write into a read slot in ``set_word``. Its records of the 16
earlier cases did not change (``generate.py --check``, 16 passed before
the new case was added).

Tests before and after
======================

The new case ``update_after_read`` holds two slots. In slot X, occasion
A lacks subband 1 and reads X; occasion B, 48,000 cycles later, has
every CCE lit and a DCI that passes, and X's strobe comes 1,291 cycles
after B's update and 704 before B's read. Slot Y repeats it with the
later occasion 3,000 cycles behind the earlier one, its only candidate
abandoned, so the update writes a burst edge alone. The script checks
the port cycles, the record kinds and the fields of both slot reports.

.. table:: Tests on the RTL before and after the mend

   ====================================  =======================  =======================
   Test                                  Before (fe63cc3)         After (4390b23)
   ====================================  =======================  =======================
   Bench case ``update_after_read``      FAIL, record 7 is B's    PASS
                                         occasion record of
                                         slot 6, not the slot
                                         report of X
   Bench, the 16 other cases             not run                  PASS (all 17 cases,
                                                                  58 s)
   Map unit bench, two-state             not run                  22,209 passed
                                                                  (93da13c)
   Map unit bench, four-state            not run                  22,191 passed
   ``update_after_read`` fault planted   bench FAIL; unit bench   not applicable
   on the mended RTL                     91 failed
   ====================================  =======================  =======================

The map unit bench's reference followed the old rule, so on the mended
RTL it first reported 80 failures, each a slot report it did not
expect. Its map update now marks the current slot when it writes into
it after the slot's last report read, as the interface specification,
section 7.3, states.

The case script was also seen to fail on two spoiled copies of the
model: with the update's writes not marked (the record kinds differ, 19
records for 25) and with burst edges alone not marked (22 records, the
slot report of Y missing). Its stimulus and records are the same at
L = 2.

Not run
=======

The case was not run at gate level: like the other cases beyond the
bench's twelve runs it runs at RTL, in the sign-off's coverage and
mutants checks and in ``make bench-cases``.
