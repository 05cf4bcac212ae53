# l2corr: L2 semi-codeless correlator block

`l2corr` is the L2 semi-codeless correlator of a dual-frequency GNSS receiver, implemented flat in
IHP SG13G2. It captures 2-bit L1 and L2 samples at 40 MS/s into two sample rings, runs two correlator
engines at 115 MHz that track 12 dual-frequency channels in 180-sample blocks, closes the L2 carrier
loops from stored products every 5 ms, and answers the CPU over a byte-wide register ring. It has four
asynchronous clocks (core_clk, smp_clk, ref_clk, ring_clk), seven kit SRAMs and an L-shaped outline
that wraps the front end's ADC and synthesizer in its south-east notch.

<img src="runs/r17_layout.png" alt="Routed layout, run 17" width="480">

Routed layout of run 17: the context SRAM and the two ring SRAMs along the north edge, the four product SRAMs along the west edge, and the front end's notch, empty, in the south-east.

The specification is `doc/spec.rst`, the ports, registers and ring protocol are in
`doc/interface.rst`, the review table is `doc/design_review.rst`, and the notes for the chip top are
in `doc/integration.rst`, and the reset and clock stop sequence for the top in `doc/reset_sequence.rst`. The reference model and its cases are described in `model/README.rst`, the
testbench in `tb/README.rst`, the unit benches in `tests/unit/README.rst`, and the flow in `flow/README.rst`. `runs/runs.rst` lists every run.

## State of the block

**The block is not signed off.** The layout of record is run 17 (`runs/r17_fixed_rtl.rst`), the first
layout of the RTL on main, which includes the fixes of review findings F1 to F4 and W2. Its whole
sign-off run (`signoff run signoff/l2corr.toml --record -j 14`, `build/signoff/full`) gives
SIGNOFF OPEN, with 27 checks passed and `mutants`, `slack` and `electrical` open (`frozen`, `levels`, `faults` and `record` do not apply). The open items stand in `signoff/pending` and are described under Sign-off state below.

Run 17's flow is that of commit 0f5a0f0 up to the first sign-off run and that of commit 597c45d for
the post-route repair. `make signoff` was started in a clean clone of 0f5a0f0 and went through
synthesis, placement, the trees, routing and the first sign-off run in one piece. Its whole sign-off
run then stopped on a netlist that the repair had written with an instance and a wire of one name,
and the repair was run again (`make eco`) four times from the same routed database, three times stopping
in detailed placement, before the repair of commit 597c45d went through. The views, the whole
sign-off run, `make clock-report` and `make scan-flush` followed on that database. The whole run was
made in a checkout of 597c45d holding the views and `signoff/pending` of the commit that records it. So `make signoff`
has not yet run in one piece.

Runs 18 and 19 came after it and have not replaced it, since no whole sign-off run of either was
read. Run 18 (`runs/r18_channel_feed.rst`) fed each product SRAM from the east end of its
own channel, which took the product SRAM data inputs off the slew list of the routed database; its
build folder was lost with its machine. Run 19 (`runs/r19_scaled_estimates.rst`) scales the wire
capacitance of every estimate before routing by 1.12 at the slow corner and 0.88 at the fast one, as
sign-off scales its extraction. Its first sign-off run (extraction and timing only) read the routed
database before the post-route repair with setup met everywhere at +0.283 ns (run 17: -0.227 ns), no
SRAM pin over slew, two logic pins 0.018 ns over slew, 11 read register outputs of `u_prod3` up to
398 fF against 300 fF, and hold missed by up to 0.063 ns in func and 0.180 ns at the scan inputs in
shift before their port buffers. Its post-route repair then made things worse: after rerouting
4,050 nets, its own extraction (scaled as sign-off scales it) read setup at -0.266 ns, hold at
-0.051 ns and 147 pins over slew or capacitance. The repair's second round, the whole sign-off run
and the project's own checks had not finished when this was written, and no figure of them is given
here. Run 19's
placement and trees were made with the lane buffers dont_touch (commit 11c658e), which stopped the
global route's hold repair; the flag was cleared on the tree database, and the run went on from
global routing with commit 8b66127, so `make signoff` did not run in one piece.

Release 1.0 (tag `v1.0`) is the earlier layout of run 16, of the frozen RTL of commit 79102a2. Its
views and figures are superseded by run 17's; `runs/r16_stage_fixes.rst` keeps them.

## Targets and results

