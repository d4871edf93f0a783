# Staurolite-ROC

Staurolite-ROC is the frame readout and correction processor of a photon-counting X-ray module. One chip serves one
128 x 128-pixel counting chip: it deserializes the 32 column chains, corrects every count for dead time (a
256-segment piecewise-linear table) and flat-field gain (a per-pixel multiplier), flags masked pixels, buffers the
frame in two frame buffers and sends it on a 24-lane link with a frame header and a CRC-32, one frame per 25,600
core cycles. A timing port takes the exposure marker and issues the counter swap, and a daisy-chained register ring
loads the tables and runs the memory self-test. The chip is flat, in IHP SG13G2 at 103 MHz (`core_clk` 9.708 ns),
with a 92-site pad ring, 13 SRAM macros and about 32,000 standard cells.

![Routed layout](runs/roc_chip_route.png)

The picture is the routed chip of run F21 (`runs/runs.rst`), release 1.1: pads and bond pads on all four sides, the
six SRAM rows in facing pairs with their 100 um pin channels, the dead-time SRAM west of them, the packer strip on the
east side, and the keep-out square at the southwest core corner.

## Status

Release 1.1 is declared here. It rests on run F21, the `make signoff NUM_CORES=8` of commit `33d96be` from a clean
checkout with an empty HOME, and recovers cells and clock power from release 1.0 on the same RTL, outline,
floorplan, limits and pad ring (`runs/recovery.rst`, Sections 9 to 11). `signoff` ended in SIGNOFF OPEN:
27 checks passed, DRC (3 of 3) and LVS (25 of 25) among them, and the one open item is the `top_layer` tool row.
Every project check passed. Its `signoff run --release` ended in SIGNOFF FAIL, with 27 checks passed and two
failed, mutants (the main testbench alone, 25 of 30 against 26) and routing (the `top_layer` tool row), the same two
items and figures as at release 1.0 (`runs/release.rst`).
The design is **not signed off**: the items listed under Open below stay open.

Release 1.0 stays named: run F19, the `make signoff` of commit `828a1bd` (flow at `71f041c`), SIGNOFF OPEN with only
the `top_layer` row, and a release run that failed on the same two items (`runs/release.rst`). It is
rebuilt by `make signoff` at `a6a4108`, its last commit; the head of this branch builds release 1.1.

The RTL was frozen at commit `5fcd89d`; three changes followed, each for a sign-off miss: three-stage reset
synchronizers, a level-1 gate on the lanes' `div4_clk`, and registered band busy flags (specification Section 3.3).
A `make signoff` runs synthesis, placement, tree, routing, the post-route ECO, the filled chip GDS, the project's own
checks and one `signoff run` of every check in every mode at the slow, typical and fast corners. F21 took
2 hours 15 minutes on eight threads, the ECO stage 36 minutes of it. Figures below are F21's unless a row names another run (`runs/recovery.rst`,
Sections 10 and 11; `runs/runs.rst`; `runs/power.rst`).

Release 1.1 builds the clock tree from a cell plan by level (specification Section 3.5) with root wires buffered
every 400 um, shares tie cells among nearby pins, orders each scan chain by clock leaf after the tree, repairs hold
before routing at a margin of 0.10 ns and leaves the rest to the post-route ECO, which also repairs functional hold
at the slow corner and mends the drivers of slew and capacitance misses on the extraction. Empty rows take the kit's
larger fillers first (`sg13g2_fill_8`, `fill_4`), whose Activ keeps every 800 um window over the kit's 25%: run F20,
with `fill_1` and `fill_2` alone, had failed one window at 24.84% (`runs/recovery.rst`, Sections 7 and 9).

The targets of the recovery, measured on F21's final database against F19's, are listed below.

| Target | Aim | F19 (release 1.0) | F21 (release 1.1) | Met |
|---|---|---|---|---|
| Full-load standard-cell power, typical corner (1.20 V, 25 C) | at least 20% below F19 | 20.09 mW (clock 10.38) | 15.88 mW (clock 6.46), 20.9% below | yes |
| Full-load standard-cell power, slow corner (1.08 V, 125 C) | reported | 16.49 mW (clock 8.15) | 13.17 mW (clock 5.08), 20.1% below | - |
| Idle and partial load, typical corner | at most 15% and 60% of full load | 10.1%, 53.0% | 11.2%, 53.2% | yes |
| Idle and partial load, slow corner | at most 15% and 60% of full load | 10.1%, 53.1% | 11.0%, 53.2% | yes |
| Hold delay cells on signal nets | at most 2,000 | 8,522 | 1,646 | yes |
| Hold met in every mode at every corner | slack at least 0 | +0.254 / +0.179 / +0.103 ns | +0.219 / +0.096 / +0.029 ns (slow / typical / fast) | yes |
| Tie cells | at most one per eight tied pins (928) | 7,426 | 1,019 (7.29 pins a cell) | no |
| Clock buffers `buf_16` / `buf_8` / `buf_4` | by plan | 2,583 / 14 / 219 | 140 / 386 / 2,174 | - |
| Input capacitance of the clock cells, typical Liberty | reported | 49,980 fF | 18,066 fF | - |
| Standard cells, `cell_area_um2` | reported | 58,783, 1,108,426 um2 | 45,401, 875,951 um2 | - |
| Routed wire length | reported | 4,338,989 um | 4,119,990 um | - |
| Sign-off items as in F19 | every item but `top_layer` | met | all but `top_layer`, as in F19 | yes |

