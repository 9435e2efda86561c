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

**The block is not signed off.** The RTL is frozen (see below). The
four-lane design routes clean: the stamped detailed route converged to no
violation in seven passes in run r10 and again in run r11, which rebuilt
the level from a clean checkout with `make signoff` up to the detailed
route. The whole sign-off run on the routed layout of r11, taken to GDS and
views without the ECO round (`make noeco-signoff`), gave SIGNOFF FAIL: 25
checks pass, among them routing, drc, lvs, equiv, rtl, gatesim, power and
ir; slack is open (setup -2.8 ps at SS on one endpoint, hold -20.2 ps at FF
on 19), and clocks (clock-pin slew at TT on 11 pins, port skew up to 67.2
ps) and electrical (one net 15 ps over its slew limit at SS) fail on items
that had no pending row when the run started and have one now. The ECO
round was rewritten in run r12 to repair all five on the extraction: it
moves late port registers up their tree, gives far clock pins buffers of
their own, sizes up weak drivers and repairs hold and setup. The detailed
router could not route those changes beside the old wires (900,134
violations at 30% of its first pass), so the round routes the whole layout
again. On r11's layout it ran to the end (run r12): the reroute converged
to no violation in seven passes, but moved every path, and its extraction
reads setup -14.1 ps and hold -14.7 ps. Its sign-off run gave SIGNOFF FAIL:
22 checks pass, port skew among them now (44.8 ps against 50, from 67.2);
routing, drc and lvs fail because the round extracted the layout before
writing it, which dropped the router's patches (mended in `flow/eco.tcl`,
not yet rerouted); slack (setup -14.1 ps, hold -14.7 ps), clock-pin slew at
TT on 5 pins and the slew of three of the round's delay cells stay open.
Run r13 found why routing only the changed nets had failed: the round had
extracted the database it then routed, and the extraction drops every
patch. With the extraction in a session of its own, the router's first
pass read 4,028 violations at 30% instead of 928,197; but routing the
changed nets beside the kept wires stopped twice with DRT-1231 on scan
pins of unchanged flops, each stop starting the router again, and its
passes were slower than a full route's, so the round routes the whole
layout again by default. The new round (15 ps of setup and 10 ps of
hold margin, clock gates under moved pins sized up to `ICGx3`, delay cells
at their pins) ran to the end in run r14 (`make signoff` on r11's stamped
route, record `runs/r14_eco_signoff.rst`): the reroute converged to no
violation, and sign-off's routing, drc, lvs and electrical checks pass.
Its sign-off run gave SIGNOFF FAIL only because those four rows of
`signoff/pending` had nothing left under them (now removed); slack stays
open at setup -0.5 ps (SS, one endpoint) and hold -6.3 ps (SS), -5.0 ps
(FF), -1.4 ps (TT) at `dmrs_loader.point_link_last`, and clock-pin slew at
TT at 61.6 ps on one pin against 60. The project's clock check (43.3 ps
against its 30) and power check (partial load 45.12% against 45%) fail.

![Routed layout of run r14](doc/figures/layout_r14.png)

The layout of run r14 after the ECO round and its reroute, after fill, as
the final report draws it (`make layout-figure FIGURE_FOLDER=base
FIGURE_RUN=r14`): the SRAMs along the two short edges, the M5 to M7 grid,
and no routing-violation marker. The layout of r11 without the round is
`doc/figures/layout_r11.png`; sign-off's routing, drc and lvs checks pass
on it.

## RTL freeze

The RTL is frozen at commit `e3cba92` (four lanes), and with it the outline:
a core of 221.292 x 138.240 um (1.601:1, long side south) at 54.00%
starting utilization as the specification counts it, and a die of 225.612 x
142.560 um (32,163.2 um2). The failing bench run `abandoned_ready` calls for an RTL change, which
has not been made (see Status).
A later change needs a reason from a report, a review or a failing test,
and keeps this outline.

## Targets and results

