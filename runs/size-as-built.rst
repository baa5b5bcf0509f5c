Size as built on the signoff1 layout
====================================

Run size1 counted the frozen netlist and the final layout of run signoff1 with the size report
(``make size-report``, ``scripts/size_report.py``), to settle the planned size. The limits give
164,000 cells, twice the hand-off sheet's 82,000 placed cells, and the pending list carried that
as an open difference. The 164,000 is a ceiling for sign-off's size check, not a plan, so the
planned size is now the frozen netlist and its layout, and the pending row is gone. The report's
output is ``runs/size-as-built.txt``, and the specification gives its figures in section Size
as built.

The synthesized netlist is flat, and only registers, clock gates, macros and the few cells that
the RTL places keep their instance path. The report places every numbered logic cell by
connectivity. An inverter on a flop's output goes with the flop, other logic with the one unit
that it feeds, or else with the one unit that feeds it, and logic between several units is
shared. Layout cells are sorted by the names and cell types that the flow's scripts give them.
Each cell falls in exactly one unit and one kind, and the kinds add up to the 236,702 instances of
the DEF.

Lines from the report::

    keystream lane                       21777    3103             1549     55      0        19000       3000
    request and scheduler interface      12153    3971             2594     17      0         6000       3000
    total                                93036   15515             9174    175     17        69500      16800
    logic cells by rule: named 15694, flop output inverter 9174, by the unit feeding 3182, by the unit fed 63783, shared 1171, top level 32
    added: hold buffers                             5323
    placed cells                                  110054
    SIZE PASS 93036 synthesized, 110054 placed, every cell in exactly one unit and one kind

=====================================  ===================  ==================
figure                                 stated before        size1
=====================================  ===================  ==================
planned size                           82,000 placed        93,036 synthesized,
                                       (hand-off sheet)     110,054 placed
synthesized cells, flops               93,053 with the      93,036 and 17
                                       macros, 15,515       macros, 15,515
cells added in layout                  about 17,000         19,122, less 2,104
                                                            removed
hold and port buffers (plan 4,000)     not counted          5,323 + 1,283
flop output inverters                  about 18,000 at      9,174 at one lane
                                       two lanes
=====================================  ===================  ==================

The placed count agrees with the ``placed_cells`` figure of signoff1, which also leaves out the
taps, row ends, decaps and fillers.

To see how far the connectivity rule can be trusted, the same RTL was also synthesized once with
the units kept as modules of their own, outside the flow, with the flow's settings otherwise.
That netlist has 93,963 standard cells, since nothing is optimized across the kept borders. Most
units come within a few percent of the flat count, and the largest differences are the reorder
buffer and the request and scheduler interface, where logic at the unit's outputs is counted with
the unit that reads it.

=================================  ============  ===========
unit                               flat, size1   units kept
=================================  ============  ===========
keystream, lane and stages         23,044        23,074
MAC unit                           18,715        18,407
write buffer                       14,268        14,581
metadata caches                    14,761        14,910
reorder buffer                     6,132         7,173
request and scheduler interface    12,153        13,250
key store and register port        2,682         2,407
status                             49            19
other, top level                   1,232         142
=================================  ============  ===========

The report was seen to fail on a cut-down netlist and DEF (``tests/cases/size_cut.v`` and
``size_cut.def``). A buffer named ``split3``, which no script of the flow makes, fell in no kind,
and the missing taps, ties and clock tree each failed as a missing kind::

    make size-report SIZE_NETLIST=tests/cases/size_cut.v CHECK_DB=tests/cases/size_cut.def
      split3 (BUFx2_ASAP7_75t_L) is in 0 kinds: none
      no tap cells in the layout
      kinds hold 6 of 7 components
    SIZE FAIL 22 problems

Not checked: the per-unit split of the cells that layout adds, and the area by unit. The run with
the units kept is not part of the flow and has no script in the repository.

Run size2
---------

Run size2 counted the netlist and the final layout of run signoff3 (commit 0449ef1), after the two
RTL changes that followed the freeze, with the same report. ``runs/size-as-built.txt`` now holds
that report. It passed with every cell in exactly one unit and one kind.

=========================  ===========  ===========
figure                     size1        size2
=========================  ===========  ===========
synthesized cells          93,036       94,020
flops                      15,515       15,778
placed cells               110,054      112,064
hold buffers               5,323        5,852
clock tree buffers         1,329        1,493
=========================  ===========  ===========
