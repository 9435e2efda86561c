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

![Routed layout of run r21](doc/figures/layout_r21_small.png)

The routed layout of run r21, north up, 225.612 x 142.560 um: the two
transform buffers in the south-west corner with the transform channel
between them, the power profile on the north edge at the centre and the two
tap histories stacked in the north-east, as `flow/macro_place.tcl` places
them, under the M5 to M7 grid. The DMRS pins are on the south edge in the
transform channel, the coefficient pins on the south edge east of it, the
register port on the west edge and the scan ports on the north edge.

**The block is signed off.** Run r21 built the RTL of commit `5cba93c`,
which mends three faults of the RTL laid out as r20, by one `make signoff`
from an empty build folder at commit `a0e2168`. Its views stage was run
again at commit `4eea91a`, whose timing models leave out the output load,
and came out the same but for the Liberty tables; no later commit changes a
stage input of that build (`make -n views` finds every stage current). Sign-off gave SIGNOFF PASS (28 groups passed, 6 not
applicable), and every project check passed. Release 1.0 (below) is the
earlier layout r20.

## Targets and results

Each figure names its run; r21 is the `make signoff` above. Where the
requirements give a figure that a locked limit does not, both are shown.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS (setup) | 1.0 GHz, WNS >= 0 | +21.8 ps (function), +443.8 ps (shift); TT +187.7, FF +271.8 ps | r21 sign-off |
| Hold at SS, TT and FF | >= 0 | +10.3, +8.8, +2.1 ps, both modes | r21 sign-off |
| Register clock | 250 MHz | met within sign-off's setup at each corner | r21 sign-off |
| Port budgets | DMRS 400 ps, coefficient 450 ps, register 2.0 ns | met; port registers within 24.9 ps of the mean (limit 50) | r21 sign-off |
| Clock-pin slew | 60 ps at TT | 53.2 ps | r21 sign-off |
| Data slew and port buffers | Liberty's 320 ps; a buffer at every port | met (electrical 13 of 13) | r21 sign-off |
| Throughput | 26,208 cycles a full symbol | 26,208 | r21 sign-off, bench `workload` |
| Start latency | <= 16 cycles | 13 | r21 sign-off, bench `workload` |
| Bit-exact against the model | every coefficient | 16 bench and 24 gatesim items pass; coverage 6 of 6; mutants pass with two survivors proved equivalent | r21 sign-off; `make mutant-proofs` |
| Cells | requirements: about 47,000; locked ceiling 174,000 | 93,062 at synthesis, 99,655 placed after routing; the plan's correction is about 93,000 at four lanes (specification, section 11.1). **Miss** against the requirements' figure (`cell-count`) | r21 sign-off |
| Starting utilization | requirements: 54%, on the outline fixed at RTL freeze | 56.34% on that outline. **Miss** (`start-utilization`); 51.26% with the small cell sizes (r23: routed clean, sign-off fails on one net's slew) | r21, `make check-floorplan`; r23 |
| Outline | die 225.612 x 142.560 um, at most 32,164 um2 | 225.612 x 142.560 um, 32,163 um2 | r21 sign-off |
| Clock gating | >= 90% of flops | 98.73% | `make check-gating`, r21 |
| SLVT share | <= 28% of cells | 14.40% | `make check-vt`, r21 |
| Four-state reset | control outputs known after reset | 0 of 31,471 samples unknown | `make xprop`, r21 |
| Idle power | <= 15% of full | 9.53% of 16.197 mW | `make check-power`, r21 |
| Partial power | <= 45% of full | 43.92% | `make check-power`, r21 |
| Static IR drop | <= 3% per rail | VDD 0.393%, VSS 0.379%; sign-off 0.28% | `make check-ir` and sign-off, r21 |
| Scan | 16 balanced chains | 16 chains of 753 and 754 flops, shift simulation passes | `make check-scan`, r21 |
| Routing | clean on M1 to M7 | no violation after eight passes; sign-off routing, drc and lvs pass | r21 |

Power at TT from the bench's activity on r21's final netlist and SPEF
(`make power-breakdown`), standard cells only:

| Group | Idle | Partial | Full |
|---|---|---|---|
| clock network (gates, tree, balancing, register clock pins) | 0.919 mW | 3.314 mW | 6.416 mW |
| registers (data) | 0.109 mW | 0.821 mW | 1.895 mW |
| combinational (logic, hold, repair and port buffers) | 0.517 mW | 2.980 mW | 7.887 mW |
| standard cells | 1.544 mW, 9.53% | 7.113 mW, 43.92% | 16.197 mW, 100% |
| of which leakage | 0.273 mW | 0.242 mW | 0.218 mW |
| SRAMs, apart (typical-only views) | 0.644 mW | 3.801 mW | 6.694 mW |

The IR analysis assumes 2 mW for each SRAM (10 mW in all) in place of
their own figures. The record is `runs/r21_mended_rtl_signoff.rst`;
`runs/README.rst` has the table of runs, and `runs/signoff.csv` r21's
sign-off figures. The SRAM timing and power views are typical only, so
every figure that involves an SRAM is an estimate.

## Status

The figures in this README come from run r21, built at commit `a0e2168`
(the RTL of `5cba93c`, views written again at `4eea91a`), except those
marked r23, which come from run r23: r22's build of the same RTL with
`CELL_SIZES=small` (commit `845c967`) up to its ECO round, routed again
and run through sign-off, which it fails, at commit `b01a3c5` (`runs/r23_small_cells_signoff.rst`,
with its layout in `doc/figures/layout_r23.png`). The text is that of the
commit that holds it.

Closed:
- specification, interface, design review and integration notes;
- the bit-exact reference model with tests against an analytic channel, and
  the generator of the bench's runs;
- the RTL at full size (`5cba93c`), which mends three faults of the RTL
  laid out as run r20: a core reset during a register access could break
  the four-phase handshake, a link cut just after point 256, 512 or 768
  could corrupt point 0 of the next link, and a `dmrs_first` could replace
  the held start of a complete occasion. Each has a bench test that fails
  on the earlier RTL (`1b01538`) and passes now (`registers` part
  `handshake_reset`, `abandoned` parts `abandoned_merge` and
  `held_start`); bench, coverage and mutants pass, and the two surviving
  mutants are proved equivalent (`runs/mutant_proofs.rst`);
- the flow from synthesis to hand-off views on the fixed outline, with the
  ECO round on the global routes and threshold swaps on the routed layout;
- sign-off of run r21 (SIGNOFF PASS) with every project check passing,
  partial-load power among them, and the release bars on it;
- the hand-off views of r21 read back as the top level reads them (`make
  check-views`, r21 record sections 9 and 13);
- the project's own checks, each seen to fail on a bad input.

Open (each with its row in `signoff/pending`):
- the cell count and the starting utilization miss the requirements'
  figures (about 47,000 cells, 54%): the RTL revised after the outline was
  fixed has about twice the planned cells (`cell-count`,
  `start-utilization`). With the platform's small xp cell sizes
  (`make signoff CELL_SIZES=small`, run r23) the same RTL starts at
  51.26%, within 54%, for 98,198 cells; that layout is not signed off
  (below);
- the Liberty views leave out the constraints' 5% derate and carry one
  clock-to-output table per edge for setup and hold, and `dmrs_ready`'s
  table reads up to 14.5 ps early, since the model lumps its 7.5 fF port
  net at the driver (`views-liberty`);
- sign-off lists two mutants as survivors, which `make mutant-proofs`
  proves equivalent (`mutant-survivors`).

Run r23, the small cell sizes: the close M1 pins of abutting xp cells that
left r22's one routing violation are now moved apart before detailed
routing (`flow/route_spread.tcl`, one pair in 47,636), and r23 routed
clean in six passes. Every project check passes on it (partial-load power
44.85%, within 45% by 0.15 points), and sign-off passed every group but
electrical: one placement buffer (BUFx10) drives 112 loads at 326 ps of
slew at SS and 347 ps at FF, against 320 ps. Setup at SS is +3.2 ps, hold
+2.3 ps at FF. The net needs a split or a larger driver and a route over
the kept wires, which was not run (`runs/r23_small_cells_signoff.rst`).

Noticed and not changed: 41 of r21's 198 signal ports have a cell pin over
20 um from the port's pin, up to 93 um for `dmrs_first`, `dmrs_ready` and
`dmrs_valid`, since the port buffers sit by the port registers (r21 run
record, section 13).

Open elsewhere: the design review's open rows (T1, T7, T11 to T13), which
the integration notes hand to the host.

The release bars (`signoff run --release`) passed on r21's build at commit
`5b406bc` (r21 record, section 11). CI on a clean checkout of `78f7ed7` passed in 1,023 s, 7 of 7
(`runs/ci_timings.rst`, section 5).

## Release 1.0

Release 1.0 (commit `4156e6a`) is the layout of run r20, whose RTL
(`1b01538`) has the three faults that `5cba93c` mends; `signoff run
--release` passed on it. Run r21 is the layout of the mended RTL. It was
signed off by `make signoff` (above), and `signoff run --release` passed
on it too. Item open at Release 1.0 and
closed since: the CI time (`.ci/run` passed in 1,048 s at the landing of
`ff3e716`; `runs/ci_timings.rst`, section 5).

No stage of r21 needs a script outside the flow. The mend stage of run r19,
which r20 replaced with the ECO round's load-pin slew repair, is kept as
`flow/retired/mend.tcl`, outside make and CI; it runs as `flow/mend.tcl` at
commit `cae27ff`, whose Makefile has its targets.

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
| `make signoff CELL_SIZES=small` | the same with the platform's xp cell sizes but xp33: abutting cells with M1 pins under 27 nm apart are moved a site apart before detailed routing, and a fix stage after it handles any M1 marker left; run it in a build folder of its own and give `CELL_SIZES` to every make call there, since the stage hashes differ |
| `make xprop`, `check-gating`, `check-vt`, `check-power`, `check-ir`, `check-scan`, `check-views`, `report-clock` | the project's own checks and the clock report |
| `make check-floorplan` | the placed design against the outline, the requirements' 54% starting utilization, the macro places and the scan plan; a miss that `signoff/pending` lists prints MISS and does not fail it |
| `make power-breakdown`, `synth-units`, `unit-picture` | power by group and unit, cells by unit, the placement picture by unit |
| `make check-failures` | each project check on a bad input, which it must fail |
| `make mutant-proofs`, `mutant-proofs-bad` | equivalence proofs of the surviving mutants, and the same proof on mutants that must fail |

The specification, interface, design review and integration notes are in
`doc/`, the run records and the table of runs in `runs/`, and the open items
in `signoff/pending`. There is no `tb/pending`: all 16 bench items pass on the RTL of
`5cba93c` and all 24 gatesim items on r21's netlists, so the bench has no
known miss.
