<!--
  ----------------------------------------------------------------------
  README.md    Muscovite-CE channel re-synthesis engine
  ----------------------------------------------------------------------
-->

# Muscovite-CE

Muscovite-CE rebuilds the frequency-domain channel of a 5G NR carrier for the
equalizer of a handset modem on a high-speed train. It takes the DMRS
least-squares estimates of eight links, finds the taps of the two residual
Doppler clusters with a 1,024-point delay transform, tracks them, and for
every symbol rebuilds one coefficient a cycle for each of the 3,276
subcarriers and each enabled link. It is one flat hard macro, `muscovite`,
in the ASAP7 kit at 1.0 GHz, with five SRAMs and four tap lanes.

![Routed layout of run r19](doc/figures/layout_r19_small.png)

The routed layout of run r19, north up, 225.612 x 142.560 um: the two
transform buffers in the south-west corner with the transform channel
between them, the power profile on the north edge at the centre and the two
tap histories stacked in the north-east, as `flow/macro_place.tcl` places
them, under the M5 to M7 grid. The DMRS pins are on the south edge in the
transform channel, the coefficient pins on the south edge east of it, and
the register port on the west edge.

**The block is not signed off, and there is no release.** Run r19 rebuilt
the frozen RTL (`1b01538`) on the fixed outline by one `make signoff` from
an empty build folder, at commit `0c1a157`. Sign-off passed 25 groups,
among them setup, hold, clocks' slew and port skew, drc, lvs, IR, bench,
gatesim and equivalence, and the die-area goal and the clock-pin slew that
r18 missed now pass; it failed on electrical: the 16 scan ports have no
buffer after their chain-end gates, and two data nets of 90 and 96 loads
reach 341 ps of slew at SS against 320. The project's checks pass except
partial-load power (45.13% against 45%). Each open item has its row in
`signoff/pending`.

## Targets and results

Each figure names its run; r19 is one `make signoff` from an empty build
folder at commit `0c1a157`, whose RTL is `1b01538`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (setup) | 1.0 GHz, WNS >= 0 | +3.2 ps (function), +452.3 ps (shift) | r19 sign-off |
| Hold at SS, TT and FF | >= 0 | +7.4, +8.0, +2.0 ps, both modes | r19 sign-off |
| Register clock | 250 MHz | met within sign-off's setup at each corner | r19 sign-off |
| Port budgets | DMRS 400 ps, coefficient 450 ps, register 2.0 ns | met; port registers within 29.5 ps of the mean (limit 50) | r19 sign-off |
| Clock-pin slew | 60 ps at TT | 56.1 ps | r19 sign-off |
| Data slew and port buffers | Liberty's 320 ps; a buffer at every port | 27 pins over at SS (341 ps), 46 at FF (370 ps); 16 scan ports without a buffer, **fails** | r19 sign-off |
| Throughput | 26,208 cycles a full symbol | 26,208 | r19 sign-off, bench `workload` |
| Start latency | <= 16 cycles | 13 | r19 sign-off, bench `workload` |
| Bit-exact against the model | every coefficient | 16 bench and 24 gatesim items pass; coverage 6 of 6; mutants pass with two survivors proved equivalent | r19 sign-off; `make mutant-proofs` |
| Cells | 174,000 | 92,751 at synthesis, 99,838 placed after routing | r19 sign-off |
| Outline | die 225.612 x 142.560 um, at most 32,164 um2 | 225.612 x 142.560 um, 32,163 um2 | r19 sign-off |
| Clock gating | >= 90% of flops | 98.73% | `make check-gating`, r19 |
| SLVT share | <= 28% of cells | 17.26% | `make check-vt`, r19 |
| Four-state reset | control outputs known after reset | 0 of 31,471 samples unknown | `make xprop`, r19 |
| Idle power | <= 15% of full | 11.53% of 16.707 mW | `make check-power`, r19 |
| Partial power | <= 45% of full | 45.13%, **fails** | `make check-power`, r19 |
| Static IR drop | <= 3% per rail | VDD 0.393%, VSS 0.360%; sign-off 0.34% | `make check-ir` and sign-off, r19 |
| Scan | 16 balanced chains | 16 chains of 753 and 754 flops, shift simulation passes | `make check-scan`, r19 |
| Routing | clean on M1 to M7 | no violation after seven passes; sign-off routing, drc and lvs pass | r19 |

