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

**Sign-off passes; two of the project's own checks do not.** Run r15 rebuilt
the level from a clean checkout and `signoff run signoff/muscovite.toml`
gave SIGNOFF PASS on its layout: 28 checks pass, among them slack (setup
+9.4 ps at SS, hold +2.6 ps at FF, both modes, SS, TT and FF), clocks
(port skew 43.0 ps against 50, clock-pin slew at TT 56.1 ps against 60),
electrical, routing, drc, lvs, ir, power, equiv and gatesim, and frozen,
antenna, rebuilt, levels, faults and record are not applicable. The
project's clock check fails (port registers 40.3 ps from the flops' mean
at SS against its own 30 ps), and so does its power check (partial load
45.61% of the full load against 45%), so the block is not signed off.
The flow now runs the ECO round on the global routes, ahead of the one
detailed route, and mends the routed layout's last misses by
threshold-voltage swaps that change no wire, so a rebuild takes about five
hours where it took about ten.

![Routed layout of run r15](doc/figures/layout_r15.png)

The layout of run r15 after fill, as the final report draws it (`make
layout-figure FIGURE_FOLDER=base FIGURE_RUN=r15`): the SRAMs along the two
short edges, the M5 to M7 grid, and no routing-violation marker. Earlier
layouts are in `doc/figures/` (r14 after the ECO round on the routed
layout and its reroute, r11 without a round).

## RTL freeze

The RTL is frozen at commit `e3cba92` (four lanes), and with it the outline:
a core of 221.292 x 138.240 um (1.601:1, long side south) at 54.00%
starting utilization as the specification counts it, and a die of 225.612 x
142.560 um (32,163.2 um2). The failing bench run `abandoned_ready` calls for an RTL change, which
stands as a patch on a copy of the RTL in `eco/` and is not yet in the
netlist (see Status).
A later change needs a reason from a report, a review or a failing test,
and keeps this outline.

## Targets and results

The figures come from RTL `e3cba92` and the runs named in the last column.
Run r15 rebuilt the level from a clean checkout, stage by stage with
`make`, and ran `make signoff` from its stamped route at commit `112a912`
(swap stage, final stage, views, the whole sign-off run and the project's
checks); its record is `runs/r15_grt_eco_rebuild.rst`. The records of the
earlier runs are in `runs/`; r14's layout was the last one with the ECO
round on the routed layout. The SRAM timing views are typical only, so
every timing figure that involves an SRAM is an estimate.
The figures of r15, its record, runs table row and pending rows are
complete at commit `600fa06`; the
sign-off run read the pending list of commit `112a912`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS (setup) | 1.0 GHz, WNS >= 0 | sign-off +9.4 ps (func, SS, `core_reset_sync.reset_out` to `lane[2].tap_lane.product_q[10]`); r14 -0.5 ps | r15 |
| Hold at SS and FF | >= 0 | sign-off SS +23.1 ps, TT +13.2 ps, FF +2.6 ps, both modes; r14 -6.3 ps at SS | r15 |
| Register clock | 250 MHz | met in sign-off (setup +808 ps at TT on `reg_port`) | r11 |
| Clock tree | insertion and skew reported | latency mean 671.4 ps at SS (max 775.6) and 378.4 ps at FF (max 456.7); register skew 158.7 and 120.5 ps; clock-pin slew at TT at most 56.1 ps (sign-off, limit 60) | `make check-clock` and sign-off, r15 final database |
| Port budgets | DMRS 400 ps, coefficient 450 ps, register 2.0 ns | constrained from the tree's mean arrival; the 165 registers on the stream and scan port paths lie within 40.3 ps (SS) and 23.6 ps (FF) of the flops' mean, against the clock check's own 30 ps, which fails at SS; sign-off's port skew 43.0 ps against 50 passes | `make check-clock` and sign-off, r15 |
| Throughput | 26,208 cycles a full symbol | 26,208 | bench `workload` |
| Start latency | <= 16 cycles | 13 | bench `workload` |
| Bit-exact against the model | every coefficient | every listed bench run passes on the RTL and on the synthesized and final netlists (sign-off bench 15 of 15 items, gatesim 22 of 22); the run `abandoned_ready`, kept off the list, fails on the RTL | sign-off run of r15, `make bench-misses` |
| Cells | about 47,000 | 95,060 in the final report without fill, taps and SRAMs (87,018 at synthesis) | r15; open in `signoff/pending` |
| Outline | 1.6:1 at 54% | 221.29 x 138.24 um core, 54.00% at start, 59.33% after global route | r06, r11 |
| Clock gating | >= 90% of flops | 98.79% | `make check-gating`, r15 final netlist |
| SLVT share | <= 28% of cells | 16.12% (LVT 22.27%, RVT 61.61%) | `make check-vt`, r15 final database |
| Idle power | <= 15% of full | 11.29% of 17.048 mW | `make check-power`, r15 final netlist with SPEF |
| Partial power | <= 45% of full | 45.61% of 17.048 mW (r14 45.12%, r11 without an ECO round 44.97%) | `make check-power`, r15 final netlist with SPEF; open in `signoff/pending` |
| Static IR drop | <= 3% per rail | VDD 0.382%, VSS 0.406%, fed at the M8 crossings on a 20 um pitch; sign-off ir passes (0.252%, 0.291%) | `make check-ir` and sign-off, r15 |
| Scan | 16 balanced chains | 16 chains of 710 and 711 flops; the shift simulation passes on the final netlist | `make check-scan`, r15 |
| Pins and layers | streams south, register west, M1 to M7 | pass | floorplan check, r11 (in `make place`) |
| Routing | clean, M1 to M7 | no violation after seven detailed-routing passes (554,827 um); sign-off routing, drc and lvs pass | r15 |
| Mutants | 85% of 30, 70% of 20 | 93.3%, 100% | `signoff run --only mutants` |
| Coverage | 90% lines and branches | 100% with the generated tables excluded | `signoff run --only coverage`, in CI |