The tie target cannot be met at Liberty's fanout of 8: the 7,425 tie-high pins need at least 929 cells and the one
tie-low pin one more, 930 against 928.25. Groups of up to eight pins within 80 um give 1,019 cells; 100 um gave 972
and 40 um 1,813, and a grouping along a space-filling curve reaches the bound only with nets of up to 1.5 mm
(`runs/recovery.rst`, Section 6).

Closed in F21: setup and hold in every mode at every corner; slew, capacitance and fanout; every clock check (port
skew of every clock and of scan shift, leaf clock slew, SRAM clock slew); recovery and removal; crossings;
equivalence (see below); the bench on RTL and on both netlists; coverage; mutants with both builds of the testbench; power
(idle 11.2%, partial load 53.2% of full-load cell power at the typical corner, no macro selected in idle, selects and accesses agreeing on
all 13 macros); static IR drop; the power grid; placement; antennas; DRC; LVS; the SRAM clock lead and macro input
hold at both corners; TopMetal2 spacing; signal layers; scan flush; the four-state reset run on the final netlist.

Equivalence of the final netlist with the RTL is proved for 27,387 of 27,388 compare points. The last one, bit 0 of
the frame number that the packer keeps for buffer 0 (`u_core.u_packer.g_frame[0].number[0]`), rests on 20,000 random
cycles, which found no difference. That register has no reset and is loaded only when `frame_number[0]` is 0, so it
holds 0 after its first load: from a start of zeros it is a constant, and the register-by-register proof finds no
partner for it among the RTL's registers. Its cone in the final netlist is the RTL's, and the final netlist is
proved equal to the synthesized one in full.

The fast corner (1.32 V, -40 C) times the SRAM macros with the kit's -55 C Liberty (`fast_1p32V_m55C`), the nearest
view that the kit has, while standard cells and pads are at -40 C.

Open:

- Sign-off's `top_layer` item, a tool row in `signoff/pending`: it counts the 72 port terminals on the bond pads
  (TopMetal2) as signal routing above Metal5. `make signal-layers-check`, which finds no signal wire or via above
  Metal5 in the final DEF, stands in for it.
- The mutant bar of a release. The main testbench alone catches 25 of 30 at the release runs of F19 and F21 (bar 26; two more were
  proved equivalent and one set aside). The survivors 7, 16 and 20 change only a clock gate enable, a macro's read
  enable in write cycles, and the phase of a macro's BIST clock, which only probes inside the chip see; sign-off's design check
  forbids such probes in the main bench, so they run in a second build of `roc_tb` that a release does not count
  (28 of 30 with it). Survivors 14 and 29 are masked by other logic. `runs/release.rst` gives each.
- Sign-off's macro power is about 3.8 times low (4.85 mW against 18.59 mW counted on F21, as on F19, both at the
  typical corner), because OpenSTA weighs
  the macro clock's `when` conditions by a product of pin duties. The figures reported here are the project's
  (`runs/power.rst`, Section 3); sign-off's `power` and `ir` items pass with its own figure.
- The kit's extra DRC rule sets are left out (`[decks] extra_rules = false`), as at a release of a design of over
  10,000 cells; signoff prints this on every run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Frame period, sustained | at most 25,600 core cycles | 24,597 | bench run `throughput` |
