# Staurolite-ROC

Staurolite-ROC is the frame readout and correction processor of a photon-counting X-ray module. One chip serves one
128 x 128-pixel counting chip: it deserializes the 32 column chains, corrects every count for dead time (a
256-segment piecewise-linear table) and flat-field gain (a per-pixel multiplier), flags masked pixels, buffers the
frame in two frame buffers and sends it on a 24-lane link with a frame header and a CRC-32, one frame per 25,600
core cycles. A timing port takes the exposure marker and issues the counter swap, and a daisy-chained register ring
loads the tables and runs the memory self-test. The chip is flat, in IHP SG13G2 at 103 MHz (`core_clk` 9.708 ns),
with a 92-site pad ring, 13 SRAM macros and about 32,000 standard cells.

![Routed layout](runs/roc_chip_route.png)

The picture is the routed chip of run F26 (`runs/runs.rst`), release 1.3, whose layout is release 1.2's with
Metal1 to Metal5 changed: pads and bond pads on all four sides, the six SRAM rows in facing pairs with their 100 um
pin channels, the dead-time SRAM west of them, the packer strip on the east side, and the keep-out square at the
southwest core corner.

## Status

Release 1.3 is declared here, on commit `b922854` and run F26. It is the metal-only ECO of release 1.2 that adds
`CONTROL.ERROR_MASK` (bits 3:2, which keep `ERROR.STAGE_OVERFLOW` and `ERROR.MARKER_LOST` off `tim_error`) and
moves `ID` to 0x524F4302, version 2 (interface specification, Sections 4.3 and 6). The change was made in the
specification, the model, the RTL and the testbench, and carried into release 1.2's final database by the edit list
`eco/error_mask.tcl` with 35 spare cells of five groups, on Metal1 to Metal5 and their vias alone. Run F26 is
`make signoff NUM_CORES=8` from a clean checkout of `b922854` with an empty HOME: it rebuilt release 1.2 at its
commit (`make eco-base`), synthesized the new RTL, applied the edit list, ran the project's own checks, every one of
which passed, and ran `signoff` on `signoff/roc_chip_eco.toml` against the rebuilt release 1.2 database.
Its first `signoff` run stopped when the machine's disk filled; the same `signoff run ... --record` was run again in
the same checkout on the same results and ended in SIGNOFF OPEN: 28 checks passed, `frozen`, `equiv`, `rtl`, DRC (3 of
3) and LVS (25 of 25) among them, and the one open item is the `top_layer` tool row. No release run
(`signoff run --release`) of release 1.3 has finished (`runs/release.rst`).
The design is **not signed off**: the items listed under Open below stay open. The record is `runs/eco_1_3.rst`.

A full re-implementation from the new RTL is not the release, and none was run: release 1.3 is release 1.2's layout
with the metal fix. `make signoff-flat` runs one.

Releases 1.2, 1.1 and 1.0 stay named, each with its commit. Release 1.2 is run F23, the `make signoff` of commit
`1ce6b6f` resumed at `778d6e8`, which ended in SIGNOFF OPEN with only the `top_layer` row (`runs/spares.rst`); `make
eco-base` rebuilds it from `778d6e8`, and run F25 did so with a result equal to F23's (byte-equal database, netlist
and DEF, no mask different). Release 1.1 is run F21, the `make signoff` of commit `33d96be`, and is rebuilt by `make
signoff` at `aeb51f4` (`runs/recovery.rst`, Sections 9 to 11). Release 1.0 is run F19, the `make signoff` of commit
`828a1bd` (flow at `71f041c`), and is rebuilt by `make signoff` at `a6a4108`. Each of the three ended in SIGNOFF OPEN
with only the `top_layer` row, and each release run failed on that row and on the main testbench's mutant bar
(`runs/release.rst`).

