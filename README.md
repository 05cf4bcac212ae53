# l2corr: L2 semi-codeless correlator block

`l2corr` is the L2 semi-codeless correlator of a dual-frequency GNSS receiver, implemented flat in
IHP SG13G2. It captures 2-bit L1 and L2 samples at 40 MS/s into two sample rings, runs two correlator
engines at 115 MHz that track 12 dual-frequency channels in 180-sample blocks, closes the L2 carrier
loops from stored products every 5 ms, and answers the CPU over a byte-wide register ring. It has four
asynchronous clocks (core_clk, smp_clk, ref_clk, ring_clk), seven kit SRAMs and an L-shaped outline
that wraps the front end's ADC and synthesizer in its south-east notch.

<img src="runs/r30_layout.png" alt="Routed layout, run 30" width="480">

Routed layout of run 30: the context SRAM and the two ring SRAMs along the north edge, the four product SRAMs along the west edge, and the front end's notch, empty, in the south-east.

The specification is `doc/spec.rst`, the ports, registers and ring protocol are in
`doc/interface.rst`, the review table is `doc/design_review.rst`, and the notes for the chip top are
in `doc/integration.rst`, and the reset and clock stop sequence for the top in `doc/reset_sequence.rst`. The reference model and its cases are described in `model/README.rst`, the
testbench in `tb/README.rst`, the unit benches in `tests/unit/README.rst`, and the flow in `flow/README.rst`. `runs/runs.rst` lists every run.

## State of the block

**The block is not signed off. Release 1.5 is tagged `v1.5` on commit a81acd7.** The
layout of record is run 30 (`runs/r30_events_resets.rst`), the first `make signoff FLOW_CORES=12` of the
RTL with the event handshakes, the scheduler's enable word and the core reset's hold level (see RTL
freeze). Its views are committed in 29e8571. Run 33 (`runs/r33_release.rst`) is `make signoff
FLOW_CORES=12` from a clean checkout of commit a81acd7, which changes only the specifications after
release 1.3: it laid out run 30's layout again, with the same repair, the same figures, the same layout
picture and views equal to the committed ones, as run 32 did for release 1.4. Its whole sign-off run (`build/signoff/full`, with
`--record`) reads SIGNOFF OPEN: 29 passed, `mutants` open (25 of 30). `signoff run --release` on the
same build reads SIGNOFF FAIL, 30 passed, `mutants` failed.

Run 30's layout meets every target that release 1.2 met. Setup (+0.342 ns) and hold (+0.051 ns) are met in both
modes at every corner; insertion and skew, now measured on sign-off's parasitics of each corner, keep
at least 0.218 ns of insertion margin and 0.251 ns of core_clk skew margin; every SRAM clock pin leads
its flops at both corners; the static drop is 0.146% on VDD and 0.054% on VSS against 3%; the strict antenna deck finds no
gate over 200. The soft-reset assertion paths through the clear arcs are timed by `make reset-arcs` and met at both
corners. The VDD drop (1.75 mV) is twice release 1.2's 0.897 mV: its worst point is a placement buffer
at the notch end of a lower-arm rail, which the repair's rail-end step, made for clock buffers, does not
move.

## Releases

