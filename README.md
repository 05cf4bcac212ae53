# l2corr: L2 semi-codeless correlator block

`l2corr` is the L2 semi-codeless correlator of a dual-frequency GNSS receiver, implemented flat in
IHP SG13G2. It captures 2-bit L1 and L2 samples at 40 MS/s into two sample rings, runs two correlator
engines at 115 MHz that track 12 dual-frequency channels in 180-sample blocks, closes the L2 carrier
loops from stored products every 5 ms, and answers the CPU over a byte-wide register ring. It has four
asynchronous clocks (core_clk, smp_clk, ref_clk, ring_clk), seven kit SRAMs and an L-shaped outline
that wraps the front end's ADC and synthesizer in its south-east notch.

<img src="runs/r21_layout.png" alt="Routed layout, run 21" width="480">

Routed layout of run 21: the context SRAM and the two ring SRAMs along the north edge, the four product SRAMs along the west edge, and the front end's notch, empty, in the south-east.

The specification is `doc/spec.rst`, the ports, registers and ring protocol are in
`doc/interface.rst`, the review table is `doc/design_review.rst`, and the notes for the chip top are
in `doc/integration.rst`, and the reset and clock stop sequence for the top in `doc/reset_sequence.rst`. The reference model and its cases are described in `model/README.rst`, the
testbench in `tb/README.rst`, the unit benches in `tests/unit/README.rst`, and the flow in `flow/README.rst`. `runs/runs.rst` lists every run.

## State of the block

**The block is not signed off.** Run 23 (`runs/r23_direct_tap.rst`) is the layout of the RTL on main
that release 1.1 is to carry: the SRAM inputs with their antenna diodes, `u_prod0`'s clock pin on a
leaf net near it, and the post-route repair's fanout fix. It was made in this repository on 12 threads
(`FLOW_CORES=12`) with `make place` at commit 28c7310 and `make signoff` at commit bc35c12; its repair
missed a fanout, so after the fix (commit 7aa0383) the steps after the first sign-off run were run
again by hand in the recipe's order. Its views are committed. The confirming `make signoff` from a
clean checkout of the commit that holds them, in one piece, has not been made, nor `signoff run
--release`; until then release 1.1 is open.

The whole sign-off run of run 23 (`build/signoff/full`, with `--record`) was cut off when its
machine was shut down, as was the strict antenna check on its final GDS. Before then it had shown
`lock`, `design`, `size`, `structure`, `equiv`, `bench`, `crossings`, `placement`, `coverage` and
`grid` passing, and `rebuilt` failing only because it ran before run 23's views were copied into
`views/`. Its other results were not read and its build folder is gone, so run 23 decides no figure
of this README; the confirming run is to give them.

Run 21 (`runs/r21_clean_signoff.rst`), `make signoff` in one piece from a clean clone of commit
13a2496, was the layout of record before run 23, and the figures of the table below marked run 21 come
from it.

## Releases

| Release | Tag and commit | Layout | Verdict |
|---|---|---|---|
| 1.0 | `v1.0`, commit e324d7c | run 16 (`runs/r16_stage_fixes.rst`): the frozen RTL of commit 79102a2, repaired after routing and at its ports | whole sign-off run (`build/signoff/full2`): SIGNOFF FAIL, 26 passed, `slack` failed (its pending row was added while the run went on), `mutants`, `crossings` and `electrical` open; `signoff run --release` not run |
| 1.1 | not tagged | run 23 (`runs/r23_direct_tap.rst`) is its first run; the confirming `make signoff` from a clean checkout, `signoff run --release` and the tag are open | not yet |

Release 1.1 changes the layout, not the RTL or the testbench: every SRAM input on a net over 40 um
gets an antenna diode before global routing, so that the strict antenna deck finds no SRAM input gate
over 200 where run 21 had three over 220; `u_prod0`'s SRAM clock pin joins a leaf net of the tree
near it, since no buffered tap arrives in time, and leads its flops; `make signoff`'s status follows
its whole sign-off run and the project's checks; the strict antenna deck is a project check of
`make signoff`; and the post-route repair reads a fanout violator whose slack column is blank.

The tag `v1.0` was not in this repository's checkout; it was set again on commit e324d7c, the commit
that release 1.0's record names.

## Targets and results

