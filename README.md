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

![Routed layout of run r18](doc/figures/layout_r18_small.png)

The routed layout of run r18 (the frozen RTL), north up: the two transform buffers in the
south-west corner with the transform channel between them, the
power profile on the north edge at the centre and the two tap histories
stacked in the north-east, as `flow/macro_place.tcl` places them, under the
M5 to M7 grid. The DMRS pins are on the south edge in the transform channel,
the coefficient pins on the south edge east of it, and the register port on
the west edge.

**The block is not signed off, and there is no release.** Run r18 rebuilt
the frozen RTL (`1b01538`) from an empty build folder to a routed layout
with no routing violation, and sign-off of that layout passed 26 checks
(setup, hold, port skew, drc, lvs, IR, bench, gatesim, equivalence among
them) but failed two: clock-pin slew at the typical corner (88.3 ps against
60 on 12 registers beside the driver of a tap history SRAM's long clock
wire) and the die-area goal (the floorplan grew the die with the revised
RTL's netlist). The project's four-state reset and partial-load power
checks fail too (45.03% against 45%). Each has its row in
`signoff/pending`; the fixes need a new build from the floorplan.

## Targets and results

Each figure names its run. r18 is the frozen RTL, its layout signed off
after the swap stage (`make swapped-signoff`); r15 is the RTL before the
revision.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (setup) | 1.0 GHz, WNS >= 0 | +3.5 ps (function), +440.3 ps (shift) | r18 sign-off |
| Hold at SS, TT and FF | >= 0 | +19.1, +13.9, +2.0 ps, both modes | r18 sign-off |
| Register clock | 250 MHz | met within sign-off's setup at each corner | r18 sign-off |
| Port budgets | DMRS 400 ps, coefficient 450 ps, register 2.0 ns | met; port registers within 26.5 ps of the mean (limit 50) | r18 sign-off |
| Clock-pin slew | 60 ps at TT | 88.3 ps on 12 registers, **fails** | r18 sign-off |
| Throughput | 26,208 cycles a full symbol | 26,208 | r18 sign-off, bench `workload` |
| Start latency | <= 16 cycles | 13 | r18 sign-off, bench `workload` |
| Bit-exact against the model | every coefficient | 16 bench items and 24 gatesim items pass; coverage 6 of 6; mutants pass with two equivalent survivors | r18 sign-off |
| Cells | 174,000 | 92,751 at synthesis, 99,442 after routing | r18 sign-off |
| Outline | die 225.612 x 142.560 um, at most 32,164 um2 | 230.04 x 145.53 um, 33,478 um2, **fails** | r18 sign-off |
| Clock gating | >= 90% of flops | 98.73% | `make check-gating`, r18 |
| SLVT share | <= 28% of cells | 17.33% | `make check-vt`, r18 |
| Four-state reset | control outputs known after reset | 6,000 of 31,476 samples unknown, **fails** | `make swapped-signoff` | the final stage, views, sign-off and the project's checks on the swap stage's database as it stands, outside the stamps, when the swap stage has failed its own slew check (run r18) |
| `make xprop`, r18 |
| Idle power | <= 15% of full | 11.16% of 16.658 mW | `make check-power`, r18 |
| Partial power | <= 45% of full | 45.03%, **fails** | `make check-power`, r18 |
| Static IR drop | <= 3% per rail | VDD 0.535%, VSS 0.743%; sign-off 0.83% | `make check-ir` and sign-off, r18 |
| Scan | 16 balanced chains | 16 chains of 753 and 754 flops, shift simulation passes | `make check-scan`, r18 |
| Routing | clean on M1 to M7 | no violation after seven passes; sign-off routing, drc and lvs pass | r18 |

r18 is in `runs/r18_frozen_rtl_signoff.rst` with its power breakdown, and
`runs/README.rst` has the table of runs; `runs/signoff.csv` holds r18's
sign-off figures. The figures of this README are those of r18, whose last
command ran at commit `42fca4d` (the mutant proofs at `d66284b`); the RTL they describe is `1b01538`. The
SRAM timing views are typical only, so every timing figure that involves
an SRAM is an estimate.

## Status

Closed:
- specification, interface, design review (two reviews of the plan and one
  of the tap selection change) and integration notes;
- the bit-exact reference model with tests against an analytic channel, and
  the generator of the bench's twelve runs;
- the RTL at full size, frozen at `1b01538`, with the bench, coverage and
  mutant checks passing;
- the flow from synthesis to hand-off views, with the ECO round on the global
  routes and threshold-voltage swaps on the routed layout, timed at the
  typical corner for clock-pin slew;
- the project's own checks (four-state reset, gating, thresholds, power, IR
  drop, scan shift, hand-off views), each seen to fail on a bad input, and
  the clock report;
