========
Releases
========

Release 1.4: Run F28
====================

Release 1.4 is the layout of run F28 (``runs/release_1_4.rst``), a full implementation of the mended RTL. No release
run (``signoff run --release``) was made on it. The main testbench's mutant check in the CI run of ``007578b`` caught
70.0% (bar 85% at a release) and names survivors 0, 5, 14 and 29. Mutant 0 is new: it holds the generation compare
of ``roc_core.sv`` line 184 at 1 in the west band, which the test ``overflow_frames`` does not catch. Mutant 5 holds
the case match of ``MBIST_RUN`` in ``roc_mbist.sv`` line 164 at 0. Mutants 14 and 29 are those of Section 2. Each
stays open for a better test.

Release 1.3: Run F26
====================

Release 1.3 is the layout of run F26, the ``make signoff`` of commit ``b922854`` (``runs/eco_1_3.rst``), the
metal-only ECO of release 1.2. Its release bars were to be judged by ``signoff run signoff/roc_chip_eco.toml
--release`` on F26's results in the same checkout. No release run has finished:

- The first, started beside F26's own checks and sign-off, was stopped after 60 minutes when the machine's disk
  filled, which also stopped F26's first ``signoff`` run (Section 9 of the run record). By then it had judged 27
  checks: 24 passed, routing (the ``top_layer`` tool row) and mutants failed, and LVS ended in an error (the
  extractor stopped on the full disk). DRC and the record had not finished.
- The second, started beside F26's second ``signoff`` run and the extra DRC run, was stopped by the project's memory
  watchdog after 19 minutes, with 14 checks passed, so that the ``signoff`` run of the release could finish.

The first run's mutants item gave:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1985 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Mutant 0 (``bus_men`` of frame macro 3's BIST collar stuck at 1, which changes a macro's select while it is idle) was
set aside at releases 1.0 to 1.2 and is a survivor here: the tool's set-aside analysis did not decide it in this run,
which ran beside two other runs. The other five survivors are those of Section 2. The release bars therefore stay
open, as at releases 1.0 to 1.2, and a release run of release 1.3 on its own remains to be done.

Release 1.2: Run F23
====================

Release 1.2 is the layout of run F23, the ``make signoff`` of ``runs/spares.rst``, Section 7, resumed at commit
``778d6e8``. Its release bars were judged by ``signoff run signoff/roc_chip.toml --release`` on F23's results in the
same checkout, beside the full DRC run D2. It took 59 minutes (20.1 GB at its peak) and ended in:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1174 s
           fail top_layer: 72 nets above Metal5: core_clk on TopMetal2 at 1661.000 3375.000 um, ...
   FAIL  mutants      1 of 2 items passed, 1200 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  lvs          25 of 25 items passed, 2541 s
   PASS  drc          3 of 3 items passed, 3542 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL roc_chip (not signed off): 27 passed; failed: mutants, routing; not applicable: lock, frozen,
   rebuilt, levels, faults

The release fails on the same two items as releases 1.0 and 1.1, with the same figures and the same five survivors
(7, 14, 16, 20 and 29, Section 2 below). Every other item passed, DRC and LVS among them.

Release 1.1: Run F21
====================

Release 1.1 is the layout of run F21, the ``make signoff`` of ``runs/recovery.rst``, Section 10, at commit
``33d96be``. Its release bars were judged by ``signoff run signoff/roc_chip.toml --release`` on F21's results in the
same checkout, on its own on the machine. It took 53 minutes and ended in:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 312 s
   FAIL  routing      5 of 6 items passed, 977 s
           fail top_layer: 72 nets above Metal5: core_clk on TopMetal2 at 1661.000 3375.000 um, ...
   FAIL  mutants      1 of 2 items passed, 986 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   PASS  lvs          25 of 25 items passed, 1975 s
   PASS  drc          3 of 3 items passed, 2914 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL roc_chip (not signed off): 27 passed; failed: mutants, routing; not applicable: lock, frozen,
   rebuilt, levels, faults

The release fails on the same two items as release 1.0, with the same figures: the ``top_layer`` tool row (72 port
terminals on the bond pads, no signal wire or via above Metal5; ``make signal-layers-check`` passed on F21) and the
main testbench's mutant bar, 25 of 30 against 26 with the same five survivors (7, 14, 16, 20 and 29, Section 2
below). The RTL and the testbench are those of release 1.0, so the mutant figures could not change. Every other item
passed, DRC and LVS among them.

Release 1.0: Run F19
====================