The RTL was frozen at commit `5fcd89d`; three changes followed, each for a sign-off miss (specification Section 3.3),
and release 1.3 adds the error mask and the version. Figures below are F26's unless a row names another run
(`runs/eco_1_3.rst`; `runs/runs.rst`; `runs/power.rst`).

The targets of release 1.3, measured on F26's final database against release 1.2 (F23), are listed below.

| Target | Aim | F23 (release 1.2) | F26 (release 1.3) | Met |
|---|---|---|---|---|
| Spares only, no cell added, removed, moved or resized | `frozen` base layers, pins, outline | - | passed; 35 spares of five groups in use, 2,079 free | yes |
| Base layers | unchanged | - | `make eco-layers-check` passed, Activ and GatPoly fill included | yes |
| Masks that differ from release 1.2's chip GDS | fewest, stated | - | 9 of 30: Metal1 to Metal5 and Via1 to Via4 (Metal5 and Via4 by one 5.3 um detour and its fill) | stated |
| `equiv` (resynthesized RTL) and `rtl` | pass | - | both passed: `equiv` against the netlist synthesized from the new RTL, `rtl` with 27,393 of 27,394 compare points proved (the last, `u_core.u_packer.g_frame[0].number[0]`, rests on 20,000 random cycles as in F23) | yes |
| Sign-off items as in F23 | every item but `top_layer` | all but `top_layer` | all but `top_layer` (28 passed) | yes |
| Setup, every mode (slow / typical / fast) | slack at least 0 | +0.396 / +4.118 / +6.137 ns | +0.382 / +4.110 / +6.137 ns | yes |
| Hold, every mode (slow / typical / fast) | slack at least 0 | +0.102 / +0.117 / +0.100 ns | +0.102 / +0.117 / +0.100 ns | yes |
| Paths through the ECO cells, hold at the fast corner | slack at least 0 | - | +0.248 ns at least (mask flops' scan path); +0.460 and +0.534 ns into `tim_error` | yes |
| Full-load standard-cell power, typical corner | within 1% of 15.18 mW | 15.18 mW (clock 5.81) | 15.185 mW (clock 5.811) | yes |
| Idle and partial load, typical corner | at most 15% and 60% of full load | 11.1%, 53.2% | 11.1%, 53.2% | yes |
| Idle and partial load, slow corner | at most 15% and 60% of full load | 10.9%, 53.1% | 10.9%, 53.1% | yes |
| Static IR drop at 1.25 times full load, typical and slow | measured | VDD 0.309% / 0.306%, VSS 0.455% / 0.448% | the same | measured |
| Bench on RTL, resynthesized and final netlists | all pass | 11 of 11 | 12 of 12 on the RTL; 24 of 24 gate-level items on the resynthesized and the final netlist | yes |
| Strict antenna check and extra DRC rule sets | run once, recorded | passed (F23) | strict antennas passed, no marker (on E8's chip GDS, which differs from F26's in no mask); the extra DRC rule sets have not finished a run on it | recorded |
| Scan chains | every flop on a chain | 8 chains of 991 | 7 chains of 991, chain 3 of 993 with both mask flops; scan flush passed | yes |
| Routed wire length | reported | 4,029,981 um | 4.03502 million um (+5,031 um on the 65 rerouted nets) | - |

Findings on release 1.2 that release 1.3 covers (design review G1 to G3):

- Clock power. From F21 to F23 the clock network lost 0.65 mW at the typical corner and `buf_16` fell from 140 to
  106 (147 to 109 with dummy loads), on the same tree plan and sinks. The spare groups, fixed before global
  placement, changed the placement: the correction pipe's stage clocks and `regs_clk` came out in tighter clusters,
  so the slew repair after the tree upsized fewer buffers and added 111 clock-pin buffers instead of 188
  (`runs/eco_1_3.rst`, Section 8).
- Reproduction. Run F25 rebuilt release 1.2 from its commit in one run; its final database, netlist and DEF equal
  F23's byte for byte, and no mask of its chip GDS differs.
- Clock spread. The fix of run F24 stays open; a metal-only ECO cannot change the tree.

Closed in F26: setup and hold in every mode at every corner; slew, capacitance and fanout; every clock check; recovery and
removal; crossings; structure; `frozen` against release 1.2 (base layers, pins, outline, TopVia1 to TopMetal2);
equivalence with the netlist of the new RTL and with the RTL; the bench on RTL and on both netlists; coverage;
mutants with both builds of the testbench; power; static IR drop; the power grid; placement; antennas; DRC; LVS; and
every project check: the SRAM clock lead and macro input hold at both corners, TopMetal2 spacing, signal layers, scan
flush, the four-state reset run on the final netlist, the spare check and the ECO's base layers.

The fast corner (1.32 V, -40 C) times the SRAM macros with the kit's -55 C Liberty (`fast_1p32V_m55C`), the nearest
view that the kit has, while standard cells and pads are at -40 C.

Open:

- Sign-off's `top_layer` item, a tool row in `signoff/pending`: it counts the 72 port terminals on the bond pads
  (TopMetal2) as signal routing above Metal5. `make signal-layers-check`, which finds no signal wire or via above
  Metal5 in the final DEF, stands in for it. The row covers every configuration of the chip (`roc_chip*`).
- The mutant bar of a release. The main testbench alone caught 24 of 30 in the first release run of release 1.3 (bar 26), which was stopped by a full disk before it ended; no release run of release 1.3 finished. The survivors 7, 16 and 20 change only a clock gate enable, a macro's read enable in write cycles, and the phase of a macro's BIST clock, which only probes inside the chip see; sign-off's design check forbids such probes in the main bench, so they run in a second build of `roc_tb` that a release does not count. Survivors 14 and 29 were examined again with the bench open to change and have no port-level test. Mutant 0, set aside at earlier releases, was not decided by the tool's analysis in that run. `runs/release.rst` gives each.
- Sign-off's macro power is about 3.8 times low against the project's counted figure, because OpenSTA weighs the
  macro clock's `when` conditions by a product of pin duties (`runs/power.rst`, Section 3); sign-off's `power` and
  `ir` items pass with its own figure.
- The clock-spread fix of run F24, open for its setup cost.
- Some spare tie stubs run on Metal3: the router takes Metal3 for runs along a group, and the flow has no per-net
  layer limit. Every stub is at most 23.6 um long, and a metal-only ECO may change Metal1 to Metal5.
- The detailed router of the ECO stage can only be guided below Metal5: held to Metal2 and Metal3 it did not
  converge (run E9), so one net of release 1.3 takes a 5.3 um detour on Metal5.
- The strict antenna check is not among `make signoff`'s own checks (over two hours on the filled chip).
- The kit's extra DRC rule sets are left out of the main configuration (`[decks] extra_rules = false`), as at a
  release of a design of over 10,000 cells, and are run once a release with `signoff/roc_chip_full_drc.toml`.
- Weaknesses of the new testbench run: from the ports a ring write's time is known only between its last bit in and
  its reply, so "within two `pix_sclk` cycles" is checked against the reply launch; the case of a mask write and an
  event in one cycle is reached within one cycle either side (`runs/eco_1_3.rst`, Section 1).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Frame period, sustained | at most 25,600 core cycles | 24,597 | bench run `throughput` |
| Bench runs | all pass, under 40 s together | 12 of 12 pass; 25.8 s | `signoff --only bench` while the run `error_mask` was written |
| Bench on netlists | all pass | 24 of 24 (resynthesized and final) | `signoff` gatesim, F26 |
| RTL coverage | 90% lines and branches | 99.8% lines, 98.5% branches (the main bench alone gives the same) | `signoff` coverage, F26 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, control 20 of 20 with both builds; the main bench alone 76.7% in F26 and 24 of 30 in the stopped release run (open) | `signoff` mutants, F26 and its release run |
| Utilization (cells, taps and macros over the core) | 53% at RTL freeze | core 2,751.84 um, die 3,480 um, die area 12,110,400 um2 (54.4% with the spares, F23) | floorplan check |
| Setup, every mode | slack at least 0 | +0.382 ns slow, +4.110 ns typical, +6.137 ns fast; no negative TNS | `signoff` slack, F26 |
| Hold, every mode | slack at least 0 | +0.102 ns slow, +0.117 ns typical, +0.100 ns fast | `signoff` slack, F26 |
| Leaf clock slew at the typical corner | at most 150 ps | met | `signoff` clocks, F26 |
| Port skew | 3% of the period of each clock | met for `div4_clk`, `div2_clk`, `ring_clk` and scan shift | `signoff` clocks, F26 |
| Slew, capacitance and fanout | Liberty limits | met at every corner | `signoff` electrical, F26 |
| SRAM clock lead | at least 0.9 ns slow | 1.01 to 1.54 ns slow, 0.42 to 0.75 ns fast; macro input hold +0.33 ns slow, +0.12 ns fast | `make sram-clock-check`, F26 |
| Idle standard-cell power | at most 15% of full load | 11.1% at the typical corner (1.20 V, 25 C), 10.9% at the slow corner (1.08 V, 125 C) | `make power-check`, F26 |
| Partial-load standard-cell power | at most 60% of full load | 53.2% typical, 53.1% slow | `make power-check`, F26 |
| Flops behind clock gates | at least 90%, two levels | passed on the placed new RTL | `make clock-gating-check`, CI dry run at `b922854` |
| Scan chains | 8 chains, every flop | 7 chains of 991 and one of 993, every chain delivers; 300 spare flops on no chain | `make scan-flush-check`, F26 |
| Spare groups | every row site within 150 um, at most 5% of F21's cell area | 151 groups, farthest site 146.8 um, 4.10%; free groups alone reach every site within 552.4 um | `make spare-check`, F26 |
| No control output unknown after reset | none unknown | none on the final netlist | `make four-state-netlist-check`, F26 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no violation | `make tm2-spacing-check`, F26 |
| Static IR drop at 1.25 times full load, typical corner (1.20 V, 25 C) | 2% per rail (1.6% at full load) | VDD 0.309%, VSS 0.455% | `make ir-map`, F26 |
| Static IR drop at 1.25 times full load, slow corner (1.08 V, 125 C) | 2% per rail (1.6% at full load) | VDD 0.306%, VSS 0.448% | `make ir-map IR_CORNER=slow`, F26 |
| LVS | clean | clean, 25 of 25 items | `signoff` lvs, F26 |
| DRC | clean | clean: the main and density rule sets | `signoff` drc, F26 |
| DRC, extra rule sets | recorded | passed on release 1.2 (run D2); on release 1.3's GDS started and not finished | `signoff/roc_chip_full_drc.toml` |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `roc_chip` is the top |
| `tb/` | self-checking testbench (`roc_tb`, twelve runs), and the probes that a second build of it binds to the clock gates and macros |
| `model/` | Python reference model and its tests |
| `doc/` | specification, interface, constraints, design review and integration notes with the generated pad list (reStructuredText) |
| `constraints/` | SDC for the modes `func`, `scan_shift` and `mbist`, and the flow's own SDC |
| `flow/` | OpenROAD-flow-scripts configuration, Tcl hooks, spare groups, post-route and metal-only ECO, seal ring and fill |
| `scripts/` | the project's own checks (floorplan, scan, clock gating, four-state, power, SRAM clock, TopMetal2, spares, strict antennas, ECO base layers), the clock tree report and the ECO reports (masks, wire, paths, chain list) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records and the layout pictures |
| `eco/` | edit lists of the metal-only ECO stage; `error_mask.tcl` is release 1.3 |
| `tests/cases/` | inputs written for the project's own tests |

## Hand-off Views

`make handoff` writes the hand-off views from the final database of a run to `build/handoff`. `RESULTS=` names the
results folder of another run and `HANDOFF=` another output folder, for example
`make handoff RESULTS=<run>/build/orfs/results/ihp-sg13g2/roc_chip/base HANDOFF=build/<name>/handoff`. The chip GDS
is built by `make chip-gds` where it is missing; one that exists is used as it is, and the target stops if it is
older than the final DEF or GDS. Every view is read back after it is written, and a view that fails its check fails
the target. Nothing that the target writes is committed. The views of release 1.3 were written from run F26's final database
(`make handoff RESULTS=<F26 ECO results> GDS_OUT=<its chip GDS>`), and every view passed its read-back check: 76 LEF
pins, 72 signal pins and 108 arc sets in each Liberty model, every instance of the supply netlist on `VDD` and `VSS`,
and every net of the three SPEFs annotated except port nets and outputs without a load.

The views are listed below.

| View | File | How it is made | Check |
|---|---|---|---|
| GDS with seal ring and fill | `roc_chip.gds` | copy of `roc_chip_final.gds` from `make chip-gds` (`flow/gds.mk`) | compared with its source (DRC and LVS are run by `signoff`) |
| Abstract | `roc_chip.lef` | `write_abstract_lef -bloat_occupied_layers` on the final database, with each port a pin on its bond pads (TopMetal2) and obstructions on Metal1 to TopMetal2 | read with `read_lef` after the tech LEF, every port of `roc_chip_pg.v` a pin with its direction (supplies with their use) and a shape, obstructions present |
| Timing models | `roc_chip_slow_1p08V_125C.lib`, `roc_chip_typ_1p20V_25C.lib`, `roc_chip_fast_1p32V_m40C.lib` | `write_timing_model` in one openroad session a corner, on `roc_chip.v` with that corner's libraries, its SPEF and `roc_chip_func.sdc` | read with `read_liberty`, the 72 signal pins with their directions, each on a timing arc except `test_mode` and `test_scan_en` |
| Netlist | `roc_chip.v` | `write_verilog` on the final database, without fill, pad fillers, corners and bond pads | linked in every corner session |
| Netlist with supply pins | `roc_chip_pg.v` | `write_verilog -include_pwr_gnd`, with the same cells | declares `VDD` and `VSS`, and every instance connects to both |
| Parasitics | `roc_chip_slow_1p08V_125C.spef`, `roc_chip_typ_1p20V_25C.spef`, `roc_chip_fast_1p32V_m40C.spef` | one OpenRCX extraction, capacitance scaled by 1.12, 1.00 and 0.88 with `adjust_rc` | read with `read_spef` onto `roc_chip.v`, every net annotated except port nets and outputs without a load |
| Constraints | `roc_chip_func.sdc`, `roc_chip_scan_shift.sdc`, `roc_chip_mbist.sdc` | copies of `constraints/` | read onto `roc_chip.v` in every corner session |

The kit gives one calibrated OpenRCX rule file, a nominal one (`IHP_rcx_patterns.rules`, which the platform's
`rcx_patterns.rules` points to). The min, nom and max rule files beside it were generated with open-source tools and
are left unused by the kit's LibreLane configuration, so they are not used here either. The slow and fast SPEFs are
therefore the nominal extraction with every ground and coupling capacitance scaled by 1.12 and 0.88, the RC corners
of the sign-off timing, and resistance is left as extracted. On run F10 the corner sessions give the sign-off figures
again: setup -1.08 ns and hold -0.43 ns at the slow corner, hold -0.34 ns at the fast corner.

The timing models are of the functional mode. `write_timing_model` sets aside the port delays, loads and derates of
the SDC, and the divided and forwarded clocks are removed before it runs, because they are declared on clock gate
outputs and output ports, to which no Liberty arc can refer. Every arc therefore refers to `core_clk` or `ring_clk`
at its pad: the pixel and timing inputs have setup and hold against `core_clk`, and the link, pixel and timing
outputs, `lnk_clk` and `pix_sclk` included, have clock-to-output delays from it. Which `core_clk` edge each transfer
uses follows from the edges of the divided clocks in the Staurolite-ROC Specification, Section 3.1. The models have
no supply pins.

Both netlists keep the antenna diodes, since the SPEF connects them. On run F10's final database the target took
2 minutes with two threads (the GDS already built): 24 s for the netlists, abstract and SPEFs, about 30 s for each
corner and 2 s for the checks.

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout and the IHP
SG13G2 PDK (`$PDK_ROOT/ihp-sg13g2`). Python 3 with pytest runs the model tests.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lock comparison, the model tests, `signoff run signoff/roc_chip.toml --only lock,design,bench,mutants,coverage`,
synthesis and placement of the full chip, `signoff run --early` on the placed database, the floorplan and scan
check, the clock-gating check and the four-state reset simulation. Each of the last three must pass on the design and
fail on a bad input from `tests/cases/`.

`make signoff` builds release 1.3 from the checkout. It rebuilds release 1.2 at its commit in a git worktree under
`build/release_1.2` (`make eco-base`, about an hour on eight threads), synthesizes the checkout's RTL (`make synth`),
applies `eco/error_mask.tcl` to release 1.2's final database (`make eco-metal`, about 15 minutes with the chip GDS),
runs the project's own checks on the ECO's results (`scripts/own_checks.sh`: four-state and scan flush on the final
netlist, power, SRAM clock lead, TopMetal2 spacing, signal layers, spares and the ECO's base layers; each must pass or
stand in `signoff/pending`) and then every check of `signoff/roc_chip_eco.toml` against the release 1.2 database,
which writes the run's main figures to `runs/signoff.csv` (`--record`; commit the file after a run). `make
signoff-flat` implements the checkout's RTL from synthesis to the chip GDS with `signoff/roc_chip.toml` instead,
which is how releases 1.0 to 1.2 were built. `make handoff` writes
the hand-off views to `build/handoff` (below). `make pad-list` writes the pad table of the integration notes
(`doc/pad_list.rst`) from the final database, and `make ir-map` draws the static IR drop of each rail at 1.25 times
full-load power at the typical corner (`runs/roc_chip_ir_drop.png`), and `make ir-map IR_CORNER=slow` at the slow
corner (`runs/roc_chip_ir_drop_slow.png`), after `make power-check`. `make tree-report` lists the clock cells by
clock, level and master, the insertion delay and skew at the slow and fast corners, the hold delay cells by class,
the tie cells and the scan hops between clock leaves of a database (`TREE_ODB`, with `TREE_SPEF_SLOW` and
`TREE_SPEF_FAST`, or placement estimates without them).

`make spare-check` measures the reach of the spare groups from every row site of a final database (`FINAL_ODB`),
counts them by master, checks their ties, clocks, chains and open outputs, and must fail on a planted copy.
`make spare-list SPARE_LIST_RUN=<run> SPARES_USED=<spares_used.txt>` writes `doc/spare_groups.rst` with the spares in
use. `make eco-metal ECO_BASE=<release results> ECO_EDITS=eco/<list>.tcl` runs the metal-only ECO stage, `make
eco-layers-check` compares the base layers of its chip GDS with the release's, `make eco-masks`, `eco-wire` and
`eco-paths` report the masks that differ, the rerouted wire and the slack through the spares in use, and `make
eco-signoff` runs `signoff/roc_chip_eco.toml` on it (integration notes, Section 8). `make antenna-strict-check` runs the stricter antenna deck on the chip GDS (`CHIP_GDS`), about two hours
on four threads, and must fail on a planted case. The kit's extra DRC rule sets run with
`signoff run signoff/roc_chip_full_drc.toml --only drc --out build/signoff/full_drc -D results=<results>`.