The figures come from run 17 and its whole sign-off run, in both modes at the slow, typical and fast
corners, unless a row names another source. Timing is sign-off's: extracted parasitics, propagated
clocks, 5% derates and the specification's uncertainties.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 (18 items) | sign-off `bench` |
| Engine load, every channel tracking | at most 76% | 70.44% | bench run `+test=workload` |
| Longest swap | at most 4 cycles | 2 cycles | bench run `+test=workload` |
| Context words moved by a swap | 8 each way | at most 8, also in a block with a C/A and the measurement epoch (W2) | engine assertion, `+test=epoch_replay` |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.7% of branches | sign-off `coverage` |
| Mutants, all modules | 26 of 30 | 24 of 30 (open) | sign-off `mutants` |
| Mutants, control logic | 14 of 20 | 20 of 20 | sign-off `mutants` |
| Gate-level runs, synthesized and final netlist | all pass | 24 of 24 | sign-off `gatesim` |
| Unit benches | all pass | 4 groups pass, 154 s | `make unit` |
| Four-state runs, no unknown control output | clean | workload, stop_restart and stop_restart_reset clean in run 17's `make signoff`; test_mode, reset_core, ring_access and review clean after the last bench change | `make icarus` |
| Setup, both modes, three corners | met | -0.097 ns on 2 endpoints (func, slow), open | sign-off `slack` |
| Hold, both modes, three corners | met | met, worst +0.017 ns (fast) | sign-off `slack` |
| Recovery, removal, clock gating, pulse width | met | met | sign-off `slack` |
| Slew | met | 6 SRAM data inputs over slew at slow, worst 1.344 ns against 0.595 ns (open) | sign-off `electrical` |
| Capacitance, fanout, port buffers | met | met | sign-off `electrical` |
| Clock pin slew at typical | 150 ps | 77.8 ps at most | sign-off `clocks` |
| Port-register arrival | within sign-off's bounds | met | sign-off `clocks` |
| Insertion delay | at most 2.7 ns | 2.513 ns core_clk, 2.056 ns at most elsewhere (slow); 1.313 ns core_clk (fast) | `make clock-report` |
| Skew | 0.6 ns on core_clk, 0.8 ns elsewhere | 0.448 ns core_clk, 0.467 ns at most elsewhere (slow); 0.342 and 0.356 ns (fast) | `make clock-report` |
| SRAM clock lead | up to 0.3 ns ahead | 0.013 to 0.222 ns ahead on all nine pins (slow) | `make clock-report` |
| Static IR drop | at most 3% per rail | 0.088% (1.06 mV) on VSS and 0.068% on VDD, fed at the 1,260 TopMetal1 crossings | sign-off `ir` |
| Power on the workload | reported | 150.1 mW, 76.3 mW of it in the clock network | sign-off `power` |
| DRC | clean | clean (main rules; extra rules not run) | sign-off `drc` |
| clean, 12 of 12 items | clean | clean, 12 of 12 items | sign-off `lvs` |
| Routing, antennas | clean | clean | sign-off `routing`, `antenna` |
| Equivalence with the synthesized netlist and the RTL | proved | proved (6 of 6 items), RTL proof passes (6 of 6 items) | sign-off `equiv`, `rtl` |
| Crossings | every crossing listed and safe | 14 of 14 items, scan chain ends included | sign-off `crossings` |
| Hand-off views | rebuilt equal to the committed ones | LEF and both Liberty models equal (3 of 3) | sign-off `rebuilt`, `make views-check` |
| Scan chains | at most about 700 flops, none across a domain | 24 chains, longest 595, 13,443 flops flushed bit-exact | `make scan-flush` |
| Cells | corrected estimate of 76,357 synthesized (run 01) | 72,959 logic cells and 13,443 flops synthesized, 93,417 cells placed | sign-off `size`, `placement` |
| SAMPLES_PER_CYCLE | 3 to 6, nearest the cell estimate | 3 (12 channels) | run 01 |
| Outline | L in a 1.4:1 box, notch 30% plus 10 um halo, at most 7,025,000 um2 | 3136 x 2240 um (7,024,640 um2), notch 30.0%, halo kept free | `check_floorplan`, sign-off `goals` |
| Starting utilization | 53% | 52.0% | `make synth` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required (Metal5 straps over the SRAMs only) | `check_floorplan`, sign-off `routing` |

## Sign-off state

The whole run of run 17 (`build/signoff/full`, with `--record`) judged the repaired database in both modes at the slow, typical and fast corners. Its verdict is SIGNOFF OPEN: 27 checks passed, and `mutants`, `slack` and `electrical` are open on their rows in `signoff/pending`. The causes of the open items are these.

- Setup (`slack`): -0.097 ns on two endpoints at the slow corner in func, from
  `u_corr_core.u_engine1.s5_head_sum[28]` to `u_corr_core.u_engine1.ca_acc[4]`. The first sign-off
  run of the routed database read -0.227 ns there. The post-route repair met it at +0.108 ns on those
  parasitics, and the reroute of the 3,632 nets that the repair changed took it back below zero. Hold
  is met.
- Slew (`electrical`): six product SRAM data inputs at the slow corner (worst
  `u_prod0.u_mem/A_DIN[5]` at 1.344 ns, limit 0.595 ns). Each is driven by a placement buffer that
  stands in the capture strip of another product SRAM, 340 to 470 um from its pin. The product
  channels are blocked for placement outside their strips, and the strips are full at their west ends,
  so the repair finds no legal site for a bigger driver or a buffer at the pin (DPL-0036 in three
  trials). The repair sized up the 115 other far drivers. The margins before routing took the misses of
  the first sign-off run from run 16's 42 pins up to 1.066 ns to three pins up to 0.692 ns, and every
  capacitance miss is now mended.