The figures come from the whole sign-off run of run 21's `make signoff` (`build/signoff/full`), in
both modes at the slow, typical and fast corners, and from the project's own checks in the same run,
unless a row names another source. Timing is sign-off's: extracted parasitics, propagated clocks, 5% derates and the
specification's uncertainties.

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
| Unit benches | all pass | 4 groups pass | `make unit` (CI) |
| Four-state runs, no unknown control output | clean | workload, stop_restart and stop_restart_reset clean in run 21's `make signoff` | `make icarus` |
| Setup, both modes, three corners | met | met, worst +0.219 ns (func, slow) | sign-off `slack` |
| Hold, both modes, three corners | met | met, worst +0.052 ns (fast) | sign-off `slack` |
| Recovery, removal, clock gating, pulse width | met | met | sign-off `slack` |
| Slew, capacitance, fanout, port buffers | met | met | sign-off `electrical` |
| Clock pin slew at typical | 150 ps | 77.8 ps at most | sign-off `clocks` |
| Port-register arrival | within sign-off's bounds | met | sign-off `clocks` |
| Insertion delay | at most 2.7 ns | 2.549 ns core_clk, 2.049 ns at most elsewhere (slow); 1.300 ns core_clk, 0.921 ns at most elsewhere (fast) | `make clock-report` |
| Skew | 0.6 ns on core_clk, 0.8 ns elsewhere | 0.465 ns core_clk, 0.560 ns at most elsewhere (slow); 0.306 and 0.377 ns (fast) | `make clock-report` |
| SRAM clock lead | up to 0.3 ns ahead | 0.107 to 0.185 ns ahead on eight pins; `u_prod0` 0.054 ns after its flops (slow, open) | `make clock-report` (flow extraction) |
| Static IR drop | at most 3% per rail | 0.098% (1.17 mV) on VDD and 0.072% on VSS, fed at the TopMetal1 crossings | sign-off `ir` |
| Power on the workload | reported | 149.9 mW, 76.3 mW of it in the clock network | sign-off `power` |
| DRC | clean | clean (main rules; extra rules not run) | sign-off `drc` |
| LVS | clean | clean, 12 of 12 items | sign-off `lvs` |
| Routing, antennas | clean | clean | sign-off `routing`, `antenna` |
| Equivalence with the synthesized netlist and the RTL | proved | proved (6 of 6 items), RTL proof passes (6 of 6 items) | sign-off `equiv`, `rtl` |
| Crossings | every crossing listed and safe | 14 of 14 items, scan chain ends included | sign-off `crossings` |
| Hand-off views | rebuilt equal to the committed ones | LEF and both Liberty models equal (3 of 3) once run 21's were committed; the whole run compared run 20's and failed | sign-off `rebuilt` (`--only` after the whole run), `make views-check` |
| Scan chains | at most about 700 flops, none across a domain | 24 chains, longest 595, 13,443 flops flushed bit-exact | `make scan-flush` |
| Cells | corrected estimate of 76,357 synthesized (run 01) | 72,959 logic cells and 13,443 flops synthesized, 93,412 cells placed | sign-off `size`, `placement` |
| SAMPLES_PER_CYCLE | 3 to 6, nearest the cell estimate | 3 (12 channels) | run 01 |
| Outline | L in a 1.4:1 box, notch 30% plus 10 um halo, at most 7,025,000 um2 | 3136 x 2240 um (7,024,640 um2), notch 30.0%, halo kept free | `check_floorplan`, sign-off `goals` |
| Starting utilization | 53% | 52.0% | `make synth` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required (Metal5 straps over the SRAMs only) | `check_floorplan`, sign-off `routing` |

## Sign-off state

The whole sign-off run of run 21's `make signoff` (`build/signoff/full`, with `--record`) judged the
repaired database in both modes at the slow, typical and fast corners. Its verdict is SIGNOFF FAIL,
with 27 checks passed, `rebuilt` failed on the committed views of run 20, and `mutants` open (`lock`,
`frozen`, `levels`, `faults` and `record` do not apply: the run ran in a clone without the locked
files beside it, and it wrote the record). With run 21's views committed, `rebuilt` alone passes on
the same build (`build/signoff/rebuilt`). The open item is this.

- Mutants: 24 of 30 in the all-modules draw (bar 26). Each of the six survivors resisted three tests
  at the ports, listed with what each showed in `tb/README.rst`.

Setup, hold, slew, capacitance and fanout, closed in run 20, were open in run 17 (setup -0.097 ns,
six product SRAM data inputs over slew). Scaling the estimates before routing as sign-off scales its
extraction met setup on the routed database (run 19), a post-route repair that mends only what
sign-off finds kept it met (run 20), and with its fanout step it needs no round by hand (run 21). The
kit's extra DRC rules were not run to an end: sign-off leaves them out above 10,000 cells; a run by
hand on run 17's GDS did not end, and sign-off's `drc` with `extra_rules = true` in a working copy,
started on run 20's final GDS, had not ended its extra deck after 4 h 52 min (its main rules passed). The kit's density
rules were run on run 16's GDS and fail without fill, which the top must add (`doc/integration.rst`,
Fill and density).

