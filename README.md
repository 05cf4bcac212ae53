# l2corr: L2 semi-codeless correlator block

`l2corr` is the L2 semi-codeless correlator of a dual-frequency GNSS receiver, implemented flat in
IHP SG13G2. It captures 2-bit L1 and L2 samples at 40 MS/s into two sample rings, runs two correlator
engines at 115 MHz that track 12 dual-frequency channels in 180-sample blocks, closes the L2 carrier
loops from stored products every 5 ms, and answers the CPU over a byte-wide register ring. It has four
asynchronous clocks (core_clk, smp_clk, ref_clk, ring_clk), seven kit SRAMs and an L-shaped outline
that wraps the front end's ADC and synthesizer in its south-east notch.

<img src="runs/r16_layout.png" alt="Routed layout, run 16" width="480">

Routed layout of run 16: the context SRAM and the two ring SRAMs along the north edge, the four product SRAMs along the west edge, and the front end's notch, empty, in the south-east.

The specification is `doc/spec.rst`, the ports, registers and ring protocol are in
`doc/interface.rst`, the review table is `doc/design_review.rst`, and the notes for the chip top are
in `doc/integration.rst`, and the reset and clock stop sequence for the top in `doc/reset_sequence.rst`. The reference model and its cases are described in `model/README.rst`, the
testbench in `tb/README.rst`, and the flow in `flow/README.rst`. `runs/runs.rst` lists every run.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its layout is run 16: the frozen RTL of commit
79102a2 rebuilt from synthesis with the flow of commit 965f930, repaired after routing
(`make eco`) and once more by the port buffer stage of commit 8adb903 (`make eco-ports`). The
hand-off views in `views/` and `build/views/` come from that database.

**The block is not signed off.** The whole sign-off run of release 1.0 (`build/signoff/full2`) gives
SIGNOFF FAIL with 26 checks passed, `slack` failed and `mutants`, `crossings` and `electrical` open. `slack`
failed because its row was added to `signoff/pending` only while the run went on; with that row the same
database would read SIGNOFF OPEN, which has not been observed. The open items are listed under Sign-off
state below. That run was made in a checkout of commit cf7bd17, the layout's RTL, with the views and
`signoff/pending` of this commit, since the RTL on main is newer than the layout.
`signoff run --release` was not run on this database; it admits no open item, so its verdict would be
FAIL.

The RTL on main has moved on since the layout. Four faults found by an independent review of the
second-round changes (F1 to F4) and the ten-word writeback (W2) were fixed after the layout was made
(commit 1e73062, each fix with its failing test). The layout of release 1.0 still carries them, and the
next `make signoff` lays out the fixed RTL. Until then the gate-level, equivalence and RTL proof checks
of sign-off hold only for the RTL of commit 79102a2.

The release was tried as a new user would only in part: `make views`, `make views-spef` and
`make views-check` were run on the kept database of run 16 and printed what this page says, and
`make signoff` was not run from a clean checkout of the release commit.

## Targets and results