| Bench runs | all pass, under 40 s together | 11 of 11 pass in each build; 37.7 s of simulation for both builds | `signoff --only bench` at `61343f6` |
| Bench on netlists | all pass | 22 of 22 (synthesized and final) | `signoff` gatesim, F21 |
| RTL coverage | 90% lines and branches | 99.8% lines, 98.5% branches (the main bench alone gives the same) | `signoff` coverage, F21 |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, control 20 of 20 with both builds; at the release, the main bench alone: 25 of 30 (open), control 20 of 20 | `signoff` mutants, F21 and its release run (the same in F19's) |
| Utilization (cells, taps and macros over the core) | 53% at RTL freeze | core 2,751.84 um, die 3,480 um, die area 12,110,400 um2 | floorplan check |
| Setup, every mode | slack at least 0 | +0.416 ns slow, +3.906 ns typical, +5.827 ns fast; no negative TNS | `signoff` slack, F21 |
| Hold, every mode | slack at least 0 | +0.219 ns slow, +0.096 ns typical, +0.029 ns fast | `signoff` slack, F21 |
| Leaf clock slew at the typical corner | at most 150 ps | met | `signoff` clocks, F21 |
| Port skew | 3% of the period of each clock | met for `div4_clk`, `div2_clk`, `ring_clk` and scan shift | `signoff` clocks, F21 |
| Slew, capacitance and fanout | Liberty limits | met at every corner | `signoff` electrical, F21 |
| SRAM clock lead | at least 0.9 ns slow | 1.12 to 1.77 ns slow, 0.40 to 0.86 ns fast; macro input hold +0.53 ns slow, +0.12 ns fast | `make sram-clock-check`, F21 |
| Idle standard-cell power | at most 15% of full load | 11.2% at the typical corner (1.20 V, 25 C), 11.0% at the slow corner (1.08 V, 125 C) | `make power-check`, F21 |
| Partial-load standard-cell power | at most 60% of full load | 53.2% typical, 53.2% slow | `make power-check`, F21 |
| Flops behind clock gates | at least 90%, two levels | 99.2%, 10 level-1 and 480 level-2 gates | `make clock-gating-check`, CI dry run at `a6cc2d4` |
| Scan chains | 8 chains, every flop | 8 chains of 991, every chain delivers | `make scan-flush-check`, F21 |
| No control output unknown after reset | none unknown | none on the final netlist | `make four-state-netlist-check`, F21 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no violation | `make tm2-spacing-check`, F21 |
| Static IR drop at 1.25 times full load, typical corner (1.20 V, 25 C) | 2% per rail (1.6% at full load) | VDD 0.335%, VSS 0.353% | `make ir-map`, F21; `signoff` ir passed |
| Static IR drop at 1.25 times full load, slow corner (1.08 V, 125 C) | 2% per rail (1.6% at full load) | VDD 0.329%, VSS 0.349% | `make ir-map IR_CORNER=slow`, F21 |
| LVS | clean | clean, 25 of 25 items | `signoff` lvs, F21 |
| DRC | clean | clean: the main and density rule sets (the extra sets are not run) | `signoff` drc, F21 |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `roc_chip` is the top |
| `tb/` | self-checking testbench (`roc_tb`, eleven runs), and the probes that a second build of it binds to the clock gates and macros |
| `model/` | Python reference model and its tests |
| `doc/` | specification, interface, constraints, design review and integration notes with the generated pad list (reStructuredText) |
| `constraints/` | SDC for the modes `func`, `scan_shift` and `mbist`, and the flow's own SDC |
| `flow/` | OpenROAD-flow-scripts configuration, Tcl hooks, ECO, seal ring and fill |
| `scripts/` | the project's own checks (floorplan, scan, clock gating, four-state, power, SRAM clock, TopMetal2) and the clock tree report |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records and the layout pictures |
| `tests/cases/` | inputs written for the project's own tests |

## Hand-off Views

`make handoff` writes the hand-off views from the final database of a run to `build/handoff`. `RESULTS=` names the
results folder of another run and `HANDOFF=` another output folder, for example
`make handoff RESULTS=<run>/build/orfs/results/ihp-sg13g2/roc_chip/base HANDOFF=build/<name>/handoff`. The chip GDS
is built by `make chip-gds` where it is missing; one that exists is used as it is, and the target stops if it is
older than the final DEF or GDS. Every view is read back after it is written, and a view that fails its check fails
the target. Nothing that the target writes is committed. The views of release 1.1 were written from run F21's final database, and every
view passed its read-back check: 76 LEF pins, 72 signal pins and 108 arc sets in each Liberty model, every instance of
the supply netlist on `VDD` and `VSS`, and every net of the three SPEFs annotated except port nets and outputs
without a load.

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

`make signoff` rebuilds everything from the checkout to the final GDS with seal ring and fill (`make final chip-gds`,
about 45 minutes on ten threads), runs the project's own checks (`scripts/own_checks.sh`: four-state and scan flush
on the final netlist, power, SRAM clock lead, TopMetal2 spacing, signal layers; each must pass or stand in
`signoff/pending`) and then every check of `signoff`, which writes the run's main figures to `runs/signoff.csv`
(`--record`; commit the file after a run). The whole target took 2 hours 15 minutes on eight threads in run F21, the ECO stage 36 minutes of it. `make handoff` writes
the hand-off views to `build/handoff` (below). `make pad-list` writes the pad table of the integration notes
(`doc/pad_list.rst`) from the final database, and `make ir-map` draws the static IR drop of each rail at 1.25 times
full-load power at the typical corner (`runs/roc_chip_ir_drop.png`), and `make ir-map IR_CORNER=slow` at the slow
corner (`runs/roc_chip_ir_drop_slow.png`), after `make power-check`. `make tree-report` lists the clock cells by
clock, level and master, the insertion delay and skew at the slow and fast corners, the hold delay cells by class,
the tie cells and the scan hops between clock leaves of a database (`TREE_ODB`, with `TREE_SPEF_SLOW` and
`TREE_SPEF_FAST`, or placement estimates without them).
