==============================
Release 1.3: Metal-only ECO
==============================

Release 1.3 adds ``CONTROL.ERROR_MASK`` and moves ``ID`` to version 2 (0x524F4302) on release 1.2's layout, by a
fix on Metal1 to Metal5 and their vias alone. The change was made in the interface specification, the model, the
RTL and the testbench first, and then carried into release 1.2's final database by the hand-written edit list
``eco/error_mask.tcl``, with spare cells only. Run F26 is the release: ``make signoff NUM_CORES=8`` from a clean
checkout of commit ``b922854`` with an empty HOME, which rebuilt release 1.2, applied the list and signed off the
result on ``signoff/roc_chip_eco.toml``. The runs of this record are listed below.

=====  ====================================================================  ==================================
Run    What                                                                  Result
=====  ====================================================================  ==================================
F25    ``make eco-base`` at ``daf08ed``: release 1.2 rebuilt at ``778d6e8``  equal to F23 (Section 2)
E5     first edit list on F23's database, Metal2 to Metal5                   ``equiv`` failed (Section 3)
E6     E5 with the NAND4 pin corrected                                       every item passed but ``top_layer``
                                                                             and ``record``; 9 masks
E7     E6 with the changed nets' global route on Metal2 and Metal3           9 masks, Metal5 wire removed
E8     E7 with the ID select and a scan enable taken off Metal5 nets         every item passed but ``top_layer``
                                                                             and ``record``; 9 masks, 2 Metal5
                                                                             shapes
E9     E8 with the detailed router held to Metal2 and Metal3                 stopped: 13 violations left
F26    ``make signoff`` at ``b922854`` (release 1.3)                         SIGNOFF OPEN, only ``top_layer``
=====  ====================================================================  ==================================

1. The Change
=============

``CONTROL[3:2]`` is ``ERROR_MASK``, read-write and reset to 0. Bit 2 keeps ``ERROR.STAGE_OVERFLOW`` off
``tim_error`` and bit 3 keeps ``ERROR.MARKER_LOST`` off it, while ``ERROR`` and ``OVERFLOW_LANES`` record every
event, and W1C and an initialization clear them, as before (interface specification, Sections 4.3, 6.1 and 6.2, and
the new row of Section 10). The RTL takes the change the way the metal fix makes it: the mask gates sit at the last
OR of ``tim_error``'s next state (``roc_timing.sv``), the two mask flops sit with the ``CONTROL`` flops, and the
version and the read-back are terms of the read-data select (``roc_regs.sv``). The resynthesized RTL therefore has
the same registers as release 1.2 plus the two mask flops, and sign-off's ``equiv`` compares the two netlists
register by register.

The model (``model/roc_model.py``, ``ErrorFlags``) takes the same change, with tests of each case of the new
table; with the mask ignored in ``tim_error`` the test of the cases fails. The testbench gained one run,
``error_mask``, written from the specification, which checks the ID, the read-back of every ``CONTROL`` field and
every case of the table through the ports. It failed on RTL copies with the mask ignored (3,149 failures) and with
the old ID (one failure). The eleven earlier runs check what they checked before. ``ring_tables`` writes every
``CONTROL`` bit but ``ERROR_MASK``, where it wrote all ones, so that its overflow still reaches ``tim_error``.
The twelve runs take 25.8 s together at the bench's ``signoff --only bench``.

2. Base
=======

``make eco-base`` checks out release 1.2's commit ``778d6e8`` as a git worktree under ``build/release_1.2`` and
runs its own ``make final chip-gds``. Run F25, at ``daf08ed`` on eight threads, took 65 minutes. It is the first
build of release 1.2 in one run, since F23 was stopped and resumed at another commit. Its results equal F23's:

======================  ======================================  ===============================================
File                    F25 against F23                         Note
======================  ======================================  ===============================================
``1_2_yosys.v``         same MD5                                synthesis
``3_place.odb``         same MD5                                placement
``4_cts.odb``           same MD5                                tree and hold repair
``6_final.odb``         same MD5                                final database
``6_final.v``           same MD5                                final netlist
``6_final.def``         same MD5                                final DEF
``6_final.spef``        differs in the ``*DATE`` line alone     extraction
``roc_chip_final.gds``  0 of 30 masks differ (``eco-masks``)    file dates differ, every layer's XOR is empty
======================  ======================================  ===============================================

