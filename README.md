# l2corr: L2 semi-codeless correlator block

`l2corr` is the L2 semi-codeless correlator of a dual-frequency GNSS receiver, implemented flat in
IHP SG13G2. It captures 2-bit L1 and L2 samples at 40 MS/s into two sample rings, runs two correlator
engines at 115 MHz that track 12 dual-frequency channels in 180-sample blocks, closes the L2 carrier
loops from stored products every 5 ms, and answers the CPU over a byte-wide register ring. It has four
asynchronous clocks (core_clk, smp_clk, ref_clk, ring_clk), seven kit SRAMs and an L-shaped outline
that wraps the front end's ADC and synthesizer in its south-east notch.

<img src="runs/r13_layout.png" alt="Routed layout, run 13" width="480">

Routed layout of run 13: the context SRAM and the two ring SRAMs along the north edge, the four product SRAMs along the west edge, and the front end's notch, empty, in the south-east.

The specification is `doc/spec.rst`, the ports, registers and ring protocol are in
`doc/interface.rst`, the review table is `doc/design_review.rst`, and the notes for the chip top are
in `doc/integration.rst`. The reference model and its cases are described in `model/README.rst`, the
testbench in `tb/README.rst`, and the flow in `flow/README.rst`. `runs/runs.rst` lists every run.

## Targets and results

The figures come from the whole sign-off run of run 13 (`signoff run signoff/l2corr.toml`, both modes,
slow, typical and fast corners) on the routed and repaired GDS, and from the project's own checks on the
same database. The layout was built from the RTL of commit 606be49 with the flow of commit fe00fe9 and
repaired by `flow/eco.tcl` of commit c970262; the RTL frozen at commit 79102a2 differs only in form and
was proved equal to the layout. Timing is sign-off's: extracted parasitics, propagated clocks, 5%
derates and the specification's uncertainties.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs | all pass | 10 of 10 | sign-off `bench` |
| Engine load, every channel tracking | at most 76% | 70.47% | bench run `+test=workload` |
| Longest swap | at most 4 cycles | 2 cycles | bench run `+test=workload` |
| Coverage | 90% of lines and branches | 98.1% of lines, 96.6% of branches | sign-off `coverage` |
| Mutants, all modules | 26 of 30 | 25 of 30 (open) | sign-off `mutants` |
| Mutants, control logic | 14 of 20 | 19 of 20 | sign-off `mutants` |
| Gate-level runs, synthesized and final netlist | all pass | 20 of 20 | sign-off `gatesim` |
| Four-state runs, no unknown control output | clean | workload, stop_restart, reset_smp clean | `make icarus` |
| Setup, both modes, three corners | met | met, worst +0.016 ns (func, slow) | sign-off `slack` |
| Hold, both modes, three corners | met | -0.073 ns at fast, 9 endpoints at most (open) | sign-off `slack` |
| Recovery, removal, clock gating, pulse width | met | met | sign-off `slack` |
| Slew and capacitance | met | 49 pins over slew and 43 over capacitance at slow (open) | sign-off `electrical` |
| Fanout, port buffers | met | met | sign-off `electrical` |
| Clock pin slew, port-register arrival | 150 ps at typical | met | sign-off `clocks` |
| Insertion delay | at most 2.7 ns | 2.664 ns core_clk, 1.881 ns at most elsewhere (slow) | `make clock-report` |
| Skew | 0.6 ns on core_clk, 0.8 ns elsewhere | 0.681 ns core_clk (open), 0.368 ns at most elsewhere (slow) | `make clock-report` |
| SRAM clock lead | up to 0.3 ns ahead | not built; -0.43 to +0.07 ns | `make clock-report` |
| Static IR drop | at most 3% per rail | 0.11% (1.31 mV), fed at the 1,260 TopMetal1 crossings | sign-off `ir` |
| Power on the workload | reported | 148.9 mW, 72.4 mW of it in the clock network | sign-off `power` |
| DRC | clean | clean (main rules; extra and density rules not run) | sign-off `drc` |
| LVS | clean | clean, 12 of 12 items | sign-off `lvs` |
| Routing, antennas | clean | clean | sign-off `routing`, `antenna` |
| Equivalence with the synthesized netlist and the RTL | proved | proved in functional mode (scan_en = 0) | sign-off `equiv`, `rtl` |
| Crossings | every crossing listed | 19,070 crossings, 14 of 14 items | sign-off `crossings` |
| Scan chains | at most about 700 flops, none across a domain | 24 chains, longest 614, flushed bit-exact | `make scan-flush` |
| Cells | about 31,000 placed | 96,023 placed, 75,061 logic cells (open) | sign-off `placement`, `size` |
| SAMPLES_PER_CYCLE | 3 to 6, nearest the cell estimate | 3 (12 channels) | run 01 |
| Outline | L in a 1.4:1 box, notch 30% plus 10 um halo | 3136 x 2240 um, notch 30.0%, halo kept free | `check_floorplan` |
| Starting utilization | 53% | 52.9% | `make synth` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required (Metal5 straps over the SRAMs only) | `check_floorplan`, sign-off `routing` |

