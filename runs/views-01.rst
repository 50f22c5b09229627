views-01: timing models that keep the clock tree's latency
==========================================================

The SS timing model of the layout of run signoff-09 was instantiated in a
wrapper netlist and timed at chip level with propagated clocks. It gave
306 ps from ``clk`` to ``hom_req_data[18]``, and a setup of -75 ps at
``hom_cmp_data[8]``. The block's flat timing at SS has the data at
``hom_req_data[18]`` 588 ps after the clock pin, because the launching
register's clock arrives at 306 ps. The model, written by the layout tool
from its database, left the clock tree's latency out of its
clock-to-output arcs, so a chip would have seen each output about 280 ps
early. Its ``max_clock_tree_path`` arc (187 to 233 ps) is not added to the
data arcs by the chip's timing.

The models are now written in a timing session of their own from the final
DEF and the SPEF of each corner, with the functional constraints less the
driving cells, one corner a session. The same chip-level run then read
544 ps from ``clk`` to ``hom_req_data[18]`` and a setup of 18 ps at
``hom_cmp_data[8]``.

The model's ports against the budgets (``make handoff``, at SS, 20 ps
transitions and 5 fF), with the worst slack of sign-off's flat timing of
run signoff-09::

    group        budget  setup  input_slack  clock_to_output  output_slack   flat in  flat out
    south           470  150.9        223.7            544.5         422.9     208.4     356.8
    north_snoop     640   21.3        183.3            528.7         268.7     180.0     197.5
    north_home      640   78.2        126.4            533.6         263.8     116.4     192.3
    west_APB       2000   48.4       2788.6            277.4        2815.6    2789.3    2757.4

The inputs agree within 16 ps. The outputs are 58 to 72 ps better in the
model than in the flat timing, which times each budget from one register's
clock pin with the capture clock derated early. The first models read 336 to
355 ps of clock to output on the clk groups, about 190 ps less than the new
ones. The new models have one clock-to-output arc for each output, so they
give no figure for hold at the outputs, and the integration notes ask for
flat timing there.