- Mutants: 24 of 30 in the all-modules draw (bar 26). Each of the six survivors resisted three tests
  at the ports, listed with what each showed in `tb/README.rst`.

The scan chain that ended on a reset synchronizer's first stage in run 16 is gone: the stitch now keeps
a flop with a constant D off a chain's end, and `crossings` passes. The kit's extra DRC rules were not
run. The kit's density rules were run on run 16's GDS and fail without fill, which the top must add
(`doc/integration.rst`, Fill and density).

## RTL freeze

The RTL was frozen at commit 79102a2. The changes after it each name their finding or failing test:
F1 to F4 of the second review and W2 (commit 1e73062, see `doc/design_review.rst`). Run 17 lays them
out.

The block is flat, so there is no hierarchy to time across and no partition script. Every timing
figure here is flat timing of the whole block.

## What is closed and what is open

Closed:
- The full-size RTL of every unit at `SAMPLES_PER_CYCLE` = 3 (12 channels), with the fixes of the
  second review (F1 to F4) and of W2, laid out in run 17. It passes its twelve bench runs, which cover
  every stop order against every restart order, each domain's reset during its own stop, and test mode.
- The unit benches of `tests/unit`, brought up to the current ports and run by `make unit` in CI.
- The reference model and its cases, committed with their generator.
- The constraints for `func` and `shift`, every crossing bounded by the shorter of its two periods
  with its reason (W16).
- The flow from the sources to the GDS: outline, pins, SRAMs with their capture flops at the pins,
  power grid, scan chains, root clock gates and their free-running control at their pins, clock trees
  with SRAM taps and leaf buffers, slew and capacitance margins in every repair before routing,
  routing on Metal2 to Metal5 with antenna repair, the GDS, and the scripted post-route repair
  (`make eco`).
- Insertion delay and skew within their limits with at least 0.15 ns to spare on every clock at both
  corners, and every SRAM clock pin ahead of its flops (`make clock-report`, run 17).
- Hold in both modes at every corner, capacitance, and the crossings, scan chain ends included (run 17).
- The scan flush through all 24 chains, and the four-state Icarus runs.
- The hand-off views of run 17, their read-back, the integration notes, the reset and clock stop
  sequence, and the recovery and removal excerpt (`runs/recovery_removal.rst`, run 16).
- The review findings R1 to R11, S1 to S6 and F1 to F4, each with its covering run, and the cell
  estimate corrected to the measured 76,357 synthesized cells (W1).

Open:
- The block is not signed off (see Sign-off state): setup by 0.097 ns on two endpoints, six SRAM
  data inputs over slew, and the mutants.
- `make signoff` has not run in one piece; run 17 needed four more starts of its post-route repair,
  run 18's repair was run again by hand, and run 19 went on from its tree database after a fault.
- Run 19's post-route repair and whole sign-off run were not read (see State of the block).
- The stricter antenna deck of the sign-off tool's notes finds four SRAM input gates over the ratio
  of 200 in run 17's GDS (207 to 234.5, two over the 220 that may stand), which sign-off's own
  `antenna` check does not see (`runs/r18_channel_feed.rst`). No fix has been tried.
- `signoff run --release` was not run.
- The power grid has Metal5 straps over the SRAMs only; the cell area is fed from the TopMetal1 straps.
- The kit's extra DRC rules were not run to an end (a start on run 17's GDS was cut off after 2.5 h
  with its machine), and its density rules fail without the top's fill.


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

The views in `views/` were built from run 17's repaired database with `make views`, and read back
with `make views-spef views-check` after its whole sign-off run.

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
| `make unit` | builds and runs the unit benches of `tests/unit` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants` | `signoff run --only mutants` |
| `make place` | the flow through detailed placement and repair, with the placed checks |
| `make place-report` | placed timing, SRAM read slack and the placement picture |
| `make coverage` | `signoff run --only coverage` |
| `make icarus` | the four-state Icarus runs (workload, stop_restart and stop_restart_reset), failing on an unknown control output |
| `make cts`, `make route`, `make final` | clock trees, routing, and the final database with its GDS |
| `make eco` | the post-route repair with the sign-off parasitics, in the flow variant `eco` (`ECO_VARIANT`) |
| `make eco-ports` | the port buffer repair of a repaired database, in the flow variant `eco_ports` (used in run 16) |
| `make clock-report` | insertion delay and skew of every clock at both corners (`CLOCK_ODB`, `CLOCK_SPEF`) |
| `make scan-flush` | a pattern through every scan chain of a database (`SCAN_DATABASE`) |
| `make layout-picture` | the picture of the final GDS |
| `make views`, `make views-spef`, `make views-check` | the hand-off views in `build/views`, and their read-back |
| `make views-update` | copies the built LEF and Liberty into `views/` |
| `make signoff` | everything from the sources to the GDS, then `signoff` and the project's own checks |
| `make ci-place` | the flow through global placement, its checks and `signoff run --early` |
| `make ci` | what continuous integration runs (`.ci/run` calls it) |

The test command is `make ci`. Build results go to `build/`, which starts empty in a clean checkout.