| Release | Tag and commit | Layout | Verdict |
|---|---|---|---|
| 1.0 | `v1.0`, commit e324d7c | run 16 (`runs/r16_stage_fixes.rst`): the frozen RTL of commit 79102a2, repaired after routing and at its ports | whole sign-off run (`build/signoff/full2`): SIGNOFF FAIL, 26 passed, `slack` failed (its pending row was added while the run went on), `mutants`, `crossings` and `electrical` open; `signoff run --release` not run |
| 1.1 | `v1.1`, commit 93c425f | run 27 (`runs/r27_release.rst`): `make signoff` from a clean checkout of the tagged commit, repeating run 26, whose views the commit holds | whole sign-off run (`build/signoff/full`): SIGNOFF OPEN, 29 passed, `mutants` open; `signoff run --release` (`build/signoff/release`): SIGNOFF FAIL, 30 passed, `mutants` failed |
| 1.2 | `v1.2`, commit 3a4ad5c | run 29 (`runs/r29_release.rst`): `make signoff` from a clean checkout of the tagged commit, repeating run 28, whose views the commit holds | whole sign-off run (`build/signoff/full`): SIGNOFF OPEN, 29 passed, `mutants` open; `signoff run --release` (`build/signoff/release`): SIGNOFF FAIL, 30 passed, `mutants` failed |
| 1.3 | `v1.3`, commit ff80c58 | run 31 (`runs/r31_release.rst`): `make signoff` of commit 9f18975 on run 30's databases (`runs/r30_events_resets.rst`), whose views the commit holds | whole sign-off run (`build/signoff/full`): SIGNOFF OPEN, 29 passed, `mutants` open; `signoff run --release` (`build/signoff/release`): SIGNOFF FAIL, 30 passed, `mutants` failed |
| 1.4 | `v1.4`, commit ccdf5e8 | run 32 (`runs/r32_release.rst`): `make signoff` from a clean checkout of the tagged commit, repeating run 30, whose views the commit holds | whole sign-off run (`build/signoff/full`): SIGNOFF OPEN, 29 passed, `mutants` open; `signoff run --release` (`build/signoff/release`): SIGNOFF FAIL, 30 passed, `mutants` failed |
| 1.5 | `v1.5`, commit a81acd7 | run 33 (`runs/r33_release.rst`): `make signoff` from a clean checkout of the tagged commit, repeating run 30, whose views the commit holds | whole sign-off run (`build/signoff/full`): SIGNOFF OPEN, 29 passed, `mutants` open; `signoff run --release` (`build/signoff/release`): SIGNOFF FAIL, 30 passed, `mutants` failed |

Release 1.1 changes the layout, not the RTL or the testbench:
- every SRAM input on a net over 40 um gets an antenna diode before global routing, so that the strict
  antenna deck finds no SRAM input gate over 200, where run 21 had three over 220; the strict deck is a
  project check of `make signoff`;
- the SRAM clock tap planner takes a tap within 0.03 ns after the target lead and refuses one more than
  0.20 ns ahead of the pin's flops, and joins a pin to a tree net near it when no buffered tap fits, so
  that `u_prod0`'s pin, 0.054 ns late in run 21, leads its flops;
- a tree buffer that drives leaf buffers in a product SRAM's capture strip across the SRAM above it
  gets a copy beside them, or moves there, so that those flops no longer hang at the far end of a net
  across the SRAM;
- `make signoff`'s status follows its whole sign-off run and the project's checks, and no longer the
  first sign-off run on the unrepaired database;
- the post-route repair reads a fanout violator whose slack column is blank, and stops on a violator
  line that does not parse.

Release 1.1 missed one figure that it was to hold: the drop on VDD was 1.21 mV, 3% above run 21's,
where 2% was allowed. Its worst point was core_clk's root buffer, at the end of a rail of the lower
arm that runs 59.7 um past its last VDD strap to the notch and is fed from that side alone.

Release 1.2 changes the layout, not the RTL or the testbench:
- the post-route repair moves each clock buffer that loads the end of a VDD rail more than any clock
  buffer loads a rail between two feeds onto its rail's last feed (`flow/clock_rails.tcl`); on the
  routed database it moved six, core_clk's root buffer among them, and the drop on VDD fell to
  0.897 mV, 23% below run 21's, with every other figure of release 1.1 held.

Release 1.3 changes the RTL, the testbench and the checks:
- event streams into a clock that can stop are two-phase handshakes, so malformed packets and epochs
  that meet a stopped core or a held smp_clk are all delivered;
- the scheduler judges a gap record against the word loaded at the channel's enable;
- the core soft reset holds off every load that it keeps from the cycle before its clear, and
  `make reset-arcs` times the soft-reset assertion paths through the clear arcs at both corners;
- `make clock-report` measures each corner on sign-off's parasitics of that corner.

Release 1.4 changes the specification alone: its Blocks section gives a block as 60 S samples over
ring words P >> 4 to (P + 60 S - 1) >> 4, as its Sample ring window section and the scheduler do. The
RTL, the testbench, the constraints, the flow and the views are release 1.3's.

Release 1.5 changes the interface specification alone: its Packets section now says which malformed
packets are counted when a core soft reset meets a core stop (*L2 correlator interface*, Packets). The RTL,
the testbench, the constraints, the flow and the views are release 1.3's.

