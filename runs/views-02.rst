views-02: the models' outputs beside flat timing
================================================

Review finding: the hand-off models' output arcs read 58 to 72 ps more
optimistic than the block's flat timing (run views-01), and they give no
figure for hold at the outputs.

``make output-timing FINAL_DIR=/var/cache/iodc-clean-r/final
OUTPUT_TIMING_DIR=/var/cache/iodc-views FLOW_THREADS=4`` ran on the layout of
release 1.0, one session a corner for SS, TT and FF:

* ``scripts/output_timing.tcl`` (OpenROAD): flat timing from the final DEF,
  the corner's SPEF and ``constraints/iodc_func.sdc``, each chosen output's
  latest path term by term, four ways: as the constraints stand (flat),
  with the derates at 1, without the driving cells, and with neither, which
  are the conditions the model is written in; and each group's latest and
  earliest clock to output over all its outputs;
* ``scripts/output_model.tcl`` (``sta``): the model alone in a wrapper,
  timed as a chip times it, with a BUFx2 on every input as sign-off assumes,
  5 fF loads, 5% derates, 35 and 8 ps uncertainty and the budgets counted
  from the flat timing's reference register; and bare, for its arcs;
* ``flow/timing_model_edges.tcl`` (OpenROAD, new): a model written as
  release 1.0's ``flow/timing_model.tcl`` writes it, but with the edges that
  the driving cells give the inputs in flat timing;
* ``scripts/output_report.py``: ``output_timing.txt``, here
  ``/var/cache/iodc-views/output_timing.txt``, with every figure below.

The release models are the files of that build (``iodc_ss.lib`` MD5
101a3c85, DEF ca0fc345). Timed by ``scripts/port_timing.py`` with this run's
mean arrival (296.5 ps) they give the integration notes' table within
0.1 ps. The flat timing here is OpenROAD's. At the outputs its worst
slacks are 3.5 to 11.1 ps below those of sign-off's timing of run
signoff-09, which views-01 compared with.

The build that the review named, ``/var/cache/iodc-build/final``, was not
used. When this run began it held an earlier layout (DEF of 11:46) with the
layout tool's models, the first models of run views-01 (clock to output
352.9, 326.9 and 348.0 ps on the clk groups as ``port_timing.py`` reads
them). During the run another build rewrote its DEF, database, netlist and
constraints but not its SPEF or models, so that the SPEF no longer fits the
DEF. Release 1.0 is the fresh clone's build of run signoff-10,
``/var/cache/iodc-clean-r``.

``hom_req_data[18]`` at SS
--------------------------

The latest path, falling at the port, from
``u_home_if.hom_req_data[18]`` with the reference register
``g_bank[3].u_bank.c5_tag_word[89]``, in ps from the clk port's edge::

    term                                    flat  no derate  no driver  neither
    clock port driving cell (BUFx2)         27.7       26.3        0.0      0.0
    clock tree cells to the register       240.3      228.9      223.7    213.0
    clock tree nets to the register         38.6       36.7       38.6     36.8
    clock latency at the register          306.5      291.9      262.3    249.8
    clock to Q                             144.2      137.3      144.2    137.3
    data cells                             150.0      142.8      150.0    142.8
    data nets                               14.6       13.9       14.6     13.9
    arrival at the port                    615.3      586.0      571.1    543.9
    reference register's clock latency     295.5      281.4      251.3    239.3
    setup uncertainty                       35.0       35.0       35.0     35.0
    output delay (budget)                  640.0      640.0      640.0    640.0
    slack                                  181.2      196.4      181.2    196.4

The clock port's edge is 60.9 ps with the driving cell and 0 ps without.
The model's arc for the same output, falling, and how a chip times it::

                                                release model   with edges
    arc at 5 fF, as port_timing.py reads it             533.6        549.7
    arc at 5 fF and the pin's own 3.5 fF, as a chip     542.7        558.9
    arc x 1.05, the chip's late derate                  569.9        586.8
    and the chip's own BUFx2 on clk, derated             27.4         27.4
    chip's arrival                                      597.3        614.2
    flat - chip                                          18.0          1.1