Cells, wire length, slack at each corner and power are figures of the final database and its parasitics, so they
are F23's: 47,027 cells in 904,257 um2, 4,029,981 um of wire, setup +0.396 / +4.118 / +6.137 ns and hold +0.102 /
+0.117 / +0.100 ns (slow / typical / fast), 15.18 mW at full load and the typical corner. No difference was found,
so none is listed. ``signoff`` was not run on F25 on its own; F26 rebuilt the same base and compares its ECO against
it.

3. Edit List
============

``eco/error_mask.tcl`` names, at each step, the spare used (group and role), each net cut or made and the RTL
line that the step implements. It uses 35 cells of five groups, the nearest groups with the cells needed, and adds,
removes, moves or resizes no cell. The groups lie within 200 um of the logic that they join, so no net crosses the
chip and no ``buf_4`` was needed as a repeater.

==========  =====  ===========================================================================================
Group       Cells  Use
==========  =====  ===========================================================================================
spare_g061  8      ``ERROR_MASK[0]`` flop and its hold mux; XOR2 for ``ID`` bit 0, inverter and NOR2 for bit 1;
                   three stages of mask bit 0's hold delay
spare_g054  8      ``ERROR_MASK[1]`` flop and its hold mux; read-back of ``CONTROL[3]`` (a21oi and inverter);
                   four stages of mask bit 1's delay
spare_g052  5      read-back of ``CONTROL[2]`` (a21oi and inverter); three stages of mask bit 1's delay
spare_g064  7      the mask gates at ``tim_error``'s last OR (MUX2 for ``STAGE_OVERFLOW``, inverter and NOR2 for
                   ``MARKER_LOST``); four stages of mask bit 1's delay
spare_g072  7      seven stages of mask bit 0's delay
==========  =====  ===========================================================================================

The mask flops take the leaf clock nets of ``pipe_hold`` (``clknet_5_28``) and of the ``swap_delay`` flops
(``clknet_5_31``), and the reset nets of ``pipe_hold`` and ``swap_delay[1]``; ``swap_delay[0]``'s reset net has
eight loads already. They join scan chain 3 through metal, behind ``pipe_hold`` and ``swap_delay[0]``, on the
``swap_delay`` flops' scan-enable branch. The ECO stage writes the chain list with them, and the scan trace and the
scan flush check follow it: chain 3 is 993 flops long and the other seven 991 (7,930 scan flops, all on a chain).
No fault coverage is lost to the two new flops.

The ``ID`` bits use the decode that is already there. The address-0x00 select (``u_regs/_0175_``) is 1 only when no
other term of bits 0 and 1 can be selected, so bit 0's a221oi output, which is 0 whenever the select is 1, passes
an XOR2 with the select, and bit 1's NAND4 takes the select through a NOR2 beside its ``OVERFLOW_LANES`` term.
The ``CONTROL`` read-back adds (address is ``CONTROL``) and mask to one active-low term of each bit's NAND4 with an
a21oi and an inverter.

E5's list moved pin B of bit 1's NAND4, which carried the ``TABLE_ADDR`` term, where pin C carried the term meant.
Sign-off's ``equiv`` failed on ``ring_rdata[1]``. ``eco_disconnect`` now takes the net that the pin must be on, and
every disconnect of the list names it.

4. Hold Delay
=============

The ``tim_error`` flop is clocked behind the port balance cells of its ``div4_clk`` leaf, 2.11 ns after the clock
source at the fast corner, while the ``CONTROL`` flops are clocked at 1.39 ns. ``marker_lost`` reaches the same flop
through three ``dlygate4sd3_1`` for this reason. A mask bit wired straight to its gate missed hold by 0.335 ns at
the fast corner (OpenSTA on F23's database with sign-off's fast parasitics, the new nets without parasitics). The
spares carry no delay cell, so each mask bit passes a chain of spare stages on its way to ``tim_error``: XOR2 and
MUX2 as buffers (the other input or the select stays on the group's tie), ``buf_4``, and inverter pairs (NAND2 with
both inputs joined, a21oi with A1 and A2 on the tie). The read-back and the hold mux take the flop's output
directly.

=================================  ================  ================
Delay of each mask bit             Fast (ns)         Slow (ns)
=================================  ================  ================
none                               -0.335            -
8 stages                           -0.021            -0.192
11 stages (bit 1), 10 (bit 0)      +0.460, +0.534    +0.927, +1.155
=================================  ================  ================

The first two rows come from the estimate above, the last from F26's routed database (``make eco-paths``, the
flow's SPEF). Setup on these paths keeps over 6.9 ns at the slow corner.