Release 1.0's tag `v1.0` was not in this repository's checkout; it was set again on commit e324d7c,
the commit that release 1.0's record names. When release 1.3 was tagged, the checkout held no tags;
`v1.0`, `v1.1` and `v1.2` were set again on the commits that the table names. When release 1.4 was
tagged, the checkout again held no tags, and `v1.0` to `v1.3` were set again in the same way; when
release 1.5 was tagged, `v1.0` to `v1.4` were set again.

## Targets and results

The figures come from the whole sign-off run of run 33's `make signoff` (`build/signoff/full`), from a
clean checkout of commit a81acd7, on run 30's layout, in both modes at the slow, typical and fast corners, and from the project's own checks in
the same run, unless a row names another source. Every figure of run 33 equals run 32's and run 31's, and run 31's equal run 30's but the mutants. Timing is sign-off's: extracted parasitics, propagated clocks, 5% derates and the
specification's uncertainties.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Bench runs | all pass | 12 of 12 (18 items) | sign-off `bench` |
| Engine load, every channel tracking | at most 76% | 70.44% | bench run `+test=workload` |
| Longest swap | at most 4 cycles | 2 cycles | bench run `+test=workload` |
| Context words moved by a swap | 8 each way | at most 8, also in a block with a C/A and the measurement epoch (W2) | engine assertion, `+test=epoch_replay` |
| Coverage | 90% of lines and branches | 99.1% of lines, 97.6% of branches | sign-off `coverage` |
| Mutants, all modules | 26 of 30 | 25 of 30 (open) | sign-off `mutants` |
| Mutants, control logic | 14 of 20 | 20 of 20 | sign-off `mutants` |
| Gate-level runs, synthesized and final netlist | all pass | 24 of 24 | sign-off `gatesim` |
| Unit benches | all pass | 4 groups pass | `make unit` (CI) |
| Four-state runs, no unknown control output | clean | workload, stop_restart and stop_restart_reset clean in run 33's `make signoff`; the gaps run's events part clean by hand | `make icarus` |
| Setup, both modes, three corners | met | met, worst +0.342 ns (func, slow) | sign-off `slack` |
| Hold, both modes, three corners | met | met, worst +0.051 ns (func and shift, fast) | sign-off `slack` |
| Recovery, removal, clock gating, pulse width | met | met | sign-off `slack` |
| Soft-reset assertion through the clear arcs | setup and hold met | core: 1,342 paths settle 22.40 ns (slow) and 30.12 ns (fast) inside the hold level's four periods, none left under the level; smp and ring: setup +15.47 and +27.27 ns, hold +0.754 and +0.599 ns at worst | `make reset-arcs` |
| Slew, capacitance, fanout, port buffers | met | met | sign-off `electrical` |
| Clock pin slew at typical | 150 ps | 72.2 ps at most | sign-off `clocks` |
| Port-register arrival | within sign-off's bounds | met | sign-off `clocks` |
| Insertion delay | at most 2.7 ns | 2.482 ns core_clk, 1.861 ns at most elsewhere (slow); 1.145 ns core_clk, 0.833 ns at most elsewhere (fast); at least 0.218 ns of margin | `make clock-report` (sign-off parasitics) |
| Skew | 0.6 ns on core_clk, 0.8 ns elsewhere | 0.349 ns core_clk, 0.450 ns at most elsewhere (slow); 0.188 and 0.306 ns (fast); at least 0.251 ns of margin | `make clock-report` (sign-off parasitics) |
| SRAM clock lead | up to 0.3 ns ahead | 0.114 to 0.206 ns ahead on all nine pins, `u_prod0` 0.114 ns (slow); 0.045 to 0.121 ns, `u_prod0` 0.045 ns (fast) | `make clock-report` (sign-off parasitics) |
| Static IR drop | at most 3% per rail | 0.146% (1.75 mV) on VDD and 0.054% (0.649 mV) on VSS, fed at the TopMetal1 crossings | sign-off `ir` |
| Power on the workload | reported | 153.37 mW, 76.9 mW of it in the clock network | sign-off `power` |
| DRC | clean | clean (main rules; extra rules not run) | sign-off `drc` |
| LVS | clean | clean, 12 of 12 items | sign-off `lvs` |
| Routing, antennas | clean | clean | sign-off `routing`, `antenna` |
| Strict antenna deck (IHP antennas), which sign-off's `antenna` does not stand for | no gate over 220; aim: none over 200 | none over 200 on run 33's GDS (release 1.2: one gate at 201.1) | `make antenna-strict` |
| Equivalence with the synthesized netlist and the RTL | proved | proved (6 of 6 items), RTL proof passes (6 of 6 items) | sign-off `equiv`, `rtl` |
| Crossings | every crossing listed and safe | 15 of 15 items, scan chain ends included | sign-off `crossings` |
| Hand-off views | rebuilt equal to the committed ones | 3 of 3; read back in the same target | sign-off `rebuilt`, `make views-check` |
| Scan chains | at most about 700 flops, none across a domain | 24 chains, longest 619, 14,008 flops flushed bit-exact | `make scan-flush` |
| Cells | corrected estimate of 76,357 synthesized (run 01) | 74,810 logic cells and 14,008 flops synthesized, 96,330 cells placed | sign-off `size`, `placement` |
| SAMPLES_PER_CYCLE | 3 to 6, nearest the cell estimate | 3 (12 channels) | run 01 |
| Outline | L in a 1.4:1 box, notch 30% plus 10 um halo, at most 7,025,000 um2 | 3136 x 2240 um (7,024,640 um2), notch 30.0%, halo kept free | `check_floorplan`, sign-off `goals` |
| Starting utilization | 53% | 53.0% | `make synth` |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as required (Metal5 straps over the SRAMs only) | `check_floorplan`, sign-off `routing` |