The 81.8 ps between the flat arrival and the release model's arc as
``port_timing.py`` reads it, term by term:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Term
     - ps
     - Who carries it
   * - 5% derate (flat less no derate)
     - 29.3
     - the chip: ``write_timing_model`` sets the constraints' derates aside
       while it times the block (OpenSTA's ``MakeTimingModel::saveSdc``), and
       the chip's late derate on the model's arc gives 542.7 x 1.05 = 569.9
   * - the clock port's BUFx2, its own delay
     - 26.3
     - the chip: the model is written without driving cells, and the chip's
       own driver stands for it (27.4 ps in the chip's timing)
   * - that BUFx2's edge on the clock tree (no derate less BUFx2 less neither)
     - 15.8
     - nobody: the model is written at an ideal edge and its arcs have no
       clock transition axis, so the chip cannot put it back
   * - the pin's own load
     - 9.2
     - the chip, which adds the pin's 3.5 fF to its 5 fF;
       ``port_timing.py`` reads the table at 5 fF
   * - the model's arc against flat timing in its own conditions
     - 1.1
     - the model (543.9 against 542.7)

On the required side the uncertainty (35 ps) and the budget (640 ps) are
the same in both. Flat timing counts the budget from the reference
register's late clock, 295.5 ps with the BUFx2, and ``port_timing.py`` from
the mean arrival, 296.5 ps, also with the BUFx2. The mean includes the
BUFx2 while the arcs leave it out, so ``port_timing.py``'s output slack is
high by that cell's delay as well.

So the difference is not the derate and uncertainty alone. The derate and the clock's
driver are the chip's, and the chip reads the pin's load. The
clock edge is the model's: timed by the chip, the release model still reads
``hom_req_data[18]`` 18.0 ps early. The model written with sign-off's edges
reads it 1.1 ps early. The other chosen outputs at SS, flat less the chip's
arrival (release model, model with edges): ``ios_cmp_data[12]`` 17.4 and 0.5,
``snp_rsp_data[8]`` 18.0 and 1.1, ``apb_ready`` 17.9 and 0.0.

Every group as a chip times the models
--------------------------------------

Worst slack of each group in the chip's timing of the model less that of
flat timing, in ps; positive means the model is optimistic:

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 12 12 13 13

   * - Ports
     - Model
     - Out setup SS
     - Out setup TT
     - Out setup FF
     - Out hold FF
     - In setup SS
     - In hold FF
   * - ``ios_*``
     - release
     - 17.2
     - 10.6
     - 6.4
     - 11.1
     - 31.4
     - 8.3
   * - ``snp_*``
     - release
     - 17.8
     - 11.2
     - 7.0
     - 7.2
     - 15.7
     - 6.2
   * - ``hom_*``
     - release
     - 17.8
     - 11.3
     - 7.0
     - 5.8
     - 19.4
     - 10.8
   * - ``apb_*``
     - release
     - 17.4
     - 10.3
     - 5.9
     - 0.7
     - 7.8
     - 4.8
   * - ``ios_*``
     - edges
     - 0.2
     - 0.2
     - 0.2
     - 16.6
     - 30.3
     - 9.2
   * - ``snp_*``
     - edges
     - 0.9
     - 0.8
     - 0.8
     - 12.8
     - 15.0
     - 9.9
   * - ``hom_*``
     - edges
     - 0.8
     - 0.9
     - 0.8
     - 11.4
     - 18.2
     - 11.2
   * - ``apb_*``
     - edges
     - -0.5
     - -0.4
     - -0.5
     - 6.5
     - 10.0
     - 4.4

With sign-off's edges the outputs agree within 1 ps at every corner, closer
than the 16 ps that views-01 read at the inputs. Read by
``port_timing.py`` the same models stay 61.7 to 82.7 ps (release) and 44.7
to 66.6 ps (edges) above flat timing at the outputs at SS, which is that
script's reading, not the models. In the chip's timing the inputs do not
agree with either model: 5.3 to 31.4 ps of setup and 4.4 to 23.1 ps of hold
too much at the three corners. Their setup and hold arcs carry no
derate, and the chip's cell delay derate does not reach them. Output hold
is optimistic by 0.7 to 11.1 ps at FF with the release model and more with
the edges, since each output has one arc from its latest path.

Guidance for the chip
---------------------

* Time the model with the chip's own cell derates on its instance (late
  1.05, early 0.95), its own clock tree to ``clk`` and ``pclk`` and its own
  uncertainty: the arcs carry none of them.
* On release 1.0's models keep 18 ps at SS, 12 ps at TT and 7 ps at FF on
  output setup for the clock edge. Models written by
  ``flow/timing_model_edges.tcl`` need none.
* Keep 32 ps at SS and 17 ps at FF on input setup, and 24 ps at SS and 12 ps
  at FF on input hold, or time the inputs flat.
* Time hold at the receivers from the table below, not from the model.

Earliest clock to output at FF
------------------------------

Over every output of each group, with the early derates, in ps from the
clock port's edge with sign-off's BUFx2 on it. ``From the pin`` leaves that cell's
delay out, for a chip that counts from its own clock at the block's pin.
The FF model's smallest arc of the group is at 5 fF and the pin's own load.
The chip's early arrival from it includes the chip's BUFx2 and the 0.95
derate::

    ports   earliest output      flat  BUFx2  from the pin  model's arc  chip from model
    ios_*   ios_cmp_data[1]     231.0   10.7         220.4        243.6            242.6
    snp_*   snp_req_crd         210.6   10.7         199.9        218.0            218.3
    hom_*   hom_req_data[67]    223.4   10.7         212.8        230.1            229.7
    apb_*   apb_rdata[14]       125.0   11.6         113.3        120.0            125.9

At SS the earliest outputs are 429.3, 395.8, 399.8 and 249.1 ps, and at
TT 303.1, 278.4, 287.6 and 169.7 ps, in the same order of groups.

Not run, and open
-----------------

* Sign-off's own flat timing of the outputs; the flat figures here are
  OpenROAD's on the same DEF, SPEF and constraints.
* A chip: the model was timed alone in a wrapper with sign-off's drivers
  and loads.
* ``make handoff`` still writes the release models with
  ``flow/timing_model.tcl``, and ``scripts/port_timing.py`` still reads them
  as above. Release 1.0 builds from both, so neither changed. To hand off the
  models with edges, the views step would run ``make output-timing``'s flat
  session before the writer. ``port_timing.py`` would read each table at
  5 fF and the pin's load, count from the mean less the clock port's BUFx2,
  and apply the derate.
* Inputs in the chip's timing (above): no model here carries derated setup
  and hold arcs.
* Hold at the outputs: ``write_timing_model`` writes one late arc an output,
  so the FF table stands in for a model of the earliest paths.
* ``/var/cache/iodc-build``, which is no longer release 1.0 (above).