## Sign-off state

The last whole run (`signoff run signoff/l2corr.toml -j 12 --record`) judged the repaired layout of run 13
(flow variant `eco`) in both modes at the slow, typical and fast corners. Its verdict is SIGNOFF FAIL, with 26 checks passed, `slack` (hold) and `electrical` failed and `mutants` open. Both failures were added to `signoff/pending` after the run, so the same layout would now read SIGNOFF OPEN; that run has not been repeated.
Every check that fails stands in `signoff/pending` with its figure. The causes are these.

- Hold (`slack`): up to nine SRAM data, mask and address inputs miss hold by at most 0.073 ns at the
  fast corner, and one by 0.050 ns at the typical one. The repair added hold buffers at the slow and
  fast corners with a 0.05 ns margin, but its slow and fast parasitics were read once, and the
  buffers that it added were timed on estimates.
- Slew and capacitance (`electrical`): the repair's fanout buffers and the long nets to the product
  SRAMs' data inputs (up to 1.0 ns of slew at the slow corner, limit 0.6 ns) were sized on estimated
  parasitics, because the nets that the repair created have none until the next extraction.
- Skew (own check, `make clock-report`): the repair put a buffer at the clock pins of `u_prod0` to
  `u_prod2`, whose slew was over the SRAM limit at the fast corner. That fixed the slew, but it clocks
  those SRAMs up to 0.43 ns after the flops around them, and core_clk skew rose from 0.517 to 0.681 ns
  at the slow corner (limit 0.6 ns). Run 12, before the repair, met every clock limit.
- Mutants: 25 of 30 in the all-modules draw (bar 26). The five survivors are argued in `tb/README.rst`
  to reach no port, without proof.

Before the repair, run 12's whole run failed setup by 0.694 ns (three SRAM address inputs), hold by up to
0.092 ns, slew and capacitance on 41 pins, one clock pin's slew at the typical corner, 39 unbuffered
scan ports, and one M2.b spacing marker (`runs/r13_eco.rst`). The repair closed setup, the clock pin
slew, the port buffers and the marker.

DRC (main rules), LVS, routing, antennas, static drop (0.11% per rail) and power pass on the repaired
layout.

The next step is a second repair round on the repaired layout with its own extraction, which sizes the
new buffers on real wires, and a clock-pin buffer for the product SRAMs that is balanced against the
rest of the tree instead of added to it. The kit's extra DRC rules and the density rules were not run
(`[decks]` in `signoff/l2corr.toml`, as at a release of a design over 10,000 cells).

## RTL freeze

The RTL is frozen at commit 79102a2. That commit made the last changes that the reports of this pass
called for: the scheduler's two function terms became `always_comb` (a failing four-state run), and the
engine's lane selects became a shift and a cast (Icarus could not elaborate them). Neither changes the
logic, and sign-off's `rtl` check proved the routed netlist, built before that commit, equal to the
frozen RTL. The commit before it kept the three core reset stages apart (the crossings review). From
now on an RTL change needs a reason from a report, a review or a failing test, and its commit message
names it.

The block is flat, so there is no hierarchy to time across and no partition script. Every timing
figure here is flat timing of the whole block.

## What is closed and what is open

