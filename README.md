# Staurolite-ROC

Staurolite-ROC is the frame readout and correction processor of a photon-counting X-ray module. One chip serves one
128 x 128-pixel counting chip: it deserializes the 32 column chains, corrects every count for dead time (a
256-segment piecewise-linear table) and flat-field gain (a per-pixel multiplier), flags masked pixels, buffers the
frame in two frame buffers and sends it on a 24-lane link with a frame header and a CRC-32, one frame per 25,600
core cycles. A timing port takes the exposure marker and issues the counter swap, and a daisy-chained register ring
loads the tables and runs the memory self-test. The chip is flat, in IHP SG13G2 at 103 MHz (`core_clk` 9.708 ns),
with a 92-site pad ring, 13 SRAM macros and about 32,000 standard cells.

![Routed layout](runs/roc_chip_route.png)

The picture is the routed chip of run F29 (`runs/runs.rst`), release 1.4: pads and bond pads on all four sides, the
six SRAM rows in facing pairs with their 100 um pin channels, the dead-time SRAM west of them, the packer strip on
the east side, and the keep-out square at the southwest core corner.

## Status

Release 1.4 is declared here, on run F29. It mends three RTL defects of release 1.3 (design review H1 to H3):

- After a staging overflow, frames left complete with a valid CRC and wrong pixels. A lane now takes no pixel after
  its first lost one until the next initialization, and the pixels of frame f + 2 wait in staging until frame f has
  been read from the buffer that they share. A frame that lost pixels stops part-way, and no later frame is sent
  before the initialization that ends it (interface specification, Sections 4.3 and 10).
- `FRAME_COUNT` kept the old number while an initialize request waited for a shift. It is now 0 from I1 while the
  request is high (Section 4.4).
- The frame buffer's assertion fired on a reader-writer collision that the interface allows. An assertion in the
  packer now checks that the refused read is issued again in the next cycle.

Each defect has a test in the testbench (`overflow_frames`, `init_count`, `collision`) that fails on the RTL before
the mend and passes after it. `generation_wait` checks that frame f + 2 waits in staging on 27 of the 32 lanes, and
fails when the generation compare of any one of those lanes is held at 1. The change touches all 32 lanes, so release
1.4 is a full implementation of the mended RTL, not a metal-only ECO.

Run F29 is a clean checkout with an empty HOME and eight threads: `make route` at `808c351`, then `make final
chip-gds` at `33c06ed`, which adds the post-route ECO's clock step and changes nothing before it (F29's routed
database has F28's wire length and via count). The project's own checks ran at `1945114`, and `signoff run
signoff/roc_chip.toml --record` at `764ed72`, which adds `generation_wait` and the bench mends. Every own check
passed. Every sign-off item passed but `routing`, which is open on the `top_layer` tool row that signoff 1.6d still
fails: `equiv`, `rtl`, `slack` (57 of 57), `clocks`, `gatesim` (both netlists, every start), coverage, mutants
(27 of 30), IR, DRC (3 of 3) and LVS (25 of 25) among them. The run's verdict line was SIGNOFF FAIL, because
`clocks` and `gatesim` also judge the pending rows of run F28, under which nothing failed any more. Those rows were
removed after the run (`1c507af`), and `signoff run --only clocks,gatesim,routing` at that commit passed `clocks`
(27 of 27) and `gatesim` (24 of 24) and left `routing` open on that row alone. The record is `runs/release_1_4_f29.rst`; F28's is `runs/release_1_4.rst`.

Run F28, the first implementation of release 1.4 (`make signoff` at `007578b` rebuilds it), failed the clock check
in two places and one gate-level bench run, and F29 passes all three:

- Port skew of `div4_clk` at the slow corner was 1.342 ns against 1.165 ns, and clock pin slew at the typical corner
  189 ps against 150 ps. The tree step balances port registers and sizes leaf drive on placement parasitics, and a
  new first step of the post-route ECO now applies both rules again on the extraction (specification Section 3.5).
  F29 reads 0.388 ns and 87.8 ps.
- The bench on the final netlist failed from one random start, while the chip's `tim_error` stayed low. The bench
  compared a sample of the pin's random start value, taken at time 0, with the first sample after the power-on
  reset. Its monitor now starts from the reset level when `rst_n` rises.

The design is **not signed off**: the items listed under Open below stay open.

Release 1.3 (run F26, the metal-only ECO of release 1.2 by `eco/error_mask.tcl`) is rebuilt by `make signoff` at
commit `b922854`; its edit list, `signoff/roc_chip_eco.toml` and the `eco-base` and `eco-metal` targets stay in the
tree outside the build and CI. Release 1.2 is run F23 (`make eco-base` rebuilds it from `778d6e8`), release 1.1 run
F21 (`make signoff` at `aeb51f4`), and release 1.0 run F19 (`make signoff` at `a6a4108`). Each ended in SIGNOFF OPEN
with only the `top_layer` row, and no release run of them passed (`runs/release.rst`).

The RTL was frozen at commit `5fcd89d`; three changes followed, each for a sign-off miss (specification Section 3.3),
release 1.3 added the error mask and the version, and release 1.4 mends the three defects above. Figures below are
F29's unless a row names another run (`runs/release_1_4_f29.rst`, `runs/runs.rst`, `runs/power.rst`).