The record is `runs/r19_fixed_outline_signoff.rst`, with the power
analysis of the tree; `runs/README.rst` has the table of runs, and
`runs/signoff.csv` r19's sign-off figures. The SRAM timing views are
typical only, so every timing figure that involves an SRAM is an
estimate.

## Status

Closed:
- specification, interface, design review and integration notes;
- the bit-exact reference model with tests against an analytic channel, and
  the generator of the bench's runs;
- the RTL at full size, frozen at `1b01538`, with bench, coverage and
  mutants passing, and the two surviving mutants proved equivalent
  (`runs/mutant_proofs.rst`);
- the flow from synthesis to hand-off views on the fixed outline, with the
  ECO round on the global routes and threshold swaps on the routed layout;
- the project's own checks, each seen to fail on a bad input;
- in r19: the die area, the clock-pin slew at TT and the four-state reset
  check, which r18 missed;

Open (each with its row in `signoff/pending`):
- sign-off's electrical group on r19: the scan port buffer is now in the
  stitcher (`29234bf`) but not yet through a layout; the two slow nets have
  no fix in the flow yet, and a mend stage on the routed layout
  (`flow/mend.tcl`) was stopped when its router took up the whole design;
- partial-load power, 45.13% (best 45.03%, r18) after three attempts; the
  levers left are clock gates for the free-running units in the RTL or a
  shorter gated tree;
- with these, a whole `make signoff` that passes, the views read back and
  release 1.0 (`signoff run --release` not run);
- CI time: `.ci/run` on a clean checkout of `f30716e` passed its 7 steps
  in 22 min 59 s on an otherwise idle machine, over the 20-minute aim
  (1,090 s for `make test` at `f43159e`, `runs/ci_timings.rst`); where the
  time went was not measured;
- the Liberty views' missing derate, and the design review's open rows
  (T1, T7, T10 to T13).

## Building

The repository needs the installed tools below and nothing outside its own
checkout. `build/` is a link to a folder outside the checkout, for example
`ln -s /var/cache/muscovite-build build`.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only its SIGNOFF PASS signs the block off |
| OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`) | the stock stages under the project's flow library in `flow/` |
| Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, sby | synthesis, implementation, simulation, views, pictures and proofs |
| Python 3 with NumPy | reference model, case generator, power and gating checks |

| Command | What it does |
|---|---|
| `make test` | CI (`tests/ci.sh`): model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow to the stitched global placement with its checks, and `signoff run --early` |
| `make signoff` | rebuilds the block to GDS and views (each stage reruns only when its inputs' content changed), then runs `signoff run signoff/muscovite.toml` and the project's checks side by side |
| `make xprop`, `check-gating`, `check-vt`, `check-power`, `check-ir`, `check-scan`, `check-views`, `report-clock` | the project's own checks and the clock report |
| `make power-breakdown`, `synth-units`, `unit-picture` | power by group and unit, cells by unit, the placement picture by unit |
| `make check-failures` | each project check on a bad input, which it must fail |
| `make mutant-proofs`, `mutant-proofs-bad` | equivalence proofs of the surviving mutants, and the same proof on mutants that must fail |

The specification, interface, design review and integration notes are in
`doc/`, the run records and the table of runs in `runs/`, and the open items
in `signoff/pending`. There is no `tb/pending`: all 16 bench items pass on
the frozen RTL and all 24 gatesim items on r19's netlists, so the bench has
no known miss.
