=====================================
Runs F1 to F3: First Routed Chip
=====================================

These runs took the frozen RTL through scan stitching, clock tree, global and detailed routing to GDS on the
2,751.84 um core, with eight threads (seven for F3) outside CI. F1 was judged by ``signoff run --only timing,layout``
and LVS on its final database. F2 restarts from the F1 placement with the fixes that F1's reports called for, and had
one complete sign-off run. F3 restarts from the same placement with the tree fixes that F2 called for, and was judged
by ``signoff run --only timing``.

1. Placement and Scan (F1)
==========================

The core was sized from 53% utilization of the frozen netlist (``doc/specification.rst``, Section 9.1). The trial
global routes had overflowed at the ends of the 80 um pin channels, so the channels became 100 um, the packer strip
moved 40 um east, and soft blockages keep the placer out of the channel ends and the gap. ``flow/scan_stitch.tcl``
stitched the chains after global placement:

.. code-block:: text

   [INFO FLW-0923] Scan chain 0: 990 flops, tail u_core/g_lane\[30\].u_lane_rx/g_entry\[2\].value\[10\]$_DFF_P_.
   ...
   [INFO FLW-0923] Scan chain 7: 990 flops, tail u_core/u_packer/lnk_dout\[20\]$_DFF_PN0_.
   pass  utilization 53.4% (cells 825793 um2, macros 3216842 um2) within 3.0 of 53.0%
   pass  8 chains from pix_din[7:0] through test_mode muxes to lnk_dout[7:0] (0 broken)
   pass  no chain ends on a synchronizer first stage (0 found)

The first attempt stopped in detailed placement with 27,833 cells off the site grid (DPL-0006). One sixth of the new
core side is not a whole number of sites, and the rows cut at the keep-out edge had moved every row's site grid. The
rows beside the keep-out now start at the next site edge. The power grid step then stopped on a feed of the east VSS
pad (FLW-0920), once the pad feeds also kept clear of their own net's straps; a TopMetal2 check had found a VDD feed
1.38 um from a VDD strap (TM2.b asks 2 um). Same-net shapes may now touch or overlap a feed, but not come closer than
the minimum space.

2. Clock Tree and Routing (F1)
==============================

The tree hooks added five delay cells in front of each of the 29 output pads on ``lnk_clk`` and ``pix_sclk``, three
on the clock of the core reset synchronizer's output stage, and repaired setup and then hold at both corners.
The flow's two-corner view of the forwarded clocks is wrong (slow data against a fast clock), which first showed as
-3.9 ns on ``lnk_dout[15]`` with repair running for hundreds of iterations. Those outputs are now out of the flow's
repair, and measured one corner at a time.

.. code-block:: text

   [INFO FLW-0930] 29 output pads get 5 delay cells each.
   worst slack max -0.20
   worst slack min 0.03
   [INFO GRT-0096] Final congestion report:
   Total          4331105        538698           12.44%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Global routing ended with no overflow, and detailed routing with no violation and no antenna violation, in 31
minutes. The outputs measured at each corner alone, with placement parasitics after the tree, kept positive hold
(0.60 ns at the fast corner on ``lnk_dout[15]``) and setup (5.37 ns at the slow corner).

3. Sign-off of F1
=================

``signoff run --only timing`` on the final database gave these misses:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 813 pins over; worst u_core/u_frame_buf/read_data[24]$_DFF_P_/D 4.821 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 115 pins over; worst u_core/fanout11438/X 1098 fF (at most 600)
   fail recovery/func/slow_1p08V_125C: -0.25622 ns (at least 0), u_core/u_clocks/u_core_reset_sync/sync_stage2$_DFF_PN0_/Q
        to u_core/g_lane[24].u_lane_rx/pop_count[9]$_DFFE_PN0P_/RESET_B; 39 of 1600 endpoints miss
   fail setup/func/slow_1p08V_125C: -3.999 ns (at least 0), u_core/u_corr/write_bank[0]$_DFF_P_/Q
        to u_core/u_packer/read_row[2]$_DFFE_PN0P_/D; 122 of 18777 endpoints miss, by 124 ns in all
   fail hold/func/fast_1p32V_m40C: -0.069947 ns (at least 0), ... 23 of 18695 endpoints miss
   fail hold/scan_shift/slow_1p08V_125C: -3.137 ns (at least 0), tim_marker to u_core/u_timing/marker_sample_q$_DFF_PN1_/D;
        56 of 18773 endpoints miss