## Sign-off state

The whole sign-off run of run 33's `make signoff` (`build/signoff/full`, with `--record`) judged the
repaired database of run 33, which repeats run 30's, in both modes at the slow, typical and fast corners. Its verdict is SIGNOFF OPEN,
with 29 checks passed and `mutants` open (`frozen`, `levels`, `faults` and `record` do not apply: the
configuration freezes nothing, no macro is a hardened block, no fault is listed, and the run wrote the
record). `signoff run --release` on the same build reads SIGNOFF FAIL, 30 passed, `mutants` failed. The open item is this.

- Mutants: 25 of 30 in the all-modules draw (bar 26, and 85% at release). The five survivors resisted
  three tests at the ports each, listed with what each showed in `tb/README.rst`, and are argued there
  to reach no port, without proof. The ring error source's toggle without reset, alive in run 30's
  draw, is caught by the events part's power-on check.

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
- F1 to F4 of the second review and W2 (commit 1e73062, see `doc/design_review.rst`), laid out in runs
  17 to 29.
- Commits cc82d91 and 0f31a07: every event stream whose receiving clock can stop is a two-phase
  handshake, because a single toggle delivered only the parity of the malformed packets and epochs that
  met a stopped core or a held smp_clk; and the scheduler judges a gap record against the word loaded at
  the channel's enable, because channels enabled after a gap were flagged with it. The events part of
  `+test=gaps` fails 22 checks on the RTL before them.
- Commit e84704d: the core soft reset holds off every load that it keeps (SRAM enables, the bridge's
  held response and `EPOCH_PERIOD`, the channel positions, the gap FIFO pop) from the cycle before its
  clear, because the assertion paths through the clear arcs into that state missed setup by up to
  5.2 ns once timed (`make reset-arcs`).

Run 30 lays out the RTL with all of them, and runs 32 and 33 lay it out again from clean checkouts.

The block is flat, so there is no hierarchy to time across and no partition script. Every timing
figure here is flat timing of the whole block.

## What is closed and what is open

Closed:
- The full-size RTL of every unit at `SAMPLES_PER_CYCLE` = 3 (12 channels), with the fixes of the
  second review (F1 to F4), of W2, and the three changes named under RTL freeze, laid out in run 30
  and again from clean checkouts in runs 32 and 33. It
  passes its twelve bench runs, which cover every stop order against every restart order, each domain's
  reset during its own stop, test mode, and events that meet a stopped or held clock.
- Events across clock stops: malformed packets and epochs that meet a stopped core or a held smp_clk
  are all delivered (`+test=gaps`, events part), and a channel enabled after a gap is not flagged with it.
