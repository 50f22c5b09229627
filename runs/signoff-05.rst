signoff-05: the recorded whole run
==================================

With the DRC pending row removed, the whole sign-off command ran again on the
layout of run final-04 with ``--record``, which wrote the run's 23 main
figures to ``runs/signoff.csv``. It took 40 minutes. Twenty-eight checks
passed and five were not applicable. The record check failed only because
the pending row for the record no longer matched a failure::

    PASS  drc          3 of 3 items passed
            note: the deck ran on 76 of the die's 378 windows; --seed draws others
    PASS  ir           2 of 2 items passed
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row iodc:record: remove the row
            note: 23 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL iodc (not signed off): 28 passed; failed: record

The figures equal those of run signoff-04 (power 67.3 mW, setup slack 54.4
ps, hold slack 8.3 ps, 643,162 um of wire). The record row was removed, which
left the pending list empty.
