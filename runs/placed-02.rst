placed-02: outline from the first placed area
=============================================

The RTL of 05:53 was synthesized and laid out on a core sized from run placed-01
(11,900 um2 of standard cells and the 7,491 um2 of macros at 54%), 267.84 by
133.92 um. Macro and pin placement followed the same rules as before. The
constraints now give the reset ports a zero input delay, so that every input is
constrained, with their bound unchanged.

=================== =============== ===============
Figure              placed-01       placed-02
=================== =============== ===============
synthesized cells   64,410          64,869
registers           13,675          13,731
core (um)           243.00 x 121.50 267.84 x 133.92
worst setup slack   +65.9 ps        +58.9 ps
TNS                 0               0
utilization         63.2%           51.8%
trial route         39 tracks over  6 tracks over
tightest gcell      136%            112%
=================== =============== ===============

The floorplan check passed in full; the utilization lies below 54% because the
hold buffers and the clock tree are not in yet::

    PASS utilization: 51.8% (cells 11074 um2, macros 7491 um2, core 35869 um2), target 54% within 3 points
    PASS chain_balance: clk chains of 1704 1704 1705 1704 1704 1705 1704 1705 flops
    check_floorplan: all passed

Its first run on this layout had failed chain 7, wrongly: the chain's end
reached ``scan_out[7]`` through a ``CKINVDCx20`` that repair had put in, and the
check followed only BUF, INV and HB cells. It now follows clock buffers and
inverters too.

What limits timing
------------------

The worst paths start at a table entry's request register and end at a bank's
C5 state word, where the state parity bit closes a chain of six XNOR gates after
the pinned-way and victim logic::

    Startpoint: u_table.g_entry[51].u_entry.req_q[1]$_DFF_P_
    Endpoint: g_bank[3].u_bank.c5_state_word[31]$_DFF_P_
      ...
      856.8 v _115540_/Y (AO22x2_ASAP7_75t_L)
     1028.4 v _116506_/Y (XNOR2x1_ASAP7_75t_L)
     1042.3 ^ g_bank[3].u_bank.c5_state_word[31]$_DFF_P_/D
                              58.9   slack (MET)

The next ones run from the writeback queue's count to each bank's recall
queue (69.8 ps) and from the completion picker's register to its prefix
(79.9 ps). ``ios_cmp_ready``, the one input that drives logic, reaches the
completion register with 120 ps to spare. Timing-driven placement drew most of
the bank logic towards the table in the centre, so the bank regions between the
tag SRAMs stay sparsely filled.

Sign-off's early run
--------------------

Run on this layout, the early checks showed how the ports have to be
constrained by mode. With delays on every port in both modes, ``sdc`` failed,
because the limits give the scan ports a budget only in shift mode and the
functional ports only in functional mode. Without those delays, ``constrained``
failed on the same ports instead (``9 inputs have no set_input_delay:
scan_in[0] ...``, ``213 inputs have no set_input_delay: apb_addr[0] ...`` in
shift). The constraints now bound the scan ports in functional mode by one
period of their chain's clock (``set_max_delay``), and the draft sign-off
configuration gives the functional ports their functional budgets in shift mode
as well. With both, the early run ended::

    PASS  exceptions   3 of 3 items passed, 284 s
    PASS  constrained  19 of 19 items passed, 284 s
    PASS  sdc          21 of 21 items passed, 284 s
    SIGNOFF PARTIAL iodc (not signed off): 5 passed

Not checked
-----------

No routing, so no DRC count. Hold was read only at the slow corner with ideal
clocks (+10.6 ps). The equivalence check of the placed netlist did not run on
this layout, because the RTL changed after its synthesis.

.. image:: placed-02.png
   :alt: placed design on the outline sized from run placed-01