The targets of release 1.4 against release 1.3 (F26) are listed below.

| Target | Aim | F26 (release 1.3) | F29 (release 1.4) | Met |
|---|---|---|---|---|
| Three defects mended | a test for each, failing before and passing after | - | `overflow_frames`, `init_count`, `collision` fail on `9016650`'s RTL and pass | yes |
| Bench on RTL | all pass, under 40 s together | 12 of 12, 25.8 s | 12 of 12 entries (16 tests), 33.4 s in a CI dry run at `1c507af` | yes |
| Sign-off items | every item but `top_layer` | all but `top_layer` | all but `top_layer` | yes |
| Setup, every mode (slow / typical / fast) | slack at least 0 | +0.382 / +4.110 / +6.137 ns | +0.104 / +4.069 / +6.115 ns | yes |
| Hold, every mode (slow / typical / fast) | slack at least 0 | +0.102 / +0.117 / +0.100 ns | +0.142 / +0.126 / +0.086 ns | yes |
| Port skew of `div4_clk`, slow corner | at most 1.165 ns | met | 0.388 ns (F28: 1.342) | yes |
| Clock pin slew, typical corner | at most 150 ps | met | 87.8 ps (F28: 189.1) | yes |
| Full-load standard-cell power, typical corner | reported | 15.185 mW (clock 5.811) | 15.484 mW (clock 6.170) | - |
| Idle and partial load, typical corner | at most 15% and 60% of full load | 11.1%, 53.2% | 12.4%, 53.8% | yes |
| Idle and partial load, slow corner | at most 15% and 60% of full load | 10.9%, 53.1% | 12.2%, 53.7% | yes |
| Static IR drop at 1.25 times full load, typical / slow | at most 2% per rail | VDD 0.309% / 0.306%, VSS 0.455% / 0.448% | VDD 0.343% / 0.340%, VSS 0.568% / 0.560% | yes |
| Scan chains | every flop on a chain | 7 of 991, one of 993 | 4 of 1,000 and 4 of 999 (7,996 flops); scan flush passed | yes |
| SRAM clock lead, slow / fast | at least 0.9 ns slow | 1.01 to 1.54 / 0.42 to 0.75 ns | 1.053 to 1.538 / 0.362 to 0.751 ns; macro input hold +0.339 / +0.098 ns | yes |
| Spare groups | every row site within 150 um | 151 groups, 146.8 um | 151 groups, 2,114 cells, 146.8 um, none in use | yes |

Closed in F29: setup and hold in every mode at every corner; slew, capacitance and fanout; every clock check, port
skew and clock pin slew included; recovery and removal; crossings; structure; equivalence with the synthesized
netlist and with the RTL; the bench on RTL and on both netlists from every start; coverage; mutants with both builds
of the testbench; power; static IR drop; the power grid; placement; antennas; DRC; LVS; and every project check: the
SRAM clock lead and macro input hold at both corners, TopMetal2 spacing, signal layers, scan flush, the four-state
reset run on the final netlist, power and the spare check.

The fast corner (1.32 V, -40 C) times the SRAM macros with the kit's -55 C Liberty (`fast_1p32V_m55C`), the nearest
view that the kit has, while standard cells and pads are at -40 C.

Open:

- Sign-off's `top_layer` item, a tool row in `signoff/pending`: it counts the 72 port terminals on the bond pads
  (TopMetal2) as signal routing above Metal5. `make signal-layers-check`, which finds no signal wire or via above
  Metal5 in the final DEF, stands in for it. The row covers every configuration of the chip (`roc_chip*`).
- The mutant bar of a release (`signoff run --release`, 85% by the main bench alone), which no release since 1.0
  has met. No release run of release 1.4 was made; in F29's sign-off the main bench alone caught 73.3% (22 of 30),
  and both builds 90.0%. Survivors 14 and 29 have no port-level test, and 5 holds an MBIST state match at 0
  (`runs/release.rst`).
- Sign-off's macro power is about 3.8 times low against the project's counted figure, because OpenSTA weighs the
  macro clock's `when` conditions by a product of pin duties (`runs/power.rst`, Section 3); sign-off's `power` and
  `ir` items pass with its own figure.
- The clock-spread fix of run F24, open for its setup cost.
- The strict antenna check (`make antenna-strict-check`, over two hours) and the kit's extra DRC rule sets
  (`signoff/roc_chip_full_drc.toml`) were not run on F29's GDS.
- The post-route ECO's fast-corner hold step sees no slow-corner setup; its last step mends the weak drivers of the
  paths that the hold cells take below zero, which was enough in F28 and F29 (`runs/release_1_4.rst`, Section 3).
  Its two routing fallbacks (access-point retry and a full route from the guides) did not run in either.
- The bench on RTL takes longer with `generation_wait` and under load: 33.4 s in a CI dry run of `1c507af` (NUM_CORES=4,
  beside a sign-off run), 46.0 s in F29's sign-off beside the own checks, the hand-off views and the IR maps, against
  26.2 s in F28's. The limit is 40 s.
