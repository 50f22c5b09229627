drc-draws-04: DRC draws on the metal-only change of release 2.3
================================================================

Sign-off's DRC runs the kit's deck on 76 of the die's 378 windows (27 by 14,
each 9.88 by 9.60 um) in each run, and ``--seed`` draws others. The change of
run metal-01 gave new wires to 82 nets, and ``scripts/changed_windows.py``
names the 94 windows that a changed wire piece overlaps (no spare cell is
used, so none is added for a spare). The deck ran alone on the change's GDS
with the default draw and seeds 1 to 29, 30 draws, the most that the change
allows: ``make metal-drc-draw SEED=N``, which is ``signoff run
signoff/iodc_metal.toml --only drc --seed N -j 2 --out
build/signoff-metal-drc-N``, six at a time in the working build of the change
(DEF MD5 37e78140). The windows were counted from each draw's clips by
``scripts/drc_windows.py`` (``make metal-drc-windows``).

Every draw passed its three items: no wire, via, pin or cell of the database
missing from the GDS, and no marker in a judged rule. The markers of the
rules that stock blocks break too are not judged. The times include the
other runs beside each batch.

.. list-table::
   :header-rows: 1
   :widths: 16 20 40 24

   * - Draw
     - Windows not drawn before
     - Markers in rules not judged
     - Time
   * - default
     - 76
     - 86,784 in 15 rules
     - 22.5 min
   * - seed 1
     - 49
     - 89,355 in 14 rules
     - 23.7 min
   * - seed 2
     - 30
     - 87,910 in 16 rules
     - 23.4 min
   * - seed 3
     - 23
     - 88,983 in 16 rules
     - 22.9 min
   * - seed 4
     - 12
     - 85,580 in 14 rules
     - 22.4 min
   * - seed 5
     - 13
     - 86,503 in 13 rules
     - 22.7 min
   * - seed 6
     - 11
     - 86,218 in 15 rules
     - 36.7 min
   * - seed 7
     - 6
     - 88,167 in 13 rules
     - 37.0 min
   * - seed 8
     - 8
     - 87,492 in 13 rules
     - 36.6 min
   * - seed 9
     - 5
     - 88,125 in 13 rules
     - 36.9 min
   * - seed 10
     - 6
     - 87,919 in 15 rules
     - 37.2 min
   * - seed 11
     - 6
     - 86,544 in 14 rules
     - 36.9 min
   * - seed 12
     - 3
     - 85,363 in 15 rules
     - 29.3 min
   * - seed 13
     - 5
     - 85,803 in 14 rules
     - 29.3 min
   * - seed 14
     - 4
     - 86,028 in 13 rules
     - 29.3 min
   * - seed 15
     - 0
     - 87,459 in 13 rules
     - 29.5 min
   * - seed 16
     - 3
     - 87,465 in 13 rules
     - 28.9 min
   * - seed 17
     - 2
     - 87,754 in 16 rules
     - 29.4 min
   * - seed 18
     - 3
     - 87,936 in 15 rules
     - 28.5 min
   * - seed 19
     - 1
     - 88,593 in 15 rules
     - 29.2 min
   * - seed 20
     - 1
     - 88,649 in 13 rules
     - 29.2 min
   * - seed 21
     - 2
     - 88,534 in 15 rules
     - 29.2 min
   * - seed 22
     - 5
     - 87,746 in 14 rules
     - 29.5 min
   * - seed 23
     - 1
     - 86,258 in 15 rules
     - 28.8 min
   * - seed 24
     - 1
     - 87,261 in 13 rules
     - 25.1 min
   * - seed 25
     - 2
     - 86,751 in 13 rules
     - 25.4 min
   * - seed 26
     - 2
     - 86,698 in 13 rules
     - 25.7 min
   * - seed 27
     - 1
     - 89,485 in 13 rules
     - 25.9 min
   * - seed 28
     - 3
     - 87,966 in 15 rules
     - 24.9 min
   * - seed 29
     - 1
     - 87,977 in 13 rules
     - 25.8 min

Windows drawn
-------------

The 94 changed windows, by row from the south edge (columns from the west
edge; ``build/final_metal/changed_windows.txt`` also names their nets)::

    row 2: 12 13 14 15 16 17 18 19
    row 3: 11 12 13 14 15 16 18 19 20 21
    row 4: 12 13 16 17 18 19 20 21 22 23
    row 5: 12 13 15 17 18 23
    row 6: 11 12 13 14 15 16 17 18 23
    row 7: 10 11 12 13 14 15 16
    row 8: 7 8 11 12 13 14 15
    row 9: 7 8 9 10 12 13 14 15 16 17
    row 10: 8 9 10 11 12 13 14 15 16 17 18
    row 11: 15 16 18
    row 12: 15 16 18
    row 13: 15 16 17 18 19 20 21 22 23 24

The first draws added most, and every batch of six still added some, so the
draws ran to the limit of 30:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Draws
     - Windows drawn at least once
     - Changed windows drawn (of 94)
   * - default and seeds 1 to 5
     - 203
     - 74
   * - and seeds 6 to 11
     - 245
     - 83
   * - and seeds 12 to 17
     - 262
     - 86
   * - and seeds 18 to 23
     - 275
     - 89
   * - and seeds 24 to 29
     - 285
     - 89

Five changed windows were never drawn. All five hold standard-cell rows
(188 to 349 cells each), like many windows that were drawn:

::

    column 21 row 3   x 207.5-217.4 y 28.8-38.4    clknet_leaf_25_clk (S3's new feed)
    column 21 row 4   x 207.5-217.4 y 38.4-48.0    clknet_leaf_25_clk, clknet_leaf_9_clk
    column 18 row 13  x 177.8-187.7 y 124.9-134.5  clknet_leaf_5_clk, clknet_leaf_7_clk (T3's old and new feeds)
    column 20 row 13  x 197.6-207.5 y 124.9-134.5  the same, with 31% of the window over T2
    column 22 row 13  x 217.4-227.2 y 124.9-134.5  the same, with 30% of the window over T2

The 93 windows never drawn on this layout, by row from the south edge
(columns from the west edge, 0 to 26)::

    row 0 (y 0.00-9.60): 2 3 6 21 22 23 24 25 26
    row 1 (y 9.60-19.21): 0 2 5 21 22 24 25
    row 2 (y 19.21-28.81): 0 2 4 5 23 24 25 26
    row 3 (y 28.81-38.42): 0 1 2 21 22 24 26
    row 4 (y 38.42-48.02): 21 24 26
    row 5 (y 48.02-57.63): 0 1 5 21 24 25
    row 6 (y 57.63-67.23): 0 1 3 5 25 26
    row 7 (y 67.23-76.83): 0 1 5 25 26
    row 8 (y 76.83-86.44): 0 3 5 23 25 26
    row 9 (y 86.44-96.04): 0 1 21 25 26
    row 10 (y 96.04-105.65): 0 3 5 6 21 25 26
    row 11 (y 105.65-115.25): 0 1 6 21 25 26
    row 12 (y 115.25-124.86): 0 3 6 7 20 21 23 25 26
    row 13 (y 124.86-134.46): 0 1 3 5 6 18 20 22 25

They lie at the west and east ends, beside and over the tag SRAMs, where the
draws take windows least. Six of the 50 spare groups stand in them (spare_00,
08, 21, 41, 42 and 48; 21 after the five draws of release 2.2). No draw found
a marker in a judged rule, so no fix followed. Not done: the deck on the
whole die in one run, and on the five changed windows above, which
sign-off's draws did not reach within the 30 draws.
