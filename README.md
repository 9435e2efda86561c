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

**The block is not signed off.** It has been placed at full size. Clock
tree, routing, GDS and the whole sign-off run are open.

![Placement of run r06, coloured by unit](doc/figures/placement_r06.png)

Placement of run r06 (RTL `e3cba92`): transform buffers south-west with the
transform (red) in their channel, profile SRAM north centre, history SRAMs
north-east with the tracker (green), output FIFO (pink) by the coefficient
pins, tap state (purple) north-west and the lanes (yellow) between.

## Targets and results

The figures come from RTL `e3cba92` (four lanes) and the runs named in the
last column. The RTL, the constraints and the flow up to placement have not
changed since that commit. The database is placed, not routed, so timing has ideal clocks
and placement parasitics, and power has no clock tree. The SRAM timing views
are typical only, so every timing figure that involves an SRAM is an
estimate.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS (setup) | 1.0 GHz, WNS >= 0 | WNS -1.8 ps, TNS -16.3 ps after placement | r06, `flow/place_report.tcl` |
| Hold at FF | >= 0 | not measured: no clock tree on r06 | open |
| Register clock | 250 MHz | met after placement | r06 |
| Port budgets | DMRS 400 ps, coefficient 450 ps, register 2.0 ns | constrained; early sign-off passes | `signoff run --early` on the CI placement |
| Throughput | 26,208 cycles a full symbol | 26,208 | bench `workload` |
| Start latency | <= 16 cycles | 13 | bench `workload` |
| Bit-exact against the model | every coefficient | 11 of 11 bench runs pass on the RTL and on the synthesized netlist | `signoff run --only bench`, `--only gatesim` on r06 |
| Cells | about 47,000 | 84,639 placed (87,013 at synthesis) | r06; open in `signoff/pending` |
| Outline | 1.6:1 at 54% | 221.29 x 138.24 um core, 54.00% | r06 floorplan report |
| Clock gating | >= 90% of flops | 98.79% | `make check-gating`, r06 netlist |
| SLVT share | <= 28% of cells | 17.65% | `make check-vt`, r06 |
| Idle power | <= 15% of full | 5.87% (0.708 of 12.061 mW) | `make check-power`, r06 |
| Partial power | <= 45% of full | 41.52% | `make check-power`, r06 |
| Static IR drop | <= 3% per rail | VDD 0.442%, VSS 0.449%, fed at M8 crossings on a 20 um pitch | `make check-ir`, r06 |
| Scan | 16 balanced chains | 16 chains of 710 and 711 flops | floorplan check, r06 |
| Pins and layers | streams south, register west, M1 to M7 | pass | floorplan check, r06 |
| Mutants | 85% of 30, 70% of 20 | 93.3%, 100% | `signoff run --only mutants` |
| Coverage | 90% lines and branches | 100% with the generated tables excluded | `signoff run --only coverage` |

## Status

Closed:
- specification, interface and design review documents;
- the bit-exact reference model with its tests against an analytic channel,
  and the generator of the testbench vectors;
- the RTL of every unit at full size, at four lanes;
- the self-checking testbench (11 runs, about 15 s of simulation), with the
  sign-off bench, coverage and mutant checks passing;
- constraints for both modes and the flow through placement, with its
  checks, the floorplan and scan check and the early sign-off run in CI;
- the project's own checks for the four-state reset, gating, thresholds,
  clock tree, power and IR drop.

Open:
- clock tree, routing, GDS, the ECO stage, hand-off views and the whole
  sign-off run of the four-lane design. The stages are in the flow, and a
  trial on the three-lane RTL (run r07) reached global route with no
  overflow but setup WNS -228.6 ps and hold WNS -64.9 ps, after 95 ps of
  register skew and 6,413 hold delay cells; its detailed routing did not
  finish. The ECO and view scripts have not run;
- the cell count (about 85,000 against the specification's 47,000) and the
  locked planned size (94,000 cells), which counts both modem instances;
- algorithm weaknesses from the second review (T1 to T4, T7, T10 to T13 in
  the design review): no sidelobe rejection, lanes by slot number, no merge of
  slots on one tap, symbol-count aliasing beyond 255 symbols;
- the placement does not hold the planned regions (lanes south-east);
- RTL freeze is not declared.

## Building and testing

The repository needs the installed tools below and nothing outside its own
checkout.

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command; only its SIGNOFF PASS signs the block off |
| OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`) | the stock stages under the project's flow library in `flow/` |
| Yosys, OpenROAD, Verilator, Icarus Verilog | synthesis, implementation and simulation |
| Python 3 with NumPy | reference model, vector generator, power and gating checks |

`build/` is a link to a folder outside the checkout, for example
`ln -s /var/cache/muscovite-build build`.

| Command | What it does |
|---|---|
| `make test` | the continuous-integration test (`tests/ci.sh`): model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through detailed placement with its constraint, macro and supply checks after global placement, the floorplan and scan check, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, global placement, scan stitching and detailed placement; each stage reruns only when the content of its inputs changed |
| `make cts`, `make route`, `make final`, `make views`, `make signoff` | later stages, hand-off views and the whole sign-off run |
| `make xprop`, `make check-gating`, `make check-vt`, `make check-clock`, `make check-power`, `make check-ir` | the project's own checks of the targets that `signoff` does not measure |
| `python3 model/test_model.py` | reference-model tests |
| `python3 model/make_cases.py` | regenerates the testbench vectors in `tests/cases/` |

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the block specification: units, arithmetic, memories, clocking, timing budget, floorplan |
| `doc/interface.rst` | ports, pin order, registers, resets, and the outcome where requests meet |
| `doc/design_review.rst` | review findings with their fixes and cover |
| `doc/integration.rst` | notes for the modem's top level |
| `runs/` | the table of runs and a record of each run that decided something |
| `signoff/pending` | every open sign-off item with its figure |
