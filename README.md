# l2corr: L2 semi-codeless correlator block

`l2corr` is the L2 semi-codeless correlator of a dual-frequency GNSS receiver, implemented flat in
IHP SG13G2. It captures 2-bit L1 and L2 samples at 40 MS/s into two sample rings, runs two correlator
engines at 115 MHz that track 12 dual-frequency channels in 180-sample blocks, closes the L2 carrier
loops from stored products every 5 ms, and answers the CPU over a byte-wide register ring. It has four
asynchronous clocks (core_clk, smp_clk, ref_clk, ring_clk), seven kit SRAMs and an L-shaped outline
that wraps the front end's ADC and synthesizer in its south-east notch.

<img src="runs/r10_placement.png" alt="Placed design, run 10" width="420">

Placed design of run 10: the context SRAM and the two ring SRAMs along the north edge, the four product SRAMs along the west edge, and the front end's notch (red) in the south-east.

The specification is `doc/spec.rst`, the ports, registers and ring protocol are in
`doc/interface.rst`, the review table is `doc/design_review.rst`, and the notes for the chip top are
in `doc/integration.rst`. The reference model and its cases are described in `model/README.rst`, the
testbench in `tb/README.rst`, and the flow in `flow/README.rst`. `runs/runs.rst` lists every run.

## Targets and results

The figures come from commit 36e4462 (bench and mutants; the RTL and bench have not changed since)
and from run 10 (RTL of commit 72a878f, flow of commit 9bf543b), which places the repository as it
stands. Run 08 placed the same RTL without the product channel blockage at +0.179 ns. Timing is at the slow corner (1.08 V, 125 C) with
ideal clocks, placement parasitics, 5% derates and the specification's uncertainties.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs | all pass | 10 of 10 | `signoff --only lock,design,bench` |
| Engine load, every channel tracking | at most 76% | 70.47% | bench run `+test=workload` |
| Longest swap | at most 4 cycles | 2 cycles | bench run `+test=workload` |
| Mutants, all modules | 26 of 30 | 25 of 30 (open) | `signoff --only mutants` |
| Mutants, control logic | 14 of 20 | 19 of 20 | `signoff --only mutants` |
| core_clk setup WNS at placement | no worse than -0.43 ns | -0.168 ns, TNS -0.168 ns | run 10 |
| SRAM read paths at placement | met | +0.783 ns | run 10 |
| Hold at placement, slow and fast | met | +0.015 ns, +0.006 ns | run 10 |
| Cells | about 31,000 placed | 88,243 placed, 75,508 logic cells (open) | run 10, run 08 |
| SAMPLES_PER_CYCLE | 3 to 6, nearest the cell estimate | 3 (12 channels) | run 01 |
| Outline | L in a 1.4:1 box, notch 30% plus 10 um halo | 3136 x 2240 um, notch 30.0%, halo kept free | run 10 |
| Starting utilization | 53% | 53.0% (55.0% after placement) | run 10 |
| Scan chains | at most about 700 flops, none across a domain | 24 chains, longest 614 | run 10 |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required (Metal5 straps over the SRAMs only) | run 10, `check_floorplan` |
| Early sign-off on the placed database | lock, sdc, constrained, exceptions pass | all pass | run 08, and the CI placement of commit 4c03112 |
| Global route congestion at placement | none | 180 congested routing cells | run 10 |
| Insertion delay, skew, recovery and removal, gating | see the specification | not run yet | |
| Static IR drop | at most 3% per rail | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |


## What is closed and what is open

Closed:
- The full-size RTL of every unit, with SRAMs, clock gates and synchronizers behind wrappers, at
  `SAMPLES_PER_CYCLE` = 3 (12 channels), passes its ten bench runs under `signoff`.
- The reference model (bit-exact with the RTL for dumps, products, contexts, snapshots and replay
  posts) and its cases, committed with their generator.
- The constraints for `func` and `shift`, and the flow through placement with the project's own
  floorplan, pin, macro, power-grid and scan scripts. Placed timing meets the target at the slow corner.
- The review findings R1 to R11 and the second review's cases S1 to S6, each with the run that covers
  it (`doc/design_review.rst`).

Open:
- The cell count: 87,838 placed cells against an estimate of about 31,000. The engines and the
  scheduler need a leaner implementation (*Run 01: first synthesis and the choice of
  SAMPLES_PER_CYCLE*, and weakness W1 of the review table).
- Mutants: 25 of 30 caught in the all-modules draw against a bar of 26. The five survivors are argued
  in `tb/README.rst` to reach no port, without proof, and stand in `signoff/pending`.
- A block that holds both a C/A epoch and the measurement epoch writes ten context words, not eight
  (weakness W2).
- The power grid has Metal5 straps over the SRAMs only, because the grid generator could not join
  the cell rails under parallel Metal5 straps; the cell area is fed from the TopMetal1 straps.
- The global route of the placement still lists 180 congested routing cells.
- Not yet built or run: clock trees, routing, GDS, extraction, the whole sign-off in both modes, the
  scan flush, the four-state Icarus run, coverage, the clock measurement script and the hand-off views.
  The design is not signed off.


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
| `make ci-place` | the flow through global placement, its checks and `signoff run --early` |
| `make ci` | what continuous integration runs (`.ci/run` calls it) |

The test command is `make ci`. Build results go to `build/`, which starts empty in a clean checkout.
