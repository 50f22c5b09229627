verify-04: bench cases for a test mode reset fault and an illegal state code
============================================================================

Two one-line faults put into release 2.5's RTL passed all twelve bench runs.
Each was given a bench case written from the specification and the interface.
The RTL in every run below is release 2.5's (the ``rtl/`` of commit 0b0a572,
unchanged at commit 5e4c7ce), and the bench is that of commit b1ac4cc. No RTL
was changed.

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Place
     - Fault
     - What it does
   * - ``iodc_reset_sync.sv`` line 38, in ``u_apb_if.u_clk_bridge_reset``
       alone
     - ``arst`` stuck at 0
     - in test mode ``presetn`` no longer resets the ``clk`` half of the APB
       bridge
   * - ``iodc_tag_bank.sv`` line 521, ``way_invalid``
     - bit 1 of ``way_state[w]`` stuck at 0 in ``way_state[w] ==
       DIR_INVALID``
     - an illegal state code 10 reads as invalid as well as owned, so an
       ownership miss can take that way

The first fault was applied to a copy of ``iodc_reset_sync`` that only the
``clk`` half's synchronizer instantiates. The second was applied to bank 2,
way 1 (the line keeps its old form for every other bank and way), and for the
``errors`` run alone also to each of the other 15 banks and ways and to all at
once.

With the first fault the 16 short ``presetn`` pulses in test mode of
``reset_pclk`` pass, although they caught the same change (mutant 17 of seed
3) on an RTL before release 2.5. The four-phase handshake restarts cleanly
whenever the ``pclk`` half is reset, since that half raises no new request
before it has seen the acknowledge low twice. So the fault shows at the ports
only in whether an interrupted access took effect, which the interface leaves
free in general. A probe on the faulty copy sent ``presetn`` pulses of 2.8,
5.3, 7.8 and 12.3 ns, starting 0.1 to 29.9 ns after the setup phase of a
write, each followed by a write and a read of ``SCRATCH``. Those acted as sent
after every pulse that held a ``pclk`` edge, and went wrong only after 2.8 ns
pulses that held none, where the unchanged RTL hangs instead (see Found on the
way). The second fault cannot show without an illegal code in a state
word, which no run had placed.

The cases
---------

Test mode writes (``reset_pclk``). With ``test_mode`` at 1, four ``SCRATCH``
writes meet ``presetn`` falling 0.1 ns after the first ``pclk`` edge of their
access phase and rising 0.1 ns after the next ``pclk`` edge. The input is
captured in a flip-flop and the request is a register behind it (interface,
Ports; specification, Reset and link reset), so the request rises no earlier
than that edge. The ``clk`` half needs at least two ``clk`` edges to act on it
across its synchronizer, and in test mode it is held in reset from the first
``clk`` edge at which ``presetn`` is low (interface, Resets; integration
notes, Reset and link reset). The write therefore cannot take effect, and
``SCRATCH`` must keep its value. The read that checks it is the first access
after the pulse.

Illegal state codes (``errors``). The state macro model now takes an upset
that the bench arms by address: the next read of that address by any of the
four state macros first turns the stored word into (word & keep) ^ flip. For
each way ``w``, in an empty set of each bank, ownership misses take the ways
below ``w``, and the read of the next miss into the set finds way ``w`` at
code 10 with even parity. The specification treats the way as owned and the
interface counts a state parity error (specification, Directory; interface,
Registers), so the miss must take way ``w`` + 1, or for way 3 the pseudo-LRU
victim, way 0, whose line alone is recalled, and ``ERROR`` must read 0x02.
Afterwards the lines are given back and a snoop's read clears each word to
zero.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - RTL
     - ``reset_pclk``
     - ``errors``
     - other ten runs
   * - release 2.5, four-state simulator
     - pass
     - pass
     - pass
   * - release 2.5, Verilator
     - pass
     - pass
     - pass
   * - ``clk`` half reset fault, both simulators
     - fail
     - pass
     - pass
   * - state code fault in bank 2, way 1, both simulators
     - pass
     - fail
     - pass
   * - state code fault in any other bank and way, or in all, four-state
       simulator
     - not run
     - fail
     - not run

Both simulators gave the same messages on the two faulty copies that both
ran:

::

    reset_pclk, clk half reset fault (the same in all four writes):
    BENCH ERROR cycle 3874: SCRATCH after presetn fell 0.1 ns after the first pclk edge of a write's
      access phase in test mode: register 01c reads 7e570050, expected 7e570040 under mask ffffffff

    errors, state code fault in bank 2, way 1:
    BENCH ERROR cycle 3801: illegal state in way 1 of bank 2 set 159: the ownership miss of line
      0000e8467e did not take way 2

    errors, state code fault in bank 2, way 3 (four-state simulator):
    BENCH ERROR cycle 4372: illegal state in way 3 of bank 2 set 215: the ownership miss of line
      0000e8cf5e did not take way 0
    BENCH ERROR cycle 4372: illegal state in way 3 of bank 2 set 215: the line of way 0 is still held

Time
----

The Verilator bench was built twice, from commit 5e4c7ce and from this bench,
and each run was timed alone, five times, while none of the builds of this
record was running.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Run
     - Cycles before
     - Cycles after
     - Mean time before
     - Mean time after
   * - ``reset_pclk``
     - 42,437
     - 42,709
     - 2,797 ms
     - 2,856 ms
   * - ``errors``
     - 7,897
     - 8,857
     - 704 ms
     - 826 ms

The two cases add about 0.18 s to the twelve runs. Timed as ``make
sim-verilator`` times them, the twelve runs took 41.0 and 36.5 s before and
39.5 and 43.6 s after, so the spread between repeats is far larger than the
cases. The sign-off command's bench check was not run.

Found on the way
----------------

In test mode a ``presetn`` pulse that holds no rising edge of ``pclk`` resets
the ``clk`` half of the bridge and not the ``pclk`` half. A probe sent a
``SCRATCH`` write in test mode with a 2.8 ns pulse from 0.3 ns after the first
``pclk`` edge of its access phase. The APB model took the write as
interrupted, and the next access, a read, never ended (watchdog after 20 us),
because the ``pclk`` half still waited for the acknowledge while the ``clk``
half, reset with the request high, waited to see the request low. The
documents do not say what such a pulse does. The bench does not judge it, and
the RTL was not changed.

Not run: the sign-off command (its bench and mutant checks included), the
gate-level runs, and Verilator on the state code fault in any bank and way
but bank 2, way 1.
