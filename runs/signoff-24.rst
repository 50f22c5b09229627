signoff-24: port nets held, slew on the reset selects
=====================================================

``signoff run signoff/iodc.toml --only electrical,crossings`` ran on the
working build of commit b0e2907, in which placement marks every port net but
the clocks and supplies dont_touch after its port buffers go in (run
signoff-23). The layout filled 53.02% of the core with flow setup +64.4 ps
at SS and hold +9.1 ps at FF.

::

    PASS  crossings    11 of 11 items passed, 64 s
    FAIL  electrical   11 of 13 items passed, 217 s
            fail slew/func/SS: 5 pins over; worst u_reset_sync.u_test_select/B1 0.362 ns (at most 0.32), ...
            fail slew/shift/SS: 5 pins over; ...

``presetn`` now reaches its buffer alone, and the port buffer item passed.

Diagnosis. ``test_mode`` is constant in both modes, and placement's port
buffering gives it no buffer: it drives the reset selects' ``A1`` pins and
the small inverter that drives their ``B1`` pins across the die. With its
net held, no repair touched that inverter, and its load reached 0.362 ns of
slew. Of the 395 signal ports but the clocks, only ``test_mode`` got no buffer.

Fix. Only the nets that run from a port to the buffer placed on it alone are
held (commit 0e3c629); ``test_mode`` stays free for repair.
