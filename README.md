# l2corr: L2 semi-codeless correlator block

`l2corr` is the L2 semi-codeless correlator of a dual-frequency GNSS receiver, implemented flat in
IHP SG13G2. It captures 2-bit L1 and L2 samples at 40 MS/s into two sample rings, runs two correlator
engines at 115 MHz that track 12 dual-frequency channels in 180-sample blocks, closes the L2 carrier
loops from stored products every 5 ms, and answers the CPU over a byte-wide register ring. It has four
asynchronous clocks (core_clk, smp_clk, ref_clk, ring_clk), seven kit SRAMs and an L-shaped outline
that wraps the front end's ADC and synthesizer in its south-east notch.

<img src="runs/r15_layout.png" alt="Routed layout, run 15" width="480">

Routed layout of run 15: the context SRAM and the two ring SRAMs along the north edge, the four product SRAMs along the west edge, and the front end's notch, empty, in the south-east.

The specification is `doc/spec.rst`, the ports, registers and ring protocol are in
`doc/interface.rst`, the review table is `doc/design_review.rst`, and the notes for the chip top are
in `doc/integration.rst`. The reference model and its cases are described in `model/README.rst`, the
testbench in `tb/README.rst`, and the flow in `flow/README.rst`. `runs/runs.rst` lists every run.

## Targets and results

The figures come from run 15, in which `make signoff` rebuilt the block from a clean clone. Its
stages up to the first sign-off run were made from commit 10655d7, and the post-route repair
(`flow/eco.tcl`), the whole sign-off run and the own checks after it were run from commit 0d24dd5,
which changed only the repair stage (`runs/r15_clean_signoff.rst`). The whole run covers both modes at the
slow, typical and fast corners. Timing is sign-off's: extracted parasitics, propagated clocks, 5%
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
| Four-state runs, no unknown control output | clean | workload and stop_restart clean (run 15), reset_smp clean on the frozen RTL | `make icarus` |
| Setup, both modes, three corners | met | met, worst +0.085 ns (func, slow) | sign-off `slack` |
| Hold, both modes, three corners | met | met, worst +0.015 ns (fast) | sign-off `slack` |
| Recovery, removal, clock gating, pulse width | met | met | sign-off `slack` |
| Slew and capacitance | met | 9 pins over slew and 3 over capacitance at slow (open) | sign-off `electrical` |
| Fanout, port buffers | met | met | sign-off `electrical` |
| Clock pin slew at typical | 150 ps | 167.6 ps on one register (open) | sign-off `clocks` |
| Port-register arrival | within sign-off's bounds | met | sign-off `clocks` |
| Insertion delay | at most 2.7 ns | 2.605 ns core_clk, 1.960 ns at most elsewhere (slow) | `make clock-report` |
| Skew | 0.6 ns on core_clk, 0.8 ns elsewhere | 0.612 ns core_clk (open), 0.417 ns at most elsewhere (slow) | `make clock-report` |
| SRAM clock lead | up to 0.3 ns ahead | +0.03 to +0.20 ns on seven pins, -0.06 and -0.07 ns on `u_prod0` and `u_prod1` (open) | `make clock-report` |
| Static IR drop | at most 3% per rail | 0.08% (0.92 mV), fed at the 1,260 TopMetal1 crossings | sign-off `ir` |
| Power on the workload | reported | 148.4 mW, 72.1 mW of it in the clock network | sign-off `power` |
| DRC | clean | clean (main rules; extra and density rules not run) | sign-off `drc` |
| LVS | clean | clean, 12 of 12 items | sign-off `lvs` |
| Routing, antennas | clean | clean | sign-off `routing`, `antenna` |
| Equivalence with the synthesized netlist and the RTL | proved | proved in functional mode (scan_en = 0) | sign-off `equiv`, `rtl` |
| Crossings | every crossing listed | 19,070 crossings, 14 of 14 items | sign-off `crossings` |
| Scan chains | at most about 700 flops, none across a domain | 24 chains, longest 614, flushed bit-exact | `make scan-flush` |
| Cells | about 31,000 placed | 95,796 placed, 75,288 logic cells (open) | sign-off `placement`, `size` |
| SAMPLES_PER_CYCLE | 3 to 6, nearest the cell estimate | 3 (12 channels) | run 01 |
| Outline | L in a 1.4:1 box, notch 30% plus 10 um halo | 3136 x 2240 um, notch 30.0%, halo kept free | `check_floorplan` |
| Starting utilization | 53% | 52.9% | `make synth` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required (Metal5 straps over the SRAMs only) | `check_floorplan`, sign-off `routing` |

## Sign-off state

The last whole run (`signoff run signoff/l2corr.toml -j 10`, run 15) judged the repaired layout in both
modes at the slow, typical and fast corners. Its verdict is SIGNOFF FAIL, with 25 checks passed,
`mutants` and `electrical` open, `clocks` failed on one clock pin, and `slack` failed only because
`signoff/pending` still held a row for hold misses that the run no longer found. That row was then
removed and the clock pin was added, so the same layout would now read SIGNOFF OPEN; the run has not
been repeated. Every open item stands in `signoff/pending` with its figure. The causes are these.

