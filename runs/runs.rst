=========
Run Table
=========

Every flow run that decided something is listed below, in order. For runs P1 to T3, WNS and TNS are setup figures at
the slow corner in ``func`` from the flow's report at the stage reached, with ideal clocks, and hold is the number of
hold violations at ideal clocks. For runs F1 to F16 they come from ``signoff`` on the final database (extracted
parasitics, one corner at a time), and hold is the number of hold endpoints that miss in any mode at the fast corner.
Overflow is from a global route where one was run. Area is the utilization of cells, taps and macros over the core
(2,721.6 um up to T3, 2,751.84 um from F1 on). The records give the cause and the fix of each step.

=====  ==================================================  ==========  ========  =========  =====  ========  ===  ======  ===================
Run    Change                                              Stage       WNS (ns)  TNS (ns)   Hold   Overflow  DRC  Area    Record
=====  ==================================================  ==========  ========  =========  =====  ========  ===  ======  ===================
S1     first synthesis, ``STAGE_DEPTH`` 8 and 12           synthesis   -         -          -      -         -    -       synthesis_depth.rst
P1     full RTL, eight-way frame read select               placement   -6.74     -771.5     540    10,675    -    51.8%   placement.rst
P2     packer region, 200 um spine, 80 um channels         placement   -6.29     -314.4     -      1,503     -    51.8%   placement.rst
P3     channel read registers, ``STAGE_DEPTH`` 12          placement   -3.78     -260.3     -      -         -    -       placement.rst
P4     registered row count, request split, header copy    placement   -0.59     -4.20      465    -         -    -       placement.rst
P5     ``frame_clear`` out of the band pop                 placement   -1.35     -85.84     450    -         -    -       placement.rst
P6     two winner slots per band select                    placement   -1.09     -26.29     441    -         -    -       placement.rst
P7     setup repair after ``repair_design``                placement   -0.19     -0.81      441    -         -    54.4%   placement.rst
P8     ``global_connect`` after repair                     placement   -0.19     -0.81      441    -         -    54.4%   placement.rst
P9     link quiet time, ``SWAP_DELAY`` (commit 5fcd89d)    placement   -0.48     -4.75      493    -         -    54.4%   placement.rst
T1     tree on P7, root enable registers delayed           tree        -0.05     -0.20      -      -         -    56%     clock_tree_trial.rst
T2     tree on P9, same hooks                              tree        -1.33     -50.9      -      -         -    -       clock_tree_trial.rst
T3     global route of T1                                  global rt.  -         -          -      80        -    -       clock_tree_trial.rst
F1     RTL freeze, 53% core, scan stitched, 100 um         GDS         -4.00     -124.0     101    0         0    -       first_full_pass.rst
       channels, global-route repair off
F2     delay chains on inputs, repair after hold and at    GDS         -2.61     -41.96     135    0         0    55.8%   first_full_pass.rst
       global route
F3     port-register clock delays, 50 um leaf clusters,    final db    -2.96     -49.94     82     0         0    -       first_full_pass.rst
       20% slew and capacitance margin
F4     ``make signoff`` from a clean checkout at           sign-off    -2.57     -43.22     96     0         2    -       clean_signoff.rst
       ``372441d``: pad-feed vias, denser metal fill
F5     three-stage reset synchronizers, lanes' div4 gate,  global rt.  -2.24     -          -      -         -    53.5%   clean_signoff.rst
       0.8 ns setup margin, ``test_mode`` buffered
F6     enable-register clock delays, shift hold repair     final db    -3.41     -566.5     29     0         0    -       clean_signoff.rst
F7     F6 with local clock buffers (stopped at the tree)   tree        -         -          -      -         -    -       clean_signoff.rst
F8     hold one corner at a time, local clock buffers      final db    -1.71     -5.09      370    0         0    -       clean_signoff.rst
F9     ``make signoff`` at ``eb24f25``                     global rt.  -         -          -      -         -    -       clean_signoff.rst
F10    ``make signoff`` at ``4199206``: clock nets         sign-off    -1.08     -17.23     396    0         0    53.5%   clean_signoff.rst
       without non-default rule, keep-out Activ fill