## RTL freeze

The RTL was frozen at commit 79102a2. The changes after it each name their finding or failing test:
F1 to F4 of the second review and W2 (commit 1e73062, see `doc/design_review.rst`). Runs 17 to 21 lay
them out.

The block is flat, so there is no hierarchy to time across and no partition script. Every timing
figure here is flat timing of the whole block.

## What is closed and what is open

Closed:
- The full-size RTL of every unit at `SAMPLES_PER_CYCLE` = 3 (12 channels), with the fixes of the
  second review (F1 to F4) and of W2, laid out in run 21. It passes its twelve bench runs, which cover
  every stop order against every restart order, each domain's reset during its own stop, and test mode.
- The unit benches of `tests/unit`, brought up to the current ports and run by `make unit` in CI.
- The reference model and its cases, committed with their generator.
- The constraints for `func` and `shift`, every crossing bounded by the shorter of its two periods
  with its reason (W16).
- The flow from the sources to the GDS: outline, pins, SRAMs with their capture flops at the pins,
  power grid, scan chains, root clock gates and their free-running control at their pins, clock trees
  with leaf buffers, estimates scaled per corner as sign-off scales its extraction, slew and
  capacitance margins in every repair before routing, routing on Metal2 to Metal5 with antenna
  repair, the GDS, and the scripted post-route repair (`make eco`), which mends only what the sign-off
  parasitics show.
- `make signoff` in one piece from a clean clone, the layout of record included, with no repair round
  by hand (run 21, 5 h 4 min).
- Setup, hold, recovery and removal in both modes at every corner; slew, capacitance, fanout and port
  buffers; the crossings, scan chain ends included (run 21).
- Insertion delay and skew within their limits with at least 0.13 ns to spare on every clock at both
  corners (`make clock-report`, run 21; core_clk at slow: 0.151 ns on insertion, 0.135 ns on skew).
- The scan flush through all 24 chains, and the four-state Icarus runs (run 21).
- The hand-off views of run 21, their read-back, the integration notes, the reset and clock stop
  sequence, and the recovery and removal excerpt (`runs/recovery_removal.rst`, run 16).
- The review findings R1 to R11, S1 to S6 and F1 to F4, each with its covering run, and the cell
  estimate corrected to the measured 76,357 synthesized cells (W1).

Open:
- The block is not signed off: the mutants, 24 of 30 against 26 (see Sign-off state).
- `u_prod0`'s SRAM clock pin arrives 0.054 ns after the flops around it (slow, flow extraction),
  against the plan's lead of up to 0.3 ns ahead; its read paths meet setup and its inputs hold.
- The stricter antenna deck of the sign-off tool's notes, which sign-off's own `antenna` check does
  not stand for, found gates over the ratio of 200 in run 17's GDS (`runs/r18_channel_feed.rst`) and
  in run 20's: three input gates of the ring SRAMs over the 220 that those notes say may stand
  (223.2, 230.9 and 250.0), two more SRAM input gates at 205.3 and 205.6, and four standard cell
  gates between 200.2 and 200.6
  (`runs/r21_clean_signoff.rst`); run 21's GDS gives the same nine. No fix has been tried.
- `signoff run --release` was not run.
- Run 22 (`runs/r22_sram_diodes.rst`) is a partial run to detailed routing with the SRAM input
  diodes (846 diodes; the router's antenna check reads 0 after its own repair). No GDS was written
  and the strict deck has not judged it, nor run 21's GDS with the project's check
  (`make antenna-strict`), which is seen to fail only on an inverter with a Metal1 plate
  (`make antenna-strict-test`). The u_prod0 clock tap has no tree net in reach that arrives early
  enough (run 22's tree log); it is not fixed.
- `make signoff` now fails on its first sign-off run only where that run could not run (exit 2, or
  no report or parasitics), and runs the strict antenna check on the final GDS; no `make signoff`
  has run with these changes.
- The power grid has Metal5 straps over the SRAMs only; the cell area is fed from the TopMetal1 straps.
- The kit's extra DRC rules were not run to an end (see Sign-off state), and its density rules fail
  without the top's fill.
- No whole sign-off run has judged run 21's database with its views committed; `rebuilt` alone was
  run on it.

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

The views in `views/` were built from run 21's repaired database by its `make signoff` and read back
there with `make views-spef views-check` after its whole sign-off run.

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
| `make antenna-strict` | the strict antenna deck of the sign-off tool's closing notes on the final GDS, which sign-off's own `antenna` check does not stand for: fails on a gate over 220, lists every gate over 200 |
| `make antenna-strict-test` | the strict antenna check on a bad and a good input (CI) |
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
