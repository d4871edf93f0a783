# Staurolite-ROC

Staurolite-ROC is the frame readout and correction processor of a photon-counting X-ray module. One chip serves one
128 x 128-pixel counting chip: it deserializes the 32 column chains, corrects every count for dead time (a
256-segment piecewise-linear table) and flat-field gain (a per-pixel multiplier), flags masked pixels, buffers the
frame in two frame buffers and sends it on a 24-lane link with a frame header and a CRC-32, one frame per 25,600
core cycles. A timing port takes the exposure marker and issues the counter swap, and a daisy-chained register ring
loads the tables and runs the memory self-test. The chip is flat, in IHP SG13G2 at 103 MHz (`core_clk` 9.708 ns),
with a 92-site pad ring, 13 SRAM macros and about 32,000 standard cells.

![Routed layout](runs/roc_chip_route.png)

The picture is the routed chip of run F2 (`runs/runs.rst`): pads and bond pads on all four sides, the six SRAM rows
in facing pairs with their 100 um pin channels, the dead-time SRAM west of them, the packer strip on the east side,
and the empty keep-out square at the southwest core corner.

## Status

The design is **not signed off**. The RTL is frozen (`rtl/` as of commit `5fcd89d`). The full chip has been routed to
GDS with seal ring and fill (run F2), and one `signoff` run of every check, in every mode, has been made on it
(`runs/first_full_pass.rst`). Every check but the DRC decks finished; those were still running when the session
stopped. Every miss that signoff judged stands in `signoff/pending` with its figure.

Closed: the specification and review documents, the reference model, the frozen RTL, the testbench (eleven runs,
also passing on the synthesized and the final netlist), coverage, the constraints of all three modes, equivalence of
the final netlist, scan (eight balanced chains of 990 flops, flushed through the final netlist), the floorplan at
53% utilization, the SRAM clock lead and macro input hold, placement legality, antennas, the power grid and its
static IR drop at full load, power of the partial load, TopMetal2 spacing and the four-state reset run on the final
netlist, and LVS (run F2).

Open, each in `signoff/pending`: setup, recovery and hold misses at sign-off, slew and capacitance on long nets,
leaf clock slew and the port skew of the forwarded-clock registers in scan shift, the reset synchronizer's first
stage (it also feeds the clock gates), idle power (21.6% of full load) and the mutant bar. Sign-off's `top_layer`
item counts the 72 port terminals on the bond pads (TopMetal2) as signal routing above Metal5; that row is marked as
a tool limit, and `make signal-layers-check`, which finds no signal wire above Metal5, stands in for it.

Open outside `signoff/pending`, since signoff had not judged them when the session stopped: the DRC markers (TopVia2
at the east VDD pad feed, local fill density in the windows over the keep-out, and the bond pads' Pad.fR) and two
unfinished extra rule sets. The post-route ECO script (`flow/eco.tcl`) repairs timing one corner at a time, but its
detailed route has not converged, so it is not part of the build.

Targets against measured results are listed below. The layout figures come from run F2, whose flow is that of commit
`6304af6`; RTL and bench figures from the same commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Frame period, sustained | at most 25,600 core cycles | 24,597 | bench run `throughput` |
| Bench runs | all pass, under 40 s together | 11 of 11 pass, 21.7 s | `signoff --only bench` |
| Bench on netlists | all pass | 22 of 22 (synthesized and final) | `signoff` gatesim, run F2 |
| RTL coverage | 90% lines and branches | 99.8% lines, 98.5% branches | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | 25 of 30 (83%, open), control 19 of 20 | `signoff` mutants |
| Utilization (cells, taps and macros over the core) | 53% at RTL freeze | 53.4% placed, 55.8% routed (core 2,751.84 um, die 3,480 um) | run F2, floorplan check |
| Setup, slow corner, `func` | slack at least 0 | -2.61 ns, 72 endpoints (open) | `signoff` slack, run F2 |
| Recovery, slow corner, `func` | slack at least 0 | -1.14 ns, 10 endpoints (open) | `signoff` slack, run F2 |
| Hold, `func`, fast corner | slack at least 0 | -0.03 ns, 5 endpoints (open) | `signoff` slack, run F2 |
| Hold, `scan_shift`, slow corner | slack at least 0 | -1.42 ns, 35 endpoints (open) | `signoff` slack, run F2 |
| SRAM clock lead at the slow corner | at least 0.9 ns | 1.01 to 1.48 ns; macro input hold +0.467 ns slow, +0.020 ns fast | `make sram-clock-check`, run F2 |
| Idle standard-cell power | at most 15% of full load | 21.6% (3.33 of 15.40 mW, open) | `make power-check`, run F2 |
| Partial-load standard-cell power | at most 60% of full load | 58.8% | `make power-check`, run F2 |
| Flops behind clock gates | at least 90%, two levels | 99.3%, 9 level-1 and 480 level-2 gates | `make clock-gating-check` |
| Scan chains | 8 chains, every flop | 8 x 990, every chain delivers | `make scan-flush-check`, run F2 |
| No control output unknown after reset | none unknown | 0 of 401 samples on the final netlist | `make four-state-netlist-check`, run F2 |
| TopMetal2 spacing (TM2.bR) | 5 um beside wide lines | no violation | `make tm2-spacing-check`, run F2 |
| Static IR drop at 1.25 times full load | at most 1.6% on each rail | passed | `signoff` ir, run F2 |
| LVS | clean | clean | `signoff --only decks`, run F2 |
| DRC | clean | open: Pad.fR at the bond pads, TV2.a/b at the east VDD feed, 10 local density windows at the keep-out; two extra rule sets unfinished | `signoff --only decks`, run F2 |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `roc_chip` is the top |
| `tb/` | self-checking testbench (`roc_tb`), eleven runs |
| `model/` | Python reference model and its tests |
| `doc/` | specification, interface, constraints and design review (reStructuredText) |
| `constraints/` | SDC for the modes `func`, `scan_shift` and `mbist`, and the flow's own SDC |
| `flow/` | OpenROAD-flow-scripts configuration, Tcl hooks, ECO, seal ring and fill |
| `scripts/` | the project's own checks (floorplan, scan, clock gating, four-state, power, SRAM clock, TopMetal2) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records and the layout pictures |
| `tests/cases/` | inputs written for the project's own tests |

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
about 1.5 hours on eight threads), runs the project's own checks (`scripts/own_checks.sh`: four-state and scan flush
on the final netlist, power, SRAM clock lead, TopMetal2 spacing, signal layers; each must pass or stand in `signoff/pending`) and
then every check of `signoff`. `make handoff` writes the hand-off views (GDS, LEF, Liberty at three corners,
netlist, SPEF and SDC) to `build/handoff`.