The diagnosis, from the paths in the reports:

- Slew, capacitance and most of the setup misses come from weak gates on long wires, such as a ``sg13g2_nand2_1``
  driving 370 fF (3.6 ns slew) on the way from ``roc_corr`` to the packer. Hold repair after the tree put delay
  cells in front of large loads, and with global-route repair skipped nothing repaired slew after it.
- The reset trunk of the core reset synchronizer still carried hold cells and ``sg13g2_buf_1`` fanout buffers with
  1.5 ns slews, so the release reached the lane read registers 0.26 ns too late.
- The two-corner setup repair strung 30 ``rebuffer`` cells on a path from ``div4_clk`` to ``core_clk`` (lane 27 to
  the south band select), which the flow judged with the fast corner's divider latency. At the slow corner alone that
  path missed by 1.71 ns.
- In ``scan_shift`` every data input is timed against ``core_clk`` at its pin with a minimum input delay of 0, while
  the registers behind the inputs are clocked 3 to 5 ns later through the tree.

The SRAM clock check passed at both corners: each macro's clock leads the registers around it by 1.199 to 1.441 ns
at the slow corner, and the worst hold slack on a macro input is +0.625 ns (slow) and +0.204 ns (fast). The power
check gave an idle standard-cell power of 3.31 mW against 15.23 mW at full load (21.7%, limit 15%), and 59.0% for the
partial load (limit 60%); 2.46 mW of the idle power is clock buffers, 1.47 mW of it on the ``div4_clk`` tree that
runs through idle to the lane receivers.

4. Fixes in F2
==============

F2 restarts from the F1 placement with:

- ``repair_design`` after the hold repair of the tree step, and the flow's global-route repair of slew, capacitance
  and timing switched on again (``SKIP_INCREMENTAL_REPAIR`` = 0), now that global routing has room;
- six delay cells behind each of the 35 data input pads, for the shift-mode hold of the inputs.

Global routing again ended with no overflow, and detailed routing with no violation and no antenna violation, in
54 minutes from the tree to the routed database. The chip GDS was then streamed, the seal ring added and the die
filled (``make chip-gds``, 245 s for the fill).

5. Sign-off of F2
=================

One ``signoff run signoff/roc_chip.toml`` of every check was made on F2's final database and filled GDS, in every
mode at the slow, typical and fast corners, and the project's own checks ran on the same database. Every check but
the decks finished; the decks are in Section 6. The results and the misses are listed below; each miss stands in
``signoff/pending`` with its figure.

.. code-block:: text

   PASS  design, size, structure, equiv (test_scan_en = 0, test_mode = 0), bench, coverage, gatesim (22 of 22),
         placement, antenna, parasitics, power, corners, grid, macros, exceptions, constrained, sdc
   OPEN  mutants      25 of 30 caught (83%, bar 85%), control 19 of 20
   FAIL  crossings    reset/rst_n: stage 1 of u_core_reset_sync feeds sync_stage2 and the unit clock gates
   FAIL  electrical   slew 325 pins over at the slow corner (worst 4.53 ns, limit 2.507 ns);
                      capacitance 107 pins over (worst 934 fF on a fanout buffer, limit 600 fF)
   FAIL  slack        setup -2.61 ns (72 endpoints, TNS -41.96 ns), recovery -1.14 ns (10), func hold -0.03 ns (5),
                      scan_shift hold -1.42 ns slow (35), -0.75 ns fast (130)
   FAIL  clocks       leaf clock slew 391 ps at the typical corner (34 of 7,920 pins, limit 150 ps);
                      port skew in scan shift 2.60 ns (5 of 69 port registers, limit 1.2 ns)
   FAIL  routing      top_layer: 72 nets above Metal5, core_clk on TopMetal2 at 1661.000 3375.000 um, ...

