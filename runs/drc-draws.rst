drc-draws: further draws of the sign-off DRC windows
====================================================

Sign-off's DRC runs the kit's deck on 76 of the die's 378 windows in each run,
drawn by a seed. Each whole run without ``--seed`` uses the default draw, so
runs signoff-04 to signoff-09 all checked the same windows. To cover more of
the die, the DRC group alone was run with other seeds on the layout of run
final-04 (the same DEF, rebuilt in run signoff-08):
``signoff run signoff/iodc.toml --only drc --seed N``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Markers in rules that stock blocks break too (not judged)
   * - default (runs signoff-04 to signoff-09)
     - 3 of 3 items passed
     - 83,978 in 13 rules
   * - seed 11
     - 3 of 3 items passed
     - 81,999 in 16 rules
   * - seed 12
     - 3 of 3 items passed
     - 80,199 in 15 rules
   * - seed 13
     - 3 of 3 items passed
     - 80,821 in 16 rules
   * - seed 14
     - 3 of 3 items passed
     - 79,332 in 15 rules
   * - seed 15
     - 3 of 3 items passed
     - 82,269 in 14 rules
   * - seed 16
     - 3 of 3 items passed
     - 84,019 in 13 rules
   * - seed 17
     - 3 of 3 items passed
     - 82,753 in 16 rules

No draw found a marker in a judged rule. Which windows each draw took was not
counted. If the eight draws are independent and uniform, each window had about
an 83% chance of being checked at least once (1 - (302/378)^8), so the whole
die has still not been checked, and about a sixth of it may never have been.
Each seeded run took 11 to 13 minutes on this machine.