- Weaknesses of the tests: the collision and the repeated read are inside the chip, so `collision` counts words
  sent while the writer is in the same bank; `overflow_frames` runs at `STAGE_DEPTH` 12 alone and leaves the stale
  pixels of the lost lanes unchecked, which the specification leaves open; `init_count` reads the count once, about
  270 `pix_sclk` cycles after I1 (`runs/release_1_4.rst`, Section 2); `generation_wait` sees the wait only on lanes
  that keep every pixel of frame f, 27 of 32 (not lanes 0, 14, 15, 16 and 31), and does not check frame f's pixels.
  The bench runs at `STAGE_DEPTH` 12 alone; `generation_wait` and the lane mutants were run at `STAGE_DEPTH` 4 in
  builds outside it (`runs/release_1_4_f29.rst`, Section 3).
- The ID stays 0x524F4302, so a controller cannot tell release 1.4 from release 1.3 by the ID.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Frame period, sustained | at most 25,600 core cycles | 24,597 | bench run `throughput` |
| Bench runs | all pass, under 40 s together | 12 of 12 entries pass; 33.4 s | `signoff --only lock,design,bench,coverage,mutants`, CI dry run at `1c507af` |
| Bench on netlists | all pass | 24 of 24, from every start | `signoff` gatesim, F29 |
| RTL coverage | 90% lines and branches | 100.0% lines, 98.8% branches by the main bench alone | `signoff` coverage, F29 |
| Mutants caught | 26 of 30, 14 of 20 in control | 90.0% (27 of 30), control 100% (20 of 20) with both builds; the main bench alone 73.3% (open at a release) | `signoff` mutants, F29 |
| Utilization (cells, taps and macros over the core) | 53% at RTL freeze | core 2,751.84 um, die 3,480 um, die area 12,110,400 um2 (54.3% with the spares) | `signoff` placement, F29 |
| Flops behind clock gates | at least 90%, two levels | 7,936 of 7,996 (99.2%), 10 level-1 and 480 level-2 gates | `make clock-gating-check`, CI dry run at `007578b` |
| No control output unknown after reset | none unknown | none on the final netlist | `make four-state-netlist-check`, F29 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no violation | `make tm2-spacing-check`, F29 |
| LVS | clean | clean, 25 of 25 items | `signoff` lvs, F29 |
| DRC | clean | clean: the main and density rule sets, 3 of 3 | `signoff` drc, F29 |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `roc_chip` is the top |
| `tb/` | self-checking testbench (`roc_tb`, sixteen tests in twelve runs), and the probes that a second build of it binds to the clock gates and macros |
| `model/` | Python reference model and its tests |
| `doc/` | specification, interface, constraints, design review and integration notes with the generated pad list (reStructuredText) |
| `constraints/` | SDC for the modes `func`, `scan_shift` and `mbist`, and the flow's own SDC |
| `flow/` | OpenROAD-flow-scripts configuration, Tcl hooks, spare groups, post-route and metal-only ECO, seal ring and fill |
| `scripts/` | the project's own checks (floorplan, scan, clock gating, four-state, power, SRAM clock, TopMetal2, spares, strict antennas, ECO base layers), the clock tree report and the ECO reports (masks, wire, paths, chain list) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records and the layout pictures |
| `eco/` | edit lists of the metal-only ECO stage; `error_mask.tcl` is release 1.3, which runs on release 1.2's database at commit `b922854` |
| `tests/cases/` | inputs written for the project's own tests |

## Hand-off Views

`make handoff` writes the hand-off views from the final database of a run to `build/handoff`. `RESULTS=` names the
results folder of another run and `HANDOFF=` another output folder, for example
`make handoff RESULTS=<run>/build/orfs/results/ihp-sg13g2/roc_chip/base HANDOFF=build/<name>/handoff`. The chip GDS
is built by `make chip-gds` where it is missing; one that exists is used as it is, and the target stops if it is
older than the final DEF or GDS. Every view is read back after it is written, and a view that fails its check fails
the target. Nothing that the target writes is committed. The views of release 1.4 were written from run F29's final
database (`make handoff` in its checkout), and every view passed its read-back check: 76 LEF pins, 72 signal pins
and 108 arc sets in each Liberty model, every instance of the supply netlist on `VDD` and `VSS`, and every net of the
three SPEFs annotated except port nets and outputs without a load.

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

`make signoff` builds the release from the checkout: synthesis to the routed database with the post-route ECO, the
final database and the chip GDS with seal ring and fill (in run F29 on eight threads, 37 minutes to routing beside other jobs,
55 for the post-route ECO and 10 for the rest), the project's own checks
(`scripts/own_checks.sh`: four-state and scan flush on the final netlist, power, SRAM clock lead, TopMetal2 spacing,
signal layers and spares; each must pass or stand in `signoff/pending`), and every check of `signoff/roc_chip.toml`,
which writes the run's main figures to `runs/signoff.csv` (`--record`; commit the file after a run). The post-route
ECO steps are make targets of their own (`flow/eco.mk`), so a run resumes from the first step whose input changed.
`make handoff` writes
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

