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

![Routed layout of run r20](doc/figures/layout_r20_small.png)

The routed layout of run r20, north up, 225.612 x 142.560 um: the two
transform buffers in the south-west corner with the transform channel
between them, the power profile on the north edge at the centre and the two
tap histories stacked in the north-east, as `flow/macro_place.tcl` places
them, under the M5 to M7 grid. The DMRS pins are on the south edge in the
transform channel, the coefficient pins on the south edge east of it, the
register port on the west edge and the scan ports on the north edge.

**The block is signed off.** Run r20 rebuilt the frozen RTL (`1b01538`) by
one `make signoff` from an empty build folder, whose flow files are those
of commit `cae27ff` (it was started at `721dfe3` and started again from the
tree and from the ECO round after two flow fixes; the earlier stages'
inputs are the same). Sign-off gave SIGNOFF PASS (28 groups passed, 6 not
applicable), and every project check passed. Release 1.0 is below.

## Targets and results

Each figure names its run; r20 is the `make signoff` above.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (setup) | 1.0 GHz, WNS >= 0 | +5.8 ps (function), +452.0 ps (shift); TT +202.3, FF +283.0 ps | r20 sign-off |
| Hold at SS, TT and FF | >= 0 | +5.0, +6.7, +1.9 ps, both modes | r20 sign-off |
| Register clock | 250 MHz | met within sign-off's setup at each corner | r20 sign-off |
| Port budgets | DMRS 400 ps, coefficient 450 ps, register 2.0 ns | met; port registers within 27.1 ps of the mean (limit 50) | r20 sign-off |
| Clock-pin slew | 60 ps at TT | 53.2 ps | r20 sign-off |
| Data slew and port buffers | Liberty's 320 ps; a buffer at every port | met (electrical 13 of 13) | r20 sign-off |
| Throughput | 26,208 cycles a full symbol | 26,208 | r20 sign-off, bench `workload` |
| Start latency | <= 16 cycles | 13 | r20 sign-off, bench `workload` |
| Bit-exact against the model | every coefficient | 16 bench and 24 gatesim items pass; coverage 6 of 6; mutants pass with two survivors proved equivalent | r20 sign-off; `make mutant-proofs` |
| Cells | 174,000 | 92,751 at synthesis, 99,929 placed after routing | r20 sign-off |
| Outline | die 225.612 x 142.560 um, at most 32,164 um2 | 225.612 x 142.560 um, 32,163 um2 | r20 sign-off |
| Clock gating | >= 90% of flops | 98.73% | `make check-gating`, r20 |
| SLVT share | <= 28% of cells | 17.28% | `make check-vt`, r20 |
| Four-state reset | control outputs known after reset | 0 of 31,471 samples unknown | `make xprop`, r20 |
| Idle power | <= 15% of full | 9.92% of 16.361 mW | `make check-power`, r20 |
| Partial power | <= 45% of full | 44.12% | `make check-power`, r20 |
| Static IR drop | <= 3% per rail | VDD 0.393%, VSS 0.450%; sign-off 0.45% | `make check-ir` and sign-off, r20 |
| Scan | 16 balanced chains | 16 chains of 753 and 754 flops, shift simulation passes | `make check-scan`, r20 |
| Routing | clean on M1 to M7 | no violation after seven passes; sign-off routing, drc and lvs pass | r20 |

Power at TT from the bench's activity on r20's final netlist and SPEF
(`make power-breakdown`), standard cells only:

| Group | Idle | Partial | Full |
|---|---|---|---|
| clock network (gates, tree, balancing, register clock pins) | 0.959 mW | 3.344 mW | 6.447 mW |
| registers (data) | 0.103 mW | 0.804 mW | 1.866 mW |
| combinational (logic, hold, repair and port buffers) | 0.560 mW | 3.070 mW | 8.051 mW |
| standard cells | 1.622 mW, 9.92% | 7.218 mW, 44.12% | 16.361 mW, 100% |
| of which leakage | 0.312 mW | 0.275 mW | 0.248 mW |
| SRAMs, apart (typical-only views) | 0.644 mW | 3.801 mW | 6.694 mW |

The IR analysis assumes 2 mW for each SRAM (10 mW in all) in place of
their own figures. The record is `runs/r20_release_signoff.rst`;
`runs/README.rst` has the table of runs, and `runs/signoff.csv` r20's
sign-off figures. The SRAM timing and power views are typical only, so
every figure that involves an SRAM is an estimate.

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
- sign-off of run r20 (SIGNOFF PASS) with every project check passing,
  partial-load power among them;
- the hand-off views read back as the top level reads them (`make
  check-views`, r20 record section 9);
- the project's own checks, each seen to fail on a bad input.

Open (each with its row in `signoff/pending`):
- the Liberty views leave out the constraints' 5% derate, carry one
  clock-to-output table for setup and hold, and read 9 to 27 ps above the
  block's own timing on some outputs, for a reason not found
  (`views-liberty`);
- sign-off lists two mutants as survivors, which `make mutant-proofs`
  proves equivalent (`mutant-survivors`);
- CI time: `.ci/run` on a clean checkout took 1,204.1 s after three cuts
  (22 min 59 s before them), still 4 s over the 20-minute aim, with a
  spread between runs that is not explained (`runs/ci_timings.rst`,
  section 4; `ci-time`);
- the design review's open rows (T1, T7, T10 to T13), which the integration
  notes hand to the host.

## Release 1.0

Release 1.0 is the layout of run r20: the frozen RTL `1b01538`, built by
one `make signoff` from an empty build folder with the flow files of
commit `cae27ff` (record `runs/r20_release_signoff.rst`); its figures are
those of the tables above. On that build, `signoff run
signoff/muscovite.toml --release` ran once (15 threads, 52 min, the first 29 minutes beside a CI run of the
checkout at 2 threads a step) and said:

```
PASS  record       20 of 20 items passed, 0 s
SIGNOFF PASS muscovite: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
```

with the release bars applied (`report.json`: release true, nothing not
run). The release commit is the one that adds this section. No stage
input has changed since `cae27ff` (`make -n views` in r20's build folder
finds every stage current), so `make signoff` from its checkout rebuilds
r20's layout and figures; that rebuild itself was not run again.

Items still open in `signoff/pending`, each with its figure and cause:

| Row | Figure | Cause |
|---|---|---|
| `views-liberty` | input arcs 6 to 43 ps from the block's derated timing at SS; clock-to-output 43 to 76 ps late for hold; 9 to 27 ps above the block's timing on some outputs | `write_timing_model` leaves out the 5% derate and writes one clock-to-output table from the latest arrival; the last difference has no cause found |
| `mutant-survivors` | mutants 26 and 104 survive | both proved equivalent by `make mutant-proofs`; sign-off still lists them |
| `ci-time` | 22 min 59 s at `f30716e`, over the 20-minute aim | two cuts made; see `runs/ci_timings.rst` (a third cut after the release: 1,204.1 s, still 4 s over) |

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
the frozen RTL and all 24 gatesim items on r20's netlists, so the bench has
no known miss.