F11    F10's placement, hold margin 0.25 ns                final db    -1.40     -22.64     30     0         0    -       clean_signoff.rst
F12    F11 with a buffer on SRAM clock nets over the       final db    -0.87     -6.76      46     0         0    -       clean_signoff.rst
       slew limit (the landed flow)
T4     F12's placement, port registers balanced, macro     final db    -0.86     -11.38     60     0         0    -       closure.rst
       clock pins joined
F13    registered band busy flags, chains grouped by       final db    -1.31     -20.65     80     0         0    -       closure.rst
       clock net, macro clock buffers (from synthesis)
F14    F13's placement, ``div2_clk`` root delay, balance   final db    -1.32     -16.29     28     0         0    -       closure.rst
       toward the mean register arrival
F15    F14 with a buffer at slow clock gate outputs        final db    -0.99     -10.97     2      0         0    -       closure.rst
F16    F15 placed again with 40% slew and capacitance      final db    -0.77     -7.12      2      0         0    -       closure.rst
       repair margins
F17    ``make signoff`` at ``6f01984`` (F16's flow         sign-off    -0.77     -7.12      2      0         0    -       closure.rst
       from a clean checkout)
E1     post-route ECO on a copy of F12's routed database   final db    -0.43     -2.95      0      -         0    -       closure.rst
E2     post-route ECO on a copy of F17's routed database   final db    -0.064    -0.16      0      -         0    -       closure.rst
E3     E2 with a setup margin of 0.25 ns                   ECO route   -0.084    -0.22      -      -         0    -       closure.rst
E4     E2 with weak drivers on missing paths mended        final db    +0.130    0          0      -         0    -       closure.rst
F19    ``make signoff`` at ``71f041c`` / ``828a1bd``       sign-off    +0.130    0          0      0         0    -       closure.rst
       (F17's flow with E4's ECO, clean checkout)
R1     F19's placement, tree builder given a buffer list   tree        +0.46     -          -      -         -    -       recovery.rst
R2     R1 with ``buf_4`` roots, clock buffers sized to     tree        +0.80     -          -      -         -    -       recovery.rst
       their load, hold margin 0.10 ns
