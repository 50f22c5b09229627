ci-01: continuous integration with the source checks beside the flow
=====================================================================

The continuous integration script used to run its nine steps one after the
other, the layout to GDS and views and the own checks included, in 22 to 30
minutes. It now starts the sign-off command's source checks (lock, design,
bench, coverage, mutants) on four cores in the background and runs the flow
through placement, the equivalence check, the early sign-off and the
floorplan checks beside them. The layout to GDS and views and the own checks
moved to ``make signoff``, which runs them on every sign-off (run signoff-07).

``.ci/run`` then ran from a fresh clone of commit 1aa276b with an empty home
folder, on this machine while a whole ``make signoff`` and bench runs took
most of its cores::

    === place: pass (79 s)
    === equivalence: pass (35 s)
    === early: pass (631 s)
    === floorplan: pass (66 s)
    === floorplan-bad: pass (69 s)
    === sources: pass (1014 s)
    6 passed, 0 failed
    real    16m54.778s

The source checks set the time: the mutant check alone took 1,011 s on four
cores. The early sign-off took 631 s here, against about 270 s on an idle
machine (run placed-04), so the flow side ends well before the source checks.

A second run (ci-02) on commit 8e03a43, with the bench's new checks of the
snoop response order and the snapshot read latency, passed all six steps in
10 min 8 s, beside the flow stages of a ``make signoff``::

    === place: pass (113 s)
    === equivalence: pass (31 s)
    === early: pass (375 s)
    === floorplan: pass (27 s)
    === floorplan-bad: pass (29 s)
    === sources: pass (608 s)
    6 passed, 0 failed
    real    10m7.768s

Its mutant check found the same three survivors as the sign-off runs (2, 4
and 24), and the bench figures equal those of the record.

A third run (ci-03) on commit bcf4469, with the bench's checks of every fixed
request latency, passed all six steps in 13 min 51 s beside the sign-off
command of run signoff-09 (place 135 s, equivalence 44 s, early 573 s,
floorplan 35 s and 37 s, sources 831 s).

A fourth run (ci-04) on commit c2b6989, which differs from the release tag only
by this record, passed all six
steps in 8 min 28 s on a machine with no other work (place 55 s, equivalence
24 s, early 308 s, floorplan 24 s and 30 s, sources 508 s).

A fifth run (ci-05) on commit faaeae7, with the sign-off configuration split
into the release's own part and the part it shares with ECO 1, and the ECO's
make targets in place, passed all six steps in 11 min 37 s beside other runs
(place 111 s, equivalence 38 s, early 466 s, floorplan 28 s and 27 s,
sources 697 s).

A sixth run (ci-06) on commit cd10f35, with ECO 1 and its sign-off record in
place, passed all six steps in 8 min 13 s (place 67 s, equivalence 27 s,
early 281 s, floorplan 22 s and 24 s, sources 493 s).

A seventh run (ci-07) on commit 100048b, with both ECO 1 patches, the seed
study's make target and release 1.1's records in place, passed all six steps
in 9 min 45 s beside the release's sign-off run in another clone (place 63 s,
equivalence 32 s, early 356 s, floorplan 25 s and 29 s, sources 586 s).

Release 2.0 doubles the sources step's work in the bench, because the
full-load run now measures 80,000 cycles, and the mutant check repeats it. An
eighth run (ci-08) on commit 7f65ce0 passed all six steps in 10 min 21 s
(place 52 s, equivalence 25 s, early 247 s, floorplan 22 s and 21 s, sources
622 s), and a ninth (ci-09) on commit 3c9f7d2, with the bench's cases for
mutants 91 and 108, in 9 min 55 s beside the release's sign-off run in
another clone (place 69 s, equivalence 29 s, early 262 s, floorplan 22 s and
20 s, sources 594 s). In ci-09 the mutant check caught 27 of 30 (90%) and 20
of 20 in control logic, with survivors 1, 4 and 25, which tb/README.rst
argues equivalent, and coverage was 99.2% of lines and 98.7% of branches.
Both ran with an empty home folder.

A tenth run (ci-10) on commit f90ffc0, with release 2.0's sign-off record,
README and documents, passed all six steps in 9 min 27 s (place 53 s,
equivalence 25 s, early 240 s, floorplan 22 s and 24 s, sources 567 s).