The figures of ir, drc and lvs are in Section 6. ``rtl`` (the RTL lint and equivalence group) passed as well.

Own checks on the same database:

=======================  ======  =========================================================================
Check                    Result  Figure
=======================  ======  =========================================================================
Four-state, netlist      pass    0 of 401 samples unknown after reset; fails on the planted reset cut
Scan flush, netlist      pass    8 chains of 990 flops deliver their patterns
SRAM clock lead, hold    pass    lead 1.006 to 1.476 ns slow, 0.374 to 0.753 ns fast; worst macro input hold
                                 +0.467 ns slow, +0.020 ns fast (dead-time macro ``A_ADDR[4]``)
TopMetal2 spacing        pass    no pair under 5 um beside a wide line over 50 um
Signal layers            pass    0 shapes above Metal5 in 52,745 routed signal nets
Power                    fail    idle 3.33 of 15.40 mW (21.6%, limit 15%); partial 58.8% (limit 60%)
=======================  ======  =========================================================================

The diagnosis of each miss:

- Setup: the worst paths run from the dead-time table's host read register to the pipe, and from the lane
  receivers (``div4_clk``) to the band selects on ``core_clk``. The two-corner flow judges the divided clocks with
  the wrong corner's divider latency, so its repair stops short (its own report said -0.40 ns). Loaded with the
  slow corner alone, ``flow/eco.tcl`` took the routed F2 from -1.63 ns to -0.43 ns (TNS -14.1 to -0.66 ns) in
  repair, but its detailed route of the changed nets did not converge: reading the routed database back, the
  router rejects its own off-grid access wires at SRAM and pad pins (DRT-1010), and rerouting every net on those
  pins left about 370,000 violations after the first pass (the flow's own first pass had 8,900). A full global
  route in place of the incremental one gave the same count (376,645), so the cause lies in how the router takes
  the routed database back, and was not found. The ECO stays outside the build until that is solved.
- Recovery: the reset trunk of ``u_core_reset_sync`` still reaches ten lane read registers late, behind the hold
  cells that removal checks at the latest gated leaves ask for.
- Slew and capacitance: extraction gives more load than the global-route estimate that the repair used. F3
  repairs with a 20% margin.
- Scan-shift hold: hops of the chains between the ring node (clocked through its mux in test mode) and the core,
  and functional paths into the ring node that the functional mode does not time for hold.
- Clocks: small leaf clusters spread over long wires, and the forwarded-clock registers on the root branch. F3
  limits the leaf cluster diameter to 50 um and delays the clocks of the ``lnk_clk`` and ``pix_sclk`` registers.
- Crossings: ``roc_reset_sync`` gives ``rst_n_next`` from its first stage, which opens the unit clock gates one
  cycle before the release. This needs an RTL change (a third flop, with ``rst_n_next`` from the second stage).
- Routing: the 72 shapes are the chip's port terminals, 70 um squares on TopMetal2 over the bond pads (the DEF's
  PINS section); the NETS section of the final DEF holds no wire or via above Metal5 in any of its 52,745 nets. The
  item is listed as a tool limit, and ``scripts/check_signal_layers.sh`` stands in for it.
- Idle power: 2.46 mW of the 3.33 mW are clock buffers, 1.47 mW of them on the ``div4_clk`` tree, which runs through
  idle to the lane receivers' ungated registers. This needs an RTL change (a level-1 gate on the lanes' ``div4_clk``
  branch).

6. Decks and Drop
=================

6. Decks and Drop
=================

Static IR drop passed at 1.25 times full-load power on both rails, with the ten core supply pads as the only
sources. LVS passed (25 of 25 items, 3,326 s, in a ``signoff run --only decks`` on the same database and GDS, started
beside the full run to have the deck results early). The kit's density deck took 68 minutes on the filled GDS. Every
layer is inside its global limits, but ten 800 x 800 um windows fall below the local minimum:

======================  ===================================  ======================================================
Rule                    Windows (um)                          Cause
======================  ===================================  ======================================================
M1Fil.h to M4Fil.h,     (400, 400) to (1,200, 1,200), and     the keep-out square holds nothing below TopMetal1,
AFil.g2                 four more Metal2 windows beside it    so the windows over it miss the 25% local minimum
AFil.g2                 (400, 2,400) to (1,200, 3,200)        little Activ next to the west pads and the dead-time
                                                              macro
======================  ===================================  ======================================================

Global densities: Activ 36.3%, GatPoly 16.0%, Metal1 37.9%, Metal2 35.1%, Metal3 45.3%, Metal4 49.2%, Metal5 50.4%,
TopMetal1 39.3%, TopMetal2 41.2%. The fill around the keep-out must be denser, so that each window that covers the
keep-out still reaches the minimum.

The DRC decks gave these markers. The figures come from the ``--only decks`` run, which was further ahead than the
full run's deck stage:

=============================  =======  =================================================================================
Rules                          Markers  Where and why
=============================  =======  =================================================================================
Pad.fR (Metal2 to TopMetal2)   1,031    at each of the 90 bond pads (metal exit length), and more on Metal2 and TopMetal2
                                        at the east VDD pad; signoff notes the kit's bond pads against their I/O cells and
                                        does not count those
TV2.a, TV2.b                   95       TopVia2 size and spacing at x 3,137 to 3,147, y 2,535 to 2,539: the east VDD
                                        pad feed now overlaps a VDD TopMetal2 strap, and its via array meets the grid's
                                        vias there
Density (local windows)        10       Section above
Front end, wells, main tables  0
=============================  =======  =================================================================================

Two of signoff's six extra rule sets (``extra0`` and ``extra4``) had not finished after 110 minutes of CPU time in
either run when the session stopped its runs, so the full run has no verdict for ``drc`` and ``lvs``, and the DRC
markers above were not yet judged by signoff. Their rows go into ``signoff/pending`` once a run gives the items'
names. The filled GDS carries about 1.6 million fill shapes, which the deck times follow.

7. Run F3
=========

F3 restarts from the F1 placement with four delay cells on the clocks of the ``lnk_clk`` and ``pix_sclk`` registers
and one at the root of the ring node's tree, nine cells in each output chain and eight in each input chain, leaf
clusters of at most 50 um, and slew and capacitance repair with a 20% margin. Its placement is F1's, so the placement
repair ran without the margin. ``signoff run --only timing`` on its final database gave:

=================================================  ============================  ============================
Item                                               F2                            F3
=================================================  ============================  ============================
Setup, slow, ``func``                              -2.61 ns, 72 endpoints        -2.96 ns, 48 endpoints
Recovery, slow, ``func``                           -1.14 ns, 10 endpoints        -1.36 ns, 56 endpoints
Hold, fast, ``func``                               -0.030 ns, 5 endpoints        -0.030 ns, 9 endpoints
Hold, slow, ``scan_shift``                         -1.42 ns, 35 endpoints        -1.65 ns, 58 endpoints
Slew over the limit, slow                          325 pins                      101 pins
Capacitance over the limit, slow                   107 pins                      40 pins
Leaf clock slew, typical (limit 150 ps)            391 ps, 34 pins               514 ps, 32 pins
Port skew, ``scan_shift``, slow (limit 1.2 ns)     2.60 ns, 5 registers          met
=================================================  ============================  ============================

The port-register clock delays closed the port skew, and the repair margin cut the slew and capacitance misses to a
third. The 50 um leaf clusters did not help the leaf clock slew. The worst setup path is again the ``roc_corr`` to
packer path through a ``sg13g2_nand2_1`` on a long net, and the new ring-root delay cell moved the worst shift-mode
hold to the hop from ``core_in_reset`` into the ring node. F3 had no GDS, deck or own-check run.

8. Not Run
==========

The post-route ECO did not complete on any run (Section 5). F1's DRC deck was stopped after 80 minutes to free the
machine, so F1 has no DRC figure. F2's ``drc`` and ``lvs`` verdicts were not reached (Section 6). Run F3 has no full
sign-off run. ``make signoff`` was not run from a clean checkout: F2 was built stage by stage with the committed
scripts, and its final stages were run on that build.