R3     R2 with scan order by leaf, 0.25 ns trunk slew      tree        +0.66     -          -      -         -    -       recovery.rst
R4     ``repair_design`` on F20's extraction (ECO trial)   ECO route   +0.435    0          -      -         0    -       recovery.rst
R5     drivers of extracted slew and capacitance misses    ECO route   +0.438    0          -      -         0    -       recovery.rst
       mended (ECO trial on F20's database)
F20    ``make signoff`` at ``b8f67b7`` / ``9f1e3a9``       sign-off    +0.441    0          0      0         1    -       recovery.rst
       (release 1.1 flow, clean checkout)
R6     F20's placement, 0.35 ns trunk slew                 tree        +0.80     -          -      -         -    -       recovery.rst
R7     F20's placement, root wires buffered every 400 um   ECO route   +0.664    0          -      0         0    -       recovery.rst
       (ECO setup step only)
X10    F20's final database filled again with              GDS         -         -          -      -         0    -       recovery.rst
       ``fill_8``, ``fill_4``, ``fill_2`` and ``fill_1``
F21    ``make signoff`` at ``33d96be`` (release 1.1,       sign-off    +0.416    0          0      0         0    -       recovery.rst
       clean checkout; R7's tree, X10's fillers)
D1     F21's chip GDS, kit's extra rule sets on            DRC         -         -          -      -         193  -       spares.rst
V0     F21's placement, tree, hold and global route again  global rt.  -         -          52     -         -    -       spares.rst
V2     V0 without insertion-delay balancing, busy          global rt.  -         -          18     -         -    -       spares.rst
       registers delayed
P10    spare groups at ``787fbe2`` (stopped in routing)    tree        +0.81     -          -      -         -    -       spares.rst
F22    ``make signoff`` at ``787fbe2``, stopped in the     global rt.  -         -          -      0         -    -       spares.rst
       ECO for the fill fix
F24    ``make signoff`` at ``a3f2ab2`` (V2's tree),        ECO route   -0.033    -          0      0         -    -       spares.rst
       stopped in the ECO's electrical step
F23    ``make signoff`` at ``1ce6b6f``, resumed at         sign-off    +0.396    0          0      0         0    54.4%   spares.rst
       ``778d6e8`` (release 1.2)
D2     F23's chip GDS, kit's extra rule sets on            DRC         -         -          -      -         0    -       spares.rst
F25    ``make eco-base`` at ``daf08ed``: release 1.2       GDS         +0.396    0          0      0         0    54.4%   eco_1_3.rst
       rebuilt at ``778d6e8``, equal to F23
E5     first edit list of release 1.3 on F23's database    ECO route   -         -          -      -         0    -       eco_1_3.rst
E6     E5 with the NAND4 pin corrected                     sign-off    +0.331    0          0      -         0    54.4%   eco_1_3.rst
E7     E6, changed nets on Metal2 and Metal3               ECO route   -         -          -      -         0    -       eco_1_3.rst
E8     E7, ID select and scan enable off Metal5 nets       sign-off    +0.382    0          0      -         0    54.4%   eco_1_3.rst
E9     E8, detailed route held to Metal2 and Metal3        ECO route   -         -          -      -         13   -       eco_1_3.rst
F26    ``make signoff`` at ``b922854`` (release 1.3)       sign-off    +0.382    0          0      -         0    54.4%   eco_1_3.rst
F27    mended RTL, ``make final chip-gds`` at ``6fc49f4``  ECO route   -0.792    -9.123     -      -         77   -       release_1_4.rst
       (resumed twice), stopped in the ECO's setup step
F28    mended RTL, ``make final chip-gds`` at ``303b913``  sign-off    +0.129    0          0      -         0    54.3%   release_1_4.rst
       (ECO resumed four times), checks at ``007578b``
F29    ECO clock step, ``make final chip-gds`` at          sign-off    +0.104    0          0      -         0    54.3%   release_1_4_f29.rst
       ``33c06ed``, checks at ``764ed72``
=====  ==================================================  ==========  ========  =========  =====  ========  ===  ======  ===================

The overflow figures of P1 and P2 come from scratch global routes of those placements, not from the flow. A dash means
that the figure was not measured in that run. The tree runs T1 and T2 give slack measured at the slow corner alone,
and their hold misses are described in the record. The DRC column of F1 to F3 and F6 to F8 is the detailed router's
own count at the end of routing; for F4 and F10 it is the number of markers that sign-off's decks counted. F5's
and F10's areas are from the floorplan check on their placed databases (F10's from the CI run of the same commit).
F5's and R1 to R3's and R6's figures are from their tree step (slow corner alone, placement parasitics), R7's from
the flow's extraction after its ECO setup step, X10's DRC figure from the kit's density deck alone, and F9 stopped in global routing
(GRT-0183), which the next commit fixed. F2's area is from the final database; F1's was not measured after
placement (53.4%). D1 and D2 count the markers of the kit's extra rule sets, V0 and V2 the fast-corner hold misses
of their global route, P10's slack is from its tree step, and F24's from the ECO's view of its slow-corner hold step,
which equals sign-off's on F21 and F23. F23's area is sign-off's, spare groups included. F25's figures are F23's,
since its final database is the same file. E5 to E9 and F26 are metal-only ECOs on release 1.2's database: their
DRC figure is the detailed router's count after the ECO route (E9 was stopped), and E6, E8 and F26 give sign-off's
slack. F27's slack is the ECO setup step's view before its repair, and its DRC figure the shorts that the step's route
left; F28's and F29's figures are sign-off's.
