=========
Run Table
=========

Every flow run that decided something is listed below, in order. WNS and TNS are setup figures at the slow corner in
``func`` from the flow's report at the stage reached, with ideal clocks. Hold is the number of hold violations at
ideal clocks. Overflow is from a global route where one was run. Area is the utilization of cells and macros over
the 2,721.6 um core. The records give the cause and the fix of each step.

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
=====  ==================================================  ==========  ========  =========  =====  ========  ===  ======  ===================

The overflow figures of P1 and P2 come from scratch global routes of those placements, not from the flow. A dash means
that the figure was not measured in that run. The tree runs T1 and T2 give slack measured at the slow corner alone,
and their hold misses are described in the record. No run has reached detailed routing or GDS, so no DRC count exists
yet.