- Slew and capacitance (`electrical`): nine pins over slew at the slow corner, most behind weak logic
  gates whose nets the repair's new buffers now load (worst 3.23 ns, limit 2.51 ns), and three over
  capacitance (a product read register at 314 fF, limit 300 fF, and two SRAM data outputs at up to
  69.7 fF, limit 64 fF). The repair mends each net once on the sign-off parasitics, and the buffers that
  it adds are sized on estimated wires.
- Clock pin slew (`clocks`): `u_smp_capture.epoch_index[8]` sees 167.6 ps at the typical corner (limit
  150 ps). The repair buffers register clock pins only above 0.22 ns at the slow corner, and this pin
  stays below that there. A threshold near 0.19 ns would take it.
- Skew (own check, `make clock-report`): core_clk skew is 0.612 ns at the slow corner (limit 0.6 ns).
  The latest sink is the power-on reset synchronizer `u_clock_reset.u_core_por_sync.stage2` on the
  free-running branch (2.605 ns), and the earliest an engine register (1.993 ns). The SRAMs are no
  longer the latest sinks.
- SRAM clock lead (own check): `u_prod0` and `u_prod1` are clocked 0.06 and 0.07 ns after the flops
  around them. Their clock pins lie about 300 um beyond those flops, and no net of the tree within reach
  of the repair arrives early enough.
- Mutants: 25 of 30 in the all-modules draw (bar 26). The five survivors are argued in `tb/README.rst`
  to reach no port, without proof, and no run at the ports has been found that catches them.

Run 15's first sign-off run, before the repair, failed setup by 1.176 ns on nine SRAM address inputs
and hold by 0.105 ns, with 62 slew and 39 capacitance pins over their limits. The repair of commit
0d24dd5 met setup and hold in both modes at every corner. It gives each SRAM clock pin that trails its
flops a buffer of its own on a nearby net of the tree, mends slew and capacitance on the sign-off
parasitics, and times the scan ports as in shift (`runs/r14_sram_taps.rst`).

DRC (main rules), LVS, routing, antennas, static drop (0.08% per rail), power, gate-level runs,
equivalence and crossings pass on the repaired layout. The kit's extra DRC rules and the density rules
were not run (`[decks]` in `signoff/l2corr.toml`, as at a release of a design over 10,000 cells).

The next step is a second repair round on this layout with its own parasitics, for the nine slew and
three capacitance pins, with the clock-pin threshold lowered, and a look at the free-running branch of
core_clk for the skew.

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
- `make signoff` from a clean clone: every stage ran to its end from the sources, and the repair and the
  steps after it were run again from the commit that changed the repair (run 15).
- Setup and hold in both modes at the slow, typical and fast corners, recovery, removal, clock gating
  and pulse width (run 15).
- Insertion delay within 2.7 ns on every clock at both corners, and skew within its limit on smp_clk,
  ref_clk and ring_clk (`make clock-report`, run 15).
- The scan flush through all 24 chains of the final netlist (`make scan-flush`).
- Sign-off's lock, design, size, structure, bench, coverage, gate-level, equivalence, crossings,
  placement, macros, grid, routing, antenna, power, corners, parasitics, constraints, exceptions, DRC
  (main rules), LVS and static drop checks pass on the repaired layout of run 15.
- The review findings R1 to R11 and S1 to S6, each with the run that covers it (`doc/design_review.rst`).

Open:
- The block is not signed off. The open items of the whole sign-off run and their causes are listed
  under Sign-off state and in `signoff/pending`: nine slew and three capacitance pins, one clock pin's
  slew at the typical corner, and the mutants.
- core_clk skew is 0.612 ns at the slow corner (limit 0.6 ns), and the product SRAMs `u_prod0` and
  `u_prod1` are clocked 0.06 to 0.07 ns after the flops around them instead of ahead, see Sign-off state.
- The cell count: 95,796 placed cells and 75,288 logic cells against an estimate of about 31,000. The
  engines and the scheduler need a leaner implementation (*Run 01: first synthesis and the choice of
  SAMPLES_PER_CYCLE*, and weakness W1 of the review table).
- Mutants: 25 of 30 caught in the all-modules draw against a bar of 26. The five survivors are argued
  in `tb/README.rst` to reach no port, without proof.
- A block that holds both a C/A epoch and the measurement epoch writes ten context words, not eight
  (weakness W2).
- The power grid has Metal5 straps over the SRAMs only; the cell area is fed from the TopMetal1 straps.
- `make signoff` at commit 0d24dd5 has not run in one piece from a clean clone: its stages before the
  repair were made at commit 10655d7, which differs only in the repair. The whole run at commit 10655d7
  took 272 minutes on this machine, with other jobs beside it.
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
| `make eco` | the post-route repair with the sign-off parasitics, in the flow variant `eco` (`ECO_VARIANT`) |
| `make clock-report` | insertion delay and skew of every clock at both corners (`CLOCK_ODB`, `CLOCK_SPEF`) |
| `make scan-flush` | a pattern through every scan chain of a database (`SCAN_DATABASE`) |
| `make layout-picture` | the picture of the final GDS |
| `make signoff` | everything from the sources to the GDS, then `signoff` and the project's own checks |
| `make ci-place` | the flow through global placement, its checks and `signoff run --early` |
| `make ci` | what continuous integration runs (`.ci/run` calls it) |

The test command is `make ci`. Build results go to `build/`, which starts empty in a clean checkout.