- the rebuild of the frozen RTL to a routed layout (r18), whose sign-off
  passes 26 of 28 checks, with port skew, setup and hold met;
- equivalence proofs of the two surviving mutants (`make mutant-proofs`, both
  pass; `make mutant-proofs-bad` fails as it should; `runs/mutant_proofs.rst`);
- CI within the 20-minute aim: 1,090 s for `make test` on a clean copy of
  commit `f43159e` (`runs/ci_timings.rst`).

Open (each with its figure in `signoff/pending`):
- clock-pin slew at TT (88.3 ps): the tree step hangs each tap history SRAM
  on a leaf about 105 um away, and the ECO round builds port leaves with no
  slew bound; a mend on the routed layout did not converge and was taken
  out;
- the outline: the floorplan must take fixed die and core areas;
- the four-state reset check (outputs unknown one edge early, six scan
  outputs unknown) and partial-load power (45.03%), both on r18;
- a whole `make signoff` from an empty build folder that passes, and with
  it release 1.0 (`signoff run --release` not yet run);
- the hand-off views of r18 not yet read back (`make check-views`), and the
  integration notes' pin positions, which are r15's;
- the two surviving mutants, still listed by sign-off though proved
  equivalent (104 under the timing assumptions of specification section 5.2), the Liberty views' missing derate, and
  the design review's open rows (T1, T7, T10 to T13).

## Building

The repository needs the installed tools below and nothing outside its own
checkout. `build/` is a link to a folder outside the checkout, for example
`ln -s /var/cache/muscovite-build build`.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only its SIGNOFF PASS signs the block off |
| OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`) | the stock stages under the project's flow library in `flow/` |
| Yosys, OpenROAD, Verilator, Icarus Verilog, KLayout, ImageMagick | synthesis, implementation, simulation, views and pictures |
| Python 3 with NumPy | reference model, case generator, power and gating checks |

| Command | What it does |
|---|---|
| `make test` | CI (`tests/ci.sh`): model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow to the stitched global placement with its checks, the floorplan and scan check on the stitcher's plan, and `signoff run --early` |
| `make signoff` | rebuilds the level to GDS and views (synth, floorplan, global, scan, place, cts, grt, eco, route, swap, final, views; each stage reruns only when its inputs' content changed), runs `signoff run signoff/muscovite.toml` and the project's checks |
| `make xprop`, `make check-gating`, `make check-vt`, `make check-power`, `make check-ir`, `make check-scan`, `make check-views`, `make report-clock` | the project's own checks and the clock report |
| `make power-breakdown`, `make synth-units`, `make unit-picture` | power by group and unit, cells by unit, the placement picture by unit |
| `make check-failures` | each project check on a bad input, which it must fail |
| `python3 model/test_model.py`, `python3 model/make_cases.py` | model tests; regenerates `tests/cases/` |

The specification, interface, design review and integration notes are in
`doc/`, the run records in `runs/`, and the open items in `signoff/pending`.
There is no `tb/pending`: every one of the bench's twelve runs passes on the
frozen RTL, so the bench has no known miss.