## Status

Closed:
- specification, interface and design review documents;
- the bit-exact reference model with its tests against an analytic channel,
  and the generator of the testbench vectors;
- the RTL of every unit at full size, at four lanes, frozen;
- the self-checking testbench (11 runs, about 15 s of simulation), with the
  sign-off bench, coverage and mutant checks passing, and coverage in CI;
- constraints for both modes and the flow from synthesis to hand-off views,
  with its checks, the floorplan and scan check and the early sign-off run in
  CI;
- scan: 16 chains of 710 and 711 flops stitched by location and by clock
  gate, the `clk_reg` flops and a lockup latch at the head of chain 0;
- clock tree: unit gates at the root, delay pushed up the tree after the
  builder, port registers brought towards the mean, SRAM clocks hung on the
  register tree after it is built (`flow/cts_pre.tcl`, `flow/cts_post.tcl`);
- the ECO round on the global routes (`flow/eco.tcl`, two passes): it
  moves late port registers up their tree, gives far clock pins buffers of
  their own, delays early port registers, sizes up weak drivers and repairs
  hold and setup ahead of the one detailed route; after it the global
  routes read setup +15.3 ps, hold +4.1 ps and port registers within 24.1
  ps of the flops' mean (run r15). Up to r14 the round ran on the routed
  layout and routed it all again, which made the rebuild longer than a
  working session;
- detailed routing: the stamped route converges to no violation on M1 to
  M7 (runs r10, r11, r14 and r15, seven passes each), and sign-off's
  routing, drc and lvs checks pass on the layouts of r11, r14 and r15;
- the project's own checks: four-state reset on the RTL and on a netlist,
  gating, thresholds, clock tree, power, IR drop and a scan shift simulation
  through every chain, each seen to fail on a bad input (`make
  check-failures`, `tests/scan/bad_input.sh`); the clock check follows
  every path of the stream and scan ports to its registers (165, as
  sign-off counts) and fails a port that reaches none;
- sign-off: SIGNOFF PASS on the layout of run r15 (28 checks);
- a fix of the failing bench run `abandoned_ready`, as a patch on a copy
  of the frozen RTL (`eco/abandoned_ready.patch`, `make eco-bench`): all
  eleven bench runs and five abandoned-occasion runs pass on the patched
  copy, and four of the five fail on the frozen RTL.