Closed:
- The full-size RTL of every unit at `SAMPLES_PER_CYCLE` = 3 (12 channels), frozen at commit 79102a2,
  passes its ten bench runs, reaches 98.1% of lines and 96.6% of branches, and passes the gate-level
  runs on the synthesized and the final netlist from random and all-ones starts.
- The four-state Icarus runs workload, stop_restart and reset_smp end with no unknown control output
  after reset on the frozen RTL (`make icarus`, and `ICARUS_RUNS=reset_smp`).
- The reference model and its cases, committed with their generator.
- The constraints for `func` and `shift`, and the flow from the sources to the GDS: outline, pins, SRAMs,
  power grid, scan chains, root clock gates at their pins, clock trees, routing on Metal2 to Metal5 with
  antenna repair, fill cells without decap, the GDS, and a scripted post-route repair (`make eco`).
- Insertion delay within 2.7 ns on every clock at both corners, and skew within its limit on every clock
  at the fast corner and on smp_clk, ref_clk and ring_clk at the slow one (`make clock-report`). Run 12,
  before the post-route repair, met every clock limit at both corners.
- The scan flush through all 24 chains of the final netlist (`make scan-flush`).
- Sign-off's lock, design, size, structure, bench, coverage, gate-level, equivalence, crossings,
  placement, macros, grid, routing, antenna, power, corners, parasitics, clocks, constraints and
  exceptions checks pass on the repaired layout, and setup is met in both modes at every corner
  (run 13).
- DRC with the kit's main rules, LVS, and a static drop of 0.11% per rail with the block fed at the
  TopMetal2 crossings (run 13).
- The review findings R1 to R11 and S1 to S6, each with the run that covers it (`doc/design_review.rst`).

Open:
- The block is not signed off. The misses of the whole sign-off run and their causes are listed under
  Sign-off state and in `signoff/pending`.
- The cell count: 95,711 placed cells and 75,061 logic cells against an estimate of about 31,000. The
  engines and the scheduler need a leaner implementation (*Run 01: first synthesis and the choice of
  SAMPLES_PER_CYCLE*, and weakness W1 of the review table).
- Mutants: 25 of 30 caught in the all-modules draw against a bar of 26. The five survivors are argued
  in `tb/README.rst` to reach no port, without proof.
- core_clk skew is 0.681 ns at the slow corner after the post-route repair (limit 0.6 ns), see Sign-off
  state. The SRAM clock lead of up to 0.3 ns in the plan is not built: the product SRAMs are now clocked
  up to 0.43 ns after the flops around them.
- Hold misses of up to 0.073 ns on SRAM inputs and slew and capacitance misses after the repair, see
  Sign-off state.
- A block that holds both a C/A epoch and the measurement epoch writes ten context words, not eight
  (weakness W2).
- The power grid has Metal5 straps over the SRAMs only; the cell area is fed from the TopMetal1 straps.
- `make signoff` has not yet been run from a clean checkout. In this pass its stages were run one at a
  time in the working copy: `make place`, `make cts`, `make route`, the final report and GDS as the
  flow's `do-finish` and `do-gds` targets (after the RTL edit of commit 79102a2, which changes no
  logic, `make final` would have rebuilt everything), `signoff run`, `make eco` and the own checks.
  Two names in the repaired database were corrected by hand (`runs/r13_eco.rst`); the script has
  been fixed since and not run again.
- The kit's extra DRC rules and the density rules were not run (see Sign-off state).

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
| `make icarus` | the four-state Icarus runs (workload and stop_restart), failing on an unknown control output |
| `make cts`, `make route`, `make final` | clock trees, routing, and the final database with its GDS |
| `make eco` | the post-route repair with the sign-off parasitics, in the flow variant `eco` |
| `make clock-report` | insertion delay and skew of every clock at both corners (`CLOCK_ODB`, `CLOCK_SPEF`) |
| `make scan-flush` | a pattern through every scan chain of a database (`SCAN_DATABASE`) |
| `make layout-picture` | the picture of the final GDS |
| `make signoff` | everything from the sources to the GDS, then `signoff` and the project's own checks |
| `make ci-place` | the flow through global placement, its checks and `signoff run --early` |
| `make ci` | what continuous integration runs (`.ci/run` calls it) |

The test command is `make ci`. Build results go to `build/`, which starts empty in a clean checkout.