5. Routing and Masks
====================

The stage destroys the wires of every net whose pins changed, 65 nets of which 35 are new, and routes them again.
In E6 the router took the changed nets up to Metal5 (183 um), and the nets that lost or gained a pin had Metal5
wire of their own (the scan-enable branch of ``pipe_hold`` and the buffered ID select, 49 um), so every routing mask
changed. E7 keeps the global route of the changed nets on Metal2 and Metal3 (``ECO_TOP_LAYER``), and E8 takes the ID
select ahead of its buffer and the scan enable from the ``swap_delay`` branch, so that no rerouted net had Metal5
wire. The detailed router still strays above the guides: in E8 it put 5.3 um of one net on Metal5 with two Via4
cuts. E9 cleared the guides of the unchanged nets so that the router could be held to Metal2 and Metal3; it left 13
violations through 17 iterations and was stopped, so F26 runs as E8.

The rerouted wire of F26 (``make eco-wire``), summed over the 65 nets in release 1.2's database and in the
ECO's, is listed below. The added wire is 5,031 um, almost all of it on Metal2 and Metal3.

=======  ============  ============  ============
Layer    Base (um)     ECO (um)      Added (um)
=======  ============  ============  ============
Metal2   737.8         3,860.6       +3,122.9
Metal3   755.8         2,653.0       +1,897.2
Metal4   168.4         173.9         +5.5
Metal5   0.0           5.3           +5.3
Total    1,661.9       6,692.8       +5,030.8
=======  ============  ============  ============

Vias of those nets went from 184 / 163 / 9 / 0 (Via1 to Via4) to 216 / 330 / 19 / 2.

``make eco-masks`` compares every layer and datatype of F26's chip GDS with the rebuilt release 1.2 chip GDS by
XOR. Nine of the chip's 30 masks differ, the nine routing masks Metal1 to Metal5 and Via1 to Via4, and no other:

=======  ========  ===========================================  =======================
Mask     Layer     Drawing                                      Fill
=======  ========  ===========================================  =======================
Metal1   8         25 polygons, 0.39 um2 (pin access)           -
Via1     19        99 polygons                                  -
Metal2   10        393 polygons, 939 um2                        1,755 polygons, 5,036 um2
Via2     29        475 polygons                                 -
Metal3   30        239 polygons, 627 um2                        1,789 polygons, 2,938 um2
Via3     49        38 polygons                                  -
Metal4   50        20 polygons, 69 um2                          149 polygons, 310 um2
Via4     66        4 polygons                                   -
Metal5   67        2 polygons, 4 um2                            7 polygons, 30 um2
=======  ========  ===========================================  =======================

Metal4 and Via3 cannot stay: ``stage_overflow``, ``ring_wdata[3]`` and a reset net must gain or lose a pin and had
Metal4 wire. Via4 and Metal5 change by one 5.3 um detour of the router and the fill around it. The base layers, Activ
and GatPoly fill included, are unchanged (``make eco-layers-check``, and sign-off's ``frozen``). F26's chip GDS and
E8's differ in no mask, so the checks run on E8's GDS (Section 9) hold for F26.

6. Sign-off
===========

F26's ``make signoff`` rebuilt the base in 70 minutes, synthesized the new RTL, applied the list (the ECO stage took
305 s, 65 nets rerouted, no routing or antenna violation) and ran the own checks, which all passed: four-state and
scan flush on the final netlist, power, TopMetal2 spacing, the SRAM clock lead (1.01 to 1.54 ns slow, macro input
hold +0.33 ns slow and +0.12 ns fast), signal layers, spares and the ECO's base layers. Its first ``signoff`` run then
stopped in the ``frozen`` check when the machine's disk filled (Section 9). The same command, ``signoff run
signoff/roc_chip_eco.toml -D results=<ECO results> -D base=<release 1.2 results> --record``, was run again in the same
checkout on the same results once space was freed, and ended:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 361 s
   PASS  equiv        6 of 6 items passed, 1492 s
   PASS  slack        57 of 57 items passed, 1736 s
   OPEN  routing      5 of 6 items passed, 1924 s
           fail top_layer: 72 nets above Metal5: core_clk on TopMetal2 at 1661.000 3375.000 um, ...
   PASS  mutants      2 of 2 items passed, 2076 s
   PASS  rtl          7 of 7 items passed, 2241 s
   PASS  lvs          25 of 25 items passed, 3585 s
   PASS  drc          3 of 3 items passed, 5169 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN roc_chip-eco (not signed off): 28 passed; open: routing; not applicable: lock, rebuilt, levels,
   faults, record