The figures come from run 16 (`runs/r16_stage_fixes.rst`), commit 8adb903 for the last repair and
its whole sign-off run, in both modes at the slow, typical and fast corners. Timing is sign-off's:
extracted parasitics, propagated clocks, 5% derates and the specification's uncertainties. Bench,
coverage and mutant figures are given for the RTL of the layout and, where they differ, for the RTL on
main.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 on the layout's RTL and on main | sign-off `bench` |
| Engine load, every channel tracking | at most 76% | 70.47% (70.44% on main) | bench run `+test=workload` |
| Longest swap | at most 4 cycles | 2 cycles | bench run `+test=workload` |
| Context words moved by a swap | 8 each way | 8 on main; 10 in a block with a C/A and the measurement epoch on the layout's RTL (W2) | engine assertion, `+test=epoch_replay` |
| Coverage | 90% of lines and branches | 98.5% of lines, 97.3% of branches on the layout's RTL (98.5% and 97.2% on main) | sign-off `coverage` |
| Mutants, all modules | 26 of 30 | 25 of 30 on the layout's RTL, 24 of 30 on main (open) | sign-off `mutants` |
| Mutants, control logic | 14 of 20 | 19 of 20 on the layout's RTL, 20 of 20 on main | sign-off `mutants` |
| Gate-level runs, synthesized and final netlist | all pass | 24 of 24 on the layout's RTL (not run on main) | sign-off `gatesim` |
| Four-state runs, no unknown control output | clean | workload, stop_restart and stop_restart_reset clean on the layout's RTL; review, epoch_replay and gaps clean on main | `make icarus` |
| Setup, both modes, three corners | met | -0.018 ns on 2 endpoints (func, slow), open | sign-off `slack` |
| Hold, both modes, three corners | met | met, worst +0.031 ns (fast) | sign-off `slack` |
| Recovery, removal, clock gating, pulse width | met | met (`runs/recovery_removal.rst`) | sign-off `slack` |
| Slew and capacitance | met | 21 pins over slew and 2 over capacitance at slow (open) | sign-off `electrical` |
| Fanout, port buffers | met | met | sign-off `electrical` |
| Clock pin slew at typical | 150 ps | 73.4 ps at most | sign-off `clocks` |
| Port-register arrival | within sign-off's bounds | met | sign-off `clocks` |
| Insertion delay | at most 2.7 ns | 2.422 ns core_clk, 1.994 ns at most elsewhere (slow); 1.214 ns core_clk (fast) | `make clock-report` |
| Skew | 0.6 ns on core_clk, 0.8 ns elsewhere | 0.325 ns core_clk, 0.521 ns at most elsewhere (slow); 0.239 and 0.350 ns (fast) | `make clock-report` |
| SRAM clock lead | up to 0.3 ns ahead | 0.121 to 0.188 ns ahead on all nine pins (slow) | `make clock-report` |
| Static IR drop | at most 3% per rail | 0.10% (1.17 mV), fed at the 1,260 TopMetal1 crossings | sign-off `ir` |
| Power on the workload | reported | 153.6 mW, 77.1 mW of it in the clock network | sign-off `power` |
| DRC | clean | clean (main rules; extra and density rules not run) | sign-off `drc` |
| LVS | clean | clean, 12 of 12 items | sign-off `lvs` |
| Routing, antennas | clean | clean | sign-off `routing`, `antenna` |
| Equivalence with the synthesized netlist and the RTL | proved | proved in functional mode (scan_en = 0) for the layout's RTL | sign-off `equiv`, `rtl` |
| Crossings | every crossing listed and safe | 13 of 14 items; scan chain 23 ends on a reset synchronizer's first stage (open) | sign-off `crossings` |
| Hand-off views | rebuilt equal to the committed ones | LEF and both Liberty models equal | sign-off `rebuilt`, `make views-check` |
| Scan chains | at most about 700 flops, none across a domain | 24 chains, longest 614, flushed bit-exact | `make scan-flush` |
| Cells | corrected estimate of 76,357 synthesized (run 01) | 96,248 placed, 75,288 logic cells (layout's RTL) | sign-off `placement`, `size` |
| SAMPLES_PER_CYCLE | 3 to 6, nearest the cell estimate | 3 (12 channels) | run 01 |
| Outline | L in a 1.4:1 box, notch 30% plus 10 um halo, at most 7,025,000 um2 | 3136 x 2240 um (7,024,640 um2), notch 30.0%, halo kept free | `check_floorplan`, sign-off `goals` |
| Starting utilization | 53% | 52.9% | `make synth` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required (Metal5 straps over the SRAMs only) | `check_floorplan`, sign-off `routing` |

## Sign-off state

The whole run of release 1.0 (`signoff run signoff/l2corr.toml --record -j 12`, `build/signoff/full2`)
judged the port-repaired database of run 16 in both modes at the slow, typical and fast corners. Its
verdict is SIGNOFF FAIL (26 passed, `slack` failed, `mutants`, `crossings` and `electrical` open). Every
miss now stands in `signoff/pending` with its figure. The causes are these.

- Setup (`slack`): -0.018 ns on two endpoints at the slow corner in func, from
  `u_wr_count_sync.count[11]` to `u_scheduler.s3_excess2[30]`, through the driver and wire buffers that
  the post-route repair added. Hold is met by +0.031 ns at the fast corner. Before the port repair the
  same layout missed setup by 0.391 ns, because the repair had buffered each scan output on its whole
  net; the repair now buffers an output port alone.
- Slew and capacitance (`electrical`): 21 pins over slew at the slow corner, most of them data inputs of the product
  SRAMs (worst 1.724 ns on `u_prod0.u_mem/A_DIN[4]`, limit 0.595 ns), and 2 over capacitance
  (`u_prod3.mem_rdata[1]` and `[33]` at 324 fF, limit 300 fF). The worst input is driven by a
  `sg13g2_buf_2` from placement 320 um from its pin, which the repair's rounds did not size up, and the
  two read registers now sit at their SRAM pins and drive their whole fanout net alone.
- Crossings: scan chain 23 ends on `u_clock_reset.u_ref_por_sync.stage1`, the first stage of a reset
  synchronizer, which then feeds `scan_out[23]`. The chain order followed the placement, which changed
  once the SRAM capture flops sat at their pins. The stitch now keeps a flop with a constant D (a reset
  synchronizer's first stage) off a chain's end, which takes effect at the next placement.
- Mutants: 25 of 30 in the all-modules draw on the layout's RTL, and 24 of 30 on main (bar 26). The
  survivors are argued in `tb/README.rst` to reach no port, without proof.

Run 16 met what run 15 had left open in the clock trees. core_clk skew fell from 0.612 to 0.325 ns and
insertion from 2.605 to 2.422 ns at the slow corner, every SRAM clock pin leads its flops by 0.12 to
0.19 ns, and the worst register clock pin slew at the typical corner fell from 167.6 to 73.4 ps
(`runs/r16_stage_fixes.rst`). DRC (main rules), LVS, routing, antennas, static drop, power, gate-level
runs, equivalence, the RTL proof and the rebuilt views pass. The kit's extra DRC rules and the density
rules were not run (`[decks]` in `signoff/l2corr.toml`, as at a release of a design over 10,000 cells).

The next `make signoff` lays out the RTL on main with the fixed repair and scan stitch. It needs no
`make eco-ports`.


## RTL freeze

The RTL was frozen at commit 79102a2, and every layout since run 15 is of that RTL. The changes
after it each name their finding or failing test: F1 to F4 of the second review and W2 (commit
1e73062, see `doc/design_review.rst`). They are not laid out yet.

The block is flat, so there is no hierarchy to time across and no partition script. Every timing
figure here is flat timing of the whole block.

## What is closed and what is open

Closed:
- The full-size RTL of every unit at `SAMPLES_PER_CYCLE` = 3 (12 channels). On main it includes the
  fixes of the second review (F1 to F4) and of W2, and passes its twelve bench runs, which cover every
  stop order against every restart order, each domain's reset during its own stop, and test mode.
- The reference model and its cases, committed with their generator.
- The constraints for `func` and `shift`, every crossing bounded by the shorter of its two periods
  with its reason (W16).
- The flow from the sources to the GDS: outline, pins, SRAMs with their capture flops at the pins,
  power grid, scan chains, root clock gates and their free-running control at their pins, clock trees
  with SRAM taps and leaf buffers, routing on Metal2 to Metal5 with antenna repair, the GDS, and the
  scripted post-route repairs (`make eco`, `make eco-ports`).
- Insertion delay and skew within their limits with at least 0.1 ns to spare on every clock at both
  corners, and every SRAM clock pin ahead of its flops (`make clock-report`, run 16).
- Hold in both modes at every corner; recovery, removal, clock gating and pulse width (run 16).
- The scan flush through all 24 chains, and the four-state Icarus runs.
- Sign-off's lock, design, size, structure, bench, coverage, gate-level, equivalence, RTL proof,
  placement, macros, grid, routing, antenna, power, IR, corners, parasitics, constraints, exceptions,
  DRC (main rules), LVS, rebuilt, goals and record checks on release 1.0 (26 checks passed).
- The hand-off views, their read-back, the integration notes, the reset and clock stop sequence, and
  the recovery and removal excerpt (`runs/recovery_removal.rst`).
- The review findings R1 to R11, S1 to S6 and F1 to F4, each with its covering run, and the cell
  estimate corrected to the measured 76,357 synthesized cells (W1).

Open:
- The block is not signed off (see Sign-off state): setup by 0.018 ns on two endpoints, 21 slew and 2 capacitance pins,
  the end of scan chain 23, and the mutants.
- The layout is of the frozen RTL; the RTL on main (F1 to F4, W2) is not laid out yet.
- `signoff run --release` was not run on release 1.0.
- `make signoff` has not run in one piece from a clean checkout at the release commit. Run 16 ran its
  stages in the working tree from an empty flow folder, in three starts and a port repair (see its
  record).
- The power grid has Metal5 straps over the SRAMs only; the cell area is fed from the TopMetal1 straps.
- The kit's extra DRC rules and the density rules were not run.
- `tests/unit/control/scheduler_tb.sv` still connects scheduler ports that the F2 fix removed; no
  make target runs it.


## Hand-off views

`make views` writes the views of the final database into `build/views/`: the GDS with the SRAM
layouts merged, an abstract LEF of the L (`views/l2corr.lef`), Liberty models at the slow and fast
corners in functional mode (`views/l2corr_slow.lib`, `views/l2corr_fast.lib`), the netlist with and
without supply pins, and standalone SDC for `func` and `shift`. `make views-spef` copies the sign-off
parasitics of both corners after the whole sign-off run, and `make views-check` reads every view back
(LEF and Liberty in a test top in OpenROAD, the netlists in Yosys, the SDC in `sta`). The committed LEF
and Liberty are held to the rebuilt ones by sign-off's `rebuilt` check. `make signoff` builds the views
before its whole sign-off run and checks them after it. `doc/integration.rst` says which view serves
what, and how the top times scan.

For release 1.0 the views were built from the port repair's database:

    make views VIEWS_RESULTS=build/flow/results/ihp-sg13g2/l2corr/eco_ports
    make views-spef views-check VIEWS_SPEF_DIR=build/signoff/full2/parasitics

## Using the repository

The project needs these installed tools: `signoff` (the project's sign-off command; only its
`SIGNOFF PASS` verdict signs the design off), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, and Python 3 with NumPy. The IHP SG13G2 kit is
taken from `$PDK_ROOT/ihp-sg13g2`, and nothing of the kit is copied into the repository.

| Command | What it does |
|---|---|
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make model-test` | runs the reference model's own tests |
| `make lint` | lints the RTL with Verilator |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | `signoff run --only mutants` |
| `make place` | the flow through detailed placement and repair, with the placed checks |
| `make place-report` | placed timing, SRAM read slack and the placement picture |
| `make coverage` | `signoff run --only coverage` |
| `make icarus` | the four-state Icarus runs (workload, stop_restart and stop_restart_reset), failing on an unknown control output |
| `make cts`, `make route`, `make final` | clock trees, routing, and the final database with its GDS |
| `make eco` | the post-route repair with the sign-off parasitics, in the flow variant `eco` (`ECO_VARIANT`) |
| `make eco-ports` | the port buffer repair of a repaired database, in the flow variant `eco_ports` |
| `make clock-report` | insertion delay and skew of every clock at both corners (`CLOCK_ODB`, `CLOCK_SPEF`) |
| `make scan-flush` | a pattern through every scan chain of a database (`SCAN_DATABASE`) |
| `make layout-picture` | the picture of the final GDS |
| `make views`, `make views-spef`, `make views-check` | the hand-off views in `build/views`, and their read-back |
| `make views-update` | copies the built LEF and Liberty into `views/` |
| `make signoff` | everything from the sources to the GDS, then `signoff` and the project's own checks |
| `make ci-place` | the flow through global placement, its checks and `signoff run --early` |
| `make ci` | what continuous integration runs (`.ci/run` calls it) |

The test command is `make ci`. Build results go to `build/`, which starts empty in a clean checkout.