The figures come from RTL `e3cba92` and the runs named in the last column.
Run r11 rebuilt the level from a clean checkout with the flow of commit
`eb6e72f` through the detailed route, and took the routed database to GDS,
views and the whole sign-off run with `make noeco-signoff` (no ECO round);
its record is `runs/r11_clean_rebuild.rst`. Run r12 (`runs/r12_eco_round.rst`)
read r11's routed database with the ECO round of commit `6028616` and the
clock check of that commit, took the result to GDS and views, and ran the
whole sign-off run and the project's checks on it (`make signoff`). Figures of r06 are from the
placed database with ideal clocks; those of r09 and before are kept in
their run records. The SRAM timing views are typical only, so every timing
figure that involves an SRAM is an estimate. The records of r11 are
complete at commit `9cb1291`. The figures of r12, its record, runs table
row and pending rows are complete at commit `870529e`. Run r13
(`runs/r13_eco_changed_nets.rst`) read r11's routed database with the ECO
round of commit `37ebb2c` and then `2f8fe58`; neither run reached a routed
layout, so r13 gives no figure below, no layout picture and no sign-off
run. Its record is complete at commit `d195f04`; the next commit adds
run f's row to the runs table. The sign-off run of
r11 read the pending list of commit `7de0fe4`, that of r12 the list of
commit `b3b09e5`. Run r14 ran `make signoff` at commit `e35e053` on r11's
stamped route (ECO round, final stage, views, sign-off and the project's
checks); its figures, record and pending rows are complete at commit
`9de9f57`, and rows below that name r14 come from it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at SS (setup) | 1.0 GHz, WNS >= 0 | sign-off after the ECO round and its reroute: -0.5 ps on 1 endpoint (func, SS) in r14; -14.1 ps on 11 in r12; without the round -2.8 ps on one (r11) | r14, r12, r11 |
| Hold at SS and FF | >= 0 | sign-off after the ECO round: SS -6.3 ps, TT -1.4 ps, FF -5.0 ps on 4 endpoints (`dmrs_loader.point_link_last` and its neighbours), both modes (r14); r12: FF -14.7 ps; without the round FF -20.2 ps (r11) | r14, r12, r11 |
| Register clock | 250 MHz | met in sign-off (setup +808 ps at TT on `reg_port`) | r11 |
| Clock tree | insertion and skew reported | after the ECO round: latency mean 672.0 ps at SS (616.6 to 807.1) and 379.1 ps at FF; register skew 190.5 and 122.9 ps; 5 clock pins over 60 ps of slew at TT, worst 69.8 ps (r11: 670.5 ps, 156.8 ps, 13 pins, 167.9 ps) | `make check-clock` and sign-off on the final database of r12 |
| Port budgets | DMRS 400 ps, coefficient 450 ps, register 2.0 ns | constrained from the tree's mean arrival; on the routed layout the 165 registers on the stream and scan port paths are up to 73.7 ps (SS) and 54.1 ps (FF) from the flops' mean, against the check's own 30 ps (sign-off: 67.2 ps against 50); after the ECO round of r12, 50.1 ps (SS) | `make check-clock` on r11's final database (run r12 reading); r12 final database |
| Throughput | 26,208 cycles a full symbol | 26,208 | bench `workload` |
| Start latency | <= 16 cycles | 13 | bench `workload` |
| Bit-exact against the model | every coefficient | every listed bench run passes on the RTL and on the synthesized and final netlists (sign-off bench 15 of 15 items, gatesim 22 of 22); the run `abandoned_ready`, kept off the list, fails on the RTL | sign-off run of r11, `make bench-misses` |
| Cells | about 47,000 | 93,950 after global route (87,018 at synthesis) | r11; open in `signoff/pending` |
| Outline | 1.6:1 at 54% | 221.29 x 138.24 um core, 54.00% at start, 59.33% after global route | r06, r11 |
| Clock gating | >= 90% of flops | 98.79% (11,232 of 11,369 flops) | `make check-gating`, r12 final netlist |
| SLVT share | <= 28% of cells | 16.25% | `make check-vt`, r12 final database |
| Idle power | <= 15% of full | 10.37% of 16.851 mW | `make check-power`, r12 final netlist with SPEF |
| Partial power | <= 45% of full | 45.12% of 16.905 mW after r14's ECO round (958 delay cells), 45.03% after r12's (r11 without it: 44.97%) | `make check-power`, r14 final netlist with SPEF; open in `signoff/pending` |
| Static IR drop | <= 3% per rail | VDD 0.382%, VSS 0.387%, fed at the M8 crossings on a 20 um pitch; sign-off ir passes | `make check-ir` and sign-off, r12 |
| Scan | 16 balanced chains | 16 chains of 710 and 711 flops, 931 hops between clock branches; the shift simulation passes on the final netlist | `make check-scan`, r11 and r12 |
| Pins and layers | streams south, register west, M1 to M7 | pass | floorplan check, r11 (in `make place`) |
| Routing | clean, M1 to M7 | no violation after seven detailed-routing passes (553,328 um), sign-off routing, drc and lvs pass (r11); after the ECO round's reroute the router is clean (554,704 um) but the database lost its patches, and sign-off's routing, drc and lvs fail (r12); after r14's round and reroute the router is clean (554,836 um) and sign-off's routing, drc and lvs pass | r10, r11, r12, r14 |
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
- detailed routing: the stamped route converges to no violation on M1 to
  M7 (runs r10 and r11, seven passes on 14 threads), and on the routed
  layout of r11 sign-off's routing, drc, lvs, grid, macros, placement,
  power, ir, equiv and gatesim checks pass;
- the project's own checks: four-state reset on the RTL and on a netlist,
  gating, thresholds, clock tree, power, IR drop and a scan shift simulation
  through every chain, each seen to fail on a bad input (`make
  check-failures`, `tests/scan/bad_input.sh`); the clock check now follows
  every path of the stream and scan ports to its registers (165, as
  sign-off counts) and fails a port that reaches none;
