views-03: one set of models, with early arcs and derated setup and hold
========================================================================

Run views-02 left two sets of timing models. The shipped ones, written at
ideal edges, read the outputs 17 to 18 ps early at SS as a chip times them.
The side models written with the inputs' edges agreed at output setup, but
both read output hold and the inputs up to 32 ps optimistic, and neither
gave an output hold figure, since each output had one arc from its latest
path.

The views step now writes one model a corner, in two sessions.
``flow/timing_model_edges.tcl`` measures the edge that the BUFx2 driving
cell gives every input in flat timing of the corner.
``flow/timing_model.tcl`` writes the model with those edges and without the
driving cells, then adds to each output an early arc from its earliest path
and moves each input's setup and hold arcs by the derate of the block's own
paths, measured as the difference in worst slack with and without the
constraints' derates. The side model is gone. ``make output-timing``
compares the shipped models with flat timing and fails beyond 5 ps, and
``make output-timing-bad`` must fail on the FF model with its early arcs
unmarked.

``make final handoff`` built the release 1.0 layout in a clone of the
repository (DEF MD5 ca0fc345 and release model ``iodc_ss.lib`` MD5
101a3c85, both as in run views-02). ``make views``, ``make handoff
output-timing`` and ``make output-timing-bad`` then ran on it with
FLOW_THREADS at 4 or below, and wrote ``iodc_ss.lib`` with MD5 bd1ca414.
Each corner took about one minute for the edges and two and a half for the
model. The release 1.0 models, kept aside before the views step rewrote
them, were timed by ``scripts/output_model.tcl`` against the same flat
results, and gave the figures of run views-02 again.

The first early arcs were named timing groups (``timing("early")``). The
report's arc check failed on them, because ``sta`` keeps only one of two
timing groups with the same pins, type and conditions when it reads a
library, and it read the late arc for min analysis too::

    FAIL arcs at SS: hom_req_data[18] min rise: sta reads 558.0 ps, the early arc 533.6 ps

The early arc now carries ``sdf_cond : "early"``, which keeps the two arcs
apart and is no condition for ``sta``, and it reads 533.6 ps for min and
558.0 ps for max. The generator checks that its own paths are those of
``write_timing_model``, at each corner (SS shown)::

    model latest arrival against the written arcs: worst difference 0.000 ps
    model clk,setup_rising margin and slack 1141.000 ps on 350 arcs, 2 apart: {806.4915060000001 rst_n rise} {952.478948 presetn rise}
    model clk,hold_rising margin and slack -8.000 ps on 348 arcs, 0 apart:
    model early arcs 169, derated constraint arcs 448 of 448

The two reset inputs stand apart because their ``set_max_delay`` ignores
the clock latency. Their arcs move by the derate of the data path alone.

Model less flat
---------------

Worst slack of each group in the chip's timing of the model less that of
flat timing, in ps. Positive means the model is optimistic, and the limit
is 5 ps either way.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 12 12 14 14

   * - Ports
     - Models
     - Out setup SS
     - Out setup TT
     - Out setup FF
     - Out hold FF
     - In setup SS
     - In hold FF
   * - ``ios_*``
     - release 1.0
     - 17.2
     - 10.6
     - 6.4
     - 11.1
     - 31.4
     - 8.3
   * - ``snp_*``
     - release 1.0
     - 17.8
     - 11.2
     - 7.0
     - 7.2
     - 15.7
     - 6.2
   * - ``hom_*``
     - release 1.0
     - 17.8
     - 11.3
     - 7.0
     - 5.8
     - 19.4
     - 10.8
   * - ``apb_*``
     - release 1.0
     - 17.4
     - 10.3
     - 5.9
     - 0.7
     - 7.8
     - 4.8
   * - ``ios_*``
     - views-03
     - 0.2
     - 0.2
     - 0.2
     - 0.0
     - 2.0
     - 0.7
   * - ``snp_*``
     - views-03
     - 0.9
     - 0.8
     - 0.8
     - 0.0
     - 2.0
     - 0.8
   * - ``hom_*``
     - views-03
     - 0.8
     - 0.9
     - 0.8
     - -0.6
     - 2.0
     - 0.7
   * - ``apb_*``
     - views-03
     - -0.5
     - -0.4
     - -0.5
     - 0.3
     - 2.3
     - 0.3

No group is beyond 5 ps, so no remainder is left to explain. The largest,
2.0 to 2.3 ps at input setup at SS, is optimistic. Output hold at SS and
TT, which the limit does not cover, is within 1.4 ps. ``make
output-timing`` ended with ``output timing: PASS, 0 failed``. The planted
fault ended with ``output timing: FAIL, 20 failed``, among them::

    FAIL ios_* output hold FF: model 16.6 ps optimistic (flat 75.2, model 91.8)
    FAIL apb_* output hold FF: model 6.5 ps optimistic (flat 58.5, model 65.0)

The release 1.0 models failed the report with 46 lines.

``port_timing.txt`` changes with the models (integration notes, section
Timing model against the port budgets). Its input slack at SS is 5.5 to
29.4 ps lower, its output slack 16.1 to 17.0 ps lower, and it now gives an
output hold slack from the early arcs.

Not run, and open
-----------------

* Sign-off's own flat timing of the ports. The flat figures here are
  OpenROAD's on the same DEF, SPEF and constraints.
* The ECO layout of release 1.1. Its models are written by the same rules,
  but ``make output-timing`` has not run on ``build/eco/final``.
* A chip, and any timing tool other than ``sta``. A tool that merges timing
  groups by other rules, or reads ``sdf_cond`` as a condition, may read
  the late arc for hold.
* The early arcs keep the late arcs' transition tables, the driver's slew
  at the same load, not the slew of the earliest path.
* Figures through the SRAMs rest on their typical-only timing views and are
  estimates.
