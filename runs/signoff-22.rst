signoff-22: first layout of release 2.5, crossings failed
=========================================================

``make signoff OWN_CHECKS= SIGNOFF_ARGS='-j 8 --record'`` ran in the working
build on the RTL of commit 438688e (bank queues of 7 and the smaller slot,
run area-04), whose final layout fills 53.27% of the core. It built the
views and ran ``signoff run signoff/iodc.toml --record`` without the own
checks.

::

    FAIL  crossings    10 of 11 items passed, 142 s
    ...
    SIGNOFF FAIL iodc (not signed off): 27 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, the bench's sixteen items and both mutant draws
among them. The failing item was ``reset/rst_n``:

::

    rst_n reaches g_bank[0].u_bank.g_queue[0].u_gate.u_icg.ENA, which is no flip-flop, ... and 4528 more

Diagnosis. The reset synchronizer of ``clk`` selects the reset port in test
mode (``rst = test_mode ? ~arst_n : stage3``). In this netlist synthesis had
merged that select into the logic that ``rst`` drives: an AOI222 took
``test_mode`` in one product, the inverted ``stage3`` in two, and ``rst_n``
in the third with ``stage3``, a redundant term that the case analysis of
``test_mode`` at 0 does not remove. The port therefore reached 4,531
registers and clock-gate enables structurally, although not logically.
Release 2.4's mapping of the same RTL had not done so.

Fix. The select is an instantiated ``AO22x1`` that synthesis keeps (commits
556b84e and 7dfe95f). ``signoff run --only crossings`` on the layout built
from it passed 11 of 11 items, with ``reset/rst_n`` and ``reset/presetn``
clean. The record this run wrote was of the failing layout and was not
kept; run signoff-23 recorded the layout with the fix.