- the ECO round runs to the end on a routed database (run r12: its reroute
  converged to no violation in seven passes), and on its layout sign-off's
  port skew passes (44.8 ps against 50);
- the cause of r12's failed changed-nets route is found and mended: the
  round had extracted the database that it then routed, and the
  extraction drops the router's patches; it now extracts in a session of
  its own (run r13);
- the ECO round with its margins runs to a clean layout (run r14): the
  reroute converged to no violation, and sign-off's routing, drc, lvs,
  electrical (data slew) and port-skew checks pass on it.

Open:
- after r14's ECO round, sign-off's slack (setup -0.5 ps, hold -6.3 ps)
  and one clock pin's slew at TT (61.6 ps) stay open. A second round that
  routes only its 25 changed cells' nets, tried by hand on r14's layout,
  took 37 and 35 min a pass and stopped with DRT-1231 at
  `power_profile.detector.list_bin[0][6]/SI` as in r13; it is not in the
  flow. A swap of the few cells on these paths to another threshold
  voltage of the same footprint needs no routing and is the next step;
- the history of the ECO round (`flow/eco.tcl`), before r14. In r12 it
  routed the whole layout again (2 h 20 min on 14 threads), which moved
  setup to -14.1 ps and hold to -14.7 ps against its margins (none and 5
  ps); it hung four registers directly on an `ICGx1` gate output (69.8 ps
  of clock slew at TT) and placed three `HB4xp67` delay cells at an SRAM's
  origin (up to 349.7 ps of slew). Commit `37ebb2c` and the one after it
  give it margins of 15 ps of setup and 10 ps of hold (20 ps on paths
  through moved clock pins), `ICGx3` gates
  under moved pins, delay cells at their pins and an extraction in a
  session of its own; that
  round has run only as far as its plan (dry runs on r11, run r13), so a
  clean `make signoff` still routes twice and none of this is shown on a
  routed layout. Its plan on r11 puts the port registers at up to +41.3
  ps from the flops' mean, under sign-off's 50 ps but over the clock
  check's own 30 ps, and its 10 ps hold margin leaves the 4,572 endpoints
  between 10 and 15 ps on r11 exposed to a reroute's shift (up to about
  20 ps on r12's worst). Routing only the changed nets
  (`ECO_CHANGED_NETS=1`) stopped twice with DRT-1231 on scan pins of flops
  that it did not change (r13); why the router finds no access point
  there is not known;
- the partial load's power is 45.12% of the full load's after r14's ECO
  round, 0.12 points over the limit (45.03% in r12, 44.97% in r11 without
  the round);
- the project's clock check fails on r14's layout: port registers up to
  43.3 ps from the flops' mean at SS against its own 30 ps;
- `make signoff` has run from a clean checkout through the detailed route
  (run r11), and from that stamped route to the end (run r14); the whole
  rebuild has not been repeated in one run;
- the tree step balances the port registers on placement estimates, and
  as routed the gated `tap_state` branches came out late and the port
  registers it hangs a level up sit at the end of long leaf nets; the ECO
  round corrects both on the extraction, but the tree step itself is not
  yet changed. On its estimates (clock wires at M5's resistance) the
  latest gain register was +14.7 ps from the flops' mean; as routed, its
  branch's trunk is 28 ps slower and the mean 32 ps faster (r13);
- a failing bench run, `abandoned_ready` (`make bench-misses`): the frozen
  RTL swaps banks after an ignored readout of an abandoned occasion's link,
  where the specification has no swap. It calls for an RTL change, which
  has not been made (a candidate fix, one flop that accepts the abandoned
  link's readout, is not yet in the repository and has an untested case:
  an abandon with no link in flight); the run stays out of the sign-off run list, whose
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
  the hops or a flop on the wrong clock; the clock check fails on r14's
  layout (port registers 43.3 ps from the mean at SS against its 30 ps), a
  listed miss; the floorplan check traces chains in the database
  and does not read the chain file; the gating, threshold and IR checks were
  failed only on inputs far from their limits;
- CI takes 22 to 34 minutes (22 min at the last landing, 34 min 18 s at
  commit `385080d`), over the 20-minute aim, most of it the flow to detailed placement beside the
  mutant run;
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
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make views` | later stages and the hand-off views (GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, chain order) in `build/views` |
| `make signoff` | rebuilds the level to GDS and views, runs `signoff run signoff/muscovite.toml` in full and then the project's own checks on the final database and netlist; `VARIANT` names the build folder, `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make stage-report REPORT_STAGE=cts\|grt\|final` | cells, utilization and slack by corner of a stage after the tree |
| `make xprop`, `make check-gating`, `make check-vt`, `make check-clock`, `make check-power`, `make check-ir`, `make check-scan` | the project's own checks of the targets that `signoff` does not measure; `XPROP_NETLIST` runs the reset check on a netlist |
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