- The soft-reset assertion paths through the clear arcs into kept state, timed at both corners on
  sign-off's parasitics by `make reset-arcs`, which fails on its two bad inputs (`make reset-arcs-test`).
- The unit benches of `tests/unit`, brought up to the current ports and run by `make unit` in CI.
- The reference model and its cases, committed with their generator.
- The constraints for `func` and `shift`, every crossing bounded by the shorter of its two periods
  with its reason (W16).
- The flow from the sources to the GDS and the scripted post-route repair (`make eco`), which moves the
  clock buffers off the ends of the VDD rails (six in run 30) and mends only what the sign-off
  parasitics show.
- Setup, hold, recovery and removal in both modes at every corner; slew, capacitance, fanout and port
  buffers; the crossings, scan chain ends included (run 30).
- Insertion delay and skew of every clock within their limits on sign-off's parasitics at both corners,
  and every SRAM clock pin ahead of the flops around it at both corners (run 30).
- The static drop, 0.146% on VDD and 0.054% on VSS, against 3% (runs 30 to 33).
- The strict antenna deck: no gate over 200 on run 33's GDS.
- Release 1.5, tagged `v1.5` on commit a81acd7, release 1.4, tagged `v1.4` on commit ccdf5e8, release 1.3, tagged `v1.3` on commit ff80c58, release 1.2, tagged `v1.2` on commit 3a4ad5c, and release 1.1, tagged
  `v1.1` on commit 93c425f, each with its release verdict recorded (`runs/r33_release.rst`, `runs/r32_release.rst`, `runs/r31_release.rst`,
  `runs/r29_release.rst`, `runs/r27_release.rst`).
- The review findings R1 to R11, S1 to S6 and F1 to F4, each with its covering run, and the cell
  estimate corrected to the measured 76,357 synthesized cells (W1).

Open:
- The block is not signed off: the mutants, 25 of 30 against 26 (see Sign-off state).
- Run 30's VDD drop (1.75 mV) is twice release 1.2's: its worst point is a placement buffer
  (`place32111`) at the notch end of a lower-arm rail. The repair's rail-end step moves clock buffers
  only. The rows of the west edge and of the upper arm's east edge also end short of a VDD strap; no
  strap runs along the outline's edges (`runs/r28_rail_ends.rst`).
- `u_prod0`'s SRAM clock pin leads its flops by 0.045 ns only at the fast corner.
- The power grid has Metal5 straps over the SRAMs only; the cell area is fed from the TopMetal1 straps.
- The kit's extra DRC rules were not run to an end (see Sign-off state), and its density rules fail
  without the top's fill.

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

The views in `views/` were built from run 30's repaired database (commit 29e8571). Run 33's `make
signoff`, from a clean checkout of commit a81acd7, built them again, equal byte for byte, and read them
back with `make views-spef views-check` after its whole sign-off run.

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
| `make eco-ports` | the port buffer repair of a repaired database, in the flow variant `eco_ports`; not part of `make signoff`: it ran in run 16 and runs at commit e324d7c (tag `v1.0`) |
| `make clock-report` | insertion delay and skew of every clock at both corners, on sign-off's parasitics of each corner (`CLOCK_ODB`, `CLOCK_SPEF_SLOW`, `CLOCK_SPEF_FAST`) |
| `make reset-arcs` | the soft-reset assertion paths through the clear arcs into the state that each reset keeps, at both corners on sign-off's parasitics |
| `make reset-arcs-test` | the reset-arc check on two bad inputs, which it must both fail |
| `make scan-flush` | a pattern through every scan chain of a database (`SCAN_DATABASE`) |
| `make layout-picture` | the picture of the final GDS |
| `make views`, `make views-spef`, `make views-check` | the hand-off views in `build/views`, and their read-back |
| `make views-update` | copies the built LEF and Liberty into `views/` |
| `make signoff` | everything from the sources to the GDS, then `signoff` and the project's own checks |
| `make ci-place` | the flow through global placement, its checks and `signoff run --early` |
| `make ci` | what continuous integration runs (`.ci/run` calls it) |

The test command is `make ci`. Build results go to `build/`, which starts empty in a clean checkout.