Open:
- the project's clock check fails on r15's layout: port registers up to
  40.3 ps from the flops' mean at SS against its own 30 ps (23.6 ps at
  FF passes). The ECO round brought them within 24.1 ps on the global
  routes, and the detailed route moved them by up to 16 ps more;
- the partial load's power is 45.61% of the full load's on r15's
  netlist, 0.61 points over the limit (r14 45.12%, r11 without an ECO
  round 44.97%);
- r15 ran the stages one `make` target at a time and then `make signoff`
  from its stamped route; the whole rebuild has not yet run as one `make
  signoff` from an empty build folder. The swap stage's clock rule (80 ps
  at SS for the typical corner's 60 ps) rests on the slew tables, not on
  a timed typical corner, and the pin it mended sat at 80.0 ps;
- the fix of `abandoned_ready` is not yet carried into the netlist and
  the layout: that needs the functional ECO on the frozen database, its
  own sign-off configuration with a `[frozen]` table, and a clarified
  specification, whose sections 6.5.1 and 6.5.2 disagree on the link of
  an abandoned occasion. The run stays out of the sign-off run list, whose
  mutant check needs every listed run to pass;
- the cell count (about 94,000 against the specification's 47,000) and the
  locked planned size (94,000 cells), which counts both modem instances;
- algorithm weaknesses from the second review (T1 to T4, T7, T10 to T13 in
  the design review): no sidelobe rejection, lanes by slot number, no merge of
  slots on one tap, symbol-count aliasing beyond 255 symbols;
- the placement does not hold the planned regions (lanes south-east);
- two mutants survive the bench (26: a reset constant of
  `tap_tracker.measured_i`; 32: `readout_accepted` in the slot's centre hit)
  and need better tests;
- weaknesses of the project's checks: the scan shift simulation has zero
  delay and one clock, so it cannot see the lockup latch's polarity, hold on
  the hops or a flop on the wrong clock; the floorplan check traces chains
  in the database and does not read the chain file; the gating, threshold
  and IR checks were failed only on inputs far from their limits;
- the ECO round plans its clock changes on placement estimates added to
  the global routes' arrivals; where a register hangs on a higher net of
  the tree, that net's new global route moved it by up to 54 ps from the
  plan (r15, first pass), which the second pass reads and corrects. The
  global routes read the clock tree's latency about 90 ps above the
  routed layout's extraction (mean 762 ps against 670 ps in r11 and r14),
  so the round balances on relative arrivals only;
- CI takes 22 to 34 minutes (22 min at the last landing, 34 min 18 s at
  commit `385080d`), over the 20-minute aim, most of it the flow to detailed
  placement (global placement alone 7.5 min) beside the mutant run;
- Verilator 5.046 crashes (V3Localize) on the bench with tracing, so the
  power check records ports on the RTL and replays them on the netlist.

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
| `make cts`, `make grt`, `make eco`, `make route`, `make swap`, `make final`, `make views` | later stages in flow order (tree, global route, the ECO round on the global routes, detailed route and fill, threshold-voltage swaps on the routed layout, final report and GDS) and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, chain order) in `build/views` |
| `make signoff` | rebuilds the level to GDS and views, runs `signoff run signoff/muscovite.toml` in full and then the project's own checks on the final database and netlist; `VARIANT` names the build folder, `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make stage-report REPORT_STAGE=cts\|grt\|final` | cells, utilization and slack by corner of a stage after the tree |
| `make xprop`, `make check-gating`, `make check-vt`, `make check-clock`, `make check-power`, `make check-ir`, `make check-scan` | the project's own checks of the targets that `signoff` does not measure; `XPROP_NETLIST` runs the reset check on a netlist |
| `make eco-bench` | the bench runs and the abandoned-occasion runs on a patched copy of the RTL (`eco/`) |
| `make check-failures` | each of those checks run on a bad input built from the placed database, which it must fail (about 15 min) |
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
| `signoff/pending` | every open item with its figure: sign-off misses, project items and the testbench's known miss (`abandoned_ready`) and surviving mutants; there is no separate `tb/pending` |
