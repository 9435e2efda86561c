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

![Routed layout of run r15](doc/figures/layout_r15_small.png)

The routed layout of run r15, north up: the two transform buffers in the
south-west corner with the transform channel between them, the
power profile on the north edge at the centre and the two tap histories
stacked in the north-east, as `flow/macro_place.tcl` places them, under the
M5 to M7 grid. The DMRS pins are on the south edge in the transform channel,
the coefficient pins on the south edge east of it, and the register port on
the west edge.

**The block is not signed off.** Run r15 gave SIGNOFF PASS (28 checks) on a
layout of the RTL as frozen at `e3cba92`, but its partial-load power failed
the project's own check (45.61% against 45%). The RTL has since been revised
and frozen again at `1b01538` (sidelobe rejection, tap ranking and slot
merge in the tracker, a registered reset copy for each unit, and two power
fixes), and the revised RTL has been taken through placement, the clock tree,
global route and the ECO round only (runs r16 and r17). There the ECO round
leaves the port registers up to 48.9 ps from the flops' mean (24.1 ps in
r15), which would likely fail sign-off's port skew after routing, so the
rebuild of the frozen RTL by one `make signoff` from an empty build folder
has not yet been started.

## Targets and results

Each figure names its run. r15's figures are of the RTL before the revision.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (setup) | 1.0 GHz, WNS >= 0 | sign-off +9.4 ps; +17.7 ps after the ECO round at global route | r15 sign-off; r17 |
| Hold at SS, TT and FF | >= 0 | sign-off SS +23.1, TT +13.2, FF +2.6 ps, both modes; -7.6 ps after the ECO round at global route (+5.5 ps after a third pass by hand) | r15 sign-off; r17 |
| Register clock | 250 MHz | met (setup +808 ps at TT on `reg_port`) | r11 sign-off |
| Port budgets | DMRS 400 ps, coefficient 450 ps, register 2.0 ns | sign-off port skew 43.0 ps against 50; port registers 48.9 ps from the mean at global route (r15: 24.1 ps), open | r15 sign-off; r17 |
| Clock-pin slew | 60 ps at TT | 56.1 ps (sign-off); the swap stage now times TT itself and read 56.1 ps on r15's route | r15 |
| Throughput | 26,208 cycles a full symbol | 26,208 | bench `workload`, revised RTL |
| Start latency | <= 16 cycles | 13 | bench `workload`, revised RTL |
| Bit-exact against the model | every coefficient | all 12 bench runs pass on the revised RTL and on its synthesized netlist; coverage 6 of 6; mutants pass, with two equivalent survivors | `signoff run --only lock,design,bench,coverage,mutants`, and gatesim on r17's synthesis, at `1b01538` |
| Cells | 174,000 (twice the planned size) | 92,751 at synthesis (87,013 in r15) | r17 synthesis (sign-off size check) |
| Outline | 1.6:1 at 54%, fixed at freeze | 221.29 x 138.24 um core, die 32,163.2 um2 against the goal of 32,164 | r06, unchanged |
| Clock gating | >= 90% of flops | 98.79% | `make check-gating`, r15 |
| SLVT share | <= 28% of cells | 16.12% | `make check-vt`, r15 |
| Idle power | <= 15% of full | 11.29% of 17.048 mW; 10.86% of 16.730 mW at global route | `make check-power`, r15 routed; r17 with placement estimates |
| Partial power | <= 45% of full | 45.61% (fails); 44.83% at global route for the frozen RTL, not yet measured on a routed layout | `make check-power`, r15 routed; r17 with placement estimates |
| Static IR drop | <= 3% per rail | VDD 0.382%, VSS 0.406%; sign-off 0.252%, 0.291% | `make check-ir` and sign-off, r15 |
| Scan | 16 balanced chains | 16 chains of 710 and 711 flops, shift simulation passes | `make check-scan`, r15 |
| Routing | clean on M1 to M7 | no violation after seven passes; sign-off routing, drc and lvs pass | r15 |

The figures of r15 are in `runs/r15_grt_eco_rebuild.rst`, its power
breakdown in `runs/r15_power_breakdown.rst` and its hand-off views read back
in `runs/r15_views_readback.rst`; r16 and r17 are in
`runs/r16_revised_rtl_grt.rst` and `runs/r17_frozen_rtl_grt.rst`, and
`runs/README.rst` has the table of runs. The figures of this README are
complete at commit `1c38c0e` (r17's record and power tables at `f43159e`,
the CI timing at `1c38c0e`); the RTL they describe is `1b01538`.
The SRAM timing views are typical only, so every timing figure that involves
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
- sign-off of r15's layout (SIGNOFF PASS, 28 checks);
- CI within the 20-minute aim: 1,090 s for `make test` on a clean copy of
  commit `f43159e` (`runs/ci_timings.rst`).

Open (each with its figure in `signoff/pending`):
- the port registers after the ECO round on the frozen RTL (48.9 ps from the
  mean at global route in r17), whose fix comes before the rebuild;
- the rebuild of the frozen RTL by one `make signoff` from an empty build
  folder, and with it every figure of the revised design after global route;
- partial-load power, measured at 45.61% on r15's layout and 44.83% at
  global route on r17, not yet on a routed layout of the frozen RTL;
- three surviving mutants and the weaknesses listed in `signoff/pending`
  and the design review (rows T1, T7, T10 to T13 stay open).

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