Release 1.0 is the layout of run F19, the ``make signoff`` of ``runs/closure.rst``, Section 9. The release bars were
judged by ``signoff run signoff/roc_chip.toml --release`` on F19's results in the same checkout, at commit
``828a1bd``. A release run takes every check and counts only the main testbench for coverage and mutants, and it
allows no open item, so the tool row of ``signoff/pending`` counts against it. A first release run was stopped by
the machine's out-of-memory killer while a second ``signoff`` process ran beside it. The run recorded here was
started again on its own, took 58 minutes and ended in:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 1096 s
   FAIL  mutants      1 of 2 items passed, 1182 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   FAIL  routing      5 of 6 items passed, 1202 s
           fail top_layer: 72 nets above Metal5: core_clk on TopMetal2 at 1661.000 3375.000 um, ...
   PASS  lvs          25 of 25 items passed, 2478 s
   PASS  drc          3 of 3 items passed, 3436 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL roc_chip (not signed off): 27 passed; failed: mutants, routing; not applicable: lock, frozen,
   rebuilt, levels, faults

1. Open Items
-------------

The release fails on two items, which are listed below.

==========================  =========================================  ==========================================
Item                        Release bar                                Run F19
==========================  =========================================  ==========================================
``routing``, ``top_layer``  no signal net or port above Metal5         72 port terminals on TopMetal2, one per
                                                                       bond pad; no signal wire or via above Metal5
``mutants``, all            26 of 30 caught by the main testbench      25 of 30 (two more proved equivalent, one
                                                                       set aside); control 20 of 20
==========================  =========================================  ==========================================

The ``top_layer`` item counts the chip's ports, whose terminals are the bond pads on TopMetal2. A flat chip with a
pad ring has no other place for them, so the item stays open as a tool row, and ``make signal-layers-check``, which
reads every signal wire and via of the final DEF, stands in for it. It passed on F19.

2. Surviving Mutants
--------------------

The five survivors of the main testbench are listed below. None of them changes a pin of the chip in a zero-delay
simulation, which is all that the main testbench may observe.

=======  ======================================================  ================================================
Mutant   Change                                                  Effect
=======  ======================================================  ================================================
7        ``lanes_tail_q != 2'd0`` stuck at 1 in ``roc_clocks``   the lanes' ``div4_clk`` branch keeps running
                                                                 after a frame; every lane register it clocks
                                                                 has its own enable
14       ``!seen_any`` stuck at 0 in the south band select       a lane pick that never matters, since all
                                                                 lanes push in the same cycles
16       ``A_REN`` of frame macro 1 stuck at 1                   write-through in write cycles, whose output no
                                                                 register takes
20       ``A_BIST_CLK`` of the dead-time macro inverted          the BIST operations run half a cycle early with
                                                                 the same data; the March test reads no
                                                                 different value
29       ``packer_enable_q`` never reset                         the packer's gate enable is ORed with the
                                                                 reset-open term, which masks its value until
                                                                 the register is first loaded
=======  ======================================================  ================================================

Mutants 7, 16 and 20 are caught by the probes of the second build of ``roc_tb`` (``tb/roc_tb_probes.sv``), which
watch the clock gates and the macro pins. Sign-off's design check does not let the main testbench reach inside the
chip, and a release does not count the second build. The tool's equivalence and set-aside analysis decided
mutants 0, 4 and 15 in this run, and left the five above undecided.

For release 1.3 the testbench was open to change, and mutants 14 and 29 were examined again for a test at the
pins. A mutants run of the twelve-run bench while it was written (``signoff --only
lock,design,bench,coverage,mutants``) drew the same mutants and caught 28 of 30 with both builds (control 20 of 20),
with 14 and 29 the only survivors. No port-level test was found for either, for the reasons below, so the miss stays listed.

- Mutant 14 can only keep one lane k above 0 from being picked when the band's round-robin pick wraps around. That
  pick is used only when no lane after the last one served is asking. All lanes push in the same cycles, since the
  pixel inputs shift in lockstep, so every sweep serves each asking lane once and a wrap comes only after lane 15,
  when all lanes hold equal counts and lane 0 wins. Pipe hold and overflow even out before the wrap as well, and
  both resets and an initialization clear all lanes together. No input sequence at the pins leaves lanes 0 to k-1
  empty while lane k has data at a wrap.
- Mutant 29 can differ from the design only while the core reset is active. The register's input is then 0, since
  every term of it comes from a register cleared by the same reset, so it loads 0 at the first clock edge of the
  reset, and the gate's open-in-reset term masks its value until the cycle before the release. What is left is a
  core reset with no ``core_clk`` edge inside it, which needs ``test_mode`` and an ``rst_n`` pulse shorter than one
  core cycle, against the 200 ns minimum of the integration notes, and even then adds one packer clock edge on
  reset state.
