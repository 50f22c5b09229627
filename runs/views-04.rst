views-04: the hand-off models of release 2.0 beside flat timing
===============================================================

The hand-off models are now the ones that agree with flat timing (review row
RV-4): one model a corner, written in a session of its own with the edges
that the inputs' driving cells give, an early arc for each output from its
earliest path, and the derate that the chip cannot reach in the setup and
hold arcs (integration notes, Timing the models at chip level). Run views-03
measured them on release 1.0's layout. This run measured them on the layout
of release 2.0.

``make handoff`` and then ``make output-timing output-timing-bad`` ran in the
working build on the layout built from commit 83c4d1d (the RTL of release
2.0; the later commits change the bench, models and documents only), with
the generator of commit 7a4a264. ``make signoff`` runs the same two targets
among its own checks.

Worst slack of each group as a chip times the model, less that of flat
timing by OpenROAD from the final DEF, the corner's SPEF and the functional
constraints, in ps (positive: the model is optimistic; limit 5 ps)::

    ports     output setup SS  output setup TT  output setup FF   output hold FF   input setup SS    input hold FF
    ios_*                 0.0              0.0              0.0             -0.3              1.6              0.9
    snp_*                 0.3              0.2              0.3             -0.6              1.9              0.9
    hom_*                 0.9              0.8              0.8             -0.5              2.0              0.8
    apb_*                -0.1             -0.0             -0.1              0.3              2.4              0.2
    output timing: PASS, 0 failed

At FF, flat timing and the chip's timing of the model give these worst slacks
(ps), output setup and hold, input setup and hold::

    group          out setup        out hold        in setup         in hold
                  flat  model      flat  model     flat  model      flat  model
    south        558.1  558.1      54.1   53.8    425.8  426.4      27.8   28.7
    north_snoop  400.5  400.8      53.2   52.6    340.9  341.9      22.5   23.4
    north_home   373.3  374.1      53.4   52.9    329.0  330.0      24.0   24.7
    west_APB    2865.2 2865.1      55.4   55.7   2870.1 2871.5      13.2   13.4

The earliest clock to output of each group at FF, which the chip needs for
hold at its receivers, is 211.3 ps (``ios_cmp_data[10]``), 210.5 ps
(``snp_req_crd``), 210.7 ps (``hom_cmp_crd``) and 122.7 ps
(``apb_rdata[25]``) in flat timing, and 211.6, 210.5, 210.7 and 123.2 ps as the
chip reads the early arcs.

The planted fault, the FF model with its early arcs unmarked so that sta
merges them with the late ones, fails the comparison with 24 FAIL lines,
among them ``ios_* output hold FF: model 13.6 ps optimistic (flat 54.1,
model 67.7)``.

Not checked: the models in another timing tool than OpenROAD's sta (the
early arc is told apart by ``sdf_cond``, which another tool may read as a
condition), and a timing model in mode ``shift``, which there is none of.