Every item passed but ``top_layer``, as in F23. ``frozen`` held the base layers, pins, outline and TopVia1 to
TopMetal2 against the rebuilt release 1.2 database; ``equiv`` proved the final netlist equal to the netlist
synthesized from the new RTL, register by register, the two mask flops included; ``rtl`` proved 27,393 of 27,394
compare points against the RTL, the last resting on random cycles as in F23; ``gatesim`` ran the twelve runs on both
netlists. ``record`` wrote the configuration's first row set to ``runs/signoff.csv``, so it compared nothing. Its main
figures against F23's are listed below.

=======================================  =====================  =====================
Figure (``runs/signoff.csv``)            F23 (``roc_chip``)     F26 (``roc_chip-eco``)
=======================================  =====================  =====================
setup_slack_ns                           0.396018               0.381706
hold_slack_ns                            0.100492               0.100492
wire_length_um                           4.02998e+06            4.03502e+06
cell_area_um2                            904257                 904257
timed_endpoints                          59686                  59702
excepted_endpoints                       808                    816
synth_cells                              36101                  35998
power_mw (sign-off's own figure)         44.9646                44.966
=======================================  =====================  =====================

Setup at the slow corner moved from +0.396 to +0.382 ns on the same path, from ``frame_clear`` through the correction
pipe to the south band's second clock gate: the new wires add coupling of about 7 fF to a ``core_clk`` leaf and a
few femtofarads along the path, 14 ps in all. ``synth_cells`` counts the netlist synthesized from the new RTL, which
is only the reference of ``equiv``; the layout's cells are release 1.2's. Eight more endpoints are excepted and 16
more timed: the two mask flops' pins.

7. Timing, Clock and Power
==========================

The slack of the paths through each spare in use (``make eco-paths``: OpenSTA at the corner's Liberty, with the flow's
own parasitics of F26's database) is listed below for the cells that end a path into an existing register or port.
Every other spare of the list is a delay stage whose slack equals that of the gate it feeds.

=====================  ==========================================  ==========  ==========  ==========  ==========
Spare                  Path                                        Setup slow  Hold slow   Setup fast  Hold fast
=====================  ==========================================  ==========  ==========  ==========  ==========
``spare_g061_mux2``    ``ERROR_MASK[0]`` next state                +2.501      +1.161      +6.678      +0.436
``spare_g054_mux2``    ``ERROR_MASK[1]`` next state                +2.514      +0.936      +6.681      +0.355
``spare_g061_flop_0``  ``ERROR_MASK[0]``, to its loads             +6.934      +0.925      +8.277      +0.331
``spare_g054_flop_0``  ``ERROR_MASK[1]``, to its loads             +7.444      +0.692      +8.467      +0.248
``spare_g064_mux2``    ``STAGE_OVERFLOW`` gate into ``tim_error``  +6.934      +1.155      +8.277      +0.534
``spare_g064_nor2``    ``MARKER_LOST`` gate into ``tim_error``     +7.444      +0.927      +8.467      +0.460
``spare_g052_ao21``    ``CONTROL[2]`` read-back                    +7.276      +1.396      +8.538      +0.513
``spare_g054_ao21``    ``CONTROL[3]`` read-back                    +6.155      +1.261      +8.254      +0.501
``spare_g061_xor2``    ``ID`` bit 0                                +5.677      +1.492      +8.063      +0.572
``spare_g061_nor2``    ``ID`` bit 1                                +5.172      +3.251      +7.757      +1.198
=====================  ==========================================  ==========  ==========  ==========  ==========

The two leaf nets that gained a flop, with their slew and the arrival at their existing sinks (same report, base
against ECO), are listed below. Each leaf gained one sink and the wire to it.

=================================  ======  ===============  ===============  ===============  ===============
Leaf net                           Sinks   Slew slow (ns)   Arrival slow     Slew fast (ns)   Arrival fast
=================================  ======  ===============  ===============  ===============  ===============
``clknet_5_28`` of ``regs_clk``    6 to 7  0.085 to 0.094   +0.011 ns        0.042 to 0.046   +0.006 ns
``clknet_5_31`` of ``regs_clk``    5 to 6  0.072 to 0.104   +0.036 ns        0.037 to 0.051   +0.017 ns
=================================  ======  ===============  ===============  ===============  ===============

The tree report of F26 (``runs/tree_report_f26.txt``, with sign-off's slow and fast parasitics) counts the two mask
flops on ``core_clk`` and 300 spare flops on no clock, and its insertion figures equal F23's but for the two sinks.

Power at full load, idle and partial load (``make power-check`` among F26's own checks) is listed below against F23.

============================================  ===============  ===============
Figure                                        F23              F26
============================================  ===============  ===============
Full-load cell power, typical corner          15.18 mW         15.185 mW
Clock network, typical corner                 5.81 mW          5.811 mW
Idle, typical / slow                          11.1% / 10.9%    11.1% / 10.9%
Partial load, typical / slow                  53.2% / 53.1%    53.2% / 53.1%
IR drop VDD / VSS, 1.25 x full load, typical  0.309% / 0.455%  0.309% / 0.455%
IR drop VDD / VSS, 1.25 x full load, slow     0.306% / 0.448%  0.306% / 0.448%
============================================  ===============  ===============

Full-load cell power is within 0.1% of F23's (target 1%). The static drop was measured at both corners (``make
ir-map``) and did not move at the precision reported.

8. Review Findings on Release 1.2
=================================

- Clock power. F21 to F23 lost 0.65 mW of clock power at the typical corner (6.46 to 5.81 mW; core_clk -0.62,
  div4_clk -0.09, div2_clk +0.06 mW). The tree plan, the sinks (7,928 register and 26 SRAM clock pins) and the 491
  clock gates are the same. The spare groups, fixed before global placement, are what changed the placement:
  ``3_place.odb`` is byte-equal across F20 and F21 and across F22 to F24. The correction pipe's stage clocks 4 to 7
  came out in sink boxes of 1,062 to 1,156 um against 1,457 to 1,660 um, and ``regs_clk`` in 1,700 against 2,173
  um, so the slew repair after the tree upsized 388 buffers instead of 436 and added 111 clock-pin buffers instead
  of 188. ``buf_16`` fell from 140 to 106 (147 to 109 with dummy loads; the record of release 1.2 compared 140
  without them to 109 with them), and ``buf_16`` power from 2.24 to 1.75 mW, the correction pipe's stage clocks
  giving -0.39 mW against about +0.15 mW back in the packer's subtrees. Whether spares shorten clocks in general
  was not tried: the finding is one placement against another.
- Reproduction. F25 reproduces F23: the databases, netlist and DEF are byte-equal and no mask differs (Section 2).
- Clock spread. The fix of run F24 stays open. Its hold repair put 1.46 ns of delay on a launch net shared with the
  frame-buffer collision path, and a metal-only ECO cannot change the tree, so no work was done on it here.

9. Not Run or Open
==================

- The release run (``signoff run --release``) of release 1.3 did not finish: the first was stopped by the full disk,
  the second by the memory watchdog (``runs/release.rst``). The mutant bar of a release stays open as at releases 1.0
  to 1.2.
- The machine's disk filled at about 06:27 while F26's ``signoff`` run, the first release run and the extra DRC run
  on E8's GDS were writing, and each of them stopped. Old run folders were deleted and F26's ``signoff`` step was run
  again by hand with the command of ``make signoff``; the ECO results, own checks and reports written before were
  kept, since they had finished. The ``make signoff`` target itself therefore ended in an error, not in the verdict
  above.
- The strict antenna check (``make antenna-strict-check``) ran on E8's chip GDS, which differs from F26's in no mask
  (``eco-masks`` between the two), beside the other runs: it found no marker (31 rule categories, 11,580 s on four
  threads, 3.0 GB) and failed its planted case as it must, so the allow file stays empty.
- The kit's extra DRC rule sets (``signoff/roc_chip_full_drc.toml``) were started on E8's chip GDS, which stopped
  when the disk filled, and again on F26's chip GDS beside F26's ``signoff`` run; the second had not finished when
  this record was written, so the extra rule sets are unchecked on release 1.3. They passed on release 1.2 (run D2).
- The hold-delay chains use 21 of the 35 spares; a delay cell among the spares would have done with fewer. The
  detailed router could not be held below Metal5 (E9), so Metal5 and Via4 change by one short detour.
- ``eco-paths`` times the spares with the flow's own extraction, not sign-off's; sign-off's ``slack`` over every path
  is the check.
- Not run: a full re-implementation of the new RTL (``make signoff-flat``), which is not the release.
