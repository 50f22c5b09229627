signoff-23: release 2.5 with the kept reset select, port buffer lost
====================================================================

``make signoff OWN_CHECKS= SIGNOFF_ARGS='-j 8 --record'`` ran in the working
build on commit 94f2df2 (the reset synchronizers' select kept as a kit cell),
whose final layout fills 52.87% of the core. The sign-off command was stopped
after the first twenty-three groups had reported, once one had failed:

::

    PASS  crossings    11 of 11 items passed, 143 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  bench        16 of 16 items passed, 248 s
    PASS  rtl          6 of 6 items passed, 249 s
    FAIL  electrical   12 of 13 items passed, 261 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn
    PASS  slack        42 of 42 items passed, 267 s
    ...
    PASS  sdc          21 of 21 items passed, 1030 s

The crossings now pass, ``reset/rst_n`` and ``reset/presetn`` included.

Diagnosis. Placement had put a buffer on every port. In the tree stage's
setup repair the buffer on ``presetn`` was replaced: the final DEF has the
port driving the set pins of its four synchronizer flops and an inverter
(``rebuffer468``) directly. In the placement stage's DEF the port still
drove one cell.

Fix. Placement marks every port net but the clocks and supplies dont_touch
as soon as the buffers go in, so that no later repair changes them (commit
b0e2907). A first form that took the supplies as well stopped the tree
stage (ODB-0372, a dont_touch VDD). The record this run would have written
was not kept; run signoff-25 recorded the layout with the fix.
